include = ["signoff/pcc_1_6_base.toml", "signoff/feed/pcc_1_6_release.toml"]
name = "pcc"

# release 1.6: the register side's own reset taken at a clk_reg edge and the FIFO's read side held after a core
# reset, patched onto release 1.5's copy of the locked design, resynthesized, and the functional ECO on release 1.5's
# layout, fed by the chip grid of M8 straps every 40 um
[vars]
design = "build/eco_1_6/design.json"
layout = "build/pcc_1_6"

[frozen]
start = "build/pcc_1_5/eco.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_clocks.u_rst_reg_seen.stage1_q$_DFF_P_", "u_clocks.u_rst_reg_seen.stage2_q$_DFF_P_",
  "eco_1_2_gate_4", "eco_1_5_gate_mask",
]
reason = """a functional ECO on release 1.5's routed layout: base cells keep their places, the ports, pins and outline \
stay, and the clock tree keeps its cells and places. Under except are the two new flops, which are new sinks of the \
tree on the ungated leaf of the register side's reset synchronizer, and the inverter that release 1.2's ECO added \
to drive the FIFO read side's hold, whose clear a NOR of the ingress and core reset synchronizers now drives, and \
release 1.5's AND that masked the core's configuration load, whose loads now read the seen copy of the register \
reset alone"""

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 16
