Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding is a concrete case worked through the plan, and only faults that such a case shows are listed; the plan was then fixed. The first round covered the architecture. The second covered the specification and the interface document that were written from it; its rows 34 to 36 record changes that layout and simulation forced afterwards, which the third round reviewed. The last column names the test or run that covers each case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - The fill wrote its tag one stage ahead of its data, just as a lookup reads them, so no lookup could ever meet the data write. Neither the revision A replay nor the revision B hold could fire, and the change could not be tested.
     - The fill writes tag and valid in its tag-stage slot, and its data waits in a one-entry fill write buffer for the first cycle whose data stage is free, at the earliest two cycles after the tag write.
     - pipeline model (both revisions); bench run test=replay (first replay latency)
   * - 2
     - high
     - A lookup that read the tags in the cycle before its line's fill missed after the fill was accepted. It parked on a freed MSHR and was never replayed (a wave counter stuck above zero), or fetched the line again into the other way.
     - A miss compares with every MSHR and with fills in the tag and compare stages. An MSHR retires only when no lookup in those stages can still match it.
     - pipeline model (no lost request, no line in both ways); bench runs with misses
   * - 3
     - high
     - With fills first, three fills to one set landed back to back while the response queue was full, and the third evicted the first before its parked requests replayed. Nothing bounded the refetches.
     - The victim is never a way whose fill still has parked requests. A fill whose set has both ways held waits in the bank's fill input register, and the fills behind it to that bank wait in the return buffer, keeping their credits. Replays compare the tags again.
     - pipeline model (progress); bench run with same-set misses under back-pressure
   * - 4
     - high
     - Invalidate-all cleared the valid bits while an old fill was in flight. The fill then set valid, and a later wave was preloaded with the old descriptor.
     - Invalidate-all stops new lookups, waits for every MSHR to retire and every fill write buffer to empty, then clears valid. STATUS reads busy until then.
     - message model; bench run test=invalidate
   * - 5
     - high
     - The block pulsed its two initial fill credits after reset. A partner that left reset one cycle later dropped them, halving fill bandwidth or stopping fills.
     - Both sides leave reset holding two credits. A credit returns only when a buffer entry leaves.
     - bench run test=resets (fill request in the first cycle after a core reset)
   * - 6
     - high
     - The top had one scan input and output, so about 19,000 flops formed one chain against the 250-flop limit.
     - Scan ports are buses of one bit a chain, fixed after trial synthesis. Bank chains stop at 248 flops.
     - scan shift simulation of every chain; floorplan and scan check in CI
   * - 7
     - high
     - The bank's outline assumed 0.12 um2 a cell. With at least 3,850 flops, mostly 0.36 um2 scan flops, the first outline came to 55% and left the top a 7 um strip for the crossbar.
     - Sizes are taken from 0.14 um2 a cell: a bank of about 136 x 91 um and a top of about 430 x 215 um with a north strip of at least 20 um.
     - utilization check on the placed design
   * - 8
     - medium
     - An L2 fill error had nowhere to be stored, so a bad line was installed as good data or refetched without end.
     - A fill with an error is installed with poisoned check bits, which decode as uncorrectable. Every read returns err and is counted apart.
     - bench run test=errors
   * - 9
     - medium
     - The clock budget gave 200 ps inside a partition, where a bank's tree of about 4,500 sinks takes 220 to 260 ps at SS, and 100 ps to the divider, whose clock-to-output, mux and tree take about 200 ps.
     - Partition insertion is at most 260 ps, the top's at most 320 ps to partition clock pins, and the divider is tapped near the root.
     - insertion and skew script on flat timing
   * - 10
     - medium
     - Revision B's hold needed a recirculation mux on about 190 flops, because ASAP7 has no enable flop. With the compare, that was about 260 cells, over the 200 allowed.
     - The request, tag and compare registers are clock-gated by stage valid in revision A, and revision B holds them through those enables.
     - ECO script, with its count of added and moved cells
   * - 11
     - medium
     - The hit latency was counted as 7 cycles, but preload valid first shows in cycle 8.
     - The plan counts 8 cycles and one spare stage.
     - FIGURE hit_latency_cycles
   * - 12
     - medium
     - Launch preloads come one map entry a cycle on one lane, so they reach 8 dwords a cycle, not 16.
     - No change to the design. The throughput figure is measured with two scalar-load streams that hit in different banks.
     - FIGURE hit_dwords_per_cycle

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 13
     - high
     - A tag stored with a flipped bit made every parked replay miss. Each matched its retiring MSHR and replayed again, three replays kept the MSHR from retiring, and the bank stopped serving.
     - An MSHR retires two cycles after its fill's tag write. Only lookups that read the tags before that write replay on it, and a later miss allocates a new MSHR and fetches the line again.
     - bench run test=errors (TAG injection with several loads parked on the line)
   * - 14
     - high
     - In revision B the tag macros read the next lookup's set during the hold cycle, so the held lookup compared against another set and could return another line's data with err 0.
     - Revision B also drops the tag macros' chip select in the hold cycle.
     - bench run test=scenarios (held lookup beside another set, with a lookup offered in every cycle of the hold), on revision A and on revision B (``make eco-bench``)
   * - 15
     - high
     - A fifth miss with all four MSHRs busy, or a ninth lookup parking on one line, had nowhere to go, and the lookups behind it were lost.
     - A bank accepts a lookup only while its miss queue has an entry for every lookup in flight. A miss without an MSHR parks and replays when one retires.
     - bench runs test=random and test=same_set (streams of misses to many lines of one bank), and test=scenarios (more misses than MSHRs, with the L2 holding every return)
   * - 16
     - medium
     - Revision B's hold is known about 500 ps into the cycle, too late to reach the top's lane registers or the port readies in the same cycle.
     - Each lane and the fill bus enter the bank through a one-entry skid register, and the bank's ready outputs come from registers in both revisions.
     - partition timing of both revisions; bench run test=scenarios (held lookup beside another set: every load offered during the hold is answered)
   * - 17
     - medium
     - A poison pattern XORed into the check bits could be turned into a correctable syndrome by a single-bit upset, so a poisoned line read back as good.
     - Poison is a flop per line, and the check bits are written as for any line.
     - bench run test=errors (poison together with DATA and CHECK injection)
   * - 18
     - medium
     - The divider flop had no workable reset: the core reset stopped the control clock, so STATUS could not be read during a core reset, and the control reset stopped its own clock.
     - The divider runs through either reset alone and is initialized only while both resets are asserted. ctrl_clk_out toggles during either reset alone.
     - bench run test=resets (STATUS read during a core reset)
   * - 19
     - medium
     - A divider tapped at the root clocked the control registers 200 to 300 ps before the core registers, which cost hold padding on every control-to-core path and broke shift between the domains.
     - The tap is chosen so that the control registers arrive within the core skew window, at most 714 ps.
     - insertion and skew script
   * - 20
     - medium
     - The output budgets were read against the clock port, where the registers' insertion alone used most of them.
     - Port budgets count from the mean clock arrival at the port registers, as the sign-off timing does.
     - sign-off timing (port budgets)
   * - 21
     - medium
     - launch_req_ready depended on the request's count, a path of about 180 ps through the walker's boundary twice.
     - launch_req_ready depends on the block's state only. An accepted request waits inside until a slot and entries are free.
     - bench run test=launch (back-pressure on launches)
   * - 22
     - medium
     - An error-injection arm in the control domain was cleared by a one-cycle core pulse that the control clock could miss, and two fills in successive core cycles could both be injected.
     - The armed bits live in the core domain and are cleared by their first use.
     - bench run test=errors (injection with back-to-back fills)
   * - 23
     - medium
     - A synchronously reset ready register stays high for the edges after the reset falls, so the interface's promise of no transfer during reset could not hold.
     - The reset register of the logic behind each core port gates its ready, so the ready is low when the fourth edge after the reset falls samples it, the first edge at which that logic is in reset.
     - bench run test=resets, with the cases of test=reset_edge
   * - 24
     - medium
     - A STATUS read issued in the cycle of the invalidate's write response could still read not busy.
     - The B response waits until BUSY is set.
     - bench run test=invalidate
   * - 25
     - medium
     - The interface ordered grants by readiness, which the ports cannot observe, while the plan released by age.
     - Grants come in no fixed order and are matched with launches by tag. The age matrix stays an internal fairness rule.
     - bench run test=launch
   * - 26
     - medium
     - A table response at the head of a full response queue waited on the walker, whose next lookup waited on room in that queue.
     - The walker issues a table read only with room reserved for its response.
     - bench run test=launch with preload back-pressure
   * - 27
     - low
     - A TAG flip could be counted twice by two lookups that read the tag before its valid bit was cleared.
     - A tag error counts only while the way is still valid.
     - bench run test=errors
   * - 28
     - low
     - Gated stage registers would miss shift edges.
     - Every clock gate's test enable is scan_en.
     - scan shift simulation
   * - 29
     - low
     - Mirrored copies cannot face both the north crossbar and the east fill port.
     - The floorplan places the copies as the floorplan document derives, and routes the far banks' responses and fill bus over the near ones on M7.
     - top floorplan
   * - 30
     - low
     - Counter and error-address outcomes were open for collisions, holds, ties, reset and clear against increment.
     - The interface gives each: a collided lookup counts as a hit, ties go to the lowest bank and the later stage, ERR_ADDR resets to 0, clear wins.
     - bench runs test=errors and test=replay
   * - 31
     - low
     - A wave slot was freed when the grant was raised, so a 33rd wave could be accepted while a grant waited.
     - Slots and entries are freed at the grant handshake.
     - bench run test=launch (grant back-pressure)
   * - 32
     - low
     - An entry whose SGPRs run past 127 had no defined second preload.
     - SGPR numbers wrap modulo 128.
     - bench run test=launch
   * - 33
     - low
     - After a revision A collision the replayed lookup was no longer parked, so a fill to the same set could evict its line and the replay refetched it, possibly without end.
     - The way stays held until every request of the fill, the replayed one included, has completed.
     - pipeline model (progress)
   * - 34
     - medium
     - With the control clock taken from a divider flop, control registers in simulation sampled core registers a delta after the shared edge and saw their new values, where silicon sees the old ones: simulation and silicon differed by one core cycle on every core-to-control transfer.
     - The control clock is a gated branch of the core clock: the divider register drives a clock gate's enable, and test_mode its test enable.
     - bench runs test=registers and test=errors; gate-level simulation
   * - 35
     - medium
     - The return crossbar's grant went back into each bank's response-queue pop in the same cycle, a loop that crossed both bank rows for the lower banks and failed setup by 218 ps in the first top layout.
     - A one-entry bypass skid on each bank's response port in the top makes the bank's resp_ready a flop output. Latency and uncontended throughput are unchanged.
     - top layout timing; FIGURE hit_latency_cycles and hit_dwords_per_cycle

