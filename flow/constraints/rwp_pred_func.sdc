source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the above-row rams have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# the timing views are written without a driver on the clock port, which would be counted into every arc
if {![info exists ::env(RWP_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

set core [at_mean_arrival core_clk]

# candidate words, configuration, presence and victim candidates
set inputs [get_ports {core_rst_n pc_valid pc_data* cfg_* pr_* vc_* fq_credit}]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs

# footprints, allocations, fill requests and credits
set outputs [get_ports {pc_credit fine_* fp_* sb_halve al_* fq_valid fq_slice* fq_entry* fq_ref* fq_level fq_tx* fq_ty*}]
set_output_delay {*}$core -max 650 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan chains
set_input_delay {*}$core -max 250 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan_en is held low in this mode, so scan data is never captured through the scan muxes and
# the chains are timed in the shift mode. Only setup is cut, so the ports keep their hold check.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
