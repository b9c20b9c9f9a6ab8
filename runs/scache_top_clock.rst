Top: a clock tree for the top's own registers
=============================================

The top's own registers (about 5,100 on ``clk`` and 80 on ``clk_axi``) now have a tree laid out from the
floorplan. The middle of the row channel splits them between the north and the south strip, and the
middles of the three column channels split each strip into four segments, one over each column of banks.
Registers in the side margins join the segment beside them, so the L2 link's registers that climb the east
margin stay with the east end of the south strip. In each segment the clock gates are classed by the depth
of their own trees in steps of 15 ps, the ungated registers make one more class, and each class gets a tap
at the centre of its sinks. The AXI block at the west end of the north strip keeps its taps by the
``clk_axi`` pin.

Each strip's taps hang on a trunk shaped like the banks' H-tree: a buffer over the middle channel drives
one over the channel between each pair of columns, and that one drives the taps of its two segments. A
spine buffer beside the H-tree's root feeds both strip trunks and the H-tree, and the clock root on the
west edge feeds the spine. Every straight run of the trunks has a repeater at least every 50 um. The tree
builder grows the trees behind the clock gates and below the taps as before.

The taps and the banks are balanced twice. After the tree, on global routes, each tap gets delay buffers
(BUFx4f) until its registers meet the latest of the banks' registers and the tap below which nine tenths of
the top's registers are clocked. After detailed routing, on the extraction that the final stage uses, the
balance runs again and may also take buffers out of a chain (down to one), so that the common arrival is
as early as the banks and the slowest taps allow. That round is repeated once on the new routes. The banks'
registers count as their clock pins' mean arrival plus the insertion delay of the released SS view (the
mean of its earliest and latest clock tree paths), read at the slew of the banks' clock pins.

Hold repair, and the setup repairs that also mend hold, now take whole-drive cells only, since the coming
kit update removes every cell whose drive is ``xp`` and digits, the HB delay cells among them.

Why the north inputs needed so much hold delay
==============================================

The port budgets count from the mean clock arrival of the top's registers, with minimum input and output
delays of 0, so an input's hold check at FF compares the reference register's early clock with the late
clock of the first register (S1). The reference register is chosen at the mean, and no reconvergence
credit is given across a reference pin, so even with S1 at the mean the check asks for the whole derate
spread of both clock paths (about 10% of the latency, some 31 ps at FF and 46 ps at SS), 8 ps of
uncertainty and the hold time. The constraints ask nothing beyond the specification here: the minimum
delays of 0, the derates and the uncertainty are the sign-off's own limits.

On the earlier top whose registers spread from 469 to 643 ps at SS, S1 came about 90 ps after the mean,
since the north strip hung on taps in the middle channel through trees grown across the die, and five or
six HB cells (about 400 ps at SS) stood in front of each S1 register. On the layout this work started from
the taps had been spread along the middle channel and S1 sat 10 ps before the mean at SS, with two to five
HB cells per north input. With the strip trunks, S1 sits at the mean at SS (513 against 511 ps) and 5 ps
before it at FF, and what the inputs still need is the derate spread and the routed repair's 20 ps of hold
margin. The whole-drive buffers give about 10 ps each at FF against 20 to 40 ps for an HB cell, so each
north input now has a median of seven buffers where it had three HB cells, for about the same delay
(80 ps before and 88 ps after from the pin to S1 at FF).

Skew bound of the top's registers
=================================

Port budgets count from the mean, and a port register's offset from it adds straight to the hold delay
that its port needs, on top of the 40 to 45 ps at FF that the derates and uncertainty already take. We
keep that offset within one hold buffer's delay at FF (10 ps). Between registers, the fastest path is a
scan shift from QN to SI, where the flop's 33 ps of clock-to-Q at FF less its 6 ps SI hold time and 8 ps of
uncertainty leave 19 ps, and the derate on the unshared part of two clock paths under one tap takes about
5 ps of it. Skew beyond about 14 ps at FF therefore turns into hold buffers. The top's latency is about 1.5
times as long at SS as at FF, so the bound is every register within 10 ps of the mean at FF and 15 ps at SS
(20 and 30 ps of skew). ``u_l2_link.line_written``, which is clocked about 50 ps late on purpose (runs record,
Top: clock trees and their balance against the banks), is outside the bound.

Attempts
========

