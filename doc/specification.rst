=========================
Gumala-RWP specification
=========================

Gumala-RWP prefetches reference pixels for the motion search of one AV1
encoder core that encodes 8K at 60 frames a second. Seven reference frames,
each held at full resolution (7680 x 4320) and at quarter resolution
(3840 x 2160), share one pool of 16 x 16 tiles of 8-bit luma. Four search
ports read unaligned rows of 16 pixels from the pool. A predictor turns
candidate motion vectors into tile footprints, scores the tiles already held
and decides which tiles to fetch and which to evict. Fills arrive over an
AXI4 read master. The block is built in ASAP7 with core_clk at 1.2 GHz
(833.3 ps), which follows from 489,600 superblocks of 64 x 64 a second at
about 2,450 cycles each.

The ports, packet formats and registers are specified in *Gumala-RWP
interface*. This document describes how the design meets them, and derives
its sizes, margins and floorplan.


Levels
======

The design is hardened as three levels. The window slice and the predictor
are partitions placed inside the top.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 14 32

   * - Level
     - Function
     - Placed
     - Cell estimate
     - Macros
   * - rwp_slice
     - Tile columns with tx mod 4 = slice index, directory, scores, banks
     - 4 (u_slice0 to u_slice3)
     - 65,000
     - BANKS x fakeram_256x128
   * - rwp_pred
     - Candidates, footprints, victim choice, quotas
     - 1 (u_pred)
     - 45,000
     - 2 x fakeram_256x64
   * - rwp_top
     - Read ports, row aligners, fill path, AXI master, configuration, status
     - 1
     - 30,000 of its own
     - 4 x fakeregfile_128x64

The sizing parameter is BANKS, the number of banks in each slice, with 16
directory entries per bank. It is planned as 8 and accepted from 4 to 9. Its
value is set after the first synthesis of the slice to the one that comes
nearest 65,000 cells. At 8 the block holds 38 macros and 512 tiles.

Constants named in capitals (BANKS, ENTRY_W, FILL_WAIT and so on) are those of
the package rwp_pkg and are quoted here with their planned values.


Tiles and entries
=================

A tile is named by the key {ref[2:0], level, tx[8:0], ty[8:0]}. Level 0 is the
full resolution (480 x 270 tiles) and level 1 the quarter resolution
(240 x 135 tiles). Slice s holds the tiles whose column has tx[1:0] = s, so its
20-bit tag is {ref, level, tx[8:2], ty}. Entry e of a slice lives in bank
e / 16 at slot e mod 16, and row r of its tile is word {slot, r} of that bank.
In memory each tile is 256 contiguous bytes, so one tile is one INCR burst of
eight 32-byte beats.

Each entry holds a state, a cancel bit that has a meaning only while the entry
is PENDING, the tag, an 8-bit saturating score and a count of the fill rows
written. The states behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 16 32

   * - State
     - Hits a lookup
     - Present and counted for quota
     - Takes score adds
     - Victim
   * - INVALID
     - no
     - no
     - no
     - yes, before any VALID entry, while the reference is under its quota
   * - PENDING
     - no
     - yes
     - yes
     - never
   * - PENDING, cancelled
     - no
     - no (matches no tag)
     - no
     - never
   * - VALID
     - yes
     - yes
     - yes
     - yes, lowest score first, unless of the protected reference

An entry changes state only on the events below.

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - From
     - Event
     - To
   * - INVALID or VALID
     - allocation (al_valid)
     - PENDING, not cancelled, with the new tag and score and a row count of 0
   * - PENDING, not cancelled
     - sixteenth row written
     - VALID
   * - PENDING, cancelled
     - sixteenth row counted (rows are dropped, not written)
     - INVALID
   * - PENDING
     - retire without install (fr_valid)
     - INVALID
   * - VALID
     - invalidation of its reference
     - INVALID
   * - PENDING
     - invalidation of its reference
     - PENDING, cancelled
   * - any
     - core reset
     - INVALID

An entry therefore has at most one fill in flight, and it cannot be given to a
second fill until the first has retired. The score is written at allocation
with the incoming score, which is the weight of the footprint row that found
the tile missing. A PENDING entry takes footprint adds and halving like a
VALID one, and completion changes only the state, so the scores gathered while
the fill was in flight are kept. All scores halve at each superblock start.


Read path
=========

A request names a reference, a level and the first pixel (x, y) of a row of
16 pixels. The row covers tile columns tx0 = x >> 4 and, unless x[3:0] is 0,
tx0 + 1, both in tile row ty = y >> 4, and uses row r = y[3:0] of each tile.
A row that spans two tiles therefore has one half in an even slice and
one in an odd slice. The top sends one lookup to each slice that holds a
half, with the slice tag, the tile row and the port's sequence number
(mod 16). Lookup port p of each slice serves search port p.

