Release 1.4
===========

Release 1.4 is commit a20c6af. It was built from a fresh clone of that commit
with an empty build folder, in three steps on one machine, with the layout
stages at 4 threads and the sign-off at 8. Against release 1.3 it adds the ECO
for READ(6) and WRITE(6) on SATA targets (run 24): the two patches in eco/, the
ECO stage on release 1.3's routed layout, the ECO's sign-off configuration
(signoff/rundu_vst_eco.toml), and the project's checks on the ECO'd layout.
The hand-off views now come from the ECO'd layout. The RTL, testbench,
constraints and flow of release 1.3, and every limit, are unchanged.

===================================================== ============ =========================
Step                                                  Run time     Verdict
===================================================== ============ =========================
``make signoff SIGNOFF_FLAGS=--record``: synthesis to 57 min 22 s  ``SIGNOFF PASS`` on both
release 1.3's GDS, the ECO and its GDS, both                       configurations (29 and
sign-offs, the project's checks on both layouts, the               30 passed); every
hand-off views and their checks, the leakage                       project check passed
``signoff run signoff/rundu_vst.toml --release``      18 min 20 s  ``SIGNOFF PASS``, 30
                                                                   passed
``signoff run signoff/rundu_vst_eco.toml --release``  20 min 34 s  ``SIGNOFF PASS``, 31
                                                                   passed
===================================================== ============ =========================

The first step
--------------

It rebuilt release 1.3's layout. Its final DEF has the SHA-256
e9c4c2f7c1f3f2cd..., release 1.3's, and its sign-off ended::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 96 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The recording left every figure of release 1.3 in runs/signoff.csv as it was.

The ECO stage then found the same cone as run 24 and made the same layout: the
ECO'd final DEF has the SHA-256 0d553efe91f13aca..., that of run 24's::

  ECO cone: 2521 endpoints read u_decoder.*, 49 differ in simulation, 2469 proved equal, 3 proved different, 0 undecided (taken as changed)
  ECO cone: 52 endpoints change, 192 cells added, 163 removed, 52 pins rewired, 128 nets of the new netlist matched
  ECO: new cells legalized, at most 1.44 um from their places
  ECO: 372 nets changed, 180 of them with wires removed
  ECO: repair added 9 cells and resized 4 new ones
  ECO: 223 fillers gave way to new cells, 427 placed in the gaps

The ECO's sign-off ended::

  PASS  frozen       5 of 5 items passed, 143 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       3 of 3 items passed, 78 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rundu_vst-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

and in its report::

  ports, pins, pin_order, outline, clock_tree: 0 changes
  cells_added: 201 (at most 300)
  cells_removed: 163 (at most 170)
  cells_moved: 0 (at most 20)
  nets_rerouted: 595 (at most 1200)
  power_mw: 49.047 (at most 65)
  placed_cells: 59285 (at most 61000)
  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  setup/func/SS 0.044479 ns, pl_cmd_ready to u_builder.u_output.out_data[3]$_DFFE_PP_/D
  hold/func/SS 0.009612 ns, pl_rsp_data[120] to u_matcher.u_input.entry_zero[120]$_DFF_P_/D
  drop/VDD 2.3997 % (at most 2.5), 16.8 mV at u_store.u_ncq_table.u_macro

The recording added the ECO's 18 figures to runs/signoff.csv under the name
rundu_vst-eco.

The project's checks, first on release 1.3's layout and then on the ECO'd
one, gave the same counts on both::

  Scan shift: 20 passed, 0 failed
  Reset unknowns: 27 passed, 0 failed, 0 of 3 runs failed
  Clock nets: 81 above the leaf level, 143 at it, 224 with wires
  Grade and floorplan: 135 passed, 0 failed
  Power sources: 12 passed, 0 failed
  PASS: 3,449 hold cells in build/flow/final.def, within the limit of 6,000
  PASS: 3,449 hold cells in build/eco/flow/final.def, within the limit of 6,000
  Floorplan: 300 passed, 0 failed

and on the ECO'd layout alone::

  LEF against release LEF: 1070 pins and the outline compared, 0 faults

The equivalence checker proved both the ECO'd routed netlist and the
resynthesized patched netlist equal to the patched RTL, with scan held off
(``make eco-equivalence eco-equivalence-synth``, exit 0 on each).

The leakage at SS came to 2,870.4 uW on release 1.3's layout and 2,870.7 uW on
the ECO'd one, 2,191.3 uW of each the macros' typical figure. Every bad input
of tests/cases failed as it should, the two of the ECO
(``eco_lef_pin_moved``, ``eco_patch_stale``) among them.

The hand-off views were built from the ECO'd layout::

  Scan table: 20 chains, 11443 flops, longest 616, 0 faults
  LEF against DEF: 1070 pins compared (1068 signal), obstructions on M1,M2,M3,M4,M5,M6,M7, 0 faults
  Ports compared: 1066, 0 faults   (SS)
  Ports compared: 1066, 0 faults   (FF)
  Slack comparison: 0 faults

Every row of the hand-off comparison lies within 0.72 ps of the ECO's
sign-off, with no register unclocked::

  Mode   Corner Check   Sign-off  Hand-off    Diff Unclocked
  func   SS     setup     +44.48    +43.80   -0.68         0
  func   SS     hold       +9.61     +8.89   -0.72         0
  func   FF     setup    +181.18   +180.81   -0.37         0
  func   FF     hold       +6.31     +6.31   +0.00         0
  shift  SS     setup    +746.32   +745.63   -0.69         0
  shift  SS     hold       +9.61     +8.89   -0.72         0
  shift  FF     setup    +901.96   +901.59   -0.37         0
  shift  FF     hold       +6.31     +6.31   +0.00         0

The release runs
----------------

Each compared its figures with the rows that the first step recorded::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  frozen       5 of 5 items passed, 143 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       3 of 3 items passed, 88 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rundu_vst-eco: 31 passed; not applicable: antenna, rebuilt, levels

CI
--

``.ci/run`` ran on a fresh clone of a20c6af with an empty HOME and a bare
environment: all seven of its steps passed in 6 min 0 s (the ECO's function
checks, ``signoff-eco-function``, among them), and each of the floorplan
check's bad inputs failed as it should.

What was not run
----------------

The protocol models (``make model``, which neither ``make signoff`` nor CI
runs) were not run for this release. The README's layout pictures come from
this run's ECO'd DEF (``make layout-picture NOTES_DEF=...``).
