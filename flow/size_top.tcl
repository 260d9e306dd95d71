# Top outline from the partition row

set block_lef [[ord::get_db] findMaster $block_master]
set block_width [expr {[$block_lef getWidth] / 1000.0}]
set block_height [expr {[$block_lef getHeight] / 1000.0}]

# Solve the 2:1 die for the gap between the row's ends and the die edge
set die_height [expr {$block_north_gap + $block_height + $south_channel + $south_macro_height + $core_margin}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set die_width [expr {$die_height / $die_aspect}]
set edge_gap [expr {($die_width - $block_count * $block_width - ($block_count - 1) * $block_channel) / 2}]
puts [format "FLOW floorplan: partitions %.3f x %.3f um, die %.3f x %.3f um, %.2f um at the row's ends, %.2f um above the queue RAMs" \
  $block_width $block_height $die_width $die_height $edge_gap \
  [expr {$die_height - $block_north_gap - $block_height - $south_macro_height - $core_margin}]]
if {$edge_gap < 0 || $edge_gap > $channel_max} {
  puts "FLOW-ERROR floorplan: the row's ends leave $edge_gap um, outside 0 to $channel_max um; change the partition's aspect"
  exit 1
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
