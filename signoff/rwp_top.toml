include = "signoff/rwp_top.limits.toml"
design = "design.json"

[files]
synth = "build/rwp_top/synth.v"
def = "build/rwp_top/final.def"
gds = "build/rwp_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rwp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rwp_top_shift.sdc"]

# hardened partitions
[[macro]]
name = "rwp_slice"
lef = "build/rwp_slice/rwp_slice.lef"
gds = "build/rwp_slice/final.gds"
lib = { slow = "build/rwp_slice/rwp_slice_ss.lib", typical = "build/rwp_slice/rwp_slice_tt.lib", fast = "build/rwp_slice/rwp_slice_ff.lib" }

[[macro]]
name = "rwp_pred"
lef = "build/rwp_pred/rwp_pred.lef"
gds = "build/rwp_pred/final.gds"
lib = { slow = "build/rwp_pred/rwp_pred_ss.lib", typical = "build/rwp_pred/rwp_pred_tt.lib", fast = "build/rwp_pred/rwp_pred_ff.lib" }

# memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after the floorplan"

# fill requests, slot flags and resets between core_clk and noc_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fill.request_write_gray", "u_fill.release_toggle", "u_noc.request_read_gray", "u_noc.done_toggle", "u_noc.slot_failed", "u_noc.idle", "u_core_reset.stage2", "u_noc_reset.stage2"]
reason = "Gray-coded request fifo pointers, the toggle flags of each reorder slot, the no-reads-in-flight flag and each domain's synchronized reset cross through a two-flop rwp_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_fill.storage"]
reason = "the request fifo's words are read on noc_clk only behind the synchronized write pointer, so they are stable when sampled"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "noc_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives each reset as a timed input"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
