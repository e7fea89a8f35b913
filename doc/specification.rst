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
its sizes, margins and floorplan. How the block is joined to the chip is
described in *Gumala-RWP integration notes*.


Levels
======

The design is hardened as three levels. The window slice and the predictor
are partitions placed inside the top.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 12 22

   * - Level
     - Function
     - Placed
     - Cell estimate
     - Synthesized cells
     - Macros
   * - rwp_slice
     - Tile columns with tx mod 4 = slice index, directory, scores, banks
     - 4 (u_slice0 to u_slice3)
     - 65,000
     - 76,320
     - 7 x fakeram_256x128
   * - rwp_pred
     - Candidates, footprints, victim choice, quotas
     - 1 (u_pred)
     - 45,000
     - 20,169
     - 2 x fakeram_256x64
   * - rwp_top
     - Read ports, row aligners, fill path, AXI master, configuration, status
     - 1
     - 30,000 of its own
     - 68,341 of its own
     - 4 x fakeregfile_128x64

The sizing parameter is BANKS, the number of banks in each slice, with 16
directory entries per bank. It is accepted from 4 to 9 and was set to the
value whose slice synthesis came nearest 65,000 cells. Trial syntheses gave
60,392, 68,220 and 77,017 cells at 6, 7 and 8 banks, so BANKS = 7. A slice
therefore holds 112 entries, and the block holds 448 tiles in 28 banks and
34 macros in all. The fill pool was later doubled to 16 rows to meet the fill
rate (see Throughput), which brings the slice to 76,320 cells, and BANKS was
kept at 7. The synthesized counts above are those of the RTL at its freeze
(see the README). The predictor and the top have no sizing parameter. Most of
the top's own cells are the assembly buffers of the four read ports.

Constants named in capitals (BANKS, ENTRY_W, FILL_WAIT and so on) are those of
the package rwp_pkg.


Tiles and entries
=================

A tile is named by the key {ref[2:0], level, tx[8:0], ty[8:0]}. Level 0 is the
full resolution (480 x 270 tiles) and level 1 the quarter resolution
(240 x 135 tiles). Slice s holds the tiles whose column has tx[1:0] = s, so its
20-bit tag is {ref, level, tx[8:2], ty}. Entry e of a slice (ENTRY_W = 7 bits)
lives in bank e / 16 at slot e mod 16, and row r of its tile is word
{slot, r} of that bank. In memory each tile is 256 contiguous bytes, so one
tile is one INCR burst of eight 32-byte beats.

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
(mod 16). Each slice has its own copy of the lookup registers, so that the
wire across the die lies between two top registers. Lookup
port p of each slice serves search port p.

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
     - the request, at the port's pin registers
   * - 1
     - top, one copy per slice
     - the lookup (valid, tag, tile row and sequence number) in that slice's
       copy
   * - 2
     - slice pins
     - the lookups (edge E of the slice)
   * - 3
     - slice
     - compare against all entries, hit vector (E + 1)
   * - 4
     - slice
     - bank arbitration done, word address in the SRAM (E + 2)
   * - 5
     - slice pins
     - SRAM row through the crossbar, rs_data, rs_hit and rs_seq (E + 3)
   * - 6
     - top
     - each half masked to its bytes by the byte offset
   * - 7
     - top
     - halves joined in the port's assembly buffer, indexed by sequence number
   * - 8
     - top, west end
     - row rotated by the byte offset, rd<p>_rsp_valid, rd<p>_rsp_hit and
       rd<p>_rsp_data

The SRAM read takes 218 ps at the typical corner and 240 ps with the 10%
derate. Both figures rest on typical-only SRAM views and are estimates.

Each port holds READ_CREDITS = 12 credits, and rd<p>_req_ready is high while
fewer than 12 of its requests are in flight. A request is accepted only
when there is room behind it, so no queue in the path can overflow. The two
halves of a row are not stalled together, because the slices that hold them
can lie at opposite corners of the die. Each slice keeps a queue for each
lookup port, with room for READ_CREDITS lookups, and a half that loses
arbitration retries from it on its own, in the port's order. The top joins
the halves in an assembly buffer of 16 rows for each port and releases the
rows in request order. A conflict delays that port's response and all later
ones.

A lookup becomes a miss when its entry is allocated or invalidated while it
waits in a slice queue, so that it cannot return another tile's row. The same
check is applied to the compare result as it is registered, so a lookup whose
compare falls on the edge at which its entry is allocated or invalidated is a
miss too. A waiting lookup of a reference that is invalidated becomes a miss
as well. A lookup that has passed arbitration completes with the row it
found.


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
     - the above vector of the superblock before
     - the superblock before was not (sb_x - 1, sb_y) or did not use its
       above candidate
     - 4
   * - above-right
     - above-row store, column sb_x + 1
     - sb_y = 0 or sb_x = 119
     - 4

FINAL_MV packets give the final vectors of the current superblock. They update
the left register of their reference and the above-row store at column sb_x.
The store is two rwp_vec_ram (256 x 64). The vector of column c and reference
r (mv_x in bits [15:0] and mv_y in bits [31:16]) is held in RAM r[2] at
address {c[6:0], r[1]}, in the low half when r[0] is 0. Because the store is
written for row sb_y while the next superblock reads it as row sb_y - 1, the
predictor reads columns sb_x and sb_x + 1 at the SUPERBLOCK packet, before the
FINAL_MV packets write the store.

Each column has a written flag for each reference. The flags of a column
belong to the row whose final vectors last wrote the column, and that row is
stored with the column's vectors, in bits [38:32] of RAM 1 at address
{c[6:0], 1}, the half word that reference 7 leaves unused. The first final
vector of a column in a row writes the row there and clears the column's flags
of the other references, and each final vector sets the flag of its reference.
The above and above-right candidates are used only when the column's stored
row is sb_y - 1 and the reference's flag is set, whatever superblocks came
between, so a vector left by an older row or an earlier frame is never used.
The above-left candidate is the above vector that the superblock before read,
so it follows the same rule. The left candidate is used only when the
superblock before was (sb_x - 1, sb_y) and sent a FINAL_MV packet for r. A
FRAME packet clears all flags.

A SUPERBLOCK packet at the position of the superblock before repeats that
superblock. It uses the same above, above-left and above-right candidates. It
uses the left candidate of r where the first packet did, unless a FINAL_MV
packet of r came between the two, since that packet replaces the left
register of r. The FINAL_MV packets after both packets count as that
superblock's.

