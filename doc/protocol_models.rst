The tag protocol is checked with two Murphi models before the allocator and the
matcher are written. The message model follows every command, message and
register action that can change who owns a tag. The pipeline model follows the
allocator, the release path and the completion pipeline cycle by cycle, with
the banks and queues that the plan gives them. Both are in ``formal/``, and
``make model`` runs them through ``formal/run_models.sh``, which needs the
Debian package rumur and writes everything under ``build/formal``. The script
also runs each model once more for every fix and deliberate fault listed
below, and fails unless each of those runs fails with its expected message.

Each model names a message genuine when the port layer holds the command that
it ends, and a stray otherwise. A genuine message must complete exactly its own
command, and a stray must be dropped. A stray here is any SSP RESPONSE or status
message for a target and tag on which the port layer holds no command, and any
SActive bit for an NCQ tag that it holds no command on. That covers duplicates,
late repeats, wrong targets and bits for idle NCQ tags. A message for a tag
after its new frame has gone out cannot be told from the new command's own, as
the interface document says under Dropped messages, so neither model sends one.


The message model
~~~~~~~~~~~~~~~~~

``formal/tag_messages.m`` has a SAS target 0 and a SATA target 1, three global
tags, two NCQ tags and four command numbers. The command number stands for the
request id and travels in the context, so a completion shows which command it
reached. The depth limits are scaled with the tags, to at most 2 for either
type and 3 in all.

The model takes these steps, in any order that their states allow. A request
enters the decoder and is answered at once if its target is disabled. Otherwise
it takes any free tag of its pool and, for SATA, the lowest free NCQ tag. Its
context is written, and its frame leaves, which sets the outstanding bit and
hands the command to the port layer. The port layer ends a command with an SSP
RESPONSE, a status message or an SDB FIS that names any set of its NCQ tags,
and may send strays of every kind at any time. The matcher expands an SDB FIS
one bit at a time, lowest first, while other steps go on. An accepted
completion queues the tag for release, and the release is written to the free
list later. Software may apply any pair of depths from 0 to 3 whenever the
decoder is empty, and the apply is accepted or refused by the rule under
Decisions from the review cases. One core reset may happen at any point.

The model leaves out the following. It lets one command at a time stand
between the decoder and its frame. It hands out any free tag rather than the
list head, which covers every order of the free list. It takes each SSP or
status message in one step, does the apply in one step, and writes an NCQ entry
in the step that sets the NCQ bit. It has no sense data, segment lookups or
register timing, and the apply's condition on the read-modify-write queues is
checked by neither model.


The pipeline model
~~~~~~~~~~~~~~~~~~

``formal/tag_pipeline.m`` has one SATA target with a pool of three tags and
three NCQ tags, and moves every register once per clock. Its state is the
following.

=============================== =====================================================================
Part                            Modelled as
=============================== =====================================================================
Free-list bank                  Circular list with head, tail and count, where the allocator's head read goes first
Free count and available flag   Count that takes an allocate and a release in one cycle, and a flag loaded from it
Allocator                       Target choice and head read, then the lowest free NCQ tag in the next cycle
Release FIFO                    Queue of the free-list bank with 2 entries, each release a read and a write cycle
NCQ table and queue             Queue of 2 writes, each a read and a write cycle, behind the matcher's reads
Frame builder                   Two commands waiting, the oldest one's last beat offered until ``pl_cmd`` takes it
Outstanding bits                Set when the last beat is first offered, tested and cleared in cycle 3
Matcher                         Cycles 1 to 5 of the completion path, SDB FIS expanded one bit a cycle
Port layer                      Holds the commands whose frames it took, and sends one stray message a run
=============================== =====================================================================

Each cycle takes five inputs: whether the decoder offers a command, whether
``pl_cmd`` takes the offered beat, whether the matcher loses the cycle, which
SDB FIS arrives, and which status message arrives. A lost cycle stands for
``vq_cpl`` back-pressure and for a context write that wins the bank pair, and
it freezes the whole matcher. Global tags are a symmetric type.

