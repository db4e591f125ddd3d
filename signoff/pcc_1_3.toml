include = ["signoff/pcc.toml", "signoff/feed/pcc_1_3_release.toml"]
name = "pcc"

# release 1.3: release 1.2's patched design, whose netlist the metal-only ECO keeps, on release 1.2's layout with
# more M7 supply straps, fed by a chip grid of M8 straps every 40 um
[vars]
design = "build/eco_1_2/design.json"
layout = "build/pcc_1_3"

[frozen]
start = "build/pcc_1_2/eco.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
reason = """a metal-only ECO on release 1.2's routed layout: every cell, fill and tap stays in its place, the netlist, \
the signal pins and the clock tree stay, and nothing changes below M6, because the new M7 straps meet the M6 straps \
through V6 arrays alone. No signal or clock net is routed again."""

# the ECO as planned: supply metal on M6 and M7 only, in VDD and VSS, and no cell touched
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
