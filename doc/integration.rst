Integration notes
=================

boreray-dpc is delivered as one hardened block, ``boreray_dpc``, placed 96 times on the chip. This note tells you what you receive, how to build it again, and what the block expects from its surroundings. The behaviour at the ports is in the interface document, and the sizes and budgets in the floorplan document.

Deliverables
------------

``make handoff`` builds every view of revision A into ``build/handoff/<level>/`` and those of revision B into ``build/handoff/revision_b/``. Revision A is the released netlist, and revision B carries the late change to the fill-write collision (the ECO note). Both revisions have the same pins, outline, clock tree and power grid. Revision B changes only the bank, so its hand-off holds the bank's views and the top's GDS merged with the revision B banks.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``<level>.gds``
     - merged with the partitions and the SRAM layouts; the fakeregfile macros have no layout in the kit and stay empty cells
   * - abstract
     - ``<level>.lef``
     - pins, obstructions and supply pins on the level's top layer
   * - timing
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - one corner a file, written in a session of its own, from constraints without the driving cell
   * - netlist
     - ``<level>.v``
     - with scan stitched and the clock tree
   * - parasitics
     - ``<level>.spef``
     - extracted from the final layout
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.flow.sdc``
     - one file a sign-off mode, and the flow's own

Clocks and resets
-----------------

Feed ``clk`` from the spine tap at the block's southwest corner. The block's own insertion is at most 595 ps to any register and 714 ps to the control registers, and it balances its four banks and the walker by their own latencies. In the layout of commit 39ce5f5 the core registers of the whole block are clocked from about 473 to 563 ps after ``clk`` at SS (flat check, midway between early and late arrival), the control registers at about 478 ps, and the flat skew is 89.8 ps. At FF the core registers are clocked from about 303 to 367 ps after ``clk``, with a flat skew of 63.8 ps. Hold the scan shift clock on the same pin at 100 MHz with ``test_mode`` and ``scan_en`` high. Clock the AXI4-Lite master from ``ctrl_clk_out``, which is a gated copy of ``clk`` at half its rate. Drive ``core_rst_n`` and ``ctrl_rst_n`` from any source: each is synchronized inside.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port registers, and is given in the specification (section Port budgets). The views assume a BUFx4_ASAP7_75t_R driving each input and 4 fF on each output.

Power
-----

Connect VDD and VSS on the block's M7 straps. The static drop inside the block is budgeted at 1% at the top level and 2% inside each partition, against the chip's 3% a rail, with each 64x256 SRAM taken at 2.5 mW and every other macro at 1 mW. Every level meets its share: sign-off reads 1.55% inside a bank, 0.46% inside the walker and 0.57% at the top, with each partition's own power.

Scan
----

The block has 156 scan chains, one bit a chain on ``scan_in`` and ``scan_out``. Each holds at most 250 flops, and every chain inverts once per flop because the scan flops store their input inverted. The chain list of each level, with lengths and polarities, is written to ``build/<level>/scan_chains.tsv``.

Outline and pins
----------------

The top is 534.6 x 267.3 um. The walker sits at the west edge and the four banks form a 2 x 2 array east of it, the upper row unmirrored and the lower row mirrored about the x axis, with 12 um channels. Launch, grant and scalar-load pins are on the west edge, preload pins on the north edge in nine groups over the upper banks, fill pins on the east edge, and control, clock, reset and test pins on the south edge, with ``clk`` at the southwest corner.

State of this delivery
----------------------

The bank is signed off. The walker and both revisions of the top are not, and the top misses setup and routing: the README gives the state and the open items, which bind any use of these views.
