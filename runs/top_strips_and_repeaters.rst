Top: wider strips, hold margin and lane repeaters
=================================================

What was run
------------

Five layouts of ``boreray_dpc`` between 22:39 and 23:40, each from synthesis or the floorplan to global route (run E3 also to the finish stage, at 00:03), with the partitions' views of commit 5b06a45, at four threads. They started from the settings of the landed layout (run B of the record on closure attempts) and were judged at global route at the slow corner. The runs that changed the RTL (F, G, G2) were made on working copies that were not committed; their sources are described below.

============================================== ========= ================= ======= =========== ============
run                                            cells     WNS / TNS at      hold    overflow    hold buffers
                                               (synth.)  global route (ps) (ps)    (edges)     at global
                                                                                               route
============================================== ========= ================= ======= =========== ============
B (landed): south strip 16 um, north 36 um,    16,154    -272 / -183,777   +10.1   9           7,110
hold margin 15 ps
B at the finish stage                          16,154    -228 / -130,439   +10.1   304 DRC     -
                                                         (extracted)               markers
E: south strip 24 um, north 40 um, tree        16,154    -332 / -226,870   +13.0   9           3,676
skew limit 30 ps
E3: E with a hold margin of 5 ps               16,154    -277 / -85,409    +7.1    6           1,961
E3 routed, at the finish stage                 16,154    -194 / -36,716    +7.5    332 DRC     -
                                                         (extracted)               markers
F: E3 with a repeater register in each request 19,526    -572 / -133,228   +8.5    11          -
lane and a queue for each bank's fill requests
G: F with one repeater a lane for each bank    20,713    -558 / -297,949   +6.8    2,007       -
row, and placement groups
G2: G with the groups kept through the scan    20,713    stopped in global +6.2    64,189      -
swap                                                     route (-380 after         (392% at
                                                         the tree)                 worst)
============================================== ========= ================= ======= =========== ============

What failed
-----------

With the 15 ps hold margin, the setup repair at global route called hold repair four times, and the final hold repair padded 180 endpoints, mostly scan inputs of the response bypass registers and of the preload output registers, with 2,480 buffers::

  [INFO RSZ-0046] Found 180 endpoints with hold violations.
      final |     133 |    2480 |            0 |    +0.3% |  15.007 |   0.000 | u_return_xbar\/g_bank\[3\].u_skid\/entry\[144\]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 2480 hold buffers.

The worst setup path of the landed layout runs from ``preload0_ready`` through seven hold buffers on the ready's fan-out trunk (one of them 114 ps on a 28 fF load) to the preload output register.

Run F's repeaters and queues were placed beside the registers that feed them (the lane repeaters between x 56 and 67 um, next to the west input registers), so the wire across the die stayed in one cycle and gained a register's delay::

  u_fill_port/u_request_register/main_data[48]$_DFFE_PP_/D  1293.06 1864.61 -571.55 (VIOLATED)

In run G the placement groups were empty by the time the placer ran, because the scan swap destroys and recreates every flop. Run G2 kept them, and the lower row's repeaters then sat in the south strip at the mouth of the channel between the bank columns, where global route asked for up to 392% of the tracks::

  [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 392% near (217.7, 26.2) um.

The tighter skew limit of run E left the tree as it was: by the timer the registers still lie 89 ps apart, derates included (CTS-0928), against 89 ps at a limit of 60 ps.

Diagnosis
---------

Most of the hold buffers answer a margin, not a violation: at a 5 ps margin the count at global route falls from 3,676 to 1,961 (7,110 in the landed layout) and the total negative slack from -227 ns to -85 ns, while the worst path stays near -280 ps. The worst paths are wires across the die in one cycle: the request lanes from the west input registers to the far banks (about 370 um), the banks' fill requests from their west edges to the fill port in the east strip, and the lower banks' responses to the preload registers in the north strip (about 360 um). The architecture keeps one cycle of the hit latency for a repeater on the request route, and a queue in the fill port costs only miss latency, but either helps only where it is placed at the far end of its route, and the mouths of the channel between the bank columns cannot take the lanes' wires in addition to the fill bus and the responses.

Outcome
-------

Run E3 was routed with the flow's 12 rounds of detailed routing and ends better than the landed layout in timing (-194 against -228 ps, and a third of the negative slack) with 35,062 cells against 39,481, and about as many routing violations (332 against 304), again at the mouths of the channel between the bank columns. A further detailed route from run E3's routed database, of 24 more iterations at 02:35, brought the violations down to 86 (64 at the lowest, in steps that alternated between about 64 and 380), so the route of that layout may close with more iterations. It is not adopted in this commit: the whole sign-off runs of both revisions of the top are made on the landed layout B, and the die of run E3 (534.60 x 267.30 um) differs from the one that those runs record. The settings of run E3 are the first change for the next round of the top. The RTL of the top is unchanged: runs F to G2 were not better at global route, and their sources were set aside.

Next steps
----------

- Place the lane repeaters of the lower row under the west half of bank 0 in the south strip, and those of the upper row likewise in the north strip, away from the channel mouths, with the groups kept through the scan swap.
- Drive the fill bus from a register stage in the middle channel's east mouth, or give the return buffer's offer select a copy for each bank column, so that the 512-bit fill bus does not fan out from one flop across the die.
- Free a cycle for the response route by merging the bank's correct and align stages, as the architecture allows, in a later revision of the bank.

Not checked
-----------

None of these runs was taken to sign-off. The figures are the flow's own at global route, on the partitions' slow views, which rest on typical-only SRAM views and are estimates. The bench passed on run F's RTL (hit latency 9 cycles) but was not run on that of runs G and G2.
