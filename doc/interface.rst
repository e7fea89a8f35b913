=====================
Gumala-RWP interface
=====================

Gumala-RWP (module rwp_top) has four search read ports, a candidate-vector
stream that also carries configuration, a status stream, an AXI4 read master
and the clock, reset and test ports. The read ports, the streams and the
registers run on core_clk, and the AXI4 master runs on noc_clk, which is
asynchronous to it. All ready and valid outputs come straight from
registers, so no path runs from an input to an output in one cycle. A transfer
on a valid and ready pair takes place at a rising edge at which both are high.


Ports
=====

Search read ports
-----------------

Each of the four ports (p = 0 to 3) has the following signals.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - rd<p>_req_valid
     - in
     - 1
     - request valid
   * - rd<p>_req_ready
     - out
     - 1
     - request accepted at an edge at which valid is high
   * - rd<p>_req_ref
     - in
     - 3
     - reference, 0 to 6
   * - rd<p>_req_level
     - in
     - 1
     - 0 for full resolution, 1 for quarter resolution
   * - rd<p>_req_x
     - in
     - 13
     - first pixel of the row, in the level's coordinates
   * - rd<p>_req_y
     - in
     - 13
     - line of the row, in the level's coordinates
   * - rd<p>_rsp_valid
     - out
     - 1
     - one-cycle pulse for each response
   * - rd<p>_rsp_hit
     - out
     - 1
     - 1 when the row was served from the pool
   * - rd<p>_rsp_data
     - out
     - 128
     - the row, byte i in bits [8i + 7 : 8i]

Streams
-------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - cand_valid
     - in
     - 1
     - candidate-stream word valid
   * - cand_ready
     - out
     - 1
     - word accepted at an edge at which valid is high
   * - cand_data
     - in
     - 64
     - candidate-stream word
   * - stat_valid
     - out
     - 1
     - status packet valid
   * - stat_ready
     - in
     - 1
     - packet taken at an edge at which valid is high
   * - stat_data
     - out
     - 64
     - status packet

