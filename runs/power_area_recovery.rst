Power and area recovery of release 1.2
======================================

What was run
------------

Runs 0 to 14 on 22 December between 13:00 and 15:50, each a build of one or more levels with ``make`` in a worktree of its own, from working copies of what became commits 5b41ad1 to 03dedcd, each judged with ``make layout-cells`` (by hand, the script of commit 5b41ad1), partial sign-off runs (``--only parasitics,slack,electrical``, with ``clocks`` and ``power`` where the table says so) and, for the correlation, ``scripts/endpoint_slack.tcl`` and ``scripts/flat_endpoints.tcl``. Run 0 rebuilt commit 0d872f2, the flow of release 1.1, with seven threads for the partitions and twelve for the top. Its sign-off figures equal release 1.1's (bank +29.6 ps setup, +16.0 ps hold, 34.534 mW), though its partitions' DEF files differ from the release's, which was built with twelve threads. The whole runs of the adopted flow are those of ``make signoff`` in the release record.

Cause
-----

The bank's layout added 10,300 cells to the 14,926 of synthesis, 7,701 of them hold buffers. Every hold repair padded every endpoint to 25 ps, and beyond it where the endpoint met that narrowly. By path class the bank's 7,701 were 3,909 on scan hops, 1,874 behind input ports (1,436 of them on ``fill_data``), 1,465 between registers and 453 at memory pins. The margin had two stated reasons: the routed wires, which took up to 15 ps of hold, and flat timing at the top. The correlation in the floorplan document (Hold margins) measured both. After routing, sign-off's extraction reads a partition's hold at most 5.2 ps below the flow's. Flat timing reads a bank's own paths exactly as the bank's run does, and the top's paths into a bank 23 ps or more better than the bank's budget assumes.

Power at TT in the workload window is mostly in registers that load every cycle. The bank's hold buffers drew 0.087 mW of its 34.5 mW (26.7 mW of it the memories, estimate). Leakage is 0.06 mW a bank at TT. The bank's 1,300 busy registers (1.9 uW each, against 0.2 uW for those behind the RTL's clock gates) are the data and correct pipelines (``u_data_read``, ``u_correct``), the request and state registers, and load every cycle without an enable. The walker's 2,265 registers drew 3.0 mW while its logic switched almost nothing. The top's own 23.1 mW is 10.0 mW in registers, 4.06 mW of them in the return crossbar's response stages and 2.39 mW in the preload registers, which load in most cycles of the workload.

Runs
----

============ =============================================== ============ ============ ============ ===============================
run          change                                          bank cells,  walker       top cells,   result
                                                             hold buffers cells, hold  hold before
                                                                          buffers      routing
============ =============================================== ============ ============ ============ ===============================
0            release 1.1 flow                                25,236,      15,038,      38,706,      sign-off as release 1.1
                                                             7,701        1,572        2,370
1            10 ps at every class, pad only under the margin 20,293,      13,868       -            bank 63 hold buffers after
                                                             2,794                                  routing
2            1 and delay cells for hold                      19,238,      13,648       -            over 19,000 cells
                                                             1,739
3            2 with 5 ps at the ports                        19,314,      13,710       -            ``fill_data`` chains rose from
                                                             1,815                                  457 to 528: not adopted
4            5 ps at every class                             18,602,      13,636, 108  34,148, 155  partitions' sign-off +33.7 /
                                                             1,108                                  +3.0 ps and +36.0 / +4.1 ps;
                                                                                                    top missed hold by 1.8 ps at
                                                                                                    ``launch_grant_ready``
5            4 with clock gates of synthesis in the walker   18,602       12,266       30,218       walker 16.9 mW (18.8), top's own
             and the top                                                                            22.7 mW (23.1); 4 router
                                                                                                    violations at the top
6            5 with 25 ps at the walker's ports, 12 ps at    -            12,469, 396  30,067       top setup -4.3 ps in the flow,
             the top                                                                                4 router violations
7            4 with power recovery in the bank               18,608       -            -            34.288 mW (34.421 in 4), SLVT
                                                                                                    2,801 to 2,306
8            6 with 5 ps and delay cells at the top          -            -            29,493, 696  4 router violations: the gated
                                                                                                    walker shrank by 1.84 um
9            7, walker with gates and its outline kept, top  18,608,      12,410, 365  33,652, 266  top misses hold by 8.2 ps at
             without gates                                   1,048                                  sign-off (153 endpoints, all
                                                                                                    ``fill_rsp_data``)
10           revision B ECO on a bank of 9's flow            18,608       -            -            79 cells copied, +26.4 / +5.0 ps
11           9 with the constraints read again on each       -            -            34,545       top: hold +4.2 ps, setup -8.9 ps
             stage's wires                                                                          from ``launch_grant_ready`` to
                                                                                                    the walker, one response
                                                                                                    receiver at 322 ps of slew
12           11 without gates in the walker, response        18,421       13,866       34,080, 168  top misses hold by 0.9 ps at
             repeats from 170 ps                                                                    sign-off at 3 fill response
                                                                                                    inputs
13           12 with 15 ps at the top's ports (a start of    18,421       13,866       -            the top's stage reports read
             ``make signoff`` at dc13d42)                                                           -45.9 ps of hold at
                                                                                                    ``ctrl_clk_out``, which the
                                                                                                    port margin had given a
                                                                                                    minimum output delay; stopped
