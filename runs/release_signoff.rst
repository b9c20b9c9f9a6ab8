Release: the frozen layout and the kit-update ECO
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit ``ebd3308`` with 8 threads a step and
an empty build folder. It synthesized and laid out the bank and the top, ran the sign-off of each, the
floorplan, reset and own checks, then the kit update, the ECO of each level, the ECO sign-offs, the ECO's own
checks and the hand-off. This layout is the frozen layout: the bank's clock tree with the double-spacing rule
on every level (runs record, Bank: register clock skew on the routed bank), and the top's strip trunks
balanced to the bank's view on global routes and on extracted wires (runs record, Top: a clock tree for the
top's own registers). The frozen flow repeats exactly at 8 threads: the bank's figures equal those of the
bank run that preceded it, and the top's those of a trial build of the same commit.

Frozen levels
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Earlier release (``88f9a1e``)
     - Bank, frozen
     - Top, frozen
   * - verdict
     - bank PASS, top OPEN
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks, mutants open
   * - setup at SS, both modes
     - +79.6 / +7.5 ps
     - +65.9 ps
     - +40.5 ps
   * - hold at FF, both modes
     - +3.6 / +12.7 ps
     - +2.5 ps
     - +17.2 ps
   * - clock skew
     - 21.7 / 108.3 ps
     - 13.5 ps
     - 64.0 ps
   * - port skew
     - 11.4 / 45.4 ps
     - 6.5 ps
     - 24.2 ps
   * - static drop
     - met / 1.40%
     - 0.35%
     - 1.40%
   * - power
     - 21.27 / 186.16 mW
     - 21.28 mW
     - 186.77 mW
   * - placed cells, cell area
     - 21,766 / 44,752
     - 21,993, 3,696 um2
     - 50,286, 6,020 um2
   * - banned (fractional-drive) instances
     - 11,161 / 21,048
     - 11,565
     - 12,218

The top's mutant score is 25 of 30 against 26, as before (``signoff/pending``). The own checks on the frozen
levels: flat timing passes (+42.7 ps setup and +5.0 ps hold on register paths, +60.1 and +8.8 ps on port
paths, every bank boundary met), cells pass (SLVT 8.4% of 226,230 placed cells), all 72 scan chains shift,
the floorplan and scan checks of both levels pass (bank utilization 53.6%) and so does the four-state reset
simulation. The clock check fails on one item only:

.. code-block:: text

   PASS bank SS: 6500 registers, latency 224.7 / 231.5 / 236.8 ps (min / mean / max), skew 12.1 ps (at most 20.0)
   PASS u_bank0 SS: mean register latency -16.6 ps from the top's own (at most 30 either way), skew across both levels 71.5 ps
   FAIL top SS clk_axi: 80 registers, offsets -17.2 to +2.9 ps from their mean, 4 more than 15.0 ps from it (0 left out)
   FAIL top SS clk: 5128 registers, offsets -15.0 to +13.6 ps from their mean, 1 more than 15.0 ps from it (1 left out)
   FAIL top FF clk: 5128 registers, offsets -15.3 to +22.2 ps from their mean, 653 more than 10.0 ps from it (1 left out)

The balance now takes the bank view's latest clock tree path as the bank's insertion. The mean of the
earliest and latest paths, which the earlier layouts used, fell on the SRAMs' early taps once the dirty
macro's feed moved to the root net, and read the banks 38 to 42 ps late against the top in a trial build of
``1904b1a``. With the latest path they come 12 to 17 ps early, within the plan's 30. The top then carries
10,026 hold buffers, all ``BUFx2`` (the earlier release had 5,026 ``HB`` delay cells), 7,139 of them in chains
that start at registers or logic inside the top and 2,240 at input ports. The spread of the top's registers
at FF turns into shift-path hold buffers, as the clock plan's bound predicts, and centring the banks on the
top's mean would take the rest. Neither was tried in this release.

The kit-update ECO
------------------

