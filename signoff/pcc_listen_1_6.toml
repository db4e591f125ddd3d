include = ["signoff/pcc_1_6_base.toml", "signoff/feed/pcc_1_6_release.toml"]

# listen-mode power of release 1.6: the core on clk_adc at 2.003 ns, activity from the bench's listen run
[vars]
design = "build/eco_1_6/design.json"
layout = "build/pcc_1_6"

[power]
mode = "listen"
workload = "+test=listen +case=listen_code07,listen_code15"
