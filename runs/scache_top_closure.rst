Top: closure for release 1.1
============================

Release 1.0's top carried 10,026 hold buffers, a fifth of its 50,286 placed cells, its banks sat 12 to 17 ps
before the mean of the top's own registers, and 657 of those registers lay more than 10 ps from that mean at
FF. This record covers the changes to the top's clock tree, scan chains and hold repair that followed, with
each layout that was built on the way. The bank is unchanged from release 1.0.

Hold buffers
------------

``scripts/hold_buffers.tcl`` classes each buffer that hold repair inserted by the path it sits on: a path
from an input port, a scan shift path (into a scan flop's ``SI`` or a lockup latch), a path that starts or
ends at a bank, or a path between the top's own registers.

Two causes made most of release 1.0's buffers. The repair on extracted wires kept 20 ps of hold in hand on
every path, while a shift path between two flops of one leaf keeps only about 14 ps at FF, so nearly every
one of the 5,200 shift paths got a buffer. And the repairs on placement estimates and on global routes put in
buffers against clocks that the two later balances then moved, so some inputs kept up to 30 ps more hold
delay than their final clocks needed. Hold is now repaired once, on extracted wires after the last balance,
with 5 ps in hand. The inputs are asked for 12 ps more, because sign-off once read the inputs of the L2 link's
response register, which sit behind a clock gate, 12 ps below the layout tool's reading.

The chains are ordered by tap and then by leaf, and a lockup latch open while the clock is low takes each
of the 139 crossings between taps that remain. Centring the banks on the top's mean (below) took the bank
boundary's buffers away.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Release 1.0
     - Release 1.1
   * - input ports
     - 4,052
     - 2,725
   * - scan shift paths
     - 3,923
     - 4
   * - bank boundaries
     - 826
     - 0
   * - between the top's registers
     - 1,225
     - 40
   * - all hold buffers
     - 10,026
     - 2,769
   * - lockup latches
     - none
     - 139
   * - placed cells, sign-off
     - 50,286
     - 41,439
   * - power at TT, sign-off
     - 186.77 mW
     - 185.89 mW
   * - worst hold at FF, sign-off, both modes
     - +17.2 ps
     - +4.2 ps

The inputs still need about 45 ps each at FF, since the derates take about 10% of a clock latency of 320 ps
and the hold uncertainty 8 ps, and a whole-drive buffer gives about 10 ps there.

Banks against the top
---------------------

The balances counted a bank's registers at the mean arrival at the banks' clock pins plus the latest clock
tree path of the bank's SS view. Flat timing of the routed bank in its eight places reads the registers
13 ps before that, so the balances now subtract 13 ps. The banks went from 12 to 17 ps before the top's mean
to within 4 ps of it at both corners:

.. code-block:: text

   release 1.0:  PASS u_bank1 SS: mean register latency -16.8 ps from the top's own (at most 30 either way)
   release 1.1:  PASS u_bank1 SS: mean register latency +2.3 ps from the top's own (at most 30 either way)

The top's register bound
------------------------

The east margin, where the L2 link's fill and response registers climb beside the banks, became a zone of its
own. Its taps hang on a buffer at the margin's end of the row channel, fed from the spine along the middle
column channel and the row channel, and every run to a tap more than 50 um from its buffer has repeaters, as
the trunks do. Each layout below was built from the same placement, and each figure is the project's clock
report (``make own-clocks``) on the routed layout, with the routed bank in all eight positions.

* Layout A: the east zone and feed, the tap runs' repeaters, the banks' 13 ps, and hold repaired once with
  5 ps in hand. The L2 link's east margin registers came onto the mean, and the worst left was one south
  strip tap of the L2 link's and the request crossbar's gates, 9 to 19 ps late at FF. Sign-off read one shift path between taps 1.3 ps short of hold
  at FF.
* Layout B: the classes of the strips and of the east margin split where their sinks lie more than 40 um
  apart. Nine east taps and their runs crowded the 5.4 um margin, the router could not place the inputs'
  hold buffers there, and the repair ended 56 ps short of hold at FF.
* Layout C: the split kept to the strips, the lockup latches, and the trees held to whole-drive cells. The
  classes split near the middle channel hung on 100 um runs from the south-east half's buffer and came out
  21 to 32 ps late at both corners, while the rest improved. Sign-off's timing passed all 42 items.
* Layout D: taps nearer the middle channel than their half's buffer hung on the strip's trunk buffer. Those
  groups came onto the mean, but the L2 link's fill and response gates at the foot of the east margin came out
  14 to 17 ps late at FF.
* Layout E: layout A's tree with the latches. The repair on extracted wires could not route its buffers and
  ended 61 ps short of hold at FF.
* Layout F: a repeater every 30 um in place of 50, and hold repaired to within 10 ps on global routes. The
  extra stages raised the latency by 70 ps, which every input pays for in hold, and the south and east taps
  stayed late at FF.
* Layout G: layout C's tree with the hold repair on global routes of layout F. Hold buffers rose to 3,270,
  since the global routes read hold worse than extraction did.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Layout
     - Outside at SS
     - Outside at FF
     - Offsets at FF, ps
     - Hold buffers
     - Hold at FF, layout tool
   * - release 1.0
     - 5
     - 653
     - -15.3 to +22.2
     - 10,026
     - +20.2 ps
   * - A
     - 23
     - 179
     - -12.1 to +19.3
     - 2,780
     - +3.1 ps
   * - B
     - not judged
     - not judged
     -
     -
     - -55.6 ps
   * - C
     - 68
     - 139
     - -10.8 to +29.0
     - 2,769
     - +5.2 ps
   * - D
     - 53
     - 317
     - -9.4 to +19.7
     - 2,707
     - +5.2 ps
   * - E
     - 7
     - 301
     - -10.7 to +15.8
     - 3,089
     - -61.4 ps
   * - F
     - 64
     - 398
     - -11.5 to +18.9
     - 3,331
     - +5.5 ps
   * - G
     - 83
     - 102
     - -9.4 to +26.1
     - 3,270
     - +5.3 ps

Outside counts are of 5,128 registers on ``clk``, beyond 15 ps from their mean at SS and 10 ps at FF. The
``clk_axi`` registers are within the bound in every layout from A on. Release 1.1 takes layout C. Of the
layouts that closed hold it has the second-fewest hold buffers and the second-fewest registers outside at FF
(D has 62 fewer buffers and 178 more registers outside, G 37 fewer outside and 501 more buffers), and
sign-off's timing passed on it.

Why the bound is still missed
-----------------------------

Taking each tap's mean offset at FF less 0.63 times its offset at SS (the cells' ratio of FF to SS delay), most
north taps come out 1 to 10 ps negative and the taps at the south and east ends of the longest runs 0 to 13 ps
positive (layout D): their paths hold more wire, whose delay does not shrink at FF. A delay buffer adds about 18 ps at SS
and 12 ps at FF, so the balance cannot move one corner of a tap without the other, and the south and east taps
sit early at SS and late at FF at once. Repeaters every 30 um took only 3 to 4 ps of it off the east margin's foot, for 70 ps more latency, so
most of the wire that counts lies in the taps' own trees and in the gates' trees below them. What is left to try is a tree below each tap that
is cell delay throughout, or balancing by FF with SS left to its wider bound.

