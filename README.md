# Rundu-VST

Rundu-VST is the virtio-scsi to SAS/SATA initiator translator of a DPU's
storage-emulation tile. It takes virtio-scsi requests from the virtqueue on its
west edge, allocates a tag per target, sends SSP COMMAND frames or SATA FPDMA
Register H2D FISes to the port layer on its east edge, and turns SSP RESPONSE
frames and Set Device Bits FISes back into used-ring completions. It is one flat
block on ASAP7 with a 900 MHz core clock, a 200 MHz register clock, 24 targets,
512 global tags and 17 SRAM macros, signed off at a ten-year aging grade.

![Floorplan of release 1.4](doc/layout.png)

The block as built in run 25, the rebuild of release 1.4 (commit a20c6af),
288.576 by 192.240 um, drawn without its routing. The eight segment and four
context banks stand along the south edge, and the three sense banks, the
free-tag list and the NCQ table along the north edge. The standard cells are
grey in the band between them, and the 192 cells that the ECO of release 1.4
copied from the resynthesized netlist are red (its nine slew buffers, named by
the repair, are drawn grey). Each macro's pin edge is drawn heavier, and the signal pins are
coloured by interface, each interface in one span of its edge. The clock tree
alone is in [doc/layout_clock.png](doc/layout_clock.png).

## Targets and results

Release 1.4 figures are from run 25 (runs/25-release-1.4.rst): `make signoff
SIGNOFF_FLAGS=--record` on commit a20c6af, from a fresh clone with an empty
build folder, which rebuilt release 1.3's layout and then the ECO on it.
Release 1.3 figures are from run 23 on commit 7297e2a. Slacks through the
macros, the power and the drop rest on typical-only macro views and are
estimates.

| Target | Requirement | Release 1.4, run 25 | Release 1.3, run 23 |
|---|---|---|---|
| READ(6) and WRITE(6) to SATA targets | FPDMA QUEUED (interface document) | decoded | answered 20h/00h |
| Core clock, SS 0.63 V 100 C, OCV and aging | 1.111 ns | setup slack +44.5 ps | +42.1 ps |
| Hold at SS and FF | met | +9.6 ps (SS), +6.3 ps (FF) | +7.3 ps (SS), +6.3 ps (FF) |
| Register clock | 5.0 ns | met (in the slack check) | met |
| Scan shift, both clocks | 10 ns | setup slack +746 ps | +744 ps |
| Maximum transition, data and clock | 100 ps and 60 ps at SS | met (electrical check); clock slew 29.3 ps | met; 28.9 ps |
| Clock nets above the leaf buffers | M6 and M7 only | all 81 nets | all 81 nets |
| SLVT share | at most 25% | 4.3% (2,546 cells) | 4.3% (2,542 cells) |
| Outline | 3:2 at 53% | 288.576 x 192.240 um (55,476 um2) | same |
| Signal and supply layers | M1 to M7, M8 and M9 for power | met | met |
| Static IR drop per rail | at most 2.5% | 2.40% (16.8 mV) at 85 um bumps | 2.39% (16.7 mV) |
| Scan chains | at most 800 flops | 20 chains, longest 616 | same |
| Command and completion interval | 8 cycles each | 5.68 and 5.70 | 5.64 and 5.64 |
| Completion latency | at most 8 cycles | 8 | 8 |
| Cells as placed | about 48,000 | 38,206 logic cells (sign-off count); 59,285 with buffers, inverters and hold cells | 38,393; 59,247 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Mutants, full draw | 85% of 30 | 26 of 30 (86.7%) | 26 of 30 |
| Mutants, control draw | 70% of 20 | 19 of 20 (95%) | 19 of 20 |
| Placed cells (release 1.3 goal) | at most 61,000 | 59,285 | 59,247 |
| Hold cells (release 1.3 goal) | at most 6,000 | 3,449 | 3,449 |
| Power at TT, workload (release 1.1 goal) | at most 65 mW | 49.0 mW | 49.1 mW |
| ECO cells added (release 1.4 goal) | at most 300 | 201 | |
| ECO cells removed (release 1.4 goal) | at most 170 | 163 | |
| ECO cells moved (release 1.4 goal) | at most 20 | 0 | |
| ECO nets rerouted (release 1.4 goal) | at most 1,200 | 595 | |
| Clock latency at SS | | 269.7 ps | 269.6 ps |
| Port register skew, `clk` | within 5% of the period | 16.7 ps (FF) | 16.8 ps |