Without a bank conflict the pipeline is as follows. Edge n is the n-th rising
edge of core_clk after the edge that accepts the request.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Where
     - Registered at this edge
   * - 0
     - top, west end
     - the request, at the port's input registers
   * - 1
     - spine
     - slice pair, tags, tile row, byte offset and sequence number, per slice
   * - 2
     - slice pins
     - the lookups (edge E of the slice)
   * - 3
     - slice
     - compare against all entries, hit vector and entry (E + 1)
   * - 4
     - slice
     - bank arbitration done, word address in the SRAM (E + 2)
   * - 5
     - slice pins
     - SRAM row through the crossbar, rs_data, rs_hit and rs_seq (E + 3)
   * - 6
     - spine, beside each slice
     - row rotated by the byte offset and masked (row aligner)
   * - 7
     - spine
     - halves joined and carried west
   * - 8
     - top, west end
     - rd<p>_rsp_valid, rd<p>_rsp_hit and rd<p>_rsp_data

The SRAM read takes 218 ps at the typical corner and 240 ps with the 10%
derate. Both figures rest on typical-only SRAM views and are estimates.

Each port holds READ_CREDITS = 12 credits, and rd<p>_req_ready is high while
fewer than 12 of its requests are in flight. A request is accepted only
when there is room behind it, so no queue in the path can overflow. The two halves
of a row are not stalled together, because the slices that hold them can
lie at opposite corners of the die. Each slice keeps a queue for each lookup
port (depth READ_CREDITS), and a half that loses arbitration retries from it
on its own, in the port's order. The top writes each aligned half into a
buffer for the port indexed by the sequence number, and releases the rows in
request order. A conflict delays that port's response and all later ones.

A lookup that waits in a slice queue while its entry is allocated or
invalidated becomes a miss, so it cannot return another tile's row. A lookup
that has passed arbitration completes with the row it found.


Prediction and allocation
=========================

Candidates
----------

At each SUPERBLOCK packet the predictor halves all scores (sb_halve) and then
builds the candidate vectors of each enabled reference r (0 to 6) for the
superblock (sb_x, sb_y) of the 120 x 68 grid.

.. list-table::
   :header-rows: 1
   :widths: 18 40 30 12

   * - Candidate
     - Source
     - Skipped when
     - Weight
   * - collocated
     - the last COLOC_MV packet of r, projected
     - no COLOC_MV of r since the last SUPERBLOCK, or d_col = 0
     - 8
   * - above
     - above-row store, column sb_x
     - sb_y = 0
     - 6
   * - left
     - left register of r
     - sb_x = 0
     - 6
   * - above-left
     - above-row store, column sb_x - 1
     - sb_y = 0 or sb_x = 0
     - 4
   * - above-right
     - above-row store, column sb_x + 1
     - sb_y = 0 or sb_x = 119
     - 4

A spatial candidate is also skipped when its vector was not written in the
current frame. FINAL_MV packets give the final vectors of the current
superblock. They update the left register of their reference and the
above-row store at column sb_x. Because the store is written for row sb_y
while the next superblock reads it as row sb_y - 1, the predictor reads the
three above candidates before it writes the store. The store is two
rwp_vec_ram (256 x 64). The vector of column c and reference r (mv_x in bits
[15:0] and mv_y in bits [31:16]) is held in RAM r[2] at address {c[6:0], r[1]},
in the low half when r[0] is 0.

The collocated vector is projected by the ratio of temporal distances, for x
and y separately, with an arithmetic shift (>>>) that rounds toward minus
infinity:

.. code-block:: text

   product = mv * dist_r * RECIP[|d_col|]
   proj    = product >>> 14             when d_col > 0
   proj    = -(product >>> 14)          when d_col < 0
   RECIP[d] = round(16384 / d)          for d = 1 to 32

dist_r is the temporal distance of r from the FRAME packet and d_col the
distance in the COLOC_MV packet, both signed 6-bit values. The result is
clamped to a signed 16-bit value.

Footprints
----------

A vector (mvx, mvy) at superblock (sb_x, sb_y) gives px = 64 sb_x + mvx and
py = 64 sb_y + mvy in full-level pixels, and a window at each level.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Window in x
     - Window in y
   * - 0
     - x0 = px - 32, x1 = px + 95
     - y0 = py - 32, y1 = py + 95
   * - 1
     - x0 = (px >>> 1) - 32, x1 = (px >>> 1) + 63
     - y0 = (py >>> 1) - 32, y1 = (py >>> 1) + 63

