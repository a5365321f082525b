Early port registers
====================

The first registers behind the input pins took about 600 delay cells on the
folded sources with release 1.4's margin (run 26, before), most of them on the
virtqueue's input buffer, ``u_decoder.u_input.entry_zero`` and
``entry_one``. Their hold budget counts from the mean arrival through the
port budgets' reference register, whose clock path is derated early while
their own capture is derated late. Before any hold repair, on the tree of
commit 8825a0a with placement's estimates, 591 ends missed the 11 ps margin
with their worst hold path starting at a port, 512 of them from
``vq_req_data``::

  hold   min -44.3   P10 -41.5   median -22.1   P90 +3.6 ps
  setup  min  81.0   P10 403.8   median 418.8   P90 445.2 ps

So the setup slack leaves room for an early clock, and the clock check allows
a port register 55.6 ps from the mean at every corner. The worst hold slack of
the paths that these registers launch was +16 ps at the median and +10.8 ps at
P10, nearly all of them shift paths to the next flop of the chain.

Tries
-----

All tries ran on the placed layout of the run before them, judged first in a
scratch session on the tree stage's estimates and then through the flow.

================================================ =============================================================
Try                                              Result
================================================ =============================================================
1 Each register's clock pin on the net above its The registers came 131 ps later, not earlier: the nets above
  leaf buffer                                    the leaves, sized for a few buffers, took 100 register pins
                                                 and their wires. Hold deficit at 5 ps margin rose from
                                                 23,242 to 80,979 ps
2 A twin of the leaf buffer, driven from the net 517 registers on 29 twins, but those under the input buffer's
  above the leaf's driver                        two clock gates hung the twins on the gates' outputs: the
                                                 ICGx1 took 238 ps at SS, worst hold -248 ps, 3,856 hold cells
3 Gates whose registers nearly all qualify move  Both input buffer gates moved: 9 ps earlier at FF, 17 ps at
  one level up; twins only below a buffer        SS. With the 11 ps margin and run 27's pass, port-input cells
                                                 626 to 524, hold cells 3,108 to 2,984
4 The gate joins the ungated clock net within    No net within 40 um at the arrival wanted. Within 10 ps of
  40 um at the SS arrival for 40 ps before the   it, both gates moved 33 ps earlier at SS in one tree; in the
  mean                                           tree of the fitted estimates, none
5 As 4 within 70 um, each um weighed as 0.1 ps,  Release 1.5's method (the plan, Early clocks)
  the trunk's nets left out, and the arrival
  read again once the branch is in place
================================================ =============================================================

Try 4's first version also took the scan enable tree for a clock net, and
stopped at a net that may not be touched (ODB-0373); a clock net now has to
lead to the clock port through buffers alone.

With try 5, both gates of the virtqueue's input buffer and both of the segment
lookup's input buffer moved, with two twins for registers outside them::

  Clock gate u_decoder.u_input.u_one_gate.u_cell to clknet_leaf_1_clk_spine: 256 of 257 registers behind ports, 28.8 ps ahead of the mean at SS, 0.7 before
  Clock gate u_decoder.u_input.u_zero_gate.u_cell to clknet_leaf_1_clk_spine: 256 of 257 registers behind ports, 26.6 ps ahead of the mean at SS, -2.5 before
  Clock gate u_store.u_lookup_input.u_one_gate.u_cell to clknet_3_1__f_clk_spine: 11 of 11 registers behind ports, 41.7 ps ahead of the mean at SS, -15.2 before
  Clock gate u_store.u_lookup_input.u_zero_gate.u_cell to clknet_3_1__f_clk_spine: 11 of 11 registers behind ports, 40.9 ps ahead of the mean at SS, -13.5 before
  Port registers clocked early: 538, behind 4 clock gates and 2 leaf twins

The virtqueue's gates reach no nearer than 27 to 29 ps on placement's
estimates, since no other ungated net lies within 70 um at the arrival
wanted, and on the routed layout their registers sit 21 ps ahead of the mean
at SS and 9 ps at FF. The sign-off's clock check on the layout with all four
steps read the port registers at most 34.8 ps from the mean at SS::

  pass port_skew/func/SS/clk: 0.034844 ns (at most 0.05555), u_store.u_lookup_output.out_valid$_SDFF_PP0_/CLK at 0.2362, mean 0.2711; 0 of 1389 port registers over

Before and after
----------------

Both layouts come from commit fb0d92c with runs 26 and 27 in place, in copies
of the tree with the macro moves switched off, the first also without this
step. The "after" ran a version of try 5 without the second reading of the
arrival, which moved the same four gates to the same nets. Figures as in
run 26.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Placed cells                       54,518       54,438
Hold cells                         1,333        1,312
Port-input hold cells              485          448
of which the virtqueue's buffer    390          299
Setup, SS                          +48.7        +52.6
Hold, SS and FF                    +6.8, +5.1   +7.1, +5.1
================================== ============ ============

The step takes 37 port-input cells and leaves about 300 on the virtqueue's
input buffer. At 21 ps ahead of the mean at SS the virtqueue's registers get
about half the shift that they need, while the clock check would allow more.
A tree with a net nearer those gates at the right arrival, or a branch buffer
from the trunk, would reach further. The first was not tried, and the second
would add a load to a trunk net, which we left out after try 4.

What was not checked
--------------------

The second reading of the arrival (try 5) was judged on the tree stage's
estimates only before it went into the flow, and the step's own layout ran no
sign-off. Input setup after the move rests on the 100 ps bar before it; the
sign-off's slack check on the layout with all four steps passed with setup
+41.9 ps at SS, on ``pl_seg_rsp_ready`` to the lookup answer's output
register.
