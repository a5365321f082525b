Six-byte commands as an ECO
===========================

This run made READ(6) and WRITE(6) to SATA targets a functional ECO on the
routed release 1.3 layout (final DEF ``e9c4c2f7``), which stayed as it was.
The plan gives the method and the bounds of the goals (ECO for the six-byte
commands). The layout stage ran at 4 threads and the sign-off at 8, in the
main build folder.

Cone
----

The first patch came from simulation alone: both netlists run for one cycle
from the same random states, and the endpoints whose values differ are
rewired. It found the 49 FIS bits of ``u_builder.pending_body`` and gave 174
cells to add and 152 to remove. The ECO stage placed and routed it cleanly, but
the sign-off's equivalence check failed::

  fail registers: 3 of 11460 registers' next states differ from the synthesised netlist:
  u_decoder.outcome_asc[5], u_decoder.outcome_check, u_decoder.to_target

These three differ only when the operation code is 08h or 0Ah and the request
is for an enabled SATA target at logical unit 0, which random states never
meet together. The cone finder now compares every endpoint whose logic reads a
decoder register, 2,521 of them, and where the simulation finds no difference
the SMT solver decides. It proved 2,469 equal and the three above different,
and it also proves every net that stands in for copied logic (commit 6c43a0c)::

  ECO cone: 2521 endpoints read u_decoder.*, 49 differ in simulation, 2469 proved equal, 3 proved different, 0 undecided (taken as changed)
  ECO cone: 52 endpoints change, 192 cells added, 163 removed, 52 pins rewired, 128 nets of the new netlist matched

Before any layout, the routed release 1.3 netlist with this patch applied as
text, by a scratch script that was not kept, proved equal to the patched RTL.

Layout
------

The stage removed the 163 cells, added the 192, rewired 52 pins and placed the
new cells between their drivers and loads, with every existing cell locked. 223
fillers gave way to new cells and 427 filled the gaps. The incremental route
changed 372 nets, and the detailed router rerouted 45 neighbours. Slew repair
then added 9 buffers on the new nets, the only repair that the change needed,
and no hold cell. The stage took under a minute.

======================================== ============ ============ ============
Flow timing at the 52 rewired pins (ps)  Start        Patch routed After repair
======================================== ============ ============ ============
Setup at SS                              179.0        49.2         45.0
Hold at SS                               21.7         34.2         34.6
Setup at FF                              602.9        551.1        548.8
Hold at FF                               11.2         15.8         15.8
======================================== ============ ============ ============

The worst setup path through the new cells runs from
``u_decoder.cdb_head[3]`` (an operation code bit) to ``u_decoder.to_target``,
at +68.1 ps in the sign-off at SS (+45.0 ps in the flow's extraction), where
release 1.3 had +189.5 ps. The worst hold path through them ends at
``u_builder.pending_body[50]``, at +14.9 ps in the sign-off at FF, and at SS the worst is
+31.9 ps (``pending_body[41]``), where release 1.3's worst at those ends was +10.9 ps at
FF.

Sign-off
--------

``signoff run signoff/rundu_vst_eco.toml`` on the tree of commit ec3eb0e passed
30 checks in 20 min 19 s and failed only record, since runs/signoff.csv had no
row for the ECO's configuration yet::

  PASS  frozen       5 of 5 items passed, 147 s
  PASS  equiv        6 of 6 items passed, 181 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       3 of 3 items passed, 139 s
  ERROR record       0 of 1 items passed, 0 s
  figures: cells_added=201 cells_removed=163 cells_moved=0 cells_resized=0 nets_rerouted=595

The project's checks on the ECO'd layout (``make eco-checks``) all passed: scan
shift through the 20 chains, reset unknowns, grade and clock layers, power
sources, 3,449 hold cells, leakage, the floorplan check, the abstract against
release 1.3's, and both proofs of the patched RTL (its synthesis and the
ECO'd netlist). ``make eco-hold-classes`` gives the same 3,449 hold cells in the
same classes as release 1.3, so the ECO added none.

=================================== ================ ================ ===========
Figure                              Release 1.3      ECO              Goal
=================================== ================ ================ ===========
Setup slack, SS                     +42.1 ps         +44.5 ps
Hold slack, SS / FF                 +7.3 / +6.3 ps   +9.6 / +6.3 ps
Scan shift setup, SS                +744.0 ps        +746.3 ps
Clock latency, SS                   269.58 ps        269.66 ps
Port register skew                  16.77 ps         16.73 ps
Clock slew                          28.9 ps          29.3 ps
Power at TT, workload               49.09 mW         49.05 mW         at most 65
Static drop, VDD                    2.39%            2.40%            at most 2.5
Logic cells (sign-off count)        38,393           38,206
Placed cells                        59,247           59,285           at most 61,000
Hold cells                          3,449            3,449            at most 6,000
Cell area                           9,071.8 um2      9,078.6 um2
Wire length                         747,128 um       749,822 um
Command and completion interval     5.64 and 5.64    5.68 and 5.70    at most 8
Completion latency                  8 cycles         8 cycles         at most 8
Mutants, full and control draw      26/30, 19/20     26/30, 19/20
Cells added, removed, moved                          201, 163, 0      300, 170, 20
Nets rerouted                                        595              1,200
=================================== ================ ================ ===========

The worst setup and hold paths of the block are the same port paths as in
release 1.3 (``pl_cmd_ready`` to ``u_builder.u_output.out_data[3]``, and
``pl_rsp_data[120]`` to ``u_matcher.u_input.entry_zero[120]``), 2.3 and 2.4 ps
better. The detailed router rerouted three clock nets near the new cells
(``clknet_0__13878_``, ``clknet_2_0__f__13877_`` and
``clknet_leaf_4__13878_``), which moved the mean clock arrival by 0.08 ps, and
the port budgets count from the arrivals. That these nets alone shift the port
paths was not traced further. The tree's cells, places and sinks are unchanged,
as the frozen check's clock_tree item shows.

The flow's timing views of the ECO'd layout hold the same 6,624 tables as
release 1.3's (``make eco-model-diff``). At SS the model's minimum period for
``clk`` rises from 994.7 to 1,066.0 ps, because the new path to
``u_decoder.to_target`` is now the worst internal one, and ``scan_out`` moves
by up to 2.8 ps. Every other table moves by under 1 ps.

Failed or not checked
---------------------

- The simulation-only cone missed three endpoints, as shown above.
- A make variable of the ECO stage had the name of the base ECO stage's input
  list, so the base stage's content sums would have read the new list. The
  sums failed on a missing file before anything was rebuilt, and the variable
  was renamed (commit 6d828eb).
- The ECO stage's retry on the router's DRT-1231 was tried only with an
  invented message, since the router never gave one here.
- Only one mutant of the standard draws falls in the changed code. The changed
  lines rest on the three planted faults and on six mutants planted by hand
  (doc/verification.rst).
