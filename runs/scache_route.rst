Top: routing, fill and GDS
==========================

The placed and clocked top routes on M2 to M7, with the cells' pins on M1 and the grid alone on M8 and
M9. The global route has no overflow. It finds 5% of the die above what detailed routing fills with ease,
most at the lower banks' south edges where their ``rsp_*`` and ``wb_*`` pins meet the south strip
(139% at 238.3, 34.2 um). Setup is repaired on global routes with 20 ps kept in hand, hold at FF, and the
nets that the repair touched are routed again. The detailed route starts from 18,349 markers and ends
with none in about three minutes on 8 threads. The kit's technology LEF has no antenna rules, so the
antenna check can only confirm that nothing is found (0 nets).

On the first full run the repair stopped at global routes, and extraction read four bank-to-L2-link paths
30 to 44 ps slower, so setup missed by 44 ps at SS. The worst ran from bank 7's ``wb_valid`` through 15
gates of the L2 link's grant logic into ``close_beat_q``, mostly cells of the smallest drive. Since then
the route stage repairs once more on extracted wires, routing and extracting again after each round, and
keeps rounds for any gain. After the first sign-off run (see its record) the margins of that repair went
from 10 to 20 ps for setup and from 5 to 10 ps for hold, and the route stage times the paths from
``scan_in`` to the first flop of each of the top's chains, which the functional constraints cut.

.. code-block:: text

   route: before repair, SS worst setup slack -52.9 ps, worst hold slack -29.7 ps
   route: after repair, SS worst setup slack 13.0 ps, worst hold slack 8.7 ps
   route: 0 violations left after the detailed route
   [INFO RCX-0911] Round 1 kept: setup slack 21.580, total 0.000, hold slack 10.200, pins at or over limits 0.
   final: SS worst setup slack 21.6 ps, total negative slack 0.0 ps, worst hold slack 13.3 ps
   final: FF worst setup slack 217.2 ps, total negative slack 0.0 ps, worst hold slack 10.2 ps

The long runs took the planned layers: 506 mm of the 1.78 m of signal wire lie on M6 and 416 mm on M7,
over the banks.

==============================  ==============  ================
Layer                           Wire, um        Share
==============================  ==============  ================
M2                              247,414         14%
M3                              176,683         10%
M4                              295,623         17%
M5                              134,161         8%
M6                              505,855         28%
M7                              415,534         23%
==============================  ==============  ================

The fillers take every free site of the rows in the flavour of their neighbours. The GDS is streamed by
KLayout from the final DEF with the kit's cell layouts, and each of the eight banks is a reference to one
cell ``scache_bank`` copied from the bank's own GDS. Its kit cells and vias fall on the top's cells of
the same names, whose layouts are the same; the bank cell in the top's GDS holds the same 10,904,289
shapes as the bank's file.

=====================================  ==================  ==================
Figure                                 First full run      This run
=====================================  ==================  ==================
Setup at SS, extracted, ps             -44.1 (TNS -113)    +21.6 (TNS 0)
Hold at FF, extracted, ps              +4.5                +10.2
Router markers left                    0                   0
Top cells, without fill and taps       not counted         41,017
Hold buffers                           not counted         2,148
=====================================  ==================  ==================

What failed or was not checked:

- The slack above comes from the layout tool's own extraction. Sign-off extracts again; its figures are
  in the sign-off record.
- Repairs after placement brought the buffers and inverters from 16,722 back to 21,108, and hold took
  2,148 hold buffers. Both are counted in the 41,017 cells of the top.
- The top of 41,017 cells against the planned 17,000 for the top's own logic is mostly repeaters on the
  bank buses and hold buffers.
