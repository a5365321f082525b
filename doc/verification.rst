Verification
============

The block is verified at three levels. Two protocol models check the tag
lifecycle and the completion pipeline before any RTL (see the protocol models
document). A self-checking top-level testbench runs the RTL against a reference
model written from the interface specification. The sign-off command then runs
that testbench on the RTL and on the netlists, measures its coverage and plants
mutants in the RTL. The project's own checks cover what the sign-off command
does not measure.

Testbench
---------

The testbench drives every stream of the block through its own agents. The
virtqueue agent sends requests and takes completions, the port-layer agent
answers commands with SSP RESPONSE frames, Set Device Bits FISes and status
messages and serves segment lookups, and the register master runs the
four-phase handshake on ``reg_clk``. A stream checker on every interface holds
the valid/ready rule, and the reference model is the scoreboard. It predicts
each frame, each completion beat and every register read. A watchdog ends any
run that stops making progress.

Each run is selected with ``+test=NAME``.

============= =====================================================================
Run           What it drives
============= =====================================================================
workload      Mixed SAS and SATA on every target, READ and WRITE 10, 12 and 16 and
              pass-through, sense-free completions in random order. It prints the
              command and completion intervals over a steady window.
latency       Single responses without contention. It prints the largest latency
              from the last response beat to the first ``vq_cpl`` beat.
sdb           Set Device Bits FISes naming many NCQ tags, up to all 32. A full pool
              of three NCQ tags turned over with its two releases 0 to 11 cycles
              apart.
sense         Sense data up to 96 bytes, its truncation and a full set of sense
              slots, also with short sense data and repeated frames behind a long
              ``vq_cpl`` stall.
errors        Stray and duplicate messages (the four cases of S5), a bad target,
              unsupported SATA CDBs, zero, 65,536 and 65,537 blocks, underrun and
              residuals. Then all 512 tags held at once on SAS and SATA targets,
              each command ended with its message repeated or its SActive bit
              doubled, and a stray for every tag once they are free.
backpressure  The commands held while ``pl_cmd_ready`` is low, for both kinds of
              frame and both request lengths, and the four frame records during
              SDB expansions stopped by ``vq_cpl``, each count checked exactly.
              Then random stalls and gaps on every stream.
core_reset    A core reset alone in mid-traffic, with an access in the first cycle
              after it ends. Two applies back to back, and a core reset in the
              middle of a free-list rebuild.
reg_reset     A register-domain reset alone in mid-traffic and mid-access, with an
              access in the first cycle after it ends.
registers     Every register field, the counters and their snapshot, misaligned
              accesses and reserved bits (WRITE_ERROR).
apply         Applies refused and taken, over-full, and with traffic present. A SATA
              target switched to SAS after SATA traffic and filled with SAS commands.
              Target 0 at a depth of 256 filled, drained and filled again, with
              TARGET_STATE read every eight commands, then every pool full at once.
============= =====================================================================

The backpressure and errors runs are made a second time with ``+input_delay``.
The agents then drive every input on ``clk`` 500 ps (virtqueue streams) or
720 ps (port layer) after the rising edge, as the interface budgets them, rather
than just after it. The inputs then change after the falling edge, so a
register that loaded half a cycle early would take the old value.

Every run ends by comparing WRITE_ERROR with the model. The twelve runs take
about 5 s of simulation together in Verilator (5.3 s in the sign-off's bench
check on commit 615d207, against the 40 s that design.json allows), and every
one also passes in the team's simulator. Each counterexample of the protocol models is a
directed case in one of these runs, as the protocol models document lists.

The RTL also holds assertions, which every run checks. In the tag allocator,
``ncq_tag_not_free`` holds that each NCQ tag given to a SATA target is free and
below the target's depth in the cycle it is handed out. A choice takes its
candidates from the bitmap of the cycle before, and a pop's bit goes in at the
end of its pending cycle, so a second choice of one target within two cycles
of a pop would hand out the same tag again. The pending and grant cycles hold
such a choice off. The planted fault ncq_choice_stale (tests/faults) lets a request
choose again in its own pending cycle. With it all 12 runs fail. The assertion
fails in 11 of them and is the first error in 9. The sense run, which sets every
target to SAS, fails on a free count instead (``signoff run --only faults``
on commit 21680cb, run folder build/signoff/faults).

