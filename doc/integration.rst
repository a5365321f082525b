Integration notes
=================

``rundu_vst`` is one flat block of 288.576 by 192.240 um, and its core fills
the die. It sits between the tile's virtqueue front end on its west edge and
the port layer on its east edge, with the register port, clocks, resets and
scan pins on its north edge. The south edge is the macro row and has no pins.
Its ports, message formats and registers are specified in the interface
document.

Every figure below comes from run 10, which is the layout of commit b31ba7a,
rebuilt from a fresh clone, and its sign-off, unless the text names another
run. The README says whether
the block is signed off.


Pins
----

The table lists the signal pins by edge, in their order along it. The west and
east edges run from south to north and the north edge from west to east.
Positions are pin centres in um from the die's lower left corner, so they are
y on the west and east edges and x on the north edge. ``make pin-table``
prints the table from the routed DEF of run 10 with scripts/pin_table.py.

===== ============== ==== ============== ========= =======
Edge  Interface      Pins Layers         From (um) To (um)
===== ============== ==== ============== ========= =======
West  ``vq_req``     259  M4 161, M6 98  91.920    114.732
West  ``vq_cpl``     259  M4 159, M6 100 110.316   142.284
East  ``pl_seg_rsp`` 130  M4 79, M6 51   87.084    101.776
East  ``pl_seg_req`` 13   M4 8, M6 5     89.872    96.780
East  ``pl_cmd``     146  M4 94, M6 52   102.732   115.728
East  ``pl_rsp``     137  M4 87, M6 50   127.020   147.372
North Register port  79   M5 47, M7 32   134.316   143.632
North ``clk``        1    M7             144.144   144.144
North ``rst_n``      1    M5             145.164   145.164
North ``reg_rst_n``  1    M5             146.268   146.268
North ``reg_clk``    1    M7             147.152   147.152
North ``scan_in``    20   M5 12, M7 8    147.660   217.548
North ``scan_out``   20   M5 14, M7 6    148.140   217.452
North ``scan_en``    1    M5             214.380   214.380
===== ============== ==== ============== ========= =======

The side pins are on M4 and M6, the horizontal layers, and the north pins on M5
and M7, the vertical ones. Each pin is a stub of minimum width that reaches 84
nm into the die on M4 and M5 and 70 nm on M6 and M7. The floorplan fixes the
two clock and two reset pins. Within the other groups the bits are not in
index order, because the pin placer chose each bit's slot by the places of the
cells that it connects to. The LEF abstract holds the exact place
of every pin. Where the ranges of two groups overlap, their pins interleave,
for example ``vq_req`` and ``vq_cpl`` between 110.3 and 114.7 um.


Clocks
------

=========== ============ ============ ================================= ==================================
Clock       Functional   Scan shift   Entry                             Drives
=========== ============ ============ ================================= ==================================
``clk``     1.111 ns     10 ns        M7 pin, north edge, x = 144.144   Every stream and the register file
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
the sign-off's clocks check on run 13 (commit cf23801), whose tree is about
four levels shallower than run 10's (349.0 ps at SS there). A chip tree that
was balanced to release 1.0 must be balanced again to these.

================================== ========== ========== ==========
Figure                             SS         TT         FF
================================== ========== ========== ==========
``clk`` latency, pin to registers  273.9 ps   204.4 ps   165.9 ps
``reg_clk`` latency                48.8 ps    34.1 ps    26.7 ps
``clk`` port register skew         9.7 ps     9.1 ps     8.7 ps
``reg_clk`` port register skew     1.3 ps     1.2 ps     1.2 ps
================================== ========== ========== ==========

The latency is the mean over the registers of each clock, and the skew is the
largest distance of a port register from that mean, against 5% of the period
(55.6 ps for ``clk``). The same figures hold in both modes. The tree's skew is
19.1 ps, and the slowest transition at a register's clock pin is 28.1 ps at
TT, against 60 ps. Each SRAM macro is clocked through its own clock gate, so
its clock pin sees an edge only in the cycles that access it.


Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are raw,
active low and asynchronous to the clocks. Each enters a synchronizer in its
own domain, and the only timing at the pin is a bound of 1.111 ns to the
synchronizer's first flop, with no hold check. Hold each low for at least 16
cycles of its clock, with the clock running. At power-up we recommend
releasing ``reg_rst_n`` first and ``rst_n`` after it, although either order
works. Either reset can be applied alone, as the interface document specifies
under Resets.

