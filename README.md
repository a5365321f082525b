# Rundu-VST

Rundu-VST is the virtio-scsi to SAS/SATA initiator translator of a DPU's
storage-emulation tile. It takes virtio-scsi requests from the virtqueue on its
west edge, allocates a tag per target, sends SSP COMMAND frames or SATA FPDMA
Register H2D FISes to the port layer on its east edge, and turns SSP RESPONSE
frames and Set Device Bits FISes back into used-ring completions. It is one flat
block on ASAP7 with a 900 MHz core clock, a 200 MHz register clock, 24 targets,
512 global tags and 17 SRAM macros, signed off at a ten-year aging grade.

![Floorplan of run 10](doc/layout.png)

The block as built in run 10 (commit b31ba7a), 288.6 by 192.2 um, drawn
without its routing. The eight segment and four context banks stand along the
south edge, and the three sense banks, the free-tag list and the NCQ table along
the north edge. The standard cells are grey in the band between them. Each
macro's pin edge is drawn heavier, and the signal pins are coloured by
interface. The clock tree alone is in
[doc/layout_clock.png](doc/layout_clock.png).

## Targets and results

Every figure is from run 10 (runs/10-closing-rebuild.rst): `make signoff
SIGNOFF_FLAGS=--record` on commit b31ba7a, from a fresh clone with an empty
build folder. Slacks through the macros, the power and the drop rest on
typical-only macro views and are estimates.

| Target | Requirement | Measured in run 10 |
|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV and aging | 1.111 ns | setup slack +26.0 ps |
| Hold at SS and FF | met | +14.6 ps (SS), +4.2 ps (FF) |
| Register clock | 5.0 ns | met (in the slack check) |
| Scan shift, both clocks | 10 ns | setup slack +667 ps |
| Maximum transition, data and clock | 100 ps and 60 ps at SS | met (electrical check); clock slew 29.0 ps at TT |
| Clock nets above the leaf buffers | M6 and M7 only | all 54 nets |
| SLVT share | at most 25% | 4.3% (3,305 of 77,432 cells, grade check) |
| Outline | 3:2 at 53% | 288.576 x 192.240 um (55,476 um2), 53.39% |
| Signal and supply layers | M1 to M7, M8 and M9 for power | met |
| Static IR drop per rail | at most 2.5% | 2.33% (16.3 mV) |
| Scan chains | at most 800 flops | 20 chains, longest 598 |
| Command and completion interval | 8 cycles each | 5.64 and 5.64 |
| Completion latency | at most 8 cycles | 8 |
| Cells as placed | about 48,000 | 45,599 logic cells (sign-off count); 77,432 with buffers, inverters and hold cells |
| Router and DRC violations | none | 0 and 0 |
| Mutants, full draw | 85% of 30 | 25 of 30 (83.3%), open |
| Power at TT, workload | | 94.4 mW |

## Status

The RTL is frozen. The outline is fixed at a die and core of 288.576 by
192.240 um (55,475.9 um2), 53% utilization from the synthesis of the frozen RTL
and 3:2. Later RTL changes need a reason from a report, a review finding or a
failing test.

The block is not signed off. The sign-off command ends `SIGNOFF OPEN`: every
check passes except the full mutant draw, 25 of 30 caught against a bar of 26,
which stands in tb/pending. Three attempts were made on it: a specified
and tested count of commands held while the port layer stalls (which caught
the two frame-record mutants), a directed test at the boundary of each other
survivor, and a longer proof time (which does not lengthen the command's own
proofs). Of the five survivors, four change no output and one needs eight busy
sense slots where the matcher holds five, as doc/verification.rst argues for
each.

Closed: the testbench and coverage, the control mutant draw, equivalence of
the synthesized, placed and routed netlists, crossings, setup and hold in both
modes at every corner, slew and capacitance, placement, routing, DRC and LVS
(against the macros' LEF pins, since the kit has no LVS deck), the grid and
static drop, the goals, the lock, and the project's scan shift, reset-unknown
(which also fails on any failed assertion), grade with the clock-layer rule,
power-source, floorplan and hand-off checks.

Known weaknesses, each written up where named:

- Hold at FF is +4.2 ps, against +9.5 ps in run 07. The worst ends are
  port-layer inputs with a hold budget of 0, whose delay cells come out of the
  setup slack of the same paths (runs/10-closing-rebuild.rst).
- The count as placed, 77,432, is far above the estimate of 48,000. Data-net
  repair for the transition limit, an inverter behind most QN-only scan flops
  and hold cells make up the difference, and the trials to take them out did
  not pay (runs/08-cell-count.rst).
- The static drop passes only with a 50 um bump map over the block. At a 100 um
  map it reads 7.96% (doc/integration.rst, Power).
- The sense banks hold 64 slots, of which the pipeline uses at most 5, and the
  allocator never meets an allocation and a release of one target in the same
  cycle (doc/verification.rst).
- The protocol models prove liveness on reduced configurations only
  (doc/protocol_models.rst).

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
| `make ci` | The test command: function sign-off with coverage and mutants, synthesis and placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make` | Synthesis, layout and every hand-off view in build/handoff |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off, the project's own checks and the hand-off views with their checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make backend` | Layout from synthesis to GDS in build/flow |
| `make model` | The protocol models (outside CI) |
| `make layout-picture` | The pictures above |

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
OpenSTA, KLayout, Verilator, rumur (Debian package), Python 3.11 and GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, models/ | The RTL, one module per file, and behavioural models of the three macros |
| tb/ | Testbench, reference model and the benches of the project's own checks |
| formal/ | Murphi models of the tag protocol |
| constraints/ | SDC by mode and the grade script |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, ECO and views |
| scripts/, tests/cases/ | The project's own checks and the bad inputs that each must fail on |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification (plan, interface), review, protocol models, verification, integration |
| runs/ | Run table and records |
| tools/ | Everything that names the team's tools |
