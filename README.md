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
and streamed to GDS at full size from the committed files by `make signoff`,
which then runs the sign-off command on each level and the project's own
checks. Its one run from a clean checkout (commit 5b44c19, `runs/signoff_first_pass.rst`)
gave SIGNOFF PASS for rwp_pred and SIGNOFF FAIL for rwp_slice (hold at FF,
-1.1 ps, repaired at 071ce3f and passed again in a partial run) and rwp_top
(clock slew at SS on 151 pins, supply drop 3.5%, and the slice's verdict).
The open items stand in `signoff/pending` with their figures.

The RTL is frozen at commit 2aa0796: every layout since then is built from
that RTL, and a later RTL change must name its reason from a report, a review
finding or a failing test. Each level's die and core outline is derived in
the specification's section on outlines.

## Targets and measured results

Measured in the `make signoff` run at commit 5b44c19 (8 threads), with the
sign-off command, the project's own checks (`make checks`) and the
testbench's workload run, unless a row names another run. Timing uses the
SRAMs' typical views with a 10% derate, so every slack is an estimate.

| Target | Limit | rwp_slice | rwp_pred | rwp_top | Met |
|---|---|---|---|---|---|
| Core clock, sign-off setup | 1.2 GHz (833.3 ps) | +7.8 ps | +20.7 ps | +4.5 ps | yes at each level |
| Sign-off hold, worst corner | 0 ps | -1.1 ps (FF); +7.5 ps at 071ce3f (partial run) | +5.8 ps | +6.5 ps | slice only after 071ce3f |
| Flat timing across the hierarchy | 0 ps | | | setup -35.4 ps (SS), hold +6.2 ps (FF) | no (pending) |
| Core skew across the hierarchy | at most 120 ps | | | 97.0 ps (SS), 57.3 ps (FF) | yes |
| Read rows per 1,000 cycles (workload) | at least 3,960 | | | 3,963 | yes |
| Core cycles per installed tile (workload) | at most 10.0 | | | 9.8 | yes |
| SLVT cells | at most 35% | 15.4% | 4.6% | 13.9% | yes |
| Standard-cell utilization | 62% / 65% | 59.9% (2aa0796) | 61.8% (2aa0796) | (top: 25.1%) | below target |
| Plain top channels | at most 12 um | | | 4.32 um | yes |
| Idle over full-load standard-cell power | at most 15% | | | 5.6% (TT) | yes |
| Spare cells | at least 2% of cell area | 2.64% | 2.57% | 2.29% | yes |
| Farthest instance from a spare kit | 20 um | 11.0 um | 10.8 um | 16.9 um | yes |
| Static IR drop | 1% partition, 2% top | passed | passed | 3.52% VDD, 3.49% VSS | no: top (pending) |
| Clock and signal slew | sign-off limits | passed | passed | 151 pins over 320 ps at SS | no: top (pending) |
| Router violations, unrouted nets | none | 0, 0 | 0, 0 | 0, 0 | yes |
| Mutants caught | 85% of 30, 70% of 20 | passed | passed | 25 of 30 (83%) | no: top (pending) |
| Synthesized cells (estimate) | 65,000 / 45,000 / 30,000 | 76,313 | 20,167 | 68,332 | estimates |
| Sign-off | SIGNOFF PASS | FAIL (slack) | PASS | FAIL (electrical, ir, levels) | no |

BANKS is 7, the value whose first synthesis came nearest the slice's estimate
(`runs/banks.rst`), so the block holds 34 SRAM macros. Utilization stays under
62% and 65% because the outlines allow 12% for the clock tree and repair and
the layouts grew by about 8%. The locked limits' cell plans are about twice
the specification's estimates. Revision B0 and its layout XOR have not been
made. The table of runs is `runs/table.rst`; each run that decided something
has its record beside it, and `runs/images` holds the routed levels.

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
| `make signoff` | every level from a clean checkout to GDS, equivalence, the sign-off command on each level and the project's own checks |
| `make equiv` | each level's last netlist proved equal to its RTL |
| `make checks` | the targets that sign-off does not measure |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/LEVEL.toml` | a whole sign-off run of one level |
