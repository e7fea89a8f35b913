# Gumala-RWP

Gumala-RWP is the multi-reference search-window prefetcher of one AV1 encoder
core. Seven reference frames, at full and quarter resolution, share a pool of
16 x 16 tiles of 8-bit luma. Four search ports read unaligned 16-pixel rows
from the pool, a predictor turns candidate motion vectors into tile footprints
and picks the tiles to fetch and to evict, and an AXI4 read master fills the
pool. The block is implemented in ASAP7 at 1.2 GHz as three hardened levels:
the window slice (rwp_slice, placed four times), the predictor (rwp_pred) and
the top (rwp_top). It comes in two revisions: A0, and B0, which changes the
predictor's eviction rule and adds a fill-stall status bit by metal only, on
the routed A0 databases (*Gumala-RWP interface*, Revision B0).

![Routed top level](doc/images/rwp_top.png)

The picture is the routed A0 top, drawn by `make readme-picture`.

## Status

**A0 is signed off**: the sign-off command gave SIGNOFF PASS at rwp_slice
(28 checks passed), rwp_pred (28) and rwp_top (29) in one `make signoff` from
a clean checkout at commit b0a318d, and every project check passed, flat
timing across the hierarchy among them (`runs/signoff_closure.rst`). The
outline goals of the locked limits are met at every level. Since 50e101b
each partition's own bench is its unit bench, and the partitions gave
SIGNOFF PASS again on the same layouts, in normal runs and with the release
bars (`runs/release.rst`).

**B0 is signed off** at both changed levels: rwp_pred_b0 gave SIGNOFF PASS
(29 checks, frozen included) and rwp_top_b0 SIGNOFF PASS (30 checks) in runs
of their own at d01eafa (recorded at 6b90f94), on the B0 layouts that the metal-only scripts make
from the routed A0 databases. B0 is proved equal to the patched RTL, uses 6
spare gates in the predictor and 19 spare gates and 5 spare flops in the top
(at most 30 each), and its layout XOR against A0 is clean on every layer
through M1. A spare buffer drives the top's fill-stall net, which mended the
slew miss of the closing run (worst slew now 209.7 ps against 320). B0's
slice is A0's.

