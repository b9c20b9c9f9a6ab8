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
     - Planned cells
     - Macros
   * - Partition
     - ``scache_bank``
     - ``u_bank0`` to ``u_bank7``
     - about 24,000 each
     - two ``fakeram7_64x256``, one ``fakeregfile_64x64``
   * - Top
     - ``scache``
     - one
     - about 17,000 of its own
     - none of its own

Together that is about 210,000 placed cells and 24 macros. The eight banks are one hardened block with no
parameter override, and no bank knows its index. The ports, the registers and the outcome of each case where
requests meet are specified in the Interface document. Here we describe how the design produces them.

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
its write. A store marks the bytes of its byte enables dirty, even where their value does not change, and
a store with no byte enable marks nothing. An atomic marks its 4 or 8 bytes dirty, a CAS32 that fails
included, because its row is written back in either case.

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
     - port register with a two-entry skid, so that ``ready`` is a flop. Decode, alignment check, bank
       select, and the drop of unknown or misaligned requests.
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

A request accepted at edge *n* is in the S1 register after *n*, in the bank's S2 register after *n+1* and
in S3 after *n+2*. The macro captures its row at *n+3*, S5 holds the row after *n+4*, S6 the aligned
bytes after *n+5*, and the output register after *n+6*, so the register file samples the return at
*n+7*. Hit latency is therefore exactly seven cycles, which is also the cache's limit, so no stage is
spare.

Two things add cycles. A bank conflict is a request that meets another slot for the same bank in S2 (the other
port, a fill beat, a late-beat grant or a sweep line). The losing request waits in S1 for a cycle, and its
port waits behind it, because each port keeps its order. The other is a late beat. Atomics, loads that wait
behind a queued store to the same bytes, and loads that miss cannot return on time and come back as late
beats. The grant mechanism below brings late beats out without delaying an on-time hit.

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

Store queue
-----------

A request that cannot return on time waits in the store queue: stores, atomics, a load that overlaps a queued
store or atomic, and a request that misses. The queue has ``STORE_QUEUE_DEPTH`` entries (default 8, legal 4 to
12). Entries for one line are handled strictly in arrival order, and entries for different lines may go out of
order, which keeps stores to hit lines flowing while another line waits for L2. When the queue cannot take
another entry the bank lowers ``req_ready`` early enough to absorb the slots that the top has already
launched.

Read-modify-write
-----------------

A store or atomic rewrites one 256-bit row of one data macro. On a single-port macro, a read and write per
store in strict alternation gives at best 0.34 stores a cycle, because the next store's read collides
with the previous write. We schedule read-modify-writes in pairs instead (read A, read B, write A, write B).
That sustains one store or atomic every two cycles.

Pairing opens a hazard. If store A writes bytes 0 to 7 and store B bytes 8 to 15 of the same row, B reads
the row before A's write lands and would write A's bytes back stale. So the merged row that waits for its
write is forwarded, by {set, way, half}, to every later read of that row until it is written, for stores
and atomics alike. Loads, fills and sweep reads have the macro first in any cycle, and the read-modify-write
engine, replays and victim reads use the free slots.

A store or atomic is performed when its merged row is written. The bank then pulses ``done_valid`` with
the wave, one per cycle, queuing them when several are performed together.

Atomic ALU and bypass
---------------------

The atomic ALU sits next to the data macros and computes the operations of the table above on the 32- or
64-bit word of the merged row. The row forwarding is also the atomic bypass, since the second atomic of a pair
takes its operand from the first one's result in the following cycle, even when both address the same word.
This loop and the tag compare into the macro launch are the bank's critical paths. Atomics return their old
values as late beats.

Miss queue and victim choice
----------------------------

A request whose line is not valid allocates one of four miss entries, unless its line already has one,
in which case it waits in that entry. The victim is an invalid way of the set if there is one, else the
pseudo-LRU way, and a way with a fill pending is skipped. The victim is invalidated at allocation,
so a later store cannot hit a line whose write-back has already been read out. When all four entries are
busy, or all four ways of the set have a fill pending, the new miss stays in the store queue and allocates
later. Stores fetch the whole line first (fetch on write). Hits to other lines go on under a miss.

