Sign-off of the frozen RTL
==========================

The third full sign-off ran on the layout of commit 2605b9f: the frozen RTL at
24 targets, the fixed outline of 288.576 by 192.240 um and the doubled M8 and
M9 mesh. It ran at 6 jobs in 25 minutes. Every layout, timing and function check
passed. The record check failed because no figures had been recorded, and the
mutant draw stands open.

::

  PASS  slack        36 of 36 items passed, 713 s
  PASS  ir           2 of 2 items passed, 775 s
  PASS  drc          3 of 3 items passed
  FAIL  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL rundu_vst (not signed off): 27 passed; failed: record; open: mutants

================================== ==================
Figure                             Value
================================== ==================
Setup slack, func, SS              +18.3 ps
Hold slack, func, FF               +4.7 ps
Hold slack, func, SS               +25.8 ps
Setup slack, shift, SS             +700.0 ps
Clock latency, SS                  321 ps
Clock skew                         22.5 ps
Port register skew                 10.5 ps
Clock slew                         28.6 ps
Static drop                        2.33% (16.3 mV)
Power at TT, workload              94.5 mW
Router and DRC violations          0 and 0
Cells (sign-off count)             45,599
Cells placed, fill and taps aside  77,632
Command and completion interval    5.64 and 5.64 cycles
Completion latency                 8 cycles
================================== ==================

Paths through the macros rest on their typical-only timing views with the
grade's macro derates, so those slacks are estimates, and so are the power and
the drop, which take the macros at the specification's power. The layout's own
report at the end of the ECO stage gave +8.5 ps of setup and +6.5 ps of hold
before the mesh change and +19.0 and +8.6 ps after it, close to the sign-off
figures.

A second run on the same layout with ``--record`` wrote the main figures to
``signoff.csv``. It gave the same figures to the last digit and ended
``SIGNOFF OPEN``, with only the mutant draw open.

The project's own checks ran on the same layout. The scan shift, reset
unknowns, power-source, floorplan and placed-netlist equivalence checks passed.
The grade check passed everything but the clock layers of three trunk nets,
each a buffer placed 1 to 2 um from the port or buffer that drives it, joined
by 1.2 to 1.8 um of M2 or M3. Run 07 took that up.