Third round
-----------

The third round covered the changes that layout and simulation brought after the second: the gated control clock, the response bypass registers, the reset pipeline and revision B as built.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 37
     - high
     - In revision B a second fill taken in the hold cycle would leave the fill input register without entering the request register, and its MSHR would never retire.
     - No change: a fill is taken only while the fill write buffer is empty, and a hold needs a pending write, so no fill is taken in a hold cycle. The specification now says so.
     - by construction in the bank's arbiter; the revision B bench runs pass
   * - 38
     - medium
     - The specification still tapped the divider early for a flop divider's clock-to-output; with a clock gate that would clock the control registers about 50 ps before the core window.
     - The control clock gate sits on the core tree like any clock gate and the tree after it is balanced into the core window; the divider is an ordinary leaf whose output meets a clock-gating check.
     - clock insertion and skew script; sign-off clocks and gating checks
   * - 39
     - medium
     - While both resets are asserted the control clock runs at the core rate, which a master that is not itself in reset would see at twice its rate.
     - The interface requires the AXI master to be in reset whenever both resets are.
     - bench run test=resets
   * - 40
     - low
     - The specification and the ECO note disagreed on what revision B holds and on the count of new flops.
     - The specification follows the ECO as built: request and tag stages held, compare bubble, no grants, one new register.
     - ECO note and equivalence of the ECO netlist with the revision B RTL

