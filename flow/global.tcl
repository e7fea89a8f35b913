source [file dirname [info script]]/setup.tcl
read_db $build/scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
source $flow/$design/place.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

# spare kits
set cell_area 0.0
set clock_gate ""
set gate_fanout 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match ICG* [$master getName]]} {
    set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$fanout > $gate_fanout} {
      set clock_gate $inst
      set gate_fanout $fanout
    }
  }
}
set gated_clock [[$clock_gate findITerm GCLK] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set kit_gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI22x1 XOR2x1 NAND3x1 AO21x1 BUFx2}
set kit_flops 2
set kit_area 0.0
foreach cell [concat $kit_gates [lrepeat $kit_flops SDFHx1] TIELOx1] {
  set kit_area [expr {$kit_area + [master_area [$db findMaster ${cell}_ASAP7_75t_R]]}]
}

# kit sites only where rows stand, on a square grid sized for the spare area, then more kits wherever
# a stretch of rows is still beyond the reach; a kit is four rows tall, so its foot stays four rows under the top
set core [$block getCoreArea]
set kit_reach 20.0
set spare_share 0.024
set kit_count [expr {int(ceil($spare_share * $cell_area / $kit_area))}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set row_area 0.0
set row_slots [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  dict lappend row_slots [expr {([$box yMin] - [$core yMin]) / $row_pitch}] [list [$box xMin] [$box xMax]]
}

proc kit_site {x y} {
  upvar #0 row_slots row_slots core core row_pitch row_pitch dbu dbu
  set slot [expr {int(floor(($y - [$core yMin]) / double($row_pitch)))}]
  foreach foot [list $slot [expr {$slot - 1}] [expr {$slot - 2}] [expr {$slot - 3}]] {
    set span ""
    foreach level [list $foot [expr {$foot + 1}] [expr {$foot + 2}] [expr {$foot + 3}]] {
      if {![dict exists $row_slots $level]} {
        set span ""
        break
      }
      set found ""
      foreach extent [dict get $row_slots $level] {
        lassign $extent low high
        if {$x >= $low && $x <= $high - 2 * $dbu} {
          set found $extent
        }
      }
      if {$found == ""} {
        set span ""
        break
      }
      set span $found
    }
    if {$span != ""} {
      return [list [expr {int($x)}] [expr {[$core yMin] + $foot * $row_pitch}]]
    }
  }
  return ""
}

proc nearest_kit {x y} {
  upvar #0 kit_buckets kit_buckets bucket bucket
  set column [expr {int(floor($x / $bucket))}]
  set line [expr {int(floor($y / $bucket))}]
  set nearest 1e30
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$line + $dy}]
      if {[dict exists $kit_buckets $key]} {
        foreach site [dict get $kit_buckets $key] {
          set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
        }
      }
    }
  }
  return $nearest
}

proc add_kit {site} {
  upvar #0 kit_buckets kit_buckets bucket bucket sites sites
  lappend sites $site
  lassign $site x y
  dict lappend kit_buckets [expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}] $site
}

set reach_aim [expr {($kit_reach - 1.0) * $dbu}]
set bucket $reach_aim
set pitch [expr {min($kit_reach * sqrt(2) * 0.75, sqrt($row_area / $kit_count))}]
while 1 {
  set sites {}
  set kit_buckets [dict create]
  for {set y [expr {[$core yMin] + $pitch * $dbu / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch * $dbu}]} {
    for {set x [expr {[$core xMin] + $pitch * $dbu / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch * $dbu}]} {
      set site [kit_site $x $y]
      if {$site != ""} {
        add_kit $site
      }
    }
  }
  set grid_kits [llength $sites]

  # cover what the grid left beyond the reach, sampled about every micron
  dict for {level extents} $row_slots {
    if {$level % 4 != 0} {
      continue
    }
    set y [expr {[$core yMin] + $level * $row_pitch}]
    foreach extent $extents {
      lassign $extent low high
      for {set x $low} {$x < $high} {incr x $dbu} {
        if {[nearest_kit $x $y] > $reach_aim} {
          set site [kit_site [expr {min($x + $reach_aim / 2, $high - 2 * $dbu)}] $y]
          if {$site == ""} {
            set site [kit_site $x $y]
          }
          if {$site != ""} {
            add_kit $site
          }
        }
      }
    }
  }
  if {[llength $sites] >= $kit_count} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}
