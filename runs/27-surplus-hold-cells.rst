Surplus hold cells
==================

On release 1.4's layout, 42 hold cells kept the 11 ps margin without
themselves, mostly on an input of an output register whose D pin was padded
again later: hold repair never takes out a cell that a later cell has made
surplus. On the folded sources with the flow of commit 8825a0a, ``make
hold-classes`` counted 25 such side cells on the final layout, 17 of them on
``u_builder.u_output.out_data`` and ``u_store.u_lookup_output.out_data``::

  Side cells that keep the margin without them, most slack first: cell, slack ps, endpoint, start
    hold24271          18.4  u_builder.u_output.out_data[65]$_DFFE_PP_/D  u_builder.u_output.spare_data[65]$_DFF_P_/QN
    hold23958          17.1  u_store.u_lookup_output.out_data[66]$_DFFE_PP_/D  u_store.u_lookup_output.spare_data[66]$_DFF_P_/QN

Fix
---

``flow/hold_prune.tcl`` runs after each hold repair, at global route and on
the routed layout. A delay cell goes when, at each corner, the worst hold path
through it keeps the margin without the cell's own delay on that path. Cells
on no path that the functional session times stay, since the shift mode may
need them, and so do cells beside a port or a cell that repair may not touch,
which repair refuses to remove. After the removals the ends left under the
margin are repaired again.

Tries
-----

================================================ ======== ====================================================
Try                                              Removed  Result
================================================ ======== ====================================================
1 Slack at the cell less its SS delay            17       Safe, but most surplus cells stayed: the slack
                                                          binds at FF, where the delay is half
2 Per corner, on the worst path through the      213      The worst hold slack fell from 10.9 to 5.9 ps. A
  cell, one cell at a time                                sibling cell's removal lightened a shared driver,
                                                          which sped up the other branch
3 As 2, then hold repair on the ends under the   kept     Release 1.5's pass
  margin
4 As 3 on the routed layout, with no check of    failed   The stage stopped: repair refused a buffer that
  the cell's neighbours                                   drives a port buffer (RSZ-0097)
================================================ ======== ====================================================

Tries 1 and 2 ran on the final database of commit 8825a0a in a scratch
session. Try 4 ran in the flow, and the pass now skips such cells.

Before and after
----------------

Both layouts come from commit fb0d92c with run 26's extraction and margin, in
copies of the tree with the port register and macro moves switched off, the
first also without this pass. Figures as in run 26.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Placed cells                       54,731       54,518
Hold cells                         1,548        1,333
Setup, SS                          +49.3        +48.7
Hold, SS and FF                    +8.9, +5.0   +6.8, +5.1
Side cells over the margin         8            0
================================== ============ ============

The pass removed 101 to 121 cells at global route and 94 to 112 right after
routing in the runs of this release, where the global route's estimates had
been pessimistic, and 5 to 9 after the routed repair. By class, port inputs
fell from 580 to 485 and macro pins from 312 to 180, while the rest rose from
398 to 424. On the layout of run 28 one delay cell still kept the margin
without itself: setup repair had named it as its own, and the pass took only
cells named by hold repair. It now weighs every delay cell, as the cell count
does (commit b99a27c), and on the layout with all four steps ``make
hold-classes`` finds no side cell that keeps the margin without itself.

What was not checked
--------------------

The pass weighs each cell on its worst path at each corner in functional mode
only. A cell that only the shift mode needs is on no path of that session and
stays, so the pass cannot remove a shift-mode cell even when it is surplus.
The step's own layout ran no sign-off.