The model leaves out the following. It has no SAS target, so the owner check is
not exercised, and the status message stands for the SSP RESPONSE, whose tag
takes the same path. The pool base is 0, so cycle 3's addition is only a delay.
It has no apply and no reset. Sense slots, segment lookups and context-bank
contention enter only through the lost-cycle input. It does not model the two
entries of a free-list word apart, because the queue performs one
read-modify-write at a time and so cannot lose an update. A run allows one
stray, which every counterexample below needs at most. Cycles 6 and 7 touch no
shared state and are not modelled.


Properties
~~~~~~~~~~

=============================================== ======================================================== =====================================================
Property                                        Message model                                            Pipeline model
=============================================== ======================================================== =====================================================
No tag held by two commands                     Every pool tag is free, allocated, outstanding or        Allocation asserts that the tag is not owned, and a
                                                releasing, and exactly one of these                      second read of a consumed list entry fails
No NCQ tag active twice on a target             Asserted when a frame leaves, and the bitmap matches     Asserted when a frame leaves, and the bitmap matches
                                                the commands that hold NCQ tags                          the owned tags
Free count never ahead of its list              Not modelled, the free tags are a set                    The first count entries from the head are distinct
                                                                                                         tags that nobody owns
Completion reaches its command                  The command number in the context equals the genuine     The tag found equals the tag that the port layer
                                                message's, and the command is in flight                  holds for the genuine message
Strays and order                                A stray is never accepted, and a genuine message is      The same, cycle by cycle
                                                never dropped
Port layer and block agree                      Outstanding exactly when the port layer holds the        Not checked
                                                command or its bit waits in the matcher
No deadlock                                     Liveness                                                 Liveness
=============================================== ======================================================== =====================================================

The SDB bits of one FIS are matched lowest first, and completions leave in the
order of their messages, which both models build in. The order that the
models check is that of a message against a frame, since no message may be
matched to a frame that went out after the message arrived.

The port layer can always send a stray, so no state is ever without a step, and
rumur's own deadlock check cannot fire. Deadlock freedom is therefore the
liveness property "every command completes and every tag returns", which holds
when from every reachable state some path ends every command and brings every
tag back to its free list. The message model allows one core reset a run, so that the reset
cannot serve as the way out.


Decisions
~~~~~~~~~

The models needed the following decisions, which the specification takes over.

A message whose last beat moves on ``pl_rsp`` in the cycle in which the last
beat of a frame on its tag is first offered on ``pl_cmd`` counts as arriving
after that frame.

After a core reset the port layer may still end commands from before it. Each
such message is dropped, because no tag is outstanding. Software aborts those
commands, or the port layer is reset with the block, before the next apply. The
model assumes that no apply is made while the port layer still holds one. The
NCQ table keeps its contents through the reset, and only the apply clears it.

The NCQ queue performs one read-modify-write at a time, in order. A read of an
NCQ entry gets the newest queued write for that entry, including one whose read
has been done. The matcher's table read goes before the queue, and the
allocator's head read goes before the release FIFO. An allocation never needs
the free-list bank's forwarding, because a release counts only in the cycle
that writes it.

The available flag is loaded from the count register, one cycle late. This is
safe only because the same target is never chosen in two consecutive cycles.

A release carries the NCQ tag from the context read in cycle 4. Its NCQ bit
clears in the cycle that writes its free-list entry, the same cycle that adds
it to the free count.

An SDB FIS on a SAS target is dropped bit by bit, because a SAS target has no
NCQ tag in use.

A frame's NCQ write may still be queued when the frame leaves and even after
the command completes, so a free count equal to its depth does not show that
the NCQ queue is empty. The apply's condition on the queues stays as written.


Findings
~~~~~~~~

Each finding below is a counterexample against the plan as written, so each
needs a change in the plan or the interface document. Each fix is a constant in
its model, and the runs with it set to false are the counterexamples.