Attempt 1 built the zones, taps and trunks with one repeater on the 236 um run to the south strip, and
balanced on global routes only. Extraction then read the south strip's trunk up to 40 ps faster than the
global routes had, so its taps came out earliest, and the top's registers spread from 480 to 572 ps at SS.
The banks stood 41 to 44 ps after the top's mean at SS, worse than before.

Attempt 2 added the balance on extracted wires. It took 80 chain buffers out in two rounds and the banks
came to 18 to 21 ps after the top's mean at SS. The spread at SS fell to 24 ps between the 1st and 99th
percentile, but the south taps, whose trunk was mostly wire, came out 16 ps later than the north ones at
FF, where wire delay does not shrink as the cells do. The clocks that moved after the first repairs cost
about 1,660 more hold buffers on extracted wires, and the setup repairs, which also mend hold, still added
160 HB cells.

Attempt 3, the layout recorded here, put the repeaters on every run of the trunks, so that the runs are
mostly cell delay like the north taps' chains, held the setup repairs to whole drives too, and let a gate's
small register groups join only a group of four or more within 80 um (chains of small groups had stretched
one copy of a request crossbar gate over 180 um). The balance on extracted wires then took out 23 buffers in
one round and found nothing to change in the second.

.. code-block:: text

   cts: round 1, banks at 468.9, taps from 48.3 to 570.2 ps at SS, 277 buffers to add
   cts: taps and banks balanced at 570.2 ps with 334 delay buffers
   route: round 1 on extracted wires, banks at 524.0, taps from 504.1 over 520.8 to 568.5 ps at SS, aim 511.1
   route: round 1 added 0 and took out 23 delay buffers
   route: round 2 on extracted wires, banks at 508.8, taps from 503.8 over 512.7 to 529.5 ps at SS, aim 511.1
   final: SS worst setup slack 32.2 ps, total negative slack 0.0 ps, worst hold slack 24.7 ps
   final: FF worst setup slack 216.9 ps, total negative slack 0.0 ps, worst hold slack 8.9 ps

Before and after
================

Latency and skew are taken as the project's clock report takes them, flat with the routed bank in all
eight positions, midway between early and late arrival at each register's clock pin. Percentiles and
shares leave out ``line_written``. Hold buffers are the cells that hold repair inserted.

=============================================  ======================  ======================
Figure                                         Before                  After (attempt 3)
=============================================  ======================  ======================
Top ``clk`` registers at SS, ps                434.5 / 462.5 / 540.2   497.8 / 510.5 / 565.8
Skew at SS, ps                                 105.7                   68.0
Skew at SS without ``line_written``, ps        91.3                    39.1
1st to 99th percentile at SS, ps               67.0                    27.4
Registers within 15 ps of the mean at SS       77.2%                   97.3%
Top ``clk`` registers at FF, ps                288.9 / 311.2 / 349.9   312.3 / 325.0 / 365.8
Skew at FF, ps                                 61.0                    53.5
1st to 99th percentile at FF, ps               46.0                    29.7
Registers within 10 ps of the mean at FF       71.2%                   84.6%
S1 registers' mean against all, SS / FF, ps    -9.7 / -6.9             +2.9 / -4.7
Banks after the top's mean at SS, ps           +37.3 to +39.4          +19.1 to +21.7
Banks after the top's mean at FF, ps           +13.5 to +14.6          +6.0 to +7.5
Hold buffers                                   5,026                   3,880
Hold buffers that are HB delay cells           5,021                   0
Hold buffers per north input, median           3                       7
Placed cells, without fill and taps            44,752                  42,938
Delay buffers of the clock balance             131                     311
Setup at SS, layout tool, ps                   +22.4                   +32.2
Hold at SS / FF, layout tool, ps               +29.5 / +19.5           +24.7 / +8.9
Setup at SS, sign-off, both modes, ps          +7.5                    +33.8
Hold at SS / FF, sign-off, both modes, ps      +26.5 / +12.7           +20.5 / +8.9
Port registers from the mean, sign-off, ps     45.4                    23.9
Clock skew, sign-off, ps                       108.3                   66.3
=============================================  ======================  ======================

