Release 1.8.1, the register and apply repair
============================================

Release 1.8 had three faults, found by simulation at the ports:

- A core reset that met a register access cut the core's acknowledge to a
  one-cycle ``reg_ack``, ran the finished access again after the reset, and
  the second acknowledge answered the master's next request. A read taken
  that way returned a ``reg_rdata`` that was never loaded for it.
- The apply's check summed the depths in 10 bits, so 512 + 256 + 256 wrapped
  to 0 and depths adding up to 1,024 and more were accepted, with one tag in
  two pools.
- ``reg_ack`` cleared one edge after the register-domain reset took hold.

This run repairs them in the RTL (commit 47ad97b) and lays the block out once
more from the RTL at release 1.8's limits and goals. No ECO is used. The
release commit is 5969b90.

Tests
-----

The extra bench register_faults_tb has one run for each fault, and one more at
another clock phase (doc/verification.rst). On release 1.8's RTL each run
fails on its own fault alone::

  ERROR ... reg_ack rose a second time for one request to 41c
  ERROR ... lag 1, reset 7 clk cycles after the write, hold 2: NUM_TARGETS reads 00010011
  ERROR ... apply of depths summing to 1024: STATUS reads 00000000 (APPLY_REFUSED 0, REFUSE_REASON 000), expected 0000000a
  ERROR ... reg_ack is 1 as launched at edge 2 that samples reg_rst_n low, in the reset

The core reset sweep failed 351 checks, and 11 of its 256 second reads
returned stale data. On the repair all four runs pass. The mutant draws catch
26 of 30 and 19 of 20 with both extra benches, and the testbench alone 25 of
30, with the same survivors as release 1.8.

Layout
------

The first layout of the repaired RTL stopped at placement::

  Error: place.run.tcl, 2 the cover takes 91 clusters, more than the 86 planned

Synthesis gave 38,393 cells against 39,018, and the greedy cover, which took
the densest point first, left stragglers between full clusters that each
needed a cluster of their own (34 of the 91 served fewer than 200 cells).
Serving the loneliest cell first covers this placement with 82 clusters and
release 1.8's with 83 (commit df764d5). The next layout then stopped in the
clock tree stage, where the loop that moves a lone spare flop to another leaf
destroyed a leaf buffer that lay ahead of it in its walk of the block; the
spare flops are now listed first.

After the ECO stage the flow read +20.4 ps of setup at SS, under the 30 ps
goal, and +1.7 ps of hold at FF, both on the port layer's response input::

  20.4 pl_rsp_valid u_matcher.u_input.count[0]$_SDFF_PP0_
  21.7 pl_rsp_valid u_matcher.u_input.write_pointer$_SDFFE_PP0P_
  27.1 pl_rsp_valid u_matcher.u_input.count[1]$_SDFF_PP0_

These registers hang on the port region's branch, which reaches them 36 ps
before the mean arrival at SS and 39 ps after it at FF, so hold at FF and setup
at SS share a narrow window. The ECO's sizing took the path's hold buffers
first, a few ps each, and then could not take the gate behind them::

  Goal sizing _59491_ not as AO33x2_ASAP7_75t_SL: setup 10.7 to 51.5 ps, hold -1.7 ps

That swap gives 28 ps of setup for about 5 ps of hold at FF, while an SLVT
buffer placed at a gate's input gives about 8 ps of hold at FF for 19 ps of
setup at SS. The stage now tries a path's slowest stages first, lets a swap
take hold below the 2 ps margin where its setup, less 3 ps for each ps below
the margin, keeps the goal, and then pays the hold back with an SLVT buffer at
the last pin of the path that only ports reach, so the register's own paths
through its D pin keep their setup. A last sizing round that keeps the margin
turns surplus hold into setup (commit 5969b90). Each try rebuilt the layout
from the clock tree in a build folder of its own:

