set corner $::env(CORNER)
set mode $::env(MODE)
set results [open $::env(RESULTS) w]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design rwp_top

# each partition copy takes its own level's parasitics
read_spef $::env(TOP_SPEF)
foreach {instance spef} $::env(BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# the top's ports count from the top's own reference registers, not from the flat mean
set file [open $::env(PORT_REFERENCE)]
set references [read $file]
close $file
set file [open $::env(SDC)]
set constraints [read $file]
close $file
foreach {clock pin} $references {
  set call "\[at_mean_arrival $clock\]"
  if {[string first $call $constraints] < 0} {
    error "no port budget of $clock in $::env(SDC)"
  }
  set escaped [string map {[ \\[ ] \\]} $pin]
  set constraints [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$escaped}\]\]"] $constraints]
}
set flat_sdc $::env(REPORTS)/$mode.sdc
set file [open $flat_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# worst paths of the flat hierarchy
foreach {kind delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 1 -digits 1 -format full_clock_expanded \
    > $::env(REPORTS)/${mode}_${corner}_${kind}.rpt
}

# clock arrival at every register and macro of the core clock, without derates
if {$mode == "func"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set sinks [all_registers -clock core_clk -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins [get_full_name $macro]/*clk] {
      if {[lsearch [get_full_name [get_property $pin clocks]] core_clk] >= 0} {
        lappend sinks $pin
      }
    }
  }

  # a late wire to the clock pin of one memory, to see the check fail
  if {[info exists ::env(SKEW_TEST_PS)]} {
    set victim [lindex $sinks end]
    set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $victim $::env(SKEW_TEST_PS)
  }

  set count 0
  foreach pin $sinks {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    puts $results [format "arrival %.2f %s" [expr {[$path arrival] * 1e12}] [get_full_name $pin]]
    incr count
  }
  puts $results "sinks $count"
}
close $results
