Layouts after the atomic-mix change
===================================

Atomics to one bank from both ports in an uneven mix ran below one every two cycles: port 0 offering an
atomic in every cycle and port 1 sending atomics after 0 to 2\ *g* idle cycles. The bench had measured port 0
alone and both ports in turn, which both kept 0.500. This record gives the cause, the change of the RTL, and
the layouts and sign-off of both levels built from it.

The shortfall
-------------

A port that sends atomics with gaps leaves beats that no later request of its port carries. They waited in
the bank's four-entry late skid for grants, at most one for a bank and port in six edges. Each grant took
the bank's S2 slot ahead of both heads, and the throttle held port 0's stalled head to grant in its place,
so stores and atomics entered the bank later than one every two cycles. At depth 5 the store queue then ran
out of entries it could issue: counting the cycles in which the read-modify-write engine used no macro over a
stream at *g* = 4, 49 of 2,500 were idle, 33 of them with three entries held and none issuable. At depth 12
the engine stood instead with ``late_credit`` low, two beats waiting in the skid for grants and two more on
their way.

Three changes mend it (``fdeae36``):

* A store or atomic slot carries ``req_share`` when the other port surely uses no return slot of that
  cycle. The bank's S3 slot then takes its own port's beat while one is left, and otherwise the other
  port's, so either port's stream carries the beats the other leaves behind.
* A grant gives way to a store or atomic head, whose own slot carries a beat, and comes back urgent. A grant
  to the bank that the port's head waits on holds no head.
* The skid credit counts the beat that the S4 slot takes in the next cycle, since a beat issued now arrives
  two edges later.

Each change alone left a shortfall. Over four seeds of a scratch stream at depth 5 and 12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - depth 5, *g* = 1 to 8
     - depth 12, *g* = 1 to 8
   * - before (``c75bea5``)
     - 0.487 to 0.500
     - 0.492 to 0.497
   * - grants give way
     - 0.495 to 0.500
     - 0.489 to 0.496
   * - shared slots
     - 0.496 to 0.500
     - 0.499 to 0.500
   * - shared slots and grants that give way
     - 0.499 to 0.500
     - 0.499 to 0.500
   * - all three
     - 0.500 to 0.501
     - 0.500 to 0.501

With all three the engine used a macro in every cycle of each window. The bench's atomics run
(``be607f4``) gives, at depths 5 and 12 alike:

.. code-block:: text

   atomics on one bank: 0.500 a cycle from port 0, 0.500 from both ports, 0.500 with stores
   atomics on one bank from port 0 in every cycle and port 1 at gap g: 0.500 a cycle at g = 1, 0.500 at 2, 0.500 at 4, 0.500 at 8
   stores from port 0 in every cycle with atomics from port 1 at g = 4: 0.500 a cycle
   FIGURE bank_atomics_per_cycle 0.500

On the RTL of ``c75bea5`` the same run fails over six seeds, with ``bank_atomics_per_cycle`` at 0.488 to
0.489 at depth 5 and 0.491 to 0.493 at depth 12, where both ports in turn also read 0.499. Hits still take 7
cycles, and the late run's longest late beat waits 23 cycles against the bound of 31.

The first bench build showed one more effect of the change. The streams in turn, 96 atomics measured over 48
gaps after the 32nd, read 0.495 at depth 5 and 0.505 at depth 12 with the engine busy in every cycle: the
acceptances no longer repeat a short pattern, so a window of 48 gaps can start and end at different points of
the pairing. Every atomic stream is now 2,000 or 4,000 requests long and measured over a long window, and the
rates are judged as printed, to three places. Over eight seeds at depths 5, 8 and 12 the lowest rate of any
stream was 0.49967; in one run whose case file was not found, and so started from other cache contents, one
stream read 0.49949, which prints as 0.499 with the macros busy in every cycle.

Bank
----

The bank keeps its outline and pins, with ``req_share`` added on the free M5 track four pitches east of
``req_port``. The first build of the new RTL (the clean checkout of ``5dee3fe``) put two HB1xp67 delay cells on
leaves of the bank's tree. The kit update bans them, so the bank's ECO remapped them to BUFx2, and its sign-off
failed ``frozen`` on those two clock tree changes alone:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 116 s
           fail clock_tree: 2 changes: clkbuf_leaf_0__07503_ (was HB1xp67_ASAP7_75t_L on clkbuf_0__07503_.Y at
           29.592 2.97 MX, is BUFx2_ASAP7_75t_L on clkbuf_0__07503_.Y at 29.592 3.24 R0), clkbuf_leaf_1__07503_ (...)

The tree builder now takes the whole-drive LVT buffers alone (``8b10ccb``). The placed bank reads 53.6%, and
its tree spreads the registers over 14.7 ps at SS and 12.3 ps at FF.