The collocated vector is projected by the ratio of temporal distances, for x
and y separately, in seven pipeline stages. The shift is arithmetic (>>>) and
rounds toward minus infinity, and the negation for a negative d_col is applied
after it:

.. code-block:: text

   product = mv * dist_r * RECIP[|d_col|]
   proj    = product >>> 14             when d_col > 0
   proj    = -(product >>> 14)          when d_col < 0
   RECIP[d] = round(16384 / d)          for d = 1 to 32

dist_r is the temporal distance of r from the FRAME packet and d_col the
distance in the COLOC_MV packet, both signed 6-bit values. RECIP[32] = 512
serves d_col = -32. The result is clamped to a signed 16-bit value.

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
the row's reference and the protected reference. All rows of level 0 are sent
before those of level 1. Within a level the order is by reference, then by
candidate in the order of the table above (collocated, above, left,
above-left, above-right), then by tile row, each in increasing order.

The loop
--------

For each superblock the predictor takes each level, reference and candidate
kind in turn, in the broadcast order, 70 slots in all. It spends one cycle on
a kind whose candidate is not built. A built candidate takes three cycles
before its first row, or three cycles in all when its window at that level is
empty, and its rows then follow one a cycle.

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
     - the row on fp_*, and its copy in the allocator
   * - P + 1
     - slice pins
     - the row
   * - P + 2
     - slice
     - range match and saturating add, presence in each bank, victim flags
       of every entry
   * - P + 3
     - slice
     - minima of four groups of four entries in each bank, count of the
       row's reference in each bank, presence across the banks
   * - P + 4
     - slice pins
     - pr_valid, pr_present and one candidate per bank on vc_*
   * - P + 5
     - predictor pins
     - the presence bits and candidates of the four slices
   * - P + 6
     - predictor
     - missing columns and the order of each slice's candidates
   * - P + 7
     - predictor
     - victim of each slice, duplicate filter applied to the columns
   * - P + 8
     - predictor
     - column and victim chosen, al_* and fq_* registered

A footprint row therefore steers the allocation 8 cycles after the predictor
registers it, within the limit of 9. An allocation registered at edge A
reaches the slice pins at A + 1 and the entry at A + 2. The score add of the
row registered at A falls on that edge too, and the allocation wins. The
victim flags and presence of a row show the new entry only when the row is
registered at A + 1 or later, and a row registered at A can still allocate at
A + 8 from the old state. The predictor therefore ignores the candidates of
that bank in the 10 allocation decisions after an allocation (A + 1 to A + 10,
bank hold), two more than the loop needs. Because a PENDING entry counts as
present, later rows see the tile as present. A row sees in the presence bits
only the allocations granted before it entered the loop, and its own grant
comes eight cycles later. The predictor keeps the last eight allocations, each
for 16 cycles, and allocates none of their tiles again (duplicate filter). At
most one tile is granted a cycle, so the eight entries cover every allocation
that no presence bit shows yet.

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
from their queues. Fill rows wait in a pool of FILL_POOL = 16 rows in each
slice and are written in cycles when their bank has no read. Rows of a
cancelled entry are dropped without a bank cycle.

A row that has waited FILL_WAIT = 8 cycles is forced while the pool is full,
and any row is forced once it has waited 4 x FILL_WAIT = 32 cycles. In every
cycle in which a bank has a forced row, the lowest-numbered forced row of
that bank takes the bank ahead of the reads. The read that it displaces
waits one cycle and counts as a bank conflict.

The wait of every row is bounded as follows. A row is forced at most
32 cycles after it enters the pool, and from then on it waits only for other
forced rows of its bank, which are written one a cycle. At most
FILL_POOL - 1 = 15 other rows stand in the pool. A row that enters later
cannot be forced before these have been written, because its credit must
first come back from the slice and it must then wait at least FILL_WAIT
cycles itself. Every row is therefore written within
4 x FILL_WAIT + FILL_POOL - 1 = 47 cycles of entering the pool.

The values follow from the fill rate of one tile every 10 cycles, which is
16 rows in 10 cycles, or 1.6 bank writes a cycle across the 28 banks. A
tile's 16 rows all go to one bank at one row a cycle, so each tile holds its
bank for at least 16 cycles and at least two tiles must be written at once.
The fill engine works on four tiles at once and sends two rows a cycle.

- With four independent ports, eight half-row reads a cycle fall on 28 banks,
  so a bank is read about 29% of the time. A fill row then finds its bank
  free with probability 0.71 and waits about 0.4 cycles on average, and rows
  rarely reach either limit.
- Merged reads read one word in each slice every cycle, and they stay on one
  bank for the 16 rows of a tile before they move on. A fill row for that
  bank waits, and while the pool has room the wait costs the lanes nothing.
  The 32-cycle limit is longer than such a run of 16 reads, so the run
  usually ends before the row is forced, and a tile still cannot wait forever
  behind a bank that is read without a break.
- When the pool is full, the lanes stop for want of credits. Forcing the
  rows that have waited FILL_WAIT cycles then frees the pool at one row a
  cycle in each bank, so the lanes can go on.

Fill path
=========

The predictor pushes each fill request (slice, entry, reference, level and
tile) into the fill-request queue in the hub, FILL_QUEUE = 16 deep, and gets a
credit back when the queue pops it. The core side of the fill engine, at the
east end of the spine, pops a request when one of the ROB_SLOTS = 16 reorder
slots is free, the FIFO to noc_clk has room and no hold after a reset is in
force. It records {slice, entry} in the slot table, forms the tile address
from the BASE register of the reference and level in two register stages, and
pushes {slot, address} through a four-entry asynchronous FIFO with Gray-coded
pointers to noc_clk.

The noc side takes a request from the FIFO only when the reorder slot at its
head is free on the noc side, which means that the slot's last read has ended
and its release from the core side has arrived. This rule is needed because
the core side can give a slot to a new fill as soon as it releases the slot,
and the new request can cross before the release, since the two use separate
synchronizers. The noc side then issues one AR with the slot as its ID.

