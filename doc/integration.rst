Integration notes
=================

boreray-dpc is delivered as one hardened block, ``boreray_dpc``, placed 96 times on the chip. Inside it stand four instances of the bank partition ``dpc_bank`` (``u_bank0`` to ``u_bank3``) and one of the walker partition ``dpc_walker`` (``u_walker``). The block comes in two revisions with the same pins, outline, clock tree and power grid. Revision A is the released design. Revision B changes only the bank, and you choose between the two as the section Choosing a revision describes. This note tells you what you receive, how to build it again and what the block expects from its surroundings. The behaviour at the ports is in the interface document, and the sizes and budgets in the floorplan document.

Building the hand-off
---------------------

Run ``make handoff``, or ``make`` alone, in a checkout whose ``build`` links to a folder under ``/var/cache``. It builds whatever is missing or out of date and copies the views of every level into one folder a revision and level:

=============================================== ==========================================
folder                                          content
=============================================== ==========================================
``build/handoff/revision_a/<level>/``           revision A of ``dpc_bank``, ``dpc_walker``
                                                and ``boreray_dpc``
``build/handoff/revision_b/<level>/``           revision B of the same three levels
=============================================== ==========================================

A file is copied only when its content differs from the copy already there, and a view that is missing stops make with an error. Then run ``make check-handoff``. It lists the tree with the size of each file, and fails when any of the 78 files is missing or empty.

You integrate ``boreray_dpc``. Its GDS already holds the partitions' layouts, and its netlist instantiates the partitions as modules whose netlists are the partitions' own. You need the partitions' views only to time the block flat or to check it level by level. For flat timing, read each partition's SPEF onto its instances in the top, since the top's SPEF holds the top's own nets only.

Views
-----

Each folder holds these files, named after its level:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - content
   * - layout
     - ``<level>.gds``
     -
     - the routed layout merged with the cells, the SRAM layouts and, at the top, the partitions. The fakeregfile macros have no layout in the kit and stay empty cells.
   * - abstract
     - ``<level>.lef``
     -
     - outline, pins, obstructions and the supply pins on the level's top layer
   * - timing
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - SS, TT, FF
     - one corner a file. Each is written in a session that loads its own corner alone, from the flow constraints without the driving cell.
   * - netlist
     - ``<level>.v``
     -
     - the routed netlist with the scan chains and the clock tree, without tap, fill and decap cells
   * - parasitics
     - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - SS, TT, FF, from one RC corner
     - extracted from the routed database with the kit's rules, couplings included (see Parasitics)
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - func, shift
     - one file a sign-off mode
   * - flow constraints
     - ``<level>.flow.sdc``
     - func
     - the flow's constraints, which the func file reads
   * - chain list
     - ``<level>.scan_chains.tsv``
     - shift
     - every flop of every chain of the level, by chain, scan ports and position

The corners are those of the kit's cell libraries:

======== ========= ======== ===========
corner   process   supply   temperature
======== ========= ======== ===========
SS       slow      0.63 V   100 C
TT       typical   0.70 V   25 C
FF       fast      0.77 V   0 C
======== ========= ======== ===========

The modes are ``func``, on the core clock of 909 ps and the control clock divided from it, and ``shift``, on the scan clock of 10 ns with ``test_mode`` and ``scan_en`` held high. The func file reads the flow file as ``constraints/<level>.flow.sdc``, and the flow and shift files source the sign-off command's procedures in ``/opt/signoff/sdc.tcl`` for the mean clock arrival that the port budgets count from. Read them from a folder where both paths resolve.

Where each revision's files come from:

.. list-table::
   :header-rows: 1

   * - level
     - revision A
     - revision B
   * - ``dpc_bank``
     - the level's own layout
     - the ECO layout of revision B, with every view written from it
   * - ``dpc_walker``
     - the level's own layout
     - copies of revision A's files
   * - ``boreray_dpc``
     - the level's own layout, timed with revision A's partition views
     - revision A's layout, netlist, LEF, SPEF and chain list, copied. The GDS is revision A's top merged with the revision B banks, and the Liberty is written from revision A's top layout with the revision B bank's timing views loaded in place of revision A's.

Revision B changes only the bank, so the walker's files and the top's netlist, LEF, SPEF and chain list are the same in both folders, byte for byte. The revision B top's Liberty differs from revision A's in the arcs and the area that the banks contribute. The revision B bank's LEF came out the same as revision A's, since the ECO changes no pin or obstruction.

Parasitics
----------

The kit gives one extraction corner. Its rules file declares a single density model, model 0, so each SPEF file of a level carries the same parasitics and is named for the cell corner that it goes with. If your sign-off needs RC corners apart from the cell corners, the kit cannot give them.

