B0 top slew, partition benches and release runs
===============================================

These runs follow the closing sign-off (``signoff_closure``). They mend the
slew miss that kept the B0 top from sign-off, make each partition's unit
bench its own bench so that the release bars can be met, and run the release
bars.

CI's B0 stage
-------------

CI at 56b9c47 failed in its B0 stage after 20 minutes::

    FAIL  rwp_top: no layout build/rwp_slice/final.gds
    make: *** [eco/b0_layout.mk:43: build/b0/rwp_top/final.gds] Error 1

CI's flow stops at the routed database, so the A0 layouts that the B0 top's
GDS merge and the layout XOR read were never streamed. Since 5497189 the B0
top's GDS depends on the slice's A0 GDS, and the B0 checks on the A0 GDS of
both changed levels, so make streams them when they are missing. A full
replica of CI (``.ci/run`` on a clean clone at e4cce16, empty HOME) then
passed every step in 23.5 minutes (``19 passed, 0 failed``), the B0 stage in
886 s.

Slew of the B0 top's fill-stall net
-----------------------------------

The B0 top's run of its own failed electrical on 3 pins over the 320 ps slew
limit at SS. All were loads of one net, b0_fill_stall, the fill-stall term
that a spare NOR2x1 of kit 106 drove to the stall counter's AO21 gates in
kits 107 and 111 and, 77 um away, to the status register's AO21 in kit 79.
A NOR2x1 pulls up through two series PMOS devices and cannot drive that
branch. The flow's own report at its 280 ps limit showed the same four pins
(the driver's output among them) at 353 to 356 ps.

The B0 top script now drives the net through the spare BUFx2 of kit 106
(``repeater`` in the B0 procedures), and the metal-only stage writes the
count of slew and capacitance violators into its route summary, which
fails the stage when either is not zero. ``make b0-checks`` runs that
judgement on a summary with 4 slew violators and fails it as it should
(``fails as it should: routed check on a summary with 4 slew violators``,
at 6856f75, with the spare count and the XOR still passing).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - B0 top, metal-only stage
     - before (b0a318d)
     - after (b4d3db2)
   * - spares used
     - 18 gates, 5 flops
     - 19 gates, 5 flops
   * - nets routed again
     - 35
     - 36
   * - slew violators at 280 ps (flow)
     - 4, worst 356 ps
     - 0
   * - setup at SS, hold at SS and FF (flow)
     - +13.9, +27.4, +8.4 ps
     - +13.9, +27.4, +8.4 ps

The B0 top's sign-off run of its own at 50e101b (``signoff run
signoff/rwp_top_b0.toml --record -j 5``, alone beside the partitions'
release runs) passed every check that ended, 22 of them, among them::

    PASS  frozen       8 of 8 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 2152 s
    PASS  electrical   13 of 13 items passed, 3884 s
    PASS  slack        48 of 48 items passed, 3890 s
    PASS  power        4 of 4 items passed, 4414 s
    PASS  drc          3 of 3 items passed, 5012 s

The worst slew at SS is now 209.7 ps, at spare_111_aoi22x1_6/B1, and the
design's own bench caught 26 of 30 mutants (86.7%). The run then stopped
with ``OSError: [Errno 28] No space left on device`` in sdc, constrained,
exceptions and clocks, once the build disk had filled with the output of
older runs and a hand-off build, before ir, routing, levels, goals and
record had ended. Old build folders were removed and the run was started
again on the same layouts. The second run passed 29 checks and failed one::

    PASS  electrical   13 of 13 items passed, 3479 s
    PASS  slack        48 of 48 items passed, 3486 s
    PASS  drc          3 of 3 items passed, 3974 s
    PASS  ir           2 of 2 items passed, 6335 s
    PASS  routing      5 of 5 items passed, 6947 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail rwp_pred: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rwp_top_b0 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Setup was +14.5 ps at SS and hold +5.4 ps at FF, the worst slew 209.7 ps,
