===========================
Matapedia-SDC design review
===========================

The plan of Matapedia-SDC was reviewed before any design work, against the requirements alone. The review
worked concrete cases through the plan step by step: area and pin counts against the floorplan, timing
budgets across the level boundary and the corners, the clock and power plans, and the design's hazards.
It reported only faults it could show with a failing case. Every finding below was checked against the plan
and the kit, and the Specification document now carries its fix. Later work that changes the architecture
is reviewed the same way, and its findings go under Found later.

Coverage names the bench run (``+test=NAME``, with ``+seed=2`` for the random run), the model run or the
flow run that exercises the fix, and its result. Flow runs are named as in the runs record. The bench results
are from the twelve runs on the RTL, which all pass. DR9 and DR11 rest on flow steps that have not been run
yet.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1. Row forwarding in read-modify-write
     - Store A writes bytes 0 to 7 and store B bytes 8 to 15 of one half line. B reads the row before A's
       write lands and writes the whole 256-bit row back, so A's bytes are lost while their dirty bits stay
       set. Two atomics on different words of one row fail the same way if only the ALU result is bypassed.
     - high
     - The merged row waiting for its write is forwarded by {set, way, half} to every later read of that
       row, for stores and atomics alike.
     - ``+test=stores`` and ``+test=atomics``: back-to-back stores and atomics to different bytes and words
       of one row, checked against the reference model. Both pass.
   * - DR2. Store rate on a single-port macro
     - With read, write, read, write, each store's read meets the previous write. The best schedule without
       reading ahead gives 0.34 stores a cycle against the 0.5 required.
     - high
     - Read-modify-writes go in pairs (read A, read B, write A, write B), with the forwarding of DR1.
     - ``+test=stores``, figure ``bank_stores_per_cycle`` from a store stream to one half of one bank.
       Passes with 0.500.
   * - DR3. Write-backs starved by a hit stream
     - One response bus per bank carried load data, write-back beats and L2 reads. A hit every cycle leaves
       it no free slot, so a dirty eviction waits as long as the stream lasts, or the hits lose their seven
       cycles.
     - high
     - A separate ``wb_*`` bus per bank, in 128-bit transfers, carries write-back data and L2 read requests
       in issue order.
     - ``+test=misses``: a dirty-victim miss under a sustained hit stream, checking hit latency and that the
       miss completes. Passes, and ``hit_latency_cycles`` is 7 in the misses and hits runs.
   * - DR4. Late returns on a port without ready
     - A replay after a miss meets an on-time hit for the same port at S7, so one of them is late. Priority
       alone cannot free a slot while the port issues every cycle.
     - medium
     - On-time hits win at S7, and a bank holding a late beat for port P makes the top withhold one S1
       acceptance on P.
     - ``+test=misses``: a miss on port 0, then hits to the other seven banks every cycle, figure
       ``hit_latency_cycles``. Passes with 7, as does ``+test=hits``.
   * - DR5. Ordering rules that contradict each other
     - The plan held a load of wave W at S2 while W had a store in another bank, yet let a load to another
       line of the same bank pass the store. One program then behaved differently by bank, and the hold
       stalled a whole port behind a miss.
     - high
     - Accesses to one address are performed in arrival order for every wave, a load is never held for a
       store to another address, and ``req_store_pending`` tells the sequencer when a wave's stores are
       performed.
     - ``+test=ordering``: store then load to the same and to another address, in the same and in another
       bank, with the pending bit checked against the model. Passes.
   * - DR6. Transfers accepted during reset
     - A synchronizer built of scan flops, which have no reset pin in ASAP7, and synchronously reset ready
       flops left ``req0_ready`` high for two edges after ``rst_n`` fell. Two requests were taken and then
       lost.
     - high
     - Synchronizers of ``DFFASRHQNx1`` cells kept off the scan chains, and every ready gated by the
       synchronized resets. The AXI readies take the core reset through a third synchronizer, on
       ``clk_axi``.
     - ``+test=resets``: each reset alone in mid-traffic, an assertion that no handshake completes while a
       reset is asserted, and an access in the first cycle after each reset ends. Passes.
   * - DR7. Stale L2 response after a core reset alone
     - A read with ID 9 is outstanding when ``rst_n`` asserts. After the release the same ID goes to a new
       miss, and the old response fills the new line with the wrong data.
     - high
     - The L2 link belongs to the core reset domain, and the L2 side drops outstanding responses while
       ``rst_n`` is asserted. The Interface document states the duty and the bench's L2 model keeps it.
     - ``+test=resets``: a core reset with reads outstanding, then misses that reuse the IDs, checked against
       the model. Passes.
   * - DR8. Fill beats delaying hits
     - A fill beat given priority at the macro pushed a conflict-free hit from seven cycles to eight.
     - high
     - The top books each fill beat into the bank's S2 slot, and a request that meets it there is a bank
       conflict with a one-cycle wait.
     - ``+test=misses``: hits to one half while fills for another line of the same bank arrive, figure
       ``hit_latency_cycles``. Passes with 7, as does ``+test=hits``.
   * - DR9. The technology-change ECO cannot be a plain swap
     - The kit has 61 sub-unit drive cells with the suffixes xp2, xp25, xp33, xp5, xp67 and xp75, and 35
       functions exist only in those drives, among them ``HAxp5``, ``HB1xp67`` to ``HB4xp67``,
       ``NAND4xp25`` and ``OAI211xp5``.
     - high
     - The ban matches ``xp`` and a number, fillers excepted. The ECO remaps by function, proves the result
       equal and counts the instances added, removed and resized. The ``[frozen]`` table keeps ports, pins,
       pin order and outline, and a project script checks macro and bank positions.
     - The ECO run at each level, with a banned-cell count of zero, the equivalence proof and the ECO
       sign-off. Not yet run.
   * - DR10. Cell budget counted before placement
     - The target counts placed cells. The 670 macro inputs of each bank need hold buffers at FF and scan
       adds more, at least 2,300 cells a bank, which a depth set before they are counted cannot make up.
     - medium
     - ``STORE_QUEUE_DEPTH`` is set from the first synthesis with an allowance for placement, the clock tree
       and hold repair, measured at the first placed run. The macro clocks are tapped about 40 ps early to
       cut the hold buffers.
     - The first synthesis (runs record, Bank: first synthesis, outline and placement) and the first routed
       bank (runs record, Bank: clock tree, route, GDS and sign-off). The routed bank has 493 hold buffers
       and none on a macro input, and its placement adds 3,640 cells to its synthesis, which is the
       allowance used to set ``STORE_QUEUE_DEPTH`` to 4. Passes.
   * - DR11. Clock tree that cannot be balanced
     - With the bank clock pins on the north edges and the root at the die centre, the pins of the two rows
       lie 6 um and 141 um from the root.
     - medium
     - Bank clock pins at the middle of the north edge, and an H-tree rooted at the centroid of those pins
       with its branch points in the channels.
     - Skew and insertion delay from the project's clock-tree script at every bank position, and the
       flat-timing script across both levels. Not yet run, because the top's clock tree and flat timing
       have not been run.

