Specification
=============

boreray-dpc is the descriptor and resource-constant prefetch cache of a GPU compute unit. Before a wave is launched, its bind-table walker reads the wave's descriptor table, fetches the descriptors that the table points to into a 16 KB cache, and records which scalar registers (SGPRs) each descriptor dword must preload. Once every fetch of the wave has returned, the launch gate sends those dwords out on the preload ports and grants the wave. Running waves also issue scalar loads, which the same cache serves. The block is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C, 5% on-chip variation), and the chip holds 96 of them.

The behaviour at the ports and registers is given in the interface document (section Interface). This document gives the structure, the pipeline, the clocks and the physical plan. The floorplan document derives the sizes, margins and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - units
     - macros
     - cells (planned)
   * - ``dpc_bank``
     - 4
     - lane arbiter, request and tag stages, codeword compare and way select, data and check read, SEC-DED correct, dword aligner, response queue, MSHRs and miss queue, fill staging with SEC-DED encode, valid and LRU flops
     - 2 x fakeram_32x46 (tags), 2 x fakeram7_64x256 (data), 1 x fakeregfile_64x64 (check)
     - 18,500 each
   * - ``dpc_walker``
     - 1
     - bind-table walker, launch gate (slot allocator, fetch counters, age matrix, release), preload sequencer, grant queue
     - fakeregfile_64x64 (wave records), fakeregfile_128x64 (preload map)
     - 14,000
   * - ``boreray_dpc``
     - top
     - request crossbar, return crossbar and preload registers, fill port, AXI4-Lite registers, clock divider, reset synchronizers
     - none of its own
     - 34,500

The planned cells were corrected after the build of commit 96c1b1a, from 21,000 a bank, 19,000 for the walker and 10,000 for the top (113,000 in all) to about 153,000 in all, and again for release 1.2, whose hold margins follow the correlation in the floorplan document (Hold margins), to about 122,000 in all. The table below gives the counts of ``make signoff`` at commit 03dedcd. Counts are of standard cells, tie cells included. Macros, partitions, and tap, fill and decap cells are not counted.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - after global placement
     - routed
     - reason for the planned size
   * - ``dpc_bank``
     - 14,931
     - 14,898
     - 18,421
     - the layout adds about 3,500 cells, 1,000 of them hold buffers (7,700 up to release 1.1)
   * - ``dpc_walker``
     - 12,092
     - 12,078
     - 13,866
     - with 32 slots the walker synthesizes to fewer cells than planned, and the layout adds about 1,800, 330 of them hold buffers
   * - ``boreray_dpc``
     - 20,516
     - 21,619
     - 34,196
     - the response and fill request stages took the top to about 6,100 flops, and the layout adds about 13,700 cells, mostly buffers on the wires across the die
   * - total, four banks
     - 92,332
     - 93,289
     - 121,746
     -

The launch gate has ``WAVES`` = 32 slots, which sets its counters, its age matrix and the slot width. ``WAVES`` may lie from 24 to 40, and 32 is chosen for size. Trial syntheses of the walker at commit 04fe25e with ``WAVES`` alone changed gave 9,774 standard cells at 24 slots, 12,090 at 32 and 15,532 at 40 (no layout was run at 24 or 40). The size grows faster than the slot count, because the age matrix holds a flop for each pair of slots. With the quarter that the layout adds, 40 slots would exceed the walker's former plan of 19,000 cells, while 32 slots leave a margin and are the most that a five-bit slot number holds. Every SRAM, clock gate and synchronizer is instantiated through a wrapper module (``dpc_sram_tag``, ``dpc_sram_data``, ``dpc_rf_64x64``, ``dpc_rf_128x64``, ``dpc_clock_gate``, ``dpc_sync``). The simulation models of the macros are the project's own, because the kit's models of these four macros are stubs, have other ports, or OR their writes.

Addressing and memories
-----------------------

Addresses are 48-bit byte addresses qualified by a 4-bit VMID, and a line is 64 bytes. ``addr[7:6]`` selects the bank. Inside a bank, ``addr[12:8]`` is the set (32 sets of two ways), ``addr[47:13]`` the 35-bit tag, ``addr[5]`` the half-line and ``addr[4:2]`` the dword.

.. list-table::
   :header-rows: 1

   * - memory
     - row
     - word
   * - tag, way w (32x46)
     - set
     - (46,39) SEC-DED codeword of {VMID, tag}
   * - data, half h (64x256)
     - {set, way}
     - dwords 8h to 8h+7 of the line
   * - check (64x64)
     - {set, way}
     - eight (72,64) SEC-DED check bytes, one per 64-bit granule
   * - wave records (64x64)
     - wave slot
     - wave tag, VMID, map head and count, error flag
   * - preload map (128x64)
     - entry
     - descriptor address [47:2], dword count, first SGPR, next entry

