# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $::env(BUILD)/$stage.def

# Draw cells and pins without the supply wiring, which hides the placement at this size
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/met5 false} \
  $::env(BUILD)/$stage.png
