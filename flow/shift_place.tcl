source [file dirname [info script]]/setup.tcl
read_db $build/cts.odb

# the functional constraints hold scan_en and test_mode low and cut hold from the resets, so scan
# shift and the resets' test-mode paths are repaired against the shift mode's own constraints,
# first here before routing, where new cells can still be placed anywhere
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

# the scan enable's tree carries a constant in either mode, so repair sees no slew on it, while
# sign-off reads its slews as for any net; it is repaired here with the constant taken off
estimate_parasitics -placement
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design {*}$design_repair
read_sdc $shift_sdc
estimate_parasitics -placement

# shift hold on placement parasitics
set summary [open $reports/shift_place_summary.txt w]
puts $summary [format "before: ss hold %.1f, ff hold %.1f tns %.1f" \
  [corner_slack ss min] [corner_slack ff min] [corner_tns ff min]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $summary [format "after: ss hold %.1f, ff hold %.1f tns %.1f" \
  [corner_slack ss min] [corner_slack ff min] [corner_tns ff min]]
close $summary

write_db $build/shift.odb