Each file is extracted in a session of its own with its corner's Liberty loaded. In the hand-off built at commit 53bee3b the three files of each level hold the same nets and the same total capacitance on every net, and the summed resistance of any net agrees within 0.015%. Less than 0.02% of the lines differ, for example 982 of the top's 5.4 million between SS and FF, where a resistor or a coupling is written with a value that differs in its fourth to sixth digit or a node is numbered differently. The totals also equal those of the ``final.spef`` that the finish stage writes for the flow's own timing.

Choosing a revision
-------------------

You place one revision in all 96 places. The two differ in what a bank does when a lookup hits the line that the fill write buffer writes in the same cycle:

- Revision A replays the lookup as a miss. It comes back through the miss queue a replay round later.
- Revision B holds the bank's request and tag stages for one cycle, and the lookup reads the new line in the next cycle. In that cycle the bank takes no lookup from its lanes, no replay and no miss-queue grant, so a request can wait one cycle longer in its lane's skid register (Revision B of the cache bank, section Operation).

Revision B waits on the sequencer's approval of that stall. Integrate revision A until the approval is given. The repository holds no record of it.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - source
   * - first cycle in which a lone miss's preload is valid, counting the cycle in which ``fill_rsp_valid`` is sampled high as 0 (as the interface document counts in its section Launch request and grant)
     - 15 cycles
     - 12 cycles
     - the replay run of the revision B testbench on each revision's RTL at commit 178f97e, as ``make eco-bench-reference`` and ``make eco-bench`` run it
   * - hit throughput, two streams, and hit latency
     - 16.00 dwords a cycle, 9 cycles
     - 16.00 dwords a cycle, 9 cycles
     - the top's whole sign-off runs
   * - cells of the change in each bank
     -
     - 150 added, 0 moved (limit 200)
     - the ECO's log in ``make signoff`` at commit bc927af
   * - bank setup at SS, hold at FF
     - +31.5 ps, +3.7 ps
     - +32.9 ps, +3.3 ps
     - the banks' whole sign-off runs
   * - top setup at SS, hold at FF
     - +3.6 ps, +8.6 ps
     - +3.6 ps, +8.6 ps
     - the tops' whole sign-off runs
   * - flat setup at SS and hold at FF across the levels, func
     - +3 ps, +4 ps
     - +1 ps, +3 ps
     - ``make check-flat`` and ``make checks-revb``
   * - longest bank chain
     - 202 flops
     - 203 flops
     - the chain lists of the hand-off
   * - sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS for the bank and the top
     - ``make signoff`` from a clean checkout at commit bc927af

The whole runs are those of ``make signoff`` at commit bc927af (run record of every level after the reset-ready mend), which also gives their commands. Release 1.1's figures are in its run record. The hold margins of release 1.2 leave less hold in hand inside each level than release 1.1 did (+3.7 ps in a bank against +16.0 ps), since they are set from the measured difference between the flow and sign-off (floorplan document, Hold margins). The slacks of the banks count paths through the SRAMs and are estimates (see Figures that rest on the SRAM views).

Clocks and resets
-----------------

Feed ``clk`` from the spine tap at the block's southwest corner. Its pin is on M7 at the south edge, from 5.888 to 5.920 um east of the west edge. The block's own insertion is at most 595 ps to any register and 714 ps to the control registers, and it balances its four banks and the walker by their own latencies. In the layout of commit bc927af (``make signoff`` from a clean checkout) the core registers of the whole block are clocked up to 523.2 ps after ``clk`` at SS and 331.0 ps at FF (flat check), the latest control register at 463.5 ps at SS, and the flat skew is 72.0 ps at SS and 45.9 ps at FF, in both revisions. Hold the scan shift clock on the same pin at 100 MHz with ``test_mode`` and ``scan_en`` high. In shift ``ctrl_clk_out`` carries the scan clock, and the block times it as a forwarded clock, with no data window at the port. Clock the AXI4-Lite master from ``ctrl_clk_out``, which is a gated copy of ``clk`` at half its rate. Drive ``core_rst_n`` and ``ctrl_rst_n`` from any source, since each is synchronized inside.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port registers, and is given in the specification (section Port budgets). The budgets assume a BUFx4_ASAP7_75t_R driving each input and 4 fF on each output. The timing views are written with the 4 fF loads but without the driving cell, so their arcs follow the transition that you give at each input.

Power
-----

The block's supply pins are its M7 straps, which run across the whole core from south to north. Connect the chip's VDD and VSS to them along their length.

