Release 1.0.1: B0 checks, partition survivors and reproducible GDS
===================================================================

Release 1.0 (the design and record of 6b90f94) left three gaps in what it
hands over: revision B0 had been through the spare count and the layout XOR
but through none of the other project checks, seven mutants of the
partitions' unit benches survived without analysis, and each layout stream
wrote its time into the GDS header, so no rebuild could reproduce a GDS or
the digests of the hand-off manifest. No RTL, constraint, floorplan, layout
script or limit changes here. The layouts of both revisions are those of
release 1.0: a clean build at 4ffe46a gave the same DEF files, byte for
byte, as the builds below, and the same route summaries as the closing run
``signoff_closure``.

GDS without time stamps
-----------------------

The stream script now writes the GDS without time stamps (c089de9). Two
streams of the predictor's final DEF, a minute apart, gave one digest
(MD5 990857bd...). The A0 levels were built with ``make -j2 route
THREADS=7`` and B0 with ``make b0-layout THREADS=6``, once in the work tree
and once in a clean clone at 4ffe46a, and ``make handoff`` then ran on both
builds at 37b5200. Every file of all six hand-off folders (database, DEF,
GDS, netlist, SPEF, LEF, Liberty, SDC, timing reports) came out the same, so
every MANIFEST.txt is equal:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - GDS (SHA-256, first 16 digits)
     - MANIFEST.txt (SHA-256, first 16 digits)
   * - A0 rwp_slice (also B0's)
     - 704e43b8fb0ef1ab
     - a8f2d3201b704529
   * - A0 rwp_pred
     - 24052b8f01507d12
     - 0a985b0f7ff15c2e
   * - A0 rwp_top
     - 6a949f281393447e
     - a8d83715a7e5f681
   * - B0 rwp_pred
     - 9a0f9ef78a78ed12
     - 2f616742c4e814b8
   * - B0 rwp_top
     - 7025a202094c97e3
     - 0fe6ffbf3267324a

The B0 layouts came out the same again at THREADS=7, the count that ``make
signoff`` passes to every stage (DEF MD5 c986a6e2... for the predictor and
2ca83bfe... for the top, as at 6). The A0 levels were not built at another
thread count. The top's hand-off now also
carries the worst setup and hold paths of its revision's flat hierarchy in
each mode at SS and FF, with the flat check's verdict (a3ad6c2, 37b5200).

A make that runs while the stream script changes records the content sum of
the old script, so the next make streams every GDS again. That happened in
this build, whose route began a minute before the script changed: the three
A0 levels were streamed again by the B0 build and by the first B0 checks,
after the partitions' sign-off runs had started. Every stream ran the new
script, and streams of one DEF are identical, so the runs read the same
bytes throughout.

B0 through the project's checks
-------------------------------

``make b0-checks`` now runs every project check on B0 at both changed levels
and across the B0 hierarchy, the B0 top with the B0 predictor and the A0
slices (32ed47f). The scripts take ``--revision b0``, write to
``build/b0/checks`` and name the levels ``rwp_pred_b0`` and ``rwp_top_b0``
in their keys. The run on the build above passed every item (1,033 s beside
the sign-off runs, two checks at a time at two threads each):

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - B0 figure
   * - flat setup at SS, functional and shift
     - +2.9 ps, +3,113.8 ps
   * - flat hold at SS and FF, functional
     - +20.9 ps, +5.2 ps
   * - flat hold at SS and FF, shift
     - +20.9 ps, +5.3 ps
   * - core skew across the hierarchy
     - 87.3 ps at SS, 47.4 ps at FF (at most 120)
   * - idle over full-load standard-cell power, B0 workload, TT
     - 5.6% (10.35 mW over 184.00 mW)
   * - scan, B0 top and B0 predictor
     - 70 chains with 65,424 flops, 6 chains with 5,024 flops
   * - spare flops that B0 uses
     - u_fill.queue_full as flop 316 of chain 17, stall_count[0] to [3] as
       flops 313 and 123 of chain 17 and 334 and 331 of chain 18
   * - reset of the patched top RTL
     - 12 valid and ready outputs, u_fill.queue_full, u_config.stall_count
       and u_config.sticky known in each of 200 cycles
   * - fill-wait bound, B0 bench
     - longest 35 cycles (independent), 9 (conflict), bound 47
   * - SLVT, predictor and top
     - 5.3%, 11.6%
   * - spare area and farthest cell, predictor and top
     - 2.57% and 10.2 um, 2.14% and 17.3 um
   * - plain channels
     - widest 4.32 um
   * - floorplan of both B0 DEFs
     - every item passed, predictor utilization 64.7%
   * - spares used
     - predictor 6 gates, top 19 gates and 5 flops
   * - layout XOR through M1
     - 38 layers and levels compared, no difference

Eleven broken inputs fail as they should, 34 items in all, among them a
netlist copy whose spare flops are cut out of their chains, a reset run that
never asserts the resets, flat sessions with 5 ns more uncertainty and a
300 ps late memory clock, and the idle power taken from the load window. The
A0 checks gave the figures of the record again (``make checks``, 786 s).

The B0 flat sessions take the A0 top's port reference registers, because
the B0 layout step writes none of its own and B0 moves no register or clock
buffer. Whether the sign-off command picks the same register for the B0 top
was not checked.

Surviving mutants of the partitions' benches
--------------------------------------------

Each survivor of the unit benches was either reached by a new directed case
or shown to change no output. The mutants check ran on its own
(``signoff run CONFIG --only mutants -j 3``) in clean clones, before and
after the new cases:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Own bench
     - before (2f63c3f)
     - after
     - survivors after
   * - rwp_pred
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20 (c160e4b)
     - ``|hold_held``
   * - rwp_pred_b0
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (c160e4b)
     - ``|hold_held``, pin_valid in the root gate enable
   * - rwp_slice
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20 (f86ef83)
     - fp_valid as fp_ref_q's load condition

The predictor's new idle run returns fill credits and changes PROTECT while
the predictor's clock gate is closed. It catches the fill-request credit in
pin_valid (credits that arrive while the gate is closed were lost) and, at
A0, pin_valid stuck at 1 in the root gate's enable, which moves fp_prot_*
one edge earlier after an idle PROTECT change. That latency was not stated,
and the specification's Clocking section now gives it. The slice's fill run
now forces 15 rows into a bank that port 0 reads in every cycle, and each
credit must come back exactly 32 cycles later than with the bank free. That
catches the start value of pool place 3's age and bit 9 of the forced mask.
Its victim run now puts each bank's lowest score on a tile of the protected
reference, which catches the protect term of entry 56. The slice's bench is
at the command's limit of 12 runs, so both slice cases extend existing runs.
The reasons for the three survivors are in the specification's Verification
section. Two change power alone, and ``|hold_held`` is implied by the
allocation history's valid bits.

Sign-off runs on the new GDS
----------------------------

The new GDS bytes need new sign-off runs at every level. These ran on the
build above with ``--record``, beside each other and beside the checks, so
their times are longer than alone:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Run
     - Verdict
     - Figures
   * - rwp_pred, rwp_slice (benches of 2f63c3f)
     - SIGNOFF PASS (28), PASS (28)
     - the partitions' views for the top's levels check
   * - rwp_pred_b0 (benches of c160e4b)
     - SIGNOFF PASS (29)
     - setup +25.0 ps, hold +5.7 ps, drop 0.47%, mutants 29 of 30 and 19
       of 20, 2,040 s for mutants
   * - rwp_pred, rwp_slice (benches of f86ef83)
     - SIGNOFF PASS (28), PASS (28)
     - mutants 30 of 30 and 19 of 20 at both, setup +25.0 ps and +1.2 ps,
       hold +5.7 ps and +7.6 ps, power 23.5 mW and 88.4 mW
   * - rwp_top (top bench of 2f63c3f)
     - SIGNOFF PASS (29)
     - setup +14.7 ps, hold +5.4 ps, power 479.6 mW, drop 1.64%, mutants
       26 of 30 and 14 of 20, levels passed on the partitions' runs above,
       15,114 s beside the other runs and CI's replica
   * - rwp_top_b0
     - not run
     - a top's run takes about two hours alone and cannot stand beside the
       other top's run or a replica of CI for want of memory

Every figure that these runs recorded equals ``runs/signoff.csv``, which
none of them changed. The first partition runs read benches that changed
while they ran (c160e4b landed seven minutes after they started), so only
the second pair counts for the partitions' benches.

One make signoff from a clean checkout
--------------------------------------

``make -j3 signoff THREADS=7 SIGNOFF_JOBS=5`` ran in a clean clone at
5f29d15. Synthesis, the A0 layouts, the B0 metal-only layouts and both
equivalence proofs took 22 minutes, and every GDS came out with the digests
of the table above, a third build that reproduces them. All project checks
of both revisions passed beside the partitions' runs: ``make checks`` (240
passed, none failed, 8 broken inputs failing as they should) and ``make
b0-checks`` (217 passed, none failed, 12 broken inputs failing as they
should, 988 s), with B0's flat setup +2.9 ps at SS, flat hold +5.2 ps at FF,
skew 87.3 ps at SS and 47.4 ps at FF, and idle power 5.6%.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Configuration
     - Normal run (``--record``)
     - Figures
   * - rwp_pred
     - SIGNOFF PASS (27)
     - setup +25.0 ps, hold +5.7 ps, 23.5 mW, mutants 30 of 30 and 19 of 20
   * - rwp_slice
     - SIGNOFF PASS (27)
     - setup +1.2 ps, hold +7.6 ps, 88.4 mW, mutants 30 of 30 and 19 of 20
   * - rwp_pred_b0
     - SIGNOFF PASS (28)
     - setup +25.0 ps, hold +5.7 ps, 23.5 mW, mutants 29 of 30 and 19 of 20
   * - rwp_top
     - SIGNOFF PASS (29)
     - setup +14.7 ps, hold +5.4 ps, 479.6 mW, levels passed on the
       partitions' runs above, 14,900 s beside the partitions' release runs
   * - rwp_top_b0
     - started after rwp_top, still running when this was recorded
     - the B0 top's run waits for the A0 top's, for want of memory

