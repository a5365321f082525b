Rundu-VST plan
==============

Rundu-VST is the virtio-scsi to SAS and SATA initiator translator of one
storage-emulation tile. It takes virtio-scsi requests from the virtqueue front
end on the west edge, sends each one to its target through the port layer on
the east edge, and returns a virtio-scsi completion when the target answers.
It is one flat block, ``rundu_vst``, on ASAP7, with a 900 MHz core clock
``clk``, an asynchronous 200 MHz register clock ``reg_clk``, and 17 SRAM
macros of the kit. The ports, message formats and registers are specified in
the interface document.

The block serves ``NUM_TARGETS`` targets, which may be set from 24 to 48. We
set it to 24 after the first synthesis, the value that brings the cell count as
placed nearest the estimate of 48,000 (see runs/). Every target is SAS or SATA,
and each has its own pool within 512 global tags. The block sustains one command and one
sense-free completion every 8 cycles together, at any ``NUM_TARGETS`` in that
range.


Units
-----

================== ==================== =============================================================================
Instance           Module               Work
================== ==================== =============================================================================
``u_decoder``      rvst_req_decoder     Request beats in, target check, SATA CDB decode, immediate answers
``u_alloc``        rvst_tag_alloc       Per-target pools, free lists, NCQ bitmaps, the apply
``u_builder``      rvst_frame_builder   SSP COMMAND frames and Register Host to Device FISes on ``pl_cmd``
``u_store``        rvst_ctx_store       Context, segment and NCQ-table banks, their arbitration, segment lookups
``u_matcher``      rvst_cpl_matcher     Responses in, outstanding bits, sense staging, completions on ``vq_cpl``
``u_regs``         rvst_regs            Register handshake on ``reg_clk``, register file and counters on ``clk``
================== ==================== =============================================================================

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
(rvst_sram_256x128, rvst_sram_256x64, rvst_sram_64x256, rvst_clock_gate,
rvst_sync and rvst_reset_sync). Every unit takes ``clk`` and an active-high
synchronous ``reset`` from the core's rvst_reset_sync.

Streams at the pins
~~~~~~~~~~~~~~~~~~~

Every stream is registered at the pins. On an input stream the block's ready
comes from a flop and the beats go into a two-entry skid buffer, so no input
reaches deep logic in its first cycle. On an output stream valid and data come
from the output register, and the incoming ready drives that register's load
enables directly through a buffer tree. A registered ready on an output would
either lose a beat when the receiver stalls or halve the rate, and a 5-beat
frame sent every other cycle takes 10 cycles against the 8 that a command has.

Every ready and valid at the pins is its flop's output ANDed with the inverse
of the core's synchronized reset. Without the gate a ready flop that was high
when the reset took hold would take one beat at the first reset edge, while the
skid buffer behind it is being cleared. The gates take the synchronizer's
second flop, which drives only them and a third flop, and the third flop resets
the units. The gates thus close one cycle before the units' reset begins. When
they open again, the ready and valid flops behind them have been cleared and
stay clear until the units' reset ends. The second flop is placed beside the
east edge, where the budget is tightest, and the reset tree of the units starts
at the third flop, so its load never delays the gates. A third stage that fed
only the gates would close them one cycle after the units' reset begins. A
second copy of the second stage could disagree with the first, because both
sample one first stage that may be metastable.

Command path
~~~~~~~~~~~~

A request arrives as 2 to 4 beats. The decoder splits the virtio-scsi LUN into
target and logical unit, checks that the target is enabled, and for a SATA
target decodes READ or WRITE (6, 10, 12 or 16) into LBA, sector count, FUA and
direction. The 6-byte commands are decoded from release 1.4 on, by the ECO
described below. A request that can be answered without the target (bad target,
SATA CDB without an FPDMA form, zero blocks, too many blocks) becomes an
immediate answer and never reaches the allocator.

Every other request asks the allocator for a tag of its target's pool and, for
SATA, an NCQ tag. The command's context (request id, head index, virtqueue,
target, data length, direction) is written to its context bank pair, its four
segment entries to four segment banks, and for SATA its NCQ-table entry is
queued. The entry is queued as the allocator sets the NCQ bit, so the matcher
sees both from the same cycle. Only when these writes are done does the builder
send the frame. When the frame's last beat is first offered on ``pl_cmd``, the
builder reports it to the matcher, which sets the tag's outstanding bit in the
next cycle.

A command uses each shared resource a bounded number of times, and each count
fits in the 8 cycles that a command has.

===================== ======================================== ============= =========
Resource              Use per command                          Cycles in 8   Spare
===================== ======================================== ============= =========
``vq_req``            2 to 4 beats                             4             4
Free-list bank        Head read, release read and write        3             5
NCQ table (SATA)      Entry read and write, SDB lookup         3             5
Context bank pair     One write, one completion read           2             6
Segment bank          One write, up to four lookups            5             3
``pl_cmd``            4 or 5 beats (SSP), 2 beats (SATA)       5             3
``pl_rsp``            3 beats (SSP), 1 beat (SDB, status)      3             5
``vq_cpl``            One beat sense-free                      1             7
===================== ======================================== ============= =========

The segment-bank row is the worst case, in which every lookup of a run of
commands falls on one bank.

Completion path
~~~~~~~~~~~~~~~

The matcher takes SSP RESPONSE frames, Set Device Bits FISes and the port
layer's status messages in any order. A sense-free completion runs through a
fixed pipeline of 8 cycles, pin to pin.

===== ==================================================================================================
Cycle Work
===== ==================================================================================================
0     Last header beat captured in the input register beside the east edge
1     Parse the message, take the SSP or status tag, or pick the lowest set SActive bit of an SDB FIS
2     NCQ-table read for an SDB bit, owner check of an SSP or status tag against ``pl_rsp_target``
3     Add the pool base to the NCQ entry's offset, test and clear the outstanding bit, select the bank pair
4     Context read from the bank pair
5     Build the response header, keeping the context's data length and the bytes moved as they are
6     Compute the residual and the used length, and carry the record west across the die
7     Output register loaded, first ``vq_cpl`` beat valid
===== ==================================================================================================

The beat moves at edge 0 and the first completion beat can move at edge 8, so
the pipeline meets the specification's 8-cycle bound with no cycle to spare.
Two rules protect it. A completion from the matcher goes before an immediate
answer at ``vq_cpl``, and a context read goes before a context write.

The bank read takes most of cycle 5, so the residual and the used length, a
subtraction and two additions, are computed in cycle 6, which has time to spare
beside the carry.

The owner of a tag is the target whose pool range holds it, so the owner check
in cycle 2 compares the tag with the base and the end of ``pl_rsp_target``'s
pool. This is done before the outstanding bit is tested, so a response from the
wrong target is dropped without clearing the bit of the command it names.

Sense data arrive after the header beats. The matcher writes them into a free
slot of the sense banks, 32 bytes a cycle across the three banks, and sends them
as up to three beats after the completion's header beat. ``pl_rsp_ready`` falls
while no sense slot is free and while an SDB FIS is being expanded, one NCQ tag
a cycle, into its completions.

The matcher releases a tag only after its context read has finished, so a new
command on a recycled tag can never overwrite a context that is still being
read. The release goes into a release FIFO of 32 entries, which holds the
releases of one SDB FIS that completes 32 tags. Each release takes a read and a
write of the free-list bank, and the allocator's reads go first, so the FIFO
can drain more slowly than completions arrive, and two full SDB FISes from two
targets back to back would overrun it. While the FIFO is full, a completion
waits in cycle 5, the stages behind it stop, and ``pl_rsp_ready`` falls once
the input buffer is full.


Memories
--------

The 17 macros are single-port, with one read or one write a cycle and no write
mask. A narrow update is therefore a read-modify-write. A wrapper gives read data
the cycle after the read and holds them until the next access. Read data in a
write cycle are not defined and are never used. The kit's models of
fakeram_256x128 and fakeram_256x64 OR a write into the old word, and
fakeram7_64x256 has only a stub, so the project writes its own behavioural
models of the three.

================ ============================ ======================================== =====================================
Instances        Macro                        Contents                                 Address
================ ============================ ======================================== =====================================
4 context        fakeram_256x128 (u_store)    512 contexts of 256 bits                 Pair tag[0], word tag[8:1]
8 segment        fakeram_256x128 (u_store)    512 commands of 4 entries of 128 bits    Bank {index, tag[0]}, word tag[8:1]
1 NCQ table      fakeram_256x64 (u_store)     (target, NCQ tag) to pool offset         Word {target, NCQ tag[4:3]}, entry NCQ tag[2:0]
1 free list      fakeram_256x64 (u_alloc)     512 free-list entries, two a word        Entry index e at word e[8:1], half e[0]
3 sense          fakeram7_64x256 (u_matcher)  64 slots of 96 bytes                     Slot is the word, bytes 32k to 32k+31 in bank k
================ ============================ ======================================== =====================================

A context is split across the two banks of its pair, so a command writes it
and a completion reads it in one cycle. The four segments of one command lie in
four different banks, so they are written in one cycle. An NCQ-table word holds
eight 8-bit entries (valid bit and pool offset) and the table covers 64 targets.
A SATA pool holds at most 32 tags, so the offset fits in the entry, and the
matcher adds the pool base after the read. The free list gives each pool the
entries ``base(t)`` to ``base(t) + depth(t) - 1`` as a circular list with a head
and tail pointer in flops.

Every read-modify-write of the free-list bank and of the NCQ table goes through
one in-order queue for that bank. A read of a word that has a write queued gets
the queued data, so two updates of one word never lose one another.

The NCQ queue holds a single entry, that of the command in the store. The store
takes the next command, and so asks for its tag, only once that entry is
written, so a SATA allocation waits while the queue is full. The matcher reads
the table at most every other cycle and goes first, so the entry is written
within four cycles. Until then the matcher's table read takes the entry from
the queue, which holds it from the cycle the allocator sets its NCQ bit. A stray
SActive bit therefore never finds the bit set and the table still holding the
previous command's entry.

At the context and segment banks a read goes first. A write waits in a
one-entry buffer, and a write that has waited 4 cycles goes first in its next
cycle, so neither side starves. A write that takes a segment bank stalls the
whole lookup pipeline for that cycle, which keeps the lookups' fixed latency
and their order.


Ordering rules
--------------

A command's context, segments and NCQ entry are written before its frame
leaves, so a completion or a segment lookup never finds a tag whose state is
not yet stored. Each global tag has an outstanding bit. It is set in the cycle
after the last beat of its frame is first offered on ``pl_cmd``, when the
builder's report of the offer reaches the matcher, because an offered beat
cannot be taken back. The matcher tests and clears it in one cycle of one stage, so a
duplicate completion, even one a cycle behind the first, finds it clear.

