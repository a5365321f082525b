Release 1.8, second build
=========================

Run 37 left release 1.8 with two open items: the full mutant draw at 25 of 30,
and the spare check, with 902 spares in 82 clusters and port registers 27.6 um
from a spare. This run closes both and rebuilds the release from a fresh
clone. The release commit is eca82ab. The RTL and the testbench are those of
run 37, and the layout is new from placement on.

Extra bench
-----------

The full draw's new survivor is the core reset's clear of the last bit in the
completion stream's output register. The matcher drives ``last`` high while
idle, so with the mutant ``vq_cpl_last`` reads 1 after a reset until the first
completion, with valid low. The interface specification now states that both
last outputs are low from the fourth reset edge until their stream's first
beat (Resets, Core reset), and the extra bench reset_outputs_tb checks it
(doc/verification.rst). With it the full draw catches 26 of 30::

  19,all,caught,reset_outputs_tb.reset_cycles=16

The sign-off command does not count an extra bench at a release, so the
release run still reads 25 of 30 from the testbench alone.

Spare placement
---------------

Three tries, each built from placement in a build folder of its own on the
working tree, led to the committed scripts (commit 7ee6b35):

======================================== ============== ============== ===============
Try                                      Beyond 20 um   ECO setup,     Farthest cell
                                                        flow (ps)
======================================== ============== ============== ===============
a: 86 clusters, region group, lone flop  2 cells        +23.7          21.4 um
b: pins counted as logic                 2 cells        +24.9          22.9 um
c: late cells pulled into the reach      none           +32.9          19.1 um
======================================== ============== ============== ===============

Try a fixed the count at 86, with the clusters beyond the cover at the logic
cells farthest from every cluster, and put the clusters whose centre lies in
the port layer's region into the region's group, which the legalizer had
kept them out of. It also moves a spare flop left alone on a leaf to the
nearest ungated leaf. The port registers were then within reach, but two
buffers that repair added after the spares were not::

  FAIL: 2 logic cells have no inverter spare within the reach of 20 um, the farthest rebuffer16 at (277.51, 154.57) is 21.38 um from one

Try b counted the pins as logic, which did not help, since the cells lay on
the feed of scan chain 18. Its pin is in the middle of the north edge and its
first flop 180 um away at the east, and repair buffered that wire across empty
rows north of the port region. Try c moves a cell that is free to move and
lies more than 17 um from every cluster centre towards the nearest one before
each legalization of the clock tree, global route and ECO stages. It moved 171
cells by at most 5.6 um at the clock tree stage and 148 by at most 1.1 um in
the ECO, and the spare check passed::

  PASS: 946 spares in 86 clusters match the mix, every logic cell has one of each function within 20 um, and none is in a functional path

The setup slack after the ECO moved by 9 ps between the tries, as in run 36.
Try c's sign-off timing, which ran alone on its layout, read +32.8 ps at SS
and +2.1 ps of hold at FF. Its final DEF equals the release's.

First build
-----------

Commit cfb9694 built from a fresh clone and ended ``SIGNOFF PASS rundu_vst:
29 passed`` in 54 min 5 s. Of the project's checks only the hand-off's LEF
check failed::

  FAIL: obstruction: on M8, which only M1 to M7 should carry
  FAIL: obstruction: on M9, which only M1 to M7 should carry

The check barred any obstruction above M7, and release 1.8's abstract gives
the second mesh straps as obstructions on M8 and M9. The same two lines stand
in run 37's log, and its record missed them. Commit eca82ab lets an
obstruction on M8 or M9 stand only where it is exactly a supply strap of the
DEF that is no pin, and fails on a second strap left open (bad input
handoff_lef_strap_open). The build's release run was stopped, and the release
was built again from that commit.

Release build
-------------

Commit eca82ab was built from a fresh clone in its own folder, with an empty
build folder linked under the cache, at 4 threads for the layout and 8 for the
sign-off.

=================================================== ============ =====================
Step                                                Time         Verdict
=================================================== ============ =====================
``make signoff SIGNOFF_FLAGS=--record``: synthesis  56 min 56 s  ``SIGNOFF PASS``, 29
to the layout, its sign-off, the project's checks,               passed, and every
the hand-off views and the power at 900 MHz                      project check passed
``signoff run signoff/rundu_vst.toml --release``    27 min 45 s  ``SIGNOFF FAIL``, 29
                                                                 passed, failed:
                                                                 mutants
=================================================== ============ =====================

::

  SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL rundu_vst (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The release run counts the testbench alone, which cannot see survivor 19, so
the full draw stays at 25 of 30 there. The final DEF has the SHA-256
``4c73342e01687b09...``, equal to try c's and the first build's.

Figures
-------

========================================= ================ ================ ================
Figure                                    Run 38           Run 37           Release 1.7
========================================= ================ ================ ================
``clk`` period                            1.000 ns         1.000 ns         1.111 ns
Setup slack, func SS                      +32.8 ps         +34.3 ps         +44.2 ps
Hold slack, func SS and FF                +9.9, +2.1 ps    +11.8, +0.2 ps   +8.0, +5.0 ps
Setup slack, shift SS                     +688.3 ps        +672.8 ps        +751 ps
Port register skew, ``clk``, SS           28.6 ps          28.4 ps          50.2 ps
Mean clock latency, SS                    225.7 ps         234.8 ps         266.1 ps
Clock slew at TT                          35.6 ps          32.7 ps          31.0 ps
Power at TT, workload, at the period      50.0 mW          50.3 mW          48.4 mW
Power at TT, workload, 900 MHz            48.6 mW          48.9 mW          48.4 mW
Leakage at TT (sign-off)                  2.34 mW          2.35 mW          2.26 mW
Static drop, VDD and VSS                  1.82%, 1.57%     1.83%, 1.58%     2.37%, 2.08%
Placed cells                              56,047           55,902           55,942
Hold cells (``make check-cells``)         1,726            1,584            1,600
SLVT share                                7.9%, 4,424      7.7%, 4,302      2.6%, 1,481
Longest scan chain                        643              660              610
Mutants, full and control draws           26/30, 19/20     25/30, 19/20     26/30, 19/20
Coverage, lines and branches              99.1%, 98.6%     99.1%, 98.6%     99.1%, 98.6%
Spares                                    946 in 86        902 in 82        946 in 86
                                          clusters         clusters         clusters
Farthest logic cell from a spare          19.1 um          27.6 um          26.9 um (free)
========================================= ================ ================ ================

The hand-off views read the sign-off's worst slacks within 1.3 ps in fresh
sessions (``Slack comparison: 0 faults``), and the abstract compared equal to
release 1.5's in 1,070 pins and the outline. In the hand-off session the worst
hold at FF runs from ``pl_cmd_ready`` into the command output register's read
select.

Not run: the protocol models, which no change of this run touches.
