Release 1.7
===========

Release 1.7 is commit 0ffa457: release 1.6's layout, rebuilt from the committed
sources, with the NCQ priority change of run 34 made on it as a metal-only ECO.
It was built from a fresh clone in its own folder, with an empty build folder
linked under the cache, at 4 threads for the layout and 8 for the sign-off.

=================================================== ============ =====================
Step                                                Time         Verdict
=================================================== ============ =====================
``make signoff SIGNOFF_FLAGS=--record``: synthesis  77 min 20 s  both ``SIGNOFF PASS``,
to the base layout and its sign-off, the ECO and                 every project check
its sign-off, the project's checks on both layouts               passed
and the hand-off views of the ECO'd layout
``signoff run signoff/rundu_vst.toml --release``    24 min 52 s  ``SIGNOFF PASS``, 30
                                                                 passed
``signoff run signoff/rundu_vst_eco.toml            22 min 57 s  ``SIGNOFF PASS``, 31
--release``                                                      passed
=================================================== ============ =====================

::

  SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rundu_vst-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rundu_vst-eco: 31 passed; not applicable: antenna, rebuilt, levels

The base layout's final DEF has release 1.6's SHA-256 ``dc3fbd6f2892be01...``,
and the ECO'd layout's is ``4efe5bcec8b478b7...``, the same as run 34's, so the
ECO repeats from the committed files. The first run wrote both configurations'
figures to ``signoff.csv``, replacing the ECO rows of release 1.4, and the
release runs compared their own with them (``record``, 20 of 20 each).

Goals
-----

=========================== ================= ============== ==============
Goal                        Bound             Release 1.7    Release 1.6
=========================== ================= ============== ==============
Cells added, removed        0 each            0, 0           
Cells resized, moved        0 each            0, 0           
Nets rerouted               at most 40        16             
Setup slack at SS           at least 30 ps    +44.2 ps       +43.6 ps
Power at TT, workload       at most 49.0 mW   48.36 mW       48.36 mW
Hold cells (project check)  at most 2,500     1,600          1,600
=========================== ================= ============== ==============

Figures before and after
------------------------

The sign-off's figures of the base configuration (release 1.6's layout as make
rebuilds it) and of the ECO's configuration, from the first run:

=================================== ================ ================
Figure                              Release 1.6      Release 1.7
=================================== ================ ================
Setup slack, func, SS               +43.6 ps         +44.2 ps
Hold slack, func, SS and FF         +8.0, +5.1 ps    +8.0, +5.0 ps
Scan shift setup, SS                +750.4 ps        +751.0 ps
Clock latency, SS                   266.05 ps        266.10 ps
Port register skew                  50.15 ps         50.21 ps
Clock skew, clock slew              70.1 ps, 31.0 ps 70.1 ps, 31.0 ps
Power at TT, workload               48.362 mW        48.365 mW
Leakage, clock power                2.264, 2.820 mW  2.264, 2.821 mW
Static drop, VDD                    2.365%           2.365%
Placed cells, cell area             55,942, 8,814.4  55,942, 8,814.4
                                    um2              um2
Wire length, vias                   741,373 um,      741,564 um,
                                    629,303          629,472
Wire capacitance                    120.98 pF        121.03 pF
Router and DRC violations           0, 0             0, 0
Synthesized cells (files.synth)     38,227           38,716
Command and completion interval     5.68, 5.70       5.68, 5.70
Completion latency                  8 cycles         8 cycles
Mutants, full and control draw      26/30, 19/20     26/30, 19/20
Line and branch coverage            99.14%, 98.65%   99.14%, 98.66%
=================================== ================ ================

The ECO's files.synth is the resynthesized patched RTL, which synthesis
restructures, so it counts 489 more cells than the base's. The layout keeps
every base cell. The 6 used spares add 191 um of routed wire and 169 vias. The
worst setup path of the block stays ``pl_seg_rsp_ready`` to
``u_store.u_lookup_output.out_data[4]``, and the ECO's paths are 134 ps better
than it at SS (run 34).

Project checks
--------------

On the base layout every check passed as in release 1.6: scan shift through
the 20 chains, reset unknowns, grade and clock layers, power sources, the
floorplan, 1,600 hold cells, the abstract against release 1.5's 1,070 pins
(0 faults), leakage, the four proofs of the synthesized, placed, routed and
final netlists, and the spare check with every function within 19.01 um.

On the ECO'd layout the same checks passed, the abstract against the base's
LEF (1,070 pins and the outline, 0 faults), both proofs of the patched RTL
(``EQUIVALENT``), and the spare and GDS checks::

  PASS: 946 spares in 86 clusters match the mix, 6 used spares drive a load from driven inputs, and the 940 free ones are tied with their outputs open
  Masks that differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)
  PASS: 16 base layers are equal, and 35 other layers are compared above

The free spares' reach is 26.92 um for the buffer (545 logic cells beyond
20 um), 26.76 um for the AO22 (757) and 24.03 um for the XOR2 (232), and the
other functions stay within 19.01 um. Every bad input failed with its message,
the new ones among them::

  spares_free_input_floating: fails as it should (FAIL: 1 inputs of free spares off their cluster's tie net, such as spare_0_nand/A on no net)
  spares_mapping_master_swapped: fails as it should (FAIL: the mapped spares differ from the resynthesized netlist at u_builder.u_output.out_data[110]$_DFFE_PP_/D)
  base_layers_cell_moved: fails as it should (FAIL: base layer Gate (7/0) differs in 1 polygon, 0.0052 um2, within (91.655, 95.585) to (91.675, 95.845) um)

The hand-off views come from the ECO'd layout, ``spare_cells.txt`` marks the
six used spares, and fresh sessions on the views read the ECO sign-off's worst
slacks within 1.64 ps::

  Mode   Corner Check   Sign-off  Hand-off    Diff Unclocked
  func   SS     setup     +44.20    +42.56   -1.64         0
  func   SS     hold       +7.98     +7.98   -0.00         0
  func   FF     setup    +184.03   +183.91   -0.12         0
  func   FF     hold       +5.03     +5.03   -0.00         0
  shift  SS     setup    +750.95   +749.31   -1.64         0
  shift  FF     hold       +5.03     +5.03   -0.00         0

Not run
-------

The protocol models (``make model``), since the change does not touch the
protocol that they cover. The rebuild of the layout (``make rebuild``), which
``make signoff`` no longer runs, since the base-layer check now compares the
ECO'd layout with the base. Release 1.4's all-layer ECO stage, which this
release does not use.
