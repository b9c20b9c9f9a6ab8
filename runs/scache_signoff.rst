Top: sign-off of the routed top
===============================

Whole run on the final layout
=============================

The layout of commit ``9d62777``: the reset synchronizers with their two plain flops and the per-bank line
compare in the L2 link (RTL), the H-tree's buffers held on their rows and the core taps spread along the
middle channel (runs record, Top: the H-tree's buffers and hold at the L2 inputs), the repair on extracted
wires keeping 20 ps of hold, and the grid over the banks (runs record, Top: power grid over the banks). The
bank's release is that of commit ``9142ec4``, whose own whole run passed (29 checks, ``runs/scache_bank_signoff.txt``).

``signoff run signoff/scache.toml -j 12 --record`` took 26 minutes and ended ``SIGNOFF OPEN``: 28 checks
passed, and only ``mutants`` is open, at 25 of 30 against 26 (``signoff/pending`` says why the five
survivors cannot show at a port). It wrote the top's row of ``runs/signoff.csv``. Its figures against the
earlier whole run below:

============================  ==========================  ==========================
Check                         Earlier whole run (run 2)   Final layout
============================  ==========================  ==========================
setup at SS, both modes       -23.3 ps                    +7.5 ps
hold at FF, both modes        +1.6 ps                     +12.7 ps
static drop VDD / VSS         4.20% / 3.66%               1.40% (worst of both)
power                         not recorded                186.16 mW
DRC, LVS, routing             pass                        pass, 0 router markers
clocks, levels                pass                        pass, skew 108.3 ps
mutants                       24 of 30                    25 of 30, open (see below)
record                        no row                      row written
============================  ==========================  ==========================

The five survivors: the store queue's allocation retry pick and its wait for a merge buffer lie on paths
that depth 4 never uses (Specification, Store queue sizing); the dirty macro's read enable held high reads the
same row in the only cycle its data is used; the inverted clock of one tag register's gate takes the tag half
a cycle early from data held all cycle; and the sweep engine's port 0 skid term is covered by its S2, bank
idle and four quiet-cycle terms. A sixth, in the atomic ALU, is equivalent, and the score is 26 of 30 only
when the command's proof of it finishes. It finished in the CI run at ``98c1ace`` on an otherwise idle
machine (26 of 30, with the pending row then failing as stale), and not in the runs beside other work. The
pending row was then taken out and the top's time-outs tripled (``patience = 3``, commit ``f406782``); a
second whole run on the same layout, at -j 14, still left the proof undecided and ended SIGNOFF FAIL on
mutants alone, with 29 checks passed, record included, and CI at ``3ba4a51`` on an idle machine also read 25.
So the pending row is back and the time-outs are the default again: the score is 25 in most runs.
``runs/scache_signoff.txt`` holds the first run's lines. The sections below record the runs that led here.

Earlier runs
============

Three layouts of the top went through the sign-off command, each on the bank's release of 02:09 (views)
and 02:29 (GDS, md5 9f17ea3c), whose own whole run passed.

Run 1 took every check but the bank's level, mutants and record. The first attempt at it stopped in
every timing check at a syntax error of the extracted SPEF: a net with no pins. The top had been routed to
the bank LEF of 02:05, and the bank's run of 02:09 moved ``req_ready`` by 5.3 um, so ``u_bank7/req_ready``
no longer met its wire, and LVS found 5,930 opens and 4,103 shorts at the banks' pins. Since then the top
takes a copy of the bank's views and GDS once (``make bank-release-top``) and every stage and the sign-off
read that copy. On a consistent layout 26 checks passed, DRC and LVS among them, and ``slack`` failed:

.. code-block:: text

   fail setup/func/SS: -0.0559 ns, u_bank1/wb_line[13] to u_l2_link.line_written$_SDFF_PP0_/D; 1 of 13746 endpoints
   fail hold/func/FF: -0.00258 ns, req0_wave[4] to u_store_counters.gen_wave[30].accepted_q$_SDFF_PP0_/D
   fail hold/shift/SS: -0.092518 ns, scan_in[71] to u_axi_regs.aw_word_q[9]$_DFFE_PP_/SI; 2 of 13818 endpoints
   fail hold/shift/FF: -0.021905 ns, scan_in[67] to u_store_counters.done_wave_q[9]$_DFF_P_/SI; 3 endpoints

The constraints cut every path from ``scan_in`` in functional mode, so no repair had seen the paths from
``scan_in`` to the first flop of each of the top's chains, which shift mode times. The route stage now
narrows that cut to the banks' scan inputs for its own repairs, and the repair on extracted wires keeps
20 ps of setup and 10 ps of hold in hand instead of 10 and 5.

Run 2 was the whole sign-off. Hold passed in both modes at every corner, and setup missed on the same
register by 23 ps. The sign-off's timing reads that path about 65 ps slower than the layout tool's own
extraction: it starts at the bank's ``wb_line`` output and runs 15 gates through the L2 link's
per-bank line compare into ``line_written``, whose own outputs into the sweep's line count keep 233 ps.
The third attempt clocks that register 55 ps later through a chain of three buffers after the tree (useful
skew). Run 3 (``--only slack,clocks,electrical``) on that layout passed setup and hold, and run 4 took
its placement, grid, power, drop, routing, DRC, LVS, structure and equivalence again.

Run 2 also judged power with each bank at the 21.27 mW of its own run, which run 1 left out. The static
drop is then 4.20% on VDD and 3.66% on VSS, against the 1.6% that the specification gives the top. The
worst node is the centre of a bank, where the sign-off draws the bank's current. Run 1, without the banks'
power, passed at under 1.6%. The feed points are single points of 2 by 2 um on the M9 straps, 50 um apart
per net, and the grid over the banks has VDD-VSS pairs of M6 every 10.8 um and of M7 every 21.6 um,
spaced for the signal buses on those layers. The sign-off's own drop script, run again on the final
layout with each feed drawn as a 16 um pad along its strap in place of a 2 um point, gave 3.20% on VDD,
so the feed alone does not explain the miss: the grid over the banks has to carry the banks' current
more densely, at a cost in the M6 and M7 tracks of the buses. No change of the grid was tried.

============================  ======================  ====================  ====================  ==============
Check                         Run 1                   Run 2 (whole)         Run 3 (timing)        Run 4 (layout)
============================  ======================  ====================  ====================  ==============
setup at SS, func             -55.9 ps                -23.3 ps              +18.0 ps              not run
hold at FF, func              -2.6 ps                 +1.6 ps               +3.0 ps               not run
hold in shift, SS, TT, FF     -92.5, -44.4, -21.9 ps  +9.2, +11.6, +1.6 ps  +9.8, +12.7, +3.0 ps  not run
static drop VDD, VSS          passes, banks left out  4.20%, 3.66%          not run               4.20%, 3.66%
DRC, LVS, routing             pass                    pass                  not run               pass
clocks                        pass                    pass, skew 57.7 ps    pass, skew 76.8 ps    not run
sdc, constrained, exceptions  pass                    pass                  not run               not run
levels                        not run                 passes                not run               not run
mutants                       not run                 24 of 30, open        not run               not run
record                        not run                 no row, open          not run               not run
============================  ======================  ====================  ====================  ==============

What failed or was not checked:

- The static drop fails by a factor of 2.6 and stands in ``signoff/pending``. The sign-off draws each
  bank's current at one point, the feed is one small point per bump, and the grid over the banks is
  sparse where the signal buses run. With pads of 16 um the drop is still 3.20%.
- On the final layout, runs 3 and 4 together took every check but the bench, coverage, gate
  simulation, mutants, crossings, the constraint checks (sdc, constrained, exceptions), levels and
  record, which rest on run 2. Its layout differs by the chain of three buffers and the repairs around
  it, and its netlist from synthesis and its constraints are the same.
- ``record`` needs a row of the top in ``runs/signoff.csv``, which a whole run with ``--record`` writes.
- Mutants (24 of 30 caught, 26 needed) are the bench's and stand in ``signoff/pending``.