The reorder buffer is four fakeregfile_128x64 (rwp_rob_ram), written on
noc_clk and read on core_clk. Beat k of slot s is written at address {s, k}
of all four RAMs, RAM j taking bits [64j + 63 : 64j] of the beat, so beat k
holds rows 2k and 2k + 1. Pair A (RAMs 0 and 1) gives the even rows and pair B
(RAMs 2 and 3) the odd rows, so the buffer gives two rows a cycle. Beats of
different IDs may arrive in any order and interleave. A beat with an error
response marks its slot failed. At rlast the failed flag is settled first and
the slot's completion toggle changes one noc cycle later. Both cross to
core_clk through rwp_sync, and the core side reads the failed flag one cycle
after it sees the toggle. The core side returns a release toggle the same way
when the slot has been read out or retired.

The fill engine holds up to four completed slots at once and sends lane 0
(even rows) and lane 1 (odd rows) to the slices on fw_*. In each cycle each
lane takes a row of the oldest tile that still has rows of its parity to send
and a credit for its slice. The oldest tile is then read out at close to two
rows a cycle, so its slot is released early, and a younger tile of another
slice still uses a lane while the oldest waits for credit. Fill rows, retires
(fr_*) and fill credits (fw_credit) pass one register stage between the east
end and each slice, with one copy of the stage for each slice, so that the
wire across the die lies between two top registers. The top holds FILL_POOL
credits for each slice and spends one for each row that it sends. The slice
returns one on fw_credit for each row that leaves its pool, written or
dropped. A credit comes back 9 cycles after the row that spent it was sent
(the credit loop), and it can be spent in the cycle it arrives. A slice can
therefore take up to 16 rows in 9 cycles, or 1.8 rows a cycle, which covers
the fill rate of 1.6 rows a cycle even when most fills go to one slice.

The slice counts the rows of each entry and makes the entry VALID when the
sixteenth is written, or INVALID if it was cancelled, whose rows are dropped
but still counted and credited. It reports each install to the top on
fill_done_*, and the top counts these in FILLS_DONE. A failed slot sends no
rows. The top sends fr_valid with the entry to its slice, which makes the
entry INVALID, and counts the retire in FILL_ERRORS. FILLS_ISSUED counts the
requests as they enter the FIFO to noc_clk. An entry becomes VALID only after
its last row is in the bank, so a lookup that hits always reads the new rows.


Throughput
==========

The goals are four rows a cycle at the read ports less 1% (3,960 rows per
1,000 cycles) and one installed tile every 10 cycles, both measured by the
workload run. In that run four ports read the same rows of horizontally
adjacent candidates, so their reads merge, and the memory model answers after
80 ns at one beat a cycle.

Eight beats at 1 GHz take 8 ns, or 9.6 core cycles, so one fill every
10 cycles keeps the R channel 96% busy. Sixteen reorder slots at one fill
every 8.33 ns allow a slot 133 ns from take to release. A slot spends 80 ns
waiting for its first beat, and the rest is left for the beats, the crossing
and the copy into the bank.

The read goal allows a loss of 40 rows per 1,000 cycles. A forced fill row in
a bank that the merged reads hold displaces a read that serves all four
ports, so each forced row costs up to four rows. The fill-wait rule (see Bank
arbitration and the fill-wait bound) keeps forced rows few, because a row
that finds its bank busy waits in the pool while the pool has room.

The workload run measures 201 seeds and prints the worst of each figure.
Seed 0 sends a fixed candidate stream and reads a fixed block of reference 0.
Each of seeds 1 to 200 starts from an invalidated cache at a phase of its
own, drawn from the seed: the next rising edge of noc_clk comes 0 to 999
thousandths of a core period after a rising edge of core_clk. It then sends
a stream of its own: a frame of all seven references at distance 1 and
superblocks in raster order from column 10 of row 10, each with a collocated
vector (d_col 1) and a final vector of every reference, whose components
are drawn from -16 to 16. At least 16 stream words are queued at any time.
The four ports read the 16 rows of a pair of adjacent tiles whose last beat
came 300 to 2,000 cycles before, at x offsets 0 to 3 from one another. Each
drawn seed warms up for 1,200 cycles and is measured between the answers of
two FILLS_DONE reads, the second sent 3,000 cycles after the first answer.

Neither goal is met, at either revision. On every stream of this workload
the design gives at least 3,500 read rows per 1,000 cycles and at most 10.6
cycles per installed tile. These stated figures lie 119 rows and 0.21
cycles beyond the worst of 25,000 drawn seeds, each at its own phase, which
is a bound from a sample with a margin and not a proof; the workload run
fails any seed beyond them. The figures are those of the run record
*Throughput bound over drawn streams and clock phases*, from the simulator.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 20 16 6

   * - Figure printed by the bench
     - Goal
     - Stated, every stream
     - Worst of 25,000 drawn seeds
     - Workload run, worst (seeds 1 to 200)
     - Met
   * - read_rows_per_kcycle (workload)
     - at least 3,960
     - at least 3,500
     - 3,619
     - 3,816 (3,816 to 3,996)
     - no
   * - fill_cycles_per_tile (workload)
     - at most 10.0
     - at most 10.6
     - 10.39
     - 10.09 (9.60 to 10.09)
     - no
   * - independent_read_rows_per_kcycle
     - reported
     -
     -
     - 3,953 (one seed)
     -
   * - independent_fill_cycles_per_tile
     - reported
     -
     -
     - 10.00 (one seed)
     -

B0 leaves the read and fill paths as they are, and gives A0's figures at
every seed: the same 5,000 drawn seeds gave equal figures at both
revisions. Every statement of this section holds for both.

Every lost row is a cycle in which a forced fill row takes a bank that the
merged reads hold. The reads hold one bank in each of two slices for 16 cycles
at a time, so a tile that lands in such a bank fills the pool, and its rows
are forced by the full pool or at the 32-cycle limit. The same full pools
set the fill figure: the fill engine waits for pool credits while the
reorder slots stay held, so the read data channel idles for up to 8% of a
window. A 64-cycle limit, a pool of 24 rows and both together were tried in
simulation on 40 streams, and none met the read goal at every stream. The
24-row pool met the fill goal on those streams, but its cells do not fit the
slice's outline, so both goals are listed as open.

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
pc_credit. A word that the hub handles waits until the predictor has returned
every credit, so packets take effect in stream order. The footprint rows of a
SUPERBLOCK packet can still be sent after its credit has returned. An
INVALIDATE therefore cancels the entries allocated up to the cycle in which
the slices apply it. Later allocations of an earlier SUPERBLOCK stand, and
their fills use the new BASE. The QUOTA and PROTECT registers drive cfg_quota
and cfg_prot_* of the predictor, and FINE_PASS reads its fine_* outputs.
Status packets leave on the status stream in the order of the stream words
that caused them, from a four-entry queue in the hub. cand_ready falls
whenever the hub's four-word input queue could run out of room, which happens
while the predictor's credits or the status queue hold words back. Formats,
registers and counters are specified in *Gumala-RWP interface*, Candidate
stream, Status stream and Registers.


