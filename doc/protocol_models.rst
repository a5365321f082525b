The tag protocol is checked with two Murphi models before the allocator and the
matcher are written. The message model follows every command, message and
register action that can change who owns a tag. The pipeline model follows the
allocator, the store, the frame builder, the release path and the completion
matcher cycle by cycle, with the tables, queues and records that the plan and
the RTL give them. Both are in ``formal/``, and ``make model`` runs them through
``formal/run_models.sh``, which needs the Debian package rumur and writes
everything under ``build/formal``. The script also runs each model once more
for every rule and deliberate fault listed below, and fails unless each of
those runs fails with its expected message. A run that takes more than five
minutes is stopped and counts as failed.

Each model names a message genuine when the port layer holds the command that
it ends, and a stray otherwise. A genuine message must complete exactly its own
command, and a stray must be dropped. A stray here is any SSP RESPONSE or status
message for a target and tag on which the port layer holds no command, and any
SActive bit for an NCQ tag that it holds no command on. That covers duplicates,
late repeats, wrong targets and bits for idle NCQ tags. A message for a tag
after its new frame's last beat has been offered cannot be told from the new
command's own, as the interface document says under Dropped messages, so
neither model sends one.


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

Because the model takes each message in one step, it keeps the rule for a
message that crosses a frame in its plain form. The builder does not offer a
frame while the matcher holds an untested message that names the frame's tag or
NCQ tag. For every message this has the same outcome as the RTL's records and
marks, which the pipeline model follows.

The model leaves out the following. It lets one command at a time stand
between the decoder and its frame. It hands out any free tag rather than the
list head, which covers every order of the free list. It takes each SSP or
status message in one step, does the apply in one step, and writes an NCQ entry
in the step that sets the NCQ bit. It has no sense data, segment lookups or
register timing, and the apply's condition on the read-modify-write queues is
checked by neither model.


The pipeline model
~~~~~~~~~~~~~~~~~~

``formal/tag_pipeline.m`` has one SATA target with a pool of three tags, three
NCQ tags and two records, and moves every register once per clock. Three tags
are the fewest with which two frames can be offered while a message stays
untested and a third frame then waits for a record. The RTL has four records,
and its hold is the same rule at that size. The model's state is the
following.

=============================== =====================================================================
Part                            Modelled as
=============================== =====================================================================
Free-list bank                  Circular list with head, tail and count, where the allocator's head read goes first
Free count and available flag   Count that takes an allocate and a release in one cycle, and a flag loaded from it a cycle late
Allocator                       Target choice and head read, then the lowest NCQ tag free in the bitmap of the cycle before
Store                           One command at a time, its tag request, grant, NCQ write and written report
NCQ table                       Three entries that keep old contents, written in a read and a write cycle after the grant
Frame builder                   Pending and active register, and the last beat's place in the output register
Outstanding bits                Set from the builder's report a cycle after the first offer, tested and cleared in stage 3
Release FIFO                    Queue of 2 entries, each release a read and a write cycle of the free-list bank
Matcher                         Two-entry input buffer, SDB expansion and stages 1 to 5
Records                         Two records, marks on the input buffer, the expansion and stages 1 to 3, the builder's hold
Port layer                      Holds the commands whose frames it took, and sends one stray message a run
=============================== =====================================================================

Each cycle takes five inputs: whether the decoder offers a command,
``pl_cmd_ready``, whether stage 5 is stalled, which SDB FIS arrives, and which
status message arrives. The stall stands for ``vq_cpl`` back-pressure through
stage 6. Stages 2 and 3 are never both full, nor are stages 4 and 5, so each
pair is one register with a flag for its second stage. Global tags and records
are symmetric types.

The model leaves out the following. It has no SAS target, so the owner check is
not exercised, and the status message stands for the SSP RESPONSE, whose tag
takes the same path. Every message is one beat, so sense data, sense slots and
the earlier beats of an SSP RESPONSE are not modelled. The pool base is 0, so
the addition in stage 3 is only a delay. It has no apply and no reset, and so
no clear of the NCQ table. Segment lookups and the context and segment bank
writes are left out, so the written report waits only for the NCQ write. A
later report only delays the frame, which ``pl_cmd_ready`` can do anyway. The
release path's head register, stage register and registered done are left out,
so a released tag reaches the free list some cycles sooner than in the RTL. It
does not model the two entries of a free-list word apart, because the
queue performs one read-modify-write at a time and so cannot lose an update.
The decoder may offer a command in any cycle in which the store is free,
although a request takes at least two beats. A run allows one stray. Stages 6
and 7 touch no shared state and are not modelled.

