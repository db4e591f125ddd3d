source flow/pcc/setup.tcl
read_libraries
read_db $build/8_route.odb

check_placement
set faults [check_wiring]
puts "final: $faults wiring faults"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $build/final.v
report_design_area