Resets of one clock domain
==========================

Each clock has its own reset, core_rst_n and noc_rst_n, asserted
asynchronously and released through rwp_reset_sync in its own domain. The
partitions receive the top's synchronized core reset and register it once at
the pin, on the free clock. Each domain sees the other's reset through
rwp_sync, and both crossings catch a reset of any width. A core reset clears
the noc side's synchronizer of the core reset asynchronously. A noc reset
asynchronously clears a register on the free core clock, which feeds the core
side's two-flop synchronizer. A reset of either domain clears both halves of
the request FIFO and all slot flags, each half through a synchronizer in its
own domain. After a noc reset the noc side pops no request until the core
side has cleared its write pointer. The core side then raises a flag, which
the noc reset clears asynchronously, and the noc side waits for it through
rwp_sync and two more registers, so it never takes an entry written before
the reset, whatever the reset's width and the clocks' ratio. No port accepts
a transfer while the logic behind it is in reset.

A core reset alone clears the core registers of all levels. All entries
become INVALID, the read credits, queues, slot table, fill-request queue and
status queue are emptied, the registers take their reset values and the
counters and sticky bits clear. Requests in flight get no response. The noc
side sees the reset at once. It stops taking requests, discards its half of
the request FIFO, completes an AR that it has already presented (AXI requires
this), and marks the reads in flight as stale. An AR that it presents within
a flop's setup time of the reset's assertion is accepted too, and its read is
marked stale. The noc side keeps rready high and drops the beats of stale
reads.

A noc reset alone clears the noc side. axi_arvalid and axi_rready are cleared
asynchronously, also with noc_clk stopped, so a noc reset of any width
withdraws an AR that is presented, and its fill is retired like every fill
held at the reset.
noc_rst_n is asserted only together with a reset of the attached interconnect
port, which discards all outstanding reads, so no beat arrives after the reset
for a read issued before it. Without that rule, late beats of old reads could
be written into a reused slot and installed as a new tile. The core side sees
the reset and retires every slot held at the reset without an install
(fr_valid to its slice), counts each in FILL_ERRORS and sets NOC_RESET. No
release is sent to the noc side for these slots. A tile that is being copied
into its bank is stopped as well. The fill engine sends none of its remaining
rows, and its retire waits until that slice's pool is empty, so that no row
of the tile follows the retire. The read ports, the streams and the
fill-request queue keep running, and the queued requests wait.

After either reset the core side issues no new fill until it sees a
synchronized flag from the noc side that no read is in flight and no AR is
presented, so no AR follows a core reset until every read outstanding at the
reset has ended. That flag's synchronizer resets to busy. After a noc reset,
new fills also wait until every slot held at the reset has retired, because
the flag can arrive before the old slots are retired, and a fill issued then
would be retired with them. The timing of ready after each reset is specified
in *Gumala-RWP interface*, Resets.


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
- Rows sent with an old protected reference can still allocate up to 8 cycles
  after a change. The predictor therefore accepts no victim for 9 cycles after
  any change of the protected reference that it sends to the slices
  (protected-reference guard). The change is detected after the A0/B0 mux, so
  the guard covers PASS packets in B0 as well as PROTECT writes in A0.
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
core_clk at its root with one rwp_clock_gate (u_root_gate), just inside the
partition's clock pin or at the top's root. The gate's clock leads the
registers that it feeds by the insertion delay of the tree below it, about
170 to 370 ps, so an input that arrives at its port budget cannot reach the
gate's enable in time. Every input that can arrive while a level is idle is
therefore captured in a pin register on the free-running clock. The enable is
the OR of the registered valid bits, a busy_hold register and the level's
reset, all on the free clock. busy_hold is loaded with the OR of the valid
bits and every busy term of the level, and it keeps the gate open while work
is in flight. No gated register and no raw pin reaches the enable, because a
gated register is clocked later than the gate by the whole tree below it.
busy_hold may follow its busy terms by one cycle, because new work starts
only from a pin register, which opens the gate itself. A pin register opens
the gate for the next edge, so the latencies are those of an ungated design.
The predictor's protect inputs are the exception. Their pin register holds a
level, not a valid bit, and opens the gate only through busy_hold, so a change
of cfg_prot_* that finds the predictor idle reaches fp_prot_* at the third
edge after the pins carry it, one edge later than while the clock runs.
The pin register of core_rst_n also runs on the free clock, as do, in the
top, the reset synchronizers and the synchronizers from noc_clk. The gate's test enable is scan_en. The
noc_clk domain is not gated.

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
from its 417 ps of top wire. Skew is measured flat over every register and
memory clocked by core_clk in all levels, without derates, and the figures
are given in Verification.


Scan
====

Each chain holds one clock domain and at most about 1,000 flops. The RTL ties
the scan outputs of every level to 0, and the layout flow builds the chains.
It swaps the flops for scan flops after the floorplan, and after global
placement it stitches each chain through one vertical stripe of the level, up
and back down, so that both ends lie at the pin edge. Each scan output is
driven by a BUFx4_ASAP7_75t_R. Flops with an asynchronous reset stay off the
chains, because no scan flop has one. These are the synchronizers (rwp_sync
and rwp_reset_sync) and four flops of the top's reset crossings
(axi_arvalid, the noc side's idle flag, and the core side's noc-reset catch
register and FIFO-cleared flag). The spare flops are on the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Chains
     - Top scan ports
   * - rwp_top
     - TOP_CHAINS = 20
     - 0 to 19, chains 0 to 18 on core_clk and chain 19 on noc_clk
   * - rwp_pred
     - PRED_CHAINS = 6
     - 20 to 25
   * - rwp_slice
     - SLICE_CHAINS = 11
     - 26 to 36 (u_slice0), 37 to 47, 48 to 58, 59 to 69 (u_slice3)

