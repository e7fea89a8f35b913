foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design rwp_top

read_spef $::env(TOP_SPEF)
foreach {instance spef} $::env(BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_vcd -scope power_dump/bench/dut -nets -begin_time $::env(BEGIN) -end_time $::env(END) $::env(VCD)
report_activity_annotation > $::env(REPORT).annotation
report_power -digits 4 > $::env(REPORT)
