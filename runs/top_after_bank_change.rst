Layouts after the late-beat change
==================================

The RTL change of the bank (runs record, Bank: atomic rate, hits beside waiting work, and the AXI port in a
core reset) needs a new layout of both levels. The bank closed at once. The top, whose port paths carry
little margin, did not close on the first layouts, and each of the runs below was judged at the end of its
route (the flow's ``final:`` lines) or by sign-off's timing alone (``signoff run --only slack``). All ran at 8
threads, so each repeats exactly.

Release 1.1's build of commit ``e899e4c``, rebuilt on the same machine for comparison, repeats its record:
setup +13.2 ps at SS, hold +18.2 ps at SS and +5.3 ps at FF in the flow, and 3,168 hold buffers.

Bank
----

With its pins placed freely the changed bank's pins moved (the place_pins result follows the netlist), and
its sign-off read ``scan_in[0]`` into the first flop of chain 0 7.2 ps short of hold at SS, where the global
route had left 17 ps. The bank's pins now stand where release 1.1 placed them (``flow/bank/pins.tcl``), and
the routed bank is repaired on extracted wires. The bank then passed every check of its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bank
     - pins placed freely
     - release 1.1's pins, repair on routed wires
   * - placed cells, utilization
     - 21,910, 54.8%
     - 21,880, 54.7%
   * - flow, setup at SS / hold at SS / hold at FF
     - +60.7 / -3.9 / -4.5 ps
     - +72.1 / +22.3 / +6.7 ps
   * - sign-off
     - FAIL on hold (``scan_in[0]``, -7.2 ps at SS)
     - every check passes but the record of figures

The floorplan check, which counts the tap cells where the flow's own line does not, read that bank at 55.1%
(3,778 um\ :sup:`2` of cells and taps in a 12,933 um\ :sup:`2` core), outside the 53 to 55% band, at four
threads and at eight alike. The top is laid out round the bank's die, so the die stayed at 94.986 x 141.480 um
and the core now reaches to 0.54 um of its edge instead of 1.08 um (93.906 x 140.400 um). The scan ports
kept the places that the old margin gave them: placed from the new one, ``scan_out[5]`` fell on the track of
``req_data[16]`` and the global route stopped on the two pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bank
     - core 92.826 x 139.320 um
     - core 93.906 x 140.400 um
   * - floorplan check, utilization
     - 55.1%, FAIL
     - 53.9%
   * - flow, setup at SS / hold at SS / hold at FF
     - +72.1 / +22.3 / +6.7 ps
     - +58.4 / +21.4 / +7.9 ps
   * - sign-off
     - every check passes but the record of figures
     - every check passes but the record of figures (setup +69.9 ps at SS, hold +7.6 ps at FF)

Top
---

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Top layout
     - predicted violations
     - flow after route, setup SS / hold SS / hold FF
     - outcome
   * - A: bank pins placed freely
     - 14,773
     - +10.7 / -85.7 / -65.2 ps
     - the repair's hold buffers for ``l2_rsp_data`` did not route at the L2 pins
   * - B: release 1.1's bank pins
     - 12,502
     - -4.4 / -31.5 / -27.9 ps
     - twelve of port 1's request inputs short of hold; a second repair on the routed top routed none of its
       buffers
   * - C: B with the hold lead on ``l2_rsp_*`` alone
     - 12,502
     - -4.2 / +8.2 / +5.0 ps
     - sign-off's timing: hold +4.6 ps, setup -39.0 ps at SS on ``l2_req_ready`` into the L2 link's grant
       registers (9 endpoints)
   * - D: C with release 1.1's top pins
     - 16,989
     - stopped in detailed route
     - setup -20.5 ps at SS after the repair on global routes
   * - E: C with the sixteen grant and ready registers fixed in the south strip near the L2 pins
     - routable
     - stopped at hold -92.9 ps
     - the repair's hold buffers did not route
   * - F: C with the layout tool's sign-off aim on the repair
     - 12,502
     - stopped
     - the aim read setup at -553 ps, and the repair could not begin to close it

   * - G: C with the scan chains stitched on the timing-driven placement (commit ``e2fc30c``)
     - routable
     - +25.9 / -79.6 / -64.3 ps
     - grant registers near the L2 pins; 26 inputs from ``l2_rsp_data`` and 8 paths from the response
       register into ``fill_data`` short of hold, since the repair's hold buffers in the crowded east edge
       did not route (41 endpoints at FF)
   * - H: G with the L2 pins over the lowest 150 um of the east edge, and the bank's new core
     - routable
     - +26.1 / +17.3 / +5.3 ps
     - sign-off's timing: setup +34.9 ps at SS, hold -6.3 ps at FF in shift mode, ``scan_in[1]`` into
       ``u_bank0``, a path that the functional constraints cut in every stage of the flow
   * - I: H with only the setup of the scan ports cut in the flow's constraints
     - routable
     - +20.0 / -78.3 / -60.2 ps
     - 26 inputs from ``l2_rsp_data`` short of hold again, their buffers unrouted
   * - J: H with the scan inputs' hold taken up in the route stage alone
     - routable
     - +23.9 / -76.2 / -57.5 ps
     - the same stages as H up to the clock tree, and the same unrouted response buffers
   * - K: J with the response inputs' hold repaired on global routes (commit ``bfd4644``)
     - routable
     - +30.4 / +17.4 / +5.1 ps
     - sign-off's timing: setup +29.0 ps at SS, hold +2.7 ps at FF

Layout K is the delivered top. In B and C the placer put the L2 link's write-back grant and ready registers
on the die's west edge, 400 um from the L2 pins, where release 1.1 had them in the middle of the south strip,
so ``l2_req_ready`` crosses the die within its 400 ps budget. Sign-off reads that long net 35 ps slower than
the flow does. Fixing the registers near the pins (E) moved the crowding to the L2 response inputs instead.
Stitching the chains on the timing-driven placement (G) brought the grant registers back near the pins.

Layouts G, I and J show why the response inputs' hold was fragile. The port budgets count from the register
nearest the mean clock arrival, and with the 5% derates on the launch side and the capture side each of the
300 inputs from ``l2_rsp_*`` into the L2 link's response registers needs about 70 ps of hold delay at FF.
The flow put all of it in on extracted wires, about 2,300 buffers in the first round, into a routed east
edge. Where the pins filled the lowest 80 um (G) those buffers had no room at all, and with 150 um (H) they
routed in one layout and not in the two that followed it (I and J), whose placement and clock tree differed
little (J repeats H up to its clock tree exactly). The route stage now repairs the hold of those inputs alone on
global routes, before the detailed route, where placement spreads the buffers and the router takes them
with every other net. In K that repair put in 1,679 buffers, the repair on extracted wires another 1,570,
and none was left unrouted.

Shift mode at sign-off found the other gap in H. The functional constraints cut every path from ``scan_in``,
and the route stage cut those into the banks' ``scan_in`` pins, which ask for about 110 ps of hold at FF in
the bank's views. With no repair on them, ``scan_in[1]`` reached bank 0 6.3 ps short. The route stage and
the ECO's route now cut only their setup, and they take the response inputs' 12 ps lead.

Sign-off after the late-beat change
-----------------------------------

``make signoff`` ran from a clean checkout of commit ``bfd4644`` on 8 threads. The bank and layout K of the
top came out as in the runs above, figure for figure, and the command recorded their figures
(``runs/signoff.csv``). The excerpts are ``runs/scache_bank_signoff.txt``, ``runs/scache_signoff.txt`` and
``runs/scache_bank_eco_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS scache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS scache_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: all passed
   hold buffers: total                3327

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - setup at SS, hold at FF
     - static drop
     - placed cells
   * - bank
     - +69.9 ps, +7.6 ps
     - 0.34%
     - 22,735
   * - top
     - +29.0 ps, +2.7 ps
     - 1.53%
     - 41,460
   * - bank after the ECO
     - +41.3 ps, +2.8 ps
     - 0.34%
     - 26,190
   * - top after the ECO
     - not built at ``bfd4644``; see Top after the ECO
     -
     -

The kit-update ECO of the top stopped in its route stage. Its repair left setup at -60.3 ps at SS on global
routes (``u_l2_link.response_id_q[4]`` into a request crossbar register), where release 1.1's had left
-30.1 ps, and the detailed route of its 34,336 changed nets left 29,046 markers, then 22,404 after the
first round of mending. Most lay in the south strip below the lower banks, between x = 140 and 300 um and
y = 20 and 40 um (8,214 shorts and 6,136 spacing markers in the first pass). Extraction then refused the
layout with 4,217 nets touching other nets' metal. The step was started a second time by the make target
that needs it and was stopped, since the same inputs give the same result at a fixed thread count. The
cause in the south strip was found afterwards (Top after the ECO, below).

The bench does not depend on the layout, so the configuration of the top after the ECO was run on its
sources alone (``signoff run signoff/scache_eco.toml --only lock,design,bench`` on the same build): it
passes, and gives ``bench_bank_atomics_per_cycle`` 0.5 and the other bench figures of the runs above.

Top after the ECO
-----------------

The kit-update ECO of layout K stopped in its route stage at ``bfd4644`` (above). Its repair and the stages
before it change 34,336 of the top's 46,131 nets: the remap's cells lie in every strip. The route stage
removed the wires of the 12,363 changed nets that had any, and routed them incrementally around the wires of
all the others. The global routes that it found in memory already overflowed by 363 tracks, and the
incremental route left 2,055. The detailed router's markers then crowded at the lower banks' south edges,
with up to 1,382 in one area of 4.4 x 2.5 um (``more nets than tracks`` at x = 153 to 157 um, y = 36.5 to 39.0
um, and likewise under bank 6), where the changed nets had to reach their pins between the wires that the
route kept. Release 1.1's ECO had left 23 markers with the same incremental route on its own layout; what made
layout K's south edges so much harder for it was not measured.

The route stage now removes the wires of every signal net of the top, keeping those of the clock nets that no
stage changed, and routes them from a fresh global route, as the frozen route stage does (commit ``9e6b6bf``).
On layout K's ECO that global route stored no congestion marker, the first pass of the detailed route left
19,080 markers and the second 189, and the route was clean after its first call, in under two minutes. The
bank's ECO keeps the incremental route, and its result did not change by a byte.

The first layout so routed, on the build of ``bfd4644``, with the route stage's repair on extracted wires
keeping 20 ps of setup and 20 ps of hold as before, ended at +20.6 ps setup at SS and +6.7 ps hold at FF on
the stage's own extraction, but sign-off's timing (``--only timing,frozen``) read one endpoint 22.0 ps short
at SS, ``u_port0.ready_q`` from ``u_sweep_engine.idle_q[7]``, a path from the south strip to the north strip.
The layout tool's timer reads the same -22.0 ps from sign-off's SPEF and +33.5 ps from its own. On that path
two long nets carry the same resistance in both files (2,041 and 2,050 ohm, 1,792 and 1,799 ohm) and nearly
the same capacitance (37.3 and 38.9 fF), cut into 45 and 13 resistors, and sign-off's file delays them by 9.0
and 15.9 ps more. Over the 651 worst endpoints the median difference is 0.3 ps; the largest after this path
are ``u_port1.ready_q`` (28.2 ps), a scan input of ``u_axi_regs`` (20.1 ps) and ``u_bank2/scan_en`` (15.2 ps).
The extraction's own resistor limit does not close the gap: raised from 50 to 100,000 ohm, it took the path
from +33.5 to +20.6 ps, still 42.6 ps above sign-off's reading. So the top's repair on extracted wires now
keeps 60 ps of setup in hand (commit ``9e6b6bf``): the route stage ends at +56.3 ps setup and +6.7 ps hold on
its own extraction, with 44.6 um2 more cells (6,423.2 um2), and sign-off's timing passes all 42 items.

The clock trim of the route stage (Specification, Technology change) takes the worst top register from 1.70 of
the clock plan's bound to 1.30, with 191 chain buffers swapped, and stops there. Four registers stay outside
the bound (``make own-clocks`` on the top after the ECO of ``e29096a``; the spreads of the taps as the trim
measures them, with every register of the tap, on the same layout):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Tap
     - Register outside
     - The tap's registers from the mean, SS and FF
   * - ``clk_tap_s2_g0``
     - ``u_l2_link.gen_last_line[4].line_q[21]``, -18.3 ps at SS; ``u_request_crossbar.gen_s2[6].data_q[0]``,
       +12.5 ps at FF
     - -18.3 to +6.1 ps and -5.9 to +12.6 ps (layout K: -14.4 to +8.3 and -7.7 to +9.3)
   * - ``clk_tap_s0_g5``
     - ``u_request_crossbar.gen_s2[5].data_q[60]``, +13.0 ps at FF
     - -7.4 to +5.9 ps and +0.7 to +13.0 ps (layout K: -8.1 to +3.2 and -2.1 to +8.4)
   * - ``clk_tap_n1_g3``
     - ``u_request_crossbar.gen_s2[4].addr_q[23]``, -10.7 ps at FF
     - -4.2 to +14.0 ps and -10.8 to +5.2 ps (layout K: -4.5 to +11.3 and -8.7 to +5.3)

``clk_tap_s2_g0`` feeds two clock gates 180 um apart, one in the south strip and one in the middle channel,
and against layout K its registers spread by 1.7 ps more at SS and 1.5 ps more at FF. The tap would have to
move later at SS and earlier at FF against the mean. Every move that the ECO may make moves a tap the same way
at both corners: an LVT chain buffer in place of an SLVT one adds 2.7 ps at SS and 0.8 ps at FF, and a shift
of all other taps moves the mean by the same ratio. At FF the top's registers spread from 385.7 to 409.4 ps,
more than the bound's 20 ps, so no mean meets it. In ``clk_tap_s0_g5``, the repair gave ``data_q[60]`` the
next size of its scan flop, so its leaf net was routed again, and the tap's chain of two buffers has no LVT
buffer left to swap. Layout K met the bound with the worst register at 0.96 of it; the miss comes from the ECO
and is listed below.

The clean-checkout build of ``e29096a``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean checkout of commit ``e29096a`` on 8 threads, then ``make hold-buffers`` and
``make release`` on the same build. The bank, layout K of the top and the bank after the ECO came out as at
``bfd4644``, figure for figure (3,327 hold buffers again), and the command recorded every level's figures
(``runs/signoff.csv``). The excerpt of the top after the ECO is ``runs/scache_eco_signoff.txt``, and its
picture ``runs/scache_eco_routed.png`` (``make image-top-eco``).

.. code-block:: text

   SIGNOFF PASS scache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: all passed
   SIGNOFF PASS scache_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scache_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   own checks of the ECO failed: own-checks   (own-clocks alone: 1 register outside at SS, 3 at FF)
   make release: SIGNOFF PASS scache_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make release: SIGNOFF FAIL scache_eco (not signed off): 30 passed; failed: mutants; not applicable:
                 antenna, rebuilt, faults   (25 of 30 by the design's own bench, the 'tool:' row)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - setup at SS, hold at FF
     - static drop
     - placed cells
   * - bank
     - +69.9 ps, +7.6 ps
     - 0.34%
     - 22,735
   * - top
     - +29.0 ps, +2.7 ps
     - 1.53%
     - 41,460
   * - bank after the ECO
     - +41.3 ps, +2.8 ps
     - 0.34%
     - 26,190
   * - top after the ECO
     - +2.3 ps, +10.4 ps
     - 1.55%
     - 48,642

The worst setup path of the top after the ECO is the one above, ``u_sweep_engine.idle_q[7]`` into
``u_port0.ready_q``, at +2.3 ps in sign-off and +56.3 ps in the route stage. The next are 48 ps further off
(``u_l2_link.response_id_q[4]`` into the request crossbar, +50.4 ps).

The ECO's own checks on this build:

- banned instances: none in either layout (``make own-eco-banned``)
- outline, macros and bank instances as frozen (``make own-eco-fixed``)
- changed cells, fillers and decaps apart: bank 6,528 added, 3,073 removed, 10,213 resized and 302 moved; top
  8,937, 1,755, 16,586 and 420 (``make own-eco-changes``)
- equivalence of each level's ECO netlist with its frozen netlist: EQUIVALENT at both levels
- flat timing across both levels after the ECO: register paths +24.1 ps setup at SS and +7.5 ps hold at FF,
  every bank boundary met; ``clk_axi`` may arrive 27.0 ps late and 21.2 ps early against ``clk`` at FF, and
  48.1 and 82.9 ps at SS (Integration notes, Clocks)
- cells: 258,162 placed (bank 26,190, top 48,642), SLVT 3.6% in the bank, 18.2% at the top, 6.4% in all
- scan: all 8 chains of the bank and all 72 of the top shift
- clocks: the banks' skew (18.1 ps at SS, 13.1 ps at FF) and their offsets from the top's registers (-22.4 to
  -25.8 ps at SS, -8.0 to -10.3 ps at FF) pass; the top's registers miss the clock plan's bound, as above

What failed or went unchecked
-----------------------------

- At ``bfd4644`` the top after the ECO had no layout, so its sign-off, its views, the ECO's own checks, the
  hand-off and ``make release`` on the top did not run there. They ran at ``e29096a`` (Top after the ECO).
- After the ECO four of the top's 5,128 registers lie outside the clock plan's bound, so ``make own-clocks``
  on the top after the ECO fails, and with it ``make own-eco-checks`` and the exit status of ``make
  signoff``. No move that the ECO may make on the frozen tree reaches the bound (Top after the ECO).
- Sign-off's extraction still reads the path into ``u_port0.ready_q`` about 54 ps slower than the route
  stage's own, and it passes by 2.3 ps. The cause of the difference inside the two extractions was not
  found; the 60 ps margin covers it on this layout only.
- Layouts D, E and F were stopped before sign-off. Layouts C and H were judged by sign-off's timing alone,
  and layout K by the whole sign-off.
- The test command at commit ``e2fc30c`` failed three of its fourteen steps: the top's mutant score under
  the sign-off command (25 of 30), the bank's placed utilization at 55.1% against the 53 to 55% band, and
  the fault check whose bad inputs need a passing floorplan check first. At ``bfd4644`` all fourteen pass.
