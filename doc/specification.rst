===========================
Matapedia-SDC specification
===========================

Matapedia-SDC is the scalar data cache that one pair of GPU compute units shares. It holds 32 KB in eight
banks of 64-byte lines, four-way set associative and write-back, and runs at 1.0 GHz on ASAP7. The GPU
carries 48 copies, one for each compute-unit pair. The pair's sequencer sends loads, stores and atomics
on two scalar request ports at the north edge, load and atomic data return to the scalar register file at
the south edge, misses and write-backs go to L2 at the east edge, and software controls the cache over
AXI4-Lite at the west edge.

The design has two levels. The bank ``scache_bank`` is hardened once and placed eight times in the top
``scache``, which holds the crossbars, the ordering counters, the write-back and invalidate engine and
the register block.

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 22 28

   * - Level
     - Module
     - Instances
     - Placed cells
     - Macros
   * - Partition
     - ``scache_bank``
     - ``u_bank0`` to ``u_bank7``
     - about 23,000 each (19,040 after synthesis)
     - two ``fakeram7_64x256``, one ``fakeregfile_64x64``
   * - Top
     - ``scache``
     - one
     - about 37,000 of its own (20,788 after synthesis)
     - none of its own

Together that is about 210,000 placed cells and 24 macros. The bank's figure is the synthesis at
``STORE_QUEUE_DEPTH`` = 5 plus the placement allowance measured on the first routed bank, as derived in Store
queue sizing. The eight banks are one hardened block with no parameter override, and no bank knows its index.
The ports, the registers and the outcome of each case where requests meet are specified in the Interface
document. Here we describe how the design produces them.

Address map
===========

A request carries a 40-bit byte address.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - [4:0]
     - byte in half
     - byte lane of a 256-bit macro row
   * - [5]
     - half
     - data macro 0 (bytes 0 to 31 of the line) or data macro 1 (bytes 32 to 63)
   * - [8:6]
     - bank
     - one of eight banks
   * - [12:9]
     - set
     - one of 16 sets in the bank
   * - [39:13]
     - tag
     - 27 bits, kept for each of the four ways

Consecutive lines go to consecutive banks, so a stream of line-sized accesses spreads over all eight.
For example, address 0x2AC8 is byte 8 of half 0 in bank 3, set 5, tag 1. A bank holds 16 sets of 4 ways,
64 lines in all. It sees the 37-bit address {tag, set, byte} with the bank bits removed, and the top puts
the bank bits back into each address that leaves for L2.

Operations
==========

The cache performs four loads, a store and nineteen atomics. The Interface document gives their
encodings, sizes and alignment and the format of the returned data. What each one does is below, where
*old* is the value in memory before the operation and *operand* is ``data[31:0]`` for a 32-bit atomic or
``data[63:0]`` for a 64-bit one.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Operation
     - Memory afterwards
     - Returned
   * - LOAD4, LOAD8, LOAD16, LOAD32
     - unchanged
     - the bytes
   * - STORE
     - byte *i* of the aligned doubleword takes ``data[8i+7:8i]`` for each ``be[i]`` set
     - nothing
   * - SWAP32, SWAP64
     - operand
     - old
   * - CAS32
     - ``data[63:32]`` if old equals ``data[31:0]``, else unchanged
     - old
   * - ADD32, ADD64
     - old + operand, modulo the width
     - old
   * - AND, OR, XOR (both widths)
     - bitwise function of old and operand
     - old
   * - SMIN, SMAX (both widths)
     - smaller or larger of old and operand as two's complement numbers
     - old
   * - UMIN, UMAX (both widths)
     - smaller or larger as unsigned numbers
     - old

Memory is little-endian, so the byte at the lowest address is the least significant byte of a value. An
atomic is one read-modify-write in the bank, so no other access reaches its bytes between its read and
its write. A store marks the bytes of its byte enables dirty, even where their value does not change. A
store with no byte enable marks nothing and leaves the line's dirty summary bit alone, but it is still
performed and reported like any other store. An atomic marks its 4 or 8 bytes dirty, even when the value
is unchanged and for a CAS32 that fails, because its row is written back in either case.

Pipeline
========

A load that hits takes seven cycles from the north input to the south output. Each stage ends in a register,
and no combinational path crosses the bank boundary in either direction.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Stage
     - Level and place
     - Work
   * - S1
     - top, north strip
     - two-entry skid buffer of the port, which holds at most two requests, so that ``ready`` is a flop.
       Decode, alignment check, bank select, and the drop of unknown or misaligned requests.
   * - S2
     - top, north strip
     - one slot per bank and cycle, chosen among fill beats, late-beat grants, sweep lines and the two
       ports, into the bank's S2 register
   * - S3
     - bank, north edge
     - bank input register, after the wire over the bank array
   * - S4
     - bank
     - tag compare of the four ways, way select, data macro address launch. The macro captures at the
       end of S4.
   * - S5
     - bank
     - data macro read register
   * - S6
     - bank, south edge
     - load alignment, atomic result, response register ``rsp_*``
   * - S7
     - top, south strip
     - return crossbar from eight banks to two ports, into the output register

A request accepted at edge *n* is in the S1 skid after *n*, in the bank's S2 register after *n+1* and
in S3 after *n+2*. The bank launches the macro read in that cycle, the macro captures its row at *n+3*,
S5 holds the rows of both data macros after *n+4*, ``rsp_*`` holds the aligned bytes after *n+5*, and
the output register after *n+6*, so the register file samples the return at *n+7*. Hit latency is
therefore exactly seven cycles, which is also the cache's limit, so no stage is spare.

Two things add cycles. A bank conflict is a request that meets another slot for the same bank in S2 (the other
port, a fill beat, a late-beat grant or a sweep line), or finds the bank's ``req_ready`` low for the one
cycle that the bank keeps for its own queued work (see Store queue). The losing request waits in S1 for a
cycle, and its port waits behind it, because each port keeps its order. The other is a late beat. Atomics,
loads that wait behind a queued store to the same bytes, and loads that miss cannot return on time and come
back as late beats. The grant mechanism below brings late beats out without delaying an on-time hit.

Bank
====

Tags and macros
---------------

Tags, valid bits, a three-bit tree pseudo-LRU per set and a dirty summary bit per line are flip-flops.
The data and the per-byte dirty masks are in three macros behind the wrappers ``scache_data_ram`` and
``scache_dirty_ram``. Each macro row is addressed by {set[3:0], way[1:0]}.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Macro
     - Instance role
     - Row contents
   * - ``fakeram7_64x256``
     - data half 0
     - bytes 0 to 31 of the line, byte *i* in bits 8\ *i*\ +7 to 8\ *i*
   * - ``fakeram7_64x256``
     - data half 1
     - bytes 32 to 63, laid out the same way
   * - ``fakeregfile_64x64``
     - dirty mask
     - bit *i* set when byte *i* of the line is dirty

The data macros are single-port. The dirty macro has a separate read and write port and a bit-masked
write, so the bank sets a store's dirty bits without reading the row first. The dirty summary bit lets
the sweep skip clean lines without reading the dirty macro.

Only a victim or sweep line read-out uses the dirty row, so the dirty macro's ``ren_in`` is high exactly in
the cycle where the bank's scheduler takes a read-out (see Read-modify-write), once for each line, and low in
every other cycle to save read power. The row is at ``rdata_out`` after the edge that ends that cycle.

Store queue
-----------

A request that cannot return on time waits in the store queue: stores, atomics, a request that misses, and
a load whose bytes overlap an older store or atomic that is not yet written. A load to other bytes of the same
line returns on time, and a load never waits behind an older load. The queue has ``STORE_QUEUE_DEPTH`` entries
(5 in the delivered bank, legal 4 to 12, see Store queue sizing).

Entries for one line keep their arrival order. An entry issues only after every older entry of its line has
issued, and a queued load only after all of those have left the queue. Entries for different lines go in any
order, round-robin within each half with the halves taken in turn, which keeps stores to hit lines flowing
while another line waits for L2. A store or atomic leaves the queue in the cycle its row is written, which is
the cycle it is performed.

``req_ready`` is high only when the store queue can take every request that may still join it: the one in
S3 if its lookup sends it to the queue, a port request in S2, the launch that the present ``req_ready``
allows and one more, less the entries that leave in the cycle. A load in S3 that hits takes no entry and
reserves none. The sweep queue is counted likewise, so the bank absorbs every slot that the top has
launched. With *k* entries queued, a steady stream of hits therefore keeps ``req_ready`` high while
``STORE_QUEUE_DEPTH`` - *k* is at least 3 (for example a hit in every cycle beside one waiting miss at depth
4). The bank also
lowers ``req_ready`` for one cycle after three cycles in which its queued work (read-modify-writes, replays,
victim read-outs and allocation retries) had something to do but the pipeline held the macros it needed. A
steady load stream therefore cannot starve the queue. The request that this delays by a cycle counts as a
bank conflict.

