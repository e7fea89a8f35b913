First clock trees and routes of the three levels
================================================

Each level was taken from placement through the clock tree, global and
detailed routing, fillers, extraction and the layout stream in one pass
(``make route``, 8 threads, about 10 minutes from synthesis for all three).

Clock trees
-----------

Each tree hangs from the level's clock port through ``u_root_gate`` and is
built with LVT buffers (BUFx12f at the root), clock wires estimated on M5
and a skew bound of 30 ps. The memories' clock pins are taken off the tree
while it is built and then joined to the leaf net of the nearest register.
Setup and hold are then repaired with the slow and the fast corner loaded.

========= ============================ ========= ============
Level     Insertion delay at SS        Tree skew Hold buffers
========= ============================ ========= ============
rwp_slice 273.8 to 284.1 ps            10.3 ps   2,772
rwp_pred  212.8 to 216.7 ps            4.0 ps    1,743
rwp_top   core_clk 226.4 to 560.9 ps   see below 14,168
rwp_top   noc_clk 148.2 to 153.3 ps    5.1 ps
========= ============================ ========= ============

At the top the tree reaches the partitions' clock pins early by their own
insertion delay, which the tree builder takes from the views'
``max_clock_tree_path``. Midway between early and late arrival at SS, the
slices' pins see the clock at about 200 ps and their registers at about
475 to 485 ps, the predictor's pin at 321 ps and its registers at about
535 ps, the reorder buffers' read clocks at 518 ps and the top's
registers at up to 561 ps. The registers of all levels and the memories
therefore lie within about 90 ps. The report of the earliest early and
latest late arrival, with the 5% derates, gives 186.4 ps
(``final_latency_ss.rpt``), so the 120 ps target is not shown by that
measure.

Routing
-------

Every level routes with signals on M2 to M6 (top M2 to M7). The DEF holds
no M1 wire on any signal net, only the landings of V1 vias on the pins.
The router reports 0 violations, there are no antenna violations and no
net is left unrouted. Global routing ends within the real track capacity
everywhere. At the top 3,757 gcell edges exceed the capacity after the
25% adjustment by one track each (GRT-9010, all with free tracks).

========= ======== ========= ======== ======== ====== ====== ======
Level     WNS SS   TNS SS    Hold SS  Hold FF  Util.  SLVT   Spares
========= ======== ========= ======== ======== ====== ====== ======
rwp_slice -226.9   -339.1    19.0     5.9      59.0%  11.1%  2.52%
rwp_pred  -123.8   -123.8    29.8     6.0      62.9%  5.4%   2.63%
rwp_top   -324.1   -46,703.7 22.8     -1.8     25.7%  12.5%  2.52%
========= ======== ========= ======== ======== ====== ====== ======

Slack in ps on extracted parasitics. The spares stand within 14.5 um
(slice), 11.0 um (predictor) and 16.7 um (top) of every cell.

What fails
----------

In the partitions only the root clock gate's enable misses setup (see
the record on the enable of the root clock gate). At the top the same
path leads, and two groups follow it:

- scan inputs to the partitions' scan inputs in the functional mode,
  which the functional constraints time at 250 ps against the period
  across up to 400 um of wire (-187 ps on ``scan_in[28]`` to ``u_slice0``);
- fill rows from ``u_engine.fw_data`` at the east end to ``u_slice0`` at
  the west end (-167 ps), a register to partition path across the die
  that the 600 ps input budget of the slice leaves about 230 ps for.

One hold endpoint misses by 1.8 ps at FF at the top. The timing figures
of the top rest on the partitions' abstracts and on typical-only SRAM
views, so they are estimates. Sign-off was not run.