The footprint covers tile columns max(x0 >>> 4, 0) to min(x1 >>> 4,
tiles_x - 1), and tile rows likewise. A window that lies entirely outside the
frame gives no rows. The predictor broadcasts one tile row per cycle on
fp_* with the first column, the span (columns - 1), the weight, the quota of
the row's reference and the protected reference. Rows are sent for each
reference in increasing order, for each candidate in the order of the table
above, level 0 before level 1, and tile rows in increasing order.

The loop
--------

Each entry whose tag matches the row's reference, level and tile row, and
whose column lies in the row's range, adds the weight with saturation at 255.
The slices return a presence bit for each of their columns in the row and one
victim candidate for each bank. The predictor allocates at most one tile per
row, the lowest missing column whose slice offers an acceptable victim. Edge
P is the edge that registers the row in the predictor.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Where
     - Registered at this edge
   * - P
     - predictor
     - fp_* at the predictor pins
   * - P + 1
     - slice pins
     - the row
   * - P + 2
     - slice
     - range match and saturating add, presence bits
   * - P + 3
     - slice
     - minimum over the 16 entries of each bank
   * - P + 4
     - slice pins
     - pr_valid, pr_present and one candidate per bank on vc_*
   * - P + 5
     - predictor
     - the candidates of the four slices
   * - P + 6
     - predictor
     - victim chosen, al_* and fq_* registered

A footprint steers the victim 6 cycles after it leaves the predictor, within
the limit of 9. An allocation registered at edge A reaches the slice pins at
A + 1 and the entry at A + 2. The row registered at A is the first whose
candidates see it, because its add falls on the same edge and the allocation
wins, and those candidates reach a choice at A + 6. The choices at A + 1 to
A + 5 still see the old state, so the predictor ignores the candidates of that
bank for 8 cycles after an allocation (bank hold). The new entry shows as
present from the choice at about A + 7, because a PENDING entry counts as
present, and the predictor does not allocate a tile again within 16 cycles of
allocating it (duplicate filter, from a history of the last four
allocations).

Quotas and victims
------------------

The predictor keeps a quota for each reference, the most entries that the
reference may hold in one bank (QUOTA, 0 to 16), and sends the row's quota with
the row. For each bank the slice counts the entries of the row's reference
that are VALID, or PENDING and not cancelled, at either level. The count is
taken from the entry states themselves, so it cannot drift after a failed or
cancelled fill. The eligible entries of a bank are:

- when the count is below the quota, the INVALID entries and the VALID entries
  that are not of the protected reference,
- when the count has reached the quota, the VALID entries of the row's own
  reference, unless it is the protected reference.

The bank's candidate is its lowest-numbered eligible INVALID entry if there is
one (vc_free = 1, score 0), and otherwise the eligible VALID entry with the
lowest score after this row's add, the lowest slot on a tie. A reference at
its quota therefore still replaces its own old tiles. The predictor takes the
lowest candidate across the slice's banks that are not on hold (free ones
first, then the lowest score, then the lowest bank). A free candidate is always
accepted. A VALID one is accepted when the row's weight is at least the
victim's score plus MARGIN, which is 1 in revision A0. The predictor allocates
only while it holds one of the FILL_QUEUE = 16 credits of the fill-request
queue.

An allocation and a score add or halving of the same entry in the same cycle
leave the allocated score. The predictor does not send sb_halve in the same
cycle as a row.


Bank arbitration and the fill-wait bound
========================================

Each bank is a single-port SRAM that does one read or one write a cycle.
Lookups of one word in one cycle are merged into one read. Otherwise a bank
serves one lookup port a cycle in round-robin order, and the losers retry
from their queues. Fill rows wait in a pool of FILL_POOL = 8 rows in each
slice and are written in cycles when their bank has no read. A fill row that
has waited FILL_WAIT = 8 cycles takes its bank in the next cycle, and the read
that it displaces waits one cycle and counts as a bank conflict.

The bound follows from the two throughput figures. One tile every 10 cycles is
16 rows in 10 cycles, or 1.6 bank writes a cycle across the 32 banks. A tile's
16 rows all go to one bank at one row a cycle, so each tile holds its bank for
at least 16 cycles and at least two tiles must be written at once. The fill
engine keeps three tiles in flight and sends two rows a cycle.

- With four independent ports, eight half-row reads a cycle fall on 32 banks,
  so a bank is read about a quarter of the time. A fill row then finds its bank
  free with probability 0.75 and waits a third of a cycle on average. A tile
  takes about 16 / 0.75 = 21 cycles, and three tiles in flight could write
  2.25 rows a cycle, more than the two lanes carry and more than the 1.6
  needed. A row reaches the bound only if its bank is read in 8 cycles running,
  with probability 0.25^8 = 1.5 x 10^-5, so the bound almost never displaces a
  read.
