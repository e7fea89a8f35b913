Sustained read and fill throughput
==================================

The testbench's workload run gave 3,728 read rows per 1,000 cycles and
12.1 cycles per tile against goals of 3,960 and 10.0. The independent run
gave 3,898 and 14.0. Three changes, made and measured one after the other,
bring both runs to the goals. The figures below are from the simulator and
were repeated by the sign-off bench group.

Cause
-----

Probes in a copy of the testbench timed each reorder slot from its take to
its release in the workload run (AXI latency 80 ns):

============================================ =========
Part of a slot's life                        Mean (ns)
============================================ =========
take to AR accepted                          5.4
AR to first beat written                     87.3
beats                                        7.0
completion crossing                          3.9
ready, waiting for a fill-engine context     31.9
context loaded to last row read out          29.8
total                                        165.2
============================================ =========

The reorder buffer held completed tiles for 62 ns because the fill
engine could not drain them. The two lanes carried 1.22 rows a cycle
against the 1.6 needed, although the slice pools held only about one row
on average. The limit was the pool credits. A row is in flight for
9 cycles from the lane pick to the credit coming back (reorder-buffer
read, two spine stages, the slice pins, the pool and two stages back).
With 8 credits a slice could take at most 0.9 rows a cycle, and slices 0
and 1 received two thirds of the fills. In 81% of cycles a completed
slot waited for one of the three contexts.

Read rows were lost to forced fill writes. The merged reads alternate
between two banks of slices 0 and 1 in runs of 16 cycles (rows 0 to 15 of
tile row 1, then of tile row 2). A fill row for the bank being read
reached FILL_WAIT = 8 and displaced a read that served all four ports.
This happened 245 times in 3,106 cycles, which accounts for the lost rows.

Changes
-------

1. FILL_POOL went from 8 to 16 rows, so the credits of one slice cover
   the 9-cycle loop at up to 1.8 rows a cycle. The fill figure met its
   goal, but the read figures fell (3,598 and 3,291). Rows now reached
   their bank faster than it could take them, because both lanes mostly
   serve one tile, so rows waiting behind their own tile's rows reached
   FILL_WAIT. In the independent run, forced writes rose from 223 to
   1,152.
2. A row that has waited FILL_WAIT cycles now takes its bank only when
   the pool is full, or after 4 x FILL_WAIT = 32 cycles. As long as the
   pool has room, a waiting row costs the lanes nothing. The long limit
   keeps a tile from waiting forever behind a bank that is read without a
   break. It is longer than one tile's 16-row run of reads, so such a run
   usually ends before a row is forced. Forced writes fell to 60 in the
   workload run.
3. The fill engine holds four tiles instead of three, and each lane picks
   the oldest tile that has rows left and credit for its slice, not the
   lowest-numbered context. The oldest tile is then read out at close to
   two rows a cycle, so its slot is released sooner, and a younger tile of
   another slice still fills a lane when the older one waits for credit.

Results
-------

===================================== ========= ========= =========== ===========
Step                                  Workload  Workload  Independent Independent
                                      rows/kc   cyc/tile  rows/kc     cyc/tile
===================================== ========= ========= =========== ===========
before                                3,728     12.1      3,898       14.0
1: FILL_POOL = 16                     3,598     9.8       3,291       10.1
2: forced only when full or at 32     3,923     10.1      3,932       10.2
3: four contexts, oldest first        3,963     9.8       3,953       10.0
goal                                  3,960     10.0      reported    reported
===================================== ========= ========= =========== ===========

Every change was kept. After step 3 the slot life in the workload run is
132 ns. The largest part is the AR-to-beat time (93 ns, including 13 ns of
queueing behind other reads on the R channel, which is 90% busy). Context
wait is 1.5 ns and readout is 21 ns. Forced writes are 29 in 3,106
cycles.

An alternative to step 2 let rows age only in cycles when their bank was
read. It reached 3,684 and 10.0 (workload) and 3,847 and 10.2 (independent),
and it would put the read arbitration into the age counters' enable. Four
and six contexts with lowest-number priority gave 3,964 and 10.0, and
3,929 and 10.2, in the workload run. A pool of 12 rows gave 11.0 cycles per
tile.

Checks
------

All twelve testbench runs pass in the simulator. The sign-off bench group
(``signoff run signoff/rwp_top.toml --only bench``) passes 16 of 16 items
and reports the same figures::

    PASS  bench        16 of 16 items passed, 99 s
    bench_read_rows_per_kcycle=3963 bench_fill_cycles_per_tile=9.8
    bench_independent_read_rows_per_kcycle=3953 bench_independent_fill_cycles_per_tile=10

The slice was synthesized for a trial before and after the changes.

=============================== ========== ==========
Slice trial synthesis           Before     After
=============================== ========== ==========
cells                           65,433     76,232
registers                       9,232      10,489
area (um2)                      18,385     19,774
layout estimate, clock missed   85 ps      86 ps
=============================== ========== ==========

Both misses are on the existing victim-search and output-port paths. The
pool's path from a forced flag, through the row pick, to a bank address
holds 1.1 ps of slack in the estimate. The pool adds 10,800 cells (16%) to
each slice, and the slice's utilization has not yet been checked against
its outline. The engine change adds 128 cells to the top. In the top's
trial synthesis (ideal clocks, before repair), the worst engine path runs
from the returned credits through the lane pick into a context counter.
It has -78.6 ps of slack against -77.3 ps before. The top's layout
estimate misses the clock by 136 ps against 121 ps before, on the
noc-reset and read-port paths, which were not changed. No
layout-estimate figure was obtained for the engine paths alone.

The workload run meets its read goal by 3 rows, and the testbench has a
single fixed seed, so the margin has not been tested with other traffic.
The specification still describes a pool of 8 rows, a forced write after
FILL_WAIT cycles without the full-pool condition, and three tiles in the
fill engine. It must be updated to match these changes.
