Top: routing, fill and GDS
==========================

The placed and clocked top routes on M2 to M7, with the cells' pins on M1 and the grid alone on M8 and
M9. The global route has no overflow. It finds 5% of the die above what detailed routing fills with ease,
most at the lower banks' south edges where their ``rsp_*`` and ``wb_*`` pins meet the south strip
(139% at 238.3, 34.2 um). Setup is repaired on global routes with 20 ps kept in hand, hold at FF, and the
nets that the repair touched are routed again. The detailed route starts from 19,490 markers and ends
with none in about three minutes on 8 threads. The kit's technology LEF has no antenna rules, so the
antenna check can only confirm that nothing is found (0 nets).

On the first full run the repair stopped at global routes, and extraction read four bank-to-L2-link paths
30 to 44 ps slower, so setup missed by 44 ps at SS. The worst ran from bank 7's ``wb_valid`` through 15
gates of the L2 link's grant logic into ``close_beat_q``, mostly cells of the smallest drive. Since then
the route stage repairs once more on extracted wires, routing and extracting again after each round, and
keeps rounds for any gain.

.. code-block:: text

   route: before repair, SS worst setup slack -98.8 ps, worst hold slack -6.0 ps
   route: after repair, SS worst setup slack -52.8 ps, worst hold slack 17.2 ps
   [INFO RCX-0911] Round 1 kept: setup slack 10.328, total 0.000, hold slack 5.245, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 11.421, total 0.000, hold slack 5.245, pins at or over limits 0.
   route: 0 violations left after the detailed route
   final: SS worst setup slack 11.4 ps, total negative slack 0.0 ps, worst hold slack 16.4 ps
   final: FF worst setup slack 203.5 ps, total negative slack 0.0 ps, worst hold slack 5.2 ps

The long runs took the planned layers: 518 mm of the 1.77 m of signal wire lie on M6 and 423 mm on M7,
over the banks.

==============================  ==============  ================
Layer                           Wire, um        Share
==============================  ==============  ================
M2                              244,751         14%
M3                              171,191         10%
M4                              285,238         16%
M5                              130,089         7%
M6                              517,829         29%
M7                              423,177         24%
==============================  ==============  ================

The fillers take every free site of the rows in the flavour of their neighbours. The GDS is streamed by
KLayout from the final DEF with the kit's cell layouts, and each of the eight banks is a reference to one
cell ``scache_bank`` copied from the bank's own GDS. Its kit cells and vias fall on the top's cells of
the same names, whose layouts are the same; the bank cell in the top's GDS holds the same 10,904,289
shapes as the bank's file.

=====================================  ==================  ==================
Figure                                 First full run      This run
=====================================  ==================  ==================
Setup at SS, extracted, ps             -44.1 (TNS -113)    +11.4 (TNS 0)
Hold at FF, extracted, ps              +4.5                +5.2
Router markers left                    0                   0
Top cells, without fill and taps       not counted         40,822
Hold buffers                           not counted         2,036
=====================================  ==================  ==================

What failed or was not checked:

- The slack above comes from the layout tool's own extraction. Sign-off extracts again; its figures are
  in the sign-off record.
- Repairs after placement brought the buffers and inverters from 16,722 back to 21,080, and hold at FF
  took 2,036 hold buffers. Both are counted in the 40,822 cells of the top.
- The top of 40,822 cells against the planned 17,000 for the top's own logic is mostly repeaters on the
  bank buses and hold buffers.
