Bank: clock tree, route, GDS and sign-off
==========================================

The bank now goes from the placed database to GDS in four stages (``cts``, ``groute``, ``route``,
``finish``), each starting from the database of the one before, and the views for the top are written
from the routed bank. The flow from the floorplan to the views and pictures takes under two minutes on
8 threads, most of it in detailed routing. The last whole sign-off passes every check but ``record``, which
waits for the bank's first row in ``runs/signoff.csv``. Setup is met by 61.4 ps at SS and hold by 3.8 ps
at FF, in both modes, on extracted parasitics.

Clock tree and SRAM taps
------------------------

The tree is built from the north clock pin with the skew bounded at 20 ps, from buffers only. It has 449
buffers, 225 to 239 ps of latency at SS and 13 ps of skew. Before the tree is built the four clock pins of
the macros are taken off the clock net, and afterwards each macro gets a tap buffer beside its pins and a
feed buffer at the nearest pin of a tree net. The feed buffer moves between tree nets until the macro leads
the mean register arrival by 25 ps at FF, where its 50 ps hold check binds.

Two simpler schemes failed first. With one buffer at the macro fed from a nearby tree net, the lead was
right at the tree stage, but after global routing the macro of ``u_data_ram1`` led by only 5 ps at FF, and
one tap that had landed on the root net slowed every register by 34 ps. With one buffer at the tree net
driving the long wire to the macro, the 25 fF clock pin at the end of 50 to 100 um of wire made the delay
mostly wire, so the lead at FF was 0 to 11 ps when it was 40 ps at SS. The taps are chosen again at global
route, on routed estimates. In the final layout:

.. code-block:: text

   SS: mean register arrival 219.0 ps
   SS: u_data_ram0.u_macro/clk      181.2 ps, 37.8 ps ahead
   SS: u_data_ram1.u_macro/clk      173.6 ps, 45.3 ps ahead
   SS: u_dirty_ram.u_macro/wclk     157.7 ps, 61.3 ps ahead
   FF: mean register arrival 131.7 ps
   FF: u_data_ram0.u_macro/clk      108.2 ps, 23.5 ps ahead
   FF: u_data_ram1.u_macro/clk      105.6 ps, 26.1 ps ahead
   FF: u_dirty_ram.u_macro/wclk     94.3 ps, 37.4 ps ahead

No hold buffer sits on a macro input. Hold into the data macros is met by 27 to 37 ps at FF. The lead
costs the tag compare into the macro address (S3 to S4) what it leads by at SS, about 40 ps, and that
path still has 129 to 142 ps to spare. The dirty macro drifted to 37 ps at FF during detailed routing,
which its 130 ps of setup slack absorbs.

Hold buffers and the scan order
-------------------------------

The first tree left 5,037 endpoints under a 10 ps hold margin at FF, nearly all of them shift paths from
QN to SI. Every one under 5 ps joined two flops on different leaf nets, because the chains had been
stitched by location before the tree existed and a chain crossed the gated branches. Hold repair stopped
at its buffer cap after 4,866 buffers. After the tree, the chains are now ordered again by leaf net,
keeping each chain's flops and the order of its leaf groups. Repair also padded endpoints that already
met the margin, so it is now told to leave those alone.

The input ports need the rest. Their minimum input delay is 0 at the mean arrival, so a register on a
late gated branch misses by its skew plus 5% on both sides of the tree. With a 5 ps margin at global
route, one run missed by 6.7 ps at FF in sign-off (``req_data[25]`` to ``s3_data[25]``), so global route
repairs hold with a 10 ps margin.

=================================================  ============  ===============
Hold buffers                                       At the tree   At global route
=================================================  ============  ===============
Chains by location, margin 10 ps                   4,866 (cap)   not run
Chains by location, margin 5 ps                    3,547         1,367
Chains by leaf, margin 5 ps                        772           747
Chains by leaf, missed ends only, 5 ps             327           23
Final: missed ends only, 5 ps then 10 ps           345           148
=================================================  ============  ===============

Routing
-------

