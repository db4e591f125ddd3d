include = ["signoff/pcc.toml", "signoff/feed/pcc_1_2_20um.toml"]
name = "pcc"

# release 1.2: the patches of eco/ on a copy of the locked design, resynthesized, and the functional ECO on release
# 1.1's layout
[vars]
design = "build/eco_1_2/design.json"
layout = "build/pcc_1_2"

[frozen]
start = "build/pcc/eco.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["_092547_", "hold6298", "hold7807", "u_fifo.u_rd_peer_hold.stage1_q$_DFF_PN0_", "u_fifo.u_rd_peer_hold.stage2_q$_DFF_PN0_"]
reason = """a functional ECO on release 1.1's routed layout: base cells keep their places, the pins and the outline stay, and \
the clock tree keeps its cells and places. Under except are the three base cells that drove only stage 2 of the \
register side's result synchronizer (an inverter and two hold buffers), which the patch replaces with a NOR2 of stage 1 \
and the core reset, and the two flops of the FIFO read side's new reset hold stage, which are new sinks of the clk_core \
leaf that clocks the synchronizer they extend"""

# the patch as planned: two registers' next state and a two-flop reset stage with its tie and inverters, at most two
# hold buffers, no base cell moved or resized
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 24