Write-back, fill and replay
---------------------------

A dirty victim is read out (both halves and its dirty row) and written back on the bank's ``wb_*`` bus
before the read request for the new line goes out on the same bus. The bus is a valid/ready stream in
issue order, separate from the load returns, so a sustained hit stream cannot starve write-backs. Each
half with a dirty byte leaves as two 128-bit parts, bytes 0 to 15 of the half first, each with its 16-bit
byte mask. A half with no dirty byte is skipped, and a clean victim sends nothing.

L2 answers a read with two beats, one per half, which reach the bank as fill slots in S2. Each fill beat
writes its half's macro in its pipeline slot and clears the line's dirty row, because the dirty macro
holds whatever scan or power-up left in it. When both halves are in, the line becomes valid with its tag
and the requests waiting for it replay in arrival order.

Late beats and grants
---------------------

A late beat waits in a two-entry skid at S6, and ``late_valid[P]`` is high while one for port P waits. The
bank sends it only when the top grants a slot. A grant is a kind-3 slot naming port P, and it carries no
request, so the bank puts the oldest late beat for port P on ``rsp_*`` three edges later, exactly where an
on-time load would have been. A grant that finds no late beat leaves its slot empty. So the bank has at most
one beat for any cycle.

Sweep lines
-----------

A sweep slot names a line {set, way} and whether to invalidate it. A line with its dirty summary bit set
is read in that one slot (both data macros and the dirty row) and written back like a victim, then marked
clean. With invalidate set the line also becomes invalid, dirty or not. A clean line produces no
transfer. The bank lowers ``req_ready`` so that its ``wb_*`` buffer cannot overflow, since one dirty line
gives up to four transfers.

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
     - 6
     - the bank's chains. ``scan_out`` is tied to 0 in the RTL and the layout flow stitches the chains.
   * - ``req_ready``
     - out
     - 1
     - when high in a cycle, the top may launch one slot of kind 0 or 2 to this bank in that cycle.
       Kinds 1 and 3 need no ready, and the bank absorbs all slots that arrive.
   * - ``req_valid``
     - in
     - 1
     - a slot arrives (the top's S2 register)
   * - ``req_kind``
     - in
     - 2
     - 0 port request, 1 fill beat, 2 sweep line, 3 late-beat grant
   * - ``req_port``
     - in
     - 1
     - port of a request or a grant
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
     - one pulse per port request at its tag lookup: line valid, or not valid or waiting in the miss
       queue. Replays do not count again.
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1, 1
     - the write-back stream. ``wb_ready`` is a flop in the top.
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
     - nothing valid in the pipeline, the store queue, the miss queue, the late skid or the ``wb_*``
       buffer

Top
===

Request ports
-------------

Each port has an S1 register with a two-entry skid, so ``ready`` is a flop and the sequencer sees no
combinational path from the cache. S1 decodes the opcode, checks the alignment and selects the bank from
``addr[8:6]``. A request with an unknown opcode or a misaligned address is accepted and dropped here, and
the first one after ``STATUS.ERROR`` was last clear is captured for software. ``ready`` is low while the
skid is full, while a sweep holds the ports, for a cycle that the late-beat throttle withholds, and while
the core domain is in reset.

Request crossbar
----------------

S2 gives each bank one slot a cycle, in this order of priority:

#. a fill beat, booked for the L2 response that has arrived
#. a late-beat grant
#. a sweep line
#. the port requests, the older first, with ties alternating between the ports

Port requests and sweep lines go only to a bank whose ``req_ready`` is high. A port whose head request
loses waits, and so does everything behind it, which keeps each port in order and so keeps two accesses
to one address from one port in order. Two requests from the two ports reach the bank in acceptance order,
because the older one wins. Booking the fill beat here, rather than at the macro, is what keeps a fill from
pushing a hit that is already in the bank past seven cycles.

Late-beat throttle
------------------

When a bank shows ``late_valid[P]``, the top withholds one S1 acceptance on port P. That leaves a cycle in
which port P launches nothing from S2, and in that cycle the top sends the bank a grant for port P if the
bank's slot is free. The beat then takes the return slot that the withheld request would have used,
so on-time hits are not delayed, and each late beat costs its port one acceptance. Banks with late
beats for the same port are served in turn. The throttle leaves enough cycles between two grants to one
bank and port for ``late_valid`` to follow.

Ordering counters
-----------------

For each of the 32 waves a counter holds the stores and atomics accepted and not yet performed. It counts
up for each one accepted at S1 and not dropped, and down for each ``done_valid`` of the wave, of which the
eight banks can give eight in a cycle. ``req_store_pending[W]`` is high while wave W's counter is not zero.
It rises in the cycle after the accepting edge, so the bit is set from the handshake itself rather than
from the S1 register. The counters are wide enough for everything that can be outstanding with
``STORE_QUEUE_DEPTH`` at 12.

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
one 256-bit write beat with its 32-bit mask, and inserts the bank bits into the address. Write beats go
ahead of read requests, and a bank's read does not overtake an earlier write-back of that bank, so a line is
always written back before it is read again. Banks take turns within each class. The link holds
``l2_req_*`` steady until L2 accepts it. Response beats are routed by ``l2_rsp_id[4:2]`` to their bank as
fill slots, with ``l2_rsp_id[1:0]`` as the miss entry.

Write-back and invalidate engine
--------------------------------

Software starts the engine with a write to ``CTRL``, which asks to write back all dirty lines, or to write
them back and then invalidate all lines. From the accepted command on, the request ports take no new request.
The engine waits until all wave counters are zero and all banks are idle, then walks the 64 lines of all eight
banks in parallel. Its read side, in the north strip, issues sweep lines into the banks through S2 as their
``req_ready`` allows. Its write side, in the south strip, is a circular beat buffer in front of the L2 link,
written at one pointer from the banks' joined beats and read at another by the link. This split into read and
write command streams with circular pointers and write-over-read priority follows Yu, Chen, Sun and Wu,
*Design and Implementation of the Parallel Transmission Mechanism in the Direct Memory Access Controller*,
sections 3.3 and 3.4.

The link carries one beat a cycle and is the bottleneck. A sweep of 512 fully dirty lines is 1,024 beats, and
to finish within 1,099 cycles from the accepting write the link must carry a beat in 93% of them. That leaves
75 cycles for the command crossing, the wait for idle, the pipeline from the first sweep line to the first
beat, and the last beat. The banks can produce far more than the link takes. Each reads one dirty line every
four cycles, so eight give two lines, or four beats, a cycle. The engine therefore walks the banks in
parallel, and the beat buffer must not run empty once the first beat has arrived. Its depth covers the loop
from its fill level back through the sweep-line issue to the banks' output.

``BUSY`` falls and the ports reopen when L2 has accepted the last beat and all banks are idle again.
``SWEEP_LINES`` counts the lines that had a dirty byte.

Register block
--------------

The AXI4-Lite block sits at the west end of the north strip, on ``clk_axi``. It holds the register map of
the Interface document. The state behind the registers (error capture, sweep state, wave counters, hit and
miss counts) lives in the core domain, and the block reads it across a synchronous crossing. A ``clk_axi``
signal lasts two ``clk`` cycles, so a command crosses as a toggle and is taken once.

Either domain can be reset alone, and a toggle whose two ends were cleared apart would look like a new
command. So while one end of a toggle is in reset it copies the other end, and a reset of one domain never
starts a sweep or clears a flag.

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
``clk`` on its port, and all paths between the two domains are timed as synchronous paths. There are no
synchronizers between them.

Each domain has a reset, ``rst_n`` and ``rst_axi_n``, both active low. A reset asserts asynchronously and is
released through a two-flop synchronizer in that domain (``scache_reset_sync``), built from ``DFFASRHQNx1``
cells. All other flops reset synchronously from the synchronized reset. Each ready output is ANDed with the
synchronized reset behind it, so no port takes a transfer at an edge where its reset is asserted. The macro
contents are not reset, and nothing depends on them after reset, because all lines start invalid and each fill
clears its dirty row.

A reset of one domain alone leaves the other running:

* ``rst_n`` alone clears the core domain. All lines become invalid, dirty data is lost, the queues and all
  counters are cleared, returns in flight are lost and a running sweep is abandoned. The AXI block holds
  ``awready``, ``wready`` and ``arready`` low until the core domain is out of reset, so no register access is
  taken meanwhile.
* ``rst_axi_n`` alone clears the AXI block's handshake state. The request ports, the counters, the error
  capture and a running sweep carry on.

The L2 link belongs to the core domain. While ``rst_n`` is asserted the L2 side drops all outstanding
responses for this cache, so no response to a read issued before the reset can arrive after it and fill a new
line that reuses the ID. The Interface document lists what each port shows during either reset.

The modes are ``func`` and ``shift``. Scan is full. All flops are on chains except the four synchronizer
flops, which stay off because the kit's scan flops have no reset pin. Chains stay within one clock domain and
hold at most about 1,000 flops each.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Level
     - Chains
     - Domain
     - Ports
   * - each bank
     - 6
     - ``clk``
     - bank ``scan_in[5:0]``, ``scan_out[5:0]``
   * - top, core domain
     - 7
     - ``clk``
     - top bits 48 to 54
   * - top, register block
     - 1
     - ``clk_axi``
     - top bit 55

That makes 56 chains at the top. The RTL ties all ``scan_out`` bits to 0, and the layout flow swaps the flops
for scan flops and stitches the chains by location after a first global placement. Clock gating is used
throughout, always through ``scache_clock_gate``, which wraps the kit's ICG cell and holds its test enable on
``scan_en`` so that gated clocks run during shift.

Floorplan
=========

Bank floorplan
--------------

Our first estimate is 0.13 um\ :sup:`2` per cell with scan and the clock tree, so a bank of 24,000 cells
needs about 3,100 um\ :sup:`2` of cells. The macros add 3,346 um\ :sup:`2` (two data macros of 33.25 x 46.8
um and one dirty macro of 8.36 x 28.0 um). At 54% utilization the core is about 11,940 um\ :sup:`2`, which in
a 1:1.5 outline (width to height) gives about 90 x 135 um. The first synthesis replaces the estimate with
the real cell area.

The data macros stand one above the other on the west edge, with the dirty macro below them near the south
edge. Together they are 121.6 um tall, which leaves room for their halos in 135 um. All their pins are on one
side, on M4, so they are mirrored to face the logic to the east. The edges follow the data flow:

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

Top floorplan
-------------

The banks stand in two rows of four, banks 0 to 3 above banks 4 to 7, all in one orientation, with plain
channels of at most 12 um between them. Four banks and three channels are at most 4 x 90 + 3 x 12 = 396 um
wide, and two rows and a channel are 2 x 135 + 12 = 282 um tall. A north strip holds the request ports, the
request crossbar, the ordering counters, the engine's read side and, at its west end, the AXI block. A south
strip holds the return crossbar, the engine's write side and, at its east end, the L2 link. With strips of
about 24 um each, the die is near 400 x 330 um, close to square. The top's 17,000 cells need only about
2,200 um\ :sup:`2`, so the strips are sized by their pins and by the buses that fan out over the array, not by
cell area. Repeaters for the long runs sit in the channels and strips.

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

Banks route on M1 to M5 and expose their supply as M5 straps. The top routes on M1 to M7, with vertical runs
over the banks on M7 and horizontal runs on M6, and joins the bank straps from M6. M8 and M9 carry only
power.

The static IR drop is limited to 2% per rail, and because the drops of the two levels add, the budget is
split as 0.4% inside the bank and 1.6% in the top. The bank gets the small share because its supply has at
most about half its width to travel from its M5 straps, while the top's grid spans the die. The analysis
takes 3 mW for each data macro and 1.5 mW for each dirty macro, and the activity of the bench's workload run
for the cells. The top is fed at points on its M9 straps on a 50 um grid, as the chip's grid will feed it.

Clock plan
==========

``clk`` enters on the west edge and runs to the centroid of the eight bank clock pins. The pins are at the
middle of each bank's north edge, so the centroid lies in the middle vertical channel, halfway between the two
rows of pins. From there an H-tree branches up and down the middle channel to the two pin rows, which run
along the north strip and along the channel between the rows, then left and right to the channels between
banks 0 and 1, 2 and 3, 4 and 5, 6 and 7, and from each of those to its two banks. All branch points fall in a
channel or the strip.

The top's flops are balanced against the bank's insertion delay taken from its timing view, so a top register
and a bank register see the same clock. In the bank the macros' clock pins are tapped about 40 ps ahead of
the registers that drive them. That covers most of the macros' 50 ps hold check with few buffers on the 670
macro inputs of each bank. The cost is that the tag compare into the macro launch, which is already critical,
loses the same 40 ps, and the macro read path, which has room, gains it. If S4 does not close at the first
placed run, the tap is reduced before any logic is changed. Flat timing across both levels confirms the
balance at all eight bank positions.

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

``STORE_QUEUE_DEPTH`` is the one parameter that moves the cell count, and it is set once, after the first
synthesis, so that the placed total comes nearest 210,000 cells. The placed total is eight banks plus the top,
each counted as synthesized cells plus what placement adds (the clock tree, scan, hold buffers and repair).
The hold buffers alone are large, because the 670 macro inputs of each bank need them at FF, and the Design
review document (DR10) counts at least 2,300 added cells per bank. We take the cells per queue entry from two
syntheses at different depths. Since each entry is placed eight times, one step of the depth moves the total
by eight times the entry's cells. The depth in the legal range whose predicted total is nearest 210,000 is
chosen, and the first placed run then measures the real allowance and checks the choice against it. The
sustained store rate under misses follows the depth, and the bench reports it.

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
   * - ``sweep_cycles``
     - from the accepting write of a sweep of 512 fully dirty lines to the last beat L2 accepts, with
       ``l2_req_ready`` always high
   * - ``store_rate_under_misses``
     - stores one bank accepts per cycle in a stream of store misses to distinct lines. It has no bound and
       records the effect of ``STORE_QUEUE_DEPTH``.

Scripts in the project check what the command does not: utilization, channel width, the SLVT share (at
most 32% of cells), clock skew and insertion delay at each bank position, flat timing across both levels, a
scan shift simulation through each chain, a four-state simulation in which no control output is unknown
after reset, the count of banned cells and the ECO counts. The bank's ordering and replay protocol is also
model-checked in Murphi, outside CI, and the Model checking document gives what the models cover.

Technology change
=================

After first sign-off the kit update bans fractional-drive logic cells, fillers excepted, and raises the wire
capacitance of M1 to M7 by 8%. The installed kit has 61 such cells with the suffixes xp2, xp25, xp33, xp5,
xp67 and xp75, so the ban covers all cell names with ``xp`` and a number. A script derives the updated
views from the installed kit at build time.

The frozen design is built with the installed kit, fractional drives included, and keeps setup margin for the
extra capacitance. A plain swap cannot remove the banned cells, because 35 functions exist only in fractional
drives, among them the half adder ``HAxp5``, the hold buffers ``HB1xp67`` to ``HB4xp67``, ``NAND4xp25`` and
``OAI211xp5``. The ECO is therefore a script on the frozen database at each level. It remaps each banned
instance by function to allowed cells, proves the result equal to the frozen netlist, repairs timing under the
new RC and routes incrementally. Outline, pins, macro placement and bank positions stay fixed, and each
level's ECO sign-off configuration has the same limits with a ``[frozen]`` table of what must not move. The
result must show no banned instance, and the changed instances are counted per level as added, removed and
resized.