Because the scoreboard catches that fault as well, a passing faults check
alone would not show that the assertion fires. A second entry therefore plants
the same fault and runs the workload run on the RTL in the simulator
(``make check-bench-run``), which prints each failure with its scope, and the
entry passes only when that output names ``ncq_tag_not_free``. On commit
f775787 the faults check passed both entries, the second with "the command
exited with 2 and printed 'ncq_tag_not_free'". The sign-off command accepts
the same expected text beside an entry that names a failing check, but does
not apply it there (an entry with a text that the run never printed still
passed), so the command form is used.

Coverage and mutants
--------------------

The figures below are from ``signoff run --only lock,design,bench,coverage,mutants``
on commit 615d207, which adds directed tests for the two survivors that the
ports can show, in the run folder build/signoff/function. Release 1.1 (commit
c2ab02d) had the same coverage and caught 25 of 30 in the full draw and 18 of
20 in the control draw, as had the draw of commit c3bce5c and the whole
sign-off of run 16. The RTL and the draw are unchanged since, so the new
figures come from the testbench alone.

============================= ================= ===========
Figure                        Result            Bar
============================= ================= ===========
Line coverage                 99.1% (1143/1153) met
Branch coverage               98.6% (511/518)   met
Mutants caught, full draw     26 of 30 (86.7%)  85%, met
Mutants caught, control draw  19 of 20 (95%)    70%, met
============================= ================= ===========

Two survivors of an earlier draw were frame records of the matcher, which
only change when the frame builder holds a frame's last beat. The interface
specification now gives that behaviour as a rule (Commands held inside the
block), and the backpressure run counts the frames offered and the requests
taken exactly, against the reference model.

=================================================== =============== ============================================
Mutant                                              Caught by       What fails
=================================================== =============== ============================================
Frame record 3 inverted, so it reads as taken       backpressure    3 frames offered and 7 requests taken while
                                                                    an SDB expansion is stopped, instead of 4
                                                                    and 8
Frame record 3 held during an unmarked SDB          backpressure    3 frames offered while a second stopped FIS
expansion                                                           is expanded, instead of 4
Outstanding bits of tags 128 to 159, the clear      errors (both    A repeat or stray for a tag of 128 to 159
writes 1                                            runs)           is accepted, and its command is completed a
                                                                    second time
Free count of target 0, bit 7 of the increment      apply           TARGET_STATE[0] reads a free count of 7
stuck at 0 (control draw)                                           with 121 commands held, instead of 135
=================================================== =============== ============================================

The last two rows came into the draw with the clock gates. Both can be seen at
the ports, and release 1.1 kept them as survivors because its testbench was
locked for the release. Each now has a phase of its own, written from the
interface specification. The errors run holds all 512 tags at once, on SAS and
SATA targets whose pools are narrower than 32 tags, so that every group of 32
tags has both kinds. It ends each command with its SSP RESPONSE repeated right
behind it or its SActive bit in two SDB FISes back to back, then sends a stray
for every tag, and checks DROPPED against the model after each wave. The apply
run lays out target 0 at 256 tags, target 1 at the SATA limit of 32 and the
rest on the other targets, so the depths add up to 512. It fills target 0 to
its depth, drains it and fills it again, reading TARGET_STATE after every
eight commands, and holds a request back while no tag is free.

Both mutants are kept as planted faults in tests/faults, outstanding_group_kept
for the errors run and free_count_bit7_lost for the apply run, and ``signoff
run --only faults`` finds each caught by its run (commit 89ae992, run folder
build/signoff/faults). With outstanding_group_kept planted, the RTL's
assertion ``offered_tag_idle`` also fails in six more runs, because a frame is
offered on a tag whose outstanding bit is still set. The mutant draw simulates
the RTL without its assertions. Built that way outside the sign-off, the testbench before
these phases passed all twelve runs on either mutant, and with them only the
two errors runs fail on the first and only the apply run on the second.

