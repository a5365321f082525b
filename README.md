# Rundu-VST

Rundu-VST is the virtio-scsi to SAS/SATA initiator translator of a DPU's
storage-emulation tile. It takes virtio-scsi requests from the virtqueue on its
west edge, allocates a tag per target, sends SSP COMMAND frames or SATA FPDMA
Register H2D FISes to the port layer on its east edge, and turns SSP RESPONSE
frames and Set Device Bits FISes back into used-ring completions. It is one flat
block on ASAP7 with a 1.0 GHz core clock (releases 1.8 and 1.8.1; releases 1.0
to 1.7 ran at 900 MHz), a 200 MHz register clock, 24 targets, 512 global tags
and 17 SRAM macros, signed off at a ten-year aging grade.

![Floorplan of release 1.8.1](doc/layout.png)

The block as built in run 39, the build of release 1.8.1 (commit 5969b90),
288.576 by 192.240 um, drawn without its routing. The eight segment and four
context banks stand along the south edge, and the three sense banks, the
free-tag list and the NCQ table along the north edge. The standard cells are
grey in the band between them, and the 86 clusters of spare cells are marked
in magenta. The port layer's registers stand in a 16 um region along the east
edge, by their pins. Each macro's pin edge is drawn heavier, and the signal
pins are coloured by interface, each interface in one span of its edge.
The clock tree alone is in [doc/layout_clock.png](doc/layout_clock.png).
The outline, the pins and the abstract's pins are those of releases 1.5 to 1.8.

## Targets and results

Release 1.8.1 figures are from run 39 (runs/39-release-1.8.1.rst): `make
signoff SIGNOFF_FLAGS=--record` on commit 5969b90, from a fresh clone with an
empty build folder, and the project's checks on that build. Release 1.8
figures are from run 38 (runs/38-release-1.8-spares.rst). Slacks through the
macros, the power and the drop rest on typical-only macro views and are
estimates.

| Target | Requirement | Release 1.8.1, run 39 | Release 1.8, run 38 |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV and aging | 1.000 ns | setup slack +31.8 ps | +32.8 ps |
| Hold at SS and FF | met | +15.4 ps (SS), +3.6 ps (FF) | +9.9 ps (SS), +2.1 ps (FF) |
| Register clock | 5.0 ns | met (in the slack check) | met |
| Scan shift, both clocks | 10 ns | setup slack +690 ps | +688 ps |
| Maximum transition, data and clock | 100 ps and 60 ps at SS | met (electrical check); clock slew 34.8 ps | met; 35.6 ps |
| Clock nets above the leaf buffers | M6 and M7 only | met (grade check) | met |
| SLVT share | at most 25% | 7.9% (4,405 cells) | 7.9% (4,424 cells) |
| Outline | 3:2 at 53% | 288.576 x 192.240 um (55,476 um2) | same |
| Signal and supply layers | M1 to M7, M8 and M9 for power | met | met |
| Static IR drop per rail | at most 2.5% | 1.87% VDD, 1.59% VSS at 85 um bumps | 1.82% VDD, 1.57% VSS |
| Scan chains | at most 800 flops | 20 chains, longest 644 | 20 chains, longest 643 |
| Command and completion interval | 8 cycles each | 5.68 and 5.68 | 5.68 and 5.68 |
| Completion latency | at most 8 cycles | 8 | 8 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Mutants, full draw | 85% of 30 | 26 of 30 (86.7%) with the extra benches; 25 of 30 in the release run, **missed** | the same |
| Mutants, control draw | 70% of 20 | 19 of 20 (95%) | 19 of 20 |
| Coverage, lines and branches | | 99.1% and 98.6% | 99.1% and 98.6% |
| Port register skew, `clk` | within 5% of the period | 25.3 ps (SS), of 50.0 | 28.6 ps (SS) |
| Clock latency, mean at SS | | 219.7 ps | 225.7 ps |
| Setup slack at SS (goal) | at least 30 ps | +31.8 ps | +32.8 ps |
| Power at TT, workload, 1.0 GHz (goal) | at most 54.0 mW | 50.4 mW | 50.0 mW |
| Power at TT, workload, 900 MHz | | 49.0 mW | 48.6 mW |
| Leakage at TT | | 2.35 mW | 2.34 mW |
| Placed cells (goal) | at most 60,000 | 55,728 | 56,047 |
| Hold cells (goal) | at most 2,500 | 1,910 | 1,726 |
| Spare cells and reach (goal) | 946 in 86 clusters, within 20 um | 946 in 86 clusters, 19.4 um at most | 946 in 86 clusters, 19.1 um at most |
| Abstract | pins and outline of release 1.7 | equal in all 1,070 pins and the outline | equal |

