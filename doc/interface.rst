=======================
Matapedia-SDC interface
=======================

From the outside, Matapedia-SDC is a cache with two request ports from the sequencer, two return ports to
the scalar register file, a link to L2 and a small AXI4-Lite register block. Everything runs on ``clk``
except the register block, which runs on ``clk_axi``. This document gives what can be seen at those ports
and registers, including the outcome wherever two requests meet on one address or resource, so that the
design can be verified from it. How the design produces this behaviour is in the Specification document.

Ports
=====

Signals are sampled and launched at the rising edge of their clock. Throughout, N cycles after edge *n*
means that the signal is sampled at edge *n* + N, as for returns. A transfer on a valid/ready pair happens
at a rising edge where both are high.

North edge, from the sequencer
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - a request is offered on port 0 or 1
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - the port can take a request at this edge. Driven by a flop and ANDed with the synchronized core
       reset.
   * - ``reqP_addr``
     - in
     - 40
     - byte address
   * - ``reqP_data``
     - in
     - 64
     - store data, or the operand of an atomic
   * - ``reqP_be``
     - in
     - 8
     - byte enables of a store within its aligned doubleword. Other operations ignore it.
   * - ``reqP_op``
     - in
     - 5
     - opcode
   * - ``reqP_wave``
     - in
     - 5
     - wave 0 to 31
   * - ``reqP_dest``
     - in
     - 7
     - destination register, returned unchanged
   * - ``req_store_pending``
     - out
     - 32
     - bit W is high while wave W has a store or atomic accepted and not yet performed

South edge, to the scalar register file
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ret0_valid``, ``ret1_valid``
     - out
     - 1
     - one return beat in this cycle. There is no ready.
   * - ``retP_wave``
     - out
     - 5
     - wave of the request
   * - ``retP_dest``
     - out
     - 7
     - destination register of the request
   * - ``retP_data``
     - out
     - 256
     - returned data

``retP_wave``, ``retP_dest`` and ``retP_data`` carry meaning only while ``retP_valid`` is high. Between
beats they keep the values of the last beat, so the data bus toggles only when a beat arrives. The
exceptions are scan shifting and the edge where a core reset takes hold, which can load a beat while it
clears ``retP_valid``.

East edge, to L2
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - a request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - L2 takes the request at this edge
   * - ``l2_req_write``
     - out
     - 1
     - 1 for a write-back beat, 0 for a line read
   * - ``l2_req_addr``
     - out
     - 35
     - address of a 32-byte half line, equal to byte address [39:5]. A read names its line with bit 0 at 0.
   * - ``l2_req_data``
     - out
     - 256
     - write data, byte *i* of the half in bits 8\ *i*\ +7 to 8\ *i*
   * - ``l2_req_mask``
     - out
     - 32
     - bit *i* set when byte *i* of the half is written. 0 for a read.
   * - ``l2_req_id``
     - out
     - 5
     - a read's ID {bank[2:0], miss entry[1:0]}, or {bank, 2'b00} for a write
   * - ``l2_rsp_valid``
     - in
     - 1
     - a response beat arrives
   * - ``l2_rsp_ready``
     - out
     - 1
     - high whenever the core domain is out of reset
   * - ``l2_rsp_id``
     - in
     - 5
     - ID of the read this beat answers
   * - ``l2_rsp_half``
     - in
     - 1
     - half of the line that the beat carries
   * - ``l2_rsp_data``
     - in
     - 256
     - the half line, laid out as ``l2_req_data``

West edge, control, clocks and scan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 8 8 46

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``clk_axi``
     - in
     - 1
     - register block clock, ``clk`` divided by two with rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous assertion
   * - ``rst_axi_n``
     - in
     - 1
     - ``clk_axi`` domain reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - scan chains, listed in the Integration notes
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data channel

The AXI4-Lite port has no protection signals and runs entirely on ``clk_axi``.

Requests
========

Handshake
---------

