Cell count as placed
====================

The requirement estimates about 48,000 standard cells as placed. The layout of
run 07 (commit 307a045) places 76,817, fill and taps aside, against 45,599
logic cells in the sign-off count. We wrote ``scripts/cell_count.py`` to see
where the difference comes from. It reads a placed or routed DEF and sorts
every cell into a class: registers, logic, the inverter behind a flop's QN,
repair buffers by the signal that they carry back to its source, hold cells,
the clock tree and port buffers. A signal that reaches 32 pins or more through
its buffers counts as a wide net. Run it as

::

  python3 scripts/cell_count.py --platform $FLOW_HOME/platforms/asap7 \
    --def build/flow/place.def build/flow/final.def --name place final

Where the cells are
-------------------

Most of the excess is not on the control nets. The core reset reaches only
1,693 pins, since synthesis folds the synchronous reset into shared terms of
the hold multiplexers, and its repair takes 156 buffers. scan_en takes 1,334,
and nets of 32 pins or more another 3,588. The bulk is 17,437 buffers on data
nets of fewer than 32 pins. Timing-driven global placement puts most of them
in, for timing and for the transition, load and fanout limits on x1 drivers
(the placer reports 21 to 23% more cell area for them), and the later repairs
keep most of them. Every register also has an inverter behind its QN wherever
its readers need the true value, 7,468 in all, and hold repair adds 6,408
delay cells.

Flop output inverters
---------------------

Every scan flop of the kit has QN alone, so synthesis maps each register to
DFFHQN and puts an inverter behind it. We tried to take these out at
synthesis, with the layout run to placement each time.

- Without the rule that each register stores its own value, the netlist was
  byte for byte the same, since the register setting that pairs registers by
  name with the RTL already keeps their polarity.
- With registers left free to the optimizer, no register stored its
  complement either (the register record still shows every QN as inverted).
  The logic shrank by 1,600 cells, but the placed count fell by only 662 and
  the placed slack by 49 ps. ("Free" in the table.)
- The inversion can merge into the hold multiplexer (AO32 with the flop's own
  value fed back) only through AOI32 and its kind, which the kit has in
  fractional drives alone (xp33). These are barred because they crowd the pins.
  With the inverting fractional cells allowed, 5,100 of the inverters went,
  but the weak cells took 3,000 more logic cells and 4,300 more repair buffers,
  and the placed slack went negative ("Xp cells"). With free registers as well
  ("Xp, free"), the count fell by 1,794, still with negative slack and 18
  misses of the transition or load limits at placement.

We took the last form on through the whole layout with the scan enable tree
below. The sign-off's ``rtl``, ``equiv``, ``gatesim``, ``crossings`` and
``structure`` checks passed on it, since no register holds its complement. It
ends with 2,184 flop output inverters instead of 7,578, but with 5,500 more
repair buffers on data nets and 1,000 more logic cells, so the final count was
75,295 against 75,508 for run 08 (and 74,718 against 75,551 in an earlier pair
of runs), within the spread between runs, with the placed slack at -20.7 ps.
The cell area did fall by 6% (9,428 against 10,040 um2). A count within the
spread does not pay for cells that the project bars for crowding the pins, so
synthesis stays as it was. The scan shift and the project's equivalence check
were not run on this form.

Reset copies
------------

We gave each of the six units its own copy of the reset stage after the
synchronizer, in a copy of the RTL. The matcher alone takes 1,195 of the
reset's pins, so its copy still needed 140 buffers, and the reset repair grew
from 155 to 231 cells. With the resynthesis the placed count rose by 1,457
against the same tree without the copies. The RTL stays as it was.

Placement without its own repair
--------------------------------

With timing-driven placement told to leave the netlist alone, the placed count
fell to 58,826, with the scan enable tree, but the placed slack was -84.3 ps.
Timing repair after the clock tree then inserted 12,400 buffers, and after
global routing the layout held 75,434 cells against 75,551 for the first form
of the tree with the placer's repair. The 117 cells are within the spread between runs, so
placement keeps its repair.

Scan enable tree
----------------

scan_en reaches all 11,443 scan flops, and timing-driven placement buffered it
into a tree up to 24 buffers deep, with 1,235 cells at placement and 1,334 in
the end. ``flow/scan_enable_tree.tcl`` now plans it after timing-driven
placement, whose repair leaves the net alone. Leaves of BUFx16f drive at most
40 flops within 20 um, branches of BUFx12f at most six buffers each within
twice the reach of the level below, and one buffer beside the port drives the
root. The planned buffers are dont_touch from the start, so that repair cannot
shrink them. Placement then repairs what is left with the case analysis
lifted, and the tree, with the buffers that this repair added to it, is held
dont_touch, because timing repair after the clock tree otherwise shrinks its
buffers and buffers them again (it added 850 cells in one trial). The tree
holds 411 planned buffers and 19 repair buffers, and its worst transition at
placement is 76 ps by the placer's estimate.

