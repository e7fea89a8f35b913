set root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin 10
set hold_margin 6

# flat timing read the top's own input paths up to 10 ps worse than the top alone did,
# so routing leaves the top that much setup slack to spare
set routed_setup_floor 12