A core reset alone takes hold at the third rising edge of ``clk`` at which
``rst_n`` is sampled low. Every ready and valid output on ``clk`` falls one
edge earlier and stays low until the reset ends, so no port takes or offers a
beat. Every command in flight is lost and gets no completion, and a frame or a
completion that the reset cuts short ends without its last beat. The registers
return to their reset values and the applied depths and free counts to 0, so
every target is disabled until software writes TARGET_CONFIG and an apply is
accepted. Until then requests are answered as for a bad target and every
response is dropped. A register access that meets the reset completes its
handshake, and the core carries it out before the reset, after it, or both.

A register-domain reset alone takes hold at the second rising edge of
``reg_clk`` at which ``reg_rst_n`` is sampled low. ``reg_ack`` is held low, and
the core keeps all its state, including the registers, the pools and the
commands in flight, so the streams go on as before. An access that the reset
cuts is lost for the master. A write may or may not have taken effect, and
never takes effect twice. After the reset, a request waits until the core's
acknowledge is seen low and then completes normally.

Around a core reset the neighbours must do the following:

* The port layer is reset with the block, or software aborts every
  outstanding command in the port layer before the next apply, so that no
  target still holds a tag or NCQ tag that the block will hand out again.
* The port layer drops a frame on ``pl_cmd`` that ends without its last beat,
  and the front end drops such a completion on ``vq_cpl``.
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
Functional  constraints/func.sdc   0         1.111 ns   5 ns        Clock gates follow their enables, macro
                                                                    chip enables follow the logic
Scan shift  constraints/shift.sdc  1         10 ns      10 ns       Every clock gate open, chains shift, macro
                                                                    chip enables held low
=========== ====================== ========= ========== =========== ==========================================

In functional mode ``scan_en`` must be held at 0. In shift mode the other ports
keep their functional budgets against the 10 ns clocks. Besides the case
analysis, the only exceptions bound the crossings between ``clk`` and
``reg_clk`` and the paths from the two resets by 1.111 ns, with no hold check.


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

The tightest port paths of run 10 are these.

================ ==================================================== =========
Check, corner    Path                                                 Slack
================ ==================================================== =========
Setup, SS        ``pl_cmd_ready`` to the frame builder's output       +26.0 ps
                 register
Hold, FF         ``pl_seg_req_tag[7]`` to the segment lookup's input  +4.2 ps
                 register
Output setup, SS Segment lookup output register to                    +100.9 ps
                 ``pl_seg_rsp_data[126]``
Output hold, FF  ``held_write_data[17]`` register of the register      +50.2 ps
                 port, the end of chain 19, to ``scan_out[19]``
================ ==================================================== =========

The first two are the block's worst setup and hold paths, so the port layer's
budget is where the block has least margin.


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
east of the register port. Chains 0 to 18 shift on ``clk`` and chain 19 on
``reg_clk``, at 100 MHz. In the final netlist of run 10, chains 0 to 18 hold
597 or 598 flops and chain 19 holds 83. Every scan flop passes its data on
inverted, so the chains with an odd number of flops (8, 17 and 19) give out
the inverse of what was shifted in. While ``scan_en`` is high the macros' chip
enables are held low.

The tester may take 4 ns of the 10 ns shift cycle on each side of the scan
ports. In functional mode the scan ports are still timed, with 500 ps outside
the block on each side, so that they stay bounded at the core clock.


Power
-----

The supply pins are the block's M8 and M9 mesh straps, 2 um wide with a VDD
and VSS pair every 10.8 um on each layer. Signals use M1 to M7 only.

The block's static drop is held within the specification's 2.5% per rail,
measured from the points where the chip feeds the mesh. The analysis feeds
each rail at twelve points, one for each bump of a 50 um checkerboard of VDD
and VSS bumps centred on the block, at the crossing of its net's M9 and M8
straps nearest to the bump. The sign-off configuration lists these points, and
``make power-sources`` writes them. The chip must therefore put VDD and VSS
bumps over the block on a checkerboard of 50 um pitch or finer, each on an M9
strap of its own net. The drop from the chip's supply to the bumps adds to the
block's own, and must be budgeted separately.

=================== ======== ================ ================ ===================================
Bumps over block    Per rail VDD drop         VSS drop         Run
=================== ======== ================ ================ ===================================
50 um checkerboard  12       2.33% (16.3 mV)  2.01% (14.1 mV)  Run 10 sign-off
100 um checkerboard 3        7.96% (55.7 mV)  7.60% (53.2 mV)  Run 10 layout, ``make ir-sparse``
=================== ======== ================ ================ ===================================