The project's flat timing on the same copies now meets the port budgets counted from the flat mean
arrival, which takes in the banks' registers, since the banks sit closer to the top's registers::

   before: INFO setup at SS: WNS -20.9 ps, TNS -317.4 ps over all paths; ports -20.9 ps (req1_valid to u_port1.write_pointer$_SDFFE_PP0P_/D)
   after:  INFO setup at SS: WNS +21.7 ps, TNS 0.0 ps over all paths; ports +21.7 ps (req0_valid to u_port0.write_pointer$_SDFFE_PP0P_/D)
   after:  PASS setup at SS: registers to registers +32.7 ps (before +22.8 ps)
   after:  PASS hold at FF: registers to registers +5.9 ps (inside u_bank5, as before)

Each bank position against the top's mean register latency, in ps:

=========  ===========  ===========  ===========  ===========
Bank       SS before    SS after     FF before    FF after
=========  ===========  ===========  ===========  ===========
u_bank0    +38.3        +20.6        +14.1        +7.0
u_bank1    +38.0        +20.3        +13.9        +6.7
u_bank2    +37.5        +19.9        +13.7        +6.8
u_bank3    +37.3        +19.6        +13.5        +6.5
u_bank4    +38.2        +20.7        +13.6        +6.6
u_bank5    +39.4        +21.7        +14.6        +7.5
u_bank6    +38.8        +19.6        +14.2        +6.4
u_bank7    +38.1        +19.1        +13.6        +6.0
=========  ===========  ===========  ===========  ===========

=====================================  ==============  ==============  ==============
Figure                                 Attempt 1       Attempt 2       Attempt 3
=====================================  ==============  ==============  ==============
Top ``clk`` skew at SS / FF, ps        91.5 / 57.8     69.8 / 62.8     68.0 / 53.5
1st to 99th percentile at SS / FF, ps  50.7 / 33.1     24.2 / 33.2     27.4 / 29.7
Banks after the top's mean at SS, ps   +40.9 to +43.9  +18.1 to +21.1  +19.1 to +21.7
Hold buffers (HB among them)           6,959 (160)     5,839 (160)     3,880 (0)
Placed cells                           47,445          46,245          42,938
Hold at FF, layout tool, ps            +20.0           +5.9            +8.9
=====================================  ==============  ==============  ==============

``signoff run`` with ``--only slack,clocks`` on a copy of the top's configuration pointed at this layout
passed both checks (42 and 16 items) in 15 minutes. Its worst hold at FF is a scan shift between two
flops of the north strip (``u_late_throttle.late_q[1]`` to ``u_store_counters.done_q[2]``, +8.9 ps), and its
port check reads every port register within 23.9 ps of the mean at every corner, against 50 ps.

What failed or went unchecked
=============================

- The bound is not reached everywhere. At SS 140 registers lie more than 15 ps from the mean, most of them
  the 71 registers of one L2 link gate class in the south strip (``s3_g3``, 19 ps late) whose chain is
  already down to one buffer. At FF 232 registers lie more than 15 ps from the mean, the south-west
  segment's taps (13 to 17 ps late) and two registers of one request crossbar gate (33 to 41 ps late).
  The sign-off's farthest port register at FF, in the return crossbar, is 23.8 ps late. The balance judges
  SS alone, and a tap late at FF but on time at SS keeps its buffers.
- The banks' released view gives an insertion delay 22 ps shorter at SS and 12 ps shorter at FF than the
  flat reading of the same bank, so balanced to the view, the banks read about 20 ps late at SS in the
  clock report. That is inside its 30 ps, but the report and the view disagree, and the bank's view is not
  ours to change.
- The top's mean latency rose from 462.5 to 510.5 ps at SS. The taps of the south strip and the banks set
  the common arrival, and every port's hold delay grows with the latency by about a tenth of it.
- Hold buffers inserted before the last balance stay where they are, so some inputs keep more hold delay
  than their final clocks need (``req0_data`` keeps at least 29 ps of hold slack at FF).
- The bank's insertion is read from the rise tables of its SS view at the banks' pin slew (209.8 ps at
  30 ps). The reading stops the run when a table is missing, as it did on a copy of the view with the
  ``min_clock_tree_path`` arc renamed.
- Static drop and design rules were not run again. The power grid is unchanged, and the router ended with
  no violations.
- 1,684 HB cells remain at the top, none of them hold buffers: port buffers and repeaters that the
  placement stage's repairs sized to HB1xp67, which the placement stage does not yet hold off.

Top: the skew bound checked at both corners
===========================================