The ECO's goals are bounds derived from its cone before the first ECO run (the
plan, ECO for the six-byte commands). No figure is worse than release 1.3's by
more than 0.4 ps, 0.01 points of drop or 0.06 cycles of interval. The port
paths that bind setup and hold at SS are 2.3 and 2.4 ps better, and the
detailed router rerouted three clock nets near the new cells, which moved the
mean clock arrival by 0.08 ps (runs/24-six-byte-eco.rst).

## Status

The block is signed off as release 1.4 (commit a20c6af). From one fresh clone
with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt
release 1.3's layout, whose final DEF kept its SHA-256 e9c4c2f7..., made the
ECO on it, and ran both sign-off configurations and every one of the project's
checks on both layouts. Both configurations ended `SIGNOFF PASS`, and so did
both release runs (runs/25-release-1.4.rst). The ECO's goals and release
1.3's are met. Nothing stands in the open items.

Release 1.4 is a functional ECO made as a block owner makes one after
sign-off:

- The RTL, testbench, constraints and flow of release 1.3 are unchanged, so
  make still rebuilds its database bit for bit, and its configuration
  (signoff/rundu_vst.toml) still passes. The change and its tests are the two
  patches in eco/, which make applies to a copy in the build folder.
- The cone comes from the resynthesized patched RTL. Of the 2,521 endpoints
  that read the decoder's registers, 52 differ: 49 FIS bits, found by
  simulation, and three outcome registers, found only by the SMT solver. 192
  cells are copied, 163 swept, and no register is added.
- The ECO stage places the new cells between their drivers and loads with
  every other cell locked, routes the changed nets incrementally and repairs
  only them. It added 9 slew buffers and no hold cell.
- The ECO has its own sign-off configuration (signoff/rundu_vst_eco.toml) with
  the same locked limits, a frozen table on release 1.3's layout (ports, pins,
  pin order, outline and clock tree), its own goals and three planted faults,
  one for each hazard of the change. The ECO'd netlist proves equal to the
  resynthesized patched RTL and to the patched RTL.
- The hand-off views come from the ECO'd layout, and its LEF equals release
  1.3's in pins and outline (doc/integration.rst).

Closed: the testbench and coverage on both configurations, both mutant draws,
equivalence of the synthesized, placed, routed and ECO'd netlists, the frozen
check, crossings, setup and hold in both modes at every corner, slew and
capacitance, placement, routing, DRC and LVS (against the macros' LEF pins,
since the kit has no LVS deck), the grid and static drop, the release goals,
the planted faults, the lock, and the project's scan shift, reset-unknown,
grade with the clock-layer rule, power-source, floorplan with the pin spans,
hold-cell, abstract and hand-off checks on both layouts.

Known weaknesses, each written up where named:

- Only one mutant of the standard draws falls in the changed decoder code. The
  new logic rests mainly on the three planted faults and on six mutants
  planted by hand (doc/verification.rst). The LUN-first order of the 6-byte
  commands has no fault of its own.
- Release 1.3's testbench never set byte 1 bit 3 of a CDB, so FUA set was
  never sent before release 1.4's test patch (doc/verification.rst).
- The cone finder compares only endpoints whose logic reads a decoder
  register, since the patch changes no other logic. A patch elsewhere needs
  its own unit named (`ECO_CHANGED_UNIT`). The ECO'd netlist's proof against
  the patched RTL covers the whole block.
- The ECO stage takes out every filler and puts back those clear of the new
  cells under their own names and places, so the DEF is the same for them but
  their order in the database changes. Its retry on the router's DRT-1231 was
  tried with an invented message only (runs/24-six-byte-eco.rst).
- The detailed router rerouted three clock nets beside the new cells. The
  tree's cells, places and sinks are unchanged (runs/24-six-byte-eco.rst).
- CI proves the placed netlist of release 1.3 and runs the ECO's function
  checks, but builds no ECO layout. The ECO runs in `make signoff`.
- On release 1.3's layout, which release 1.4 keeps, 42 hold cells keep the
  11 ps margin without themselves. Most pad one input of an output register
  whose D pin was padded again later, because hold repair never removes a
  cell that a later step has made surplus. The report of hold cells by
  endpoint used to count only each endpoint's worst path, so it put 97 cells
  on side branches on no hold path. It now times each such cell on its own
  path and leaves none unexplained (`make hold-classes`, `make
  hold-history`). The base is frozen, so these cells are taken out in a later
  release, and the ECO added none of its own.
