Closing sign-off of A0 and B0
=============================

Every run here started from a clean clone with an empty build folder, with
``make -j2 signoff THREADS=7 SIGNOFF_JOBS=5``, which builds A0 at every
level, B0 on the routed A0 databases, proves both equal to their RTL, runs
the sign-off command on all five configurations and then the project's own
checks of both revisions. Layout of all three levels took about 15 minutes;
a partition's sign-off run 9 to 19 minutes, and a top's about two hours.

First run, at 20fa529
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Configuration
     - Verdict
     - Failed items
   * - rwp_pred
     - SIGNOFF PASS (28 passed)
     - none
   * - rwp_slice
     - SIGNOFF PASS (28 passed)
     - none; setup +1.2 ps at SS, hold +7.6 ps at FF
   * - rwp_pred_b0
     - SIGNOFF PASS (29 passed)
     - none; frozen passed against the routed A0 database
   * - rwp_top
     - not finished: of the 24 checks that had ended, 20 passed, 3 were not
       applicable and one failed
     - electrical: ``port_buffers: 2 ports meet logic with no buffer or pad
       between: noc_rst_n, stat_ready``; slew, slack, drc, lvs, power and
       mutants were among the checks that passed, while ir had not ended.
       The run was stopped during its last groups to make room for the next
       run, once this miss was known.
   * - rwp_top_b0
     - killed
     - the run ran out of memory (the kernel killed it) beside the A0 top's
       run and two partition runs of ``--release``

Cause of the port miss. The flow buffers every switching port
(``buffer_ports``), but the top's setup repair at placement then removed
8,251 buffers, the own buffers of noc_rst_n and stat_ready among them, and
hung the reset synchronizer's bypass gate (AO22) and the status stream's
OA21 on the pins. Later stages buffered other ports of the top again by
chance, but not these two. The partitions' ports kept their buffers in
sign-off. The fix (commits 444e973 and b0a318d): placement lists the
ports that ``buffer_ports`` buffered, and after each setup repair before
routing any listed port whose pin meets logic again gets a new buffer, at
the top only. A first try of this at every level (second run, stopped)
named the new buffers after bus bits, with brackets inside the instance
name, and sign-off then read the two restored slice ports' nets as open
(``4 of 94895 loaded nets have no or partial parasitics``) and their hold at
-13.7 ps. The names are now plain, and the partitions, whose ports had kept
their buffers, are left as they were: their DEF in the third run equals the
first run's.

The two ``--release`` runs of the predictor (A0 and B0) passed every check
but mutants: at a release only the design's own bench counts, which for the
partitions is the top-level bench ``rwp_tb`` at its instance, and it caught
19 of 30 mutants (10 of 20 in control logic) against bars of 85% and 70%.
The unit benches ``rwp_pred_tb`` and ``rwp_slice_tb``, listed as extra
benches, bring the normal runs to 29 of 30, but do not count at a release.
In the normal runs the same note gives the slice 56.7% (80.0% in control)
by the top-level bench alone.

Third run, at b0a318d
----------------------

``make -j2 signoff THREADS=7 SIGNOFF_JOBS=5`` in a clean clone at b0a318d.
The partitions' DEF files equal those of the first run. The top's placement
restored the own buffer of 12 input ports after its setup repair, and none
after the clock tree or global routing. Routed figures of the flow at SS:
setup 0.0, 23.8 and 13.9 ps, FF hold 7.8, 6.2 and 8.4 ps (slice, predictor,
top). Equivalence passed at every level of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Configuration
     - Verdict
     - Main figures
   * - rwp_pred
     - SIGNOFF PASS (28 passed)
     - setup +25.0 ps (SS), hold +5.7 ps (FF), drop 0.40%, 22.1 mW
   * - rwp_slice
     - SIGNOFF PASS (28 passed)
     - setup +1.2 ps, hold +7.6 ps, drop 0.57%, 82.0 mW
   * - rwp_top
     - SIGNOFF PASS (29 passed)
     - setup +14.7 ps, hold +5.4 ps, drop 1.54% VDD and 1.47% VSS, core
       skew of its own registers 51.2 ps, 0 slew misses (worst 209 ps)
   * - rwp_pred_b0
     - SIGNOFF PASS (29 passed)
     - as A0, frozen passed against the routed A0 database
   * - rwp_top_b0
     - killed
     - ran out of memory beside the A0 top's run 20 minutes in (lock,
       size, structure, design, bench, placement and equiv had passed);
       the Makefile now runs the tops one after the other

