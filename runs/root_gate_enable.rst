Enable of the root clock gate against the port budgets
======================================================

Cause
-----

After the clock tree every level misses setup on one path above all
others: from a valid input port, through the OR that forms the root clock
gate's enable, to the ENA pin of ``u_root_gate``. The input arrives at the
port budget after the mean clock arrival at the registers, but the gate
sits at the root of the gated tree, so its clock arrives earlier than the
registers by the whole tree below it. The gate's setup time at SS with a
slow enable adds about 66 ps.

From the slice after the tree (``cts_setup.rpt``)::

    296.6  296.6   clock network delay (propagated)
    600.0  896.6 v input external delay
           903.1 v sb_halve (in)
          1048.9 v u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     44.2  877.5   clock network delay (propagated)
    -65.9  786.6   library setup time
          -262.3   slack (VIOLATED)

========= =============== ================= ===================
Level     Tree below gate Input budget      Slack at the gate
========= =============== ================= ===================
rwp_pred  174 ps          600 ps            -123.1 ps (routed)
rwp_slice 236 ps          600 ps            -222.3 ps (routed)
rwp_top   369 ps          330 ps            -402.7 ps (routed)
========= =============== ================= ===================

Even with the gate's clock at the registers' latency the path would keep
about 2 ps of slack in the slice (833 ps less 600 ps of budget, 140 ps of
OR tree, 25 ps of uncertainty and 66 ps of setup), so neither a shallower
tree nor copies of the gate near the registers can close it. Building the
tree with ``-clone_clock_gates`` made no copy.

Fix
---

None in the layout. The enable has to start from registers: the valid pin
registers on the free clock and the gate's enable formed from their
outputs, as the plan's clock section describes for input registers that
must see the first request after idle. The path is then a register to
register path with the tree below the gate as its skew, which fits in the
period. Until the RTL changes, the path stands as negative slack at every
level and fails the flow check.