======== ======= ======== ========== ====================================== ==========================
supply   layer   straps   width      west edges of the first and last strap south and north ends
======== ======= ======== ========== ====================================== ==========================
VDD      M7      98       0.544 um   4.560 and 528.360 um                   2.151 and 265.149 um
VSS      M7      98       0.544 um   3.824 and 527.624 um                   2.151 and 265.149 um
======== ======= ======== ========== ====================================== ==========================

The straps stand in pairs every 5.4 um, each VSS strap 0.192 um west of its VDD strap (the top's LEF in the hand-off of commit 53bee3b). Inside, they join the banks' M6 pins and, through the top's M6 straps, the walker's M5 pins.

The static drop inside the block is budgeted at 1% at the top level and 2% inside each partition, against the chip's 3% a rail. Sign-off reads 1.55% inside a bank in both revisions, 0.46% inside the walker and 0.61% at the top with the partitions counted, and the block draws 179.39 mW at TT (the whole runs above; release 1.1 drew 180.0 mW), of which about 107 mW is the banks' SRAMs. The standard cells of the four banks, the walker and the top take 21,170.6 um2 (23,637 um2 in release 1.1). The power counts the SRAMs from their typical views, and the drop takes each 64x256 SRAM at 2.5 mW and every other macro at 1 mW, so both are estimates.

Scan
----

The block has 156 scan chains, one bit a chain on ``scan_in[155:0]`` and ``scan_out[155:0]``. Each holds at most 250 flops, and every chain inverts once per flop because the scan flops store their input inverted. Shift them as the clock section says. The chains are split over the scan bus like this:

================= ================= ======= ===================================
scan bits         chains of         chains  longest chain, flops
================= ================= ======= ===================================
0 to 27           ``u_bank0``       28      202 (revision B 203)
28 to 55          ``u_bank1``       28      202 (revision B 203)
56 to 83          ``u_bank2``       28      202 (revision B 203)
84 to 111         ``u_bank3``       28      202 (revision B 203)
112 to 123        ``u_walker``      12      189
124 to 155        the top's own     32      191
================= ================= ======= ===================================

Each level's chain list in the hand-off gives every flop with its chain, its scan ports and its position from the scan input. A partition's list numbers its chains from 0 on the partition's own scan bus, so add the offset above. The top's list numbers its own chains on the block's bus. The top adds no flop to a partition's chains.

Outline and pins
----------------

The top is 534.6 x 267.3 um. The walker sits 5.2 um from the west edge, with its launch ports' buffers in the strip between, and the four banks form a 2 x 2 array east of it, the upper row unmirrored and the lower row mirrored about the x axis, with 12 um channels. Launch, grant and scalar-load pins are on the west edge, preload pins on the north edge in nine groups over the upper banks, fill pins on the east edge, and control, clock, reset and test pins on the south edge, with ``clk`` at the southwest corner.

Figures that rest on the SRAM views
-----------------------------------

The kit gives the SRAMs (fakeram7_64x256, fakeram_32x46, fakeregfile_64x64 and fakeregfile_128x64) a typical Liberty view only. The flow reads that view at every corner with a derate of 10% early and late, so the SS and FF views of the bank and the walker time their SRAMs with typical data. Take these figures as estimates:

- Every timing figure of a path that starts at an SRAM, ends at one or passes through one. Among them is the bank's path from the tag macro to the data macro's address, with 240 ps of the tag macro's clock to output, the 218 ps of its typical view with the derate (specification, section Bank pipeline). So are the banks' and the walker's slacks wherever such a path sets them, and every arc of the timing views that passes an SRAM.
- The power of the SRAMs, and every power figure that counts it, such as the block's 178.76 mW at TT.
- The static drop, which takes each 64x256 SRAM at 2.5 mW and every other macro at 1 mW.

State of this delivery
----------------------

Every level is signed off in both revisions in the whole runs named above. The hand-off was built by ``make signoff`` at commit bc927af (its ``make handoff`` step) from the layouts that those runs judged. The MD5 sums of the top's, the bank's and the walker's DEF begin with 2da0c475, 93966e86 and dd73b8b5. The revision B bank was rebuilt by its ECO in the same run, which added 150 cells and moved none. ``make check-handoff`` passed on the tree. The sign-off command was not run on the hand-off files themselves. Release 1.1's hand-off was built at commit 53bee3b; its run record gives its sums.

Flat timing across the levels meets setup and hold in both modes and both revisions, as the table above gives. The release runs with ``--release`` were not made for this hand-off. The project overview lists the open items in its section Open items, and they bind any use of these views.
