include = "signoff/rwp_top.limits.toml"
design = "designs/rwp_top_b0.json"
# the reset runs and the workload run of 201 seeds (about 930 us) take hours on the gate-level netlists
patience = 6

# written by the metal-only ECO on the routed A0 database
[files]
synth = "build/b0/rwp_top/synth.v"
def = "build/b0/rwp_top/final.def"
gds = "build/b0/rwp_top/final.gds"

[frozen]
start = "build/rwp_top/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0"]
reason = "B0 is a metal-only revision that rewires spare cells placed in A0, so no instance is added or moved; V1 cuts onto cell pins change with the rewired nets, and their M1 enclosure lies inside the pin, so M1 is held by the layout XOR of xor.py rather than here"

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

# the B0 predictor, whose abstract is that of A0
[[macro]]
name = "rwp_pred"
lef = "build/rwp_pred/rwp_pred.lef"
gds = "build/b0/rwp_pred/final.gds"
lib = { slow = "build/b0/rwp_pred/rwp_pred_ss.lib", typical = "build/b0/rwp_pred/rwp_pred_tt.lib", fast = "build/b0/rwp_pred/rwp_pred_ff.lib" }

# memories
[[macro]]
name = "fakeram_256x128"
model = ["build/b0/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/b0/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b0/tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops after the floorplan and stitches the top's 20 chains (chain 19 on noc_clk), and the 70 top scan ports also pass the 6 predictor and 4 x 11 slice chains"

# fill requests cross to noc_clk through an asynchronous fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_fill.request_write_gray", "u_noc.request_read_gray"]
reason = "Gray-coded write and read pointers of the request fifo, each sampled by a two-flop rwp_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_fill.storage"]
reason = "the request fifo's words are read on noc_clk only behind the synchronized write pointer, so they are stable when sampled"

# reorder slot flags
[[crossing]]
scheme = "synchroniser"
from = ["u_noc.done_toggle", "u_noc.slot_failed", "u_noc.idle", "u_fill.release_toggle"]
reason = "completion and release toggles of each reorder slot, its failed flag and the no-reads-in-flight flag cross through a two-flop rwp_sync in the receiving domain"

# scan data into the partitions
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_pred.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en is low in the functional mode, so the partitions' scan inputs reach only the idle leg of their first scan flop's mux, and the functional constraints cut their setup"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the core side's synchronized reset reaches the noc side through the AO22x1 bypass cell, which passes the synchronizer's last stage while test_mode is low, and the two-flop rwp_sync u_noc.u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_noc.u_core_reset_sync.stage1", "u_noc.u_core_reset_sync.stage2"]
reason = "a core reset also clears u_noc.u_core_reset_sync at once, so that the noc side stops popping requests at once and cannot miss a core reset shorter than a noc period; the release is synchronized by the chain's two stages"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_noc.idle"]
reason = "a core reset clears the noc side's idle flag at once, so that the core side, leaving its reset, never takes a flag from before it; the flag crosses back through u_fill.u_noc_idle_sync, and its asynchronous clear falls while the core side's synchronizer is itself held in reset"

[[crossing]]
scheme = "reset"
from = ["u_noc_reset.stage2"]
to = ["u_fill.noc_reset_catch"]
reason = "a noc reset clears the catch register at once, ahead of the two-flop rwp_sync u_fill.u_noc_reset_sync, so that a noc reset of any width reaches the core side"

[[crossing]]
scheme = "other"
from = ["u_noc_reset.stage2"]
to = ["u_fill.noc_reset_done"]
reason = "a noc reset clears the core side's fifo-cleared flag at once; the flag rises again on core_clk only after the core side has cleared its write pointer, and crosses back through u_noc.u_reset_done_sync and two more registers before the noc side pops; the noc testbench run's short-pulse sweep checks the ordering"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.noc_reset_done"]
reason = "the core side's fifo-cleared flag crosses to the noc side through the two-flop rwp_sync u_noc.u_reset_done_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously on the two flops of its rwp_reset_sync and is released through them, and the INVx1 and AO22x1 bypass cells block the pin while test_mode is low"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "noc_rst_n"]
modes = ["shift"]
reason = "in test mode the AO22x1 bypass cells drive each reset straight from its pin, and the tester drives it as a timed input"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "constant_output"
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*"]
reason = "every read is one eight-beat INCR burst of 32-byte beats with fixed cache and protection attributes, so these AXI fields are tied as the interface specification lists them"

# the fill-stall count of the hub, with the full flag driven cycle by cycle
[[extra_bench]]
top = "rwp_hub_tb"
files = ["build/b0/tb/rwp_hub_tb.sv"]
plusargs = ["+test=stall", "+test=clear"]
