Data-net repair
===============

After runs 26 to 29 the data-net repair is still the largest class that does
not carry logic: 10,038 cells on other data nets and 2,285 on wide nets, and
4,334 inverters behind the QN-only scan flops, against 54,748 placed cells.
Run 15 found most repair behind x1 scan flops, and every scan flop has been an
SDFHx2 in LVT since. This run measured the repair again by driver and span, and
tried the remedies that the measurement pointed to, at 4 threads in run
folders of their own.

Measurement
-----------

``make repair-by-driver`` (``scripts/repair_by_driver.py``) traces each repair
cell back through other repair cells to the first driver that is not repair,
and takes the span as the half perimeter of that driver and the sinks past the
repair tree. It fails when its total differs from the cell count's classes, or
when a cell differs between the DEF and the netlist, as it did on a netlist
with one buffer resized, on a DEF cut short in its nets and on a garbled net
statement. On the layout of commit 8825a0a (58,166 placed cells), the repair
cells of both classes:

=================================== ========== ====== ====== ======= ====== ====== =======
Original driver                     Other data Wide   All    <20 um  20-50  50-100 100 up
=================================== ========== ====== ====== ======= ====== ====== =======
Logic                               4,015      1,963  5,978  565     2,094  2,193  1,126
Scan flop QN, directly              3,976      268    4,244  654     971    1,599  1,020
Behind the flop output inverter     2,739      179    2,918  108     290    1,196  1,324
Hold cell                           387        0      387    55      255    73     4
All                                 11,117     2,410  13,527 1,382   3,610  5,061   3,474
=================================== ========== ====== ====== ======= ====== ====== =======

Only 10% of the repair is on nets under 20 um. On longer nets there is one
repair cell every 18 to 25 um of span, whatever the driver, an SDFHx2, an
inverter of any size from x1 to x13, or logic, while a BUFx2 reaches the
100 ps limit at about 60 um. 12,645 of the 13,527 cells carry the names of the
placer's timing-driven repair, whose first pass adds 16.9% of cell area. Of the
7,162 flop-driven repair cells, 4,260 serve nets into the macros, and the
largest group is the segment staging register into the segment banks: 1,046
cells on 199 nets of three sinks, two banks' ``wd_in`` and a scan input, 71 um
on average. Sense staging and context staging take 530 and 339.

So a stronger flop or fewer inverters behind the flops could touch only the
short nets, about 760 flop-driven cells, and taking an inverter out would
largely move its share into repair. The measurement points at the spans and at
the placer's own buffering.

Tries
-----

Each try ran the flow from placement, one at a time. A and B ran on the flow
of commit fb0d92c against its own layout (base 1), and C on that of commit
b99a27c against its own (base 2).

================================== ========= ========= ========= ========= =========
Final figure                       Base 1    A         B         Base 2    C
================================== ========= ========= ========= ========= =========
Placed cells                       54,770    54,371    54,865    54,748    54,168
Repair, other data nets            10,013    9,617     9,666     10,038    8,975
Repair, wide nets                  2,284     2,103     2,161     2,260     2,133
Repair, port nets                  1,756     1,993     1,696     1,758     1,464
Flop output inverters              4,334     4,309     4,526     4,333     4,904
Hold cells                         1,094     1,283     1,471     1,049     1,179
Setup, SS (ps)                     +47.5     +44.7     +40.6     +43.6     +44.9
Hold, FF (ps)                      +5.1      +5.1      +3.0      +5.1      +5.0
Electrical misses, final           0         0         3 slew    0         1 clock
================================== ========= ========= ========= ========= =========

- A: placement density 0.65 in place of 0.50. Only the logic-driven repair fell
  (5,478 to 4,984). The flop-to-macro repair did not move (6,622 to 6,572),
  since the macros set those spans, and 399 cells is within the spread that run
  15 saw between placements.
- B: the placer's timing-driven repair kept only below an overflow of 0.2. Its
  one remaining pass still added 15.6% of cell area, and the layout kept three
  slew misses and missed the hold margin.
- C: the placer's timing-driven repair off (``-keep_resize_below_overflow 0``).
  The data-net, wide-net and port-net repair fell by 1,484 cells, 11%, but
  571 more inverters and 130 more hold cells came back, and a different tree left the
  region net ``clk_region_0`` at 60.15 ps on ``clk_tap_1_buffer/A``, over the
  60 ps clock limit, which the routed repair cannot mend on the trunk.

None was taken into release 1.5. C is the remedy that the measurement points
to, and its clock slew miss comes from the trunk's region net, whose slew the
flow does not hold before routing. It needs a trunk slew check at the tree
stage before it can go in, which we leave to a later release.

Across release 1.5 the data-net and wide-net repair fell from 13,527 to 12,298
cells on base 2, 9%, mostly through the fitted estimates of run 26.

What only the RTL could remove
------------------------------

The repair into the macros follows from where the staging registers sit
against the two macro rows: one segment staging register feeds two banks and
a scan input across about 71 um. A copy of the staging register for each bank,
beside it, would take most of those 1,046 cells, but it is an RTL change, and
the RTL is locked for this release. It is written down for a later one.

What was not checked
--------------------

Every try ran on one placement only, without sign-off, and the SLVT share was
not counted on them. Buffer choice and a maximum wire length for the repair
were not tried. The script reads a DEF net statement whose name is missing
without complaint, since the cell count's reader, which it shares, takes the
first parenthesis for the name.
