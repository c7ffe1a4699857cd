# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $::env(BUILD)/$stage.def

# Draw cells and pins without the supply wiring, which hides the placement at this size
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set out [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$::env(BUILD)/$stage.png"}]
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/met5 false} \
  $out