- The bound must let a tile finish in a bank that is read every cycle. Such a
  tile takes FILL_WAIT + 16 cycles, and three of them in flight must deliver a
  tile every 10 cycles, so FILL_WAIT + 16 must not exceed 30 and FILL_WAIT
  must not exceed 14. Once a pool of 8 rows is full, a row reaches the head
  after about 8 cycles, so with FILL_WAIT no larger than FILL_POOL the forced
  rows follow each other one a cycle. A larger bound would slow that to
  8 rows per FILL_WAIT cycles.

FILL_WAIT = 8 is the largest value that both limits allow. The largest value
is taken because a longer wait lets a burst of reads on one bank end before a
fill row is forced into it.

The merged workload is the costly case. Four ports that read the same rows
read one word in each slice every cycle, so one bank per slice is read every
cycle and the other seven are not read. Rows for the seven free banks are
written at once. A tile whose victim lies in the bank being read takes about
8 + 16 = 24 cycles, and three such tiles in flight still deliver one tile every
8 cycles, so the fill rate holds. Each of its 16 rows displaces one merged
read, however, and each port that reads that word loses one cycle, which it
keeps for as long as it stays busy. The workload's read figure of at least
3,960 rows per 1,000 cycles allows a loss of 40 rows, or about ten forced rows
per 1,000 cycles when all four ports share the word, against 1,600 fill rows.
The figure therefore holds only while the fills land in banks other than the
ones being read, or the reads leave a bank within 8 cycles of a fill row's
arrival. No value of FILL_WAIT removes this cost, because a bank read every
cycle has no free cycle to give. The workload run measures it.


Fill path
=========

The predictor pushes each fill request (slice, entry, reference, level and
tile) into the fill-request queue in the hub, FILL_QUEUE = 16 deep, and gets a
credit back when the queue pops it. The core side of the fill engine, at the
east end of the spine, takes a request when one of the ROB_SLOTS = 16 reorder
slots is free. It records {slice, entry} in the slot table, computes the tile
address from the BASE register of the reference and level, and pushes
{slot, address} through an asynchronous FIFO with Gray-coded pointers to
noc_clk. The noc side issues one AR for each request, with the slot as its ID.

The reorder buffer is four fakeregfile_128x64 (rwp_rob_ram), written on
noc_clk and read on core_clk. Beat k of slot s is written at address {s, k}
of all four RAMs, RAM j taking bits [64j + 63 : 64j] of the beat, so beat k
holds rows 2k and 2k + 1. Pair A (RAMs 0 and 1) gives the even rows and pair B
(RAMs 2 and 3) the odd rows, so the buffer gives two rows a cycle. Beats of
different IDs may arrive in any order and interleave. A beat with an error
response marks its slot failed. At rlast the slot's completion and failed
flag cross to core_clk as toggles through rwp_sync, and the core side returns
a release toggle the same way when the slot has been read out.

The fill engine reads up to three completed slots at once and sends lane 0
(even rows) and lane 1 (odd rows) to the slices on fw_*. The top holds
FILL_POOL credits for each slice and the slice returns one on fw_credit for
each row that leaves its pool, written or dropped. The slice writes rows as
described under bank arbitration, counts them per entry, and makes the entry
VALID when the sixteenth is written, or INVALID if it was cancelled, whose rows
are dropped but still counted and credited. A failed slot sends no rows. The
top sends fr_valid with the entry to its slice, which makes the entry INVALID,
and counts the fill in FILL_ERRORS. An entry becomes VALID only after its last
row is in the bank, so a lookup that hits always reads the new rows.

Eight beats at 1 GHz take 8 ns, or 9.6 core cycles, so one fill every
10 cycles keeps the R channel 96% busy. A slot lives for the read latency plus
about 27 ns of beats, crossing and write-back, and 16 slots at one fill every
8.33 ns cover 133 ns, so the full rate holds up to a read latency of about
100 ns.


Invalidation
============

An INVALIDATE packet names references whose frames have been replaced. The top
sends inv_valid and inv_refs to all four slices in one cycle, and each slice
applies it the cycle after its pin capture. VALID entries of those references
become INVALID, and PENDING ones are marked cancelled. A cancelled entry
matches no tag, takes no score add, is not counted for the quota and is not
a victim. When its own fill retires, it becomes INVALID without a write to the
bank. Old pixels are therefore never installed under a reference index that
has been reused.

An invalidation is not seen by reads at once, because the packet has to be
decoded and carried to the slices, and a read accepted in the meantime can
still hit the old frame. The top therefore sends an INV_DONE status packet
once all four slices have applied the invalidation. A read accepted after it
never returns the old frame. When an allocation and an invalidation take
effect in a slice in the same cycle, the entry is allocated and then
cancelled if its reference is in the mask. When the last row of a fill is
counted in the cycle in which its entry is invalidated, the entry becomes
INVALID and is not counted as installed.


Configuration and status
========================

