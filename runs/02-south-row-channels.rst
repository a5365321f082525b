South macro row channels
========================

The first placements on the full netlist (floorplan and placement stages at
6 threads, RTL just before commit 7037941) tried three ways of sharing the
width that the twelve south banks leave.

====================================== ============ =============
South row                              Placed WNS   Worst path
====================================== ============ =============
Spare width west of the row            -1,192 ps    segment bank 0 read mux
Spare width east of the row            -1,671 ps    context banks to the matcher
Equal channels between all pairs       -64 ps       pl_rsp_valid to the input buffer
====================================== ============ =============

With the spare width in one pocket, the placer pulled the read multiplexers of
the banks next to it into the pocket, far from the band, and the read paths of
the banks at the other end grew by the same distance. Equal channels of 12.96 um
keep every bank's pins the same distance from the band, and the channels are all
blocked for cells. Density 0.5 was the best of 0.4, 0.5, 0.6 and 0.7, and two
other placement seeds gave -77 and -161 ps, so about 50 ps of the result is
noise of the draw.