``make kit-update`` banned 183 masters (61 in each flavour; 35 functions have fractional drives only). The
ECO ran at each level from the frozen routed database. In the run of ``ebd3308`` both levels routed clean
with no banned instance, and two sign-off checks of the top's ECO failed besides its mutant score:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 314 s
           fail clock_tree: 2 changes: clkbuf_leaf_11_clk_tap_n1_g3_34652 (was HB1xp67_ASAP7_75t_SL on clk_tap_n1_g3_35559.Y
           at 154.062 336.42 R0, is BUFx2_ASAP7_75t_SL ...), clkbuf_leaf_13_clk_tap_n1_g3_34652 (was HB1xp67_ASAP7_75t_SL ...)
   FAIL  electrical   12 of 13 items passed, 725 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: req0_op[2], req0_op[4], req1_op[1], req1_op[3], req1_op[4]
   FAIL  levels       0 of 1 items passed, 0 s
           fail scache_bank: no run of its own has judged this GDS; see 'signoff help levels'

The tree builder had put two ``HB1xp67`` cells in the frozen top's tree as leaf buffers, so the ECO must
change them, and they are now excepted with that reason. The setup repair had moved loads of five north op
ports from their hold buffers onto the port nets, which leaves those ports without a buffer of their own.
The repair stage now holds every port net (commit ``d3e738f``). The top's configuration now names the bank
ECO's own report, since that run, not the frozen bank's, judged the bank's GDS. The bank's ECO sign-off had
failed on ``frozen`` alone, because its exceptions named clock cells of the earlier frozen bank that did not
change on this one, and they were taken out (commit ``65b0da6``). The ECO stages were then run again on the
same frozen build, both levels from the repair on, since the repair script changed, and both ECO sign-offs,
the ECO's own checks and the hand-off followed:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - Bank
     - Top
   * - remap
     - 11,565 banned: 9,195 swapped, 2,370 rebuilt into 4,740 cells, +503 um2
     - 12,218 banned: 10,547 swapped, 1,671 rebuilt into 3,342 cells, +502 um2
   * - repair on global routes, new RC
     - SS -92.0 to +33.1 ps, FF hold -11.0 to +8.8 ps, 879 port nets held
     - SS -142.0 to -64.4 ps, FF hold -7.3 to +5.6 ps, 1,680 port nets held
   * - route
     - 0 markers, SS +19.7 ps, FF hold +5.1 ps
     - 0 markers, SS +21.1 ps, FF hold +20.1 ps after the repair on extracted wires
   * - cell area
     - 4,276 um2 (frozen 3,696)
     - 6,791 um2 (frozen 6,020)
   * - banned instances left
     - 0
     - 0
   * - changed instances (cells; fillers and decaps apart)
     - 6,157 added, 3,108 removed, 9,438 resized, 389 moved, 10,692 unchanged
     - 7,133 added, 2,891 removed, 16,894 resized, 771 moved, 42,826 unchanged

The ECO'd bank's LEF has the frozen outline and the same 882 pins, the macros and the eight banks stand where
they stood, and the equivalence checker proves each level's ECO netlist equal to its frozen netlist,
register by register. The own checks on the ECO'd levels: flat timing passes (+19.6 ps setup and +7.2 ps
hold on register paths, every bank boundary met), cells pass (SLVT 6.9% of 254,864 placed cells), all 72
scan chains shift, and the clock check fails on the same item as before the ECO, a little wider (at FF,
1,188 top registers more than 10 ps from their mean, against 653), since the frozen tree now drives the
remapped loads under the raised capacitance.

Sign-offs after the ECO
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Bank after the ECO
     - Top after the ECO
   * - verdict
     - SIGNOFF PASS, 29 checks
     - every check but mutants passes (25 of 30, open)
   * - setup at SS, hold at FF, both modes
     - +35.1 ps, +1.9 ps
     - +26.9 ps, +9.0 ps
   * - static drop, power
     - 0.35%, 21.58 mW
     - 1.42%, 190.79 mW
   * - clock skew, port skew
     - 14.5 ps, 6.6 ps
     - 73.3 ps, 28.4 ps
   * - frozen
     - passes: ports, pins, pin order, outline, clock tree
     - passes, with the two banned leaf buffers excepted
   * - the sign-off's frozen figures: added, removed, resized, moved
     - 6,157, 3,108, 9,438, 9,389
     - 7,133, 2,891, 16,894, 13,009

