Release 1.6
===========

Release 1.6 is commit d49867b: release 1.5's function and RTL, with the spare
cells of run 32 in the layout. It was built from a fresh clone in its own
folder, with an empty build folder linked under the cache, at 4 threads for the
layout and 8 for the sign-off.

================================================== ============ =====================
Step                                               Time         Verdict
================================================== ============ =====================
``make signoff SIGNOFF_FLAGS=--record``: synthesis 60 min 19 s  ``SIGNOFF PASS``, 29
to the layout, the sign-off, the project's checks               passed, every project
with the rebuild and release 1.5's layout, and the              check passed
hand-off views
``signoff run signoff/rundu_vst.toml --release``   26 min 32 s  ``SIGNOFF PASS``, 30
                                                                passed
================================================== ============ =====================

::

  SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF has the SHA-256 ``dc3fbd6f2892be01...``, the same as run 32's
second try, so the layout repeats from the committed files. The figures went
into ``signoff.csv`` with the first run, and the release run compared its own
with them (``record``, 20 of 20). The first attempt
at this release, on commit fa906fc, passed the sign-off and every check but one
bad input of the hand-off checks, which passed where it must fail. Its edit
frees the first clock gate's test enable in the hand-off shift constraints, and
that was now a spare gate, whose clock pin is tied, so no register lost its
clock. The hand-off constraints now leave the spare gates out (commit 2c82789),
and the bad input frees a gate that clocks registers again.

Goals
-----

======================= ================ ============ ============
Goal                    Bound            Release 1.6  Release 1.5
======================= ================ ============ ============
Placed cells            at most 57,000   55,942       54,748
Hold cells              at most 2,500    1,600        1,049
Power at TT, workload   at most 49.0 mW  48.36 mW     48.65 mW
Setup slack at SS       at least 30 ps   +43.6 ps     +43.6 ps
Spare reach             within 20 um     19.01 um     no spares
======================= ================ ============ ============

Project checks
--------------

Every check that ``make signoff`` runs passed: scan shift through all 20 chains
(longest 610 flops), no control output unknown after reset in 27 runs, the grade
with SLVT at 2.6% and all 56 clock nets above the leaf level on M6 and M7, the
power sources, the floorplan with its 300 items, 1,600 hold cells against
2,500, the abstract against release 1.5's 1,070 pins and outline (0 faults),
leakage by class, the equivalence proofs of the synthesized, placed, routed and
final netlists with the spares in, and every bad input failing its check with
its expected message.

The spare check found 946 spares in 86 clusters, every function within 19.01 um
of every logic cell, every output open, every input tied, the 86 flop clocks on
clock nets, and all 1,032 spare and tie cells as placement left them::

  Kept as placed:                  1,032 of 1,032 spare and tie cells
  PASS: 946 spares in 86 clusters match the mix, every logic cell has one of each function within 20 um, and none is in a functional path
  spares_moved_after_placement: fails as it should (FAIL: 1 spare or tie cells differ in master, place or orientation from build/flow/place.def, such as spare_0_and_or)
  spares_region_removed: fails as it should (FAIL: 4,774 logic cells have no inverter spare within the reach of 20 um, the farthest scan_enable_1_21_buffer at (146.88, 98.15) is 42.50 um from one)

``make rebuild`` built the layout again in its own folder, and the base-layer
check found the two equal on every instance and the 16 layers below M1 that it
read from the kit (well, fin, Gate, Dummy, GCut, Active, Nselect, Pselect, LIG,
LISD, V0, SDT, SLVT, LVT, SRAMDRC and SRAMVT). Release 1.5's layout, built from
its own commit, and the layout with one cell moved one site both failed::

  PASS: 146572 instances keep their master, place and orientation
  PASS: 16 base layers are equal
  base_layers_cell_moved: fails as it should (FAIL: place changed: u_store.u_segment_gate.u_cell ((91.638, 95.580) to (91.692, 95.580)))
  base_layers_release_1.5: fails as it should (FAIL: missing: 77877 instances, 1032 of them SOURCE USER, first FILLER_0_1000 (FILLER_ASAP7_75t_L))
  base_layers_release_1.5: fails as it should (FAIL: base layer Gate (7/0) differs in 2537 shapes, within (0.125, 86.124) to (283.483, 192.245) um)

The hand-off views were built from the final layout, and fresh sessions on them
read the sign-off's worst slacks within 0.80 ps::

  Mode   Corner Check   Sign-off  Hand-off    Diff Unclocked
  func   SS     setup     +43.60    +44.41   +0.80         0
  func   SS     hold       +7.98     +7.98   -0.00         0
  func   FF     setup    +183.88   +183.98   +0.10         0
  func   FF     hold       +5.13     +5.13   +0.00         0
  shift  SS     setup    +750.36   +751.16   +0.80         0
  shift  FF     hold       +5.13     +5.13   +0.00         0

The timing models' changes from release 1.5 are in the integration notes.

Not run
-------

The protocol models (``make model``), since the RTL they cover is unchanged,
and the ECO stage's layout steps, since eco/ holds no patch. A metal-only
change itself was not made. The base-layer check has been run only on layouts
that the flow built, not on a layout changed on metal alone.
