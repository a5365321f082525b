Integration notes
=================

``rundu_vst`` is one flat block of 288.576 by 192.240 um, and its core fills
the die. It sits between the tile's virtqueue front end on its west edge and
the port layer on its east edge, with the register port, clocks, resets and
scan pins on its north edge. The south edge is the macro row and has no pins.
Its ports, message formats and registers are specified in the interface
document.

Every figure below comes from run 23, the rebuild of release 1.3 (commit
7297e2a, final DEF ``e9c4c2f7``) from a fresh clone, and its sign-off, unless
the text names another run. The figures of release 1.5 come from run 31, its
rebuild from a fresh clone (commit 39a6924, final DEF ``8073fb71``), and those
of release 1.6 from run 33 (commit d49867b, final DEF ``dc3fbd6f``). Release
1.7's come from run 35 (commit 0ffa457, ECO'd final DEF ``4efe5bce``), whose
ECO'd layout equals run 34's. The README says whether the block is signed off.

Release 1.8 is the 1.0 GHz grade (run 38, commit eca82ab): ``clk`` runs at
1.000 ns, and the register clock, the scan shift, the port budgets in
picoseconds, the modes, the resets, the outline and every pin stay as in
release 1.7. Its LEF abstract equals release 1.5's in all 1,070 pins, their
layers and shapes, and the outline. The supply mesh has a second M8 and M9
strap beside each pin strap, 1.4 um wide and 1 um from its neighbours. These
are no pins, and the abstract gives them as obstructions on M8 and M9, so the
chip's own M8 and M9 over the block must keep to the pin straps. The bumps stay
at the 85 um checkerboard. The layout is new, so the GDS, netlist, SPEF, scan
chains, spare table and timing models are new. The 86 spare clusters now
reach every logic cell within 20 um, the port layer's registers at the east
edge included. The interface specification now also gives ``vq_cpl_last`` and
``pl_cmd_last`` across a core reset: both are low from the fourth reset edge
until their stream's first beat (interface, Core reset). The RTL behaves as in
run 37. The figures that change for the chip team are:

================================== ================ ================
Figure                             Release 1.7      Release 1.8
================================== ================ ================
``clk`` period                     1.111 ns         1.000 ns
Setup slack SS, hold slack FF      +44.2, +5.0 ps   +32.8, +2.1 ps
``clk`` port register skew, SS     50.2 ps          28.6 ps
Mean clock latency, SS             266.1 ps         225.7 ps
Power at TT, workload, 1.0 GHz     n/a              50.0 mW
Power at TT, workload, 900 MHz     48.4 mW          48.6 mW
Static drop, VDD and VSS           2.37%, 2.08%     1.82%, 1.57%
================================== ================ ================

The port budgets still count from the mean arrival, so the chip's side of
every budget is unchanged in picoseconds, but the port layer now has 280 ps
inside the block where it had 391. ``scripts/compare_models.py --outputs`` gives
the change of each output's clock to output, release 1.8 less release 1.7, in
ps (run 38 against run 35):

==================== ============================ ============================
Outputs              SS: min, median, max         FF: min, median, max
==================== ============================ ============================
``pl_cmd_data``      -123.3, -76.8, -25.9         -50.1, -22.1, +4.9
``pl_seg_rsp_data``  -111.3, -66.7, -16.0         -42.2, -17.6, +13.7
``vq_cpl_data``      -118.9, -13.2, +109.1        -46.5, +7.6, +73.4
``reg_rdata``        -50.7, -8.8, +13.9           -17.3, -1.9, +9.2
``scan_out``         -153.6, -51.3, +45.7         -56.3, -15.0, +39.0
==================== ============================ ============================

The port layer's outputs leave earlier, from the SLVT tree and flops, and from
the output register's entries by the east edge. A chip that timed its side
against release 1.7's models must time it again against these.

Release 1.8.1 (run 39, commit 5969b90) keeps release 1.8's grade, port
budgets, modes, outline and pins, and its LEF abstract again equals release
1.5's in all 1,070 pins and the outline. It repairs the register port and the
apply's check. A register access that meets a core reset is now carried out
once, and ``reg_ack`` stays high until ``reg_req`` falls. ``reg_ack`` is low
from the edge at which the register-domain reset takes hold. An apply whose
depths add up to more than 512 is refused for every value that software can
write (interface, Register access, Core reset and Applying a configuration).
The layout is new, so the GDS, netlist, SPEF, scan chains, spare table and
timing models are new, and a chip that timed its side against release 1.8's
models must time it again. The figures that change for the chip team are:

================================== ================ ================
Figure                             Release 1.8      Release 1.8.1
================================== ================ ================
Setup slack SS, hold slack FF      +32.8, +2.1 ps   +31.8, +3.6 ps
``clk`` port register skew, SS     28.6 ps          25.3 ps
Mean clock latency, SS             225.7 ps         219.7 ps
Power at TT, workload, 1.0 GHz     50.0 mW          50.4 mW
Power at TT, workload, 900 MHz     48.6 mW          49.0 mW
Static drop, VDD and VSS           1.82%, 1.57%     1.87%, 1.59%
================================== ================ ================

Release 1.6 keeps release 1.5's function, RTL, interface, port budgets, modes,
resets, outline and pins, and adds 86 clusters of spare cells, 946 spares and
86 tie cells, for a later change on the metal and via layers alone (Spare
cells, below). Its LEF abstract equals release 1.5's in all 1,070 pins, their
layers and shapes, and the outline (``make check-abstract``), so the chip keeps
its floorplan and wiring. The layout is rebuilt around the spares, so the GDS,
netlist, SPEF, scan chains and timing models are new, and the hand-off adds the
spare table. The chains keep their count and ports, and the longest holds 610
flops. The figures that change for the chip team:

================================== ================ ================
Figure                             Release 1.5      Release 1.6
================================== ================ ================
``clk`` port register skew, SS     37.7 ps          50.2 ps
Slowest clock transition, TT       50.2 ps          31.0 ps
Setup slack SS, hold slack FF      +43.6, +5.1 ps   +43.6, +5.1 ps
Power at TT, workload              48.6 mW          48.4 mW
Cell area of the timing model      31,097.5 um2     31,253.9 um2
================================== ================ ================

The port register skew stays within the sign-off's 55.6 ps, and the port
budgets still count from the mean arrival, so the chip's side of every budget
is unchanged. The timing models have the same 6,624 tables as release 1.5's.
``scripts/compare_models.py --outputs`` gives the change of each output's
clock to output, new less old, at the smallest input transition and loads of 4
to 10 fF, in ps:

