Release 1.0: make signoff from a clean checkout, then each level with --release
================================================================================

What was run
------------

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from 00:31 to 01:48 on 22 December (1 h 17 min), at commit a96fc8b, in a checkout with no untracked or ignored file and ``build/`` linked to an empty folder. It synthesized and laid out every level of revision A, rebuilt revision B by ``make eco eco-top`` on the routed revision A bank, wrote the hand-off views of both revisions, ran ``signoff run`` whole on the five configurations one after the other, and then ran the project's checks on both revisions (``make checks checks-revb check-handoff``). A first attempt at 00:18 with ``--release --record`` built the same layouts in 8 minutes and stopped at every sign-off with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so the record and the release were made in two runs, as the command asks.

The layouts came out bit for bit those of the trials before (record of the walker's launch ports, run 10): top final.def f8c94d08 (39,625 cells), bank 2eaf4c63 (25,236 cells), walker 3393cca6 (15,038 cells). Revision B's ECO added 138 cells and moved none.

Sign-off in make signoff
------------------------

::

  SIGNOFF PASS dpc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dpc_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS boreray_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS dpc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS boreray_dpc-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ======= ======== ========= ========= =========
figure                       bank    bank B   walker    top       top B
============================ ======= ======== ========= ========= =========
setup at SS (ps)             +29.6   +31.0    +33.1     +20.2     +20.2
hold at FF (ps)              +16.0   +14.9    +12.4     +8.3      +8.3
static drop (%)              1.55    1.55     0.46      0.61      0.61
lines / branches covered (%) 100/100 100/99.2 98.7/98.8 99.6/99.5 99.6/99.3
mutants, all / control (%)   90/85   90/90    93.3/90   93.3/80   93.3/75
placed cells                 25,236  25,371   15,038    39,625    39,625
router violations, DRC       0, 0    0, 0     0, 0      0, 0      0, 0
============================ ======= ======== ========= ========= =========

The top's run passed every group (lock, size, structure, placement, crossings, equiv, design, rtl, parasitics, electrical, slack, corners, grid, coverage, bench, lvs, power, macros, gatesim, exceptions, clocks, constrained, sdc, routing, ir, mutants, drc, levels, goals). Its DRC deck left 134,254 markers in the rules that stock blocks break too, which the command counts and does not judge.

Project checks in make signoff
------------------------------

::

  SCAN SHIFT PASS: 28 chains          (bank)
  SCAN SHIFT PASS: 12 chains          (walker)
  SCAN SHIFT PASS: 156 chains         (top, revision A and revision B)
  RESET KNOWN PASS: 192 samples of 16 control outputs   (RTL, final netlists of A and of B)
  FLAT func SS setup_wns 0.006 ... hold_wns 0.042       (revision A; B: 0.005, 0.042)
  FLAT func FF setup_wns 0.196 ... hold_wns 0.008       (revision A and B)
  FLAT shift SS setup_wns 0.343 ... hold_wns 0.042      (B: 0.347)
  FLAT shift FF setup_wns 0.430 ... hold_wns 0.008      (B: 0.428)
  CLOCK core_clk skew, flat  75.0 ps  limit 100.0  pass (SS; B 75.1 ps; FF 52.5 ps)
  floorplan_check: PASS for dpc_bank, dpc_walker and boreray_dpc
  equiv: PASS for dpc_bank (revision B netlist against the patched RTL)
  check-handoff: PASS every file of both revisions and all three levels is present and not empty

Flat timing, which missed by 8 ps on the layout of commit 39ce5f5 (12.6 ps with the revision B banks), passes in both modes at SS and FF in both revisions, so its row leaves signoff/pending.

Release runs
------------

``signoff run signoff/NAME.toml -j 12 --release`` on each of the five configurations, one after the other, from 01:51 to 02:59 on 22 December, on the build of the run above. The bank's run started at commit 16dcd72 and the others at commit aa71a98; the commits between change only documents, records, flow guards that rebuild the same layouts bit for bit (commit e259d9e) and signoff/pending, which lost its one project row. Each run compared its figures with runs/signoff.csv and passed that comparison::

  PASS  record       19 of 19 items passed          (bank; walker the same)
  SIGNOFF PASS dpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed          (top; both revision B runs the same)
  SIGNOFF PASS boreray_dpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dpc_bank-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS boreray_dpc-revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 8, 5, 22, 9 and 24 minutes. No configuration lists a fault of its own, so the release bar on faults had nothing to judge.

What was not checked
--------------------

Paths through the SRAMs rest on their typical-only views, and their figures are estimates; the partitions' power in the top's figures is what their own runs give. The 927 hold buffers that the post-route repair put into the top (one endpoint under its margin) were not counted against the crossing of the channels. CI was not part of these runs; it ran afterwards from a fresh clone (see the README).
