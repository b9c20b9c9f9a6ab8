Bank: atomic rate, hits beside waiting work, and the AXI port in a core reset
=============================================================================

Three tests at the ports failed on the frozen RTL (commit ``d323510``). Atomics to one bank were taken at one in
six cycles, a miss waiting for L2 or a queued store cost a hit stream one acceptance in four, and the AXI port
took a write at *e3* of a core reset, when the core is already in reset. The bench gained a check for each
(commit ``5d54102``), and the RTL was mended in commits ``8dcb5d8`` and ``04524ec``.

.. code-block:: text

   atomics on one bank: 0.167 a cycle from port 0, 0.200 from both ports, 0.333 with stores
   ERROR edge 690: hits under a miss held in L2: hits taken at edges 604 to 655 with 12 gaps, the first after edge 608
   ERROR edge 724: loads of half 0 beside a store to half 1: hits taken at edges 692 to 712 with 1 gaps, the first after edge 696
   ERROR edge 268: hits beside 9 loads waiting for L2: hits taken at edges 110 to 215 with 23 gaps, the first after edge 114
   ERROR edge 3032: AXI AW W handshake at clk edge 3 after rst_n fell, while the core domain is in reset

Atomics
-------

An atomic returns its old value as a late beat, and every late beat needed a grant of the top. The throttle
gives a bank and port at most one grant in six edges, since it waits to see the grant's effect on
``late_valid``, and the bank issued an atomic only while at most one beat was in its two-entry skid or on the
way there. A request that enters the store queue returns nothing on time, though, so its return slot is free:
the bank now loads a late beat of the request's port into that slot, as it does for a grant. A stream of
atomics thus carries its own old values, and ``late_valid`` leaves out the beats that slots in S3 and S4 will
take, so the throttle grants only for the rest.

The rates below are from a short stream of 300 atomics to four valid lines of bank 4 (the bench's
``atomics`` run uses 96), built at each skid size and queue depth. The issue credit counts the beat that
leaves in the same cycle in every row but the first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Late path
     - Port 0
     - Both ports in turn
     - With stores
   * - frozen RTL
     - 0.167
     - 0.200
     - 0.308
   * - own slots, skid 2, depth 4
     - 0.333
     - 0.221
     - 0.444
   * - own slots, skid 2, depth 6
     - 0.400
     - 0.239
     - 0.500
   * - own slots, skid 3, depth 4
     - 0.400
     - 0.400
     - 0.444
   * - own slots, skid 3, depth 6
     - 0.500
     - 0.421
     - 0.500
   * - own slots, skid 4, depth 4
     - 0.500
     - 0.403
     - 0.444
   * - own slots, skid 4, depth 5
     - 0.500
     - 0.500
     - 0.500

With both ports in turn a beat waits for the next slot of its own port, two requests later, so the skid must
hold beats of both ports at once and needs four entries. At depth 4 the stream settled into a pattern of two
launches and three cycles of low ready, because an atomic holds its entry from S3 until its row is written. At
depth 5 it keeps the one-in-two pattern. A rule in the request crossbar that sent a bank at most one store or
atomic every two cycles was tried as well and lowered every rate (stores to 0.375), since it fell out of phase
with the bank's ready, so it was dropped.

Four whole-row entries brought the placed bank to 55.9% of its core (3,880 um\ :sup:`2` of cells and taps),
above the floorplan's 53 to 55%, and the outline is frozen. Every atomic's beat is 4 or 8 bytes, so two of the
entries keep only that doubleword, and a beat of 16 or 32 bytes takes one of the whole-row entries, which a
load of that size waits for at issue.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed bank
     - Four whole-row entries
     - Two whole-row, two doubleword
   * - cells
     - 22,087
     - 21,910
   * - cells and taps, um\ :sup:`2`
     - 3,880
     - 3,740
   * - utilization
     - 55.9%
     - 54.8%
   * - setup at SS, hold at FF, placement estimates
     - +110.0 ps, +12.4 ps
     - +86.7 ps, +20.3 ps

Hits beside a waiting miss or a queued store
--------------------------------------------

The ready reserved a queue entry for the slot in S3 whatever it was, so a load that would hit reserved one like
a miss. With one entry queued at depth 4 a steady hit stream pushed the sum past the depth every fourth
cycle. The S3 slot now reserves an entry only when its lookup sends it to the queue, and the S2 slot, the
launch that the present ready allows and the next one still reserve one each. A looser compare for the S2
slot had been tried in the port test and let the queue overflow under a stream of misses and hits. With *k*
entries queued a hit stream now keeps the ready high while the depth less *k* is at least 3, which the run
``queue_room`` checks at depth 12 (9 loads waiting: 75 hits, each in 7 cycles).

AXI port in a core reset
------------------------

The AXI readies followed the ``clk_axi`` copy of the core reset, whose last stage falls after the second
``clk_axi`` edge, which is ``clk`` edge *e3* or *e4*. They now also follow the copy's first plain stage, which
falls after the first ``clk_axi`` edge (*e1* or *e2*), and they rise with the last stage as before, four
``clk_axi`` edges after ``rst_n`` rises.

Bench after the mend
--------------------

All twelve runs pass at commit ``04524ec``: ``bank_atomics_per_cycle`` 0.500, ``bank_stores_per_cycle``
0.500, ``bank_loads_per_cycle`` 1.000, ``hit_latency_cycles`` 7, ``sweep_cycles`` 1,038 and
``store_rate_under_misses`` 0.131 (0.103 at depth 4). ``make bench-queue-depth``, ``make bench-faults``,
``make bench-dirty-reads``, ``make bench-four-state`` and ``make check-reset-x`` pass.

The sweep of settings above was run on a copy of the bench with a trace of bank 4 and is not part of the
project. The depth-4 rows were not built as layouts.
