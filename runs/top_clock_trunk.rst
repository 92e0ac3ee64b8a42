Top: clock trunk, response wires over the banks and the last setup misses
=========================================================================

What was run
------------

Layouts of ``boreray_dpc`` on 21 December between 17:20 and 20:30, each from the floorplan or from the clock tree stage through global route, and the promising ones through detailed route, repair and finish, at eight to twelve threads, on working copies of the scripts at the commits named below. The partitions' layouts stayed those of commit 5b06a45 (bank final.def 2eaf4c63, walker 3393cca6), rebuilt bit for bit by each run. Every routed candidate was checked with ``signoff run signoff/boreray_dpc.toml --only parasitics,slack,electrical`` (with ``routing`` once), and the last ones with ``make check-flat check-clock`` on the partitions' sign-off netlists and parasitics and the candidate's own. The layout of commit 39ce5f5 was then built in the main tree with ``make THREADS=12 boreray_dpc`` and run whole with ``signoff run signoff/boreray_dpc.toml -j 6``.

Starting point
--------------

The layout of commit 96c1b1a left 27 gcell edges short of tracks at global route, 1,829 router violations, setup -39.2 ps at sign-off, six pins over the slew limit, flat skew 155 ps and flat hold -23 ps at FF. Counting the global route's wires by bus showed that both lower banks' response buses, about 330 wires, ran up the channel between the bank columns, through repair buffers that had to stand in its rows::

  u_bank0 responses cross the lower row's middle: column 170, west 46, over the bank 29
  u_bank1 responses cross the lower row's middle: column 161, east 27, over the bank 48

The top's registers were clocked 470 to 510 ps after ``clk`` on the routed wires, the banks' pins 231 to 279 ps, so a bank's registers (pin plus 135 to 187 ps inside) ran 50 to 100 ps early. The flat hold misses were all input ports whose budget counts from the flat mean arrival, captured by late top registers.

Trials
------

=== =========================================================== =========== ========== ======== =================================
run change (working copy)                                       global      routed     router   sign-off check
                                                                route       WNS/hold   viol.
=== =========================================================== =========== ========== ======== =================================
A   lower response stages at the north strip's ends             0 short,    -          -        -
                                                                -229 ps
B   A with the clock trunk                                      44 short,   -          -        -
                                                                -290 ps
C   repeaters in the middle channel over the pins               6,294 short -          -        -
D   bare response nets kept from repair, stages above the pins  23,689      -          -        -
                                                                short
E   bare response nets kept from repair (commit 249a653)        0 short,    -57.7 /    188      -
                                                                -37.3 ps    +3.7
F   driver and receiver per wire, regular-threshold pads        0 short,    -19.4 /    211      -
                                                                -98.8 ps    -8.7
G   F with straps a halo short of the banks, SLVT pads          0 short,    -16.0 /    0        setup -19.3, 16 slew pins,
    (commit 05e53d3)                                            -62.1 ps    +6.9                shift hold -24, routing met
H   G with setup margin 30 ps before the tree                   -           -20.9      0        not adopted
I   G with setup repair by sizing after routing                 -           -16.0      0        no gain, 909 hold buffers
J   control gate as a group, third balance on routed wires      0 short,    +4.6 /     0        setup -4.3, 13 slew pins,
    (commit 110db46)                                            -4.7 ps     +8.9                hold met
K   J with a 0.16 um M7 rule on the response wires              0 short,    -112.8     0        372 slew pins (921 ps)
                                                                -537.9 ps
L   J with a repeater in the middle channel, spread             overflow    -          -        -
M   J with drivers and receivers spread over the banks' widths  0 short     -40.0      0        slew met, setup -46.4
N   M with the drivers 8 to 16 um below the bank, bank 3 late   0 short,    -3.7 /     0        setup -9.0 (3 endpoints),
    (commit 64fc9b8)                                            -45.7 ps    -4.4                electrical met
O   N with the walker 20 ps late and a sizing ECO after         0 short,    -3.7 /     0        setup +10.1, hold +7.9,
    routing (commit 39ce5f5)                                    -45.7 ps    -4.4                electrical met
P   O without the launch ports' buffers                         -           -8.3       0        port_buffers fails,
                                                                                                setup -13.2
=== =========================================================== =========== ========== ======== =================================

"Short" counts gcell edges short of free tracks. The routed figures are the flow's own, on its extraction, before the repair stage.

Diagnosis and fixes
-------------------

