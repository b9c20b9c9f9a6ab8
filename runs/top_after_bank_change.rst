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

Layout C is the delivered top. In B and C the placer put the L2 link's write-back grant and ready registers
on the die's west edge, 400 um from the L2 pins, where release 1.1 had them in the middle of the south strip,
so ``l2_req_ready`` crosses the die within its 400 ps budget. Sign-off reads that long net 35 ps slower than
the flow does. Fixing the registers near the pins (E) moved the crowding to the L2 response inputs instead.
What the delivered layouts give at sign-off is in the runs record, Sign-off after the late-beat change.

What failed or went unchecked
-----------------------------

- The top before the ECO misses setup on ``l2_req_ready`` at sign-off (layout C). No layout of this
  session met it together with hold at the inputs.
- Layouts D, E and F were stopped before sign-off, and only layout C was judged by sign-off's timing.
- Layout G was not signed off. Its hold misses sit at the east edge, where about 1,190 L2 pins share the
  lowest 80 um and the response registers stand beside them.
- The test command at commit ``e2fc30c`` fails three of its fourteen steps: the top's mutant score under
  the sign-off command, the bank's placed utilization at 55.1% against the 53 to 55% band at four threads
  (54.7% at eight), and the fault check whose bad inputs need a passing floorplan check first.