A message can wait in the matcher for many cycles, for example while
``vq_cpl_ready`` is low or an SDB FIS is expanded, and the tags it names can be
released and handed to a new command meanwhile. A message whose last beat moved
before the new frame's last beat was offered must not complete that command.
The builder reports each first offer to the matcher one cycle later. The
matcher then notes the frame's tag in one of four records and marks every
message that had arrived before the offer and is not yet tested (the older
beats in the input buffer, the SDB FIS being expanded and stages 1 to 3). In
cycle 3 a marked message that names a recorded tag is dropped. A record is
freed once none of its marked messages is left untested, a few cycles in
steady traffic. While every record is in use or about to be, the builder keeps
its next last beat out of the output register, so a frame waits only when the
matcher has been stalled across several offers.

The message model keeps this order by holding the offer while the matcher has
an untested message that names the frame. The pipeline model follows the RTL's
records and marks cycle by cycle, because the output register and the input
buffer are both registered, and a message whose last beat moves in the cycle
before the offer reaches the matcher only after the offer has been decided. Its
runs showed that the outstanding bit must not be set before the report: a
stray message tested in the report's cycle is then too late for that cycle's
marks and would complete the new command.

A released tag counts as free, in the free count and the available flag, only
once its entry is written to the free list. A count that ran ahead of the list
would let an allocation read a stale entry and give one tag to two commands.

Frames leave in request order. Completions from responses leave in the order
their messages ended on ``pl_rsp``, and the bits of one SDB FIS in ascending NCQ
tag order.


Tag allocator
-------------

The allocator loop
~~~~~~~~~~~~~~~~~~

Each target's free count and NCQ bitmap must take an allocation and a release
in the same cycle. The update is kept local to the target. The allocation and
release target numbers are decoded to one-hot strobes. Each target subtracts 1
from its own count on an allocation and adds 1 on a release, and leaves the
count as it is when both come in one cycle, while its bitmap sets the allocated
bit and clears the released one. The target select reads only registered state
of each target, among it an available flag (free count above zero), so the
one-cycle loop never runs through the select, which is a 24-way choice in the
block as built. The lowest free NCQ tag of the chosen target is found in the
next cycle, and the same target is not chosen again until its bitmap has been
updated. No sequence at the pins can break that rule, because every request
takes at least two beats, so the allocator's RTL asserts it, together with every
free count staying between zero and its depth.

The select and the loop both grow with ``NUM_TARGETS``. We synthesized the
allocator alone at 24 and at 48 targets with the block's libraries, cell
restrictions and 1111 ps clock (``make allocator-trial`` at commit 01776af,
results in ``build/allocator_trial/24`` and ``build/allocator_trial/48``). The
select is the logic in front of the chosen target's 70 registers. The loop is
the logic in front of every target's count, available flag and count clock
gate. Paths are timed at SS under the specification's derates with an ideal
clock. The unit's inputs are timed from the clock edge, which leaves out the
store's register and the two-way choice in front of the select.

=============================== ===================== =====================
Figure                          24 targets (built)    48 targets
=============================== ===================== =====================
Select, gates and area          882, 119.1 um2        1,687, 235.0 um2
Select, worst arrival and slack 569 ps, +497 ps       742 ps, +324 ps
Loop, registers and clock gates 264                   528
Loop, gates and area            1,526, 160.5 um2      3,402, 356.7 um2
Loop, worst arrival and slack   913 ps, +133 ps       978 ps, +68 ps
Allocator, cells and area       13,188, 2,668.8 um2   23,417, 4,141.7 um2
=============================== ===================== =====================

Both parts about double from 24 to 48 targets. The loop's worst path runs from
the allocation's target register through the target decode and the 9-bit add or
subtract into a count. At 48 targets the decode takes one more gate, which
costs the loop 65 ps, and the select keeps a wide margin at either size.
Synthesis spends spare time on area, so these paths are as slow as the clock
allows rather than as fast as they could be built. By the synthesis estimate of
the layout the whole allocator met the clock with 13 ps to spare at 24 targets
and 5 ps at 48.

The apply
~~~~~~~~~

Software writes the depths and types into TARGET_CONFIG and then sets APPLY.
The allocator lowers ``vq_req_ready`` at the next request boundary, lets the
decoder finish the requests it holds, and stops allocating once the decoder is
empty. It then checks that the block is idle and that the configuration is
legal. The check adds the depths two targets a cycle in 11 bits. Until a sum
exceeds 512, each step starts from at most 512 and adds at most 2 x 511 = 1,022,
so the first sum above 512 is exact (at most 1,534) and sets a sticky flag. The
check is thus exact for every depth field (0 to 511) at 24 and at 48 targets.
An accepted apply then lays the pools out as running sums, which stay at or
below 512, stores the pool ends in 10 bits, rebuilds the free lists and clears
the NCQ table in 256 cycles, one word of each bank a cycle, and sets every free
count to its depth. A refused apply sets APPLY_REFUSED with its reasons and
changes nothing else. The rules are given in the interface document.


Register crossing
-----------------

The register port uses a four-phase handshake on ``reg_clk``. ``reg_req`` is
registered in a flop that ``reg_rst_n`` clears, and on the edge at which that
flop rises the address, write flag and write data are copied into flops without
reset. The request flop crosses to ``clk`` through rvst_sync. The core carries
out the access with the copies and raises its acknowledge, which crosses back
through rvst_sync. One ``reg_clk`` cycle after the synchronized acknowledge
rises, ``reg_ack`` rises from a flop and ``reg_rdata`` is loaded on the same
edge, so the master never samples stale data.

The copies and the core's read data cross as qualified data. Each is stable for
at least one cycle of the receiving clock before the synchronized request or
acknowledge that qualifies it rises. The core holds its read data from its
acknowledge until the synchronized request falls, through a core reset too. The
constraints bound these paths with a maximum delay of one core period.

The worst case of a read, counted from the ``reg_clk`` edge that first samples
``reg_req`` high, is as follows.

========================================= ================
Step                                      Time
========================================= ================
Request flop to ``clk``, two flops        2 x 1.111 ns
Access and acknowledge flop               2 x 1.111 ns
Acknowledge to ``reg_clk``, two flops     2 x 5 ns
``reg_ack`` and ``reg_rdata`` load        5 ns
========================================= ================

The first two steps take 4.4 ns, less than one ``reg_clk`` cycle, so
``reg_ack`` rises 3 cycles after the request is sampled, or 4 when the
acknowledge just misses a ``reg_clk`` edge. With the cycle before the sampling
edge that is at most 5 cycles from ``reg_req``, within the bound of 8 that the
interface gives. The counters are 32 bits and are read from one snapshot, so
no figure is assembled from reads taken at different times.


Resets
------

Each reset enters through rvst_reset_sync in its own domain, two flops on the
raw active-low reset, and is then used as a synchronous reset. The
register-domain reset takes hold on the second edge at which the raw reset is
sampled low. In the core that edge closes the pins, and the units' reset comes
from a third flop and takes hold one edge later, as described under Streams at
the pins. The raw reset is held for at least 16 cycles of its clock, and the
clock runs throughout.

A core reset loses every command in flight, returns the registers to their
defaults and leaves every pool empty until the next apply. The free lists stay
in their SRAM while pointers and counts reset, so without that rule a pool could
hand out one tag twice. The apply rebuilds the free lists and clears the NCQ
table. The tile resets the port layer with the block, or software aborts the
outstanding commands before the apply. While the core is in reset no port
takes or offers a beat. The core reset keeps the core's acknowledge while the
synchronized request is high and clears only the pending access. An
acknowledge that has risen is therefore never cut short, and a finished access
is not carried out again. An access that the core has not carried out when the
reset takes hold, including one whose execution cycle is the first reset cycle,
is carried out once after the reset ends. From the end of the reset the core
needs at most 4 cycles (2 to synchronize the request, 1 for the access and 1 for
the acknowledge flop), less than one ``reg_clk`` cycle, and the way back takes
3 or 4 ``reg_clk`` cycles as above. ``reg_ack`` thus rises at most 5
``reg_clk`` cycles after the reset ends, within the 8 that the interface gives.
A write carried out before the reset is undone by it, and a read carried out
before it returns the value from before, because the core-side read-data
register has no reset.

While the register domain is in reset, ``reg_ack`` is low, gated by that
domain's synchronized reset from the edge at which the reset takes hold, and
the core keeps all its state. After a register-domain reset, no new request
starts until the synchronized acknowledge is seen low, so an access the core is
still finishing is never taken for a new one.


Verification
------------

The self-checking testbench is written from the interface document by someone
other than the RTL's author, with a reference model, protocol checkers on every
stream, a port-layer model and a virtqueue model. Its runs are the following.

================ =========================================================================================
Run              What it covers
================ =========================================================================================
workload         Sustained mixed traffic, the throughput figure and the activity for power
latency          Response to completion latency, immediate answers offered at the same time
sdb              SDB FISes with many bits, back to back, followed at once by SSP RESPONSE frames
sense            Sense data of every length up to and beyond 96 bytes, and the sense-slot stall
errors           Immediate answers of every class, stray, repeated and crossing responses, status messages
backpressure     Random ready on every output stream and random valid on every input stream
core_reset       Core reset alone in mid-traffic, then an apply, new traffic and a first-cycle access
reg_reset        Register-domain reset alone in mid-access and a first-cycle access after it
registers        Every register, back-to-back reads of different values, snapshots and W1C flags
apply            Accepted and refused applies, with and without traffic, and full all-SATA layouts
================ =========================================================================================

The port-layer model names a SATA command's segments only by the global tag
that ``pl_cmd_tag`` gave it.


Test
----

The block is full scan with synchronous resets. Chains are no longer than 800
flops, as the specification asks, and no chain changes clock. The number of
chains follows from the flop counts.

============== ==========================================================================
Quantity       Value
============== ==========================================================================
Chains         20, chains 0 to 18 on ``clk`` and chain 19 on ``reg_clk``
Capacity       19 x 800 = 15,200 ``clk`` flops, 800 ``reg_clk`` flops
Needed         ceil(F / 800) chains for F ``clk`` flops, F from the first synthesis (see runs/)
``reg_clk``    Below 100 flops (request, 45 copies, 32 read data, acknowledge, 4 synchronizer)
============== ==========================================================================

The first plan estimated about 11,400 ``clk`` flops at 48 targets, which needs
15 chains and leaves four in reserve. The 19 ``clk`` chains are balanced to
within one flop at placement, and to within one clock leaf once they are
stitched again after the tree (583 to 616 flops in run 21).

