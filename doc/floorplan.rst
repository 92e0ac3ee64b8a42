Floorplan
=========

The layout is built bottom up. The bank is hardened once and placed four
times, the walker once, and the top joins them with its own logic in the
strips around them. Every outline below is computed by the floorplan script
of its level (``flow/<level>.floorplan.tcl``) from the synthesized netlist and
the macro and partition views, so the sizes follow the RTL. The figures in
this document are those of the current build, and they move a little with
every synthesis.

You run a level's floorplan with ``make floorplan-<level>``. The scripts find
macros and partitions by their master's name and sort them by instance name,
so no coordinate is typed in for any instance.

Bank
----

Outline
~~~~~~~

The core is sized at 52% utilization and a 3:2 aspect. The cell area counts
every flop at the size of its scan twin (SDFHx1 is 0.36 um2 against 0.29 um2
for DFFHQNx1), because the scan swap comes after the floorplan. The five
macros add 3,483 um2.

============================  ===================
Cells with scan                3,158 um2
Macros                         3,482 um2
Core (3:2, 52%)                138.46 x 92.34 um
Die (0.54 um margin)           139.54 x 93.42 um
============================  ===================

The script never makes the core smaller than the macros and their channels
need: two data macros, two tag macros and the check macro side by side with
four 10 um channels (127 um), and a data macro above the check macro with one
channel (87 um high). Both limits are below the size that the netlist asks
for today.

Macros
~~~~~~

The two data macros (fakeram7_64x256, 33.25 x 46.8 um) sit against the west
and east edges, flush with the north edge of the core. All their pins lie on
the left edge on M4, with read data at the bottom, write data in the middle
and address, chip select and clock at the top. The west macro is turned by
180 degrees and the east macro mirrored about the x axis. Both pin edges then
face the centre, the read data ends near the north edge, where the response
queue and the response pins are, and the address pins end at the bottom of the
macros, in the middle of the bank's height.

The tag macros (fakeram_32x46) stand one 10 um channel in from the data
macros, centred on the height of the data macros' address pins, with their
pins towards the centre. The compare and way select between them therefore
reach the data macros' address pins over about 10 um. The check macro
(fakeregfile_64x64) stands in the middle, one channel below the data line,
with its pins facing west. The centre channel between the data macros holds
the compare, correct, align and response logic. The rest of the core holds
the request registers, the fill staging and encode, the MSHRs and the miss
queue, which the placer draws towards their pins.

Each macro is moved up and to the right by less than one track until its
pins sit on the M4 tracks, so that the router reaches them without jogs. A
2 um halo round each macro is a hard placement blockage, and the rows are
cut at the same halo, with taps along the short rows beside the macros.

Room for the late change
~~~~~~~~~~~~~~~~~~~~~~~~

Beside each data macro's chip select and address pins a 12 x 8 um area is
kept at 40% density during global placement. The two areas take about 60 um2
of new cells, which is twice what 200 cells need on average. The blockage is
removed before legalization, because taps lie under it, so later steps may
still use the room for repair cells.

Pins
~~~~

=====  =============================================  ==================================
Edge   Ports                                          Faces at the top
=====  =============================================  ==================================
North  ``resp_*``, ``req_*``, ``fill_data[511:256]``  north strip (upper row) or south
                                                      strip (lower row)
South  ``fill_valid``, ``fill_ready``,                middle channel
       ``fill_mshr``, ``fill_err``,
       ``fill_data[255:0]``
West   ``fill_req_*``, ``inv_*``, ``inject_*``,       walker column or the channel
       ``event_*``, ``done_*``, ``clk``, ``rst_n``,   between the bank columns
       test and scan
=====  =============================================  ==================================

