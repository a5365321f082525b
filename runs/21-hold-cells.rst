Hold cells
==========

Release 1.2 placed 66,836 cells, of which 11,906 were hold cells, against
release 1.3's targets of 61,000 and 6,000. We first sorted the hold cells of
the release layout by the endpoint that each serves, then changed the tree,
the scan order and the hold repair in the order that the classes showed, and
judged each step on the routed layout with the sign-off's slack check. Every
step ran the flow from the clock tree on, at 4 threads, in the main build, and
the final step is commit e586f95 (final DEF ``0e2f93dd``).

Where the hold cells were
-------------------------

``make hold-classes`` times the final layout in both modes at both corners,
takes the worst hold path through the hold cells to each endpoint, and gives
each cell to the endpoint whose slack without the hold cells on its path is
the lowest. The mode and corner that needed a cell are those where that slack
is lowest. The arrivals are the launch and capture clocks at FF, medians over
the endpoints. On release 1.2's layout (run 20)::

  Class                            Cells   Ends  Launch ps  Capture ps  Needed by
  Port inputs                      1,020    635      143.5       184.4  func fast 740, func slow 280
  Scan shift                       6,731  5,005      148.4       183.7  func fast 6582, func slow 149
  Macro pins                       1,417  1,170      148.3       168.5  func fast 1417
  Gated capture, ungated launch      216    104      148.7       181.0  func fast 216
  The rest                         2,444  1,445      149.1       183.4  func fast 2444
  Total                           11,828
  Hold cells on no hold path: 78

The scan inputs are timed in both modes and their paths are the same in each,
so the functional mode comes first in the table. Shift paths took 57% of the
hold cells, and the gated captures fed by ungated launches only 2%.

The gated branches did not arrive late. ``make clock-arrivals`` gives the late
arrival at every register clock pin::

  Corner  Clock    Branch       Pins     Min     P10  Median     P90     Max
  fast    clk      gated       9,068   172.8   179.0   183.8   190.9   195.2
  fast    clk      ungated     2,292   177.1   180.1   183.8   189.8   194.6
  slow    clk      gated       9,068   298.7   307.1   314.0   323.8   327.5
  slow    clk      ungated     2,292   293.9   299.1   306.1   313.4   320.5

At FF, where hold binds, the medians are equal. The delay that hold needs comes
from the derates instead. A launch is timed early (0.95) and a capture late
(1.13), and clock reconvergence pessimism removal gives back only the shared
part of the two paths. Two flops on one leaf share everything, while two whose
clocks part near the root differ by about 0.18 of the rest, 30 ps at FF. The
placement-time scan order took its flops by place, across leaves and gates,
so almost every shift path paid that.

Steps
-----

=== ============================================== ====== ====== =============== =============
Run Change                                         Hold   Placed Sign-off setup  Sign-off hold
=== ============================================== ====== ====== =============== =============
0   Release 1.2 (run 20)                           11,906 66,836 +32.2           +5.4
1   Scan chains stitched again by clock leaf       6,416  60,977 n/r             n/r
2   Hold margin 5 ps at the tree and global route  6,099  60,516 n/r             n/r
3   Hold repaired at global route only             5,739  60,128 +34.7           +4.9
4   Hold margin 3 ps                               5,461  59,846 +50.4           +5.0
5   Macro gates moved up the tree                  5,355  60,036 n/r             n/r
6   As 5, with the builder's macro delay buffers   5,430  60,480 n/r             n/r
    taken out
7   The builder's macro delay buffers taken out    5,118  59,416 +50.8           +3.8
8   With the pin spans of run 22                   4,423  59,416 +32.5           -0.015, fails
9   Ends that miss repaired alone, at global route 3,778  58,736 n/r             n/r
10  Ends that miss repaired alone, also routed     1,115  56,266 +25.6           -0.53, fails
11  Hold margin 6 ps                               1,670  56,808 +31.7           +2.2
12  Hold margin 11 ps, setup margin 40 ps          2,750  58,095 +32.1           +6.2
13  Setup margin 45 ps, hold repair keeps 40 ps    2,708  58,304 +48.5           +6.3
    of setup
