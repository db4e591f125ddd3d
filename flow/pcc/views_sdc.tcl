source flow/pcc/setup.tcl

# the mode's constraints as sign-off's timer resolves them on the routed layout, one mode and one
# corner a session: each port delay refers to the register nearest the mean clock arrival at that
# corner, which the layout tool's timer picks by another rule, and with several corners loaded the
# driving cell would be written with the library of one of them
set mode $::env(PCC_MODE)
set corner $::env(PCC_CORNER)
set views $build/views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
suppress_message STA 1212
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_def $build/eco.def
read_spef $views/pcc_$corner.spef
set ::clock_tree_built 1
read_constraints constraints/pcc_$mode.sdc
write_sdc $views/pcc_${mode}_$corner.sdc