The 64 valid bits and 32 LRU bits of a bank are flops, so that a core reset clears them in one cycle. A lookup encodes its {VMID, tag} into a codeword in the request stage and compares codewords, so the SEC-DED check of the tag is off the critical path. A stored tag with a flipped bit never matches. The syndrome check in the next stage counts the error and clears the valid bit of that way. The preload map is a pool of 128 entries, linked per wave and allocated from a free bitmap.

Bank pipeline
-------------

A bank accepts one lookup per cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - stage
   * - 0
     - port
     - scalar-load handshake, request captured in the top's input register
   * - 1
     - top, bank
     - lane arbitration, bank request register, codeword encode
   * - 2
     - bank
     - tag read
   * - 3
     - bank
     - codeword compare, way select, data and check read address
   * - 4
     - bank
     - data and check registered
   * - 5
     - bank
     - SEC-DED correct
   * - 6
     - bank
     - aligner, response queue
   * - 7
     - top
     - response stage register
   * - 8
     - top
     - return crossbar, preload output register
   * - 9
     - port
     - preload valid

An uncontended hit returns in 9 cycles, the most allowed. The architecture keeps one cycle to spare for a register on the longest route, and this design spends it on the response route: each bank's response is registered at the top before the return crossbar selects it, so that the wire from a bank's response pins to the north strip (up to about 360 um, from the lower row) and the crossbar's selection lie in different cycles. The request route keeps one cycle: its input registers drive the lanes from flops, with no read multiplexer (see Top). The choice follows the top's layout timing, in which about 700 endpoints of the preload output registers missed setup on the route from the lower banks, against about 70 bank request pins on the request route.

The path from the tag macro to the data macro's address is the closure risk of the block. Of the 909 ps cycle, 27 ps go to uncertainty, 240 ps to the tag macro's clock-to-output (218 ps in its typical-only Liberty with the 10% derate) and 55 ps to the data macro's setup. That leaves about 587 ps for the compare, the way select, the chip select and the wire between the macros. The registers of the request, tag and compare stages are clock-gated by stage valid, so a stage can also be held by its enable.

Each bank arbitrates among three lanes (scalar load 0, scalar load 1 and the walker) round-robin, with fills first and replays second. Each lane and the fill bus enter the bank through a one-entry skid register, so the bank's ready outputs come from registers and a stall inside the bank never reaches the top in the same cycle. A bank accepts a lookup only while its response queue has room for every read in flight and its miss queue has an entry for every lookup in flight. Fetches read only the tags and answer with a done event to the launch gate instead of a response.

Misses and fills
----------------

A miss allocates one of four MSHRs and parks in an eight-entry miss queue. A miss first compares its line with every MSHR and with any fill in the tag or compare stage. On a match it parks on that MSHR, or replays if the MSHR is retiring, and it never sends a second fill request. A miss that finds no free MSHR parks without one and replays when an MSHR retires. An MSHR retires two cycles after its fill's tag write, once every lookup that read the tags before that write has passed the compare stage, so a lookup that read the tags just before its line's fill is never lost. Only those lookups replay on a retiring MSHR. A miss of the line after that allocates a new MSHR, so a tag that was stored with a flipped bit is fetched again instead of replaying without end. The fill port's round-robin arbiter sends the fill request. The fill return lands in the top's two-entry return buffer and crosses to the bank on the shared fill bus.

A fill takes one slot of the tag stage, in which it writes the tag and sets the valid bit. Its data and check bits leave the SEC-DED encoder one cycle later and wait in a one-entry fill write buffer. They are written into both data macros and the check macro in the first cycle whose data stage carries no read, at the earliest two cycles after the tag write. The victim is never a way whose fill still has parked requests to replay. A fill whose set has both ways held waits in the bank's fill input register, and the fills behind it to that bank wait in the return buffer, keeping their credits. Parked requests replay right after their fill, ahead of new lookups, and a replay compares the tags again like any lookup.

A fill that the L2 returns with its error bit set is installed as poisoned. A poison flop per line, beside the valid bit, records it, and the check bits are written as for any line. A poison pattern in the check bits was considered first, but a single-bit upset in the check bits could turn it into a correctable syndrome. Every read of a poisoned line returns ``err``, which the preload port and the grant carry, and it is counted apart from SRAM errors.

Fill write collision and the two revisions
------------------------------------------

The first replay after a fill reads the new tag and reaches the data stage in the cycle in which the fill write buffer wants the data port. A lookup that hits the line being filled in that cycle (its set and way equal those of the pending fill write) cannot read it yet.

