First synthesis and the target count
====================================

The first synthesis of the whole block ran at ``NUM_TARGETS`` = 32, the planned
value, at the slow corner with the grade's derates and 5% more for layout. The
RTL was the first complete version, a little before commit 7037941.

========================= ============ ============ ===========
Figure                    32 targets   32 targets   24 targets
========================= ============ ============ ===========
RTL                       before       8898b19      8898b19
                          7037941
Cells after synthesis     48,494       51,186       46,236
Registers                 11,952       12,057       11,321
Cell area (um2)           7,060        7,323        6,647
Estimated miss (ps)       31           23           0 (met)
Cells as placed, no taps  not run      76,824       69,850
========================= ============ ============ ===========

The cell area matches the plan's estimate of 7,000 um2, and with the 22,927 um2
of macros it gives the outline of 291.6 by 194.4 um at 53%. The count is
another matter. Every scan flop of the kit has only an inverted output, so the
synthesized netlist carries one inverter for each of its 12,000 registers, and
placement adds about 17,500 buffers and 7,800 inverters to keep the 100 ps
transition limit on the reset, scan enable and wide enable nets and to close
the port paths. The hold repair of the first routed run added another 5,400
delay cells. So the count as placed is about 1.6 times the synthesized count,
and at 32 targets it projects to about 83,000 cells with the tree and hold
cells, against the requirement's estimate of 48,000.

Each target costs about 620 cells after synthesis and 870 as placed, so the
range of 24 to 48 moves the count by 7% at most. The nearest to 48,000 is the
bottom of the range, 24 targets, which projects to about 76,000 cells as placed.
Neither the inverters nor the buffers depend on the target count.

At 24 targets the core shrinks to 288.6 by 192.2 um, and the north pins no
longer fitted between the sense banks and the NCQ table with the clock pins at
the exact centre (about 2 um short). The floorplan now moves the clock pins east
by that much when it must.
