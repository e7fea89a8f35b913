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

# shift hold on placement parasitics
estimate_parasitics -placement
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
