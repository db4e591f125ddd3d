source flow/pcc/setup.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(PCC_CORNER)
set views $build/views
read_libraries $corner
read_db $build/eco.odb
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pcc_$corner.spef
read_spef $views/pcc_$corner.spef

# the ports' driving cell would be counted into every arc of the model, so the constraints are read
# with set_driving_cell left out
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/pcc_func.sdc
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell

write_timing_model -library_name pcc_$corner -cell_name pcc $views/pcc_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/pcc.lef
}
