Power and area recovery, integrated
===================================

This run brings together the four changes of runs 12 to 15 on one layout:
the macro clock gates (run 12), the shallower core clock tree (run 13), the
register clock gates (run 14) and the LVT x2 scan flops with the full buffer
choice in placement (run 15). The four branches merged without a conflict in
RTL or layout scripts. ``make signoff`` ran on commit a72802f in the main
checkout, from synthesis to GDS at 4 threads, then the whole sign-off at 8
threads (27 min 44 s), and afterwards the project's own checks, the floorplan
check, the bad inputs and the hand-off views with their checks.

Verdict
-------

::

  OPEN  mutants      1 of 2 items passed, 1320 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 138 s
  FAIL  record       16 of 20 items passed, 0 s
          fail power_mw: 48.57, recorded as 94.388 (within 1.89)
  SIGNOFF FAIL rundu_vst (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, levels

``record`` compares the run with release 1.0's figures in runs/signoff.csv, and
fails here because power, synthesized cells, cell area and wire length moved
as intended. It was not rerun with ``--record`` in this checkout, since the
release rebuild records from a fresh clone. The mutant draw is 25 of 30 against
a bar of 26, with the same count as release 1.0 but a different set of
survivors (doc/verification.rst). Every other check passed, the new goals
included (power_mw at most 65, placed_cells at most 70,000).

The project's checks passed on this layout: scan chains 20 of 20 traced and
shifted, reset unknowns 27 passed in 3 runs, grade and floorplan 123, power
sources 24 (the 50 um points), floorplan 243, and every bad input in
tests/cases failed as it should.

Before and after
----------------

Run 10 is release 1.0 (commit b31ba7a). Power is the sign-off's figure at TT
on the bench's workload run, counted by class. Cells are counted by class with
``scripts/cell_count.py`` on each final DEF.

=================================== =========== ===========
Figure                              Run 10      Run 16
=================================== =========== ===========
Power, total                        94.39 mW    48.57 mW
Macros                              75.43 mW    38.11 mW
Sequential                          10.36 mW    4.51 mW
Clock tree                          5.07 mW     2.95 mW
Combinational                       3.53 mW     3.00 mW
Leakage (in the above)              2.25 mW     2.26 mW
Workload energy                     1,249.6 nJ  643.0 nJ
Setup slack, func, SS               +26.0 ps    +32.2 ps
Hold slack, FF / SS                 +4.2 / +14.6 +5.4 / +25.8
Setup slack, shift, SS              +667 ps     +735 ps
Clock latency, SS                   349.0 ps    283.5 ps
Clock skew / port register skew     23.9 / 13.9 28.9 / 14.6
Clock slew (clocks check)           29.0 ps     42.1 ps
Static drop, 50 um bumps            2.33%       1.15%
Synthesized cells                   46,316      38,414
Registers                           11,443      11,443
Clock gates                         7           264
Logic                               25,972      22,540
Flop output inverters               7,262       3,905
Repair, data nets under 32 pins     16,621      10,623
Repair, wide nets                   3,647       2,412
Repair, port nets                   1,862       1,749
Hold cells                          8,908       11,906
Clock tree                          575         828
Placed cells                        77,432      66,836
Global-route overflow               61 gcells   47 gcells
DRC, router                         0, 0        0, 0
=================================== =========== ===========

The macros' 38.1 mW is the specification's allowance of 32 mW, which the
sign-off adds, 3.9 mW on the gated clock pins and the macros' leakage. The
kit's SRAM model charges its clock pin at every edge, so most of the saving
there is the model's (run 12).

Hold cells rose by 2,998. The shallower tree alone took them from 8,908 to
6,744 (run 13), and the register gates alone from 8,908 to 13,664 on the old
tree (run 14), mostly at the decoder's skid buffer entries and the builder's
active command register, whose gated branches reach their registers later than
the ungated flops that feed them. Together they land between the two. Worst
hold at FF is still above release 1.0's, so this is written down as a
weakness rather than a miss.

Bump pitch
----------

With the power halved, the static drop was run on this layout at
checkerboards from 50 to 100 um with ``make ir-sweep`` (the sign-off's ``ir``
check alone, one configuration and run folder for each pitch, 2 threads and
about 9 minutes a pitch):

========== ============ ================ ================ =======
Pitch (um) Bumps a rail VDD              VSS              ir
========== ============ ================ ================ =======
50         12           1.15% (8.0 mV)   1.05% (7.3 mV)   pass
60         10           1.35% (9.4 mV)   1.27% (8.9 mV)   pass
70         8 and 7      1.74% (12.2 mV)  1.57% (11.0 mV)  pass
80         6            2.21% (15.5 mV)  1.87% (13.1 mV)  pass
85         6            2.39% (16.7 mV)  2.09% (14.6 mV)  pass
90         6            2.60% (18.2 mV)  2.43% (17.0 mV)  fail
100        3            3.98% (27.9 mV)  3.97% (27.8 mV)  fail
========== ============ ================ ================ =======

The sign-off's feed points are now those of the 85 um checkerboard, the
sparsest that passed, with 0.11 points of margin on VDD (commit d547efc). The
drop does not fall steadily with pitch, because each pitch lands the bumps on
other straps relative to the macros.

Not run
-------

The project's power-source check ran on the 50 um points of this commit. The
85 um points are checked in the release rebuild.