A request transfers at a rising edge of ``clk`` where ``reqP_valid`` and ``reqP_ready`` are both high. As on
AXI, the sequencer holds ``valid`` and all fields steady from the cycle ``valid`` rises until the transfer,
and does not wait for ``ready`` before raising ``valid``. ``ready`` may fall without a transfer. It is low
while the port's two-entry input buffer is full, for one cycle for each late beat that waits for the port
(at most once in three cycles), while a sweep holds the ports (see Sweep), and while the core domain is in
reset. It rises in the cycle the core reset synchronizer releases.

A request entering at port P returns at port P. Returns are matched to requests by wave and destination, and
the cache does not check them, so the sequencer gives each outstanding load and atomic a distinct pair.

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 14 22

   * - ``reqP_op``
     - Operation
     - Size
     - Alignment
     - Return
   * - 0x00
     - LOAD4
     - 4
     - 4
     - the bytes
   * - 0x01
     - LOAD8
     - 8
     - 8
     - the bytes
   * - 0x02
     - LOAD16
     - 16
     - 16
     - the bytes
   * - 0x03
     - LOAD32
     - 32
     - 32
     - the bytes
   * - 0x04
     - STORE
     - bytes of ``be``
     - none
     - nothing
   * - 0x05
     - SWAP32
     - 4
     - 4
     - old value
   * - 0x06
     - SWAP64
     - 8
     - 8
     - old value
   * - 0x07
     - CAS32
     - 4
     - 4
     - old value
   * - 0x08 to 0x0F
     - unknown
     -
     -
     - nothing
   * - 0x10 to 0x17
     - ADD32, AND32, OR32, XOR32, SMIN32, SMAX32, UMIN32, UMAX32
     - 4
     - 4
     - old value
   * - 0x18 to 0x1F
     - ADD64, AND64, OR64, XOR64, SMIN64, SMAX64, UMIN64, UMAX64
     - 8
     - 8
     - old value

What each operation does to memory is given in the Specification document, section Operations. A STORE writes
the bytes selected by ``be`` within the doubleword at ``addr[39:3]``, so ``addr[2:0]`` is ignored and a STORE
cannot be misaligned. A STORE with ``be`` at zero is legal and changes nothing, but it still counts as pending
until performed. A 32-bit atomic takes its operand from ``data[31:0]`` and a 64-bit one from ``data[63:0]``.
CAS32 compares with ``data[31:0]`` and writes ``data[63:32]``.

Returns
-------

A load returns its bytes from bit 0 upwards, the byte at ``addr`` in ``retP_data[7:0]``, and the bits above
its size are 0. An atomic returns the old value in ``retP_data[31:0]`` or ``[63:0]``, with the other bits 0.
Stores return nothing. Returns of one port come back out of request order whenever a miss, a wait behind a
store or an atomic makes one late.

Bad requests
------------

A request with an unknown opcode, or a load or atomic whose address is not a multiple of its size, is accepted
and then dropped. It has no effect on the cache, on ``req_store_pending`` or on any register count, and it
does not return. Instead ``STATUS.ERROR`` is set one ``clk`` edge after the acceptance, and if it was clear,
``ERROR_ADDR_LO`` and ``ERROR_ADDR_HI`` capture the request. Bad requests are taken in acceptance order, so if
two are accepted at one edge while ``ERROR`` is clear, port 0's is captured. A bad request accepted at or
after the edge that performs a clearing write sets ``ERROR`` again and is captured, and one accepted before
that edge is cleared.

Latency and throughput
======================

A load returns exactly 7 cycles after acceptance (accepted at edge *n*, ``retP_valid`` sampled high at edge
*n+7*) when all of these hold:

* its line is valid and not waiting for a fill
* its bank is ready, and no other slot wins the bank in the cycle after acceptance (a request of the other
  port, a fill beat, a late-beat grant or a sweep line)
* no older store or atomic to any of its bytes is still waiting to be written in the bank