**Release 1.0 is made**: the design and record of commit 6b90f94. On the
tree at d01eafa, whose sign-off inputs equal 6b90f94's, `signoff run
--release` gave SIGNOFF PASS on all five configurations: rwp_pred (29
checks), rwp_slice (29), rwp_pred_b0 (30), rwp_top (30) and rwp_top_b0
(31), each after a normal run whose figures `runs/signoff.csv` records
(`runs/release.rst`). The project's own checks of B0 pass, the layout XOR
through M1 among them. `signoff/pending` is empty.

**Release 1.0.1 is not yet made.** It changes no RTL, constraint or layout
script (`runs/release_1_0_1.rst`). Every project check now runs on B0 as on
A0, and all pass on B0 (flat setup +2.9 ps at SS, hold +5.2 ps at FF, skew
87.3 ps, idle power 5.6%, the spare flops of the B0 change shifting in
their chains and known after reset). The partitions' unit benches have new
directed cases, and their three remaining survivors are shown in the
specification to change no output. Each GDS is streamed without time stamps,
and three builds from clean checkouts gave the same digest for every GDS.
One `make -j3 signoff THREADS=7 SIGNOFF_JOBS=5` from a clean checkout at
5f29d15 passed every project check of both revisions and gave SIGNOFF PASS
at rwp_pred, rwp_slice and rwp_pred_b0, whose release runs then gave
SIGNOFF PASS with the release bars (29, 29 and 30 checks). rwp_top gave SIGNOFF PASS (29 checks, setup +14.7 ps, hold +5.4 ps,
479.6 mW) in the same make, its figures equal to the recorded ones.
What the release still needs is the B0 top's normal run from that checkout
and the release runs of both tops, each about two to four hours and one at
a time. Weaknesses that stay listed: the three surviving mutants of the
partitions; the top's ten, of which four are shown in the specification to
change no output, three in control logic change power alone, and three in
control logic change an output that the partitions' unit benches catch but
the top's bench of this release does not (the above-left candidate of one
reference, the score halving of one directory entry, the retire of one
entry's failed fill); a reset pulse shorter than 0.5 ns on noc_rst_n, which
can make the noc side issue a stale AR, where the interface states no
minimum reset width; and typical-only SRAM views (every slack and power
figure is an estimate).

## Targets and measured results

Measured in the `make -j2 signoff THREADS=7 SIGNOFF_JOBS=5` run from a clean
checkout at commit b0a318d (record `runs/signoff_closure.rst`), with the
sign-off command, the project's own checks (`make checks`, `make b0-checks`)
and the testbench's workload run, unless a row names another run. Timing
uses the SRAMs' typical views with a 10% derate, so every slack is an
estimate. B0 columns are given where B0 changes the level; B0's slice is
A0's. The partitions' drop and mutant figures, the B0 top's column and the
release row come from the sign-off runs at 50e101b on the same layouts,
the B0 top's column (after its slew fix at b4d3db2) and the A0 top's power
from the runs at d01eafa, all recorded in `runs/release.rst`. The B0 figures
of the project's checks (flat timing, skew, idle power, SLVT, spares,
channels, utilization, scan, reset, fill wait) come from `make b0-checks` at
32ed47f, and the partitions' mutant figures from their sign-off runs with
the benches of f86ef83 (rwp_pred_b0 with those of c160e4b), on layouts equal
to b0a318d's (`runs/release_1_0_1.rst`).

| Target | Limit | rwp_slice | rwp_pred | rwp_top | B0: rwp_pred | B0: rwp_top | Met |
|---|---|---|---|---|---|---|---|
| Core clock, sign-off setup (SS) | 1.2 GHz (833.3 ps) | +1.2 ps | +25.0 ps | +14.7 ps | +25.0 ps | +14.5 ps | yes |
| Sign-off hold, worst corner (FF) | 0 ps | +7.6 ps | +5.7 ps | +5.4 ps | +5.7 ps | +5.4 ps | yes |
| Flat timing across the hierarchy, both modes | 0 ps | | | setup +2.9 ps (SS), hold +5.2 ps (FF) | | setup +2.9 ps (SS), hold +5.2 ps (FF) | yes |
| Core skew across the hierarchy | at most 120 ps | | | 87.3 ps (SS), 47.3 ps (FF) | | 87.3 ps (SS), 47.4 ps (FF) | yes |
| Read rows per 1,000 cycles (workload) | at least 3,960 | | | 3,963 | | 3,963 (bench) | yes |
| Core cycles per installed tile (workload) | at most 10.0 | | | 9.8 | | 9.8 (bench) | yes |
| Die area (outline goal) | 34,390 / 8,430 / 217,900 um2 | 34,180 | 8,326 | 217,804 | A0's | A0's | yes |
| Standard-cell utilization of the free core (floorplan check) | 61 to 64% / 64 to 67% | 63.1% | 64.7% | (top: 25.3% in the flow) | 64.7% | (A0's) | yes |
| SLVT cells | at most 35% | 23.3% | 5.3% | 11.6% | 5.3% | 11.6% | yes |
| Plain top channels | at most 12 um | | | 4.32 um | | 4.32 um | yes |
| Idle over full-load standard-cell power (TT, flat) | at most 15% | | | 5.6% | | 5.6% (B0 workload) | yes |
| Spare cells | at least 2% of cell area | 2.21% | 2.57% | 2.14% | 2.57% | 2.14% | yes |
| Farthest instance from a spare kit | 20 um | 10.2 um | 10.2 um | 17.3 um | 10.2 um | 17.3 um | yes |
| Scan shift (project check) | every chain shifts, with every scan flop | pass | pass | pass | pass | pass, with B0's 5 spare flops in chains 17 and 18 | yes |
| Four-state reset, fill-wait bound (project checks) | no unknown valid or ready output; 47 cycles | | | pass; 35 cycles | | pass, new registers known; 35 cycles | yes |
| Spares used by the B0 change | at most 30 | | | | 6 gates | 19 gates, 5 flops | yes |
| Layout XOR of A0 and B0 through M1 | no difference | | | | clean | clean | yes |
| Static IR drop | 1% partition, 2% top | 0.58% | 0.47% | 1.64% VDD, 1.59% VSS (release run) | 0.47% | 1.64% VDD, 1.59% VSS | yes |
| Slew and capacitance (both modes, every corner) | 320 ps, Liberty limits | 0 over (worst 251 ps) | 0 over (worst 233 ps) | 0 over (worst 209 ps) | 0 over | 0 over (worst 210 ps) | yes |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | yes |
| Mutants caught by the design's own bench | 85% of 30, 70% of 20 | 30, 19 | 30, 19 | 26, 14 | 29, 19 | 26, 14 | yes |
| Equivalence to the RTL | proved | yes | yes | yes | yes (patched RTL) | yes (patched RTL) | yes |
| Synthesized cells (estimate) | 65,000 / 45,000 / 30,000 | 76,313 | 20,167 | 68,332 | 20,303 | 68,637 | estimates |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | yes |
| Release bars (`--release`) | SIGNOFF PASS | PASS | PASS | PASS (30 checks, d01eafa) | PASS | PASS (31 checks, d01eafa) | yes |

BANKS is 7, the value whose first synthesis came nearest the slice's estimate
(`runs/banks.rst`), so the block holds 34 SRAM macros. The locked limits'
cell plans are about twice the specification's estimates. The table of runs
is `runs/table.rst`; each run that decided something has its record beside
it, and `runs/images` holds the routed levels.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of A0, one module per file (`common/` holds the package and the wrappers of SRAMs, clock gates and synchronizers) |
| `eco/` | revision B0: the RTL and testbench patches that make applies to a copy of A0's sources, and the make rules of B0 |
| `tb/` | the self-checking testbench `rwp_tb`, the unit benches and the models of the macros and kit cells used in simulation |
| `model/` | the Python reference model, its tests and the generator of `tests/cases/`; `model/murphi/` holds the protocol models |
| `flow/` | constraints by level and mode (`flow/constraints/`), the layout scripts by stage and the B0 metal-only scripts (`flow/b0/`) |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | the sign-off configurations of both revisions, the locked limits, the pending list and the project's own checks (`signoff/checks/`) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The tools that the project needs are the four in `tools/README.rst`, OpenROAD,
KLayout, Verilator, Python 3 with pytest, rumur (for `make model`) and the
sign-off command `signoff`, which judges the results and is the project's
sign-off. `build/` holds every generated file; one command rebuilds each
result from the committed files.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: lock, design, bench and coverage at every level, mutants, the flow through routing at every level, equivalence, early sign-off, the floorplan check, the project's own target checks, and B0's bench, layout, equivalence, spare count and layout XOR |
| `make route` | every level of A0 from RTL to routed database, GDS and partition views |
| `make signoff` | A0 and then B0 from a clean checkout, equivalence of both, the sign-off command on all five configurations and, beside those runs, the project's own checks of both revisions (run it with `make -j3`) |
| `make release` | the sign-off command with the release bars on all five configurations, after `make signoff` has passed and its `runs/signoff.csv` is committed |
| `make handoff` | the hand-off views of both revisions under `build/handoff`, with the flat timing reports of each revision's hierarchy and a manifest of digests that a rebuild reproduces (see *Gumala-RWP integration notes*) |
| `make equiv`, `make b0-equiv` | each level's last netlist proved equal to its RTL, for A0 and for B0 |
| `make checks`, `make b0-checks` | the targets that sign-off does not measure, for A0 and for B0 (B0 also the spare count and the layout XOR), each check also on a broken input |
| `make b0-bench`, `make b0-layout` | B0's bench at both changed levels; B0's layouts from the routed A0 databases |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/NAME.toml` | a whole sign-off run of one configuration (rwp_slice, rwp_pred, rwp_top, rwp_pred_b0, rwp_top_b0) |
