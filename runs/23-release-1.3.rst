Release 1.3
===========

Release 1.3 is commit 7297e2a. It was built from a fresh clone of that commit
with an empty build folder, in two steps on one machine, with the layout
stages at 4 threads and the sign-off at 8. Against release 1.2 it changes the
pin plan (run 22), the clock tree stage, the scan order and the hold repair
(run 21), the placed-cell goal (61,000) and the project's checks (hold cells,
pin spans, leakage). The RTL, the testbench, the constraints and every limit
are unchanged.

===================================================== ============ =========================
Step                                                  Run time     Verdict
===================================================== ============ =========================
``make signoff SIGNOFF_FLAGS=--record``: synthesis to 38 min 50 s  ``SIGNOFF PASS``, 29
GDS, the whole sign-off, the project's checks, the                 passed; every project
hand-off views and their checks, the leakage                       check passed
``signoff run signoff/rundu_vst.toml --release``      23 min 8 s   ``SIGNOFF PASS``, 30
                                                                   passed
===================================================== ============ =========================

The first step gave::

  PASS  mutants      2 of 2 items passed, 1267 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 89 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and in its report::

  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  power_mw: 49.089 (at most 65)
  placed_cells: 59247 (at most 61000)

The recording changed five figures of runs/signoff.csv: setup slack 0.032203
to 0.042144 ns, hold slack 0.005435 to 0.006309 ns, power 48.57 to 49.09 mW,
cell area 9,549.13 to 9,071.84 um2 and wire length 738,851 to 747,128 um. The
final DEF has the SHA-256 e9c4c2f7..., equal to that of the layout that run 21
ended with, so the layout repeats.

The project's checks on this layout::

  Scan shift: 20 passed, 0 failed
  Reset unknowns: 27 passed, 0 failed, 0 of 3 runs failed
  Grade and floorplan: 135 passed, 0 failed
  Clock nets: 81 above the leaf level, 143 at it, 224 with wires
  Power sources: 12 passed, 0 failed
  PASS: 3,449 hold cells in build/flow/final.def, within the limit of 6,000
  Floorplan: 300 passed, 0 failed
  Scan table: 20 chains, 11443 flops, longest 616, 0 faults
  LEF against DEF: 1070 pins compared (1068 signal), obstructions on M1,M2,M3,M4,M5,M6,M7, 0 faults
  Slack comparison: 0 faults

Every row of the hand-off comparison lies within 1.4 ps of the sign-off with
no register unclocked::

  Mode   Corner Check   Sign-off  Hand-off    Diff Unclocked
  func   SS     setup     +42.14    +43.48   +1.34         0
  func   SS     hold       +7.25     +8.55   +1.30         0
  func   FF     setup    +180.50   +180.54   +0.04         0
  func   FF     hold       +6.31     +6.31   +0.00         0
  shift  SS     setup    +743.98   +745.32   +1.34         0
  shift  SS     hold       +7.25     +8.55   +1.30         0
  shift  FF     setup    +901.28   +901.32   +0.04         0
  shift  FF     hold       +6.31     +6.31   +0.00         0

The release run ended::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every bad input in tests/cases failed as it should. The floorplan check's bad
inputs (``make check-floorplan-cases``) are not part of ``make signoff``. They
ran in ``.ci/run`` on a fresh clone of commit 136911f, which differs from
7297e2a in documents, pictures and the recorded figures only, with an empty
HOME: all six of its steps passed in 6 min 40 s, and each of the six floorplan
bad inputs failed as it should.

Before and after
----------------

=================================== ============= =============
Figure                              Release 1.2   Release 1.3
=================================== ============= =============
Setup slack, func, SS               +32.2 ps      +42.1 ps
Hold slack, FF / SS                 +5.4 / +25.8  +6.3 / +7.3
Setup slack, shift, SS              +735 ps       +744 ps
Clock latency, SS                   283.5 ps      269.6 ps
Clock skew / port register skew     28.9 / 14.6   26.7 / 16.8
Clock slew (clocks check)           42.1 ps       28.9 ps
Power, workload at TT               48.57 mW      49.09 mW
Clock tree power                    2.95 mW       3.33 mW
Static drop at 85 um, VDD / VSS     2.39 / 2.09%  2.39 / 2.10%
SLVT share                          1.2%          4.3%
Hold cells                          11,906        3,449
Repair, other data nets             10,623        11,683
Repair, port nets                   1,749         1,847
Clock tree cells                    828           907
Placed cells                        66,836        59,247
Leakage of the cells at SS          547.5 uW      679.1 uW
Longest scan chain                  598           616
Router and DRC violations           0, 0          0, 0
=================================== ============= =============

Four figures are worse than release 1.2's. Hold at SS fell because hold
repair now mends only the ends that miss its margin at FF, where hold binds,
and no longer pads the others. The power rose by 0.5 mW, 0.38 mW of it in the
clock tree, which the tree builder grew by 79 cells on the placement of the
new pin spans. The port register skew rose by 2.2 ps, against the clock
check's 55.6 ps. The SLVT share and the cells' leakage at SS rose because
setup repair aims 45 ps past the clock (run 21).

Hold cells by the endpoint that each serves (``make hold-classes`` on the
release layout)::

  Class                            Cells   Ends  Launch ps  Capture ps  Needed by
  Port inputs                        743    562      140.9       177.8  func fast 665, func slow 78
  Scan shift                         419    417      140.5       174.2  func fast 415, func slow 4
  Macro pins                         938    788      140.5       178.4  func fast 938
  Gated capture, ungated launch       81     78      141.8       172.7  func fast 81
  The rest                         1,171  1,152      140.9       173.4  func fast 1171
  Total                            3,352
  Hold cells on no hold path: 97

Clock arrivals at the registers, late, by ``make clock-arrivals``::

  Corner  Clock    Branch       Pins     Min     P10  Median     P90     Max
  fast    clk      gated       9,068   164.2   169.2   173.6   177.8   180.0
  fast    clk      ungated     2,292   172.5   174.2   177.6   183.3   191.1
  slow    clk      gated       9,068   288.8   294.8   298.9   303.0   307.4
  slow    clk      ungated     2,292   288.6   290.6   297.6   304.4   309.6

The macro pins take more delay cells than on the layout of run 21's step 13
(938 against 263), because on this placement the tree builder put its delay
buffer on nine macros and the eight others, segment banks 0, 2, 4 and 6
among them, stay balanced with their registers.

What was not run
----------------

The static drop sweep over bump pitches (``make ir-sweep``) was not repeated,
and its table in the integration notes is run 16's. The figures that rest on
the macros' typical-only views (their slacks, power and drop) are estimates.
