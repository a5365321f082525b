First full pass to GDS and sign-off
===================================

The first layout at 24 targets went through the clock tree, routing, the ECO
stage and the hand-off views, and ``signoff run`` then ran in full on it. The
layout came from the RTL of commit cdcd26a with ``NUM_TARGETS`` at 24. The RTL
beside it already had the register write-error flag of commit e74ac1a, which
the layout did not.

========================== ==============
Figure                     Value
========================== ==============
Cells (sign-off count)     45,848
Setup slack, slow corner   +20.5 ps
Hold slack, fast corner    +5.8 ps
Router DRC markers         0
Power at TT                94.3 mW
========================== ==============

Every layout check passed: placement, grid, LVS, equivalence, parasitics,
electrical, slack, corners, routing and DRC. Seven checks failed, each for a
reason outside the layout.

- ``crossings``: the configuration named no crossing yet. The register port's
  request and acknowledge synchronizers, its held address and data, the read
  data and the two reset synchronizers now have their entries.
- ``sdc``: the scan ports had a budget of 0 ns in functional mode, which is no
  bound. They now take 500 ps outside the block.
- ``rtl``: the layout was older than the RTL beside it.
- ``bench``, ``coverage`` and ``mutants``: the ``registers`` run still checked
  the earlier rule, under which the address's low bits were ignored.
- ``ir``: its lines were not kept from this run, so its cause is not recorded
  here. The next run's result stands for it.
- ``record``: no figures had been recorded yet.

The next pass rebuilt the layout from the new RTL and constraints.
