Walker: mutants with the launch gate's order and timing cases
=============================================================

What was run
------------

``signoff run signoff/dpc_walker.toml -j 4 --only bench,mutants`` twice on 21 December, so neither is a sign-off. The first ran from 07:32 to 08:01 on a working copy (copy 1) whose launch run adds three directed cases of the launch gate (lone releases, age pairs, stalled lane). The second ran from 08:06 to 08:37 on copy 2, which adds the blocked lane case. Neither copy was kept. The draw of mutants is the same as in the walker's whole run of commit d694037, because the RTL has not changed. The top runs the same testbench, and ``signoff run signoff/boreray_dpc.toml -j 4 --only bench`` passed its 15 items on copy 2.

Result
------

::

  PASS  bench        15 of 15 items passed, 1631 s
          note: tested through a level above, as boreray_dpc_tb.dut.u_walker
  PASS  mutants      2 of 2 items passed, 1792 s
          note: survivor 24 (all): rtl/dpc_gate_counters.sv:55: u_counters.exactly[15] stuck at 1
          note: survivor 25 (all): rtl/dpc_gate_sequencer.sv:174: '!head_port' inverted in 'older_port <= !head_port;', in the logic of u_sequencer.older_port
          note: survivor 96 (control): rtl/dpc_walker_entries.sv:136: 'state == IDLE' stuck at 1 in 'state == IDLE && !buffer_empty', in the logic of u_entries.record_read_request
          note: survivor 106 (control): rtl/dpc_gate_sequencer.sv:174: u_grant_queue.push stuck at 0 as the condition of 'older_port <= !head_port;', in the logic of u_sequencer.older_port
  SIGNOFF PARTIAL dpc_walker (not signed off): 2 passed

========================== =============== =============== ===============
figure                     commit d694037  copy 1          copy 2        
========================== =============== =============== ===============
mutants caught, all        20 of 30        27 of 30        28 of 30
mutants caught, control    18 of 20        18 of 20        18 of 20
========================== =============== =============== ===============

The first run failed its mutants item only on the pending row of ``signoff/pending``, which it asked to remove, and it left mutant 0 (slot 29) alive. The twelve bench runs take 7.0 s in the simulator one after another, of which the launch run takes 2.6 s.

Cause and fix
-------------

The survivors changed when and in which order the launch gate releases waves, and the interface document left both open, so no check of the bench could see them. The specification fixes both: the oldest ready wave is released, and the loop from the last done event to the release register stays in one cycle. The interface document now states the rule that follows, and the bench times it from the walker's done events and preload lookups, which are partition ports of the specification.

Lone releases catch the three mutants that keep one slot out of the pick of waves that have just become ready (slots 1, 10 and 20). Each wave is then released a cycle late, and its first preload reaches the walker's lane 7 cycles after its done event instead of 6. Age pairs make two waves ready in the same cycle by parking one wave's fetch behind a third wave's on a line of bank 0 and answering that line and a line of bank 1 in consecutive cycles. This catches the three flipped order bits (slots 11 and 13, 21 and 2, 28 and 22), which release the younger wave first, and the stuck order bit of slots 6 and 28, which releases both in one cycle, so that a wrong wave is granted. The blocked lane case catches the slot 29 mutant, whose zero test ignores the slot's own fetch in the walker's lane register. It fills bank 3's miss queue with load misses while the L2 is held, so that the wave's only fetch waits in that register while its walk completes. The spread case catches it only in some runs, depending on the start state, and in a run on this machine with a hand-made copy of the mutant for every slot the stalled lane case reached slot 9 alone.

Left open
---------

Two survivors of the draw change nothing that the ports or the specification can show:

- One slot's flag for no done event in the cycle (bit 15 of the flattened ``exactly``, which is slot 3's), stuck at 1, differs only when a done event arrives for a slot whose count is zero. The banks send one done event per fetch, and the count rises when the fetch leaves the walker's lane, several cycles before its done event, so the case never occurs.
- The preload sequencer's choice of the older port after a retire (``older_port <= head_port`` for ``!head_port``) leaves the port that just retired, which is idle. The next head then falls on the other port, as before, and the next start sets the choice again. A model checker proved, with a shadow of the changed register beside the real one and every input of the sequencer free, that both give the same head port whenever a port is active, which is the only time the choice is read.

Control mutant 106 (the same update skipped) falls under the second reason. Control mutant 96 was not studied, since the control bar is met.

Outcome
-------

The walker's whole run with these cases (record of the walker's whole sign-off with the launch gate's timing cases) failed its design check, because the cases read the walker's ports through the design's hierarchy, which sign-off does not allow a testbench. They were taken out again, and the mutants returned to 20 of 30.