- In revision A, the released netlist, the lookup is replayed as a miss without a new fill request, and the fill data is written in that cycle. The line's way stays held against eviction until every request of the fill, the replayed one included, has completed.
- In revision B, a late change, the bank compares the lookup's set and way with the pending fill write and holds the front of the pipeline for one cycle: the request and tag stages keep their contents through their existing enables, the tag macros' chip select drops so that they keep the held lookup's words, the compare stage takes a bubble, and no lane, replay or miss-queue grant is taken. The data macros do the buffered fill write in that cycle, and the lookup compares again and reads the new line in the next. No fill can arrive in the hold cycle, because a fill is taken only while the fill write buffer is empty and a hold needs a pending write. The change is about 80 gates and one register a bank (the register carries the compare stage's error flags over the hold), and it shortens the first replay after every fill by one replay round.

Revision B is delivered as an ECO on the routed revision A database. The clock tree is frozen, at most 200 cells a bank may be added or moved, and new flops join existing clock-tree leaves and scan chains. Both revisions are delivered and signed off.

Walker and launch gate
----------------------

The gate accepts a launch request while a wave slot and enough map entries are free. The walker reads the table through the cache. For each entry it issues one fetch per line that the descriptor touches and writes one map entry per half-line. Each slot has an outstanding-fetch counter. Up to four done events a cycle (one a bank) decrement them. A wave is ready when its walk is complete and its counter is zero, and the oldest ready wave, by an age matrix in flops, is released. The loop from the last done event through the counter, the zero detect and the age-matrix pick to the release register stays in one cycle.

The walker issues a table read only while it has room reserved for its response, so it always accepts its responses and a bank's response queue never waits on the walker's lane. The preload sequencer reads a released wave's map entries and issues one preload read a cycle on the walker's lane, so launch preloads reach at most 8 dwords a cycle. A preload read that misses, because its line was evicted, fetches the line again. The grant is raised only after the wave's last preload has been accepted on its preload port, and then the slot and its map entries are freed.

Top
---

The request crossbar registers both scalar loads and the walker's lane at the west edge and delivers each to the bank of its address. Each input register is an output register with a skid entry: the lane leaves from the output register's flops, the skid entry refills it, and the input's ready is a flop, so two requests can wait at each input and a lane takes one request per cycle. The return crossbar takes each bank's response queue to preload port 0, preload port 1 or the walker, round-robin per destination, and the preload outputs are registered at the north edge. Each bank's response first enters a response stage of its own, an output register with a skid entry of the same kind, whose ready to the bank is a flop, so no path runs from a bank's outputs back into a bank in one cycle and a bank can deliver one response per cycle. The stage adds one cycle to every response. The fill port registers each bank's fill request in a stage of the same kind, whose ready is the bank's fill request ready, arbitrates round-robin among the four stages into the fill request register at the east edge, and holds the two-entry return buffer there. The fill request stage adds one cycle to every miss and keeps each bank's request, and the other banks' ready, apart from the arbiter in the cycle in which it leaves the bank. The return buffer's offer select is held in one flop for each 32-bit slice of the fill bus, all loaded alike, so that no single flop drives the whole bus's multiplexers. The fill bus to the four banks carries 512 data bits, the MSHR number and the error bit, with one valid and one ready per bank.

The AXI4-Lite slave and its registers run on the control clock. Transfers between the core and control clocks are synchronous, because the control clock is divided from the core clock.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - source
     - period
   * - ``core_clk``
     - func
     - port ``clk``
     - 909 ps
   * - ``ctrl_clk``
     - func
     - ``clk`` with every second pulse passed by a clock gate, defined on the gate's output (25% duty)
     - 1818 ps
   * - ``ctrl_clk_out``
     - func
     - forwarded ``ctrl_clk`` on its output port
     - 1818 ps
   * - ``scan_clk``
     - shift
     - port ``clk``
     - 10,000 ps
   * - ``ctrl_clk_out``
     - shift
     - forwarded ``scan_clk`` on its output port, through the control clock gate opened by ``test_mode``
     - 10,000 ps

No clock is asynchronous to another. The control clock is a gated branch of the core clock rather than the output of a divider flop, so both domains see each shared edge in the same simulation step and simulation agrees with silicon on every transfer between them. The divider register drives the gate's enable. Uncertainty is 27 ps for setup and 8 ps for hold on every clock. Derates are 5% early and late on cells and nets, and 10% on the SRAMs, whose Liberty is typical only. Hold is met at the fast corner too. The modes are ``func`` and ``shift``. In shift mode ``test_mode`` drives the test enable of the control clock gate, which then passes the undivided clock, so every chain shifts on ``scan_clk``.