**Routing.** A repeater has to stand in a row, so every repair buffer on a response wire pulled the wire into a channel. Keeping the wires from repair (E) let the router take them over both bank rows on M7, and no gcell edge was short any more. The bare bank outputs could not drive 210 um (306 pins over the slew limit), so each wire got a driver below the lower bank and a receiver above the upper bank (F). The remaining router violations sat at the lower banks' pins, where the top's M5 straps ended at the bank edge; a halo on the banks' power grid cleared them (G). Placement regions for the response stages (A, B, D) packed the stages, or pulled their input logic south, and moved the long wires onto the crossbar's paths; a repeater in the middle channel (C, L) overflowed the channel. Sign-off then found the receivers' slew at 320 to 399 ps, from the coupling of 285 parallel M7 wires over 40 um. A wide M7 rule made the route jog into the channels (K). Spread over the bank's width (M, N), no pin of the top is over the limit.

**Clock.** The trunk of commit 249a653 keeps every long clock wire in a strip or channel, and the tree builder works below its eight taps only. Each group is padded to the latest, three times: on the placement's estimate, on the global routes and on the routed wires, which moved the groups by 20 to 90 ps each time. Regular-threshold pads kept the groups within 20 ps at SS but 70 ps apart at FF, and 1,563 hold buffers went in after routing (F); SLVT pads like the tree's kept them within 26 ps at FF. The control clock's registers sat behind their gate on the south tap, some 25 ps late, and shift-mode hold on the AXI inputs missed by 24 ps (G); the gate now hangs on the trunk as a group of its own (J).

**Setup.** After the clock was balanced the misses were long top-level wires into a partition: the fill port into bank 2's upper fill half (-9.0 ps, N), the request lanes into bank 3 and the launch grant into the walker. Bank 3 and the walker are aimed 20 ps late, where their outputs had the slack. The repair's own sizing after routing took no step at any price of area (I), so the repair stage sizes up, by one drive step, every buffer and inverter on the paths within 15 ps of missing setup on the routed wires (144 cells, none added) (O).

Results
-------

The sign-off check of layout O (commit 39ce5f5)::

  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
        figures: period_ns=0.909 setup_slack_ns=0.010119 hold_slack_ns=0.007873

The project's checks on it::

  FLAT func SS setup_wns -0.008 setup_tns -0.008 hold_wns 0.037 hold_tns 0.000
  FLAT func FF setup_wns 0.207 setup_tns 0.000 hold_wns 0.008 hold_tns 0.000
  FLAT shift SS setup_wns 0.355 setup_tns 0.000 hold_wns 0.037 hold_tns 0.000
  FLAT shift FF setup_wns 0.446 setup_tns 0.000 hold_wns 0.005 hold_tns 0.000
  CLOCK clk to u_bank3/clk                         361.4 ps  limit 401.0  pass
  CLOCK clk to u_walker/clk                        400.6 ps  limit 452.0  pass
  CLOCK clk to core registers, latest              563.0 ps  limit 595.0  pass
  CLOCK core_clk skew, flat                         89.8 ps  limit 100.0  pass

======================================= ===================== =====================
figure                                  layout of commit      layout of commit
                                        96c1b1a               39ce5f5
======================================= ===================== =====================
gcell edges short at global route       27                    0
router violations                       1,829 (278 shorts)    0
setup at sign-off, SS func              -39.2 ps, 9 ends      +10.1 ps
hold at sign-off                        +9.6 ps               +7.9 ps
pins over the slew limit                6                     0
flat setup / hold, SS func              -35 / -10 ps          -8 / +37 ps
flat hold, FF                           -23 ps                +8 ps
flat skew of the core clock             154.9 ps              89.8 ps
walker clock pin                        349.5 ps (limit 320)  400.6 ps (limit 452)
top cells                               37,570                39,203
hold buffers after routing              914                   1,779 (187 ends under
                                                                      3 ps)
======================================= ===================== =====================

The flat miss of 8 ps is the walker's launch request ready output (``u_walker/held_count[0]`` to ``launch_req_ready``). Its port buffer stands above the walker's corner, 30 um from both the walker's pin and the port, because the walker stands against the west edge with no row beside it. The walker's launch grant ready input and this output share the walker's clock, and their flat slacks add up to about -2 ps whatever the walker's offset (+5.7 and -8.0 ps at 20 ps). Taking the port buffers off (P) breaks sign-off's rule that every port meets a buffer. With the revision B banks the same output misses by 12.6 ps and the clock check passes with a skew of 89.9 ps.

Hold after routing is still mended in bulk. The repair stage pads the clock groups on the routed wires before it repairs hold, and 187 endpoints then lay under its margin of 3 ps; the repair also pads endpoints that meet hold narrowly, and it inserted 1,779 hold buffers, all of which the router placed without a violation. A larger hold margin before routing was not tried.

Not checked
-----------

The routed figures of the trials are the flow's own; only the runs named with a sign-off check were checked by sign-off, and with ``--only`` parts. The clock check ran at FF on layout O only (flat skew 63.8 ps). The trials' layouts were not kept. Paths through the SRAMs rest on their typical-only views and are estimates.