The split follows the top's routing. Over a bank the top has only M7, which
runs upright, so every bus that crosses the top sideways must run in a
channel or strip, and every one of them passes the gap between the two bank
columns. All four banks take the same fill bus, so one run of each half
serves both rows of a channel or strip. A 12 um channel gives about 580
horizontal tracks on M2, M4 and M6 once the router's reserve and the power
straps are taken off, and the top's global route overflowed in the middle
channel while the whole fill bus (517 wires) ran there. The lower half of the
fill bus (261 wires with its controls) now runs in the middle channel. The
upper half, the request lanes (219) and the responses run in the north strip
for the upper row (about 1,050 wires past the gap between the columns against
about 1,770 tracks in 36 um) and in the south strip for the lower row (about
475 against 780 tracks in 16 um). These counts are for the first strips; at
the present 40 and 24 um the strips give about 1,970 and 1,170 tracks. Fill requests, maintenance and events (106
wires a bank) leave from the west edge into the upright channels.

The north and south pins keep 8 um from the bank's corners. There the top's
upright channel between the bank columns crosses the middle channel, and the
last two gcells that the top's global route could not fit lay at that
crossing. West pins stay below the west data macro, so that none is reached
over a macro. Horizontal pins are on M4 and vertical pins on M5, at least two
tracks apart.

Walker
------

The walker's core is square at 54%:

============================  ===================
Cells with scan                1,787 um2
Macros                         515 um2
Core (1:1, 54%)                65.34 x 65.34 um
Die (0.54 um margin)           66.42 x 66.42 um
============================  ===================

Both register files sit 1.35 um below the north edge, a third of the width in
from either side. A register file blocks every horizontal layer that the
walker routes on (M2 and M4), so the gap above it is kept free of rows as a
channel for the wires that cross it. The wave records (fakeregfile_64x64) are mirrored so that
their pins face east, the preload map (fakeregfile_128x64) is upright with its
pins facing west, and the launch gate's logic fills the space between and
below them. Launch request and grant pins are on the west edge, next to the
top's launch pins. The bank lane, table responses, completions and preload
acknowledges are on the east edge, towards the banks. Clock, reset and scan
pins are on the south edge, towards the clock corner.

Top
---

Outline
~~~~~~~

The top's height is set by the banks. From south to north come the south
strip of 24 um, which carries the lower row's request lanes and upper fill
half, the lower bank row, a channel for the lower fill half, the upper bank
row and the north strip of 40 um. The north strip holds the return crossbar
and the preload registers, the upper row's request lanes and upper fill half,
and the responses of all four banks on their way to the crossbar (four times
286 wires, of which at most about 600 pass any one point). The lower banks'
responses come up over both bank rows on M7 (see below). The height is the
sum plus a 2.16 um core margin at each edge, and the width is twice the
height. From west to east, a strip of 5.2 um for the walker's port buffers,
the walker column, a channel, two bank columns with a channel between them
and a channel after them leave the east strip for the fill port.

=================================  ==================
Die                                534.60 x 267.30 um
Core                               530.28 x 262.98 um
Channels between partitions        11.9 um (limit 12)
North strip                        40 um (at least 20)
South strip                        24 um
West strip, beside the walker      5.2 um
East strip                         155.8 um
=================================  ==================

The channels are drawn 11.9 um wide, because each partition moves by up to
one track (0.048 um) when its pins are snapped to the top's tracks. The east
strip is what the 2:1 outline leaves, and holds the fill port with room to
spare.

The strips were 16 um (south) and 36 um (north) in the first layouts of the
top; the wider strips gave a third of the negative slack at the same worst
path (record on strips and repeaters).

The channels between partitions are covered by soft placement blockages, so
that the global placer leaves them to the wires and only repair buffers are
put there.

Two kinds of placement region keep cells where the placer did not put them.
The fill port, with each bank's fill request stage, stands in a region 50 x
100 um beside the east channel, centred on the middle channel, where the fill
bus enters the array. Each bank's response stage keeps its ready flop in a
region 8 x 7 um beside the bank's ``resp_ready`` pin, while the stage itself
stands in the north strip by the crossbar, so that the long wire lies on the
flop's input rather than on its output into the bank. The scan swap keeps
each flop in its region.

Partitions
~~~~~~~~~~

