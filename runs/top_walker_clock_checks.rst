Top: the new grid, the repair stage and the walker's clock offset
=================================================================

What was run
------------

Two routed layouts of ``boreray_dpc``, each built with ``make ROUTE_WITH_OVERFLOW=1 boreray_dpc`` at eight threads from the partitions' layouts of commit 5b06a45:

- Layout L1, at commit 68bc35b (13:13 to 13:40 on 21 December): the M7 pairs 0.544 um wide every 5.4 um and the M6 pair through the walker's centre line (commit 62ef1b9), the shift window of the forwarded control clock (commit 646e7f3), and the repair stage, which mends hold to 3 ps and slew on the routed layout.
- Layout L2, at commit 96c1b1a (14:03 to 14:35): L1 with three delay buffers before the walker's clock pin.

Each was checked with ``signoff run signoff/boreray_dpc.toml -j 4 --only parasitics,slack,clocks,electrical,constrained,sdc,exceptions,corners,power,ir,routing,lvs,drc`` in a folder of its own; the run on L1 was stopped during its DRC deck, after every other check had reported. These are not whole runs, so neither is a sign-off. ``make check-flat check-clock`` then ran on the sign-off netlists and parasitics of L2 and of the partitions' whole runs, and ``make check-floorplan-boreray_dpc check-scan-boreray_dpc check-reset-netlist`` on L2.

Result
------

Layout L2::

  OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.039222 ns (at least 0), u_request_xbar/u_sload0_register/main_valid$_DFFE_PP_/QN to u_bank0/req_valid[0]; 9 of 15533 endpoints miss, by 0.1335 ns in all
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 6 pins over; worst load_slew21853/A 0.6896 ns (at most 0.32), remap32510/A2 0.5806 ns (at most 0.32)
  OPEN  lvs          6 of 7 items passed
          fail shorts: 159 shorts: _06758_ to net25256, net25273 to net7870, net25159 to net37719, ...
  OPEN  routing      3 of 40 items passed
          1,829 violations in routing/violations.txt, 278 of them shorts; 1,582 lie between x = 205 and
          250 um at the north end of the channel between the bank columns and at the middle crossing
  OPEN  drc          3 of 10 items passed
          fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' at (234.61, 234.35) ...
          (and 44 on M5, 24 on M6, 6 on M7, 15 on V4, 5 on V5, 18 on V6; 292 of 1458 windows drawn)
  PASS  clocks, ir, power, parasitics, corners, constrained, sdc, exceptions (clocks and ir fail only on their pending rows, now removed)
  figures: power_mw=24.523 setup_slack_ns=-0.039222 hold_slack_ns=0.009614 port_skew_ns=0.0276 ir_drop_pct=0.567

``signoff run signoff/boreray_dpc.toml --only lock,design,bench,coverage,mutants`` at commit 934d6e3 (15:23 to 16:08) passed all five: 99.6% of lines and 99.5% of branches covered, 93.3% of all mutants and 80% of control mutants caught, hit latency 9 cycles and 16 dwords a cycle.

The project's checks::

  FLAT func SS setup_wns -0.035 setup_tns -0.228 hold_wns -0.010 hold_tns -0.081
  FLAT func FF setup_wns 0.222 setup_tns 0.000 hold_wns -0.023 hold_tns -3.219
  FLAT shift SS setup_wns 0.324 setup_tns 0.000 hold_wns -0.009 hold_tns -0.071
  FLAT shift FF setup_wns 0.382 setup_tns 0.000 hold_wns -0.023 hold_tns -3.343
  CLOCK clk to u_walker/clk                        349.5 ps  limit 320.0  FAIL
  CLOCK clk to core registers, latest              528.8 ps  limit 595.0  pass
  CLOCK core_clk skew, flat                        154.9 ps  limit 100.0  FAIL
  FLOORPLAN CHECK PASS for boreray_dpc
  SCAN SHIFT PASS: 156 chains
  RESET KNOWN PASS: 192 samples of 16 control outputs

======================================= ===================== ===================== =====================
figure                                  whole run, layout of  checks, layout L1     checks, layout L2
                                        commit 687c88c        (commit 68bc35b)      (commit 96c1b1a)
======================================= ===================== ===================== =====================
setup at SS, func                       -84.6 ps, 41 ends     -83.9 ps, 48 ends     -39.2 ps, 9 ends
hold at FF                              -14.2 ps (func)       met                   met
forwarded control clock, shift          -50 / -29 ps          met                   met
port-register spread                    50 ps                 within 45 ps          within 45 ps
pins over the slew limit at SS          15                    1                     6
static drop at the top                  1.01% / 1.10%         met                   0.56% / 0.57%
router check, violations (shorts)       136 (72)              1,268 (237)           1,829 (278)
layout-versus-netlist shorts            57                    114                   159
DRC markers judged                      98 M7 width, 8 other  not finished          316 spacing, no width
flat setup / hold at SS, func           -84 / -37 ps          -                     -35 / -10 ps
flat core clock skew                    144 ps                -                     155 ps
======================================= ===================== ===================== =====================

Diagnosis
---------

The M7 pairs of the kit's width at half the pitch and the M6 pair through the walker's centre line cleared both the maximum width markers and the static drop, which fell to about half of the top's share. The DRC markers that remain are spacing markers where the router's violations are. The forwarded control clock meets its shift window, and the repair stage met hold at the fast corner and the port-register spread.

In layout L1 every failing endpoint was an input of the walker from the top: its launch grant ready port, against the top's mean clock arrival of about 510 ps at SS, and the done events from the top's done_slot_q registers. The tree reached the walker's clock pin at about 250 ps and the walker's own tree adds about 130 ps, so the walker's registers were clocked well before the top's. Three delay buffers before the pin (layout L2) met those paths, and the worst setup miss moved to the scalar-load lanes into the lower banks, at -39 ps, but the pin now lies at 349.5 ps against its limit of 320 ps. The flat skew of 155 ps has the same cause: the top's registers are clocked up to 529 ps after the root, while the banks' pins are reached at 226 to 286 ps and their trees add at most 194 ps. The tree builder's estimate of its own latency is about 150 ps short, because no routing layer crosses a bank horizontally and the routed branches detour round the banks.

The repair stage inserted 914 hold buffers in L1 and rerouted 1,591 nets; in both layouts the router's violations rose after it (623 to 1,062 in L1, 947 to 1,500 in L2), and the layout-versus-netlist shorts with them. The router's first call stops once its count falls slowly, and a second call with a time limit made the count worse (record of the top's trials).

Next steps
----------

- Lay the top's clock tree along the strips and channels, with its own trunk from the southwest corner, so that the top's registers are clocked near the partitions' registers; then the walker's delay buffers can go and the flat skew falls.
- Route the hold buffers without disturbing the crossing of the channels: place them away from the channel between the bank columns, or mend hold before detailed routing with a margin that the routed layout keeps.
- Repeat the top's whole run once the checks above pass.

Not checked
-----------

The top's whole run was not repeated, so its equivalence, gate-level, crossing and levels checks did not run on these layouts. The DRC deck of layout L1 did not finish. Paths through the SRAMs rest on their typical-only views and are estimates.
