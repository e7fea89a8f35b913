rtl/common/rwp_pkg.sv
rtl/common/rwp_clock_gate.sv
rtl/common/rwp_bank_ram.sv
rtl/slice/rwp_slice.sv
rtl/slice/rwp_slice_bank_arbiter.sv
rtl/slice/rwp_slice_directory.sv
rtl/slice/rwp_slice_fill_done.sv
rtl/slice/rwp_slice_fill_pool.sv
rtl/slice/rwp_slice_footprint.sv
rtl/slice/rwp_slice_lookup.sv
rtl/slice/rwp_slice_read_queue.sv
rtl/slice/rwp_slice_victim.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/rwp_slice_tb.sv
tb/rwp_fill_wait_check.sv
