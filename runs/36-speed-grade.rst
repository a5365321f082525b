The 1.0 GHz speed grade
=======================

These runs took the block from release 1.7's 900 MHz to 1.000 ns at the same
aged SS corner (plan, Speed grade of release 1.8). Each layout ran from
synthesis or from the tree stage in a build folder of its own under
/var/cache, at 4 threads, on the working tree between commits 8b56ed9 and the
release commit 4aee2bd; the commits named below hold each change as it was kept. The
sign-off runs used 8 threads.

Release 1.7's layout at 1.000 ns
--------------------------------

Before any layout, release 1.7's routed layout was timed again at 1.000 ns
with the sign-off's SS parasitics: -67.4 ps, 6.79 ns of TNS, 346 endpoints,
every one a port-layer path (plan, What release 1.7 shows at 1.000 ns). The
worst ran from ``pl_seg_rsp_ready`` through a 37 ps hold cell into the lookup
answer register, which the early-clock move had put 50 ps ahead of the mean::

  1.0284 ^ pl_seg_rsp_ready (in)
  ...
  1.2017 v _52881_/Y (OA33x2_ASAP7_75t_L)
  1.2472 ^ hold22525/Y (HB1xp67_ASAP7_75t_R)
  -0.0674 slack (VIOLATED)

Layouts
-------

======== ============================================== ============ =========== ============ ===========
Layout   Change                                         Placement    Global      After the    Hold after
                                                        WNS (ps)     route WNS   ECO WNS      the ECO
======== ============================================== ============ =========== ============ ===========
a        1.000 ns, staging copy per bank                -13.3        -14.9       n/r          n/r
b        port region 36 um, then 16 um                  -65.5        -9.7        n/r          n/r
c        SLVT port flops and buffers, read pointer      -31.0        -10.6       n/r          n/r
d        second reset stage per edge                    n/r          +2.8        -2.0         -3.6
e        one pair of read selects per 8 bits            n/r          +2.4        +3.7         -16.3
f        LVT clock gates                                n/r          +8.4        +9.9         -19.3
f2       last hold pass at 5 ps of setup slack          n/r          n/r         -0.0         +0.9
g        LVT and SLVT delay cells, port hold, twins     n/r          +0.3        +1.8         +0.7
h        SLVT clock tree and gates, second mesh straps  n/r          +8.9        +16.4        -0.1
j        selects per 16 bits, setup repair to 30 ps     n/r          +20.1       +22.9        +1.5
k        port hold with a small SLVT buffer             n/r          +20.1       +24.5        +1.4
l        SDFHx4 for the ungated port registers          n/r          +23.8       +7.7         +3.2
m        RVT barred from every repair                   n/r          +17.6       +6.7         +1.2
n        goal sizing in the ECO stage, from k's route   n/r          +20.1       +30.7        +1.5
======== ============================================== ============ =========== ============ ===========

All figures are the flow's own at SS (setup) and the worse of SS and FF (hold),
with ideal clocks at placement. Layout a kept release 1.7's output register.
Its worst path at global route ran from ``pl_cmd_ready`` into the command
register's data flops, -14.9 ps with 1.47 ns of TNS. With the port region at
36 um the placer pushed the output registers to the region's west side and the
core reset's second stage into it, 290 um from the virtqueue gates that it also
drives (-65.5 ps at placement). At 16 um, with registers that drive other
interfaces left out, the global route gave -9.7 ps. The read pointer of layout
c took the ready off the data flops, and the pointer's fanout of 16 selects
then set the outputs.

Layout d gave the core reset synchronizer a second stage for each edge. The
sign-off of layout e failed its crossing check on it::

  fail reset/rst_n: rst_n to u_core_reset.first_stage: stage 1 of 2 (u_core_reset.first_stage)
    must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.second_stage[0],
    u_core_reset.second_stage[1]

and the path it was meant for, short by 31 ps at placement on RVT repair
cells, met with 114 ps to spare at global route after the tree's SLVT repair,
so the change was taken back (commit b256a19).

