===================================
Top: power grid over the banks
===================================

The whole sign-off of the first routed top failed the static drop once each bank was counted at the power
of its own run: 4.20% on VDD at the centre of ``u_bank4`` and 3.66% on VSS at ``u_bank6``, against the
top's 1.6% (runs record, Top: routing, fill and GDS).

Where the drop was
==================

The sign-off gives each bank instance its power and ties the instance's supply node to the middle of every
one of its supply pin shapes. The bank's LEF has 35 VDD and 35 VSS straps on M5 running the bank's full
height, so the whole bank current enters at the middles of those straps, on the bank's middle line, and then
has to reach the M9 feed rows, up to 36 um above or below. A copy of the drop analysis on the floorplan with
the banks alone (same resistances, same feed points, each bank at 21.27 mW) read 4.18% and 3.64%, within
0.02 points of the sign-off on the routed top, so the floorplan served to judge each grid in 2.5 minutes.
Split over the stack above ``u_bank4`` (VDD, current-weighted means at each via level):

============================================================  =========
Part                                                          mV
============================================================  =========
bank M5 straps, from the middle line to the nearest M6 pair   12.2
V5                                                             0.2
M6, to the M7 pairs (every 21.6 um)                            2.9
V6                                                             0.5
M7, to M8                                                      4.1
M8, to M9                                                      2.7
M9 and the point feeds                                         6.6
total at the bank's node                                      29.3
============================================================  =========

Changes
=======

* Each bank has a grid of its own in the top: M6 pairs every 10.8 um as before but with one pair on the
  bank's middle line, which cuts the run along the bank's M5 straps to under 0.2 um, and M7 pairs every
  10.8 um instead of 21.6 um. At 21.6 um the drop stayed near 1.8%.
* M8, which carries no signals, has pairs of 2 um straps every 6.39 um, the distance between the bank rows
  over 24, so that a pair straddles the middle of every bank.
* M9, which carries no signals either, has 2 um straps alternating every 3.57 um, seven a net in 50 um, on
  the same 50 um feed points.
* Each column channel gets an M7 pair and two more M5 pairs, and the clock tree's core taps stand 6.48 um
  apart along the middle channel (runs record, Top: the H-tree's buffers and hold at the L2 inputs): with all
  taps and their delay chains on the root's rows, the routed top read 1.80% VDD and 1.90% VSS at a tap buffer
  while every bank stayed under 1.4%.

Drop on the floorplan with the banks alone, and routing cost at the placement's global route:

==========================================  ========  ========  ======================  ==============
Grid                                         VDD       VSS       first-route overflow    setup, routed
                                                                 (gcell edges)           estimates
==========================================  ========  ========  ======================  ==============
old                                          4.18%     3.64%     17,428                  +15.3 ps
M8 and M9 only                               2.88%     2.76%     18,636                  +23.9 ps
bank grids, M7 every 10.8 um (chosen)        1.36%     1.38%     21,978                  +14.6 ps
bank grids, M7 every 7.2 um                  1.27%     1.28%     27,391                  +0.6 ps
==========================================  ========  ========  ======================  ==============

Every global route ended without overflow. M7 every 7.2 um would buy 0.1 point more; its full route started
from 42,063 router markers and still had 665 at its tenth pass, so it was dropped.

Result
======

On the routed top with the chosen grid and the spread taps, ``signoff run --only slack,power,ir`` read the
drop at 1.40% (9.77 mV, within the 1.6%) at a total power of 186.16 mW, setup +7.5 ps at SS and hold
+12.7 ps at FF. The routed signal wire is 1,775 mm; the old grid gave 1,776 mm on the netlist before the
last RTL change.