==================== ============================ ============================
Outputs              SS: min, median, max         FF: min, median, max
==================== ============================ ============================
``vq_cpl_data``      -103.2, -8.3, +57.5          -47.4, -3.8, +29.6
``pl_cmd_data``      -75.4, -5.7, +30.5           -32.8, -3.7, +9.0
``pl_seg_rsp_data``  -56.8, -10.7, +35.2          -31.0, -9.6, +11.3
``reg_rdata``        +8.6, +20.3, +34.1           +6.7, +12.2, +18.3
``scan_out``         -70.6, +3.2, +77.5           -39.8, -7.2, +33.1
Other outputs        -55.2 to +32.2               -29.8 to +13.3
==================== ============================ ============================

Every output keeps its budget in the sign-off, and fresh sessions on the
hand-off views read the sign-off's worst slacks within 0.8 ps (run 33). A chip
that timed its side against release 1.5's models must time it again against
these.

Release 1.7 changes the function alone. A SATA request whose virtio task
attribute is HEAD now goes with PRIO 10b in Count 15:8 of its FIS (interface,
Register Host to Device FIS), where release 1.6 sends 00h for every request.
The change is a metal-only ECO on release 1.6's layout (plan, Metal-only ECO
for the NCQ priority). Six spare cells are wired in, and no cell is added,
removed, moved or resized, so every base mask of release 1.6 is reused. The
GDS comparison against release 1.6 finds these masks changed, and no other:

========== ===================================================================
Layers     Change
========== ===================================================================
M2 to M7   The wires of the 16 nets that the change rewired
V1 to V6   Their vias. The new V1 vias' M1 enclosures lie inside the cells'
           pin shapes, so the M1 mask is unchanged
========== ===================================================================

Every layer below M1, M1 itself, and V7, M8, V8 and M9 are equal to release
1.6's. The pins, their order, the outline and the LEF abstract equal release
1.6's (``make eco-check-lef``), so the chip keeps its floorplan and wiring. The
netlist, DEF, SPEF, GDS and timing models are new, and ``spare_cells.txt``
marks the six used spares. The timing models have the same 6,624 tables as
release 1.6's. At SS 32 clock-to-output tables change by at most 0.5 ps and
174 setup and hold tables by at most 2.1 ps, and at FF by at most 0.3 and
1.0 ps (``make eco-model-diff``, run 34). No output's clock-to-output moves by
more than 0.5 ps, so a chip timed against release 1.6's models keeps its
margins within that.

Release 1.5 keeps release 1.4's function, interface, port budgets, modes,
resets, outline and pins. Its LEF abstract equals release 1.4's in all 1,070
pins, their layers and shapes, and the outline (``make check-abstract``), so a
chip built for release 1.4 keeps its floorplan and wiring. The layout is
rebuilt, so the GDS, netlist, SPEF, scan chains and timing models are new.
The chains keep their count and ports, and the longest holds 598 flops, against
616. The figures that change for the chip team:

================================== ================ ================
Figure                             Release 1.4      Release 1.5
================================== ================ ================
``clk`` latency, SS                269.7 ps         271.2 ps
``clk`` port register skew, SS     12.7 ps          37.7 ps
``clk`` port register skew, FF     16.7 ps          21.9 ps
Slowest clock transition, TT       29.3 ps          50.2 ps
Setup slack SS, hold slack FF      +44.5, +6.3 ps   +43.6, +5.1 ps
Power at TT, workload              49.0 mW          48.6 mW
Cell area of the timing model      31,518.1 um2     31,097.5 um2
================================== ================ ================

The port register skew rises because the registers behind the virtqueue's and
the segment lookup's input pins are now clocked early on purpose, up to 38 ps
ahead of the mean at SS, within the sign-off's 55.6 ps. The port budgets still
count from the mean arrival, so the chip's side of every budget is unchanged.

The timing models have the same 6,624 tables as release 1.4's, on other index
points, which the layout tool chose again. ``scripts/compare_models.py
--outputs`` reads the new tables at release 1.4's points and gives the change of
each output's clock to output, new less old, at the smallest input transition
and loads of 4 to 12 fF (the budgets' loads are 5 and 10 fF), in ps:

==================== ============================ ============================
Outputs              SS: min, median, max         FF: min, median, max
==================== ============================ ============================
``vq_cpl_data``      -142.2, -10.2, +90.1         -68.4, -8.2, +37.9
``pl_cmd_data``      -39.7, +17.2, +84.8          -20.3, +6.1, +38.5
``pl_seg_rsp_data``  -57.6, +4.4, +88.9           -31.3, -0.9, +38.5
``reg_rdata``        -62.1, -18.2, +37.4          -33.1, -12.0, +7.0
``scan_out``         -90.4, -3.7, +69.4           -61.5, -3.6, +28.9
Control outputs      -45.9 to +38.9               -21.0 to +29.6
==================== ============================ ============================

Each bit's path was placed and repaired again, so single bits move both ways
by up to about 140 ps at SS, while the medians move by under 20 ps. Every
output keeps its budget in the sign-off, and fresh sessions on the hand-off
views read the sign-off's worst slacks within 1.0 ps (run 31). A chip that
timed its side against release 1.4's models must time it again against these.

Release 1.4 changes the function alone. A SATA target now takes READ(6) and
WRITE(6) as READ or WRITE FPDMA QUEUED, which release 1.3 answers with CHECK
CONDITION, ILLEGAL REQUEST, 20h/00h (interface document, Request decoding).
The change is a functional ECO on the routed release 1.3 layout: 201 cells
added, 163 removed, none moved, and 595 nets routed anew (run 24). The ports,
pins and their order, the outline and the clock tree's cells, places and
sinks are release 1.3's, as the sign-off's frozen check holds them, and the LEF
abstract equals release 1.3's pin for pin. The hand-off views of release 1.4
come from the ECO'd layout. A chip built for release 1.3 takes the new GDS,
netlist, SPEF and timing models and keeps its floorplan and wiring.

The hand-off timing models hold the same 6,624 tables as release 1.3's, and
almost all of them move by under 1 ps. Three differences stand out
(``scripts/compare_models.py`` on the hand-off models of runs 23 and 24):

=================================== ================ ================
Table                               Release 1.3      Release 1.4
=================================== ================ ================
``clk`` minimum period, SS          986.5 ps         1,043.0 ps
``scan_out`` clock to output        as it was        up to 3.5 ps off at SS, 1.7 ps at FF
Cell area of the model              31,511.3 um2     31,518.1 um2
=================================== ================ ================

The minimum period rises because the new decode path to
``u_decoder.to_target`` is now the block's worst internal path, with 68.1 ps
of setup slack in the sign-off at SS. It stays below the 1,111 ps period, and
the port budgets are unchanged. ``make eco-model-diff`` gives the same
comparison for the flow's own views.

Release 1.3 keeps the function, the interface, the port budgets, the modes and
the resets of release 1.2. It places every pin by script, one span per
interface, stitches the scan chains again by clock leaf after the clock tree,
clocks nine macros ahead of their registers and repairs hold at the ends that
miss its margin alone, which took the hold cells from 11,906 to 3,449. A chip
built for release 1.2 must take up the new pin places, the new chain lengths
and the figures of the last column below.

Release 1.1 gates the clock of every SRAM macro, adds 247 clock gates on
register groups, builds a shallower core clock tree and places the scan flops
as SDFHx2 in LVT. The interface, the port budgets, the modes and the resets are
those of release 1.0 (run 10, commit b31ba7a). The figures that a chip built
for release 1.0 must take up again are these:

=================================== ================= ================= =================
Figure                              Run 10            Run 16            Run 23
=================================== ================= ================= =================
``clk`` latency, SS / TT / FF       349.0 / 259.2 /   283.5 / 209.8 /   269.6 / 198.6 /
                                    208.7 ps          168.5 ps          159.2 ps
Setup slack, SS / hold slack, FF    +26.0 / +4.2 ps   +32.2 / +5.4 ps   +42.1 / +6.3 ps
Power at TT, workload               94.4 mW           48.6 mW           49.1 mW
Static drop at 50 um, VDD / VSS     2.33% / 2.01%     1.15% / 1.05%     n/r
Static drop at 85 um, VDD / VSS     n/r               2.39% / 2.09%     2.39% / 2.10%
Bump checkerboard, largest pitch    50 um             85 um             85 um
``clk`` chain lengths               597 and 598       597 and 598       578 to 616
=================================== ================= ================= =================

The power and the static drop rest on the macros' typical-only views and are
estimates. The pins keep their edges, layers and counts, but most of them moved
along their edge in release 1.1, and all but the clock and reset pins moved
again after release 1.2, as described under Pins. The hand-off views change
with the layout and are described under Hand-off views.


Pins
----

Every signal pin has a slot of its own, set by the floorplan script, so the
pins stand in the same places in every build. Each interface takes one span of
neighbouring slots on its edge, and no pin of another interface lies inside
it. Within a span come the control bits and then each bus from bit 0, in the
order of the table below. The west and east edges run from south to north and
the north edge from west to east, so bit 0 of a bus is its southmost pin on a
side edge and its westmost pin on the north edge. For example,
``pl_cmd_valid`` is the lowest pin of ``pl_cmd``, ``pl_cmd_tag[8]`` is followed
by ``pl_cmd_data[0]``, and ``pl_cmd_data[127]`` is the highest.

================= ===== =========================================================================
Interface         Edge  Pins in order along the edge
================= ===== =========================================================================
``vq_req``        West  valid, ready, last, data[0] to data[255]
``vq_cpl``        West  valid, ready, last, data[0] to data[255]
``pl_seg_req``    East  valid, ready, tag[0] to tag[8], index[0], index[1]
``pl_seg_rsp``    East  valid, ready, data[0] to data[127]
``pl_cmd``        East  valid, ready, last, target[0] to target[5], tag[0] to tag[8], data[0] to data[127]
``pl_rsp``        East  valid, ready, last, target[0] to target[5], data[0] to data[127]
Register port     North req, write, ack, addr[0] to addr[11], wdata[0] to wdata[31], rdata[0] to rdata[31]
Clocks and resets North ``clk``, ``rst_n``, ``reg_rst_n``, ``reg_clk``
Scan              North en, in[0] to in[19], out[0] to out[19]
================= ===== =========================================================================

Each name in the table carries its interface's prefix (``vq_req_``, ``reg_``,
``scan_`` and so on).

