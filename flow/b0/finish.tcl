# route the changed nets again
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $eco_log "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $b0/reports/congestion.rpt
file delete $b0/reports/route_drc.rpt
route_details $bottom_layer $top_layer $b0/reports/route_drc.rpt
if {[file exists $b0/reports/route_drc.rpt]} {
  reroute_violations $b0/reports/congestion.rpt $b0/reports/route_drc.rpt
}

# antennas can only be mended by layer jumpers here, since no diode may be added
set antennas [check_antennas -report_file $b0/reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  route_details $bottom_layer $top_layer $b0/reports/route_drc.rpt
  set antennas [check_antennas -report_file $b0/reports/antenna.rpt]
}

# the router's own check of the finished layout
check_placement -verbose
detailed_route -check_only -output_drc $b0/reports/final_drc.rpt -verbose 1
set drc_count 0
if {[file exists $b0/reports/final_drc.rpt]} {
  set file [open $b0/reports/final_drc.rpt]
  set drc_count [regexp -all -line {violation type} [read $file]]
  close $file
}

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
write_db $b0/final.odb
write_def $b0/final.def
write_verilog $b0/final.v

# extracted timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $b0/final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $b0/final_$corner.spef
}
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $b0/reports/final_setup_ss.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 > $b0/reports/final_hold_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $b0/reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $b0/reports/final_limits.rpt

# paths into the changed registers
set changed_pins {}
foreach inst $changed_registers {
  lappend changed_pins [get_pins "[$inst getName]/D"]
}
report_checks -path_delay max -corner ss -to $changed_pins -group_path_count [llength $changed_pins] \
  -endpoint_path_count 1 -format end -digits 1 > $b0/reports/changed_setup_ss.rpt
report_checks -path_delay min -corner ff -to $changed_pins -group_path_count [llength $changed_pins] \
  -endpoint_path_count 1 -format end -digits 1 > $b0/reports/changed_hold_ff.rpt
report_checks -path_delay max -corner ss -to $changed_pins -digits 1 >> $b0/reports/changed_setup_ss.rpt
report_checks -path_delay min -corner ff -to $changed_pins -digits 1 >> $b0/reports/changed_hold_ff.rpt

set summary [open $b0/reports/route_summary.txt w]
foreach corner {ss ff} {
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [corner_slack $corner max]]
  puts $summary [format "%s_setup_tns_ps %.1f" $corner [corner_tns $corner max]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [corner_slack $corner min]]
  puts $summary [format "%s_hold_tns_ps %.1f" $corner [corner_tns $corner min]]
}
puts $summary "rerouted_nets [dict size $touched]"
puts $summary "antennas $antennas"
puts $summary "router_drc $drc_count"
puts $summary "unrouted_nets $unrouted"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
close $summary
puts $eco_log [format "final: ss setup %.1f hold %.1f, ff hold %.1f ps, %d router violations, %d unrouted" \
  [corner_slack ss max] [corner_slack ss min] [corner_slack ff min] $drc_count $unrouted]
close $eco_log
