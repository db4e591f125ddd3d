`verilator_config
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -rule UNUSEDPARAM -file "*rtl/pcc_pkg.sv"