The sign-off counts a resized cell that also moved among the moved ones, and the project's own count does
not, so the two moved figures differ. The top's whole ECO sign-off ran beside the bank's, whose run had
emptied its folder when the top's power, ir and levels checks looked for the bank's report, so those three
failed to run. Run again alone once the bank's report stood, they passed, with the figures above. The whole
run of release 1.0 below needed no such rerun.
Not run on the ECO'd levels: the floorplan check (the outline, pins and macros are held by ``frozen`` and
the ECO's own check instead) and the four-state reset simulation, which reads the RTL alone.

``make signoff`` took 1 hour 54 minutes on 15 cores, with up to three steps side by side. It ends in failure
while the own clock check and the top's mutant score stay open.

Release 1.0
-----------

``make signoff SIGNOFF_RECORD=--record`` ran once more from a clean clone, of commit ``0b2471f``, which only
adds ``make release`` to the Makefile, and ``make release`` followed on the same build. The frozen layout of
that commit is the one above, since no file of the frozen flow changed after ``ebd3308``, and the ECO's scripts
are those of ``d3e738f``. Every figure repeats: ``--record`` left ``runs/signoff.csv`` as it was, the pictures
came out the same, and so did the own checks' lines. This time the top's ECO sign-off ran whole after the
bank's, with no check rerun by hand (``runs/scache_eco_signoff.txt``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Bank
     - Top
   * - frozen, make signoff
     - SIGNOFF PASS, 28 checks, +65.9 / +2.5 ps
     - SIGNOFF OPEN on mutants, 28 checks, +40.5 / +17.2 ps
   * - after the ECO, make signoff
     - SIGNOFF PASS, 29 checks, +35.1 / +1.9 ps
     - SIGNOFF OPEN on mutants, 29 checks, +26.9 / +9.0 ps
   * - after the ECO, make release (release bars)
     - SIGNOFF PASS, 30 checks, record included
     - SIGNOFF FAIL on mutants alone, 30 checks passed
   * - own checks, frozen and after the ECO
     - pass
     - clock check misses the top-register bound (653 and 1,188 of 5,128 ``clk`` registers at FF)
   * - hand-off views
     - built, before and after the ECO
     - built, before and after the ECO

Under the release bars an item on the pending list fails, so the top's ECO sign-off ends ``SIGNOFF FAIL`` on
the mutant score alone, 25 of 30 with the same survivors (``runs/release_1_0_signoff.txt``). The bank's ECO
sign-off passes them all and also meets its recorded figures. ``make signoff`` took 1 hour 54 minutes and
``make release`` 49 minutes, on 15 cores. Both end in failure while the mutant score and the own clock check
stay open.

The log showed a fault of the Makefile. The top's copy of the bank's views and GDS had one rule for each
file, and in the second phase five copies started together and one failed on a file that another had just
written. The top was then built in the third phase, as a prerequisite of its sign-off, and the top's ECO,
which found no frozen top in the third phase, ran in the fifth, ahead of its own sign-off. Every step ran,
from the same files, but later than planned. Commit ``f685e91`` makes the copy one grouped rule. With the
bank's release in place and the copy missing, a parallel make of its five files started five copies before
that commit and one after it. ``make signoff`` from a clean clone of ``f685e91``, without ``--record``, then
copied the bank's release once, built the top in the second phase and the top's ECO in the third, and took
1 hour 47 minutes. Each of the four sign-offs met its recorded figures (``record`` passes at each level), the
four reports' figures equal those of release 1.0 apart from the simulators' run times, and the run ends in
failure on the own clock check alone.

