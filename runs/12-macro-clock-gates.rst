Macro clock gates
=================

Release 1.0 draws 94.4 mW at TT on the bench's workload, and 41.2 mW of it is
the clock pins of the 17 macros. The kit's SRAM model charges 1.345 pJ on each
edge of its clock pin, 2.42 mW a macro at 900 MHz, whether or not the macro is
selected. A production SRAM gates its own clock when it is deselected, so most
of this power is the model's and not the design's. The model is what the
power check reads, though.

Change
------

Each SRAM wrapper now clocks its macro through rvst_clock_gate, enabled by
``chip_enable`` and with its test enable on ``scan_en`` like the other gates
(commit 42d89e3). The macro's own chip enable is unchanged and is still held
off in shift, where the gate is open. The macro's model holds its read data
while it is not clocked, so the wrapper behaves as before, and the design and
bench checks pass unchanged.

The clock-tree script no longer disconnects the macro clock pins before the
tree (commit ca6cd45). Each macro's gate is placed half a channel out from its
clock pin, and a BUFx16f beside the gate drives the pin. The gate alone cannot
drive the pin: the strongest ICG of the kit (ICGx8DC) reaches 86 ps on 23 fF at
SS, and the pin is 25 fF, up to 50 um up a blocked channel for the north
macros. The macro nets keep the trunk's spacing rule and the trunk's layers. The
tree builder then balances each gate's clock pin against the registers, with
the gate and buffer below it.

Results
-------

All figures are the flow's own at the clock tree (CTS) and global route (GRT)
stages, on a synthesis and placement of each commit in the same worktree.
"Before" is the release flow (commit dc0c70c, the same layout as b31ba7a). The
latencies are the mean clock arrival at the registers without derates, as the
integration notes give them; the builder's figure is its own range.

=============================================== ============== ==============
Figure                                          Before         Macro gates
=============================================== ============== ==============
Builder latency, path depth                     343 to 361 ps, 367 to 391 ps,
                                                12 to 13       13 to 14
Register latency at GRT, SS / FF                355 / 211 ps   379 / 227 ps
Macro clock arrival at GRT, SS                  351 to 387 ps  365 to 393 ps
Setup / hold at CTS                             +15.9 / +2.2   +11.4 / -5.2
Setup / hold at GRT                             +18.2 / +4.7   +7.7 / +0.9
Worst enable setup at a macro gate (GRT, SS)    n/a            +32.0 ps
Worst hold into a macro input (GRT, FF)         +18.8 ps       +23.3 ps
Worst macro clock pin slew (GRT, SS)            57.1 ps        60.2 ps
Hold cells (scripts/cell_count.py)              8,908          6,922
Placed cells                                    77,432         77,335
=============================================== ============== ==============

The enables meet setup at the gates' clock pins. The tightest is segment bank
0, from the lookup input buffer's read pointer through the lookup issue logic.
It is tighter than the macro's own chip enable, because the gate is clocked
before the macro by its own delay and the buffer's, and its setup (67.6 ps with
the derate) is longer than the macro's (50 ps, 59 ps with the derate):

::

  1276.4   data arrival time
    27.0   clock reconvergence pessimism
   -67.6   library setup time
    32.0   slack (MET)

The builder balanced the macro branches but made the whole tree one level
deeper than before, to 379 ps, and the hold repair at CTS no longer met its
margin on the port-layer inputs (-5.2 ps, on ``pl_seg_rsp_ready`` to the lookup
output register). Global routing repaired it to +0.9 ps. Run 13 takes the tree
depth on.

The builder put a buffer of its own below the macro buffer on 9 of the 17
macros, as delay. A sense bank's channel is blocked, and in one later build such
a buffer landed beyond the bank at the die edge, 40 um from the macro's buffer.
Run 13 moves these buffers beside the macro's buffer.

Power
-----

The release's activity file gives each macro's chip enable duty on the bench's
workload, and a gated macro clock pulses only in those cycles:

================================= ============ ===================
Macros                            Duty (each)  Clock pin power
================================= ============ ===================
Free list                         0.349        0.84 mW
NCQ table                         0.179        0.43 mW
Context banks (4)                 0.108-0.110  1.06 mW
Segment banks (8)                 0.069-0.082  1.46 mW
Sense banks (3)                   0            0
All 17                                         3.80 mW (41.14 before)
================================= ============ ===================

The bench sends one command and one completion every 5.64 cycles. At one of
each every 8 cycles, as the specification sets, the context banks see 4
accesses in 8 cycles over 4 macros (0.125 each), close to the duty above. The
sense banks are read only for completions with sense data, which the workload
has none of.

The estimate is a saving of 37.3 mW. The sign-off's power check on the routed
layout of run 13 (commit cf23801, ``--only power``, not recorded) measured it:

=============================== ============ ============
Power at TT, bench workload     Release 1.0  Run 13
=============================== ============ ============
Block                           94.4 mW      57.3 mW
Macros' internal (clock pins)   41.2 mW      3.9 mW
Clock tree cells                5.1 mW       5.2 mW
Registers                       10.4 mW      10.4 mW
=============================== ============ ============

Nearly all of the saving is the model's charge on the clock pin, which a
production SRAM would not make when deselected. The rest is the toggling of
the 17 macro clock nets, about 25 fF of pin and 10 fF of wire each, some 0.3 mW
at 0.7 V. The tree's own power still rose by 0.1 mW, since it holds 41 more
cells and 17 more gates that are clocked in every cycle. Both figures rest on
the macros' typical-only views and are estimates.

What was checked
----------------

The design and bench checks ran on the RTL of commit 42d89e3 and passed. On
run 13's routed layout, which carries the same gates, the sign-off's
``structure``, ``equiv``, ``crossings``, ``gatesim`` and ``rtl`` checks passed, and the
project's equivalence check proved the placed netlist equal to the RTL. The
flow's own timing does not see the macros' clocks in shift mode, where the
gates' test enable is held at 1. The sign-off's slack check, which times them,
passed in both modes on run 13's layout. DRC, LVS and the static drop were not
run, and the layout of this run itself (commit ca6cd45) was taken only to
global route.
