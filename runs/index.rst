====
Runs
====

Each row is one run of a level's flow, newest last, with its figures at the last stage it reached. Slack is at
SS for setup and at FF for hold, in ps, on placement estimates, routed estimates or extracted parasitics as
the stage gives. Overflow is the trial or final global route's, DRC the router's markers, area the standard
cells' area without fill. The records explain the runs that decided something.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 9 9 9 8 10 16

   * - Level, run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, um2
     - Record
   * - Bank, first synthesis
     - placement
     - +57.5
     - 0
     - +12.4
     - 0
     -
     - 3,855
     - Bank: first synthesis, outline and placement
   * - Bank, eight chains
     - placement
     - +66.0
     - 0
     - +18.8
     - 0
     -
     - 3,850
     - Bank: first synthesis, outline and placement
   * - Bank, first route
     - sign-off
     - +89.5
     - 0
     - +3.1
     - 0
     - 0
     - 4,037
     - Bank: clock tree, route, GDS and sign-off
   * - Bank, straps every 2.7 um
     - sign-off
     - +62.0
     - 0
     - -6.7
     - 0
     - 0
     -
     - Bank: clock tree, route, GDS and sign-off
   * - Bank, hold margin 10 ps at global route
     - sign-off
     - +61.4
     - 0
     - +3.8
     - 0
     - 0
     -
     - Bank: clock tree, route, GDS and sign-off
   * - Bank, store queue depth 4
     - sign-off, PASS
     - +79.6
     - 0
     - +3.6
     - 0
     - 0
     - 3,708
     - runs/scache_bank_signoff.txt
   * - Top, first placement
     - placement
     - +37.3
     - 0
     -
     - 0
     -
     -
     - Top: buffers and routability of the placed top
   * - Top, wires on M6 and M7, channels blocked
     - placement
     - +53.7
     - 0
     -
     - 0
     -
     -
     - Top: buffers and routability of the placed top
   * - Top, clock tree run 4
     - route
     - -258
     -
     -
     - 0
     -
     -
     - Top: clock trees and their balance against the banks
   * - Top, repair on extracted wires
     - sign-off without levels
     - -55.9
     - -55.9
     - -2.6
     - 0
     - 0
     -
     - Top: routing, fill and GDS; runs/scache_signoff.txt
   * - Top, H-tree buffers held on their rows, hold kept 20 ps
     - route, sign-off slack
     - +3.5
     - 0
     - +1.2
     - 0
     - 0
     -
     - Top: the H-tree's buffers and hold at the L2 inputs
   * - Top, reset flops and per-bank line compare in the RTL
     - route, sign-off slack
     - +26.0
     - 0
     - +10.2
     - 0
     - 0
     -
     - Specification, RTL freeze
   * - Top, grid over the banks, taps spread
     - route, sign-off slack, power and drop
     - +7.5
     - 0
     - +12.7
     - 0
     - 0
     -
     - Top: power grid over the banks
   * - Both levels from a clean checkout (make signoff)
     - whole sign-off of each, own checks
     - +7.5
     - 0
     - +12.7
     - 0
     - 0
     - 5,493
     - Own checks: flat timing, clocks, cell mix and scan shift
   * - Bank, clock rule on every tree level
     - whole sign-off
     - +65.9
     - 0
     - +2.5
     - 0
     - 0
     - 3,696
     - Bank: register clock skew on the routed bank
   * - Top, strip trunks and zone taps (third layout)
     - route, sign-off slack and clocks
     - +33.8
     - 0
     - +8.9
     - 0
     - 0
     -
     - Top: a clock tree for the top's own registers
   * - Top, balance on extracted wires at FF too (fourth layout)
     - route, sign-off slack and clocks
     - +31.1
     - 0
     - +11.2
     - 0
     - 0
     -
     - Top: a clock tree for the top's own registers
   * - Bank ECO on the earlier frozen bank
     - whole sign-off, failed on frozen, clocks and record
     - +29.7
     - 0
     - +5.4
     - 0
     - 0
     - 4,307
     - Bank: kit-update ECO
   * - Top ECO on the earlier frozen top
     - route, sign-off
     - +18.7
     - 0
     - +6.0
     - 0
     - 0
     - 6,625
     - Top: kit-update ECO
   * - Bank, frozen layout (make signoff at ebd3308)
     - whole sign-off, PASS
     - +65.9
     - 0
     - +2.5
     - 0
     - 0
     - 3,696
     - Release: the frozen layout and the kit-update ECO
   * - Top, frozen layout (make signoff at ebd3308)
     - whole sign-off, OPEN on mutants
     - +40.5
     - 0
     - +17.2
     - 0
     - 0
     - 6,020
     - Release: the frozen layout and the kit-update ECO
   * - Bank after the ECO (make signoff at ebd3308)
     - whole sign-off, failed on frozen exceptions alone
     - +27.1
     - 0
     - +2.1
     - 0
     - 0
     - 4,273
     - Release: the frozen layout and the kit-update ECO
   * - Top after the ECO (make signoff at ebd3308)
     - whole sign-off, failed on frozen, port buffers, levels
     - +25.5
     - 0
     - +12.2
     - 0
     - 0
     - 6,757
     - Release: the frozen layout and the kit-update ECO
   * - Bank after the ECO, port nets held (d3e738f)
     - whole sign-off, PASS
     - +35.1
     - 0
     - +1.9
     - 0
     - 0
     - 4,276
     - Release: the frozen layout and the kit-update ECO
   * - Top after the ECO, port nets held (d3e738f)
     - whole sign-off, OPEN on mutants once power, ir, levels ran again
     - +26.9
     - 0
     - +9.0
     - 0
     - 0
     - 6,791
     - Release: the frozen layout and the kit-update ECO
   * - Bank, frozen layout (make signoff at 0b2471f, release 1.0)
     - whole sign-off, PASS
     - +65.9
     - 0
     - +2.5
     - 0
     - 0
     - 3,696
     - Release: the frozen layout and the kit-update ECO
   * - Top, frozen layout (make signoff at 0b2471f, release 1.0)
     - whole sign-off, OPEN on mutants
     - +40.5
     - 0
     - +17.2
     - 0
     - 0
     - 6,020
     - Release: the frozen layout and the kit-update ECO
   * - Bank after the ECO (make signoff at 0b2471f, release 1.0)
     - whole sign-off, PASS; release bars, PASS
     - +35.1
     - 0
     - +1.9
     - 0
     - 0
     - 4,276
     - Release: the frozen layout and the kit-update ECO
   * - Top after the ECO (make signoff at 0b2471f, release 1.0)
     - whole sign-off, OPEN on mutants; release bars, FAIL on mutants
     - +26.9
     - 0
     - +9.0
     - 0
     - 0
     - 6,791
     - Release: the frozen layout and the kit-update ECO
   * - Top, layout A of the closure for release 1.1
     - routed
     - +29.8
     - 0
     - +3.1
     - 0
     - 0
     - -
     - Top: closure for release 1.1
   * - Top, layout B of the closure for release 1.1
     - routed, hold not closed
     - +28.2
     - 0
     - -55.6
     - 0
     - 0
     - -
     - Top: closure for release 1.1
   * - Top, layout C of the closure for release 1.1
     - routed
     - +21.9
     - 0
     - +5.2
     - 0
     - 0
     - -
     - Top: closure for release 1.1
   * - Top, layout D of the closure for release 1.1
     - routed
     - +27.1
     - 0
     - +5.2
     - 0
     - 0
     - -
     - Top: closure for release 1.1
   * - Top, layout E of the closure for release 1.1
     - routed, hold not closed
     - +22.9
     - 0
     - -61.4
     - 0
     - 0
     - -
     - Top: closure for release 1.1
   * - Top, layout F of the closure for release 1.1
     - routed
     - +21.1
     - 0
     - +5.5
     - 0
     - 0
     - -
     - Top: closure for release 1.1
   * - Top, layout G of the closure for release 1.1
     - routed
     - +22.7
     - 0
     - +5.3
     - 0
     - 0
     - -
     - Top: closure for release 1.1
   * - Bank, frozen layout (make signoff at 0702ae1, release 1.1)
     - whole sign-off, PASS
     - +65.9
     - 0
     - +2.5
     - 0
     - 0
     - 3,696
     - Release: the frozen layout and the kit-update ECO
   * - Top, frozen layout (make signoff at 0702ae1, release 1.1)
     - whole sign-off, PASS
     - +16.7
     - 0
     - +4.2
     - 0
     - 0
     - 5,243
     - Release: the frozen layout and the kit-update ECO
   * - Bank after the ECO (make signoff at 0702ae1, release 1.1)
     - whole sign-off, PASS; release bars, PASS
     - +35.1
     - 0
     - +1.9
     - 0
     - 0
     - 4,276
     - Release: the frozen layout and the kit-update ECO
   * - Top after the ECO (make signoff at 0702ae1, release 1.1)
     - whole sign-off, PASS; release bars, FAIL on mutants
     - +21.2
     - 0
     - +6.1
     - 0
     - 0
     - 6,179
     - Release: the frozen layout and the kit-update ECO
   * - Top, layout I of the closure for release 1.1
     - routed, hold not closed
     - +52.7
     - 0
     - -73.5
     - 0
     - 0
     - -
     - Top: the register bound met
   * - Top, layout J of the closure for release 1.1
     - routed
     - +24.9
     - 0
     - +3.6
     - 0
     - 0
     - -
     - Top: the register bound met
   * - Top, layout K of the closure for release 1.1
     - routed
     - +34.2
     - 0
     - +5.5
     - 0
     - 0
     - -
     - Top: the register bound met
   * - Top, layout L of the closure for release 1.1
     - routed
     - +21.5
     - 0
     - +5.1
     - 0
     - 0
     - -
     - Top: the register bound met
   * - Top, layout M of the closure for release 1.1
     - routed, hold not closed
     - +28.8
     - 0
     - -58.3
     - 0
     - 0
     - -
     - Top: the register bound met
   * - Top, layout N of the closure for release 1.1
     - routed
     - +24.9
     - 0
     - +3.6
     - 0
     - 0
     - -
     - Top: the register bound met
   * - Top, layout O of the closure for release 1.1
     - routed
     - +20.6
     - 0
     - +5.8
     - 0
     - 0
     - -
     - Top: the register bound met
   * - Top, layout P of the closure for release 1.1
     - routed
     - +20.6
     - 0
     - +5.8
     - 0
     - 0
     - -
     - Top: the register bound met
   * - Bank, frozen layout (make signoff at 0c88344, release 1.1 second cut)
     - whole sign-off, PASS
     - +65.9
     - 0
     - +2.5
     - 0
     - 0
     - 3,696
     - Release: the frozen layout and the kit-update ECO
   * - Top, frozen layout Q (make signoff at 0c88344, release 1.1 second cut)
     - whole sign-off, PASS
     - +19.2
     - 0
     - +4.9
     - 0
     - 0
     - 5,361
     - Release: the frozen layout and the kit-update ECO
   * - Bank after the ECO (make signoff at 0c88344, release 1.1 second cut)
     - whole sign-off, PASS; release bars, PASS
     - +35.1
     - 0
     - +1.9
     - 0
     - 0
     - 4,276
     - Release: the frozen layout and the kit-update ECO
   * - Top after the ECO (make signoff at 0c88344, release 1.1 second cut)
     - whole sign-off, FAIL on one pin's slew
     - +9.8
     - 0
     - +9.0
     - 0
     - 0
     - 6,307
     - Release: the frozen layout and the kit-update ECO
   * - Top after the ECO with the slew aim (make signoff-top-eco at 62efb43, same build)
     - whole sign-off, PASS
     - +11.7
     - 0
     - +9.3
     - 0
     - 0
     - 6,453
     - Release: the frozen layout and the kit-update ECO
   * - Bank, frozen layout (make signoff at e899e4c, release 1.1)
     - whole sign-off, PASS
     - +65.9
     - 0
     - +2.5
     - 0
     - 0
     - 3,696
     - Release: the frozen layout and the kit-update ECO
   * - Top, frozen layout Q (make signoff at e899e4c, release 1.1)
     - whole sign-off, PASS
     - +19.2
     - 0
     - +4.9
     - 0
     - 0
     - 5,361
     - Release: the frozen layout and the kit-update ECO
   * - Bank after the ECO (make signoff at e899e4c, release 1.1)
     - whole sign-off, PASS; release bars, PASS
     - +35.1
     - 0
     - +1.9
     - 0
     - 0
     - 4,276
     - Release: the frozen layout and the kit-update ECO
   * - Top after the ECO (make signoff at e899e4c, release 1.1)
     - whole sign-off, PASS; release bars, FAIL on mutants alone
     - +11.7
     - 0
     - +9.3
     - 0
     - 0
     - 6,453
     - Release: the frozen layout and the kit-update ECO
   * - Bank after the late-beat change, pins placed freely
     - sign-off, FAIL on hold
     - +60.7
     - 0
     - -4.5
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Bank after the late-beat change, release 1.1's pins
     - sign-off, all but the record
     - +72.1
     - 0
     - +6.7
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Bank, core to 0.54 um of the die edge (make signoff at bfd4644)
     - whole sign-off, PASS
     - +69.9
     - 0
     - +7.6
     - 0
     - 0
     - 3,864
     - Layouts after the late-beat change
   * - Top after the late-beat change, layout A
     - route
     - +10.7
     - 0
     - -65.2
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Top, layout B
     - route
     - -4.4
     - -
     - -27.9
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Top, layout C
     - sign-off timing, FAIL on setup
     - -39.0
     - -
     - +4.6
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Top, layout G
     - route
     - +25.9
     - 0
     - -64.3
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Top, layout H, L2 pins over 150 um
     - sign-off timing, FAIL on shift-mode hold
     - +34.9
     - 0
     - -6.3
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Top, layout I
     - route
     - +20.0
     - 0
     - -60.2
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Top, layout J
     - route
     - +23.9
     - 0
     - -57.5
     - 0
     - 0
     - -
     - Layouts after the late-beat change
   * - Top, layout K (make signoff at bfd4644)
     - whole sign-off, PASS
     - +29.0
     - 0
     - +2.7
     - 0
     - 0
     - 5,246
     - Layouts after the late-beat change
   * - Bank after the ECO (make signoff at bfd4644)
     - whole sign-off, PASS; release bars, PASS
     - +41.3
     - 0
     - +2.8
     - 0
     - 0
     - 4,507
     - Layouts after the late-beat change
   * - Top after the ECO (make signoff at bfd4644)
     - route, stopped: 4,217 nets touching other nets' metal
     - -60.3
     - -213.3
     - +5.2
     - -
     - 22,404
     - 6,202
     - Layouts after the late-beat change
   * - Top after the ECO, every signal net routed afresh (on the build of bfd4644)
     - sign-off's timing: one endpoint short
     - -22.0
     - -22.0
     - +12.5
     - 0
     - 0
     - 6,379
     - Layouts after the late-beat change, Top after the ECO
   * - Top after the ECO, 60 ps of setup in hand (make signoff at e29096a)
     - whole sign-off, PASS
     - +2.3
     - 0
     - +10.4
     - 0
     - 0
     - 6,423
     - Layouts after the late-beat change, Top after the ECO
   * - Top, new RTL, chain trim alone (working build of fdeae36)
     - route, own clocks: three registers at SS and seven at FF outside the bound
     - +18.7
     - 0
     - +5.2
     - 0
     - 0
     -
     - Layouts after the atomic-mix change, Top and the clock plan
   * - Bank after the ECO (make signoff at 5dee3fe)
     - whole sign-off, failed on frozen: two HB cells of the tree remapped
     -
     -
     -
     - 0
     - 0
     -
     - Layouts after the atomic-mix change, Bank
   * - Bank, whole-drive tree buffers (make signoff at 8b10ccb)
     - whole sign-off, PASS
     - +71.5
     - 0
     - +5.3
     - 0
     - 0
     - 3,873
     - Layouts after the atomic-mix change
   * - Top, leaf trim (make signoff at 8b10ccb)
     - whole sign-off, PASS; own checks pass
     - +29.4
     - 0
     - +3.0
     - 0
     - 0
     - 5,213
     - Layouts after the atomic-mix change
   * - Bank after the ECO (make signoff at 8b10ccb)
     - whole sign-off, PASS
     - +27.2
     - 0
     - +4.8
     - 0
     - 0
     - 4,511
     - Layouts after the atomic-mix change
   * - Top after the ECO, leaf trim with RVT gates (make signoff at 8b10ccb)
     - whole sign-off, PASS; own checks pass
     - +23.7
     - 0
     - +10.0
     - 0
     - 0
     - 6,245
     - Layouts after the atomic-mix change