Read-modify-write
-----------------

A store or atomic rewrites one 256-bit row of one data macro. On a single-port macro, a read and write per
store in strict alternation gives at best 0.34 stores a cycle, because the next store's read collides
with the previous write. We schedule read-modify-writes in pairs instead (read A, read B, write A, write B).
That sustains one store or atomic every two cycles.

Pairing opens a hazard. If store A writes bytes 0 to 7 and store B bytes 8 to 15 of the same row, B reads
the row before A's write lands and would write A's bytes back stale. So the merged row that waits for its
write is forwarded, by {set, way, half}, to every read of that row launched after the row's own read and
before its write lands, for stores and atomics alike. That covers loads, replays, victim read-outs, sweep
reads and the next read-modify-write. Merged rows of one macro are written oldest first.

The S4 slot has the macros first. A load claims its half's data macro in its S4 cycle whether it hits or
not, and a fill beat claims its half's data macro and the dirty macro's write port. Every other user takes
only an unclaimed macro, one operation a cycle, in this order:

#. a victim or sweep line read-out (both data macros and the dirty row)
#. the oldest merged row waiting for its write
#. one entry of the store queue (a read-modify-write read or a replay)

A store or atomic is performed when its merged row is written. The bank pulses ``done_valid`` with the
wave one edge later, at most one a cycle, queuing them when several are performed together.

Atomic ALU and bypass
---------------------

The atomic ALU sits next to the data macros and computes the operations of the table above on the 32- or
64-bit word of the merged row. The row forwarding is also the atomic bypass, since the second atomic of a pair
takes its operand from the first one's result in the following cycle, even when both address the same word.
This loop and the tag compare into the macro launch are the bank's critical paths. Atomics return their old
values as late beats.

Miss queue and victim choice
----------------------------

A request whose line is not valid allocates one of four miss entries, unless its line already has one, in
which case it waits in that entry. The victim is the lowest invalid way of the set that is not busy, else the
pseudo-LRU way, stepping round the busy ways at each level of the tree. A way is busy while a miss entry holds
it, or while a request to its line waits in the store queue with its way known: a hit, a request whose fill
has completed and that waits to replay, and a read-modify-write between its read and its write. With all four
ways busy the miss waits in the store queue until one is released. Without that last rule, a miss could take the way of a line whose store had read its row,
and the store would then write its merged row into a line that had left the cache. The pipeline model found
this case (Design review, DR12).

Every port request that hits makes its way the most recent, and so does each victim at allocation. The
victim is invalidated and its dirty summary bit cleared at allocation, so a later store cannot hit a line
whose write-back has already been read out. A miss that finds no free way or a full miss queue stays in the
store queue and allocates later, the oldest waiting first and one a cycle. Stores fetch the whole line first
(fetch on write). Hits to other lines go on under a miss.

Write-back, fill and replay
---------------------------

A dirty victim is read out (both halves and its dirty row) and written back on the bank's ``wb_*`` bus,
and the read request for the new line enters the bus only after the victim's last write-back transfer. The
bus is a valid/ready stream in issue order, separate from the load returns, so a sustained hit stream cannot
starve write-backs. Half 0 goes before half 1. Each half with a dirty byte leaves as two 128-bit parts,
bytes 0 to 15 of the half first, each with its 16-bit byte mask, and both parts are sent even when one of
them has a mask of 0. A half with no dirty byte is skipped, and a clean victim sends nothing, so on an idle
link the read request of a miss with a clean victim reaches ``l2_req_*`` 7 cycles after the edge that accepts
the request. A read request
carries 0 in ``wb_half``, ``wb_part``, ``wb_data`` and ``wb_mask``, and a write-back part carries 0 in
``wb_entry``. When ``rst_n`` asserts, transfers that L2 has not accepted are lost with the dirty lines.

L2 answers a read with two beats, one per half, which reach the bank as fill slots in S2. Each fill beat
writes its half's macro in its pipeline slot and clears the line's dirty row, because the dirty macro
holds whatever scan or power-up left in it. When both halves are in, the line becomes valid with its tag
and the requests waiting for it replay in arrival order.

Late beats and grants
---------------------

A late beat waits in a four-entry skid at S6, whose entries both ports share. Two entries hold a whole
half-line row. The other two hold only the doubleword that a beat of 4 or 8 bytes returns, as every atomic's
does, which keeps the bank within its outline (see Bank floorplan). A beat of 16 or 32 bytes takes a whole-row
entry, and a shorter one a narrow entry while one is free. A beat leaves in a return slot of
its port that carries nothing on time. One kind is the slot of a later request of port P that the lookup
sends to the store queue, because that request returns nothing on time. The second is a grant, a kind-3 slot
naming port P that carries no request. The third is a shared slot: a store or atomic of the other port that
comes with ``req_share`` high, which the top sets when port P sends nothing in that cycle and no grant names
it, so port P's return slot of the cycle is free too. A shared slot takes its own port's beat while one is
left that the S4 slot does not take, and otherwise the other port's. When such a slot reaches S6, three edges
after S3, the bank loads the oldest late beat of the chosen port into ``rsp_*``, exactly where an on-time load
would have been. A slot that finds no late beat leaves ``rsp_*`` empty. So the bank has at most one beat for
any cycle, and a stream of stores or atomics carries its own old values: each atomic's slot takes the beat of
an atomic before it, of its own port or, when that port has none left, of the other. In a mix where one port
sends atomics in every cycle and the other with idle gaps, the shared slots carry the beats that the gapped
port leaves behind, which grants alone, at most one in six edges for a bank and port, could not.

``late_valid[P]`` is high while the skid holds more beats for port P than the slots of port P in S3 and S4
that will take one (a grant, or a request that enters the queue), and it follows the skid one edge later. So
the top sees only the beats that need a grant. A replayed load or an atomic issues from the store queue only
when the skid has room for its beat, counting the beats already on their way less the one that leaves in the
same cycle and the one that the S4 slot takes in the next, since the new beat arrives two edges later. A load of 16 or 32 bytes also needs a whole-row entry free for
it after every beat on its way. So a late beat never waits in front of the skid. Four entries let streams of
atomics from both ports keep their rate, in turn or in any mix, with beats of both ports waiting at once.

Sweep lines
-----------

A sweep slot names a line {set, way} and whether to invalidate it. The line is looked up in S4. A clean
line produces no transfer, and with invalidate set it becomes invalid at the lookup. A line with its dirty
summary bit set goes to a two-entry sweep queue. From there it is read out like a victim (both data macros
and the dirty row), its dirty row is cleared in the same cycle, its summary bit is cleared, and it becomes
invalid if asked. A line written back without invalidate therefore stays valid with an empty mask, and a
later store to it marks only its own bytes, so the next write-back sends those alone and leaves the bytes
that another cache may since have written to L2. Its halves are then written back like a victim's, up to four transfers for one line. The
bank's ``req_ready`` also covers the sweep queue (see Store queue).

Bank ports
----------