Top and the clock plan
----------------------

The chain trim moves whole taps, and on the new layouts it could not bring every register within the clock
plan's bound. In a working build of ``fdeae36``, before the leaf trim existed, the routed top read 1.11 of the
bound after it: tap ``clk_tap_e_g3`` held an early leaf (``gen_s2[6]``'s clock gate copy, seven registers
2 um from their leaf buffer, -15.2 ps at SS) and a late one (``gen_s2[7]``'s copy, registers 57 um from theirs,
+11.1 ps at FF). Three attempts followed:

#. The chain trim alone, with its mean shift: 1.11 of the bound on the top, 1.21 after the ECO. It moves a tap
   the same way at both corners and cannot split a tap's leaves.
#. A leaf trim with SLVT and LVT, and RVT for buffers: the late copy's gate to SLVT and the early leaf's buffer
   to RVT took the frozen top to 0.90 (make own-clocks: -11.6 to +9.5 ps at SS, -8.3 to +9.0 ps at FF), but
   after the ECO the early leaf, already on an RVT buffer, stayed at 1.17, since the flow read no RVT clock
   gate.
#. The same leaf trim with the RVT sequential cells read too: on the routed ECO top an RVT gate copy moved the
   early leaf by +11.6 ps at SS and +4.2 ps at FF, from 1.18 to 0.89 of the bound.

The third is what the flow runs (``5dee3fe``). In the clean-checkout build of ``8b10ccb`` the frozen top's route
stage took its worst register from 1.16 to 0.85 of the bound with four swaps, and the ECO top's from 1.17 to
0.97 with four.

Sign-off of the clean checkout
------------------------------

``make signoff`` from a clean checkout of ``8b10ccb`` on 8 threads took 112 minutes and exited without error:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``e29096a``
     - ``8b10ccb``
   * - bank: checks, setup at SS, hold at FF, drop
     - 28, +69.9 ps, +7.6 ps, 0.34%
     - 28, +71.5 ps, +5.3 ps, 0.34%
   * - top: checks, setup, hold, drop
     - 29, +29.0 ps, +2.7 ps, 1.53%
     - 29, +29.4 ps, +3.0 ps, 1.53%
   * - hold buffers at the top
     - 3,327
     - 3,165
   * - bank after the ECO: checks, setup, hold
     - 29, +41.3 ps, +2.8 ps
     - 29, +27.2 ps, +4.8 ps
   * - top after the ECO: checks, setup, hold, drop
     - 30, +2.3 ps, +10.4 ps, 1.55%
     - 30, +23.7 ps, +10.0 ps, 1.55%
   * - top registers against their mean, before the ECO (SS, FF)
     - -14.4 to +11.3 ps, -8.7 to +9.2 ps
     - -10.9 to +9.4 ps, -7.8 to +8.5 ps
   * - the same after the ECO
     - -18.3 to +14.1 ps, -10.7 to +13.0 ps, four outside
     - -12.2 to +10.4 ps, -8.5 to +9.7 ps, none outside
   * - flat timing after the ECO, register paths
     - +24.1 ps, +7.5 ps
     - +12.2 ps, +9.3 ps
   * - placed cells, eight banks and the top, after the ECO
     - 258,162
     - 262,252

.. code-block:: text

   SIGNOFF PASS scache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: all passed
   SIGNOFF PASS scache_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scache_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   own checks of the ECO: all passed

The worst setup path after the ECO runs from ``u_sweep_engine.idle_q[4]`` to ``u_port0.ready_q`` at +23.7 ps,
where the route stage's own extraction read the whole top's worst at +54.3 ps. The gap is smaller than on the
layout of ``e29096a`` (55.5 ps on the same kind of path), and its cause is still not found.

The bench's mutant run on this RTL drew one survivor in the new logic: ``s4_port`` stuck at 0 where the bank
counts the S4 slot's port (``slot_in_s4``). It only changes when a port-1 late beat is shown to the top and
which port a shared slot serves, so grants and withheld acceptances of port 1 move by a cycle or two. The atomic
streams of the bench, the same streams with the ports swapped, and a stream from port 1 alone kept 0.500 with
that mutant in place, so no run of the bench catches it. The bank's own mutant run drew another in the new
credit (``next_leaves`` counting entry 2 whatever its port). It would let an atomic issue one beat early when a
store slot of one port sits in S4 and the other port's beat waits in entry 2, and the skid would then have no
entry for a beat. No run of the bench fills the skid that way: a trial stream of eight atomics from port 1 to
one bank while port 1 went on with hits to another and port 0 sent stores to the first passed with that mutant
in place. Both survivors stay as weaknesses of the bench. The bank's mutant score passes without them.