Chains are stitched after the first global placement, and the flops of each
chain are ordered by placement as in "Low Power DFT by Scan Chain Reordering",
Chapter 3, which shortens the scan wiring and the toggling it causes. Once the
clock tree is built they are stitched again by clock leaf, each chain keeping
its clock. The ``clk`` leaves are cut into 19 groups of about equal flop count
by halving across the wider side of their places, the odd count split as 9 and
10 and so on down, each chain walks its leaves from the north edge by nearest
neighbour, and within a leaf its flops the same way. A shift path between two
flops on one leaf shares the whole clock path, so the early and late derates
cancel. With the LVT SDFHx2 that every scan flop is, and which repair may not
resize, such a path keeps about 14 ps of hold slack at FF against the 10 ps of
uncertainty, which is above the repair's margin. Between leaves that part near
the root the derates leave up to about 30 ps at FF, which in release 1.2 took
delay cells on 5,000 shift paths. Only the 536 steps from one leaf to the next
remain (run 21). The restitch stops the flow on a chain over 800 flops, keeps
the first stage of a synchronizer off every chain's end as the first stitch
does, and the scan shift simulation runs through every chain of the final
netlist, which is the scan-inserted netlist of the hand-off. ``scan_in`` and ``scan_out`` sit on the north edge east
of the clock pins, and ``scan_en`` gets a buffer tree of its own.

Every clock gate is an ICG cell behind rvst_clock_gate whose test enable is
``scan_en``, the one in each SRAM wrapper included, so in shift mode every gate
is open and every chain shifts. ``scan_en`` also holds every macro's chip
enable low, so the macros stay idle while their gates are open in shift. In
shift mode both clocks run at 100 MHz.

In functional mode a register group that keeps its value in most cycles is
clocked through a gate whose enable is the group's load condition. The gate
saves the clock of the idle flops and also takes their hold multiplexers out of
the logic. A gate's clock pin sees the edge before the registers behind it do,
so its enable comes from flops or a short decode of them. No enable takes a
ready or valid from the pins.

================================= ======================= =======================================================
Registers                         Gates                   Enable
================================= ======================= =======================================================
Store context and segment staging 2                       Command load
Matcher sense and completion      5                       Sense beat by half, stage 5 load and advance, sense
staging                                                   output load
Decoder request fields            1 per beat, 4           Beat taken at that beat index
Skid buffer entries               2 per buffer, 6         Entry free (count and write pointer)
FIFO entries (release FIFO,       1 per entry, 35         Push at that entry
lookup answers)
Output register spare entries     1 per stream, 3         Push
Builder pending and active        2                       Command load, and active register free
command
Matcher outstanding bits          16 groups of 32         Reset, a frame offer in the group, or a checked stage 3
                                                          message in the group
Allocator tables of a target      6 per target            Reset or layout (depth and SATA flag), also an
                                                          allocation or a release but not both (free count),
                                                          layout (pool end), also an allocation (head), also a
                                                          tail advance (tail), layout or a SATA allocation or
                                                          release (NCQ bitmap)
Register file, core side          1 per target, 1 per     Reset, or a write of that target's word, the counter's
                                  counter, 1 snapshot     event, the snapshot strobe
================================= ======================= =======================================================

A skid buffer's free entry loads the pins in every cycle, as described under
Streams at the pins, so its gate is open whenever the entry is free and closed
while it holds a beat. The data flops of the output registers stay on the
ungated clock. Behind a gate they were placed where the path from the pins'
ready missed the clock (see runs/). The allocator's free count has no hold arm
behind its gate, so the gate adds no logic to the count loop.


Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle at 53% starting utilization, counting standard
cells and macros. The outline is fixed at RTL freeze.

================================ ================================================================
Quantity                         Value
================================ ================================================================
Macro area M                     12 x 16.72 x 84 + 2 x 16.72 x 42 + 3 x 33.25 x 46.8 = 22,927 um2
Cell area C                      From the first synthesis, see runs/
Core area A                      (C + M) / 0.53
Core width W                     sqrt(1.5 A)
Core height H                    sqrt(A / 1.5)
South row width                  12 x 16.72 + 7 x 10 = 270.6 um
================================ ================================================================

The macros alone give A of 43,258 um2, a core of 254.7 by 169.8 um. The south
row needs W of at least 270.6 um, which is reached once C exceeds
0.53 x 270.6 x 270.6 / 1.5 - 22,927, or about 2,950 um2. Above that the
utilization sets the outline. As an example, the first plan's estimate of
7,000 um2 of cells gives A of 56,465 um2 and a core of 291.0 by 194.0 um.

The outline was fixed at RTL freeze from the synthesis of the frozen RTL at 24
targets, which gives C of 6,694.6 um2. The height is rounded to whole row pairs
(2.16 um) and the width to the placement grid, so the utilization at the
floorplan is 53.39%.

================================ ================================
Fixed outline                    Value
================================ ================================
Die and core width               288.576 um
Die and core height              192.240 um
Die area                         55,475.9 um2
Aspect ratio                     1.501
================================ ================================

The core fills the die. Later RTL changes keep this outline.

Macro placement
~~~~~~~~~~~~~~~

Each macro has every signal pin on one vertical edge in M4, the west edge in R0
orientation. The clock, chip enable, write enable and address pins are within
8 um of the top of that edge, the write data below them, and the read data at
the lower end (the lower 37 um of a fakeram_256x128). Only R0 and MY are used,
so the pin edge stays vertical and the clock and address pins stay at the top.

The twelve fakeram_256x128 banks stand in one row along the south edge, flush
with it, from west to east the eight segment banks and then the four context
banks. They form six back-to-back pairs, R0 for the west bank of a pair and MY
for the east one, so that every pin edge faces a channel of 10 um. A channel
between two pairs serves two pin edges, about 534 pins, and the two end
channels one each. The channels are too narrow for tapped rows, so they carry
wires only and are blocked for cells. The read data, 47 to 84 um below the band,
cost about 30 ps in a read cycle.

The NCQ table and the free-list bank form a back-to-back pair along the north
edge above the context banks, so that the completion pipeline's cycle 3 runs
about 100 um. The three sense banks stand along the north edge in the west
half, in R0 with their pins facing west towards the completion output stage,
each with a 10 um channel in front of its pin edge. The three banks and their
channels take 3 x 33.25 + 3 x 10 = 129.8 um, which fits in the west half.

The logic lies in the band between the rows, which is H - 84 - 46.8 um tall
under the north macros and H - 84 um elsewhere (63 um and 110 um for the
example outline). The decoder and completion output are in the west, the
allocator in the centre, the matcher in the east, and the frame builder and
segment lookup at the east edge. Macros obstruct M1 to M4 only, so signals and
straps cross them on M5 to M7.

Pins
~~~~

====== ====== ============= ==================================================================
Edge   Pins   Layers        Groups
====== ====== ============= ==================================================================
West   518    M4, M6        ``vq_req`` 259, ``vq_cpl`` 259
East   426    M4, M6        ``pl_seg_req`` 13, ``pl_seg_rsp`` 130, ``pl_cmd`` 146, ``pl_rsp`` 137
North  124    M5, M7        Register port 79, clocks and resets 4, scan 41
South  0                    Macro row flush with the edge
====== ====== ============= ==================================================================

Each interface takes one span of its edge, with its control bits first and then
each bus from bit 0, and no other interface's pin inside it. A pin slot is every
second track of a pin layer, two tracks clear of the supply straps, and the two
layers of an edge alternate, so 7 pins fit in 0.384 um and the largest span,
``vq_req``, is 14.9 um long. Spans are 1 um apart. Each span stands beside the
logic that it serves: ``vq_req`` at the foot of the west band by the segment
banks that the decoder fills, ``vq_cpl`` under the sense banks by the completion
output, ``pl_seg_req``, ``pl_seg_rsp``, ``pl_cmd`` and ``pl_rsp`` up the east edge
from the south row. ``pl_rsp`` first stood at the top of the east edge, beside
the NCQ table that a completion reads first, but its input stage then drew
logic into the north east corner, the point of the mesh farthest from the
bumps, and the static drop on VDD rose to 2.62% there (run 21). Directly above
``pl_cmd`` it is 2.39%, as in release 1.2. ``clk`` and ``reg_clk`` are on M7 at the north centre,
because a clock net above the leaf buffers may use only M6 and M7, with the
register port west of them and scan east. The integration notes give the span
of each interface. Release 1.2 left each bit's slot to the pin placer, which
spread ``pl_rsp`` over 65 um and put the bits of every bus out of order.

Layers
~~~~~~

============ ===============================================================
Layers       Use
============ ===============================================================
M1, M2       Standard-cell rails, signals
M3, M4       Signals, macro pins (M4)
M5           Signals, power straps over the macros and the logic
M6, M7       Signals, clock nets above the leaf buffers
M8, M9       Power mesh only
============ ===============================================================


Clocking
--------

``clk`` enters on M7 at the north centre. A root buffer under the pin drives the
spine buffer at the middle of the registers, which drives two region buffers,
and each region buffer drives twelve taps. The registers are split into the two
regions and then into the taps by halving each group across its wider side, so
every tap serves the same number of sinks and stands at the middle of them
(383 in run 13, and 95 or 96 in release 1.1, where most registers sit behind
the gates that hang higher up). The tree builder then builds and balances the trees below the
taps, four to six cells down to the registers. These trunk nets and every other
net above the leaf buffers run on M6 and M7. Only leaf nets use M1 to M5.

The depth of the tree sets the clock latency, and with it the spread between
early and late arrivals under the aging derates that hold repair has to cover.
Each level costs 25 to 40 ps at SS. The builder may space its cells up to
120 um. With 60 um it put two to four repeaters of its own on the trunk's nets
of release 1.0 (76 um from the root to the spine, up to 96 um from the spine to
a region), and then balanced every other branch to them. In run 13 (commit
cf23801) a register
is 8 to 10 cells from the pin, against 12 or 13 in release 1.0, and the latency
is 273.9 ps at SS, 204.4 ps at TT and 165.9 ps at FF, against 349.0, 259.2
and 208.7 ps. With the register gates of release 1.1 as well (run 17, commit
c2ab02d) it is 283.5 ps at SS, 209.8 ps at TT and 168.5 ps at FF.

The clock gates of the registers are moved to the middle of their registers and
hang on the spine, since a gate and its tree take the place of a region and its
taps. Where a gate's registers spread over more than half the core width (stage
5, stage 6 and segment staging), its tree is five or six levels deep, and the
gate hangs on the root instead.

Each macro's clock comes from its own clock gate in the SRAM wrapper, enabled
by the macro's chip enable, so the macro sees an edge only in the cycles that
access it. The gate stands half a channel out from the clock pin, and a BUFx16f
beside it drives the pin (25 fF), because the strongest ICG of the kit reaches
86 ps on that load at SS. The gate hangs on the nearest tap, and the builder
balances it with that tap's registers. Where it does so with a delay buffer of
its own between the macro's buffer and the pin, that buffer is taken out again.
The macros are then clocked early on purpose, as described below.

