include = ["signoff/pcc.toml"]
name = "pcc"

# release 1.2: the patches of eco/ on a copy of the locked design, resynthesized, and the functional ECO on release
# 1.1's layout
[vars]
design = "build/eco_1_2/design.json"
layout = "build/pcc_1_2"

[frozen]
start = "build/pcc/eco.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["_092547_", "hold6298", "hold7807"]
reason = """a functional ECO on release 1.1's routed layout: base cells keep their places, the pins and the outline stay, and \
the clock tree keeps its cells, places and sinks, since the patch adds no register. Under except are the three base \
cells that drove only stage 2 of the register side's result synchronizer (an inverter and two hold buffers), which \
the patch replaces with a NOR2 of stage 1 and the core reset"""

# the patch as planned: two registers' next state, each through at most three new gates, no cell moved or resized
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 16