Flat timing reports the top's port paths for information, with port budgets counted from the flat mean
clock arrival. After the ECO they read -4.5 ps at SS (15.1 ps in all, ``u_l2_link.head[1]`` to
``l2_req_mask[28]``) and +1.3 ps of hold at FF, against +60.1 and +8.8 ps before it. The top's ECO
sign-off, which times the ports with the banks as blocks, meets every port budget.

Release 1.1
-----------

Release 1.1 is commit ``0702ae1``. It rebuilds the top with the clock tree, scan order, lockup latches and
hold repair of the runs record (Top: closure for release 1.1), adds the second bench that checks the dirty
macro's reads, and runs the ECO again from the new frozen top. The bank's flow did not change, and its
layout, views and sign-off figures repeat release 1.0's exactly. ``make signoff SIGNOFF_RECORD=--record`` ran
from a clean clone with an empty build folder in 1 hour 59 minutes on 15 cores and renewed
``runs/signoff.csv`` for the top, and ``make release`` followed on the same build
(``runs/release_1_1_signoff.txt``). The frozen top came out byte for byte as the trial build of the same
scripts, and so did its ECO.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Bank
     - Top
   * - frozen, make signoff
     - SIGNOFF PASS, 28 checks, +65.9 / +2.5 ps
     - SIGNOFF PASS, 29 checks, +16.7 / +4.2 ps
   * - after the ECO, make signoff
     - SIGNOFF PASS, 29 checks, +35.1 / +1.9 ps
     - SIGNOFF PASS, 30 checks, +21.2 / +6.1 ps
   * - after the ECO, make release (release bars)
     - SIGNOFF PASS, 30 checks, record included
     - SIGNOFF FAIL on mutants alone, 30 checks passed
   * - own checks, frozen and after the ECO
     - pass
     - clock check misses the top-register bound (139 and 492 of 5,128 ``clk`` registers at FF)
   * - hand-off views
     - built, before and after the ECO
     - built, before and after the ECO

The top's figures beside release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at SS / hold at FF, frozen
     - +40.5 / +17.2 ps
     - +16.7 / +4.2 ps
   * - setup at SS / hold at FF, after the ECO
     - +26.9 / +9.0 ps
     - +21.2 / +6.1 ps
   * - static drop, frozen / after the ECO
     - 1.40% / 1.42%
     - 1.39% / 1.41%
   * - power, frozen / after the ECO, banks included
     - 186.77 / 190.79 mW
     - 185.89 / 190.13 mW
   * - placed cells, frozen / after the ECO
     - 50,286 / 54,528
     - 41,439 / 45,850
   * - cell area, frozen / after the ECO
     - 6,020 / 6,791 um2
     - 5,243 / 6,179 um2
   * - hold buffers, frozen
     - 10,026
     - 2,769
   * - mutants caught, make signoff / release bars
     - 25 / 25 of 30
     - 26 / 25 of 30
   * - changed instances of the ECO (added, removed, resized, moved)
     - 7,133, 2,891, 16,894, 771
     - 6,413, 2,002, 16,019, 243
   * - ``clk`` registers outside the bound at SS / FF, frozen
     - 5 / 653
     - 68 / 139
   * - the same after the ECO
     - 16 / 1,188
     - 95 / 492
   * - banks against the top's mean at SS, frozen
     - -14.7 to -16.8 ps
     - -0.8 to +3.3 ps

Both ECO netlists are proved equal to their frozen netlists, no banned instance is left at either level, and
the macros and banks stand where they were. The project's own checks pass on both layouts but the clock
check: flat timing reads +52.7 / +5.0 ps between registers before the ECO and +19.6 / +6.5 ps after it, the
port paths +18.7 / +16.3 ps and +21.7 / +13.0 ps against budgets from the flat mean, SLVT is 8.5% of 217,383
placed cells, all 72 chains shift with the lockup latches in, the floorplan and reset checks pass, and the
ALU mutant's equivalence proof and its fault pass.