Release 1.8's goals are derived in the plan (Speed grade of release 1.8). The
registers behind the input pins are clocked early on purpose, within the clock
check's 50.0 ps.

## Status

Release 1.8.1 (commit 5969b90) is signed off by `make signoff`: from one
fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record`
ended `SIGNOFF PASS rundu_vst: 29 passed` with every project check passed, in
65 min 17 s (runs/39-release-1.8.1.rst). The release run, `signoff run
--release`, **fails** on the full mutant draw alone, 25 of 30 against 26,
because it counts the testbench alone. The survivor that the testbench cannot
see is the core reset's clear of the completion stream's last bit, which shows
only while valid is low. The interface specification states the rule, and the
project's extra bench reset_outputs_tb catches it in the sign-off, but the
locked testbench takes no new test (doc/verification.rst). This item stays
open, and nothing else is.

Release 1.8.1 repairs three faults of release 1.8's RTL: a register access met
by a core reset could be acknowledged twice, with the second acknowledge taken
for the master's next access; depths adding up to 1,024 or more passed the
apply's check; and `reg_ack` stayed high for one edge of the register-domain
reset. The extra bench register_faults_tb fails on each in release 1.8's RTL
and passes on the repair. The block was laid out again from the RTL, and no
ECO was used. Every goal of release 1.8 is met: 1.000 ns with +31.8 ps of
setup, 50.4 mW, 55,728 placed cells, 1,910 hold cells and 946 spares in 86
clusters within 20 um of every logic cell.

Release 1.7 (commit 0ffa457) stays signed off at 900 MHz and builds from its
own commit. The ECO stages stay in the tree, outside the build and CI while
eco/ holds no patch: the metal-only stage runs at commit 0ffa457 (release 1.7)
and the all-layer stage at commit a20c6af (release 1.4).

Closed in run 39: the testbench, both extra benches and coverage, both mutant
draws in the sign-off, the planted faults, equivalence of the synthesized,
placed, routed and final netlists with the RTL, crossings, setup and hold in
both modes at every corner, slew and capacitance, placement, routing, DRC and
LVS (against the macros' LEF pins, since the kit has no LVS deck), the grid and
static drop, the goals, the lock, and the project's scan shift, reset-unknown,
grade with the clock-layer rule, power-source, floorplan, hold-cell, leakage,
abstract, spare and hand-off checks. Open: the full mutant draw of the release
run.

Known weaknesses, each written up where named:

- Hold at FF is +3.6 ps, on the port layer's inputs into the output
  registers' read selects. A port-layer input has a window of about 35 ps
  between setup at SS and hold at FF (plan, Port paths in 280 ps). The ECO
  stage meets the setup goal there by SLVT gates whose hold it pays back with
  a delay cell, which gives about 8 ps of hold for 19 ps of setup, more than
  most paths lack (runs/39-release-1.8.1.rst).
- The setup goal is met by the ECO stage's sizing of the last cells under
  it, by 1.8 ps. Between tries a small change of the layout moved the slack
  after the ECO by 9 ps or more (runs/36-speed-grade.rst,
  runs/38-release-1.8-spares.rst).
- The port layer's response input registers hang on the port region's branch,
  which reaches them 36 ps before the mean arrival at SS and 39 ps after it at
  FF, since that branch's delay is mostly wire. Their hold at FF and setup at
  SS thus share a narrow window (runs/39-release-1.8.1.rst).
- The survivor of the full mutant draw in the completion stream's last bit is
  caught only by the extra bench, which the release run does not count.
- Cells that repair adds beyond the spares' reach are moved towards a cluster
  before legalization, 533 cells by up to 4.6 um at the clock tree stage in
  run 39 (plan, Spare cells).
- The second M8 and M9 straps are no pins; the abstract shows them as
  obstructions, and the chip's own M8 and M9 must keep off them.
- The port layer's ungated registers are brought to the mean arrival by leaf
  twins only where a clock net lies within reach at the placement estimates,
  which read them about 8 ps early where the routed layout reads 20.
- In release 1.7's ECO the patch nets lay between the output register and its
  fan-in, so the spares were taken from clusters 15, 20, 23 and 28, 30 to 60 um west of the
  register, and not from the four clusters within 20 um of it. The free spares'
  reach grew to 26.9 um for the buffer, 26.8 um for the AO22 and 24.0 um for
  the XOR2 (runs/34-metal-only-eco.rst).
- The nets that gain a spare input are routed anew whole, not only their new
  branches, so their old loads' timing moves a little; the layout stage fails
  on any setup or hold miss, and none arose.
- The mapping searches patch nets within four cell levels of a changed
  endpoint and finds the new function over at most six nets. A change whose
  logic needs more, or lies deeper, stops the stage and needs every layer.
- The router session sets aside every wire outside the changed nets' box and
  10 um round it; a changed net that leaves the box stops the stage.
- The bad input of the mapping's proof needs the cone report, so it runs only
  while eco/ holds a patch.
- Only one spare of each function is assured within 20 um of a logic cell. A
  fix that needs three mux legs or two flops on one gate may have to reach the
  next clusters, at about 2 ps a micron more on its path at SS (plan, Spare
  cells).
- The spare flops are outside the scan chains. A change that uses one as a
  register must stitch it into a chain on metal and time the new shift step
  (plan, Spare cells, Connection).
- A used spare clock gate puts its registers one gate later than their
  neighbours, which the change must time.
- No drawn mutant falls in the two changed lines of the frame builder, which
  rest on the four planted faults and nine mutants planted by hand. One of
  those, a compare of bits 1:0 of the attribute code alone, survives and is
  argued invisible at the ports (doc/verification.rst).
- The virtqueue's input buffer registers come 21 ps ahead of the mean at SS
  by the tree stage's estimate, where 25 were aimed at, since no other clock
  net lies within reach of their gates at the right arrival
  (runs/28-early-port-registers.rst). A branch buffer from the trunk was not
  tried.
- Sense banks 0 and 1, segment bank 7 and the NCQ table found no clock net
  within reach at the arrival wanted and stay balanced with their registers
  (runs/29-early-macros.rst).
- The slowest clock transition at a register rose from 29.3 to 50.2 ps at TT
  in release 1.5, against 60 ps. The flow's clock wire estimate is now fitted
  lighter, and the early branches add spurs of up to 70 um. With the spares'
  tree it is 31.0 ps in release 1.6, but the cause stays, and another small
  tree change can bring it back (runs/32-spare-cells.rst).
- The chains are ordered by leaf after the early moves, so a step from an early
  leaf to an ordinary one loses about 24 ps of shift hold at FF and takes delay
  cells, which placing the early leaves last in each chain would avoid.
- The repair after the tree decides between sizing and a buffering pass on the
  few ends that still miss, so a small change of the tree can add or save about
  600 repair cells (runs/29-early-macros.rst). The spares' 86 sinks took the
  hold cells from 1,049 to 1,600 (runs/32-spare-cells.rst).
- Turning off the placer's own timing repair took 11% of the repair cells out,
  but broke the 60 ps clock limit on a trunk net through a different tree, and
  was not taken (runs/30-data-net-repair.rst).
- The surplus-cell pass weighs cells in functional mode only, so a delay cell
  that only the shift mode needs is never taken out, surplus or not.
- Release 1.4's all-layer ECO stage stays as the method for a change that the
  spares cannot serve. Its layout steps last ran as a release in release 1.4
  (run 25).
- Only one mutant of the standard draws falls in the six-byte decode, which
  rests mainly on the three planted faults and on six mutants planted by hand
  (doc/verification.rst). The LUN-first order of the 6-byte commands has no
  fault of its own.
- Four survivors of the full draw and one of the control draw remain, the same
  as in release 1.3. Each changes no output or needs a state that the design
  never reaches, as argued from the RTL (doc/verification.rst).
- With the planted fault of the tags 128 to 159, an RTL assertion fails six
  other runs too, so the faults check alone does not show the new phase
  catching it. The mutant draw, which runs without assertions, does.
- A chip team that times shift mode from its own SDC with the kit's Liberty
  must leave the clock gates' test enables unknown, as the hand-off files do
  (doc/integration.rst, Hand-off views).
- The project's equivalence check in CI proves the placed netlist, before the
  scan restitch. The restitch is proved in `make signoff`, by the routed and
  final netlists' proofs and the sign-off's equivalence check.
- The scan wiring between flops is about 25,000 um, since the chains follow the
  clock leaves.
- The static drop at 85 um keeps 0.67 points of margin on VDD, at the NCQ
  table, with the second mesh straps.
- The count as placed, 55,902 with the spares, is still above the estimate of
  48,000, mainly data-net repair and inverters behind QN-only scan flops.
- The kit gives the macros a typical view only, so their leakage at SS is not
  known (doc/integration.rst, Power).
- The sense banks hold 64 slots, of which the pipeline uses at most 5, and the
  allocator never meets an allocation and a release of one target in the same
  cycle (doc/verification.rst).
- The protocol models prove liveness on reduced configurations only
  (doc/protocol_models.rst). `make model` gave the expected verdict in all 24
  runs for release 1.8.1, whose changes they do not model (run 39).

## Release 1.8.1

Release 1.8.1 repairs release 1.8's RTL and is laid out again from it, at the
same grade, limits and goals.

- rvst_regs: the core reset keeps a raised core acknowledge while the
  synchronized request is high, so an access is carried out once and
  `reg_ack` stays high until `reg_req` falls. `reg_ack` is gated with the
  register domain's synchronized reset.
- rvst_tag_alloc: the apply's check sums the depths in 11 bits, exact for
  every value that software can write.
- The extra bench register_faults_tb checks the three rules. The interface
  specification states the repaired handshake and six cases that it had left
  open, and COMMANDS counts a request as the decoder takes its last beat.
- The flow places the spare clusters from the loneliest logic cell first,
  since the greedy cover took 91 clusters on the new placement, and the ECO
  stage pays hold back behind the ports where an SLVT gate buys the setup goal
  (runs/39-release-1.8.1.rst).
- What the chip team sees change: the register port's behaviour across a core
  reset and in the register-domain reset, a new layout and new timing models.
  The pins, the LEF's pins and the outline are unchanged (doc/integration.rst).

Release 1.8.1 is commit 5969b90, built from a fresh clone with an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` ran from synthesis through the
sign-off, the project's checks, the hand-off views and the 900 MHz power in
65 min 17 s, and the release run took 28 min 39 s. `.ci/run` passed its seven
steps in 7 min 30 s on the same commit:

    SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL rundu_vst (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

The final DEF has the SHA-256 ca2d466c973240dd... The release run's only
failure is the full mutant draw, 25 of 30 from the testbench alone.

## Release 1.8

Release 1.8 is the 1.0 GHz grade of the block: a respin from the RTL at 1.000 ns
at the same aged SS corner, with release 1.7's NCQ priority in the sources.

- rtl/ and tb/ carry release 1.7's two patches, and tb/ equals the locked copy;
  eco/ holds no patch, and the priority faults are in the main configuration.
- The port layer leaves 280 ps inside the block at 1.000 ns. Its output
  register is now a two-entry buffer whose ready reaches only a few flops, its
  registers stand in a region along the east edge with SLVT flops and port
  buffers, the clock tree is SLVT (234.8 ps of mean latency at SS, against
  266.1), and the ECO stage puts hold delay behind the port buffers and sizes
  the last cells under the 30 ps goal (plan, Speed grade of release 1.8;
  runs/36-speed-grade.rst).
- The segment staging register has one copy per bank side, the mesh has a
  second M8 and M9 strap beside each pin strap (drop 1.83% against 2.58% without
  them), and STATUS now holds an apply's outcome once APPLY_BUSY reads 0, a
  race that the bench found at 1.000 ns.
- A review of the plan's speed-grade section found ten faults, which
  doc/design_review.rst lists with their fixes (rows G1 to G10).
- What the chip team sees change: the clock, new timing models, the power at
  both clocks and the M8 and M9 obstructions of the second straps. The pins,
  the LEF's pins and the outline are unchanged (doc/integration.rst).

Release 1.8 is commit eca82ab, built from a fresh clone with an empty build
folder (runs/38-release-1.8-spares.rst). `make signoff SIGNOFF_FLAGS=--record`
ran from synthesis through the sign-off, the project's checks, the hand-off
views and the 900 MHz power in 56 min 56 s, and the release run took
27 min 45 s. It adds to run 37's build (commit 12f12e4,
runs/37-release-1.8.rst) the extra bench for the last outputs across a core
reset, the 86 spare clusters within reach of every logic cell, and the
hand-off LEF check that takes the second straps' obstructions. `.ci/run` passed
its seven steps in 6 min 44 s on commit cfb9694, whose sources equal the
release's but for that LEF check:

    SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL rundu_vst (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

The final DEF has the SHA-256 4c73342e01687b09... The release run's only
failure is the full mutant draw, 25 of 30 from the testbench alone.

## Release 1.7

Release 1.7 is commit 0ffa457, built from a fresh clone with an empty build
folder (runs/35-release-1.7.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis through release 1.6's layout, the metal-only ECO and both
sign-offs to the hand-off views of the ECO'd layout in 77 min 20 s, and ended
with both configurations `SIGNOFF PASS` and every project check passed (the
first two lines below). The release runs took 24 min 52 s and 22 min 57 s.
`.ci/run` passed its eight steps, the ECO's lock, design and bench among them,
in 8 min 25 s on commit 383676b, which adds the records and documents:

    SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rundu_vst-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rundu_vst-eco: 31 passed; not applicable: antenna, rebuilt, levels

The base layout's final DEF has release 1.6's SHA-256 dc3fbd6f..., and the
ECO'd layout's is 4efe5bce... The hand-off views come from the ECO'd layout,
and the change touches the masks M2 to M7 and V1 to V6 alone; M1 and every
layer below it are equal to release 1.6's (doc/integration.rst). Release 1.7
is signed off.

Release 1.7 is the first late change on release 1.6's spare cells: a SATA
request whose virtio task attribute is HEAD goes with PRIO 10b, high priority,
in Count 15:8 of its FIS (doc/interface.rst). It is a metal-only ECO:

- rtl/, tb/, the constraints and the flow stay as release 1.6's, and the
  change and its tests are the two patches in eco/, which make applies to a
  copy. The ECO has its own sign-off configuration, signoff/rundu_vst_eco.toml,
  with the same limits, a frozen table that keeps release 1.6's base layers,
  pins, pin order, outline, ports, clock tree and the power-only layers V7 to
  M9, and goals of no cell added, removed, resized or moved and at most 40
  nets rerouted.
- `make eco-spares` finds two patch nets ahead of the frame builder's output
  register and maps their new logic onto six spares by exact synthesis in the
  SMT solver: three AO22s, an XOR2 and two BUFx4s (plan, Metal-only ECO for
  the NCQ priority; runs/34-metal-only-eco.rst). The layout stage connects
  them on the routed database and routes the 16 changed nets in a session
  where every other net near them is held as special wiring, so nothing else
  moves.
- The sign-off's frozen check holds every instance, so the project's
  base-layer check is now the GDS comparison alone. It lists the masks that the
  change touches, M2 to M7 and V1 to V6, and fails on a layer below M1. M1 is
  not held by the frozen check, because every new via at a spare's pin has an
  enclosure on M1, but the M1 mask comes out unchanged.
- The patched testbench checks the field for every task attribute and several
  prio bytes on SATA and SAS targets, and four planted faults cover its
  hazards (doc/verification.rst). A review of the plan's ECO section found
  five faults, which doc/design_review.rst lists (rows M1 to M5).

Closed in run 35 for release 1.7, on both layouts: the testbench and coverage, both mutant
draws, the planted faults, equivalence of the base's synthesized, placed,
routed and final netlists and of the ECO'd netlist with the resynthesized and
the patched RTL, the frozen check and the ECO's goals, crossings, setup and
hold in both modes at every corner, slew and capacitance, placement, routing,
DRC and LVS (against the macros' LEF pins, since the kit has no LVS deck), the
grid and static drop, the release goals, the lock, and the project's scan
shift, reset-unknown, grade with the clock-layer rule, power-source,
floorplan, hold-cell, leakage, abstract, spare, GDS and hand-off checks.

## Release 1.6

Release 1.6 is commit d49867b, built from a fresh clone with an empty build
folder (runs/33-release-1.6.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis to the hand-off views, with the rebuild and release 1.5's layout
for the base-layer check, in 60 min 19 s and ended `SIGNOFF PASS` with every
project check passed (the first line below). The release run took 26 min 32 s
(the second). `.ci/run` passed its seven steps in 7 min 24 s on commit 5940dbe,
which adds the records and documents.

    SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF has the SHA-256 dc3fbd6f... Release 1.6 is signed off.

## Release 1.5

Release 1.5 is commit 39a6924, built from a fresh clone with an empty build
folder (runs/31-release-1.5.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis to the hand-off views in 41 min 45 s and ended `SIGNOFF PASS` with
every project check passed (the first line below). The release run took
19 min 46 s (the second). `.ci/run` passed its seven steps in 6 min 40 s on the
same commit.

    SIGNOFF PASS rundu_vst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF has the SHA-256 8073fb71... Release 1.5 is signed off.

Release 1.5 is a respin with the six-byte change of release 1.4 in the RTL, and
an area and power job on an unchanged function:

- rtl/ and tb/ are release 1.4's patched copy, and eco/ holds no patch. The ECO
  stage and its checks stay as the method for the next late change (eco/README.rst),
  and make runs them only while eco/ holds a patch. The three six-byte faults
  are planted in the main configuration.
- The flow extracts every routed layout with OpenROAD, as the sign-off does, in
  place of the router's own extraction, which read 9% more wire capacitance.
  The estimates before routing are fitted to the sign-off's extraction, and the
  hold margin is 5 ps (run 26).
- A pass after each hold repair takes out the delay cells that a later repair
  made surplus (run 27).
- The registers behind the input pins and eight macros are clocked early, on
  clock nets chosen by place and arrival (runs 28 and 29). A review of the
  plan's clocking section found ten faults, which doc/design_review.rst lists
  with their fixes (rows C1 to C10).
- The data-net repair was measured by driver and span, and none of the three
  remedies tried was taken (run 30).
- The LEF abstract equals release 1.4's in its 1,070 pins, their shapes and
  the outline (`make check-abstract`), and the chip team sees no change but the
  timing models (doc/integration.rst).

## Release 1.4

Release 1.4 is commit a20c6af, built from a fresh clone with an empty build
folder (runs/25-release-1.4.rst). `make signoff SIGNOFF_FLAGS=--record` ran
from synthesis through release 1.3's layout, the ECO and both sign-offs to the
hand-off views in 57 min, and ended with both configurations `SIGNOFF PASS`
and every project check passed. The release runs took 18 min and 21 min:

    SIGNOFF PASS rundu_vst: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rundu_vst-eco: 31 passed; not applicable: antenna, rebuilt, levels

The base layout's final DEF has release 1.3's SHA-256 e9c4c2f7..., and the
ECO'd layout's is 0d553efe91f13aca... Release 1.4 is signed off, and it builds
from its own commit, which holds the ECO's patches and configuration, as
releases 1.0 to 1.3 build from theirs.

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
| `make ci` | The test command: function sign-off with coverage and mutants, the ECO's lock, design and bench while eco/ holds a patch, the bad inputs of the ECO's checks and of the abstract check, synthesis and placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make` | Synthesis, the layout and every hand-off view in build/handoff |
| `make signoff` | Everything from a clean checkout to GDS, the sign-off, the ECO while eco/ holds a patch with its own sign-off, the project's own checks, the equivalence proofs, the hand-off views with their checks and the power at 900 MHz; `SIGNOFF_FLAGS=--record` records the figures |
| `make backend` | The layout from synthesis to GDS in build/flow |
| `make check-abstract` | The final LEF against release 1.5's pins and outline (signoff/abstract_release_1.5.txt), which equal release 1.4's |
| `make check-spares` | The spares' reach, mix, tie-offs and places on the final layout (also run by `make signoff`) |
| `make rebuild`, `make check-base-layers` | The layout again in build/rebuild, and the GDS of the ECO'd layout against the base's, layer by layer (`BASE_REFERENCE_DIR` and `BASE_CHECK_DIR` name other layouts) |
| `make parasitics-correlation` | The flow's extraction of a routed layout against a sign-off run's, net by net and on the worst ends (`PARASITICS_SIGNOFF=FOLDER`) |
| `make repair-by-driver` | The data-net repair of the final layout by driver, span and fanout |
| `make eco-source`, `make eco-cone`, `make eco-spares`, `make eco-backend`, `make eco-checks` | A late change as an ECO, while eco/ holds a patch: the patched copy, its cone, its mapping onto the spares, the ECO'd layout and the project's checks on it (eco/README.rst) |
| `make signoff-eco-function` | Lock, design and bench of the ECO's configuration (in CI) |
| `make model` | The protocol models (outside CI) |
| `make check-bench-run` | One bench run on the RTL in the simulator (`CHECK_BENCH_RUN=+test=NAME`, the workload by default), with its failures and their scopes printed |
| `make hold-classes` | Hold cells of the final layout by the endpoint that each serves, with the mode and corner that needed them and the clock arrivals at FF |
| `make clock-arrivals` | The spread of clock arrivals at the registers and macros, gated and ungated, at FF and SS |
| `make power-900` | The final layout's power on the workload at 900 MHz, by the sign-off's power check with the design file and functional SDC at 1.111 ns (also run by `make signoff`) |
| `make allocator-trial` | The tag allocator alone at 24 and 48 targets, for its select and count loop at the core clock |
| `make leakage` | Leakage of the final layout at SS and TT by cell class and threshold flavour (also run by `make signoff`) |
| `make ir-sweep` | The static drop at bump checkerboards from 50 to 100 um, after a sign-off run |
| `make layout-picture` | The pictures above, of the final layout (`NOTES_DEF=...` for another) |

`make` keeps its results in build/, which may be a link to a cache folder. A
layout stage reruns when the content of its inputs changes, and the layout
stages run at 4 threads, at which they repeat exactly.

The hand-off views are collected in build/handoff: the GDS and DEF, the LEF
abstract, the scan-inserted netlist with its chain table, the spare-cell
table, the SPEF, Liberty
models at the aged slow corner and the fast corner, and the constraints of
each mode written out resolved. The grade script in constraints/ derives the
derates and limits from the installed kit. doc/integration.rst describes each
view and how it was checked.

## Tools

The project needs the `signoff` command (1.6d), which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). It also uses OpenROAD and
OpenSTA (OpenROAD also extracts every routed layout), KLayout, Verilator,
rumur (Debian package), Z3 for the ECO's cone and spare mapping,
patch, Python 3.11 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, models/ | The RTL, one module per file, and behavioural models of the three macros |
| tb/ | Testbench, reference model and the benches of the project's own checks; open items, when there are any, stand in tb/pending |
| formal/ | Murphi models of the tag protocol |
| constraints/ | SDC by mode and the grade script |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, extraction, ECO and views |
| scripts/, tests/cases/, tests/faults/ | The project's own checks, the bad inputs that each must fail on, and the faults planted for the sign-off |
| eco/ | Patches for a late change, none since release 1.8, and how the two ECO methods were last run |
| signoff/ | Sign-off configuration, locked limits, release goals and the abstract pins of releases 1.4 and 1.5 |
| doc/ | Specification (plan, interface), review, protocol models, verification, integration |
| runs/ | Run table and records |
| tools/ | Everything that names the team's tools |
