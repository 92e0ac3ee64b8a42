Top: the post-route hold repair cut to its residue
=================================================

What was run
------------

Run 12 on 22 December between 03:45 and 04:15: the repair and finish stages of ``boreray_dpc``, four times, each on a copy of the routed database (``09_drt.odb``) of the build of commit a96fc8b that ``make signoff`` had made for release 1.0, with that build's partitions. The scripts were working copies of what became commits f0ce2f9 and 2615102, with the post-route hold margin of the top at 3 ps (12a), 6 ps (12b) and 9 ps (12c), and 12c with a lower repeat threshold for the response wires (12d); 12a and 12b ran with 6 threads, 12c with 12, as ``make signoff`` does, and 12d with 4. Each candidate was checked with ``signoff run signoff/boreray_dpc.toml --only parasitics,slack,electrical`` and with ``make check-flat`` (12a and 12b also ``check-clock``) on the partitions' sign-off netlists and parasitics of the same build and the candidate's own. The whole runs of the adopted script are those of ``make signoff`` at commit 2615102, recorded in the release 1.1 record.

Starting point
--------------

In ``make signoff`` at commit a96fc8b the routed top's worst hold before the post-route repair was +0.3 ps, and one endpoint lay under the stage's margin of 3 ps (``u_control/read_index[7]``, +2.0 ps after the clock balance on the routed wires), yet the repair inserted 927 hold buffers, resized 23 cells and sent 1,618 nets back to the router, ending with the worst hold at +9.05 ps. The router's log says why: its hold repair pads every endpoint that meets the margin narrowly, beyond what the margin asks (the log lines are quoted in the tools note, under the layout hook). The global-route stage pads in the same way (1,926 hold buffers on 1,669 narrowly met endpoints), and the routed layout kept that margin: only seven endpoints lie under 9 ps after routing.

Change
------

The make include's hook gives the post-route hold repair the router's own option that mends only the endpoints under the margin (commit f0ce2f9, in tools/); the global-route stage keeps its padding. The top's post-route margin was then chosen by flat timing, which reads the control registers (``u_control``) about 4 ps worse than the sign-off command's run on the partitions' views. The stage now counts the cells that it adds and where they stand (commit 2615102).

======================= ============== ============ ========== ========== =============== =========================
candidate               post-route     nets routed  flow hold  sign-off   flat, func SS   worst flat hold at FF
                        hold buffers   again        after      (partial)  setup and FF
                                                    repair                hold
======================= ============== ============ ========== ========== =============== =========================
make signoff, a96fc8b   927            1,618        +9.0 ps    +20.2 /    +6 / +8 ps      -
(3 ps, padding)                                                +8.3 ps
12a: 3 ps, missed only  1              37           +4.6 ps    +20.9 /    +6 / +4 ps      read_index[2] +4.3 ps
                                                               +8.3 ps
12b: 6 ps, missed only  3              41           +6.1 ps    +20.9 /    +6 / +4 ps      aw_index[8] +4.4 ps
                                                               +8.3 ps
12c: 9 ps, missed only  8              51           +9.2 ps    +21.0 /    +6 / +8 ps      aw_index[5] +8.2 ps
(adopted)                                                      +8.3 ps
======================= ============== ============ ========== ========== =============== =========================

In 12c the stage added 27 cells in all: 11 clock pads of the balance on the routed wires, 6 response repeaters in the middle channel, 2 slew buffers and the 8 hold buffers, which stand in the south strip (x 175 to 189 um, y 2 to 5 um). None stands in the channel between the bank columns or in the crossing of the channels, and the 6 in the middle channel are the repeaters placed there on purpose. The router left no violation after two rounds of routing one net again. The layout has 38,706 cells (39,625 before). The clock check of 12a and 12b gave the same insertion and skew as before (75.0 ps flat at SS, 52.5 ps at FF); the partitions were not touched.

Side trial on the response wires (12d)
--------------------------------------

On the same routed database, with the 9 ps hold margin, the threshold for a repeater on a response wire over the banks was lowered from 180 to 165 ps of slew on the flow's extraction (design review row 60). The stage then repeated 17 wires instead of 6 (38,717 cells), and the partial sign-off run passed as before (+21.0 ps setup, +8.3 ps hold, electrical passes, worst slew of the top 282.5 ps at ``remap17465/B1`` against 320 ps, as in 12c). A scratch timing of the 570 receivers on that run's SS parasitics read the slowest at 267.4 ps (``u_bank0_response_receiver342``), against 276.2 ps (``u_bank0_response_receiver304``) in 12c: the wires that sign-off reads slowest lie under 165 ps on the flow's extraction, so a lower threshold buys little. It was not adopted.

Run 11 (record of the walker's launch ports) had raised the hold margin of the global-route stage to 12 ps instead; that cut the post-route repair to one buffer but put two large hold buffers on a fill response input and missed flat setup by 2.3 ps. Run 12 leaves the stages before routing as they were.

What was not checked
--------------------

The candidates were not run whole; the adopted script's whole runs are in the release 1.1 record. The scratch listing of the added cells' places in 12c was read from the two databases by a throwaway script; the stage's own count now prints the same figures. Paths through the SRAMs rest on their typical-only views and are estimates.
