set top $::env(DESIGN)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(THREADS)

# registers as written, for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# the root clock gate is instantiated and must stay
set_dont_touch [get_cells u_root_gate]

# inner stages as hints for the equivalence check
synthesize -effort medium -stages $::env(STAGES)
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
write_netlist $netlist
