Data-net repair buffers
=======================

Release 1.0 (commit b31ba7a) places 77,432 cells, and the release 1.1 goal is
70,000. The largest class is the repair of data nets under 32 pins: 17,405
buffers and inverters at placement and 16,621 in the final layout. We measured
where they stand and why, and changed placement so that most of them are no
longer needed. Each layout below was built with ``make synth place cts
global-route`` (then ``final``) in its own build folder, and counted with

::

  python3 scripts/cell_count.py --platform $FLOW_HOME/platforms/asap7 \
    --def build/flow/place.def --drivers

The ``--drivers`` option, added for this run, sorts the data-net repair by the
cell that drives each signal, the pins that the signal reaches and its span
(the half perimeter of all its cells). The unchanged commit rebuilt release
1.0's placement byte for byte. Trials without a commit of their own were made
on scratch copies of the scripts with one setting changed.

Cause
-----

Three quarters of the repair hang behind the scan flops. In release 1.0's
placement, signals driven by SDFHx1 carry 13,065 of the 17,405 cells, and
15,019 of all of them stand behind a driver of x1 strength. Synthesis maps
93% of the cells to RVT, the flops included. The signals are short as a rule:
5,349 of them span less than 40 um and still take 7,093 cells, while the 1,518
signals of 80 um and more take 8,300, one for every 23 um of span.

================ ========= ===========
Span             Signals   Repair cells
================ ========= ===========
under 10 um      2,545     3,358
10 to 20 um      1,491     1,920
20 to 40 um      1,313     1,815
40 to 80 um      972       2,012
80 to 160 um     1,361     6,743
160 um and more  157       1,557
================ ========= ===========

Nearly all of these cells come from timing-driven global placement, whose own
repair adds 21.4% of cell area in its first pass (GPL-0107). 22,395 repair cells
of the whole layout carry its ``rebuffer`` names and 1,123 the ``load_slew``
names of the later ``repair_design`` calls. To see which limit binds, we placed
once with the placer's repair turned off (``-keep_resize_below_overflow 0``) and
let ``repair_design`` work alone:

::

  [INFO RSZ-0034] Found 5402 slew violations.
  [INFO RSZ-0036] Found 16 capacitance violations.
  [INFO RSZ-0038] Inserted 10753 buffers in 5653 nets.
  worst slack max -120.5

No net broke the fanout limit, since neither Liberty nor the constraints give
one. The transition limit binds, and timing asks for the rest. Both come back
to weak and slow drivers. The table gives the output transition at SS (input slew
20 ps, worse edge) from the kit's tables, the load at which it reaches 100 ps,
and the delay at 5 fF with the 1.13 late derate. The derate lengthens delays,
not transitions. A signal of the median kind (four pins within about 15 um)
loads its driver with about 5 fF of pins and wire.

============== ====== ====== ====== ====== ============ ==================
Cell           2 fF   4 fF   6 fF   8 fF   100 ps at    Delay at 5 fF (ps)
============== ====== ====== ====== ====== ============ ==================
SDFHx1, RVT    47.1   74.0   100.6  127.6  6.0 fF       127.4
SDFHx1, LVT    38.1   60.1   81.9   103.9  7.7 fF       96.4
SDFHx2, RVT    42.7   54.8   66.7   80.1   11.0 fF      128.4
SDFHx2, LVT    34.0   43.6   53.9   64.9   14.4 fF      92.3
SDFHx4, RVT    29.7   33.1   39.5   46.3   23.9 fF      93.6
INVx1, RVT     33.4   60.7   88.4   116.6  6.8 fF       48.4
NAND2x1, RVT   39.6   67.4   95.6   123.9  6.3 fF       54.5
AO32x1, RVT    37.6   64.7   92.1   119.9  6.6 fF       77.8
BUFx2, RVT     20.6   34.2   48.0   62.0   13.4 fF      49.1
============== ====== ====== ====== ====== ============ ==================

Placement could not size the flops, because ``SDF*`` is in the placement's
dont_use list, so the only remedy left to it was a buffer. Freeing the SDFH cells for
sizing alone did not change this (68,994 cells, with 15 flops resized), since
the repair prefers to buffer. A lower price of area per period (68,983 cells)
and ``-spend_slack 1`` (68,995 cells, setup -28.1 ps) did not move the count
either.

Fix
---

Placement now gives every scan flop one stronger cell, right after the scan
swap and before any placement, so that the placer times and repairs the
design with it (``scan_flop_cell`` in ``flow/settings.tcl``). We tried the
kit's other scan flops at placement, and x2 and x3 flops from synthesis:

======================== ============ ================ ===================
Scan flop                Placed cells Data-net repair  Setup, placed (ps)
======================== ============ ================ ===================
SDFHx1, RVT (release)    69,054       17,405           +30.7
SDFHx2, RVT              66,119       14,461           +1.4
SDFHx3, RVT              66,172       14,436           -13.3
SDFHx4, RVT              63,646       12,124           +24.0
SDFHx2, LVT              64,174       12,271           +56.9
x2 RVT from synthesis    65,775       14,513           +11.8
x3 RVT from synthesis    66,785       14,733           +18.1
x1 LVT from synthesis    66,696       14,810           -3.7
======================== ============ ================ ===================

