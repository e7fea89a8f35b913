source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# noc clock
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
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

# scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set noc [at_mean_arrival noc_clk]

# search read ports
set read_requests [get_ports {rd*_req_valid rd*_req_ref* rd*_req_level rd*_req_x* rd*_req_y*}]
set_input_delay {*}$core -max 330 $read_requests
set_input_delay {*}$core -min 0 $read_requests
set read_responses [get_ports {rd*_req_ready rd*_rsp_*}]
set_output_delay {*}$core -max 375 $read_responses
set_output_delay {*}$core -min 0 $read_responses

# candidate and status streams
set stream_inputs [get_ports {cand_valid cand_data* stat_ready}]
set_input_delay {*}$core -max 375 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports {cand_ready stat_valid stat_data*}]
set_output_delay {*}$core -max 375 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# axi read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$noc -max 550 $axi_inputs
set_input_delay {*}$noc -min 0 $axi_inputs
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_output_delay {*}$noc -max 550 $axi_outputs
set_output_delay {*}$noc -min 0 $axi_outputs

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
set_input_delay {*}$core -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$noc -max 300 [get_ports "scan_in\[$noc_chain\]"]
set_input_delay {*}$noc -min 0 [get_ports "scan_in\[$noc_chain\]"]
set_output_delay {*}$noc -max 300 [get_ports "scan_out\[$noc_chain\]"]
set_output_delay {*}$noc -min 0 [get_ports "scan_out\[$noc_chain\]"]

# scan_en is held low in this mode, at the top and in the partitions, so scan data is never
# captured through the scan muxes and the chains are timed in the shift mode. Only setup is cut,
# so the ports keep their hold check.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# resets assert asynchronously and are released through a synchronizer in their own domain,
# so only a bound on the wire to the synchronizers is kept
set_max_delay -ignore_clock_latency 833.3 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports noc_rst_n]
set_false_path -hold -from [get_ports noc_rst_n]

# fill requests cross to noc_clk through the gray-coded fifo, and slot releases and the synchronized
# core reset through rwp_sync. A bound of one core period keeps the pointer bits within one sampling edge.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks noc_clk]

# slot completions, errors, the no-reads-in-flight flag and the synchronized noc reset cross back through rwp_sync
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks noc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks core_clk]
