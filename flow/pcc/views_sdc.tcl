source flow/pcc/setup.tcl

# the mode's constraints as the timer resolves them on the routed layout, at the typical corner
# alone: with several corners loaded the driving cell is written with the library of one of them,
# which the other corners do not have
set mode $::env(PCC_MODE)
set views $build/views
read_libraries TT
read_db $build/eco.odb
read_spef $views/pcc_TT.spef
set ::clock_tree_built 1
read_constraints constraints/pcc_$mode.sdc
write_sdc $views/pcc_$mode.sdc

