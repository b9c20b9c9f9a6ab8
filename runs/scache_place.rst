Top: buffers and routability of the placed top
===============================================

The first placement of the top added about 38,000 buffers and inverters to the 20,300 cells of its
synthesis, and the routability check of the layout tool predicted that it would not route (about 53,000
violations after a first detailed route, worst in the channel between banks 5 and 6). We traced every
added buffer back to the net that it repeats and placed the top again after each change, on the same
synthesis (20,373 cells). The figures below come from the trial global route and the routability check
at the end of ``place-top``.

Cause
-----

Three things added repeaters that the wires do not need, and one put the logic in the wrong places.

- Placement estimates priced every signal wire at the platform's mean (32 ohm/um), while the buses between
  the banks and the strips run on M6 and M7 over the banks (12 ohm/um). A bank's response bit looked three
  times slower than it routes, and repair cut it into chains of three to five BUFx12f.
- The layout tool also buffers nets over and into hardened blocks against crosstalk (``RSZ-9972``, "250
  net(s) into or over blocks that need sharper edges"). No limit of the specification asks for that, and
  it took several thousand repeaters on the bank buses.
- The 256-bit fill register drives the east edges of all eight banks. Without a place to go, placement
  spread the fill and response registers over the east end of the row channel and repair buffered each
  bit with about 20 cells (5,228 in all).
- The placer filled the channels with the S2 registers, the ordering counters and the L2 link's
  response registers, so the upper banks' ``rsp_*`` and ``wb_*`` buses, the fill wires into bank 5's east
  edge and the S7 logic all met in the channel between banks 5 and 6 (7,420 of the predicted
  violations) and in the channel between the rows (5,491).

Tiny cells were not the cause. With ``HB*``, ``INVxp33`` and ``INVxp67`` barred from repair, the count
stayed at 17,097, because repair took ``INVx1`` pairs instead.

Fix
---

- Long wires are estimated on M6 and M7 (``set_wire_rc -signal -layers {M6 M7}``).
- The crosstalk cures are turned off by a hook of the layout tool.
- Soft placement blockages cover the column channels and the channel between the rows, so that only
  repeaters at the banks' pins stand there.
- The L2 pins take the lowest 80 um of the east edge, on M4 and M6.
- Until the tree is built, the banks' clock pins are taken to be early by the bank's insertion delay
  (201.8 ps at SS from its timing view), so that paths into and out of the banks are timed as they will
  be once the top's registers are balanced against the banks.

Fences for the S2 registers, the per-bank registers and the L2 response registers were tried four times
and each made timing worse (-300 to -1,070 ps at routed estimates) or the die unroutable (270,000
predicted violations with the response and fill registers fenced in the south-east corner). Spreading the
return pins along the south edge changed the prediction by 10% (10,771 against 12,049) and cost 36 ps of
slack. Neither is in the flow.

.. code-block:: text

   before  [INFO GRT-9041] The design will route, but it is crowded: one in ten such dies stayed open. A
           first detailed routing leaves 21598 violations among 53846 nets, 2.3 a net where they lie
           ... The tightest area, (218.9, 103.7) (221.2, 106.0) um, asks for 149% ...
   after   [INFO GRT-9041] The design will route. A first detailed routing leaves 11495 violations among
           41755 nets, 0.9 a net where they lie (most dies close under 4, few over 5). The tightest area,
           (200.6, 14.8) (202.9, 17.1) um, asks for 119% ...

Buffers and inverters added by placement and repair, by the net they repeat:

===========================================  ========  ========
Net group                                    Before    After
===========================================  ========  ========
Banks' ``rsp_data``                          6,450     3,699
L2 fill register, ``fill_data``              5,228     1,439
Banks' ``wb_data``                           3,014     1,764
Banks' ``wb_line``                           790       363
S7 output registers (to ``ret*_data``)       675       524
``scan_en``                                  489       222
``l2_rsp_data`` ports                        377       401
S2 ``data_q`` (to the banks' ``req_data``)   350       374
Banks' ``wb_mask``                           319       239
Banks' ``scan_out``                          299       196
All groups                                   28,766    16,722
===========================================  ========  ========

Predicted first-pass violations of a detailed route, by region:

===========================================  ========  ========
Region                                       Before    After
===========================================  ========  ========
Channel between banks 5 and 6                7,420     138
Channel between the rows                     5,491     656
South strip                                  3,911     8,346
Over banks 5 and 6                           3,042     353
North strip                                  486       994
East side beside bank 7                      464       510
All                                          21,598    11,495
===========================================  ========  ========

On the way there, turning the crosstalk cures off alone gave 22,724 buffers, and with the M6/M7
estimates 15,319. The last 1,300 or so over the 15,319 are repeaters that the channel blockages moved out
to the side margins.

What failed or was not checked
------------------------------

- The "before" column is the committed flow on the placed bank's views of that time (no insertion delay),
  the "after" column the present flow on the routed bank's views. The first placement's figures (38,477
  buffers, about 53,000 violations) came from an older netlist.
- The south strip is now the most crowded region, around the S7 logic and the return pins
  (x 140 to 260 um). The routed top has no violations, so it was left as it is.
- The lower banks' S2 registers are spread between the north strip, the south strip and the side
  margins. The plan puts them in the north strip above their column, but every fence that did so broke
  timing, because the S2 choice logic is about 25 cells deep and sits with S1 in the middle of the north
  strip.
- The counts change by a few hundred from one bank view to the next, since placement is timing-driven.
