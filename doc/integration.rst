==============================
Gumala-RWP integration notes
==============================

Gumala-RWP is delivered as one hard block, rwp_top, in two revisions: A0,
and B0, which changes the predictor's eviction rule and adds the FILL_STALL
status bit by metal only. The read ports are on the west edge, the AXI4 read
master on the east edge, the candidate and status streams on the north edge
and the clock, reset and test ports on the south edge. Function and ports
are specified in *Gumala-RWP interface* (revision B0 in its section Revision
B0), the floorplan and budgets in *Gumala-RWP specification*.

The block's RTL holds five repairs made after release 1.0 (the duplicate
filter, the written flags, and the reset crossings of the fill path), and
both revisions were laid out again from it at commit 3f0a441. On those
layouts the sign-off command gave SIGNOFF PASS at rwp_slice, rwp_pred and
rwp_pred_b0. The top's run and the B0 top's run each gave SIGNOFF OPEN:
every check passed but the mutant draw, whose five survivors change no
output, and the two throughput goals of the workload, all on the pending
list. Neither goal is met at either revision: on every stream of the
workload the block gives at least 3,500 read rows per 1,000 cycles (goal
3,960) and at most 10.6 core cycles per installed tile (goal 10.0), figures
stated with a margin over the worst of 25,000 drawn streams and clock phases
(*Gumala-RWP specification*, Throughput). Release 1.0 (commit 6b90f94)
predates the repairs. The README gives the figures and what is open.

Levels and views
================

rwp_top contains four placements of the window slice and one of the
predictor, each hardened on its own and placed as a block. The outlines are
those of the layouts at 3f0a441.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Level
     - Instances
     - Die
     - Macros inside
   * - rwp_top
     - the block
     - 533.52 x 408.24 um
     - 4 x fakeregfile_128x64
   * - rwp_slice
     - u_slice0 to u_slice3, u_slice2 and u_slice3 mirrored about x
     - 213.84 x 159.84 um
     - 7 x fakeram_256x128
   * - rwp_pred
     - u_pred
     - 92.88 x 90.72 um
     - 2 x fakeram_256x64

``make handoff`` collects the views of both revisions from the routed
databases under ``build/handoff/<revision>/<level>/``, after building
whatever of A0 and B0 is not yet built. Each folder holds:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - View
     - Files
     - Source
   * - routed database, DEF and layout
     - <level>.odb, <level>.def, <level>.gds
     - the level's last layout stage
   * - netlist, with scan chains and spares
     - <level>.v
     - the routed database
   * - parasitics
     - <level>_ss.spef, <level>_tt.spef, <level>_ff.spef
     - extraction of the routed database
   * - abstract
     - <level>.lef
     - the flow's abstract; rwp_top's is written from its routed database
   * - timing views
     - <level>_ss.lib, <level>_tt.lib, <level>_ff.lib
     - one corner a session, from constraints without a driver on the clock
       port for the partitions
   * - constraints by mode
     - <level>_func.sdc, <level>_shift.sdc
     - ``flow/constraints``
   * - timing reports
     - timing/<mode>_<corner>_setup.rpt, _hold.rpt and _summary.txt
     - the five worst paths of each group, one mode and corner a session, on
       that corner's parasitics
   * - flat timing reports (rwp_top only)
     - timing/flat/<mode>_<corner>_setup.rpt and _hold.rpt at SS and FF,
       timing/flat/summary.txt
     - the worst path of each group across the revision's whole hierarchy,
       every partition copy on its own parasitics, and the verdict of the
       project's flat timing and skew check
   * - manifest
     - MANIFEST.txt
     - the SHA-256 digest of every file

The GDS files carry no time stamps. Two builds from clean checkouts, with
the thread counts of ``make signoff``, gave the same bytes in every file of
every hand-off folder (run record *Release 1.0.1*), so the digests of
MANIFEST.txt can be checked against a rebuild.

Revision B0 leaves the slice unchanged: its B0 folder holds the A0 views.
The B0 predictor keeps the A0 abstract, since a metal-only change moves no
pin. The top's B0 layout holds the B0 predictor's layout and the A0 slice's.

The timing reports are the layout tool's own timer on the flow's
constraints, one corner loaded at a time. They are a guide for integration,
not the sign-off figures, which the README gives: in the run at b0a318d the
slice's worst input path read -1.7 ps at SS in its report and +1.2 ps in
sign-off, whose reference for port budgets is its own mean clock arrival.

The SDC files source the sign-off command's helper ``sdc.tcl`` (for the
mean clock arrival that the port budgets refer to). The top's timing views
take the top's functional constraints as they are, with a BUFx4 driver on
every input, the clock ports included. The memory macros of the kit have no
layout, so their cells are empty in every GDS, and only their LEF describes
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
need not stop the clock when the encoder idles.

Insertion delays of core_clk, from each level's clock port to the mean
arrival at its registers and memories, as the sign-off command measured them
on the layouts at 3f0a441 (functional mode; the shift mode
reads the same tree):

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - SS
     - TT
     - FF
     - Skew inside the level (SS)
   * - rwp_slice
     - 267.6 ps
     - 194.1 ps
     - 154.8 ps
     - 20.8 ps
   * - rwp_pred
     - 201.6 ps
     - 145.7 ps
     - 115.2 ps
     - 11.8 ps
   * - rwp_top
     - 524.7 ps
     - 389.8 ps
     - 315.5 ps
     - 47.2 ps (own registers)

