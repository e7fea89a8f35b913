rtl/common/rwp_pkg.sv
rtl/common/rwp_clock_gate.sv
rtl/common/rwp_sync.sv
rtl/common/rwp_reset_sync.sv
rtl/common/rwp_bank_ram.sv
rtl/common/rwp_vec_ram.sv
rtl/common/rwp_rob_ram.sv
rtl/pred/rwp_pred.sv
rtl/pred/rwp_pred_alloc.sv
rtl/pred/rwp_pred_clamp.sv
rtl/pred/rwp_pred_evict_rule.sv
rtl/pred/rwp_pred_footprint.sv
rtl/pred/rwp_pred_intake.sv
rtl/pred/rwp_pred_project.sv
rtl/pred/rwp_pred_protect.sv
rtl/pred/rwp_pred_recip.sv
rtl/pred/rwp_pred_rows.sv
rtl/pred/rwp_pred_sequencer.sv
rtl/pred/rwp_pred_victim.sv
rtl/pred/rwp_pred_victim_order.sv
rtl/slice/rwp_slice.sv
rtl/slice/rwp_slice_bank_arbiter.sv
rtl/slice/rwp_slice_directory.sv
rtl/slice/rwp_slice_fill_done.sv
rtl/slice/rwp_slice_fill_pool.sv
rtl/slice/rwp_slice_footprint.sv
rtl/slice/rwp_slice_lookup.sv
rtl/slice/rwp_slice_read_queue.sv
rtl/slice/rwp_slice_victim.sv
rtl/top/rwp_top.sv
rtl/top/rwp_top_config.sv
rtl/top/rwp_top_engine.sv
rtl/top/rwp_top_fifo.sv
rtl/top/rwp_top_fill.sv
rtl/top/rwp_top_noc.sv
rtl/top/rwp_top_read.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
tb/rwp_tb_pkg.sv
tb/rwp_tb.sv
tb/rwp_fill_wait_check.sv