14           13 without the margin at ``ctrl_clk_out``, the  18,421       13,866       34,245       flow setup -8.0 ps: a hold pad
             control clock's ports and the resets (a start                                          in front of
             at 4121611)                                                                            ``launch_grant_ready``'s port
                                                                                                    buffer; stopped
============ =============================================== ============ ============ ============ ===============================

The adopted flow is that of commit 03dedcd, which also leaves ``launch_grant_ready`` out of the top's port margin. Its ``make signoff`` is recorded in the record of the release 1.2 candidate: bank 18,421 cells with 926 hold buffers, walker 13,866 with 321, top 34,196 with 361 before routing, and SIGNOFF PASS at every level.

Hold buffers are counted after the global-route stage, before the repair after routing. In run 11 the walker's gates of synthesis put ``launch_grant_ready`` onto clock gate enables, which took the top's setup there below 0 (design review row 76), so no level keeps gates of synthesis. The only measured power step left is then the bank's power recovery, and the power target is missed (signoff/pending). In run 9 the flow's repair stage read the top's hold at +9.0 ps and its finish stage, on the same wires, at -6.3 ps. Each stage read its constraints before its wires, and the port budgets count from the register nearest the mean clock arrival at that moment, so the two stages counted from different registers. Sign-off picks it on its own extraction. From run 11 each stage reads the constraints again once its wires are estimated or extracted.

Power by group
--------------

At TT in the workload window, from the sign-off command's ``power/instances.tsv``. Clock is the tree's buffers and the clock gates; register the flops; logic the rest but hold buffers and memories. Memory figures rest on the typical-only views and the project's per-instance additions, and are estimates.

================= ======== ======== ========= ======== ======== ========
mW                bank 0   bank 4   walker 0  walker 5 top 0    top 5
================= ======== ======== ========= ======== ======== ========
clock             1.416    -        1.571     1.114    4.936    5.871
register          3.436    -        3.021     1.654    10.028   9.542
logic             2.856    -        0.068     0.062    8.114    7.247
hold buffers      0.087    -        0.000     0.000    0.036    0.020
memories          26.740   -        14.095    14.095   -        -
total             34.534   34.421   18.755    16.925   23.113   22.679
================= ======== ======== ========= ======== ======== ========

The top's figures here are its own cells, without its partitions. In ``make signoff`` at commit 03dedcd the bank draws 34.238 mW, the walker 18.757 mW and the top with its partitions 178.76 mW (180.0 in release 1.1), which is 72.0 mW without the banks' SRAMs, 1.7% under release 1.1's 73.2 mW against a target of 10%. Leakage is included in each group and is under 0.06 mW at every level.

What was not checked
--------------------

The partial runs left out the sign-off groups that the whole runs of the release cover. Run 5's top and run 8 were not signed off. The scan enable's switch between shift and capture is not timed (design review row 70).
