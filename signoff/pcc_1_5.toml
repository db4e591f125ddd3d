include = ["signoff/pcc_1_5_base.toml", "signoff/feed/pcc_1_5_release.toml"]
name = "pcc"

# release 1.5: other domains' resets taken in step with each clock, patched onto release 1.4's copy of the locked
# design, resynthesized, and the functional ECO on release 1.4's layout, fed by the chip grid of M8 straps every 40 um
[vars]
design = "build/eco_1_5/design.json"
layout = "build/pcc_1_5"

[frozen]
start = "build/pcc_1_4/eco.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_clocks.u_rst_core_adc_seen.stage1_q$_DFF_P_", "u_clocks.u_rst_core_adc_seen.stage2_q$_DFF_P_",
  "u_clocks.u_rst_core_reg_seen.stage1_q$_DFF_P_", "u_clocks.u_rst_core_reg_seen.stage2_q$_DFF_P_",
  "u_clocks.u_rst_reg_core_seen.stage1_q$_DFF_P_", "u_clocks.u_rst_reg_core_seen.stage2_q$_DFF_P_",
  "u_regs.held_late$_DFF_P_",
  "_092696_", "_092697_", "_092698_",
]
reason = """a functional ECO on release 1.4's routed layout: base cells keep their places, the ports, pins and outline \
stay, and the clock tree keeps its cells and places. Under except are the seven new flops, which are new sinks of the \
tree on the ungated leaf of the base register that feeds each (the reset synchronizer whose output a seen copy \
synchronizes, and the result toggle's second stage for the third), and the three base gates of the lost mark's old \
next-state logic (an AND3, an inverter and an AO332), which shared the FIFO pointer's clear and which a new cone \
replaces"""

# the patch from the patched netlist against the layout, with the figures of its first whole trial: 7 flops and 14
# gates (the load mask's AND among them), 5 gates of the lost mark's cone new and 7 served by the layout, no hold
# buffer; 3 base gates removed; 39 nets routed by the script, the 3 nets of the removed gates and 3 neighbours that
# the router moved
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 45
