Bank: scan chains, clock insertion and port buffers
===================================================

What was run
------------

``make dpc_bank views-dpc_bank`` on the working trees of 16:20 to 18:00 (commits ca692c9 to 19ae3d4), each run from synthesis to GDS and timing views in 2 to 12 minutes on four threads.

What failed, and the fixes
--------------------------

- ``make ci-place`` failed on chain length: 5,329 flops in 20 chains is 267 a chain, over the bank's 248. The package now has 28 chains a bank (commit ca692c9), which holds the 5,654 flops of the final RTL at 202 a chain.
- The bank's clock insertion in its slow view was 286 ps against the partition budget of 260 ps, and the SRAM clock pins hung on far leaves at up to 357 ps. SLVT buffers in the tree and a buffer of its own at each SRAM clock pin brought it to 187 to 217 ps.
- The sign-off check of electrical rules found 377 ports that met logic with no buffer between. The resize stage now buffers every port that switches.
- The walker missed hold by 5.1 ps after routing at a scan input. The hold margin of repair is now 25 ps, and its last run has +12.5 ps.

==================================== ============ ============
figure (bank)                         16:41 run    18:00 run
==================================== ============ ============
cells (final netlist, no fill)        22,504       25,236
setup WNS (extracted, both corners)   +37 ps       +26.6 ps
hold                                  +6.5 ps      +17.8 ps
clock insertion, slow view            286 ps       187-217 ps
static drop VDD / VSS                 not run      1.38% / 1.59%
==================================== ============ ============

The static drop figures of the 18:00 run come from the flow's own analysis. Figures on paths through the SRAMs rest on their typical-only views and are estimates.
