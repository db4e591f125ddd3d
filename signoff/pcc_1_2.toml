include = ["signoff/pcc.toml"]
name = "pcc"

# release 1.2: the patches of eco/ on a copy of the locked design, resynthesized, and the functional ECO on release
# 1.1's layout
[vars]
design = "build/eco_1_2/design.json"
layout = "build/pcc_1_2"