All bank outputs are driven by flops. The bank uses the top's synchronized core reset, synchronously.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the bank's chains (``BANK_SCAN_CHAINS``). ``scan_out`` is tied to 0 in the RTL and the layout flow
       stitches the chains.
   * - ``req_ready``
     - out
     - 1
     - when high in a cycle, the top may launch one slot of kind 0 or 2 to this bank in that cycle.
       Kinds 1 and 3 need no ready, and the bank absorbs all slots that arrive. During a sweep the bank is
       sent kind-2 slots only after its ``idle`` has been high for four cycles in a row, and no slot of
       another kind until the sweep ends (see Write-back and invalidate engine).
   * - ``req_valid``
     - in
     - 1
     - a slot arrives (the top's S2 register)
   * - ``req_kind``
     - in
     - 2
     - 0 port request, 1 fill beat, 2 sweep line, 3 late-beat grant. A kind-1 slot with ``fill_valid``
       low is ignored.
   * - ``req_port``
     - in
     - 1
     - port of a request or a grant
   * - ``req_share``
     - in
     - 1
     - with a store or atomic: the other port's return slot of this cycle is free, so the slot may carry a late
       beat of either port
   * - ``req_op``, ``req_addr``, ``req_data``, ``req_be``, ``req_wave``, ``req_dest``
     - in
     - 5, 37, 64, 8, 5, 7
     - the request, with ``req_addr`` = {tag, set, byte}
   * - ``req_line``, ``req_invalidate``
     - in
     - 6, 1
     - sweep line {set, way}, and whether to invalidate it
   * - ``fill_valid``, ``fill_entry``, ``fill_half``, ``fill_data``
     - in
     - 1, 2, 1, 256
     - one L2 response beat, in the same cycle as its kind-1 slot
   * - ``rsp_valid``, ``rsp_port``, ``rsp_wave``, ``rsp_dest``, ``rsp_data``
     - out
     - 1, 1, 5, 7, 256
     - the S6 register, at most one beat a cycle, formatted as at the top's return port
   * - ``late_valid``
     - out
     - 2
     - bit P: a late beat for port P waits
   * - ``done_valid``, ``done_wave``
     - out
     - 1, 5
     - one store or atomic performed
   * - ``stat_hit``, ``stat_miss``
     - out
     - 1, 1
     - one pulse per port request, for its line valid (``stat_hit``), or not valid or waiting in the miss
       queue (``stat_miss``), sampled high at the second edge after the one at which the bank samples the
       slot's ``req_valid``. Replays and allocation retries do not count again.
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1, 1
     - the write-back stream. ``wb_valid`` and every ``wb_*`` field hold from the cycle ``wb_valid`` rises
       until the transfer. ``wb_ready`` is a flop in the top.
   * - ``wb_write``
     - out
     - 1
     - 1 write-back part, 0 L2 read request
   * - ``wb_line``, ``wb_half``, ``wb_part``
     - out
     - 31, 1, 1
     - {tag, set} of the line, the half, and the 128-bit part of the half
   * - ``wb_data``, ``wb_mask``
     - out
     - 128, 16
     - data and byte mask of the part
   * - ``wb_entry``
     - out
     - 2
     - miss entry of a read request
   * - ``idle``
     - out
     - 1
     - registered. ``req_valid`` low, and nothing valid in the pipeline, the store, miss or sweep queue,
       the late skid, the ``wb_*`` buffer or the output registers. It resets to 1.

Top
===

Request ports
-------------

Each port's S1 is a two-entry skid buffer, which holds at most two requests, so ``ready`` is a flop and the
sequencer sees no combinational path from the cache. S1 decodes the opcode, checks the alignment and selects
the bank from ``addr[8:6]``. A request with an unknown opcode or a misaligned address is flagged at acceptance
and dropped when it reaches the head of the skid. ``STATUS.ERROR`` and the error capture are set one edge
after the acceptance, in acceptance order and port 0 first within an edge, so the capture holds the first bad
request after ``ERROR`` was last clear.

``ready`` is a flop ANDed with the synchronized core reset, so it rises in the cycle the synchronizer
releases. It is low while the skid is full, for one cycle for each acceptance that the late-beat throttle
withholds, and from the second ``clk`` edge after the ``clk`` edge that performs a sweep command's ``CTRL``
write, where its address and data are in and the B channel is free, until ``BUSY`` falls. A request can
therefore still be accepted at the edge that performs the write and at the next one.

Request crossbar
----------------

S2 gives each bank one slot a cycle, in this order of priority:

#. a fill beat, booked for the L2 response that has arrived
#. a late-beat grant, unless a store or atomic head takes the slot and the grant is not urgent
#. a sweep line
#. the head requests of the ports

Port requests and sweep lines go only to a bank whose ``req_ready`` is high. A port whose head request loses
waits, and so does everything behind it, which keeps each port in order and so keeps two accesses to one
address from one port in order. A head never enters bank *b* while the other port still holds an older request
for bank *b*, older meaning accepted at an earlier edge, so requests from the two ports reach a bank in
acceptance order. Two heads accepted at the same edge for one bank take turns, by one tie flag shared by all
banks. A fill beat or a grant that takes the slot is a bank conflict for the head it displaces. A grant gives
way to a store or atomic head, whose slot then carries a late beat itself, so a grant costs a bank no store
or atomic. It never gives way to a load, which may return on time. The S2 register also holds ``req_share``
for each bank (see Late beats and grants): high for a store or atomic slot when the other port's head cannot
launch in that cycle (there is none, it is bad or held, or it waits on this same bank) and no grant names the
other port. Booking the
fill beat here, rather than at the macro, is what keeps a fill from pushing a hit that is already in the bank
past seven cycles.

Late-beat throttle
------------------

When some bank shows ``late_valid[P]``, the top withholds one S1 acceptance on port P, at most once every
three cycles. That leaves a cycle in which port P launches nothing from S2, and in that cycle the top sends
the bank a grant for port P if the bank's slot is free. The beat then takes the return slot that the withheld
request would have used, so on-time hits are not delayed, and each late beat costs its port one acceptance.

A grant for port P goes out when P's skid is empty or its head is a bad request that leaves anyway, and a grant
to the bank that P's head waits on goes out at any time, since the head then launches nowhere else and takes
the slot itself if it can. The top can also hold, for one more cycle, a head that stalled in the previous cycle
and grant another bank in its place. Otherwise a port whose head waits on a full bank could keep another bank's
late beats from ever leaving. Banks with late beats for the same port are served round-robin. A bank and port
get at most one grant in six edges that takes its slot, which is how long a grant takes to show in
``late_valid``. A grant that gives way to a store or atomic head counts for neither, and the next grant to that
bank and port is urgent: it goes ahead of every head.

The beats of a store or atomic stream mostly leave in the stream's own slots or in shared slots (see Late beats
and grants), so the throttle serves the replays of loads and the last beats of a stream.

A grant is a slot of the bank's own in S2, ahead of both ports' loads, so the bank's ``rsp_*`` output is
free for the late beat three edges later even while the other port sends the bank a hit in every cycle: that
hit meets a bank conflict and waits a cycle. A grant that gives way to a store or atomic comes back urgent at
the port's next free cycle, within the allowance for a missed grant below. A late beat therefore leaves within a bound even under two
streams. Counted from the edge at which L2's last beat for its line is taken: 3 edges to the valid line, up
to 7 while its replay waits behind a load stream on its half for the bank's one-cycle ready drop, 4 to the
late skid and ``late_valid``, up to 5 for the withheld acceptance and the port's skid to drain, 6 from the
grant to the return port, and 6 more for one missed grant, 31 cycles in all. That bound is for a beat with no
other late beat of its port waiting in its bank. Each such beat ahead of it waits for its own grant, so each
adds up to 6 cycles, the grant spacing of one bank and port, unless a request slot of the port carries it
sooner.

Ordering counters
-----------------

For each of the 32 waves a counter holds the stores and atomics accepted and not yet performed. It counts
up for each one accepted at S1 and not dropped, and down for each ``done_valid`` of the wave, of which the
eight banks can give eight in a cycle. ``req_store_pending[W]`` is high while wave W's counter is not zero.
It is sampled high at the edge after the accepting edge, because it is set from the handshake itself rather
than from the S1 register, and it falls two edges after the bank's ``done_valid`` pulse. The counters are 8
bits wide. With ``STORE_QUEUE_DEPTH`` at 12, a wave can have at most 15 stores and atomics in each bank (12 in
the queue and 3 in the pipeline) and 14 in the top's skids, S2 and done registers, which is 8 x 15 + 14 = 134.
``WAVE_PENDING`` reads a counter zero-extended and can differ from the pending bit by a cycle.

The cache keeps accesses to one address in order, but it does not hold a load for a store to another address,
because that would stall a whole port behind a miss. When a load must follow a wave's stores to other
addresses, the sequencer waits for the wave's bit to fall.

Return crossbar
---------------

S7 takes the eight banks' ``rsp_*`` into the two registered return ports, steered by ``rsp_port``. By
construction at most one beat for each port reaches S7 in a cycle. The 256-bit eight-to-two selection
follows a wire across the whole bank array, so it is built as a balanced AND-OR tree in front of the
output register.

L2 link
-------

The link collects each bank's ``wb_*`` stream in issue order, joins the two 128-bit parts of a half into
one 256-bit write beat with its 32-bit mask, and inserts the bank bits into the address. Requests wait in a
circular buffer of three beats whose head drives ``l2_req_*``. In each cycle one bank may open a beat (with
the first part of a half or with a read request) and one bank may close its beat (with the second part), so
two banks together fill one beat a cycle. Both choices are made a cycle ahead, because ``wb_ready`` is a flop.
Write beats are opened ahead of read requests, banks take turns round-robin, and each bank's own order is
kept, so a bank's read never overtakes an earlier write-back of that bank and a line is always written back
before it is read again.

The link holds ``l2_req_*`` steady until L2 accepts it. ``l2_req_data`` is undefined for a read. While the
buffer holds no beat, ``l2_req_write``, ``l2_req_mask`` and ``l2_req_data`` show the stale beat at the head
pointer, and only ``l2_req_valid`` is low. Response beats are registered at
the port and booked into their bank's S2 slot at the next edge, routed by ``l2_rsp_id[4:2]``, with
``l2_rsp_id[1:0]`` as the miss entry. One fill register, shared by all eight banks, carries the data.

Write-back and invalidate engine
--------------------------------

