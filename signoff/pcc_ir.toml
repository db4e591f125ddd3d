include = ["signoff/pcc.toml", "$feed"]
name = "pcc"

# static IR of a layout on one chip grid position, for the ir check alone; make passes the layout and the feed
[vars]
design = "build/eco_1_2/design.json"
layout = "build/pcc_1_2"
feed = "signoff/feed/pcc_1_2_p39.toml"
