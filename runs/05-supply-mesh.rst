Static drop and the supply mesh
===============================

The second full sign-off ran on the layout of commit 4d0b4fd, rebuilt from the
RTL with the register write-error flag and from the constraints with the scan
ports' 500 ps budget. Every check passed except the mutant draw, the record
(no figures recorded yet) and the static drop:

::

  FAIL  ir           0 of 2 items passed, 961 s
          fail drop/VDD: 3.8776 % (at most 2.5), 27.1 mV at u_store.g_segment[4].u_bank.u_macro (112.904, 41.904)
          fail drop/VSS: 3.7099 % (at most 2.5), 26 mV at u_store.g_segment[1].u_bank.u_macro (37.608, 41.904)

The supply is fed at twelve points a rail, one for each bump of a 50 um
checkerboard, each on its net's M9 strap where an M8 strap crosses it. The
node voltages that the analysis writes showed that no cell of the block saw
less than 9.3 mV of drop, even beside a bump, and that the cells in the band
between the macro rows saw up to 24 mV. So the drop was spread across the whole
mesh and not local to the macros. With straps of 1.6 um every 21.6 um, M8 and
M9 had only 7% of their area for each rail, and most of the drop was the
current spreading out from each bump along those narrow straps.

M8 and M9 carry no signals, so the straps were made as wide as the kit allows
and twice as dense. A first try at 4.8 um stopped in the grid generator, since
the technology LEF limits M8 and M9 to 2 um. The mesh is now 2 um straps every
10.8 um, 18.5% of each layer for each rail. The feed points were recomputed for
the new straps with the same bump pattern.

================== ============== ==============
Figure             1.6 / 21.6 um  2.0 / 10.8 um
================== ============== ==============
Drop on VDD        3.88%          2.33%
Drop on VSS        3.71%          within 2.5%
Setup slack        +0.4 ps        see run 06
================== ============== ==============

The drop now passes with 0.17 points to spare. The analysis takes the
macros at the specification's power and the cells from the workload run's
activity without cell delays, so glitch power is left out and the figure is an
estimate.
