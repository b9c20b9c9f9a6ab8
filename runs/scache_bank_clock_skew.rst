Bank: register clock skew on the routed bank
============================================

The bank's register tree is built from the north clock pin with its skew bounded at 20 ps. On the routed
bank the project's clock measure read 21.3 ps at SS and 15.6 ps at FF, although the tree builder reported
9.7 ps on its own estimates at any bound from 5 to 20 ps. The tree was balanced well enough, but on wires
that the router then made differently.

Cause
-----

We compared each leaf net's register arrival on the placement estimates of the tree stage with the
arrival on the routed, extracted bank. The leaf wires themselves changed by 0.3 ps on average, and by
1.4 ps at most. The spread came from the trunks above them. Summed along each path, the cell delays moved
by -7 to +8 ps and the trunk wires by -5 to -1 ps, and different branches moved in different directions:

.. code-block:: text

   leaf net                 estimated  routed   cells   trunk wires
   clknet_leaf_7__07093_    238.6 ps   243.9    +8.1    -2.8
   clknet_0__07144_         234.7 ps   223.7    -5.7    -5.1

The tree builder gives the non-default rule (double spacing) to the upper half of the tree's levels
only, so the trunks of the gated branches below the clock gates got none. Those trunks were routed at the
plain spacing beside signal wires and carried 17% more capacitance than the builder had priced, while the
few ruled trunks carried 5% less. The builder priced both kinds alike:

=========================================  =====  ======================  ==============  =============
Trunks longer than 15 um                   Nets   Extracted / priced C    Std. deviation  On M4 and M5
=========================================  =====  ======================  ==============  =============
Without the rule (the gated branches)      80     1.17                    0.24            81%
With the rule (upper levels)               9      0.95                    0.06            93%
=========================================  =====  ======================  ==============  =============

The late registers sat on gated branches whose long trunks are driven by BUFx6f and BUFx8 (for
``clknet_0__07093_``, 13.4 fF routed for 55 um of wire), and the early ones behind gates that drive their
registers directly from large buffers.

Setting the clock wire values alone (``set_wire_rc -clock``) changed nothing, because the builder prices
the trunks by the layers that they will be routed on. Set to M2 and M3 or to M4 and M5, the values left
every estimate and the tree exactly as they were, so the flow does not set them.

Fix
---

Every level of the tree above the registers now gets the rule, which the tree stage asks for together
with the clock's routing layers before the tree is built. The layers stay M2 to M5 for signals and the
clock. They were already known to the builder from the floorplan, and setting them again in the tree
stage gives the same tree, but the stage no longer depends on it. The tree itself is unchanged (585
buffers). Its 91 trunks longer than 15 um all carry the rule and come out at 0.94 of the priced
capacitance (standard deviation 0.06). The routed arrival of a leaf now moves from its estimate by
1.4 ps (one standard deviation) instead of 4.2 ps.

With the rule on every level, repair at global route stopped at 29 ps of setup slack instead of 48 ps,
since without a margin it stops at the first positive slack, and the sign-off's recorded setup slack
(+79.6 ps) allows 20 ps either way. Global route now repairs setup to a margin of 20 ps.

We also tried other layers for the trunks and bounds on the leaves. Trunks on M4 and M5 shorten the
latency by 12 ps and need 390 buffers, but the builder then forms larger leaf clusters (43 um of routed
wire on average against 29), and the registers behind the fill data's clock gate came late enough that
hold from ``fill_data[116]`` failed sign-off by 0.5 ps at FF. Bounds on the leaf cluster's span or
fanout gave no consistent gain, and several cost setup or hold slack or many cells:

====================================================  =======  ========  ======  =======  =======
Tree settings (all on the same placement)             Buffers  Skew      Skew    Setup    Hold
                                                               at tree   routed  SS       FF
====================================================  =======  ========  ======  =======  =======
M2 to M5, rule on the upper half (before)             585      11.4      21.3    +64.0    +3.3
M2 to M5, rule on every level                         585      11.4      12.6    +38.1    +5.0
M2 to M5, every level, setup margin 20 ps (final)     585      11.4      12.1    +52.7    +5.0
M3 to M5, every level                                 611      9.4       11.5    +32.6    +6.5
M3 to M5, every level, setup margin 20 ps             611      9.4       11.4    +44.8    +6.2
M4 and M5, rule on the upper half                     390      11.8      20.1    +55.1    +0.6
M4 and M5, no rule                                    390      11.8      23.9    +66.6    -2.8
M4 and M5, rule on every level                        390      11.8      14.2    +65.7    +2.2
M4 and M5, every level, leaf span 20 um               717      10.7      13.7    +46.3    +1.8
M4 and M5, every level, leaf span 25 um               702      8.9       11.8    +54.8    -0.9
M4 and M5, every level, leaf span 30 um               416      13.5      15.5    +28.5    -0.1
M4 and M5, every level, leaf span 40 um               373      11.2      15.7    +54.0    +2.6
M4 and M5, every level, 24 registers a leaf           565      17.4      17.9    +45.5    +4.2
M2 to M5, every level, leaf span 20 um                760      9.8       14.7    +46.4    +4.2
M3 to M5, every level, leaf span 20 um                741      9.6       12.6    +27.5    +0.6
====================================================  =======  ========  ======  =======  =======