Found later
===========

Rows are added here, in the same form as above, as faults are found in later work.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12. Victim chosen under an in-flight read-modify-write
     - A store to a line that has just been filled issues its read. In the same cycle a waiting miss to
       another line of the set takes the store's way as its victim, because the planned rule skipped only
       ways with a fill pending. Two cycles later the store writes its merged row into a way that now
       belongs to the new line, so either the store's data or the new line's fill is lost. The pipeline
       model found it.
     - high
     - A way is busy, and never a victim, while a miss entry holds it or a hit to its line still waits in
       the store queue, which includes a read-modify-write between its read and its write.
     - The pipeline model runs ``pipeline`` and ``pipeline-wide``, which pass with the rule, and the variant
       ``pipeline-victim-with-rmw``, which must fail with ``store written into a line that has left the
       cache``. No directed bench case exists for it.
   * - DR13. Control outputs unknown after reset
     - In the four-state simulation, with the valids low and every data and address input unknown,
       ``req_store_pending`` and ``l2_req_write`` were still unknown after both resets were released. A
       wave count left non-zero by the reset never returns to zero, so a wave that waits for its bit would
       wait forever.
     - high
     - The wave counts' clock gate is opened while ``rst_n`` is asserted, so the gated count flops take
       their reset. The kind of each beat in the L2 link's buffer, which drives ``l2_req_write``, is held
       in a flop with a reset.
     - The four-state reset simulation (``make check-reset-x``), which passes on the RTL.

