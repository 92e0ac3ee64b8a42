Top: trials at global route after the M7 grid change
====================================================

What was run
------------

Layouts of ``boreray_dpc`` on 21 December between 10:55 and 12:15, from synthesis or the floorplan to global route at four or eight threads, with the partitions' views of commit 01c8985 unless a row says otherwise. Run T1 is the committed top of commit 62ef1b9 (M7 pairs 0.544 um wide every 5.4 um, an M6 pair through the walker's centre line). The others ran on working copies and were not kept, except T7, whose RTL was committed (ace26a0, cfdf1e4) and taken out again (b41029e).

======================================================= ============= ======= ======================
run                                                     WNS at global hold    peak demand, share of
                                                        route (ps)    (ps)    the die over 115%
======================================================= ============= ======= ======================
T1: commit 62ef1b9                                      -180.6        +9.8    144%, 7%
T2: T1 with the rows cut out of the channel between the -1,199.6      +4.1    467%, 16%
bank columns, and the clock settings of T4
T3: T1 with the lower banks' response stages held in    -395.0        -25.8   310%, 14%
the south strip under each bank
T4: T3 with clock nets at twice the width and spacing,  -285.4        -4.2    545%, 13%
clock layers from M5 and at most 80 um between the
tree's cells
T5: T1 with signal wires estimated on M6 rather than    -217.2        -72.4   138%, 7%
the platform's average
T7: T1 with the bank's response queue sending from a    -264.8        +10.4   143%, 8%
head register (bank rebuilt, +27.7 ps routed)
======================================================= ============= ======= ======================

T1 was also taken through detailed routing (36 rounds asked), the repair stage and finish at commit a8e4c9d. The router stopped after 10 rounds with 623 violations, because the count fell slowly, and the flow's own timing on extracted wires read -47.6 ps setup and -3.9 ps hold, with 12 pins over the slew limit. The repair stage, which then also repaired setup, touched 2,279 nets, and their new routes left 1,079 violations.

Run T6 rebuilt the bank with M5 as its top routing layer, so that the top could cross the banks on M6 between their power straps. The bank's global route overflowed on 5 gcell edges and its detailed route left 985 violations, so the top was not built on it.

Cause
-----

At global route of T1 the worst path ran from bank 1's response pins, at its south edge, through a chain of repair buffers up the channel between the bank columns to its response stage in the north strip (-180.6 ps). One inverter of that chain, at the channel's north end, took 329 ps on a detoured wire. The congested gcells of T1 lie almost all in that channel, most at the middle crossing and at its north end, and the nets there run between repair buffers that were placed in it.

Cutting the rows out of the channel kept the buffers out, but the repairs before the clock tree then estimated the wires round the banks and could not buffer them, and the buffers piled up at the channel's edges (T2). Holding the lower banks' response stages in the south strip put about 1,100 flops and their wires into the strip that already carries the lower banks' request lanes and upper fill half, and the south end of the channel overflowed (T3, T4). None of the three went further.

The clock settings of T4 did not bring the registers closer together: the tree builder reported its registers 122 ps apart by the timer, against 126 ps in T1. At global route the top's clock nets carry about twice the capacitance that the tree builder estimated from the placement (91 fF against 38 fF on one branch of T1), because no layer crosses a bank horizontally and the tree's horizontal branches detour round the banks. Its registers are then clocked 540 to 606 ps after the root, while the partitions' clock pins are reached at 270 to 340 ps, and every path between the top's registers and a partition loses or gains the difference.

Estimating signal wires on M6 cut the repairs' buffers by a third but moved the worst paths to the walker's done_slot inputs (T5). The faster bank outputs of T7 did not help the top at global route, where bank 1's responses still crossed a detoured wire of 549 ps at the middle channel, and revision B needed 299 added cells by ECO against the limit of 200, because the request stage's tag correction cone no longer matched the new revision A netlist and was copied whole. The bank change was withdrawn.

Grouped by register, the failing endpoints of T1 at global route were::

     12   -205.6  u_return_xbar/g_bank[*].u_stage/main_data[*]  <-  u_bank1/resp_data[*]
      1   -132.8  u_bank1/req_valid[*]  <-  u_request_xbar/u_sload0_register/main_valid
      4   -126.5  u_walker/done_slot[*]  <-  done_slot_q[*]
      1    -88.9  u_walker/launch_grant_ready  <-  launch_grant_ready
    106    -54.9  u_bank0/fill_data[*]  <-  u_fill_port/offer_entry_copy[*]

Paths between bank 1 and the top fail in both directions (-205.6 ps out of the bank, -132.8 ps into it), so no clock offset of the bank mends both: the wires themselves are too slow.

Outcome
-------

The top keeps the floorplan of commit 62ef1b9 (run T1), with a time limit for detailed routing and a repair stage that mends hold and slew only (commit f514e86). The channel between the bank columns stays under its soft blockage.

Not checked
-----------

Each run is one placement, none went past global route, and the figures are the flow's own on the partitions' slow views, whose SRAM paths rest on typical-only views and are estimates.
