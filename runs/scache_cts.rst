Top: clock trees and their balance against the banks
=====================================================

The clock enters on the west edge at the height of the centroid of the eight bank clock pins (254.7 um)
and runs east to that centroid, which lies in the channel between banks 1 and 2. From there our H-tree of
BUFx16f branches to the channels between banks 0 and 1 and between banks 2 and 3 (level one), then up to
the north strip and down to the row channel (level two), and each level-two buffer drives the two bank
clock pins beside it. The top's own registers hang on taps beside the H-tree's root, and the tree
builder makes their trees below the taps.

Four runs decided the structure.

Run 1: one tap for all of the top's sinks, trees below it and below every clock gate. The registers came
out between 343 and 718 ps at SS. The deep ones sat behind clock gates that placement had left in the
middle of the north strip, 300 um from their registers (the L2 link's response and fill gates, 520
registers at the east end of the south strip), or whose registers timing-driven placement had spread
over the die (the lower banks' S2 registers). Setup missed by 115 ps.

Run 2: each clock gate moved to the centre of its registers, and separate taps for the gates and for the
ungated registers. The range was still 353 to 792 ps, since a group spread over the die has no good
centre. A chain of buffers for every group would have taken 1,751 buffers.

Run 3: the registers of each gate are grouped into squares of 80 um, and each group of four or more gets
its own copy of the gate (87 copies on the final bank views). The gates are then classed by the depth of
their own trees in steps of 25 ps, and each class gets a tap; a chain of BUFx4f ahead of each tap brings
its registers to the latest class. That took 106 delay buffers, and the core registers came to 501 to
575 ps, 518 ps on the mean.

Run 4 repaired after the tree on global routes instead of placement estimates. Setup missed by 258 ps
at SS: the routed tree made the top's registers later against the banks at FF too, and hold repair put
four delay cells (340 ps) into the worst S6 to S7 path. Locking every cell of the clock nets and
balancing again on global routes made it worse (-318 ps), since the repairs need to even out the tree a
little. So the repair after the tree stays on placement estimates, only the hand-placed cells are locked,
and the global-route repair of the next stage keeps 20 ps in hand.

One register gets useful skew after the balance: ``u_l2_link.line_written``, which sign-off read 23 to
56 ps short behind the banks' ``wb_line`` outputs while its own outputs keep over 200 ps, is clocked
55 ps later through a chain of three BUFx4f (see the sign-off record).

The scan chains are ordered again by clock leaf after the tree. The first attempt cut six of the eight
chains short: the walk from flop to flop stopped at clock inverters (``CKINVDCx20``) that repair had put
on scan paths. The top's own walker now follows them, and every stage checks that each chain runs from
its ``scan_in`` to its ``scan_out`` and that the chains hold all 5,197 scan flops once.

.. code-block:: text

   cts: taps and banks balanced at 498.4 ps with 106 delay buffers
   cts: clk registers from 500.9 over 517.5 to 575.1 ps at SS
   cts: SS worst setup slack 1.8 ps, total 0.0 ps, worst hold slack 8.8 ps
   cts: FF worst setup slack 237.9 ps, total 0.0 ps, worst hold slack 5.5 ps
   cts: clk mean register arrival 520.0 ps at SS, 359.3 ps at FF
   cts: clk_axi mean register arrival 523.2 ps at SS, 305.5 ps at FF
   cts: bank clock pins at 326.9 ps at SS, 237.4 ps at FF

The bank's view gives an insertion delay of 201.8 ps at SS (the mean of its earliest and latest clock
tree path), so the banks' registers sit at 528.7 ps on the mean, 9 ps after the top's.

====================================  =========  =========  ==========  ==========
Figure                                Run 1      Run 2      Run 3       Run 4
====================================  =========  =========  ==========  ==========
Register arrivals at SS, ps           343..718   353..792   501..575    532..750
Clock gates (copies)                  94 (0)     94 (0)     181 (87)    170 (76)
Delay buffers for the balance         26         12 + 1     106         147
Setup at SS after the tree, ps        -114.5     not run    +1.8        -257.9
Hold at FF after the tree, ps         +5.1       not run    +5.5        -15.2
====================================  =========  =========  ==========  ==========

What failed or was not checked:

- The spread of 74 ps (501 to 575 ps) is wider than a tree from one root would give. The tail comes
  from small gate copies in the side margins, where their group's centre fell over a bank.
- The core registers are clocked about 520 ps after the edge at the port, and the banks' pins 327 ps.
  That latency scales by 0.69 from SS to FF, the bank's own by 0.61, so at FF the top's registers are
  later against the banks than at SS. Hold repair made up for it with 2,037 hold buffers in all.
- The AXI registers are 3 ps later than the core registers at SS and 54 ps earlier at FF. Paths between
  the two clocks met setup and hold after repair.
- Skew was judged by the mean arrival of each register group. The clock check of sign-off holds
  registers on port paths to within 30 ps of the mean; its figures are in the sign-off record.