Early clocks
~~~~~~~~~~~~

Two kinds of sink need their clock ahead of the registers around them, and
the clock tree script moves them after the builder has balanced the tree.

The first registers behind the input pins capture data whose hold budget
counts from the mean clock arrival, through the reference register that the
port budgets name. That reference's clock path is derated early while the
capture path is derated late, and the two share only the root. At FF these
registers missed hold by 20 to 45 ps before repair and took about 600 delay
cells on the folded sources with release 1.4's 11 ps margin (run 26). The
clock check lets a port register sit up to 5% of the period (55.6 ps) from the
mean at every corner, so we aim them 40 ps ahead of the mean at SS, about
24 ps at FF (0.59 of it, the ratio of the latencies), and never more than
48 ps. The mean is that of every register clock pin of ``clk``, 11,460 of
them, as the sign-off takes it, so moving the 538 registers below by 30 ps
moves it by about 1.4 ps.

The script finds these registers by query after the tree. A register qualifies
when its D pin misses the hold margin, the worst hold path to it starts at an
input port, and its D pin keeps at least 100 ps of setup slack at SS before the
move. The virtqueue's input buffer, for example, holds 512 such registers
behind two clock gates. Where nine in ten of a gate's registers qualify, and
every register behind the gate and the gate's own enable keep the same setup
slack, the gate moves as a whole. Its clock pin joins another clock net, one that no gate
feeds and that is not part of the trunk, within 70 um, whose SS arrival brings
the gate's registers 40 ps ahead of the mean, within 10 ps, with each um of
distance counted as 0.1 ps against the choice. The arrival is read again with
the new branch in place, and the choice is made once more for what is still
missing. Registers outside such gates get a twin of their leaf buffer, driven
from the net two levels up. Scan chains are ordered by leaf after these moves,
so chain neighbours share their clock except at the steps between leaves. A
step from an early leaf to an ordinary one loses the lead at FF, about 24 ps,
and the flow repairs its hold like any other shift step's, which the
sign-off's shift mode then checks.

A macro's inputs have a hold time of 50 ps at every corner, against 203 ps or
more of setup slack at SS. A macro whose worst input misses the hold margin
has its gate's clock pin moved the same way, by twice its FF miss at SS and
by at most 40 ps. A move that does not raise the macro's worst input hold
slack by at least 2 ps is undone, since a branch that parts from the writing
registers higher up the tree loses part of its lead to the derates. The
registers that the moved macros write keep their clocks, and the macros' read
data leave earlier, so the paths from a macro's outputs lose up to the same
lead in hold and are repaired like any other end. The trunk's own nets are never used: with a gate on a
region net, that net broke its slew limit in run 29, and any load other than a
buffer would take a trunk net off M6 and M7.

The gains are limited by the nets that lie near the gates. In run 28 the two
gates of the virtqueue's input buffer found no net within reach beyond one
that puts their registers 27 to 29 ps ahead of the mean at SS on placement's
estimates, and 21 ps on the routed layout, where 40 were aimed at. On every
layout of release 1.5 the routed offsets came out smaller than the estimates,
and the sign-off's clock check read the port registers at most 39 ps from the
mean at SS, which it holds to 55.6 ps at every corner.

The kit's SRAM model charges 2.42 mW a macro for its clock pin at every edge,
selected or not, where a production SRAM gates its own clock when it is
deselected. Nearly all of the saving from the macro gates is therefore the
model's, and the rest is the toggling of the macro clock nets. On the bench's
workload, by the power check of run 13, the macros' clock pins draw 3.9 mW
against 41.2 mW in release 1.0, and the block 57.3 mW against 94.4 mW (both
estimates, on the macros' typical views). The clock tree draws 5.2 mW
against 5.1 mW: its macro nets now toggle only with the accesses (about 0.3 mW
less), but it has 41 more cells and 17 more gates that are clocked in every
cycle. With the register gates as well, release 1.1 (run 17) draws 48.6 mW,
of which 3.0 mW in the clock tree.

A macro's clock pin lies within 0.5 um of its top edge. In the south row that
edge faces the band, so the macro's buffer at the channel mouth drives the pin
over about 10 um, well inside the 60 ps clock transition limit. In the north row
the top edge is at the die edge, so the clock pins lie 42 to 47 um from the band
at the far end of their blocked channels. That net is about half the 84 um one
that the design review found over the limit. It keeps to M6 and M7 at double
spacing, and its slew is checked after the clock tree.
The same orientation puts the north macros' read data next to the band, which
serves the NCQ read and the sense read.

``reg_clk`` has a small tree of its own in the register region at the north
centre, under the same layer rule. The two clocks are asynchronous, and every
path between them is a synchronizer or a qualified crossing.

The macros need 50 ps of hold on every input at every corner. The first plan
expected one or two hold cells on about 2,600 macro inputs. With the early
macro clocks and the hold repair described under Timing margins, 938 delay
cells served the macro inputs in release 1.3 (run 23), and 65 do in release
1.5 (run 29).


Power grid
----------

The grid has rails on M1 and M2, straps on M5 and a mesh on M8 and M9 whose
straps are the block's supply pins. The M5 straps run over the logic and over
the macros, where they cross each macro's horizontal M4 supply bars. Their
pitch is chosen so that every 16.72 um macro is crossed by at least two straps
of each rail.

================ ============ =========== ===================================
Layer            Width (um)   Pitch (um)  Use
================ ============ =========== ===================================
M1, M2           0.018        rows        Cell rails
M5               0.12         5.4         Over logic and macro supply bars
M6               0.288        10.8        Stack between M5 and M7
M7               0.544        21.6        Stack between M6 and M8
M8, M9           2.0          10.8        Mesh and the block's supply pins
================ ============ =========== ===================================

The pitch is that of a VDD and VSS pair. M8 and M9 straps are at the kit's
widest (2 um), because the chip's bumps feed the mesh at single spots and most
of the drop is the current spreading out from them. With straps of 1.6 um at
21.6 um the drop was 3.9% (see runs/).

The static drop must stay within 2.5% per rail at TT, 17.5 mV of 0.7 V. The
macros draw 12 x 2.0 + 3 x 2.0 + 2 x 1.0 = 32 mW, or 46 mA, as the
specification states. The cells' power comes from the workload run's activity
(see runs/). The 2.5% is the block's own share, measured from its M8 and M9
pins, because the chip's drop to those pins adds to it.


Timing margins
--------------

Derates
~~~~~~~

Setup is checked at SS (0.63 V, 100 C) and hold at SS and at FF (0.77 V, 0 C).

================== ====== ====== =====================================================
Object             Late   Early  Derivation
================== ====== ====== =====================================================
Cells, data/clock  1.13   0.95   1 + 5% OCV + 8% aging, and 1 - 5% OCV
Nets               1.05   0.95   5% OCV each way
Macros             1.18   0.90   Typical view only, 1 + 10% + 8% aging, and 1 - 10%
================== ====== ====== =====================================================

Figures that rest on the macros' typical-only views are estimates. Maximum
transition is 100 ps on data nets and 60 ps on clock nets at SS. LVT is the main
flavour, SLVT stays below 25% of cells, and RVT may be used where there is
slack.

Hold
~~~~

Hold is met at SS and at FF, and FF binds. Gated and ungated registers are
clocked alike, with the same median arrival at FF within 1 ps, so the delay
that hold needs comes from the derates on the part of two clock paths that
they do not share. Clock reconvergence pessimism removal gives back the shared
part, so two registers on one leaf need nothing, while two registers whose
clocks part near the root differ by about 0.18 of their remaining latency, up
to about 30 ps at FF, and every check keeps 10 ps of uncertainty on top. The
first registers behind the input pins pay the same against the clock path of
the port budgets' reference register, and the macros have a hold time of
50 ps, so both are clocked early (see Clocking), and their median arrivals
are no longer those of the other registers. The hold cells therefore
follow the tree: shift paths take none within a leaf (see Test), and the rest
are repaired.

Hold is repaired once on the global route's parasitics, and again on the routed
layout where it misses there. Both repairs mend only the ends that miss their
margin. The repair's default also pads ends that meet the margin narrowly,
which in run 21 took 2,500 of 4,400 delay cells. After each repair, a delay
cell goes again where the worst hold path through it keeps the margin without
the cell's own delay at both corners, and the ends that a lighter load on a
shared driver then leaves under the margin are repaired once more. A repair
never removes a cell that a later one has made surplus, and in release 1.4 42
such cells padded inputs of output registers whose D pins were padded again
later (run 27).

The margin is 5 ps, the hold slack that we keep at sign-off, since the flow's
parasitics after routing now equal the sign-off's (see Parasitics). With the
router's own extraction the margin had to be 11 ps.

Parasitics
~~~~~~~~~~

Before routing, the flow estimates wires from a resistance and capacitance
per um of each layer. After routing it extracts the routed DEF with OpenROAD
and the kit's rules, as the sign-off does, in a process of its own. The
router's own extraction, from the same rules, read more capacitance than the
sign-off's on release 1.4's layout (run 26). Medians over the 62,021 nets,
with P10 to P90, of the flow's value over the sign-off's:

================== ===================== ===================== ==========
Nets               Capacitance           Resistance            OpenROAD
================== ===================== ===================== ==========
All                1.155 (1.049-1.457)   0.983 (0.975-0.991)   1.000
Mostly on M2       1.284                 0.983                 1.000
Mostly on M3       1.151                 0.984                 1.000
Mostly on M4, M5   1.080                 0.988, 0.992          1.000
Mostly on M6, M7   0.991, 0.962          0.988, 0.990          1.000
================== ===================== ===================== ==========

On the 200 worst ends of each check, the sign-off's slack was below the
router's by at most 1.3 ps for setup at SS and 5.5 ps for hold at FF (median
0.7 ps), and equal with OpenROAD's extraction. The estimates use layer values
fitted to the sign-off's extraction by routed length on each layer, over
45,467 nets. The kit's values are fitted to other designs.

======= ========================= =========================
Layer   Kit R, C (ohm, fF per um)  Fitted R, C
======= ========================= =========================
M2      46.2, 0.185               29.7, 0.186
M3      36.3, 0.154               31.3, 0.122
M4      20.3, 0.189               18.0, 0.177
M5      19.3, 0.172               19.0, 0.151
M6      11.9, 0.176               11.9, 0.169
M7      12.5, 0.147               12.5, 0.166
======= ========================= =========================

Setup repair still aims 45 ps past the clock at SS before routing. Extraction
explained only 1.3 ps of that target, and the rest covers the estimates
before routing and the repairs that follow them.

Port budgets
~~~~~~~~~~~~