Under the release bars only the design's own bench counts for the mutant score, where it catches 25 of 30 as
in release 1.0 (``signoff/pending``, the release row, gives the two survivors that the command's own limits
leave). The second bench catches the dirty macro's read enable held high, and the top's sign-off passes with
it at 26 of 30.

Release 1.1, second cut
-----------------------

Release 1.1's first cut (``0702ae1``) signed off all four configurations but missed the clock plan's bound on
the top's own registers. The second cut is commit ``0c88344``: the top's clock tree, balance and fine trim of
the runs record (Top: the register bound met), with the bank unchanged. ``make signoff
SIGNOFF_RECORD=--record`` ran from a clean clone with an empty build folder in 3 hours 18 minutes on 15 cores,
longer than the first cut's 1 hour 59 minutes since a scratch mutant run and a CI run shared the machine for
part of it, and ``make release`` followed on the same build.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Bank
     - Top
   * - frozen, make signoff at ``0c88344``
     - SIGNOFF PASS, 28 checks, +65.9 / +2.5 ps
     - SIGNOFF PASS, 29 checks, +19.2 / +4.9 ps
   * - after the ECO, make signoff at ``0c88344``
     - SIGNOFF PASS, 29 checks, +35.1 / +1.9 ps
     - SIGNOFF FAIL on ``electrical`` alone, 29 checks passed, +9.8 / +9.0 ps
   * - after the ECO, make release at ``0c88344`` (release bars)
     - SIGNOFF PASS, 30 checks, record included
     - stopped before its checks ended (see below)
   * - after the ECO with the slew aim, make signoff-top-eco at ``62efb43`` on the same build
     - the bank's ECO route stage ran again and gave the same DEF and GDS (sha256 equal)
     - SIGNOFF PASS, 30 checks, +11.7 / +9.3 ps
   * - own checks, frozen and after the ECO, at ``0c88344``
     - pass
     - pass, the clock bound included
   * - hand-off views
     - built, before and after the ECO
     - built, before and after the ECO

The bank's layout, views and figures repeat release 1.0's, and the frozen top repeats layout Q of the runs
record byte for byte. The top after the ECO failed the slew limit on one pin at SS in both modes:
``rebuffer39620/A``, 330.9 ps against 320. That buffer sits on a 176 um net from a load buffer by the east
edge to bank 3's ``fill_data[44]``, and the ECO's session read 285.8 ps there. Both extractions give the net
the same wire (3.60 and 3.58 kohm, 44.07 and 44.02 fF), but the sign-off's cuts it into 25 resistors and the
session's into 81, and the same timer with the same libraries reads 330.9 ps on the first and 285.8 on the
second. The vias were not the cause: with the kit's cut resistances set before the session's extraction, it
still read 285.8 ps. With a bound of 272 ps on data slews, the session flags 170 pins of that layout, that one
among them, and no clock pin. Commit ``62efb43`` sets that bound for the ECO top's repair on extracted wires.

Since the top after the ECO had failed in ``make signoff``, its release run was stopped once the bank's had
passed, and the fix was run on the same build: ``make eco-top`` and ``make signoff-top-eco
SIGNOFF_RECORD=--record`` at ``62efb43`` (1 hour 35 minutes), with ``make own-eco-checks`` and ``make
views-top-eco`` beside it. That is an incremental run, not a clean-checkout ``make signoff``, and no release
run of the top followed it within this session.

The repair's first round found 133 slew violations against the bound and mended them, and its rounds ended
with no pin at or over a limit, +24.0 ps of setup at SS and +20.0 ps of hold at FF by the session's reading.
Sign-off then passed every check, the slew limit and the frozen table among them, with the setup at SS
+11.7 ps and the hold at FF +9.3 ps. The top after the ECO has 49,080 placed cells against 47,058 without the
bound. The ECO's own checks passed again: no banned instance, the macros and banks in place, the netlist proved
equal to the frozen one, the top's ``clk`` registers from -13.0 to +10.2 ps of their mean at SS and -7.6 to
+9.6 ps at FF, the banks 12.1 to 15.7 ps early at SS and 5.8 to 8.9 ps early at FF, flat timing +19.6 ps of
setup and +7.2 ps of hold between registers, SLVT 21.2% of the top's placed cells, and all 72 chains shift.
The top's changed instances are 8,766 added, 2,278 removed, 15,714 resized and 428 moved.

