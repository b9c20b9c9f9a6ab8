===============================
Matapedia-SDC integration notes
===============================

The GPU places 48 copies of ``scache``, one for each pair of compute units. Each copy is a hardened block
of 426.1 x 354.2 um that contains eight identical copies of the hardened bank ``scache_bank``. Requests
come in at the north edge, returns leave at the south edge, the L2 link is on the east edge, and the
clocks, resets, scan and the AXI4-Lite port are on the west edge. The ports and their behaviour are in the
Interface document. These notes cover what the chip around the block must provide.

Clocks
======

``clk_axi`` must be ``clk`` divided by two, with its rising edges aligned to rising edges of ``clk``. The
block's constraints declare it a generated clock of ``clk`` on the ``clk_axi`` port, so all paths between the
two domains are timed as synchronous paths and no signal crosses between them through a synchronizer. A chip
SDC must declare it the same way (``create_generated_clock -divide_by 2`` with ``clk`` as its source). Taking
``clk_axi`` from any other source, even at the same frequency, breaks the design, because its crossings would
then be asynchronous.

Both clocks arrive at the block's pins as if with the same latency. Any skew between them at the pins comes
straight off the slack of the crossing paths, so the chip's tree should balance the two pins of each copy.
About 20 registers cross between the clocks as plain synchronous paths, and the hand-off Liberty does not
carry them, so the chip cannot check them otherwise. The worst setup and hold slack of those paths in the
flat timing of the delivered layouts (``make own-flat-timing`` on the clean-checkout build of commit
``8b10ccb``, before and after the kit-update ECO) give the skew that the block allows:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk_axi`` later than ``clk``, before the ECO
     - ``clk_axi`` earlier than ``clk``, before the ECO
     - ``clk_axi`` later than ``clk``, after the ECO
     - ``clk_axi`` earlier than ``clk``, after the ECO
   * - SS
     - at most 20.4 ps
     - at most 72.3 ps
     - at most 44.6 ps
     - at most 93.3 ps
   * - FF
     - at most 14.2 ps
     - at most 15.0 ps
     - at most 27.3 ps
     - at most 23.1 ps

So ``clk_axi`` may arrive at most 14.2 ps later and 15.0 ps earlier than ``clk`` at the pins of the layout
before the ECO, and at most 27.3 ps later and 23.1 ps earlier at the pins of the layout after it. In each
case the hold of the crossing paths at FF sets the bound.
In shift mode both clocks run at 100 MHz and no chain crosses between them.

Resets
======

``rst_n`` and ``rst_axi_n`` are active low and may change at any time. The block synchronizes them with
three synchronizers: ``rst_n`` on ``clk``, ``rst_axi_n`` on ``clk_axi``, and ``rst_n`` once more on
``clk_axi`` for the AXI ready outputs. Each is two flops that assert asynchronously and two plain flops after
them, so the domain sees the reset assert and release at its clock's edges. The ports stop taking transfers
from the third edge of their clock after the reset falls, and after the reset rises the request ports open
within 5 edges of ``clk`` and the AXI port within 5 edges of ``clk_axi``. Either reset may be asserted alone,
and the Interface document, section Resets, gives what each does to the other domain. A reset pulse must last
at least one period of its clock. At power-up both are held low until the clocks have run for at least four
edges, since the last two flops of each synchronizer have no reset of their own.

A core reset invalidates all lines, and dirty data is lost with it. If L2 must keep the data, software
writes ``CTRL`` = 0x1 and waits for ``STATUS.BUSY`` to read 0 before asserting ``rst_n``.

The L2 side has one duty that the block cannot take over. While ``rst_n`` is asserted it must drop all
responses still outstanding for this copy, and it must not send any of them after the reset. This includes a
read that L2 accepts at the first three ``clk`` edges after ``rst_n`` falls, even when a short pulse has
already ended by then (Interface document, section Resets). The block reuses its five-bit read IDs after a
reset, so a late response to an old read would fill a new line with the wrong data. The other duties of the L2
side are listed in the Interface document, section L2 link.

Sequencer
=========

The block keeps accesses to one address in order, but a load is not held for a store to another address. When
a wave needs a load to follow its stores elsewhere, for example a flag read after a buffer was written, the
sequencer waits until ``req_store_pending`` bit W is sampled low and then issues the load. The bit rises in
the cycle after a store or atomic is accepted, so the sequencer can sample it from the edge after the wave's
last store and needs no delay of its own.

Returns come back out of request order, so each outstanding load and atomic needs a distinct pair of wave and
destination register. A request with an unknown opcode or a misaligned address does not return, and its
register is not written. The sequencer must not issue one, and ``STATUS.ERROR`` should be treated as a fault.

Register file
=============

The return ports have no ready. The scalar register file must take a write on each port in each cycle,
both ports in the same cycle, and possibly for the same wave. The block gives no cycle of warning, and a
beat that is not taken is lost.

Scan
====