The clone lay where the lock folder is not found, so the partitions' runs
gave the lock check as not applicable, one check fewer than the runs in the
work tree. ``signoff lock`` in the clone then passed (LOCK PASS, 0 of 3
files changed) once the folder was linked, and the tops' runs and the
release runs below checked it. Every recorded figure equals
``runs/signoff.csv``, which the runs left unchanged.

The partitions' release runs (``make release-run-CONFIG SIGNOFF_JOBS=4``)
ran in the same clone beside the A0 top's normal run, each after its normal
run had recorded:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Configuration
     - Release run
     - Notes
   * - rwp_pred
     - SIGNOFF PASS (29)
     - release bars met, record compared (15 items)
   * - rwp_slice
     - SIGNOFF PASS (29)
     - release bars met, record compared (15 items)
   * - rwp_pred_b0
     - SIGNOFF PASS (30)
     - release bars met, frozen and record compared (15 items)

CI
--

A replica of CI (``.ci/run`` in a clean clone at d2ffcca, empty HOME) passed
every step (``20 passed, 0 failed``) in 40 min 3 s, beside the A0 top's
sign-off run. The flow took 954 s and the B0 stage 1,338 s, of which
``make b0-checks`` took 864 s, with all 12 broken inputs failing as they
should. CI now runs B0's patched bench beside the flow (236 s). The length
is over the 30 minutes aimed at, mostly the top's early sign-off (1,315 s)
and the B0 stage, which both start after the flow.