Five mutants survive. For each we wrote a directed test at the mutant's
boundary, and each passes on the mutant. The command's own proof of
equivalence ends undecided on all five, at its limit of 8 time frames. Raising
``patience`` does not lengthen these proofs, so the setting stays at 3. The
reasons below are argued from the RTL. Where they rest on a count inside the
block, a temporary probe outside the testbench measured it over all runs.

=================================== ==================== ==========================================================
Survivor                            Directed test        Why no run shows it
=================================== ==================== ==========================================================
Sense-slot select, index bit 3      sense (short sense   The bit is wrong only when the lowest free slot is 8 to 15
(lowest-set chain stuck at 0)       behind a long stall) or 24 to 31, so at least 8 slots must be busy. The
                                                         matcher holds at most 5 (stage 6, stage 4 or 5, stage 2
                                                         or 3, stage 1 and the frame being parsed), which the
                                                         stall reaches.
NCQ depth select of one target      sdb (NCQ turnover)   The depth mask only widens. A command is allocated only
stuck at 1                                               while the free count is above 0, and the free count and
                                                         the in-use bits move in the same cycle, so a free NCQ tag
                                                         below the depth always exists. An allocation and a
                                                         release of one target never land in the same cycle,
                                                         because the free-list bank serves the head read before
                                                         the release's write.
Rebuild address cleared in the      core_reset (two      The rebuild address is 0 outside a rebuild: from reset,
check step instead of the decision  applies back to      after a core reset in the middle of a rebuild, and after
                                    back, core reset     it wraps at 255. Clearing it in another step changes
                                    in a rebuild)        nothing.
SATA flag of matcher stage 5 stuck  apply (SATA target   A SAS release then clears an NCQ in-use bit of a SAS
at 1                                switched to SAS)     target. Those bits are never set, because only a SATA
                                                         target sets them and every accepted apply clears them.
NCQ-table clear, address bit 1      apply (cleared NCQ   (Control draw.) Entries of NCQ tags 0 to 15 are not
stuck at 1                          entry)               cleared on an apply. An entry is read only while its
                                                         in-use bit is set, and by then it has been rewritten or
                                                         is forwarded from staging. The clear also ends sooner,
                                                         which only lets a stray SDB FIS during an apply be
                                                         dropped earlier.
=================================== ==================== ==========================================================

The sense banks hold 64 slots, as the plan sets them, but the pipeline never
has more than 5 in use, so most of the sense storage is idle. We keep the
banks because the macro count is part of the specification, and list the
sizing as a weakness of the plan. In the same way the allocator never meets an
allocation and a release of one target in the same cycle, so the case that the
statement of work names as a risk is handled by serializing the two rather than
by the count logic.

The 6-byte commands
-------------------

Release 1.4's testbench was the frozen one with a patch, applied to a copy in
the build folder together with the RTL patch. Release 1.5 folds both patches
into tb/ and rtl/, and the figures below hold for the folded sources (run 31).
The reference model
decodes READ(6) and WRITE(6) for SATA targets as the interface specification
gives them, and the run list stays the same twelve runs.

================ ============================================================
Run              What the patch adds
================ ============================================================
errors (both)    18 READ(6) and WRITE(6) to SATA targets: LBA 0 and 2^21 - 1,
                 LBA bit 19 set, byte 1 bits 7:5 set, the document's example
                 (byte 1 E8h) and lengths 1, 255 and 0, each FIS checked byte
                 for byte against values written out by hand. Four to logical
                 units 1 and 2, which must get 25h/00h. Six longer commands with
                 FUA set, which must give Device C0h. Six to a SAS target, whose
                 CDB must pass through unchanged. The unsupported operation codes
                 lose 08h and 0Ah and gain 09h, 0Bh, 02h, 0Ch, 0Eh, 18h, 48h and
                 4Ah.