====================================== =============== ============== =================
Try                                    Setup SS, flow  Hold, flow     Cells paid back
====================================== =============== ============== =================
Release 1.8's ECO stage                +20.4 ps        +1.7 ps        none
Slowest stages first                   +21.0 ps        +1.8 ps        none
Hold below the margin, no payback      +32.9 ps        -2.8 ps        none
Payback at 15 ps a buffer              +29.1 ps        +4.3 ps        7
Payback at 20 ps, last round           +31.3 ps        +1.6 ps        4
Last round keeps the margin            +32.9 ps        +1.3 ps        4
====================================== =============== ============== =================

The third round of the fifth try took a port buffer's stronger twin down to
-4.6 ps of hold, since with no exchange rate the rule still let the goal stand
in for the margin; the final hold pass mended it at the cost of the select
paths. The sixth try bars that, and its layout is the release's. The tries
and the release build routed the same database for the same inputs, bit for
bit.

Release build
-------------

Commit 5969b90 was built from a fresh clone with an empty build folder linked
under the cache, at 4 threads for the layout and 8 for the sign-off.

=================================================== ============ =====================
Step                                                Time         Verdict
=================================================== ============ =====================
``make signoff SIGNOFF_FLAGS=--record``: synthesis  65 min 17 s  ``SIGNOFF PASS``, 29
to the layout, its sign-off, the project's checks,               passed, and every
the hand-off views and the power at 900 MHz                      project check passed
``signoff run signoff/rundu_vst.toml --release``    28 min 39 s  ``SIGNOFF FAIL``, 29
                                                                 passed, failed:
                                                                 mutants
=================================================== ============ =====================

::

  SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL rundu_vst (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The release run counts the testbench alone, which cannot see the core reset's
clear of the completion stream's last bit (mutant 20, caught by
reset_outputs_tb in the sign-off), so the full draw stays at 25 of 30 there,
as in run 38.

The final DEF has the SHA-256 ``ca2d466c973240dd...``. ``.ci/run`` passed its
seven steps on the same commit in 7 min 30 s with an empty HOME.

Figures
-------

========================================= ================ ================
Figure                                    Run 39           Run 38
========================================= ================ ================
``clk`` period                            1.000 ns         1.000 ns
Setup slack, func SS                      +31.8 ps         +32.8 ps
Hold slack, func SS and FF                +15.4, +3.6 ps   +9.9, +2.1 ps
Setup slack, shift SS                     +690.1 ps        +688.3 ps
Port register skew, ``clk``, SS           25.3 ps          28.6 ps
Mean clock latency, SS                    219.7 ps         225.7 ps
Clock slew at TT                          34.8 ps          35.6 ps
Power at TT, workload, at the period      50.4 mW          50.0 mW
Power at TT, workload, 900 MHz            49.0 mW          48.6 mW
Leakage at TT (sign-off)                  2.35 mW          2.34 mW
Static drop, VDD                          1.86%            1.82%
Placed cells                              55,728           56,047
Hold cells (``make check-cells``)         1,910            1,726
SLVT share                                7.9%, 4,405      7.9%, 4,424
Longest scan chain                        644              643
Mutants, full and control draws           26/30, 19/20     26/30, 19/20
Coverage, lines and branches              99.1%, 98.6%     99.1%, 98.6%
Spares                                    946 in 86        946 in 86
                                          clusters         clusters
Farthest logic cell from a spare          19.4 um          19.1 um
========================================= ================ ================

The hand-off views read the sign-off's worst slacks within 0.2 ps in fresh
sessions (``Slack comparison: 0 faults``), and the abstract compared equal to
release 1.5's in 1,070 pins and the outline. Hold at FF is worst from
``pl_cmd_ready`` into the command output register's read select.

``make model`` (rumur 2025.02.02, outside CI) gave the expected verdict in all
24 runs, the models and each fix and planted fault, although no change of this
run touches what they model::

  24 passed, 0 failed