=== ============================================== ====== ====== =============== =============

Hold and placed cells are those of ``scripts/cell_count.py`` on each final DEF.
The sign-off columns come from ``signoff run --only slack`` (runs 7 and 13 also
``clocks`` and ``electrical``, all passing), in ps, setup at SS and hold at FF.

Step 1 stitches the chains again after the tree (the plan, Test). Shift-path
hold cells fell from 6,731 to 568, and 542 steps between leaves remain.

Steps 2 to 4 trim the repair. Hold repaired after the tree on placement's
estimates and again at global route took 360 more cells than one repair at
global route for the same sign-off slack.

Steps 5 to 7 clock the macros early, since their inputs have a hold time of
50 ps. Step 5 moved each macro's clock gate to a clock net up to 80 um away
whose arrival should bring the macro 25 ps ahead of its balanced place. The
long nets and their new loads undid most of it: one context bank came 31 ps
later instead. Both were dropped. The tree builder had put a delay buffer of
its own between the macro's buffer and the pin on nine macros, to balance them
with their taps, and taking those out alone (step 7) brought those macros
18 to 26 ps ahead at SS and took the macro-pin cells from about 1,000 to 548.
On the placement of the pin spans the builder did so on ten macros, the NCQ
table among them.

Step 8 merged the pin spans, and the sign-off's hold at FF failed by 0.015 ps
on ``u_store.segment_staging[4]`` to a segment bank's ``wd_in[4]``, where the
flow read +2.5 ps.

Steps 9 and 10 found the largest single cause. The router's hold repair also
pads the ends that meet the margin narrowly: 2,500 of the 4,400 cells of step
8 served ends whose slack before the repair at global route was 4 to 16 ps,
above the 3 ps margin. A hook now repairs the ends that miss alone
(``-hold_missed_only``), at global route and on the routed layout, and the
routed repair starts when the flow reads the margin missed, not 0. Step 10 then
failed at the sign-off by 0.53 ps.

Steps 11 and 12 set the margin from the gap between the flow and the sign-off
on the same layout. With both parasitics read into one timing session at FF on
step 10's layout, the sign-off's hold slack was below the flow's by::

  flow slack<  15 n  2561 min -5.32 p0.1 -5.17 p1 -4.21 p5 -3.21 med -0.65
  flow slack<1000 n 25155 min -10.16 p0.1 -8.01 p1 -5.71 p5 -3.63 med -0.52

The worst of the ends under 15 ps are the segment banks' data pins. The
sign-off's extraction reads about 9% less capacitance per net than the flow's
(median of the nets over 10 ohm) and 2% more resistance. A margin of 6 ps gave
+2.2 ps at the sign-off, and 11 ps keeps release 1.2's +5.4 ps.

Steps 12 and 13 bring setup back. With 10 ps in hand the setup slack on the
pin spans was +25.6 ps, on ``pl_seg_rsp_ready`` to the lookup answer's output
register, against +32.2 in release 1.2. Setup repair now aims 45 ps past the
clock, and hold repair keeps 40 ps of setup slack, since on the routed layout
it had taken setup from +36.6 to +31.9 ps.

After
-----

On the layout of step 13::

  Class                            Cells   Ends  Launch ps  Capture ps  Needed by
  Port inputs                        580    427      148.2       187.6  func fast 537, func slow 43
  Scan shift                         406    398      146.9       182.8  func fast 402, func slow 4
  Macro pins                         263    218      148.3       167.5  func fast 263
  Gated capture, ungated launch       49     48      147.2       176.2  func fast 49
  The rest                         1,405  1,383      149.4       183.9  func fast 1399, func slow 6
  Total                            2,703
  Hold cells on no hold path: 5

  Corner  Clock    Branch       Pins     Min     P10  Median     P90     Max
  fast    clk      gated       9,068   169.1   177.2   182.8   187.8   192.4
  fast    clk      ungated     2,292   178.2   180.1   182.8   192.2   198.9
  slow    clk      gated       9,068   300.3   308.7   314.1   320.8   327.9
  slow    clk      ungated     2,292   300.8   303.9   309.7   320.2   326.9

