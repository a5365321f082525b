Release 1.1
===========

Release 1.1 is commit c2ab02d. It was built from a fresh clone of that commit
with an empty build folder, in two steps on one machine, with the layout
stages at 4 threads and the sign-off at 8.

===================================================== ============ =========================
Step                                                  Run time     Verdict
===================================================== ============ =========================
``make signoff SIGNOFF_FLAGS=--record``: synthesis to 35 min 21 s  ``SIGNOFF OPEN``, 28
GDS, the whole sign-off, the project's checks, the                 passed, open: mutants;
hand-off views and their checks                                    every project check
                                                                   passed but the hand-off
                                                                   check's shift row at SS
``signoff run signoff/rundu_vst.toml --release``      20 min 18 s  ``SIGNOFF FAIL``, 29
                                                                   passed, failed: mutants
===================================================== ============ =========================

The first step gave::

  OPEN  mutants      1 of 2 items passed, 1273 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 56 s
  SIGNOFF OPEN rundu_vst (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a recording run. It wrote the run's figures to
runs/signoff.csv, which the release run then compares with. The layout is the
same as run 16's: the final DEF has the SHA-256 07f22464efedbe8a..., as in the
main checkout, and every figure of the report equals run 16's. The static drop
now reads 2.39% (16.7 mV) on VDD and 2.09% (14.6 mV) on VSS, from the 85 um
bump checkerboard that the configuration lists since commit d547efc.

The project's checks on this layout::

  Scan chains traced: 20 passed, 0 failed
  Scan shift: 20 passed, 0 failed
  Reset unknowns: 27 passed, 0 failed, 0 of 3 runs failed
  Grade and floorplan: 123 passed, 0 failed
  Power sources: 12 passed, 0 failed
  Floorplan: 243 passed, 0 failed
  LEF read back: rundu_vst, class BLOCK, 288.576 x 192.240 um, 1070 pins
  Ports compared: 1066, 0 faults
  FAIL: shift SS setup: +741.43 ps against the sign-off's +735.18 ps
  Slack comparison: 1 faults

Every bad input in tests/cases failed as it should. The hand-off check's
failure is the one listed in tb/pending: in shift mode a static timer passes
no rising edge through a clock gate whose test enable is held at 1, so the
hand-off session takes its port budgets from another register than the
sign-off does (the integration notes, Hand-off views). ``make signoff`` exits
2 for it, after every other target has run.

The release run applies the release bars, under which an open item fails, so
the full mutant draw fails it::

  FAIL  mutants      1 of 2 items passed, 1158 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 54 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL rundu_vst (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

Every other check passed, the lock included, since the clone stood beside the
locked limits and testbench. The release run's figures equal those of the
first step in every item but the RTL simulation time, and ``record`` found all
20 recorded figures within its 2%. The recorded figures are committed in
runs/signoff.csv. We compared each figure of the README's targets table with
the release run's report and found none to correct. The hand-off views are in
the clone's build/handoff, listed in its SHA256SUMS.

Release 1.1 against release 1.0
-------------------------------

=================================== ============= =============
Figure                              Release 1.0   Release 1.1
=================================== ============= =============
Power at TT, workload               94.4 mW       48.6 mW
Placed cells                        77,432        66,836
Setup slack, func, SS               +26.0 ps      +32.2 ps
Hold slack, FF                      +4.2 ps       +5.4 ps
Clock latency, SS                   349.0 ps      283.5 ps
Hold cells                          8,908         11,906
Static drop, VDD                    2.33% (50 um) 2.39% (85 um)
Mutants, full draw                  25 of 30      25 of 30
=================================== ============= =============

Both goals of release 1.1 are met: power at most 65 mW and at most 70,000
placed cells. Setup at SS and hold at FF are better than release 1.0's.

Release 1.1 is not signed off. The full mutant draw stays open at 25 of 30
against a bar of 26 (the verification document, Coverage and mutants), and the
hand-off check's shift row at SS is a listed miss.
