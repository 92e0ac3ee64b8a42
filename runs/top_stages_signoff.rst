Top: whole sign-off of the layout with response stages
=======================================================

What was run
------------

``make ROUTE_WITH_OVERFLOW=1 boreray_dpc`` at commit 687c88c built the top from synthesis to GDS between 06:11 and 07:12 on 21 December, at four threads, with the partitions' layouts of commit 5b06a45 (rebuilt bit for bit from the scripts of commit 687c88c). ``signoff run signoff/boreray_dpc.toml -j 6 --record`` then ran from 07:26 to 09:25 at commit d0e9aab, whose only change from 687c88c is a document. The project's checks ran on the sign-off netlists and parasitics of the three levels: ``make check-flat check-clock``, and ``make check-floorplan-boreray_dpc check-scan-boreray_dpc check-reset-netlist``.

Result
------

::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed        180.9 mW on test=workload at TT, partitions at their own runs' power
  PASS  equiv, rtl, gatesim, crossings, structure, placement, grid, macros, sdc, constrained, exceptions, corners
  OPEN  slack        25 of 36 items passed      setup -0.084641 ns at SS in func, hold -0.014182 ns at FF in func
  OPEN  clocks       10 of 13 items passed      port registers 50 ps around their mean (at most 45)
  OPEN  electrical   7 of 13 items passed       15 pins over the slew limit at SS
  OPEN  ir           0 of 2 items passed        1.0093 % VDD, 1.0974 % VSS (at most 1), at u_walker
  OPEN  routing      3 of 21 items passed       136 router violations, 72 shorts
  OPEN  lvs          6 of 7 items passed        57 shorts
  OPEN  drc          3 of 6 items passed        98 of 'Max. horizontal width of M7 : 640nm'; 8 spacing markers on M4 and M5
  FAIL  parasitics   3 of 4 items passed        nothing fails under the pending row boreray_dpc*:parasitics: remove the row
  FAIL  levels       0 of 2 items passed        the partitions' recorded runs predate the top RTL that their benches include
  SIGNOFF FAIL boreray_dpc (not signed off): 20 passed; failed: parasitics, levels; open: routing, ir, drc, lvs, slack, clocks, electrical

The worst setup path runs from the top's ``done_slot_q`` register into the walker's ``done_slot`` pins, whose timing view asks for 403 ps of setup. The hold misses are on the fill return's data inputs into the return buffer's entries, at the fast corner. The port registers' spread comes from the west input registers, which the tree clocks 50 ps before the ports' mean. The router's violations and the layout-versus-netlist shorts lie where the channel between the bank columns crosses the middle channel, and at the north end of that channel.

The project's checks::

  flat_timing: func SS setup_wns -0.084 setup_tns -21.571 hold_wns -0.037 hold_tns -2.584
  flat_timing: func FF setup_wns 0.193 setup_tns 0.000 hold_wns -0.050 hold_tns -32.161
  flat_timing: shift SS setup_wns -0.139 setup_tns -0.139 hold_wns -0.036 hold_tns -2.336
  flat_timing: shift FF setup_wns -0.078 setup_tns -0.078 hold_wns -0.050 hold_tns -32.178
  CLOCK clk to core registers, latest              493.9 ps  limit 595.0  pass
  CLOCK core_clk skew, flat                        143.5 ps  limit 100.0  FAIL
  FLOORPLAN CHECK PASS for boreray_dpc
  SCAN SHIFT PASS: 156 chains
  RESET KNOWN PASS: 192 samples of 16 control outputs

======================================= ===================== =====================
figure                                  previous whole run    this run
                                        (layout of a8492aa)   (layout of 687c88c)
======================================= ===================== =====================
setup at SS, func                       -265 ps, 2,455 ends   -84.6 ps, 41 ends
hold at FF                              -13.7 ps (shift)      -14.2 ps (func), -29.1 ps at ctrl_clk_out
port-register spread                    73 ps                 50 ps
pins over the slew limit at SS          14                    15
static drop at the top                  1.72% at the banks    1.10% at the walker
router violations, shorts               304, 56               136, 72
flat core clock skew                    221 ps                144 ps
flat setup at SS, func                  -211 ps               -84 ps
top cells at synthesis                  16,149                20,966
die                                     510.84 x 255.42 um    534.60 x 267.30 um
======================================= ===================== =====================

Diagnosis
---------

The registered response and fill request routes removed the failing paths of the previous layout, and what remains are single wires across the die into the partitions, which the top's late clock tree makes worse: its registers are clocked up to 494 ps after the root while the partitions' clock pins are reached at 208 to 238 ps and their own trees add at most 198 ps.

The static drop at the banks fell from 1.72% to well under the top's share once the M7 pairs crossed the banks' centre lines. The walker, whose current enters through the top's M6 straps, is now the worst point, at 1.01% and 1.10%. The pairs were widened to 1.088 um at the same time, over the M7 maximum width of 640 nm: the deck finds 98 markers of that rule in the windows that it drew. The width must come back to 0.64 um or less, with two straps where more cuts are wanted.

The parasitics check fails only because its pending row outlived the open nets that it described, and the row is removed. The levels check fails because the partitions' testbench is the top's testbench: the bank's recorded whole runs (SIGNOFF PASS in both revisions) and the walker's read RTL that commit acae0ba has since changed, although the partitions' layouts are unchanged.

Next steps
----------

- Keep the M7 straps within 640 nm, and lay the top's M6 straps over the walker through its centre line as the M7 pairs are laid through the banks'.
- Balance the top's tree against the partitions: delaying the partitions' clock pins by two or three buffers (run H9, global route only) halved the negative slack of the paths into the partitions but made the lower banks' responses into their stages 181 ps short, so both the tree's depth and the wire across the bank rows need work.
- Repair the fill return's hold and the west input registers' clock arrival by an ECO on the routed database.
- Keep cells out of the strips at the ends of the channel between the bank columns, where the router's violations are.
- Repeat the bank's whole runs in both revisions at the present commit.

Not checked
-----------

The revision B top was merged again with the new top layout (``make eco-top``) but its whole run was not repeated, so its record describes the previous layout. Paths through the SRAMs rest on typical-only views and are estimates.
