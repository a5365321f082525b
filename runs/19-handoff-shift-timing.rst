Hand-off shift timing
=====================

Release 1.1 (commit c2ab02d) ended with one project check open: the hand-off
check's shift row at SS read +741.43 ps against the sign-off's +735.18 ps,
6.25 ps beyond its 5 ps. The cause was known to be the clock gates, but its
size was not. We counted the registers that the hand-off sessions time, found
most of them untimed in shift mode, and changed the shift files so that every
register is timed. The layout is release 1.1's (final DEF 07f22464), and the
figures below are from ``make handoff check-handoff`` in the main build on
commit 8044bdf against that layout's sign-off report (run 16).

Cause
-----

Each hand-off session now counts the register clock pins that see no rising
edge, on which every register of the block captures. On release 1.1's files:

::

  timing_shift_slow.log:  Worst setup slack: 741.43 ps, rst_n to u_core_reset.first_stage$_DFF_P_/D
  timing_shift_slow.log:  Unclocked registers: 9085
  timing_shift_fast.log:  Unclocked registers: 9085
  timing_func_slow.log:   Unclocked registers: 0

Of 11,460 register clock pins (11,443 scan flops and 17 macros), 9,085 had
no rising edge in shift mode, far more than the 6.25 ps suggested. Walking
back from one of them (``u_alloc.g_target[0].stored_count[0]``) gave the
rising edge at the gate's ``CLK`` pin at 260 ps and none at its ``GCLK`` pin,
where only the falling edge arrived. The kit's clock gate model has two arcs
from ``CLK`` to ``GCLK`` with conditions, both for the falling edge only, and
one without a condition for both edges, which the timer leaves out while a
condition holds. With ``SE`` at a constant 1, ``(ENA) + (!ENA * SE)`` always
holds. The sign-off reads its own copy of the kit's Liberty, which drops that
condition, so it times the gated registers. The shift session then took its
budgets' reference pin from the ungated registers alone, whose late arrival is
6.2 ps sooner, and read the reset bound optimistic by that much.

Holding the gates' enables (``ENA``) at 1 as well was tried in a scratch
session and changed nothing, since the condition holds either way.

Fix
---

The shift files hold ``set_logic_dc`` on the ``SE`` pin of each of the 264
gates, written by scripts/handoff_sdc.tcl before the mode's constraints are
read, so that the budgets' mean arrival also counts every register. The timer
takes the test enable as unknown there, and no condition holds. ``scan_en``
stays at 1 on every other pin, so the scan flops still shift and the macros'
chip enables stay low. The timer warns once for each gate that the propagated
1 differs from the constraint.

The hand-off check now reads the count from each session and fails on any
unclocked register or a missing count. Its new kept bad input,
``handoff_register_unclocked``, removes the first ``set_logic_dc`` line from
the shift file at SS and runs that session afresh:

::

  handoff_register_unclocked: fails as it should (FAIL: shift SS: 10 registers unclocked)

Results
-------

======================= ============= ============== =========
Figure                  Release 1.1   Commit 8044bdf Sign-off
======================= ============= ============== =========
Unclocked, shift SS     9,085         0              n/r
Unclocked, shift FF     9,085         0              n/r
Shift SS setup (ps)     +741.43       +735.35        +735.18
Shift SS hold (ps)      +22.56        +25.86         +25.78
Shift FF setup (ps)     +893.69       +894.16        +894.86
Shift FF hold (ps)      +5.61         +4.70          +5.43
Reference pin, clk, SS  ``u_matcher.  ``u_matcher.   ``u_matcher.
                        expand_target sense_high     sense_out
                        [2]``         [118]``        [489]``
======================= ============= ============== =========

The functional rows did not move, and every row now lies within 0.8 ps of the
sign-off:

::

  shift  SS     setup    +735.18   +735.35   +0.17         0  rst_n to u_core_reset.first_stage$_DFF_P_/D
  shift  FF     setup    +894.86   +894.16   -0.70         0  rst_n to u_core_reset.first_stage$_DFF_P_/D
  Slack comparison: 0 faults

The shift files are hand-off views only, so the constraints that the layout
and the sign-off read are unchanged, and so is the layout. The other kept bad
inputs of the hand-off check failed as they should in the same run. The
project's other checks were not run here; the release 1.2 rebuild runs them
all.