The project's clock report now judges the bound of the clock plan. Every top register on ``clk`` is taken
against the mean of the top's ``clk`` registers, within 15 ps at SS and 10 ps at FF, and the 80 registers on
``clk_axi`` against their own mean. ``u_l2_link.line_written`` is left out of both the judged registers and
their mean, and the item fails if the name matches anything but that one register. Each item prints the
earliest and latest register, up to ten registers outside the bound and the count outside. The bound can be
tightened for a run through ``CLOCK_TOP_LIMIT_SS`` and ``CLOCK_TOP_LIMIT_FF``, and a value looser than the
clock plan fails the item. The new fault case of the own checks runs the report with the FF bound at 0.5 ps::

   FAIL top FF clk: 5128 registers, offsets -22.3 to +37.2 ps from their mean, 5082 more than 0.5 ps from it (1 left out)
   fault clocks-top-offsets: caught

A run with ``CLOCK_TOP_LIMIT_SS=40`` ends with ``FAIL top SS: CLOCK_TOP_LIMIT_SS is 40, which is not a bound
between 0 and the clock plan's 15.0 ps``. The top layout that the own checks read by default fails the new
items, with 1,168 registers outside at SS and 1,475 at FF, so ``make own-clocks`` fails until a layout that
meets the bound replaces it.

Why the south-west taps were late at FF
---------------------------------------

Each half of a strip has one buffer that drives the delay chains of its two segments' taps. On the layout of
attempt 3, the south-west half's buffer drove nine chain heads over 422 um of wire. The heads of the second
segment, 45 to 130 um from the buffer, were reached 10 to 50 ps after those of the first segment, and by the
same amount at both corners (SS 351 to 401 ps, FF 233 to 281 ps), so the difference is wire. The balance at
SS paid for it with fewer chain buffers, which give back only two thirds of their delay at FF, and those
taps came out 13 to 17 ps late at FF. The north-west half's net is 363 um long, but its heads spread over
only 17 ps.

Why the L2 link's gate class was late
-------------------------------------

The tap ``s3_g3`` fed seven clock gates. Six stand within 30 um of the tap, and the seventh, a copy of the
L2 link's fill gate, stands 160 um up the east margin. The tree builder matched the near gates to the far
one, and the tap's output reached the six near gates' clock pins 82 to 94 ps later at SS, against 31 to 43 ps
for the same class in the south-west segment. The tap hung straight on the half's net, so no chain was left
to take out, and its 71 registers stayed 19 ps late at SS.

Attempts
--------

Attempt 4 changed the balance on extracted wires only, and started from the clock tree of attempt 3. Each
tap's count of chain buffers could move by one from the SS balance where that brought the larger of its
two offsets closer in, with each offset taken against its own bound. The layout tool moved eight taps in
each round. Most of the south-west taps had one chain buffer left, so only ``s1_g3`` could move, and the
FF offsets improved only a little. The routed hold repair ran one round more than in attempt 3 and added
about 1,060 hold buffers, and the hold slack at FF came to 14.6 ps.

Attempt 5 changed the clock tree as well. A tap more than 50 um from its half's buffer got repeaters on its
run, as the trunk runs have, and a sink more than 80 um from the rest of its class got a tap of its own.
The second segment's taps on the strip then came within 4 ps of the mean at FF, and ``s3_g3`` without the
far gate came to +2 ps at SS and +1 ps at FF with three chain buffers. But the split-off sinks of the east
margin (copies of the L2 link's fill and response gates with 155 registers, and two gates of nine registers
each) now hung on runs of 100 to 160 um with repeaters, 32 to 53 ps late at SS and 30 to 43 ps at FF,
with no chain to take out. Hold at FF ended 0.7 ps short on ``l2_rsp_data[164]`` into the L2 link's response
register, so attempt 5 was not taken further, and the flow keeps the clock tree of attempt 3 with the
balance of attempt 4.

.. code-block:: text

   attempt 4, route: round 1 on extracted wires, banks at 524.0, taps from 504.1 over 520.8 to 568.5 ps at SS, aim 511.1
   attempt 4, route: 8 tap counts moved by one for FF, FF aim clk 326.5, clk_axi 286.4
   attempt 4, route: round 1 added 1 and took out 20 delay buffers
   attempt 4, final: SS worst setup slack 32.3 ps, total negative slack 0.0 ps, worst hold slack 29.7 ps
   attempt 4, final: FF worst setup slack 213.6 ps, total negative slack 0.0 ps, worst hold slack 14.6 ps
   attempt 5, cts: taps and banks balanced at 558.5 ps with 469 delay buffers
   attempt 5, route: round 1 on extracted wires, banks at 509.3, taps from 495.9 over 515.0 to 559.6 ps at SS, aim 502.4
   attempt 5, final: FF worst setup slack 206.6 ps, total negative slack 0.0 ps, worst hold slack -0.7 ps