A slot is every second track of a pin layer, the spacing that the pin placer
kept in release 1.2. The side pins are on M4 and M6, the horizontal layers, and
the north pins on M5 and M7, the vertical ones. The slots of both layers are
taken in the order of their positions, so the layers mostly alternate from pin
to pin and a span holds 7 pins in every 0.384 um. Slots within two tracks of a
supply strap on their own layer are left out, because the M6 straps reach the
side edges every 10.8 um and the M5 and M7 straps reach the north edge. Spans
that follow each other on an edge are 1 um apart. Each pin is a stub of minimum
width that reaches 84 nm into the die on M4 and M5 and 70 nm on M6 and M7. The
LEF abstract holds the exact place of every pin.

Each span stands beside the logic that its interface serves, as the placement
of release 1.2 showed it. On the west edge ``vq_req`` starts at the foot of the
band above the south macro row, into whose segment banks the decoder writes the
segment entries, and ``vq_cpl`` ends at the halo of the sense banks, under
which the completion output stage stands. On the east edge ``pl_seg_req``,
``pl_seg_rsp``, ``pl_cmd`` and ``pl_rsp`` rise from the south row in that order,
because the segment lookup reads the segment banks and the frame builder lies
above it. ``pl_rsp`` follows directly, since at the top of the edge its input
stage drew logic into the north east corner, where the block's static drop is
highest. The register port
ends 1 um west of the clock and reset pins, over the register file, and the
scan pins start 1 um east of them. The clock and reset pins keep their places.

``make pin-table`` prints the table below with scripts/pin_table.py from the
routed DEF of a build (``make pin-table BUILD=...`` names the build folder).
This table was printed from the routed DEF of release 1.3 (run 23).

===== ============== ==== ============== ========= =======
Edge  Interface      Pins Layers         From (um) To (um)
===== ============== ==== ============== ========= =======
West  ``vq_req``     259  M4 155, M6 104 86.028    100.880
West  ``vq_cpl``     259  M4 155, M6 104 128.652   143.436
East  ``pl_seg_req`` 13   M4 7, M6 6     86.028    86.672
East  ``pl_seg_rsp`` 130  M4 79, M6 51   87.696    95.248
East  ``pl_cmd``     146  M4 86, M6 60   96.272    104.460
East  ``pl_rsp``     137  M4 81, M6 56   105.516   113.196
North Register port  79   M5 43, M7 36   138.128   142.608
North ``clk``        1    M7             144.144   144.144
North ``rst_n``      1    M5             145.164   145.164
North ``reg_rst_n``  1    M5             146.268   146.268
North ``reg_clk``    1    M7             147.152   147.152
North ``scan_en``    1    M5             148.716   148.716
North ``scan_in``    20   M5 11, M7 9    148.752   149.776
North ``scan_out``   20   M5 12, M7 8    149.868   150.924
===== ============== ==== ============== ========= =======

The pins moved from release 1.2, in which the pin placer chose each bit's slot
within a region of its edge by the places of the cells that it connects to.
Every span changed but that of the clock and reset pins, as the next table
gives, and a chip whose wiring was planned to the pins of release 1.2 must be
planned again. In release 1.2 the bits of every bus were out of index order,
``vq_req`` and ``vq_cpl`` overlapped between 97.3 and 119.6 um, ``pl_seg_req``,
``pl_seg_rsp`` and ``pl_cmd`` overlapped between 86.6 and 114.8 um, and 26 bits
of ``pl_rsp_data`` stood at the north east corner, 41.3 um from the rest of
``pl_rsp``. The release 1.2 figures are those of run 16, whose layout release
1.2 kept.

