Pin spans
=========

In release 1.2 the pin placer chose each pin's slot within a region of its
edge, by the places of the cells that the pin connects to. The bits of every
bus came out of index order, ``vq_req`` and ``vq_cpl`` overlapped on the west
edge, the three east interfaces below the band's middle overlapped each other,
and ``pl_rsp`` spread from 125.7 to 191.1 um with 26 bits of ``pl_rsp_data`` at
the north east corner. We now place every side, register and scan pin by
script, one ordered span per interface, and hold the spans in the floorplan
check. The clock and reset pins keep their places.

Plan
----

flow/floorplan.tcl finds the ports of each interface by name, takes every
second track of the edge's two pin layers, leaves out the slots within two
tracks of a supply strap, and fills the slots in order: control bits, then each
bus from bit 0, south to north on the sides and west to east on the north.
Spans that follow each other are 1 um apart. The order of the spans along each
edge follows where the logic of release 1.2's placement stood (the integration
notes, Pins). The floorplan DEF came out the same in two runs.

================= ===== ===================== =====================
Interface         Edge  Release 1.2 (um)      Commit c337bc8 (um)
================= ===== ===================== =====================
``vq_req``        West  87.440 to 119.568     86.028 to 100.880
``vq_cpl``        West  97.260 to 141.228     128.652 to 143.436
``pl_seg_req``    East  86.672 to 103.696     86.028 to 86.672
``pl_seg_rsp``    East  86.604 to 102.928     87.696 to 95.248
``pl_cmd``        East  102.156 to 114.832    96.272 to 104.460
``pl_rsp``        East  125.712 to 191.148    183.468 to 191.148
Register port     North 136.080 to 143.632    138.128 to 142.608
Scan              North 147.660 to 217.548    148.716 to 150.924
================= ===== ===================== =====================

The floorplan check now fails where another interface's pin lies inside a span,
where neighbouring pins of one span stand more than 1 um apart, and where a
bus is out of bit order. It passed with 300 items on the new plan and failed
39 items on release 1.2's placement, among them a gap of 41.3 um inside
``pl_rsp``. Three new bad inputs fail as they should::

  floorplan_pl_rsp_split: interface pl_rsp is split on the east edge ...
  floorplan_pl_rsp_gap: interface pl_rsp leaves a gap of 12.096 um ...
  floorplan_bits_swapped: bus pl_seg_rsp_data of pl_seg_rsp is out of bit order ...

Placement and layout
--------------------

These runs were made in a separate build folder on the release 1.2 flow, so
they show the pin plan alone. The placement slack moved with small pin moves
(about 0.1 um between two trials changed it by 50 ps), and its worst paths in
every trial ran from the core reset synchronizer to the west ready and valid
outputs, so placement did not decide the order of the spans. Stacking
``pl_rsp`` directly above ``pl_cmd`` was tried and placed at -27.9 ps.

=============================== ============ ============
Figure                          Release 1.2  Pin spans
=============================== ============ ============
Setup slack, placement          -17.3 ps     -39.5 ps
Setup / hold, routed (flow)     +30.1 / +0.1 +34.0 / +8.8
Setup / hold, sign-off          +32.2 / +5.4 +33.1 / +8.4
Repair cells on port nets       1,749        2,399
Hold cells                      11,906       10,324
Placed cells                    66,836       65,399
Global-route overflow           47 gcells    24 gcells
Router violations               0            0
=============================== ============ ============

The sign-off figures of the pin spans come from ``signoff run --only
slack,electrical`` on that layout, both checks passing. The whole sign-off was
not run on it. Run 21 then built the pin spans together with the new clock
tree and hold repair.

What it costs
-------------

The dense spans pull the port registers towards their pins, and the port nets
took 650 more repair cells. The nets of ``pl_rsp`` run about 100 um west along
the north edge, over the NCQ table and free-tag list, to the matcher's input
registers, and still meet their budgets. Two port paths lost setup slack
against release 1.2, ``vq_req`` inputs (175.4 to 135.6 ps) and ``pl_seg_req``
inputs (41.3 to 35.8 ps), from a scratch timing session that was not kept.

Run 21 later found the static drop on VDD at 2.62% beside the top of the
``pl_rsp`` span, in the north east corner, and ``pl_rsp`` moved directly above
``pl_cmd`` (105.5 to 113.2 um), which brought it back to 2.39%.
