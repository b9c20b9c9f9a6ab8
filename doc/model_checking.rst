============================================
Model checking of the bank ordering protocol
============================================

The bank's ordering and replay rules were model-checked before its RTL settled. Two small Murphi
models in ``model/murphi`` describe the bank as the specification does, at the smallest size at which
requests collide. The message model follows the requests, L2 transfers, fills, the sweep and the core
reset as whole messages. The pipeline model follows the bank clock by clock, with its tables, the
store queue, the paired read-modify-write with row forwarding, the miss queue and the late beats. Both
are explored exhaustively with rumur. Each model is also run in deliberately broken variants, and each
of those must be caught, so that we know the checks can fail.

``make model`` runs everything in about eight minutes. It is not part of CI.

Checks
======

Both models check the same four properties. Every store and atomic writes its own sequence number,
so a lost, stale or reordered write is visible in the data, and a ghost copy of memory updated in
acceptance order gives the value that every load and atomic must return.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Property
     - Checked as
   * - Ownership
     - A fill beat must belong to a miss that is waiting for that half (``fill beat that no miss
       expects``), and to the read that the miss issued (``line filled for another miss``). In the
       pipeline model a fill must land in a way that is not valid, and a merged row may only be
       written into a way that still holds its line.
   * - Data
     - Every load and atomic returns the value of the latest store or atomic to that address
       accepted before it. Whenever the bank is quiet, each valid line equals the reference, each
       clean word also equals L2, and each line outside the cache equals L2. After a sweep L2 holds
       every written word.
   * - Order
     - A store or atomic is never performed while an older access to the same address is still
       queued (the pipeline model counts older stores and atomics, and a load overtaken by a store
       shows in its data). A load is never answered while an older store or atomic to its address
       is queued.
   * - Deadlock
     - Every accepted request completes. Each run has a budget of requests (and of sweeps and
       resets), and a quiet state with the budget spent is the only one allowed to stand still, so
       any other state from which every step leads back to itself is a deadlock. The message model
       also proves, from every state, that a quiet state can be reached (no livelock). When quiet,
       the number of completed requests must equal the number accepted.

The message model
=================

The message model (``bank_messages.m``) has one bank with its ways, store queue and miss queue, the
L2 link as one stream in issue order, L2 with its memory, a pool of response beats that L2 may deliver
in any order, the write-back and invalidate engine and the core reset. Its rules are the events:

* A request is accepted. A load that hits and has no older store or atomic to its address queued is
  answered at once, and everything else enters the store queue.
* A queued access is performed, when its line is valid and no older access to the same line is queued.
* A queued access that misses allocates a miss entry and a victim way (an invalid way first, and
  never a way with a fill pending). The victim is invalidated at once, its dirty halves go out on
  the link and the line read follows them.
* L2 accepts the head of the link. A write updates its memory, and a read puts two beats in the pool.
* A beat from the pool fills its half. When both halves are in, the line becomes valid and clean.
* A sweep command closes the ports, waits until the store and miss queues are empty, writes back
  every dirty half, and reopens the ports once L2 has accepted the last write.
* A core reset clears the core domain. L2 drops its outstanding responses, write-backs that L2 has
  not accepted are lost, and the reference restarts from L2's memory.

At message level the two ports feed one bank as one stream, so the model has no port. The data of a
line is one value per half and atomics are swaps.

The pipeline model
==================

The pipeline model (``bank_pipeline.m``) has one rule per clock edge. The rule chosen is the top's
slot for S2 in that cycle (a port request, a fill beat with its data, a sweep line, a late-beat
grant or nothing), and the rule then advances every register of the bank by one edge. The registers
follow the bank's stages.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Model state
     - Stage
     - Contents
   * - ``s2``
     - S2
     - the slot that the top launched against ``req_ready``
   * - ``s3``
     - S3
     - the bank input register. Its slot is handled in S4: tag compare, store queue entry, macro use
   * - ``pipe[half][0]``
     - S4 to S5
     - a data macro read launched in S4, on the macro's output
   * - ``pipe[half][1]``
     - S5
     - the data macro read register, used in S6
   * - ``grant[0]``, ``grant[1]``
     - S4, S5
     - a grant on its way to S6
   * - ``queue``
     - S4 to S6
     - store queue entries, each with its read-modify-write state (queued, read launched, read
       registered, merged and waiting for its write)
   * - ``skid``
     - S6
     - late beats waiting for a grant
   * - ``wb``
     - S6
     - the ``wb_*`` buffer, in issue order