================= ===== ===================== =====================
Interface         Edge  Release 1.2 (um)      Release 1.3 (um)
================= ===== ===================== =====================
``vq_req``        West  87.440 to 119.568     86.028 to 100.880
``vq_cpl``        West  97.260 to 141.228     128.652 to 143.436
``pl_seg_req``    East  86.672 to 103.696     86.028 to 86.672
``pl_seg_rsp``    East  86.604 to 102.928     87.696 to 95.248
``pl_cmd``        East  102.156 to 114.832    96.272 to 104.460
``pl_rsp``        East  125.712 to 191.148    105.516 to 113.196
Register port     North 136.080 to 143.632    138.128 to 142.608
Scan              North 147.660 to 217.548    148.716 to 150.924
================= ===== ===================== =====================


Clocks
------

=========== ============ ============ ================================= ==================================
Clock       Functional   Scan shift   Entry                             Drives
=========== ============ ============ ================================= ==================================
``clk``     1.000 ns     10 ns        M7 pin, north edge, x = 144.144   Every stream and the register file
``reg_clk`` 5 ns         10 ns        M7 pin, north edge, x = 147.152   Register port only
=========== ============ ============ ================================= ==================================

The two clocks are asynchronous. The chip's clock nets that reach these pins
must keep to M6 and M7, as the block's own trunk does, because the
specification allows no other layer for clock nets above the leaf buffers.
The two clock pins are 3 um apart on M7, with the two resets between them on
M5. Both clocks must run while their resets are held.

The port budgets count from the mean arrival of each clock at the block's
registers, not from its pin. The chip's clock tree must therefore take the
latency below as the block's insertion delay, and balance the registers
outside that talk to the block against it. The figures in this table come from
the sign-off's clocks check on run 23. The tree is 14 ps shallower at SS than
release 1.2's (run 16), and 79 ps shallower than release 1.0's (run 10). A chip
tree that was balanced to an earlier release must be balanced again to these.

================================== ========== ========== ==========
Figure                             SS         TT         FF
================================== ========== ========== ==========
``clk`` latency, pin to registers  269.6 ps   198.6 ps   159.2 ps
``reg_clk`` latency                58.6 ps    42.7 ps    34.1 ps
``clk`` port register skew         12.7 ps    15.9 ps    16.8 ps
``reg_clk`` port register skew     0.7 ps     0.7 ps     0.7 ps
================================== ========== ========== ==========

The latency is the mean over the registers of each clock, and the skew is the
largest distance of a port register from that mean, against 5% of the period
(55.6 ps for ``clk``). The same figures hold in both modes. The spread of
``clk`` over all its registers is 26.7 ps at SS (28.9 ps in run 16), and the
slowest transition at a register's clock pin is 28.9 ps at TT (42.1 ps in run
16), against 60 ps. Each SRAM macro is clocked through its own clock gate, so
its clock pin sees an edge only in the cycles that access it.


Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are raw,
active low and asynchronous to the clocks. Each enters a synchronizer in its
own domain, and the only timing at the pin is a bound of 1.000 ns to the
synchronizer's first flop, with no hold check. Hold each low for at least 16
cycles of its clock, with the clock running. At power-up we recommend
releasing ``reg_rst_n`` first and ``rst_n`` after it, although either order
works. Either reset can be applied alone, as the interface document specifies
under Resets.

A core reset alone takes hold at the third rising edge of ``clk`` at which
``rst_n`` is sampled low. Every ready and valid output on ``clk`` falls one
edge earlier and stays low until the reset ends, so no port takes or offers a
beat. Every command and segment lookup in flight is lost and gets no
completion or answer, and a frame or a completion that the reset cuts short
ends without its last beat. The registers return to their reset values and the
applied depths and free counts to 0, so every target is disabled until software
writes TARGET_CONFIG and an apply is accepted. Until then requests are
answered as for a bad target and every response is dropped. A register access
that meets the reset completes its handshake and is carried out once, before
the reset or after it. ``reg_ack`` stays high until ``reg_req`` falls, and a
write carried out before the reset is undone by it.

A register-domain reset alone takes hold at the second rising edge of
``reg_clk`` at which ``reg_rst_n`` is sampled low. ``reg_ack`` is low from that
edge until the reset ends, and the core keeps all its state, including the
registers, the pools and the commands in flight, so the streams go on as
before. An access that the reset cuts is lost for the master. A write may or
may not have taken effect, and never takes effect twice. After the reset, a
request waits until the core's acknowledge is seen low and then completes
normally.

Around a core reset the neighbours must do the following:

* The port layer is reset with the block, or software aborts every
  outstanding command in the port layer before the next apply, so that no
  target still holds a tag or NCQ tag that the block will hand out again.
* The port layer drops a frame on ``pl_cmd`` that ends without its last beat,
  and the front end drops such a completion on ``vq_cpl``.
* A port layer that is not reset with the block does not send the rest of a
  message on ``pl_rsp`` that the reset cut, because the block takes the first
  beat after the reset as the first beat of a new message.
* The front end does not send the rest of a request that the reset cut,
  because the block takes the first beat after the reset as the first beat of a
  new request.
* Software recovers the requests that the reset lost, since no completion
  comes for them.


Modes
-----

The block has a functional mode and a scan shift mode. Each has its own
constraints, which hold ``scan_en`` by case analysis.

=========== ====================== ========= ========== =========== ==========================================
Mode        Constraints            scan_en   ``clk``    ``reg_clk`` Effect of the case analysis
=========== ====================== ========= ========== =========== ==========================================
Functional  constraints/func.sdc   0         1.000 ns   5 ns        Clock gates follow their enables, macro
                                                                    chip enables follow the logic
Scan shift  constraints/shift.sdc  1         10 ns      10 ns       Every clock gate open, chains shift, macro
                                                                    chip enables held low
=========== ====================== ========= ========== =========== ==========================================

In functional mode ``scan_en`` must be held at 0. In shift mode the other ports
keep their functional budgets against the 10 ns clocks. Besides the case
analysis, the only exceptions bound the crossings between ``clk`` and
``reg_clk`` and the paths from the two resets by 1.000 ns, with no hold check.


Port timing
-----------

The block was closed against these budgets, which are the specification's.
The input and output delay is the share of the period outside the block,
counted from the mean clock arrival at the block's registers.

====================================== ====== ========================= ====== ==============
Group                                  Edge   Input and output delay    Load   Left inside
====================================== ====== ========================= ====== ==============
``vq_req``, ``vq_cpl``                 West   500 ps                    10 fF  546 ps
``pl_cmd``, ``pl_rsp``, ``pl_seg``     East   720 ps                    10 fF  326 ps
Register port                          North  2.5 ns                    5 fF   2,320 ps
Scan, functional mode                  North  500 ps                    10 fF
Scan, shift mode                       North  4 ns                      10 fF
====================================== ====== ========================= ====== ==============

