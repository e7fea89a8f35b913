set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow [file dirname [file normalize [info script]]]

# hold is repaired at the slow and fast corners together
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners ss ff
  foreach library $::env(LIB_FILES) {
    read_liberty -corner ss $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $library
  }
} else {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}

# settings of the tool layer for one step, where it has some
proc step_hook {step} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$step.tcl]} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$step.tcl]
  }
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# slack of one corner in ps
proc corner_slack {corner side} {
  expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}

proc corner_tns {corner side} {
  expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}
}

# detailed routing, called again from its own wires while violations remain and keep falling
proc route_details {bottom_layer top_layer report} {
  set last -1
  for {set call 0} {$call < 3} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report -droute_end_iter 64 -verbose 1
    set count 0
    if {[file exists $report]} {
      set file [open $report]
      set count [regexp -all -line {violation type} [read $file]]
      close $file
    }
    puts "route: $count violations after call [expr {$call + 1}]"
    if {$count == 0 || ($last >= 0 && $count >= $last)} {
      break
    }
    set last $count
  }
}

# Input ports whose every load is a buffer or an inverter: after buffer_ports, the ports that have a
# buffer of their own between the pin and the logic
proc buffered_input_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] != "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net == "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set own 1
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set own 0
      }
    }
    if {$own} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# A setup repair may remove a port's own buffer and hang logic on the pin again (sign-off read
# noc_rst_n and stat_ready of the top so): give each port that placement buffered, listed in
# $build/buffered_ports.txt, a buffer anew wherever its pin meets logic; a level without that list
# (placement writes it where the level sets port_rebuffering) is left as it is
proc rebuffer_ports {build} {
  if {![file exists $build/buffered_ports.txt]} {
    return
  }
  set file [open $build/buffered_ports.txt]
  set listed [split [string trim [read $file]] "\n"]
  close $file
  set kept [buffered_input_ports]
  set count 0
  foreach name $listed {
    if {$name == "" || [lsearch -exact $kept $name] >= 0} {
      continue
    }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    # plain names: a bus bit's brackets inside an instance name split it between DEF, netlist and SPEF
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer_$plain -net_name port_net_$plain
    incr count
  }
  puts "port buffers: $count input ports buffered again"
}