Rumur proves liveness in one thread after the search, and at full size that
takes more than seven minutes. The full-size run therefore checks safety with
rumur's own deadlock check only. Liveness is proved twice at a smaller size,
once with two tags, two NCQ tags, one record and the stray, and once with three
tags and two records but no stray. With one record the builder's hold engages as
soon as one offer has found an untested message, so the way out of the hold is
part of the first proof.


Properties
~~~~~~~~~~

=============================================== ======================================================== =====================================================
Property                                        Message model                                            Pipeline model
=============================================== ======================================================== =====================================================
No tag held by two commands                     Every pool tag is free, allocated, outstanding or        Allocation asserts that the tag is not owned, every
                                                releasing, and exactly one of these                      tag is free or owned, and a second read of a
                                                                                                         consumed list entry fails
No NCQ tag active twice on a target             Asserted when a frame leaves, and the bitmap matches     Asserted at allocation and when a frame leaves, and
                                                the commands that hold NCQ tags                          the bitmap matches the owned tags
Free count never ahead of its list              Not modelled, the free tags are a set                    The first count entries from the head are distinct
                                                                                                         tags that nobody owns
Completion reaches its command                  The command number in the context equals the genuine     The tag found equals the tag that the port layer
                                                message's, and the command is in flight                  holds for the genuine message
Strays and order                                A stray is never accepted, and a genuine message is      The same, cycle by cycle
                                                never dropped
Records                                         Not modelled                                             Every report that must mark finds a free record, no
                                                                                                         mark names a free record, and no frame is offered
                                                                                                         on an outstanding tag
NCQ queue of one entry                          Not modelled                                             Asserted empty at every grant
Port layer and block agree                      Outstanding exactly when the port layer holds the        Not checked
                                                command or its bit waits in the matcher
No deadlock                                     Liveness                                                 Liveness at the smaller sizes, rumur's deadlock
                                                                                                         check at full size
=============================================== ======================================================== =====================================================

The SDB bits of one FIS are matched lowest first, and completions leave in the
order of their messages, which both models build in. The order that the
models check is that of a message against a frame, since no message may be
matched to a frame whose last beat was first offered after the message arrived.

Every state has at least the idle cycle as a step, so rumur's own deadlock
check fires only in a state whose every step leads back to itself. A wait that
goes round through other states is not found by it. Deadlock freedom is
therefore the liveness property "every command completes and every tag
returns", which holds when from every reachable state some path ends every
command and brings every tag back to its free list. The message model allows
one core reset a run, so that the reset cannot serve as the way out.


Decisions
~~~~~~~~~

The models needed the following decisions, which the specification takes over.

A message whose last beat moves on ``pl_rsp`` in the cycle in which the last
beat of a frame on its tag is first offered on ``pl_cmd`` counts as arriving
after that frame.

The builder reports each first offer to the matcher one cycle later, and the
matcher sets the outstanding bit from that report. A command is outstanding,
as the interface document defines it, from the first offer, but the bit itself
must not be set before the report (see Findings).

After a core reset the port layer may still end commands from before it. Each
such message is dropped, because no tag is outstanding. Software aborts those
commands, or the port layer is reset with the block, before the next apply. The
model assumes that no apply is made while the port layer still holds one. The
NCQ table keeps its contents through the reset, and only the apply clears it.

The NCQ queue holds one entry, that of the command in the store, and the store
takes its next command only once that entry is written. The queue would hold
one entry even without that wait, because the matcher reads the table at most
every other cycle. The entry is then written within four cycles of its grant,
and the next grant can come five cycles after it at the earliest. The matcher's
table read goes before the queue, and it takes the entry from the queue from
the grant cycle on. The allocator's head read goes before the release FIFO. An
allocation never needs the free-list bank's forwarding, because a release
counts only in the cycle that writes it.

The available flag is loaded from the count register, one cycle late, and the
allocator picks the NCQ tag from the bitmap of the cycle before its target
choice. Both are safe only because the same target is never chosen in two
consecutive cycles, which the store's one command at a time ensures.

A release carries the NCQ tag from the context read in stage 4. Its NCQ bit
clears in the cycle that writes its free-list entry, the same cycle that adds
it to the free count.

An SDB FIS on a SAS target is dropped bit by bit, because a SAS target has no
NCQ tag in use.