The banks form a 2 x 2 array. The upper row is upright, so its response
pins face the north strip, where the return crossbar and preload registers
are, and its south pins face the middle channel. The lower row is mirrored
about the x axis, so its south pins face the same middle channel, and one run
of the lower fill half along that channel serves all four banks. The lower
row's responses leave from its south side and reach the north strip on M7,
which is the top's only layer over a bank and runs upright. The walker stands
5.2 um from the west edge, centred in height, beside the launch and scalar
load pins. Its launch pins face the west edge at the height of their ports,
and the rows of the strip in between hold the ports' buffers. With the
walker against the edge, those buffers had to stand above its corner, 15 to
33 um from the pin and as far from the port, and flat timing missed the launch request
ready output by 8 ps (record of the walker's launch ports).
The west column keeps room above it for the request crossbar and below it, in
the southwest corner, for the clock divider, the reset synchronizers and the
control registers.

Each partition is moved by less than one track so that its M4 and M5 pins
sit on the top's tracks in either orientation.

Responses of the lower banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lower bank's 285 response outputs are driven by buffers of their own
(BUFx12f) in rows 8 to 16 um below the bank and received by buffers (BUFx6f)
in rows 9 to 17 um above the upper bank. Both sets are spread bit by bit over
the bank's width, in the order of the pins, and fixed before global
placement. The wire between a driver and its receiver is kept from repair,
so the router takes it straight up over both bank rows on M7, the only layer
that crosses a bank, for about 220 um. The receiver's own loads, which reach
up to 250 um along the north strip to the crossbar's nine preload slices, are
left to repair. After routing, each wire whose receiver sees more than 170 ps
of slew on the flow's extraction gets a repeater in the middle channel (180 ps
up to release 1.1: six wires in the layout of commit 56fae48, two of which had
read 393 and 338 ps at sign-off without one; the threshold is derived under
Hold margins). The response stage's ready flop keeps its place
beside the bank's ``resp_ready`` pin.

In the earlier layouts both buses ran up the channel between the bank
columns. The wires themselves could have gone over the banks, but repair put
repeaters on them, and a repeater has to stand in a row, so the route went
where the rows are. The channel's north end and its crossing with the middle
channel then overflowed (27 gcell edges short of tracks), and most of the
router's violations lay there. With the drivers and receivers packed over
the 40 um of the pins, the coupling between the parallel M7 wires took the
slew at the receivers to 399 ps at sign-off, against 320 ps. A repeater in
the middle channel and a wider M7 rule were both tried and both overflowed
or slowed the wires (record of the top's clock trunk and response wires).
The rows right below a lower bank stay free for the repeaters of its fill
and request pins.

Routing
~~~~~~~

The table gives, for each strip and channel, the wires of the global route
that cross its busiest cut, against the tracks of its own routing direction
across that cut after the router's reserve (0.20 on M2, 0.10 on M3, 0.05
above). Power straps are not taken off, so the share is a lower bound. The
last column comes from ``make channel-cuts`` (``scripts/channel_cuts.tcl``)
on the global route of ``make signoff`` at commit 2615102, which is that of
commit a96fc8b, since only the stage after routing changed between them; the
two earlier columns came from a throwaway count by the same rule, whose
rounding of the tracks differed by up to three.

=================  =======  ====================  ====================  ====================
Strip or channel   Width    Layout of commit      Layout of commit      Layout of commit
                   (um)     96c1b1a               39ce5f5               2615102
=================  =======  ====================  ====================  ====================
South strip        24.0     827 of 1,364 (61%)    721 of 1,364 (53%)    576 of 1,364 (42%)
Middle channel     11.9     594 of 678 (88%)      535 of 678 (79%)      525 of 675 (78%)
North strip        40.2     1,416 of 2,284 (62%)  1,505 of 2,284 (66%)  1,361 of 2,283 (60%)
West strip         5.2      -                     -                     6 of 309 (2%)
Walker channel     11.9     590 of 708 (83%)      599 of 708 (85%)      584 of 705 (83%)
Column channel     11.9     678 of 708 (96%)      610 of 708 (86%)      407 of 708 (57%)
East channel       11.9     438 of 708 (62%)      537 of 708 (76%)      384 of 708 (54%)
=================  =======  ====================  ====================  ====================

