# Routed layout picture

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_build/final/final.def

# Show cells, macros and signal wires without the supply grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $flow_build/final/final.png
puts "FLOW picture: wrote $flow_build/final/final.png"