At 50 um the VDD rail keeps 0.17 points (1.2 mV) of margin, and its worst
point is the NCQ table in the north east corner. The worst VSS point is a
segment bank macro in the south west. With the bumps twice as far apart, three
for each rail over the block, the drop is more than three times the limit on
both rails, so a sparser bump map fails the block's share. The worst points
stay at the same two macros. That row comes from a static-drop run of the
sign-off command on the layout of run 10, rebuilt in the main checkout to the
same final DEF. Its configuration is the sign-off's with only the feed points
changed, and ``make ir-sparse`` wrote and ran it with the scripts of commit
b31ba7a. Its bumps were centred
on the block too, and a bump map that falls elsewhere over the block gives a
different figure.

The analysis takes 94.4 mW at TT, with the activity of the testbench's
workload run. Each macro counts at its Liberty power under that activity
(43.4 mW for the 17 macros) plus the specification's allowance of 2.0 mW for
each fakeram_256x128 and fakeram7_64x256 and 1.0 mW for each fakeram_256x64
(32 mW), which the sign-off adds. The macros thus count at 75.4 mW, more than
the specification assumes.


Hand-off views
--------------

``make handoff`` collects what the chip receives in ``build/handoff`` (under
the folder that ``BUILD`` names). Every view is copied from the final database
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

The figures below come from the layout of run 10 (final DEF ``45eac3c2``), with
the hand-off scripts of commit ``b6800e8``, run against the sign-off of run 10.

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
Both found 1,070 pins and no fault. The kept bad input
``tests/cases/handoff_lef_pin_west`` moves ``pl_cmd_valid`` to the west edge,
and the check fails on it with ``edge west in the LEF, east in the DEF``.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with one corner loaded, from
the final database and the hand-off SPEF, under the functional constraints
without their ``set_driving_cell`` lines. A driving cell would otherwise be
counted into every arc. The layout flow writes views of its own on the
router's extraction, and the hand-off runs the same views script again with the
hand-off SPEF (``VIEW_SPEF``). Models written on the router's extraction read
input hold up to 7 ps better than flat timing on the hand-off SPEF, and 522 of
the 1,066 ports at SS failed the comparison below.

The model writer applies ``set_timing_derate`` to the checks it writes (setup
and hold at the inputs, pulse width and period at the clocks) but not to the
clock-to-output arcs or the clock tree arcs. Those came out the same with and
without derates, and on the layout of run 07, before the fold below, the
outputs at SS were 21 to 73 ps too fast in setup against flat timing. That
comparison without the fold was not repeated for run 10. ``scripts/handoff_liberty.py`` folds the cell delay
derates of the constraints into those arcs: it multiplies every late table by
1.13 and every early table by 0.95. The writer puts the early times in the
groups that carry an ``sdf_cond``. Flat timing derates the nets by 1.05 only,
so the folded late arcs are a few ps pessimistic. Both models carry the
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
Input setup               476     -1.07 to +0.06      -2.71 to +0.09
Input hold                476     -11.04 to +0.14     -7.17 to +0.06
Output setup              588     -5.21 to -0.23      -5.04 to -0.20
Output hold               588     -0.73 to +0.10      -0.39 to +0.08
========================= ======= =================== ===================

The check fails when a model slack is more than 1 ps better or 15 ps worse
than the flat one. The two resets stand apart. The constraints bound
``rst_n`` and ``reg_rst_n`` by ``set_max_delay`` without clock latency, which
the model leaves out and times as plain setup against the clock, so the model
reads them 302 and 19 ps better at SS (184 and 12 at FF). The chip must keep
its own bound on both resets into the block.

Arcs through the SRAMs rest on the kit's typical-only views of them, so the
models' figures on those paths are estimates, and the README says whether the
block is signed off.

The session that writes a model also prints its worst slack. On run 10 the
flow's views printed a worst hold of -0.5 ps at SS and -0.9 ps at FF, where the
sign-off reads +14.61 and +4.24 ps. These figures describe the model's
conditions and are not checked. The session times the same netlist with the
same derates, the same 10 ps hold uncertainty and propagated clocks, but it
leaves out the following:

- The driving cells of all inputs, the clock ports included. The clock and
  every input arrive with an ideal edge. The clock then reaches its root buffer
  2 to 4 ps sooner on both sides of a path, but an input loses the 3 to 9 ps
  of its driving buffer, so every hold check from an input is tighter.
- The reference pin of each corner. The views' constraints keep the pin of the
  two-corner session of the final stage (``u_builder.pending_target[1]``).
- The sign-off's extraction, in the flow's own views.
- The sign-off's timer. The router's timer reads these input paths about
  1.3 ps tighter than the sign-off's on the same netlist, SPEF and constraints.
- The shift mode.

The worst hold paths at FF, in ps:

