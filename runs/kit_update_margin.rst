Kit update: margin of the frozen layouts under the new RC
=========================================================

We timed the frozen bank and top, as routed before the kit update, with the sign-off's own slack check at
SS, TT and FF, once on the kit's extraction rules and once on the raised rules that ``make kit-update``
writes. The configurations come from ``make margin-configs``, which adds a ``[[corner]]`` entry with the
raised rules for each corner to a copy of each level's committed configuration. Both passed
``signoff validate`` before the runs. Each run used ``--only slack`` and four jobs (``make margin-bank``,
``margin-bank-stock``, ``margin-top`` and ``margin-top-stock``), and the two top runs went one after the
other. The kit has one set of rules, so the sign-off extracts once and times all three corners on the same
SPEF.

.. code-block:: text

   [INFO RCX-0435] Reading extraction model file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules ...
   [INFO RCX-0435] Reading extraction model file /work/main/build/kit_update/rcx_patterns_cap8.rules ...
   [INFO RCX-0045] Extract 49414 nets, 700371 rsegs, 700371 caps, 1150337 ccs     (top, kit's rules)
   [INFO RCX-0045] Extract 49414 nets, 700371 rsegs, 700371 caps, 1150444 ccs     (top, raised rules)

Extracted capacitance
---------------------

The bank routes up to M5 and the top's signals up to M7, so every signal wire of both levels is on a
raised layer. The total net capacitance rises by 8.00% at the bank (48.39 to 52.26 pF) and by 8.005% at
the top (321.41 to 347.13 pF). With the raised rules the extractor reports 107 more coupling capacitors
at the top, and these make the small excess. For example, ``net6677`` gains a 0.31 fF coupling and rises
12.6%.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 15 15

   * - Level
     - Net
     - Wire
     - Kit's rules, fF
     - Raised, fF
   * - Bank
     - ``net1745``, from ``load_slew1753`` to ``wd_in[192]`` of both data macros
     - 182 um, M2 to M5
     - 38.80
     - 41.90 (+8.0%)
   * - Top
     - ``net39494``, from ``rebuffer40391`` to five loads near the north edge
     - 411 um, 337 um on M6 and M7
     - 67.36
     - 72.74 (+8.0%)

Timing
------

Worst slack in ps from the sign-off's figures. Shift mode keeps 5 to 7 ns of setup slack at both levels,
so only its hold figures matter here.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Check
     - Bank, kit's rules
     - Bank, raised
     - Change
     - Top, kit's rules
     - Top, raised
     - Change
   * - Setup, func, SS
     - +79.6
     - +63.0
     - -16.6
     - +7.5
     - **-8.7**
     - -16.1
   * - Setup, func, TT
     - +271.9
     - +265.0
     - -6.9
     - +153.6
     - +142.5
     - -11.0
   * - Setup, func, FF
     - +340.9
     - +335.5
     - -5.4
     - +211.4
     - +199.3
     - -12.2
   * - Hold, func, SS
     - +13.1
     - +15.9
     - +2.8
     - +26.5
     - +30.0
     - +3.4
   * - Hold, func, TT
     - +8.0
     - +10.1
     - +2.0
     - +21.9
     - +24.7
     - +2.8
   * - Hold, func, FF
     - +3.6
     - +5.2
     - +1.6
     - +12.7
     - +13.2
     - +0.5
   * - Setup, shift, SS
     - +6,762.1
     - +6,755.5
     - -6.6
     - +4,933.1
     - +4,933.0
     - -0.1
   * - Hold, shift, SS / TT / FF
     - +13.1 / +8.0 / +3.6
     - +15.9 / +10.1 / +5.2
     - +2.8 / +2.0 / +1.6
     - +26.5 / +19.8 / +12.7
     - +30.0 / +22.8 / +13.2
     - +3.4 / +3.1 / +0.5

Hold improves throughout, since the extra load slows the short data paths more than the clock paths that
capture them. Setup at SS loses about 16 ps at both levels. The bank keeps 63 ps, and its worst path is
the same read-modify-write merge as before, from ``u_rmw.merge_forward`` through the merge logic into the
merge buffer. The top misses by 8.7 ps on one port path, and every other reported path still meets (the next is
``req0_op[2]`` at +2.0 ps). That path starts at ``req1_op[2]`` with the port's 450 ps budget and ends in the
store counters. A quarter of its delay after the port is one hold buffer used as a driver (``rebuffer11345``, an
``HB1xp67``) that drives 11.6 fF with a 218 ps slew.

.. code-block:: text

   Startpoint: req1_op[2] (input port clocked by clk)
   Endpoint: u_store_counters.gen_wave[30].accepted_q$_SDFF_PP0_
        1   11.5872    0.2181    0.1153    1.2766 ^ rebuffer11345/Y (HB1xp67_ASAP7_75t_L)
       33   25.1660    0.0695    0.0678    1.3444 ^ rebuffer27634/Y (BUFx5_ASAP7_75t_SL)
                                           1.4168   data arrival time
                                          -0.0087   slack (VIOLATED)

On the kit's rules the same buffer drives 10.8 fF in 109 ps, and the path meets by 7.5 ps. The ECO remaps
every ``HB1xp67`` to ``BUFx2``, which should recover this path, and its timing repair runs under the new
RC in any case.

Banned cells and area
---------------------

``make own-eco-area`` counts the placed cells by master from each level's final DEF against the banned list.
Fillers and decaps are left out of the placed area, while taps are counted. The free area is the core less
the placed cells and the macros (the banks, at the top). A banned master with an allowed drive is priced at
the smallest allowed master of its function and flavour. The other functions are priced at their rebuild
from the ECO's remap table (``HB1xp67`` to ``HB4xp67`` become ``BUFx2``, ``OAI322xp33`` becomes
``OA332x1`` and ``INVx1``, and so on).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank (each of eight)
     - Top, own cells
   * - Core, um2
     - 12,932.5
     - 149,265.7
   * - Macros, um2
     - 3,346.3
     - 107,509.0
   * - Placed cells, um2
     - 3,755.3
     - 5,874.8
   * - Free, um2
     - 5,831.0
     - 35,882.0
   * - Banned instances (masters)
     - 11,161 (91)
     - 21,048 (95)
   * - Banned area, um2
     - 866.6
     - 1,526.8
   * - Added by resizing to an allowed drive, um2
     - 261.3
     - 428.5
   * - Instances with no allowed drive
     - 3,925
     - 9,567
   * - Added by their rebuilds, um2
     - 227.1
     - 149.7
   * - Added in all, um2 (share of free)
     - 488.4 (8.4%)
     - 578.2 (1.6%)

The whole design holds 110,336 banned instances (8 x 11,161 + 21,048). The functions without an allowed
drive are mostly the hold buffers (1,555 in each bank and 7,832 at the top) and, in the bank, ``OAI221xp5``
(928) and ``OAI322xp33`` (708). The bank's utilization would go from 54.9% to 58.7% of the core.

What failed or was not checked
------------------------------

- The top's setup at SS under the new RC misses by 8.7 ps, so its slack check fails.
- The area figures assume a one-for-one remap. The timing repair after the remap will add or resize more
  cells, and its share of the free area is not estimated here.
- The ECO's own layouts did not exist during this run, so the checks ``own-eco-banned``, ``own-eco-fixed``
  and ``own-eco-changes`` were tried only on the frozen layouts and on hand-made copies of them, and each was
  seen to fail on its fault (``make own-eco-faults``).
