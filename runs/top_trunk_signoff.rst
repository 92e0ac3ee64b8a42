Top: whole sign-off of the layout with the clock trunk
======================================================

The top is signed off in both revisions: SIGNOFF PASS in the second whole run below, on the layout of commit 39ce5f5, after the partitions' whole runs were repeated on their restamped GDS, and for revision B with the revision B banks.

What was run
------------

``signoff run signoff/boreray_dpc.toml -j 6`` from 20:27 to 21:10 on 21 December, at commit 39ce5f5, on the top's layout built with ``make THREADS=12 boreray_dpc`` (final.def a294914e, 39,203 cells) and the partitions' layouts of commit 5b06a45 (bank final.def 2eaf4c63, walker 3393cca6), rebuilt bit for bit. The project's own checks ran on the same layouts: ``make check-flat check-clock`` on the sign-off netlists and parasitics of the three levels, and ``make check-scan-boreray_dpc check-reset-netlist check-floorplan-boreray_dpc`` on the final netlists and the placed top.

Result
------

::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  equiv, gatesim, bench, coverage, mutants, crossings, clocks, sdc, constrained, exceptions, corners, power, grid, ...
  FAIL  levels       0 of 2 items passed
          fail dpc_bank: no run of its own has judged this GDS; see 'signoff help levels'
          fail dpc_walker: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       15 of 20 items passed
          fail setup_slack_ns: 0.010119, recorded as -0.084641 (within 0.0182)
  SIGNOFF FAIL boreray_dpc (not signed off): 28 passed; failed: levels, record

Every check of the layout passed. The two failures are records, not the layout: the partitions' GDS, rebuilt from unchanged layouts, carried new time stamps that their own runs had not judged, and the run was made without ``--record``, so the recorded figures of the top's earlier run no longer matched. Commit fd9287b streams every GDS without time stamps, so that a rebuild gives the same bytes (checked on the bank: two merges gave the same SHA-256).

Second run
----------

With the GDS streamed without time stamps (commit fd9287b), the partitions' GDS were merged again from their unchanged layouts and each partition was run whole, ``signoff run signoff/dpc_bank.toml -j 12 --record`` (21:15 to 21:23) and ``signoff run signoff/dpc_walker.toml -j 12 --record`` (21:26 to 21:31), both SIGNOFF PASS with figures unchanged in runs/signoff.csv. The top then ran whole again, ``signoff run signoff/boreray_dpc.toml -j 12 --record`` from 21:31 to 21:52, started at commit fd9287b, on the same layout::

  PASS  levels       2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS boreray_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=5896.1 wire_length_um=1.3054e+06 power_mw=184.76 period_ns=0.909
           setup_slack_ns=0.010119 hold_slack_ns=0.007873 timed_endpoints=32715 ...

With its partitions counted (92,595 cells at all levels) the power is 184.8 mW at TT and the static drop 0.61%. The run wrote the top's figures to runs/signoff.csv.

Revision B
----------

``make eco eco-top`` rebuilt revision B on the final revision A bank (138 cells added, 0 moved, setup +29.3 ps, hold +12.3 ps in the ECO's own timing) and merged the top's layout with the revision B banks. ``signoff run signoff/dpc_bank_revb.toml -j 12 --record`` (21:59 to 22:09) and ``signoff run signoff/boreray_dpc_revb.toml -j 12 --record`` (22:09 to 22:28), started at commit 7aa931d::

  SIGNOFF PASS dpc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS boreray_dpc-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=184.79 period_ns=0.909 setup_slack_ns=0.008253 hold_slack_ns=0.007873 timed_endpoints=32715 ...

``make eco-scan-top`` shifts all 156 chains of the revision B top. Flat timing with the revision B bank misses setup by 12.6 ps on the same walker output as revision A, and the clock check passes (flat skew 89.9 ps at SS).

The project's checks::

  FLAT func SS setup_wns -0.008 setup_tns -0.008 hold_wns 0.037 hold_tns 0.000
  FLAT func FF setup_wns 0.207 setup_tns 0.000 hold_wns 0.008 hold_tns 0.000
  FLAT shift SS setup_wns 0.355 setup_tns 0.000 hold_wns 0.037 hold_tns 0.000
  FLAT shift FF setup_wns 0.446 setup_tns 0.000 hold_wns 0.005 hold_tns 0.000
  CLOCK TREE PASS at SS   (flat skew 89.8 ps, latest register 563.0 ps)
  CLOCK TREE PASS at FF   (flat skew 63.8 ps, latest register 366.5 ps)
  SCAN SHIFT PASS: 156 chains
  RESET KNOWN PASS: 192 samples of 16 control outputs
  FLOORPLAN CHECK PASS for boreray_dpc

==================================== ====================== ======================
figure                               whole run, layout of   second whole run,
                                     commit 8c36d2a         layout of commit 39ce5f5
==================================== ====================== ======================
verdict                              SIGNOFF FAIL           SIGNOFF PASS
setup at SS                          -265 ps                +10.1 ps
hold at FF                           -13.7 ps               +7.9 ps
router violations                    304                    0
DRC markers judged                   -                      0 (133,817 in rules that
                                                            stock blocks break too)
static drop, partitions counted      -                      0.61%
power at TT, partitions counted      180.9 mW               184.8 mW
placed cells                         39,481                 39,203
lines and branches covered           -                      99.6% and 99.5%
mutants caught, all and control      -                      93.3% and 80%
==================================== ====================== ======================

Not checked
-----------

Flat timing misses setup by 8 ps on the walker's launch request ready output, which the top's sign-off, timing the partitions by their views, does not see (record of the clock trunk). Paths through the SRAMs rest on their typical-only views and are estimates; the partitions' power in the top's figures is what their views state.
