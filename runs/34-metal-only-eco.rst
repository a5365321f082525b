Metal-only ECO for the NCQ priority
===================================

This run made the NCQ priority change (interface, Register Host to Device FIS)
a metal-only ECO on the routed release 1.6 layout, which make rebuilt with its
final DEF unchanged (``dc3fbd6f...``). The plan gives the method and the goals
(Metal-only ECO for the NCQ priority). Layout sessions ran at 4 threads and
the sign-off at 8, in the main build folder, on the working tree between
commits 15b4ae9 and c6e7cfa.

Cone and mapping
----------------

The cone finder compared the 1,410 endpoints that read a frame builder
register. Four differ in simulation and the solver proved the other 1,406
equal::

  ECO cone: 4 endpoints change, 10 cells added, 9 removed, 4 pins rewired, 21 nets of the new netlist matched

The ten cells rebuild the output mux of bits 110 and 111 with an AO331, two
OAI22s, an AND3 and others that no spare offers, so the cone is not copied.
``scripts/eco_spares.py`` finds the two ``in_data`` nets as patch nets, each
serving its ``out_data`` and ``spare_data`` flop, and maps their new functions
onto spares in 16 s::

  ECO spares: patch net _17426_ serves 2 endpoints, 1 gates over 2 leaves (_17426_, net7765)
  ECO spares: patch net _17430_ serves 2 endpoints, 3 gates over 5 leaves (_17430_, _00573_, _00574_, _00575_, net7765)

``net7765`` is ~S (not the first SATA beat) and ``_00573_`` to ``_00575_`` are
the QN outputs of ``active_attribute[0]`` to ``[2]``. The solver made 147
checks, and the mapped spares, buffers included, were proved against the
resynthesized netlist at the four endpoints before the patch was written.

=================== ============== ======= ================================================ ==========
Spare               Function       Cluster Pins                                             Farthest
                                                                                            load (um)
=================== ============== ======= ================================================ ==========
spare_28_and_or     AO22           28      A1, A2 tied; B1 = in_data[110]; B2 = ~S (buffered) 28.35
spare_20_and_or     AO22           20      ~a1, ~S, ~a0, ~a1                                0.94
spare_20_xor        XOR2           20      ~a1, the AO22 above                              24.43
spare_23_and_or     AO22           23      in_data[111], ~S (buffered), the XOR2, ~a2       32.18
                                           (buffered)
spare_20_buffer     BUFx4          20      ~S                                               30.13
spare_15_buffer     BUFx4          15      ~a2, from the copy that rebuffer1564 makes       48.87
=================== ============== ======= ================================================ ==========

Layout tries
------------

The first try mapped the four logic spares alone. Its layout routed cleanly,
but the third session counted four slew misses at SS::

  spare_23_and_or/B2                    100.00  124.40  -24.40 (VIOLATED)
  rebuffer1564/A                        100.00  120.73  -20.73 (VIOLATED)
  u_builder.active_attribute[2]$_DFF_P_/QN  100.00  119.00  -19.00 (VIOLATED)

The flop of ``active_attribute[2]`` stands at x = 107 um and its new load, the
second AO22, at x = 161 um, so the scan flop's QN drove some 70 um of new wire.
The mapping now takes each leaf from the nearest copy that the routed
netlist's buffers make of it, and gives a leaf whose nearest copy is still more
than 25 um from its gate a spare BUFx4 beside its driver. That added the two
buffers of the table, and the third session now fails on any slew or
capacitance miss.

The second try used six spares and changed 16 nets: the six new outputs, the
two ``in_data`` nets, ``~S``, ``~a0``, ``~a1``, the buffered copy of ``~a2``
and the four tie nets. The router's session held 11,377 nets in the window as
special wiring (292,238 shapes), routed the 16 nets with 308 um of wire and no
violation, and the splice took their wiring back. The whole stage takes about
a minute.

=================================== ============== ===============
Flow timing (ps)                    Release 1.6    After the ECO
=================================== ============== ===============
Setup at SS, whole block            +44.0          +44.0
Hold at SS and FF, whole block      +8.0, +5.1     +8.0, +5.1
``in_data[111]`` path, setup at SS  +257.6         +178.5
``in_data[111]`` path, hold at FF   +61.4          +80.5
``in_data[110]`` path, setup at SS  +381.2         +311.8
``in_data[110]`` path, hold at FF   +63.7          +89.4
``active_attribute[0]``, hold at FF +17.0          +22.3
``active_attribute[1]``, hold at FF +17.4          +24.5
``active_attribute[2]``, hold at FF +20.7          +20.7
=================================== ============== ===============