================ ======== ========= ======= ============ ========= ========
Interface        Period   I/O delay Left    Uncertainty  Skew      Inside
================ ======== ========= ======= ============ ========= ========
Port layer       1,111    720       391     35           30        326
Virtqueue        1,111    500       611     35           30        546
Register port    5,000    2,500     2,500   150          30        2,320
================ ======== ========= ======= ============ ========= ========

All figures are in ps. "Skew" is the allowance for clock skew between the port
registers. The sign-off's clock check holds each port register within 5% of the
period (55.6 ps) of the mean arrival. The plan keeps the output registers
within 30 ps. The input registers that are clocked early (see Clocking) stand
up to 48 ps ahead of the mean at SS, which comes off their 326 or 546 ps, and
they are moved only where their setup slack before the move is 100 ps or more.
The early and late derates on the port registers' clock paths come on top and
are timed in the slack itself. The port layer's 326 ps are the tightest.

================================== ======== ==========================================
Port-layer path                    Budget   Use
================================== ======== ==========================================
Output register to pin             326      86 clock to output, 15 reset gate, 40 output buffer, 185 wire
``pl_cmd_ready`` to load enables   326      205 buffer tree to about 146 enables, 30 setup, 91 spare
Pin to input register              326      40 input buffer, 30 setup, 256 wire
================================== ======== ==========================================

The 185 ps of wire on the output side keep the port registers within about
50 um of their pins. The reset synchronizer beside the east edge has the same
allowance to the east gates. With the pin spans of release 1.3 those gates lie
within 30 um of each other along the edge, from ``pl_seg_req`` at 86 um to
``pl_rsp`` at 113 um. With ``pl_rsp`` at the top of the edge they lay about
97 um apart, and the synchronizer's second stage, placed between them, still
reached them with buffered wire and 92 ps of setup slack at SS (run 21). The west gates have the virtqueue's 546 ps for
the crossing of about 290 um. ``vq_cpl_ready`` drives 259 enables with the virtqueue's
546 ps and is easier.


Where the requirements override the first plan
-----------------------------------------------

The first architecture plan ("Rundu-VST architecture") had two points on which
the statement of work ("Rundu-VST requirements") wins.

The plan took every input ready straight from a flop. The requirements say that
no port accepts a transfer while the logic behind it is in reset. A ready flop
that was high when the synchronized reset rose keeps its value for one more
edge, at which the skid buffer behind it is cleared, so one beat would be lost
after the sender saw it taken. Every ready and valid at the pins is therefore
gated by the synchronized reset, as described under Units.

The plan put the north pins on M5 and M7 and gave ``reg_clk`` a tree without a
layer rule. The requirements allow only M6 and M7 for clock nets above the leaf
buffers. ``clk`` and ``reg_clk`` therefore enter on M7, and the ``reg_clk``
tree keeps its non-leaf nets on M6 and M7 like the core clock's.


Decisions from the review cases
-------------------------------

Four cases worked through the plan after the review are settled as follows and
are part of the design.

A SATA READ or WRITE of zero blocks is answered GOOD at once, without a frame,
because an FPDMA command cannot express zero sectors. A transfer of 65,536
blocks is encoded as a sector count of 0, which FPDMA reads as 65,536. A
transfer of more than 65,536 blocks is answered CHECK CONDITION with ILLEGAL
REQUEST and ASC/ASCQ 24h/00h (INVALID FIELD IN CDB).

An apply is accepted only when every free count equals its applied depth and
the release FIFO, the read-modify-write queues and the frame builder are empty.
The outstanding bits are not used for this test. A command holds its tag from
allocation, well before its frame's last beat is offered and the bit is set, so only
the free counts see every command that holds a tag.

A target is enabled only by its applied depth. During an apply
``vq_req_ready`` falls only at a request boundary, and allocation stops only
once the decoder is empty. The decoder never waits for beats that the apply
holds back, and the apply never waits for a request that cannot finish, so the
two never wait on each other.

The register port captures address, write flag and data in unreset ``reg_clk``
flops when a request starts, and holds them until the request flop and the
synchronized acknowledge are both low. The core uses only these copies. A core
reset keeps the core's acknowledge while the synchronized request is high, so an
access that the core finished before the reset is not repeated after it, and
one that the reset met before it was carried out runs once afterwards from the
copies.


Goals of release 1.5
--------------------

Release 1.5 rebuilds the layout with the six-byte change in the RTL and takes
area and power out where release 1.4's layout shows their causes. The RTL,
the function, the outline, the pins and their order stay as they are. The
goals follow from release 1.4's figures (run 25).

================== ========= ==========================================================================
Figure             Bound     Derivation
================== ========= ==========================================================================
placed_cells       57,000    59,285, less the 882 hold cells of the row below and about 10% of the
                             11,683 data-net repair cells from the extraction and the repair's own
                             causes, 57,235, rounded down, so that about 235 more must come from either
hold cells         2,500     3,449, less the 42 surplus cells, about half of the 740 at the port
                             registers and about half of the 940 at the macro pins, 2,567, rounded
                             down. At FF, an early clock of about 24 ps clears a miss of up to 19 ps
                             with the 5 ps margin, and the misses before repair ran from 20 to 45 ps
power_mw           49.0      49.05, less the switching and leakage of the cells taken out
setup_slack_ns     0.030     Release 1.4's 0.0445 may fall, but not below 30 ps, so that the slack is
                             not traded for area
================== ========= ==========================================================================

The hold cells are counted by the project's own check (``make check-cells``),
the others by the sign-off. The locked limits, the outline and the pins hold
as before, and the abstract must equal release 1.4's in pins and outline
(``make check-abstract``). The scan chains stay within 800 flops, the static
drop within 2.5% per rail, SLVT within 25% of cells and the clock nets above
the leaf buffers on M6 and M7. A cause of area that only an RTL change could
remove is written down for a later release.

ECO for the six-byte commands
-----------------------------

Release 1.4 decodes READ(6) and WRITE(6) for SATA targets. It was made as a
functional ECO on the routed release 1.3 database, which stayed as it was: the
RTL, testbench, constraints and flow that built it were frozen, and make
rebuilt it bit for bit. The RTL change and its tests were patches in eco/,
which make applied to a copy in the build folder (``make eco-source``).
Release 1.5 folds both patches into rtl/ and tb/ and rebuilds the layout. The
stage and its checks stay as the method for the next late change, and make
runs them only while eco/ holds a patch (eco/README.rst). The
change touches the decoder alone and adds no register. A 6-byte command gets
its transfer length from byte 4, with 0 read as 256, so the zero-length answer
never applies to it, and its LBA from byte 1 bits 4:0 and bytes 2 and 3. Byte
1 bit 3 is then an LBA bit, so the FIS takes FUA from it only for the longer
commands.

Finding the cone
~~~~~~~~~~~~~~~~

The patched copy is synthesized with the release's own script. No tool
computes a functional patch, so ``scripts/eco_cone.py`` finds it from the
routed netlist and the new one. Both are cut at the register outputs, inputs
and macro outputs, whose names match. The patch changes logic only behind the
decoder's registers, so only endpoints whose logic reads a ``u_decoder``
register are compared: register D pins, macro inputs and clock-gate enables.
Each is first simulated for one cycle from the same random states in both
netlists. Where the values agree, the SMT solver decides whether the two cones
are equal. It must also find a difference wherever the simulation did, which
guards its translation of the cells' functions.

On the routed release 1.3 netlist (commit 6c43a0c) 2,521 endpoints read the
decoder. 49 differ in simulation, the FIS bits of ``u_builder.pending_body``
that carry the LBA, the sector count and FUA. The solver proves 2,469 equal and
3 different: ``to_target``, ``outcome_check`` and ``outcome_asc[5]``, which
differ only for a 6-byte operation code and so never in random simulation.

Each changed endpoint is then driven from a copy of its cone in the new
netlist. The copy stops at every net that has the same values as a routed net
and that the solver proves equal to it (or to its complement, through a new
inverter). Where an endpoint is fed through buffers that serve it alone, the
new logic joins ahead of them, so its delay cells stay. Cells of the routed
netlist left without a load are removed. The result is 192 cells added, 163
removed and 52 pins rewired, with 128 nets of the new netlist matched. The
nets whose pins change are the 192 new ones and 343 of the routed design.

Placing and routing it
~~~~~~~~~~~~~~~~~~~~~~

The stage (flow/eco_function.tcl) reads the release 1.3 database, removes and
adds the cells and rewires the pins as the patch lists them, and places each new
cell at the middle of the pins it connects to. Only the new cells are legalized,
with every other cell locked. Fillers give way only where a new cell lands, and
the gaps are filled again. The nets whose pins changed are routed anew
incrementally. Slew, setup and hold are then repaired with every cell and net
outside the change held as it is, so a repair cell can only sit on a changed
path. Hold repair mends only the ends that miss the 11 ps margin.

Bounds of the ECO's goals
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's frozen check counts cells and nets against the release 1.3
layout. Fillers, which have no connections, are not counted. The goals of the
ECO's configuration follow from the cone above.

================ ====== ===========================================================================
Figure           Bound  Derivation
================ ====== ===========================================================================
cells_added      300    192 copied cells, and up to two repair cells for each of the 52 endpoints
cells_removed    170    The 163 swept cells, and a few more where a repair takes out a cell it replaces
cells_moved      20     None by design, since existing cells are locked, and a tenth of the cone
nets_rerouted    1,200  The 535 nets whose pins change, as many neighbours again for the router,
                        and the repair's nets
================ ====== ===========================================================================

The release 1.3 goals stood as before: 65 mW of power on the bench's workload,
61,000 placed cells and 6,000 hold cells.

Spare cells
-----------

From release 1.6 the layout carries spare cells, so that a small change after
the base masks are made needs only new metal and via layers. A spare is a
placed, powered cell with its inputs tied low and its outputs open. A later
change cuts a spare's inputs off the tie net and wires it into the logic on the
metal and via layers alone. Every instance then keeps its master, place and
orientation, which the sign-off's frozen check holds an ECO'd layout to, and
every layer below M1 stays as it is, which ``make check-base-layers`` finds by
comparing the two GDS files layer by layer.

Mix
~~~

The spares sit in clusters, each with one of every function below and its own
tie cell. The mix is what a hand-made fix of a few endpoints of this design
takes. Most such fixes invert a term, add one to a sum of products, or choose
between an old and a new value. The kit has no two-input multiplexer, so a mux
is an AO22 with one of the inverters on its select. The logic spares are LVT,
at the drives with the least delay behind a wire, since a metal-only fix cannot
change a cell's threshold later and LVT has no cap. The flop and the clock gate
are the design's own types, the LVT scan flop and the RVT gate.

