First whole sign-off of every level
===================================

``make -j2 signoff THREADS=8`` ran once from a clean checkout at commit
5b44c19. It rebuilt every level from RTL to GDS and partition views, proved
each routed netlist equal to its RTL, ran ``signoff run`` on rwp_pred,
rwp_slice and rwp_top (each run covers the functional and the shift mode)
and then the project's own checks. Routing of all three levels took about
six minutes, the sign-off runs 9, 19 and 131 minutes. The figures that the
sign-off command recorded are in ``runs/signoff.csv``, which it writes.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed items
   * - rwp_pred
     - SIGNOFF PASS (27 passed)
     - none
   * - rwp_slice
     - SIGNOFF FAIL (26 passed)
     - slack: hold at FF -1.1 ps in both modes, ``fw_data[70]`` to ``fw_data_q[70]``, 2 of 22,315 endpoints
   * - rwp_top
     - SIGNOFF FAIL (25 passed, mutants open)
     - electrical: 151 pins over the 320 ps slew limit at SS in both modes; ir: 3.52% on VDD and 3.49% on VSS against 2%; levels: the slice's verdict

Excerpts of the reports::

    FAIL  slack        34 of 36 items passed, 620 s
            fail hold/func/FF: -0.001148 ns (at least 0), fw_data[70] to fw_data_q[70]$_DFF_P_/D; 2 of 22315 endpoints miss, by 0.002108 ns in all
    FAIL  electrical   11 of 13 items passed, 4086 s
            fail slew/func/SS: 151 pins over; worst rebuffer709/A 0.3492 ns (at most 0.32), rebuffer797/A 0.3488 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 7556 s
            fail drop/VDD: 3.5246 % (at most 2), 24.7 mV at u_slice0 (109.08, 331.917)
            fail drop/VSS: 3.4939 % (at most 2), 24.5 mV at u_slice2 (147.96, 85.347)
    OPEN  mutants      1 of 2 items passed, 1047 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Slice hold at FF
----------------

The flow's extraction gave the slice +0.2 ps of hold at FF, so the routed
repair stopped before its first round, and sign-off read the same input
path at -1.1 ps. The routed repair now runs rounds until hold clears 2 ps
at both corners (commit 071ce3f). The rebuilt slice took three rounds
and left routing at setup +0.1 ps and hold +7.2 ps at FF in the flow's
figures. A partial sign-off run of that slice (``--only slack,clocks,electrical``)
passed all three groups with setup +2.3 ps and hold +7.5 ps. The whole
sign-off of every level has not been repeated at 071ce3f, so the top's
``levels`` item still reads the failing slice verdict of 5b44c19.

Top slew and supply drop
------------------------

The 151 slew misses sit on the inputs of buffers that the routed repair put
on long top nets, which the flow's extraction kept under the limit. The
worst drop lies inside two slices, which take their supply from the top's
M7 straps onto their own M6 straps only. Neither has been analysed or
repaired yet, and both stand in the pending list with their figures.

Flat timing
-----------

The project's flat analysis (``signoff/checks/flat_timing.py``) at
5b44c19 passed every item but functional setup at SS, -35.4 ps from
``u_read3.rsp_data[105]`` to ``rd3_rsp_data[105]``. The launching register
is clocked at 580 ps, the partition register that flat timing takes as the
output reference at 445 ps, and only 23 ps of common-path credit comes
back. An experimental layout routed the top against core output budgets
50 ps tighter than the specification's (not committed). Its own
routed setup ended at -3.3 ps against those budgets, and flat setup stayed
at -34.2 ps, so the miss comes from the clock arrival of the top's
registers against the partitions', not from too little repair.

.. list-table::
   :header-rows: 1

   * - Flat item
     - 5b44c19
     - 071ce3f (CI dry run)
   * - functional setup at SS
     - -35.4 ps
     - -29.7 ps
   * - functional hold at SS / FF
     - +20.9 / +6.2 ps
     - +14.5 / +7.2 ps
   * - core skew at SS / FF
     - 97.0 / 57.3 ps
     - 108.4 / 62.8 ps
   * - shift hold at SS / FF
     - +20.9 / +6.2 ps
     - +14.5 / +7.2 ps

Own target checks
-----------------

At 5b44c19 ``make checks`` passed SLVT share (15.4%, 4.6%, 13.9%), spare
area (2.64%, 2.57%, 2.29%), spare reach (11.0, 10.8, 16.9 um), the top's
plain channels (4.32 um), every scan chain of every level (11, 6 and 70
chains), the 12 control outputs after reset, and idle over full-load power
(5.6% at TT). Every check also failed on its broken input. The pictures of
the three routed levels from this run are in ``runs/images``.