- Four survivors of the full draw and one of the control draw remain, the same
  as in release 1.3. Each changes no output or needs a state that the design
  never reaches, as argued from the RTL (doc/verification.rst).
- With the planted fault of the tags 128 to 159, an RTL assertion fails six
  other runs too, so the faults check alone does not show the new phase
  catching it. The mutant draw, which runs without assertions, does.
- The interface specification gives no bound on when a dropped message reaches
  the DROPPED counter (runs/18-survivor-tests.rst).
- A chip team that times shift mode from its own SDC with the kit's Liberty
  must leave the clock gates' test enables unknown, as the hand-off files do
  (doc/integration.rst, Hand-off views).
- The first registers behind the input pins still take about 740 delay cells.
  They are clocked at the mean arrival, and clocking them up to 5% of the
  period early, which the clock check allows, was not tried
  (runs/21-hold-cells.rst).
- Eight macros keep the tree builder's balance with their registers, and
  their inputs take most of the 940 delay cells on macro pins.
- The flow's own extraction reads about 9% more wire capacitance than the
  sign-off's, so its hold margin and setup target carry that gap.
- The project's equivalence check in CI proves the placed netlist, before the
  scan restitch. A fault of the restitch shows only in the sign-off's
  equivalence check, as one did in run 21.
- The scan wiring between flops grew from 14,128 to about 25,000 um in release
  1.3, since the chains follow the clock leaves.
- The static drop at 85 um keeps 0.10 points of margin on VDD, at the NCQ
  table.
- The tree is 269.7 ps at SS, not the 250 ps aimed at.
- The count as placed, 59,285, is still above the estimate of 48,000, mainly
  data-net repair and inverters behind QN-only scan flops.
- The kit gives the macros a typical view only, so their leakage at SS is not
  known (doc/integration.rst, Power).
- The sense banks hold 64 slots, of which the pipeline uses at most 5, and the
  allocator never meets an allocation and a release of one target in the same
  cycle (doc/verification.rst).
- The protocol models prove liveness on reduced configurations only
  (doc/protocol_models.rst).

## Release 1.4

