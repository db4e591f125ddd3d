include = ["signoff/pcc.toml", "signoff/feed/pcc_1_4_release.toml"]

# listen-mode power of release 1.4: the core on clk_adc at 2.003 ns, activity from the bench's listen run
[vars]
design = "build/eco_1_4/design.json"
layout = "build/pcc_1_4"

[power]
mode = "listen"
workload = "+test=listen +case=listen_code07,listen_code15"