Changes after the RTL freeze
----------------------------

These rows record the top's RTL changes that the top's layout timing called for after the freeze. Each names the report that gave its reason; none changes a partition.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 41
     - high
     - In the routed top, 716 endpoints of the preload output registers missed setup by up to 146 ps at SS: a lower bank's response crossed both bank rows to the north strip and then passed the crossbar's selection in the same cycle.
     - Each bank's response enters a registered response stage with a skid entry, which spends the hit path's spare cycle. The bypass skid of row 35 is gone; the stage's ready is still a flop.
     - FIGURE hit_latency_cycles (9) and hit_dwords_per_cycle (16); top layout timing
   * - 42
     - high
     - A bank's fill request reached the fill port's arbiter, the other banks' ready and the fill request register in the cycle in which it left the bank, 194 ps short at SS in the routed top.
     - Each bank's fill request is registered in a stage with a skid entry at the fill port, which costs a miss one cycle. The return buffer's offer select is copied for each 32-bit slice of the fill bus.
     - bench runs with misses and fills (test=random, test=errors, test=scenarios); top layout timing
   * - 43
     - medium
     - The request lanes left the west input registers through the two-entry buffer's read multiplexer and reached the far banks 128 ps late at SS.
     - Each input register is an output register with a skid entry, so that a lane leaves from flops. Capacity and ready are unchanged.
     - bench runs test=workload and test=random; top layout timing