Release 1.4 is commit a20c6af, built from a fresh clone with an empty build
folder (runs/25-release-1.4.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis through release 1.3's layout, the ECO and both sign-offs to the
hand-off views in 57 min, and ended with both configurations `SIGNOFF PASS`
and every project check passed. The release runs took 18 min and 21 min:

    SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rundu_vst-eco: 31 passed; not applicable: antenna, rebuilt, levels

The base layout's final DEF has release 1.3's SHA-256 e9c4c2f7..., and the
ECO'd layout's is 0d553efe91f13aca... Release 1.4 is signed off. Release 1.3's
database and sign-off stay buildable from this commit (`make backend` and
`signoff run signoff/rundu_vst.toml`), and releases 1.0 to 1.3 from their own
commits, as described below.

## Release 1.3

Release 1.3 is commit 7297e2a, built from a fresh clone with an empty build
folder (runs/23-release-1.3.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis to the hand-off views in 39 min and ended `SIGNOFF PASS`, with
29 checks passed and every project check passed. The release run, `signoff run
signoff/rundu_vst.toml --release`, took 23 min and ended:

    SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both goals of the release are met, 59,247 placed cells against at most 61,000
and 3,449 hold cells against at most 6,000. The final DEF has the SHA-256
e9c4c2f7..., and the layout repeats from the committed files. Release 1.3 is
signed off.

## Release 1.2

Release 1.2 is commit 32e66e1, built from a fresh clone with an empty build
folder (runs/20-release-1.2.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis to the hand-off views in 32 min and ended `SIGNOFF PASS`, with
29 checks passed and every project check passed. The release run, `signoff run
signoff/rundu_vst.toml --release`, took 21 min and ended:

    SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF equals release 1.1's (SHA-256 07f22464...), and every figure of
the release 1.2 column above equals release 1.1's but the mutant draws and the
hand-off comparison. Release 1.2 is signed off.

## Release 1.1

Release 1.1 is commit c2ab02d, built from a fresh clone with an empty build
folder (runs/17-release-1.1.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis to the hand-off views in 35 min and ended `SIGNOFF OPEN`, with
28 checks passed and every project check passed but the hand-off check's shift
row at SS, which is listed. The release run, `signoff run
signoff/rundu_vst.toml --release`, took 20 min and ended:

    SIGNOFF FAIL rundu_vst (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of the table above, and both goals of the release are
met: 48.6 mW against at most 65 mW, and 66,836 placed cells against at most
70,000. Release 1.1 is not signed off, for the full mutant draw and the listed
hand-off miss.

## Release 1.0

Release 1.0 is commit b31ba7a, built from a fresh clone with an
empty build folder (runs/11-release-1.0.rst). `make signoff
SIGNOFF_FLAGS=--record` ran from synthesis to the hand-off views in 43 min and
ended `SIGNOFF OPEN`, with every project check and hand-off check passed. The
release run, `signoff run signoff/rundu_vst.toml --release`, took 26 min and
ended:

    SIGNOFF FAIL rundu_vst (not signed off): 28 passed; failed: mutants

Its figures equal those of the table above. The one item still open is the
full mutant draw, 25 of 30 caught against a bar of 26, whose five survivors
change no output or need a state that the design never reaches
(doc/verification.rst). Release 1.0 is therefore not signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: function sign-off with coverage and mutants, the ECO's lock, design and bench checks on its patched copy, synthesis and placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make` | Synthesis, release 1.3's layout, the ECO on it and every hand-off view of the ECO'd layout in build/handoff |
| `make signoff` | Everything from a clean checkout to GDS, release 1.3's layout and the ECO'd one, both sign-off configurations, the project's own checks on both layouts and the hand-off views with their checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make backend` | Release 1.3's layout from synthesis to GDS in build/flow |
| `make eco-source`, `make eco-cone`, `make eco-backend` | The ECO's patched copy in build/eco/src, its cone from the resynthesized copy, and its layout in build/eco/flow |
| `make eco-checks` | The project's own checks on the ECO'd layout, with the abstract against release 1.3's and both proofs of the patched RTL |
| `make eco-model-diff`, `make eco-hold-classes` | The ECO'd layout's timing views against release 1.3's, and its hold cells by endpoint |
| `make model` | The protocol models (outside CI) |
| `make check-bench-run` | One bench run on the RTL in the simulator (`CHECK_BENCH_RUN=+test=NAME`, the workload by default), with its failures and their scopes printed |
| `make hold-classes` | Hold cells of the final layout by the endpoint that each serves, with the mode and corner that needed them and the clock arrivals at FF |
| `make clock-arrivals` | The spread of clock arrivals at the registers and macros, gated and ungated, at FF and SS |
| `make leakage` | Leakage of the final layout at SS and TT by cell class and threshold flavour (also run by `make signoff`) |
| `make ir-sweep` | The static drop at bump checkerboards from 50 to 100 um, after a sign-off run |
| `make layout-picture` | The pictures above, of release 1.3's layout, or with `NOTES_DEF=build/eco/flow/final.def` of the ECO'd one with the ECO's cells in red |

`make` keeps its results in build/, which may be a link to a cache folder. A
layout stage reruns when the content of its inputs changes, and the layout
stages run at 4 threads, at which they repeat exactly.

The hand-off views are collected in build/handoff: the GDS and DEF, the LEF
abstract, the scan-inserted netlist with its chain table, the SPEF, Liberty
models at the aged slow corner and the fast corner, and the constraints of
each mode written out resolved. The grade script in constraints/ derives the
derates and limits from the installed kit. doc/integration.rst describes each
view and how it was checked.

## Tools

The project needs the `signoff` command (1.6d), which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). It also uses OpenROAD and
OpenSTA, KLayout, Verilator, rumur (Debian package), Z3 for the ECO's cone,
patch, Python 3.11 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, models/ | The RTL of release 1.3, one module per file, and behavioural models of the three macros |
| tb/ | Testbench, reference model and the benches of the project's own checks; open items, when there are any, stand in tb/pending |
| formal/ | Murphi models of the tag protocol |
| constraints/ | SDC by mode and the grade script |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, ECO and views |
| scripts/, tests/cases/, tests/faults/ | The project's own checks, the bad inputs that each must fail on, and the faults planted for the sign-off |
| eco/ | The ECO's patches of the frozen RTL and testbench |
| signoff/ | Sign-off configurations of release 1.3's layout and of the ECO'd one, locked limits and release goals |
| doc/ | Specification (plan, interface), review, protocol models, verification, integration |
| runs/ | Run table and records |
| tools/ | Everything that names the team's tools |