Smaller points folded in
========================

The review also led to these changes, which need no row:

* The victim is invalidated when its miss entry is allocated, so a store cannot hit a line whose write-back
  has already been read out.
* The victim choice skips ways with a fill pending.
* Each fill clears the line's dirty row, because the dirty macro holds scan data or power-up values.
* The request ports stop taking requests as soon as a sweep command is accepted, so that the wave counters
  can reach zero.
* The hit and miss counts run in the core domain.
* Vertical runs over the banks use M7, since M6 is horizontal.
* The IR budget moved to 0.4% in the bank and 1.6% in the top, because a top share of 1.5% was judged at
  risk.

Second review of the plan
=========================

A second reading of the plan against the requirements gave five more cases, each worked by hand. Each now
has a directed case in the bench, named as ``+test=NAME`` and run inside the bench run given, and each
case's check was seen to fail on a deliberately wrong expectation. Four were already handled by the design
as built and pass without change; the fifth failed and was fixed.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR14. Victim beside a queued store or a waiting replay
     - A store hits way 0 and waits behind other stores while loads hit ways 1 and 2 of the set, so the
       pseudo-LRU points at way 0. A miss in the set then takes way 0, because the plan skipped only ways
       with a fill pending, and the store writes into the new line or is lost. A request waiting to replay
       after its fill is exposed the same way.
     - high
     - Already handled by the rule of DR12 as built: a way is busy while any request to its line waits in
       the store queue with its way known (a hit, a replay after its fill, a read-modify-write), and a miss
       with no free way waits. The Specification now names the replay too.
     - ``victims`` in ``+test=misses``: stores and atomics behind 0 to 3 stores, hits that turn the
       pseudo-LRU to their way, then a miss; a starved replay the same way. Loads and a write-back sweep
       find each store once in its line. Passes.
   * - DR15. Invalidate ahead of accepted loads
     - On a clean, idle cache a load that will miss is accepted one cycle before the invalidate command.
       The ordering counters count only stores and atomics, so if the engine tested them and the banks'
       ``idle`` alone it would finish before the load's fill, which would then leave a valid line after
       the command.
     - high
     - Already handled: the engine also waits for empty skids and S2, a bank's ``idle`` covers its S2
       register and its miss, and the conditions must hold for four cycles, which covers the registered
       flags' delay.
     - ``invalidate`` in ``+test=sweep``: load and command 3 edges apart either way, at both phases of
       ``clk_axi``; after another cache changes the line in L2 a new load fetches the new bytes. Passes.
   * - DR16. Old dirty mask after a write-back without invalidate
     - A line's bytes 0 to 7 are written back and the line stays valid. If its dirty row were cleared only
       on a fill, a later store of byte 8 would send bytes 0 to 8 at the next write-back and overwrite what
       another cache had since written to bytes 0 to 7 in L2.
     - high
     - Already handled: a sweep read-out clears the line's dirty row with its summary bit. The
       Specification now states what follows for a later store.
     - ``writeback`` in ``+test=sweep``: the second write-back sends one beat with mask 0x100 and L2 keeps
       the other cache's bytes. Passes.
   * - DR17. Late beat starved by the other port
     - A late beat for port 0 waits in bank 0 while port 1 sends bank 0 a hit in every cycle. If the
       withheld acceptance freed only return port 0, bank 0's single ``rsp_*`` output would carry port 1's
       on-time hit in that slot and the late beat could wait for as long as port 1 streams.
     - high
     - Already handled: a grant is a slot of the bank's own in S2, ahead of both ports, so port 1's hit to
       that bank meets a bank conflict and the bank's output is free for the late beat. The Specification
       now gives the bound of 31 cycles from the line's last fill beat.
     - ``late`` in ``+test=misses``: 3,000 cycles of both streams with six misses; every late beat returned
       19 cycles after its fill, every other hit of port 0 in 7. Passes.
   * - DR18. Reset assertion between edges
     - A reset input falls just before an edge while the domain runs. The synchronizer's output fell at
       once, into the data inputs of synchronously reset flops and into the ready gating, so flops of one
       domain could clear at different edges or go metastable, and a half-cleared AXI command could start a
       sweep or leave the request ports closed. Timing analysis and RTL simulation both passed it.
     - high
     - Two plain flops after each synchronizer, in its own domain, drive the synchronous resets and the
       ready gating, so assertion reaches the domain at an edge. The ports stop from the third edge after
       the reset falls and open within five edges after it rises (Interface document, Resets).
     - ``reset_phases`` in ``+test=resets``: each reset falls and rises alone at eight points between edges
       under traffic; no output moves between edges of its own clock and no sweep starts. Failed on the
       earlier RTL ("an AXI output changed at 264.625 ns, between edges of clk_axi"), passes now; the
       four-state reset simulation passes too.