=============================== =========================== ===========================
                                Views session of run 10     Sign-off of run 10
=============================== =========================== ===========================
Start                           ``pl_seg_rsp_ready``        ``pl_seg_req_tag[7]``
End                             ``u_store.u_lookup_output`` ``u_store.u_lookup_input``
                                ``.out_data[53]``           ``.entry_data[1][7]``
``clk`` at the port             0.00                        2.2
Reference pin, early arrival    182.04                      187.6
Input port                      0.00                        3.3
Data arrival                    238.48                      256.0
Capture clock at the flop       221.33                      234.0
Uncertainty and hold time       10.00 + 8.02                10.0 + 7.8
Slack                           -0.87                       +4.24
=============================== =========================== ===========================

The sign-off gives the views' path +5.76 ps. At SS the views' worst hold is
``pl_cmd_ready`` into ``u_builder.u_output.out_data[97]`` at -0.52 ps, which
the sign-off gives +15.36 ps. Its worst there is ``pl_seg_rsp_ready`` into
``u_store.u_lookup_output.out_data[53]`` at +14.61 ps.

We repeated the views session in the router at FF, adding one of the missing
items at a time. These sessions were run by hand and are not kept as scripts.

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

Each file is then read in a fresh session with the hand-off netlist, the
hand-off SPEF and the kit's Liberty alone. Against the sign-off of the same
layout (run 10), in ps:

====== ====== ====== ========= ========= =======
Mode   Corner Check  Sign-off  Hand-off  Diff
====== ====== ====== ========= ========= =======
func   SS     setup  +25.95    +24.29    -1.66
func   SS     hold   +14.61    +12.98    -1.63
func   FF     setup  +172.59   +172.49   -0.10
func   FF     hold   +4.24     +4.16     -0.08
shift  SS     setup  +666.97   +668.30   +1.33
shift  SS     hold   +14.61    +13.90    -0.71
shift  FF     setup  +854.07   +854.03   -0.04
shift  FF     hold   +4.24     +3.65     -0.59
====== ====== ====== ========= ========= =======

The sessions and the sign-off read the same parasitics, and the same
constraints but for the reference pin. For ``clk`` each session picks its own
pin nearest the mean arrival, and on run 10 it was never the sign-off's. The
candidates' mean latencies differ by hundredths of a ps, but their early
arrivals do not. At SS the functional constraints count from
``u_matcher.sense_high[26]``, behind the sense clock gate, where the sign-off
picks ``u_matcher.u_output.out_data[155]``. The gated register's early arrival
is 1.7 ps sooner, so the input hold checks and the output setup checks read
about 1.6 ps tighter than the sign-off's. The shift sessions differ by up to
1.3 ps either way for the same reason. At FF the functional figures agree
within 0.1 ps, and the worst paths are the sign-off's.

Release 1.0 read the router's SPEF in these sessions. They then gave hold
0.84 ps (SS) and 0.50 ps (FF) better than the sign-off, which is why the
hand-off SPEF is now extracted anew.

``make check-handoff`` repeats the comparison after a sign-off run and fails
beyond 5 ps. It also runs the kept bad inputs of all three checks, and on the
layout of run 10 each failed as it should.

Netlist, scan and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_chains.txt`` is traced from the hand-off netlist. It gives for each of
the 20 chains its scan input and output, its clock, its length, whether it
inverts, and its first and last flop. Chains 0 to 18 shift on ``clk`` with 597
or 598 flops, and chain 19 on ``reg_clk`` with 83. Chains 8, 17 and 19 invert.
To shift, hold ``scan_en`` at 1 and ``rst_n`` and ``reg_rst_n`` at 1, and run
both clocks at 10 ns. Apply ``scan_in`` on the falling edge. The shift mode's
SDC holds the timing of this set-up.

The SPEF is extracted from the hand-off DEF with the kit's extraction rules and
its via resistances, in the same way as the sign-off, and equals the sign-off's
SPEF of run 10 line for line past its header. The kit's extraction rules have
a single corner, so the one SPEF serves the slow and the fast corner, and says
so in a comment under its title line.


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
the design. In run 10 the full mutant draw catches 25 of 30 mutants, one short
of the bar of 85% (26), so the mutant check stays open. The control draw
catches 19 of 20. The survivors are argued from the RTL, not proved, to be
invisible at the ports. The sense banks hold 64 slots, while the completion
pipeline uses about 5.

In run 10 all 54 clock nets above the leaf buffers keep to M6 and M7, and the
clock-layer check passes on every one of them (the grade check passed 108
items and failed none). In run 13 there are 43 such nets, and the grade check
passed all 97 items.
