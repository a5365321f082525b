# Rundu-VST

Rundu-VST is the virtio-scsi to SAS/SATA initiator translator of a DPU's
storage-emulation tile. It takes virtio-scsi requests from the virtqueue on its
west edge, allocates a tag per target, sends SSP COMMAND frames or SATA FPDMA
Register H2D FISes to the port layer on its east edge, and turns SSP RESPONSE
frames and Set Device Bits FISes back into used-ring completions. It is one flat
block on ASAP7 with a 900 MHz core clock, a 200 MHz register clock, 24 targets,
512 global tags and 17 SRAM macros, signed off at a ten-year aging grade.

![Routed layout](doc/layout.png)

The routed block, 288.6 by 192.2 um: twelve context and segment banks along the
south edge, the sense banks, NCQ table and free-tag lists along the north edge,
and the logic in the band between them. The clock tree alone is in
[doc/layout_clock.png](doc/layout_clock.png).

## Targets and results

Figures are from the sign-off run of runs/07-clock-pins-on-m7.rst on the
layout of commit 307a045. Slacks through the macros, the power and the drop rest
on typical-only macro views and are estimates.

| Target | Requirement | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV and aging | 1.111 ns | setup slack +25.7 ps |
| Hold at SS and FF | met | +31.6 ps (SS), +9.5 ps (FF) |
| Register clock | 5.0 ns | met (in the slack check) |
| Scan shift, both clocks | 10 ns | setup slack +732 ps |
| Maximum transition, data and clock | 100 ps and 60 ps | met; clock slew 28.9 ps |
| Clock nets above the leaf buffers | M6 and M7 only | 81 of 82 nets; 1 open (see below) |
| SLVT share | at most 25% | 2.6% |
| Outline | 3:2 at 53% | 288.576 x 192.240 um, 53.39% |
| Signal and supply layers | M1 to M7, M8 and M9 for power | met |
| Static IR drop per rail | at most 2.5% | 2.33% (16.3 mV) |
| Scan chains | at most 800 flops | 20 chains, longest 598 |
| Command and completion interval | 8 cycles each | 5.64 and 5.64 |
| Completion latency | at most 8 cycles | 8 |
| Cells as placed | about 48,000 | 45,599 (sign-off count); 76,817 with buffers and inverters |
| Router and DRC violations | none | 0 and 0 |
| Power at TT, workload | | 94.5 mW |

## Status

The RTL is frozen. The outline is fixed at a die and core of 288.576 by
192.240 um (55,475.9 um2), 53% utilization from the synthesis of the frozen RTL
and 3:2. Later RTL changes need a reason from a report, a review finding or a
failing test.

The block is not signed off yet. The sign-off command ends `SIGNOFF OPEN`: it
passes every check except the mutant draw, which stands in signoff/pending with
the project's one open check:

- Mutants, full draw: 23 of 30 caught against a bar of 26. The seven survivors
  are argued in doc/verification.rst to be invisible at the ports.
- The project's clock-layer check: one trunk net joins a tree buffer to a
  buffer 1.6 um away with 1.14 um of M2.

Closed: the testbench and coverage, equivalence of the synthesized, placed and
routed netlists, crossings, setup and hold in both modes at every corner, slew
and capacitance, placement, routing, DRC and LVS (against the macros' LEF pins,
since the kit has no LVS deck), the grid and static drop, the goals, and the
project's scan shift, reset-unknown, power-source and floorplan checks.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: function sign-off with coverage and mutants, synthesis and placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make model` | The protocol models (outside CI) |
| `make backend` | Clock tree, routing, ECO, GDS and the hand-off views in build/flow |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make layout-picture` | The pictures above |

`make` keeps its results in build/, which may be a link to a cache folder. A
layout stage reruns when the content of its inputs changes.

The hand-off views are in build/flow: final.gds, final.lef, final.v (scan
inserted), final.spef, final_slow.lib and final_fast.lib, and final.sdc with
the constraints in constraints/, whose grade script derives the derates and
limits from the installed kit. doc/integration.rst describes them.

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
