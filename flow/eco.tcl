source [file dirname [info script]]/setup.tcl
source $flow/rounds.tcl
read_db $build/shifted.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
source $flow/$design/place.tcl
source $flow/$design/cts.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

proc timing_line {} {
  format "ss setup %.1f tns %.1f hold %.1f, ff hold %.1f tns %.1f" \
    [corner_slack ss max] [corner_tns ss max] [corner_slack ss min] [corner_slack ff min] [corner_tns ff min]
}

# repair rounds on extracted parasitics
step_hook repair
set eco_rounds 4
if {![info exists routed_setup_floor]} {
  set routed_setup_floor 0
}
set eco_setup_margin [expr {max(3, $routed_setup_floor + 2)}]

# sign-off read an input's hold at FF 1.3 ps worse than the flow's extraction, so a round runs
# until hold clears 2 ps
set routed_hold_floor 2
set eco_hold_margin 3
set eco_log [open $reports/eco.txt w]
file delete $reports/eco_drc.rpt
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_corners $build/eco.spef
  puts $eco_log "round $round before: [timing_line]"
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts $eco_log "round $round limits: $limits slew or capacitance misses"
  if {[corner_slack ss max] >= $routed_setup_floor && [corner_slack ss min] >= $routed_hold_floor \
      && [corner_slack ff min] >= $routed_hold_floor && $limits == 0} {
    break
  }

  lassign [routed_repair $eco_setup_margin $eco_hold_margin $reports/congestion_eco.rpt $reports/eco_drc.rpt] changed nets
  puts $eco_log "round $round: $changed cells new, resized or moved, $nets nets routed again"
}
file delete $build/eco.spef
if {[file exists $reports/eco_drc.rpt]} {
  reroute_violations $reports/congestion_eco.rpt $reports/eco_drc.rpt
}
set antenna_routed [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_routed > 0} {
  repair_antennas -jumper_only
  route_details $bottom_layer $top_layer $reports/eco_drc.rpt
  set antenna_routed [check_antennas -report_file $reports/antenna.rpt]
}

# fillers, then the router's own check of the finished layout
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/final_drc.rpt -verbose 1
set drc_count 0
if {[file exists $reports/final_drc.rpt]} {
  set file [open $reports/final_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} {
      incr drc_count
    }
  }
  close $file
}

# nets without wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] == "NULL"} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}

# outputs, written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# signal wires on M1, from the DEF's routed nets
set m1_wires 0
set file [open $build/final.def]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\mM1 \( \S+ \S+ \) \( \S+ \S+ \)} $line]} {
    incr m1_wires
  }
}
close $file

# extracted timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $build/final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/final_$corner.spef
}
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 > $reports/final_hold_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
puts $eco_log "final: [timing_line]"
close $eco_log
foreach corner {ss ff} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 1 > $reports/final_latency_$corner.rpt
  report_clock_skew -scenes $corner -digits 1 > $reports/final_skew_$corner.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $reports/final_skew_$corner.rpt
}

# the registers that the port budgets count from; flat timing takes the same ones for the top's ports
set file [open $reports/port_reference_func.txt w]
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  if {[llength $words] == 4} {
    puts $file "[get_name $clock] [get_full_name [lindex $words 3]]"
  }
}
close $file

# figures
set cell_area 0.0
set spare_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
set kits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} {
    continue
  }
  if {[$master getType] == "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [master_area $master]}]
    continue
  }
  incr cells
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp {^spare_(\d+)_tie$} [$inst getName]]} {
    lappend kits [$inst getLocation]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set reach 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest 1e30
  foreach kit $kits {
    set nearest [expr {min($nearest, hypot($x - [lindex $kit 0], $y - [lindex $kit 1]))}]
  }
  set reach [expr {max($reach, $nearest / $dbu)}]
}

set summary [open $reports/route_summary.txt w]
foreach corner {ss ff} {
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [corner_slack $corner max]]
  puts $summary [format "%s_setup_tns_ps %.1f" $corner [corner_tns $corner max]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [corner_slack $corner min]]
  puts $summary [format "%s_hold_tns_ps %.1f" $corner [corner_tns $corner min]]
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $free_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "spare_pct %.2f" [expr {100 * $spare_area / $cell_area}]]
puts $summary [format "spare_reach_um %.1f" $reach]
set file [open $reports/routed_summary.txt]
puts -nonewline $summary [read $file]
close $file
puts $summary "antennas $antenna_routed"
puts $summary "router_drc $drc_count"
puts $summary "unrouted_nets $unrouted"
puts $summary "m1_signal_wires $m1_wires"
close $summary
