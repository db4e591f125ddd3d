include = ["signoff/pcc.toml", "signoff/feed/pcc_1_3_release.toml"]

# listen-mode power of the current release: the core on clk_adc at 2.003 ns, activity from the bench's listen run
[vars]
design = "build/eco_1_2/design.json"
layout = "build/pcc_1_3"

[power]
mode = "listen"
workload = "+test=listen +case=listen_code07,listen_code15"
