Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Findings S1 to S8 and m1 to m17 were fixed
in the plan before the RTL was written. Cases 1 to 4 were worked through the
fixed plan afterwards, and their answers are now part of the design. Rows P1
to P4 are the counterexamples of the protocol models, and row R1 is a change
to the reset structure made after placement. Rows R2 to R7 are the review of
release 1.3's pin spans, scan restitch, early macro clocks and hold repair,
worked through the revised plan. Rows E1 to E3 are the hazards of release
1.4's decode of the 6-byte commands, each kept as a planted fault that the
patched testbench must catch. Rows C1 to C10 are the review of release 1.5's
early clocks, worked through its plan's clocking and timing sections. Rows N1
to N9 are the review of release 1.6's spare cells, worked through the plan's
spare-cell section with a fix on a gated clock of the context store, a fix
where the logic is densest, the scan checks, and the tie cells and spares
through repair, the surplus pass, the proofs and LVS. Rows M1 to M5 are the
review of release 1.7's metal-only ECO, worked through the plan with the change
mapped onto the clusters nearest the output register, a tie cell shared with
unused spares, a new path's hold at FF with no delay cell to add, and the
frozen table against what the router may touch. Rows G1 to G10 are the review
of release 1.8's speed grade, worked through the plan's speed-grade section
with a port input path from the mean arrival at 1.000 ns, the count loop with
an allocate and a release to one target in one cycle, the completion latency,
and the drop at 1.0 GHz. Test names are testbench runs
(``+test=NAME``), protocol model runs are named as in the protocol models'
run table, and the other entries are flow and sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - 32 SATA targets with fixed 32-tag pools as running sums. Target 16's base
       is 512 and wraps to 0, so targets 0 and 16 both hand out tag 0 and one
       command's data go to the other's buffer.
     - Serious
     - A depth register per target (SAS up to 256, SATA up to 32), and an apply
       whose depths add up to more than 512 refused and flagged. The check sums
       in 11 bits, exact for every depth field, and the pool bounds are stored
       in 10 bits.
     - +test=apply (an apply over 512 refused, 32 SATA targets of 16 tags with
       traffic on every target), extra bench register_faults_tb +test=apply
       (depth sums of 1,024 and more)
   * - S2
     - A WRITE(16) to SATA target 7 gets global tag 229 and NCQ tag 5. The DMA
       Setup FIS names only NCQ tag 5, and the port layer cannot look up the
       segments of tag 229.
     - Serious
     - ``pl_cmd_tag`` carries the global tag of every command.
     - +test=workload (the port-layer model looks up SATA segments only by the
       tag that ``pl_cmd_tag`` gave it)
   * - S3
     - A full pool whose list head and tail meet at an entry that still holds a
       live tag. A release counts at once but is written later, and an
       allocation in between reads the stale entry, so one tag serves two
       commands.
     - Serious
     - Releases wait in a FIFO and count as free only once written. Every
       read-modify-write of the free list and NCQ table goes through one
       in-order queue with forwarding.
     - +test=sdb (an SDB FIS with 32 bits on a full pool while 2-beat commands
       to that target arrive), the pipeline protocol model
   * - S4
     - ``reg_ack`` taken from the synchronizer on the edge that also loads the
       read data. The master samples ``reg_rdata`` before it loads and gets the
       previous read's value.
     - Serious
     - ``reg_rdata`` and ``reg_ack`` load on the same ``reg_clk`` edge, one cycle
       after the synchronized acknowledge rises.
     - +test=registers (back-to-back reads of registers holding different
       values)
   * - S5
     - Two SDB FISes naming one NCQ tag a cycle apart, a duplicate SSP RESPONSE
       three beats behind, a stray response after the tag was reallocated but
       before its new frame left, and a response from target 3 with a tag of
       target 4's pool. Each gives a second completion or a second release.
     - Serious
     - A per-tag outstanding bit set by the frame's last beat and tested and
       cleared in one cycle of one stage. A tag owned by another target, or an
       inactive NCQ tag, is dropped and counted.
     - +test=errors (all four cases, each checked for exactly one completion and
       one dropped count)
   * - S6
     - A 5-beat frame on ``pl_cmd`` while the port layer drops ready for one
       cycle. With a registered ready the output register loses or repeats a
       beat, or sends every other cycle and needs 10 cycles a command.
     - Serious
     - The incoming ready drives the output register's load enables through a
       buffer tree. Input streams drive ready from a flop into a two-entry skid
       buffer.
     - +test=backpressure under the stream checkers, placed timing of the ready
       paths
   * - S7
     - SATA target 2 with NCQ tags 0 to 3 outstanding and a lookup of tag 64
       in progress, then a core reset. Free lists survive in SRAM while pointers
       reset, so a tag can be handed out twice and an NCQ tag reused while the
       drive still holds it.
     - Serious
     - A core reset loses every command in flight, resets the registers and
       empties every pool until the next apply. The port layer is reset with the
       block, or software aborts the outstanding commands first.
     - +test=core_reset (reset in mid-traffic, then an apply, new traffic and
       an access in the first cycle after the reset)
   * - S8
     - With the south row flipped (MX), each macro clock pin is 0.42 um above
       the die edge. A leaf buffer there sits in an untapped channel, and a leaf
       from the channel mouth is 84 um with about 73 ps of slew.
     - Serious
     - The south row is R0 and MY, so the clock and address pins are within
       6 um of the logic, and the channels are blocked for cells.
     - Floorplan check in CI (orientation, blockages), clock slew after the
       tree
   * - m1
     - An immediate answer on ``vq_cpl`` beside a completion makes the
       completion's latency 9 cycles.
     - Minor
     - Completions from responses go first at ``vq_cpl``.
     - +test=latency, with immediate answers offered at the same time
   * - m2
     - An SSP RESPONSE right behind a multi-tag SDB FIS overwrites the
       matcher's first stage.
     - Minor
     - ``pl_rsp_ready`` falls while an SDB FIS is expanded.
     - +test=sdb (an SDB FIS followed at once by an SSP RESPONSE)
   * - m3
     - The answer to a SATA CDB without an FPDMA form is not stated.
     - Minor
     - The interface states status and sense for each class.
     - +test=errors, one case for each class
   * - m4
     - An SSP RESPONSE has no residual, so resid and the used length are wrong
       on an underrun.
     - Minor
     - The port layer writes the bytes moved into the RESPONSE frame's DATA
       OFFSET field, and the request carries its data length.
     - +test=errors (underruns and overruns)
   * - m5
     - NCQ-table entries are never invalidated, so a stray SDB bit after a
       re-apply finds an old entry.
     - Minor
     - The apply clears the table, and the active check uses the allocator's
       NCQ bitmap.
     - +test=apply (a stray SDB bit after a pool is re-applied)
   * - m6
     - ``pl_seg_rsp`` carries no tag, so a lookup answered out of order gives
       the DMA the wrong segment.
     - Minor
     - Lookups answer in order, and a winning segment write stalls the whole
       lookup pipeline.
     - +test=workload and +test=backpressure (lookups during segment writes)
   * - m7
     - A request half received when an apply starts waits forever for an
       empty decoder.
     - Minor
     - The apply lets the decoder finish and stops allocation only when it is
       empty (see case 3 below).
     - +test=apply (an apply with traffic present)
   * - m8
     - 128 bits cannot hold all that a completion needs.
     - Minor
     - A context is 256 bits across a bank pair, read in one cycle.
     - Completion field checks in every run
   * - m9
     - The kit's SRAM models OR a write into the old word, and the 64x256 model
       is a stub.
     - Minor
     - The project writes its own models of the three macros.
     - Tag reuse in every run
   * - m10
     - A core reset during a register handshake can pass a one-cycle
       acknowledge.
     - Minor
     - The core reset keeps the core's acknowledge while the synchronized
       request is high, so ``reg_ack`` is never cut short and the access is
       carried out once, before or after the reset. The core-side read-data
       register has no reset.
     - +test=core_reset (a register access that meets the reset), extra bench
       register_faults_tb +test=core_reset (the master's next access after an
       acknowledge that meets the reset)
   * - m11
     - A register access can start while the register domain is in reset.
     - Minor
     - ``reg_req`` is first registered in a flop that ``reg_rst_n`` clears.
     - +test=reg_reset (reset in mid-access and an access in the first cycle
       after it)
   * - m12
     - An SDB FIS with ERR leaves its failed commands outstanding, so the pool
       leaks.
     - Minor
     - The port layer ends those commands with status messages. The block does
       not interpret ERR.
     - +test=errors (an NCQ error followed by status messages)
   * - m13
     - 16 scan chains are tight at 48 targets.
     - Minor
     - 20 chains, chain 19 on ``reg_clk``.
     - Chain lengths from the scan stitch, scan shift simulation
   * - m14
     - About 2,600 macro inputs need hold cells.
     - Minor
     - Room for them in the band beside the channel mouths, allowed in the cell
       estimate.
     - Hold at FF after the tree
   * - m15
     - The channels face about 530 pins each.
     - Minor
     - Routing over the macros on M5 to M7.
     - Congestion map at global route
   * - m16
     - Scan pins on a south edge that the macros cover.
     - Minor
     - Scan pins on the north edge.
     - Floorplan check in CI
   * - m17
     - The fast corner was not named.
     - Minor
     - FF, 0.77 V, 0 C.
     - Hold at FF after the tree
   * - Case 1
     - A SATA READ(10) of 0 blocks sent as FPDMA count 0 reads 65,536 sectors
       into a guest that gave no buffer. A READ(16) of 70,000 blocks cannot be
       expressed at all.
     - Serious
     - Zero blocks are answered GOOD at once. 65,536 blocks are sent as count 0.
       More than 65,536 are answered CHECK CONDITION, ILLEGAL REQUEST, 24h/00h.
     - +test=errors (0, 1, 65,535, 65,536 and 65,537 blocks)
   * - Case 2
     - An apply that tests only the outstanding bits, while a command holds a
       tag whose frame is stalled in the builder. Its bit is still clear, so the
       apply rebuilds the pool and the tag is handed out twice.
     - Serious
     - The apply is accepted only when every free count equals its applied depth
       and the release FIFO, the read-modify-write queues and the frame builder
       are empty. The outstanding bits are not used.
     - +test=apply (an apply while ``pl_cmd_ready`` holds a frame)
   * - Case 3
     - An apply that lowers ``vq_req_ready`` between beat 0 and beat 1 of a
       request. The decoder waits for beat 1 and the apply waits for an empty
       decoder, so both wait forever.
     - Serious
     - A target is enabled only by its applied depth. ``vq_req_ready`` falls only
       at a request boundary, and allocation stops only once the decoder is
       empty.
     - +test=apply (applies started in the middle of requests of every length)
   * - Case 4
     - A core reset ends just as the master, having seen ``reg_ack`` for a write
       of TARGET_CONFIG[3], lowers ``reg_req`` and sets the next address. The
       core still sees the synchronized request high and its own acknowledge
       low, so it repeats the write with the next access's address and data.
     - Minor
     - Address, write flag and data are captured in unreset ``reg_clk`` flops
       when a request starts and held until the request flop and the
       synchronized acknowledge are both low. The core uses only these copies.
     - +test=core_reset (register writes across the reset, every other register
       checked after it)
   * - P1
     - SATA target of depth 2. Commands A and B take tags T0 and T1 with NCQ
       tags 0 and 1 and end in the order B, A, so C takes T1 with NCQ tag 0 and
       D takes T0 with NCQ tag 1. A stray SActive bit 1 arrives after the
       allocator has set D's NCQ bit but before D's entry is written. It reads
       B's old entry, which names T1, and completes C, whose own completion is
       then dropped while the port layer still holds it.
     - Serious
     - The entry is queued as the NCQ bit is set, and the matcher's table read
       takes an entry still in the queue before the table.
     - +test=errors (the bit in each cycle from D's last request beat to the
       offer of its frame), model runs pipeline_entry_late and
       messages_entry_late
   * - P2
     - With ``vq_cpl_ready`` low the matcher holds a stray SActive bit for an
       idle NCQ tag, or a status message for the tag at the head of a free
       list. A request then takes those tags and its frame leaves. The stray is
       tested after the outstanding bit is set and completes the new command.
       The same happens unstalled when the stray arrives one or two cycles
       before the frame leaves.
     - Serious
     - The outstanding bit is set when the last beat is first offered. Every
       untested message that arrived before the offer is marked with a record
       of the frame's tag and dropped if it names it. With four records in use
       the next last beat waits.
     - +test=errors (strays of each kind at offsets around the frame, strays
       held by a stalled matcher, status messages around the first offer),
       model runs pipeline_no_hold, messages_no_hold and
       pipeline_outstanding_at_leave
   * - P3
     - Two SDB FISes of 32 bits from two SATA targets back to back give 64
       releases in 64 cycles. The release FIFO of 32 entries writes at most one
       release every other cycle, and nothing stops the matcher when it is
       full.
     - Serious
     - A completion in cycle 5 waits while the FIFO is full, which stops the
       matcher and then ``pl_rsp_ready``.
     - +test=sdb (two full SDB FISes back to back while a SAS target takes
       requests), model run pipeline_release_fifo
   * - P4
     - While an SDB FIS of 32 bits from one SATA target is expanded, the
       matcher's table reads go first and requests to a second SATA target keep
       adding NCQ-table writes to a queue without a bound.
     - Serious
     - The queue holds the one entry of the command in the store, and the store
       asks for the next allocation only once that entry is written.
     - +test=sdb (requests to a second SATA target while a full FIS is
       expanded), model run pipeline_ncq_queue
   * - R1
     - The pin gates of every ready and valid took the synchronized core reset,
       which also drives the units' reset tree from the middle of the die. At
       placement the gate path to the east pins missed by 23.5 ps.
     - Serious
     - The synchronizer's second flop, beside the east edge, drives only the
       pin gates and a third flop, which resets the units. A third stage that
       fed only the gates was rejected, because it would close them a cycle
       after the units' reset begins. A second copy of the second stage was
       rejected, because both copies sample one first stage that may be
       metastable and could disagree.
     - +test=core_reset, placed timing
   * - R2
     - The pin spans put ``pl_seg_req_ready`` at the foot of the east band and
       ``pl_rsp_ready`` near the top, 100 to 108 um apart. The reset
       synchronizer's one second stage drives both gates, and the plan allows
       185 ps of wire, about 50 um, to each.
     - Serious
     - The 50 um are the unbuffered estimate, and the repair buffers the net,
       which met with 92.3 ps to spare at SS. ``pl_rsp`` then moved directly
       above ``pl_cmd`` for the static drop, which puts every east gate within
       30 um.
     - Run 21, routed layout: 92.3 ps of setup slack at SS to
       ``pl_seg_req_ready`` and 93.7 ps to ``pl_cmd_valid`` from the second
       stage. Release 1.3 (run 23): the slack check
   * - R3
     - The derates part the port registers' clock paths from the reference
       register's by 28 to 45 ps at SS, more than the 30 ps skew allowance of
       the port budgets, whose output and input rows have no spare.
     - Serious
     - The allowance is the plan's own bound on the nominal skew, inside the
       clock check's 5% of the period. The derates are timed in the
       sign-off's slack, which the plan now says.
     - Run 21: the sign-off's slack and clocks checks pass in both modes at
       every corner
   * - R4
     - A shift path within one leaf escapes hold repair only with 21 ps of
       clock to output over the scan input's hold time. An SDFHx1 in SLVT gives
       about 7.5 ps of slack and would be padded.
     - Minor
     - Every scan flop is the LVT SDFHx2, which repair may not resize. The plan
       gives its slack of about 14 ps and the 10 ps uncertainty.
     - Run 21: 406 shift-path delay cells on 398 ends, against 536 steps
       between leaves
   * - R5
     - The restitch's halving cannot give 19 equal groups, whole leaves balance
       the chains only to a leaf, the nearest-neighbour walk may end a chain on
       a synchronizer's first stage, and the CI check of chains runs before
       the restitch.
     - Minor
     - The plan states the odd split, the balance to one leaf (583 to 616
       flops), that the restitch keeps the end rule and the 800-flop limit, and
       that the scan shift simulation runs on the final netlist.
     - Run 21 restitch log; make check-scan-shift on the final netlist
   * - R6
     - The early macro clocks name no corner, and the clock gate's enable,
       timed at the gate's own clock pin, loses the same time as the macro's
       inputs, which the plan did not check.
     - Minor
     - The plan gives the corner, the macros and their lead (13 to 57 ps at
       SS in release 1.3), and the slacks of the macro inputs and gate
       enables.
     - Run 21, routed layout: macro inputs 203 ps or more, gate enables 217 ps
       or more at SS
   * - R7
     - The plan's 25 to 35 ps of derate spread at FF is beyond what 0.18 of
       the 168.5 ps latency can give.
     - Minor
     - Corrected to up to about 30 ps at FF.
     - The plan, Hold
   * - E1
     - A READ(6) to a SATA target at LBA 80000h has byte 1 bit 3 set. Taken as
       FUA, as in the longer commands, it gives the FIS Device C0h for 40h.
     - Serious
     - FUA is byte 1 bit 3 only for the 10, 12 and 16-byte commands, and 0
       for the 6-byte ones.
     - +test=errors, +test=errors +input_delay (LBA bit 19 set, and byte 1
       E8h); fault six_byte_fua_from_lba
   * - E2
     - A WRITE(6) with byte 4 of 0 asks for 256 blocks. Under rule 3 it would
       be answered GOOD at once and the data never written.
     - Serious
     - The 6-byte transfer length is byte 4 with 0 read as 256, so rule 3
       never applies to them, and the FIS sector count is 0100h.
     - +test=errors, +test=errors +input_delay (lengths 1, 255 and 0);
       fault six_byte_zero_length_good
   * - E3
     - A READ(6) to a SAS target decoded like a SATA one would send the FIS
       body in place of the CDB.
     - Serious
     - The decode applies to SATA targets alone, and a SAS target's CDB is
       passed through as received.
     - +test=errors, +test=errors +input_delay (the same 6-byte commands to
       a SAS target); fault six_byte_sas_decoded
   * - C1
     - A gate moves with its registers when nine in ten of them qualify, so up
       to 51 of the 512 input buffer registers, and the gate's enable, moved
       without the 100 ps setup bar. One at the 30 ps goal would end at -10 ps.
     - Serious
     - Every register behind a moving gate and the gate's enable must keep the
       bar, or the gate stays.
     - Run 29; run 31, slack check, setup at SS
   * - C2
     - A gate hung on a leaf net with a spur of up to 70 um could break the
       clock layer rule and the 60 ps clock slew limit, as an 84 um net did in
       the first review.
     - Serious
     - No change. A net that reaches a clock gate is leaf level in the layer
       rule, as the register gates on the spine have been since release 1.1,
       and only nets whose every load is a buffer are held to M6 and M7. The
       trunk's own nets are never used. The clock slew is checked as before.
     - Run 31, clocks and electrical checks, ``make check-grade``
   * - C3
     - If the target's mean were the port registers' own, moving 72% of them
       by 40 ps would shift it by 29 ps and push unmoved ones past 55.6 ps.
     - Minor
     - The plan names the mean: every clock pin of ``clk``, as the sign-off
       takes it, which the 538 moved registers shift by about 1.4 ps.
     - The plan, Early clocks; run 31, clocks check
   * - C4
     - The 48 ps limit is read on placement's estimates, so a routed error of
       8 ps the other way would pass 55.6 ps.
     - Minor
     - No change. In every run of the release the routed offsets came out
       smaller than the estimates (21 against 27 to 29 ps), and the sign-off
       holds every port register at every corner.
     - Runs 28 and 31, clocks check (at most 39 ps at SS)
   * - C5
     - Ordering the chains by leaf leaves steps between leaves. A step from an
       early leaf to an ordinary one loses about 24 ps of shift hold at FF, so
       "chain neighbours share their clock" was wrong.
     - Minor
     - The plan says so. The flow repairs those steps' hold like any other
       shift step, and the early leaves are not placed last in the chains.
     - Run 31, slack check, shift mode at FF; scan shift simulation
   * - C6
     - The moves also hurt paths that no rule checked: paths launched by moved
       registers, the moved gates' enables, and the moved macros' read data.
     - Minor
     - The gate's enable joins the setup bar (C1). The launched paths and the
       read data are repaired for hold like any other end, and the plan says
       so.
     - Run 31, slack check, hold at FF
   * - C7
     - A macro move was accepted on arrival alone, so a branch that parts from
       the writing registers higher up could lose its gain to the derates.
     - Minor
     - A move is kept only if the macro's worst input hold slack rises by
       2 ps. It undid the free-tag list's move, which came 4 ps later and lost
       9 ps.
     - Run 29
   * - C8
     - The port registers' share of the hold-cell goal had no derivation, and
       the plan gave both 600 and 740 cells.
     - Minor
     - The goal's row derives it from the misses before repair, and the early
       clocks section names the count on the folded sources (600 at the 11 ps
       margin) apart from release 1.4's 740.
     - The plan, Goals of release 1.5
   * - C9
     - The goals' arithmetic did not add up: 2,507 hold cells against 2,500,
       and 57,175 placed cells against 57,000.
     - Minor
     - Each bound gives its sum and is rounded down on purpose.
     - The plan, Goals of release 1.5
   * - C10
     - The port budget table kept 30 ps of skew for registers that now stand
       up to 48 ps early, and the plan still said gated and ungated registers
       share their median arrival.
     - Minor
     - The port budgets give the early registers' allowance and its setup
       bar, the Hold section no longer claims equal medians, and the FF share
       of the lead is 0.59, not one half.
     - The plan, Port budgets and Hold
   * - N1
     - A fix that uses a spare flop as a register leaves it off every chain, so
       the block is no longer full scan, and the plan's reason for keeping the
       spares out of the chains read as if a stitched spare were the harder
       case.
     - Major
     - The spares stay out of the chains, since stitched now each would be a
       shift step between clusters with its own hold cells for as long as it
       is unused. The plan gives the change's steps: cut the chain between two
       flops of one leaf, join SI and QN, move SE to the nearest ``scan_en``
       leaf, and time the new step in shift mode.
     - The plan, Spare cells, Connection; run 32, floorplan check (chains hold
       every scan flop but the spares)
   * - N2
     - A tied clock gate looked like an unclocked latch, and a used gate puts
       its registers one level later, 25 to 40 ps at SS, with its own output
       transition unchecked.
     - Minor
     - The timer reports no unclocked pin for a gate with a tied clock, and the
       sign-off passes with the 86 in. The plan now says that a change that uses
       a gate must time the extra level and its transition.
     - Run 32, constrained and slack checks
   * - N3
     - The plan sent a flop that needs a gated clock of the context store to
       "the leaf net of that gate", but a context bank's gate drives only the
       macro's clock net, which is clocked early on purpose.
     - Minor
     - The plan names the staging gate's leaf nets and forbids the macros'
       clock nets.
     - The plan, Spare cells, Connection
   * - N4
     - The reach's figures disagreed: the slack thresholds used 23 um, a 10 um
       reach needs about six times the clusters, not three, and a new select
       path to many mux legs was priced as a single splice.
     - Minor
     - The thresholds are recomputed at 20 um (110 ps for a mux leg, 98.7% of
       the endpoints), the cluster factor is six, and the plan says that a new
       path, such as a select net, is timed by the change on its own.
     - The plan, Spare cells, Reach
   * - N5
     - Only one spare of each function is assured within the reach, so a fix
       that needs three mux legs or two flops on one gate may not find them.
     - Minor
     - None to the mix: the plan states the guarantee as one, and that such a
       fix reaches the next clusters at the wire's cost. Listed as a weakness.
     - Run 32, spare check
   * - N6
     - The spares' area was given as under 0.5% of the cell area, which holds
       only with the macros counted. 150 um2 is about 1.7% of the standard
       cells.
     - Minor
     - Corrected in the plan.
     - The plan, Spare cells, Count and placement
   * - N7
     - The ECO stage, kept as the method for the next late change, adds and
       moves cells, so it would fail the base-layer check.
     - Minor
     - None now: mapping a change onto the spares with bounds of no cell added
       or moved is the next release's work, and the plan says so.
     - The plan, Spare cells, Kept through the flow
   * - N8
     - The worked case left out the zero test of byte 4, so it counted 60 cells
       where a fix needs about 65.
     - Minor
     - Recounted in the plan; the conclusion stands.
     - The plan, The six-byte change as a worked case
   * - N9
     - The plan left unsaid how the tie net meets the electrical limits, how the
       proofs treat spare registers, whether the cell count could class a
       spare buffer as a hold cell, what the clocked spare flops cost in power,
       and that the clock gate is RVT.
     - Minor
     - Each is now stated. The sign-off's electrical check passes (no fanout
       or tie limit applies), the proofs take registers as free, the count
       classes spares by function, and the power is measured in run 32.
     - Run 32, electrical, equiv and power checks; equivalence proofs; cell
       count
   * - M1
     - The plan gave the mapped fix of bit 111 as ``~a1 & S & a0`` and left
       out the second AO22's ~a2 term, so as written it set PRIO for code
       101b, which the flops can hold.
     - Major
     - The text was wrong, not the layout: the plan now gives all three
       gates, and the compare takes all three bits although the decoder makes
       only four codes.
     - The mapping's own proof and the ECO sign-off's equiv check (run 34);
       errors run, SATA attribute cases
   * - M2
     - The plan compared ``active_attribute`` with 001b without saying which
       encoding the flops hold, and in virtio's own numbering 001b is ORDERED.
     - Minor
     - The plan now names the TASK ATTRIBUTE code that the decoder makes from
       the virtio value (interface, task attribute table), in which HEAD OF
       QUEUE is 001b.
     - errors run, the ORDERED and HEAD cases; fault prio_ordered_too
   * - M3
     - The router session kept only wiring near the changed nets and set the
       rest aside, so a changed net routed beyond that window could short to a
       wire that the router never saw.
     - Major
     - The window is the box round every changed net's cells plus 10 um, a
       changed net that leaves it stops the stage, and the last session runs
       the router's rule check over the whole layout.
     - Run 34, layout stage and the sign-off's drc and lvs checks
   * - M4
     - The plan claimed that hold could only grow. New paths from the
       attribute flops start behind the builder's clock gate, and nets routed
       anew lose their old branches, so hold of old loads can fall.
     - Major
     - The plan now times the new paths from the gated flops, and the last
       session fails on a setup or hold miss anywhere at either corner; the
       mend for a hold miss is a BUFx4 or two INVx2s on the new branch.
     - Run 34, the ECO stage's timing and the sign-off's slack check at SS
       and FF
   * - M5
     - The plan's M1 and net counts did not add up: 14 M1 changes were called
       exactly the connections made, and the hand count was 13 to 15 nets, not
       16.
     - Minor
     - Recounted: every V1 via of a net routed anew changes M1 too, and the
       hand count is 13 to 15 nets, which the bound of 40 covers.
     - Run 34, frozen check and the GDS comparison
   * - G1
     - The ready-to-output-register row did not hold: taking the hold cell
       and the early clock off release 1.7's worst path leaves at most
       +21.8 ps, under the 30 ps goal, and the flops that see the ready
       through two gates alone have about 23 ps at FF against the 43 ps that
       hold asks for.
     - Major
     - The output register is now a two-entry buffer whose ready reaches only
       the count, the valid flop and one pair of read selects for every 16 bits, and
       the data leave through an AND-OR of the two entries. The ready no
       longer reaches any data flop.
     - Run 36, global route and the sign-off's slack check
   * - G2
     - The output-register-to-pin row left out the clock derates on the
       launch side (about 47 ps), the reset gate of the valid outputs and any
       skew allowance, so the data bits came out 27 ps short on paper.
     - Minor
     - The row now carries the derates and the reset gate, and the wire
       allowance is taken from the routed layout, where the port registers
       stand in a region along the east edge.
     - Run 36, output setup at SS
   * - G3
     - The input-pin row sized the hold delay at 100 ps, left nothing under
       hold repair's 40 ps setup margin and used other figures for the input
       buffer and the setup time than the earlier port budget.
     - Minor
     - The hold delay is sized as the FF need less the path's own FF delay,
       with one figure for the input buffer and one for the setup time. The
       ECO stage's hold repair on the port layer's input nets puts the delay
       behind the port buffer, where no internal path shares it.
     - Run 36, hold at SS and FF
   * - G4
     - The section used two models of the clock-path derates: the budget
       counted from the mean "without the derates on the outside register's
       clock" in one sentence and with them in the table.
     - Minor
     - One model, the sign-off's: the budget counts from a reference pin at
       the mean arrival, whose clock path is derated late for setup and early
       for hold, against the capturing register's early and late derates.
     - Sign-off slack check, which reports the reference pin's arrival
   * - G5
     - At 48 targets the loop would lose 65 ps against 24 by the allocator
       trial at 1.111 ns, which leaves -15 ps at 1.000 ns, while the plan keeps
       the throughput for any count from 24 to 48.
     - Major
     - The allocator trial was run again at 1.000 ns: the loop keeps +88.1 ps
       at 24 targets and +58.5 ps at 48, since synthesis sizes it for the
       faster clock. The loop keeps its one-cycle form, and the stage is
       named as in the allocator section.
     - make allocator-trial at 1.000 ns (run 36)
   * - G6
     - The power estimate held the macros at their 900 MHz figure while
       scaling every other switching term, and 2.37 x 51.2 / 48.4 is 2.507%,
       over the drop limit rather than at it.
     - Major
     - The plan gives both estimates, 51.2 and 54.7 mW, and leaves the
       figure to the sign-off's power check on the 1.0 GHz layout (50.4 mW
       on run 36's layout e). The drop is closed by the second mesh straps
       (G8), not by the scaling.
     - Sign-off power and ir checks of run 36 and release 1.8
   * - G7
     - The 512 new staging flops are core-clock flops and go to the 19
       core-clock chains, not to all 20.
     - Minor
     - Corrected: about 27 flops more on each of the 19 core chains, which
       stay under 650 against the bound of 800.
     - make checks, scan chain table
   * - G8
     - The M8 and M9 straps are the block's supply pins, so a second strap
       beside each would change the abstract, and the planned 0.7 um gap
       to the neighbour breaks the kit's 1 um spacing for straps that wide.
     - Major
     - The second straps are 1.4 um wide with 1 um to each neighbour, joined
       by via arrays like the grid generator's and left out of the pins. The
       abstract compares equal to release 1.5's in all 1,070 pins and the
       outline, and the drop fell from 2.58% to 1.81% on VDD.
     - Run 36 (layouts e and h), make check-abstract and the sign-off's ir
       and drc checks
   * - G9
     - The early clock's SS-to-FF ratio was taken as 0.59, where release 1.7's
       valid register reads 0.50, so a 25 ps lead at SS clears only about
       7.5 ps of FF miss.
     - Minor
     - The ratio is taken as measured, and the early move is not relied on
       for the port layer's control flops, whose hold is mended by delay on
       their input nets.
     - Run 36, the tree stage's early-clock report
   * - G10
     - The hold-cell count was named as make checks in one place and make
       check-cells in another.
     - Minor
     - One name, make check-cells, which make checks runs.
     - make checks

