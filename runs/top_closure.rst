Top: closure attempts
=====================

What was run
------------

Five layouts of ``boreray_dpc`` between 19:25 and 20:45, each from the floorplan with the partitions' views of 18:00, judged at global route before any detailed route, on the working trees that led to commit a8492aa. The landed layout is run B, copied into the flow's build folder and routed with ``ROUTE_WITH_OVERFLOW=1``, because plain ``make`` refuses detailed routing while global route leaves overflow.

================================== ============ ============== ===== ========= ========= ===== =============
run                                stage        WNS / TNS (ps) hold  overflow  DRC       SLVT  IR VDD / VSS
================================== ============ ============== ===== ========= ========= ===== =============
before: preload pins in 90 um,     GDS          -106 / -3,486  +2.4  2 edges   705       36.1% 1.84% / 1.94%
SLVT free
A: north strip 48 um, pins in      global route -361 /         +9.9  11 edges  -         -     -
slices, all SLVT barred, LVT tree,              -205,266
M5 every 2.7 um
A2: A with an SLVT tree and M5     global route -206 /         +13.8 606 edges -         -     -
every 5.4 um                                    -163,328
B: north strip 36 um, pins in      GDS (forced) -228 /         +10.1 9 edges   304       1.4%  1.48% / 1.48%
slices, SLVT barred but for the                 -130,439
tree (landed)
C: B with SLVT barred for buffers  global route -332           +14.7 24 edges  -         -     -
only
D: B with M5 straps every 1.8 um   detailed     -270 at global +10.2 70 edges  46,000    -     -
                                   route,       route                          rising to
                                   stopped                                     61,000
================================== ============ ============== ===== ========= ========= ===== =============

Overflow counts gcell edges over their real tracks. IR figures are the flow's own analysis, not the sign-off's.

Diagnosis
---------

The 564 preload pins had been packed into 90 um over the gap between the bank columns, which drew the return crossbar into the corner where the north strip meets the channel between the columns. In slices over both upper banks the crossbar spreads, and the violations fall from 705 to 304. What remains is the channel itself: the lower banks' responses, 286 wires each, go north through it, and the repair buffers on those long wires are legalized into it. The run that made M5 straps denser everywhere (D) took the channel's vertical tracks and did not converge. Barring SLVT for logic meets the 32% limit but costs the wires that cross the die, from the banks' fill-request pins on their west edges to the fill port in the east strip, and from the lower banks to the preload registers: setup falls from -106 to -228 ps.

Next steps
----------

- Move the fill port from the east strip to the middle of the north strip, or register the fill requests near the banks, so that no wire crosses the die in one cycle.
- Make the M5 straps dense in the strips and the walker's surroundings only, keeping the channels' tracks for signals.
- Reserve the channel for the responses with a blockage that keeps repair buffers of other nets out, or route the lower banks' responses over the upper banks on M7.

Not checked
-----------

Sign-off's power and IR stopped on its own extraction of the earlier layout (``net15019`` with an empty connection list, STA-1670), and were not run on the landed one. Flat timing across the hierarchy was not run.
