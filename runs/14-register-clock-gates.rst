Register clock gates
====================

Release 1.0 (b31ba7a) measured 94.4 mW on the bench's workload, of which
10.4 mW were sequential and 5.1 mW the clock tree. Its power report showed
about 11,400 registers, most of them clocked in every cycle although they hold
their value through a multiplexer. A flop clocked in every cycle costs about
1.09 uW, one behind a closed gate about 0.15 uW. We put the largest of these
groups behind rvst_clock_gate, with ``scan_en`` on the test enable, and took
their hold multiplexers out. The groups and their enables are listed in the
plan, under Test.

Groups and enables
------------------

Each enable is the group's load condition, taken from flops or a short decode
of them, since a gate's clock pin sees the edge before its registers do. The
table gives each group's figure in the power report of release 1.0, how often
its gates were open on the workload (from the activity of the gated netlist)
and its figure after the change. Both power columns are the sign-off's own
power check on a routed layout.

==================================== ========= ============ ========== ===========
Group                                Registers Release 1.0  Gates open After
==================================== ========= ============ ========== ===========
Allocator tables (24 targets)        1,920     2.06 mW      0.01-1.9%  0.03 mW
Release FIFO entries                 672       0.69 mW      0.34% each 0.02 mW
Lookup answer FIFO entries           384       0.41 mW      5.6% each  0.04 mW
Decoder request fields               923       1.00 mW      8.7%       0.23 mW
Skid buffer entries (3 buffers)      806       1.05 mW      31-68%     0.64 mW
Matcher outstanding bits             512       0.56 mW      2.1%       0.01 mW
Builder pending command              288       0.31 mW      10.9%      0.05 mW
Builder active command               302       0.33 mW      77.0%      0.26 mW
Output register spare entries        530       0.59 mW      11-34%     0.14 mW
Register file, core side             560       0.61 mW      0.8-11.7%  0.01 mW
Total                                6,897     8.60 mW                 1.42 mW
==================================== ========= ============ ========== ===========

The 247 gates themselves take 0.09 mW. A flop behind a gate that is nearly
always closed came out at about 0.013 uW, well below the 0.15 uW that we had
assumed for the estimate.

A skid buffer's free entry loads the pins in every cycle, so its gate is open
whenever the entry is free. The active command register of the builder copies
the pending command whenever it is free, and its gate opens exactly then.

Two forms were tried and not kept:

- The output registers' data flops behind a gate enabled by a push or a full
  spare entry. The placement of that state (c60d075) ended at -58.9 ps and
  -5,969 ps, against +30.7 ps and 0 for release 1.0. Of the 148 failing
  ends, 146 ran from ``pl_cmd_ready`` to ``u_builder.u_output`` (its 143 data
  flops, valid, last and spare valid), and two from the core reset's
  synchronizer to ``pl_seg_rsp_valid`` and ``pl_seg_req_ready``. The data
  flops went back to the core clock in 23a938d, and the placement of 85cdf59
  ended at +38.5 ps.
- The builder's active gate also waiting for a pending command. That left
  ``pl_cmd_tag`` different from release 1.0 while ``pl_cmd_valid`` was low,
  which the stream rules allow but which is not the same function. c3bce5c
  opens the gate whenever the register is free.

Results
-------

Synthesis of c3bce5c at 4 threads, our own placement and routing to the final
database in the branch's build folder, and the sign-off's power check on it.
The release column is the release build.

=============================== =============== ===============
Figure                          Release 1.0     c3bce5c
=============================== =============== ===============
Registers                       11,443          11,443
Synthesized cells               46,333          38,649
Clock gates                     7               247
Placed cells before clock tree  69,054          59,319
Placed cells, final             77,432          73,665
Hold cells, final               8,908           13,664
Clock tree cells, final         575             868
Setup slack, placement          +30.7 ps        -14.8 ps
Setup and hold slack, CTS       +15.9, +2.2 ps  +11.1, +0.9 ps
Setup and hold slack, GRT       +18.2, +4.7 ps  +8.1, +0.9 ps
Setup slack, sign-off (SS)      +26.0 ps        +18.2 ps
Hold slack, sign-off (FF)       +4.2 ps         +1.0 ps
Power                           94.39 mW        85.92 mW
Sequential                      10.36 mW        4.18 mW
Clock                           5.07 mW         3.10 mW
Combinational                   3.53 mW         3.21 mW
Macros                          75.43 mW        75.44 mW
Workload energy                 1,249.6 nJ      1,137.5 nJ
=============================== =============== ===============

