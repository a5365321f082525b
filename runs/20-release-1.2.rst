Release 1.2
===========

Release 1.2 is commit 32e66e1. It was built from a fresh clone of that commit
with an empty build folder, in two steps on one machine, with the layout
stages at 4 threads and the sign-off at 8. Against release 1.1 it changes the
testbench (run 18), the hand-off shift constraints and their check (run 19),
and the planted faults. The RTL, the constraints, the flow, the mutant draw's
settings and every limit are unchanged.

===================================================== ============ =========================
Step                                                  Run time     Verdict
===================================================== ============ =========================
``make signoff SIGNOFF_FLAGS=--record``: synthesis to 31 min 37 s  ``SIGNOFF PASS``, 29
GDS, the whole sign-off, the project's checks, the                 passed; every project
hand-off views and their checks                                    check passed
``signoff run signoff/rundu_vst.toml --release``      20 min 54 s  ``SIGNOFF PASS``, 30
                                                                   passed
===================================================== ============ =========================

The first step gave::

  PASS  mutants      2 of 2 items passed, 1092 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 77 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and in its report::

  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  ncq_choice_stale_assertion: the command exited with 2 and printed 'ncq_tag_not_free'
  outstanding_group_kept: caught by bench:run/test=errors
  free_count_bit7_lost: caught by bench:run/test=apply

The recording wrote runs/signoff.csv with the same values as before, so the
file did not change. The final DEF has the SHA-256 07f22464efedbe8a..., equal
to release 1.1's, so the layout is release 1.1's, and so is every figure of the
report but the two mutant draws.

The project's checks on this layout::

  Scan chains traced: 20 passed, 0 failed
  Scan shift: 20 passed, 0 failed
  Reset unknowns: 27 passed, 0 failed, 0 of 3 runs failed
  Grade and floorplan: 123 passed, 0 failed
  Power sources: 12 passed, 0 failed
  Floorplan: 243 passed, 0 failed
  LEF read back: rundu_vst, class BLOCK, 288.576 x 192.240 um, 1070 pins
  Ports compared: 1066, 0 faults
  shift  SS     setup    +735.18   +735.35   +0.17         0  rst_n to u_core_reset.first_stage$_DFF_P_/D
  Slack comparison: 0 faults
  handoff_register_unclocked: fails as it should (FAIL: shift SS: 10 registers unclocked)

Every row of the hand-off comparison lies within 0.8 ps of the sign-off with
no register unclocked, and every bad input in tests/cases failed as it should.
The floorplan check's bad inputs (``make check-floorplan-cases``) are not part
of ``make signoff``. They ran in ``.ci/run`` on a fresh clone of the same
commit with an empty HOME, which passed all six of its steps in 7 min 41 s.

The release run applies the release bars, under which nothing may be open::

  PASS  mutants      2 of 2 items passed, 1163 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 86 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed, the lock included. ``record`` found all 20 recorded
figures within its 2%, and the release run's figures equal those of the first
step. The not-applicable checks are the same as in release 1.1: nothing is
frozen, the kit has no antenna rules, no view is listed for a rebuild and no
macro is a hardened block. The hand-off views are in the clone's
build/handoff, listed in its SHA256SUMS.

Release 1.2 against release 1.1
-------------------------------

=================================== ============= =============
Figure                              Release 1.1   Release 1.2
=================================== ============= =============
Mutants, full draw                  25 of 30      26 of 30
Mutants, control draw               18 of 20      19 of 20
Planted-fault entries caught        1 of 1        4 of 4
Hand-off shift SS setup, diff       +6.25 ps      +0.17 ps
Unclocked registers, shift          9,085         0
Sign-off verdict, release run       FAIL          PASS
Final DEF (SHA-256)                 07f22464...   07f22464...
=================================== ============= =============

Release 1.2 is signed off. Both steps ended ``SIGNOFF PASS`` and every project
check passed. What remains are the weaknesses that the README lists, none of
which is an open item of the sign-off.
