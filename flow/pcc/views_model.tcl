source flow/pcc/setup.tcl

# one mode and one corner a session: with several corners loaded, every model would get the slow
# clock-to-output
set mode $::env(PCC_MODE)
set corner $::env(PCC_CORNER)
set views $build/views
read_libraries $corner
read_db $build/eco.odb
read_spef $views/pcc_$corner.spef

# the ports' driving cell would be counted into every arc of the model, so the constraints are read
# with set_driving_cell left out
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/pcc_$mode.sdc
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name pcc_${mode}_$corner -cell_name pcc $views/pcc_${mode}_$corner.lib
