Clock pins on M7
================

After run 06, the project's clock-layer check failed three of the 80 trunk
nets of the tree, those above the leaf buffers:

::

  FAIL: clock net clk has 1.81 um on M3 beyond its pins' access, not M6 and M7 alone
  FAIL: clock net clknet_2_0__f_clk_region_east has 1.21 um on M3 beyond its pins' access, not M6 and M7 alone
  FAIL: clock net clknet_3_0__f_clk_region_west has 1.67 um on M2 beyond its pins' access, not M6 and M7 alone

The pin placer had put ``clk`` on M5, one of the two north pin layers, and the
root buffer sits 2 um below the pin, so the router joined them with a short M3
run. The other two nets each join a tree buffer to the one buffer that it
drives, placed 1.2 to 1.7 um away, and the router took M2 or M3 for that hop.

The floorplan now moves both clock pins onto M7 after the other pins are
placed. The layout of commit 307a045 was rebuilt from the floorplan on, and the
sign-off ran in full with ``--record``.

================================== ============ ============
Figure                             Run 06       Run 07
================================== ============ ============
Trunk nets failing the layer check 3 of 80      1 of 82
Setup slack, func, SS              +18.3 ps     +25.7 ps
Hold slack, func, FF               +4.7 ps      +9.5 ps
Hold slack, func, SS               +25.8 ps     +31.6 ps
Setup slack, shift, SS             +700.0 ps    +732.2 ps
Clock latency, SS                  321 ps       296 ps
Clock skew                         22.5 ps      16.3 ps
Port register skew                 10.5 ps      8.3 ps
Static drop                        2.33%        2.33%
Power at TT, workload              94.5 mW      94.5 mW
Cells placed, fill and taps aside  77,632       76,817
SLVT share                         3.4%         2.6%
Router and DRC violations          0 and 0      0 and 0
================================== ============ ============

The run ended ``SIGNOFF OPEN`` with 27 checks passed and only the mutant draw
open. Its verdict lines are in ``07-signoff-verdicts.txt``. The scan shift,
reset-unknown, power-source and floorplan checks and the placed-netlist
equivalence passed on this layout. One trunk net still fails the layer check:

::

  FAIL: clock net clknet_0_clk_region_centre has 1.14 um on M2 beyond its pins' access, not M6 and M7 alone

It joins a tree buffer to a buffer that it drives 1.6 um away, the same case
as the two above. The placement of the tree's buffers moves from run to run, so
the fix has to keep a tree buffer and its loads apart or route such hops on the
trunk layers. That is still open. Most of the slack gained is the new placement
of the tree rather than the pins, and no other figure moved by more than the
spread between runs.
