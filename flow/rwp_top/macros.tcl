proc instances_of {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] == $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_block {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus FIRM
}

# north row
lassign [instances_of $slice_master] slice0 slice1 slice2 slice3
set north_y [expr {$spine_y + $spine_height}]
set pred_x [expr {$core_space + $slice_width + $channel}]
place_block $slice0 $core_space $north_y R0
place_block [instances_of $pred_master] $pred_x $north_y R0
place_block $slice1 [expr {$pred_x + $pred_width + $channel}] $north_y R0

# south row, mirrored about x and closed on the hub
set hub_x [expr {round(($pred_x + $pred_width / 2 - $hub_width / 2) / $grid) * $grid}]
place_block $slice2 [expr {$hub_x - $slice_width}] $core_space MX
place_block $slice3 [expr {$hub_x + $hub_width}] $core_space MX

# reorder buffers at the spine's east end, clear of the AXI column
set buffer_channel 10.0
set axi_column 18.0
set buffer_y [expr {round(($spine_y + ($spine_height - $buffer_height) / 2) / $grid) * $grid}]
set buffer_x [expr {$core_space + $core_width - $axi_column - 4 * $buffer_width - 2 * $buffer_channel - 2 * $halo}]
set buffer_x [expr {floor($buffer_x / $grid) * $grid}]
set orientation MY
foreach name [instances_of $buffer_master] {
  place_block $name $buffer_x $buffer_y $orientation
  if {$orientation == "MY"} {
    set buffer_x [expr {$buffer_x + $buffer_width + $buffer_channel}]
    set orientation R0
  } else {
    set buffer_x [expr {$buffer_x + $buffer_width + 2 * $halo}]
    set orientation MY
  }
}
