Top global route and the height of the spine
============================================

Cause
-----

The first full pass of the top reached global routing with the spine
sized for 1,400 wires at 30 tracks per um (47.52 um). Global routing
stopped with overflow on every horizontal layer::

    M2   1278012   596206   46.65%   5 / 0 / 105431
    M4   1292493   704733   54.53%   5 / 0 / 108961
    M6    813302   488550   60.07%   4 / 0 / 104981
    [WARNING GRT-1285] 5002 nets must cross the edge of the area from (214.9, 0.0) to (331.7, 349.9) um,
    but at these settings the router counts 3818 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Over the partitions the top has only M7, which is vertical, so every
east-west wire of the top runs in the spine. The cut beside the predictor
carries 5,002 nets, not 1,400: the four slices' read rows (512 bits each)
travel to the aligners and on to the west edge, and the fill rows (256
bits a slice) travel from the fill engine at the east end to every slice.

Fix
---

The spine is sized for 5,000 wires at 60 usable tracks per um on M2, M4
and M6, which gives 84.24 um. The die grows from 524.88 x 354.24 um to
533.52 x 386.64 um.

Results
-------

=================  ===================  ===================
Figure             Spine 47.52 um       Spine 84.24 um
=================  ===================  ===================
GRT overflow       323,075 tracks       2,343 tracks over the adjusted capacity, all with free tracks
Detailed route     not reached          0 violations
Setup WNS (SS)     -349.5 ps (tree)     -402.7 ps (routed)
=================  ===================  ===================

The architecture's spine height (about 50 um for about 1,400 wires) must
be revised to match, and the design review's finding on the spine's
height is covered by this run. The congestion map is in
``build/rwp_top/reports/congestion.rpt``.