The worst setup path through the spares runs from ``active_beat[2]`` through
the old mux, ``spare_23_and_or`` and the buffer into ``out_data[111]``, at
+178.5 ps at SS. The worst hold path through them runs from
``active_attribute[1]`` through ``spare_20_xor``, ``spare_23_and_or`` and the
buffer into ``spare_data[111]``, at +80.5 ps at FF. Its launch clock is behind
the builder's active gate and its capture clock behind the output register's
spare gate, and its three gates and wire cover both. No path missed, so no
spare went to a timing fix.

Sign-off
--------

The first sign-off run held M1 in the frozen table and failed there::

  FAIL  frozen       8 of 9 items passed, 87 s
          fail layer/M1: 14 changes: _00573_ (VIA12 new at 148.527 108.081), _17430_ (VIA12 new at 161.541 97.929), eco_net_1 (VIA12 new at 174.987 111.051), ...

Each change is a V1 via at a pin of a changed net. A cell pin is an M1 shape,
reached only through such a via, so M1 cannot be held. The table now holds V7,
M8, V8 and M9, which carry power alone. The GDS comparison shows that the M1
mask itself is unchanged: the three new via enclosures on M1 lie inside pin
shapes, and the XOR of M1 is empty.

The whole sign-off of the ECO's configuration then ran in 23 min 22 s::

  PASS  frozen       10 of 10 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 129 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       4 of 4 items passed, 103 s
  FAIL  record       19 of 20 items passed, 0 s
          fail cell_area_um2: 8814.4, recorded as 9078.6 (within 182)
  SIGNOFF FAIL rundu_vst-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Only ``record`` failed, since runs/signoff.csv still held release 1.4's rows
for the ECO's configuration. Its figures: cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 16, setup +44.2 ps at SS, hold
+5.0 ps at FF, 48.36 mW. That run's bench was the base testbench on the
patched RTL, since the testbench patch was not yet in the copy, and it passed.

The project's checks on the ECO'd layout (``make eco-checks``) passed: scan
shift, reset unknowns, grade and clock layers, power sources, 1,600 hold cells,
leakage, the floorplan, the abstract against the base's, both proofs of the
patched RTL (``EQUIVALENT``, with the free spares in and ``scan_en`` held at
0), the spare check, and the GDS comparison against the base::

  PASS: 946 spares in 86 clusters match the mix, 6 used spares drive a load from driven inputs, and the 940 free ones are tied with their outputs open
  Masks that differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)
  PASS: 16 base layers are equal, and 35 other layers are compared above

The free spares' reach, stated and not held, grew where spares were used:
buffer 26.92 um, AO22 26.76 um and XOR2 24.03 um at the farthest logic cell.

The base-layer check
--------------------

Release 1.6's base-layer check compared every DEF instance (master, place,
orientation) and XORed the layers below M1. The sign-off's frozen table now
holds every instance to its start (``keep = base_layers``), so the project's
check keeps only the GDS comparison, which reports every layer and fails on a
layer below M1. Its bad input of release 1.5's layout existed to exercise the
instance comparison and went with it, and so did the build of release 1.5 in
``make signoff``. The bad input of one moved cell stays and fails on the Gate
and Active layers.

Release 1.4's all-layer stage also ran once on this change, when ``make``'s
default goal started it before ``ECO_METHOD`` existed. It copied the 10 cells,
removed 9, added 5 repair cells and moved 16 fillers, and rerouted 49 nets.
The GDS comparison of that layout against the base failed on eight base layers
(GCut, Active, LIG, LISD, V0, SDT, SLVT and LVT) between x = 129 and 219 um,
where the cells went in.

Not checked here
----------------

- The plan's worked case of the change (plan, Metal-only ECO for the NCQ
  priority) was written after the first try of the mapping and layout, not
  before it, so its hand count could draw on that try's positions.

- The four faults passed the faults check in the whole sign-off above on the
  copy without the testbench patch. With the patch, ``signoff run
  signoff/rundu_vst_eco.toml --only lock,design,bench,faults`` on commit
  37f04a1's tree passed the bench (16 of 16) and the faults (4 of 4) in
  3 min 47 s. The whole sign-off with the patch runs in the release.
- The mapping's proof takes each spare's function from its master's Liberty.
  Its bad input ``spares_mapping_master_swapped`` makes every AO22 spare an
  OA22 in the layout, and the proof fails on it at ``out_data[110]``. The
  bad input needs the cone report, so it runs only while eco/ holds a patch.