The top therefore has SCAN_CHAINS = 70 scan ports, and it passes each
partition's chains straight through. The counts were set from the register
counts of the first synthesis, so that no chain exceeds about 1,000 flops
once the spare flops are added. Chains shift at 100 MHz with scan_en and
test_mode high, and the scan ports have 30% of the 10 ns period.

Clock gates take their test enable from scan_en. test_mode makes each reset
synchronizer pass its reset pin straight through, so that the resets are
controlled from the pins during test. The bypass is built from two kit cells
(INVx1_ASAP7_75t_R and AO22x1_ASAP7_75t_R), so that synthesis keeps it as a
cell of its own and cannot fold the raw reset pin into the logic it feeds.


Power
=====

Every level has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch. A
partition takes its supply on its M6 straps, which the top's M7 straps
(10.8 um pitch) reach through vias, so its drop adds to the top's. The top
adds M8 and M9 straps at a 21.6 um pitch and has its supply pins on M9. The
memories have their supply pins on M4 and connect to the M5 straps over them.
The static IR-drop limit of 3% of the supply per rail is shared as 2% for the
top and 1% inside a partition. The sign-off runs measured a drop of 0.58% in
the slice, 0.47% in the predictor, and 1.64% on VDD and 1.59% on VSS at the
top, each within its share.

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
     - 7
     - 4.0 mW
     - 28 mW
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

The block's macros draw about 4 x 28 + 5 + 8 = 125 mW, or 198 mA at 0.63 V.
These figures rest on typical-only SRAM views and are estimates.
Standard-cell power is taken from the activity of the workload run.


Spare cells
===========

Each level holds spare kits of at least 2% of its standard-cell area, and
each instance lies within 20 um of a kit. A kit contains the cells below,
about 2.0 um2. Spare flops are clocked from the level's gated clock, take
scan_en and sit on its scan chains. All inputs are tied to the kit's tie cell,
and outputs are left open.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - Cell
     - Count
   * - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R, INVx1_ASAP7_75t_R
     - 2 each
   * - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R, XOR2x1_ASAP7_75t_R,
       NAND3x1_ASAP7_75t_R, AO21x1_ASAP7_75t_R, BUFx2_ASAP7_75t_R
     - 1 each
   * - SDFHx1_ASAP7_75t_R
     - 2
   * - TIELOx1_ASAP7_75t_R
     - 1

Kits are placed after global placement, only where four rows stand, on a
square grid sized for 2.4% of the cell area over the area of the rows. A kit
is then added wherever a stretch of rows lies more than 19 um from every kit.
In the partitions the area sets the count, and in the top the distance sets
it, because the top's cells are spread along the spine and through the hub.
The build measured by the project's checks holds 132 kits in the slice,
48 in the predictor and 191 in the top. They take 2.21%, 2.57% and 2.14% of
the cell area, and the farthest instance from a kit lies 10.2 um away in the
partitions and 17.3 um away in the top.

B0's top change needs five flops (a 4-bit counter and the sticky bit), that
is three kits within reach of the fill-request queue in the hub. B0 uses
6 spare gates in the predictor, and 20 spare gates and 5 spare flops in the
top, within the limit of 30 for each change.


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
the x axis. Partitions stand 4.32 um apart, and these plain channels hold no
rows. The hub holds the fill-request queue, the configuration decoder, the
status builder and the clock root, and slices 2 and 3 are moved in to meet
it. Its width is its registers' share of the top's planned cell area at 60%
utilization, over the slice height, and at least 21.6 um (23.76 um in the
last floorplan). The reorder buffer, the fill engine and all of the noc_clk
logic sit at the east end of the spine. The four reorder-buffer RAMs stand in
two facing pairs west of an 18 um column kept for the AXI registers.

Signal routing uses M2 to M6 in the partitions and M2 to M7 in the top, and
M8 and M9 carry power. Over a partition the top has only M7, which is
vertical, so all east-west top wires run in the spine and the stream wires
run north to south over the predictor on M7.

Outlines
--------

The standard-cell area of a level is planned as its synthesized cell area,
plus the growth from the scan swap, plus the growth that the clock tree and
repair brought at the RTL freeze, plus 2% of the cell area for spares.
Utilization is the area of placed standard cells (taps, ties, spares and
buffers included, fill and decap excluded) over the core area left free of
macros and their 2 um halos. The core holds the planned area and the taps at
the target utilization, plus the area under the macros and their halos.
Sites, rows and the M4 and M5 tracks meet every 2.16 um, so each core width
is a multiple of 2.16 um, while core heights are taken in steps of four rows
(1.08 um) to come nearer the target. The die adds 2.16 um on each side.

The growth was measured on the routed partitions of the freeze netlists,
laid out in the earlier, larger outlines: the slice came to 12,723 um2 of
cells from 10,936.6 um2 after the scan swap (11.8% once spares and taps are
taken out), the predictor to 3,767 um2 from 3,312.4 um2 (11.0%). The plan of
12% that the first outlines used was close, but those outlines were
oversized by their estimate of the blocked band (the slice's band was taken
as 12,741 um2 where the rows lost 12,336 um2) and by rounding the height up
to the 2.16 um grid. The bank band is now taken from the banks' own snap to
the grid, and the channel beside the last bank counts as free.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Quantity
     - rwp_slice
     - rwp_pred
     - rwp_top
   * - synthesized cells
     - 76,313
     - 20,167
     - 68,332 of its own
   * - synthesized cell area
     - 10,166 um2
     - 2,953 um2
     - 10,695 um2
   * - scan growth
     - 770 um2
     - 359 um2
     - 1,216 um2
   * - tree and repair growth
     - 11.8%
     - 11.0%
     - 12%, as planned
   * - macros
     - 7 x fakeram_256x128, 16.72 x 84.0 um
     - 2 x fakeram_256x64, 16.72 x 42.0 um
     - 4 x fakeregfile_128x64, 4 slices, 1 predictor
   * - utilization target
     - 62%
     - 65%
     - none, set by the partitions and the spine
   * - routed utilization held within
     - 61 to 64%
     - 64 to 67%
     - none
   * - free core area at the target
     - 20,264 um2
     - 5,805 um2
     - 13,555 um2 of cells planned
   * - width
     - set by the bank row
     - square core, or the memory pair if wider
     - two slices, the predictor and two channels
   * - core
     - 209.52 x 155.52 um
     - 88.56 x 85.32 um
     - 529.20 x 403.92 um
   * - die
     - 213.84 x 159.84 um
     - 92.88 x 89.64 um
     - 533.52 x 408.24 um
   * - die area, and its limit
     - 34,180 um2, at most 34,390
     - 8,326 um2, at most 8,430
     - 217,804 um2, at most 217,900