=============== ===================== ======= =============================================================
Function        Cell                  Count   Use
=============== ===================== ======= =============================================================
inverter        INVx2_ASAP7_75t_L     2       Polarity, and the select of a mux
buffer          BUFx4_ASAP7_75t_L     1       A longer wire, or delay on a fix's hold path
nand            NAND2x2_ASAP7_75t_L   1       Product terms, with the inverters any two-input gate
nor             NOR2x2_ASAP7_75t_L    1       Sum terms
and_or_invert   AOI21x1_ASAP7_75t_L   1       Adding a term to a product or a sum
or_and_invert   OAI21x1_ASAP7_75t_L   1       The same in the other polarity
xor             XOR2x1_ASAP7_75t_L    1       Parity, comparisons and a conditional inversion
and_or          AO22x1_ASAP7_75t_L    1       A two-input multiplexer with one inverter
flop            SDFHx2_ASAP7_75t_L    1       One more register stage or a held state bit
clock_gate      ICGx1_ASAP7_75t_R     1       A gated clock for new registers
=============== ===================== ======= =============================================================

A cluster is 11 spares and a TIELOx1, 6.4 um wide and 1.74 um2 in area.

Reach
~~~~~

A spare at a distance *d* from the path it joins lengthens the route by up to
*d* before it and *d* after it. The first part is driven by the design's own
cell, most often an INVx1 in RVT, the second by the spare. At SS with the
aging derate and OCV, with 40 ps at the input and one load of 1 fF, the Liberty
tables and the wire estimate (0.162 fF and 24 ohm per um) give:

===================== ============ ============ ===========================
Driver                Delay, ps    Per um, ps   Delay at 20 um of wire, ps
===================== ============ ============ ===========================
INVx1 RVT (design)    25.8         1.23         51.7
INVx2 (spare)         16.4         0.55         27.8
NAND2x2               24.4         0.49         34.1
NOR2x2                19.9         0.42         28.4
AOI21x1               19.7         0.95         39.7
OAI21x1               24.0         0.94         43.7
XOR2x1                37.1         0.79         50.7
AO22x1                39.2         0.83         56.1
BUFx4                 46.2         0.18         48.6
===================== ============ ============ ===========================

A fix through the slowest spare, the AO22 of a mux leg, thus adds about
39.2 + (1.23 + 0.83) *d* ps. The setup goal keeps 30 ps at SS, so the fix fits
on an endpoint whose slack is at least 69.2 + 2.06 *d* ps before it, and an
inverter at least 46.4 + 1.78 *d* ps. We set the reach *R* to 20 um. A mux leg
then costs 41 ps of wire and needs 110 ps of slack, which 98.7% of the 26,088
timed endpoints of release 1.5 had at SS, and an inverter needs 82 ps, which
99.7% had. A reach of 10 um would open another 0.6% of the endpoints to a mux
leg, for about six times the clusters, since a cluster's cover (the reach less
its 3 um spread) would fall from 17 to 7 um. The reach is measured between
cell centres along x and y, as the router measures a wire.

This prices one spare spliced into a path that has slack. A fix that adds a new
path, such as the select of several mux legs, carries that path's own delay
and fanout, which the change must time on its own; a select net to legs 40 um
apart needs one of the BUFx4s. The check holds one spare of each function
within *R* of every logic cell, and only one is assured. Clusters stand about
34 um apart where they tile, so two or three lie within *R* of most cells, but
a fix that needs two flops on one gate or three mux legs may have to reach the
next clusters, at the cost above for the longer wire.

Count and placement
~~~~~~~~~~~~~~~~~~~

The clusters are placed by query after the first global placement and the
repair that follows it, before legalization (flow/spares.tcl). Each logic cell
is taken where legalization will put it (a cell on a macro at the macro's
nearest edge). Clusters are then chosen one at a time on a 1 um grid off the
macros and their halos. A cluster serves logic cells within *R* less 3 um of its
centre, since a legalized cluster spreads over 3 um. Each step takes the
unserved logic cell with the fewest unserved cells within that distance, and
places the next cluster at the allowed point within that cell's reach that
serves the most unserved cells, up to 1,000. A cover that took the densest point
first would leave stragglers between full clusters, each taking a cluster of its
own. Because a cluster serves at most 1,000 logic cells, clusters stand closer
together where the logic is dense than the reach alone asks. A last pass
removes a cluster whose cells the others can all take. The cluster's cells are
set side by side in the two row segments nearest its centre, and the legalizer
then settles them into the gaps.

From release 1.8 the count is fixed at 86 clusters (``spare_cluster_count``),
which the spare check holds. The cover takes some 82 to 83 of them, and each of
the rest goes to the logic cell that lies farthest from every cluster. Pins
count as logic cells, since repair buffers port nets beside them. A cluster
whose centre lies in the port layer's region joins the region's group, because the
legalizer keeps other cells out of a region. In run 37 the clusters at the
east edge ended outside the region, and port registers were 27.6 um from a
spare.

Repair after the clusters are placed adds cells that the cover could not
foresee. The scan chains' feeds from their pins in the middle of the north
edge run up to 180 um to the outer chains, and repair buffers them across
empty rows. Before each legalization of the clock tree, global route and ECO
stages, a cell that is free to move and lies more than *R* less 3 um from
every cluster centre is moved towards the nearest one until it is within that
distance (flow/spare_reach.tcl). In run 39 this moved 533 cells by at most
4.6 um at the clock tree stage and 454 by at most 1.2 um at the ECO, most of
them a fraction of a micron. After the clock tree is built, a spare flop whose
leaf has lost every other register to the early branches joins the nearest
ungated leaf, since a flop alone on a leaf is not on the clock as the check
reads it (two in run 37).

A grid fixed before placement would put clusters in the macro channels and the
corners where there is no logic, and would need as many again to follow the
logic's outline, which the data flow sets. Placed after the first global
placement, the clusters follow the logic as it stands. At about 86 clusters
the spares are some 950 cells, 2.5% of release 1.5's 38,206 logic cells and
1.7% of its placed cells, and 150 um2, about 1.7% of the standard-cell area of
some 8,600 um2. The spares take that share of the rows' free space, which the
placement density of 0.50 leaves at about half of the rows. The clusters are placed once the
design's own cells are, and the later stages place around them.

Connection
~~~~~~~~~~

Each cluster's inputs are tied through its own TIELOx1, which drives 25 pins
within a few microns. The tie net is dont_touch, so repair leaves it whole.
Liberty gives TIELOx1 no capacitance or fanout limit and the constraints set
none, and a constant net has no transition to check. No spare output is
connected, so no spare is on a functional path and none is on a scan path.

The spare flops are not in a chain. Stitched now, each of the 86 would be a
shift step between two clusters on leaf nets of their own, and would take shift
hold cells there for as long as it stays unused. A change that uses a spare
flop as a register must keep the block full scan. It cuts the chain between two
neighbouring flops of the same clock leaf, joins the spare's SI to the first
and its QN to the second, and moves SE from the tie net to the nearest leaf of
the ``scan_en`` tree, all on metal. The chain then grows by one, within the 800
limit, and the new shift step is timed by the sign-off's shift mode and mended,
where it misses hold, with the cluster's BUFx4. The scan shift simulation
traces the chains from the netlist, so it follows the change.

The flops' clock pins are on the core clock's tree. A tied clock pin makes an
unclocked register, which the timer reports, whereas a flop on the tree is one
more sink, 86 among 11,443, which the tree builder balances as any other. It
costs the power of 86 clock pins. A change that needs a gated clock moves the
flop's clock pin to a leaf net of that gate that drives registers, such as the
context store's staging gate. A macro's clock net must never take one, since
the macros are clocked early on purpose (Early clocks), and a flop there would
launch that much early and lose it from its hold.

The clock gates' clock pins are tied. A gate on the tree would be a branch with
no register to balance, and would draw clock power for nothing. The timer takes
a gate with a tied clock as untimed and reports no unclocked pin for it, and the
sign-off's timing checks pass with the 86 in. A change that uses one joins its
clock pin to a leaf net of the core clock, which puts its registers one gate
later than their neighbours, 25 to 40 ps at SS. The change must time hold from
those registers and their setup into them, and the gate's output transition,
since an ICGx1 drives only a few registers within the 60 ps clock limit.

Kept through the flow
~~~~~~~~~~~~~~~~~~~~~

Every spare and its tie cell has the source type USER, which nothing else in
the layout has and which the DEF keeps. The flow finds them by it
(``is_spare`` in the settings). The spares and the tie nets are dont_touch,
but the flops, since the tree builder stops at a dont_touch sink. The flops
are scan flops, which repair may not choose, so it leaves them as they are.
After the first legalization each spare is FIRM, so later legalizations place
around it, and ``make check-spares`` compares every spare of the final layout
with the placed one. The scan reorder after the clock tree and the floorplan
check leave them out of the chains. The surplus pass after hold repair takes
out hold buffers and delay cells only, and the cell count classes the spares
by function, never as hold cells. The hand-off netlist is written from the
final database with the spares in.

The equivalence proofs of the placed, routed and final netlists take the
registers as free, not paired one to one, so a spare flop whose output reaches
no port or register, and a gate that drives nothing, cannot change a compared
output. A change that uses a spare flop is proved the same way, with the new
RTL as the reference.

The ECO stage of release 1.4 adds, places and repairs cells, so it is no method
for a metal-only change. Release 1.7 adds one that maps a change onto the
spares (Metal-only ECO for the NCQ priority).

The hand-off table ``spare_cells.txt`` lists each spare with its function,
place, orientation and tie net (integration notes, Spare cells).

The six-byte change as a worked case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's change (run 24) altered 52 endpoints. A hand-made fix of it
would give each of the 49 FIS bits of ``u_builder.pending_body`` a new mux leg
for the 6-byte fields, one AO22 each with one shared inverter on the select. It
would decode the two operation codes (08h and 0Ah, seven bits in common) with
about four NAND or NOR gates and two inverters, test byte 4 for zero, which
reads as 256 blocks, with about four AOI or OAI gates and a NAND, and mend the
next states of ``to_target``, ``outcome_check`` and ``outcome_asc[5]`` with
about three AOI or OAI gates. That is about 49 AO22s, 3 inverters, 5 NAND or
NOR gates and 7 AOI or OAI gates, some 65 cells, and the select net reaches 49
legs, which needs several BUFx4s. The ``pending_body`` flops lie between x = 83
and 161 um in the middle band. Within 20 um of them the spares hold 17 AO22s,
and within 40 um 30. The mux legs are therefore beyond what the spares hold,
and such a change still needs every layer. What the spares serve is a fix of a
few endpoints in one place, such as a wrong term in a decode or one more
register stage.

Goals of release 1.6
~~~~~~~~~~~~~~~~~~~~