The top's tree reaches each partition's clock pin earlier than its own
registers by that partition's insertion delay, so that the registers of all
levels see core_clk together. Over every register and memory clocked by core_clk in all levels, the flat check of the layouts at 3f0a441 read a skew of 99.0 ps at SS and 53.8 ps at FF (at most 120 ps), and flat setup of +12.6 ps at SS and hold of +6.7 ps at FF. The insertion delays rest on the
SRAMs' typical-only views and are estimates.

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

Each clock may run at any frequency up to its functional one in the table
above, in any ratio to the other, and the throughput goals of
*Gumala-RWP specification*, Throughput, are set at these rated frequencies.
noc_clk may be stopped while noc_rst_n is held low. Each side of the clock
crossing catches the other's reset asynchronously, so a reset of any width is
seen by both sides. A noc reset clears axi_arvalid at once and withdraws a
presented AR, which is not presented again. A core reset stops the AXI master
from issuing reads at once, and no AR follows until every read outstanding at
the reset has ended. The timing at the ports is specified in
*Gumala-RWP interface*, Resets.


Scan
====

The block has 70 scan chains on scan_in[69:0] and scan_out[69:0]. Chain 19 is
on noc_clk and the other 69 on core_clk. Which level each chain belongs to is
given in *Gumala-RWP specification*, Scan. Chains shift at 100 MHz on both
clocks with scan_en and test_mode high, and test_mode takes both resets
straight from their pins. The scan ports have 30% of the 10 ns period for
their external delay. The longest chain holds 986 flops in the slice, 838
in the predictor and 873 among the top's own (floorplan check).

The chains are built by the layout flow, so they exist only in the routed
netlists (<level>.v). The RTL and the synthesized netlists tie every scan
output to 0, and a scan simulation must use the routed netlists. B0 leaves
the chains as in A0: its spare flops were already on them.


Power
=====

The block's supply pins are VDD and VSS on its M9 straps, 2.0 um wide at a
10.8 um pitch, over M8 straps of the same size and pitch and M7 straps
0.544 um wide at a 5.4 um pitch. Each partition has its own M5 and M6 grid at
a 5.4 um pitch, and the top's M7 straps meet the partitions' M6 straps through
via arrays at a cut pitch of 0.078 um. The static IR-drop limit of 3% of the
supply per rail is shared inside the block as 2% for the top and 1% for a
partition. The chip's grid feeds the block at its M9 pins, and the chip's own
drop to those pins adds to the block's. On the layouts at 3f0a441 the
sign-off command read a drop of 0.58% in the slice and 0.47% in the
predictor, each alone, and 1.64% on VDD and 1.59% on VSS at the top, fed
over all of its M9 straps.

The macros draw about 125 mW, or 198 mA at 0.63 V (4.0 mW for each of the
28 fakeram_256x128, 2.5 mW for each fakeram_256x64 and 2.0 mW for each
fakeregfile_128x64). In the same runs the sign-off command put the
workload's power at 88.4 mW for each slice and 23.7 mW for the predictor,
and 481.7 mW for the top's run, 409.9 mW of it in macros, which counts each
partition with its own run's figure.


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
in the top's DEF and LEF. Every switching input and output port has a buffer
of its own between the pin and the logic, so the chip sees one known cell at
each pin. The block routes signals on M2 to M7 and uses M8 and M9 for
power. B0 moves no pin.


Port budgets
============

The port budgets of each interface are specified in *Gumala-RWP interface*,
Edges and timing budgets, and the partitions' budgets in *Gumala-RWP
specification*, Partition port budgets. Inputs and outputs are timed against
the mean arrival of core_clk (or noc_clk) at the level's registers, so a
budget holds whatever the chip's clock latency to the block, as long as the
chip balances core_clk to the block's port against its own registers by the
top's insertion delay above.


Revision B0
===========

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - A0
     - B0
   * - rwp_pred function
     - a VALID victim is evicted when the incoming weight beats its score
       by 1
     - by 2, and no tile of the reference in its fine pass is evicted
   * - rwp_top function
     - STATUS bit 2 (FILL_STALL) reads 0
     - FILL_STALL sets when the fill-request queue stays full for 16 cycles,
       is reported in status packets and cleared by a configuration write
   * - rwp_slice
     - as built
     - the A0 layout and views, unchanged
   * - cells
     - spare kits placed, inputs tied
     - the same instances: the predictor rewires 6 spare gates of 2 kits,
       the top 20 spare gates and 5 spare flops of 5 kits
   * - layers
     - as built
     - every layer through M1 equal to A0 by layout XOR; only V1 and above
       change on the rewired nets
   * - pins, outline, clock tree, scan chains, supply grid
     - as built
     - unchanged
   * - timing views
     - as built
     - rwp_pred's and rwp_top's rewritten from the B0 layouts, since the
       rewired cones change their arcs; rwp_slice's are A0's


Estimates
=========

The SRAM macros of the kit have typical views only. They are read at every
corner, and their cells carry a 10% derate in place of the 5% OCV of the
standard cells. The following figures rest on them and are estimates:

- the SRAM read time (218 ps typical, 240 ps derated) and every timing path
  through a bank, a vector RAM or a reorder-buffer RAM, at SS and at FF,
- the partitions' timing views, and with them all timing of the top,
- the clock latencies and skew above,
- the standard-cell power figures,
- the macro power and the macros' share of IR drop.