and the drop 1.64% VDD and 1.59% VSS. The B0 predictor's GDS had been
streamed again between its own run and this one: ``make handoff``, run on a
build folder copied with its file dates, found the B0 scripts of the new
checkout newer than the copied B0 databases and remade them. The B0 rules
follow file dates, not content as the A0 rules do. The predictor's DEF came
out identical (same digest), but the stream's bytes differ, so no run of
the predictor had judged that GDS. The top's run then also counted the
predictor with its Liberty power alone, so its power (456.1 mW) was low
by about the predictor's 23.5 mW, and its figures were not
committed to ``runs/signoff.csv``. What is left is a run of rwp_pred_b0 on
the present GDS and then the B0 top's run again, about two hours.

Partition benches
-----------------

At a release only a design's own bench counts toward the mutant bars. The
partitions' own bench was the top-level testbench at their instance, which
caught too few of their mutants. The unit benches ``rwp_pred_tb`` and
``rwp_slice_tb``, until then extra benches, are now the partitions' own
benches (aea4e99). Their sustained runs give the partitions' power: the
predictor's raster run at full rate (``+test=raster +seed=1``) and the
slice's random run with 70% lookups (``+test=random +seed=2``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Own bench
     - rwp_pred
     - rwp_slice
     - rwp_pred_b0
   * - top-level bench at the instance (b0a318d)
     - 19 of 30, 10 of 20
     - 17 of 30, 16 of 20
     - 19 of 30, 10 of 20
   * - unit bench (this run)
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - lines, branches (unit bench)
     - 99.4%, 99.2%
     - 100.0%, 99.2%
     - 99.4%, 99.2%
   * - power, top-level workload
     - 22.1 mW
     - 82.0 mW
     - 22.1 mW
   * - power, unit workload
     - 23.5 mW
     - 88.4 mW
     - 23.5 mW

The survivors are the predictor's clock-enable term ``pin_valid`` (stuck at
1 in ``!rst_n || pin_valid``), the fill-request credit in ``pin_valid``,
and ``|hold_held`` in the allocator's busy term, and in the slice a
constant bit of the fill pool's age update, the protect term of directory
entry 56, ``fp_valid`` as the condition of the footprint reference
register, and bit 9 of the fill pool's forced mask in the age update.

The top counts each partition copy with its own run's power, so the top's
power moves with the unit workloads, by about 27 mW on 452 mW. The figures
of the three partitions were recorded at 50e101b, from their normal runs
(SIGNOFF PASS, 28, 28 and 29 checks).

Release runs
------------

``signoff run CONFIG --release`` at 50e101b, after the normal runs whose
figures that commit records:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Configuration
     - Verdict
     - Notes
   * - rwp_pred
     - SIGNOFF PASS (29 passed)
     - release bars met, record compared
   * - rwp_slice
     - SIGNOFF PASS (29 passed)
     - release bars met, record compared
   * - rwp_pred_b0
     - SIGNOFF PASS (30 passed)
     - release bars met, frozen and record compared
   * - rwp_top
     - killed at 56b9c47; SIGNOFF PASS (30 passed) at d01eafa
     - the first run (at 56b9c47 on b0a318d's layouts, with the partitions'
       earlier runs) ran out of memory after 75 minutes, while a replica
       of CI ran beside it; the run at d01eafa, alone, passed (below)
   * - rwp_top_b0
     - SIGNOFF PASS (31 passed) at d01eafa
     - a release run compares the record, so it waited for the normal run
       at d01eafa (below)

A release run cannot record, and each top's run takes about two hours
alone, since two tops' runs side by side, or a top's beside CI's flow, run
out of memory. Release 1.0 therefore waits for the release runs of both
tops. Before them the A0 top's figures must be recorded again, since its
power counts the partitions' new workloads.

Runs at d01eafa
---------------