``core_rst_n`` and ``ctrl_rst_n`` are asynchronous inputs, each with its own two-flop synchronizer. The synchronized core reset goes through one more register for each partition and for the top's own logic, so that no reset wire crosses the die in one cycle. Every other flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The fill link partner shares the core reset.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget
   * - launch request
     - west
     - 350 ps in
   * - launch grant
     - west
     - 400 ps out
   * - scalar loads
     - west
     - 400 ps in
   * - preload
     - north
     - 320 ps out
   * - fill request
     - east
     - 450 ps out
   * - fill return
     - east
     - 500 ps in
   * - AXI4-Lite and ``ctrl_clk_out``
     - south
     - 800 ps on the control clock
   * - clock, resets, test and scan
     - south
     - ``clk`` at the southwest corner; scan 5 ns in shift

A link's budget holds for its ready and credit signals too. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF. In shift, ``ctrl_clk_out`` carries the scan clock. It is timed as a forwarded clock, a generated clock on its port with ``scan_clk`` as master, as in func mode, and has no data budget.

Physical plan
-------------

The top is 2:1, with channels of at most 12 um between partitions. The four banks form a 2 x 2 array, the upper row unmirrored and the lower row mirrored about the x axis, so that each row's response and request pins face its own strip. Mirroring cannot make every bank face both the north crossbar and the east fill port, so the lower banks' responses cross both bank rows on M7, between drivers below the lower bank and receivers above the upper bank, and the fill bus runs along the strips and the middle channel (the floorplan document derives the pins). The walker sits by the west edge beside the launch and scalar-load pins, with a strip of rows between it and the edge for its launch ports' buffers. The top's own logic sits in a strip at least 20 um high along the north edge (return crossbar and preload registers), at the east edge (fill port) and at the southwest corner (clock divider, resets, control). The north strip also carries the horizontal response wires, because the top's only layer over a bank is M7, which runs vertically.

A bank core is 3:2 at 52% utilization. Its two data macros sit against the west and east edges with their pin edges facing the centre. The tag and check macros sit between them beside the data macros' address pins, and the compare, fill encode and correct logic fills the centre channel. The walker core is square at 54%.

.. list-table::
   :header-rows: 1

   * - level
     - routing layers
     - power
   * - bank
     - M1 to M6
     - pins on M6
   * - walker
     - M1 to M5
     - pins on M5
   * - top
     - M1 to M7
     - M7 straps over the banks, M6 and M7 over the walker

The static IR drop limit of 3% per rail is shared between the levels, because their drops add: 2% inside a partition from its pins, and 1% in the top from its M7 straps to the partition pins. For the drop, each 64x256 macro draws 2.5 mW and every other macro 1 mW.

The core clock enters at the southwest corner from the spine tap beside the sequencer. Insertion is at most 595 ps (714 ps to the control registers through the divider), with at most 260 ps inside a partition. A partition's clock pin may be reached as late as 595 ps less the latest insertion inside that partition on its own layout, which gives 401 ps for a bank pin and 452 ps for the walker's pin. The plan's first split of 320 ps to any pin was made before the partitions existed. Skew is at most 100 ps flat across partitions. The control clock gate hangs on the top's clock trunk like a partition pin, and the tree after it is balanced so that the control registers arrive within the core skew window, at most 714 ps, which keeps setup and hold between the two domains cheap. The divider register is an ordinary core leaf, and its output meets the gate's enable as a clock-gating check. The divider runs through either reset alone, and is initialized only while both resets are asserted, so that the control clock keeps running during a core reset. The top's tree balances each partition's clock pin by that partition's own latency. SLVT cells are at most 32% of the cells at every level.

Scan
----

Scan chains hold at most 250 flops. Every clock gate's test enable is ``scan_en``, so gated registers shift. Each partition has its own chains and scan port buses, and the top connects them, with its own chains, to its ``scan_in`` and ``scan_out`` buses. A bank has 28 chains, the walker 12 and the top 32 of its own, 156 in all. The top had 24 until its response and fill request stages brought its flops to about 6,100. Trial synthesis gave a bank about 5,300 flops before its input skid registers, so 28 chains of at most 248 leave room for about 6,900. Bank chains stop at 248 flops, so that revision B's two flops can join existing chains. The bank's placement leaves room beside the data macros' chip-select logic for the 200 cells of the change.

Figures
-------

The testbench's workload run prints ``FIGURE hit_dwords_per_cycle`` (dwords delivered per cycle while two scalar-load streams hit in different banks, at least 16) and ``FIGURE hit_latency_cycles`` (the longest number of cycles from an uncontended scalar-load handshake to its preload valid, at most 9).