workload,        30% of the requests are 6-byte commands, to SATA and SAS
latency          targets, and FUA is set at random on the longer ones.
================ ============================================================

On the release 1.3 RTL the patched workload, latency and both errors runs
fail, and the other eight pass. On the patched RTL all twelve pass, with a
command interval of 5.68 cycles, a completion interval of 5.70 and a latency of
8 cycles, against 5.64, 5.64 and 8 before.

Each hazard of the change is a planted fault, a patch of the decoder in
tests/faults, in the ECO's configuration in release 1.4 and in the main one
from release 1.5 on, and each fails the errors run:
FUA taken from byte 1 bit 3 (six_byte_fua_from_lba), a length byte of 0
answered GOOD at once (six_byte_zero_length_good), and a 6-byte command to a
SAS target decoded (six_byte_sas_decoded). The LUN-first order of the 6-byte
commands has no fault of its own.

On the patched copy, and again on the folded sources of release 1.5, coverage
is 99.14% of lines and 98.65% of branches, and
the mutant draws catch 26 of 30 and 19 of 20, with the same five survivors as
the base. Only one drawn mutant falls in the changed code (the transfer-length
mux), and it is caught, so most of the assurance for the new logic comes from
the faults and from six mutants planted by hand in the changed lines. One of
these, FUA stuck at 0 for every command, passed every run at first, because the
frozen testbench never sets byte 1 bit 3, so FUA set was never sent in release
1.3 either. The patch now sends it, and that mutant fails four runs.

NCQ priority
------------

The NCQ priority change is an ECO on release 1.6. Its testbench patch is
applied to the copy together with the RTL patch, in the same way as release
1.4's, and the run list stays the same twelve runs. The reference model puts
PRIO into Count 15:8 of every FIS it expects, 80h when the virtio task
attribute byte is exactly 2 (HEAD) and 00h for every other value, whatever the
prio byte holds. The SSP COMMAND frame in the model does not change. Because
the model compares every frame byte for byte, each run with SATA traffic checks
the new field, and the random requests already carry HEAD about one time in
five.

================ ============================================================
Run              What the patch adds
================ ============================================================
errors (both)    96 requests in twelve batches of eight. Six batches go to two
                 SATA targets, each with one prio byte (00h, 01h, 0Ah, 0Fh,
                 80h, F5h) and the task attributes 0 to 3, 4, 6, 82h and FEh in
                 a rotated order, as READ and WRITE 6, 10, 12 and 16. Count 15:8
                 is checked against 80h for HEAD and 00h otherwise, written out
                 by hand. The other six batches send the same attributes and
                 prio bytes to two SAS targets, with pass-through and 32-byte
                 CDBs among them, and check byte 33 against TASK PRIORITY and
                 the TASK ATTRIBUTE table, and bytes 8 to 15, 32 and 34 against
                 zero. The 6-byte FIS check now expects Count 15:8 from the
                 attribute too.
workload         Every fifth SATA request is made HEAD on top of the random
                 attributes, so 130 HEAD requests are forced among 648 SATA
                 requests. The run fails when fewer FISes with PRIO 10b are
                 seen than were forced (234 were seen).
latency          Every third SATA request is made HEAD.
================ ============================================================

On the release 1.6 RTL the patched testbench fails 11 of the 12 runs. Only the
sense run passes, since it sets every target to SAS. On the patched RTL all 12
pass (``signoff run signoff/rundu_vst_eco.toml --only lock,design,bench -j 8``
on the tree of commit 26a2ec1 with both patches). The command interval is 5.68
cycles, the completion interval 5.70 and the latency 8 cycles, the same as the
base testbench on the base RTL in ``signoff run signoff/rundu_vst.toml --only
lock,design,bench -j 8`` on the same tree. The HEAD requests that the patch adds
leave the random draw unchanged, so the two workloads send the same requests
apart from their task attributes.

