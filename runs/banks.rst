Choice of BANKS
===============

The slice's size follows BANKS, the number of 256 x 128 banks with 16 directory
entries each. The requirements estimate about 65,000 cells a slice and accept
BANKS from 4 to 9. The first synthesis of each level counted its cells, and
trial syntheses of the slice at other values of BANKS followed, all with the
project's synthesis script (registers kept, SS libraries of three threshold
voltages).

.. list-table::
   :header-rows: 1

   * - BANKS
     - Slice cells
     - Registers
     - Distance from 65,000
   * - 6
     - 60,392
     - 8,322
     - 4,608
   * - 7
     - 68,220
     - 9,161
     - 3,220
   * - 8
     - 77,017
     - 10,001
     - 12,017

BANKS = 7 comes nearest, so the package sets it. A slice then holds 112
entries in seven banks, and the block holds 34 macros (28 banks, two vector
SRAMs and four reorder-buffer register files) in place of the planned 38.
Because the banks stand in facing pairs along the slice's far edge, the seventh
bank stands alone at the end of the row.

The other levels differ further from their estimates, and they have no sizing
parameter. The predictor synthesized to 15,903 cells against 45,000, and the
top's own logic to 63,777 cells against 30,000, most of it the row assembly
buffers of the four read ports (16 rows of 128 bits each). No function was
added or removed to approach the estimates.

The scan chain counts follow from the register counts at about 1,000 flops a
chain at most: 11 chains a slice, 6 for the predictor and 20 for the top (19 on
core_clk and the last on noc_clk).
