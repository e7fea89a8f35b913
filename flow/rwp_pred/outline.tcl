set memory_master [$db findMaster fakeram_256x64]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]

# memory pair at the north edge
set halo 2.0
set channel 20.0
set grid 2.16
set core_space $grid
set pair_width [expr {2 * $memory_width + $channel}]
set rows_step [expr {4 * $row_height}]

set utilization 0.65
set tap_area [expr {0.010 * $planned_area}]
set free_target [expr {($planned_area + $tap_area) / $utilization}]

# a square core unless the pair is wider; a strip beside the pair must hold rows long enough for taps
set blocked_width [expr {$pair_width + $halo - ($channel - 2 * $halo)}]
set core_width [expr {sqrt($free_target + $blocked_width * ($memory_height + $halo))}]
if {$core_width < $pair_width + 16.0} {
  set core_width $pair_width
}
set core_width [expr {ceil($core_width / $grid) * $grid}]

# the pair band follows the memories' snap to the grid
set core_height [expr {$memory_height + $halo}]
foreach pass {1 2} {
  set core_top [expr {$core_space + $core_height}]
  set band_height [expr {$core_top - floor(($core_top - $memory_height) / $grid) * $grid + $halo}]
  set blocked_area [expr {$blocked_width * $band_height}]
  set core_height [expr {round(($free_target + $blocked_area) / $core_width / $rows_step) * $rows_step}]
}
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]

puts [format "outline: pair %.2f um wide (memories %.2f, channel %.1f)" $pair_width $memory_width $channel]
puts [format "outline: %.1f um2 free at %.0f%% with %.1f um2 of taps, %.1f um2 under memories and halos" \
  $free_target [expr {100 * $utilization}] $tap_area $blocked_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
