set signal_layers M2-M7
set place_density 0.60

# the last of the top's own scan chains is on noc_clk
set noc_chain 19

# sign-off's extraction read the top's long repaired nets up to 9% slower than the flow's own,
# so repair keeps every transition 40 ps under the library's 320 ps limit
set_max_transition 280 [current_design]

# spine nets cross up to 250 um of crowded lower metal, so repeaters stand at most 80 um apart
# rather than wherever the repair finds a slew miss
set design_repair {-max_wire_length 80}

# the top's setup repair took the own buffers of noc_rst_n and stat_ready away, which sign-off failed
# (port_buffers): its ports are buffered again after each repair before routing. The partitions'
# ports kept their buffers in sign-off, and their layouts are left as they were
set port_rebuffering 1