Each half of a line is one row of its data macro and holds two words. A data macro does one read or
one write per cycle. In each cycle the S4 slot uses its macro first (a load that hits, a fill beat,
or both macros for a dirty sweep line). Free macro cycles then go to the oldest merged row waiting
for its write, then to a victim read-out, then to one new access from the store queue. A read
launched in cycle n is merged in cycle n + 2, and its write can go in that same cycle, so two
read-modify-writes pair up as read A, read B, write A, write B. L2 takes every ``wb_*`` transfer at
once and answers a read with two beats that the top may book in any later cycles and in either
order.

Sizes and results
=================

Each model runs at two sizes, because no single size that finishes in five minutes reaches every
case. The narrow size has one way, so every miss evicts, and a store queue of two entries, so the
queue fills and the ports wait. The wide size has two ways and two miss entries, so victim choice, two
misses in flight and interleaved beats of two IDs are all reached. The pipeline model keeps the
two-entry skid and a write-back buffer of five (one dirty eviction of three transfers and one sweep
line of two) at both sizes. Each run uses two threads.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 10 12 14 10 14

   * - Run
     - Lines (one set)
     - Ways
     - Miss entries
     - Store queue
     - Requests, sweeps, resets
     - States
     - Time, result
   * - ``messages``
     - 2
     - 1
     - 1
     - 2
     - 4, 1, 1
     - 182,319
     - 4 s, no error
   * - ``messages-wide``
     - 3
     - 2
     - 2
     - 2
     - 4, 1, 1
     - 3,027,660
     - 119 s, no error
   * - ``pipeline``
     - 2
     - 1
     - 1
     - 2
     - 3, 1, 0
     - 8,723,468
     - 164 s, no error
   * - ``pipeline-wide``
     - 3
     - 2
     - 2
     - 2
     - 2, 1, 0
     - 225,358
     - 9 s, no error

The first pipeline run failed. With the victim rule as planned (an invalid way first, else the
pseudo-LRU way, skipping ways with a fill pending), a store whose line had just been filled issued
its read, and in the same cycle a waiting miss to another line of the set took that line's way as its
victim. Two cycles later the store wrote its merged row into a way that now belonged to the new
line (``store written into a line that has left the cache``). Either the store's data is lost or the
new line's fill is overwritten, depending on which write lands last. We added the rule that the
victim choice also skips a way whose line has a read-modify-write between its read and its write
(``VICTIM_SKIPS_RMW``), and every later run passes with it.

Broken variants
===============

Each variant is the checked model with one constant changed. ``make model`` runs them on one thread
(so the same counterexample comes back each time) and passes only if each is caught by the check
named here.

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 26

   * - Variant (constant)
     - What it breaks
     - Property
     - Caught by
   * - ``messages-l2-keeps-responses`` (``L2_KEEPS_RESPONSES``)
     - L2 keeps its outstanding responses across a core reset (finding DR7 of the design review)
     - ownership
     - ``fill beat that no miss expects``, 805 states
   * - ``messages-reads-pass-writes`` (``READS_PASS_WRITES``)
     - L2 may take a line read ahead of write-backs queued before it
     - data
     - ``atomic returned a value other than the latest store``, 149,801 states
   * - ``messages-loads-pass-stores`` (``LOADS_PASS_STORES``)
     - a load that hits is answered while a store to its address is queued (finding DR5)
     - order
     - ``access performed ahead of an older one to the same address``, 1,944 states
   * - ``messages-miss-retry-lost`` (``MISS_RETRY_LOST``)
     - an access that finds the miss queue full never allocates later
     - deadlock
     - ``deadlock``, 18,120 states
   * - ``messages-sweep-skips-wait`` (``SWEEP_SKIPS_WAIT``)
     - the sweep walks the lines without waiting for the queues to empty
     - data
     - ``sweep left a written byte out of L2``, 1,273 states
   * - ``pipeline-no-forwarding`` (``NO_FORWARDING``)
     - merged rows are not forwarded (finding DR1)
     - data
     - ``the cache and L2 agree with the reference when quiet``, 29,243 states
   * - ``pipeline-victim-with-rmw`` (``VICTIM_SKIPS_RMW`` off)
     - the victim rule as first planned
     - ownership
     - ``store written into a line that has left the cache``, 16,940 states
   * - ``pipeline-issue-youngest-first`` (``ISSUE_YOUNGEST_FIRST``)
     - the store queue issues its youngest entry first, ignoring the order within a line
     - order
     - ``store performed ahead of an older one to the same address``, 18,324 states
   * - ``pipeline-loads-pass-stores`` (``LOADS_PASS_STORES``)
     - a load that hits reads the macro while a store to its word is queued
     - data
     - ``load returned a value other than the latest store``, 32,911 states
   * - ``pipeline-pair-waits`` (``PAIR_WAITS_FOR_PARTNER``)
     - a read-modify-write waits for a second one to pair with
     - deadlock
     - ``deadlock``, 10,890 states
   * - ``pipeline-wide-victim-ignores-fills`` (``VICTIM_IGNORES_FILLS``)
     - the victim choice may take a way with a fill pending
     - ownership
     - ``fill into a valid way``, 44,693 states

