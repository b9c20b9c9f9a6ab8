Own checks: flat timing, clocks, cell mix and scan shift
=========================================================

Final layout
============

``make signoff`` from a clean checkout of commit ``1797211`` rebuilt both levels (the same layouts as the
recorded sign-off runs) and ran the own checks on them, 4 threads each:

============================  =========  ===============================================================
Target                        Run time   Result
============================  =========  ===============================================================
``own-flat-timing``           19 s       PASS: between registers +22.8 ps setup at SS, +5.9 ps hold at FF;
                                         every bank boundary met (worst out of ``u_bank7``, +34.7 ps setup)
``own-clocks``                20 s       FAIL: banks +37.3 to +39.4 ps after the top's registers at SS
                                         (bound 30), bank skew 21.3 ps at SS (bound 20); FF passes
``own-cells``                 4 s        PASS: SLVT 6.5% in total; 218,880 placed cells
``own-scan-shift``            13 s       PASS: 8 bank chains and 72 top chains, each flushed
check-reset-x                 -          PASS: no control output unknown after reset
============================  =========  ===============================================================

.. code-block:: text

   INFO top SS clk: 5129 registers, latency 434.5 / 462.5 / 540.2 ps (min / mean / max), skew 105.7 ps
   FAIL u_bank0 SS: mean register latency +38.3 ps from the top's own (at most 30 either way), skew across both levels 105.7 ps
   FAIL u_bank5 SS: mean register latency +39.4 ps from the top's own (at most 30 either way), skew across both levels 105.7 ps
   PASS u_bank0 FF: mean register latency +14.1 ps from the top's own (at most 30 either way), skew across both levels 61.0 ps

The flat check now passes or fails on the paths between registers; its port paths read about 20 ps worse
than the top's sign-off because the flat design's mean clock arrival, from which the port budgets count,
takes in the banks' registers as well (setup over all paths -20.9 ps, from ``req1_valid``; reported, not
judged). The banks' lead over the top's registers grew from +23 ps to +38 ps at SS when the core taps were
spread along the middle channel for the static drop: the taps are balanced to the banks on placement
estimates, and the routed top registers came out about 15 ps earlier. No rebalancing was run; the item
stands in ``signoff/pending``. Sign-off timing (+7.5 ps setup, +12.7 ps hold) and flat timing both meet.

Earlier runs
============

These are the checks of the routed levels that the sign-off command leaves to the project. ``make
own-checks`` runs all four and ``make own-faults`` shows each of them failing on a broken copy of its input.
Flat timing and the clock report read the top's routed netlist with the bank's routed netlist in all eight
positions, each copy with the bank's SPEF read at its own instance path and the top's SPEF for the rest. The
top's constraints are read in functional mode with propagated clocks and their 5% derates, and the SRAMs get
10% as in the bank's constraints. The runs below are on the routed bank and on the second routed top, the
one whose own finish reports +12.1 ps of setup at SS.

============================  =========  ===============================================================
Target                        Run time   Result
============================  =========  ===============================================================
``own-flat-timing``           29 s       FAIL: setup at SS -22.5 ps on input ports, all else met
``own-clocks``                37 s       FAIL: bank skew 21.3 ps at SS, lower row 41 ps late at SS
``own-cells``                 7 s        PASS: SLVT 7.4% in total
``own-scan-shift``            19 s       PASS: 8 bank chains and 72 top chains
``own-checks``                93 s       all four, 4 threads
``own-faults``                157 s      four faults, each caught
============================  =========  ===============================================================

Flat timing
-----------

.. code-block:: text

   FAIL setup at SS: WNS -22.5 ps, TNS -216.1 ps; registers to registers +12.8 ps (u_bank5/rsp_port$_SDFFE_PP0P_/QN
        to u_return_crossbar.gen_port[0].data_q[184]$_DFF_P_/D); ports -22.5 ps (req1_data[35] to
        u_port1.gen_entry[0].data_q[35]$_DFF_P_/D)
   PASS hold at FF: WNS +5.4 ps, TNS 0.0 ps; registers to registers +5.4 ps; ports +6.3 ps
   PASS parasitics: 0 loaded drivers without extracted wires

Every path between registers meets setup and hold across both levels. The worst path into and out of each
copy is below, in ps. Paths out of a bank are the tighter ones everywhere, and none is below +12.8 ps.