From layout e on, hold at FF set the port layer's input control paths against
their setup at SS. The port registers hung on a branch that reached them about
20 ps before the mean at SS but after it at FF. With the RVT clock gates the
gated registers, which make the mean, were slower at SS than the ungated port
registers; the LVT gates of layout f moved the balance the other way, and hold
repair then stopped at its 40 ps setup margin on D pins that the registers'
internal paths share::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  After the ECO: setup 9.9 ps (TNS 0.0), hold -19.3 ps (TNS -108.9)

Layout h made the whole tree SLVT, which took the mean register arrival at SS
from 320 to 277 ps, and with it about 8 ps a side of the derates on port paths.
Its routed setup rose to +28.7 ps before the ECO stage, which then stopped on
a fault of the new port hold step (an insertion after the port buffer, which
is dont_touch; the step now moves the loads). Layout j took one pair of selects
for every 16 bits, since the selects' outputs had 75 ps of setup slack at the
sign-off and the ready's path into 36 selects took a buffer.

Sign-off runs on the layouts
----------------------------

Layout e, full sign-off: the slack check failed on hold (-15.9 ps at FF,
``pl_seg_req_valid`` into the lookup input's ``in_ready``), the crossing check
as above, the drop check on VDD and the goals on setup::

  fail drop/VDD: 2.5831 % (at most 2.5), 18.1 mV at u_store.u_ncq_table.u_macro (244.644, 171.408)
  fail setup_slack_ns: 0.00606 (at least 0.03)

Power was 50.4 mW. The drop map ran from 12 to 18 mV across the whole band, so
the cause was the mesh, not one macro; layout h adds the second M8 and M9
straps. The second straps are not pins, and the abstract of layout h compared
equal to release 1.5's in all 1,070 pins and the outline.

Layout h, full sign-off: slack passed at every corner in both modes, with a
worst setup of +16.1 ps at SS, so the flow's hold of -0.1 ps was +0.0 or more
at the sign-off. 28 endpoints lay under the 30 ps goal, all from a port-layer
ready or valid into a count, valid flop or read select.

Layouts l and m each moved the whole placement or repair and came out worse,
by changed hold misses that the last hold pass mended at the cost of setup, so
neither change was kept. Layout n kept layout k's routed database, which make
rebuilt exactly, and sized the cells left on the paths under 30 ps in the ECO
stage. The first tries showed the window of a port input: a stronger port
buffer on ``pl_seg_rsp_ready`` gave setup but lost hold::

  Goal sizing port_buffer15953 not as BUFx4f_ASAP7_75t_SL: setup 26.2 to 35.5 ps, hold -1.8 ps
  Goal sizing port_buffer15953 not as BUFx5_ASAP7_75t_SL: setup 26.2 to 31.2 ps, hold 0.5 ps

With 0.5 ps of hold kept, a 3 ps aim past the goal for the wires routed anew
after the sizing, and RVT and LVT gates sized too, 21 cells changed::

  Goal sizing u_builder.u_output.select_zero[8]$_SDFFE_PP1P_: SDFHx2_ASAP7_75t_SL to SDFHx4_ASAP7_75t_SL, setup 24.4 to 36.7 ps
  Goal sizing hold26081: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL, setup 26.2 to 37.4 ps
  Goal sizing port_buffer15805: BUFx4_ASAP7_75t_SL to BUFx5_ASAP7_75t_SL, setup 29.3 to 33.7 ps
  After the ECO: setup 30.7 ps (TNS 0.0), hold 1.5 ps (TNS 0.0), slew misses 0, capacitance misses 0

The allocator trial at 1.000 ns (``make allocator-trial``) gave the count loop
+88.1 ps at 24 targets and +58.5 ps at 48, by synthesis's estimate.

The power at 900 MHz of layout h, by ``make power-900``, was 48.77 mW, and its
sign-off run read the drop at 1.81% on VDD and 1.58% on VSS with the second
mesh straps, against 2.58% on layout e without them.

What was not run
----------------

The protocol models, which the change does not touch, and the mutant draws
between layouts, which the release runs give.
