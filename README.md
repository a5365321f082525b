# Rundu-VST

Rundu-VST is the virtio-scsi to SAS/SATA initiator translator of a DPU's
storage-emulation tile. It takes virtio-scsi requests from the virtqueue on its
west edge, allocates a tag per target, sends SSP COMMAND frames or SATA FPDMA
Register H2D FISes to the port layer on its east edge, and turns SSP RESPONSE
frames and Set Device Bits FISes back into used-ring completions. It is one flat
block on ASAP7 with a 900 MHz core clock, a 200 MHz register clock, 24 targets,
512 global tags and 17 SRAM macros, signed off at a ten-year aging grade.

![Floorplan of release 1.3](doc/layout.png)

The block as built in run 23, the rebuild of release 1.3 (commit 7297e2a),
288.576 by 192.240 um, drawn without its routing. The eight segment and four
context banks stand along the south edge, and the three sense banks, the
free-tag list and the NCQ table along the north edge. The standard cells are
grey in the band between them. Each macro's pin edge is drawn heavier, and the
signal pins are coloured by interface, each interface in one span of its edge.
The clock tree alone is in [doc/layout_clock.png](doc/layout_clock.png).

## Targets and results

Release 1.3 figures are from run 23 (runs/23-release-1.3.rst): `make signoff
SIGNOFF_FLAGS=--record` on commit 7297e2a, from a fresh clone with an empty
build folder. Release 1.2 figures are from run 20 on commit 32e66e1, whose
layout was release 1.1's. Slacks through the macros, the power and the drop
rest on typical-only macro views and are estimates.

| Target | Requirement | Release 1.3, run 23 | Release 1.2, run 20 |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV and aging | 1.111 ns | setup slack +42.1 ps | +32.2 ps |
| Hold at SS and FF | met | +7.3 ps (SS), +6.3 ps (FF) | +25.8 ps (SS), +5.4 ps (FF) |
| Register clock | 5.0 ns | met (in the slack check) | met |
| Scan shift, both clocks | 10 ns | setup slack +744 ps | +735 ps |
| Maximum transition, data and clock | 100 ps and 60 ps at SS | met (electrical check); clock slew 28.9 ps | met; 42.1 ps |
| Clock nets above the leaf buffers | M6 and M7 only | all 81 nets | all 69 nets |
| SLVT share | at most 25% | 4.3% (2,542 cells) | 1.2% (807 cells) |
| Outline | 3:2 at 53% | 288.576 x 192.240 um (55,476 um2) | same |
| Signal and supply layers | M1 to M7, M8 and M9 for power | met | met |
| Static IR drop per rail | at most 2.5% | 2.39% (16.7 mV) at 85 um bumps | 2.39% (16.7 mV) |
| Scan chains | at most 800 flops | 20 chains, longest 616 | 20 chains, longest 598 |
| Command and completion interval | 8 cycles each | 5.64 and 5.64 | same |
| Completion latency | at most 8 cycles | 8 | 8 |
| Cells as placed | about 48,000 | 38,393 logic cells (sign-off count); 59,247 with buffers, inverters and hold cells | 38,393; 66,836 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Mutants, full draw | 85% of 30 | 26 of 30 (86.7%) | 26 of 30 |
| Mutants, control draw | 70% of 20 | 19 of 20 (95%) | 19 of 20 |
| Placed cells (release 1.3 goal) | at most 61,000 | 59,247 | 66,836 |
| Hold cells (release 1.3 goal) | at most 6,000 | 3,449 | 11,906 |
| Power at TT, workload (release 1.1 goal) | at most 65 mW | 49.1 mW | 48.6 mW |
| Clock latency at SS | | 269.6 ps | 283.5 ps |
| Port register skew, `clk` | within 5% of the period | 16.8 ps (FF) | 14.6 ps |

