source flow/common.tcl

set build [expr {[info exists ::env(PCC_BUILD)] ? $::env(PCC_BUILD) : "build/pcc"}]

set settings [dict create \
  utilization 0.47 \
  aspect 1.3 \
  core_margin 3.0 \
  outline {560 3643} \
  keepout {20.0 24.0} \
  macro_master fakeram_256x64 \
  macro_halo 2.0 \
  west_gap 10.0 \
  tap_distance 25 \
  signal_layers M2-M7 \
  clock_layers M5-M7 \
  pin_layers {M4 M5} \
  pins_west {clk_adc rst_adc_n adc_valid adc_data*} \
  pins_south {clk_pll} \
  pins_north {reg_* wake rst_core_n rst_reg_n clk_reg scan_*} \
  lane_pattern {^u_search\.g_lane\\?\[(\d+)\\?\]\.} \
  lane_density 0.70 \
  place_density 0.60 \
  clock_skew 40 \
  selector {
    u_clocks.u_gate_pll.u_cell {123.120 86.670 FS} u_clocks.u_gate_adc.u_cell {121.770 86.400 N}
    u_clocks.u_gate_scan.u_cell {122.148 86.670 FS} u_clocks.u_core_or.u_cell {123.012 87.210 S}
    duty_balance {123.336 87.210 FS} duty_balance_tie {123.390 87.750 FS}
  } \
  clock_root {122.580 87.480 N} \
  pll_trunk {{168.912 3.240 N} {121.392 86.940 N} {122.364 86.940 N}} \
  hold_margin 10 \
  route_adjustments {M2 0.4 M3 0.15 M4 0.15 M5 0.1 M6 0.1 M7 0.1} \
  fillers [concat {*}[lmap vt {R L SL} {
    lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $cell _ASAP7_75t_ $vt }
  }]]]
