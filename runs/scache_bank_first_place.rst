Bank: first synthesis, outline and placement
============================================

The first synthesis of the bank RTL gave 17,363 cells with 6,354 flops in 2,811 um2 of logic, or 0.162 um2
a cell against the 0.13 um2 of the plan. With the scan swap (0.073 um2 a flop) the cells came to 3,274 um2,
and the core for 54% moved from 90 x 135 um to 90.4 x 135.6 um. The RTL then grew to 19,663 cells with
7,083 flops (3,110 um2), which put that core at 57.3%, so the outline was derived again from this synthesis.
The core is now 92.826 x 139.320 um in a die of 94.986 x 141.480 um.

Before repair the placed bank missed by 182 ps. The worst ends were the merge buffers of the
read-modify-write unit, reached through cells of the smallest drive, since synthesis leaves loads on wide
selects to the layout (FLOW-045). Sizing alone brought the worst slack to +49.5 ps, and the rest of the
repair to +50.7 ps. After legalization the bank meets 1.0 GHz at SS with 57.5 ps to spare, with ideal
clocks.

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
             | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            | Endpts |  Endpt
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -181.774 |   -76521.7 |    943 | u_rmw.g_buffer\[0\].data\[146\]$_DFF_P_/D
          1s |       0 |    5198 |        0 |      0 |    97 |    +0.4% |   49.524 |        0.0 |      0 | u_rmw.g_buffer\[0\].data\[146\]$_DFF_P_/D
       final |       0 |    8616 |        0 |      0 |   166 |    +0.3% |   50.696 |        0.0 |      0 | u_store_queue.pick_row\[1\]\[4\]$_DFF_P_/D
   place: worst setup slack 57.5 ps, total negative slack 0.0 ps

The paths nearest the clock all end in the store queue and the read-modify-write unit:

=====================================================  ========  ======================================
Path                                                   Slack     What limits it
=====================================================  ========  ======================================
``s3_valid`` to ``u_store_queue.pick_row``,            57.5 ps   the choice of the next queue entry
``pick_load``, ``pick_atomic``                                   from the slot in S3, 29 cells deep
``u_rmw.merge_source`` to ``u_rmw.g_buffer[*].data``   87.1 ps   the atomic result merged into the
                                                                 row that waits for its write
``s3_set_select`` to ``u_store_queue.entry_state``     95.3 ps   the set compare of the new slot
                                                                 against every queue entry
=====================================================  ========  ======================================

The tag compare into the data macros' address has over 200 ps to spare here, because the macros' clocks
are still ideal. Tapping them 40 ps early, as planned, takes that much from it.

The first equivalence check of the placed netlist ended after 11 minutes with no answer. The reference held
an x, since ``scache_bank_rmw.sv`` reads ``buffer_data`` past the end of its three rows (SV-276), and the
job also lacked the clock-gate key that synthesis asks for in its hints. With both keys in the job, the
placed netlist proves equal to the RTL in under half a minute, with ``scan_en`` held at 0.

=========================  ================  ================
Figure                     First synthesis   This run
=========================  ================  ================
Cells after synthesis      17,363            19,663
Flops                      6,354             7,083
Logic area, um2            2,811             3,110
Core, um                   90.4 x 135.6      92.826 x 139.320
Utilization, floorplan                       54.3%
Utilization, placed                          55.7%
Placed cells                                 22,149
SLVT share of cells                          4.5%
WNS / TNS at SS, ps                          +57.5 / 0
Hold at SS, ideal clocks                     +12.4 ps
Trial global route                           no overflow
Equivalence                                  pass
=========================  ================  ================

What failed or was not checked:

- The six chains hold 1,181 flops each, over the 1,000 of the specification. The chain count is fixed by
  the bank's ports, so only fewer flops or more chains can shorten them.
- Hold, the clock tree and the macros' early clock taps are not built yet, so hold and the macro paths
  are judged with ideal clocks.
- The trial route overflows nowhere, but 4.7% of the die needs more than detailed routing can fill, most
  at the pin edge of the data macros (118% at the tightest point).
- Static IR drop was not analysed. The grid passes the connectivity check.
- ``signoff run signoff/scache_bank.toml --early`` fails before it checks anything, because
  ``designs/scache_bank.json`` does not exist and the configuration gives no ``[[timing.port]]`` entries.
  With entries that match the constraints' budgets, the early run passed its lock, tap, exception,
  constraint and SDC checks on this placement.
