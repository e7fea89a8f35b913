Outlines, slew, flat reference and supply drop
==============================================

This record covers the layouts made between commit 4f11d4b, which copied the
outline goals into the locked limits, and commit 956e4e2. Every run is
``make -j2 route THREADS=7`` (the first with ``make -j3 route THREADS=4``)
in the working checkout. The last one, at 956e4e2, is the layout that the
closing ``make signoff`` rebuilt.

Outlines
--------

The freeze layouts were larger than their goals: 35,104 um2 for the slice
(goal 34,390) and 8,627 um2 for the predictor (goal 8,430). The floorplan
check read the routed slice at 59.4% of its free rows and the predictor at
62.3%. The measured growth from the scan netlist to the routed cells was
11.8% and 11.0%, close to the planned 12%. The excess came from the slice's
estimate of the blocked band (12,741 um2 against 12,336 um2 of rows lost)
and from rounding heights up to the 2.16 um grid. The band is now taken from
the banks' own snap to the grid, heights move in four-row steps, and the
growth is the measured one (commit a3d83e0).

The shrunk slice first routed globally with 36,215 tracks of overflow,
which the router's later rounds brought to 147 tracks on 145 gcell edges
with free tracks, all inside the adjusted capacity's margin. The detailed
router left no violation, and the routed repair closed setup at +0.5 ps.

=========  ==================  ==================  ============  =========
Level      Die before (um2)    Die after (um2)     Goal (um2)    Routed
                                                                 utilization
=========  ==================  ==================  ============  =========
rwp_slice  35,104              34,180              34,390        62.8%
rwp_pred   8,627               8,326               8,430         64.8%
rwp_top    222,414             217,804             217,900       n/a
=========  ==================  ==================  ============  =========

Slew
----

Sign-off read 151 pins of the top over the 320 ps limit at 5b44c19. The flow
now repairs every level against 280 ps (commit 132d29b), places the top's
spine repeaters at most 80 um apart and repairs slew in every routed repair
round (commit 22ecfdb). That left one top net at 502 ps in the flow's own
figures before 22ecfdb and none after. A partial sign-off of the slice at
22ecfdb (``--only`` not used, whole run, in a separate work tree) then
failed electrical on ten pins of the scan enable's tree, up to 335 ps, which
the flow read at 98 ps: both modes hold scan_en constant, so repair never
looked at that tree. The scan enable's tree is now repaired with its
constant taken off, before routing and on extracted parasitics (commit
956e4e2). The rebuilt slice and top then showed no slew or capacitance
miss in the flow's figures with the test inputs free (808 misses on the top
before that repair).

Flat timing reference
---------------------

Flat setup at SS failed by 29.7 to 35.4 ps on the top's output registers.
The flat SDC takes the register nearest the mean clock arrival, and in the
flat netlist that mean falls among the partitions' registers (469 ps at SS)
while the top's own registers arrive near 600 ps. The top's sign-off leaves
the blocks out of that mean. Flat timing now takes, for each clock and
mode, the register that the top's final layout session chose (commit
aafe92c). On the layout of that commit every flat item passed: setup at SS
+7.8 ps (inside a slice), hold +20.7 ps at SS and +2.0 ps at FF, core skew
105.3 ps at SS and 67.5 ps at FF. With the partition register as reference
the same layout had read -29.7 ps. The routed setup floor of the top moved
from 5 ps to 12 ps, because one top input path read 10 ps worse flat than
alone.

Supply drop
-----------

The first sign-off read 3.52% on VDD at u_slice0 (109.08, 331.917) and
3.49% on VSS at u_slice2 (147.96, 85.347), both at the middle of a slice.
The sign-off runs OpenROAD's solver on the top with each partition as its
abstract. Its current file showed each slice's current entering its M6
straps at the block's middle line, one node on each strap: the M6 segment
from that node to the nearest M7 via (2.9 um east, 7.9 um west) carried
3.6 mA, and the top's M7 straps every 10.8 um and M8 and M9 every 21.6 um
brought the rest. A probe session (OpenROAD's solver on the top's DEF with
the kit's sheet and via resistances, the partitions at their own runs'
power, not committed) reproduced 26.1 mV at u_slice0 and 26.9 mV at
u_slice2, and gave for grid variants:

=========================================  ========  ========  ======
Top grid                                   u_slice0  u_slice2  u_pred
=========================================  ========  ========  ======
M7 10.8 um, M8 and M9 21.6 um at 1.6 um    26.1 mV   26.9 mV   14.4 mV
M7 5.4 um                                  20.2 mV   20.3 mV   9.3 mV
M7 5.4 um, M8 and M9 10.8 um at 2.0 um     10.7 mV   9.2 mV    5.0 mV
=========================================  ========  ========  ======

The last grid is committed (29ee993). The same probe could not judge the
hub's reorder buffers, because a grid drawn again over a routed DEF loses
vias under the signal wires there. The flow's own solver in the router
(laypnr) gave 7.6 mV at u_slice0 for the old grid, since it spreads a
block's current over every node of its pins, so it does not stand in for
the sign-off's figure.

=========  ==========  ============  ============  =========  ===========  =====
Run        Level       Setup (ps)    Hold SS (ps)  Hold FF    Area (um2)   DRC
=========  ==========  ============  ============  =========  ===========  =====
22ecfdb    rwp_slice   0.5           22.3          4.8        12,603       0
22ecfdb    rwp_pred    22.5          n/a           5.7        3,730        0
22ecfdb    rwp_top     15.7          27.0          3.9        15,312       0
956e4e2    rwp_slice   0.0           19.2          7.8        12,659       0
956e4e2    rwp_pred    23.8          20.9          6.2        3,728        0
956e4e2    rwp_top     26.3          25.0          7.9        15,880       0
=========  ==========  ============  ============  =========  ===========  =====

Whole sign-off runs of the partitions at 22ecfdb, in a separate work tree:
rwp_pred failed only record (the outline figures differ from those recorded
at 5b44c19), rwp_slice failed record and electrical (the scan enable's
tree, above). The supply drop of the new top grid is judged by the closing
``make signoff``.
