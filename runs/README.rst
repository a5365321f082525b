Runs
====

Each run that decided something has a record here. Slacks are at the slow
corner in mode func for setup and the worst corner for hold, in ps. Before the
sign-off runs they are the flow's own figures with ideal clocks. Overflow is
the global router's count of gcells still one track over capacity after repair,
all cleared by the detailed router. DRC is the sign-off count after the detailed
router. Area is the die area, or the synthesized cell area where noted. n/r
marks a figure that the run did not report.

============================== =================== ============= ========== ======== ========= ========= === ===========
Run                            Layout from         Stage reached WNS (ps)   TNS (ps) Hold (ps) Overflow  DRC Area (um2)
============================== =================== ============= ========== ======== ========= ========= === ===========
01 first synthesis, 32 targets before 7037941      synthesis     -31 (est.) n/r      n/r       n/r       n/r 7,060 cells
01 first synthesis, 24 targets 8898b19             synthesis     met (est.) n/r      n/r       n/r       n/r 6,647 cells
02 south row, equal channels   before 7037941      placement     -64        n/r      n/r       n/r       n/r n/r
03 long paths, round 0         7037941             placement     -133.7     -1,651.4 n/r       n/r       n/r 56,687 die
03 long paths, round 3         8898b19             placement     +17.4      0.0      n/r       n/r       n/r 56,687 die
04 first full pass             cdcd26a, 24 targets sign-off      +20.5      0.0      +5.8      n/r       0   55,476 die
05 supply mesh, before         4d0b4fd             sign-off      +0.4       0.0      +6.7      n/r       0   55,476 die
06 frozen RTL                  2605b9f             sign-off      +18.3      0.0      +4.7      27 gcells 0   55,476 die
07 clock pins on M7            307a045             sign-off      +25.7      0.0      +9.5      36 gcells 0   55,476 die
08 scan enable tree, first     f467591             part sign-off +34.7      0.0      +1.3      23 gcells n/r 55,476 die
08 scan enable tree            01fd252             part sign-off +31.5      0.0      +2.7      24 gcells n/r 55,476 die
09 clock trunk layers          85b1dc6             part sign-off +24.5      0.0      +9.5      36 gcells n/r 55,476 die
10 closing rebuild             b31ba7a             sign-off      +26.0      0.0      +4.2      61 gcells 0   55,476 die
11 release 1.0, --release      b31ba7a             sign-off      +26.0      0.0      +4.2      61 gcells 0   55,476 die
12 macro clock gates           ca6cd45             global route  +7.7       0.0      +0.9      n/r       n/r 55,476 die
13 clock tree depth            cf23801             part sign-off +42.1      0.0      +8.9      n/r       n/r 55,476 die
14 register clock gates        c3bce5c             part sign-off +18.2      0.0      +1.0      n/r       n/r 55,476 die
15 data-net repair             75f0e71             part sign-off +35.9      0.0      +8.8      n/r       n/r 55,476 die
16 power and area, integrated  a72802f             sign-off      +32.2      0.0      +5.4      47 gcells 0   55,476 die
17 release 1.1 rebuild         c2ab02d             sign-off      +32.2      0.0      +5.4      47 gcells 0   55,476 die
17 release 1.1, --release      c2ab02d             sign-off      +32.2      0.0      +5.4      47 gcells 0   55,476 die
18 survivor tests              615d207             function      n/r        n/r      n/r       n/r       n/r n/r
19 hand-off shift timing       8044bdf             hand-off      +32.2      0.0      +5.4      47 gcells 0   55,476 die
20 release 1.2 rebuild         32e66e1             sign-off      +32.2      0.0      +5.4      47 gcells 0   55,476 die
20 release 1.2, --release      32e66e1             sign-off      +32.2      0.0      +5.4      47 gcells 0   55,476 die
21 hold cells                  e586f95             part sign-off +48.5      0.0      +6.3      63 gcells n/r 55,476 die
22 pin spans                   c337bc8             part sign-off +33.1      0.0      +8.4      24 gcells n/r 55,476 die
23 release 1.3 rebuild         7297e2a             sign-off      +42.1      0.0      +6.3      55 gcells 0   55,476 die
23 release 1.3, --release      7297e2a             sign-off      +42.1      0.0      +6.3      55 gcells 0   55,476 die
24 ECO, simulation cone        e9c4c2f7 and ECO    part sign-off +44.4      0.0      +6.3      n/r       0   55,476 die
24 ECO, proved cone            ec3eb0e             sign-off      +44.5      0.0      +6.3      n/r       0   55,476 die
25 release 1.4 rebuild, base   a20c6af             sign-off      +42.1      0.0      +6.3      55 gcells 0   55,476 die
25 release 1.4 rebuild, ECO    a20c6af             sign-off      +44.5      0.0      +6.3      n/r       0   55,476 die
25 release 1.4, --release      a20c6af             sign-off      +44.5      0.0      +6.3      n/r       0   55,476 die
26 extraction, before          8825a0a             final, flow   +43.2      0.0      +10.9     n/r       n/r 55,476 die
26 extraction, after           fb0d92c, step 1     final, flow   +49.3      0.0      +5.0      n/r       n/r 55,476 die
27 surplus hold cells          fb0d92c, steps 1-2  final, flow   +48.7      0.0      +5.1      n/r       n/r 55,476 die
28 early port registers        fb0d92c, steps 1-3  final, flow   +52.6      0.0      +5.1      n/r       n/r 55,476 die
28 all four steps, first       fb0d92c             part sign-off +41.9      0.0      +5.1      n/r       n/r 55,476 die
29 early macros, integrated    fb0d92c             sign-off      +47.8      0.0      +5.1      n/r       0   55,476 die
29 after the clocking review   b99a27c             final, flow   +43.6      0.0      +5.1      n/r       n/r 55,476 die
30 data-net repair, try C      b99a27c and C       final, flow   +44.9      0.0      +5.0      n/r       n/r 55,476 die
31 release 1.5 rebuild         39a6924             sign-off      +43.6      0.0      +5.1      n/r       0   55,476 die
31 release 1.5, --release      39a6924             sign-off      +43.6      0.0      +5.1      n/r       0   55,476 die
32 spare cells, first try      before 677c2ba      final, flow   +45.4      0.0      -3.7      n/r       n/r 55,476 die
32 spare cells, second try     fa906fc             sign-off      +43.6      0.0      +5.1      n/r       0   55,476 die
33 release 1.6 rebuild         d49867b             sign-off      +43.6      0.0      +5.1      n/r       0   55,476 die
33 release 1.6, --release      d49867b             sign-off      +43.6      0.0      +5.1      n/r       0   55,476 die
34 metal-only ECO, first try   dc3fbd6f and ECO    final, flow   +44.0      0.0      +4.9      n/r       n/r 55,476 die
34 metal-only ECO              dc3fbd6f and ECO    sign-off      +44.2      0.0      +5.0      n/r       0   55,476 die
35 release 1.7 rebuild, base   0ffa457             sign-off      +43.6      0.0      +5.1      n/r       0   55,476 die
35 release 1.7 rebuild, ECO    0ffa457             sign-off      +44.2      0.0      +5.0      n/r       0   55,476 die
35 release 1.7, --release      0ffa457             sign-off      +44.2      0.0      +5.0      n/r       0   55,476 die
36 speed grade, layout e       before 48a386b      sign-off      +6.1       0.0      -15.9     n/r       0   55,476 die
36 speed grade, layout h       before 008a035      sign-off      +16.1      0.0      +0.0      n/r       0   55,476 die
36 speed grade, layout n       before e1523b1      final, flow   +30.7      0.0      +1.5      n/r       n/r 55,476 die
37 release 1.8 rebuild         12f12e4             sign-off      +34.3      0.0      +0.2      n/r       0   55,476 die
37 release 1.8, --release      12f12e4             sign-off      +34.3      0.0      +0.2      n/r       0   55,476 die
38 spares, try a               before 7ee6b35      final, flow   +23.7      0.0      +1.6      n/r       n/r 55,476 die
38 spares, try b               before 7ee6b35      final, flow   +24.9      0.0      +2.8      n/r       n/r 55,476 die
38 spares, try c               before 7ee6b35      part sign-off +32.8      0.0      +2.1      n/r       n/r 55,476 die
38 release 1.8, first build    cfb9694             sign-off      +32.8      0.0      +2.1      n/r       0   55,476 die
38 release 1.8 rebuild         eca82ab             sign-off      +32.8      0.0      +2.1      n/r       0   55,476 die
38 release 1.8, --release      eca82ab             sign-off      +32.8      0.0      +2.1      n/r       0   55,476 die
39 repair, release 1.8's ECO   df764d5             final, flow   +20.4      0.0      +1.7      n/r       n/r 55,476 die
39 repair, hold paid back      5969b90             final, flow   +32.9      0.0      +1.3      n/r       n/r 55,476 die
39 release 1.8.1 rebuild       5969b90             sign-off      +31.8      0.0      +3.6      n/r       0   55,476 die
39 release 1.8.1, --release    5969b90             sign-off      +31.8      0.0      +3.6      n/r       0   55,476 die
============================== =================== ============= ========== ======== ========= ========= === ===========