Software starts the engine with a write to ``CTRL``, which asks to write back all dirty lines, or to write
them back and then invalidate all lines. From the accepted command on, the request ports take no new request.
The engine starts once the wave counters are zero, the skids and S2 are empty and every bank is idle, for four
cycles in a row. A bank's ``idle`` covers its own S2 register and reaches the engine through a register, so a
request that was accepted before the command shows in one of these terms on every edge until its bank has
finished with it, including the fill of a miss, and the four cycles cover the registered flags' delay. It then
issues lines {set, way} 0 to 63 to all eight banks in parallel, through S2 and as fast as each bank's
``req_ready`` allows, which on clean lines is two lines every four cycles. With a single dirty line on an idle
cache, the first write beat reaches ``l2_req_*`` 15 cycles after the ``clk`` edge that performs the ``CTRL``
write, where its address and data are in and the B channel is free, if the line is {set 0, way 0}, and 4
floor(*L*/2) + (*L* mod 2) cycles later for line *L* = 4 set + way. That read side sits in the north strip.
The write side is the L2 link's circular buffer in the south strip, written at one pointer from the banks'
joined beats and read at another by L2. This split into read and write command streams with circular pointers
and write-over-read priority follows Yu, Chen, Sun and Wu, *Design and Implementation of the Parallel
Transmission Mechanism in the Direct Memory Access Controller*, sections 3.3 and 3.4.

The link carries one beat a cycle and is the bottleneck. A sweep of 512 fully dirty lines is 1,024 beats, and
to finish within 1,099 cycles from the accepting write the link must carry a beat in 93% of them. That leaves
75 cycles for the command crossing, the wait for idle, the pipeline from the first sweep line to the first
beat, and the last beat. The banks can produce far more than the link takes. Each reads one dirty line every
four cycles, so eight give two lines, or four beats, a cycle. The engine therefore walks the banks in
parallel, and the link's buffer must not run empty once the first beat has arrived. Two banks fill one beat
a cycle between them, so three beats are enough. The bench measures 1,038 cycles for the full sweep (run
``sweep``).

The sweep ends when S2 and the link are empty and every bank has been idle for four cycles. ``BUSY`` falls
and the ports reopen at that edge. ``SWEEP_LINES`` counts the first write beat of each line, which is the
number of lines that had a dirty byte.

Start condition
~~~~~~~~~~~~~~~

The skid terms of the start condition never decide it alone, but they are kept. The ports close at the edge
where the engine leaves ``Idle``, so every request that the walk could meet was taken at that edge or before
it, and one that is still in a skid during the four quiet cycles must be held at the head of its port. A head
leaves for S2 at the next edge unless one of these holds it, and each makes another term false in the same
cycle:

* Its bank's ``req_ready`` is low. A bank whose idle flag reaches the engine high lowers its ready only after
  a sweep slot, and there is none before the walk.
* A fill beat or a late-beat grant takes the bank's slot, or a grant for the port holds its head. The bank of
  the fill or the grant then has a miss or a late beat open and is not idle.
* The other port holds an older request for the bank, or one of the same age whose turn it is. That port's
  skid is then not empty.

A store or atomic also counts in its wave counter from its acceptance, and a bad request leaves without
reaching S2. Once a head leaves, S2 holds it in the next cycle and the count of quiet cycles starts again. A
fault in one skid term therefore changes no cycle of the walk and shows at no port (Testbench, Limits).

Register block
--------------

The AXI4-Lite block sits at the west end of the north strip, on ``clk_axi``. It holds the register map of
the Interface document. The state behind the registers (error capture, sweep state, wave counters, hit and
miss counts) lives in the core domain, and the block reads it across a synchronous crossing. A ``clk_axi``
signal lasts two ``clk`` cycles, so a command crosses as a toggle and is taken once.

A write acts at the ``clk_axi`` edge where both its address and its data are in and the B channel is free. One
read is outstanding at a time. ``axi_rvalid`` rises at the first ``clk_axi`` edge after the AR handshake and
is sampled high at the second, with the registers' values from just before that first edge. Address bits [1:0]
and ``wstrb`` are ignored. ``PORTS_HELD`` equals ``BUSY``, and the sweep bits of ``CTRL`` are ignored while
``BUSY`` is set. The hit and miss counts lag their pulses by one cycle. ``CLEAR_COUNTS`` wins over a count in
the same cycle and acts during a sweep as well, and the counts wrap at 2\ :sup:`32`.

Either domain can be reset alone, and a toggle whose two ends were cleared apart would look like a new
command. So while one end of a toggle is in reset it copies the other end. With the AXI domain alone in reset,
the toggles copy the core side, so no command appears. With the core domain alone in reset, the core copies
follow the toggles. With both in reset, the toggles clear. A reset of one domain therefore never starts a sweep
or clears a flag.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - the chip's core clock
   * - ``clk_axi``
     - 500 MHz
     - 100 MHz
     - ``clk`` divided by two, rising edges aligned

Because ``clk_axi`` is divided from ``clk`` with aligned edges, the SDC declares it a generated clock of
``clk`` on its port, and all paths between the two domains are timed as synchronous paths. No signal that
crosses between them goes through a synchronizer.

Each domain has a reset, ``rst_n`` and ``rst_axi_n``, both active low. Each is taken in by a reset
synchronizer (``scache_reset_sync``): two ``DFFASRHQNx1`` flops that assert asynchronously and release after
two edges, followed by two plain flops in the same domain. The domain's synchronous resets and its ready
gating take the last flop, so the reset reaches them at a clock edge whether it asserts or releases, and no
timed path of the domain starts at an asynchronous pin. There are three of them:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Reset
     - Clock
     - Resets
   * - ``rst_n``
     - ``clk``
     - the core domain, the banks included
   * - ``rst_axi_n``
     - ``clk_axi``
     - the register block
   * - ``rst_n``
     - ``clk_axi``
     - nothing but the gating of ``axi_awready``, ``axi_wready`` and ``axi_arready``

The third one is there because the AXI ready outputs must stop for a core reset too, and a core-domain flop
driving an ``axi_*`` output would leave no time against the 1.0 ns output budget on ``clk_axi``. With its own
copy of ``rst_n`` on ``clk_axi``, no core-domain flop drives an ``axi_*`` output.

Assertion was asynchronous all the way once. The synchronizer's output then fell between edges, into the data
inputs of flops with a synchronous reset and into the ready gating, so some flops of a running domain could
clear at the next edge and others not, or go metastable, and the half-reset AXI command flops could start a
sweep or leave the request ports closed. The two plain flops make assertion synchronous: with the reset input
falling between edges *e1 - 1* and *e1*, the last flop falls after edge *e2*, the ready outputs are low from
there on, and flops with a synchronous reset take their reset values at *e3*. A transfer at *e1* or *e2* may
still be taken and is then lost with the rest of the domain's state. Release takes four edges: the last flop
rises after the fourth edge after the reset input rises, or the fifth where the release meets the first
flop's recovery window.

All other flops reset synchronously from the synchronized reset. Each ready output is ANDed with the
synchronized reset behind it, so no port takes a transfer from the third edge after its reset asserts until
the synchronizer releases. ``retP_valid`` and ``l2_req_valid`` come from flops with a synchronous reset and
are low after the third edge. The macro contents are not reset, and nothing depends on them after reset, because all lines start
invalid and each fill clears its dirty row.

A reset of one domain alone leaves the other running:

* ``rst_n`` alone clears the core domain. All lines become invalid, dirty data is lost, the queues and all
  counters are cleared, returns in flight are lost and a running sweep is abandoned. The AXI block holds
  ``awready``, ``wready`` and ``arready`` low until its copy of the core reset releases, so no register access
  is taken meanwhile.
* ``rst_axi_n`` alone clears the AXI block's handshake state. The request ports, the counters, the error
  capture and a running sweep carry on.

The L2 link belongs to the core domain. While ``rst_n`` is asserted the L2 side drops all outstanding
responses for this cache, so no response to a read issued before the reset can arrive after it and fill a new
line that reuses the ID. The Interface document lists what each port shows during either reset.

The modes are ``func`` and ``shift``. Scan is full. All flops are on chains except the six asynchronous
synchronizer flops, which stay off because the kit's scan flops have no reset pin. Chains stay within one clock domain and
hold at most about 1,000 flops each. The bank at depth 8 has 7,082 flops, which would make chains of about
1,180 on six chains, so the bank has eight (``BANK_SCAN_CHAINS`` = 8). The chain lengths below are those of
the delivered netlists, at depth 5.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Level
     - Chains
     - Domain
     - Ports
   * - each bank
     - 8 of 848 to 855 flops
     - ``clk``
     - bank ``scan_in[7:0]``, ``scan_out[7:0]``, top bits 8\ *b* + *k* for chain *k* of bank *b*
   * - top, core domain
     - 7 of 732 to 733 flops
     - ``clk``
     - top bits 64 to 70
   * - top, register block
     - 1 of 76 flops
     - ``clk_axi``
     - top bit 71