A wire counts when its route guide crosses the cut anywhere in the span, so
guides along a bank's edge count in the channel beside it. The cuts run
along the banks (the west strip's along the walker). In the layout of commit
39ce5f5 the busiest cut of the column channel lay at the lower row's top
edge, where the spread response wires passed its edge gcells on M7. Between
that layout and the present one its busiest cut fell from 610 to 407 wires;
among the changes between them, the wires over the banks no longer take slew
buffers in the channels (commit db05e52), which was not measured apart. The west
strip holds the launch ports' buffers and carries almost no wire along it.
The global route of the present layout leaves no gcell edge short of free
tracks, and the detailed route ends with no violation. The flow stops before
detailed routing while the global route leaves any gcell edge short of free
tracks.

Pins
~~~~

======  ===================================================================
Edge    Ports
======  ===================================================================
West    ``launch_*``, ``sload0_*``, ``sload1_*``
North   ``preload0_*``, ``preload1_*``
East    ``fill_*``
South   ``clk`` at the southwest corner (3 to 6 um from it), ``axi_*``,
        ``ctrl_clk_out``, resets, ``test_mode``, ``scan_en``, ``scan_*``
======  ===================================================================

The top's pins are on M6 across and M7 upright, above the partitions' layers.

The preload pins are spread over both upper banks in nine slices of equal
width, starting 10 um in from the outer bank edges. Each slice holds one data
dword of both ports, and the middle slice holds the masks, waves, registers,
errors and handshakes of both ports. Left to the pin placer, the 564 pins
packed into 90 um above the gap between the bank columns, and the return
crossbar's output registers followed them into the corner where the north
strip meets that gap, which is where the top's global route overflowed.

Power grid
----------

====== ============================================================ ====
Level  Straps                                                       Pins
====== ============================================================ ====
Bank   M1 and M2 rails, M5 every 5.4 um, M6 every 5.4 um            M6
Walker M1 and M2 rails, M5 every 2.7 um                             M5
Top    M1 and M2 rails, M5 and M6 every 5.4 um in its own areas     M7
       and over the walker, ending a halo short of the banks, an M6
       pair through the walker's centre line, M7 pairs (0.544 um)
       every 5.4 um through the banks' centres
====== ============================================================ ====

The macros' supply pins are M4 lines, which join the M5 straps above them.
Over a bank the top has only M7, whose straps join the bank's M6 pins with
vias 0.34 um apart along the strap (the default 34 nm breaks the V6 spacing
rule). Over the walker the top's M6 straps join its M5 pins.

The static drop limit of 3% a rail is split between the levels: 2% inside a
partition, counted from its pins, and 1% in the top, from its M7 straps to
the partitions' pins. For the drop the data macros count 2.5 mW each and every
other macro 1 mW. The finish stage of each level computes the drop from the
level's own pins or top straps and prints it.

In the top's own rows most of the drop is in the rails and their via stacks
up to M5, and it is largest in the dense rows beside the banks' pins. M5
straps three times as close as the bank's roughly halved the drop when the
grid alone was changed on one placement, but they took the vertical tracks of
the channel between the bank columns and the route did not converge, so the
top keeps M5 every 5.4 um.

Sign-off's drop analysis feeds each partition's current into every one of its
pin stripes at the partition's centre line. With the M7 pairs 5.4 um from the
banks' centre line, the bank's M6 stripes from the nearest crossing carried
about 1.6 mA each way and the drop read 1.72% at the banks. The top's M7 pairs
(ground, then power, 0.544 um wide and 0.192 um apart, the widest that the
M7 maximum width of 640 nm allows) are therefore laid every 5.4 um through the
first bank's centre; the second column's centre lies 0.24 um from its nearest
pair, since the columns are 151.44 um apart. An M6 pair is laid through the
walker's centre line in the same way. With both, sign-off reads 0.56% on VDD
and 0.57% on VSS at the top (checks on the layout of commit 96c1b1a).

Clock
-----

The core clock enters at the southwest corner. At the top it runs on a trunk
of BUFx12 buffers (SLVT) laid along the strips and channels: east along the
south strip and up the east strip, up the walker channel and east along the
north strip, and up the channel between the bank columns. The trunk ends in
eight taps, each at a group of the top's registers, and the tree builder
builds a tree below each tap only, so that every wire of those trees stays in
one strip or column. Each partition's clock pin and the control clock's gate
hang on the trunk through a BUFx4 of their own.

No layer crosses a bank horizontally. A tree that the tree builder laid over
the whole die detoured round the banks once routed, and the top's registers
were then clocked about 150 ps later than the builder had estimated, 100 ps
after the banks' registers.

=============  ==============================  ==================
Tap            Place                           Clock pins (commit
                                               a96fc8b)
=============  ==============================  ==================
south          south strip, between the        299
               walker and column channels
west_low       west column, lower row          202
west_high      west column, upper row          232
north_west     north strip, west end           15
north_a        north strip, west half          2,046
north_b        north strip, east half          1,669
east           east strip, at the fill port    1,410
north_east     east strip, north end           148
=============  ==============================  ==================

Every group, that is each tap, each partition pin and the control clock's
gate, is padded before its tap or pin buffer with BUFx4 and up to three BUFx2
(both SLVT), chosen so that the group lands as close as they allow to the
latest group. The choice takes them at 22 and 17 ps, so a group may be left up
to 8.5 ps short; on the routed wires of commit 56fae48 they add about 21 and
15.5 ps, and every group lies within 7 ps of its aim. With BUFx4 alone a group
could lie up to 11 ps off. A tap counts with the mean arrival of its
registers and the gate with that of the control registers. A partition pin
counts with its arrival plus the middle of the partition's own insertion in
its slow timing view (bank 135 to 187 ps, walker 102 to 140 ps). The pads are
SLVT like the tree, so that the groups stay together at the fast corner; with
regular-threshold pads they lay up to 70 ps apart there.

Bank 3 is aimed 20 ps later than the rest, because the request lanes reach
its north edge from the west column, and its outputs have the slack. The
walker is aimed 14 ps later. Its launch grant ready input meets 276 ps of
setup inside it and also a short path to a register, so in flat timing the
input has a window of only about 20 ps between setup at SS and hold at FF,
which the walker's clock and the port path both move it through (23 ps on
the layout of commit 56fae48). One BUFx2 pad more or less on the walker's pin
moves the input's flat setup by about 14 ps at SS. That input's
port buffer is a BUFx4f of low threshold, fixed before repair, because the
regular-threshold buffer that repair left there took 43 ps of the window. At
a lag of 27 ps hold repair put 27 ps in front of the input and setup missed
by 7 ps; at 7 ps, the lag of commit 56fae48, setup has +5.7 ps and hold +17
ps (record of the walker's launch ports).

The balance runs three times: after the tree on the placement's estimate, on
the global routes, and on the extracted wires of the routed layout. Each step
moved the groups by 20 to 90 ps against the one before. The pads only add
delay, so the latest group of each step sets the aim.

The specification split the insertion into 320 ps to a partition pin and 260
ps inside a partition, against 595 ps in all. That was a plan made before the
partitions existed. With their trees fixed, a pin may be reached as late as
595 ps less the latest insertion inside that partition on its own layout: 595
less 194 ps, or 401 ps, for a bank pin and 595 less 143 ps, or 452 ps, for the
walker's pin (flat check of commit 96c1b1a). ``make check-clock`` measures
each pin against that budget and every register against 260 ps inside its
partition, 595 ps in all, 714 ps through the divider and 100 ps of flat skew.

==========================================  ==================
Clock figure (flat check, SS, midway)       Layout of commit
                                            a96fc8b
==========================================  ==================
``clk`` to the bank clock pins              315.2 to 342.2 ps
``clk`` to the walker clock pin             361.7 ps
Latest insertion inside a bank              193.7 to 196.2 ps
Latest insertion inside the walker          142.5 ps
Latest core register                        538.4 ps
Latest control register                     467.1 ps
Flat skew of the core clock                 75.0 ps
==========================================  ==================

These figures come from ``make signoff`` run from a clean checkout at commit
a96fc8b, and ``make signoff`` at commit 2615102, whose top differs only from
its post-route repair on, gave every one of them again. At FF the same check reads 197.7 to 220.8 ps at the bank pins, 230.4
ps at the walker's, 343.7 ps at the latest core register and a flat skew of
52.5 ps. The memories' clock pins inside the partitions arrive from 495.8 to
538.4 ps at SS. With the revision B banks the flat skew is 75.1 ps at SS.

Every level's tree uses SLVT buffers (BUFx4, BUFx8 and BUFx12). At the top
these and the pads are the only SLVT cells that repair may add, because
repair otherwise put over a third of the top's cells into SLVT, against the
limit of 32% at every level. The memories' clock pins inside a partition are
taken off the clock before its tree is built, because the tree builder would
balance them on a macro tree of their own, early against the flops. Each is
then driven through a buffer of its own beside the pin, from the input of the
nearest register leaf buffer, so that it sees about the latency of the flops
around it.

Port budgets of the partitions
------------------------------

A partition's port budget is the part of the cycle that the top takes. Every
bank port meets a register of the top's, and most walker ports do too. The
top's side of such a path is its register (about 50 ps clock to output at the
slow corner) and a buffered wire of up to 300 um (about 200 ps), or a wire and
a few gates of a crossbar and the setup of the register at the end.

