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
