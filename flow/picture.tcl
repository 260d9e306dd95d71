# Layout picture

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_build/place_detail.def

# Show cells, macros and pins without wires
save_image -width 1600 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $flow_build/place_detail.png
puts "FLOW picture: wrote $flow_build/place_detail.png"
