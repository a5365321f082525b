Clock tree depth
================

The core clock of release 1.0 reached its registers after 12 or 13 cells, 349
ps at SS. Under the grade's derates (1.13 late, 0.95 early) every picosecond of
the tree below the common point of two registers widens the early and late
spread that hold repair pays for, and the port inputs, whose hold budget is 0,
pay for it out of their setup slack. The release has 8,908 hold cells.

Cause
-----

We walked the tree of the release layout at global route from ``clk`` through
its buffers and gates, and read each cell's arrival at SS with the derates:

====== ===== ================== ==================================================
Level  Cells Mean arrival (ps)  What is there
====== ===== ================== ==================================================
1      1     32                 Root buffer under the pin
2      1     57                 Builder's repeater on the 76 um root net
3      1     82                 Spine buffer
4-9    32    109-265            Regions and taps, with the builder's stages on
                                the spine net (BUFx4, BUFx4, BUFx12f, BUFx12f
                                before the west and east regions)
10-13  544   298-397            Builder's trees below the taps, leaf buffers
====== ===== ================== ==================================================

A level costs 25 to 35 ps at SS. The trunk by hand is four levels, but the
builder put two to four repeaters of its own on the trunk's nets, because its
limit between tree cells was 60 um and the trunk runs 76 um from root to spine
and up to 96 um from the spine to the regions. It then balanced every branch to
the slowest one. The taps were also unequal: the band's centre tap drove 2,687
sinks and the smallest channel mouth tap 215, so the large taps needed five or
six levels below them and the small ones were delayed to match.

Fix
---

Commit cf23801 changes two things.