Each hazard of the change is a planted fault of the frame builder in
tests/faults, listed in the ECO's configuration. Each one fails the errors run
on its own directed checks and also fails the model's frame comparison in
every other run with SATA traffic.

===================== ==================================================== ============================
Fault                 Deliberate bug                                       Runs that fail
===================== ==================================================== ============================
prio_ordered_too      PRIO 10b for ORDERED as well as HEAD                 errors and 10 more, not sense
prio_low_bit          PRIO 01b (40h) in place of 10b                       errors and 10 more, not sense
prio_on_sas           The priority bits also in byte 13 of an SSP COMMAND  all 12
                      frame
prio_from_prio_byte   PRIO taken from bits 1:0 of the prio byte            errors and 10 more, not sense
===================== ==================================================== ============================

Like release 1.4's, the fault patches name the patched copy under the build
folder (build/eco/src), because the sign-off command plants a fault in a copy
of the checkout. The faults check can therefore plant them only when the build
folder is the checkout's own, as ``make signoff`` has it. With a build folder
outside the checkout the faults check patches the copy's build/eco/src but
runs the bench from the outside folder, so all four entries failed with no run
going from pass to fail. Each fault was then applied with ``patch -p1`` to a
copy of the patched sources of its own, and the bench check was run on that
copy, which gave the table above. In the checkout's own build folder the
faults check passes all four (``signoff run signoff/rundu_vst_eco.toml --only
lock,design,bench,faults -j 8`` on commit 37f04a1's tree, run 34).

The mutant draws on the patched copy catch 26 of 30 and 19 of 20 (``signoff run
signoff/rundu_vst_eco.toml --only mutants -j 8``), with the same five survivors
as the base. No drawn mutant falls in the two changed lines of the frame
builder, so we planted nine by hand in the priority select and in the FIS's
first beat, and ran all 12 runs on each in Verilator.

==================================================== ==========================
Mutant                                               Result
==================================================== ==========================
HEAD code 001b compared as 000b (SIMPLE)             11 runs fail
HEAD code compared as 011b, so PRIO is never set     11 runs fail
PRIO 00b for HEAD (the release 1.6 FIS)              11 runs fail
PRIO 11b for HEAD                                    11 runs fail
PRIO 10b for every attribute but HEAD                11 runs fail
PRIO 01b for every attribute but HEAD                11 runs fail
Compare inverted                                     11 runs fail
PRIO in bits 5:4 of Count 15:8                       11 runs fail
Only bits 1:0 of the attribute code compared         survives
==================================================== ==========================

The survivor is equivalent at the ports. The decoder sends only the codes
000b, 010b, 001b and 100b to the frame builder, and of these only HEAD's has
bits 1:0 equal to 01b.

The 1.0 GHz grade
-----------------

Release 1.8 carries the NCQ priority in rtl/ and tb/: the testbench is release
1.7's with its patch applied, equal to the locked copy, and the four priority
faults patch the sources and stand in the main configuration. The bench runs
at the design file's period, now 1.000 ns, so every run takes the same cycles
against a register clock that keeps its 5 ns.

At 1.000 ns the apply run failed on release 1.7's RTL::

  ERROR apply: apply after a half-received request for a live target: status 0x0000000c (cycle 16279)

The apply had been refused, as the interface specification asks, but the
refusal reached STATUS one core cycle after APPLY_BUSY fell, and the bench's
poll landed in that cycle and read busy clear, refused clear and the reason of
an earlier apply. Only periods at which a poll meets that cycle fail: 1.00 and
0.98 ns did, and 0.90, 0.95, 1.05, 1.111 and 1.2 ns did not. APPLY_BUSY now
stays set through the refusal pulse, and the interface specification states
that STATUS holds the outcome in every read that sees APPLY_BUSY at 0. Every
run passes at 1.000 ns, and the apply run at twenty periods from 0.90 to
1.2 ns. The command interval stays 5.68 cycles, the completion interval 5.68
and the completion latency 8 cycles.

The output register of the frame builder, the lookup answers and the
completions is now a two-entry buffer with read selects. Its ports behave as
before, cycle for cycle: a beat pushed in one cycle is offered from the next,
and in_ready falls only with both entries full. The mutant draws on the new
RTL catch 26 of 30 and 19 of 20, with the same four and one survivors as
before, all in other units (``signoff run --only
lock,design,bench,coverage,mutants`` on the RTL of commit 165aa18).

Release 1.8's full draw then found a fifth survivor in the completion
stream's output register, where the core reset no longer clears the last bit
of entry zero (run 37, 25 of 30). The matcher drives last high while idle, so
``vq_cpl_last`` then reads 1 from the reset until the first completion, with
``vq_cpl_valid`` low. The testbench reads last only on transfers and cannot
see this. The interface specification now gives the last outputs across a
core reset (Resets, Core reset), and an extra bench of the sign-off
configuration, reset_outputs_tb in tests/, checks that rule. It starts with
both resets and an idle block, holds a frame and an immediate answer with
their last beats offered across a register-domain reset and then a core
reset, and offers a request as the core reset ends. In every cycle it checks
that the ready and valid outputs are low while the ports are closed, that
``vq_cpl_last`` and ``pl_cmd_last`` are low from the fourth edge until their
stream's first beat, and that no valid rises without a request. It runs with
raw resets of 16 and 40 cycles. With it the full draw catches 26 of 30 and
the control draw 19 of 20, and coverage stays at 99.1% of lines and 98.6% of
branches (``signoff run --only lock,design,bench,coverage,mutants`` on the
tree of commit 199c1d7 with the bench added). The sign-off command does not
count an extra bench at a release, and the testbench alone still catches 25
of 30 there. The mutant draw plants the survivor itself in every run, and the
16-cycle run of the extra bench is the one that catches it. The same change
kept as a planted fault cannot be listed, because the mutant check then stops
with an error on the run with no mutant on, which the faults check does not
count as a catch.

A second extra bench, register_faults_tb in tests/, holds the register
handshake across each reset and the apply's depth check to the interface
specification (Register access, Applying a configuration, Resets). Its four
runs are:

=========================== =================================================================
Run                         What it checks
=========================== =================================================================
test=core_reset             A write and then a read of NUM_TARGETS, with a core reset placed
                            2 to 17 ``clk`` cycles after the write's request and a master
                            that holds ``reg_req`` 0 to 7 cycles after the acknowledge and
                            starts its next access as soon as it sees ``reg_ack`` low (256
                            cases). ``reg_ack`` rises once for each request and only while
                            it is high, stays high until ``reg_req`` falls and keeps the
                            8-cycle bounds, and a read returns its own data. Five accesses
                            follow a core reset alone in the first register cycle.
test=core_reset,            The same with ``clk`` half a period behind ``reg_clk``.
clock_phase_ns=0.5
test=apply                  Depth sums of 512 (accepted) and of 513, 768, 1,024, 1,025,
                            1,536, 2,048 and 6,144, and depth fields up to 511 (refused with
                            REFUSE_REASON bit 1). Every TARGET_STATE word is read after each
                            apply, so a refused apply must leave the configuration as it was.
test=register_reset         ``reg_ack`` low from the second edge that samples ``reg_rst_n``
                            low, with ``reg_req`` held high after a read's acknowledge, in
                            12 cases, and a read in the first register cycle after the reset.
=========================== =================================================================

On the RTL of release 1.8 each run fails on its own fault and on no other, for
example::

  ERROR ... reg_ack rose a second time for one request to 41c
  ERROR ... apply of depths summing to 1024: STATUS reads 00000000 (APPLY_REFUSED 0, REFUSE_REASON 000), expected 0000000a
  ERROR ... reg_ack is 1 as launched at edge 2 that samples reg_rst_n low, in the reset

and on the repaired RTL all four pass. They take about 1.4 s together. The
full draw catches 26 of 30 and the control draw 19 of 20 with both extra
benches, the testbench alone 25 of 30 and 19 of 20. The survivors are the
four of the full draw and the one of the control draw in the table above, and
coverage stays at 99.1% of lines and 98.6% of branches (``signoff run --only
lock,design,bench,coverage,mutants`` on the working tree of the repair).

The project's own checks
------------------------

These run with ``make checks check-floorplan check-cases check-handoff`` on the
final layout, and ``make signoff`` runs them after the sign-off. Each has a kept
bad input in tests/cases that must make it fail with a stated message. In the
release 1.3 rebuild (run 23, commit 7297e2a) every check passed, and the bad
inputs of the scan, reset, grade, power-source, hold-cell, leakage and
hand-off checks each failed as they should. Those of the floorplan check
(``make check-floorplan-cases``) ran in ``.ci/run`` on the same commit and
failed as they should. The bench-run
check is seen to fail on its planted fault in the sign-off's faults check.

============== ================================================== ==========================
Check          What it holds                                      Bad inputs
============== ================================================== ==========================
Scan shift     A pattern shifted through each of the 20 chains    scan_chain_cut,
               of the final netlist comes out intact and in order scan_flop_loads_data
Reset unknowns No control output is unknown after reset, and no   reset_core_reset_lost,
               assertion or error fails, in four-state            reset_assertion_during_reset,
               simulation of the RTL, the synthesized netlist and reset_assertion_after_reset
               the final netlist. A run that cannot finish fails.
Grade          SLVT at most 25% of cells, utilization against     grade_slvt_over_limit,
               the outline, clock nets above the leaf buffers on  grade_utilization_off,
               M6 and M7 only, the grade's derates and limits in  grade_clock_trunk_low,
               the constraints of every mode                      grade_clock_unrouted,
                                                                  grade_aging_derate_missing
Power sources  Every feed point of the IR-drop analysis lies on   sources_off_strap
               a wire or pin of its own net
Floorplan      Utilization, keep-outs, pin sides, macro           floorplan_context_bank_mx,
               orientation, chains and routing layers of the      floorplan_signal_m8,
               placed design, and each interface in one span of   floorplan_vq_pin_north,
               its edge with its buses in bit order               floorplan_pl_rsp_split,
                                                                  floorplan_pl_rsp_gap,
                                                                  floorplan_bits_swapped
Hand-off       The LEF's pins against the DEF, each timing model  handoff_lef_pin_west,
               against flat timing at its ports, and the resolved handoff_model_optimistic,
               constraints, timed afresh with the hand-off        handoff_slack_off,
               netlist and SPEF, against the sign-off's slacks,   handoff_register_unclocked
               with no register left unclocked
Bench run      One bench run on the RTL in the simulator, with    the planted fault
               its failures and their scopes printed              ncq_choice_stale
Hold cells     At most 6,000 hold cells in the final layout,      cells_hold_over_limit,
               counted by class with ``scripts/cell_count.py``.   cells_layout_cut_short
               A layout that cannot be read in full fails.
Leakage        The leakage at SS and TT by class and flavour      leakage_flop_without_figure
               (``make leakage``). A cell without a leakage
               figure, or a missing Liberty or layout, fails.
============== ================================================== ==========================

The hold-cell limit is release 1.3's own target, not one of the
specification's, and is set once as ``CHECK_MAX_HOLD_CELLS`` in
scripts/checks.mk. The check came after run 20. On the release 1.2 layout
(commit 32e66e1), ``make check-cells`` at commit 0065496 fails with 11,906
hold cells and passes with the limit raised to 12,000. On release 1.3 (run
23) it passed with 3,449. Its bad inputs fail as
they should on that layout. One adds 6,001 delay cells under hold names (17,907 in all), and
the other stops halfway through the nets. A cell counts as a hold cell by its
name (``hold`` and a number) or its master (HB), so a layout from before hold
repair passes with none.