The function, the RTL, the testbench, the outline, the pins and their order stay
as in release 1.5, and the abstract must equal release 1.5's in pins and
outline. The goals of release 1.5 hold with the spares counted: at most 57,000
placed cells, at most 2,500 hold cells by the project's count, at most 49.0 mW
at TT on the workload, and at least 30 ps of setup slack at SS. The spares add
about 1,030 placed cells against the 2,250 that release 1.5 left under the
bound. Their leakage at TT is under 1 uW, and the 86 flop clock pins and their
share of the leaf wires add some tens of microwatts at 900 MHz, against the
0.35 mW that release 1.5 left under the power goal. The spare check (``make
check-spares``) holds every function within the reach and the counts to the
mix.

Metal-only ECO for the NCQ priority
-----------------------------------

Release 1.7 sends a request to a SATA target whose virtio task attribute is
HEAD with PRIO = 10b, high priority, in Count 15:8 of its FIS (interface,
Register Host to Device FIS). It is made on the routed release 1.6 layout,
which make rebuilds as it was, with the spare cells alone: no cell is added,
removed, moved or resized, and only wires and vias change, so the tile's next
tape-out keeps every base mask. As for release 1.4, rtl/, tb/, the constraints
and the flow stay as they are, the RTL change and its tests are patches in eco/
that make applies to a copy, and the ECO has its own sign-off configuration with
the same limits, a frozen table and its own goals. ``ECO_METHOD = metal`` in
scripts/eco.mk selects the metal-only stage, and any other value selects
release 1.4's stage, which adds and places cells.

The change by hand
~~~~~~~~~~~~~~~~~~

The builder's first SATA beat carries FIS bytes 0 to 15, and byte 13 is beat
bits 111:104. Those bits come from ``active_body``, which the decoder fills
with zero for a SATA command. ``active_attribute[2:0]`` holds the TASK
ATTRIBUTE code that the decoder made from the virtio task attribute
(interface, the task attribute table): 000b SIMPLE, 010b ORDERED, 001b HEAD
OF QUEUE and 100b ACA. The patch replaces bits 111:110 of that beat with the
priority, 10b when the code is 001b and 00b otherwise. The decoder never makes
another code, but the flops can hold any, so the compare takes all three
bits. Each bit reaches the
output register as one net, ``in_data``, which feeds both of its flops
(``out_data`` and ``spare_data``). In the routed release 1.6 netlist these are
the outputs of two gates ahead of two buffers near x = 182 and 199 um, y =
108 um, and the nets stay whole through the rest of the mux. With S for "SATA
and beat 0" the fix is

* ``in_data[110]`` becomes ``in_data[110] & ~S``,
* ``in_data[111]`` becomes ``S ? HEAD : in_data[111]``, with HEAD =
  ``a0 & ~a1 & ~a2``.

The routed netlist already has ~S as a net, since the same select puts the
NCQ tag into the beat, and the attribute flops give ~a0, ~a1 and ~a2 on their
QN pins. By hand that takes one AND for bit 110, which an AO22 with one pair
left on its tie net gives, and for bit 111 a NAND2 and a NOR2 for HEAD, an
inverter for S and an AO22 for the mux: five spares, two of them AO22s.

The output register's flops lie at x = 210 to 217 um, y = 107 um. Within the
reach R (20 um) of them stand clusters 35, 37, 39 and 40, 13 to 19 um away,
each with one of every function, so the hand fix fits there with the two
AO22s from two clusters. Its inputs come from the west, though. The attribute
flops are at x = 107, 145 and 157 um, and the ~S net and the two ``in_data``
gates lie between them and the register. Spares beside the register would
therefore take long wires from those inputs and back to the buffers. The
mapping below puts them nearer the middle of their pins.

The nets that change are the new outputs (one for each spare used), the two
``in_data`` nets, which lose their buffer and gain a spare input, the nets that
gain a spare input (~S and the three attribute outputs), and the tie net of
each cluster whose spare is used. By hand that is 5 + 2 + 4 and two to four tie
nets, 13 to 15. No other net may move.

Slack expected
~~~~~~~~~~~~~~

In release 1.6 the ``in_data[111]`` buffer's input has 257.6 ps of setup slack
at SS and 61.4 ps of hold slack at FF, and ``in_data[110]``'s 381.2 and
63.7 ps. One AO22 and 30 um of wire on that path cost about 39 + 2.06 x 30 =
101 ps (Reach), which leaves some 150 ps at SS. The new paths start at the
attribute flops, whose outputs had over 550 ps of setup slack at SS. Through
three gates and up to 70 um of wire they take about 250 ps, so their setup
slack stays above 300 ps. Every new path adds gates and wire and no clock
delay. That holds for the ``in_data`` paths, but not for every path the change
makes. The attribute flops are clocked behind the builder's active gate while
the output register is on the ungated clock, so a new path from them starts
up to some 30 ps late at FF (Hold), and its three gates and 50 um of wire, some
60 ps at FF, must cover that and the flop's hold. The nets that gain a spare
input are routed anew, and an old branch that comes out shorter takes hold
slack from its old loads, which the flow left only 5 ps above the margin.
Hold is therefore timed on the whole ECO'd layout, not only through the
spares. A slew or setup miss would be mended with the cluster's BUFx4, or
with a second spare of the same function nearer the load, and a hold miss with
a BUFx4 or the two INVx2s of a cluster in series on the new branch, since the
router cannot be asked for a longer wire. No resizer, buffering or placement
repair runs.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The patched copy is synthesized and its cone found as for release 1.4
(``make eco-cone``). The four changed endpoints are the D pins of
``out_data[111:110]`` and ``spare_data[111:110]``. The resynthesized cone
rebuilds the whole output mux of both bits, 10 cells of 7 kinds that the
spares do not have, so ``scripts/eco_spares.py`` does not copy it. It looks
for a patch net instead.

* A net of the routed netlist within four cell levels of a changed endpoint is
  a patch net if, for every input, each endpoint behind it takes its new value
  with the net held at 0 or at 1, and endpoints that share it agree on which.
  The solver decides both. The patch nets are the two ``in_data`` nets, each
  serving its two flops.
* The new value of a patch net is sought over a few routed nets: the old patch
  net, the registers that only the new logic reads (the attribute flops), and
  the nets within four levels of it. The solver drops each one whose removal
  leaves the value a function of the rest, and tabulates that function on the
  inputs that can occur.
* Exact synthesis, again in the solver, finds the fewest gates of the spare
  functions (inverter, NAND2, NOR2, AOI21, OAI21, XOR2 and AO22, with the tie
  net as a constant 0) that give the table. Bit 110 takes one AO22 and bit 111
  three gates, one fewer than by hand. An AO22 gives ``~a1 & (~S | ~a0)``, an
  XOR2 of it with ~a1 gives ``~a1 & S & a0``, and a second AO22 gives
  ``in_data[111] & ~S | ~a1 & S & a0 & ~a2``.
* Each gate takes the free spare of its function nearest the middle of its
  pins, repeated until the choice settles. A leaf is taken from the nearest
  copy that the routed netlist's buffers make of it, and a leaf whose nearest
  copy is still more than 25 um from its spare gets a spare BUFx4 beside its
  driver, so that no register output drives a long new branch. The attribute
  flop of bit 2 stands 54 um from the second AO22, which takes ~a2, and the
  first layout without that buffer missed the 100 ps slew limit there by 24 ps.
* The solver proves the mapped gates, each with the Liberty function of its
  spare's own master, against the resynthesized netlist at every endpoint
  behind the patch nets before the patch is written, and the sign-off's
  equivalence check proves the whole layout.

The layout stage runs in three sessions (flow/eco_metal_apply.tcl,
eco_metal_route.tcl and eco_metal_finish.tcl). The first connects the spares on
the release 1.6 database: each used input comes off its tie net, the output
takes a new net, and the patch nets' loads move to the new outputs. The nets
whose pins changed lose their wires. The router moves neighbours and clock
trunks, and neither fixed wires nor dont_touch stop it, so the second session
reads the patched layout as DEF and makes every other net special. The window
is the box round the cells of every changed net, widened by 10 um. A net with a
wire in the window keeps its wiring as special wiring, which the router can
neither move nor reroute, and the rest are set aside. Only the changed nets are
then routed. A changed net that leaves the window stops the stage, since the
router could not see the wires set aside there. ``flow/eco_splice.py`` takes
the changed nets' wiring back into the patched layout. The third session reads
the result and runs the router's rule check over the whole layout, which
finds a short or a spacing fault against any wire, and checks placement,
routing and the grid. It fails on a slew or capacitance miss and on a setup or
hold miss anywhere at either corner, and then writes the database, netlist,
abstract and timing.

The frozen table
~~~~~~~~~~~~~~~~

The sign-off's frozen check compares the ECO'd layout with the release 1.6
layout as make rebuilds it. It keeps the base layers (every cell, spare and
fill cell with its master and place), pins, pin order, outline, ports and the
clock tree, and the layers V7, M8, V8 and M9, which carry power alone. M1
cannot be held. Every cell pin is an M1 shape that the router reaches through
a V1 via, whose lower enclosure lies on M1, so every connection made to a spare
and every one taken off a tie net changes M1, as does every V1 via of a net
routed anew. The first sign-off run with M1 in the table failed on 14 such
changes, all on the changed nets. Signal wires never run on M1, since routing
starts at M2, and the new vias' enclosures on M1 lie inside the pin shapes, so
the M1 mask itself comes out unchanged in the GDS comparison (run 34). The project's own GDS comparison then shows which masks
the change touches and fails on any layer below M1.

Goals of release 1.7
~~~~~~~~~~~~~~~~~~~~

The ECO's configuration asks for no cell added, removed, resized or moved, at
most 40 nets rerouted, at least 30 ps of setup slack at SS and at most 49.0 mW
at TT on the workload. The bound on nets is the 15 of the worked case with
room for a second spare on each new branch, a buffer on each leaf and the tie
net of every cluster used. The project's hold-cell count stays at most 2,500, and
the ECO adds none. The release 1.6 configuration still signs off the base, whose
final DEF keeps release 1.6's SHA-256.

Speed grade of release 1.8
--------------------------

Release 1.8 is a respin of the block with the core clock at 1.000 ns (1.0 GHz)
at the same aged SS corner, with release 1.7's NCQ priority in the sources. The
derates, uncertainties, transition limits, layers, SLVT cap, drop limit, scan
rules, throughput and latency stay as the specification states, and so do the
outline and every pin. The port budgets stay in picoseconds, so the port
layer's 720 ps now leave 280 ps inside the block, 28% of the period. Every
figure below that is not marked otherwise comes from release 1.7's routed
layout (run 35) timed again at 1.000 ns with the sign-off's SS parasitics and
derates.