Findings
~~~~~~~~

Each rule below is a constant in its model, and the run with it set to false
is the counterexample. The traces are in ``build/formal``.

**NCQ entry with its bit.** The allocator sets the NCQ bit at the end of its
second cycle, and the store writes the entry into the table two to four cycles
after the grant. A stray SActive bit that is read in between passes the in-use
check and reads the entry of an earlier command on the same NCQ tag. In the
pipeline model's trace the tags have come round so that an outstanding command
holds a tag that the table's old entry for another NCQ tag still names. A new
command is granted that other NCQ tag, and a stray bit for it is read in the
grant cycle. It finds the bit set and the old entry, and completes the
outstanding command. The fix is the forwarding that the plan states,
from the grant cycle, which is the first cycle in which the bit can be seen.
Without the forwarding (``FORWARD_NEW_ENTRY``), or with it only from the cycle
after the grant (``FORWARD_FROM_GRANT``), the model fails in the same way. The
message model shows the same hazard with ``NCQ_ENTRY_WITH_BIT``.

**Stray crossing a new frame.** A message can wait in the matcher while the tag
that it names is released and handed out again. Without the marks
(``MARK_CROSSING_FRAME``), a stray SActive bit arrives two cycles before the
last beat of a new frame on its NCQ tag is first offered. The report sets the
outstanding bit at the end of the next cycle, and the stray reaches stage 3 one
cycle later and completes the new command. With the marks, the report marks
the stray in stage 2 with a record of the frame's tag, and stage 3 drops it.
The message model shows the same with ``HOLD_CROSSING_FRAME``.

**Outstanding bit from the report.** The plan's Ordering rules set the bit when
the last beat is first offered. Set in that cycle (``OUTSTANDING_FROM_REPORT``),
it lets a stray bit through that arrives three cycles before the first offer.
The stray is in stage 3 in the cycle after the offer, in which the report
reaches the matcher, and the marks made in that cycle come too late for a test
in the same cycle. The RTL sets the bit from the report, so the bit is still
clear in that cycle and the stray is dropped. The plan's sentence should be
read as the command's outstanding state, not as the cycle in which the bit is
set.

**Hold on full records.** Without the builder's hold
(``HOLD_ON_FULL_RECORDS``), three last beats are first offered two cycles
apart. A stray SDB FIS with two bits arrives two cycles before the first of
them, and a genuine bit for the first command in the cycle before the third.
At the third report both records are still in use, and the genuine bit is
untested in stage 1.

**Release FIFO full.** Each release takes a read and a write cycle of the
free-list bank, which the allocator's reads go before, so the FIFO can drain
more slowly than completions arrive. The pipeline model shows it with a FIFO
of one entry. After stage 5 has been stalled, two completions leave stage 5 in
consecutive cycles while the first release is not yet written. The fix stalls
stage 5 while the FIFO is full (``STALL_ON_FULL_RELEASE_FIFO``).

The deliberate faults show that each check can fail. In the message model they
are an outstanding bit that is never cleared, a missing owner check, an apply
that ignores the free counts, a release that leaves its NCQ bit set, and a SATA
release that is never written. The last one can only be seen by the liveness
check. In the pipeline model they are the following.

===== ========================================================================== ================================================
Fault Change                                                                     Caught by
===== ========================================================================== ================================================
1     A release counts as free when it enters the release FIFO                   Free count never runs ahead of the free list
2     A release leaves its NCQ bit set                                           NCQ bitmap matches the owned tags
3     The outstanding bit is tested at the table read and cleared in stage 3     Stray message completed a command
4     A marked message is dropped whatever tag its record holds                  Genuine message dropped
5     A record is freed while a marked message waits in stage 3                  Marks name records in use
6     A record is never freed                                                    Rumur's deadlock check, and liveness without it
===== ========================================================================== ================================================

Fault 5 frees the record early from stage 3 rather than from the input buffer.
A marked message waits in the input buffer only behind an older marked
message, so the input buffer's share in holding a record never decides when
it is freed, and a fault there cannot be seen. Without the invariant on marks,
fault 5 ends in a stray that completes a command. Fault 6 is run at the
smaller size, once with rumur's deadlock check and once without it, so that
the liveness property is seen to fail.


Runs
~~~~

The figures are from the run of 2026-12-22 14:26 UTC of ``bash
formal/run_models.sh`` (Rumur version v2025.02.02-1, four threads). Every run
that must pass passes, and every variant fails with its expected message.