**NCQ entry behind its bit.** The allocator sets the NCQ bit in its second cycle,
and the plan only says that the entry is queued before the frame leaves. A stray
bit for that NCQ tag that arrives in between passes the in-use check and reads
the old entry. The old entry can name a tag that is now outstanding for another
command of the same target, and that command is completed by the stray. Its own
completion is then dropped, and its tag goes back to the pool while the port
layer still holds it. The fix queues the entry in the cycle that sets the bit,
since the tag from the list read is known then, and the matcher's read gets it
from the queue. This is ``NCQ_ENTRY_WITH_BIT`` and ``QUEUE_NCQ_ENTRY_WITH_BIT``.

**Stray crossing a new frame.** The outstanding bit is tested in cycle 3, and the
bits of an SDB FIS wait in cycle 1 for as long as ``vq_cpl`` holds the matcher.
A stray that arrives while a tag is idle or waiting for its frame can be tested
after the frame has gone out, and it then completes the new command. The
interface document promises that such a response is dropped. The fix has two
parts. The builder does not start to offer a frame's last beat while the matcher
holds an untested message that names the frame's global tag, or its target and
NCQ tag (the pending SActive bits of a FIS being expanded included). The
outstanding bit is set in the cycle the last beat is first offered, not when it
moves, because an offered beat cannot be taken back. The interface's rule then
reads "before the last beat of its new frame is offered". Ordinary traffic never
waits, because a tag's previous completion has passed cycle 3 before the tag can
be released and handed out again. This is ``HOLD_CROSSING_FRAME`` and
``OUTSTANDING_AT_OFFER``.

**Release FIFO overflow.** The FIFO holds 32 releases, and each release takes a
read and a write cycle of the free-list bank, which the allocator's reads go
before. The matcher can accept one completion a cycle while it expands an SDB
FIS. Two full SDB FISes from two SATA targets back to back give 64 releases in
64 cycles against at most 32 written, and nothing stops the matcher when the
FIFO is full. The pipeline model shows it with a FIFO of one entry and two
completions in consecutive cycles. The fix stalls the matcher, and with it
``pl_rsp_ready``, while a completion in cycle 5 finds the FIFO full. This is
``STALL_ON_FULL_RELEASE_FIFO``.

**NCQ queue without a bound.** The plan gives the NCQ queue no depth and no rule
when it is full, and the matcher's reads go first. A run of SDB bits holds the
queue back while allocations keep adding entries. In the one-target model a
stray FIS with two bits is enough. With several SATA targets a full genuine FIS
from one target does the same to the allocations of the others. The fix gives
the queue a fixed depth and makes a SATA allocation wait while the queue has no
room. This is ``STALL_ON_FULL_NCQ_QUEUE``.

The forwarding of queued NCQ writes that the plan states is needed. Without it
a genuine SDB bit that arrives just after its frame, while earlier bits keep the
table busy, reads an old entry and is dropped (``FORWARD_QUEUED_WRITES``).

The deliberate faults show that each check can fail. In the message model they
are an outstanding bit that is never cleared, a missing owner check, an apply
that ignores the free counts, a release that leaves its NCQ bit set, and a SATA
release that is never written. The last one can only be seen by the liveness
check. In the pipeline model they are a release counted when it enters the
FIFO, a target chosen again before its bitmap is updated, and an outstanding
bit tested in cycle 2 but cleared in cycle 3.


Runs
~~~~

The figures are from the run of 22 December 2026 of ``bash formal/run_models.sh``
(rumur v2025.02.02, two threads). With every fix in, both models pass.

================================= ============ ============ ==============================================
Run                               States       Seconds      Result
================================= ============ ============ ==============================================
tag_messages                      27,401       2            No error, liveness holds
tag_pipeline                      623,286      147          No error, liveness holds
================================= ============ ============ ==============================================

Most of the pipeline model's time goes into the liveness proof. Every variant
below stops at its first error within 12 seconds. Its state count is where the
search stopped, which varies from run to run with two threads.

