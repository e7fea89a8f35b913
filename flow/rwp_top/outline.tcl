set slice_master [$db findMaster rwp_slice]
set pred_master [$db findMaster rwp_pred]
set buffer_master [$db findMaster fakeregfile_128x64]
foreach {name master} [list slice $slice_master pred $pred_master buffer $buffer_master] {
  set ${name}_width [expr {[$master getWidth] / double($dbu)}]
  set ${name}_height [expr {[$master getHeight] / double($dbu)}]
}

# spine height from its busiest cut
set grid 2.16
set core_space $grid
set halo 2.0
set cut_wires 5000
set tracks_per_um 60
set spine_height [expr {ceil($cut_wires / double($tracks_per_um) / $grid) * $grid}]

# plain channels between partitions hold no rows
set channel [expr {2 * $grid}]

# hub width from its registers' share
set hub_modules {u_config u_fill}
set registers 0
set hub_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    incr registers
    if {[lindex [split [$inst getName] .] 0] in $hub_modules} {
      incr hub_registers
    }
  }
}
set utilization 0.60
set hub_area [expr {$planned_area * $hub_registers / double($registers) / $utilization}]
set hub_width [expr {max(10 * $grid, ceil($hub_area / $slice_height / $grid) * $grid)}]

set north_width [expr {2 * $slice_width + $pred_width + 2 * $channel}]
set core_width [expr {ceil($north_width / $grid) * $grid}]
set core_height [expr {ceil(($slice_height + $spine_height + max($slice_height, $pred_height)) / $grid) * $grid}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
set spine_y [expr {$core_space + $slice_height}]

set spine_area [expr {$core_width * $spine_height}]
set corner_area [expr {($pred_width + 2 * $channel - $hub_width - 2 * $channel) * $slice_height}]
puts [format "outline: slices %.2f x %.2f, predictor %.2f x %.2f, reorder buffers %.2f x %.2f um" \
  $slice_width $slice_height $pred_width $pred_height $buffer_width $buffer_height]
puts [format "outline: spine %.2f um for %d wires at %d tracks/um, channels %.2f um" \
  $spine_height $cut_wires $tracks_per_um $channel]
puts [format "outline: hub %.2f um wide for %d of %d registers (%.1f um2 at %.0f%%)" \
  $hub_width $hub_registers $registers $hub_area [expr {100 * $utilization}]]
puts [format "outline: %.1f um2 of top cells planned, spine %.1f um2, hub %.1f um2, south corners %.1f um2" \
  $planned_area $spine_area [expr {$hub_width * $slice_height}] $corner_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