Sign-off of release 1.1's layout
--------------------------------

``make signoff`` from a clean clone of commit ``0702ae1`` built layout C again, byte for byte, and its sign-off
passed every check (``runs/scache_signoff.txt``):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS scache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +16.7 ps at SS, from ``l2_req_ready`` into the L2 link's ``open_last``, and hold +4.2 ps at FF, on a
shift path between two request crossbar registers. Static drop is 1.39% and power 185.89 mW, with the eight
banks. The mutant score counts the second bench: 26 of 30, where the design's own bench alone catches 25.

After the ECO
-------------

The ECO started from layout C with the ECO scripts of release 1.0 and the frozen table without exceptions,
since the tree now holds no cell that the update bans. It remapped 12,841 banned instances, and its own
checks passed but one: the banned count is 0, the die and the banks are where they were, 24,677 of 60,948
cells changed, both ECO netlists are proved equal to the frozen ones, flat timing reads +19.6 ps of setup at
SS and +6.5 ps of hold at FF, and all 72 chains shift. The top's register bound is missed by more than on the
frozen layout, because the frozen tree now drives remapped loads under 8% more wire capacitance:

.. code-block:: text

   FAIL top SS clk: 5128 registers, offsets -15.0 to +41.5 ps from their mean, 95 more than 15.0 ps from it (1 left out)
   FAIL top FF clk: 5128 registers, offsets -13.4 to +34.6 ps from their mean, 492 more than 10.0 ps from it (1 left out)

The south strip's taps moved 4 to 9 ps later at both corners against the mean and the north and east ones
3 to 5 ps earlier, so the taps that were already late at FF went further out. The ECO does not balance the taps again under the
new wire values, which would change clock cells that the frozen table holds, and that was not tried.

