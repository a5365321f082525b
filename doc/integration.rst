Integration notes
=================

``rundu_vst`` sits between the tile's virtqueue front end on its west edge and
the port layer on its east edge, with the register port, clocks, resets and
scan pins on its north edge. Its ports, message formats and registers are
specified in the interface document.


Clocks
------

================ ============ ============ =================================================
Clock            Functional   Scan shift   Notes
================ ============ ============ =================================================
``clk``          1.111 ns     10 ns        Every stream and the register file
``reg_clk``      5 ns         10 ns        Register port only, asynchronous to ``clk``
================ ============ ============ =================================================

Both clock pins are on M7 at the north centre, and the chip's clock nets that
reach them must keep to M6 and M7 as the block's own trunk does. Both clocks
must run while their resets are held.


Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are raw,
active low and asynchronous to the clocks, and the block synchronizes each in
its own domain. Hold each low for at least 16 cycles of its clock.

Either reset can be applied alone. At power-up we recommend releasing
``reg_rst_n`` first and ``rst_n`` after it, although either order works. After
a core reset every target is disabled until software writes TARGET_CONFIG and
sets APPLY, and every command in flight is lost. The port layer must be reset
together with the block, or software must abort every outstanding command in
the port layer before the next apply, so that no target still holds a tag or
NCQ tag that the block will hand out again.


Port timing
-----------

====================================== ====== ========================= ======
Group                                  Edge   Input and output delay    Load
====================================== ====== ========================= ======
``vq_req``, ``vq_cpl``                 West   500 ps                    10 fF
``pl_cmd``, ``pl_rsp``, ``pl_seg``     East   720 ps                    10 fF
Register port                          North  2.5 ns                    5 fF
====================================== ====== ========================= ======

Inputs are assumed driven by ``BUFx4_ASAP7_75t_R``, and the minimum input and
output delays are 0 ps. The 720 ps of the port layer are its engines' and the
chip wiring's share outside the block, and they leave 326 ps inside it after
uncertainty and port-register skew. The chip must keep the route from the port
engines at the far die edge to these pins within that share. Every stream is
registered inside the block beside its pins, except that an incoming ready
drives the load enables of the block's output register directly.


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
* Reset with the block, as above.

The virtqueue front end fills in the data length and the data-in bit of each
request, which the block needs for the residual and the used-ring length.


Scan
----

``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]`` are on the north edge,
east of the register port. Chains 0 to 18 shift on ``clk`` and chain 19 on
``reg_clk``, at 100 MHz, and none is longer than 800 flops. While ``scan_en`` is
high the macros' chip enables are held low. In functional mode ``scan_en`` must
be held at 0.

The tester may take 4 ns of the 10 ns shift cycle on each side of the scan
ports. In functional mode the scan ports are still timed, with 500 ps outside
the block on each side, so that they stay bounded at the core clock.


Power
-----

The supply pins are the block's M8 and M9 mesh straps, 2 um wide with a VDD
and VSS pair every 10.8 um. Signals use M1 to M7 only. The block's static drop is held within 2.5% per rail from those pins, so
the chip's drop to the pins must be budgeted separately, because the two add.
For the grid analysis the macros are taken at 2.0 mW for each fakeram_256x128
and fakeram7_64x256 and 1.0 mW for each fakeram_256x64, 32 mW in all.
The analysis feeds each rail at twelve points, one for each bump of a 50 um
checkerboard of VDD and VSS bumps, on the M9 strap nearest the bump. A chip
whose bumps over the block are sparser must check the block's drop again.


Hand-off views
--------------

The Makefile builds these views from the routed database.

============ =================================================================
View         Contents
============ =================================================================
GDS          Merged layout of the block
LEF          Abstract with pins, obstructions and supply straps
Liberty      Timing models at the aged slow corner and at the fast corner
Netlist      Scan-inserted gate-level netlist
SPEF         Extracted parasitics
SDC          Constraints by mode, derived from the kit by the grade script
============ =================================================================

Timing figures that rest on the macros' typical-only views are estimates, and
the README says whether the block is signed off.
