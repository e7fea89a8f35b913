source [file dirname [info script]]/setup.tcl
read_db $build/global.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
source $flow/$design/place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers

# every switching port gets its own buffer, so the block's pins see one known cell
buffer_ports -inputs -outputs
file delete $build/buffered_ports.txt
if {[info exists port_rebuffering] && $port_rebuffering} {
  set file [open $build/buffered_ports.txt w]
  puts $file [join [buffered_input_ports] "\n"]
  close $file
}
estimate_parasitics -placement
repair_design {*}$design_repair
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
rebuffer_ports $build
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner on placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
check_setup -verbose > $reports/place_check_setup.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# figures
set cells 0
set cell_area 0.0
set slvt 0
set taps 0
set tap_area 0.0
set macro_area 0.0
set kits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getType] == "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + [master_area $master]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> kit]} {
      lassign [$inst getLocation] x y
      lappend kits [list $x $y]
    }
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}

# farthest cell from its nearest spare kit
set reach 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest 1e30
  foreach kit $kits {
    set distance [expr {hypot($x - [lindex $kit 0], $y - [lindex $kit 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set reach [expr {max($reach, $nearest / $dbu)}]
}

set die [$block getDieArea]
set summary [open $reports/place_summary.txt w]
puts $summary [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "taps %d (%.1f um2)" $taps $tap_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "free_area_um2 %.1f" $free_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $free_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "spare_kits %d, farthest cell %.1f um" [llength $kits] $reach]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
close $summary

# checks that stop the flow
set faults 0
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] != "FIRM"} {
    puts "fault: macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "fault: macro [$inst getName] leaves the core"
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "fault: macro [$inst getName] is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other != $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "fault: macro [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "fault: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr faults
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    puts "fault: $supply grid: $message"
    incr faults
  }
}
check_setup -unconstrained_endpoints -verbose > $reports/place_unconstrained.rpt
if {[file size $reports/place_unconstrained.rpt] > 0} {
  puts "fault: unconstrained endpoints, see $reports/place_unconstrained.rpt"
  incr faults
}

write_def $build/placed.def
if {$faults > 0} {
  puts "place: $faults faults"
  exit 1
}
write_db $build/placed.odb
