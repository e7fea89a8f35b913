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

**The RTL repairs are laid out and signed off to OPEN at both tops.** Five
defects found at the block's ports are mended in the RTL of both revisions
(`runs/rtl_repairs.rst`): a tile could be allocated twice and then hit with
another tile's pixels, the above and above-right candidates were lost after a
superblock of another row, axi_arvalid stayed high at the first edge of a
noc reset, each side of the fill path could miss or see late the other
side's reset, and after a short noc reset the noc side could take old
request FIFO entries as new. Each has a testbench case that fails on the RTL
before its mend. The predictor and the top were laid out again from
synthesis at 3f0a441, the slice was rebuilt with the GDS digest of its last
release, and B0 was made again from the new A0 databases by the same
metal-only scripts. Every ECO and metal-only script of the tree still runs
on the new layouts, so none is left unused.

Sign-off runs on these layouts (`runs/rtl_repairs.rst`):

- SIGNOFF PASS at rwp_slice (28 checks), rwp_pred (28) and rwp_pred_b0 (29).
- rwp_top: SIGNOFF OPEN, 27 checks passed, in the run from commit c696317
  with the workload of 200 drawn candidate streams, each at a drawn phase
  of the two clocks (7,324 s). Both goals of the workload are open (3,816
  rows per 1,000 cycles and 10.09 cycles per tile at the worst seed, against
  the figures stated below), and the mutant draw over all modules caught 25
  of 30 against a bar of 26; all three stand in `signoff/pending`. The five
  survivors change no output (specification, Verification). Setup +17.2 ps
  at SS, hold +7.0 ps at FF, 481.7 mW, supply drop 1.64% on VDD.
- rwp_top_b0: SIGNOFF OPEN, 28 checks passed (frozen among them), in the
  run from commit c696317 with the same workload (7,128 s at eight jobs).
  Both goals of the workload are open with A0's figures (3,816 rows and
  10.09 cycles per tile at the worst seed), and so is the mutant draw (25
  of 30, the same five survivors). Setup +17.3 ps at SS, hold +7.0 ps at
  FF, supply drop 1.64% on VDD and 1.59% on VSS, DRC and LVS clean.
- Every project check passed on both revisions (`make checks`,
  `make b0-checks`, both run on this bench), and every level and B0 level is
  proved equal to its RTL.

**Neither throughput goal of the workload is met, at either revision.**
On every stream of the workload the design gives at least 3,500 read rows
per 1,000 cycles (goal: at least 3,960) and at most 10.6 cycles per
installed tile (goal: at most 10.0). These stated figures lie 119 rows and
0.21 cycles beyond the worst of 25,000 drawn streams, each at its own phase
of noc_clk against core_clk (3,619 rows, 10.39 cycles per tile); they are
a bound from that sample with a margin, not a proof. The testbench's
workload run measures a fixed stream and 200 drawn streams, each at a drawn
phase, fails any seed beyond the stated figures, and gives 3,816 to 3,996
rows and 9.60 to 10.09 cycles per tile. B0 keeps A0's read and fill paths
and gave A0's figures at each of 5,000 seeds. Every lost row is a fill row
forced into a bank that the merged reads hold, and the same full slice pools
hold the reorder slots while the fill engine waits for credits. All four
misses stand in `signoff/pending` with their cause. A 64-cycle wait limit,
a 24-row pool and both together were tried in simulation, and none met the
read goal at every stream; the 24-row pool met the fill goal on 40 streams
but does not fit the slice's outline (`runs/throughput_bound.rst`,
`runs/throughput_drawn_streams.rst`; the sweep is `runs/workload_sweep.py`).

**Release 1.0 is made**: the design and record of commit 6b90f94, signed off
on all five configurations with the release bars (`runs/release.rst`).
Release 1.0.1 (B0 through the project's own checks, the partitions'
surviving mutants, a GDS that a rebuild reproduces) is in the tree but was
not released: its top runs were not completed before the RTL repairs
changed the design (`runs/release_1_0_1.rst`). No release holds the repairs:
the release bars leave nothing open, and both workload goals and the top's
mutant draw are.

Weaknesses that stay listed: the three surviving mutants of the partitions'
unit benches and the five of the top, all shown in the specification to
change no output; a core reset that asserts within the setup window of a
noc edge can still let one AR out, whose read is marked stale and dropped;
a column's written flags follow the row of its last final vector, so a
column visited again for an earlier row within a frame loses the flags of
its later row; the workload figures stated for every stream, which rest on
25,000 drawn streams and a margin rather than on a proof; and typical-only
SRAM views (every slack and power figure is an estimate).

## Targets and measured results