================================= ============ ============ ==============================================
Run                               States       Seconds      Result
================================= ============ ============ ==============================================
tag_messages                      27,401       1            No error, liveness holds
tag_pipeline                      1,959,068    71           No error, with rumur's deadlock check
pipeline_liveness                 33,282       7            No error, liveness holds
pipeline_liveness_no_stray        77,571       17           No error, liveness holds
================================= ============ ============ ==============================================

The state count of a variant is where the search stopped, which varies from
run to run with four threads.

================================= ==================================================== ============ ============
Variant                           Failure                                              States       Seconds
================================= ==================================================== ============ ============
messages_entry_late               stray message completed a command                    7,889        0
messages_no_hold                  stray message completed a command                    761          0
messages_fault1                   every pool tag has exactly one owner                 431          0
messages_fault2                   stray message completed a command                    486          0
messages_fault3                   apply accepted with a tag outstanding                328          0
messages_fault4                   NCQ bitmap matches the commands holding NCQ tags     1,034        0
messages_fault5                   liveness property violated                           17,795       1
pipeline_no_mark                  stray message completed a command                    5,223        0
pipeline_no_offer_hold            a record is free for every offer                     256,161      9
pipeline_outstanding_at_offer     stray message completed a command                    3,460        0
pipeline_no_forward               stray message completed a command                    1,227,848    46
pipeline_forward_late             stray message completed a command                    1,290,250    46
pipeline_release_fifo             release FIFO overflow                                5,007        0
pipeline_fault1                   free count never runs ahead of the free list         789          0
pipeline_fault2                   NCQ bitmap matches the owned tags                    874          0
pipeline_fault3                   stray message completed a command                    27,016       1
pipeline_fault4                   genuine message dropped                              3,166        0
pipeline_fault5                   marks name records in use                            6,147        1
pipeline_fault6                   deadlock                                             1,184        0
pipeline_fault6_liveness          liveness property violated                           46,110       17
================================= ==================================================== ============ ============


Test cases from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench must include each case below. The SATA target t has depth 2 where
no other depth is given, and its pool's tags are T0 and T1 in list order.
"Dropped" means that the message gives no completion, adds one to the
dropped-completions counter and sets COMPLETION_DROPPED.

#. NCQ entry with its bit. Send A and B to t, so that A has T0 and NCQ tag 0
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
#. Offer boundary. With the matcher idle, hold ``pl_cmd_ready`` low while the
   last beat of a frame is offered, and send a message that ends it, in
   separate runs from 5 cycles before the cycle in which that beat is first
   offered to 2 cycles after it. Run the sweep once with a status message
   naming the frame's tag and once with an SDB FIS naming its NCQ tag. The
   reference model decides from the observed cycles. A message whose last beat
   moved before the first offer is dropped, and the command completes on its
   own response later. A message from the first offer on completes the
   command, and the command's own response is then dropped.
#. Records full. Complete some command and hold ``vq_cpl_ready`` low, as in
   case 2. Send a stray SDB FIS on t of depth 8 naming NCQ tags 6 and 7, and
   then five requests to t. The last beat of the fifth frame may wait until
   ``vq_cpl_ready`` rises. Raise it 40 cycles after the fifth request's last
   beat. Both stray bits are dropped, and each command completes once on its
   own bit.
#. Release FIFO full. Apply two SATA targets of depth 32 and one SAS target,
   and fill both SATA pools. Send an SDB FIS with all 32 bits from the first
   SATA target and at once another from the second, while requests to the SAS
   target arrive back to back. All 64 completions arrive, no tag is handed out
   twice, and both free counts in TARGET_STATE return to 32.
#. NCQ write behind the matcher's reads. While an SDB FIS with 32 bits from one
   SATA target is being expanded, send requests to a second SATA target back
   to back. Each of them completes once, on its own SDB bit.
#. SDB bits right behind their frames. Send three requests to t of depth 3
   with their frames back to back, and end them with three SDB FISes of one bit
   each on consecutive cycles, the last one right after the third frame's last
   beat. All three complete.
#. Duplicate one cycle behind. After a command on NCQ tag 0 of t has gone out,
   send an SDB FIS with bit 0 and in the next cycle another with bit 0. The
   first completes the command and the second is dropped.

The fault of a target chosen twice in a row cannot be reached from the pins,
because every request takes at least two beats and the store takes one command
at a time. The allocator's RTL therefore carries an assertion that no target is
chosen in two consecutive cycles and no free count goes below zero.