Inputs are assumed driven by ``BUFx4_ASAP7_75t_R``, and the minimum input and
output delays are 0 ps. What is left inside is the period less the delay, the
setup uncertainty (35 ps, or 150 ps on ``reg_clk``) and 30 ps for skew between
the port registers. The 720 ps of the port layer are its engines' and the chip
wiring's share outside the block, and the chip must keep the route from the
port engines at the far die edge to these pins within that share. Every stream
is registered inside the block beside its pins, except that an incoming ready
drives the load enables of the block's output register directly.

The block's worst setup path in run 23 is a port path, ``pl_cmd_ready`` to
the frame builder's output register at +42.1 ps at SS, and the next is
``pl_seg_rsp_ready`` to the segment lookup's output register at +43.6 ps, so
the port layer's budget is where the block has least setup margin. The worst
hold path at FF, +6.3 ps, runs from the context staging registers to a context
bank. In run 16 the tightest port paths were these.

================ ==================================================== =========
Check, corner    Path                                                 Slack
================ ==================================================== =========
Setup, SS        ``pl_seg_rsp_ready`` to the segment lookup's output  +32.2 ps
                 register
Hold, FF         ``pl_seg_req_valid`` to the write pointer of the     +5.4 ps
                 segment lookup's input buffer
Output setup, SS Segment lookup output register to                    +91.8 ps
                 ``pl_seg_rsp_data[30]``
Output hold, FF  Snapshot of counter 1 in the register file, the end  +47.5 ps
                 of chain 10, to ``scan_out[10]``
================ ==================================================== =========


What the port layer must do
---------------------------

* Fill in the hashed destination and source addresses of every SSP COMMAND
  frame, which the block leaves zero.
* Write the number of data bytes moved into the DATA OFFSET field of every SSP
  RESPONSE frame it passes to the block.
* Look up a command's segments with the global tag from ``pl_cmd_tag``, also
  for SATA, where the drive names only the NCQ tag.
* End every command that gets no RESPONSE frame or SDB bit (NCQ error, abort,
  time-out) with a status message, giving the virtio response, the SCSI status
  and the bytes moved.
* Send exactly one ending message for each command, and none for a tag after
  that.
* Reset with the block, or abort its outstanding commands, as under Resets.

The virtqueue front end fills in the data length and the data-in bit of each
request, which the block needs for the residual and the used-ring length.


Scan
----

``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]`` are on the north edge,
east of the clock pins. Chains 0 to 18 shift on ``clk`` and chain 19 on
``reg_clk``, at 100 MHz. The chains are stitched again by clock leaf after the
clock tree, so their lengths and their flops differ from release 1.2's, and
each whole leaf stays on one chain. In the final netlist of run 23 they hold:

===== ====== ======= ===== ====== ======= ===== ====== =======
Chain Flops  Inverts Chain Flops  Inverts Chain Flops  Inverts
===== ====== ======= ===== ====== ======= ===== ====== =======
0     604    yes     7     616    no      14    592    no
1     602    no      8     598    no      15    607    yes
2     578    no      9     604    no      16    603    yes
3     602    no      10    600    no      17    580    yes
4     589    yes     11    598    no      18    605    yes
5     595    yes     12    594    yes     19    83     yes
6     596    no      13    597    no
===== ====== ======= ===== ====== ======= ===== ====== =======

Every scan flop passes its data on inverted, and some chains also pass through
an inverter of repair between a port and their first or last flop, so whether
a chain gives out the inverse of what was shifted in does not follow from its
length. ``scan_chains.txt`` of the hand-off gives it for each chain. While
``scan_en`` is high the macros' chip enables are held low.

The tester may take 4 ns of the 10 ns shift cycle on each side of the scan
ports. In functional mode the scan ports are still timed, with 500 ps outside
the block on each side, so that they stay bounded at the core clock.


Power
-----

The supply pins are the block's M8 and M9 mesh straps, 2 um wide with a VDD
and VSS pair every 10.8 um on each layer. Signals use M1 to M7 only.

The block's static drop is held within the specification's 2.5% per rail,
measured from the points where the chip feeds the mesh. The analysis feeds
each rail at one point for each bump of a checkerboard of VDD and VSS bumps
centred on the block, at the crossing of its net's M9 and M8 straps nearest to
the bump. ``make power-sources`` writes these points for the sign-off
configuration. ``make ir-sweep`` runs the sign-off's static-drop check once for
each pitch of ``IR_PITCHES`` on the same layout, each in a run folder of its
own and with a configuration that differs from the sign-off's only in its feed
points, and writes a table of the worst drop on each rail.

On the layout of run 16 (commit a72802f, final DEF ``07f22464``) the sweep gave
the following:

========== ============== ================ ================ =============
Pitch (um) Bumps per rail VDD drop         VSS drop         Result
========== ============== ================ ================ =============
50         12             1.15% (8.0 mV)   1.05% (7.3 mV)   pass
60         10             1.35% (9.4 mV)   1.27% (8.9 mV)   pass
70         8 VDD, 7 VSS   1.74% (12.2 mV)  1.57% (11.0 mV)  pass
80         6              2.21% (15.5 mV)  1.87% (13.1 mV)  pass
85         6              2.39% (16.7 mV)  2.09% (14.6 mV)  pass
90         6              2.60% (18.2 mV)  2.43% (17.0 mV)  VDD over
100        3              3.98% (27.9 mV)  3.97% (27.8 mV)  both over
========== ============== ================ ================ =============

The chip must therefore put VDD and VSS bumps over the block on a checkerboard
of 85 um pitch or finer, each on an M9 strap of its own net. At 85 um the VDD
rail keeps 0.11 points (0.8 mV) of margin, and its worst point is the NCQ table
in the north east corner. The worst VSS point is segment bank 1 in the south
west. Note that the drop depends on where the bumps fall as well as on their
number. At 90 um there are as many bumps as at 80 and 85 um, and VDD is over.
A bump map that is not centred on the block gives other figures. The drop from
the chip's supply to the bumps adds to the block's own, and must be budgeted
separately.

The sign-off of run 16 itself fed the mesh at the twelve points of the 50 um
checkerboard, which the sign-off configuration of commit a72802f lists, and
read 1.15% on VDD at the free list and 1.05% on VSS at segment bank 1. In run
10 the same points gave 2.33% and 2.01%, and a 100 um checkerboard 7.96% and
7.60%, so release 1.0 asked for a pitch of 50 um. Since commit d547efc the configuration
lists the 85 um points, and the release rebuild of release 1.1 (run 17, commit
c2ab02d, the same final DEF) read 2.39% on VDD and 2.09% on VSS from them.

The analysis takes 49.1 mW at TT, with the activity of the testbench's
workload run. The power check of run 23 splits it as follows:

======================= ========== ========== ==========
Class                   Run 10     Run 16     Run 23
======================= ========== ========== ==========
Macros                  75.4 mW    38.1 mW    38.1 mW
Sequential              10.4 mW    4.5 mW     4.5 mW
Clock network           5.1 mW     3.0 mW     3.3 mW
Combinational           3.5 mW     3.0 mW     3.1 mW
Total                   94.4 mW    48.6 mW    49.1 mW
======================= ========== ========== ==========