That makes 72 chains at the top, on ``scan_in[71:0]`` and ``scan_out[71:0]``. The RTL ties all ``scan_out``
bits to 0, and the layout flow swaps the flops for scan flops and stitches the chains by location after a
first global placement. After each level's clock tree is built, its chains are ordered again by clock leaf,
keeping each chain's flops, and at the top the leaves of one tap follow each other. A chain that crosses
between gated branches otherwise needs hold buffers on many of its shift paths. Where a chain of the top
passes from one tap's leaves to another's, a lockup latch (``DLLx1``, open while the clock is low) takes
the crossing, clocked from the leaf of the flop that launches. Two taps may lie 20 ps apart at FF within the
clock plan's bound, more than a shift path between two flops of one leaf keeps, and the latch gives the
crossing half a period of hold without changing the shift order. Clock gating is used throughout, always through ``scache_clock_gate``, which wraps the
kit's ICG cell and holds its test enable on ``scan_en`` so that gated clocks run during shift.

Floorplan
=========

Bank floorplan
--------------

The outline is set by the cell area at 54% utilization in a 1:1.5 outline (width to height). The plan
took 0.13 um\ :sup:`2` a cell, which gave a core of about 90 x 135 um. The synthesis at depth 8 gave 19,663
cells with 7,083 flops in 3,110 um\ :sup:`2`, or 0.158 um\ :sup:`2` a cell, so we derived the outline again
from it (runs record, Bank: first synthesis, outline and placement):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - cells, with the scan swap at 0.073 um\ :sup:`2` a flop
     - 3,110 + 7,083 x 0.073 = 3,626 um\ :sup:`2`
   * - macros, two of 33.25 x 46.8 um and one of 8.36 x 28.0 um
     - 3,346 um\ :sup:`2`
   * - core at 54%
     - (3,626 + 3,346) / 0.54 = 12,911 um\ :sup:`2`
   * - core at 1:1.5, on the site and row grid
     - 92.826 x 139.320 um
   * - die, with a 1.08 um margin for the pins
     - 94.986 x 141.480 um
   * - core in the same die, with a 0.54 um margin
     - 93.906 x 140.400 um

The 54% counts the placed bank, after placement and its timing repair and before the clock tree: the
standard cells with the tap cells, and the three macros, over the core area. The clock tree and hold
buffers add cells after that, and fillers are not counted. The outline above was derived at
store queue depth 8, where the bank came to 54.3% at floorplan. At depth 5 (see Store queue sizing), with the
late skid's four entries, the placed bank holds 3,778 um\ :sup:`2` of cells and taps, 55.1% of that core. The
top is laid out round the die, so the die stays and the core grows instead, to 0.54 um (two rows) of the die
edge. There the placed bank reads 54.0% in the build of commit ``8b10ccb``, and every pin of release 1.1 stays
where it was, with ``req_share`` added on a free track of the north edge. The floorplan check holds the placed
figure to 53 to 55%.

The data macros stand one above the other on the west edge, with the dirty macro below them near the south
edge. The two data macros stand 0.096 um apart (two M4 pitches), because abutted they broke the M4 spacing at
the lowest pin of the upper macro. Together the three are 121.7 um tall, which leaves room for their halos in
140.4 um. All their pins are on one side, on M4, so they are mirrored to face the logic to the east. The edges
follow the data flow:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - ``req_*``, ``late_valid``, ``done_*``, ``idle``, ``stat_*``, ``rst_n``, ``scan_*``, and ``clk`` at
       the middle
   * - South
     - ``rsp_*`` and ``wb_*``
   * - East
     - ``fill_*``
   * - West
     - none, since the macros fill it

Each signal pin stands where release 1.1's floorplan placed it, so that a change inside the bank leaves the
top's routes into it as they were. ``flow/bank/pins.tcl`` holds them and ``make bank-pins`` writes it again
from a floorplan DEF. The clock and scan pins are placed by the floorplan itself.

Top floorplan
-------------

The banks stand in two rows of four, banks 0 to 3 above banks 4 to 7, all in one orientation (R0), with plain
channels between them. A north strip holds the request ports, the request crossbar, the ordering counters,
the engine's read side and, at its west end, the AXI block. A south strip holds the return crossbar and, at
its east end, the L2 link with the engine's write side. Repeaters for the long runs sit in the channels and
strips.

The sizes follow from the bank's abstract, 95.0 x 141.5 um:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Dimension
     - Sum
     - Result
   * - core width
     - 4.5 + 4 x 95.0 + 3 x 11.72 + 4.3
     - 424.0 um
   * - core height
     - 35.6 (south strip) + 2 x 141.5 + 11.88 + 21.6 (north strip)
     - 352.1 um
   * - die
     - core and a 1.08 um margin for the pins
     - 426.1 x 354.2 um, aspect 1.20

Each channel is the widest within the 12 um limit that puts every bank origin on a multiple of 0.432 um in x
and 2.16 um in y. On that grid the top's M4 and M5 tracks and its rows meet the bank's own, so the bank's pins
land on the top's tracks. That gives 11.72 um between columns and 11.88 um between rows.

The strips are sized by routing rather than by cell area. The top's 20,788 cells after synthesis take under
3,000 um\ :sup:`2`, which would fit in a strip of about 7 um on each side. The south strip, though, gathers
the eight banks' ``rsp_*`` (269 bits each) into S7 and their ``wb_*`` (182 bits each) into the L2 link. At
24.8 um the trial routes of the placed top overflowed in the middle of that strip, and at 35.6 um they do not.
The north strip carries each bank's ``req_*`` (about 140 bits) from S1 to the S2 registers above its column,
for which 21.6 um is enough. The plan's estimate, with strips of about 24 um and a bank of 90 x 135 um, was
400 x 330 um (aspect 1.21).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - ``req0_*``, ``req1_*``, ``req_store_pending``
   * - South
     - ``ret0_*``, ``ret1_*``
   * - East
     - ``l2_req_*``, ``l2_rsp_*``
   * - West
     - ``axi_*``, ``clk``, ``clk_axi``, ``rst_n``, ``rst_axi_n``, ``scan_en``, ``scan_in``, ``scan_out``

Layers and power
----------------

Banks route on M1 to M5 and expose their supply as M5 straps, which stand in VSS and VDD pairs every
2.7 um. The top routes on M1 to M7, with vertical runs
over the banks on M7 and horizontal runs on M6, and joins the bank straps from M6. M8 and M9 carry only
power.

The static IR drop is limited to 2% per rail, and because the drops of the two levels add, the budget is
split as 0.4% inside the bank and 1.6% in the top. The bank gets the small share because its supply has at
most about half its width to travel from its M5 straps, while the top's grid spans the die. The analysis
takes 3 mW for each data macro and 1.5 mW for each dirty macro, and the activity of the bench's workload run
for the cells. The top is fed at points on its M9 straps on a 50 um grid, as the chip's grid will feed it.

In the bank the drop gathers at the dirty macro, which draws its current in only 8.4 um of width, and at
the macros' clock tap buffers. One strap of each net every 2.7 um still left VDD at 0.48%, so the straps are
paired, with a VDD strap over the middle of the dirty macro. The first routed bank then shows 0.34% on VDD and
0.30% on VSS (runs record, Bank: clock tree, route, GDS and sign-off).

In the top, each bank draws its own run's power (21.29 mW) into the middles of its M5 straps, which all lie
on the bank's middle line, and the current has to climb to M9 and run to the feed points. The first grid,
with M6 pairs every 10.8 um and M7 pairs every 21.6 um over the banks, read 4.20% there. Each bank now has a
grid of its own in the top: M6 pairs every 10.8 um with one pair on its middle line, and M7 pairs every
10.8 um, twice as dense as in the strips, at the cost of M7 tracks for the vertical buses over the banks. M8
pairs stand every 6.39 um so that one straddles every bank's middle line, and M9 straps alternate every
3.57 um. Each column channel gets an M7 pair and two extra M5 pairs for the clock tree's root buffers, and
the tree's core taps stand 6.48 um apart along the middle channel. The routed top then reads 1.40% (runs
record, Top: power grid over the banks).

Clock plan
==========

``clk`` enters on the west edge and runs to the centroid of the eight bank clock pins. The pins are at the
middle of each bank's north edge, so the centroid lies in the middle vertical channel, halfway between the two
rows of pins. From there an H-tree branches up and down the middle channel to the two pin rows, which run
along the north strip and along the channel between the rows, then left and right to the channels between
banks 0 and 1, 2 and 3, 4 and 5, 6 and 7, and from each of those to its two banks. All branch points fall in a
channel or the strip.