With forwarding on, finding DR1 holds at both pipeline sizes: two stores to different words of one
row, back to back, both survive, and so do two atomics.

Bench cases
===========

Every counterexample is a case for the top-level testbench. The traces use one bank, so the cases
below use lines A, B, C, D and E of bank 0, set 0 (byte addresses 0x0000, 0x2000, 0x4000, 0x6000 and
0x8000). Offset 0x20 is bytes 0 to 7 of half 1 and offset 0x28 bytes 8 to 15. Stores are 8 bytes
(``be`` = 0xFF). Cycles count acceptance edges at the port from the first request. The models have
one or two ways, so where the design's four ways change the case, the four-way setup is given.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Case (run)
     - Requests
     - Expected
   * - Victim under a read-modify-write (``pipeline-victim-with-rmw``, found in the planned rule)
     - Port 1 STORE A+0x28 at cycle 0 and LOAD8 B+0x28 at cycle 1, both missing. L2 answers A's
       read at once. B's miss waits for a miss entry and allocates in the cycle that A's fill
       completes, which is the cycle the store issues its read. With four ways: LOAD8 C, D and E at
       cycles 0 to 2 with their L2 responses held back, then STORE A+0x28 at 3 and LOAD8 B+0x28 at
       4, and A's read answered first, so that A's way is the only one without a fill pending.
     - B waits until the store is written. LOAD8 A+0x28 later returns the stored data and B's load
       returns L2's data.
   * - Row forwarding (``pipeline-no-forwarding``, DR1)
     - Port 1 STORE A+0x28 at cycle 0 and STORE A+0x20 at cycle 1, to a line that misses. L2 answers
       at once, and the two stores replay as one pair (read, read, write, write in cycles 6 to 9).
       Repeat with the line present and with two 64-bit atomics instead of the stores.
     - LOAD32 A+0x20 returns both stores' bytes. After a WRITEBACK sweep L2 holds both.
   * - Store order in a pair (``pipeline-issue-youngest-first``)
     - Port 1 STORE A+0x28 (data X) at cycle 0 and STORE A+0x28 (data Y) at cycle 1, to a line that
       misses. L2 answers at once.
     - LOAD8 A+0x28 afterwards returns Y.
   * - Load behind a store (``pipeline-loads-pass-stores`` and ``messages-loads-pass-stores``)
     - Port 1 STORE A+0x28 at cycle 0 to a line that misses, L2 answers at once, and LOAD8 A+0x28 at
       cycle 5, which reaches the tag compare just after the fill, while the store is still queued.
     - The load returns the stored data as a late beat.
   * - Lone read-modify-write (``pipeline-pair-waits``)
     - Port 1 STORE A+0x28 at cycle 0 and LOAD8 A+0x28 at cycle 1, to a line that misses, and no
       other store.
     - The store is performed without a partner and the load returns its data.
   * - Victim with a fill pending (``pipeline-wide-victim-ignores-fills``)
     - Port 1 LOAD8 A+0x28 at cycle 0 and LOAD8 B+0x28 at cycle 1, both missing, with A's read
       answered late. With four ways: first make C, D and E valid, so that B's victim can only be
       chosen among ways that are valid or pending.
     - B does not take A's way. Both loads return L2's data, and later loads of A and B hit.
   * - Stale response after a core reset (``messages-l2-keeps-responses``, DR7)
     - LOAD8 A+0x28 misses and L2 accepts its read. ``rst_n`` is asserted before the response and
       released. LOAD8 B+0x28 then misses with the same ID.
     - No beat of A's read arrives, and B's load returns B's data.
   * - Read behind a write-back (``messages-reads-pass-writes``)
     - STORE B+0x28, then LOAD8 of A, C, D and E so that B, the least recently used way, is evicted
       dirty, with ``l2_req_ready`` held low so that B's write-back waits at the link, then SWAP64
       B+0x28, whose miss reads B again.
     - L2 performs B's write-back before B's read, and the swap returns the stored data.
   * - Full miss queue (``messages-miss-retry-lost``)
     - LOAD8 of five lines of bank 0 in different sets on consecutive cycles, with L2 holding every
       response until all five are accepted.
     - The fifth miss waits in the store queue, allocates when an entry frees, and all five return.
   * - Sweep behind a store (``messages-sweep-skips-wait``)
     - STORE A+0x28 to a line that misses, then at once a CTRL write of WRITEBACK.
     - The sweep waits for the store. When BUSY falls, L2 holds the stored bytes.

