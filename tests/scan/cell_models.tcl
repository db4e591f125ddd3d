yosys -import
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(CELL_MODELS)

# cell functions from the kit's Liberty; the clock gates have a state table, which read_liberty
# leaves out, so they get a model of their own below
set gates {}
foreach vt {RVT LVT SLVT} {
  foreach part {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $libdir/asap7sc7p5t_${part}_${vt}_TT_nldm_*.lib*] {
      read_liberty -ignore_miss_func -ignore_miss_dir $lib
    }
  }
  set file [open [lindex [glob $libdir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib] 0]]
  lappend gates {*}[regexp -all -inline {cell \((ICG\w+)\)} [read $file]]
  close $file
}
write_verilog -noattr $out

set file [open $out a]
foreach {match gate} $gates {
  puts $file "module $gate (output GCLK, input CLK, ENA, SE);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule"
}
foreach vt {R L SL} {
  puts $file "module TAPCELL_ASAP7_75t_$vt ();\nendmodule"
}
close $file
