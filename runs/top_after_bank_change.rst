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
     - not built
     -
     -

The kit-update ECO of the top stopped in its route stage. Its repair left setup at -60.3 ps at SS on global
routes (``u_l2_link.response_id_q[4]`` into a request crossbar register), where release 1.1's had left
-30.1 ps, and the detailed route of its 34,336 changed nets left 29,046 markers, then 22,404 after the
first round of mending. Most lay in the south strip below the lower banks, between x = 140 and 300 um and
y = 20 and 40 um (8,214 shorts and 6,136 spacing markers in the first pass). Extraction then refused the
layout with 4,217 nets touching other nets' metal. The step was started a second time by the make target
that needs it and was stopped, since the same inputs give the same result at a fixed thread count. The
cause in the south strip has not been found.

The bench does not depend on the layout, so the configuration of the top after the ECO was run on its
sources alone (``signoff run signoff/scache_eco.toml --only lock,design,bench`` on the same build): it
passes, and gives ``bench_bank_atomics_per_cycle`` 0.5 and the other bench figures of the runs above.

What failed or went unchecked
-----------------------------

- The top after the ECO has no layout, so its sign-off, its views, the ECO's own checks, the hand-off and
  ``make release`` on the top did not run. ``signoff/pending`` lists it, and ``runs/signoff.csv`` still holds
  release 1.1's figures for ``scache_eco``.
- ``make release`` ran on the bank after the ECO alone.
- The clock skew that the block allows between ``clk_axi`` and ``clk`` is known before the ECO only.
- Layouts D, E and F were stopped before sign-off. Layouts C and H were judged by sign-off's timing alone,
  and layout K by the whole sign-off.
- The test command at commit ``e2fc30c`` failed three of its fourteen steps: the top's mutant score under
  the sign-off command (25 of 30), the bank's placed utilization at 55.1% against the 53 to 55% band, and
  the fault check whose bad inputs need a passing floorplan check first. At ``bfd4644`` all fourteen pass.
