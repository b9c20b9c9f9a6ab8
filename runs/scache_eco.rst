Top: kit-update ECO
===================

The top is closed by the same four stages as the bank (``make eco-top``, into ``build/scache_eco``), from
the frozen top's routed database (``build/scache/final.odb``). The eight banks keep their places, and the
top now reads a copy of the ECO'd bank's LEF, timing views and GDS in ``build/scache_eco/bank``. The bank's
LEF has the frozen outline and pins, so the frozen top's routes still meet them. The top's repair keeps its
own settings (no crosstalk cures, the scan-in exception narrowed to the banks), and its route stage repairs
on extracted wires with 20 ps of setup and 20 ps of hold in hand, as the frozen route stage does.

Remap and placement
-------------------

.. code-block:: text

   remap: 21048 banned instances, 19313 swapped, 1735 rebuilt into 3470 cells
   remap: banned cells 1526.8 um2, replacements 2105.0 um2, +578.2 um2
   place: 23551 unchanged cells locked, 22783 to place

Over a third of the banned cells are ``HB1xp67`` to ``HB4xp67`` delay cells (7,832), the frozen flow's hold
padding, and they all become ``BUFx2``. The remapped cells are spread around the
locked ones at a density of 0.6 before legalization, since the top's own placement ran at 0.45 in its
channels and strips. Replacing ``HB3xp67`` and ``HB4xp67`` by two and three ``BUFx2`` in a trial kept more
hold delay but added more area (7,276 against 7,142 um2 after repair) and lost setup, so every delay cell
maps to a single buffer.

Timing
------

.. code-block:: text

   repair: before repair: SS worst setup slack -188.0 ps, total negative slack -6592.6 ps, worst hold slack -61.0 ps
   repair: before repair: FF worst setup slack 157.2 ps, total negative slack 0.0 ps, worst hold slack -67.2 ps
   repair: round 2: SS worst setup slack -30.1 ps, total negative slack -278.7 ps, worst hold slack 15.0 ps
   repair: round 2: FF worst setup slack 159.6 ps, total negative slack 0.0 ps, worst hold slack 1.7 ps
   final: SS worst setup slack 22.6 ps, total negative slack 0.0 ps, worst hold slack 21.5 ps
   final: FF worst setup slack 220.9 ps, total negative slack 0.0 ps, worst hold slack 19.9 ps

Hold costs most. The delay cells lost up to 17 ps each, and the x1 cells that replaced the xp33 ones are
faster on short paths, so hold at FF read 67 ps short before repair. Repair added 3,599 hold buffers, 3,484
buffers for setup and 1,757 for slew and load, and made about 18,900 resizings. On global routes setup
stayed 30 ps short after two rounds, and the repair on extracted wires in the route stage closed it. The
first detailed route took 17 minutes and left 23 markers, which the following calls cleared.

Results
-------

Both columns are the routed layout's own figures on extracted parasitics, the ECO's with the raised rules.

===============================  ==============  ===============
Figure                           Frozen          ECO
===============================  ==============  ===============
Setup WNS at SS                  +22.4 ps        +22.6 ps
Setup TNS at SS                  0               0
Hold at FF                       +19.5 ps        +19.9 ps
Router markers                   0               0
Cell area                        5,493.1 um2     6,625.0 um2
Banned instances                 21,048          0
Instances changed                                40,697
===============================  ==============  ===============

Compared by name in the two DEF files (fillers, taps and banks aside), 12,567 instances are new, 3,337
are gone, 24,188 have another master and 605 moved. The frozen top has 44,760 instances, the ECO'd top
53,990. The equivalence checker proves the ECO netlist equal to the frozen one, with the banks compared at
their pins:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming control_rule: off ...;
   boxes, compared at their pins alone: 8

Sign-off
--------

The whole sign-off (``signoff/scache_eco.toml``) was started before the frozen comparison listed its
exceptions, so it reads ``frozen`` as failed:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed
           fail clock_tree: 5 changes: clkbuf_0__08912__copy1 (... at 423.63 111.78 R0, is ... at 423.684 111.78 R0),
           clkbuf_7_10__f_clk_tap_834093 (...), clkbuf_leaf_0__08912__copy1 (...), clkbuf_leaf_2__08912__copy1 (...),
           u_l2_link.u_response_gate.u_icg (... at 422.064 41.85 MX, is ... at 422.01 41.85 MX)

The repair on extracted wires moved five cells of the L2 link's gated trees by one or two sites, with their
masters and sinks unchanged. The configuration lists them under ``except``, and ``--only frozen`` passes
with it. Every other check that had reported when this record was written passed, ``slack``, ``clocks``,
``electrical``, ``equiv``, ``rtl``, ``gatesim`` and ``lvs`` among them. Setup is met by 18.7 ps at SS
(``u_bank3/rsp_port`` into the return crossbar) and hold by 17.1 ps at FF in functional mode and by 6.0 ps
in shift mode (``scan_in[4]`` into bank 0).

The DRC deck and the mutant runs had not reported when this record was written, so the top's verdict is
still open. The run also fails ``record`` until ``runs/signoff.csv`` has the top ECO's row.
