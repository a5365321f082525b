Release 1.8
===========

Release 1.8 is commit 12f12e4: the 1.0 GHz grade of the block, rebuilt from the
sources with release 1.7's NCQ priority in them (plan, Speed grade of release
1.8). It was built from a fresh clone in its own folder, with an empty build
folder linked under the cache, at 4 threads for the layout and 8 for the
sign-off.

=================================================== ============ =====================
Step                                                Time         Verdict
=================================================== ============ =====================
``make signoff SIGNOFF_FLAGS=--record``: synthesis  31 min 48 s  ``SIGNOFF FAIL``, 28
to the layout and its sign-off; make stopped on                  passed, failed:
the sign-off's exit status                                       mutants
The same make's project checks, hand-off views and  21 min 50 s  every check passed but
power at 900 MHz, run by hand with ``make -k`` on                the spare check and
the same build                                                   the spare mapping's
                                                                 bad input
``signoff run signoff/rundu_vst.toml --release``    23 min 30 s  ``SIGNOFF FAIL``, 29
                                                                 passed, failed:
                                                                 mutants
=================================================== ============ =====================

::

  SIGNOFF FAIL rundu_vst (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL rundu_vst (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

The final DEF has the SHA-256 ``0d5e19be9dd3e728...``. Release 1.8 is not
signed off.

Tries before the release commit
-------------------------------

Four builds from fresh clones came before it, each stopped or failed, and each
led to one commit:

- Commit 0f83f3d was stopped during its layout, since its abstract left the
  second mesh straps out, where the chip's own M8 and M9 could meet them.
  Commit 64820f3 adds them as obstructions.
- Commit 4aee2bd ended ``SIGNOFF PASS rundu_vst: 29 passed`` with +30.5 ps of
  setup at SS and +0.8 ps of hold at FF, but the project's reset-unknown check
  failed on all three netlists::

    ERROR: tb/reset_unknown_tb.sv:66: vq_cpl_last was unknown in 500 of 500 core cycles
    ERROR: tb/reset_unknown_tb.sv:66: pl_cmd_last was unknown in 500 of 500 core cycles

  The new output register drove ``last`` from entries without a reset.
  Commit cb9ffe5 clears the last bit of both entries at reset.
- Commit cb9ffe5 stopped in the tree stage, where the scan restitch met an
  inverter that placement's repair had sized to the kit's clock inverter::

    Error: cts.run.tcl, 2 scan net _14880_ is driven by _41631_, neither a flop nor a buffer

  Commit a02e9fa takes CKINV cells as repeaters there.
- Commits a02e9fa and 8a44ad3 were stopped after their ECO stage, at +0.2 and
  +0.4 ps of hold in the flow. The sign-off of commit 4aee2bd had read hold at
  FF 0.7 ps below the flow. Commit 8a44ad3 keeps 2 ps in the ECO's last hold
  pass and in the goal sizing, and commit 12f12e4 adds a final hold pass after
  the sizing, to 4 ps where setup keeps the goal.

On the release commit that final pass could not mend the worst end within the
setup goal::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  After the ECO: setup 33.1 ps (TNS 0.0), hold 0.4 ps (TNS 0.0), slew misses 0, capacitance misses 0

The sign-off read that end, ``pl_seg_rsp_ready`` into the lookup answer
register's ``select_one[0]``, at +0.17 ps at FF, and the worst setup at +34.3 ps
at SS.

Figures
-------

========================================= ================ ================
Figure                                    Release 1.8      Release 1.7
========================================= ================ ================
``clk`` period                            1.000 ns         1.111 ns
Setup slack, func SS                      +34.3 ps         +44.2 ps
Hold slack, func SS and FF                +11.8, +0.2 ps   +8.0, +5.0 ps
Setup slack, shift SS                     +672.8 ps        +751 ps
Port register skew, ``clk``, SS           28.4 ps          50.2 ps
Mean clock latency, SS                    234.8 ps         266.1 ps
Clock slew at TT                          32.7 ps          31.0 ps
Power at TT, workload, at the period      50.3 mW          48.4 mW
Power at TT, workload, 900 MHz            48.9 mW           48.4 mW
Leakage at TT (sign-off)                  2.35 mW          2.26 mW
Static drop, VDD and VSS                  1.83%, 1.58%     2.37%, 2.08%
Placed cells                              55,902           55,942
Hold cells (``make check-cells``)         1,584            1,600
SLVT share                                7.7%, 4,302      2.6%, 1,481
Longest scan chain                        660              610
Mutants, full and control draws           25/30, 19/20     26/30, 19/20
Coverage, lines and branches              99.1%, 98.6%     99.1%, 98.6%
Spares                                    902 in 82        946 in 86
                                          clusters         clusters
========================================= ================ ================

The mutant draw's new survivor::

  survivor 19 (all): rtl/rvst_output_register.sv:81: reset stuck at 0 in '~reset', in the logic of u_matcher.u_output.entry_zero

It leaves the completion stream's last bit at the entry's power-up value until
the entry's first beat, while valid is low. The bench runs in two states and
checks last only with valid, so no run sees it. The other four survivors of
the full draw and the one of the control draw are those of releases 1.3 to
1.7.

The spare check failed on 11 counts::

  Spares of build/flow/final.def: 902 in 82 clusters (tie cells), 54,918 logic cells, reach 20 um
  FAIL: 105 logic cells have no buffer spare within the reach of 20 um, the farthest u_builder.u_output.entry_zero[125]$_DFF_P_ at (286.79, 111.65) is 27.57 um from one
  FAIL: 2 spare flop clocks off the clock, such as spare_10_flop/CLK on clknet_leaf_5_clk_tap_1, spare_9_flop/CLK on clknet_leaf_1_clk_tap_1

The placement planned 82 clusters for its 51,107 logic cells (``Spare
clusters: 82, each serving at most 1000 of 51107 logic cells within 17.0 um``),
and none lies in the port region, whose registers stand within 2 um of the
east edge. The spare mapping's bad input could not run without an ECO's cone
report, and now runs only while eco/ holds a patch (commit 13ab5b3).

The hand-off views read the sign-off's worst slacks within 1.7 ps in fresh
sessions (``Slack comparison: 0 faults``), the abstract compared equal to
release 1.5's in 1,070 pins and the outline, and every equivalence proof,
scan flush of the 20 chains, reset-unknown run and grade row passed.

Not run: the protocol models, which the grade does not touch.