Rules decided for the specification
===================================

The models needed these rules, which the plan did not state. Each is what the checked models do.

#. The victim choice skips a way whose line has a read-modify-write between its read and its
   write, besides a way with a fill pending. A miss that finds no such way waits in the store queue.
#. A merged row is forwarded to every read of its {set, way, half} that was launched after the read
   of its own read-modify-write and before its write lands. Reads already in flight when the row is
   merged are patched, and a read launched while the row waits for its write gets the row. This
   covers loads, replays, victim read-outs and sweep reads as well as the next read-modify-write.
#. A store or atomic stays in the store queue, and holds later loads to its bytes, until its merged
   row is written.
#. A load waits only behind older stores and atomics to its bytes, never behind an older load.
#. The store queue issues at most one entry per cycle, the oldest that can go, and never an entry
   while an older entry for the same line is still waiting to issue. Merged rows of one macro are
   written oldest first.
#. A data macro's cycle goes first to the S4 slot (load hit, fill beat, sweep read), then to the
   oldest merged row waiting for its write, then to a victim read-out, then to a new issue from the
   store queue.
#. A replayed load or an atomic issues only when the late-beat skid has room for its beat, counting
   the beats already on their way, so a late beat never waits at S6.
#. ``req_ready`` is high in a cycle only when the store queue can take every port request already in
   S2 and S3 plus one more, and the ``wb_*`` buffer can take two transfers for every sweep slot in S2
   and S3 plus one more.
#. A miss allocates from the store queue, the oldest waiting access whose line is neither valid nor
   being filled, one per cycle, whenever an entry and a way are free, and not only at its tag
   compare.
#. The read request for a new line enters the ``wb_*`` stream only after the victim's write-back
   transfers are in it.
#. When ``rst_n`` asserts, write-back transfers that L2 has not accepted are lost with the dirty
   lines.

What the models leave out
=========================

The models check the bank's protocol at small sizes, not the RTL, and they leave out the following.

* The top's S1 skid, S2 arbitration, S7 return crossbar, late-beat throttle, ordering counters and
  the AXI block. The pipeline model lets the top choose any legal slot in every cycle, which covers
  every arbitration order.
* Pseudo-LRU. Any allowed way may be the victim.
* Bytes. A row has two words, a line two rows, and atomics are swaps, so the ALU functions and byte
  masks within a word are not checked.
* The 128-bit parts of a write-back (one transfer per half) and the dirty macro's own port timing.
* In the pipeline model: L2 back-pressure on ``wb_*``, the core reset and sweep commands during
  traffic. The message model covers all three, and a command during traffic only removes requests
  from the bank's view.
* The order within a line at issue. Breaking it is caught only through the youngest-first variant,
  because an older entry blocked by a resource that a younger one does not need (a full skid or two
  read-modify-writes in flight) takes at least four requests, one more than the pipeline run has.
* Livelock in the pipeline model, where rumur's liveness proof is too slow at this size, and in both
  models livelock that needs an unfair schedule. Two lines of one set that keep evicting each other
  in a one-way set are not excluded.

Running the models
==================

``make model`` needs rumur (Debian package ``rumur``). It generates each checker, compiles it with
``-O2 -mcx16`` (rumur's seen-state set swaps 16-byte slots with a compare-and-swap), runs it with a
limit of 300 s, and writes the logs and ``summary.txt`` to ``build/model``. A run that fails to build,
times out, or ends without the expected verdict fails ``make model``.
