lassign $argv out
set sources [lrange $argv 1 end]
set lanes [expr {[info exists ::env(PCC_LANES)] ? $::env(PCC_LANES) : 4}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
file mkdir $out

set_thread_count $threads

# slow corner, three thresholds, the sram view last
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs {*}[lsort [glob $libdir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
}
foreach vt {RVT LVT} {
  lappend libs $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $libdir/fakeram_256x64.lib
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/fakeram_256x64.lef

# DFFHQx4 has no scan twin; scan cells come with the scan swap; the weakest sizes crowd the pins
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# registers pair by name with the RTL for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top pcc -define PCC_LANES=$lanes -ignore_assertions {*}$sources
link_design pcc

# the clock selector and test muxes stay as instantiated
set_dont_touch [get_cells {u_clocks.u_gate_pll u_clocks.u_gate_adc u_clocks.u_gate_scan u_clocks.u_core_or
  u_clocks.u_adc_mux u_clocks.u_reg_mux}]

read_sdc -read_dir /opt/signoff constraints/pcc_flow.sdc

# clock gates from the registers' own load enables, at least eight bits a gate and one gate for each
# correlator cell's 56-bit sums or results, so that none needs a tree behind it; the selector's
# flops stay on their source clocks
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 64 -except {u_clocks.*}

synthesize -effort medium -stages $out/stages
write_hints $out/hints
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
write_netlist $out/synth.v
