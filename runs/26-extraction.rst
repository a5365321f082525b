Extraction correlation
======================

The flow's hold margin of 11 ps and its setup target of 45 ps both carried
the gap between the flow's parasitics and the sign-off's. This run measured
that gap on release 1.4's routed layout, found its cause, and set the flow's
extraction, its estimates before routing and its hold margin from the result.
It is the first step of release 1.5's recovery, on the folded sources of
commit 8825a0a.

Cause
-----

The flow extracted the routed layout inside the router's own session, with the
kit's rules. The sign-off extracts the DEF with OpenROAD and the same rules.
On release 1.4's layout (run 25), each net of the flow's SPEF against the
sign-off's, as the median with P10 to P90 of the ratio:

================== ===================== =====================
Nets               Capacitance           Resistance
================== ===================== =====================
All 62,021         1.155 (1.049-1.457)   0.983 (0.975-0.991)
Mostly on M2       1.284                 0.983
Mostly on M3       1.151                 0.984
Mostly on M4       1.080                 0.988
Mostly on M5       1.080                 0.992
Mostly on M6       0.991                 0.988
Mostly on M7       0.962                 0.990
================== ===================== =====================

The "9%" of run 21 is the summed capacitance (1.085) and the median of the nets
over 1 fF (1.092). Wire resistance agrees, and the router gives each via 3 to
6% less. The router's extraction gave the same SPEF with the sign-off's via
resistances, with the process corner index set, and with other coupling
settings, so no setting of it closes the gap. OpenROAD's extraction of the
routed DEF with the flow's own settings gave the sign-off's SPEF line for line.

On the 200 worst ends of each check in functional mode, the sign-off's slack
less the flow's, in ps:

============ ================== ====== ====== ====== ======
Check        Flow's extraction  Min    P1     P5     Median
============ ================== ====== ====== ====== ======
Setup, SS    router             -1.3   -1.0   -0.8   +0.3
Setup, SS    OpenROAD           0.0    0.0    0.0    0.0
Hold, FF     router             -5.5   -3.4   -2.4   -0.7
Hold, FF     OpenROAD           0.0    0.0    0.0    0.0
============ ================== ====== ====== ====== ======

``make parasitics-correlation`` makes both tables for any routed layout and
sign-off run (``scripts/parasitics_compare.py``,
``scripts/parasitics_slacks.tcl``). It fails on a missing file or a line it
cannot read, as it did on a SPEF cut short in mid-line (``bad resistance
line``) and in mid-net (``the file ends inside a net``).

Fix
---

Every stage after routing now writes the routed DEF and extracts it with
OpenROAD in a process of its own (``flow/extract.tcl``, about 30 s against
2 s), and the hand-off's SPEF comes from the same script. The hold margin is
the hold slack we keep at sign-off, 5 ps. The estimates before routing take
layer values fitted to the sign-off's SPEF by routed length on each layer,
over 45,467 nets (the plan, Parasitics). Fitted over measured, the resistance
per net has P10, median and P90 of 1.000, 1.000 and 1.003, and the capacitance
0.776, 0.988 and 1.277. The fit reads M3's and M7's capacitance less surely,
since the lengths on M2 and M3 go together on most nets.

Setup repair keeps its 45 ps target. Extraction explained 1.3 ps of it, and we
have not measured what the rest covers.

Before and after
----------------

Both layouts were built from synthesis at 4 threads, the first with the flow
of commit 8825a0a, the second with that of commit fb0d92c in a copy of the tree
in which the later steps were switched off (no surplus-cell pass, no port
register and no macro moved). Cells are those of ``scripts/cell_count.py``, and
the slacks the flow's own on its final extraction, in ps.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Placed cells                       58,166       54,731
Hold cells                         3,108        1,548
Repair, other data nets            11,117       9,494
Repair, wide nets                  2,410        2,246
Setup, SS                          +43.2        +49.3
Hold, SS and FF                    +18.6, +10.9 +8.9, +5.0
================================== ============ ============

By class (``make hold-classes``):

============================== ====== =====
Class                          Before After
============================== ====== =====
Port inputs                    626    580
Scan shift                     463    246
Macro pins                     482    312
Gated capture, ungated launch  61     12
The rest                       1,476  398
============================== ====== =====

The margin alone explains most of the hold cells. The data-net repair fell by
1,623 cells with the fitted estimates, which read the long M3 and M5 nets
lighter.

On the layout with all four clock and hold steps (run 29's ``early7``), the
sign-off's slack check read setup +41.9 ps at SS and hold +6.5 ps at SS and
+5.1 ps at FF, where the flow had read +41.5, +6.5 and +5.1.

What was not checked
--------------------

The router's extraction variants ran in a bare session only, where its
results depend on what the session has loaded. The path comparison covers
the 200 worst ends of each check in functional mode only, timed by OpenROAD.
The step's own layout ran no sign-off.
