Long paths at placement
=======================

Placement of commit 7037941 at the slow corner, with ideal clocks and the
grade's derates and uncertainty, gave WNS -133.7 ps and TNS -1,651 ps. Each
round below is synthesis and placement (about a minute) and a read of the 20
worst paths.

===== ================================================= ========= =========== ==========
Round Change                                            WNS (ps)  TNS (ps)    Cells
===== ================================================= ========= =========== ==========
0     commit 7037941                                    -133.7    -1,651.4    50,790
1     arithmetic, input valid, reset gates              -40.4     -235.5      51,051
2     allocator select fed from the staged command      -12.9     -46.3       50,988
3     output ready, matcher stage 1 load (8898b19)      +17.4     0.0         51,186
===== ================================================= ========= =========== ==========

The worst path of round 0 ran from a context bank's read data (257 ps from the
clock with the macro's derate) through the bank-pair select and a 33-bit
subtraction into the completion header. The subtraction now runs in the next
cycle, which only carries the record west. The second ran from ``pl_rsp_valid``
through the skid buffer's count logic to its ready flop. The skid buffers now
precompute both next states, so the pin's valid only selects one. The pin gates
of every ready and valid output hung on the synchronized core reset, which also
drives the units' reset tree and sits in the middle of the die. They now have
that flop to themselves, and a third flop drives the units. The output
registers load on the incoming ready through one gate.

After round 3 the closest paths are the pins of ``pl_cmd`` (+17.4 ps) and the
``pl_cmd_ready`` load enables (+28 ps), both placement of the port registers,
which lie 86 to 150 um from their pins where the plan wants 50.