=============================================  =====================  ========
Port                                           Top's share            Delay
=============================================  =====================  ========
Inputs from a top register                     35% of 909 ps          318 ps
Bank request lanes, fill bus and ``rst_n``,    45% of 909 ps          409 ps
walker ``rst_n``
Bank ``resp_ready``, walker table responses    60% of 909 ps          545 ps
Every bank and walker output                   60% of 909 ps          545 ps
Walker ``launch_req_*`` and its ready          350 ps + 30 ps         380 ps
Walker ``launch_grant_*`` and its ready        400 ps + 30 ps         430 ps
=============================================  =====================  ========

The request lanes, the fill bus and the reset cross the whole top from the
request crossbar, the fill port and the reset synchronizer, so they get 45%.
Every partition output leaves a partition register 60 to 110 ps after the
partition's clock pin, so the top can have 60% behind it for its wires,
crossbars and registers. The bank's ``resp_ready`` closes the return
crossbar's loop and the walker's table responses come through that crossbar,
so they get 60% too. The launch ports run from the top's west pins straight to
the walker, which stands 5.2 um from the west edge, so the walker takes the
top's own budget and 30 ps for the wire and port buffer in between. Every budget is counted from the
mean clock arrival at the partition's registers. The minimum delay is 0 at
every port, so that each partition repairs hold against a top register
clocked at its own mean arrival. Test mode and scan enable are static in both
modes and get no setup budget in the flow.

