source [file dirname [info script]]/setup.tcl
source $flow/rounds.tcl
read_db $build/shift.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
source $flow/$design/place.tcl
source $flow/$design/cts.tcl
step_hook repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# signals from M2 up, so that M1 holds only cell pins and the wires that reach them
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

# global route, failing on overflow
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$design_repair
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
rebuffer_ports $build
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/global_route_setup.rpt
set global_summary [open $reports/global_route_summary.txt w]
foreach corner {ss ff} {
  puts $global_summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
    [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min]]
}
close $global_summary

set antenna_global [check_antennas -report_file $reports/antenna_global.rpt]

# detailed route
route_details $bottom_layer $top_layer $reports/route_drc.rpt
set rerouted [reroute_violations $reports/congestion_reroute.rpt $reports/route_drc.rpt]
puts "route: $rerouted nets in violations routed again"
set antenna_routed [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_routed > 0} {
  repair_antennas -jumper_only
  route_details $bottom_layer $top_layer $reports/route_drc.rpt
  set antenna_routed [check_antennas -report_file $reports/antenna.rpt]
}

set file [open $reports/routed_summary.txt w]
puts $file "antennas_global $antenna_global"
close $file

write_db $build/routed.odb
