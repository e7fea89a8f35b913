==========================
Gumala-RWP design review
==========================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets.
R1 to R11 came from the first review and R12 to R14 from a second review of
the revised plan. R15 to R19 are faults that the message and pipeline models
found in the protocol, and R20 to R22 faults that the first layout passes
found in the floorplan and the timing plan. R23 to R25 are gaps in what
release 1.0 delivered, found by reading its hand-off as an integrator does.
R26 to R33 are faults found afterwards by driving the block at its ports, and
by the bench runs written for them. R31 to R33 are not fixed: both goals of
the workload are listed as open. Each other fault below was fixed, and
*Gumala-RWP specification* states the result. Bench runs are named as in its
Verification section, ``make model`` runs the message and pipeline models,
and physical items are covered by the flow's runs. The counterexamples of the
models are kept as test cases under the names given, and the bench does not
yet run them as directed tests.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An entry that is PENDING for a tile of reference 2 is invalidated and
       given at once to a second fill. The first fill then retires and clears
       the entry, which is taken by a third fill, and the second fill lands
       and marks it VALID with the wrong tile's rows. Reads hit and return
       those rows.
     - high
     - An entry has one fill in flight at most. Invalidation makes VALID
       entries INVALID and marks PENDING ones cancelled, and a cancelled entry
       matches nothing, is never a victim and becomes INVALID without a write
       when its own fill retires.
     - invalidate run with AXI beats out of order, message model
   * - R2
     - A row whose halves lie in slices 3 and 0 loses arbitration in slice 3
       only. Slice 0 has already captured its half, and the next request's
       half lands in the same register, where the aligner joins it to the
       first. The port returns mixed pixels as a hit. Stopping both slices
       together would need slice 3's result at slice 0, across the die, in
       the same cycle.
     - high
     - Each slice retries a lost half from a queue for each port. The top
       pairs halves by sequence number and releases them in request order,
       and ready comes from a credit count.
     - conflict run, pipeline model
   * - R3
     - With a quota of 4, a reference that holds four entries in every bank of
       a slice finds no eligible bank when its window moves, although its own
       old tiles score 0. It fetches nothing more into that slice for the
       rest of the frame.
     - high
     - A reference at its quota takes its own lowest-scored entry in the
       bank. The slice computes each bank's candidate from the row's
       reference and quota.
     - quota run
   * - R4
     - A core reset alone clears one side of the fill FIFO while the other
       keeps its pointer, so stale words are issued, or completions reach
       entries that have been given to other tiles. A noc reset alone issues
       the waiting requests a second time.
     - high
     - A reset of either domain clears both FIFO halves and all slot flags
       through synchronizers. After a core reset the noc side drops the beats
       of earlier reads, after a noc reset the core side retires all fills
       in flight, and no fill leaves until the noc side reports no read in
       flight.
     - core_reset and noc_reset runs, message model
   * - R5
     - Applying B0's fine-pass rule to the per-bank minima refuses a whole
       bank whose minimum belongs to the protected reference, while tiles of
       other references with the same score sit in it. If all banks report
       such a minimum, nothing enters the slice. Filtering eight candidates
       also takes about 32 gates, over the limit of 30.
     - high
     - The slices' victim search skips the protected reference. A0 drives it
       from the PROTECT register and B0 from the fine-pass register.
     - protect run, spare-gate count in the B0 ECO's run record
   * - R6
     - Four independent ports read each bank about a quarter of the time, so
       two fill lanes write 1.5 rows a cycle against the 1.6 needed. Four
       ports on four tiles of one bank stop a lane, and the 16 reorder slots
       fill up. As first built, with three tiles in the fill engine and
       8 pool rows a slice, the workload run gave 12.1 cycles a tile and
       3,728 read rows per 1,000 cycles. The pool credits could not cover
       the 9-cycle credit loop, and fill rows forced into the banks that the
       merged reads held stalled all four ports.
     - high
     - Each slice has FILL_POOL = 16 pool rows, whose credits cover the
       credit loop at 1.8 rows a cycle. A fill row that has waited
       FILL_WAIT = 8 cycles takes its bank only while the pool is full, or
       after 32 cycles in any case. The fill engine works on four tiles at
       once, and each lane takes the oldest tile that has rows left and
       credit.
     - workload and independent runs, run record *Sustained read and fill
       throughput* (3,963 rows per 1,000 cycles, which meets the goal by 3,
       and 9.8 cycles a tile)
   * - R7
     - The predictor counted a reference's entries in each bank itself. Four
       failed fills into one bank left the count at the quota with no tile
       present, and every later tile of that reference was refused there. A
       noc reset with 16 fills in flight left 16 counts behind.
     - medium
     - Each slice counts the row reference's entries from the entry states,
       so no count is kept that can drift.
     - axi_order run with error responses followed by fills into the same
       bank, quota run
   * - R8
     - A tile allocated with score 4 gathers 8 more from footprints while its
       fill is in flight. Completion writes 4 back, and a tile of weight 6
       evicts it soon after.
     - medium
     - The score is written at allocation, a PENDING entry takes adds and
       halving, and completion changes only the state.
     - pending_scores run
   * - R9
     - With the reorder buffer in the hub, the 331 AXI wires run west along
       the spine past slices 1 and 3, where the top has only vertical M7. The
       cut there carries 1,531 wires, which need 51 um, against a 40 um
       spine.
     - medium
     - The reorder buffer, fill engine and all noc_clk logic sit at the east
       end. The spine height is derived from its busiest cut (see R20).
     - the top's first global route, with its overflow and congestion map in
       the run record
   * - R10
     - A slice outline of 27,000 um2 leaves 0.85 um of halo around the
       banks. With 2 um halos its utilization is 71.8% against 62%, and the
       predictor's 67.8% against 65%.
     - medium
     - Halos are 2 um and the outlines are derived with them from the
       synthesized cell area.
     - utilization check on each placed level in CI, run record *Repair of
       the partitions on extracted parasitics* (60.1% in the slice and 61.8%
       in the predictor after routing)
   * - R11
     - The free A0 status bit is driven by a tie cell. If the router joins the
       tie to its load on M1 alone, B0 must cut M1 to drive the bit from a
       spare flop and the layout XOR through M1 fails. The ties of all spare
       gate that B0 uses have the same exposure.
     - medium
     - Signal routing starts at M2 at all levels, and M1 carries only cell
       pins and pin access.
     - routing-layer check in CI, B0 layout XOR
   * - R12
     - A read accepted just after an INVALIDATE word can still hit and return
       the old frame's pixels, because the invalidation has yet to be decoded
       and carried to the slices.
     - high
     - The top sends an INV_DONE status packet once all four slices have
       applied the invalidation. A read accepted after it never returns the
       old frame.
     - invalidate run
   * - R13
     - After a noc reset alone, beats of reads issued before it can still
       arrive, be written into a reused reorder slot and be installed as a
       new tile.
     - high
     - noc_rst_n is asserted only together with a reset of the attached
       interconnect port, which discards all outstanding reads. The bench's
       memory model does the same and asserts that no beat arrives without a
       request.
     - noc_reset run
   * - R14
     - In B0, candidates computed before a PASS packet changed the protected
       reference are still in the loop, so a tile of the new fine-pass
       reference can be evicted just after its pass starts.
     - medium
     - Fixed in A0. The predictor accepts no victim for 9 cycles, one more
       than the 8 cycles from a row to its allocation, after any change of
       the protected reference sent to the slices, detected after the A0/B0
       source mux.
     - protect run, B0 ECO equivalence and bench
   * - R15
     - Message model. A fill fails with an error response, the core side
       retires it and frees its reorder slot, and the next fill takes the
       same slot at once. The new request crosses to noc_clk before the
       slot's release, because the two use separate synchronizers. The noc
       side issues the new AR before it has seen the old read's release, and
       the slot's completions and releases no longer pair.
     - high
     - The noc side takes a request from the FIFO only when the slot at its
       head is free on the noc side (last read ended and release seen).
     - message model, case model_slot_reuse_before_release, axi_order run
   * - R16
     - Message model. A noc reset arrives while a completed tile is being
       copied into its bank. The copy goes on and its release reaches a noc
       side that no longer holds the slot.
     - high
     - The noc reset retires that tile too. Its remaining rows are not sent,
       the retire follows the rows already sent, the entry becomes INVALID,
       the fill counts as an error and no release is sent.
     - message model, case model_noc_reset_during_copy, noc_reset run
   * - R17
     - Message model. After a noc reset the synchronized no-read-in-flight
       flag is seen before the slots held at the reset have retired. A new
       fill issued then takes a slot and is retired with the old ones.
     - high
     - New fills wait until every slot held at the reset has retired and the
       flag has been seen.
     - message model, case model_noc_reset_then_new_fill, noc_reset run
   * - R18
     - Pipeline model. Two rows of one tile reach a slice in one cycle on
       both lanes. They go to one bank, where only one row can be forced a
       cycle, so the second waits longer than FILL_WAIT.
     - medium
     - The bound stated for every row counts the other forced rows of its
       bank, which are written one a cycle. With the present fill-wait rule
       it is 4 x FILL_WAIT + FILL_POOL - 1 = 47 cycles.
     - pipeline model, case model_fill_rows_same_bank; the Python model's
       FillPool, which follows the pool's lowest-row-first forcing, builds the
       worst case (an old row behind younger rows in lower places of a full
       pool, every port reading its bank) at 46 cycles and keeps 100 random
       runs within 47; the bench's fill-wait checker, bound to every slice's
       pool, fails any row over 47 cycles and read 35 cycles at most in the
       independent run and 9 in the conflict run (project check fill_wait).
       The Murphi pipeline model still encodes the earlier rule, and the case
       file model_fill_rows_same_bank comes from that rule.
   * - R19
     - Pipeline model. A lookup's compare result is registered on the edge
       at which its entry is allocated to another tile. A check of the retry
       queue alone misses it, and once the lookup has lost arbitration long
       enough it can read a row of the new tile with hit set.
     - high
     - The check is applied to the compare register as it is loaded, as well
       as to the queue, so such a lookup misses.
     - pipeline model, which found the case but at its size cannot reach the
       wrong row, case model_lookup_at_allocation_edge. Not yet checked at
       full size.
   * - R20
     - First global route of the top. The spine was sized for about 1,400
       wires at 47.52 um, but 5,002 nets cross the predictor's column
       against 3,818 tracks, and the route stopped with an overflow of
       323,075 tracks on M2, M4 and M6. The count had left out the read
       responses of the east slices, which travel to the west read ports,
       and the per-slice copies of the lookup registers.
     - high
     - The spine is sized for 5,000 wires at about 60 usable tracks per um
       and is 84.24 um high.
     - run record *Top global route and the height of the spine*, and run
       record *Top route on the pipelined fill path*, where the shorts left
       above the hub by the first call of detailed routing were removed by
       further calls
   * - R21
     - First clock trees of every level. The root clock gate's enable was
       formed from raw valid inputs. The gate's clock leads the registers by
       the tree below it (174 to 369 ps), so an input that arrives at its
       port budget misses the gate's setup (-123.1 ps in the predictor,
       -222.3 ps in the slice and -402.7 ps in the top, routed).
     - high
     - Inputs that can arrive while a level is idle are captured in pin
       registers on the free clock. The enable is the OR of those registered
       valid bits, the reset and a busy_hold register on the free clock,
       which is loaded with the valid bits and every busy term. No gated
       register reaches the enable.
     - run records *Enable of the root clock gate against the port budgets*
       and *Repair of the partitions on extracted parasitics* (the
       partitions' enable paths met). The top, routed while its busy terms
       still came from gated registers, missed by 56.8 ps (*Top route on the
       pipelined fill path*), and it has not been routed with busy_hold.
   * - R22
     - First routes of the top. Fill rows ran from the fill engine at the
       east end to u_slice0 at the west end with no register between
       (-167 ps).
     - medium
     - Fill rows, retires and fill credits pass one top register stage with
       a copy for each slice, and each slice has its own copy of the lookup
       registers. The credit loop becomes 9 cycles, which R6's 16 credits a
       slice cover.
     - run records *First clock trees and routes of the three levels* and
       *Top route on the pipelined fill path*, whose remaining misses are
       the root clock gate's enable and the read outputs, workload run
   * - R23
     - Revision B0 at release 1.0. ``make b0-checks`` ran only the spare
       count and the layout XOR. The spare flops that B0 rewires into the
       fill-full flag and the stall count were never shifted through their
       chains or simulated from reset, and flat timing, skew, idle power,
       SLVT, spares, channels and the floorplan were never measured on the
       B0 hierarchy. A B0 flop left off its chain, or a flat hold miss
       through a rewired net, would have shipped unseen.
     - medium
     - ``make b0-checks`` runs every project check on B0 at both changed
       levels and across the B0 hierarchy (the B0 top with the B0 predictor
       and the A0 slices), and each new B0 item is seen to fail on a broken
       input. The reset run of the patched RTL also requires the fill-full
       flag, the stall count and the sticky bits to be known.
     - ``make b0-checks`` in CI and in ``make signoff``, run record
       *Release 1.0.1*
   * - R24
     - Partition benches at release 1.0. Seven mutants survived the unit
       benches without analysis. One kept pool place 9 of the slice's fill
       pool from ever being forced, so a fill row there could wait behind
       reads for as long as a port kept its bank busy, beyond the stated
       47-cycle bound. Another dropped fill credits that reach the
       predictor while its clock gate is closed.
     - medium
     - Directed cases in the unit benches: the predictor's idle run, the
       slice's forced-row timing in its fill run and the protected
       reference in its victim run. The three survivors left are shown in
       the specification's Verification section to change no output.
     - the mutants check of rwp_pred, rwp_pred_b0 and rwp_slice
   * - R25
     - Hand-off at release 1.0. Each layout stream wrote its time into the
       GDS header, so a rebuild from the committed files gave new GDS
       bytes. The digests of the hand-off manifest could not be
       reproduced, and a top's levels check refused a partition whose GDS
       had been streamed again after its own run.
     - low
     - The streams write no time stamps.
     - two streams of one database, and the hand-off manifests of two
       builds from clean checkouts, in run record *Release 1.0.1*
   * - R26
     - A footprint row that repeats a tile which four or more later
       allocations separate from it, as with two vectors of one reference
       about 64 pixels apart vertically. The row saw in the presence bits only
       allocations granted before it entered, and its own grant came eight
       cycles later, while the duplicate filter kept four allocations. The
       tile was allocated twice, and a read that matched both entries hit
       with another tile's pixels.
     - high
     - The duplicate filter keeps the last eight allocations, which cover
       every grant that no presence bit shows yet.
     - the predictor bench's duplicate run and its rule that no tile is
       allocated again within 16 cycles
   * - R27
     - A superblock of another row between two superblocks of one column, as
       at the first row of a lower AV1 tile. One parity bit per column, and
       flags cleared at every row change other than to the next row, lost
       the above and above-right candidates of the next row.
     - medium
     - The row that a column's flags belong to is stored beside its vectors,
       and the flags are used only when that row is sb_y - 1.
     - the predictor bench's rowjump run and the raster run's detours
   * - R28
     - A noc reset that falls between two noc_clk edges while an AR is
       presented. axi_arvalid had a synchronous clear, so it stayed high at
       the first edge of the reset, and after a pulse shorter than a noc
       period it was presented again and then fell without a handshake.
     - medium
     - axi_arvalid is cleared asynchronously by the noc reset.
     - the noc_reset run's bench checks at every noc edge with noc_rst_n
       low, with noc_clk stopped, and of the AXI rule outside reset
   * - R29
     - A core reset while reads are in flight, or one shorter than a noc
       period, and a noc reset shorter than a core period. The noc side
       sampled the core reset as data and went on popping requests for two
       noc edges, or missed it, and the core side missed a short noc reset.
     - high
     - A core reset clears the noc side's synchronizer asynchronously. A noc
       reset clears a catch register ahead of the core side's synchronizer.
     - the core_reset run's held-beat case and its sweep of short pulses, and
       the noc_reset run's resets at a 5 ns core clock
   * - R30
     - A noc reset of 100 ps to 2 ns while fills cross, with the request FIFO
       pointers away from 0. The noc side left its reset before the core side
       had cleared its write pointer, took old entries as new and issued ARs
       for them, which hung the fill path or returned wrong pixels.
     - high
     - The noc side pops nothing after a noc reset until it has seen the core
       side's FIFO-cleared flag, which the noc reset clears asynchronously.
     - the noc_reset run's sweep of short pulses at the rated clocks and at a
       5 ns core clock
   * - R31
     - The workload run measured one fixed read seed and met the read goal by
       3 rows. At other seeds of the same workload the read figure fell to
       3,872 rows per 1,000 cycles.
     - medium
     - Not fixed. The workload run reports the worst of its seeds, which
       now vary the read block and the candidate stream (R32), and the read
       goal is listed as open in the sign-off's pending list with its cause.
     - the workload run, run records *Throughput over several read seeds*
       and *Throughput over drawn candidate streams*
   * - R32
     - The workload run sent one candidate stream. Other streams of the same
       description, with random vectors of all seven references, gave read
       figures down to 3,860 rows per 1,000 cycles and fill figures up to
       10.01 cycles per tile.
     - medium
     - Not fixed. The workload run measures drawn streams beside the fixed
       one and reports the worst (R33), and both goals are listed as open in
       the sign-off's pending list with their cause.
     - the workload run, run record *Throughput over drawn candidate streams*
   * - R33
     - The listed figures were the extremes of 40 streams at one clock phase
       each. Over 200 streams with the phase of noc_clk against core_clk
       drawn as well, the read figure fell to 3,816 rows and the fill figure
       rose to 10.09 cycles per tile, and B0's fill figure, listed as met,
       came from the same read and fill paths as A0's miss.
     - medium
     - Not fixed. Each drawn seed draws its clock phase, the run measures 200
       drawn seeds and fails any seed below 3,500 rows or above 10.6 cycles
       per tile, the figures stated for every stream, 119 rows and 0.21
       cycles beyond the worst of 25,000 seeds. Both goals are listed as
       missed at both revisions.
     - the workload run, run record *Throughput bound over drawn streams and
       clock phases*