The candidate stream carries the predictor's packets and the configuration
packets in one sequence. The decoder in the hub handles INVALIDATE, CFG_WRITE
and CFG_READ itself and forwards the other types to the predictor on pc_* in
stream order, under PRED_CREDITS = 4 credits that the predictor returns on
pc_credit. The QUOTA and PROTECT registers drive cfg_quota and cfg_prot_* of
the predictor, and FINE_PASS reads its fine_* outputs. Status packets leave on
the status stream in the order of the stream words that caused them, from a
short queue in the hub. cand_ready falls whenever the status queue or the
predictor's credits could run out. Formats, registers and counters are
specified in *Gumala-RWP interface*, Candidate stream, Status stream and
Registers.


Resets of one clock domain
==========================

Each clock has its own reset, core_rst_n and noc_rst_n, asserted
asynchronously and released through rwp_reset_sync in its own domain. The
partitions receive the top's synchronized core reset and register it once at
the pin. Each domain sees the other's reset through rwp_sync. A reset of
either domain clears both halves of the request FIFO and all slot flags, each
half through a synchronizer in its own domain. No port accepts a transfer
while the logic behind it is in reset.

A core reset alone clears the core registers of all levels. All entries
become INVALID, the read credits, queues, slot table, fill-request queue and
status queue are emptied, the registers take their reset values and the
counters and sticky bits clear. Requests in flight get no response. The noc
side sees the reset, discards its half of the request FIFO, completes an AR
that it has already presented (AXI requires this), and marks the reads in
flight as stale. It keeps rready high and drops the beats of stale reads.

A noc reset alone clears the noc side and holds arvalid and rready low.
noc_rst_n is asserted only together with a reset of the attached interconnect
port, which discards all outstanding reads, so no beat arrives after the reset
for a read issued before it. Without that rule, late beats of old reads could
be written into a reused slot and installed as a new tile. The core side sees
the reset and retires all slots in flight without an install (fr_valid to its
slice), counts each in FILL_ERRORS and sets NOC_RESET. The read ports, the
streams and the fill-request queue keep running, and the queued requests wait.

After either reset the core side issues no new fill until it sees a
synchronized flag from the noc side that no read is in flight. The timing of
ready after each reset is specified in *Gumala-RWP interface*, Resets.


Revision B0
===========

Two changes follow A0 as a metal-only revision on the routed A0 database.
Both wait on the customer's approval of rate control, and both revisions are
delivered.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - A0
     - B0
   * - rwp_pred
     - a VALID victim is evicted when the weight beats its score by 1
     - by 2, and no tile of the reference in its fine pass is evicted
   * - rwp_top
     - STATUS bit 2 (FILL_STALL) reads 0
     - FILL_STALL sets when the fill-request queue stays full for 16 cycles
       and is cleared by writing 1

A0 is built so that each change is a small rewiring:

- The margin compare sits alone in rwp_pred_evict_rule.
- The protected reference that the slices' victim search skips comes through
  a mux in the predictor. A0 selects the PROTECT register (none by default),
  and B0 moves the select to the fine-pass register, which PASS packets set.
  The fine-pass register exists in A0 and drives only FINE_PASS.
- Candidates computed with an old protected reference are still in the loop
  for up to 6 cycles after a change. The predictor therefore accepts no victim
  for 8 cycles after any change of the protected reference that it sends to
  the slices. The change is detected after the A0/B0 mux, so the guard covers
  PASS packets in B0 as well as PROTECT writes in A0.
- The fill-request queue's full flag exists in A0, STATUS bit 2 is present
  and tied to 0, and a configuration write already clears sticky bits.

Each change uses at most 30 spare gates, counting the spare flops that already
sit on clock leaves and scan chains. No instance is added or moved, and all
layers through M1 match A0 by layout XOR. Signal routing therefore starts at
M2 at all levels and M1 carries only cell pins and pin access, so that B0
changes only vias and metal from V1 up. Each change is a script on the routed
A0 database, proved equivalent to the patched RTL and signed off to the same
targets. Critical nets of B0 may be given added spacing or a higher layer, so
that each meets its required time rather than its minimum delay.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Functional mode (func)
     - Scan shift mode (shift)
     - Serves
   * - core_clk
     - 833.3 ps
     - 10 ns
     - every level
   * - noc_clk
     - 1.0 ns, asynchronous to core_clk
     - 10 ns
     - AXI registers, request FIFO read side, reorder buffer write side

Uncertainty is 25 ps for setup and 8 ps for hold in both modes, with 5% OCV
and 10% on the SRAMs. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF.

core_clk enters at the south edge under the hub. The top's tree carries it to
the centre of the spine, and from there to the clock pin of each partition, at
the middle of its spine-facing edge, and to the top's registers. noc_clk
enters on the east edge and stays in the east end of the spine.