Measured on the layouts of the RTL repairs at 3f0a441 (record
`runs/rtl_repairs.rst`), in the sign-off runs named above, `make checks`,
`make b0-checks`, the testbench's workload run and the workload sweep
(`runs/throughput_bound.rst`). Timing uses
the SRAMs' typical views with a 10% derate, so every slack is an estimate.
B0 columns are given where B0 changes the level; B0's slice is A0's.

| Target | Limit | rwp_slice | rwp_pred | rwp_top | B0: rwp_pred | B0: rwp_top | Met |
|---|---|---|---|---|---|---|---|
| Core clock, sign-off setup (SS) | 1.2 GHz (833.3 ps) | +1.2 ps | +22.4 ps | +17.2 ps | +22.4 ps | +17.3 ps | yes |
| Sign-off hold, worst corner (FF) | 0 ps | +7.6 ps | +6.0 ps | +7.0 ps | +6.0 ps | +7.0 ps | yes |
| Flat timing across the hierarchy, both modes | 0 ps | | | setup +12.6 ps (SS), hold +6.7 ps (FF) | | setup +12.6 ps (SS), hold +6.7 ps (FF) | yes |
| Core skew across the hierarchy | at most 120 ps | | | 99.0 ps (SS), 53.8 ps (FF) | | 99.0 ps (SS), 53.8 ps (FF) | yes |
| Read rows per 1,000 cycles on every stream of the workload (stated; worst of 25,000 drawn seeds; workload run's 200 drawn seeds) | at least 3,960 | | | at least 3,500 (3,619; 3,816 to 3,996) | | at least 3,500 (A0's figures at each of 5,000 seeds; 3,816 to 3,996) | no (A0, B0) |
| Core cycles per installed tile on every stream of the workload (stated; worst of 25,000 drawn seeds; workload run's 200 drawn seeds) | at most 10.0 | | | at most 10.6 (10.39; 9.60 to 10.09) | | at most 10.6 (A0's figures at each of 5,000 seeds; 9.60 to 10.09) | no (A0, B0) |
| Die area (outline goal) | 34,390 / 8,430 / 217,900 um2 | 34,180 | 8,426 | 217,804 | A0's | A0's | yes |
| Standard-cell utilization of the free core (floorplan check) | 61 to 64% / 64 to 67% | 63.1% | 65.8% | (top: 25.8% in the flow) | 65.8% | (A0's) | yes |
| SLVT cells | at most 35% | 23.3% | 4.3% | 14.0% | 4.3% | 14.0% | yes |
| Plain top channels | at most 12 um | | | 4.32 um | | 4.32 um | yes |
| Idle over full-load standard-cell power (TT, flat) | at most 15% | | | 5.5% | | 5.7% | yes |
| Spare cells | at least 2% of cell area | 2.21% | 2.51% | 2.11% | 2.51% | 2.11% | yes |
| Farthest instance from a spare kit | 20 um | 10.2 um | 10.0 um | 17.3 um | 10.0 um | 17.3 um | yes |
| Scan shift (project check) | every chain shifts, with every scan flop | pass | pass | pass | pass | pass, with B0's 5 spare flops in chains 16 and 17 | yes |
| Four-state reset, fill-wait bound (project checks) | no unknown valid or ready output; 47 cycles | | | pass; 35 cycles | | pass, new registers known; 35 cycles | yes |
| Spares used by the B0 change | at most 30 | | | | 6 gates | 20 gates, 5 flops | yes |
| Layout XOR of A0 and B0 through M1 | no difference | | | | clean | clean | yes |
| Static IR drop | 1% partition, 2% top | 0.58% | 0.47% | 1.64% VDD, 1.59% VSS | 0.47% | 1.64% VDD, 1.59% VSS | yes |
| Slew and capacitance (both modes, every corner) | 320 ps, Liberty limits | 0 over (worst 251 ps) | 0 over (worst 256 ps) | 0 over (worst 204 ps) | 0 over (worst 257 ps) | 0 over (worst 207 ps) | yes |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | yes |
| Mutants caught by the design's own bench | 85% of 30, 70% of 20 | 30, 19 | 30, 19 | 25, 14 | 29, 19 | 25, 14 | no (top: 5 survivors that change no output) |
| Equivalence to the RTL | proved | yes | yes | yes | yes (patched RTL) | yes (patched RTL) | yes |
| Synthesized cells (estimate) | 65,000 / 45,000 / 30,000 | 76,313 | 20,852 | 68,539 | 20,606 | 68,337 | estimates |
| Sign-off | SIGNOFF PASS | PASS | PASS | OPEN (27 passed; mutants, both workload goals pending) | PASS | OPEN (28 passed; mutants, both workload goals pending) | no |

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