What release 1.7 shows at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.000 ns release 1.7's layout misses setup by 67.4 ps, with 6.79 ns of TNS
over 346 endpoints. Every one of them is a port-layer path. Inside the block
each path keeps its slack at 1.111 ns less 111 ps, so no register-to-register
or macro path misses.

=============================================== ========= =========== ===========
Endpoints                                       Missing   Worst (ps)  Start
=============================================== ========= =========== ===========
Lookup answer register (``u_lookup_output``)    130       -67.4       ``pl_seg_rsp_ready``
Command register (``u_builder.u_output``)       146       -48.3       ``pl_cmd_ready``
Response input buffer (``u_matcher.u_input``)   63        -42.2       ``pl_rsp_*``
Lookup input buffer (``u_lookup_input``)        7         -13.7       ``pl_seg_req_*``
=============================================== ========= =========== ===========

Two causes account for nearly all of it. The registers behind both readys
(lookup answer and command) carry a hold cell on the ready's path (37 to 39 ps)
and are clocked ahead of the mean. The lookup answer's valid register is
50.2 ps ahead at SS, because the early-clock move took it: its D pin has a
hold path from a port. The response
input buffer's data pins each carry a 127 ps hold cell (HB4xp67) behind the
pin, where the hold miss at FF asks for about a third of that. Neither is a
logic depth problem: without the hold cells and the early clock, the ready
paths have two gate levels and a buffer tree, and the data paths an inverter
pair.

Port paths in 280 ps
~~~~~~~~~~~~~~~~~~~~

The sign-off counts a port's budget from a reference pin at the mean clock
arrival of the registers. That pin's clock path is derated late for setup and
early for hold, against the capturing register's early and late derates, and
the two paths share only the root. With a latency of L at SS, an input path
therefore loses about 0.18 L of setup to the derates, and an output path the
same. With the LVT tree of release 1.7 at 1.000 ns L was 320 ps (run 36), or
59 ps a side. At FF the same derates cost hold about 0.18 of the FF latency,
about 28 ps, with 10 ps of hold uncertainty on top.

=============================== ======= ===============================================================
Port-layer input at 1.000 ns    ps      Use
=============================== ======= ===============================================================
Left after the 720 ps budget    280
Setup uncertainty               35
Derates on the clock paths      45      0.18 of the SLVT tree's 250 ps of nominal latency
Setup time                      15      SLVT scan flop
Inside, at SS                   185     At most 155 for the goal of 30 ps
Hold at FF                      43      28 of derates, 10 of uncertainty, 5 of margin
Same, at SS                     about   The path's own delay counts, at about 2.4 times its FF delay
                                103
=============================== ======= ===============================================================

So an input path from a pin has a window of about 100 to 155 ps of delay at SS,
which its port buffer (30 to 37 ps) and logic must fill without the setup time
or hold delay that a misplaced clock costs. A port register clocked 20 ps
from the mean at SS takes that much from one side of the window. The output
side is the same with the derates on the launch: 280 - 35 - 45 leaves 200 ps
for the clock to output (about 70 ps for the SLVT scan flop with its load),
the select, the port's drive and the wire.

Release 1.7's output register took the ready into every data flop, so its
data could not both be offered by 200 ps and take the ready within 185. The
output register is therefore a two-entry buffer: the ready reaches only the
count, the valid flop and one pair of read selects for each 16 bits, and the
pins are driven from the entries through an AND-OR gate. The pins see the same
stream as before, a beat pushed in one cycle is offered from the next, and
in_ready still falls only with both entries full.

Changes for the grade
~~~~~~~~~~~~~~~~~~~~~

======================================== ========================================================================
Change                                   Cause (run 36)
======================================== ========================================================================
Output register as a two-entry buffer    The ready into 146 data flops missed by 15 ps at global route
Port region along the east edge          The response input buffer stood 144 um from its pins
SLVT scan flops and port buffers there   Each saves 10 to 15 ps on a path of 185
SLVT clock tree and clock gates          The mean arrival at SS fell from 320 to 277 ps, with 8 ps a side of
                                         derates; the RVT gates had made the tree slower at SS than at FF
LVT and SLVT delay cells only            An RVT delay cell costs about 2.8 times its FF delay at SS, an LVT or
                                         SLVT one about 2.4 times
Delay behind the port buffer             Repair padded D pins shared with internal paths, and stopped at
                                         their setup margin while the pin's own path had room
Last hold pass at 5 ps of setup slack    Hold is a limit and the 30 ps setup margin a goal
Leaf twins at the mean for the port      The port region's branch reached the ungated port registers about
layer's ungated registers                20 ps from the mean at SS
Sizing toward the goal in the ECO stage  After hold repair the last paths under 30 ps ran through RVT and LVT
                                         gates and hold buffers, read selects driving 16 selects and port
                                         buffers that repair may not touch; each swap keeps 2 ps of hold, and
                                         the slowest stages of a path go first
Hold paid back behind the ports          On the port layer's input control paths an SLVT gate gives about
                                         5 ps of setup at SS for each ps of hold at FF, and a delay cell at the
                                         gate's input costs 2.4. Sizing may take hold below the margin where
                                         one delay cell pays it back within the goal (run 39).
Segment staging copy per bank            1,046 repair cells between two banks 71 um apart
Second M8 and M9 straps                  The VDD drop was 2.58% at 1.0 GHz with release 1.7's mesh
Early port offset 25 ps, cap 35 ps       The port skew limit is 50.0 ps at 1.000 ns
APPLY_BUSY through the refusal pulse     The bench's apply run polled STATUS in the cycle an apply ended
                                         refused and read neither busy nor refused
======================================== ========================================================================

A register that also drives another interface, such as the core reset's
second synchronizer stage, stays out of the port region. The reset's path to
the virtqueue gates, 290 um away, met with 114 ps to spare at global route, so
it keeps release 1.7's single second stage, as the sign-off's crossing check
asks.

Port register skew
~~~~~~~~~~~~~~~~~~

The clock check holds each port register within 5% of the period of the mean,
50.0 ps at 1.000 ns. Release 1.7's widest was the lookup answer's valid
register, 50.2 ps ahead of the mean at SS (34.2 at TT, 25.0 at FF), which the
early-clock move had taken because its D pin has a hold path from a port. At
1.000 ns no register behind a ready keeps the 100 ps of setup slack that the
move asks for, so the move takes only the input buffers' entries, behind their
gates. It now aims 25 ps ahead of the mean at SS and never more than 35 ps,
which leaves 15 ps for the routed clock and the mean's own shift. Measured
from release 1.7's valid register, a lead at SS is about half as much at FF
(25.0 against 50.2 ps), so the move clears only small FF misses, and the port
layer's control flops rely on delay behind the port buffer instead.

Pipeline stages
~~~~~~~~~~~~~~~

Inside the block every stage keeps its cycle count. Release 1.7's slack at
1.111 ns, less 111 ps, gives each stage's standing before any repair aimed at
the new clock.

================================================== ============ ==========================================
Stage                                              At 1.000 ns  Note
================================================== ============ ==========================================
Allocator count loop                               +50 ps       One cycle, as the specification asks
Completion matcher                                 +3 ps        31 endpoints under the 30 ps goal
Context bank read into the matcher                 +110 ps
Request decoder                                    +24 ps       One endpoint under the goal
Register port, core side                           +7 ps        Eight endpoints under the goal
Frame builder                                      +129 ps
Context store                                      +69 ps       Segment staging to the banks, see below
================================================== ============ ==========================================

The completion latency is exactly 8 cycles in release 1.7's bench, the
specification's bound, so no stage of the completion path may be retimed into
another cycle. Its 31 endpoints need 27 ps at most, which repair reaches with
faster cells. The allocator's loop (an allocate and a release to one target in
one cycle leave the count as it is) keeps its one-cycle form. The allocator
trial at 1.000 ns (``make allocator-trial``, run 36) gives the loop +88.1 ps at
24 targets and +58.5 ps at 48, since synthesis sizes it for the faster clock,
so the grade holds over the specification's range of targets.

The segment staging register feeds each 128-bit segment to the two banks of
its segment, the even-tag and the odd-tag bank, about 70 um apart, and in
release 1.7 its nets took 1,046 repair cells. It is split into one copy for
the even banks and one for the odd banks, each behind its own clock gate, both
loaded with the command. That adds 512 core-clock flops, about 27 to each of
the 19 core-clock chains, which stay under 650 flops against the bound of 800.

Power and drop
~~~~~~~~~~~~~~

Release 1.7 draws 48.4 mW at TT on the workload, of which 38.1 mW in the macros
(32 mW stated, the rest from their Liberty views) and 10.3 mW in the cells. At
1.0 GHz the workload runs the same cycles in less time. With the cells'
switching and the macros' Liberty share scaled by 1.111 and the stated 32 mW
held, the estimate is 32.0 + 1.111 x (48.4 - 32.0 - 2.3) + 2.3 x 1.3 (leakage
with faster cells) + 0.5 (the second segment copy) = 51.2 mW. If the stated
macro power scaled too, it would be 54.7 mW, over the goal of 54.0 mW, so the
sign-off's power check on the 1.0 GHz layout decides.

The drop grows with the current. Release 1.7's VDD drop was 2.37% at the NCQ
table in the north-east, and VSS 2.08%. Scaled by 51.2 / 48.4, VDD reaches
2.51%, over the limit. The bumps stay at release 1.6's 85 um checkerboard, so
the drop is closed inside the block. Most of it is the current spreading out
from each bump through the M8 and M9 mesh: release 1.7's drop map runs from 12
to 18 mV across the whole band, not at one macro. The mesh straps are already
at the kit's widest (2 um), and the kit asks 1 um between straps that wide, so
each strap gets a second one of its net 2.7 um beside it, 1.4 um wide. That
adds 70% to each rail's mesh metal. The second straps are not pins: the
block's supply pins, and so its abstract, stay as in release 1.7, and each
bump still lands on a pin strap of its own net. The aim is below 2.3% on both
rails.

Goals of release 1.8
~~~~~~~~~~~~~~~~~~~~

================== ========= ==========================================================================
Figure             Bound     Derivation
================== ========= ==========================================================================
period_ns          1.000     The new grade
setup_slack_ns     0.030     The margin of releases 1.5 to 1.7
power_mw           54.0      Release 1.7's 48.4 mW with the cells' switching scaled by the clock and
                             about 3 mW for faster cells; the estimate above is 51.2 mW
placed_cells       60,000    Release 1.7's 55,942 with the 512 staging flops and room for repair
hold cells         2,500     As before, by the project's count (``make check-cells``)
================== ========= ==========================================================================

The spares keep release 1.6's 946 cells in 86 clusters and mix, with every
function within 20 um of each logic cell (``make check-spares``). The records
also give the same layout's power at 900 MHz beside release 1.7's 48.4 mW.

Protocol models
---------------

.. include:: protocol_models.rst
