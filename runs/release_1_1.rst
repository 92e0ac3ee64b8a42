Release 1.1: make signoff from a clean checkout with the post-route hold residue, then each level with --release
===============================================================================================================

What was run
------------

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from 03:55 to 05:17 on 22 December (1 h 22 min), at commit 2615102, in a checkout with no untracked file and ``build/`` linked to an empty folder. It synthesized and laid out every level of revision A, rebuilt revision B by ``make eco eco-top`` on the routed revision A bank, wrote the hand-off views of both revisions, ran ``signoff run`` whole with ``--record`` on the five configurations one after the other, and then ran the project's checks on both revisions (``make checks checks-revb check-handoff``). For about two minutes early in the build, the checkout held one more commit, which changed only the tools note, no input of any stage; it was taken back while the top was being placed, before any sign-off run began. The release runs followed on the same build at commit de037da, whose commits after 2615102 change records, documents, the tools note, signoff/pending and a report script (``scripts/channel_cuts.tcl``), none of them an input of a layout stage: ``signoff run signoff/NAME.toml -j 12 --release`` on each configuration, one after the other.

The partitions came out bit for bit as in release 1.0 (bank final.def 2eaf4c63, 25,236 cells; walker 3393cca6, 15,038 cells), and so did the top up to its routed database before the post-route repair. The top's post-route repair now mends hold only at the endpoints under its 9 ps margin (record of the post-route hold residue, run 12c): it added 27 cells (11 clock pads, 6 response repeaters, 2 slew buffers and 8 hold buffers, against 927 hold buffers in release 1.0), none of them in the crossing of the channels, and routed 51 nets again (1,618). The top's final.def is 166706d4 (38,706 cells), bit for bit that of run 12c. Revision B's ECO added 138 cells and moved none.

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
setup at SS (ps)             +29.6   +31.0    +33.1     +21.0     +21.0
hold at FF (ps)              +16.0   +14.9    +12.4     +8.3      +8.3
static drop (%)              1.55    1.55     0.46      0.61      0.61
lines / branches covered (%) 100/100 100/99.2 98.7/98.8 99.6/99.5 99.6/99.3
mutants, all / control (%)   90/85   90/90    93.3/90   93.3/80   93.3/75
cell area (um2)              4,041.8 4,054.2  2,060.5   5,409.6   5,409.6
power (mW, estimate)         34.5    34.5     18.8      180.0     180.0
placed cells                 25,236  25,371   15,038    38,706    38,706
router violations, DRC       0, 0    0, 0     0, 0      0, 0      0, 0
============================ ======= ======== ========= ========= =========

Against release 1.0 only the top moved: setup +21.0 ps (+20.2), cell area 5,409.6 um2 (5,477.3), power 180.0 mW (180.3), 38,706 cells (39,625); hold (+8.3 ps), static drop, coverage and mutants are unchanged. The top's run passed every group; its DRC deck left 134,194 markers in the rules that stock blocks break too (134,262 in revision B), which the command counts and does not judge. The power figures rest on the typical-only SRAM views and on the partitions' own runs, and are estimates.

Project checks in make signoff
------------------------------

::

  SCAN SHIFT PASS: 28 chains          (bank)
  SCAN SHIFT PASS: 12 chains          (walker)
  SCAN SHIFT PASS: 156 chains         (top, revision A and revision B)
  RESET KNOWN PASS: 192 samples of 16 control outputs   (RTL, final netlists of A and of B)
  FLAT func SS setup_wns 0.006 ... hold_wns 0.042       (revision A and B)
  FLAT func FF setup_wns 0.197 ... hold_wns 0.008       (B: 0.196, 0.008)
  FLAT shift SS setup_wns 0.343 ... hold_wns 0.041      (B: 0.343, 0.042)
  FLAT shift FF setup_wns 0.430 ... hold_wns 0.008      (B: 0.428, 0.008)
  CLOCK core_clk skew, flat  75.0 ps  limit 100.0  pass (SS; B 75.1 ps; FF 52.5 ps)
  floorplan_check: PASS for dpc_bank, dpc_walker and boreray_dpc
  equiv: PASS for dpc_bank (revision B netlist against the patched RTL)
  check-handoff: PASS every file of both revisions and all three levels is present and not empty

Flat hold at FF stays at +8 ps in both modes and both revisions with 8 post-route hold buffers instead of 927. ``make channel-cuts`` on this build gave the routing table of the floorplan document (its last column).

Release runs
------------

``signoff run signoff/NAME.toml -j 12 --release`` on each configuration, one after the other, from 05:25 to 06:38 on 22 December, at commit de037da with that build::

  PASS  record       19 of 19 items passed          (bank; walker the same)
  SIGNOFF PASS dpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed          (top; both revision B runs the same)
  SIGNOFF PASS boreray_dpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dpc_bank-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS boreray_dpc-revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 9, 7, 24, 10 and 23 minutes, and each compared its figures with the record of ``make signoff`` above. signoff/pending was empty. No configuration lists a fault of its own, so the release bar on faults had nothing to judge. For a few minutes during the bank's release run the checkout held uncommitted edits of documents, which no check reads; they were taken out of it before the run ended.

What was not checked
--------------------

Paths through the SRAMs rest on their typical-only views, and their figures are estimates; the partitions' power in the top's figures is what their own runs give. CI was not part of these runs; it ran afterwards from a fresh clone of commit b0ee0ca with an empty HOME and passed 11 of 11 steps in 10 min 7 s.