Hold margins
------------

Every hold repair pads a path only up to a margin, and each class of path has
a margin of its own. The margins come from the difference between the
flow's view of a layout and sign-off's extraction of the same layout.
``make correlation`` measures it on the routed database of each level. It
times every endpoint with the level's flow constraints on four views of the
wires: the flow's estimate from placement, its estimate from the global
routes, its own extraction after routing, and the SPEF files that sign-off
extracted. Only the wires differ between the views. The figures below come
from the routed layouts of commit 0d872f2, rebuilt with seven threads for
the partitions (run 0 of the record of the power and area recovery), whose
sign-off figures equal those of release 1.1.

Worst difference of hold slack at the fast corner, sign-off less the flow,
in ps (below 0, sign-off reads less slack than the flow):

===========  ============  =========  =========  =========  =========
Level        View          Internal   Scan hop   Ports      Memories
===========  ============  =========  =========  =========  =========
bank         placement     -11.2      -31.4      -18.7      -16.0
bank         global route  -10.6      -13.7      -12.1      -14.2
bank         extraction    -4.6       -4.4       -3.0       -4.1
walker       placement     -8.5       -21.6      -15.4      -13.6
walker       global route  -6.2       -17.5      -13.3      -14.9
walker       extraction    -2.8       -5.2       -4.7       -4.3
top          global route  -26.1      -127.1     -36.4      -96.6
top          extraction    -7.7       -29.5      -17.1      -32.3
===========  ============  =========  =========  =========  =========