* A tree cell may drive 120 um. The builder then no longer chains repeaters
  along the trunk's nets. It still adds one stage on the root's and the
  spine's nets, to balance the gates and the far region. On global-route wires
  its nets read at most 60.9 ps (a sense bank's clock pin in rebuild A below),
  against 67.4 ps on a tap's input in the release flow, and the routed layout
  passes the sign-off's electrical check.
* The trunk is built over the registers. The spine stands at the registers'
  middle, and the registers are split into two regions and twelve taps in each
  of equal count (383 sinks), by halving across the wider side each time. Each
  tap stands on the register nearest its group's middle. The register clock
  gates move to their registers' middle and hang on the spine, or on the root
  where their registers spread over more than half the core width (stage 5,
  stage 6 and segment staging). The macro gates hang on the nearest tap.

The trunk's cells remain dont_touch, and every net above the leaf buffers keeps
to M6 and M7. The grade check on the routed layout found 43 such nets and
passed all 97 items. The pre-global-route hook was not changed.

Trials on the way
-----------------

Each was run on the same placement. Latencies are the registers' mean arrival
at SS without derates, and the spread is their range, at global route unless
marked CTS.

=============================================== ======== ========= ===========
Tree build                                      Latency  Spread    Delay cells
=============================================== ======== ========= ===========
Release trunk with the macro gates (run 12)     379 ps   31 ps     6,713
The same, 120 um between cells                  290 ps   42 ps     5,796
Sixteen equal taps, 60 um (CTS)                 371 ps   29 ps     n/r
Equal taps, trunk nets skipped (CTS)            263 ps   178 ps    n/r
Trees on the taps and gates only                262 ps   95 ps     8,247
Four regions of six taps, 120 um                287 ps   33 ps     6,595
Two regions of eight taps, 120 um               257 ps   31 ps     5,646
Two regions of twelve taps, 120 um              269 ps   24 ps     6,280
The same, leaf clusters of 40 sinks (old trunk) 296 ps   41 ps     5,476
=============================================== ======== ========= ===========

Skipping the trunk's nets makes the builder stop with an error for each of them
(CTS-9354), which the flow does not let pass, and without its balance the
gated branches came out 100 to 180 ps late. Building trees only on the tap and
gate nets avoided the error, but the builder then left the trunk's long star
nets to themselves, and they read up to 148 ps of slew at global route. Two
regions of eight taps were the shallowest but left four clock pins over 60 ps
at global route, and twelve taps left none. With the macro gates on the
nearest region rather than the nearest tap, one rebuild read 82 ps on the clock
pin of the west sense bank's gate, which the builder feeds from a region's net
55 um away, so they hang on taps, at 10 ps more latency. With the macro gates on
taps, eight taps a region no longer gained (268 and 272 ps on two placements)
and left the sense staging gate's clock pin at 70 ps, so twelve stay.

Before and after
----------------

"Before" is the release flow on this worktree, which rebuilt release 1.0's
layout exactly (8,908 hold cells and 77,432 placed cells, as in run 10). Run 12
is the macro gates alone. The figures are the flow's own, in ps, and hold is
the worse of the two corners.

=============================================== ============ ============ ============
Figure                                          Before       Run 12       Run 13
=============================================== ============ ============ ============
Builder latency range                           343-361      367-391      274-288
Path depth                                      12-13        13-14        8-10
Register latency at GRT, SS / FF                355 / 211    379 / 227    279 / 168
Register spread at GRT, SS                      38           31           25
Macro clock arrival at GRT, SS                  351-387      365-393      263-291
Setup / hold at CTS                             15.9 / 2.2   11.4 / -5.2  27.0 / 10.0
Setup / hold at GRT                             18.2 / 4.7   7.7 / 0.9    34.5 / 10.5
Clock pins over 60 ps at GRT                    4            1            0
Setup, SS, routed (flow's final timing)         26.0         n/r          39.1
Hold, SS / FF, routed (flow's final timing)     10.3 / 4.2   n/r          20.4 / 7.5
Hold cells                                      8,908        6,922        6,744
Clock tree cells                                575          605          616
Repair, other data nets                         16,621       17,869       18,001
Placed cells                                    77,432       77,335       77,402
=============================================== ============ ============ ============

The class counts come from ``scripts/cell_count.py`` on the global-route DEF
(run 12) and the final DEF (before and run 13). Hold repair now meets its 10 ps
margin everywhere after the tree, where before it stopped short on the port
inputs to keep their setup. The enables of the macro gates meet setup by
+62.0 ps or more, and the worst hold into a macro input at FF is +20.6 ps
(+18.8 ps before).

The builder's own figure of the largest slew at a register (125 ps) is the
sense banks' clock pins on placement wires, before their nets get the trunk's
layers and spacing. On global-route wires they read 55 to 61 ps.

Sign-off checks on the routed layout
------------------------------------

The layout of commit cf23801 was routed through the flow's final stage at 4
threads in this worktree, and the sign-off ran its ``slack`` and
``electrical`` checks (``--out build/signoff/slack``), then ``clocks``,
``power``, ``structure``, ``equiv``, ``crossings``, ``gatesim`` and ``rtl`` in
folders of their own, and the early checks on the placed design. All passed.
None of these runs was recorded.

::

  PASS  electrical   13 of 13 items passed, 342 s
  PASS  slack        36 of 36 items passed, 343 s
  figures: period_ns=1.111 setup_slack_ns=0.042125 hold_slack_ns=0.008944
  PASS  clocks       16 of 16 items passed, 1324 s
  PASS  power        4 of 4 items passed, 352 s
  PASS  structure    6 of 6 items passed, 34 s
  PASS  equiv        6 of 6 items passed, 60 s
  PASS  crossings    7 of 7 items passed, 68 s
  PASS  gatesim      24 of 24 items passed, 330 s
  PASS  rtl          6 of 6 items passed, 419 s

=============================================== ============ ============
Sign-off figure                                 Run 10       Run 13
=============================================== ============ ============
Setup slack, func, SS                           +26.0 ps     +42.1 ps
Hold slack, func, FF                            +4.2 ps      +8.9 ps
Clock latency, SS / TT / FF                     349.0 /      273.9 /
                                                259.2 /      204.4 /
                                                208.7 ps     165.9 ps
Clock skew                                      23.9 ps      19.1 ps
Port register skew                              13.9 ps      9.7 ps
Clock slew, TT                                  29.0 ps      28.1 ps
Power at TT, workload                           94.4 mW      57.3 mW
=============================================== ============ ============

The worst hold at FF is no longer a port input but a scan shift path inside the
decoder's input buffer (``entry_data[1][107]`` to ``entry_data[1][111]``).

Two rebuilds
------------

Each rebuild moved the ``clk`` pin 0.4 um, east in A and west in B, as a local
edit of the floorplan script that was not kept, and ran floorplan to global
route from the same netlist. In run 10 a move of the clock pin by 0.4 um came
with a tree of 349 ps against 296 ps before.

=============================================== ============ ============ ============
Figure                                          Run 13       Rebuild A    Rebuild B
=============================================== ============ ============ ============
Register latency at GRT, SS / FF                279 / 168    281 / 168    268 / 162
Builder latency range                           274-288      276-288      262-288
Register spread at GRT, SS                      25           23           34
Setup / hold at GRT                             34.5 / 10.5  35.6 / 10.1  18.2 / 10.5
Delay cells (HB) at GRT                         6,460        6,618        6,489
Clock pins over 60 ps at GRT                    0            1 (60.6)     1 (60.2)
=============================================== ============ ============ ============

The delay cells here are the kit's HB cells alone. The hold-cell class of the
count above also holds the buffers that hold repair inserted, 6,744 for run 13.

What stays open
---------------

The latency is 268 to 281 ps, not 250. The deepest branches are now the builder's
trees below the taps and the gated trees, and the trunk's long nets still cost
about 40 ps a level at SS.

Hold cells fell by 2,164, but the placed count did not fall, because repair of
data nets rose by 1,380 cells. At placement the two netlists carry the same
repair (17,405 and 17,060 cells on data nets). The rise comes in the setup
repair after the tree, which starts from 161 failing ends at -50.2 ps (the
command output register behind ``pl_cmd_ready``) against 19 at -40.4 ps in the
release flow, and inserts 834 more buffers than it removes, where the
release's removed as many as it inserted. Run 12's flow starts from 169 failing
ends, so the rise comes with the macro gates' netlist and not with the new
trunk, and its cause was not found. The release's goal of 70,000 placed cells
is not met by this.

Nine checks of the sign-off ran, on run 13's routed layout alone, and the two
rebuilds were judged at global route. DRC, LVS, the static drop, the routing
and grid checks, mutants and the goals were not run, and no whole sign-off was
made. The release 1.1 goal of 65 mW is met by the power check's figure (57.3
mW), but the goals check itself was not run.
