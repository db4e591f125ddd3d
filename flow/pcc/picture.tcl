source flow/pcc/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/5_place.def

# cells, macros, pins and blockages, without wires and taps
set hidden {}
foreach control {Nets/* {Shape Types/Routing/*} {Shape Types/Special Routing/*} Instances/Physical/*} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.2 {*}$hidden $::env(PICTURE)