Each such conflict costs the load one cycle. A bank also drops its ready for one cycle after three cycles in
which its queued stores, replays or evictions found no free macro cycle, so that a steady load stream cannot
starve them, and a load that this delays counts as meeting a conflict too. A queued store delays no load to
other bytes of its line. Atomics, loads behind a queued store to the same bytes, and
loads that miss return later than 7 cycles as late beats. A miss has no upper bound, since it waits for L2.
A late beat for port P goes back in a return slot of port P that would carry nothing: that of a later request
of port P to its bank that returns nothing on time (a store, an atomic, a miss, or a load behind a queued store
to its bytes), or that of a cycle in which port P sends nothing while a store or atomic of the other port
enters the bank. A late beat that no such slot carries makes the cache withhold one acceptance on port P, so
that beat costs its port one request slot.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Throughput
     - Rate
   * - requests accepted per port
     - one per cycle while ``ready`` is high
   * - loads accepted by one bank
     - one per cycle
   * - stores or atomics accepted by one bank
     - one per two cycles, sustained, from one port or from both
   * - return beats, both ports together
     - two per cycle (64 bytes with LOAD32)
   * - sweep of 512 fully dirty lines (1,024 beats), with ``l2_req_ready`` always high
     - at most 1,099 cycles from the accepting ``CTRL`` write to the last L2 write handshake

When a bank's queues are full it stops taking requests. A port whose next request goes to that bank then
waits, and so does everything behind it on that port.

Load hit, edge by edge
----------------------

Port 0 sends LOAD8 at 0x2AC8 (bank 3, set 5, tag 1, byte 8) for wave 3, register 17. The line is in way 2
and nothing else is going on in bank 3.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Seen at the ports, and inside
   * - *n*
     - ``req0_valid`` and ``req0_ready`` are high, so the request is accepted
   * - *n+1*
     - bank 3's S2 register holds it
   * - *n+2*
     - bank 3's input register holds it
   * - *n+3*
     - the tag of set 5 has matched in way 2, and data macro 0 captures row {5, 2}, which is row 22
   * - *n+4*
     - the bank's read register holds row 22
   * - *n+5*
     - the bank's response register holds bytes 8 to 15 of the line in bits [63:0]
   * - *n+6*
     - the output register is loaded, and ``ret0_valid`` rises with ``ret0_wave`` = 3, ``ret0_dest`` = 17 and
       the eight bytes in ``ret0_data[63:0]``, the other bits 0
   * - *n+7*
     - the register file samples the beat. ``ret0_valid`` falls unless another beat follows.

Ordering
========

These rules hold across both ports and all waves.

* Accesses to one byte address are performed in the order in which their requests were accepted.
* A load returns the bytes as left by every store or atomic to those bytes accepted before it, and by none
  accepted after it.
* Two requests accepted at the same edge on different ports to overlapping bytes may be performed in either
  order. Each is performed whole, so a load sees all of a store's bytes or none of them.
* A load is never held for a store to another address.

