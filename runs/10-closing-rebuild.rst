Closing rebuild
===============

This run brings together the scan enable tree of run 08, the trunk routing of
run 09 and two changes of the clock pins, and rebuilds the block from a fresh
clone with an empty build folder. ``make signoff SIGNOFF_FLAGS=--record`` ran
on commit b31ba7a from synthesis to GDS at 4 threads, then the whole sign-off,
the project's own checks and the hand-off views. It ended ``SIGNOFF OPEN`` with
27 checks passed and only the mutant draw open (25 of 30, bar 26).

Clock pins
----------

The pin placer had put ``clk`` and ``reg_clk`` on neighbouring M7 tracks,
64 nm apart, although the two clocks are asynchronous. The floorplan now puts
them at the ends of their 4 um span on M7, 3 um apart, with the two resets
between them on M5. The clock root moved 0.4 um east, and the tree builder gave
a different tree below the trunk: 54 nets above the leaf buffers and 198 at
that level, against 82 and 371 in run 07.

Failures on the way
-------------------

The first rebuild with the new pins, at 8 threads, read only +7.1 ps of setup
and failed the ``electrical`` check:

::

  fail slew/func/SS: 1 pins over; worst u_store.u_segment_gate.u_cell/SE 0.1056 ns (at most 0.1)

The tree builder moves clock gates towards their registers. This one moved
90 um after placement, away from the scan enable leaf that its test enable had
joined. The clock-tree script now moves each gate's test enable to the nearest
leaf of the scan enable tree once the tree is built.

The setup miss was on the port layer's ``pl_cmd_ready``, which drives the load
enables of the command output register. Its path carried two delay cells of
hold repair (79 ps at SS), because the port's hold budget is 0. Two faults of
the flow showed up here:

* The constraints take the port budgets' reference register from the clock
  arrivals at the time they are read. Every stage read them before any wire
  parasitics were known, so repair worked against another reference than the
  sign-off does. On one rebuild the flow's ECO read hold as met while the final
  timing, on extracted wires, read -14.0 ps on ``scan_in[4]``. Each stage now
  reads the constraints again on its own wires.
* Hold repair was free to spend setup slack down to zero. It now keeps 25 ps
  of setup slack.

The rebuilds were judged on the flow's final timing, which now reads the port
budgets as the sign-off does.

============================================== ========== ========= ===========
Rebuild, 4 threads unless noted                Setup, SS  Hold, FF  Slew misses
============================================== ========== ========= ===========
New pins, 8 threads (sign-off)                 +7.1       +6.6      1
New pins, gate fix, budgets read on wires      +1.4       +10.1     0
Old clock pin, reg_clk moved, same fixes       +13.9      +5.4      0
New pins, hold repair keeps 25 ps of setup     +22.5      +5.2      1
Old clock pin, same                            +23.1      +1.0      0
New pins, and 5% slew margin on routed repair  +26.0      +4.2      0
The same, ECO hold repair up to 10 ps          +22.7      +4.0      1
============================================== ========== ========= ===========

The last row was not kept. With hold repaired up to 10 ps on the routed
database, 1,756 cells changed, setup fell by 3.3 ps and hold at FF did not
rise, since the hold-critical ends are the same port inputs whose setup the
repair must keep. The row before it is the closing layout, and a fresh clone
rebuilt it exactly (same final DEF).

Figures
-------

================================== ============ ============
Figure                             Run 07       Run 10
================================== ============ ============
Setup slack, func, SS              +25.7 ps     +26.0 ps
Hold slack, func, FF               +9.5 ps      +4.2 ps
Hold slack, func, SS               +31.6 ps     +14.6 ps
Setup slack, shift, SS             +732.2 ps    +667.0 ps
Clock latency, SS                  296 ps       349 ps
Clock skew                         16.3 ps      23.9 ps
Port register skew                 8.3 ps       13.9 ps
Clock slew, TT                     28.9 ps      29.0 ps
Static drop                        2.33%        2.33%
Power at TT, workload              94.5 mW      94.4 mW
Cells placed, fill and taps aside  76,817       77,432
Hold cells                         6,408        8,908
Trunk nets failing the layer check 1 of 82      0 of 54
Mutants, full draw                 23 of 30     25 of 30
Global-route overflow              36 gcells    61 gcells
Router and DRC violations          0 and 0      0 and 0
================================== ============ ============

Hold at FF is worse than in run 07. Its worst ends are port-layer inputs
(``pl_seg_req_tag[7]`` into the segment lookup's input register, +4.2 ps),
whose hold budget is 0 and whose setup budget leaves 326 ps inside the block.
Delay cells on these inputs come out of the setup slack of the same paths, and
the trial above shows that a larger hold target only costs setup here. We keep
setup at run 07's figure and hold positive after the 10 ps hold uncertainty.
The tree is deeper than in run 07 (349 ps against 296), which widens the
spread between early and late arrivals under the grade's derates, and is the
main reason why the port paths are tighter.

Hold repair added 2,500 more delay cells than in run 08, most of them on the
port inputs, so the count as placed rose to 77,432. The count by class is in
run 08's record.

What ran
--------

Everything in ``make signoff``: the whole sign-off with ``--record``, then
``make -k checks check-floorplan check-cases handoff check-handoff``. The lock
check passed, since the clone stood beside the locked files. The static drop at
a 100 um bump map was run on the same layout (``make ir-sparse``, rebuilt in
the main checkout to the same DEF) and fails, as expected: 7.96% on VDD and
7.60% on VSS against 2.5%.
