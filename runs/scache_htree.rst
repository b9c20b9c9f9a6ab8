==================================================
Top: the H-tree's buffers and hold at the L2 inputs
==================================================

Two runs of the top's flow from its placement, on the bank of the same commit.

H-tree buffers held on their rows
=================================

The project's clock report (``make own-clocks``) on the first routed top of this series read the lower row
of banks far later than the upper row::

   PASS u_bank0 SS: mean register latency +13.9 ps from the top's own (at most 30 either way)
   FAIL u_bank4 SS: mean register latency +58.5 ps from the top's own (at most 30 either way)
   FAIL u_bank5 SS: mean register latency +59.9 ps from the top's own (at most 30 either way)

The tree script asks for its root at the centroid of the eight clock pins (213.2, 254.7 um), in the channel
between banks 1 and 2, and for the next levels in the channels and strips. The routed DEF had them elsewhere:
the root at (216.4, 327.0), both level-one buffers near y = 310 instead of 254.7, and the two buffers that
drive the lower row's pins near y = 140 instead of 180.2. The legalization after the tree had moved them
along the full channels by up to 72 um, so the lower row's branch was about 170 um longer than the upper's.

Each tree buffer is now put on free sites of the row under its place and held there (placement status
FIRM) at once, so the legalization moves the logic around it instead. In the next run every H-tree buffer
stood within a site of its place, and every bank read +23.1 to +23.8 ps from the top's mean register
latency at SS (limit 30). The taps then needed 166 delay buffers to meet the banks, against 93.

Hold margin of the routed repair
================================

On that layout ``signoff run --only slack,electrical`` failed hold at FF in both modes::

   fail hold/func/FF: -0.002215 ns (at least 0), l2_rsp_data[198] to u_l2_link.response_data_q[198]$_DFF_P_/D; 23 of 13741 endpoints miss, by 0.02283 ns in all

The 23 registers sit behind the L2 link's response clock gate, 77 ps after the register that the port
budgets count from, so their hold rests on the repair's buffers; the sign-off read them 12 ps worse than
the layout tool's extraction, which had kept 10 ps in hand. The repair on extracted wires now keeps 20 ps of
hold. The next run passed ``--only slack``: setup +3.5 ps at SS, hold +1.2 ps at FF, 42 of 42 items.
