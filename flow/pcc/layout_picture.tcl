source flow/pcc/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# signal wires, cells and macros; supplies, fill and taps hidden
save_image -width 800 -display_option {Instances/Physical/* false} \
  -display_option {{Shape Types/Special Routing/*} false} $::env(PICTURE)
