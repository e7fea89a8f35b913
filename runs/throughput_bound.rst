Throughput bound over drawn streams and clock phases
====================================================

The workload run measured 40 drawn candidate streams, each at the phase of
noc_clk against core_clk at which the run happened to reach it, and the
goal rows gave the extremes of that sample (3,860 rows per 1,000 cycles and
10.01 cycles per tile at A0, 3,857 and 9.98 at B0). Other streams and phases
of the same workload go beyond both, and B0's fill figure, listed as met,
was a sample of the same paths that miss at A0. This record gives figures
that hold over many more streams and phases, with a margin, and the bench
that checks them. No RTL changed: the design is that of commit 3f0a441's
repairs, and every figure is from the simulator.

Bench
-----

- Before each drawn seed, once the design is quiet after the invalidation,
  the bench holds noc_clk low until its next rising edge comes a drawn 0 to
  999 thousandths of a core period (0 to 833 ps) after a rising edge of
  core_clk. The phase is drawn from the seed, so a seed runs at the same
  phase wherever it stands in a run. Its figures still depend a little on
  state that invalidation leaves, such as arbitration pointers: seed 1089
  gave 3,619 rows inside its sweep chunk and 3,658 alone.
- The run measures seed 0 (the fixed stream and the power windows, as
  before) and drawn seeds 1 to 200, and fails any seed below 3,500 read rows
  per 1,000 cycles or above 10.6 cycles per tile, the figures that the
  specification states (``+read_floor`` and ``+fill_ceiling`` override them;
  ``+seeds`` and ``+first_seed`` pick other seeds of the draw).
- The case generator writes 200 drawn streams. A footprint line now holds a
  superblock's mark or a run of up to 512 consecutive tile keys, so the
  1,367,929 footprint tiles of the workload take 230,000 lines (2.0 MB) and
  ordinals are no longer held to 10 bits.

Sweep
-----

``runs/workload_sweep.py`` runs the workload test in chunks of 200 seeds,
each chunk from case files of its own seeds (``model/rwp_cases.py
--first-seed F --seeds 200``) with the stated figures switched off, and
writes a CSV row a seed. A chunk that does not end in BENCH PASS or prints
another number of seeds fails the sweep. Runs made:

- A0, seeds 1 to 5,000 and 5,001 to 25,000:
  ``runs/workload_sweep_a0_1_5000.csv`` and
  ``runs/workload_sweep_a0_5001_25000.csv``.
- B0 (the patched sources of ``make b0-rtl``), seeds 1 to 5,000:
  ``runs/workload_sweep_b0_1_5000.csv``. Every one of the 5,000 seeds gave
  A0's figures exactly, as B0 leaves the read and fill paths as they are.

Results
-------

=============================  ===========================  ===========================
                               Read rows per 1,000 cycles   Core cycles per tile
=============================  ===========================  ===========================
Goal                           at least 3,960               at most 10.0
Stated for every stream        at least 3,500               at most 10.6
Worst of 25,000 seeds (A0)     3,619 (seed 1089)            10.39 (seed 1943)
Margin of the stated figure    119 rows                     0.21 cycles
Seeds beyond the goal          18,271                       1,407
1 in 1,000 seeds beyond        3,800                        10.25
Median                         3,941                        9.81
Workload run, seeds 1 to 200   3,816 to 3,996 (147 below)   9.60 to 10.09 (10 above)
=============================  ===========================  ===========================

The read figure's tail is long: 2 seeds lie below 3,700 (3,619 and 3,667),
22 between 3,700 and 3,800, 323 between 3,800 and 3,850. The fill figure has
11 seeds above 10.3, the highest at 10.39. The worst seed of each figure did
not change between the first 5,000 seeds and all 25,000 (3,619 and 10.39).
The stated figures are a bound from this sample with a margin, not a proof:
no analysis bounds the number of forced fill rows that a stream can cause.

A probe in a copy of the bench, run on seed 1089 alone (3,658 rows, 10.18
cycles per tile), counted 221 cycles in which port 0 held a request with its
ready low, and 279 cycles with a fill row forced into a bank that a port
asked for, against 0 to 146 forced cycles over the 40 streams of the run
record *Throughput over drawn candidate streams*. The cause is the one given
there: the merged reads of a pair hold one bank in each of two slices for
16 cycles, fills that land in those banks fill the slice pools and are
forced, and the fill engine waits for pool credits while the reorder slots
stay held.

The bench's check was seen to fail on the former listing: with
``+read_floor=3860 +fill_ceiling=10.01`` the workload run ended BENCH FAIL
with 13 seeds beyond them (seed 64 at 3,816 rows, seed 199 at 10.09 cycles
per tile, among others). With the stated figures it passes, and every other
test passes on the rewritten case files.

Sign-off
--------

Both tops were signed off again with this bench, from commit c696317, one
after the other (a first try of the B0 run beside the A0 run was stopped
for memory):

- rwp_top: SIGNOFF OPEN, 27 checks passed, 7,324 s at six jobs. Open: the
  mutant draw (25 of 30, the five survivors that change no output) and
  both goals (3,816 rows, 10.09 cycles per tile).
- rwp_top_b0: SIGNOFF OPEN, 28 checks passed, 7,128 s at eight jobs, with
  the same open items and figures.

Timing, power, drop, DRC and LVS figures are those of the earlier runs on
the same layouts (setup +17.2 and +17.3 ps, hold +7.0 ps, 481.7 mW, 1.64%).
The workload run is now about 930 us of simulated time, five times the
former one, so the tops' patience was raised from 3 to 6; the gate-level
runs took 1,126 s (A0) and 962 s (B0) for the whole gatesim check. ``make
checks`` and ``make b0-checks`` passed on this bench (idle power 5.5% and
5.7%, fill-wait 35 cycles at both).