AXI4 read master
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Value or meaning
   * - axi_arvalid
     - out
     - 1
     - read address valid
   * - axi_arready
     - in
     - 1
     - read address accepted
   * - axi_arid
     - out
     - 4
     - reorder slot, 0 to 15
   * - axi_araddr
     - out
     - 40
     - tile address, 256-byte aligned
   * - axi_arlen
     - out
     - 8
     - 7 (eight beats)
   * - axi_arsize
     - out
     - 3
     - 5 (32 bytes)
   * - axi_arburst
     - out
     - 2
     - 1 (INCR)
   * - axi_arcache
     - out
     - 4
     - 4'b0011
   * - axi_arprot
     - out
     - 3
     - 3'b000
   * - axi_rvalid
     - in
     - 1
     - read data valid
   * - axi_rready
     - out
     - 1
     - read data accepted
   * - axi_rid
     - in
     - 4
     - slot of the beat
   * - axi_rdata
     - in
     - 256
     - beat data
   * - axi_rresp
     - in
     - 2
     - response, any value but OKAY (2'b00) is an error
   * - axi_rlast
     - in
     - 1
     - last beat of a burst

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - 1.2 GHz (833.3 ps)
   * - core_rst_n
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - noc_clk
     - in
     - 1
     - 1.0 GHz, asynchronous to core_clk
   * - noc_rst_n
     - in
     - 1
     - noc reset, active low, asserted asynchronously
   * - scan_en
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - 1 in test, takes the resets straight from their pins
   * - scan_in
     - in
     - 70
     - chain inputs (SCAN_CHAINS)
   * - scan_out
     - out
     - 70
     - chain outputs

Each clock may run at any frequency up to the one given above, in any ratio to
the other, and the throughput goals of *Gumala-RWP specification*, Throughput,
are set at these rated frequencies. Both reset crossings catch a reset of any
width. Each reset synchronizer holds the registers of its domain in reset for
at least two edges of its clock after the reset pin rises, which is all that
the synchronous-reset registers need, so a reset has no minimum width.

Edges and timing budgets
------------------------

Inputs are given as the arrival after the clock edge and outputs as the time
they must leave before the next edge, both from the mean clock arrival at the
port registers. Port drivers are BUFx4_ASAP7_75t_R and port loads 5 fF.
Inside the block each switching input and output port has a buffer of its
own between the pin and the logic.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - rd<p>_*
     - west
     - core_clk
     - 330 ps
     - 375 ps
   * - cand_*, stat_*
     - north
     - core_clk
     - 375 ps
     - 375 ps
   * - axi_*
     - east
     - noc_clk
     - 550 ps
     - 550 ps
   * - noc_clk, noc_rst_n
     - east
     -
     -
     -
   * - core_clk, core_rst_n
     - south, centre
     -
     -
     -
   * - scan_en, test_mode, scan_in, scan_out
     - south
     - both
     - 30% of 10 ns
     - 30% of 10 ns


Read ports
==========

Requests
--------

rd<p>_req_ready is high while fewer than 12 requests of the port are in
flight, a request being in flight from the edge that accepts it to the edge
that registers its response. A request that has not been accepted may be
changed or withdrawn.

The request names the row of 16 pixels x to x + 15 of line y at the given
reference and level. It needs tile column x >> 4 and, when x[3:0] is not 0,
the next column as well, both in tile row y >> 4. A row is out of frame when
x + 15 is at least the level's width (7680 or 3840) or y is at least its
height (4320 or 2160), and such a row always misses. Reference 7 names no
frame and always misses.

Responses
---------

Every accepted request gets exactly one response, and the responses of a port
leave in the order of its requests. rd<p>_rsp_valid is high for one cycle for
each response and has no ready, so the receiver must take it. rd<p>_rsp_hit
is 1 only when the row is in frame and each tile it needs was VALID at its
compare. On a hit byte i of rd<p>_rsp_data is the pixel (x + i, y) of the
reference at that level. On a miss the data is 0.

Without a bank conflict rd<p>_rsp_valid is registered at the eighth rising
edge after the edge that accepts the request, so a port that sends a request
every cycle gets a response every cycle. A bank conflict delays the response
and all later responses of the port. Misses have the same latency as hits.


Candidate stream
================

Each word on cand_data is a packet, and its type is in bits [63:60]. Bits that
are not listed are ignored and should be 0. Packets take effect in stream
order, except that the allocations of a SUPERBLOCK can continue after later
packets. An INVALIDATE cancels the entries allocated up to the cycle in which
the slices apply it. Later allocations of an earlier SUPERBLOCK stand, and
their fills use the new BASE. Types 1 to 5 go to the predictor and types 6 to
8 are handled in the top.

.. list-table::
   :header-rows: 1
   :widths: 7 15 43 35

   * - Type
     - Name
     - Fields
     - Effect
   * - 1
     - FRAME
     - [6:0] reference enables. [13+6r : 8+6r] temporal distance of
       reference r (signed 6 bits, not 0 for an enabled reference), r = 0 to 6
     - starts a frame, and forgets the vectors of the last frame
   * - 2
     - SUPERBLOCK
     - [6:0] sb_x (0 to 119), [14:8] sb_y (0 to 67)
     - halves all scores, then builds the candidates of the superblock
   * - 3
     - FINAL_MV
     - [2:0] reference, [31:16] mv_x, [47:32] mv_y (signed, full-level pixels)
     - final vector of the current superblock for that reference
   * - 4
     - COLOC_MV
     - [2:0] reference, [9:4] d_col (signed 6 bits), [31:16] mv_x,
       [47:32] mv_y
     - collocated vector for the next SUPERBLOCK packet
   * - 5
     - PASS
     - [2:0] reference, [3] level
     - level 0 (fine pass) sets FINE_PASS to the reference, level 1 clears it
   * - 6
     - INVALIDATE
     - [6:0] reference mask
     - drops the tiles of the named references, answered by INV_DONE
   * - 7
     - CFG_WRITE
     - [47:40] address, [31:0] data
     - writes a register
   * - 8
     - CFG_READ
     - [47:40] address
     - reads a register, answered by READ_DATA
   * - 0, 9 to 15
     -
     -
     - ignored, sets BAD_PACKET

For each superblock the encoder sends the COLOC_MV packets that apply to it,
then its SUPERBLOCK packet, then its FINAL_MV packets. COLOC_MV and FINAL_MV
packets of reference 7 are ignored. A PASS of reference 7 sets FINE_PASS but
protects no tile. How the predictor turns these into fetches is specified in
*Gumala-RWP specification*, Prediction and allocation.

An INVALIDATE packet is sent once the memory holds the new frames and their
BASE registers point to them, because fills that leave after it fetch from
those addresses. cand_ready falls when the top's four-word input queue could
overflow, which happens while the predictor or the status stream holds words
back, and a word that is not accepted may be changed or withdrawn.


Status stream
=============

Each status packet carries its type in [63:60] and the sticky bits
STATUS[7:0] in [55:48]. Bits that are not listed are 0. One packet is sent for
each CFG_READ and each INVALIDATE word, in the order of those words.

.. list-table::
   :header-rows: 1
   :widths: 7 14 40 39

   * - Type
     - Name
     - Fields
     - Sent
   * - 1
     - READ_DATA
     - [47:40] address, [31:0] register value
     - for each CFG_READ
   * - 2
     - INV_DONE
     - [6:0] reference mask of the INVALIDATE
     - once all four slices have applied the invalidation, also for a mask
       of 0

Once stat_valid is high, it stays high and stat_data stays unchanged until
the packet is taken, except at a core reset. A lookup that reaches a slice
compare after INV_DONE is never answered from an entry that the invalidation
dropped, and a read request accepted at or after the edge at which the
INV_DONE packet is first presented never returns the old frame.


Registers
=========

Registers are 32 bits wide and are reached through CFG_WRITE and CFG_READ
packets. A write to a read-only or unused address is ignored, and a read of an
unused address returns 0. Bits above a register's field read as 0.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 8 46

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00 + 2r + level
     - BASE
     - rw
     - 0
     - address[39:8] of the frame of reference r (0 to 6) at that level
   * - 0x10 + r
     - QUOTA
     - rw
     - 16
     - [4:0] most entries of reference r in one bank. Values above 16 act
       as 16, and at 0 the reference only replaces tiles that it holds.
   * - 0x18
     - PROTECT
     - rw
     - 0
     - [3] enable, [2:0] reference skipped by the victim search (revision A0)
   * - 0x19
     - FINE_PASS
     - ro
     - 0
     - [3] valid, [2:0] reference in its fine pass
   * - 0x20
     - STATUS
     - rw1c
     - 0
     - sticky bits, below
   * - 0x21
     - FILLS_ISSUED
     - ro
     - 0
     - fills passed to the noc side for an AR, counted as they enter the
       clock crossing
   * - 0x22
     - FILLS_DONE
     - ro
     - 0
     - tiles installed, as reported by the slices
   * - 0x23
     - FILL_ERRORS
     - ro
     - 0
     - fills retired without an install after an error response or a noc
       reset
   * - 0x24
     - READ_HITS
     - ro
     - 0
     - responses with hit = 1, all ports
   * - 0x25
     - READ_MISSES
     - ro
     - 0
     - responses with hit = 0, all ports

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Set when
   * - 0
     - AXI_ERROR
     - a live read completes with an error response on any of its beats
   * - 1
     - BAD_PACKET
     - a candidate-stream word has an undefined type
   * - 2
     - FILL_STALL
     - never in revision A0, and in B0 when the fill-request queue has been
       full for 16 cycles running
   * - 3
     - NOC_RESET
     - noc_rst_n is asserted while the core side is out of reset. A noc
       reset that starts before the fifth core_clk edge after core_rst_n
       rises may leave it clear.
   * - 7 to 4
     -
     - reserved, read as 0

Writing 1 to a STATUS bit clears it, and writing 0 leaves it. A bit whose
condition is present in the cycle of the write stays set. The counters are
32 bits and wrap, and all of them count events on core_clk. A counter is
exact once 16 core cycles have passed without an event that it counts.

A tile address is {BASE, 8'h00} + (ty x tiles_x + tx) x 256, modulo 2^40,
where tiles_x is 480 at level 0 and 240 at level 1. Each fill that takes a
reorder slot ends in one of three ways: the tile is installed (FILLS_DONE),
the fill is retired after an error response or a noc reset (FILL_ERRORS), or
the rows are dropped because an invalidation cancelled the entry, which
neither counter counts. A cancelled fill that ends with an error response or a
noc reset is counted in FILL_ERRORS. A noc reset retires every fill that holds
a slot, also one still waiting in the crossing that has not reached AR and one
whose tile is being copied into its bank, and counts each in FILL_ERRORS.


AXI4 reads
==========

Each fill is one AR of eight beats of 32 bytes for one tile, with the reorder
slot as its ID. At most 16 reads are outstanding, one for each ID, and an ID
is used again only after all beats of its last read have arrived and the
core side has released the slot. Beats of
different IDs may arrive in any order and interleave. axi_rready is high
whenever noc_clk is out of reset, because each outstanding read has room
reserved in the reorder buffer. A burst with an error response on any beat is
still taken in full and installs nothing.


Resets
======

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Behaviour at the ports
   * - core_rst_n low
     - rd<p>_req_ready and cand_ready are low at every edge at which
       core_rst_n is low. A response or status packet that is presented when
       the reset asserts may transfer at the first edge at which core_rst_n
       is low, and none is presented after it. Requests in flight get no
       response, and queued status packets are lost.
   * - core_rst_n rises
     - rd<p>_req_ready and cand_ready are low at the first two edges after
       it rises and high by the sixth. All entries are INVALID, so reads miss
       until fills arrive. Registers, counters and sticky bits hold their
       reset values.
   * - core reset alone, noc_clk running
     - An AR already presented stays until it is accepted, also one that
       the noc side presents within a flop's setup time of the reset's
       assertion. axi_rready stays high, and the beats of all reads issued
       before the reset are taken and dropped without setting any status
       bit. No AR is issued until all of them have arrived.
   * - noc_rst_n low
     - axi_arvalid and axi_rready are low at every edge at which noc_rst_n is
       low, also while noc_clk is stopped. A presented AR is withdrawn by a
       noc reset of any width and is not presented after it. noc_rst_n must
       be asserted only together with a reset of the attached interconnect
       port, which discards all outstanding reads, so no beat arrives
       afterwards for a read issued before it. All fills in flight are
       retired without an install and counted in FILL_ERRORS, also a tile
       that is being copied into its bank, whose remaining rows are not
       written. NOC_RESET is set. The read ports and streams are not
       affected.
   * - noc_rst_n rises
     - axi_rready is high by the sixth noc_clk edge. Queued fill requests are
       issued once every fill held at the reset has been retired and the
       core side has seen the noc side idle.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two or more ports read one word of one bank in one cycle
     - One bank read serves all of them, with no delay.
   * - Two or more ports read different words of one bank in one cycle
     - The bank serves one port a cycle in round-robin order, and the others
       retry. Which port goes first is free. A delayed port's response and
       its later responses are late, and data and hit are unaffected.
   * - One half of a row loses arbitration and the other does not
     - The response waits for both halves and leaves in request order.
   * - Read of a tile whose entry is PENDING, cancelled or not
     - The row misses and the data is 0.
   * - Read of a tile whose fill completes in the cycle of its compare
     - The row misses. A later compare hits and reads the new rows.
   * - Read waiting in a slice while its entry is allocated to another tile
       or its reference is invalidated
     - The row misses. A read that has already passed arbitration returns
       the row that it found, with hit = 1.
   * - Read whose compare falls on the edge at which its entry is allocated
       or invalidated
     - The row misses.
   * - Read accepted between an INVALIDATE word and its INV_DONE packet
     - The row may hit the old frame, hit the new frame or miss.
   * - Read accepted at or after the edge at which INV_DONE is first
       presented
     - Never returns the old frame of an invalidated reference.
   * - Two footprints over one tile
     - Rows are broadcast one a cycle, so the adds fall in different cycles.
       Saturating adds of positive weights give the same score in either
       order.
   * - Allocation and a score add or halving of one entry in one cycle
     - The allocation wins, and the entry holds the allocated score.
   * - Allocation and invalidation of one entry in one cycle
     - The entry is allocated, then cancelled if its reference is in the
       mask, and its fill installs nothing.
   * - Invalidation of a reference with fills in flight
     - VALID entries become INVALID at once. PENDING entries are cancelled,
       their rows are dropped, and they become INVALID when the fill retires.
       Neither FILLS_DONE nor FILL_ERRORS counts them, except that a
       cancelled fill that ends with an error response or a noc reset is
       counted in FILL_ERRORS.
   * - Invalidation in the cycle in which the last row of a fill is counted
     - The entry becomes INVALID and FILLS_DONE does not count it.
   * - Fill row and reads of its bank
     - Reads go first. A row that has waited 8 cycles (FILL_WAIT) while the
       slice's 16-row pool is full, or 32 cycles in any case, takes the bank.
       The read it displaces waits one cycle, so that port's response and
       later ones are late by one cycle. Every row is written within
       47 cycles of reaching the slice's pool.
   * - Two fill rows for one bank in one cycle
     - One is written and the other waits.
   * - CFG_WRITE followed by CFG_READ of the same register
     - The read returns the written value, because packets take effect in
       stream order.
   * - CFG_WRITE of 1 to a STATUS bit in the cycle its condition occurs
     - The bit stays set.
   * - CFG_READ of a counter or STATUS while events occur
     - The value is sampled at one edge between the edge that accepts the
       CFG_READ word and the edge at which READ_DATA is first presented. An
       event in that interval may or may not be included. The sticky bits in
       [55:48] are sampled the same way, so they may differ from [7:0].
   * - CFG_WRITE of QUOTA or PROTECT while footprint rows are in flight
     - Rows sent after the predictor sees the value use it. After any change
       of the protected reference the predictor accepts no victim for
       9 cycles.
   * - CFG_WRITE of BASE while fills of that reference are queued
     - A fill uses the BASE value at the time its request leaves the
       fill-request queue. Which fills see the new value is free, so BASE is
       changed only before an INVALIDATE of the reference.
   * - Transfer offered in the cycle a reset asserts
     - Not accepted. Ready is low at every edge at which the reset is low.
   * - Transfer offered in the first cycle after a reset ends
     - Not accepted at that edge, because ready is still low. It is accepted
       at the first edge at which ready is high, if still offered, and a read
       then misses with the usual latency.


Revision B0
===========

Revision B0 changes the eviction rule of the predictor and gives STATUS bit 2
(FILL_STALL) its function. Ports, packet formats, register addresses and all
other timings are those of A0. Both changes use encodings that A0 reserves:
FILL_STALL reads 0 in A0, and a write of 1 to it there has no effect. A host
written for A0 therefore sees the same ports and packets while FILL_STALL is
clear, and only the choice of tiles that are kept differs.

Fill stall
----------

FILL_STALL is set when the fill-request queue in the hub has held
FILL_QUEUE = 16 requests in 16 consecutive core_clk cycles. It reports that
fills have backed up into the predictor, which then allocates nothing until a
request leaves the queue.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Encoding
   * - FILL_STALL
     - STATUS (0x20) bit 2, rw1c, reset 0
   * - Report
     - bit 50 of stat_data (STATUS[2] in [55:48]) of every READ_DATA and
       INV_DONE packet, and bit 2 of the register value in a READ_DATA
       packet for address 0x20
   * - Clear
     - CFG_WRITE (type 7) to address 0x20 with data bit 2 set (cand_data
       bit 2), other bits as for the other sticky bits

Edge F below is the edge of core_clk that stores the sixteenth request in the
queue, so that the queue is full in the cycle after it. The bit follows these
rules.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Case
     - FILL_STALL
   * - The queue is full in each of the 16 cycles after edge F, so that no
       request leaves before edge F + 16
     - Set at edge F + 17, and read as 1 by every later sample
   * - A request leaves at edge F + 15 or earlier, so that the queue was
       full for 15 cycles or fewer
     - Not set. The next full stretch counts again from its own first
       cycle.
   * - The queue stays full after its sixteenth cycle
     - The set condition is present in every cycle until a request leaves
   * - A write of 1 to bit 2 and a set at the same edge, or a write of 1 in
       a cycle in which the queue has been full for 16 cycles or more
     - Stays set
   * - A write of 1 to bit 2 in a later cycle without the condition
     - Cleared at that edge
   * - A write of 0 to bit 2, or a write of 1 to other STATUS bits
     - Unchanged
   * - Core reset
     - Cleared, and the count of full cycles starts from zero

The bit is set one edge after the sixteenth full cycle ends because it is
counted from the queue's registered full flag. The queue keeps its requests
through a noc reset, so a noc reset that holds a full queue for 16 cycles
sets FILL_STALL as well as NOC_RESET.

Eviction rule
-------------

A free candidate is accepted as in A0. A VALID victim is accepted only when
the row's weight is at least the victim's score plus 2 (MARGIN = 2). A weight
that is exactly 1 above the score does not evict, one that is 2 above it
does, and a row of weight 0 or 1 evicts no VALID tile.

Protected reference
-------------------

The protected reference, whose tiles the slices' victim search skips, is
taken from the predictor's fine-pass register instead of the PROTECT
register. While FINE_PASS [3] is 1, no tile of reference FINE_PASS [2:0] is
offered as a victim. A PASS packet of level 0 sets the register and one of
level 1 clears it, as in A0. PROTECT (0x18) is still written and read back,
but it no longer affects the victim search.

Edge C below is the edge at which the predictor's fine-pass register takes a
new value. Footprint rows registered at edge C + 1 or later carry the new
protected reference, and an allocation is registered 8 edges after its row.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Allocation registered at
     - Outcome
   * - Edge C + 1 or earlier
     - Its victim was chosen by edge C from candidates of the old protected
       reference. The allocation stands, and it can evict a tile of the new
       fine-pass reference.
   * - Edges C + 2 to C + 10
     - None. The predictor accepts no victim for 9 cycles after any change of
       the protected reference that it sends to the slices, and the row is
       dropped as one without a victim.
   * - Edge C + 11 or later
     - Comes from a row registered at C + 3 or later, so it never evicts a
       tile of the fine-pass reference.

The predictor takes a PASS packet only after every footprint row of the
superblock before it has been sent, so only that superblock's last rows can
reach their allocation near edge C. A PASS packet that repeats the present
value of the register is not a change and starts no guard.
