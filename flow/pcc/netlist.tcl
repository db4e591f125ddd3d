source flow/pcc/setup.tcl
read_libraries
read_db $build/$::env(PCC_STAGE).odb
write_verilog $build/$::env(PCC_STAGE).v