The encoder idles between frames with its clocks running, so each level gates
its clock at its root with one rwp_clock_gate (u_root_gate), just inside the
partition's clock pin or at the top's root. Its enable is the OR of the raw
valid inputs of the level, taken before their pin registers, and of the
level's busy registers. Its test enable is scan_en. Only the pin register of
core_rst_n, and in the top the reset synchronizers, stay on the free clock.
The noc_clk domain is not gated. The gate's clock leads the registers it feeds
by the insertion delay of the level's tree. An input that arrives 600 ps
after the clock therefore leaves the enable about 233 ps, less that insertion
delay and the gate's setup, and the OR is placed beside the gate, next to the
pins, to keep that path short.

Idle standard-cell power must stay within 15% of the full-load figure, and it
is taken from the windows that the workload run marks.

The skew across the hierarchy is at most 120 ps, shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Budget
   * - any two registers inside one partition
     - 60 ps
   * - the top's tree, between partition clock pins and top registers, after
       each pin is advanced by its partition's insertion delay
     - 40 ps
   * - mismatch between a partition's insertion delay as built and as
       balanced in the top
     - 20 ps

Port registers of a partition sit within 30 ps of its mean clock arrival,
which is taken from the partition's own budgets. A path between two
partitions can see the top's 40 ps and the 20 ps mismatch, which it takes
from its 417 ps of top wire.


Scan
====

Each chain holds one clock domain and at most about 1,000 flops. The layout
flow swaps the flops for scan flops after the floorplan and stitches each
chain in placement order. The synchronizers (rwp_sync and rwp_reset_sync) stay
off the chains. Clock gates take their test enable from scan_en, and
test_mode makes each reset synchronizer pass its reset pin straight through,
so that the resets are controlled from the pins during test.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Level
     - Chains
     - Top scan ports
   * - rwp_top
     - TOP_CHAINS = 8
     - 0 to 7, chains 0 to 6 on core_clk and chain 7 on noc_clk
   * - rwp_pred
     - PRED_CHAINS = 4
     - 8 to 11
   * - rwp_slice
     - SLICE_CHAINS = 8
     - 12 to 19 (u_slice0), 20 to 27, 28 to 35, 36 to 43 (u_slice3)

The top therefore has SCAN_CHAINS = 44 scan ports, and it passes each
partition's chains straight through. The number of chains of a level is its
flop count divided by 1,000, rounded up, so the counts above are confirmed or
raised after the first synthesis. A directory of 128 entries of about 35 bits
already holds about 4,500 flops, and the slice's queues, pool and pin
registers add about 3,000 more, close to the 8,000 that eight chains hold.
Chains shift at 100 MHz with scan_en and test_mode high, and the scan ports
have 30% of the 10 ns period.


Power
=====

The grid has M1 rails at all levels, straps up to M6 inside the partitions
as each needs, M7 straps at the top, and M8 and M9 at the top only. A
partition's grid hangs from the top's M7 straps over it, so its drop adds to
the top's.
The static IR-drop limit of 3% of the supply per rail is therefore shared as
2% for the top and 1% inside a partition. The strap pitch of each level is set
from its first static IR analysis.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 16 16

   * - Level
     - Macro
     - Count
     - Each
     - Level total
   * - rwp_slice
     - fakeram_256x128
     - 8
     - 4.0 mW
     - 32 mW
   * - rwp_pred
     - fakeram_256x64
     - 2
     - 2.5 mW
     - 5 mW
   * - rwp_top
     - fakeregfile_128x64
     - 4
     - 2.0 mW
     - 8 mW

The block's macros draw about 141 mW, or 224 mA at 0.63 V. These figures rest
on typical-only SRAM views and are estimates. Standard-cell power is set after
the first synthesis, from the activity of the workload run.


Spare cells
===========

Each level holds spare kits of at least 2% of its standard-cell area, and
each instance lies within 20 um of a kit. A kit contains the cells below,
about 2.3 um2 before the scan swap. Spare flops are clocked from the level's
gated clock and sit on its scan chains, inputs are tied, and outputs are left
open.

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - Cell
     - Count
   * - DFFHQNx1_ASAP7_75t_R
     - 2
   * - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R, INVx1_ASAP7_75t_R
     - 4 each
   * - XOR2xp5_ASAP7_75t_R, AOI22xp5_ASAP7_75t_R, OAI22xp5_ASAP7_75t_R
     - 2 each
   * - BUFx2_ASAP7_75t_R
     - 2
   * - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1 each

