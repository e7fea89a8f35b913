set bank_master [$db findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $bank_master} {
    incr bank_count
  }
}

# banks in facing pairs along the north edge; an odd last bank stands alone
set halo 2.0
set channel 20.0
set pair_count [expr {($bank_count + 1) / 2}]
set pair_width [expr {2 * $bank_width + $channel}]
set pair_gap [expr {2 * $halo}]
set bank_row [expr {$pair_count * $pair_width + ($pair_count - 1) * $pair_gap - ($bank_count % 2) * $bank_width}]

# sites, rows and the M4 and M5 tracks meet every 2.16 um
set grid 2.16
set core_space $grid

# bank band, with rows only in the channels and beside the last bank
set core_width [expr {ceil($bank_row / $grid) * $grid}]
set open_width [expr {($pair_count - $bank_count % 2) * ($channel - 2 * $halo)}]
if {$bank_count % 2} {
  set open_width [expr {$open_width + $core_width - $bank_row + $channel - $halo}]
}

# taps and endcaps follow the height, and the band follows the banks' snap to the grid
set utilization 0.62
set rows_step [expr {4 * $row_height}]
set core_height [expr {$bank_height + $halo}]
set tap_area 0.0
foreach pass {1 2 3} {
  set core_top [expr {$core_space + $core_height}]
  set band_height [expr {$core_top - floor(($core_top - $bank_height) / $grid) * $grid + $halo}]
  set blocked_area [expr {$band_height * ($core_width - $open_width)}]
  set band_rows [expr {int($band_height / $row_height)}]
  set free_target [expr {($planned_area + $tap_area) / $utilization}]
  set core_height [expr {round(($free_target + $blocked_area) / $core_width / $rows_step) * $rows_step}]
  set rows [expr {int(round($core_height / $row_height))}]
  set endcaps [expr {2 * ($rows - $band_rows) + 2 * $band_rows * $pair_count}]
  set tap_area [expr {$tap_width * $row_height * ($endcaps + $free_target / (2 * $tap_distance * $row_height))}]
}
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]

puts [format "outline: %d banks in %d pairs, row %.2f um wide (banks %.2f, channels %.1f, gaps %.1f)" \
  $bank_count $pair_count $bank_row $bank_width $channel $pair_gap]
puts [format "outline: %.1f um2 free at %.0f%% with %.1f um2 of taps, %.1f um2 under banks and halos" \
  $free_target [expr {100 * $utilization}] $tap_area $blocked_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