=================================== =========== ===========
Figure                              Run 20      Step 13
=================================== =========== ===========
Hold cells                          11,906      2,708
Placed cells                        66,836      58,304
Repair, other data nets             10,623      11,496
Repair, port nets                   1,749       2,084
Setup slack, sign-off, SS           +32.2 ps    +48.5 ps
Hold slack, sign-off, FF            +5.4 ps     +6.3 ps
Scan wiring between flops           14,128 um   25,247 um
=================================== =========== ===========

The input registers already sit at the mean arrival: the first registers
behind the pins capture at 187.6 ps at FF against 184 ps for the registers at
large. Their remaining need, 28 ps at the median end, is the derate on the
clock path of the port budgets' reference register, which they do not share.
The clock check allows a port register 5% of the period (55.6 ps) from the
mean, so clocking these registers about 28 ps early would fit it, and would
leave the input paths' setup to the entries (short wires from the pins) far
from binding. It was not tried in this release, and stays open.

The restitch broke the function
-------------------------------

The whole sign-off on the main build after step 13 failed its equivalence
check::

  FAIL  equiv        3 of 6 items passed, 267 s
          fail outputs: 1 of 568 outputs differ from the synthesised netlist: vq_cpl_data[48]
          fail registers: 733 of 11460 registers' next states differ from the synthesised netlist: ...

and the workload failed on the final netlist, so the power and drop checks
could not run. The netlist right after the restitch already differed, while
the placed one proved equal. At placement, repair had put some chains' last
flop behind buffers and inverters that drive logic as well as the
``scan_out`` port, and the restitch rewired the first of them to the new last
flop, which then drove that logic. It now rewires the port, or the buffers that
serve the port alone (commit 37e1fb9). The netlist after the restitch and the
final netlist of the rebuilt layout prove equal to the RTL. Steps 1 to 13 ran
with that fault on 20 nets, which changes the timing of those nets alone, and
their figures are kept as measured. The layout rebuilt with the fix is that of
release 1.3 (run 23).

The static drop
---------------

With the fix, the whole sign-off on the main build (commit 37e1fb9, final DEF
``e2061291``, 2,759 hold cells and 58,068 placed cells) passed every check but
the static drop and ``record``::

  FAIL  ir           1 of 2 items passed, 874 s
          fail drop/VDD: 2.6244 % (at most 2.5), 18.4 mV at load_slew18843 (255.42, 190.35)

The worst point lay in the pocket of logic between the NCQ table and the north
east corner, beside the top of the ``pl_rsp`` span, where the matcher's input
stage and its port-net buffers had gathered. That corner is the point of the
mesh farthest from the 85 um bumps, and release 1.2 read its 2.39% on the NCQ
table beside it. ``pl_rsp`` moved directly above ``pl_cmd`` (commit 57631e0),
and on that layout ``signoff run --only slack,power,ir`` passed::

  VDD worst 2.390% at u_store.u_ncq_table.u_macro (244.644, 171.408)
  VSS worst 2.099% at u_store.g_segment[1].u_bank.u_macro (37.608, 41.904)
  figures: power_mw=49.089 period_ns=1.111 setup_slack_ns=0.042144 hold_slack_ns=0.006309

That layout has 3,449 hold cells and 59,247 placed cells. Its port inputs sit
further from the matcher and the NCQ table, and their paths took more delay
cells. It is the layout of release 1.3.

What failed or was not checked
------------------------------

Steps 5 and 6 failed as described. Steps 8 and 10 failed the sign-off's hold
check by 0.015 and 0.53 ps, step 13 the equivalence check and the fixed layout
the static drop. The scan wiring between flops nearly doubled,
since the chains now follow leaves rather than the shortest path. The project's equivalence check in CI proves the placed netlist, which comes
before the restitch, so it could not see the fault. Apart from the checks named
above, the steps ran no sign-off, and release 1.3 (run 23) ran the whole of it
on the final commit.