Top: the register bound met
---------------------------

Layout C's misses had three causes, read from each clock cell's arrival at SS and FF on its routed top
(``report_arrival`` on every hand-placed clock cell, with the routed SPEF at both corners):

* A half's buffer drove runs to every tap of its two segments, 145 um of wire in all. A tap near the middle
  channel, such as the south strip's second group of gates of depth 75 to 90 ps (61 registers), hung on a
  107 um run from the half's buffer at the far end, and no chain was left to take out: it stood 25 ps past
  every other tap at both corners.
* A stage of the trunk's runs gave 0.65 of its SS delay at FF, a buffer that drove a star of runs 0.73 to
  0.75, and an LVT delay buffer 0.57. A north tap balanced by ten delay buffers and a south tap reached
  through four more trunk stages parted by 10 ps at FF.
* Taps later than nine tenths of the registers were left late.

Layouts I to P were built from the same placement as layout C, stage by stage outside make, by the project's
clock tree, route and finish scripts, and measured by the project's clock report with the routed bank in all
eight positions and by its hold buffer count. Those runs left out the layout tool's options that the make
include exports (``tools/``): the tree builder's skew bound and its buffers without inverters, repair's
default fanout and hold repair of the missed ends only. Their trees and repairs therefore differ in detail
from a make build of the same scripts; the release's build (layout Q, below) is the make build.

* Layout I: every tap hangs on its strip's trunk buffer nearest to it (the middle buffer, a repeater of a run
  or a run's end), the runs have a repeater every 35 um, the east margin gets a trunk down the margin, and
  the delay chains are SLVT. The taps' FF offset less 0.63 of their SS offset fell from -11..+10 ps to
  -2.5..+3.7 ps. But the east margin's fill and response gates (295 registers), at the end of the deepest
  path, stood 34 ps late at SS and 25 ps at FF, past the nine-tenths mark, and their inputs from
  ``l2_rsp_data`` missed hold by 74 ps, more than the repair could give.
* Layout J: every tap raised to the latest. FF met the bound; at SS four registers lay 15.0 to 15.8 ps early,
  three of them on one west margin tap whose gates' trees differ by 19 ps.
* Layout K: layout I with the gates' copies made for registers 50 um apart in place of 80. One tap came out
  100 ps late at SS; dropped.
* Layout L: the balance on extracted wires judges each tap by its earliest and latest registers at both
  corners. It pulled the tap of the L2 link's ``line_written`` register, clocked late on purpose, one buffer
  early, and that tap's seven other registers went 18 ps early.
* Layout M: layout L without that register in its tap's count, and the gates classed in steps of 10 ps of
  tree depth in place of 15. The bound was met at both corners, but its 64 taps crowded the east margin, the
  repair on extracted wires could not route the inputs' hold buffers there, and hold ended 58 ps short.
* Layout N: layout L without that register in its tap's count, classes of 15 ps: the same as J.
* Layout O: layout N with a fine trim after the balance. Swapping a chain buffer between its SLVT and LVT
  masters moves its tap by 2.7 ps at SS and 0.8 ps at FF without a new wire; 95 buffers were swapped, and the
  worst register came from 1.05 of the bound to 0.77.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Layout
     - Outside at SS
     - Outside at FF
     - Offsets at FF, ps
     - Hold buffers
     - Hold at FF, layout tool
   * - C
     - 68
     - 139
     - -10.8 to +29.0
     - 2,769
     - +5.2 ps
   * - I
     - 297
     - 302
     - -10.1 to +28.4
     - 2,962
     - -73.5 ps
   * - J, N
     - 4
     - 0
     - -9.0 to +8.6
     - 3,257
     - +3.6 ps
   * - K
     - 225
     - 225
     - -8.3 to +72.9
     - 2,950
     - +5.5 ps
   * - L
     - 10
     - 2
     - -10.6 to +8.4
     - 3,248
     - +5.1 ps
   * - M
     - 0
     - 0
     - -8.9 to +6.9
     - 4,541
     - -58.3 ps
   * - O
     - 0
     - 0
     - -7.3 to +7.2
     - 3,238
     - +5.8 ps