The number of kits is 2% of the cell area divided by 2.3 um2, rounded up. With
the cell estimates this is about 78 kits in a slice, 54 in the predictor and
36 in the top, and the final counts are set after the first synthesis. Kits
are placed on a grid with a pitch of at most 28 um, so that no point lies
farther than 20 um from a kit. In the partitions the area sets the count, and
the kits lie about 14 um apart. In the top the distance sets it, because the
top's cells are spread along the spine and through the hub, and two rows of
kits along a 637 um spine already take about 46. B0's top change needs five
flops (a 4-bit counter and the sticky bit), so at least three kits lie beside
the fill-request queue.


Floorplan
=========

.. code-block:: text

                         north: cand_*, stat_*
      +------------+  +-------------+  +------------+
      |  slice 0   |  |  predictor  |  |  slice 1   |   pins on south edges
      +------------+  +-------------+  +------------+
   W  |  read ports, row aligners, spine           | fill engine, ROB, AXI  E
      +------------+  +-------------+  +------------+
      |  slice 2   |  |  hub        |  |  slice 3   |   pins on north edges
      +------------+  +-------------+  +------------+
                  south: core_clk, core_rst_n, test

Slices 2 and 3 are the same hardened block as slices 0 and 1, mirrored about
the x axis. Plain channels between partitions are at most 12 um. The hub holds
the fill-request queue, the configuration decoder, the status builder and the
clock root, and is made no wider than it needs, with slices 2 and 3 moved in
to meet it. The reorder buffer, the fill engine and all of the noc_clk logic
sit at the east end of the spine. Partitions route M1 to M6 and the top M1 to
M7, with signal routing from M2, and M8 and M9 carry power. Over a partition
the top has only M7, which is vertical, so all east-west top wires run in
the spine and the stream wires run north to south over the predictor on M7.

Outlines
--------

Standard-cell area is taken as 0.12 um2 a cell, plus 12% for the clock tree
and repair and 2% for spares. Utilization is the area of placed standard cells
(taps, ties, spares and buffers included, fill and decap excluded) over the
core area left free of macros and their 2 um halos. The figures below come
from the cell estimates. The final outlines are set after the first synthesis
from the same formulas.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Quantity
     - rwp_slice
     - rwp_pred
   * - cells (estimate)
     - 65,000
     - 45,000
   * - standard-cell area, cells x 0.12 x 1.14
     - 8,892 um2
     - 6,156 um2
   * - macros
     - 8 x 16.72 x 84.0 = 11,236 um2
     - 2 x 16.72 x 42.0 = 1,404 um2
   * - macros with 2 um halos
     - 8 x 20.72 x 88.0 = 14,587 um2
     - 2 x 20.72 x 46.0 = 1,906 um2
   * - utilization target
     - 62%
     - 65%
   * - core area, halo area + cell area / target
     - 28,930 um2
     - 11,380 um2
   * - width
     - 258 um, set by the banks
     - 101 um
   * - height
     - 112 um
     - 112 um, that of the slices

Inside a slice the banks stand along the far edge in facing pairs, because
all fakeram pins lie on one long edge, and each pair shares one pin channel.
A pair brings 534 pins into its channel (rd_out, wd_in, addr_in, ce_in, we_in
and clk of two banks). The vertical layers M3 and M5 give 48.6 tracks per um,
of which about 23 are usable, so the channel needs about 23 um of routing and
is 27 um wide with its halos. Four pairs, 4 um between the backs of
neighbouring pairs and a 2 um halo at each end give a width of
4 x (2 x 16.72 + 27) + 3 x 4 + 2 x 2 = 258 um. The height is the core area
over the width. The band between the banks and the pin edge, and the pair
channels, hold the directory, the scores and the crossbar. The predictor has
the slices' height so that the north row is even, and its width is its core
area over that height.

The die is then about 2 x 258 + 101 + 2 x 10 = 637 um wide with 10 um
channels, and 2 x 112 + 50 = 274 um high with the spine between the rows.

Spine
-----

The spine's height follows from the wires that cross its busiest cut, which
lies between the centre column and slices 1 and 3. The top's horizontal
layers M2, M4 and M6 have 27.8, 20.8 and 15.6 tracks per um, of which about 30
in all are usable after power, vias and pin access.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Wires across the cut
     - Count
   * - lookups to slices 1 and 3 (116 each)
     - 232
   * - aligned halves of slices 1 and 3, one 134-bit bus per port
     - 536
   * - fill lanes to slices 0 and 2 (data, entry, row, valid)
     - 282
   * - fill credits, retirements and completions of slices 0 and 2
     - 29
   * - footprint rows to slices 1 and 3
     - 45
   * - presence and victim candidates of slices 1 and 3 (117 each)
     - 234
   * - allocations to slices 1 and 3, and invalidation
     - 45
   * - fill requests from the hub to the east end
     - 35
   * - scan, scan enable and status events
     - 39
   * - total
     - 1,477