The cell counts as placed are those of ``scripts/cell_count.py``. The power
and sign-off slack figures of c3bce5c come from ``signoff run --only power``
and ``--only slack`` on our own routed layout (build/signoff/power and
build/signoff/slack), with extracted parasitics, and are not those of a whole
sign-off run. The slack check passed all 36 items, in both modes at the three
corners. The gates' enables are timed at their clock pins, and the tightest,
the builder's active gate, keeps 158 ps of setup slack at the slow corner::

  PASS  slack        36 of 36 items passed, 279 s
  figures: period_ns=1.111 setup_slack_ns=0.01817 hold_slack_ns=0.001002

A placed DEF copied to final.def cannot stand in for the routed layout,
because the power check extracts routed nets only. On the release's placement
it stopped with "extraction found no routed net".

The function is unchanged. The testbench passes with the same figures
(intervals 5.64 cycles, completion latency 8, lookup latency 4), and the
equivalence proof of the placed netlist against the RTL passes::

  [eqcheck] Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 17

On the routed layout the sign-off's ``equiv``, ``crossings``, ``rtl`` and
``structure`` checks pass (build/signoff/logic)::

  PASS  structure    6 of 6 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 39 s
  PASS  crossings    7 of 7 items passed, 67 s
  PASS  rtl          6 of 6 items passed, 76 s

The sign-off's gate-level simulation passes on the synthesized and the final
netlist (24 of 24 items, build/signoff/gatesim), and so do the project's scan
shift check (20 of 20 chains) and reset check (27 of 27 on the RTL, the
synthesized and the final netlist).

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` on c3bce5c
(build/signoff/function) gives line and branch coverage of 99.1% and 98.6%,
25 of 30 caught in the full draw (bar 26, the open item as before) and 18 of
20 in the control draw. The segment-staging clock gate is no longer drawn.
Two new survivors can show at the ports, but no run of the locked testbench
reaches them: the clear of the outstanding bits of tags 128 to 159 writing 1,
and bit 7 of target 0's count increment stuck at 0. The verification
document gives the argument and the probe counts.

What stays open
---------------

The gated clock branches cost 4,756 more hold cells. Counted by the register
that each chain of hold cells ends at, the decoder's skid buffer entries, which
capture the pins' data, take 1,492 against 216 in release 1.0, the builder's
active register 717 against 60, the release FIFO 511 against 34 and the
lookup answer FIFO 397. They take back more than half of the placed cells
that the gates saved, so release 1.1's target of 70,000 placed cells is still
missed by 3,665. Balancing the gated branches in the clock tree is the next
step. The placement of c3bce5c missed by 14.8 ps on the path from
``u_matcher.u_input.in_ready`` to ``pl_rsp_ready``, which the placement of
85cdf59 met with the same skid buffer, and the clock tree stage repaired it.
The output registers' data flops (0.60 mW) and the skid buffer entries
(0.64 mW) are the largest groups left on the ungated or mostly open clock.

Setup slack at the slow corner fell from +26.0 to +18.2 ps and hold slack at
the fast corner from +4.2 to +1.0 ps, both still met.

A proof of the final netlist against the RTL of release 1.0, without the
synthesis hints, ended undecided after its budget of 900 s ("INCONCLUSIVE
(exit 2): budget-exhausted", 10,972 registers without a partner), so it shows
nothing either way. The equivalence of the two RTL versions rests on the
testbench and on the gates' enables being the old load conditions.

Not run here: the whole sign-off (routing, DRC, LVS, IR drop and the rest)
and the project's grade, power-source and hand-off checks.