``req_store_pending[W]`` rises in the cycle after a store or atomic of wave W is accepted, so it is sampled
high at edge *n+1* for an acceptance at *n*. It falls once all stores and atomics of the wave are performed,
which means written in the line. If the bit is sampled low at edge *m*, all stores and atomics of wave W
accepted before *m* are performed, and a load of any address accepted at *m* or later sees its bytes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both ports to one bank in one cycle
     - The older request goes first, and a tie alternates between the ports. The other waits at least a cycle
       in its port, with the port's later requests behind it. Both complete.
   * - Both ports to the same bytes at one edge
     - The order is free. Two loads return the same bytes. A load and a store give the load all or none of the
       store's bytes. Two stores leave all overlapping bytes from the same one of them. Two atomics on one
       word are performed one after the other, and their old values show that order.
   * - Store, then load of the same bytes, same port and wave
     - The load returns the store's bytes. It may return late, behind the store.
   * - Store, then load of the same bytes, other wave or other port
     - The load returns the store's bytes, since acceptance order decides whatever the wave or port.
   * - Load, then store of the same bytes
     - The load returns the bytes as they were before the store.
   * - Loads and stores to different addresses
     - No order between them. A load does not wait for a store elsewhere, and its return may come before
       the store is performed. The sequencer uses ``req_store_pending`` when it needs an order.
   * - Atomics back to back on one row
     - Performed in acceptance order at one every two cycles. The second sees the first's result, on the
       same word or another, and both return their old values as late beats.
   * - A fill beat and a hit in one bank
     - The fill beat takes the bank's slot. A request reaching the bank in that cycle waits one cycle. A hit
       already inside the bank is not delayed.
   * - A miss, then hits to other lines
     - The hits go on and keep the 7-cycle latency apart from conflicts. Requests to the missing line wait
       with it and replay in acceptance order after the fill.
   * - A request to a line that is being filled
     - It counts as a miss, waits for the fill and returns late.
   * - A sweep command with traffic in flight
     - Requests accepted before the ports close complete normally, loads return, and stores and atomics are
       performed and included in the sweep. Requests offered later wait with ``ready`` low until the sweep
       ends.
   * - A second command during a sweep
     - Its write gets OKAY, and its sweep bits are ignored. The running sweep goes on unchanged.
   * - L2 holds ``l2_req_ready`` low
     - The cache holds ``l2_req_*`` steady. Hits to valid lines go on. Misses and write-backs wait, the
       banks' queues fill, and then the ports wait. Nothing is lost or reordered. The sweep bound does not
       apply.
   * - ``rst_n`` alone
     - See Resets. Everything in the core domain is lost, and the register block stalls.
   * - ``rst_axi_n`` alone
     - See Resets. Request traffic and a running sweep are not disturbed.
   * - Core reset with L2 reads outstanding
     - Their returns are lost. L2 drops the responses, so a new miss after the reset can reuse the ID
       safely.

L2 link
=======

The cache holds ``l2_req_valid`` and all ``l2_req_*`` fields steady from the cycle ``valid`` rises until L2
accepts it, except that a core reset removes the request. A miss reads the whole line with one read request.
A dirty line is written back as one write beat for each half that has a dirty byte, with the mask of its dirty
bytes, and a half with no dirty byte is skipped. The data of bytes whose mask bit is 0 is undefined, and so is
``l2_req_data`` for a read. While no request is held, ``l2_req_write``, ``l2_req_mask`` and ``l2_req_data``
carry the fields of the last beat at the head of the buffer and mean nothing, so L2 must look at them only
while ``l2_req_valid`` is high.

The cache keeps these orders at the link:

* a dirty victim's write beats go out before the read of the new line for that bank
* write beats go ahead of read requests when both are waiting
* each bank's requests keep its issue order

At most 32 reads are outstanding, one for each ID. The L2 side must:

* perform requests in the order it accepts them
* answer each read with exactly two beats, one for each half, in either order, with any latency, and
  possibly interleaved with beats of other IDs
* send no beat for an ID that has no read outstanding, and no half twice
* ignore the data of bytes whose mask bit is 0
* drop all outstanding responses for this cache while ``rst_n`` is asserted

Responses are not back-pressured. ``l2_rsp_ready`` is high whenever the core domain is out of reset.

Registers
=========

The register block is an AXI4-Lite slave on ``clk_axi`` with a 12-bit address and 32-bit data. It accepts
write address and write data in either order or together, performs the write at the edge where it has both
and the write response channel is free, and then responds. It takes one read at a time. ``axi_rvalid``
rises at the first ``clk_axi`` edge after the AR handshake, so it is sampled high at the second, and the data
are the registers' values just before that first edge. The register is selected by ``addr[11:2]``, and
``addr[1:0]`` is ignored. ``wstrb`` is ignored as well, so each write is a whole-register write.