Scan is full and has 72 chains, shifted at 100 MHz with ``scan_en`` high and both resets held released. Each
chain stays in one clock domain, and the Specification, section Clocks, resets and modes, gives the number of
flops on each chain of the delivered netlists. The six reset synchronizer flops are not on any chain. The
block's constraints give ``scan_in`` and ``scan_out`` 40% of the ``clk`` period as input and output delay,
which is 4 ns in shift, and the tester's timing must fit in the rest.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - ``scan_in`` and ``scan_out`` bits
     - Domain
     - Chain
   * - 8\ *b* + *k*, for *b* = 0 to 7 and *k* = 0 to 7
     - ``clk``
     - chain *k* of bank *b* (``u_bank``\ *b*)
   * - 64 to 70
     - ``clk``
     - the top's core-domain chains 0 to 6
   * - 71
     - ``clk_axi``
     - the top's register block chain

For example, bits 24 to 31 are the eight chains of bank 3. The RTL ties all ``scan_out`` bits to 0, and the
chains exist only in the netlists after layout, which are the ones to hand to pattern generation. The order
of the flops in each chain comes from the layout flow, which orders each level's chains again by clock leaf
after the clock tree is built, and at the top groups the leaves of each clock tap.

Where a top chain passes from one tap's leaves to another's, a lockup latch (``scan_lockup_``\ *n*, a
``DLLx1`` open while the clock is low) sits between the launching flop's ``QN`` and the next flop's ``SI``,
clocked from the launching flop's leaf. The latch adds no shift stage, so pattern generation must treat it as
a transparent lockup element and not as a scan cell. It holds no functional state and is outside every
functional path while ``scan_en`` is low.

Hand-off views
==============

The Makefile builds all views from a clean checkout and the installed tools. ``make handoff`` collects the
views of the frozen design in ``build/handoff/frozen/LEVEL/`` and the views after the technology-change ECO
in ``build/handoff/eco/LEVEL/``, for LEVEL = ``scache_bank`` and ``scache``. ``build/handoff/eco/scripts``
holds the ECO's scripts and sign-off configurations, and ``build/handoff/eco/banned_masters.txt`` the list of
masters that the kit update bans, as ``make kit-update`` derived it from the installed kit. Release 1.0 is
the build of commit ``0b2471f``, and the README says which sign-offs it passes.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - File
     - Notes
   * - GDS
     - ``LEVEL.gds``
     - the top's includes the banks. The kit's SRAM macros have no layout and appear as empty cells.
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins and blockages
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing view for each corner
   * - Netlist
     - ``LEVEL.v``
     - after layout, with the scan chains stitched. The top's instantiates ``scache_bank``.
   * - SPEF
     - ``LEVEL.spef``
     - extracted parasitics, for flat timing
   * - SDC
     - ``LEVEL.sdc``
     - constraints of both modes in ps and fF. The environment variable ``SIGNOFF_MODE`` must name the mode,
       ``func`` or ``shift``. Without it the file gives the layout flow's setup, which puts no case analysis
       on ``scan_en`` and is not the signed-off ``func`` mode. The file sources ``/opt/signoff/sdc.tcl`` of
       the installed sign-off command, whose ``at_mean_arrival`` gives the port delays their reference
       register, so it needs that file and an OpenROAD or OpenSTA session. The netlist, Liberty and SPEF
       must be loaded before it, with ``clock_tree_built`` set to 1, or the port delays count from the ideal
       clock edge.

What the chip sees change in the ECO
------------------------------------

The ECO keeps the outline, the pins and their order, the macro placement, the bank positions and the clock
tree, but for the masters of some of the top's delay chain buffers, which it swaps between SLVT and LVT to keep
the top's registers within the clock plan's bound under the new wire values (listed in the ECO's
``clock_trim.txt``). A chip floorplan made with the frozen LEF therefore stays valid, and the ECO checks that the bank's LEF has the
same outline and pins. Inside, every cell of a fractional drive is replaced by allowed cells of the same
function, and timing is repaired under the raised wire capacitance. For the chip this means:

* The netlists hold no banned master. Registers keep their names, and the equivalence checker proves each
  level's ECO netlist equal to its frozen netlist. Gate and net names of the remapped logic are new.
* The scan chains keep their flops, lockup latches and order, so patterns generated on the frozen netlists
  stay valid.
* The Liberty views and SPEF change, since cells and wire capacitance changed. Chip timing must use the ECO
  views and extract with the raised rules.
* The GDS changes inside the outline only.

The figures that rest on the SRAMs' typical-only views are estimates.

Physical integration
====================

The block routes signals on M1 to M7 over its whole outline, and its power grid uses M8 and M9. It is fed at
points on its M9 straps on a 50 um grid. The block takes 2% static IR drop per rail for itself, from those
points down, so the chip's grid must budget its drop to the feed points separately.

Every bank copy is identical. There is no parameter override and no logic that depends on a bank's position,
and no bank knows its index. The top inserts the bank bits into each address that leaves for L2 and routes
each fill by its ID, so one set of bank views serves all eight positions.