The top's own registers get a tree of their own from the same root. Each strip carries a trunk along its
middle line: a buffer over the middle channel starts a run towards each half, which ends over the channel
between the half's two columns, with a repeater at least every 35 um. The registers of each strip are split
at the column channels into four segments. Each segment has a tap for every class of clock gate whose trees
are alike in depth and one for the registers that no gate feeds, so a register hangs on a short tree near it.
A class whose sinks lie in groups more than 40 um apart along the strip gets a tap for each group. Every tap
hangs on the buffer of its strip's trunk nearest to it (the middle one, a repeater of a run, or a run's end),
and a tap more than 35 um from that buffer gets repeaters on its run too. The east margin, where the L2
link's registers climb beside the banks, is a zone of its own. Its trunk starts at the margin's end of the row
channel and runs down the margin, fed from the spine along the middle column channel and the row channel, and
its taps hang on it in the same way. Long runs of wire are late at FF against their SS delay, because wire
delay does not shrink with the cells. The close repeaters keep every run mostly cell delay, and the delay
chains ahead of the taps are SLVT buffers, whose FF delay is a larger share of their SS delay than an LVT
buffer's. A chain then matches a trunk's mix of cells and wire at both corners.

The taps are balanced twice: first on global routes, and again after detailed routing on extracted wires,
once repeated, because global routes read the south trunk up to 40 ps slower than extraction did. Every tap
is raised to the latest one. The second balance judges each tap by its earliest and latest registers at SS
and at FF together, against the mean of the top's registers at each corner, and may move its chain by one
buffer where that brings the farther of them closer in. A fine trim follows: swapping a chain buffer between
its SLVT and LVT masters, which have the same footprint and pins, moves its tap by about 2.7 ps at SS and
0.8 ps at FF without a new wire, and each tap gets the number of LVT buffers that brings its farthest register
closest in. A leaf trim then takes every leaf that still holds a register beyond 0.9 of the bound. Such a
leaf is a buffer behind a clock gate copy, early when its few registers sit next to it and late when they lie
50 um away. The leaf buffer, or the gate copy above it, changes flavour in the direction that its farthest
register needs (SLVT, LVT or RVT, all of one footprint), and a swap is kept only where it brings that register
closer in. That moves the leaf's own registers alone, by 1 to 12 ps, again without a new wire.
A bank's registers count as the mean arrival at the banks' clock pins plus the insertion delay
that the bank's SS view gives at the pins' slew, less 13 ps. Flat timing of the routed bank in its eight places
reads the registers that much before the view's latest clock tree path, and without the correction release
1.0's banks sat 12 to 17 ps before the top's mean. A top register and a bank register then see nearly the
same clock, and flat timing across both levels confirms it at all eight bank positions.

The top's registers must stay within 10 ps of their mean arrival at FF and 15 ps at SS, a skew of 20 and
30 ps. Two things set the bound. Port budgets count from the mean arrival, so a port register's offset from
the mean adds straight to the hold delay that its input needs, on top of the 40 to 45 ps at FF that the
derates and the hold uncertainty already take, and 10 ps is about one whole-drive hold buffer at FF. Between
registers, the fastest path is a scan shift, with 33 ps of clock to output at FF less 6 ps of hold and 8 ps
of uncertainty, which leaves 19 ps. The derate on the clock below a tap takes about 5 ps of it, so skew beyond
about 14 ps at FF turns into hold buffers. Latency at SS is about 1.5 times that at FF. The L2 link's
``line_written`` register is clocked about 50 ps late on purpose and is left out. The routed top meets the
bound, with its registers from -10.9 to +9.4 ps of their mean at SS and -7.8 to +8.5 ps at FF in the build of
commit ``8b10ccb``. The kit-update ECO runs both trims again under its new wire values (Technology change),
and after it the registers lie from -12.2 to +10.4 ps at SS and -8.5 to +9.7 ps at FF (runs record, Layouts
after the atomic-mix change).

Hold at the top is repaired once, on extracted wires after the last balance, with 5 ps of margin and 12 ps
more on the inputs. Buffers put in before the balances stayed where they were, and a margin of 20 ps on every
path had given nearly every scan shift path a hold buffer.

Inside the bank the tree is built from the north clock pin with the skew bounded at 20 ps, from whole-drive
LVT buffers only: the kit-update ECO keeps the tree, and the update bans the HB delay cells that the builder
otherwise put on two leaves. The clock's routing
layers (M2 to M5) and the double-spacing rule on every level above the registers are set before the tree is
built, because the tree builder prices each trunk by its layers and its rule. With the rule on the upper
half of the levels alone, the trunks of the gated branches routed with 17% more capacitance than priced, and
routing spread the registers from 11 to 21 ps. With the rule throughout, the routed bank reads 12.1 ps at SS
and 13.2 ps at FF (runs record, Bank: register clock skew on the routed bank). Before the tree is built,
the clock pins of the three macros are taken off the clock net, and afterwards each macro is hung on a tap
that leads the mean register arrival. The lead covers most of the macros' 50 ps hold check, so the 670 macro
inputs of each bank need no hold buffers. The cost is that the tag compare into the macro launch, which is
already critical, loses the lead at SS, and the macro read path, which has room, gains it. The taps are chosen
again after global routing, on routed estimates, because the lead depends on the wire to each macro.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (first routed bank)
     - Value
   * - tree buffers
     - 449
   * - register clock latency at SS
     - 225 to 239 ps
   * - macro lead over the mean register arrival at FF
     - 24 to 37 ps
   * - macro lead at SS
     - 38 to 61 ps
   * - hold buffers on macro inputs
     - none
   * - slack left on the tag compare into the macro address (S3 to S4)
     - 129 to 142 ps

The figures are from the runs record, Bank: clock tree, route, GDS and sign-off.

Timing budgets
==============

Setup and hold are met at the SS corner (0.63 V, 100 C), and hold also at FF. Setup uncertainty is 30 ps and
hold uncertainty 8 ps. Cells and nets are derated by 5% early and late, and the SRAMs, which have only a
typical view, by 10%. The top's ports have these budgets against the mean clock arrival at their registers.

.. list-table::
   :header-rows: 1
   :widths: 12 28 16 22 22

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - North
     - ``req*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - South
     - ``ret*``
     - ``clk``
     -
     - 500 ps
   * - East
     - ``l2_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - West
     - ``axi_*``
     - ``clk_axi``
     - 1.0 ns
     - 1.0 ns
   * - West
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period
     - 40% of the period

The specification gives the scan ports no budget, so the constraints give them 40% of the period, which is
0.4 ns in ``func`` and 4 ns in ``shift``.

The bank's port budgets come from the top, at the farthest bank position for each group of ports. Each
crossing path runs from a register on one side to a register on the other. That is S2 to S3 for ``req_*`` and
``fill_*``, S6 to S7 for ``rsp_*``, and the flops at both ends of ``req_ready``, ``wb_*``, ``done_*``,
``late_valid``, ``idle`` and ``stat_*``. For a bank input, the input delay is the launching top register's
clock-to-output plus the wire and repeaters up to the bank pin. For a bank output, the output delay is the
wire from the bank pin to the capturing top register plus its setup time. Both are taken from the top's placed
layout with the bank as an abstract, at the position where they are largest, which is the lower row for
``req_*`` and the other north-edge ports, the upper row for ``rsp_*``, and bank 0 for ``fill_*`` and ``wb_*``.
Both are measured from the mean clock arrival, which the balanced tree makes the same at both ends. The bank
is closed with these budgets, so it passes at all eight positions, and flat timing checks the result. The
figures are given in the runs record from the first placed run of the top.

Store queue sizing
==================

``STORE_QUEUE_DEPTH`` is the one parameter that moves the cell count. The placed total is eight banks plus
the top, each counted as synthesized cells plus what placement adds (the clock tree, hold buffers and
repair). Among the depths at which every rate of the Interface document's throughput table holds, the one
whose predicted total is nearest 210,000 cells is chosen, and the sustained store rate under misses follows
it.

The rate that sets the floor is that of atomics. An atomic holds its entry from S3 until its row is written,
four or more cycles later, and at one atomic every two cycles the reservation of the ready rule (see Store
queue) then needs a fifth entry. At depth 4 the bench's streams of atomics to one bank reach 0.5 a cycle from
one port but settle at 0.40 from both ports in turn. At depth 5 every stream reaches 0.5, among them one
port's atomics in every cycle beside the other's with idle gaps, so the depth is 5, the smallest that meets
every rate. The bench measures the same 0.500 at depths 8 and 12. The first synthesis gave the cells below, at depths 4, 8 and 12, before
the late-beat skid grew to four entries.

The bank was synthesized at SS with the flow's script at three depths:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Depth
     - 4
     - 8
     - 12
   * - Bank cells after synthesis
     - 17,805
     - 19,612
     - 21,754