SDFHx4 saved most, but its clock pin has 0.58 fF against 0.45 fF and takes
about 60% more energy a cycle, and its output twice as much. The sign-off's
power rose from 94.4 to 99.9 mW with it (registers 10.4 to 15.1 mW, clock tree
5.1 to 5.9 mW). SDFHx2 in LVT has the x1's clock pin, drives 14 fF within the limit
and is as fast as the x4, so it is the cell that placement now uses. Its
leakage does not show at the sign-off's typical corner.

The rest of the repair is on long signals. With the pruned choice of
buffers, the repair put a BUFx2 or BUFx3 on every 23 to 24 um of their span.
Placement now sets ``set_opt_config -disable_buffer_pruning 1``, which the database keeps for
the later stages. With the LVT x2 flops this took placement from 64,174 to
62,468 cells, and with the x4 flops from 63,646 to 61,788, where the spacing on
long signals grew to 28 um.

Results
-------

Release 1.0 is the layout of b31ba7a. "x4" is commit 265e5f7, "x4, all
buffers" commit e61903a and "x2 LVT, all buffers" commit 75f0e71. The counts
at placement are before clock tree and hold repair. The last three columns are
whole layouts. The x4 form is counted after global routing, and its final
layout held the same number of cells.

================================ ======== ======== ======== ======== ========= ======== ========
Class                            Release  x4       x4, all  x2 LVT,  Release   x4, all  x2 LVT,
                                 place    place    buffers  all      final     buffers  all
                                                   place    place              routed   final
================================ ======== ======== ======== ======== ========= ======== ========
Registers                        11,443   11,443   11,443   11,443   11,443    11,443   11,443
Logic                            25,587   25,529   25,796   25,867   25,972    26,306   26,107
Flop output inverters            7,763    7,972    7,825    7,778    7,262     7,543    7,496
Repair, core reset               164      160      175      205      177       174      205
Scan enable tree and repair      440      429      427      407      437       428      408
Repair, wide nets                3,622    3,706    3,559    3,536    3,647     3,547    3,556
Repair, other data nets          17,405   12,124   10,374   10,767   16,621    10,363   10,845
Repair, port nets                2,301    1,954    1,860    2,136    1,862     1,767    1,823
Hold cells                       0        0        0        0        8,908     6,866    6,787
Clock tree                       0        0        0        0        575       636      576
Port buffers                     0        0        0        0        199       222      195
Other (clock gates, ties)        329      329      329      329      329       329      329
Placed cells                     69,054   63,646   61,788   62,468   77,432    69,624   69,770
Setup, flow (ps)                 +30.7    +24.0    +22.2    +46.5    +18.2     +28.9    +19.9
Hold, flow (ps)                                                      +4.7      +10.0    +10.3
Setup at SS, sign-off (ps)                                           +26.0     +37.6    +35.9
Hold at FF, sign-off (ps)                                            +4.2      +7.6     +8.8
Power, sign-off (mW)                                                 94.4      99.9     94.7
================================ ======== ======== ======== ======== ========= ======== ========

The flow's setup and hold are its own figures at placement (ideal clocks) and
after global routing. The sign-off figures are from ``signoff run --only
slack,electrical`` and ``--only power`` on the final layouts, and release 1.0's
are those of run 11. Both ``electrical`` runs passed.

Spread between runs
-------------------

The placer's seed moves the placed count by a few hundred cells, the count
after hold repair by up to 1,700 and the slack by up to 18 ps. We placed three
seeds of each form (``global_placement -random_seed``) and took them through
global routing.

============================ ============== ============== ==============
Seed                         1              2              3
============================ ============== ============== ==============
Release 1.0, cells           77,432         76,141         75,733
Release 1.0, setup / hold    +18.2 / +4.7   +22.2 / +10.0  +23.4 / +10.0
x4, all buffers, cells       69,624         69,746         70,349
x4, all buffers, setup/hold  +28.9 / +10.0  +10.7 / +10.1  +13.5 / +1.1
x2 LVT, all buffers, cells   69,770         70,172         69,913
x2 LVT, setup / hold         +19.9 / +10.3  +29.6 / +10.0  +24.6 / +10.0
============================ ============== ============== ==============

The hold repair itself varies most. Release 1.0 ended with 6,010 to 8,908 hold
cells over the three seeds, so part of the gain in the seed of the flow (7,662
cells) is luck of the hold repair. Over the three seeds the mean fell from
76,435 to 69,952 cells, by 6,483.

What failed or went unchecked
-----------------------------

The count after global routing is at the goal rather than under it. Over
three seeds the final form ended with 69,770, 70,172 and 69,913 cells, and the
x4 form with 69,624 to 70,349. Most of the data-net repair that is left
(6,776 of 10,767 cells at placement) stands on signals of 80 um and more, which
stronger drivers do not shorten. Synthesis still times the flops as DFFHQNx1
in RVT, so its own estimate does not see the change.

Of the sign-off, only ``slack``, ``electrical`` and ``power`` ran on the final
layouts. On the placement of commit 75f0e71 the early sign-off and the
floorplan check passed, and the equivalence check proved the placed netlist
equal to the RTL (run outside the make flow with 4 threads, since the job file asks for 6).
DRC, LVS, IR drop, the routed netlist's equivalence, the scan shift, the bench
and the hand-off views were not run. Leakage at SS was not looked at. The LVT flops leak
more there, and the sign-off's power is at the typical corner.
