Release 1.5
===========

Release 1.5 is commit 39a6924: the six-byte change of release 1.4 in the RTL,
and the layout rebuilt with the recovery of runs 26 to 30. It was built from a
fresh clone in its own folder, with an empty build folder linked under the
cache, at 4 threads for the layout and 8 for the sign-off.

================================================== ============ =====================
Step                                               Time         Verdict
================================================== ============ =====================
``make signoff SIGNOFF_FLAGS=--record``: synthesis 41 min 45 s  ``SIGNOFF PASS``, 29
to the layout, the sign-off, the project's checks               passed, every project
and the hand-off views                                          check passed
``signoff run signoff/rundu_vst.toml --release``   19 min 46 s  ``SIGNOFF PASS``, 30
                                                                passed
================================================== ============ =====================

::

  SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF has the SHA-256 ``8073fb7142fa52ee...``, the same as that of the
main build of commit b99a27c (run 29), so the layout repeats from the committed
files. The figures went into ``signoff.csv`` with the first run, and the release
run compared its own with them (``record``, 20 of 20).

Goals
-----

The goals come from the plan (Goals of release 1.5):

======================= ================ ============ ============
Goal                    Bound            Release 1.5  Release 1.4
======================= ================ ============ ============
Placed cells            at most 57,000   54,748       59,285
Hold cells              at most 2,500    1,049        3,449
Power at TT, workload   at most 49.0 mW  48.65 mW     49.05 mW
Setup slack at SS       at least 30 ps   +43.6 ps     +44.5 ps
======================= ================ ============ ============

Project checks
--------------

Every check that ``make signoff`` runs passed: scan shift through all 20 chains
(longest 598 flops), no control output unknown after reset in 27 runs on the
RTL, the synthesized and the layout's netlists, the grade with SLVT at 3.2% and
all 89 clock nets above the leaf level on M6 and M7, the power sources, the
floorplan with its 300 items, 1,049 hold cells against 2,500, the abstract
against release 1.4's 1,070 pins and outline (0 faults), leakage by class, the
equivalence proofs of the synthesized, placed, routed and final netlists, and
every bad input failing its check with its expected message. The hand-off
views were built from the final layout, and fresh sessions on them read the
sign-off's worst slacks within 1.01 ps::

  Mode   Corner Check   Sign-off  Hand-off    Diff Unclocked
  func   SS     setup     +43.57    +43.77   +0.20         0
  func   SS     hold       +6.50     +6.50   +0.00         0
  func   FF     setup    +181.56   +180.55   -1.01         0
  func   FF     hold       +5.09     +5.01   -0.08         0

Sign-off figures
----------------

::

  pass setup/func/SS: 0.043568 ns; hold/func/SS: 0.006496 ns; hold/func/FF: 0.005092 ns
  pass drop/VDD: 2.3811 % (at most 2.5), 16.7 mV at u_store.u_ncq_table.u_macro (244.644, 171.408)
  pass drop/VSS: 2.086 % (at most 2.5), 14.6 mV at u_store.g_segment[1].u_bank.u_macro (37.608, 41.904)
  pass port_skew/func/SS/clk: 0.037744 ns (at most 0.05555), u_store.u_lookup_input.entry_zero[7]$_DFF_P_/CLK at 0.2335, mean 0.2712
  pass slew/func/TT: 50.225 ps (at most 60), u_store.u_ncq_queue.write_word[60]$_DFFE_PP_/CLK
  pass all: 86.667 % (at least 85), 26 of 30 caught; control: 95 % (at least 70), 19 of 20 caught

The slowest clock transition at a register rose from 29.3 to 50.2 ps at TT. The
flow's clock wire estimate is now fitted lighter than the kit's, and the early
branches of runs 28 and 29 add spurs of up to 70 um, so the tree has less in
hand against the 60 ps limit than before. The port register skew is the early
clocking of the segment lookup's input registers, 37.7 ps ahead of the mean.

CI
--

``.ci/run`` on a clean clone of commit 39a6924, with an empty HOME and a bare
environment, passed all seven steps in 6 min 40 s, the bad inputs of the ECO's
checks and of the abstract check among them.

What was not run
----------------

The protocol models (``make model``) were not run for this release, since the
RTL that they cover did not change. No limit was found to misstate the
requirements, and no pending row exists.
