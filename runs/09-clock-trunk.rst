Clock trunk layers
==================

The core clock has a trunk of its own, built by the clock-tree script before
the tree builder runs: a root buffer under the ``clk`` pin, a spine buffer in
the middle of the band between the macro rows, a region buffer for each third
of the band, and under each region a tap for the band and one for each channel
mouth of the south row. The tree builder then balances the whole clock below
and around that trunk, whose cells are dont_touch. The specification routes
every clock net above the leaf buffers on M6 and M7 only, and the grade check
holds each such net to those layers outside 1 um of its terminals.

Cause
-----

After run 07 the check still failed one of the 82 nets above the leaf level:

::

  FAIL: clock net clknet_0_clk_region_centre has 1.14 um on M2 beyond its pins' access, not M6 and M7 alone

The net is one of the tree builder's. The builder keeps the trunk's cells but
still buffers the trunk's own nets. Under ``clk_region_centre`` the band's tap
stands 0.6 um from the region buffer, while the taps of mouths 2, 3 and 4 hang
30 to 75 um away and drive fewer registers, so the builder put two to four
stages of its own on that branch, to drive the long wires and to match the
band's deeper tree. The first of them, ``clkbuf_0_clk_region_centre`` (BUFx4),
drives ``clkbuf_2_0__f_clk_region_centre`` (BUFx12f) 1.6 um away and
``clkbuf_leaf_0_clk_region_centre`` 11 um away. The failures of runs 06 and 07
under ``clk_region_east`` and ``clk_region_west`` were stages of the same kind.
Such short hops are common in this tree. Above the leaf level the run-07 layout
has 10 hops from a buffer to a buffer that it drives under 1 um and 44 of 1 to
4 um, on the trunk's nets and inside the taps' own trees alike.

The global router kept the net on M6 and M7, as the clock layer range asks, and
its guides carried M2 only in the two pins' gcells of 0.57 um. The detailed
router left the guides and joined the two pins straight on M2, across the gap
between the two cells' access areas, and climbed to M6 only for the far load:

::

  NEW M2 ( 146389 112779 ) ( 147533 * )
  NEW M6 ( 147612 112720 ) ( 153424 * )

Fix
---

Two changes to the tree were tried first, on the run-07 placement at the clock
tree stage. Both lost the balance that the builder gets by buffering the
trunk's nets, so the tree stays as it is:

======================================== ===================== ===========
Tree build                               Register latency (ps) Skew (ps)
======================================== ===================== ===========
As in run 07                             295 to 301            6.4
Trunk's five nets left to the trunk      186 to 310            124
Trees built only from the taps and gates 44 to 155             about 110
======================================== ===================== ===========

These are the builder's own figures at the clock-tree stage, before routing.

The routing changed instead. The global-route script now lists the nets above
the leaf buffers by the check's own rule (from both clock ports down, every
load a buffer), and its hook gives each of them M6 and M7 as the net's own
layers, as it already did for the macros' clock nets (commits cb7d516 and
85b1dc6). The guides came out the same as before, but the detailed router
keeps to a net's own layers except on the way into a pin, so two close buffers
are now joined on M6 over a via stack at each pin. On the run-07 placement the longest piece below M6 on any of these
nets fell from 1.14 to 0.27 um.

Two rebuilds
------------

Both layouts were rebuilt from the floorplan on at 4 threads and ran the
sign-off's slack, clocks, electrical and routing checks, both from the
synthesized netlist of run 07, since the RTL has not changed. Rebuild A is
commit 85b1dc6, so its placement is the same as run 07's and only the routing
differs. Rebuild B is commit 3f86dd8, which builds the scan
enable's buffer tree after placement (f467591), so every cell and the clock
tree moved. Routed once more with the old hook, B's placement failed the check
on another net, a tree buffer 1.6 um from the leaf buffer that it drives:

::

  FAIL: clock net clknet_2_0__f_clk_tap_mouth_6 has 1.15 um on M3 beyond its pins' access, not M6 and M7 alone

With the fix, both rebuilds pass every item of the grade check:

::

  Rebuild A: Clock nets: 82 above the leaf level, 371 at it, 453 with wires
             Grade and floorplan: 136 passed, 0 failed
  Rebuild B: Clock nets: 77 above the leaf level, 340 at it, 417 with wires
             Grade and floorplan: 131 passed, 0 failed

=================================== ========== ========== ============ ==========
Figure                              Run 07     Rebuild A  B, old hook  Rebuild B
=================================== ========== ========== ============ ==========
Trunk nets failing the layer check  1 of 82    0 of 82    1 of 77      0 of 77
Longest piece below M6 on them      1.14 um    0.27 um    1.37 um      0.25 um
Setup slack, func, SS               +25.7 ps   +24.5 ps   +35.5 ps     +34.7 ps
Hold slack, func, FF                +9.5 ps    +9.5 ps    +1.7 ps      +1.3 ps
Hold slack, func, SS                +31.6 ps   +31.6 ps   +22.4 ps     +22.7 ps
Setup slack, shift, SS              +732.2 ps  +730.9 ps  +733.1 ps    +731.0 ps
Clock latency, SS                   296 ps     296 ps     296 ps       297 ps
Clock skew                          16.3 ps    16.9 ps    22.2 ps      21.2 ps
Port register skew                  8.3 ps     9.0 ps     11.5 ps      11.2 ps
Clock slew, TT                      28.9 ps    28.9 ps    31.1 ps      31.1 ps
Clock slew, SS, worst clock pin     53.9 ps    53.8 ps    56.6 ps      53.1 ps
Router and routing rule violations  0 and 0    0 and 0    n/r          0 and 0
Global-route overflow               36 gcells  36 gcells  23 gcells    23 gcells
Cells placed, fill and taps aside   76,817     76,817     75,551       75,551
=================================== ========== ========== ============ ==========

The column "B, old hook" is rebuild B's placement routed with the hook of run
07, which ran only the slack and clocks checks. The clock slew at SS is the
router's own extraction at the worst register or macro clock pin (a sense
macro's in every column), since the sign-off gives the clock's slew at TT only.
Its electrical check found no clock pin over the 60 ps limit at SS.

On rebuild A, setup is 1.2 ps and skew 0.6 ps worse than in run 07. The worst
path is the same (``pl_cmd_ready`` to ``u_builder.u_output.out_data[20]``). Its
capture clock arrives 0.9 ps earlier and its input budget, which follows the
port registers' latency, starts 0.4 ps later. No stage of that clock path moved
by more than 0.1 ps, as the trunk's nets took via stacks in place of short M2
hops. On B's placement the fix cost 0.8 ps of setup, 0.4 ps of hold at FF and
1.5 ps of latency, and took 1.0 ps off the skew. That is the spread of a
reroute, not a change of the tree.

The larger changes in column B come with the new placement, not with the fix,
since they stand with the old hook as well. Hold at FF fell to +1.3 ps on a scan
input (``scan_in[18]`` to ``u_alloc.u_release_fifo.entry_data[10][8]``), whose
budget is taken at a register behind the ``u_stage6_gate`` clock gate 37 ps
earlier than the capturing register, and the skew rose to 21 to 22 ps. Both
still pass, but the hold margin at FF is thin.

Only those four checks of the sign-off ran on the two rebuilds, and neither run
was recorded. DRC, LVS, the static drop and the equivalence checks were not run
on them. The run-07 column comes from its full sign-off.