At 30 tracks per um the cut needs 49 um, so the spine is 50 um high. The
count relies on one property of the read path. A two-tile row always has
one half in slice 1 or 3, so the aligned halves of those slices share one bus
per port, with a short queue beside them for the cycles after a conflict in
which both deliver. The top's first global route confirms the height.

Pins
----

Partition pins lie on the spine-facing edge, on M3 and M5, no closer than two
tracks (0.072 um on M3 and 0.096 um on M5). Top pins on the west and east
edges can only lie in the spine, because the top has no horizontal layer over
the slices. They use M2, M4 and M6 at two tracks (0.072, 0.096 and 0.128 um).
The counts below are taken from the port lists with BANKS = 8 and
ENTRY_W = 7.

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 18 16

   * - Edge
     - Length
     - Pins
     - Pin places
     - Used
   * - rwp_slice, spine side
     - 258 um
     - 1,177
     - 6,265
     - 19%
   * - rwp_pred, spine side
     - 101 um
     - 705
     - 2,462
     - 29%
   * - top west (read ports)
     - 50 um of spine
     - 648
     - 1,604
     - 40%
   * - top east (AXI, noc_clk, noc_rst_n)
     - 50 um of spine
     - 333
     - 1,604
     - 21%
   * - top north (streams), M7 over the predictor
     - 101 um
     - 132
     - 789
     - 17%
   * - top south (clock, reset, test)
     - hub width
     - 92
     - set after the first synthesis
     -

The slice's 1,177 pins are 19 clock, reset and scan pins, 2 slice_id,
116 lookup, 536 response, 45 footprint, 117 candidate, 36 allocation,
8 invalidation, 280 fill-row, 2 credit, 8 retirement and 8 completion pins.
The predictor's 705 are 11 clock, reset and scan pins, 66 stream,
39 configuration, 4 fine-pass, 45 footprint, 468 candidate, 39 allocation,
32 fill-request and 1 credit pin. The slice's clock pin is at the middle of
its edge.

Partition port budgets
======================

The partitions' port budgets are derived from the top's. All partition inputs
except the clock and the test ports arrive 600 ps after the mean clock
arrival at the partition's registers, and outputs must leave so that
650 ps remain. core_rst_n of a partition is timed like the other inputs,
because it is synchronous there. Drivers are BUFx4_ASAP7_75t_R and loads
5 fF, as at the top.

.. list-table::
   :header-rows: 1
   :widths: 64 18

   * - Quantity
     - Budget
   * - pin to register inside a partition, 833.3 - 600 - 25
     - 208 ps
   * - register to pin inside a partition, 833.3 - 650 - 25
     - 158 ps
   * - top wire between two partitions, 600 + 650 - 833.3
     - 417 ps
   * - scan ports, 30% of the 10 ns shift period
     - 3 ns

The split gives each partition one register stage at its pins and leaves the
larger share to the top wire, whose longest route between partitions, from the
west end of slice 0 or 2 to the east end of the predictor, is about 430 um. The
footprint, candidate and allocation paths of the loop cross the top this way
with no register in the top, and they also carry the top's share of the clock
skew (see Clocking). Flat timing across the hierarchy checks the sum.


Verification
============

The top-level testbench is written from this specification and checks the
pixels of each hit against the frames that its AXI memory model serves. Its runs
are listed below. The memory model answers after 80 ns at one beat per cycle
unless a run says otherwise. It discards outstanding reads at a noc reset and
asserts that no beat arrives without a request.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic
   * - workload
     - four ports every cycle on horizontally adjacent candidates that read the
       same rows, with fills in parallel, then an idle window with both clocks
       running
   * - independent
     - four independent ports with bank conflicts
   * - conflict
     - conflicts on one half of a row only, across slices 3 and 0
   * - axi_order
     - out-of-order and interleaved beats, error responses, then fills of the
       same reference into the same bank
   * - invalidate
     - invalidation with fills in flight and reallocation, reads after INV_DONE
   * - quota
     - one reference at its quota in every bank while the window slides
   * - core_reset, noc_reset
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends
   * - pending_scores
     - footprints over PENDING tiles and the later victim
   * - protect
     - the protected reference, its change and ties across references
   * - config
     - registers, status packets, bad packets, a write against a status read
   * - edges
     - frame edges and the quarter level

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Figure printed
     - Goal
   * - read_rows_per_kcycle (workload)
     - at least 3,960
   * - fill_cycles_per_tile (workload)
     - at most 10.0
   * - independent_read_rows_per_kcycle, independent_fill_cycles_per_tile
     - reported
   * - load_start_ns, load_end_ns, idle_start_ns, idle_end_ns
     - power windows

The fill, evict and read ordering is model-checked before its RTL is written,
by a message model of allocation, fills, AXI IDs, completion, invalidation and
both resets, and by a cycle model of one slice's pipeline. ``make model`` runs
both.