The top's clock trunk and response wires
----------------------------------------

These rows review the top's floorplan and clock as changed after the freeze: the hand-built clock trunk with its taps and pads, the lower banks' response wires over both bank rows, and the clock check's pin budgets. The review worked concrete cases through the scripts, the layout of commit 110db46 and its sign-off check, and each row gives what followed.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 44
     - high
     - The lower banks' response receivers stood at 320 to 399 ps of input slew at SS and 380 ps at FF, where the drivers had been made stronger. The 210 um M7 wires ran side by side over the 40 um of the pins, and the flow's own extraction saw no pin over the limit.
     - Drivers and receivers are spread bit by bit over the bank's width. A repeater in the middle channel and a wider M7 rule were tried first and made the route or the slew worse.
     - sign-off electrical, whole run of the top at commit 39ce5f5
   * - 45
     - high
     - The walker's launch grant ready input missed setup by 4.3 ps at sign-off, because a group short of its aim by less than 15 ps got no pad.
     - Each group is padded to the nearest pad, and the walker is aimed 20 ps late. Flat timing still misses by 8 ps on the walker's launch request ready output, which shares the walker's clock with that input and whose port buffer stands beyond the walker's corner. This stays open.
     - sign-off slack, whole run at commit 39ce5f5; flat timing (open)
   * - 46
     - high
     - The clock check judged each partition pin against 595 ps less the latest insertion that it measured in the same flat run, which can fail only where the total check fails too, while the specification still gave 320 ps.
     - Each pin is judged against 595 ps less the partition's latest insertion on its own layout (bank 194 ps, walker 143 ps), and the specification and floorplan document give that rule. A check case with a pin late and a short tree inside, failing on the pin line alone, is not written yet.
     - make check-clock on the layout of commit 39ce5f5; make check-cases
   * - 47
     - medium
     - The balance only adds pads, sets its aim from the latest group of each step, and ends without a figure or a limit on the spread that it leaves.
     - Not changed. The flat clock check measures the spread that sign-off's parasitics give (89.8 ps against 100 ps).
     - make check-clock
   * - 48
     - medium
     - The pads are set at SS, and the clock check runs at SS only. The groups lay within 10 ps at SS and 26 ps at FF in the layout of commit 110db46.
     - The pads are SLVT like the tree, and the clock check runs at FF too (flat skew 63.8 ps there). Hold is met at FF in both modes in flat timing (+8 ps) and at sign-off.
     - make check-clock at SS and FF; flat timing at FF; sign-off hold at FF
   * - 49
     - medium
     - Bank 3 was aimed 20 ps late for a miss on its request inputs that a later layout no longer had.
     - Re-derived on the layout with spread response drivers, where bank 3's inputs missed by 45 ps with 25 ps left on its outputs, and kept at 20 ps.
     - sign-off slack, whole run at commit 39ce5f5
   * - 50
     - medium
     - A tap's arrival was the mean of its first 401 clock pins in the database's order, so unrelated edits could move its pads.
     - Every clock pin of the tap counts.
     - build of commit 39ce5f5
   * - 51
     - medium
     - The top is balanced against revision A's bank views, and no check covered it with revision B's banks.
     - Flat timing and the clock check ran with the revision B bank's sign-off netlist and parasitics: the clock check passes (skew 89.9 ps), and flat setup misses by 12.6 ps on the same walker output as row 45.
     - make check-flat check-clock with the revision B bank
   * - 52
     - medium
     - The documents gave the old clock figures, the control gate on the core tree and the responses through the channel between the bank columns.
     - The floorplan document, the specification and the integration notes give the trunk, the pads, the pin budgets and the response wires.
     - this review
   * - 53
     - low
     - The top's repair stage now always routes again after its clock pads, and no overflow check reads its incremental global route.
     - Not changed. The repair stage's detailed route ends with no violation in the layout of commit 39ce5f5.
     - router check at sign-off
   * - 54
     - low
     - A lower bank's ``resp_valid`` reaches the stage's ready flop by way of the north strip and back, across both bank rows twice in one cycle.
     - Not changed, since it meets setup. It is the first path to watch when the response wires change.
     - sign-off slack
   * - 55
     - low
     - Several faults of the clock and floorplan scripts (a tap without registers, a group without sinks) stop the flow with a bare Tcl error.
     - Not changed. The flow stops, which is safe.
     - none
   * - 56
     - low
     - The overflow check would have taken the router's singular summary ("1 gcell edge short") as unreadable.
     - The pattern takes the singular too.
     - the check on a stored log with the singular summary

