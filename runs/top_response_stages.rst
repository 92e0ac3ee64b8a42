Top: response and fill request stages, placement regions and the M7 grid
========================================================================

What was run
------------

Eight layouts of ``boreray_dpc`` on 21 December between 05:30 and 06:56, from synthesis or the floorplan to global route, at four threads, with the partitions' views of commit 5b06a45 and the strip widths and 5 ps hold margin of run E3 (record on strips and repeaters). The runs were judged at global route at the slow corner, with the worst endpoints grouped by register from the global route's parasitics. Runs H2 to H9 ran on working copies; the RTL of run H2 and the settings of run H8 are those of commits acae0ba and 687c88c. The layout of commit 687c88c was then built with ``make ROUTE_WITH_OVERFLOW=1 boreray_dpc`` (see Outcome).

========================================================= ======== ================= =========== ============
run                                                       cells    WNS / TNS at      congested   peak demand
                                                          (synth.) global route (ps) gcells
========================================================= ======== ================= =========== ============
E3 (record on strips and repeaters): strips 24/40 um,     16,154   -277 / -85,409    3,020       138%
hold margin 5 ps
H2: E3 with the response stages, the fill request stages, 20,971   -138 / -1,497     3,763       153%
the offer select copies and the lanes driven from flops
(commit acae0ba)
H4: H2 with the fill port region and the response ready   20,971   -147 / -5,769     1,699       138%
regions, the scan swap keeping regions
H5: H4 with a slew target of 200 ps for the repairs       20,971   -213 / -11,219    3,727       141%
H6: H4 with leaf clusters of 16 sinks within 30 um, and   20,971   -217 / -18,837    1,610       195%
repairs that may spend more area
H7: H4 with repairs that may spend more area              20,971   -220 / -54,044    1,842       138%
H8: H4 with the M7 pairs 1.088 um wide through the banks' 20,971   -157 / -12,091    2,023       144%
centres (commit 687c88c)
H9: H8 with two clock buffers before each bank's clock     20,971   -172 / -6,477     -           -
pin and three before the walker's (from the clock stage)
========================================================= ======== ================= =========== ============

A first try of H4 with a slew target of 120 ps for the repairs inserted 24,000 buffers at global route, reached 195% of the tracks and missed setup by 935 ps; it was stopped there.

What failed
-----------

In the routed layout of run E3 the worst endpoints, grouped by register, were::

     47   -193.6  u_fill_port/u_request_register/main_data[*]  <-  u_bank3/fill_req_valid
    468   -146.1  u_return_xbar/g_preload[*].u_output_register/main_data[*]  <-  u_bank1/resp_data[*]
      3   -127.5  u_bank3/req_valid[*]  <-  u_request_xbar/u_sload1_register/read_pointer
      1   -100.3  u_bank2/fill_req_ready  <-  u_bank0/fill_req_valid
     18    -75.2  u_bank2/fill_data[*]  <-  u_fill_port/offer_entry

At global route of run H2, with the stages in the RTL, the response route and the fill request route were met, and two paths remained that the placement caused::

      1   -144.3  u_bank1/resp_ready  <-  u_return_xbar/g_bank[*].u_stage/in_ready
     16   -118.4  u_fill_port/u_request_register/main_data[*]  <-  u_fill_port/g_bank[*].u_stage/main_valid

At global route of run H8 the worst groups were::

      4   -162.2  u_walker/done_slot[*]  <-  done_slot_q[*]
    231   -143.4  u_bank2/fill_data[*]  <-  u_fill_port/offer_entry_copy[*]
      1   -100.0  u_walker/launch_grant_ready  <-  launch_grant_ready
    295    -98.6  u_bank0/fill_data[*]  <-  u_fill_port/offer_entry_copy[*]
      3    -87.2  u_bank3/req_valid[*]  <-  u_request_xbar/u_sload1_register/main_valid

Diagnosis
---------

The three routes across the die that failed in run E3 each carried logic in the cycle of the long wire: the crossbar's selection after the lower banks' responses, the arbiter after the banks' fill requests, and the input buffers' read multiplexer before the request lanes. Registering the responses and the fill requests where they arrive, and driving the lanes from flops, took global route from -277 ps and -85 ns to -138 ps and -1.5 ns (run H2). The response stage spends the spare cycle of the hit path (the hit latency is 9 cycles, the most allowed), so the request lanes keep one cycle.

In run H2 the placer put each bank's fill request stage beside its bank, so that the stage's long wire to the arbiter and the request register still lay in the cycle of the arbitration, and it put the lower banks' response stages, with their ready flops, in the north strip, so that a ready flop drove a lower bank's resp_ready pin across both bank rows. Placement regions for the fill port beside the east channel and for each ready flop beside its bank's pin met both paths (run H4) and halved the congested gcells, but the negative slack rose, on the fill bus to the west column and on paths from the top's flops into the walker.

Those paths meet the partitions' clock pins about 250 ps after the clock root while the top's registers are clocked 470 to 616 ps after it at SS, more than the partitions' own insertion makes up for, so every path from a top register into a partition loses the difference. The tree builder estimated its registers at 204 to 411 ps and its skew at 94 ps at the clock stage; after global route the timer finds the spread wider. The fill bus to the west column also runs about 300 um from the fill port.

Run H9 delayed the partitions' clock pins by two or three buffers after the clock stage. It halved the negative slack of run H8, but the lower banks' responses into their stages, which lose that delay, missed by 181 ps, so the tree and the wire across the bank rows need work together.

The slew target and the repairs that may spend more area (runs H5 to H7) made global route worse, each with more buffers, and were dropped. Run H8 adds the M7 grid of the static drop analysis (see below) to run H4 and lands within the spread of the runs before it.

The static drop of the top's last whole run (1.72% at the banks) came from how the analysis feeds a partition: its current enters each of the bank's M6 pin stripes at the bank's centre line, and the current files show 1.6 mA in each stripe's 4.6 um of M6 from the nearest M7 crossing to that line. The M7 pairs were 5.4 um from the bank centres; run H8 lays them through the first bank's centre, 0.24 um from the second column's, and doubles their width for more cuts at each crossing.

Outcome
-------

Commits acae0ba (RTL) and 687c88c (regions, M7 grid and 36 rounds of detailed routing) take the settings of run H8. The routed layout of commit 687c88c and its sign-off are in the record on the top's sign-off of that layout.

Not checked
-----------

None of the runs H2 to H9 went past global route, and their figures are the flow's own on the partitions' slow views, which rest on typical-only SRAM views and are estimates. Each run is one placement; the spread between runs H4, H6, H7 and H8, which differ in settings that touch the placement little, is about as large as the differences the settings were meant to show.
