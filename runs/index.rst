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