The top's figures beside release 1.0's and the first cut's:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - 1.1, first cut
     - 1.1, second cut
   * - setup at SS / hold at FF, frozen
     - +40.5 / +17.2 ps
     - +16.7 / +4.2 ps
     - +19.2 / +4.9 ps
   * - setup at SS / hold at FF, after the ECO
     - +26.9 / +9.0 ps
     - +21.2 / +6.1 ps
     - +11.7 / +9.3 ps (+9.8 / +9.0 ps without the slew aim)
   * - static drop, frozen / after the ECO
     - 1.40% / 1.42%
     - 1.39% / 1.41%
     - 1.40% / 1.42%
   * - power, frozen / after the ECO, banks included
     - 186.77 / 190.79 mW
     - 185.89 / 190.13 mW
     - 187.18 / 191.41 mW
   * - the top's clock power, frozen
     - -
     - 4.42 mW
     - 5.49 mW
   * - placed cells, frozen / after the ECO
     - 50,286 / 54,528
     - 41,439 / 45,850
     - 42,592 / 49,080
   * - hold buffers, frozen (input ports, scan shift, bank boundaries, registers)
     - 10,026
     - 2,769
     - 3,168 (3,097, 5, 0, 66)
   * - ``clk`` registers outside the bound at SS / FF, frozen
     - 5 / 653
     - 68 / 139
     - 0 / 0 (-11.7 to +8.6 ps, -6.8 to +7.1 ps)
   * - the same after the ECO
     - 16 / 1,188
     - 95 / 492
     - 0 / 0 (-13.0 to +10.2 ps, -7.6 to +9.6 ps)
   * - banks against the top's mean, frozen, SS / FF
     - -14.7 to -16.8 ps / -12.1 to -13.7 ps
     - -0.8 to +3.3 ps / -3.2 to +0.4 ps
     - -7.1 to -11.7 ps / -4.8 to -8.3 ps
   * - flat timing between registers, frozen / after the ECO
     - +42.7 / +5.0 ps, -
     - +52.7 / +5.0 ps, +19.6 / +6.5 ps
     - +46.6 / +5.0 ps, +19.6 / +7.2 ps
   * - SLVT share of all placed cells, frozen
     - 8.4%
     - 8.5%
     - 8.7%
   * - mutants caught, make signoff / release bars
     - 25 / 25 of 30
     - 26 / 25 of 30
     - 26 of 30 / not run for the top

Raising every tap to the latest put the top's registers later, and the taps' delay chains and the repeaters
cost 1.07 mW more clock power and 1,153 more placed cells than in the first cut. The banks now
sit 5 to 12 ps early against the top's mean, within the 30 ps that their port budgets allow. The inputs took
the most hold buffers, since their budgets count from a reference register near the mean and the tree is
later.

The release row of ``signoff/pending`` was tried again with the command's version 1.6d, whose help now says
that a mutant still undecided after about a minute survives. A scratch run of the mutant check on the frozen
top's configuration with ``patience = 10`` left the atomic ALU mutant a survivor: its proof ran with a CPU limit
of 20 s, the same as at the default, and the command's second analysis of it, under a CPU limit of 56 s, did
not decide either. The survivors were
those of the release run of the first cut, so the row stays.

It was tried once more at the start of the clean run of the second cut's fix: the mutant check alone on the
frozen top's configuration with ``patience = 30`` (scratch run, 1,136 s at ``-j 4``) ran the atomic ALU
mutant's proof under the same CPU limit of 20 s and its second analysis under the same 56 s, neither decided,
and the seven survivors of the two configurations were those of the run at ``patience = 10``. The key does not
reach the limits of that proof, so the row keeps its reason and the configurations keep the default.