The free core areas, cores and dies are those that the floorplan step prints
for the netlists of the RTL freeze. Because closure adds cells to a fixed
outline, the floorplan check holds each partition's routed utilization from
one point under its target to two points over it. The utilization reached
after routing is given in the README.

Inside a slice the banks stand along the edge away from the pins in facing
pairs, because all fakeram pins lie on one long edge. The west bank of a pair
is mirrored so that both face a 20 um channel (16 um between the halos),
which takes the 534 pins of the two banks. Pairs stand 4 um apart, and the
seventh bank stands alone at the end of the row. The row is
4 x (2 x 16.72 + 20) + 3 x 4 - 16.72 = 209.04 um wide, which gives a core
209.52 um wide. The height is the core area over that width. The band between
the banks and the pin edge holds the directory, the scores and the crossbar,
and the pair channels hold rows as well. The predictor's two memories stand as
one facing pair in the same way along its north edge.

The top's core is two slice widths, the predictor's width and two channels
wide, and two slice heights and the spine high. With the outlines above this
gives a core of 529.20 x 403.92 um and a die of 533.52 x 408.24 um.

Spine
-----

The spine's height follows from the nets that cross its busiest cut, beside
the predictor's column. The first global route of the top counted 5,002 nets
across it. They are the read responses of the east slices on their way to the
west read ports, the lookups, the fill rows, the footprint rows and the
victim candidates. The plan had estimated about 1,400 wires, because it left
out the read responses of the east slices and the per-slice copies of the
lookup registers. The spine is therefore sized for 5,000 wires at about
60 usable tracks per um over the top's routing layers M2 to M7. That is
83.3 um, or 84.24 um on the 2.16 um grid. In the last build the global route
of the top ended with 8,228 gcell edges over the adjusted capacity, each with
free tracks. The densest global routes lie above the hub between slices 2
and 3, where the first call of detailed routing left shorts that later calls
removed (see Timing exceptions and closure).

Pins
----

Partition pins lie on the spine-facing edge on M5, with the clock pin at the
middle of the edge and the scan ports at the foot of their chains' stripes.
Top pins on the west and east edges can only lie in the spine, because the
top has no horizontal layer over the slices. They use M4 and M6. Pins on the
north and south edges use M5 and M7, and core_clk is on M5 at the middle of
the hub. The counts below are taken from the port lists.

.. list-table::
   :header-rows: 1
   :widths: 36 30 12

   * - Edge
     - Length
     - Pins
   * - rwp_slice, spine side
     - 213.84 um
     - 1,169
   * - rwp_pred, spine side
     - 92.88 um
     - 653
   * - top west (read ports)
     - 84.24 um of spine
     - 648
   * - top east (AXI, noc_clk, noc_rst_n)
     - 84.24 um of spine
     - 333
   * - top north (streams), over the predictor
     - the predictor's width
     - 132
   * - top south (clock, reset, test), under the hub
     - the hub's width
     - 144

The slice's 1,169 pins are 25 clock, reset and scan pins, 2 slice_id,
116 lookup, 536 response, 45 footprint, 103 candidate, 36 allocation,
8 invalidation, 280 fill-row, 2 credit, 8 retirement and 8 completion pins.
The predictor's 653 are 15 clock, reset and scan pins, 66 stream,
39 configuration, 4 fine-pass, 45 footprint, 412 candidate, 39 allocation,
32 fill-request and 1 credit pin. The densest edge is the predictor's, at
about 7.4 pins per um of core edge against 20.8 tracks per um on M5.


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
larger share to the top wire. The footprint, candidate and allocation paths
of the loop cross the top this way with no register in the top, and they also
carry the top's share of the clock skew (see Clocking). Lookups, fill rows,
retires and fill credits, which run from one end of the spine to every slice,
pass a top register of their own for each slice instead. Flat timing across the
hierarchy checks the sum.


Timing exceptions and closure
=============================

Exceptions
----------

The constraints hold the following exceptions, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 14 28 26 32

   * - Mode
     - Paths
     - Exception
     - Reason
   * - func, every level
     - scan_en, and test_mode at the top
     - held at 0
     - scan shift and the reset bypass are off in functional operation
   * - func, every level
     - from the scan_in ports and to the scan_out ports
     - no setup check, hold kept
     - scan_en is held at 0, so scan data is never captured through the
       scan muxes, and the chains are timed in the shift mode
   * - func, top
     - from core_rst_n and from noc_rst_n
     - at most 833.3 ps and 1,000 ps, no hold check
     - the resets assert asynchronously and are released through a
       synchronizer in their own domain, so only the wire to the
       synchronizers needs a bound
   * - func, top
     - between core_clk and noc_clk, both ways
     - at most 833.3 ps without clock latency, no hold check
     - the crossings pass the Gray-coded FIFO and rwp_sync, and the bound
       keeps the pointer bits within one sampling edge
   * - shift, every level
     - scan_en, and test_mode at the top
     - held at 1
     - the chains shift, and the resets come straight from their pins
   * - shift, top
     - between core_clk and noc_clk, both ways
     - at most 10 ns (one shift period) without clock latency, no hold
       check
     - the clocks stay asynchronous in shift, and the resets and scan inputs
       that cross carry the shift mode's 3,000 ps input delay, which a bound
       of one core period could never meet

Closure
-------

Placement puts a buffer on every switching input and output port of every
level, so that no port drives or loads the level's logic directly. Timing is
closed on extracted parasitics. After detailed routing, a repair stage works
on the routed database in rounds. Each round extracts the layout, repairs
setup and then hold at SS and FF, legalizes only the new and resized cells,
and removes and routes again the wires of every net at a changed cell. The
stage stops when the level meets timing or after four rounds. In the routing
stage and in each round, detailed routing is called again while violations
remain and their count falls, up to three calls in all, because each call
goes on from the wires that the last one left.