Excerpts of the reports::

    PASS  electrical   13 of 13 items passed, 3807 s
    PASS  slack        48 of 48 items passed, 3813 s
    PASS  drc          3 of 3 items passed, 4658 s
    PASS  routing      5 of 5 items passed, 7353 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS rwp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    Worstcase IR drop: 1.08e-02 V   Percentage drop  : 1.54 %   (VDD)
    Worstcase IR drop: 1.03e-02 V   Percentage drop  : 1.47 %   (VSS)

Project checks (``make checks``, ``make b0-checks``), each also seen to fail
on its broken input::

    PASS  flat/rwp_top/func/ss_setup  2.9 ps from u_read3.rsp_hit$_DFFE_PP_ to rd3_rsp_hit
    PASS  flat/rwp_top/func/ff_hold  5.2 ps from axi_rdata[237] to u_noc.r_data[237]$_DFF_P_
    PASS  flat/rwp_top/ss_skew  87.3 ps over 65135 clock pins (at most 120)
    PASS  flat/rwp_top/ff_skew  47.3 ps over 65135 clock pins (at most 120)
    PASS  targets/rwp_top/idle_power  5.6%: 10.32 mW idle over 183.99 mW at full load
    PASS  fill_wait/rwp_top/independent  longest wait 35 cycles, 0 over the bound of 47
    PASS  floorplan/rwp_slice/utilization  63.1% (held within 61 to 64%)
    PASS  floorplan/rwp_pred/utilization  64.7% (held within 64 to 67%)
    PASS  b0_spares/rwp_pred/used  6 spare gates and 0 spare flops in 2 kits (15, 19), 6 in all (at most 30)
    PASS  b0_spares/rwp_top/used  18 spare gates and 5 spare flops in 4 kits (79, 106, 107, 111), 23 in all (at most 30)

The layout XOR of B0 against A0 compared 19 layers through M1 at each level
and found no difference (``xor: 38 passed, 0 failed``). The run ended with
``make signoff: failed: rwp_top_b0``, the killed run, and nothing else.

B0's critical nets lost no slack that needed spacing or a higher layer:
the predictor's sign-off setup stayed at +25.0 ps. The B0 top's timing has
not been read by sign-off.

Hand-off views (``make handoff``, 2.5 minutes) built for both revisions at
every level from this run's layouts.

The B0 top alone
----------------

``signoff run signoff/rwp_top_b0.toml -j 5 --record`` on the third run's
build, after the A0 top's run had ended. When this record was written it had
passed every check that had ended but one::

    FAIL  electrical   11 of 13 items passed, 3893 s
            fail slew/func/SS: 3 pins over; worst spare_79_ao21x1_10/A1 0.352 ns (at most 0.32), spare_111_ao21x1_10/B 0.3501 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst spare_79_ao21x1_10/A1 0.352 ns (at most 0.32), spare_111_ao21x1_10/B 0.3501 ns (at most 0.32)
    PASS  slack        48 of 48 items passed, 3900 s

The pins are inputs of spare gates that the fill-stall change rewired, on
nets that an x1 spare gate drives from another kit. The metal-only script
does not yet check the slew of the nets that it routes; a stronger spare of
a nearer kit as driver, or a repeater from a spare buffer, was the fix to
be made. The record ``release`` describes the spare buffer that now drives
the net.

