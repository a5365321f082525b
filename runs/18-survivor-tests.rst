Survivor tests
==============

Release 1.1 (commit c2ab02d) failed its release run on the full mutant draw
alone, with 25 of 30 caught against a bar of 26. Of the five survivors, one
could be seen at the ports, and so could one of the two survivors of the
control draw. Neither the RTL nor the draw was changed. We added a phase to
each of two existing bench runs, written from the interface specification, and
kept both mutants as planted faults.

Cause
-----

Mutant 18 makes the clear of the matcher's outstanding bits write 1 in the
group of tags 128 to 159 (``u_matcher.g_outstanding[4].flags``), so such a tag
stays outstanding after its completion. A repeated SSP RESPONSE, a second
SActive bit or a stray for it would then be accepted and answered a second
time, where the interface specification drops and counts it. The errors run
sent these cases only for tags of the low pools, and no run sent one for a tag
of 128 to 159.

Mutant 102 reads bit 7 of target 0's free count as 0 in the release increment
(``u_alloc.g_target[0].stored_count``), so a release while 128 or more tags are
free loses 128 from the count. TARGET_STATE and the available flag show it,
but no run gave target 0 a depth above 32.

Fix
---

The errors run now ends with a phase that lays the 512 tags out over
alternating SAS and SATA targets of 21 or 22 tags each, so that every group of
32 tags holds tags of both kinds, and holds all 512 at once. Each command ends
with its SSP RESPONSE repeated right behind it, or with its SActive bit in two
SDB FISes back to back, and once every tag is free a stray status message or
SSP RESPONSE names each tag and an SDB FIS names every NCQ tag of each SATA
target. DROPPED is compared with the model after each wave (512 repeats, then
768 strays), and the model fails any second completion. The phase checks that
each group of 32 tags had the repeat and the stray on a SAS target and all
three cases on a SATA target.

The apply run gains a phase with target 0 at the SAS limit of 256, target 1 at
the SATA limit of 32 and the other 22 targets sharing the remaining 224 tags.
Target 0's pool is filled to its depth, drained in random order and filled
again, eight commands at a time, with TARGET_STATE[0] read against the model
after every step. While the pool is empty one more request must wait, and it
takes the first tag freed. Every pool is then held full at once and ended.

The two mutants stand in tests/faults as outstanding_group_kept (the clear
writes ``1'(group == 4)``, which is 1 in group 4 alone) and
free_count_bit7_lost (target 0 alone adds 1 to its count with bit 7 masked),
each with a ``[[fault]]`` entry that names its run. ``signoff run --only
faults`` on commit 89ae992 (build/signoff/faults) gave::

  PASS  faults       3 of 3 items passed, 116 s

and in its report::

  outstanding_group_kept: caught by bench:run/test=errors: %Error: rvst_tag_alloc.sv:764: Assertion failed in
    rundu_vst_tb.dut.u_alloc.g_count_check[6].free_count_above_depth: 'assert' failed.
  free_count_bit7_lost: caught by bench:run/test=apply: BENCH FAIL, after: ERROR apply: register 0x800
    (deep pool: TARGET_STATE[0] with 121 held) reads 0x00070100, expected 0x00870100 (cycle 52773)

The report quotes the last error. In the errors run the first 17 are
completions for requests that expect none, from the repeats in group 4, and
the assertion follows once a tag has been released twice.

Results
-------

Before, from the release run of release 1.1 (run 17), with the control item
from its report::

  FAIL  mutants      1 of 2 items passed, 1158 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

After, from ``signoff run --only lock,design,bench,coverage,mutants`` on commit
615d207, in build/signoff/function, with both items from its report::

  PASS  bench        16 of 16 items passed, 40 s
  PASS  coverage     3 of 3 items passed, 50 s
  PASS  mutants      2 of 2 items passed, 174 s
  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The same command on commit 89ae992 gave the same draws but failed the pending
row, which then had nothing under it::

  FAIL  mutants      2 of 3 items passed, 169 s
          fail pending/all: nothing fails under the pending row rundu_vst:mutants:all: remove the row

Commit 615d207 removes that row from tb/pending. The whole command took
2 min 55 s at 8 threads.

============================== ========================= =========================
Figure                         Before                    After (615d207)
============================== ========================= =========================
Mutants, full draw             25 of 30 (83.3%)          26 of 30 (86.7%)
Mutants, control draw          18 of 20 (90%)            19 of 20 (95%)
Line coverage                  99.1% (1143/1153)         99.1% (1143/1153)
Branch coverage                98.6% (511/518)           98.6% (511/518)
Planted faults caught          1 of 1                    3 of 3
Bench simulation, 12 runs      4.5 s                     5.3 s
============================== ========================= =========================

The bench times are Verilator's wall times, as the sign-off's bench check
reports them (``rtl_simulation_s``), before on commit 34d20f1
(build/signoff/bench_before) and after in the run above. The bench check
itself, with its build, took 33 s before. With the two phases it took 35 s on
its own (build/signoff/bench) and 40 s beside the coverage check in the run
above. The budget in
design.json is 40 s of simulation for all twelve runs. Only the errors and
apply runs changed. The other runs' times moved by up to 0.15 s between the two
measurements with no change to them.

============================== =================== ===================
Run                            Before              After
============================== =================== ===================
errors                         0.24 s (21 us)      0.42 s (35 us)
errors +input_delay            0.34 s (21 us)      0.58 s (35 us)
apply                          0.66 s (59 us)      0.99 s (84 us)
The other nine runs            3.27 s              3.34 s
============================== =================== ===================

What failed or went unchecked
-----------------------------

With outstanding_group_kept planted, the RTL's assertion ``offered_tag_idle``
also fails the workload, sdb, backpressure (both), reg_reset and apply runs, as
soon as a frame is offered on a tag of 128 to 159 whose bit is still set. The
fault check therefore does not show on its own that the new phase catches the
mutant, since the mutant draw simulates without assertions. We built the bench
outside the sign-off with Verilator's ``--no-assert`` on each planted fault. With the
testbench of 34d20f1 all twelve runs passed on both. With the new phases only
the two errors runs failed on the first (second completions) and only the
apply run on the second.

The first version of the stray wave started the counter snapshot 40 cycles
after the last message moved, and DROPPED read 19 fewer than the model. The block takes an SDB
FIS while the one before it is still being expanded, and it expands the
dropped bits at one every two cycles here: the 22-bit stray FISes moved 42 to
44 cycles apart, the first two in consecutive cycles. The interface
specification said that ``pl_rsp_ready`` is low until a FIS has been expanded,
which this does not match: the block's two-beat input buffer takes the beat
behind an FIS before the expansion holds the input off. The specification now
says so (Ordering and contention). It still gives no bound on when a drop is
counted, so the phase waits 300 cycles before the snapshot.

The two new phases also pass in the team's simulator, as do the other ten
runs. The netlist simulations of the bench (gatesim) and the rest of the
sign-off were not run on these commits. The five remaining survivors and their
arguments are unchanged (the verification document, Coverage and mutants).
