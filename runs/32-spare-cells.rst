Spare cells
===========

This run put the spare-cell clusters of the plan (Spare cells) into the
layout and judged them with the new spare check and the whole sign-off. Both
tries ran the flow from release 1.5's synthesis and floorplan in a copy of the
working tree, at 4 threads for the layout and 8 for the sign-off. The second
try's scripts are those of commit fa906fc, whose release build gave the same
final DEF (``dc3fbd6f...``).

Cluster count
-------------

The count follows from the reach and the load per cluster, and we took it from
the cluster choice alone on the globally placed release 1.5 logic, 51,014 cells
at that point, before building any layout:

======== ============== ============ ========
Reach    Cover distance Load a       Clusters
                        cluster
======== ============== ============ ========
16 um    13 um          549          135
16 um    13 um          none         121
20 um    17 um          729          94
20 um    17 um          1,000        82
20 um    17 um          none         72
======== ============== ============ ========

A reach of 16 um would have taken some 1,450 spares, 3.8% of the logic cells,
for 11 ps less wire on a mux leg. We kept 20 um and a load of 1,000 cells.

First try
---------

The first build stopped at placement::

  [ERROR STA-9762] 82 register clock pin(s) have no clock, first spare_0_flop/CLK.

The flops' clock pins had been left open, since the script joined only pins of
signal type and the kit's LEF gives CLK the type CLOCK. The clock gates' clock
pins were open for the same reason. Once both were joined, the layout reached
the end, but the new spare check failed on it for every function::

  FAIL: 7,849 logic cells have no inverter spare within the reach of 20 um, the farthest rebuffer383 at (176.85, 192.10) is 63.45 um from one

Three causes were found. The cluster's row was chosen by its height alone, so
17 of the 82 clusters went to the short row segment east of the NCQ table,
all at x = 255.2 um, and the north middle had none. The clusters were chosen
before the first placement repair, whose 600 buffers lay outside their cover.
And a cluster in one row is 6.4 um wide, so its end cells stood 3.2 um from
its centre before legalization moved them further, more than the 3 um that the
cover allows for.

The flow's own final reports of this layout also showed nine clock pins over
the 60 ps limit, up to 67.5 ps at an ICG of the context store, and hold at FF
3.7 ps short. The tree had changed with 82 more sinks, as the weakness listed
since release 1.5 says it can, and the next try did not repeat it.

Second try
----------

Each cluster's row segment is now chosen by distance in x and y among those
with room for it, the clusters are chosen after the first repair, and a cluster
is set in two rows, half its width in each. The flow reached the end with no
router violation, and the spare check passed::

  Function          Spares  Mix asks  Farthest um  Beyond  Farthest logic cell (centre, um)
  inverter             172       172        18.82       0  rebuffer16448 (287.95, 87.62)
  nand                  86        86        19.01       0  clk_macro_16_buffer (258.61, 192.10)
  and_or                86        86        17.79       0  _53857_ (127.22, 86.27)
  flop                  86        86        18.25       0  u_matcher.slot_busy[16]$_SDFF_PP0_ (132.62, 147.01)
  Kept as placed:                  1,032 of 1,032 spare and tie cells
  PASS: 946 spares in 86 clusters match the mix, every logic cell has one of each function within 20 um, and none is in a functional path

The whole sign-off on this layout ended ``SIGNOFF PASS rundu_vst: 29
passed``, with lock not applicable in the copy, which has no locked files
beside it. Its equivalence, structure, constrained, slack, electrical, LVS and
power checks ran with the 946 spares in, and the proof of the final netlist
against the RTL passed. The project's scan shift, reset, grade, power-source,
cell-count, floorplan and abstract checks passed, as did the bad inputs.

================================ ============ ============
Figure                           Release 1.5  Second try
================================ ============ ============
Placed cells                     54,748       55,942
Hold cells (project's count)     1,049        1,600
Cell area, um2                   8,658.0      8,814.4
Power at TT, workload            48.65 mW     48.36 mW
Clock power                      3.21 mW      2.82 mW
Setup slack at SS                +43.6 ps     +43.6 ps
Hold slack at SS, FF             +6.5, +5.1   +8.0, +5.1
Port register skew, ``clk``      37.7 ps      50.2 ps
Slowest clock transition, TT     50.2 ps      31.0 ps
Static drop                      2.38%        2.36%
Longest scan chain               598          610
================================ ============ ============

The spares changed three of release 1.5's listed weaknesses. The hold cells
rose by 551, as the tree with 86 more sinks led the repair after it to other
choices, the variation of about 600 cells that the README lists. The slowest
clock transition fell from 50.2 to 31.0 ps, which restores its margin, while
the port register skew rose from 37.7 to 50.2 ps, against the clock check's
55.6 ps. The clock power fell by 0.39 mW with the new tree, more than the
spare flops' clock pins add, so the spares' own share of the power is not
seen apart from it.

Not run in this try: the hand-off views, the rebuild and the base-layer check,
which the release run covers.
