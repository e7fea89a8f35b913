source [file dirname [info script]]/setup.tcl
source $flow/rounds.tcl
read_db $build/routed.odb

# shift hold again on extracted parasitics, for the endpoints that placement's estimate missed.
# Only misses are repaired, because each new cell now lands wherever legalization finds room, and
# the margin lies just under zero because at zero the repair also pads every end that meets hold
# narrowly (442 resized cells and 171 buffers for three misses in the slice).
regsub {_func\.sdc$} $::env(SDC) {_shift.sdc} shift_sdc
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
source $flow/$design/place.tcl
source $flow/$design/cts.tcl
step_hook repair

set reports $build/reports
set_routing_layers -signal $signal_layers

# shift hold rounds
set shift_rounds 2
set shift_hold_margin -0.1
set summary [open $reports/shift_summary.txt w]
for {set round 1} {$round <= $shift_rounds} {incr round} {
  extract_corners $build/shift.spef

  # the scan enable's tree again, without its constant, as before routing
  unset_case_analysis [get_ports -quiet {scan_en test_mode}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts $summary "round $round: $limits slew or capacitance misses with the test inputs free"
  if {$limits > 0} {
    routed_repair "" $shift_hold_margin $reports/congestion_shift.rpt $reports/shift_drc.rpt
    extract_corners $build/shift.spef
  }
  read_sdc $shift_sdc

  puts $summary [format "round %d before: ss hold %.1f, ff hold %.1f tns %.1f" $round \
    [corner_slack ss min] [corner_slack ff min] [corner_tns ff min]]
  if {[corner_slack ss min] >= 0 && [corner_slack ff min] >= 0} {
    break
  }
  lassign [routed_repair "" $shift_hold_margin $reports/congestion_shift.rpt $reports/shift_drc.rpt] changed nets
  puts $summary "round $round: $changed cells new, resized or moved, $nets nets routed again"
}
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/shift_hold_ff.rpt
close $summary
file delete $build/shift.spef

# the registers that the port budgets count from; flat timing takes the same ones for the top's ports
set file [open $reports/port_reference_shift.txt w]
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  if {[llength $words] == 4} {
    puts $file "[get_name $clock] [get_full_name [lindex $words 3]]"
  }
}
close $file

write_db $build/shifted.odb
