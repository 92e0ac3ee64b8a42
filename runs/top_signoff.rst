Top: whole sign-off of the landed layout
========================================

What was run
------------

``signoff run signoff/boreray_dpc.toml -j 6 --record`` from 22:38 on 20 December to 00:50 on 21 December, at commit 8c36d2a, on the layout landed with commit a8492aa (run B of the record on closure attempts) and the partitions' layouts of commit 5b06a45. It is the first whole run of the top. Its figures went to ``runs/signoff.csv``.

Two checks failed on a fault of the GDS merge, which commit 78a709a mends: the merge read the partitions' LEF paths from the DEF's folder, missed them, and streamed the flipped lower banks a block height too low, below the die. The merged GDS was made again with the mended script from the same DEF, and ``lvs`` and ``drc`` were run again on it, each with ``--only`` and an output folder of its own, together with ``levels``, whose first reading missed the partitions' own runs.

The project's own checks ran on the same layouts: ``make check-flat`` and ``make check-clock`` on the sign-off netlists and parasitics of the three levels, and ``make check-scan-boreray_dpc`` and ``make check-reset-netlist`` on the final netlists.

Result
------

::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed        lines 99.79 %, branches 99.76 %
  PASS  mutants      2 of 2 items passed        26 of 30 (86.7 %), control 16 of 20 (80 %)
  PASS  power        3 of 3 items passed        21.75 mW on test=workload at TT, partitions counted as 0
  PASS  ir           2 of 2 items passed        0.654 % VDD, 0.652 % VSS (at most 1), partitions counted as 0
  FAIL  lvs          1 of 3 items passed        u_bank0 (dpc_bank) is not at its place in the GDS
  FAIL  drc          2 of 88 items passed       4 cells differ between the GDS and the database
  FAIL  levels       0 of 2 items passed        no run of its own has judged this GDS
  OPEN  routing      2 of 35 items passed       3 of 42213 signal nets open
  OPEN  parasitics   0 of 3 items passed
  OPEN  slack        30 of 36 items passed      setup -0.26477 ns at SS in func, hold -0.013736 ns at FF in shift
  OPEN  clocks       10 of 13 items passed      port registers 73 ps around their mean (at most 45)
  OPEN  electrical   7 of 13 items passed       14 pins over the slew limit at SS
  SIGNOFF FAIL boreray_dpc (not signed off): 21 passed; failed: drc, lvs, levels; open: routing, parasitics, slack, clocks, electrical

Run again on the mended GDS, with the partitions' own runs in reach::

  FAIL  lvs          5 of 7 items passed
          fail shorts: 56 shorts: net24255 to net25845, net10989 to net13962 to net24293, ...
          fail opens: 3 of 42215 nets open: net24039, net21061, net6277
  FAIL  drc          3 of 11 items passed
          fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (231.91, 217.36) ...
          fail rule/M5.S.2: 10 of 'Min. vertical spacing between M5 : 40nm' at (221.34, 224.91) ...
          (and M3.S.6, M6.S.2, M7.S.2, V4.S.1-2-3, V5.S.1-2-3, V6.S.1-2-3: 63 markers in all)
          note: the deck ran on 271 of the die's 1352 windows; --seed draws others
  FAIL  levels       1 of 2 items passed
          fail dpc_walker: build/signoff/dpc_walker/report.json says FAIL

The project's checks::

  flat_timing: func SS setup_wns -0.211 setup_tns -235.065 hold_wns 0.025 hold_tns 0.000
  flat_timing: func FF setup_wns 0.165 setup_tns 0.000 hold_wns 0.004 hold_tns 0.000
  flat_timing: shift SS setup_wns -0.241 setup_tns -0.241 hold_wns -0.028 hold_tns -0.618
  flat_timing: shift FF setup_wns -0.174 setup_tns -0.174 hold_wns -0.056 hold_tns -1.612
  CLOCK clk to u_bank1/clk                         221.9 ps  limit 320.0  pass
  CLOCK inside u_bank1, latest of 5659             195.1 ps  limit 260.0  pass
  CLOCK clk to core registers, latest              539.5 ps  limit 595.0  pass
  CLOCK clk to control registers, latest           474.8 ps  limit 714.0  pass
  CLOCK core_clk skew, flat                        220.9 ps  limit 100.0  FAIL
  SCAN SHIFT PASS: 148 chains
  RESET KNOWN PASS: 192 samples of 16 control outputs

Diagnosis
---------

With the banks in their places, the layout-versus-netlist trace finds 56 shorts and the three opens that the routing check reports, and the DRC deck finds 63 spacing markers on M3 to M7 and V4 to V6: all of them lie among the 304 violations that detailed routing left at the two ends of the channel between the bank columns (x 217 to 234 um, at y 17 and y 217 to 226 um). The bank's GDS is judged by its own passing run; the walker's run fails on mutants, so ``levels`` fails on the walker alone. The timing, clock and slew misses are those of the partial run of 20:46 (record of the top's partial sign-off). Flat timing adds what the top's own run cannot see: the core clock's registers are 221 ps apart across the levels, because the top's registers reach up to 540 ps while the banks' registers start at about 320 ps, and the shift mode misses hold on the AXI inputs by 56 ps against the scan clock.

The power and static drop of this run leave the partitions out: the run was started from a copy of the build folder that did not hold the partitions' own sign-off runs, so each partition counted with 0 W, and its 0.65% drop and 21.75 mW cover the top's own cells only. The whole run of the revision B top, which reached the partitions' runs, reads a drop of 1.72% on VDD and 1.57% on VSS at ``u_bank0``, against the top's 1% share, with the same top layout and banks of the same power (34.5 mW each). The flow's own analysis read 1.48%. The drop is therefore open for both revisions.

Not checked
-----------

Everything that the run or the reruns judged is listed above. The figures of paths through the SRAMs rest on typical-only views and are estimates. Power counts the partitions only by their Liberty views.