At the top, "memories" are the partitions' pins. One endpoint in a hundred
differs by more than 3.6 ps in a partition, and by more than 24 ps at the
top, after routing. The scan enable, which sign-off holds by case analysis,
is left out. After routing, setup in the partitions differs by 5.5 ps at
most, and mostly in sign-off's favour.

The two extractions use the same rules of the kit and the same via
resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5). Per net, sign-off's
resistance is 2% higher and its capacitance 8 to 12% lower, because it
keeps the couplings apart and grounds those under 0.1 fF. On long wires it
also places the capacitance further from the driver. On the top's response
wire ``u_bank0_response304`` (3.1 kohm, 43 fF) the Elmore delay is 66.8 ps
on the flow's extraction and 81.3 ps on sign-off's, and the receiver's
output comes 35 ps later. The flow's router has no other extraction engine,
so each margin is set from the measured difference instead.

Flat timing reads a bank's own paths exactly as the bank's run does (within
0.06 ps at every endpoint, in the func mode at FF). The top's paths into a
bank read at least 23 ps more hold in flat timing than against the bank's
budget of 0, because the top's register and wire come first. A bank's ports
therefore need no more margin than its registers.

=======  ==========================  ======================  ================
Level    Registers, scan hops and    Ports                   After routing
         memories
=======  ==========================  ======================  ================
bank     5 ps                        5 ps                    5 ps, 5 ps
walker   5 ps                        25 ps                   5 ps, 25 ps
top      5 ps                        15 ps, inputs 21 ps     9 ps, 15 ps,
                                                             inputs 21 ps
=======  ==========================  ======================  ================

The walker's ports keep 25 ps, because the top holds the port buffer of
``launch_grant_ready`` in place to keep that input's window, so it can't pad
the path there. With 5 ps at the walker's ports, the top missed hold at that
pin by 1.8 ps (run 4). The stages before routing pad only the ends under the
margin. The stage after routing pads the ends that the flow's extraction
reads under the margin, which covers sign-off's difference at the
partitions. At the top, the classes that differ most after routing have
their worst endpoints far from the limit, and the margin of 9 ps is the one
that held flat timing at +8 ps in release 1.1. Hold is padded with the kit's
delay cells (HB1xp67 to HB4xp67), which give more delay for their area than
buffers. Everywhere else the flow still bars the smallest drives.

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. A stage that read them before
its wires picked that register on other wires than sign-off does. On one
layout the top's repair stage read hold at +9.0 ps and its finish stage, on
the same wires, at -6.3 ps, and sign-off read -8.2 ps at the fill response
inputs (run 9 of the record of the power and area recovery). Every stage now
reads the constraints again once its wires are estimated or extracted. The
register still moves a little between the flow's wires and sign-off's: a
fill response input that read +9.4 ps after the top's repair read -0.9 ps at
sign-off (run 12), so the top's ports take 15 ps before and after routing.
The control clock's ports, its forwarded clock, the resets and
``launch_grant_ready`` keep their own constraints in that repair. At 15 ps the
repair put a hold pad in front of ``launch_grant_ready``'s port buffer, which
took setup at the walker's pin to -8.0 ps (run 13).

The top's inputs take 6 ps more than its other ports. Flat timing counts
them from the mean clock arrival over all three levels, not over the top's
own registers. At commit 03dedcd that reference lay 4.2 ps earlier than the
top's own at ``fill_rsp_data[347]``, where the top's sign-off read hold at
+3.6 ps and flat timing at -0.6 ps. The outputs gain by the same difference.

The response wires' repeaters follow the same comparison. Sign-off's slew at
a response receiver was up to 1.73 times the flow's after routing in release
1.1, and 1.79 times on the top of run 11 (322 ps against 179.7 ps). A wire
whose receiver reads more than 170 ps on the flow's extraction gets a
repeater, so that a wire without one stays under 170 x 1.79 = 305 ps at
sign-off, against the limit of 320 ps.
