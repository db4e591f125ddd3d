source flow/pcc/setup.tcl

# parasitics as sign-off extracts them, by OpenROAD's extractor on the DEF of the eco database; the
# layout tool's own extractor gives other wire loads, and the views then read other slacks than sign-off
set views $build/views
file mkdir $views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/eco.def

# the technology lef gives the cuts no resistance, so the extractor takes the platform's estimates
set file [open $platform/setRC.tcl]
foreach {line layer resistance} [regexp -all -line -inline {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
}
close $file

# the kit's rules hold a single model, so the three corners get the same extraction
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $views/pcc_$corner.spef
}