The figures are the project's clock report on each layout, with the routed bank in all eight positions.

=============================================  ================  ================  ================
Figure                                         Attempt 3         Attempt 4         Attempt 5
=============================================  ================  ================  ================
Top ``clk`` offsets at SS, ps                  -12.6 to +26.4    -17.8 to +23.6    -17.1 to +54.6
Registers more than 15 ps off at SS            140 (97.3%)       106 (97.9%)       214 (95.8%)
Top ``clk`` offsets at FF, ps                  -12.7 to +40.8    -12.2 to +39.2    -8.9 to +44.3
Registers more than 10 ps off at FF            785 (84.7%)       700 (86.3%)       177 (96.5%)
``clk_axi`` registers off at SS / FF           0 / 3             0 / 3             0 / 0
Top ``clk`` mean at SS / FF, ps                510.4 / 325.0     513.3 / 326.7     506.3 / 320.8
Banks after the top's mean at SS, ps           +19.1 to +21.7    +16.2 to +18.8    +23.2 to +27.3
Banks after the top's mean at FF, ps           +6.0 to +7.5      +4.3 to +5.8      +9.9 to +13.0
Delay buffers of the clock balance             311               315               435
Hold buffers (HB among them)                   3,880 (0)         4,943 (0)         4,157 (0)
Placed cells, without fill and taps            42,938            44,005            43,435
Setup at SS, layout tool, ps                   +32.2             +32.3             +35.9
Hold at SS / FF, layout tool, ps               +24.7 / +8.9      +29.7 / +14.6     +11.4 / -0.7
=============================================  ================  ================  ================

The shares count the registers within the bound, out of 5,128. The offsets are taken from the mean of the
judged registers, which leaves out ``line_written``, and the banks are taken from the mean of all the top's
``clk`` registers, as before. The project's flat timing on attempt 4 gives +32.8 ps of setup at SS and
+5.9 ps of hold at FF between registers (inside ``u_bank5``, as before), and the ports +35.3 ps of setup
against budgets from the flat mean, where attempt 3 had +21.7 ps.

``signoff run`` with ``--only slack,clocks`` on a copy of the top's configuration pointed at the layout of
attempt 4 passed both checks (42 and 16 items) in 20 minutes.

=============================================  ======================  ======================
Sign-off figure, both modes                    Attempt 3               Attempt 4
=============================================  ======================  ======================
Setup at SS, ps                                +33.8                   +31.1
Hold at SS / TT / FF, ps                       +20.5 / +13.0 / +8.9    +25.7 / +20.4 / +11.2
Port registers from the mean, ps               23.9                    22.1
Clock skew, ps                                 66.3                    68.6
=============================================  ======================  ======================

Its worst hold at FF is now an input, ``l2_rsp_data[40]`` into the L2 link's response register, and its
farthest port register is ``u_return_crossbar.gen_port[0].data_q[0]``, 22.1 ps after the mean at FF.

What failed or went unchecked
-----------------------------

- The bound is still not met. At SS 106 registers lie more than 15 ps from the mean, most of them under
  ``s3_g3``, whose registers are 16 ps late on average, and two of one request crossbar gate. At FF 700
  lie more than 10 ps from it, most of them on the second segment of the south strip, whose chains were
  already down to one buffer. Three ``clk_axi`` registers (``u_axi_regs.axi_rdata``) sit 0.3 to 0.7 ps
  beyond 10 ps at FF.
- Attempt 5 showed that the repeaters on the runs to the taps put the south-west taps on the mean at FF,
  and that the far gate was what held ``s3_g3`` late. Its split-off taps in the east margin need a feed that
  reaches them as early as the strip's own taps, which was not tried within the two attempts.
- The clock report reads a copy of the bank's routed netlist and SPEF of the 08:40 release, the one whose
  views the layout was built against. On it the bank alone fails its own skew item at SS (21.3 ps against
  20 ps), as it did on attempt 3. That item is the bank's and was left as it is.
- Attempt 4 carries about 1,060 more hold buffers than attempt 3, from one more round of the routed hold
  repair.
- Static drop, design rules and the flat scan shift were not run again. The power grid is unchanged, and
  the router ended with no violations.