=========  ==============  =============  ==============  =============
Copy       Into, setup SS  Into, hold FF  Out, setup SS   Out, hold FF
=========  ==============  =============  ==============  =============
u_bank0    +62.2           +22.7          +17.0           +18.9
u_bank1    +87.7           +20.7          +16.4           +28.9
u_bank2    +84.1           +12.1          +13.5           +36.8
u_bank3    +56.6           +41.9          +13.1           +68.7
u_bank4    +124.7          +23.8          +17.6           +48.8
u_bank5    +125.6          +39.1          +12.8           +39.9
u_bank6    +68.7           +17.7          +16.7           +32.7
u_bank7    +68.4           +18.4          +14.5           +59.5
=========  ==============  =============  ==============  =============

The failing paths run from the north request ports into the S1 registers. Their input delay counts from a
reference register that the constraints choose at the mean clock arrival of all registers, and flat, that
mean includes the 52,000 bank registers. The bank registers arrive later than the top's own (next section),
so the mean at SS moves from 548.9 ps over the top's registers to 571.8 ps over all, and the 450 ps budget
starts about 23 ps later than in the top's own sign-off, where the banks are timing views and the same ports
meet setup. Each of these paths also holds five or six hold buffers (about 400 ps) in front of S1, which
hold repair put there against the 0 ps minimum input delay. With the banks clocked at the top's mean, the
reference would fall back by the same 23 ps, which about covers the miss.

Clocks
------

Latency is taken at each register's clock pin midway between its early and late arrival, and skew is the
spread of those latencies. The bounds come from the specification's Clock plan: skew within a bank at most
20 ps, and a top register and a bank register seeing the same clock, for which the bank's port budgets allow
30 ps between the levels. Each SRAM clock pin must lead its bank's mean register latency.

=====================  ======  ==========================  ========  ==================
Level                  Corner  Latency min / mean / max    Skew      Mean against top
=====================  ======  ==========================  ========  ==================
bank alone             SS      223.1 / 233.8 / 244.4       21.3      
bank alone             FF      132.3 / 140.0 / 148.0       15.6      
top, ``clk``           SS      469.0 / 548.9 / 642.6       173.6     
top, ``clk``           FF      328.8 / 374.1 / 458.5       129.6     
top, ``clk_axi``       SS      509.2 / 547.2 / 563.8       54.6      
top, ``clk_axi``       FF      293.5 / 316.4 / 325.1       31.6      
u_bank0 to u_bank3     SS      546.8 to 569.5              21.3      +8.6 to +10.0
u_bank4 to u_bank7     SS      578.8 to 601.3              21.3      +40.6 to +41.7
u_bank0 to u_bank3     FF      354.0 to 370.8              15.6      -11.2 to -12.5
u_bank4 to u_bank7     FF      382.3 to 399.4              15.6      +15.8 to +17.3
=====================  ======  ==========================  ========  ==================

The SRAM clock pins lead the mean register latency by 33.1 to 57.1 ps at SS and 20.8 to 32.3 ps at FF, the
same at every position as in the bank alone. The bank's own tree is 1.3 ps over its 20 ps bound at SS, alone
and in every copy, and the lower row of banks is clocked about 32 ps later than the upper row, which puts it
over the 30 ps bound at SS. The top's own registers spread over 174 ps at SS. The clock plan gives no bound
for that, and the top's sign-off judges it.

Cell mix
--------

Cells are the placed standard cells without fill and tap cells. The bank has 1,631 tap cells and the top
13,088, which are not counted.

=========  ================  ===============  =================  ====================
Level      Placed cells      Plan             SLVT               Banned (``xp`` drives)
=========  ================  ===============  =================  ====================
bank       21,766            about 21,400     545, 2.5%          11,161 of 91 masters
top        45,693            about 37,000     11,840, 25.9%      22,093 of 99 masters
total      219,821           about 210,000    16,200, 7.4%       111,381
=========  ================  ===============  =================  ====================

The total is eight banks and the top, 4.7% over the plan. Most of the excess is the top's, 8,693 cells over
its estimate of 37,000, against 366 a bank. The most frequent banned masters are ``INVxp33``, ``OAI22xp33`` and ``HB1xp67`` in the
bank, and ``AOI22xp33``, ``HB4xp67``, ``INVxp33`` and ``HB3xp67`` at the top, where the hold buffers alone
come to 8,632. The banned count is a figure for the coming kit update and fails nothing now. The full list
by master is in the run's log.