The first detailed route left five markers. The clock pin was 0.048 um wide, which the width table of M5
does not allow (0.024, then 0.12 and up), so it is now 0.024 um wide. The lowest pin of the upper data
macro lies 0.048 um above its edge, and with the macros abutted the wire on it came closer than 0.072 um
to the M4 obstruction of the macro below, so the macros now stand two M4 pitches apart. Two markers were
end-of-line keep-outs on M2 where an ``OAI31xp67`` abutted a scan flop on its right, which happened in
both of two layouts, so that cell now gets one site of padding on each side. The route has been clean
since.

.. code-block:: text

   route: 0 violations left
   routing: 0 of 24254 signal nets open, 0 violations, 0 shorts, 0 nets above M5 (sign-off)

Global route ends with no overflow at every stage. The filler stage places plain fillers of all three
flavours, since a gap beside an SLVT cell takes an SLVT filler, and no decap cells. The GDS holds the kit's
cell layouts, and the macros, which ship none, stay black boxes.

Static IR drop
--------------

The first sign-off measured 0.85% on VDD and 0.74% on VSS against the bank's share of 0.4%. The drop sat
at the dirty macro, which takes 7 mW in 8.4 um of width and was crossed by one VDD and two VSS straps,
and at the macros' tap buffers, whose row ends lay 3 to 4 um from the nearest strap with vias. One strap
of each net every 2.7 um brought VSS under the limit but left VDD at 0.48%, because the analysis takes a
macro's current in at its middle. The straps now stand in VSS and VDD pairs every 2.7 um, with a VDD
strap over the middle of the dirty macro.

.. code-block:: text

   drop/VDD: 0.33729 % (at most 0.4), 2.36 mV at u_dirty_ram_clock_tap3369 (12.042, 26.73)
   drop/VSS: 0.29971 % (at most 0.4), 2.1 mV at u_dirty_ram_clock_tap3369 (12.042, 27)

Results
-------

=======================================  ==================  ===================  ==================
Figure                                   First sign-off      Straps at 2.7 um     Final
=======================================  ==================  ===================  ==================
Setup at SS, func                        +89.5 ps            +62.0 ps             +61.4 ps
Hold at FF, func and shift               +3.1 ps             -6.7 ps              +3.8 ps
Static drop VDD / VSS                    0.85% / 0.74%       0.48% / under 0.4%   0.34% / 0.30%
Clock skew, port skew                    27.0 ps, 12.2 ps                         23.6 ps, 11.4 ps
Clock slew at TT                         28.0 ps                                  38.2 ps
Placed cells                             23,678                                   23,252
Utilization                              57.5%                                    57.2%
Wire length                              255.8 mm                                 247.8 mm
Router markers, DRC beyond stock         0, 0                                     0, 0
Power of the workload at TT              21.58 mW                                 21.42 mW
Sign-off                                 FAIL: structure,    ir and slack only    all pass but record
                                         ir, record
=======================================  ==================  ===================  ==================

The structure check also named ``req_addr[1:0]`` as unread inputs. Every access that reaches a bank is
four bytes wide or more and aligned, so the bank reads ``req_addr[36:2]`` alone, and the configuration
lists the two bits under ``[[allow]]`` with that reason.

What failed or went unchecked
-----------------------------

- ``record`` fails until ``runs/signoff.csv`` has a row for the bank. The row in ``signoff/pending``
  holds the figures to record.
- Hold at FF rests on 3.8 ps, on input ports whose minimum delay is 0. Flat timing at the top, which
  can read hold inside a block a few picoseconds worse, was not run.
- The macros have a typical view only, and no layout. Their timing, power and drop are estimates, and
  DRC and LVS see them as black boxes by their LEF pins.
- The DRC deck ran on 36 of the die's 150 windows. 22,207 markers lie in rules that stock blocks break
  too and were not judged.
- The whole sign-off ran before the last change to the list of open items. ``record`` was run again
  alone with its own output folder, and is open.
- The flow was run again from the floorplan after the whole sign-off and gave the same DEF, byte for
  byte. The GDS is now written without time stamps, so ``drc`` and ``lvs`` were run again on it alone,
  and pass.