================================= ==================================================== ============
Variant                           Failure                                              States
================================= ==================================================== ============
messages_entry_late               stray message completed a command                    24,827
messages_no_hold                  stray message completed a command                    355
messages_fault1                   every pool tag has exactly one owner                 890
messages_fault2                   stray message completed a command                    206
messages_fault3                   apply accepted with a tag outstanding                426
messages_fault4                   NCQ bitmap matches the commands holding NCQ tags     628
messages_fault5                   liveness property violated                           17,795
pipeline_entry_late               stray message completed a command                    173,896
pipeline_no_hold                  stray message completed a command                    872
pipeline_outstanding_at_leave     stray message completed a command                    2,208
pipeline_no_forward               genuine message dropped                              3,697
pipeline_ncq_queue                NCQ queue overflow                                   3,332
pipeline_release_fifo             release FIFO overflow                                3,884
pipeline_fault1                   free count never runs ahead of the free list         2,395
pipeline_fault2                   read of undefined value in free_list[head]           1,520
pipeline_fault3                   stray message completed a command                    6,077
================================= ==================================================== ============


Test cases from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench must include each case below. The SATA target t has depth 2 where
no other depth is given, and its pool's tags are T0 and T1 in list order.
"Dropped" means that the message gives no completion, adds one to the
dropped-completions counter and sets COMPLETION_DROPPED.

#. NCQ entry behind its bit. Send A and B to t, so that A has T0 and NCQ tag 0
   and B has T1 and NCQ tag 1, and let both frames go out. End B, then A, with
   status messages, so the free list reads T1, T0. Send C, which takes T1 and
   NCQ tag 0, and let its frame go out. Hold ``pl_cmd_ready`` low and send D,
   which takes T0 and NCQ tag 1. Send an SDB FIS on t with only bit 1, once in
   each cycle from D's last request beat to the cycle D's frame is offered, one
   run per cycle, and then raise ``pl_cmd_ready``. The bit is dropped, C stays
   outstanding, D's frame goes out, and each completes on its own SDB bit.
#. SDB bit crossing a frame. Complete some command and hold ``vq_cpl_ready``
   low, so that its completion waits at the output and the matcher stalls. With
   t idle, send an SDB FIS on t with bit 0, then a request to t, and raise
   ``vq_cpl_ready`` 20 cycles after the request's last beat. Repeat with the FIS
   arriving in each cycle from 2 cycles before the request's first beat to the
   cycle before the new frame's last beat is first offered. The bit is dropped,
   and the command completes on its own later bit.
#. Status message crossing a frame. Stall the matcher as in the previous case.
   Send a status message naming the tag at the head of t's free list, and in the
   same cycle the last beat of a request to t, which takes that tag. Raise
   ``vq_cpl_ready`` 20 cycles later. The message is dropped, and the command
   completes on its own response. Repeat with an SSP RESPONSE on a SAS
   target.
#. Offer boundary. Hold ``pl_cmd_ready`` low while the last beat of a frame is
   offered, and send a status message naming its tag, in separate runs from 3
   cycles before the cycle in which that beat is first offered to 2 cycles
   after it. The reference model decides from the observed cycles. A message
   whose last beat moved before the first offer is dropped. A later one
   completes the command, and the command's own response is then dropped.
#. Release FIFO full. Apply two SATA targets of depth 32 and one SAS target,
   and fill both SATA pools. Send an SDB FIS with all 32 bits from the first
   SATA target and at once another from the second, while requests to the SAS
   target arrive back to back. All 64 completions arrive, no tag is handed out
   twice, and both free counts in TARGET_STATE return to 32.
#. NCQ queue full. While an SDB FIS with 32 bits from one SATA target is being
   expanded, send requests to a second SATA target back to back. Each of them
   completes once, on its own SDB bit.
#. Forwarding of a queued NCQ entry. Send three requests to t of depth 3 with
   their frames back to back, and end them with three SDB FISes of one bit each
   on consecutive cycles, the last one right after the third frame's last beat.
   All three complete.
#. Duplicate one cycle behind. After a command on NCQ tag 0 of t has gone out,
   send an SDB FIS with bit 0 and in the next cycle another with bit 0. The
   first completes the command and the second is dropped.

The fault of a target chosen twice in a row cannot be reached from the pins,
because every request takes at least two beats. The allocator's RTL therefore
carries an assertion that no target is chosen in two consecutive cycles and no
free count goes below zero.
