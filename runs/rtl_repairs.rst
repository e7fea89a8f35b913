RTL repairs at both revisions
=============================

Four defects were found by driving the block at its ports, in the predictor
and in the top's reset crossings, and a fifth by the testbench written for
them. Each was mended in the RTL, each has a testbench case that fails on the
RTL before the mend and passes after it, and every level that changed was laid
out again from synthesis, with B0 made again from the new A0 databases by the
same metal-only scripts.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause
     - Mend
   * - A tile allocated twice, and a hit returning another tile's pixels
     - The duplicate filter of rwp_pred_alloc kept the last four allocations.
       A footprint row sees in the presence bits only the grants made before
       it entered, and its own grant comes eight cycles later.
     - The filter keeps eight allocations, one more grant than can fall in
       that window (58ab2fb).
   * - Above and above-right candidates lost after a superblock of another
       row
     - rwp_pred_sequencer kept one row-parity bit per column and cleared every
       written flag at a row change other than to the next row.
     - The row of a column's flags is stored in the vector RAM slot that
       reference 7 leaves unused. It is written beside the first final vector
       of the column in a row, in the merge cycle, so no cycle is added
       (58ab2fb, be38c88).
   * - axi_arvalid high at the first edge of a noc reset, and presented again
       after a short one
     - rwp_top_noc cleared axi_arvalid with a synchronous reset.
     - An asynchronous clear (58ab2fb).
   * - The noc side popping requests for two noc edges after a core reset, or
       missing a short core reset, and the core side missing a short noc
       reset
     - Each side sampled the other's synchronized reset as data through a
       two-flop synchronizer.
     - A core reset clears the noc side's synchronizer at once, and a stale AR
       is marked by ar_stale. A noc reset clears a catch register ahead of the
       core side's synchronizer (58ab2fb).
   * - Old request FIFO entries taken as new after a short noc reset, with a
       hang or wrong pixels
     - The noc side left a reset of 100 ps to 2 ns before the core side had
       cleared its write pointer.
     - The core side raises a FIFO-cleared flag, which the noc reset clears at
       once, and the noc side pops nothing until it has seen the flag through
       a synchronizer and two more registers (997aab0, 3f0a441).

The fifth defect was found by the noc_reset run's new sweep: with the first
four mends in, a 1 ns noc reset at a 5 ns core clock, and 100 ps and 350 ps
pulses at three of 24 phases at the rated clocks, let the noc side issue ARs
for old entries, and one phase returned wrong pixels on a hit.

Testbench cases
---------------

Each case was run on the RTL before its mend and on the RTL after it, in the
simulator. Lines from the failing runs:

.. code-block:: text

   duplicate (predictor bench), old rwp_pred_alloc.sv:
     ERROR edge 475: tile ref 2 level 0 tx 158 ty 122 allocated again 8 cycles after its allocation
   flags, row-change cases (predictor bench), old rwp_pred_sequencer.sv:
     ERROR edge 32648: sb_halve without a superblock packet, next expected ref 0 level 0 ty 82 tx 198 span 7 weight 6
   noc_reset, old rwp_top_noc.sv:
     5663.5 ns ERROR axi_arvalid during noc reset
     5680.5 ns ERROR AR id 0 address 000809a200 presented again after a noc reset
     5708.9 ns ERROR axi_arvalid during noc reset with noc_clk stopped
   core_reset, old rwp_top_noc.sv:
     4876.5 ns ERROR AR id 5 address 0008098200 presented before the reads outstanding at the core reset had ended
     ERROR segment 4 after a core reset of 30 ps: 9 of 10 footprint rows without a fetched tile
   noc_reset, old rwp_top_fill.sv:
     7007.1 ns ERROR STATUS 00000000 lacks NOC_RESET after a noc reset of 1 ns
   noc_reset, RTL of a11f279 (without the FIFO-cleared flag):
     7047.0 ns ERROR AR address 004c000000 outside every programmed frame
     7789.8 ns ERROR noc reset of 1 ns with core_clk at 5 ns: 5 ARs after the reset with no new footprint

The core_reset run sweeps 30 ps and 120 ps pulses at eight phases against the
noc and core edges. The old noc side failed six of them, and the two that it
passed were 120 ps pulses that covered a noc edge. The noc_reset run holds an
AR with arready low through resets that fall between edges, pulses of 350 ps
and a reset with noc_clk stopped, then resets of one and two noc periods at a
5 ns core clock, and pulses of 100 ps, 350 ps and 1 ns at eight phases each
at the rated clocks, each with fills crossing and the FIFO pointers away from
0. All twelve runs of the top's bench and all eleven of the predictor's pass
on A0, and on the B0 copy with its patches.

Cost and layout
---------------

Synthesis of the predictor went from 20,169 cells and 4,329 um2 to 20,854
cells and 4,398 um2. The history of eight costs 73 um2 and 108 registers. The
stored row costs 11 um2, because the 120 parity registers go and the flag
lookups share one column mux (a first version with separate lookups cost
61 um2). The outline that the floorplan derives from that area is
92.88 x 90.72 um (8,426 um2), under the goal of 8,430 um2. The slice's RTL
did not change, and its rebuilt GDS has the digest of its last release
(704e43b8fb0ef1ab).