So each entry costs about 450 to 540 cells, and eight times that in the total. The first routed bank, at depth
8, has 23,252 placed cells, 3,640 more than its synthesis (runs record, Bank: clock tree, route, GDS and
sign-off). About 2,490 of them are placement and repair buffers, then come the clock tree of 449 buffers with
the macro taps and 493 hold buffers. Scan swaps flops and adds no cells. Because the early macro clock taps
leave no hold buffer on a macro input, the hold buffers are far fewer than the plan's estimate of over 1,300
for the macro inputs alone. We take 3,640 cells a bank as the placement allowance at every depth.

The top has 20,788 cells of its own after synthesis and about 37,000 once placed, after the repeater work on
its long wires. The runs record of the top's flow gives the final figure, and the totals below take 38,000.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Depth
     - Eight banks and the top
     - Placed total
   * - 4
     - 8 x (17,805 + 3,640) + 38,000
     - about 210,000
   * - 8
     - 8 x (19,612 + 3,640) + 38,000
     - about 224,000
   * - 12
     - 8 x (21,754 + 3,640) + 38,000
     - about 241,000

Depth 4 came nearest 210,000. The delivered bank, at depth 5 and with the four-entry late skid, has 19,040
cells after synthesis, 1,235 more than the table's depth 4, or about 9,900 over the eight banks. At depth 5 the bench
measures ``store_rate_under_misses`` at 0.131, and the other figures are ``hit_latency_cycles`` 7,
``return_bytes_per_cycle`` 64.0, ``bank_loads_per_cycle`` 1.000, ``bank_stores_per_cycle`` 0.500,
``bank_atomics_per_cycle`` 0.500 and ``sweep_cycles`` 1,038. The runs record gives the synthesized and placed
cells of the delivered bank.

The ready rule bounds what a request finds in the queue. A port request that arrives in S3 finds at most
``STORE_QUEUE_DEPTH`` - 1 entries there, four at depth 5. A request in S3 in cycle *t* was launched in cycle
*t* - 2, which needs ``req_ready`` high there, and that ready was set from the bank's state in cycle *t* - 3.
In that cycle the bank added up its queued entries, the request in S3 if it entered the queue, the one in S2
(a slot in S2 counts through the stricter compare), the launch that its ready allowed and the next launch,
less the entries leaving, and kept the ready high only if the sum was at most ``STORE_QUEUE_DEPTH``. Every
request that can join the queue by cycle *t* is in that sum, and the request in S3 is one of them.

A request waits for allocation when its lookup finds all four miss entries taken, or every way of its set
busy, or an older request of its line already waiting. A miss entry always belongs to a queued request that
waits for its fill, and a busy way to a queued request of another line of the set, so each of the first two
cases needs four queued requests besides the new one. At depth 5 that can happen, so a request can enter the
allocate state, and the retry pick takes its lookup again in a slot after a low ready. A store or atomic is
picked for issue only while one of the three merge buffers is free. The oldest buffer has merged by the time
all three are taken, and only a load in S4, a fill beat or a line read-out can keep it from its write. The
ready drop after three cycles of queued work kept from the macros (see Store queue) ends a load stream's
hold on it, so the wait is bounded.

The bench case ``full_queue`` checks the bound at the ports (Testbench, Directed cases). Four misses that L2
holds back take every miss entry and every way of one set, and a second load to one of their lines fills the
fifth entry. In a second round five held store misses fill the queue ahead of a load hit. In both rounds the
next request must wait at the head of its port, with nothing behind it returned and no read of its line,
until L2 answers. The run ``queue_room`` of ``make bench-queue-depth`` checks the ready rule at depth 12.

Sign-off
========

Each level has a limits file, which holds the targets, and a sign-off configuration, which names the
implementation's files.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Limits
     - Contents
   * - Bank
     - ``signoff/scache_bank.limits.toml``
     - ``clk`` in both modes, 0.4% IR drop, routing to M5, the macros' power and area
   * - Top
     - ``signoff/scache.limits.toml``
     - both clocks in both modes, the port budgets, 1.6% IR drop, routing to M7, the bench figures

The sign-off command judges both levels in both modes at SS and FF. The bank is tested where it stands, by
the top's bench. The bench prints these figures on ``FIGURE`` lines, and the top's limits hold them to the
latency and throughput rules of the Interface document.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Measured as
   * - ``hit_latency_cycles``
     - the longest hit with no bank conflict, from the accepting edge to the edge that samples the return
   * - ``return_bytes_per_cycle``
     - bytes returned on both ports per cycle, first to last return, in a conflict-free hit stream
   * - ``bank_loads_per_cycle``
     - loads one bank accepts per cycle in a hit stream
   * - ``bank_stores_per_cycle``
     - stores one bank accepts per cycle in a hit stream to one half of one bank
   * - ``bank_atomics_per_cycle``
     - atomics one bank accepts per cycle in a sustained stream to valid lines of the bank, the lowest of the
       rates from one port, from both ports in turn, and from one port offering an atomic in every cycle beside
       the other with idle gaps of up to 2, 4, 8 and 16 cycles
   * - ``sweep_cycles``
     - from the accepting write of a sweep of 512 fully dirty lines to the last beat L2 accepts, with
       ``l2_req_ready`` always high
   * - ``store_rate_under_misses``
     - stores one bank accepts per cycle in a stream of store misses to distinct lines. It has no bound and
       records the effect of ``STORE_QUEUE_DEPTH``.

Scripts in the project check what the command does not: utilization, channel width, the SLVT share (at
most 32% of cells), clock skew and insertion delay at each bank position, flat timing across both levels (judged on the paths
between registers, since the port paths are the top's sign-off's), a
scan shift simulation through each chain, a four-state simulation in which no control output is unknown
after reset, the count of banned cells and the ECO counts. The bank's ordering and replay protocol is also
model-checked in Murphi, outside CI, and the Model checking document gives what the models cover.

RTL freeze
==========

The RTL is frozen at commit ``7ca66dd`` (the store queue depth set to 4). The first routed runs of both
levels called for no further RTL change: their misses lie in the top's clock tree and in bench cases, not in
the logic. From this commit on, an RTL change needs its reason from a report, a review or a failing test, and
the outlines recorded in the runs record join the limits.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Level
     - Die, um
     - Core, um
     - Utilization
   * - Bank
     - 94.986 x 141.480
     - 93.906 x 140.400
     - 54.0% placed
   * - Top
     - 426.114 x 354.240
     - 423.954 x 352.080
     - the strips 14 to 19% (their own cells)

Changes after the freeze, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Two plain flops after each reset synchronizer (``scache_reset_sync``), top only
     - The bench case ``reset_phases`` failed: an output moved between edges when a reset input fell between
       them (Design review, DR18). The bank's RTL is unchanged.
   * - The L2 link compares each bank's ``wb_line`` with that bank's last line ahead of the bank select,
       top only
     - The sign-off's setup report at SS: ``u_bank0/wb_line[12]`` to ``u_l2_link.line_written`` 30 ps
       short, the select and the compare in series on one path of 15 gates. The open grant is one-hot, so
       the result is the same.
   * - A request that enters the store queue carries a late beat of its port in its return slot. The late
       skid has four entries, two of them a doubleword wide, and ``late_valid`` leaves out the beats that
       slots in S3 and S4 will take. Bank only.
     - A port test: atomics to one bank were taken at 0.167 a cycle from one port and 0.200 from both, where
       the Interface document asks for one every two cycles (Late beats and grants). Each late beat needed
       a grant of the top, at most one per bank and port in six edges.
   * - The store queue's ready reserves an entry for the S3 slot only when it enters the queue. Bank only.
     - A port test: with one miss waiting for L2, or one store queued, a hit stream lost one acceptance in
       four and those hits took 8 cycles (Store queue).
   * - ``STORE_QUEUE_DEPTH`` is 5. Bank only.
     - With the two changes above, atomics from both ports in turn still settled at 0.40 a cycle at depth 4
       (Store queue sizing).
   * - The AXI readies close at the first ``clk_axi`` edge after ``rst_n`` falls, through the first plain
       stage of the ``clk_axi`` copy of the core reset. Top only.
     - A port test: AXI writes were taken at *e3* and *e4* of a core reset and had no effect, where the
       Interface document allows no transfer while the core domain is in reset.
   * - A store or atomic slot carries ``req_share``, and the bank's S3 slot may then take the other port's
       late beat. A grant gives way to a store or atomic head and comes back urgent. The skid credit counts
       the beat that the S4 slot takes in the next cycle. Bank and top, one new bank pin.
     - A port test: with one port offering an atomic in every cycle and the other with idle gaps, a bank took
       0.488 to 0.495 a cycle at depth 5 and 0.491 to 0.497 at depth 12, where the Interface document asks
       for one every two cycles from one port or from both (Late beats and grants).

Technology change
=================

