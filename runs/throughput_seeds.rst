Throughput over several read seeds
==================================

The workload run measured one fixed read stream and gave 3,963 read rows per
1,000 cycles and 9.8 cycles per tile. It now measures eight seeds in one run
and reports the worst of each figure. At the worst seed the read figure is
3,872, which misses the goal of 3,960, and the fill figure is 10.0, which just
meets its goal. All figures below are from the simulator.

Measurement
-----------

The warm-up, the latency check and the first three superblocks run once.
Each seed then has its own window of seven superblocks. The seven are queued
at once, and the window ends when the predictor answers the FILLS_DONE read
queued behind them, so the candidate stream never runs dry. Both figures are
taken over that window, from the cycle of one answer to the next. Seed 0
covers superblocks 4 to 10, exactly as the single window did, and it gives the
old figures. The stream then runs on to superblock 17 and starts a new frame
at superblock 2. The windows of the new frame were evicted long before, so
every window installs 203 to 260 tiles, and the read data channel stays 96%
to 100% busy. Re-sending the segments was chosen because the stream file holds
only sixteen superblocks and the testbench has no footprint list for others.

Seed 0 reads the fixed stream. Every other seed places the candidate block
(two tile columns by two tile rows of reference 0) at a random position in the
resident window, at tile columns 2 to 9 and tile rows 0 to 5, and draws a
random x offset of 1 to 12 for each request. The four ports read x to x + 3
of the same row in lockstep, so their reads merge as before. The number of
seeds is 8 and can be set with ``+seeds=N``. The independent run keeps its
single window.

The full-load power window (load_start_ns to load_end_ns) covers the ramp and
the first seed's window only, so the power measurement keeps its old length.
The idle window follows the last seed. The run grows from 7,876 to 23,987
core cycles, or by about 13 us of simulated time.

=====  ==============  ===========  =======  ========  ===========
Seed   Read rows per   Cycles per   Tiles    Cycles    R channel
       1,000 cycles    tile                            busy (%)
=====  ==============  ===========  =======  ========  ===========
0      3,963           9.81         255      2,501     97
1      3,923           9.89         253      2,501     96
2      3,966           9.66         210      2,029     98
3      3,947           9.62         260      2,501     99
4      3,929           10.00        203      2,029     96
5      3,932           9.69         258      2,501     99
6      3,877           9.59         224      2,149     99
7      3,872           9.73         245      2,384     98
worst  3,872           10.0
goal   3,960           10.0
=====  ==============  ===========  =======  ========  ===========

With ``+seeds=12`` seeds 8 to 11 gave 3,998, 4,000, 4,000 and 3,950 rows
and 9.73, 9.44, 9.73 and 9.66 cycles per tile. Six of the first eight seeds
are below the read goal.

Cause of the lost rows
----------------------

Probes were bound, in a copy of the testbench, to the bank arbiters, the
fill pools, the read ports and the fill engine. In every window the four
ports lost exactly the same cycles, because the reads merge and the ports
run in lockstep. No lookup lost arbitration to another port's word in any
window. Every lost cycle coincides with a forced fill row that took a bank
while merged reads wanted it, so each forced row costs four rows. Lost
cycles are fewer than forced rows, probably because forced rows in the two
slices of a row can fall in the same cycle.

=====  ===========  =============  ================  ===============
Seed   Lost cycles  Forced rows    Forced at the     Forced with the
       per port     on read banks  32-cycle limit    pool full
=====  ===========  =============  ================  ===============
0      20           29             26                7
1      48           48             39                15
2      17           17             19                10
3      33           42             25                34
4      36           49             44                18
5      42           60             29                49
6      66           78             32                71
7      76           94             57                64
total  338          417            271               268
=====  ===========  =============  ================  ===============

The last two columns count every forced row, including 122 that found their
bank unread. The forced rows fall in the two slices that hold the seed's
block (slices 0 and 1 for seed 0, slices 2 and 3 for seeds 6 and 7). The
merged reads hold one bank in each of these slices for 16 cycles at a time,
and a fill row for that bank waits in the pool. When a whole tile lands in
such a bank the pool fills, and rows are then forced either by the full pool
or at the 32-cycle limit. Seeds whose block lies in slices that receive many
fills lose the most. Seeds 9 and 10 had no forced row on a read bank and lost
nothing.

What bounds the fill rate
-------------------------

The read data channel carries 8 beats a tile, which is 9.6 core cycles per
tile when it is always busy. The fill-request queue was never empty in any
window, so the predictor's allocation rate was not the limit. All sixteen
reorder slots were busy in 90% of the cycles of every window. The R channel
idled only when the oldest read was still inside its 80 ns latency, which
follows from the slots being full, because an AR waits for a free slot. A slot stays
busy until the fill engine has copied its tile into a slice, and the engine
waited for pool credits in up to 107 cycles of a window, in the slices that
the reads were holding. Seed 4 had the most credit waits (106 cycles in
slice 1) and the slowest fill rate (10.0). The fill figure therefore suffers
from the same full pools as the read figure.

RTL experiments
---------------

Three changes were tried in a scratch copy of the RTL, with twelve seeds. No
RTL change is proposed for commit, because none of them meets the read goal
at every seed.

=========================================  ===========  ============  ==========
Change                                     Worst rows   Seeds below   Worst
                                           (12 seeds)   3,960         cyc/tile
=========================================  ===========  ============  ==========
none                                       3,872        7             10.00
bank read 32 net cycles hides its victim   3,858        8             9.92
32-cycle limit raised to 64 cycles         3,911        4             9.85
FILL_POOL raised from 16 to 24 rows        3,837        7             9.62
=========================================  ===========  ============  ==========

A per-bank counter that counts up in cycles with reads and down in cycles
without, and hides the bank's victim candidate from the predictor while it
is above 32, changed which tiles were forced but not how many. A limit of 64
cycles removed about half of the lost rows, for one more age bit in each of
the 16 pool rows of a slice. It raises the fill-wait bound from 47 to 79
cycles, which the specification and the fill-wait check would have to
follow. A pool of 24 rows kept the R channel 99% to 100% busy at 9.57 to
9.62 cycles per tile, but the read figure fell. By the step from 8 to 16 rows in the run record
*Sustained read and fill throughput*, the 8 more rows would cost about
10,800 cells a slice. No trial synthesis or timing estimate was made for any
of them.

Checks
------

All twelve testbench runs pass in the simulator with the new workload run.
The independent run gives the same figures as before (3,953 and 10.0). The
gate-level bench of the sign-off was not run, and the added 16,000 cycles
have not been timed on the netlists. The specification still states that
the read goal is met with a single seed, and its Throughput section must be
updated with the worst-seed figures.