Power by class at TT on the workload: macros 38.1 mW (of which the
specification's allowance is 32 mW), sequential 4.5, clock tree 3.3,
combinational 3.1 and leakage 2.3 mW.

Four figures are worse than release 1.2's, for these reasons. Hold at SS fell
from +25.8 to +7.3 ps because the hold repair now mends only the ends that miss
its margin at FF, where hold binds, and no longer pads the rest. Power rose by
0.5 mW, mostly in the clock tree (907 cells against 828), which the tree
builder grew on the placement of the new pin spans. The port registers' skew
rose by 2.2 ps to 16.8 ps, against the clock check's 55.6 ps. SLVT grew to
4.3% of the cells, which setup repair took when it aimed 45 ps past the clock
in place of 10 ps (runs/21-hold-cells.rst).

## Status

The block is signed off as release 1.3 (commit 7297e2a). From one fresh clone
with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` and the
release run `signoff run signoff/rundu_vst.toml --release` both ended
`SIGNOFF PASS`, and every one of the project's own checks passed, with each
kept bad input failing as it should (runs/23-release-1.3.rst). Both goals of
the release are met. Nothing stands in the open items.

Closed: the testbench and coverage, both mutant draws, equivalence of the
synthesized, placed and routed netlists, crossings, setup and hold in both
modes at every corner, slew and capacitance, placement, routing, DRC and LVS
(against the macros' LEF pins, since the kit has no LVS deck), the grid and
static drop, the release goals, the four planted-fault entries, the lock, and
the project's scan shift, reset-unknown, grade with the clock-layer rule,
power-source, floorplan with the pin spans, hold-cell and hand-off checks.

Release 1.3 took the hold cells out at their cause and gave every interface
one pin span (runs 21 and 22):

- The hold cells did not come from late gated branches: at FF the gated and
  ungated registers have the same median clock arrival. They came from the
  early and late derates on the part of two clock paths that is not shared.
  The scan chains are therefore stitched again by clock leaf once the tree is
  built, which took the shift paths' delay cells from 6,731 to about 400.
- The tree builder's own delay buffers on nine macro branches are taken out,
  so those macros are clocked 13 to 57 ps ahead of the registers at SS, since
  their inputs have a 50 ps hold time and over 200 ps of setup slack.
- Hold is repaired once at global route and on the routed layout, at the ends
  that miss an 11 ps margin alone. The margin comes from the measured gap
  between the flow's extraction and the sign-off's on the same layout, and the
  repair's default padding of ends that meet it took over half the cells.
- Every interface's pins stand in one span of their edge in bit order, placed
  by script, and the floorplan check holds each span. The pins moved from
  release 1.2 (doc/integration.rst, Pins).
- Leakage at SS is measured by class (doc/integration.rst, Power), and the
  plan gives the allocator's select at 24 and 48 targets.

Known weaknesses, each written up where named:

- Four survivors of the full draw and one of the control draw remain. Each
  changes no output or needs a state that the design never reaches, as argued
  from the RTL, and the command's proof of equivalence ends undecided on each
  (doc/verification.rst).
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
- The other eight macros keep the tree builder's balance with their
  registers, and their inputs take most of the 938 delay cells on macro pins.
- The flow's own extraction reads about 9% more wire capacitance than the
  sign-off's, so its hold margin and setup target carry that gap.
- The project's equivalence check in CI proves the placed netlist, before the
  scan restitch. A fault of the restitch shows only in the sign-off's
  equivalence check, as one did in run 21.
- The scan wiring between flops grew from 14,128 to about 25,000 um, since
  the chains follow the clock leaves.
- The static drop at 85 um keeps 0.11 points of margin on VDD, at the NCQ
  table, and a span at the north east corner put it over.
- The tree is 269.6 ps at SS, not the 250 ps aimed at.
- The count as placed, 59,247, is still above the estimate of 48,000, mainly
  data-net repair and inverters behind QN-only scan flops.
- The kit gives the macros a typical view only, so their leakage at SS is not
  known (doc/integration.rst, Power).
- The sense banks hold 64 slots, of which the pipeline uses at most 5, and the
  allocator never meets an allocation and a release of one target in the same
  cycle (doc/verification.rst).
- The protocol models prove liveness on reduced configurations only
  (doc/protocol_models.rst).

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
| `make ci` | The test command: function sign-off with coverage and mutants, synthesis and placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make` | Synthesis, layout and every hand-off view in build/handoff |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off, the project's own checks and the hand-off views with their checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make backend` | Layout from synthesis to GDS in build/flow |
| `make model` | The protocol models (outside CI) |
| `make check-bench-run` | One bench run on the RTL in the simulator (`CHECK_BENCH_RUN=+test=NAME`, the workload by default), with its failures and their scopes printed |
| `make hold-classes` | Hold cells of the final layout by the endpoint that each serves, with the mode and corner that needed them and the clock arrivals at FF |
| `make clock-arrivals` | The spread of clock arrivals at the registers and macros, gated and ungated, at FF and SS |
| `make leakage` | Leakage of the final layout at SS and TT by cell class and threshold flavour (also run by `make signoff`) |
| `make ir-sweep` | The static drop at bump checkerboards from 50 to 100 um, after a sign-off run |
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
| tb/ | Testbench, reference model and the benches of the project's own checks; open items, when there are any, stand in tb/pending |
| formal/ | Murphi models of the tag protocol |
| constraints/ | SDC by mode and the grade script |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, ECO and views |
| scripts/, tests/cases/, tests/faults/ | The project's own checks, the bad inputs that each must fail on, and the faults planted for the sign-off |
| signoff/ | Sign-off configuration, locked limits and release goals |
| doc/ | Specification (plan, interface), review, protocol models, verification, integration |
| runs/ | Run table and records |
| tools/ | Everything that names the team's tools |
