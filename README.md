# Rundu-VST

Rundu-VST is the virtio-scsi to SAS/SATA initiator translator of a DPU's
storage-emulation tile. It takes virtio-scsi requests from the virtqueue on its
west edge, allocates a tag per target, sends SSP COMMAND frames or SATA FPDMA
Register H2D FISes to the port layer on its east edge, and turns SSP RESPONSE
frames and Set Device Bits FISes back into used-ring completions. It is one flat
block on ASAP7 with a 900 MHz core clock, a 200 MHz register clock, 24 targets,
512 global tags and 17 SRAM macros, signed off at a ten-year aging grade.

![Floorplan of release 1.1 and 1.2](doc/layout.png)

The block as built in run 17, the rebuild of release 1.1 (commit c2ab02d),
288.6 by 192.2 um, drawn without its routing. Release 1.2 rebuilt the same
layout (run 20, final DEF equal byte for byte). The eight segment and four
context banks stand along the south edge, and the three sense banks, the
free-tag list and the NCQ table along the north edge. The standard cells are
grey in the band between them. Each macro's pin edge is drawn heavier, and the
signal pins are coloured by interface. The clock tree alone is in
[doc/layout_clock.png](doc/layout_clock.png).

## Targets and results

Release 1.2 figures are from run 20 (runs/20-release-1.2.rst): `make signoff
SIGNOFF_FLAGS=--record` on commit 32e66e1, from a fresh clone with an empty
build folder. Release 1.1 figures are from run 17 on commit c2ab02d. Release
1.2 changed the testbench and the hand-off constraints only, so the layout and
its figures are release 1.1's. Slacks through the macros, the power and the
drop rest on typical-only macro views and are estimates.

| Target | Requirement | Release 1.2, run 20 | Release 1.1, run 17 |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV and aging | 1.111 ns | setup slack +32.2 ps | +32.2 ps |
| Hold at SS and FF | met | +25.8 ps (SS), +5.4 ps (FF) | same |
| Register clock | 5.0 ns | met (in the slack check) | met |
| Scan shift, both clocks | 10 ns | setup slack +735 ps | +735 ps |
| Maximum transition, data and clock | 100 ps and 60 ps at SS | met (electrical check); clock slew 42.1 ps | same |
| Clock nets above the leaf buffers | M6 and M7 only | all 69 nets | same |
| SLVT share | at most 25% | 1.2% (807 of 66,836 cells) | same |
| Outline | 3:2 at 53% | 288.576 x 192.240 um (55,476 um2) | same |
| Signal and supply layers | M1 to M7, M8 and M9 for power | met | met |
| Static IR drop per rail | at most 2.5% | 2.39% (16.7 mV) at 85 um bumps | same |
| Scan chains | at most 800 flops | 20 chains, longest 598 | same |
| Command and completion interval | 8 cycles each | 5.64 and 5.64 | same |
| Completion latency | at most 8 cycles | 8 | 8 |
| Cells as placed | about 48,000 | 38,393 logic cells (sign-off count); 66,836 with buffers, inverters and hold cells | same |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Mutants, full draw | 85% of 30 | 26 of 30 (86.7%) | 25 of 30 (83.3%), open |
| Mutants, control draw | 70% of 20 | 19 of 20 (95%) | 18 of 20 (90%) |
| Hand-off shift timing against the sign-off | within 5 ps, no register unclocked | +0.17 ps at SS, 0 unclocked | +6.25 ps, 9,085 unclocked, open |
| Power at TT, workload (release 1.1 goal) | at most 65 mW | 48.6 mW | 48.6 mW |
| Placed cells (release 1.1 goal) | at most 70,000 | 66,836 | 66,836 |