The B0 make rules now follow content sums, as the A0 rules do (783a1d0): a
stage reruns only when the content of one of its inputs changed. Checked on
a copy of the B0 predictor's build: a second ``make`` of its GDS and views
remade nothing, nor did one after touching every B0 script, the stream
script, the abstract script and the SDC files; a changed B0 script remade
the metal-only layout, whose DEF and database came out byte-identical, so
the GDS and the views were left alone. Synthesis of the patched predictor
gave the same netlist (md5 5592ad18) as the builds it replaces. CI's B0
stage (``make b0-layout b0-equiv b0-checks``) then ran at 6b90f94 on a copy
of the routed A0 levels with no B0 build: both levels synthesised, changed,
streamed, proved equivalent and checked (spares, XOR 38 passed, the three
broken inputs failed as they should) in 7 min 52 s, with no A0 stage remade.
Its DEFs, netlists and predictor views equal those of the build that was
signed off, byte for byte; a second ``make b0-layout b0-equiv`` remade
nothing (33 s, the two equivalence proofs). The GDS streams differ in
their bytes from the signed-off ones, since each stream writes its time
into the GDS header: a rebuild from a clean checkout gives new GDS bytes,
which its own sign-off runs then judge (``make signoff`` runs the
partitions before the tops). That weakness stays listed; the stream script
is not changed now, since that would change every signed-off GDS.

On the build whose B0 predictor GDS had been streamed again (63e8236), these
runs followed, one top at a time (``-j 8`` for a top):

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Run
     - Verdict
     - Figures
   * - ``signoff run signoff/rwp_pred_b0.toml --record``
     - SIGNOFF PASS (29 passed)
     - figures as recorded at 50e101b; the record did not change
   * - ``signoff run signoff/rwp_pred_b0.toml --release``
     - SIGNOFF PASS (30 passed)
     - on the same GDS
   * - ``signoff run signoff/rwp_top.toml --only power --record``
     - PARTIAL (power passed)
     - 479.6 mW, with each partition copy at its own run's unit workload
       (was 452.4 mW at b0a318d)
   * - ``signoff run signoff/rwp_top_b0.toml --record``
     - SIGNOFF PASS (30 passed), 6175 s
     - setup +14.5 ps (SS), hold +5.4 ps (FF), worst slew 209.7 ps at
       spare_111_aoi22x1_6/B1, drop 1.64% VDD and 1.59% VSS, power
       479.6 mW, mutants 26 of 30 and 14 of 20, 37 nets routed again,
       no cell added, removed, resized or moved

A release run refuses ``--record`` (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so each
top's figures were recorded in a run of their own first, and committed at
6b90f94. The levels check of rwp_top_b0 now reads::

    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS rwp_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The drop came out as in the run that had left the predictor's power out:
its worst point lies under the slice u_slice0, far from the predictor. The
B0 top's surviving mutants are the top's busy hold term (``pin_valid``
inverted in ``pin_valid | busy``), bit 3 of the vertical clamp's lower-bound
reduction in the predictor, bit 4 of the eviction weight in ``weight >=
MARGIN``, bit 9 of the first stage of the fill domain's done synchronizer,
and among the control mutants the engine's busy term, bit 5 of the
allocator's delay valid, the slices' score halving at entry 71, the
sequencer's ``follows_self``, bank 0's read enable and the directory's
retire term at entry 33. They are listed and not analysed further.

The A0 top's release run then ran alone (``signoff run signoff/rwp_top.toml
--release -j 8``, 6733 s), once its power had been recorded again::

    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +14.7 ps at SS, hold +5.4 ps at FF, worst slew 208.6 ps, power
479.6 mW, drop 1.64% VDD and 1.59% VSS (1.54% and 1.47% at b0a318d, when the
partitions counted with the top-level workload's power), mutants 26 of 30
and 14 of 20 by the design's own bench, whose ten survivors are the same
mutations as the B0 top's listed above (numbered one lower among the
control mutants).

The B0 top's release run followed alone (``signoff run
signoff/rwp_top_b0.toml --release -j 8``, 6928 s)::

    PASS  frozen       8 of 8 items passed, 462 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rwp_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0
-----------

With this run every configuration has passed the release bars: rwp_pred,
rwp_slice and rwp_pred_b0 at 50e101b and again (rwp_pred_b0, on its present
GDS) at d01eafa, rwp_top and rwp_top_b0 at d01eafa, whose sign-off inputs
equal those of 6b90f94, the commit that records the tops' figures. Release
1.0 is that commit's design and record.

