include = ["signoff/pcc.toml", "signoff/feed/pcc_1_2_20um.toml"]
name = "pcc"

# release 1.1: the locked design and its layout as the flow builds it
[vars]
design = "design.json"
layout = "build/pcc"