A mapped offset answers OKAY (2'b00). A write to a read-only register is ignored. An unmapped offset
answers SLVERR (2'b10), with read data 0, and a write to it is ignored. The handshakes stall, with
``axi_awready``, ``axi_wready`` and ``axi_arready`` low, while either reset is active and until its
synchronizer on ``clk_axi`` releases (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 13 18 9 10 50

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - bit 0 WRITEBACK, bit 1 INVALIDATE, bit 2 CLEAR_COUNTS. Reads return 0.
   * - 0x004
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 BUSY (R), bit 1 PORTS_HELD (R), bit 8 ERROR (R, write 1 to clear)
   * - 0x008
     - ``ERROR_ADDR_LO``
     - R
     - 0
     - [31:0] address [31:0] of the captured bad request
   * - 0x00C
     - ``ERROR_ADDR_HI``
     - R
     - 0
     - [7:0] address [39:32], [12:8] wave, [20:16] opcode
   * - 0x010
     - ``SWEEP_LINES``
     - R
     - 0
     - lines with a dirty byte written back by the last sweep
   * - 0x0FC
     - ``ID``
     - R
     - 0x5344_4301
     - constant
   * - 0x100 + 4W
     - ``WAVE_PENDING[W]``
     - R
     - 0
     - stores and atomics of wave W accepted and not yet performed, W = 0 to 31
   * - 0x200 + 8B
     - ``BANK_HITS[B]``
     - R
     - 0
     - 32-bit count of port requests to bank B that found their line valid, B = 0 to 7
   * - 0x204 + 8B
     - ``BANK_MISSES[B]``
     - R
     - 0
     - 32-bit count of port requests to bank B that did not

Bits not named read 0. Offsets not in the table are unmapped, for example 0x014 to 0x0F8,
0x180 to 0x1FC and 0x240 upwards.

Field rules:

* ``CTRL``. WRITEBACK writes back all dirty lines and leaves them valid and clean. INVALIDATE writes back all
  dirty lines and then invalidates all lines, clean or dirty, and wins if both bits are set. A write with
  sweep bits set while ``BUSY`` is 1 has no sweep effect. CLEAR_COUNTS zeroes all ``BANK_HITS`` and
  ``BANK_MISSES`` and acts even during a sweep. The clear covers the requests accepted up to the fourth
  ``clk`` edge before the edge that performs the write, and later ones are counted. A request delayed in its
  port counts here as accepted one edge later for each cycle of delay.
* ``STATUS``. ``BUSY`` and ``PORTS_HELD`` read 1 from the write response of an accepted sweep command until
  the sweep has ended. Both are 0 afterwards. Writing 1 to bit 8 clears ``ERROR``, and other written bits have
  no effect.
* ``SWEEP_LINES`` is cleared when a sweep command is accepted, counts during the sweep and holds its final
  value once ``BUSY`` is 0.
* ``WAVE_PENDING[W]`` counts the same events as ``req_store_pending[W]``, in an 8-bit count read
  zero-extended. The bit is high while the count is not zero, though the two may differ by a cycle.
* ``BANK_HITS`` and ``BANK_MISSES`` count loads, stores and atomics once each, at their lookup in the bank.
  A request that finds its line waiting for a fill counts as a miss. Replays, sweep lines and dropped bad
  requests are not counted. A count reads one cycle behind its lookup, and both counts wrap at 2\ :sup:`32`.

All registers but ``ID`` hold core-domain state. ``rst_n`` returns each to its reset value, and
``rst_axi_n`` changes none of them.

Sweep
=====

The request ports close when a sweep command is accepted. A request can still be accepted at the ``clk`` edge
that performs the ``CTRL`` write, where its address and data are in and the B channel is free, and at the next
one, and ``req0_ready`` and ``req1_ready`` are low at each edge from the second one after it until the sweep
ends. The cache waits until all stores and atomics are performed and all banks have been idle for four cycles
in a row, while loads already accepted return as usual. Then it writes back each line that has a dirty byte,
as on the L2 link above, in any order of lines, with half 0 of a line before its half 1. No reads go to L2
during a sweep. The sweep ends once L2 has accepted the last beat and the banks have been idle for four cycles
again. ``BUSY`` and ``PORTS_HELD`` fall, and the ports reopen, at that edge. A sweep with no dirty line sends
nothing and ends after the walk.

Example. Before the sweep, port 0 has stored 8 bytes at 0x2AC8 (``be`` = 0xFF), and port 1 has stored
``be`` = 0x0F at 0x4000 and ``be`` = 0xF0 at 0x4038. No other line is dirty. Software writes ``CTRL`` =
0x1, and the cache sends three write beats in some order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``l2_req_addr``
     - ``l2_req_mask``
     - ``l2_req_id``
     - Line and half
   * - 0x156
     - 0x0000_FF00
     - 0x0C
     - 0x2AC0, bank 3, half 0, bytes 8 to 15
   * - 0x200
     - 0x0000_000F
     - 0x00
     - 0x4000, bank 0, half 0, bytes 0 to 3
   * - 0x201
     - 0xF000_0000
     - 0x00
     - 0x4000, bank 0, half 1, bytes 60 to 63

Afterwards ``SWEEP_LINES`` reads 2, and both lines are still valid and now clean, so a later load of 0x2AC8
hits. Had software written ``CTRL`` = 0x2, the same beats would go out and all lines would be invalid
afterwards.

Resets
======

Each reset input may fall at any time. Its synchronizer asserts at once, and two more flops carry the
reset to the domain at its clock's edges (see the Specification, Clocks, resets and modes), so no output
moves between edges. Counting *e1* as the first rising edge of the domain's clock after the reset input
falls, a port may still take a transfer at *e1* and *e2*, and takes none from *e3* on while the reset lasts.
The AXI port also takes none while the core domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - ``rst_n`` alone
     - ``rst_axi_n`` alone
   * - Low after *e2*
     - ``req0_ready``, ``req1_ready``, ``l2_rsp_ready``; ``axi_awready``, ``axi_wready``, ``axi_arready``
       already after the first ``clk_axi`` edge after ``rst_n`` falls, which is *e1* or *e2*
     - ``axi_awready``, ``axi_wready``, ``axi_arready``
   * - Low after *e3*
     - ``ret0_valid``, ``ret1_valid``, ``l2_req_valid``, ``req_store_pending``
     - ``axi_bvalid``, ``axi_rvalid``
   * - Until
     - the core synchronizer releases, at most 5 rising edges of ``clk`` after ``rst_n`` rises. The AXI
       readies follow a copy of ``rst_n`` synchronized to ``clk_axi`` and rise within 5 rising edges of
       ``clk_axi`` after ``rst_n`` rises, after the core domain has left its reset.
     - the synchronizer releases, at most 5 rising edges of ``clk_axi`` after ``rst_axi_n`` rises
   * - Lost
     - all lines (they become invalid, dirty data included), queued and in-flight requests, returns not yet
       given, a running sweep, all counts and counters, and the error capture, including what was
       taken at *e1* to *e3*. A beat sampled up to *e3* counts as given.
     - AXI transactions in progress. A write performed at *e2* or earlier still takes effect.
   * - The other domain
     - The register block keeps its state and stalls its handshakes. A response owed for a transfer
       taken before the reset is still given. Registers read their reset values afterwards.
     - Request ports, L2 link, counters, ``STATUS.ERROR`` and a running sweep carry on. A reset of the AXI
       domain does not start a sweep.
   * - First access after
     - A request offered when ``ready`` rises is accepted at the next edge and finds an empty cache.
     - An AXI transfer offered when the readies rise is taken normally.

While ``rst_n`` is asserted the L2 side drops all outstanding responses for this cache. That includes a
read that L2 accepts at *e1* to *e3*. A request that is presented but not accepted when the reset
takes hold is withdrawn, so ``l2_req_valid`` falls without a transfer.