Verification
============

The top-level testbench is written from this specification and checks the
pixels of each hit against the frames that its AXI memory model serves. Its
runs are listed below. The memory model answers after 80 ns at one beat per
cycle unless a run says otherwise. It discards outstanding reads at a noc
reset and asserts that no beat arrives without a request.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic
   * - workload
     - four ports every cycle on horizontally adjacent candidates that read the
       same rows, with fills in parallel, then an idle window with both clocks
       running, then 200 drawn candidate streams, each at a drawn phase of
       the two clocks (see Throughput)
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

The workload and independent runs print the figures of the Throughput section,
and the workload run also prints load_start_ns, load_end_ns, idle_start_ns
and idle_end_ns, the windows for power.

The fill, evict and read ordering was model-checked before its RTL was
written, by a message model of allocation, fills, AXI IDs, completion,
invalidation and both resets, and by a cycle model of one slice's pipeline.
``make model`` runs both. The models are cut down to the smallest size at
which requests collide, and the pipeline model checks deadlock but not
liveness. They forced the five rules below, which the sections above state.
Each counterexample is kept as a test case. The bench does not yet run these
cases as directed tests.

.. list-table::
   :header-rows: 1
   :widths: 40 22 16 22

   * - Rule
     - Section
     - Model
     - Case
   * - the noc side takes a request only when the slot at its head is free
       on the noc side
     - Fill path
     - message
     - model_slot_reuse_before_release
   * - a noc reset retires a tile being copied into its bank, with no release
     - Resets of one clock domain
     - message
     - model_noc_reset_during_copy
   * - after a noc reset, new fills wait for every old slot to retire and for
       the no-read-in-flight flag
     - Resets of one clock domain
     - message
     - model_noc_reset_then_new_fill
   * - the bound on a fill row's wait includes the other forced rows of its
       bank, which are written one a cycle
     - Bank arbitration and the fill-wait bound
     - pipeline
     - model_fill_rows_same_bank
   * - a lookup whose compare is registered on the edge of an allocation or
       invalidation of its entry misses
     - Read path
     - pipeline
     - model_lookup_at_allocation_edge

The Murphi pipeline model checked the fill-wait rule that preceded the
present one, under which every row was forced after FILL_WAIT cycles and the
bound was FILL_WAIT + FILL_POOL - 1, and has not been run on the present rule.
The present rule, which forces the lowest-numbered waiting row of a bank, is
modelled cycle by cycle in the Python model's fill pool: its tests build the
worst case, an old row behind younger rows that take the lower places of a
full pool while every port reads its bank, at 46 cycles, and keep 100 random
runs within the 47-cycle bound. In the bench, a checker bound to every
slice's fill pool fails any row that waits longer than 47 cycles; the project
check fill_wait runs it in the independent and conflict runs.

Checks
------

CI runs on every landing:

- the sign-off command's lock, design, bench and coverage groups at each
  level, and its mutants at each level once the bench passes,
- the flow at full size through routing and the repair stage at every level,
  which fails on a router violation or negative slack that is not listed as
  pending,
- equivalence of each level's last netlist to its RTL (``make equiv``),
- early sign-off on the placed DEF of each level,
- the floorplan check of each placed level (utilization, halos, pin sides,
  macro orientation, scan chains and routing layers),
- the project's own target checks (``make checks``),
- revision B0: the patched bench and coverage at both changed levels, the
  metal-only change on the routed A0 databases, its equivalence to the
  patched RTL, and every project check below on B0 (``make b0-bench``,
  ``b0-layout``, ``b0-equiv``, ``b0-checks``).

``make signoff`` rebuilds both revisions from a clean checkout and runs the
sign-off command on all five configurations (rwp_slice, rwp_pred, rwp_top,
rwp_pred_b0, rwp_top_b0) with these checks.

The project's own checks measure the targets that the sign-off command
leaves out. Each is also run on a broken input and must fail on it.
``make checks`` runs them on A0 and ``make b0-checks`` on B0, at both
changed levels and across the B0 hierarchy, which is the B0 top with the B0
predictor and the A0 slices. The B0 flat timing takes the A0 top's port
reference registers, because B0 moves no register and no clock buffer. On
B0 the scan simulation also finds each spare flop that B0 uses (the
fill-full flag and the four bits of the stall count) at a place inside a
chain, and the reset simulation of the patched RTL requires those registers
and the sticky status bits to be known.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Check
     - Levels
     - Limit
   * - SLVT share
     - each level
     - at most 35% of the cells
   * - spare cells
     - each level
     - at least 2% of the cell area, every cell within 20 um of a kit
   * - plain channels
     - rwp_top
     - at most 12 um wide
   * - skew and timing across the hierarchy
     - flat
     - core skew at most 120 ps, no negative slack in either mode
   * - idle power
     - flat, TT
     - idle standard-cell power at most 15% of that at full load
   * - scan shift
     - each level's final netlist
     - every chain shifts, and the chains hold every scan flop
   * - four-state reset
     - rwp_top RTL
     - no valid or ready output unknown in the 200 cycles after reset
   * - fill-wait bound
     - rwp_top bench, independent and conflict runs
     - no fill row waits longer than 47 cycles
   * - spares used by B0
     - rwp_pred, rwp_top
     - at most 30 spare gates and flops for each change, no spare added or
       removed, none of a used spare's inputs left on its tie net
   * - layout XOR of A0 and B0
     - rwp_pred, rwp_top GDS
     - no difference on any layer through M1

Coverage passes at every level, with at least 90% of lines and of branches.
Each partition's own bench is its unit bench (rwp_slice_tb, rwp_pred_tb),
whose sustained run also gives the partition's power; the top-level bench
runs the partitions in place as part of the top. The unit benches catch
these mutants of the command's draw (``signoff run CONFIG --only mutants``
on the benches of f86ef83):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - rwp_pred
     - 30 of 30
     - 19 of 20
     - ``|hold_held`` in the allocator's busy term
   * - rwp_pred_b0
     - 29 of 30
     - 19 of 20
     - ``|hold_held`` as above, the root gate's pin_valid term
   * - rwp_slice
     - 30 of 30
     - 19 of 20
     - fp_valid as the load condition of fp_ref_q