Release 1.1: the clean run of the fix
-------------------------------------

Release 1.1 is commit ``e899e4c``: the second cut with the ECO top's slew aim of ``62efb43``, and nothing else
that the build reads. ``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of it with an empty build
folder in 3 hours 35 minutes on 15 cores, with the scratch mutant run above at ``-j 4`` beside it for its first
19 minutes, and ``make release`` followed on the same build.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Bank
     - Top
   * - frozen, make signoff at ``e899e4c``
     - SIGNOFF PASS, 28 checks, +65.9 / +2.5 ps
     - SIGNOFF PASS, 29 checks, +19.2 / +4.9 ps, drop 1.40%, 187.18 mW
   * - after the ECO, make signoff at ``e899e4c``
     - SIGNOFF PASS, 29 checks, +35.1 / +1.9 ps
     - SIGNOFF PASS, 30 checks, +11.7 / +9.3 ps, drop 1.42%, 191.41 mW
   * - after the ECO, make release at ``e899e4c`` (release bars)
     - SIGNOFF PASS, 30 checks, record included
     - SIGNOFF FAIL on mutants alone (25 of 30 by the design's own bench), 30 checks passed
   * - own checks, frozen and after the ECO
     - pass
     - pass, the clock bound included
   * - hand-off views (make handoff)
     - built, before and after the ECO
     - built, before and after the ECO

Every figure repeats the runs above it: the bank's release 1.0's, the frozen top's layout Q's, and the top
after the ECO those of the incremental run at ``62efb43``, with the same 49,080 placed cells, and
``runs/signoff.csv`` came out unchanged. The own checks of the frozen top give its ``clk`` registers -11.7 to
+8.6 ps of their mean at SS and -6.8 to +7.1 ps at FF, flat timing +46.6 ps of setup and +5.0 ps of hold
between registers, and every one of the 72 chains shifting through its 139 lockup latches; ``make
hold-buffers``, run afterwards on the same build, counts 3,168 hold buffers (3,097 at input ports, 5 on scan
shift paths, 66 on register paths, none at the banks). After the ECO they give no
banned instance at either level, the macros and the banks where the frozen levels hold them, each ECO netlist
proved equal to its frozen netlist, 8,766 added, 2,278 removed, 15,714 resized and 428 moved instances at the
top (6,157, 3,108, 9,438 and 389 in the bank), the top's ``clk`` registers -13.0 to +10.2 ps of their mean at SS
and -7.6 to +9.6 ps at FF, the banks 12.1 to 15.7 ps early at SS and 5.8 to 8.9 ps early at FF, flat timing
+19.6 ps of setup and +7.2 ps of hold between registers, and SLVT 6.7% of all 249,416 placed cells.
``runs/scache_bank_signoff.txt``, ``runs/scache_signoff.txt``, ``runs/scache_bank_eco_signoff.txt`` and
``runs/scache_eco_signoff.txt`` hold the four runs' lines, ``runs/release_1_1_signoff.txt`` the release run's, and ``runs/scache_eco_signoff_0c88344.txt`` the
failing run of the second cut and the incremental run that followed it.

``make release`` took 1 hour 43 minutes. The bank after the ECO passed every check under the release bars.
The top after the ECO passed every check but mutants: by the design's own bench alone it caught 25 of 30 in
the draw of all mutants, with "0 others proved equivalent", and 17 of 20 in the control draw. Its five
survivors in the first draw are those of the release run of the first cut: the atomic ALU mutant, whose
proof the command stopped at its CPU limit of 20 s; the dirty macro's read enable held high, which only the
second bench catches and which does not count at a release; and three that cannot show at a port at store
queue depth 4. The release row of ``signoff/pending`` gives them, so release 1.1's top after the ECO is
signed off by ``make signoff`` and not under the release bars.
