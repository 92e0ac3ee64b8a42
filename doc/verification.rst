Verification
============

The top-level testbench ``boreray_dpc_tb`` drives every port of ``boreray_dpc`` as the interface document describes and checks every output against a reference model. It never looks inside the design, so the same bench runs on the RTL, on the synthesized netlist and on the routed netlist. Each run is chosen by plusargs, prints its progress as it goes, reports every mismatch with ``$error`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Running the bench
-----------------

You build and run every run with::

    scripts/run_bench.sh                      # Verilator, as sign-off builds it
    scripts/run_bench.sh verilator errors     # only the runs named
    SIM=... scripts/run_bench.sh sim resets   # the project simulator, whose command make takes from tools/

The script prints one line per run and closes with ``N passed, N failed``. Logs are kept in ``build/tb/<mode>/logs/``. ``BENCH_JOBS`` sets how many runs go side by side (2 by default).

A run takes these plusargs:

=================== ======================================================================================
plusarg             meaning
=================== ======================================================================================
``+test=NAME``      the run (table below), ``workload`` by default
``+seed=N``         seed of every random choice, so a run repeats exactly
``+period_ns=P``    period of ``clk`` (sign-off adds 0.909). The bench drives ``clk`` with it.
``+reset_grace=N``  clock edges after a reset falls whose outputs are not judged, 4 by default
``+max_cycles=N``   watchdog limit, 400,000 core cycles by default
=================== ======================================================================================

Under Verilator the first ``$error`` stops the run, so the bench prints ``BENCH FAIL`` just before it. Add ``+verilator+error+limit+50`` to see more mismatches of one run.

Testbench
---------

================================ ===========================================================================================
file                             part
================================ ===========================================================================================
``tb/boreray_dpc_tb.sv``         clock and resets, the design, ready generators, port checks, watchdog, the runs
``tb/dpc_tb_pkg.sv``             memory image, bind-table contents, random numbers, ``fail``
``tb/dpc_ref_model.sv``          reference model: expected preloads and grants, matched by port, wave and SGPR
``tb/dpc_l2_model.sv``           L2 on the fill link, with credits, random order and delay, poison
``tb/dpc_axi_master.sv``         AXI4-Lite master on ``ctrl_clk_out``, and the slave-side protocol checks
``tb/dpc_sload_driver.sv``       scalar-load driver, one per port
``tb/dpc_launch_driver.sv``      launch driver, which changes its outputs at falling edges
``tb/dpc_hold_check.sv``         valid and payload hold check of an output link
================================ ===========================================================================================

The L2 model answers every fill request once, after a random delay and in random order, and only while it holds a credit. Both it and the block leave a core reset with two credits with the L2, and each ``fill_rsp_credit`` pulse returns one. Bit 4 of ``fill_rsp_id`` is random in returns. Tests can set the delay range, the ready rate, and hold all answers back. The walker cases also withhold chosen lines, or every line, and queue lines to be answered in turn, each as soon as it has been asked for and a credit is held, so that two queued lines are answered in consecutive cycles.

Memory image
~~~~~~~~~~~~

Every line that the L2 returns is a function of its VMID, its line address and a generation number, so the reference model knows each dword without storing memory. A test moves to a new generation just before it writes ``CTRL.INVALIDATE``. The L2 answers a request with the generation of the cycle in which it took the request. Poisoned lines and bind tables are fixed by their address. Directed cases take fresh lines from ``0x0004_0000_0000``, which no pool reaches:

============================= ===================================================================================
byte address                  contents
============================= ===================================================================================
``0x0001_0000_0000``          hot pool: 16 lines that stay cached
``0x0002_0000_0000``          wide pool: 4096 lines with scrambled tag bits [39:18], mostly misses
``0x0003_0000_0000``          same-set pool: six lines of set 0 in each bank (the crossing pool uses the wide pool's lines)
``0x0005_0000_0000``          spread lines, one per entry of a spread table (below)
``0x0006_0000_0000``          directed lines, one per entry of a directed table (below)
``0x0E00_0000_0000``          poisoned lines, which the L2 returns with ``fill_rsp_err``
``0x7000_0000_0000``          bind tables, whose contents never change
============================= ===================================================================================

In a bind table, bits [43:40] of the table address select poison (``E``: both lines, ``D``: odd lines only), bits [39:36] the pool that its descriptors point into, and bit 35 a table whose entry 7 runs past SGPR 127. Entries of the crossing pool start at the last dword of a line and take 2 to 8 dwords, so a wave of 16 such entries touches 32 lines. Entry ``i`` writes SGPRs from ``8 * i`` (from ``64 + 8 * i`` with bit 35), so every launch preload of a wave has its own SGPR. Its dword count, offset and descriptor address come from a hash, and bits [63:56] hold noise that the block must ignore. Descriptors cross half-line and line boundaries.

Directed tables (pool 7) are used only by the walker cases that time releases. Bits [33:13] of the table address number the line of entry 0 in the directed region, entry ``i`` lies inside the ``i``-th line after it, and bits [12:7] place the table itself in sets 0 to 15 of banks 0 and 2, apart from the directed lines that the cases fetch, which lie in sets 16 to 31.

Spread tables (pool 6) are used only by the directed launch cases. Bits [11:7] of the table address give a cache set and bits [19:16] a mask of banks, and entry ``i`` lies inside one line of its own, in that set of the ``i``-th bank of the mask. Bits [23:20] move every line to a new round. A wave launched with one entry per bank therefore needs exactly one fetch per entry, and the 32 waves of one round never put more than two lines, tables included, into one set.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - check
     - rule in the interface document
   * - every scalar load gets one transfer on its own port, in any order
     - Scalar loads: data, mask ``8'hff``, wave, SGPR, err
   * - every launch preload is expected, once, on port ``wave[0]``
     - Launch request and grant: halves, lanes, mask, SGPR with wrap
   * - a grant only after all of its wave's preloads were accepted in an earlier cycle, with the right err, once per launch
     - Launch request and grant
   * - at most 32 waves between launch and grant handshakes
     - Launch request and grant
   * - ``launch_req_ready`` does not change with the request between clock edges
     - Launch request and grant
   * - data of a generation from the one stable at the handshake to the current one
     - Invalidate-all
   * - err only from poison and from double flips
     - Fill request and return, Error injection
   * - valid and payload held until the transfer
     - Links
   * - ready, valid and credit low in reset, sampled from the fifth edge after the reset falls (they fall at the fourth)
     - Clocks and resets
   * - no scalar load or launch request handshaken from the fourth edge after ``core_rst_n`` falls until it rises, whatever ``+reset_grace`` is
     - Clocks and resets
   * - no unknown control output after reset
     - Clocks and resets
   * - ``ctrl_clk_out`` is ``clk`` divided by two, also through either reset alone
     - Clocks and resets
   * - fill ids: bit 4 is 0, the bank matches the address, no id or line reused while outstanding
     - Fill request and return
   * - credits never above two, and two at the end
     - Fill request and return
   * - AXI: responses only to open transfers, held until accepted, OKAY or SLVERR
     - Control registers
   * - counters, ``STATUS``, ``ERR_INJECT``, ``ERR_ADDR``
     - Control registers, Error injection
   * - hit latency at most 9 cycles, 16 dwords per cycle with two hit streams
     - Scalar loads

Counters are compared exactly where only scalar loads ran since the last clear: ``HIT_COUNT + MISS_COUNT`` equals the loads, ``FILL_COUNT`` equals the L2's returns, and ``POISON_COUNT`` equals the loads that returned poison. Where launches ran, the bench knows only a lower bound of the lookups (loads, launch preloads and table halves read) and of the poison reads. The spread case of run ``launch`` is the exception, because every line it touches is placed so that nothing is evicted: after an invalidate and with the tables cached, every table read, scalar load and launch preload must hit and every fetch must miss, so ``HIT_COUNT``, ``MISS_COUNT`` and ``FILL_COUNT`` are compared exactly. A wave that is released before its fetches are done sends launch preloads that miss, which this comparison shows.

Runs
----

The review items are the rows of the design review.

.. list-table::
   :header-rows: 1
   :widths: 10 45 35 10

   * - run
     - drives
     - checks besides the model
     - review items
   * - workload
     - 16 hot halves on each port, 16 single hits, then two streams that hit banks 0 and 1 with preload ports always ready; a 1000-cycle window is measured
     - ``FIGURE hit_latency_cycles`` (at most 9) and ``FIGURE hit_dwords_per_cycle`` (at least 16); ``workload_start_ns`` and ``workload_end_ns`` mark the window
     - 11, 12
   * - random
     - scalar loads of every pool and four VMIDs, withdrawn requests, random preload, L2 and fill ready rates
     - exact counters
     - 2, 8
   * - mixed
     - loads and launches together, slow AXI ready, the L2 answering late and in random order
     - counters
     - 2
   * - misses
     - miss streams into one bank (more misses than MSHRs), twelve loads parked on one line, misses with launches
     - counters, progress
     - 15
   * - same_set
     - loads of six lines in one set of each bank with the preload ports blocked for 150 cycles at a time, then same-set launches
     - progress, counters
     - 3, 33
   * - launch
     - 40 small launches with grants held, large launches with slow fills, two waves of 16 entries that each cross a line with the fills held, every count 0 to 31, poisoned tables and descriptors, SGPR wrap, preload ready at 5%, then launches mixed with loads, then the walker cases below
     - 32-slot rule (32 waves held, the 33rd refused), ``launch_req_ready`` from state only, exact counters of the spread waves, release order and delay
     - 21, 25, 26, 31, 32
   * - errors
     - hit and miss counts, DATA and CHECK flips in every bank, TAG flips in an empty set, beside a cached line and with four loads parked, DATA and CHECK together, an arm kept while the other banks fill, arming an idle bank, disarming, byte strobes, L2 poison alone and with flips armed, one arm with two fills back to back
     - exact error counters, ``ERR_ADDR`` (also the lowest-bank tie), ``ERR_INJECT`` read-back
     - 8, 13, 17, 22, 27, 30
   * - invalidate
     - invalidate with misses held in the L2, a second merged invalidate, invalidates during random traffic, invalidate and clear in one write
     - BUSY reads 1 after the write, new data once BUSY reads 0, every line misses again, counters
     - 4, 24
   * - resets
     - core reset in mid-traffic three times, with queued loads offered in the first cycle after it and the L2 answering at once; a quiet core reset with a STATUS read and an invalidate written in it; control reset during a write, during hot loads, during an invalidate and in mid-traffic, with a read in its first cycle; then the cases of ``+test=reset_edge``: four core resets of 8 cycles on a quiet core, with a load on each scalar-load port and a launch raised in the cycle that ends at edge 1, 2, 3 and 4 of the reset in turn, which the drivers offer again when taken in reset
     - outputs in reset, ``STATUS``, counters and ``ERR_ADDR`` read 0, arm cancelled by a core reset and kept through a control reset, invalidate dropped, core traffic untouched; each reset-edge request reaches its port at the planned edge, none is taken from edge 4 on, and each is answered once after the reset
     - 5, 18, 23
   * - replay
     - a miss and three more loads of its line in each bank, then 200 lines loaded four times in a burst
     - ``FIGURE first_replay_latency_cycles`` (fill return to the first preload valid of those loads), exact counters
     - 1, 30
   * - registers
     - the register map, every ``ERR_INJECT`` value in each channel order, writes to read-only registers, SLVERR reads and writes off the map, reads and writes at once with slow ready, strobed-off invalidate and clear
     - responses, read-back, counters
     - 30
   * - scenarios
     - the scenarios of ``tests/cases/model_scenarios.rst``
     - as each scenario states
     - 

Walker cases
~~~~~~~~~~~~

Run ``launch`` ends with six directed cases of the launch gate, in the order of the table, with the full map run before and after the spread waves. In the first three the grants are held until every launch of the case is in, so that the waves take the slots in launch order. The last three place each wave in a chosen slot: the block gives a new wave the lowest free slot, so every free slot below the target first takes an empty filler wave with the grants held, and the fillers are granted away before the case's lines are answered. They judge the release order and delay of the interface document (section Launch request and grant) at the preload and grant ports.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - case
     - drives
     - aims at
   * - empty waves
     - 32 launches of count 0 with the grants held, so that every slot must release a wave with no fetch and no table read
     - a slot whose counter is not zero after reset, or whose zero test needs a done event
   * - full map, twice
     - four granted empty waves fill the grant queue and two more hold both preload ports, then four waves of 16 line-crossing entries take all 128 map entries and a fifth waits, and the grants are opened once the walks have stopped fetching
     - the free-entry search and the release of entries high in the pool (every entry in use at once, and again after they were given back), and map entries counted free twice
   * - spread waves
     - after an invalidate, one spread wave per slot (three lines for slot 21, two for slot 24, one for the rest) with the fills answered after 600 to 900 cycles, while both load ports read the cached tables
     - a wave released before its counter reaches zero (several done events, counts of three, counters that move without a done event), and a slot whose walk looks complete before its table is read
   * - lone releases
     - a one-fetch wave in every slot, eight at a time with every fetch withheld, then each wave's line answered alone. Its first launch preload must come exactly the release delay of the interface document after the fill return
     - a slot left out of the pick of waves that have just become ready, which releases it a cycle late
   * - age pairs
     - 496 rounds of two pairs, every pair of slots once in each launch order. Waves A and C fetch one line of bank 0 (or 2) and B a line of bank 1 (or 3), and the two lines are answered in consecutive cycles, so that the second replay on A's line meets B's. A lone load miss replayed in banks 0 and 2 before each round makes C's replay come first. The first grant must go to the wave of the first replay, and the two that became ready together must follow oldest first
     - an age bit of a slot pair flipped, stuck or updated wrongly, which grants the younger wave first or releases both in one cycle
   * - blocked lane
     - for the wave in each slot from 2 to 31: bank 3's miss queue is filled with ten load misses that the L2 withholds, two waves ahead fetch in bank 3 and a wave behind reads its table, so the wave's only fetch (to bank 1) waits at the walker's lane while the walk completes. Every other line is then answered, and the wave's line last and alone, with the release delay judged
     - a wave released while its last fetch still waits in the walker's lane register

Every run closes by waiting until nothing is owed, then checks that the L2 holds two credits and that ``STATUS`` reads 0. A watchdog stops a run that passes its cycle limit, or that owes transfers while nothing has moved for 20,000 cycles.

Model scenarios
---------------

Run ``scenarios`` takes each scenario of ``tests/cases/model_scenarios.rst`` in turn, each from a core reset, with lines X, Y, Z, W and V of bank 0 at the addresses that file gives. The L2 answers the oldest request first and only when the scenario lets it. The scenarios' probes of the bank are internal, so the bench checks what the ports show and leaves the probes out:

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - scenario
     - checked at the ports
     - left out
   * - First replay after a fill
     - one fill request for X, the load answered with X's data and no err
     - collision and hold counts of each revision
   * - Hits to a line just filled
     - 64 hits of X from ``sload0`` while ``sload1`` misses on Y1, Z2, W3 and V4, with the L2 holding them back; the fourth of those fill requests must come while hits of X are still queued, and every load returns its own line
     - the MSHR retire bound itself
   * - Three fills to one set
     - X, Y and Z loaded twice each with both preload ports held for 32 cycles after the fills, exactly three fill requests, all six loads answered, credits never above two
     - when Z leaves the return buffer
   * - More misses than MSHRs
     - five misses with the L2 holding all returns: exactly four requests after 100 cycles, the fifth only after one fill is released, all five loads answered once
     -
   * - Back-to-back fills
     - X and Y returned in consecutive cycles, both loads answered with their own lines
     - the fill bus ready and the fill write buffer assertion
   * - Tag error on a line just filled
     - TAG armed on bank 0, two loads of X parked, exactly two fill requests, ``CORRECTED_COUNT`` of 1, both loads answered with X's data
     - when the first MSHR retires
   * - Tag error with several parked requests
     - as above with four loads parked
     - the replay probe

Run ``scenarios`` ends with a case of the design review, not of the models: a held lookup beside another set. Line A (set 3 of bank 0) is filled while ``sload1`` reads line B (set 4, the same 8 KB region and so the same tag) in every cycle, and A's single parked load replays right behind B's reads. Eight rounds vary the L2's delay from 0 to 3 cycles and leave the other way of set 3 as the victim in every second round, so that in some rounds A lands in another way than B. A bank that compared the held lookup with set 4's tags would answer A with the line in the other way of set 3, which the reference model rejects. All 25 loads of a round must be answered. The case matters in revision B, where the first replay after a fill is held for one cycle, and passes in both revisions.

Not covered
-----------

The bench leaves these out, because the ports cannot show them or the interface does not define them:

- Scan shift (``test_mode`` and ``scan_en`` stay 0). The scan check of the netlists covers it.
- More than 128 preload entries. The walker cases hold exactly 128, which the specification's one entry per half-line gives, but the bench cannot see when an admitted wave is kept waiting for entries.
- Two waves in flight with the same tag. Tags are unique in every run, so grants match launches by tag alone.
- ``CTRL.CLEAR_COUNTERS`` in the same cycle as an increment, and ``ERR_ADDR`` ties inside one bank.
- Counter wrap at 32 bits.
- The release delay under load. The interface document fixes it only while nothing else is in flight, so only the walker cases judge it.
- Which of two lookups parked on one line replays first, which the interface leaves open. The age pairs judge each pair by the grant order that the replays give, and count how many pairs met as planned.
- The slot of a wave in the blocked lane case below slot 2, because the two waves that fetch ahead of it take the slots below it.