Leakage is 2.28 mW of the total, and 2.19 mW of that is in the macros. The
sweep above ran on the layout of run 16, and was not repeated for release 1.3.
The sign-off of run 23, fed at the 85 um points, read 2.39% (16.7 mV) on VDD
at the NCQ table and 2.10% on VSS at segment bank 1. The
macros' 38.1 mW, 78% of the block, are their Liberty power under the
workload's activity (6.1 mW, against 43.4 mW in run 10) plus the
specification's allowance of 2.0 mW for each fakeram_256x128 and
fakeram7_64x256 and 1.0 mW for each fakeram_256x64 (32 mW), which the sign-off
adds. The kit's SRAM model charges its clock pin at every edge, selected or
not, about 2.4 mW a macro at 900 MHz. Each macro's clock gate now passes an
edge only in the cycles that access it, which removes most of that charge. A
production SRAM gates its own clock when deselected, so this part of the fall
is the model's more than the design's. The macros' figures, and with them the
total and the static drop, rest on the macros' typical-only views and are
estimates.

The power above is at TT. ``make leakage`` gives the leakage of a final layout
at SS and at TT by class of cell and by threshold flavour. It times the final
netlist with the kit's Liberty of each corner for every threshold flavour, and
with the macros' single typical view at both corners, and it classes the cells
as scripts/cell_count.py does. No target is set on it. ``make signoff`` runs
it after the hand-off checks, and on the release 1.3 layout (run 23, commit
7297e2a, final DEF ``e9c4c2f7``) it gave the following, with release 1.2's
cells (run 16's layout, at commit 16c66bc) beside them.

=============================== ======= ======== ======== =========== ============
Class                           Cells   SS (uW)  TT (uW)  Cells (1.2) SS (1.2, uW)
=============================== ======= ======== ======== =========== ============
Registers (scan flops)          11,443  361.2    37.9     11,443      360.8
Clock gates                     264     1.0      0.1      264         1.0
Clock tree                      907     32.2     3.0      828         31.5
Hold cells                      3,449   1.6      0.1      11,906      5.0
Repair buffers                  16,190  149.0    21.8     14,986      56.3
Other logic                     26,994  134.1    16.5     27,409      92.9
All cells                       59,247  679.1    79.4     66,836      547.5
Macros (estimate)               17      2,191.3  2,191.3  17          2,191.3
Total                           59,264  2,870.4  2,270.7  66,853      2,738.8
=============================== ======= ======== ======== =========== ============

=============================== ======= ======== ======== =========== ============
Flavour                         Cells   SS (uW)  TT (uW)  Cells (1.2) SS (1.2, uW)
=============================== ======= ======== ======== =========== ============
LVT                             15,510  439.4    45.6     15,068      434.0
RVT                             41,195  56.2     4.0      50,961      62.3
SLVT                            2,542   183.6    29.8     807         51.2
=============================== ======= ======== ======== =========== ============

The cells leak 8.6 times as much at SS as at TT. The scan flops, every one an
SDFHx2 in LVT at 31.6 nW each at SS, leak 53% of it, and the SLVT cells,
4.3% of the cells, another 27%. The cells' leakage at SS rose by 132 uW from
release 1.2, since setup repair now aims 45 ps past the clock and took 1,735
more SLVT cells, while the 8,457 fewer hold cells leaked little. The kit has no SS view of the macros, so their typical figure
stands at both corners, and the SS total is likely to understate their part.
The TT total lies within 0.6% of the sign-off's 2.28 mW, although this count
weighs leakage that depends on a cell's state by the timer's default signal
probabilities rather than by the workload. The 91,175 tap, fill and decap
cells are not counted, because the netlist does not hold them and the kit's
Liberty has no figure for them.


Hand-off views
--------------

``make handoff`` collects what the chip receives in ``build/handoff`` (under
the folder that ``BUILD`` names). From release 1.4 on, the views come from the
ECO'd layout in ``build/eco/flow``. ``make handoff HANDOFF_FLOW_DIR=build/flow
SIGNOFF_REPORT=build/signoff/rundu_vst/report.json`` gives release 1.3's. Every view is copied from the final database
of the layout or written from it by the Makefile, and none needs a file outside
that folder beyond the kit's own technology LEF and its cell and SRAM Liberty.
``SHA256SUMS`` lists the views, and ``reports/`` holds their checks.

=============================== ================================================
File                            Contents
=============================== ================================================
``rundu_vst.gds``               Layout of the whole block
``rundu_vst.def``               Final placement and routing, fill included
``rundu_vst.lef``               Abstract for placing and routing the chip
``rundu_vst.v``                 Scan-inserted netlist, without fill and taps
``scan_chains.txt``             Chain table and shift set-up for test
``spare_cells.txt``             Spare cells and their tie cells, with function,
                                place, orientation, tie net and use
``rundu_vst.spef``              Parasitics of the routed wires, extracted as
                                the sign-off extracts them
``rundu_vst_slow.lib``          Timing model at SS, 0.63 V, 100 C, aged
``rundu_vst_fast.lib``          Timing model at FF, 0.77 V, 0 C
``rundu_vst_MODE_CORNER.sdc``   Constraints of ``func`` and ``shift``, resolved
                                at the ``slow`` and the ``fast`` corner
=============================== ================================================

The GDS is the final DEF streamed with the kit's cell layouts, as the flow does
it for the sign-off. The kit has no layout for the three SRAM masters, so they
stay empty cells of their own names, placed where the DEF puts them. The
chip's stream-out must put the SRAM layouts into those cells.

The figures below come from the layout of run 16 (final DEF ``07f22464``), with
the hand-off scripts of the same commit (a72802f), run against the sign-off of
run 16 by ``make checks check-floorplan check-cases handoff check-handoff`` in
the main build.

LEF abstract
~~~~~~~~~~~~

The abstract has the 288.576 x 192.240 um outline, the 1,068 signal pins with
the shapes and layers that the DEF gives them, and the ``VDD`` and ``VSS``
straps of the M8 and M9 mesh as supply pins. M1 to M7 are each closed by one
obstruction over the outline. The abstract writer also closed M8, M9 and the
threshold implant layers, which put the supply straps under obstructions of
their own layers. The final stage now keeps the obstructions on M1 to M7 only.

``scripts/check_lef.py`` reads the abstract back beside the DEF. It compares
the outline, the pin names, directions, layers, shapes and edges, holds each
pin to the edge and layers of the floorplan (``vq_*`` west and ``pl_*`` east on
M4 or M6, the rest north on M5 or M7), and checks the obstructions. The router
also reads the abstract back on the kit's technology LEF (``lef_read.txt``).
Both found 1,070 pins (1,068 signal pins and the two supplies) and no fault.
The kept bad input ``tests/cases/handoff_lef_pin_west`` moves ``pl_cmd_valid``
to the west edge, and the check fails on it with ``edge west in the LEF, east
in the DEF``.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with one corner loaded, from
the final database and the hand-off SPEF, under the functional constraints
without their ``set_driving_cell`` lines. A driving cell would otherwise be
counted into every arc. The layout flow writes views of its own on the
router's extraction, and the hand-off runs the same views script again with the
hand-off SPEF (``VIEW_SPEF``). On run 10, models written on the router's
extraction read input hold up to 7 ps better than flat timing on the hand-off
SPEF, and 522 of the 1,066 ports at SS failed the comparison below.

The model writer applies ``set_timing_derate`` to the checks it writes (setup
and hold at the inputs, pulse width and period at the clocks) but not to the
clock-to-output arcs or the clock tree arcs. Those came out the same with and
without derates, and on the layout of run 07, before the fold below, the
outputs at SS were 21 to 73 ps too fast in setup against flat timing. That
comparison without the fold was not repeated for run 10 or run 16.
``scripts/handoff_liberty.py`` folds the cell delay derates of the constraints
into those arcs: it multiplies every late table by 1.13 and every early table
by 0.95. The writer puts the early times in the groups that carry an
``sdf_cond``. Flat timing derates the nets by 1.05 only, so the folded late
arcs are a few ps pessimistic. Both models carry the
derates, so the chip must not derate the block's instance again. Where the
chip sets derates for the whole design, it must set them to 1.0 on that
instance.

We compare each model with flat timing of the layout (netlist and SPEF) under
the same constraints, with every port delay at 0 from its clock at the port.
The model sits in a shell with the same ports. The table gives the model's
port slack minus the flat slack, in ps, over all ports. A positive number
means the model is optimistic.

========================= ======= =================== ===================
Check                     Ports   SS, least to most   FF, least to most
========================= ======= =================== ===================
Input setup               476     -6.79 to +0.04      -3.50 to +0.10
Input hold                476     -13.88 to +0.18     -6.94 to +0.04
Output setup              588     -5.34 to -0.32      -5.34 to -0.36
Output hold               588     -0.61 to +0.03      -0.30 to +0.07
========================= ======= =================== ===================

The check fails when a model slack is more than 1 ps better or 15 ps worse
than the flat one, so every port passes. The most pessimistic port at SS is
``pl_rsp_data[56]`` in hold (-13.88 ps, against -11.04 ps on run 10), within
1.2 ps of the bound. The two resets stand apart. The constraints bound
``rst_n`` and ``reg_rst_n`` by ``set_max_delay`` without clock latency, which
the model leaves out and times as plain setup against the clock, so the model
reads them 247 and 39 ps better at SS (155 and 24 at FF). The chip must keep
its own bound on both resets into the block.

Arcs through the SRAMs rest on the kit's typical-only views of them, so the
models' figures on those paths are estimates, and the README says whether the
block is signed off.

The session that writes a model also prints its worst slack. On run 16 the
hand-off's views session printed a worst hold of +10.5 ps at SS and -4.2 ps at
FF, where the sign-off reads +25.78 and +5.43 ps (on run 10 the flow's views
printed -0.5 and -0.9 ps against +14.61 and +4.24 ps). These figures describe
the model's conditions and are not checked. The session times the same
netlist with the same derates, the same 10 ps hold uncertainty and propagated
clocks, but it leaves out the following:

- The driving cells of all inputs, the clock ports included. The clock and
  every input arrive with an ideal edge. The clock then reaches its root buffer
  2 to 4 ps sooner on both sides of a path, but an input loses the 3 to 9 ps
  of its driving buffer, so every hold check from an input is tighter.
- The reference pin of each corner. The views' constraints keep the pin of the
  two-corner session of the final stage. On run 16 that is entry 30 of the
  release FIFO (``u_alloc.u_release_fifo.g_entry[30].data[9]``), a register
  behind its clock gate, where the sign-off picks
  ``u_matcher.stage5_length[23]`` at FF.
- The sign-off's extraction, in the flow's own views.
- The sign-off's timer. On run 10 the router's timer read these input paths
  about 1.3 ps tighter than the sign-off's on the same netlist, SPEF and
  constraints.
- The shift mode.

The worst hold paths at FF, in ps. The views session's path was reported from
the same session script on the same inputs, in a scratch folder.

=============================== =========================== ===========================
                                Views session of run 16     Sign-off of run 16
=============================== =========================== ===========================
Start                           ``pl_seg_req_valid``        ``pl_seg_req_valid``
End                             ``u_store.u_lookup_input``  ``u_store.u_lookup_input``
                                ``.write_pointer``          ``.write_pointer``
``clk`` at the port             0.00                        2.2
Reference pin, early arrival    146.20                      151.7
Input port                      0.00                        2.7
Data arrival                    191.66                      206.6
Capture clock at the flop       179.90                      185.2
Uncertainty and hold time       10.00 + 5.97                10.0 + 6.0
Slack                           -4.21                       +5.43
=============================== =========================== ===========================

Both find the same worst path on run 16. The views session reads the
reference pin 5.5 ps sooner, loses the 2.7 ps of the input's driving buffer and
reads the data path behind the pin another 6.7 ps faster, while its capture
clock is only 5.3 ps sooner. At SS the views' worst hold is
``pl_seg_rsp_ready`` into ``u_store.u_lookup_output.out_data[94]`` at
+10.48 ps, which is also the sign-off's worst path there (+25.78 ps).

On run 10 we repeated the views session in the router at FF, adding one of the
missing items at a time. These sessions were run outside the make flow, are not kept as
scripts and were not repeated for run 16.

=================================================== ========== ========================================
Session at FF                                       Worst hold End of the worst path
=================================================== ========== ========================================
Views session of run 10                             -0.87      ``u_lookup_output.out_data[53]``
With the driving cells                              +4.24      ``u_lookup_output.out_data[53]``
With the hand-off constraints of release 1.0        +4.03      ``u_lookup_output.out_data[53]``
and then the hand-off SPEF                          +2.82      ``u_lookup_output.out_data[108]``
Hand-off timing session, same inputs                +4.16      ``u_lookup_input.entry_data[1][7]``
Sign-off                                            +4.24      ``u_lookup_input.entry_data[1][7]``
=================================================== ========== ========================================

Constraints
~~~~~~~~~~~

Each mode's SDC (``constraints/func.sdc``, ``constraints/shift.sdc``) is read
on the hand-off netlist and SPEF with the clocks propagated, and written out as
the timer holds it. The files source nothing, need neither the sign-off's
SDC procedures nor the kit's path, and keep the derates, limits, loads and driving
cells. The port budgets count from a register clock pin at the mean clock
arrival (``-reference_pin``). That pin is chosen at each corner, as the
sign-off does, so each mode has one file for each corner.

In shift mode ``scan_en`` is held at 1, which opens every clock gate. The
kit's clock gate model has two conditional arcs from ``CLK`` to ``GCLK``,
falling edges only, and an unconditional arc for both edges that the timer
uses only when no condition holds. Once the test enable is a constant 1, one
condition always holds, so a static timer with the kit's Liberty passes only
the falling edge through the gate, and every register behind a gate is left
without an active edge. The shift files therefore hold ``set_logic_dc`` on the
test enable (``SE``) of each of the 264 gates, so that the timer takes it as
unknown there, while ``scan_en`` stays at 1 everywhere else. The timer warns
once for each gate that the propagated 1 differs from the constraint, which is
expected. The sign-off's own copy of the kit's Liberty drops the condition
from the gate's arc, and it times the same registers.

Each file is then read in a fresh session with the hand-off netlist, the
hand-off SPEF and the kit's Liberty alone. The session also counts the
register clock pins (11,460, the 17 macros included) that see no rising edge,
on which every register of the block captures. Against the sign-off of the
same layout (run 16, equal to release 1.1's), with the files of commit
8044bdf, in ps:

====== ====== ====== ========= ========= ======= =========
Mode   Corner Check  Sign-off  Hand-off  Diff    Unclocked
====== ====== ====== ========= ========= ======= =========
func   SS     setup  +32.20    +32.37    +0.17   0
func   SS     hold   +25.78    +25.86    +0.08   0
func   FF     setup  +176.41   +175.70   -0.71   0
func   FF     hold   +5.43     +4.70     -0.73   0
shift  SS     setup  +735.18   +735.35   +0.17   0
shift  SS     hold   +25.78    +25.86    +0.08   0
shift  FF     setup  +894.86   +894.16   -0.70   0
shift  FF     hold   +5.43     +4.70     -0.73   0
====== ====== ====== ========= ========= ======= =========

The shift files of release 1.1 held no such line. Their sessions left 9,085 of
the 11,460 register clock pins unclocked, and picked the budgets' reference
pin among the ungated registers only, whose late arrival was 6.2 ps sooner, so
the bound on ``rst_n`` read +741.43 ps at SS, 6.25 ps better than the sign-off.
The sessions and the sign-off read the same parasitics, and the same
constraints but for the reference pin, which each picks nearest the mean
arrival. The candidates' mean latencies differ by hundredths of a ps, but
their early and late arrivals do not, which leaves the differences of the
table. The worst paths of every row are the sign-off's.

A chip team that times the shift mode from these files with the kit's
Liberty must keep the ``set_logic_dc`` lines. A session that instead holds
``scan_en`` at 1 on its own will leave the gated registers untimed.

Release 1.0 read the router's SPEF in these sessions. They then gave hold
0.84 ps (SS) and 0.50 ps (FF) better than the sign-off, which is why the
hand-off SPEF is now extracted anew.

``make check-handoff`` repeats the comparison after a sign-off run. It fails
beyond 5 ps, or on any unclocked register in any mode and corner. With the
files above it passed. The kept bad input ``handoff_register_unclocked``
removes one gate's ``set_logic_dc`` line from the shift file at SS and fails
with ``FAIL: shift SS: 10 registers unclocked``. The other kept bad inputs of
the three checks also failed as they should.

Netlist, scan and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_chains.txt`` is traced from the hand-off netlist. It gives for each of
the 20 chains its scan input and output, its clock, its length, whether it
inverts, and its first and last flop. Chains 0 to 18 shift on ``clk`` with 578
to 616 flops, and chain 19 on ``reg_clk`` with 83 (the table under Scan).
To shift, hold ``scan_en`` at 1 and ``rst_n`` and ``reg_rst_n`` at 1, and run
both clocks at 10 ns. Apply ``scan_in`` on the falling edge. The shift mode's
SDC holds the timing of this set-up.

The SPEF is extracted from the hand-off DEF with the kit's extraction rules and
its via resistances, in the same way as the sign-off, and equals the sign-off's
SPEF of run 16 line for line past its header. The kit's extraction rules have
a single corner, so the one SPEF serves the slow and the fast corner, and says
so in a comment under its title line.


Spare cells
~~~~~~~~~~~

From release 1.6 the block carries clusters of spare cells for a late change
on the metal and via layers alone (plan, Spare cells). Each cluster holds two
inverters, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2 and AO22 gates, a scan
flop and a clock gate, with one TIELOx1 whose net ties every input of the
cluster. Every logic cell has a spare of each function within 20 um, measured
along x and y between cell centres. ``spare_cells.txt`` lists each spare and
tie cell by cluster, with its function, master, origin in um, orientation and
tie net. The spares also appear in the netlist, the DEF (``+ SOURCE USER``) and
the GDS as ordinary placed cells.

A change that uses a spare cuts the inputs that it needs off the tie net and
wires them and the output into the logic, on M1 to M7 and their vias. A spare
flop's clock pin is already on a leaf net of ``clk``. Its D, SE and SI pins are
tied, so a new register outside the chains needs only its D and output wired,
and one that needs a gated clock moves its clock pin to that gate's leaf net.
A spare clock gate has its clock pin tied and must be joined to a leaf net of
``clk``. The change then needs new timing models, SPEF and netlist, but no new
base layer. The ECO's sign-off holds every instance to the base layout, and
``make check-base-layers`` compares the two GDS files layer by layer, with the
layers read from the kit at run time. It lists every layer that differs, as
the masks that the change touches, and fails when a layer below M1 differs.
Release 1.7 is such a change: it uses six spares of clusters 15, 20, 23 and
28, and ``spare_cells.txt`` marks each used spare with the net that its output
drives. The six-byte change of release 1.4 would have needed 49 mux legs in
the frame builder, where 17 AO22 spares lie within reach, so a change of that
size still needs every layer.


Estimates and known weaknesses
------------------------------

The kit gives the three macros a typical view only. Every slack on a path
that touches a macro is therefore an estimate, derated by 18% late and 10%
early in place of the cells' 13% and 5%. The macros' power, and with it the
block's power and static drop, are estimates too. The macros have no layout in
the kit, so DRC and LVS take them as black boxes with their LEF pins. One set
of RC rules serves the slow and the fast corner, so the wires' parasitics are
the same at every corner.

"Verification", section "Coverage and mutants", lists the known weaknesses of
the design. In run 16 the full mutant draw catches 25 of 30 mutants, one short
of the bar of 85% (26), so the mutant check stays open. The control draw
catches 18 of 20 (19 of 20 in run 10). Five of the seven survivors are argued
from the RTL, not proved, to be invisible at the ports. The other two, one in
each draw, can show at the ports, but no run of the testbench reaches them.
The sense banks hold 64 slots, while the completion pipeline uses about 5.

In run 16 all 69 clock nets above the leaf buffers keep to M6 and M7, and the
clock-layer check passes on every one of them (the grade check passed 123
items and failed none). Run 10 had 54 such nets and run 13, before the
register clock gates, 43.
