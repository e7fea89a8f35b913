Throughput over drawn candidate streams
=======================================

The figures stated for the workload, and the listing of both goals as missed
at both revisions, now come from the run record *Throughput bound over drawn
streams and clock phases*: the extremes below are those of 40 streams at one
clock phase each, and B0's fill figure below is one such sample of the paths
that miss at A0.

The workload run measured eight read seeds over one candidate stream and
gave 3,872 read rows per 1,000 cycles and 10.0 cycles per tile at worst,
with the fill goal met at every seed. The candidate stream is part of the
workload, and other streams of the same description give lower figures on
both goals. The run now measures 40 drawn streams beside the fixed one, and
both goals are missed. All figures below are from the simulator, on the RTL
of commit 63b2ecc.

Measurement
-----------

Seed 0 is the fixed stream and read block of the earlier run. Its window is
still the full-load power window, and the idle window follows it. Each of
seeds 1 to 40 then invalidates every reference, waits until the design is
quiet, and sends a stream of its own that the case generator draws: a frame
of all seven references at distance 1, then superblocks in raster order from
column 10 of row 10, each with a collocated vector of every reference
(d_col 1), the superblock and a final vector of every reference, every
component drawn from -16 to 16. The bench keeps 16 words of the stream
queued, and sent 14 of the 16 superblocks that each stream holds. The memory
answers after 80 ns at one beat a cycle. The four ports read in lockstep the
16 rows of a pair of adjacent tiles whose last beat came 300 to 2,000 cycles
before, at x offsets 0 to 3 from one another, so their lookups merge. After
1,200 cycles of warm-up the window runs from the answer of one FILLS_DONE
read to the answer of the next, sent 3,000 cycles later, which gives windows
of 3,196 to 3,218 cycles. A pair was ready at every cycle of every window.

The footprint list of a drawn stream names each tile once, at its first
superblock, and the bench clears its list of allowed tiles when a seed
starts, so every AR is still checked against the footprints of its own
stream. The generator's stream file grows to 9,955 words and its tile list
to 282,464 lines.

=====================  ==================  ==================  =========
Figure                 Fixed stream,       40 drawn streams    Goal
                       8 read seeds                            
=====================  ==================  ==================  =========
Read rows per 1,000    3,872 to 3,966      3,860 to 4,000      3,960
cycles                                     (32 below)
Cycles per tile        9.59 to 10.00       9.60 to 10.01       10.0
                                           (1 above)
=====================  ==================  ==================  =========

The seed of the fixed stream gives 3,963 rows and 9.81 cycles per tile, as
before. B0's bench, whose read and fill paths are A0's, gives 3,857 to
3,997 rows (29 below the goal) and 9.57 to 9.98 cycles per tile. The two
differ because B0's status checks after the power windows start each drawn
seed at another phase of noc_clk against core_clk, and that phase alone
moves a seed's figures by up to 0.3 cycles per tile and 81 rows.

Cause
-----

Probes in a copy of the bench counted, in each measured window, the cycles
in which port 0 held a request with its ready low, the cycles in which a
fill row forced into a bank took it while a port asked for that bank, and the
slice-cycles in which the fill engine held no credit for a slice's pool.

==========  ===========  ===========  ===============  ==============
Seed        Lost cycles  Forced-row   Pool without     R channel busy
            per port     cycles       credit (slice-   (%)
                                      cycles)
==========  ===========  ===========  ===============  ==============
6 (worst    110          140          1,437            96
read)
23 (worst   72           105          1,427            95
fill)
all 40      0 to 110,    2,696 in     1,280 to 1,606   95 to 99
            1,913 in     all
            all
==========  ===========  ===========  ===============  ==============

No window lost a cycle without a forced row in the same cycle, and each lost
cycle costs four rows because the reads merge. The cause of the read miss is
therefore the one found with the fixed stream: a tile that lands in a bank
that the merged reads hold fills the pool, and its rows are forced by the
full pool or at the 32-cycle limit. The fill figure follows from the same
full pools. Some slice's pool had no credit in 10% to 12.5% of the
slice-cycles, the fill engine waits for that credit while the reorder slots
stay held, and the read data channel then idles for up to 5% of a window.

Changes tried
-------------

The three changes were tried in scratch copies of the RTL with the committed
bench. None is proposed for commit.

=========================================  =========  ========  ==========  ========
Change                                     Worst      Seeds     Worst       Seeds
                                           rows       below     cycles per  above
                                                      3,960     tile        10.0
=========================================  =========  ========  ==========  ========
none                                       3,860      32        10.01       1
32-cycle limit raised to 64 cycles         3,880      14        10.44       3
FILL_POOL raised from 16 to 24 rows        3,843      33        9.71        0
both                                       3,895      13        9.83        0
=========================================  =========  ========  ==========  ========

The longer limit halves the forced rows (1,459 forced-row cycles in all) but
keeps rows waiting in full pools for longer, so the fill figure gets worse.
The larger pool cuts the slice-cycles without credit to 380 to 682 a window
and meets the fill goal at every seed, and it meets no more read seeds.
Together they still miss the read goal at 13 seeds. A 24-row pool costs
about 10,800 cells a slice by the step from 8 to 16 rows in the run record
*Sustained read and fill throughput*, and the slice's outline (34,180 um2
against a goal of 34,390 um2 at 63.1% utilization) has no room for them. No
trial synthesis was made. Both goals therefore stand in the pending list
with these figures.

Checks
------

Every testbench run passes in the simulator with the new workload run, at
A0 (sign-off command, lock, design, bench and coverage) and at B0
(``make b0-bench``). The run grows from 23,987 to 229,804 core cycles, or
about 190 us. The idle-power check now stops its dump where the drawn seeds
begin, since a dump of the whole run would reach about 30 GB. A missing
drawn stream (``+seeds=42``) and a stream of 10 superblocks each failed the
run, as they should.

Sign-off
--------

The top's full sign-off run from commit a4b137c, on the layouts of commit
3f0a441 at six jobs, took 9,690 s and ended as follows.

::

  PASS  gatesim      24 of 24 items passed, 1259 s
  OPEN  mutants      1 of 2 items passed, 2527 s
  OPEN  goals        1 of 3 items passed, 0 s
          fail bench_read_rows_per_kcycle: 3860 (at least 3960) [open: ...]
          fail bench_fill_cycles_per_tile: 10.01 (at most 10) [open: ...]
  SIGNOFF OPEN rwp_top (not signed off): 27 passed; open: mutants, goals

The gate-level runs of the longer workload passed from every start state.
Every other figure is that of the previous run: setup +17.2 ps at SS, hold
+7.0 ps at FF and 481.7 mW, because the full-load window is still seed 0's.
The mutant draw caught the same 25 of 30, with the same five survivors.
``make checks`` passed, with idle power at 5.5% of full load, and
``make b0-checks`` passed, with B0's idle power at 5.7%.

The B0 top's full run from commit 1ceaec0 took 8,100 s and ended
SIGNOFF OPEN with 28 checks passed, frozen among them. Only the read goal
(3,857) and the mutant draw (25 of 30, the same five survivors) are open,
since B0's worst fill figure is 9.98. Setup +17.3 ps, hold +7.0 ps and
481.7 mW are those of its previous run.

::

  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_read_rows_per_kcycle: 3857 (at least 3960) [open: ...]
  SIGNOFF OPEN rwp_top_b0 (not signed off): 28 passed; open: mutants, goals
