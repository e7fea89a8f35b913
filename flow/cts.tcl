source [file dirname [info script]]/setup.tcl
read_db $build/placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
source $flow/$design/place.tcl
source $flow/$design/cts.tcl
step_hook repair

set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $signal_layers

# the platform's clock wire estimate is a thin layer's; the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# memories' clock pins leave the tree and are joined to the leaf of the nearest register afterwards,
# because the tree builder otherwise clocks them on a macro branch well ahead of the registers
set memory_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst == "NULL" || ![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach other [$net getITerms] {
    set register [$other getInst]
    if {[[$register getMaster] isBlock] || ![[$register getMaster] isSequential]} {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest == ""} {
    continue
  }
  $iterm disconnect
  lappend memory_pins [list $iterm $nearest]
}
puts "clock: [llength $memory_pins] memory clock pins held off the tree"

clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -apply_ndr none {*}$::env(CTS_ARGS)

# each memory clock pin hangs on that leaf through a buffer of its own beside the pin, because the
# pin's 25 fF on a leaf sized for registers alone took the leaf's clock slew to 68 ps at TT
set block [ord::get_db_block]
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $memory_pins {
  lassign $entry iterm register
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$register findITerm CLK] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  set memory [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set center_x [expr {([[$memory getBBox] xMin] + [[$memory getBBox] xMax]) / 2}]
  set offset [expr {4 * $dbu}]
  set x [expr {$pin_x < $center_x ? $pin_x - $offset : $pin_x + $offset}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}

# ports count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
rebuffer_ports $build
detailed_placement
check_placement -verbose

# clock tree and timing
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.rpt
  report_clock_skew -scenes $corner -digits 1 > $reports/cts_skew_$corner.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $reports/cts_skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
set summary [open $reports/cts_summary.txt w]
foreach corner {ss ff} {
  puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
    [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
}
close $summary

write_db $build/cts.odb