The predictor's idle run changes PROTECT and returns fill credits while the
predictor's clock gate is closed. A credit lost while the gate is closed
shows as a missing allocation in the next round, and fp_prot_* must change
at the third edge after the pins (Clocking). The slice's fill run forces
15 rows of one tile into a bank that port 0 reads in every cycle, and each
credit must come back exactly 4 x FILL_WAIT = 32 cycles later than with the
bank free. Its victim run puts the lowest score of every bank on a tile of
reference 6 and then sends rows with the protected reference on and off,
equal to the row's reference or another.

The survivors change no output under any input that *Gumala-RWP interface*
allows, and they stay listed with these reasons:

- ``|hold_held`` stuck at 0 in the predictor's allocator busy term. An
  allocation registered at edge A holds its bank for edges A + 1 to A + 8,
  and it enters the allocation history at A as an entry that stays valid
  through edge A + 15. The history's valid bits are therefore high whenever
  a hold is, so busy and the clock gate are the same without the term.
- pin_valid stuck at 1 in the B0 predictor's root gate enable. It keeps the
  gate open in every cycle and changes power alone. In B0 the protected
  reference comes from the fine-pass register, which changes only while a
  PASS packet keeps the gate open, so the protect pins drive nothing, and
  the gated pin registers are read only for rows in flight, when the gate
  has been open for several edges either way. In A0 the same mutant moves
  fp_prot_* one edge earlier after an idle PROTECT change, which the idle
  run catches.
- fp_valid stuck at 1 as the load condition of the slice's fp_ref_q. The
  register then also loads in cycles without a row, but it is read only in
  the range match, which fp_valid_q gates, and in registers that reach vc_*
  only through stage3_valid two edges later. Every value that reaches an
  output was loaded at an edge with fp_valid high, so the mutant changes
  power alone. No gate enable reads fp_ref_q.

At the top the bench catches 25 of the 30 mutants of the command's draw over
all modules, one fewer than the bar of 26, and 14 of the 20 in control logic. The mutant that keeps bit 13 of
the fill pool's drop mask out of bank 0's writable rows in slice 0 is caught
by the invalidate run: a tile fills bank 0 while three ports read one word of
that bank, its reference is invalidated while most of its rows wait in the
pool, and a fourth port reads the same word from INV_DONE on and must keep the
latency of 8. The five survivors change no output under any input that
*Gumala-RWP interface* allows, so no test can catch them, and they stay
listed with these reasons:

- busy_hold loaded with pin_valid inverted. Every pin register's valid bit is
  also a busy term of its block, except the fill block's flag that the
  synchronized noc reset has just changed. The mutant therefore differs only
  in the cycle after such a change that finds the core side idle: the gate
  then skips one edge, and NOC_RESET is set one edge later. Any packet that
  could read STATUS in that cycle is itself a busy term and keeps the edge.
  While the core side is idle the mutant keeps the gate open, which changes
  power alone.
- Bit 3 of the vertical projection's value in the clamp's negated_below
  term, stuck at 0. This differs only for a product >>> 14 of exactly 32,776
  with a negative d_col (mv_y = 4097, dist_r = 8 and d_col = -1 give it),
  which clamps to -32,768 where the mutant gives +32,760. Both vectors put
  the window more than 14,000 pixels outside the frame of either level, so
  the footprint is empty either way, and the projected vector is used for
  nothing else.
- Bit 4 of the weight in the evict rule's limit_valid, stuck at 0. This
  differs only for a weight of 16, but the weight that reaches the rule is
  always that of a footprint row, 8, 6 or 4 (Candidates), none of which has
  bit 4 set.
- Bit 9 of the completion synchronizer's first stage, inverted. The core
  side reads the completion toggle only as a change against done_last, which
  follows the synchronized toggle while the slot is free, so a constant
  inversion is absorbed one edge after a core reset or after the end of a
  noc reset, the only times done_last is forced to 0. Slot 9 is taken only
  when slots 0 to 8 are busy, and after either reset no fill is taken until
  the noc side reports no read in flight and, after a noc reset, every old
  slot has retired, so slot 9 never waits on a toggle before the inversion is
  absorbed.
- test_mode stuck at 0 at the input of the noc reset synchronizer's bypass
  inverter. The AO22x1 then passes the reset pin ORed with the synchronizer's
  last stage in test mode, instead of the pin alone. A low pin clears that
  stage at once, so the OR equals the pin at every instant, and in the
  functional mode both select the last stage.

Results so far
--------------

The layouts of the RTL repairs (commit 3f0a441) stand as follows. The
sign-off command gave SIGNOFF PASS at rwp_slice (setup +1.2 ps at SS, hold
+7.6 ps at FF), rwp_pred (+22.4 ps, +6.0 ps, die 8,426 um2) and rwp_pred_b0
(+22.4 ps, +6.0 ps). At rwp_top, with the workload of 200 drawn streams at
drawn clock phases, 27 checks passed (setup +17.2 ps, hold +7.0 ps, supply
drop 1.64% on VDD and 1.59% on VSS, 481.7 mW), and the run ended SIGNOFF
OPEN: the mutant draw over all modules caught 25 of 30 against 26, whose
five survivors change no output (Verification), and both goals of the
workload are missed (3,816 rows and 10.09 cycles per tile at the worst
seed; Throughput states the figures for every stream). All three are on
the pending list. Every project check passed
on both revisions: across the hierarchy, flat setup +12.6 ps at SS and hold
+6.7 ps at FF in both modes, core skew 99.0 ps at SS and 53.8 ps at FF,
idle power 5.5% of full load at TT (5.7% at B0), the fill-wait bound, scan,
reset, SLVT, spares, channels and the floorplan of each level. B0 is proved
equal to its patched RTL and XOR-clean through M1, with the spare use given
in Spare cells. The B0 top's run with the same workload ended SIGNOFF OPEN
on its mutant draw and both workload goals, with A0's figures, and 28
checks passed (setup +17.3 ps, hold +7.0 ps, supply drop 1.64%).
Every memory has typical views only, so slack, skew and power are estimates.

Release 1.0 (commit 6b90f94) was signed off on all five configurations with
the release bars, before the repairs. The README holds the table of
targets, and the run records *RTL repairs at both revisions*, *Throughput
over drawn candidate streams*, *Throughput bound over drawn streams and
clock phases* and *B0 top slew, partition benches and
release runs* the details.