puts [format "spares: %d kits on a %.1f um grid over %.1f um2 of rows, %d more for the reach" \
  $grid_kits $pitch $row_area [expr {[llength $sites] - $grid_kits}]]

set kit 0
foreach site [lsort -unique $sites] {
  lassign $site x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${kit}_tie]
  set tie_net [odb::dbNet_create $block spare_${kit}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set index 0
  foreach cell $kit_gates {
    set gate [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${kit}_[string tolower $cell]_$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $gate setDoNotTouch 1
    lappend members $gate
    incr index
  }
  for {set index 0} {$index < $kit_flops} {incr index} {
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_${kit}_flop_$index]
    [$flop findITerm CLK] connect $gated_clock
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    lappend members $flop
  }
  $tie_net setDoNotTouch 1
  set cursor [lrepeat 4 $x]
  set index 0
  foreach member $members {
    set row [expr {$index % 4}]
    $member setLocation [lindex $cursor $row] [expr {$y + $row * int(0.27 * $dbu)}]
    $member setPlacementStatus PLACED
    lset cursor $row [expr {[lindex $cursor $row] + [[$member getMaster] getWidth]}]
    incr index
  }
  incr kit
}
global_connect
puts [format "spares: %d kits of %.2f um2, %.1f um2 (%.2f%% of %.1f um2 of cells), pitch %.1f um" \
  $kit $kit_area [expr {$kit * $kit_area}] [expr {100 * $kit * $kit_area / $cell_area}] $cell_area $pitch]

# scan chains by location, each up and down one stripe so both ends lie south
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

proc driver_is_constant {net} {
  if {$net == "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set kind [[$driver getMaster] getName]
      if {[string match BUF* $kind]} {
        return [driver_is_constant [[$driver findITerm A] getNet]]
      }
      return [string match TIE* $kind]
    }
  }
  return 1
}

# tie cells and buffers that drove a scan output in the rtl are left with no load
proc remove_dead_driver {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver == ""} {
    odb::dbNet_destroy $net
    return
  }
  set kind [[$driver getMaster] getName]
  if {[string match TIE* $kind] || [string match BUF* $kind]} {
    set input ""
    if {[string match BUF* $kind]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input != ""} {
      remove_dead_driver $input
    }
  }
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] != "NULL"} {incr chain} {
  if {[driver_is_constant [[$block findBTerm "scan_out\[$chain\]"] getNet]]} {
    lappend chains $chain
  }
}
set noc_clock ""
if {[$block findBTerm noc_clk] != "NULL"} {
  set noc_clock [[$block findBTerm noc_clk] getNet]
}
set domains [dict create core {} noc {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set domain core
  if {[[$inst findITerm CLK] getNet] == $noc_clock} {
    set domain noc
  }
  dict lappend domains $domain [list $inst $x $y]
}
set core_chains [lsearch -all -inline -not -exact $chains $noc_chain]
set noc_chains [lsearch -all -inline -exact $chains $noc_chain]

foreach domain {core noc} {
  set domain_chains [set ${domain}_chains]
  set flops [lsort -real -index 1 [dict get $domains $domain]]
  if {[llength $flops] == 0} {
    continue
  }
  set per_chain [expr {int(ceil([llength $flops] / double([llength $domain_chains])))}]
  set first 0
  foreach chain $domain_chains {
    set stripe [lrange $flops $first [expr {$first + $per_chain - 1}]]
    incr first $per_chain
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }
    set link 0
    foreach flop [chain_order $stripe] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block scan_${chain}_$link]
        [$inst findITerm QN] connect $previous
      }
      incr link
    }
    # scan output buffer for the parent's long wire
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    remove_dead_driver $old
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_chain_${chain}_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $output connect $port_net
    set pin [$output getBBox]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}] \
      [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain ($domain) holds $link flops"
  }
}
global_connect

write_db $build/global.odb
