# floorplan and scan targets of each level

# routed utilization from a point under the target to two over, since closure adds cells to a fixed outline
[rwp_slice]
utilization_pct = 62.0
utilization_range_pct = [61.0, 64.0]
halo_um = 2.0
halo_masters = ["fakeram_*"]
routing_layers = ["M2", "M6"]
settings = ["flow/*.tcl", "flow/rwp_slice/*.tcl"]
chain_flops = 1000
centred = ["core_clk"]
facing_pairs = ["fakeram_256x128"]
pair_channel_um = 25.0
pins = [{ ports = ["*"], side = "S" }]
macros = [{ instances = ["*"], pin_sides = ["W", "E"] }]

[rwp_pred]
utilization_pct = 65.0
utilization_range_pct = [64.0, 67.0]
halo_um = 2.0
halo_masters = ["fakeram_*"]
routing_layers = ["M2", "M6"]
settings = ["flow/*.tcl", "flow/rwp_pred/*.tcl"]
chain_flops = 1000
centred = ["core_clk"]
pins = [{ ports = ["*"], side = "S" }]
macros = [{ instances = ["*"], pin_sides = ["W", "E"] }]

# slices 2 and 3 are the slice mirrored about the x axis, so their pins face north
[rwp_top]
halo_um = 2.0
halo_masters = ["fakeregfile_*"]
routing_layers = ["M2", "M7"]
settings = ["flow/*.tcl", "flow/rwp_top/*.tcl"]
lef = ["build/rwp_slice/rwp_slice.lef", "build/rwp_pred/rwp_pred.lef"]
chain_flops = 1000
centred = ["core_clk"]
pins = [
  { ports = ["rd*"], side = "W" },
  { ports = ["axi_*", "noc_clk", "noc_rst_n"], side = "E" },
  { ports = ["cand_*", "stat_*"], side = "N" },
  { ports = ["core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"], side = "S" },
]
macros = [
  { instances = ["u_slice0", "u_slice1", "u_pred"], pin_sides = ["S"] },
  { instances = ["u_slice2", "u_slice3"], pin_sides = ["N"] },
  { instances = ["*"], pin_sides = ["W", "E"] },
]