Skew is in ps at SS, with each register's latency taken midway between early and late arrival, as the
project's clock measure takes it. "At tree" is on placement estimates after the tree stage and its
repairs. Setup and hold are the flow's last report, on extracted parasitics. Raising the hold margin
of global route to 15 ps met hold with trunks on M4 and M5, but took 1,200 hold buffers.

Global-route estimates were of no use here. In every run they put the registers about 18 ps later than
extraction and read the skew at 20 to 28 ps, also for settings that routed at 11 to 14 ps, since they
price each layer by its table values without the rule's spacing. Each setting was therefore taken to the
routed, extracted bank.

Results
-------

.. code-block:: text

   PASS bank SS: 6500 registers, latency 224.7 / 231.5 / 236.8 ps (min / mean / max), skew 12.1 ps (at most 20.0)
   PASS bank SS: 4 SRAM clock pins lead the mean register latency by 30.1 to 78.7 ps (more than 0)
   PASS bank FF: 6500 registers, latency 132.3 / 139.5 / 145.6 ps (min / mean / max), skew 13.2 ps (at most 20.0)
   PASS bank FF: 4 SRAM clock pins lead the mean register latency by 19.7 to 41.8 ps (more than 0)

The whole sign-off of the bank passes on the new layout. The project's clock measure gives the skew and
latency. The sign-off gives the rest:

=======================================  ======================  ======================
Figure                                   Before                  After
=======================================  ======================  ======================
Register clock skew at SS / FF           21.3 / 15.6 ps          12.1 / 13.2 ps
Register latency at SS (min / mean /     223.1 / 233.8 /         224.7 / 231.5 /
max)                                     244.4 ps                236.8 ps
Register latency at FF (mean)            140.0 ps                139.5 ps
Skew on the builder's estimates          9.7 ps                  9.7 ps
Tree buffers, SRAM tap and feed buffers  585, 6                  585, 6
Setup at SS, func                        +79.6 ps                +65.9 ps
Hold at FF, func and shift               +3.6 ps                 +2.5 ps
Clock skew, port skew (sign-off)         21.7 ps, 11.4 ps        13.5 ps, 6.5 ps
Clock slew at TT                         27.3 ps                 28.1 ps
Placed cells                             21,766                  21,993
Wire length                              254.6 mm                257.0 mm
Power of the workload at TT              21.27 mW                21.28 mW
Sign-off                                 pass                    pass
=======================================  ======================  ======================

The 227 extra cells come from setup repair to its new margin. Placed in the current top, the new bank
passes flat timing across both levels, and its copies' mean register latency lies 35.0 to 37.1 ps after
the top's own at SS, 2.3 ps closer than before.

What failed or went unchecked
-----------------------------

- The dirty macro's feed buffer now hangs on the root net of the tree, and the macro leads the mean
  register arrival by 41.8 ps at FF and 78.7 ps at SS, against 31.8 and 56.5 ps before. The taps are
  chosen on global-route estimates, which misjudge the tree as above. The setup paths into that macro
  pay the extra lead.
- Trunks on M4 and M5 with the rule on every level read 14.2 ps. That bank also failed the sign-off's
  record on wire length (248.8 mm against 254.6 mm), and in flat timing with the current top two paths
  out of the banks failed setup by 69 ps, because sizing had left their output buffers as ``HB1xp67``.
- Flat timing with the current top passes, but the worst setup slack across the boundary fell by 17.6
  ps into every bank copy and by 14 to 31 ps out of them. The worst is now +4.5 ps
  (``u_bank7/u_writeback.wb_write`` to ``u_l2_link.close_beat_q[0]``), where it was +34.7 ps. The loss
  lies in the bank's part of these paths (on ``wb_write``, the ``INVxp33`` ahead of the output buffer is
  22 ps slower on the new routes). The bank meets its own port budgets, and the top has not been closed
  again on views of the new bank.
- Hold at FF rests on 2.5 ps at the input ports, 1.1 ps less than before.
- Each setting ran once. Runs that differ only in a tree setting change the repairs that follow, and
  rerouting after other repairs moved the routed skew of one setting between 13.9 and 17.6 ps, so
  differences of a few picoseconds between rows of the table are within that noise.