Closure before the kit update
=============================

Closing both levels for the kit update raised six more points. Each changed the design, its layout scripts
or its checks, and each is covered by a run or a check that was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR19. Top registers hung on taps in the middle channel
     - The strips' registers had no tree of their own and were balanced to the banks on placement
       estimates. On the routed top they spread over 106 ps at SS, the banks came 37 to 39 ps after them
       against the clock plan's 30 ps, and S1 at the north edge sat up to 90 ps after the mean arrival, so
       each north input carried up to six delay cells of hold repair.
     - medium
     - Trunks for the north and south strips with a repeater every 50 um, zone taps by gate class, a
       balance to the bank's view on global routes and again on extracted wires at SS and FF. The
       Specification (Clock plan) now bounds the top registers at 10 ps from the mean at FF and 15 ps at SS.
     - ``make own-clocks``: banks within 30 ps of the top's mean, and the new item on the top registers,
       which the fault ``clocks-top-offsets`` fails. The bound is still missed by 106 registers at SS and
       700 at FF (runs record, Top: a clock tree for the top's own registers).
   * - DR20. Hold repair built from banned cells
     - The top's hold repair used 5,021 fractional-drive ``HB`` delay cells, all of which the kit update
       bans, and under the raised wire capacitance a setup path through one of them missed by 8.7 ps.
     - medium
     - The top's repairs take whole-drive cells only, in the frozen flow already, and the ECO remaps the
       rest by function (Specification, Kit update).
     - Margin read on both frozen levels (runs record, Kit update: margin of the frozen layouts under the
       new RC), and ``own-eco-banned`` on the ECO layouts.
   * - DR21. Bank utilization band wider than the target
     - The floorplan check accepted 50 to 62% where the plan asks for 54%, so an outline that was 7% loose
       would have passed, and the figure of record was a depth-8 one.
     - low
     - The Specification (Bank floorplan) counts the 54% on the placed bank, cells and taps with the
       macros over the core, and the check holds it to 53 to 55%. The delivered bank reads 54.0%.
     - ``make check-floorplan-bank``, and the fault ``cells-dropped`` in ``make check-faults``.
   * - DR22. Store queue paths that a small depth never uses
     - The allocation retry pick and the wait for a merge buffer were said to be unused at depth 4, with no
       argument and no check. If a sequence reached them, nothing in the bench would notice.
     - low
     - The Specification (Store queue sizing) derives the bound of ``STORE_QUEUE_DEPTH`` - 1 queued entries
       ahead of a request in S3. At the delivered depth of 5 that bound lets both paths act, and the same
       section gives what ends each wait.
     - ``full_queue`` in ``+test=misses`` holds the bound at the ports at depth 5. No run has been shown to
       reach the allocation retry or the merge-buffer wait.
   * - DR23. Bank register skew that grows in routing
     - The bank's tree, balanced to 9.7 ps on the tree builder's estimates at any bound from 5 to 20 ps,
       routed at 21.3 ps at SS against the clock plan's 20 ps. Only the upper half of the tree's levels got
       the double-spacing rule, so the trunks of the gated branches routed with 17% more capacitance than
       priced and the ruled trunks with 5% less.
     - medium
     - Every level of the tree above the registers gets the rule, set with the clock's routing layers before
       the tree is built, and the repair at global route keeps 20 ps of setup margin.
     - ``make own-clocks`` on the routed bank, whose skew item the fault ``clocks`` fails (runs record, Bank:
       register clock skew on the routed bank), and the whole bank sign-off.
   * - DR24. ECO cells legalized where the frozen bank is densest
     - Remapped in place, the larger allowed cells filled the logic beside the data macros' pins, already at
       80 to 90% in the frozen bank, to over 90% in 10 um tiles, and the detailed router left 4,545 markers
       there. A partial placement blockage of 65% beside the pins, tried on the frozen bank, emptied that
       strip entirely and the frozen route failed with 22,056 markers.
     - low
     - The ECO's place stage spreads the remapped cells around the locked unchanged ones before
       legalizing, and the route stage lets the router go on while its count falls. The top's ECO also
       holds the port nets, since its setup repair had moved loads of five ports onto them.
     - The bank's ECO routes clean, and both ECO sign-offs judge routing, DRC and the port buffers (runs
       record, Bank: kit-update ECO).