Runs 01 to 03 used a die that followed each synthesis. From run 06 on, the
outline is fixed at 288.576 by 192.240 um. Sign-off figures are kept in
``signoff.csv``, which the sign-off command compares with each new run.

Run 24 started from the routed layout of release 1.3 and routed only the
changed nets, so it has no global route of its own and no overflow figure. Run 25
rebuilt release 1.3's layout (its base row) and then made the same ECO on
it; its release row gives the ECO'd layout, and the base's release run gave
the base row's figures again. Its
first patch, from simulation alone, failed the sign-off's equivalence check.

Runs 21 and 22 ran the sign-off's slack check alone on their layouts (run 21
also its clocks and electrical checks), so their DRC count is not reported.
Runs 18 and 19 kept the layout of run 16. Run 18 changed the testbench and ran
the function checks alone, and run 19 remade the hand-off views and compared
them with run 16's sign-off.

From run 26 on, the flow extracts the routed layout as the sign-off does, so
its own final slacks equal the sign-off's (run 26). Rows marked "final, flow"
give them. Runs 26 to 28 switched the later steps off in a copy of the tree
of the commit named. The integrated row of run 29 ran the whole sign-off on the
layout of commit fb0d92c, which passed every check but ``record``, whose
figures belonged to release 1.4.

Run 32 built its two tries in a copy of the working tree from release 1.5's
synthesis and floorplan. The first try's scripts were never committed, and the
second's equal those of commit fa906fc. The second try ran the whole sign-off
outside the repository, so its lock check was not applicable.

Run 34 ran the metal-only ECO on the layout of release 1.6 (final DEF
``dc3fbd6f``) in the main build folder, on the working tree between commits
15b4ae9 and c6e7cfa. The first try failed its own slew check, and the sign-off
row is the second try's.

Run 36 built each layout of the speed grade from the working tree in a build
folder of its own (runs/36-speed-grade.rst); the commits named are the first
that hold its change. Run 37's rows are at 1.000 ns, all earlier rows at
1.111 ns.

Run 39 built its tries from the working tree, the first in the main build
folder and the rest in a build folder of their own from the clock tree on. The
commits named are the first that hold each try's scripts.
