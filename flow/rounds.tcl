# extracted parasitics at both corners
proc extract_corners {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# one repair round on a routed database: legalization moves only new and resized cells, and every
# net at a changed cell is routed again; returns the counts of changed cells and rerouted nets
proc routed_repair {setup_margin hold_margin congestion_report drc_report} {
  global signal_layers design_repair
  set block [ord::get_db_block]
  lassign [split $signal_layers -] bottom_layer top_layer

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design {*}$design_repair
  }
  if {$setup_margin != ""} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  repair_timing -hold -hold_margin $hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] == $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  route_details $bottom_layer $top_layer $drc_report
  list $changed [dict size $touched]
}

# signal nets named in a violation report of the router
proc violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

# nets left in violations by the router lose their wires and are routed again from new guides,
# because the router otherwise keeps repairing the same wires in place
proc reroute_violations {congestion_report drc_report} {
  global signal_layers
  lassign [split $signal_layers -] bottom_layer top_layer
  set names [violation_nets $drc_report]
  if {[llength $names] == 0} {
    return 0
  }
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  route_details $bottom_layer $top_layer $drc_report
  llength $names
}
