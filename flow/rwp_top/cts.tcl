set root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin 10
set hold_margin 6

# flat timing measures the output budgets from a partition's register near the mean arrival,
# which shares less of the clock path with the top's registers than the top's own reference,
# so the top leaves routing with some setup slack to spare
set routed_setup_floor 5
