==============================
Gumala-RWP integration notes
==============================

Gumala-RWP is delivered as one hard block, rwp_top, with its read ports on
the west edge, the AXI4 read master on the east edge, the candidate and
status streams on the north edge and the clock, reset and test ports on the
south edge. Its function and ports are specified in *Gumala-RWP interface*,
and its floorplan and budgets in *Gumala-RWP specification*.

The block is not signed off, and no level has yet had a sign-off run that
gives SIGNOFF PASS. The predictor's one whole sign-off run failed its
structure, electrical and record checks, with mutants open. The first two
have been fixed since and the record is still to be made. The slice and the
top have not had a whole sign-off run. In the last routed build the slice
misses setup by 6.4 ps at SS. The top misses by 56.8 ps on the enable of its
root clock gate, which the RTL has changed since, and by 47.1 ps on the read
row outputs. What has been measured is given in *Gumala-RWP
specification*, Verification.


Levels and views
================

rwp_top contains four placements of the window slice and one of the
predictor, each hardened on its own and placed as a block.

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - Level
     - Instances
     - Die
     - Macros inside
   * - rwp_top
     - the block
     - 533.52 x 416.88 um
     - 4 x fakeregfile_128x64
   * - rwp_slice
     - u_slice0 to u_slice3, u_slice2 and u_slice3 mirrored about x
     - 213.84 x 164.16 um
     - 7 x fakeram_256x128
   * - rwp_pred
     - u_pred
     - 92.88 x 92.88 um
     - 2 x fakeram_256x64

The Makefile builds every view under build/<level>/. ``make route`` takes all
three levels to layout and writes the partition views as well, and
``make views`` writes only the partition views.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - View
     - Files
     - Levels
   * - layout
     - final.gds
     - all
   * - routed database and DEF
     - final.odb, final.def
     - all
   * - netlist, with scan chains and spares
     - final.v
     - all
   * - parasitics
     - final_ss.spef, final_tt.spef, final_ff.spef
     - all
   * - abstract
     - <level>.lef
     - rwp_slice, rwp_pred
   * - timing views
     - <level>_ss.lib, <level>_tt.lib, <level>_ff.lib
     - rwp_slice, rwp_pred
   * - constraints by mode
     - flow/constraints/<level>_func.sdc and <level>_shift.sdc
     - all

The Makefile does not yet write a LEF or timing view of rwp_top itself. The
top's layout holds the partitions' layouts. The memory macros of the kit have
no layout, so their cells are empty in every GDS and only their LEF describes
them.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Port
     - Edge
     - Use
   * - core_clk
     - south, middle of the hub, M5
     - 1.2 GHz (833.3 ps) in functional mode, 100 MHz in scan shift
   * - noc_clk
     - east, in the spine
     - 1.0 GHz, asynchronous to core_clk, 100 MHz in scan shift
   * - core_rst_n
     - south, under the hub
     - active low, asserted asynchronously, released through a
       synchronizer on core_clk
   * - noc_rst_n
     - east, in the spine
     - active low, asserted asynchronously, released through a
       synchronizer on noc_clk

The block gates core_clk at the root of each level by itself, so the chip
need not stop the clock when the encoder idles. In the last routed build
core_clk reached the registers and memories of every level 491.6 to
592.0 ps after its port at SS and 297.8 to 367.7 ps at FF. noc_clk reached
its registers 113.6 to 140.8 ps after its port at SS. These latencies rest on
typical-only SRAM views and will change with the next routes.

core_rst_n may be asserted alone at any time. noc_rst_n must be asserted
only together with a reset of the interconnect port that the AXI master is
attached to, so that every outstanding read is discarded. A beat arriving
after a noc reset for a read issued before it would be written into a reused
reorder slot and installed as the wrong tile, and the block cannot detect
it. In functional mode the constraints keep a bound of one clock period on
the wire from each reset port to its synchronizer and time no hold on it. In
scan shift the crossings between the two clocks, which the resets and scan
inputs take, are bounded by one shift period (10 ns). test_mode and scan_en
must be 0 in functional mode.


Scan
====

The block has 70 scan chains on scan_in[69:0] and scan_out[69:0]. Chain 19 is
on noc_clk and the other 69 on core_clk. Which level each chain belongs to is
given in *Gumala-RWP specification*, Scan. Chains shift at 100 MHz on both
clocks with scan_en and test_mode high, and test_mode takes both resets
straight from their pins. The scan ports have 30% of the 10 ns period for
their external delay. The partitions' chains hold 833 to 864 flops each.

The chains are built by the layout flow, so they exist only in the routed
netlists (final.v). The RTL and the synthesized netlists tie every scan
output to 0, and a scan simulation must use the routed netlists.


Power
=====

The block's supply pins are VDD and VSS on its M9 straps, which run at a
21.6 um pitch over M8 straps at the same pitch. The static IR-drop limit of
3% of the supply per rail is shared inside the block as 2% for the top and
1% for a partition. The chip's grid feeds the block at its M9 pins, and the
chip's own drop to those pins adds to the block's. Static IR drop has been
checked only in the predictor, which met its share, and not in the slice or
the top.

The macros draw about 125 mW, or 198 mA at 0.63 V (4.0 mW for each of the
28 fakeram_256x128, 2.5 mW for each fakeram_256x64 and 2.0 mW for each
fakeregfile_128x64). Standard-cell power is taken from the workload run's
activity. At TT the block's standard cells draw 165.33 mW at full load and
8.11 mW when idle with both clocks running, 4.9% of the full-load figure.


Pin placement
=============

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Edge
     - Ports
     - Layers
     - Extent
   * - west
     - rd<p>_* of the four read ports (648 pins)
     - M4, M6
     - the 84.24 um spine band
   * - east
     - axi_*, noc_clk, noc_rst_n (333 pins)
     - M4, M6
     - the 84.24 um spine band
   * - north
     - cand_*, stat_* (132 pins)
     - M5, M7
     - over the predictor
   * - south
     - core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out
       (144 pins)
     - M5, M7
     - under the hub

The spine band lies between the north and south rows of partitions, so the
west and east pins sit near the middle of their edges. Exact positions are
in the top's DEF. Every switching input and output port has a buffer of its
own between the pin and the logic, so the chip sees one known cell at each
pin. The block routes signals on M2 to M7 and uses M8 and M9
for power. The port budgets of each interface are specified in *Gumala-RWP
interface*, Edges and timing budgets.


Estimates
=========

The SRAM macros of the kit have typical views only. They are read at every
corner, and their cells carry a 10% derate in place of the 5% OCV of the
standard cells. The following figures rest on them and are estimates:

- the SRAM read time (218 ps typical, 240 ps derated) and every timing path
  through a bank, a vector RAM or a reorder-buffer RAM, at SS and at FF,
- the partitions' timing views, and with them all timing of the top,
- the clock latencies and skew of the last routes,
- the standard-cell power figures,
- the macro power and the macros' share of IR drop.