Layout O meets the bound with every register from -10.8 to +9.1 ps of the mean at SS and -7.3 to +7.2 ps at
FF, and flat timing reads +26.6 ps of setup at SS and +5.0 ps of hold at FF. Raising every tap to the latest
put the registers 89 ps later at SS and 56 ps later at FF than layout C's (the banks' registers at 580.3 and
368.7 ps in bank 0), and the taps' delay chains hold 1,410 buffers against 676. The latest taps are the east
margin's fill and response gates and two registers of the request crossbar in the west margin, whose run's
repeaters found free sites only 26 to 69 um from their places. The inputs, which count from a reference
register near the mean, took 436 more hold buffers (3,161 in all); 77 are between registers and none on shift
paths or at the banks.

After the ECO, with the trim
----------------------------

The ECO runs the fine trim again on wires extracted with the raised capacitance, before its repair on
extracted wires, and the sign-off's frozen table excepts the chain buffers (``clk_tap_*_delay_*``). Each run
below is the ECO of the frozen layout named, with the ECO'd bank, measured by the same clock report.

* Layout J's ECO, without a trim: 1 register outside at SS (-15.0 ps) and 1 at FF (+11.1 ps).
* Layout O's ECO, with the trim of layout O: 39 buffers swapped, and the worst register came only from 1.07 of
  the bound to 1.05. The east margin's fill and response gates were the latest tap, with an all-SLVT chain of
  one buffer and nothing to swap, and one fill register stayed at +10.6 ps at FF.
* Layout P (layout O's frozen top, the same byte for byte) and its ECO, with a mean shift in the trim: where the
  worst tap has nothing left to swap, every other tap of its clock moves one swap the other way. Two shifts
  took the worst register to 0.92 of the bound, with 134 buffers swapped in all, and the registers lie from
  -13.5 to +10.5 ps of their mean at SS and -6.7 to +9.6 ps at FF. Flat timing reads +19.6 ps of setup at SS
  and +7.2 ps of hold at FF, and sign-off's frozen check passed with the note that the exception allows 122
  changes of the clock tree.

Sign-off's timing and power on layout O's frozen top (``--only structure,slack,power``) passed: 42 of 42 timing
items, setup +14.2 ps at SS and hold +4.1 ps at FF, 138 lockup latches, and 16.55 mW for the top's own cells
(clock 5.51 mW) against layout C's 15.64 mW (clock 4.42 mW).

Layout Q: the release build
---------------------------

Layout Q is ``make signoff``'s build of the same scripts from a clean checkout (commit ``0c88344``), with the
layout tool's make options that layouts I to P left out. Its tree balanced taps and banks at 621.8 ps with 709
delay buffers, and its route stage's trim took the worst register from 0.96 of the bound to 0.81 in two passes
(73 chain buffers swapped). The project's clock report (57 items, all passed) puts the top's ``clk`` registers
from -11.7 to +8.6 ps of their mean at SS and from -6.8 to +7.1 ps at FF, the banks 7.1 to 11.7 ps early at SS
and 4.8 to 8.3 ps early at FF, and each bank's own skew at 12.1 ps at SS and 13.2 ps at FF. Flat timing reads
+46.6 ps of setup at SS and +5.0 ps of hold at FF between registers, and every bank boundary is met. The
top carries 3,168 hold buffers: 3,097 at input ports, 5 on scan shift paths, none at the banks and 66 between
registers (``make hold-buffers``), with 139 lockup latches. The sign-off of the frozen top passed (runs
record, Release: the frozen layout and the kit-update ECO, section Release 1.1, second cut).

Its ECO trimmed in two passes and one mean shift, from 1.13 of the bound to 0.97, with 127 chain buffers
changed. After the ECO the registers lie from -13.1 to +10.3 ps of their mean at SS and from -7.5 to +9.7 ps at
FF, the banks 11.9 to 15.5 ps early at SS and 5.6 to 8.8 ps early at FF, and flat timing reads +19.6 ps of setup
and +7.2 ps of hold. The ECO's sign-off then failed the slew limit on one pin; the fix and its run are in the
same section of that record.

What failed or went unchecked
-----------------------------

- Layout C, release 1.1's first cut, misses the clock plan's bound on the top's registers by 68 registers at SS
  and 139 at FF, and by 95 and 492 after its ECO. Layouts P and Q meet it before and after the ECO.
- Layouts B, E, I and M did not close hold: the repair on extracted wires could not route the input buffers by
  the east edge, or could not give the late east margin registers enough delay. The flow is deterministic at
  eight threads, but a make build sets the layout tool's options that layouts I to P left out, so the release
  build (layout Q) differs from layout P in detail and met the bound on its own figures.
- Layout K changed the gates' copies and was not followed further.
- Static drop and design rules of layout P were judged only in the whole sign-off of the release.
