# Gumala-RWP

Gumala-RWP is the multi-reference search-window prefetcher of one AV1 encoder
core. Seven reference frames, at full and quarter resolution, share a pool of
16 x 16 tiles of 8-bit luma. Four search ports read unaligned 16-pixel rows
from the pool, a predictor turns candidate motion vectors into tile footprints
and picks the tiles to fetch and to evict, and an AXI4 read master fills the
pool. The block is implemented in ASAP7 at 1.2 GHz as three hardened levels:
the window slice (rwp_slice, placed four times), the predictor (rwp_pred) and
the top (rwp_top).

![Routed top level](doc/images/rwp_top.png)

The picture is the routed top, drawn by `make readme-picture`.

The design is **not signed off**. Every level is synthesized, placed, routed
and streamed to GDS at full size from the committed files, and the open items
stand in `signoff/pending` with their figures.

## Targets and measured results

Measured on the layouts built at commit 2aa0796 (`make route`, 8 threads), with
the project's own checks (`make checks`) and the testbench's workload run. Timing
uses the SRAMs' typical views with a 10% derate, so every slack is an estimate.

| Target | Limit | rwp_slice | rwp_pred | rwp_top | Met |
|---|---|---|---|---|---|
| Core clock | 1.2 GHz (833.3 ps) | setup +0.5 ps | +22.0 ps | +0.9 ps | yes at each level |
| Hold at SS / FF | 0 ps | +6.3 / -0.4 ps | +23.2 / +3.4 ps | +27.8 / +9.2 ps | no: slice at FF (pending) |
| Flat timing across the hierarchy | 0 ps | | | setup -59.4 ps, hold +5.8 ps (FF) | no (pending) |
| Core skew across the hierarchy | at most 120 ps | | | 78.9 ps (SS), 51.4 ps (FF) | yes |
| Read rows per 1,000 cycles (workload) | at least 3,960 | | | 3,963 | yes |
| Core cycles per installed tile (workload) | at most 10.0 | | | 9.8 | yes |
| SLVT cells | at most 35% | 24.4% | 5.1% | 13.1% | yes |
| Standard-cell utilization | 62% / 65% | 59.9% | 61.8% | (top: 25.1%) | below target |
| Plain top channels | at most 12 um | | | 4.32 um | yes |
| Idle over full-load standard-cell power | at most 15% | | | 5.8% (TT) | yes |
| Spare cells | at least 2% of cell area | 2.62% | 2.59% | 2.32% | yes |
| Farthest instance from a spare kit | 20 um | 11.0 um | 10.9 um | 16.9 um | yes |
| Static IR drop | 1% partition, 2% top | | passed in the predictor's sign-off run | not run | partly |
| Router violations, unrouted nets | none | 0, 0 | 0, 0 | 0, 0 | yes |
| Synthesized cells (estimate) | 65,000 / 45,000 / 30,000 | 76,320 | 20,169 | 68,341 | estimates |
| Sign-off | SIGNOFF PASS | not run whole | 24 checks passed; structure, electrical, record failed; mutants open | not run whole | no |

BANKS is 7, the value whose first synthesis came nearest the slice's estimate
(`runs/banks.rst`), so the block holds 34 SRAM macros. Utilization stays under
62% and 65% because the outlines allow 12% for the clock tree and repair and
the layouts grew by about 8%. Revision B0 and its layout XOR have not been made.
The table of runs is `runs/table.rst`; each run that decided something has its
record beside it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`common/` holds the package and the wrappers of SRAMs, clock gates and synchronizers) |
| `tb/` | the self-checking testbench `rwp_tb` and the models of the macros and kit cells used in simulation |
| `model/` | the Python reference model, its tests and the generator of `tests/cases/`; `model/murphi/` holds the protocol models |
| `flow/` | constraints by level and mode (`flow/constraints/`) and the layout scripts by stage |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | the sign-off configurations, the locked limits, the pending list and the project's own target checks (`signoff/checks/`) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The tools that the project needs are the four in `tools/README.rst`, OpenROAD,
KLayout, Verilator, Python 3 with pytest, rumur (for `make model`) and the
sign-off command `signoff`, which judges the results. `build/` holds every
generated file; one command rebuilds each result from the committed files.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: lock, design, bench and coverage at every level, mutants, the flow through routing at every level, equivalence, early sign-off, the floorplan check and the project's own target checks |
| `make route` | every level from RTL to routed database, GDS and partition views |
| `make equiv` | each level's last netlist proved equal to its RTL |
| `make checks` | the targets that sign-off does not measure |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/LEVEL.toml` | a whole sign-off run of one level |