Top layout
----------

The top was laid out three times, once for each change of its RTL (the
first four mends, the FIFO-cleared flag, the two registers behind it). The
last layout, at 3f0a441, closed in the flow with setup +13.2 ps at SS and
hold +7.5 ps at FF, no router violation and 15,729 um2 of cells, against
15,462 um2 before the repairs. Its global route left 4,230 tracks of
overflow on 4,197 gcell edges, all of them with free tracks, and detailed
routing finished clean.

The sign-off command's crossing check listed the new clears. A core reset
reaching the clear pins of u_noc.u_core_reset_sync and a noc reset reaching
u_fill.noc_reset_catch are reset crossings into synchronizer chains. The
asynchronous clears of two single flops (u_noc.idle by the core reset,
u_fill.noc_reset_done by the noc reset) fit no scheme that the command
verifies. They are listed as other with their reasons, and the noc_reset
run's sweep tests the ordering that they protect. The crossing check then
passed with 14 items.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 12 26

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
     - Other
   * - rwp_slice
     - PASS, 28 checks
     - +1.2 ps
     - +7.6 ps
     - 0.58%
     - mutants 30 and 19
   * - rwp_pred
     - PASS, 28 checks
     - +22.4 ps
     - +6.0 ps
     - 0.47%
     - die 8,426 um2, mutants 30 and 19
   * - rwp_pred_b0
     - PASS, 29 checks
     - +22.4 ps
     - +6.0 ps
     - 0.47%
     - frozen passed, mutants 29 and 19
   * - rwp_top
     - OPEN, 27 passed
     - +17.2 ps
     - +7.0 ps
     - 1.64%, 1.59%
     - 481.7 mW, mutants 25 and 14, read goal open
   * - rwp_top_b0
     - OPEN, 28 passed
     - +17.3 ps
     - +7.0 ps
     - 1.64%, 1.59%
     - 481.7 mW, frozen passed, mutants 25 and 14, read goal open

The top's first run, made while the pending list was being written, failed
on its mutant draw over all modules: 25 of 30 against the bar of 26. The
five survivors change no output (the specification's Verification section
gives each reason). The fifth, test_mode stuck at 0 at the noc reset
synchronizer's bypass inverter, is new in this draw, and no test can catch
it, because a low reset pin clears the stage that the mutant adds to the
bypass. The row that lists the survivors was added to the pending list after
that run had read it. The full run of the top from the committed tree at
2b70163 (the layouts of 3f0a441, 8,612 s at six jobs) then ended SIGNOFF OPEN:
27 checks passed, the mutants check (25 of 30 and 14 of 20) and the read goal
(3,872) open through their pending rows, and every figure equal to the first
run's (setup +17.2 ps, hold +7.0 ps, drop 1.64%, 481.7 mW, 22 figures
written to the run table unchanged).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 4177 s
   PASS  slack        48 of 48 items passed, 4798 s
   PASS  ir           2 of 2 items passed, 7992 s
   PASS  routing      5 of 5 items passed, 8612 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN rwp_top (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

The B0 top's full run from the committed tree at 2b70163 (8,699 s at six
jobs, after the A0 top's run) also ended SIGNOFF OPEN, with 28 checks passed,
frozen among them, and the same two rows open: the mutant draw (25 of 30 and
14 of 20, the same five survivors) and the read goal (3,872). Its worst slew
was 207.3 ps at SS (a spare gate's input), its DRC deck ran 258 rules on 443
of 2,214 windows with no violation, and LVS passed.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1230 s
   PASS  lvs          7 of 7 items passed, 1701 s
   PASS  slack        48 of 48 items passed, 3987 s
   PASS  drc          3 of 3 items passed, 4466 s
   PASS  power        4 of 4 items passed, 7698 s
   PASS  ir           2 of 2 items passed, 8370 s
   PASS  routing      5 of 5 items passed, 8699 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN rwp_top_b0 (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, rebuilt, faults, record

``make checks`` and ``make b0-checks`` passed every item, and every broken
input failed as it should. Flat setup across the hierarchy is +12.6 ps at
SS and hold +6.7 ps at FF in both modes and both revisions, core skew
99.0 ps at SS and 53.8 ps at FF, idle power 5.5% of full load. B0 uses 6
spare gates in the predictor and 20 spare gates and 5 spare flops in the top,
its spare flops shift in chains 16 and 17, and its layout XOR against A0 is
clean through M1 at both levels. Equivalence of every level to its RTL, and
of both B0 levels to the patched RTL, was proved.

Not checked
-----------

The reasoning behind the history of eight assumes one grant a cycle at most
and at least three cycles between the last row of one candidate and the first
of the next, which the row generator guarantees. A
core reset that asserts
within the setup window of a noc edge can still let one AR out. Its read is
marked stale and dropped, but it is issued after the reset, and no bench run
places a reset on an edge.
