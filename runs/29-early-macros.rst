Early macros
============

A macro's inputs have a hold time of 50 ps at every corner. In release 1.3 the
tree builder's own delay buffers were taken out of nine macro branches, so those
macros came early, but eight macros kept the builder's balance with their
registers, and the macro pins took about 940 delay cells in release 1.4. On the
folded sources with release 1.4's margin they took 482 (run 26, before), and
with runs 26 and 27 in place 180, 150 of them on the segment banks.

Each macro's gate hangs on its nearest tap. Before any move, with the tree
stage's estimates (commit 8825a0a's tree), the macros were clocked 130 to 166 ps
at FF against a register mean of 149 ps, and the worst input hold slack of the
segment banks was -20 to -4 ps.

Tries
-----

================================================ =============================================================
Try                                              Result
================================================ =============================================================
1 Each macro's gate on the net above its tap     Macros 7 to 13 ps earlier at FF, but the region nets took the
  buffer, the region net                         gates' wires: ``clk_region_0`` broke its slew limit after the
                                                 routed repair, and the hold cells rose from 2,984 to 3,323,
                                                 with the 11 ps margin
2 The gate on the ungated clock net within 40 um 9 macros moved, 6 to 18 ps earlier at FF. Macro-pin cells 500
  whose SS arrival is earlier by twice the FF    to 143, with the 11 ps margin
  hold miss, at most 40 ps, the trunk left out,
  undone if less than 2 ps earlier at FF
3 As 2 within 70 um, each um weighed as 0.1 ps   7 macros moved, macro-pin cells 180 to 65 with the 5 ps
                                                 margin
4 As 3, undone unless the worst input hold slack Release 1.5's method. 8 macros moved
  rises by 2 ps
================================================ =============================================================

Try 4 follows the design review of the clocking plan: a macro clocked earlier
on a branch that parts from its writing registers higher up the tree loses some
of the gain to the derates, so arrival alone can accept a move that does not
help hold. Segment bank 0 came 0.4 ps later at FF on its new net and still
gained 6.9 ps of hold, while the free-tag list came 4 ps later and lost
9.3 ps. From the tree stage of the final layout::

  Clock of u_store.g_segment\[1\].u_bank.u_macro: gate on clknet_leaf_1_clk_spine for 141.7 ps at SS, at FF 124.4 ps before and 120.1 after, worst input hold -9.1 ps before and 4.6 after
  Clock of u_store.g_segment\[4\].u_bank.u_macro: gate on clknet_leaf_1_clk_root for 158.4 ps at SS, at FF 134.7 ps before and 118.6 after, worst input hold -17.0 ps before and -1.6 after
  Clock of u_alloc.u_free_list.u_macro: gate on clknet_4_0_0_clk_spine for 191.2 ps at SS, at FF 130.0 ps before and 134.2 after, worst input hold 4.4 ps before and -4.9 after
  Macro clock gates moved: 8 of 17

Sense banks 0 and 1, segment bank 7 and the NCQ table found no net within
reach at the arrival wanted, and stay on their taps.

Before and after
----------------

The "before" is run 28's "after". The "after" is the layout of commit b99a27c,
with the review's changes (the gate's registers and enable held to the setup
bar, and the hold test of try 4), in the main build. Figures as in run 26.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Placed cells                       54,438       54,748
Hold cells                         1,312        1,049
Macro-pin hold cells               186          63
Port-input hold cells              448          389
Repair, other data nets            9,448        10,038
Setup, SS                          +52.6        +43.6
Hold, SS and FF                    +7.1, +5.1   +6.5, +5.1
================================== ============ ============

The macro-pin cells fell by 123. The data-net repair rose by 590 in this run
and by 559 in try 3, from the repair after the tree, which kept a buffering
pass that it had taken back in the run before (1,400 buffers removed and 1,992
put in, against 3 put in). The pass depends on which few ends still miss after
sizing, so a small change of the tree decides it. Run 30 measures the repair by
driver and span.

What was not checked
--------------------

The step's own layout ran no sign-off before the release build. The read paths
of the moved macros, whose launch is now earlier, are repaired by the flow's
hold repair like any other end and checked by the sign-off's slack check.
