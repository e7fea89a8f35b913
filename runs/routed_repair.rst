Repair of the partitions on extracted parasitics
================================================

The slice and the predictor were rebuilt from synthesis on the RTL with
the 16-row fill pool, free-clock pin registers in front of each root clock
gate and the synthesis stages for the equivalence check. The first pass
ran the committed flow unchanged. It gave the slice exactly the figures of
the last route before the rebuild, since the slice's RTL and its flow were
the same.

Cause
-----

Nothing repairs timing after detailed routing, so every change in delay
between the global routes and the extracted wires stands in the final
figures. In the slice two groups of paths miss:

- The row select of the fill pool (``u_fill_pool.drop``) reaches the
  write data of the banks through a buffer tree of fanout 20 to 23, an
  ``AND5x1`` and an ``OAI21x1`` in RVT and LVT that drive the memory pins
  on the left edge of each bank. The repair after global routing left the
  path at -27.5 ps because it valued the area of a faster path below one
  percent of the period.
- The pin registers on the free clock sit between the port budgets and
  the spread of the clock. An input is launched from the reference
  register's late arrival for setup and from its early arrival for hold,
  and the pin register captures on its own early and late arrival. At SS
  the reference register alone spans 265.7 to 312.3 ps, so the window of a
  port path is about 833.3 - 600 - 25 - 34 (setup) - 2 x 47 = 80 ps wide
  at SS, whatever the balance of the pin registers. Hold buffers that the
  repair put on the trunk of a valid input (fanout 32) serve every branch,
  so the setup branch pays for them.

The pin registers lie 6.6 ps after the mean arrival at SS and 7.0 ps at
FF in the routed slice (494 registers, mean of early and late arrival), so
they are balanced within the port skew limit. Moving them earlier by a
delay in front of the root gate (a ``BUFx2`` adds 22 ps at SS and 12 ps at
FF) shifts the window without widening it, since the data paths scale
between the corners as the clock does. That change was tried after the
clock tree and not kept.

Fix
---

- A repair stage on the routed database (``flow/eco.tcl``, ``make``
  target ``final.odb`` from ``routed.odb``). Each round extracts the
  layout, repairs setup and then hold at SS and FF, legalizes only new
  and resized cells, removes the wires of every net at a changed cell and
  routes them again. It stops when the level meets timing or after four
  rounds. Fillers, the router's check, extraction and the reports follow,
  as they did at the end of routing. The rounds are listed in
  ``build/<level>/reports/eco.txt``.
- The repairs may spend more area on a period (``tools/hooks``), from the
  clock tree stage on. The slice stands at 60% of its free area against
  the 62% that the outline is sized for.

Results
-------

================= ============= ============= ============= =============
Figure            Slice before  Slice after   Pred. before  Pred. after
================= ============= ============= ============= =============
Setup WNS SS      -29.9         -6.4          26.0          26.0
Setup TNS SS      -456.7        -18.2         0.0           0.0
Hold WNS SS       -6.9          7.3           24.7          24.7
Hold WNS FF       -5.6          2.0           8.1           8.1
Utilization       59.2%         60.1%         n/a           61.8%
Router DRC        0             0             n/a           0
================= ============= ============= ============= =============

Slack in ps on extracted parasitics. "Before" is the committed flow for
the slice and the routed database ahead of the repair stage for the
predictor, which needed no round. The first pass's figures of the
predictor were not kept.

The slice's repair rounds::

    round 1 before: ss setup -25.5 tns -323.0 hold 5.6, ff hold -4.9 tns -15.4
    round 2 before: ss setup -22.8 tns -156.4 hold 15.1, ff hold 2.2 tns 0.0
    round 3 before: ss setup -10.9 tns -45.6 hold 7.2, ff hold 2.2 tns 0.0
    round 4 before: ss setup -6.4 tns -18.2 hold 7.3, ff hold 1.9 tns 0.0

What is left
------------

Five endpoints of the slice miss setup by up to 6.4 ps, all behind
``lk_valid[2]``, whose trunk carries two hold buffers (48.7 ps) from the
clock tree stage::

    909.8 ^ input external delay
    941.7 ^ hold22490/Y (BUFx2_ASAP7_75t_R)
    961.3 ^ hold19670/Y (BUFx6f_ASAP7_75t_SL)
   1042.9 ^ lk_valid_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     -6.4   slack (VIOLATED)

The last round changed one cell, so more rounds do not help. The next
step is a smaller hold margin in the clock tree and routing stages (6 ps
now), now that hold is repaired again on extracted wires, so that no hold
buffer lands on a shared trunk. A narrower input budget than 600 ps would
widen the window of every port path and is a matter for the constraints.
