Spare kits of the top placed on rows only
=========================================

Cause
-----

Spare kits were laid on a square grid over the whole core and each grid
point was pulled onto its nearest row. At the top most of the core is
covered by the five partitions, so the grid points over them were pulled
onto rows at the edge of the spine, the hub or the corner strips, far from
their own square. Cells in the middle of the spine were then 23.3 um from
the nearest kit, against the limit of 20 um.

Fix
---

Kit sites are now taken only where four rows stand under the grid point,
and the grid pitch is sized from the area of the rows rather than of the
core, so that the kits needed for 2.4% of the cell area fall on rows. The
rows are then sampled about every micron, and a kit is added wherever a
sample lies farther than 19 um from every kit. The same code serves the
slice and the predictor.

Results
-------

========= ============= ============ ============= ============
Level     Kits before   Reach before Kits after    Reach after
========= ============= ============ ============= ============
rwp_slice 105 (2.77%)   17.1 um      132 (2.67%)   15.5 um
rwp_pred  36 (2.77%)    10.0 um      33 (2.54%)    12.6 um
rwp_top   172 (2.77%)   23.3 um      168 (2.72%)   15.9 um
========= ============= ============ ============= ============

From the global placement log of the top::

    spares: 162 kits on a 16.2 um grid over 38975.7 um2 of rows, 6 more for the reach
    spares: 168 kits of 2.00 um2, 335.6 um2 (2.72% of 12317.6 um2 of cells), pitch 16.2 um

The shares count the spare cells against the cell area at global
placement. After the clock tree, hold repair and routing the share is
2.49% in the slice and 2.61% in the predictor. With the taller spine of
the later top floorplan the top holds 192 kits and its farthest cell lies
18.5 um from a kit. The reach is measured from cell origin to kit origin.