The west strip, the walker's clock and the response wires
---------------------------------------------------------

These rows review the top's floorplan and clock as changed by commits 4072b45 to 56fae48: the strip of rows between the west edge and the walker, the fixed port buffer on ``launch_grant_ready``, the walker's aim and the two pad sizes of the balance, the dont_touch on the lower banks' response wires with the repeaters after routing, the re-route of nets with router violations and the extra hold asked of the preload outputs on the global routes. The review read the commits, the routed top of commit 56fae48 (final.def and final.v), the sign-off command's partial run and the flat checks on it, and timed all 570 response receivers on both the flow's and the sign-off's extraction. It did not read the databases, and did not check the sign-off groups that the partial run left out.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 57
     - low
     - The 72 launch port buffers sit in the strip, each within 0.31 um in height of its walker pin (``launch_grant_ready``: port at x 0.03 um, buffer at 2.75 um, pin at 7.43 um). The strip's 254 rows are 4.21 um wide, end 1.02 um short of the walker and have a tap at each end, so 4.0 um is usable. Nothing fails if that width shrinks to nothing, and the buffers would then drift back to the walker's corner unseen.
     - The floorplan stops when the strip leaves under 3 um beside the walker's halo (commit e259d9e, tried at a strip of 3.5 um).
     - flat timing, release run (the launch ports' slack)
   * - 58
     - low
     - Commit db05e52 uses the strip's width, which only commit 9577297 sets, so a checkout of db05e52 alone stops at the floorplan.
     - None: the history stays. Both commits lie before every run recorded.
     - -
   * - 59
     - low
     - The dont_touch now sits on the wire over the banks: 564 receivers are driven straight by their driver and 6 by a repeater, and no repair buffer stands on a wire. The six repeaters stand in the middle channel within 0.054 um of their receiver's x, inside the bank columns, so none reaches the channels' crossing. Their number has no cap, and the wires stay free in the repaired database for any later repair.
     - None yet.
     - sign-off electrical and routing, release run
   * - 60
     - medium
     - The repeat threshold of 180 ps on the flow's extraction was set on the layout that it repairs. Sign-off's slew is 0.92 to 1.73 times the flow's on these wires. The slowest unrepeated receiver reads 179.7 ps in the flow and 276 ps at sign-off, and at the largest ratio a wire just under the threshold would reach about 311 ps against 320 ps.
     - The repair stage prints the slowest wire that it leaves (179.8 ps, commit e259d9e). A trial threshold of 165 ps (run 12d of the record of the post-route hold residue: 17 repeaters) took the slowest receiver at sign-off's extraction only from 276.2 to 267.4 ps, because the wires that sign-off reads slowest read under 165 ps in the flow; no threshold on the flow's extraction bounds them. The threshold stays at 180 ps, and deciding on sign-off's extraction is open.
     - sign-off electrical, release run
   * - 61
     - medium
     - The window of ``launch_grant_ready`` (23 ps between flat setup at SS and flat hold at FF) is seen only by flat timing. Sign-off through the walker's timing view reads 14.5 ps more setup there. One BUFx2 pad less on the walker's pin would take flat setup to -8.7 ps, and the balance may leave a group up to 8.5 ps short of its aim. The revision B banks with this top give +5.4 ps of flat setup and +8.2 ps of flat hold, so row 51's miss no longer occurs.
     - ``make signoff`` runs flat timing on both revisions. No guard in the flow, and no change inside the walker to widen the window.
     - make check-flat and checks-revb, release run
   * - 62
     - low
     - The pad choice takes BUFx4 and BUFx2 at 22 and 17 ps and may leave a group 8.5 ps short; on the routed wires they add about 21 and 15.5 ps. The documents said "about 7 ps", which is what this layout shows but not the bound.
     - The floorplan document gives the bound and the measured pads.
     - -
   * - 63
     - low
     - The 37 BUFx2 pads are SLVT cells on the top's dont_use list and go in over it with a warning each, while the settings' comment names only the tree's buffers as SLVT.
     - The settings' comment names the pads (commit e259d9e). The SLVT share stays 1.3% at the top.
     - flow finish report
   * - 64
     - medium
     - The step that fixes the ``launch_grant_ready`` port buffer has no guard: with no port buffer it would replace the walker's own master, and with several loads it would make each a BUFx4f.
     - The step stops unless the port meets exactly one buffer (commit e259d9e); run on the placement before port buffering, it stops as it should.
     - the guard on the placed top of commit 56fae48
   * - 65
     - low
     - The re-route of nets with router violations would spend its three rounds on a violation between supply wires, and a clock net that it routes again is not balanced again. Its parsing takes bracketed and escaped names.
     - Supply nets are skipped (commit e259d9e). A clock net routed again is still not balanced again.
     - -
   * - 66
     - low
     - The extra hold asked of the preload outputs stays in the global-route stage and does not reach sign-off's constraints (min output delay 0 there). The commit's figure of -4.4 to +0.3 ps credits it with the effect of all four changes: without the west strip the routed hold read -5.6 ps.
     - The record of the walker's launch ports says that it helped only with the strip.
     - -
   * - 67
     - low
     - The floorplan document's tap and clock tables and the specification's physical plan still gave the layout of commit 39ce5f5 and a walker at the west edge.
     - The specification gives the strip, and the floorplan document's figures follow the release run.
     - -

Clock gates of synthesis and the hold margins of release 1.2
------------------------------------------------------------

These rows review the power and area recovery of release 1.2: synthesis turning register enables into clock gates, with the scan swap stage moving each gate's test enable to ``scan_en``, and the hold margins for each class of path. The review read the change before it was committed, the builds of runs 5 and 6 of the record of the power and area recovery (gates in the walker and the top), their synthesis netlists and logs, and ran flat timing on run 5's netlists with the flow's own parasitics, the scan shift check on run 6's walker and run 5's top, and the reset check on run 5. It did not run the sign-off command. Rows 68 and 71 to 73 led to the top being left without gates of synthesis, and row 76, found afterwards, to the walker too: release 1.2 has no gates of synthesis.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 68
     - high
     - With 5 ps at the walker's ports and gates in both levels, flat hold at FF read -4 ps (-216 ps in all). ``launch_grant_ready`` reached 16 gate enables in the walker, whose fast view asked 62 ps of hold at that pin (about 34 before), and ``fill_rsp_data`` reached top registers behind a gate, clocked 51 ps after the port's reference.
     - The walker's ports keep 25 ps of hold margin (run 4 had missed by 1.8 ps there in the top's own flow). The top gets no gates of synthesis.
     - make check-flat in make signoff, both revisions
   * - 69
     - high
     - The hold margins change the bank's layout (25,236 cells to 18,608), so revision B's ECO starts from another database, and the ECO document's figures and the revision B rows of the records no longer hold.
     - Revision B is rebuilt by ``make eco eco-top`` on the new bank in ``make signoff``. The ECO on the build of the candidate copied 79 cells (run 10). The ECO document and runs/signoff.csv follow the release run.
     - make signoff (dpc_bank_revb, boreray_dpc_revb), checks-revb
   * - 70
     - medium
     - The switch of ``scan_en`` between shift and capture is not timed to the gates' test enables. Sign-off holds ``scan_en`` by case analysis in both modes, the flow drops its setup, and the scan shift simulation holds it high from the start.
     - None. The bank's gates of the RTL take ``scan_en`` in the same way since RTL freeze. A capture-mode timing with ``scan_en`` as data is not part of the project.
     - -
   * - 71
     - medium
     - At the top, five gates of synthesis sat behind the RTL's control clock gate and clocked the 34 AXI read data and response registers, which raised the control clock's setup skew from 34 to 62.5 ps.
     - The top gets no gates of synthesis.
     - make check-clock in make signoff
   * - 72
     - medium
     - The top's clock balance counts every sink where its trace stops, so a tap counted the gates' clock pins and not the registers behind them; gates were reached 40 to 144 ps before the last register (CTS-0927), and the slew at registers after the tree was 207 to 293 ps until repair.
     - The top gets no gates of synthesis. The balance was not changed.
     - -
   * - 73
     - low
     - Gates at the top saved 0.4 mW of its 23.1 mW (run 5), because its response stages load in most cycles of the workload, and they left 4 router violations where the shrunk walker moved its pins under the top's supply straps.
     - No level gets gates of synthesis, so the walker keeps the outline of the RTL freeze.
     - sign-off routing and floorplan targets in make signoff
   * - 74
     - low
     - The scan swap stage skipped a gate whose test enable was not tied low without a word.
     - The stage stops when a gate's test enable is neither ``scan_en`` nor ``test_mode``. With the rewiring taken out it stopped at the walker's first gate.
     - the stage's guard; make check-scan
   * - 75
     - low
     - The walker's figures from sign-off moved by more than the 2% that the release record allows (cells, power, setup and hold), and documents still gave the walker's insertion, the ECO's figures and the tool note of the earlier hold options.
     - ``make signoff`` writes a new record before the release runs. The specification, the floorplan, integration and ECO documents and the tools note follow the release run.
     - release runs
   * - 76
     - high
     - With gates of synthesis in the walker alone and its ports at 25 ps, the top's sign-off read setup at -8.9 ps from ``launch_grant_ready`` to the walker's pin (run 11), inside the window of row 61. The gates put that input onto clock gate enables, whose checks come earlier in the cycle than a register's.
     - The walker gets no gates of synthesis either. Their 1.8 mW (of the walker's 18.8 mW) stays unrecovered, and the power target is listed as missed.
     - sign-off of the top in make signoff; signoff/pending

Reset readies, the forwarded scan clock and the checks of the final layout
--------------------------------------------------------------------------

These rows cover the readies at the start of a core reset (row 23 gives its fix) and three settings of the flow and constraints that checked less than they claimed. All four fixes went into one new layout of every level.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 77
     - medium
     - In shift the constraints gave ``ctrl_clk_out`` a minimum output delay of +500 ps, which let the port change up to 0.5 ns before the partner's edge, 1 ns looser than the 0.5 ns of hold that the specification stated. A clock timed as data changes every half period, so no window of that form can hold both checks.
     - In shift ``ctrl_clk_out`` is a generated clock on its port with ``scan_clk`` as master, as in func mode, and the specification states that check in place of the data window.
     - sdc and slack checks of the top's sign-off in make signoff
   * - 78
     - medium
     - The SLVT limit was judged only on the placed database, before port buffering, the clock tree and the repairs that follow. The finish stage printed its count and went on.
     - ``make checks`` and ``make checks-revb`` judge the final DEF of every level in both revisions, and the finish stage stops over 32%.
     - make check-vt in make signoff; make check-cases
   * - 79
     - low
     - The top's global-route stage asked 12 ps more hold at the preload outputs, but the port margin of the same stage's repair overwrote it, so the setting and its log line claimed a margin that the repair never got.
     - The setting is removed, and the preload outputs take the port margin of every output.
     - flat timing and the top's sign-off in make signoff