Closure of the top for release 1.1
==================================

Closing the top's clock, scan and hold for release 1.1 raised eight more points. Each changed the design, its
layout scripts or its checks, and each is covered by a run or a check that was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR25. Hold margin that padded every shift path
     - Release 1.0's top carried 10,026 hold buffers, a fifth of its placed cells: 4,052 on input ports,
       3,923 on scan shift paths, 826 at the banks' boundary and 1,225 between the top's registers. The
       repair on extracted wires kept 20 ps of hold in hand on every path, while a shift path between two
       flops of one leaf keeps only about 14 ps at FF, and the buffers put in on placement estimates and global
       routes stayed after the later balances moved the clocks.
     - medium
     - Hold is repaired once, on extracted wires after the last balance, with 5 ps in hand and 12 ps more on
       the inputs, whose extra margin rests on a sign-off reading 12 ps below the layout tool's.
     - ``scripts/hold_buffers.tcl`` counts the buffers by class, and the top's sign-off judges hold in both
       modes at every corner (runs record, Top: closure for release 1.1).
   * - DR26. Scan chains crossing between clock taps
     - Ordered by leaf alone, a top chain ran through the leaves of 10 to 41 taps, and two taps may lie
       20 ps apart at FF within the clock plan's bound. Each crossing needed a row of hold buffers, and with a
       5 ps margin one of them was read 1.3 ps short by sign-off.
     - medium
     - Chains are ordered by tap, then by leaf, and a lockup latch takes each remaining crossing between taps
       (139 on the top). The latches are listed in the sign-off configuration.
     - ``make own-scan-shift``, whose tracer passes through the latches and whose fault cuts a chain, and
       the sign-off's hold check on the latches' paths.
   * - DR27. Banks early against the top's registers
     - The balance counted a bank's registers at the view's latest clock tree path, which flat timing of the
       routed bank reads 13 ps later than the registers' mean. The banks sat 12 to 17 ps before the top's
       mean, which the bank-to-top paths and the chains leaving the banks paid for in hold.
     - low
     - The balances count the banks 13 ps earlier than the view gives, and the banks now sit within 4 ps of
       the top's mean at SS and FF.
     - ``make own-clocks``, whose bank items the fault ``clocks`` fails.
   * - DR28. East margin gates late at FF
     - Copies of the L2 link's fill and response gates in the east margin hung on the south strip's taps by
       runs of 100 to 160 um of wire. On time at SS, their registers came out up to 22 ps late at FF, where
       wire delay does not shrink with the cells.
     - medium
     - The east margin is a zone of its own, fed from the spine ahead of the strips, with repeaters on
       every run to a tap more than 50 um away, and classes split where their sinks lie more than 40 um
       apart along a strip.
     - ``make own-clocks``. The clock plan's bound is still missed by a few taps (``signoff/pending``).
   * - DR29. Dirty macro read rule not written down
     - A mutant that holds the dirty macro's read enable high survived, since no output changes. The
       specification did not say when the macro is read, so nothing could test it.
     - low
     - The specification (Tags and macros) reads the dirty macro only when a line read-out takes it. A
       second bench binds a read counter to each dirty macro and checks it against the L2 write beats, and
       the top's sign-off runs it.
     - The fault ``dirty_read_always`` of ``make bench-faults``, and the sign-off's mutant runs, which now
       catch that mutant.
   * - DR30. Equivalent mutant whose proof outlasts the sign-off's limit
     - The atomic ALU mutant (``signed_compare`` with ``op[4]`` stuck at 1) takes 282 s of CPU to prove equal,
       and the sign-off's proof stops at 20 s whatever ``patience`` says, so it counts as a survivor.
     - low
     - The equivalence checker proves the mutated bank equal to the bank's RTL in 14 s.
     - ``make eq-mutant-alu``, and ``make eq-mutant-alu-fault``, in which a mutant of ``wide`` must be refused
       with a difference.
   * - DR31. Taps balanced at SS that part at FF
     - In release 1.1's first layout the taps at the ends of the longest runs sat early at SS and late at FF
       at once: 68 of the top's 5,128 registers lay outside the clock plan's bound at SS and 139 at FF, and
       492 at FF after the ECO. A stage of the trunk's runs gave 0.65 of its SS delay at FF and a delay
       buffer 0.57, a half's buffer drove runs to taps up to 107 um away, and taps later than nine tenths of
       the registers were left late. Whole buffers move both corners of a tap at once.
     - medium
     - Each tap hangs on its strip's trunk buffer nearest to it, the runs have a repeater every 35 um, the
       chains are SLVT, every tap is raised to the latest, the balance on extracted wires judges each tap by
       its earliest and latest registers at both corners, and a fine trim swaps chain buffers between their
       SLVT and LVT masters. The ECO trims again under its new wire values, and its frozen table excepts
       the chain buffers.
     - ``make own-clocks`` and the ECO's own checks, whose fault ``clocks-top-offsets`` fails the bound (runs
       record, Top: the register bound met).
   * - DR32. Long-net slew read lower in the layout session than at sign-off
     - In release 1.1's second cut the top after the ECO failed sign-off's slew limit on one pin, 330.9 ps
       against 320 at SS, where the ECO's session had read 285.8 ps. Both extractions give the net the same
       resistance and capacitance, but sign-off's cuts it into 25 resistors and the session's into 81, and
       the same timer reads the first 45 ps slower at the far end.
     - medium
     - The ECO top's repair on extracted wires holds data slews to 272 ps, 85% of the limit, which flags
       that pin among 170. The frozen levels' flows do not hold that margin; their sign-offs passed.
     - The sign-off's ``electrical`` check, seen to fail on the second cut's ECO top (runs record, Release:
       the frozen layout and the kit-update ECO, section Release 1.1, second cut), and its run on the ECO
       with the bound.