Power by class at TT on the workload: macros 38.1 mW (of which the
specification's allowance is 32 mW), sequential 4.5, clock tree 3.0,
combinational 3.0 and leakage 2.3 mW. Release 1.0 drew 94.4 mW
(runs/17-release-1.1.rst compares the two).

## Status

The block is signed off as release 1.2 (commit 32e66e1). From one fresh clone
with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` and the
release run `signoff run signoff/rundu_vst.toml --release` both ended
`SIGNOFF PASS`, and every one of the project's own checks passed, with each
kept bad input failing as it should (runs/20-release-1.2.rst). Nothing stands
in the open items.

Closed: the testbench and coverage, both mutant draws, equivalence of the
synthesized, placed and routed netlists, crossings, setup and hold in both
modes at every corner, slew and capacitance, placement, routing, DRC and LVS
(against the macros' LEF pins, since the kit has no LVS deck), the grid and
static drop, both release 1.1 goals, the four planted-fault entries, the lock, and
the project's scan shift, reset-unknown, grade with the clock-layer rule,
power-source, floorplan and hand-off checks.

Release 1.2 closed the two items that release 1.1 left open:

- The errors run now sends repeated, stray and double-SDB messages for tags of
  every 32-tag group on SAS and SATA targets, and the apply run fills, drains
  and refills target 0 at a depth of 256. The two survivors that the ports
  can show are caught, and are kept as planted faults
  (runs/18-survivor-tests.rst).
- The hand-off shift constraints hold `set_logic_dc` on the clock gates' test
  enables, so that a static timer with the kit's Liberty passes the rising
  clock edge through them. Release 1.1's shift files left 9,085 register clock
  pins unclocked. The hand-off check now counts them in every mode and corner
  (runs/19-handoff-shift-timing.rst).
- A second planted-fault entry shows that the NCQ tag assertion itself fires
  on the allocator fault, not only the scoreboard (doc/verification.rst).

Release 1.1 took power and cells out of the block (runs 12 to 16):

- Every SRAM macro is clocked through a clock gate enabled by its accesses.
  The kit's SRAM model charges its clock pin at every edge, where a production
  SRAM gates its own clock when deselected, so most of the 37 mW that this saves
  is the model's and the rest is the toggling of the macro clock nets.
- 247 clock gates in the RTL units clock 6,897 registers only when they load,
  which also takes their hold multiplexers out (runs/14-register-clock-gates.rst).
- The core clock tree is four levels shallower: 283.5 ps of latency at SS,
  against 349.0 ps (runs/13-clock-tree-depth.rst).
- Scan flops are placed as SDFHx2 in LVT, which cut the data-net repair
  buffers from 16,621 to 10,623 (runs/15-data-net-repair.rst).
- The static drop passes at an 85 um bump checkerboard, which is now the chip's
  requirement (doc/integration.rst, Power).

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
- Hold cells rose from 8,908 to 11,906 in release 1.1. The shallower tree
  alone took them to 6,744, but the gated branches reach their registers later
  than the ungated flops that feed them (runs/16-power-and-area.rst).
- The tree is 283.5 ps at SS, not the 250 ps aimed at. The trunk's long nets
  still cost about 40 ps a level (runs/13-clock-tree-depth.rst).
- The static drop at 85 um keeps 0.11 points of margin on VDD, and 90 um fails.
- 26 bits of `pl_rsp_data` were placed at the north east corner, away from the
  rest of their group (doc/integration.rst, Pins).
- The count as placed, 66,836, is still far above the estimate of 48,000,
  mainly data-net repair, inverters behind QN-only scan flops and hold cells.
- Leakage at SS is not checked, and the LVT scan flops leak more there.
- The sense banks hold 64 slots, of which the pipeline uses at most 5, and the
  allocator never meets an allocation and a release of one target in the same
  cycle (doc/verification.rst).
- The protocol models prove liveness on reduced configurations only
  (doc/protocol_models.rst).

## Release 1.2

Release 1.2 is commit 32e66e1, built from a fresh clone with an empty build
folder (runs/20-release-1.2.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis to the hand-off views in 32 min and ended `SIGNOFF PASS`, with
29 checks passed and every project check passed. The release run, `signoff run
signoff/rundu_vst.toml --release`, took 21 min and ended:

    SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF equals release 1.1's (SHA-256 07f22464...), and every figure of
the table above equals release 1.1's but the mutant draws and the hand-off
comparison. Release 1.2 is signed off.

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