Scan shift
----------

The bank was simulated alone, and the top flat with the bank's routed netlist in all eight positions, both
from the routed netlists with the kit's cell models, in four states from an unknown start, with cell delays
off. Each chain shifts a random pattern for its length plus 128 cycles with ``scan_en`` high and both resets
released, and must give it back at ``scan_out`` after exactly the number of flops that the netlist puts on
it, with the polarity of its inverting flops. The flat top takes 941 cycles in about 4 s.

====================================  =====  ==========================================================
Chains                                Flops  Result
====================================  =====  ==========================================================
bank, 0 to 6                          813    out after 813 shifts, inverted
bank, 7                               809    out after 809 shifts, inverted
top 8b+k, bank b chain k, k < 7       813    out after 813 shifts, inverted, at every position
top 8b+7                              809    out after 809 shifts, inverted
top 64 to 69 (core)                   732    out after 732 shifts, 64, 65, 67, 68 true, 66, 69 inverted
top 70 (core)                         733    out after 733 shifts, inverted
top 71 (register block, ``clk_axi``)  72     out after 72 shifts, inverted
====================================  =====  ==========================================================

An earlier top
--------------

The first top layout that these checks read was the one before, which missed setup in its own finish
(-40.2 ps at SS). Flat, it showed what the clock report now points at in a milder form: the lower row of
banks was clocked 75 to 77 ps after the top's registers at SS and the upper row 40 to 42 ps, so every bank
output path missed setup. The same checks on the current layout give:

====================================  ===============  ===============
Figure                                Earlier top      Current top
====================================  ===============  ===============
Flat setup at SS, WNS / TNS           -96.5 / -3,764   -22.5 / -216.1
Flat setup, registers to registers    -39.2            +12.8
Flat hold at FF                       -6.5             +5.4
Worst path out of a bank, setup SS    -39.2 (u_bank7)  +12.8 (u_bank5)
Upper row mean against the top, SS    +39.9 to +42.0   +8.6 to +10.0
Lower row mean against the top, SS    +74.8 to +77.3   +40.6 to +41.7
Top's own cells, SLVT                 44,201, 20.9%    45,693, 25.9%
====================================  ===============  ===============

One of our runs read the top while its flow was rewriting the netlist and SPEF, and the timer then warned that
709 nets were given again and that 31,444 loads were not joined to their drivers. Both timing scripts now fail when a SPEF
is older than its netlist or when an input changes during the run, and they print the time of every input.

Fault runs
----------

Each fault is made on a copy under ``build/own/faults`` and must fail its check with the expected line,
which must be absent from the run on the real layout.

================  ==================================================  ================================================
Check             Fault                                               Line
================  ==================================================  ================================================
flat timing       bank SPEF with the ``req_valid`` net's              ``FAIL u_bank0 boundary: into -584.5 ps``
                  capacitance times 2,000
clocks            bank netlist with its first leaf clock buffer       ``FAIL bank FF: ... skew 40.0 ps (at most 20.0)``
                  turned into ``HB1xp67``
cell mix          bank DEF with LVT cells renamed to SLVT up to 40%   ``FAIL bank: SLVT 8,706 of 21,766 placed cells,
                                                                      40.0%``
scan shift        bank netlist with the 100th ``SI`` pin tied low     ``FAIL bank chain 1: ... leads to nothing after
                                                                      639 flops; the pattern never came out``
================  ==================================================  ================================================

What failed or went unchecked
-----------------------------

- Flat setup fails at SS on the request input ports by 22.5 ps (TNS -216.1 ps), for the reason above.
- The clock report fails on the bank's skew at SS (21.3 ps) and on the lower row's 41 ps at SS.
- Flat timing covers functional mode at SS for setup and FF for hold. Shift mode, the typical corner, hold
  at SS and setup at FF were not run flat.
- The SRAMs have a typical view only, so every figure through them, the macro leads included, is an estimate.
- The scan shift simulation has no cell delays, so it checks the order of the chains and not their timing,
  which the sign-off command checks in shift mode.
- Each bank has one tie cell whose output drives nothing (``_29076_``). It carries no wire in the SPEF and
  was left out of the parasitics check, which counts only loaded drivers.
- The top's flow is still being run. These figures are for the routed bank and the current top, and ``make
  own-checks`` gives them again for any later layout.