After first sign-off the kit update bans fractional-drive logic cells, fillers excepted, and raises the wire
capacitance of M1 to M7 by 8%. The installed kit has 61 such cells in each flavour, with the suffixes xp2,
xp25, xp33, xp5, xp67 and xp75, so the ban covers all cell names with ``xp`` and a number. A script derives
the updated views from the installed kit at build time (Kit update, below).

The frozen design is built with the installed kit, fractional drives included, except that the top's
repairs already take whole-drive cells only. A plain swap cannot remove the banned cells, because 35
functions exist only in fractional drives, among them the half adder ``HAxp5``, the delay cells ``HB1xp67``
to ``HB4xp67``, ``NAND4xp25`` and ``OAI211xp5``. The ECO is therefore a script on the frozen routed database
at each level, in four stages with a database after each:

#. Remap. Fillers are removed, a banned cell whose function has an allowed drive with the same pins gets that
   master in its own flavour, and the other functions are rebuilt from two allowed cells each by a table
   that a script checks against the kit's Liberty functions. Delay cells become ``BUFx2``.
#. Place. Unchanged cells are locked, and the placer spreads the remapped cells around them before
   legalization. Legalized in place, they filled the logic beside the data macros' pins to over 90% and the
   router could not close there.
#. Repair. Setup at SS and hold at FF are repaired on global routes with the new layer RC, clock tree cells
   held, with allowed cells only.
#. Route. On the bank the changed nets are routed again around the wires of the others. On the top, where
   the stages change most nets, every signal net is routed again from a new global route, and only the
   clock nets that no stage changed keep their wires. On the top, the fine trim of the clock plan (Clock
   plan) then runs again on wires extracted with the new rules, since 8% more wire capacitance moves the
   taps with more wire later than the others: chain buffers swap between their SLVT and LVT masters, and
   the leaf trim changes the flavour of the leaf buffers and clock gate copies of the leaves that still
   hold a register near the bound, with no new wire. The swapped cells are listed in ``clock_trim.txt``.
   The top then repairs once more on
   extracted wires as its frozen flow does, with data slews held to 272 ps, 85% of the Liberty limit, since
   sign-off's extraction reads the far end of a long net up to 16% slower than the layout session's, and
   with 60 ps of setup in hand, since it also read the delay of the longest nets 55 ps slower on one
   path. The level then gets fillers, its netlist, its SPEF from the new rules, GDS and views.

Outline, pins, macro placement and bank positions stay fixed, as the requirements ask, and so does the clock
tree, but for the masters of the top's chain buffers, leaf buffers and clock gate copies that the trims
swap. Each level's ECO sign-off configuration has the same limits with the new rules at every corner and a
``[frozen]`` table, which excepts those cells. The
equivalence checker proves each level's ECO netlist equal to its frozen netlist, register by register.

The ECO of the delivered layouts (``make signoff`` at commit ``8b10ccb``; runs record, Layouts after the
atomic-mix change) left no banned instance at either level:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Top
   * - banned instances in the frozen layout
     - 12,258
     - 13,931
   * - swapped to an allowed drive
     - 9,676
     - 12,165
   * - rebuilt from two allowed cells
     - 2,582
     - 1,766
   * - cell area, frozen and after the ECO
     - 3,873 and 4,511 um\ :sup:`2`
     - 5,213 and 6,245 um\ :sup:`2`
   * - cells added
     - 6,721
     - 10,596
   * - cells removed
     - 3,055
     - 2,362
   * - cells resized
     - 10,086
     - 16,340
   * - cells moved
     - 408
     - 885
   * - clock cells swapped in place
     - none
     - 95 chain buffers, 3 leaf buffers, 1 clock gate
   * - worst setup at SS and hold at FF after the ECO, sign-off
     - +27.2 and +4.8 ps
     - +23.7 and +10.0 ps

The counts are the ECO's own check of changed instances, with fillers and decaps apart. The repair held
the clock tree and every port net, so that each switching port keeps its own buffer.

Kit update
==========

The kit update is applied by ``make kit-update``, which runs ``scripts/kit_update.py`` on the installed kit
and writes its files to ``build/kit_update``. Nothing of the kit is copied into the repository, so the
files follow the kit that the machine has.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``banned_masters.txt``
     - every banned master, one a line
   * - ``xp_only_functions.txt``
     - each function that has fractional drives only, with its banned masters
   * - ``rcx_patterns_cap8.rules``
     - the kit's extraction rules with the capacitance of M1 to M7 raised 8%
   * - ``layer_rc_cap8.tcl``
     - the layout tool's layer RC with the same rise, and the project's own overrides

Banned cells
------------

A master is banned when its name, less the flavour suffix, holds ``xp`` and a number. The names are read
from the Liberty of the five cell families (AO, OA, INVBUF, SIMPLE, SEQ) at SS, TT and FF and from the cell
LEF, in each of the R, L and SL flavours whose cell LEF the flow reads. The installed kit gives 183 banned
masters, 61 in each flavour.

Fillers are excepted. A filler here is ``FILLER`` or ``FILLERxp5`` in any flavour: a spacer with no signal
pin that the finishing step places in empty sites after routing. ``FILLERxp5`` is the only one-site filler,
and without it gaps of an odd number of sites could not be filled. Decap cells (``DECAPx*``) and tap cells
(``TAPCELL*``) are not fillers. They carry no fractional drive, so the ban never reaches them. Note that in
area counts we treat decaps as fillers, since both can be removed to make room, while taps are kept and
counted as placed cells because the floorplan puts them at a fixed pitch for the well ties.

A function is the cell name without its drive (``NAND2xp33`` and ``NAND2x1`` are both ``NAND2``). A banned
master has an allowed drive when a master of the same function and flavour is not banned and its Liberty gives
the same output functions. For 35 functions none exists:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Functions
   * - AOI
     - A2O1A1I, A2O1A1O1I, AOI222, AOI31, AOI311, AOI32, AOI321, AOI322, AOI33, AOI331, AOI332, AOI333
   * - OAI
     - O2A1O1I, OAI211, OAI221, OAI222, OAI31, OAI311, OAI32, OAI321, OAI322, OAI33, OAI331, OAI332,
       OAI333
   * - Wide NAND and NOR
     - NAND4, NAND5, NOR4, NOR5
   * - Others
     - HA (half adder), MAJI, and the delay cells HB1 to HB4

Wire capacitance
----------------

The extraction rules are an OpenRCX rules file. ``LayerCount 10`` numbers the routing layers, 1 to 9 for M1
to M9 and 10 for Pad. Each table belongs to the layer of the wire being extracted (``Metal 7 ...``) and may
name the layers below and above it (``OVER 6 UNDER 8``) as ground planes. A table row holds four numbers:
the spacing to the neighbour in um, the coupling capacitance to that neighbour, the fringe capacitance to
the planes, and the resistance. The script multiplies the second and third numbers by 1.08 in every table of
M1 to M7, in the OVER, UNDER, OVERUNDER and DIAGUNDER tables alike. The RESOVER tables hold only
resistance (two spacings, a third column that is zero or repeats the first spacing, and the resistance) and
are copied unchanged, as are all tables of M8, M9 and Pad.

"Capacitance of M1 to M7" therefore means the capacitance that the extractor books on a wire of M1 to M7,
whatever the wire couples to. For example, an M7 wire under an M8 plane (``Metal 7 OVER 6 UNDER 8``) gets
the rise, while an M8 wire over M7 (``Metal 8 OVER 7``) keeps the kit's value, so where an M7 and an M8 net
cross, only the M7 side of their coupling is raised. This matches the layout tool, whose layer RC also gives
one capacitance per wire layer. Of the 318 tables, 210 are raised.

The layer RC takes the kit's ``set_layer_rc`` values with the capacitance of M1 to M7 raised 8%. Note that
the kit's M1 capacitance is a placeholder of 1e-10 pF/um, which stays negligible. The two ``set_wire_rc``
means (signal and clock) are raised as well, because they average layers within M2 to M7. Via resistance and
the project's own M8 and M9 resistance are unchanged.

The sign-off reads the new rules through a ``[[corner]]`` entry for each of SS, TT and FF with ``rcx`` set to
the raised file. ``make margin-configs`` writes such configurations for both levels from the committed ones.

Checks of the ECO
-----------------

``scripts/eco_checks.py`` compares each level's ECO layout with the frozen one. Each check has a make target
and a fault in ``make own-faults``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Passes when
   * - ``own-eco-banned``
     - no instance of a banned master is placed at either level
   * - ``own-eco-fixed``
     - the die area, the bank's macros and the top's eight bank instances have the frozen master, location,
       orientation and status
   * - ``own-eco-changes``
     - both layouts can be read. It writes the added, removed, resized and moved instances per level as a
       table, with fillers and decaps in rows of their own
