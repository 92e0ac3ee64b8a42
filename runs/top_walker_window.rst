Top: the walker's launch ports, the response wires and the post-route hold repair
=================================================================================

What was run
------------

Layouts of ``boreray_dpc`` on 21 and 22 December between 23:00 and 00:15, each from the floorplan (or from the stage that a change touched) through finish, with ``make THREADS=8`` for the first two and ``make THREADS=12`` for the rest, on working copies of the scripts that became commits 4072b45 to 56fae48. The partitions' layouts stayed those of commit 5b06a45 (bank final.def 2eaf4c63, walker 3393cca6); the flow rebuilt them bit for bit whenever a shared script changed. Each routed candidate was checked with ``signoff run signoff/boreray_dpc.toml --only parasitics,slack,electrical`` (with ``routing`` on the last two), and with ``make check-flat check-clock`` on the partitions' sign-off netlists and parasitics and the candidate's own. A scratch script timed the walker's ports one by one in the same flat netlist. No whole sign-off run was made on these candidates; the release run that follows them is recorded on its own.

Starting point
--------------

On the layout of commit 39ce5f5 flat timing missed setup by 8.0 ps at SS on ``launch_req_ready``. The walker stood against the west edge, so its launch port buffers stood above its corner, 15 to 33 um from the walker's pins and as far from the ports. Its launch grant ready input had +5.7 ps of setup and +12.7 ps of hold at FF. The post-route repair inserted 1,779 hold buffers, and a scratch timing of the routed top found all 187 endpoints under that repair's 3 ps margin on the preload outputs (worst -5.7 ps)::

  ANA endpoints under 3 ps: 187
  ANA kind port start:top 187

Trials
------

"Lag" is how far the walker's clock lands behind the other groups on the routed wires, from the balance's last round. Sign-off figures are the command's partial runs, which time the partitions by their views; flat figures are ``make check-flat``. Runs 1 and 2 were the west strip alone and with the preload hold, judged at global route (WNS +6.1 and -15.3 ps, no gcell edge short of tracks), and went on as run 3.

=== ============================================ ========== ========== ================== ============== ==============================
run change (working copy)                        routed     post-route sign-off (partial) flat, SS setup walker's ports (flat)
                                                 hold       hold                          and FF hold
                                                 before     buffers
                                                 repair
=== ============================================ ========== ========== ================== ============== ==============================
0   layout of commit 39ce5f5                     -4.4 ps    1,779      +10.1 ps (whole    -8.0 / +8 ps   lag 29 ps; grant ready +5.7;
                                                                       run)                              request ready -8.0
3   west strip of 5.2 um, preload outputs 12 ps  +2.5 ps    666        -5.2 ps, 2 slew    -11.6 / +5 ps  lag 9 ps; grant ready -11.6,
    more hold on the global routes                                     pins                              hold +19.3; request ready
                                                                                                         +37.9
4   3 with the walker aimed 30 ps late,          +5.5 ps    -          flow -8.1 ps       -              a 23 ps hold buffer on grant
    receivers freed for the slew repair                                                                  ready; stopped
5   the preload hold and freed receivers without -5.6 ps    1,795      flow -10.3 ps      -              stopped
    the strip
6   3 with the walker aimed 28 ps late and clock +3.3 ps    772        +0.7 ps, slew      -7.3 / +8 ps   lag 27 ps; a 27 ps hold buffer
    pads of two sizes                                                  passes                            on grant ready; hold +17;
                                                                                                         request ready +20.7
7   walker aimed 14 ps late, a fixed low         -0.6 ps    794        +15.9 ps, 3 slew   +17 / +7 ps,   lag 13 ps; grant ready +16.9,
    threshold buffer on launch_grant_ready                             pins               passes         hold +10.7; request ready
                                                                                                         +76.4
8   7 with the dont_touch moved from the         +0.3 ps    927        +20.3 ps, 2 slew   -              one router violation left
    receivers' loads to the wires over the banks                       pins at receivers
9   8 with the wires freed after routing and     +0.3 ps    927        slew as in 8       -              router violation cleared in
    nets with violations routed again                                                                    two rounds
10  9 with a repeater on the six slowest wires   +0.3 ps    927        +20.2 / +8.3 ps,   +5.7 / +8 ps,  lag 7 ps; grant ready +5.7,
    (commit 56fae48)                                                   electrical and     passes         hold +17.4; request ready
                                                                       routing pass                      +42.9
=== ============================================ ========== ========== ================== ============== ==============================

Diagnosis
---------

The launch grant ready input meets 276 ps of setup inside the walker and also a short path to a register of the grant queue, so it has a window of about 20 ps between setup at SS and hold at FF, and both the walker's clock lag and the port path move it through that window. With the port buffers beside the walker's pins (run 3), the launch request ready output gained about 46 ps, but the input's regular threshold port buffer took 43 ps. A later walker (runs 4 and 6) drew a hold buffer of 23 to 27 ps onto the input, which cost the setup again. A low threshold port buffer of 22 ps, kept from repair, and a lag of 7 to 13 ps put the input in the window with both checks met (runs 7 and 10). The balance's whole steps of 22 ps had left the walker up to 11 ps off its aim. With pads of two sizes the groups land within about 7 ps of their aim, and the flat skew at SS fell from 89.8 to 75.0 ps.

The slew misses of runs 3 and 7 were receivers' loads up to 250 um along the north strip. The floorplan had set dont_touch on the net that the receiver's insertion moves to the receiver's output, so repair could not buffer those loads, while the wire over the banks was free. Every one of the 570 wires then took a slew buffer in a channel. With the dont_touch moved to the wire (run 8) no wire had a buffer, and two receivers read 393 and 338 ps of slew at sign-off where the flow's extraction read 224 and 221 ps; no other wire read more than 195 ps there. Freeing the wires for the post-route slew repair did not mend them (run 9), since that repair does not see them as misses. A repeater in the middle channel on each wire above 180 ps in the flow's extraction (six wires) did (run 10).

The extra hold asked of the preload outputs on the global routes helped only with the west strip (runs 3, 6 to 10). In run 10 the routed top's worst hold before the post-route repair is +0.3 ps and one endpoint is under that repair's margin of 3 ps, but the repair still inserted 927 hold buffers, because the router's hold repair pads every endpoint that meets the margin narrowly to about 9 ps. Flat hold at FF is +8 ps with them. That padding was left in place here; run 12 (record of the post-route hold residue) later took it out of the post-route repair.

One more trial (run 11) followed the release, on a working copy of commit 4fbbda3: a hold margin of 12 ps instead of 5 in the global-route stage of the top, and the post-route hold repair told to mend only the endpoints under its margin. The global-route stage then inserted 2,082 hold buffers in its last pass (1,926 before), the routed hold before the post-route repair was +1.5 ps, and that repair inserted one hold buffer and routed 31 nets again (927 and 1,618 in run 10). The sign-off command's partial run passed slack (+11.1 ps setup, +10.6 ps hold), electrical and parasitics, but flat timing missed setup by 2.3 ps at SS on ``fill_rsp_data[455]``, an input whose path now held two hold buffers of the higher margin (35.7 and 31.0 ps), and flat hold at FF fell to +5 ps. It was not adopted; a margin that rises only where the routed hold falls, such as the preload outputs, is the next step.

What was not checked
--------------------

The candidates were not run whole. DRC, LVS, antenna, the power grid and static drop, equivalence and gate-level simulation of the new top come from the release run. The placement of the 927 post-route hold buffers against the crossing of the channels was not counted. Paths through the SRAMs rest on their typical-only views and are estimates.
