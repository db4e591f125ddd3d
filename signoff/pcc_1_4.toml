include = ["signoff/pcc.toml", "signoff/feed/pcc_1_4_release.toml"]
name = "pcc"

# release 1.4: the balance rule patched onto release 1.2's copy of the locked design, resynthesized, and the
# functional ECO on release 1.3's layout, fed by the chip grid of M8 straps every 40 um
[vars]
design = "build/eco_1_4/design.json"
layout = "build/pcc_1_4"

[frozen]
start = "build/pcc_1_3/eco.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_search.g_lane[0].u_stat.balanced_early$_DFF_P_", "u_search.g_lane[1].u_stat.balanced_early$_DFF_P_",
  "u_search.g_lane[2].u_stat.balanced_early$_DFF_P_", "u_search.g_lane[0].u_stat.score_balanced$_DFF_P_",
  "u_search.g_lane[1].u_stat.score_balanced$_DFF_P_", "u_search.g_lane[2].u_stat.score_balanced$_DFF_P_",
  "u_search.u_cfar.g_lane[0].balanced$_DFF_P_", "u_search.u_cfar.g_lane[1].balanced$_DFF_P_",
  "u_search.u_cfar.g_lane[2].balanced$_DFF_P_", "u_search.u_cfar.hand_balanced[0]$_DFFE_PP_",
  "u_search.u_cfar.hand_balanced[1]$_DFFE_PP_", "u_search.u_cfar.hand_balanced[2]$_DFFE_PP_",
  "u_search.u_cfar.open_balanced$_DFFE_PP_",
  "_092550_", "_092576_", "_092590_", "_092591_", "_092592_",
]
reason = """a functional ECO on release 1.3's routed layout: base cells keep their places, the ports, pins and outline \
stay, and the clock tree keeps its cells and places. Under except are the thirteen flops of the balance rule, which \
are new sinks of the tree: the six of the statistic units and the CFAR lanes' three balanced flops on the ungated \
clk_core leaf of their nearest register, the three hand_balanced flops on the clock gates of their lane's hand-on \
registers and open_balanced on the gate of open_peak, whose enables they share; and the five base gates of the old \
pass test before top_passed (an OA22, an AO32, an AO331, an inverter and an OA331), which only top_passed read and \
which the new pass test with open_balanced replaces"""

# the patch as planned from the patched netlist against the layout: 13 flops, 194 gates (132 in the three
# magnitude comparators), 84 buffers on magnitude nets, up to 13 hold buffers; 5 base gates removed; 573 nets,
# and three more for each of the 17 flops of the layout that change chains to keep the chains equal
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 304

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 624
