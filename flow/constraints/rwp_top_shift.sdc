source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# noc clock
create_clock -name noc_clk -period 10000 [get_ports noc_clk]
set_clock_uncertainty -setup 25 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the reorder buffer rams have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# chains shift with scan enable high, and test mode drives the resets straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set noc [at_mean_arrival noc_clk]

# core_clk ports at 30% of the shift period
set core_inputs [get_ports {core_rst_n rd*_req_valid rd*_req_ref* rd*_req_level rd*_req_x* rd*_req_y* cand_valid cand_data* stat_ready}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {rd*_req_ready rd*_rsp_* cand_ready stat_valid stat_data*}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# noc_clk ports at 30% of the shift period
set noc_inputs [get_ports {noc_rst_n axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$noc -max 3000 $noc_inputs
set_input_delay {*}$noc -min 0 $noc_inputs
set noc_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_output_delay {*}$noc -max 3000 $noc_outputs
set_output_delay {*}$noc -min 0 $noc_outputs

# scan chains, with the last of the top's own chains on noc_clk
set noc_chain 19
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $noc_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$noc -max 3000 [get_ports "scan_in\[$noc_chain\]"]
set_input_delay {*}$noc -min 0 [get_ports "scan_in\[$noc_chain\]"]
set_output_delay {*}$noc -max 3000 [get_ports "scan_out\[$noc_chain\]"]
set_output_delay {*}$noc -min 0 [get_ports "scan_out\[$noc_chain\]"]

# the two clocks stay asynchronous in shift, so the crossings keep a bound and a hold cut;
# the bound is one shift period because the resets and scan inputs that cross carry the
# shift mode's 3,000 ps input delay
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks noc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks core_clk]