The first form of this change (commit f467591) held every buffer below scan_en
after placement, including synthesized ones in the logic that scan_en feeds,
and let repair shrink planned buffers first. On the trial synthesis above this
left 18 clock-gate and logic pins at up to 142 ps at SS in the sign-off's
``electrical`` check. Commit 01fd252 holds only the planned buffers and those
that repair added.

Counts by class
---------------

Counts at placement. Run 07 is commit 307a045. The trials and run 08 start
from a synthesis of the same RTL, unchanged since commit e74ac1a, with the same
outline and settings. "Tree, first" is the planned tree in a first form
(BUFx12f leaves of up to 48 flops, not held after placement), and "Tree,
resets" adds the reset copies to it.

================================ ======== ======== ======== ======== ======== ======== ========
Class                            07 place Free     Xp cells Xp, free Tree,    Tree,    08 place
                                                                     first    resets
================================ ======== ======== ======== ======== ======== ======== ========
Registers                        11,443   11,443   11,443   11,443   11,443   11,448   11,443
Logic                            25,592   24,412   28,632   26,658   25,586   25,199   25,586
Flop output inverters            7,772    7,585    2,653    2,441    7,785    8,434    7,785
Repair, core reset               163      248      161      179      155      231      155
Scan enable tree                 0        0        0        0        289      289      411
Repair, scan enable              1,235    1,251    1,322    1,230    96       137      19
Repair, wide nets                3,662    3,152    3,196    2,589    3,640    4,150    3,641
Repair, other data nets          17,069   18,131   21,364   20,692   17,163   17,600   17,175
Repair, port nets                2,283    2,334    2,035    2,193    2,322    2,448    2,319
Other (clock gates, ties)        329      330      329      329      329      329      329
Placed cells                     69,548   68,886   71,135   67,754   68,808   70,265   68,863
Setup slack at placement (ps)    +71.1    +21.7    -10.7    -4.1     +64.4    +36.5    +66.8
================================ ======== ======== ======== ======== ======== ======== ========

The synthesis that drops the polarity rule placed exactly as run 07 and has
no column of its own.

================================ ============ ============
Class, final layout              Run 07       Run 08
================================ ============ ============
Registers                        11,443       11,443
Logic                            25,750       25,866
Flop output inverters            7,468        7,578
Repair, core reset               156          154
Scan enable tree                 0            411
Repair, scan enable              1,334        21
Repair, wide nets                3,588        3,655
Repair, other data nets          17,437       17,068
Repair, port nets                2,020        2,075
Hold cells                       6,408        6,146
Clock tree                       689          576
Port buffers                     195          186
Other (clock gates, ties)        329          329
Placed cells                     76,817       75,508
================================ ============ ============

Run 08 is the layout of commit 01fd252. It placed 68,863 cells and ended with
75,508, 1,309 fewer than run 07. Of these, 900 are the scan enable's, and the
rest is the spread between runs. The flow's own figures: setup slack +66.8 ps
at placement (ideal clocks), +2.1 ps after the tree and +13.7 ps after global
routing, and hold +10.0 and +10.5 ps. After global routing only one clock pin
of a macro's buffer reads over its limit (63 ps against 60), as in run 07, and
the final layout has no transition or load miss. Global routing left 24 gcell
edges over capacity (36 in run 07), and the router ended with 0 violations.

::

  Scan enable tree: 11452 pins under 329 leaf buffers
  worst slack max 66.8
  Router violations: 0
  PASS  electrical   13 of 13 items passed, 278 s
  PASS  slack        36 of 36 items passed, 279 s
  figures: period_ns=1.111 setup_slack_ns=0.031458 hold_slack_ns=0.002709

The sign-off's ``slack`` and ``electrical`` checks passed on run 08, with
setup +31.5 ps at SS and hold +2.7 ps at FF, the latter on a path from a scan
input port. Its ``equiv``, ``structure``, ``crossings``, ``placement``,
``routing``, ``grid``, ``clocks``, ``corners`` and ``parasitics`` checks passed
too. The scan shift passed on all 20 chains, the placed netlist is proved
equal to the RTL, and the project's grade and floorplan checks and the early
sign-off on the placed DEF passed. The layout already holds the clock nets
above the leaf buffers to M6 and M7 in routing (commit 85b1dc6), and all 59 of
them pass the clock-layer check.

What stays open
---------------

The count is still about 27,000 above the estimate. Most of it is the repair of
ordinary data nets for timing and for the electrical limits, the flop output
inverters and the hold repair, and none of these moved here. Letting synthesis
size its drivers for the limits, or a scan flop with a true output, would be
the next place to look.

Run 08 had no whole sign-off run. DRC, LVS, IR drop, power, the bench,
``gatesim`` and the RTL comparison were not run on it. The hold slack at FF is
thin (+2.7 ps, on a path from a scan input port, against +9.5 ps in run 07).
The placement stage's inputs in the make fragment do not yet name
``flow/scan_enable_tree.tcl``, so a change to that file alone does not rerun
placement.
