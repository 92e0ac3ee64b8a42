Release 1.2 candidate: make signoff from a clean checkout
=========================================================

What was run
------------

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from 15:49 to 18:10 on 22 December (2 h 21 min), at commit 03dedcd, in a checkout with no untracked file and ``build/`` linked to an empty folder. It synthesized and laid out every level of revision A with the hold margins of release 1.2 (record of the power and area recovery), rebuilt revision B by ``make eco eco-top`` on the routed revision A bank, wrote the hand-off views of both revisions, ran ``signoff run`` whole with ``--record`` on the five configurations one after the other, and then ran the project's checks on both revisions (``make checks checks-revb check-handoff``). During the run, partial sign-off runs of the top (``--only parasitics,slack,electrical``, with three jobs, into a folder outside the build) checked the routed top early; they read setup +12.8 ps and hold +3.6 ps. Two earlier starts of ``make signoff`` at commits dc13d42 and 4121611 were stopped at the top's layout (runs 13 and 14 of that record). The release runs with ``--release`` were not made.

Sign-off
--------

::

  SIGNOFF PASS dpc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dpc_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS boreray_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS dpc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS boreray_dpc-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ======= ======== ========= ========= =========
figure                       bank    bank B   walker    top       top B
============================ ======= ======== ========= ========= =========
setup at SS (ps)             +31.5   +32.9    +22.5     +12.8     +12.8
hold at FF (ps)              +3.7    +3.3     +5.3      +3.6      +3.6
static drop (%)              1.55    1.55     0.46      0.61      0.61
lines / branches covered (%) 100/100 100/99.2 98.7/98.8 99.6/99.5 -
mutants, all / control (%)   90/85   90/90    93.3/90   93.3/80   -
cell area (um2)              3,450.9 3,464.5  1,963.6   5,364.5   5,364.5
power (mW, estimate)         34.24   34.25    18.76     178.76    178.80
placed cells                 18,421  +150     13,866    34,196    34,196
============================ ======= ======== ========= ========= =========

Against release 1.1 the bank's cells fell from 25,236 to 18,421 and its area by 14.6%, the walker's area by 4.7% and the top's by 0.8%. Hold in hand inside each level is smaller, as the margins intend (floorplan document, Hold margins). The top B figures of coverage and mutants were not read for this record.

Project checks
--------------

::

  SCAN SHIFT PASS: 28 chains          (bank; revision B too)
  SCAN SHIFT PASS: 12 chains          (walker)
  SCAN SHIFT PASS: 156 chains         (top, revision A and revision B)
  RESET KNOWN PASS: 192 samples of 16 control outputs   (RTL and final netlists of revision A)
  FLAT func SS setup_wns 0.008 setup_tns 0.000 hold_wns 0.021 hold_tns 0.000
  FLAT func FF setup_wns 0.205 setup_tns 0.000 hold_wns -0.001 hold_tns -0.001
  FLAT shift SS setup_wns 0.346 setup_tns 0.000 hold_wns 0.021 hold_tns 0.000
  FLAT shift FF setup_wns 0.434 setup_tns 0.000 hold_wns -0.000 hold_tns -0.000
  flat_timing: FAIL                   (revision B: func FF hold_wns -0.000, FAIL)
  equiv: PASS for dpc_bank            (revision B)
  check-handoff: PASS every file of both revisions and all three levels is present and not empty

The flat miss is one path in each mode, from the top's input ``fill_rsp_data[347]`` through its port buffer and two setup repair inverters to ``u_fill_port/entry_data[859]`` (-0.6 ps in the functional mode). The top's own sign-off reads +3.6 ps of hold on its worst path, which counts from the register nearest the mean arrival of the top's own registers; flat timing counts from the mean over every register of the three levels. Make stopped ``make checks`` and ``make checks-revb`` at the flat timing, so the clock check and the floorplan check were run by hand on the same build afterwards (``make check-clock check-floorplan``): both passed, with a flat skew of 74.9 ps at SS and 50.0 ps at FF, the latest core register at 523.2 ps and every floorplan target met. The clock check and the reset check with the revision B banks were not run.

Layout
------

The bank's final.def begins with MD5 93966e86, the walker's with 4c2e50ed and the top's with 24757f14. The top's post-route repair added 178 cells, among them 162 hold buffers and 10 response repeaters. Revision B's ECO added 150 cells and moved none. The layout pictures of every level and of the revision B bank in runs/ come from this build.

What was not checked
--------------------

The release bars (``--release``) were not run, so the release records were not compared. Paths through the SRAMs rest on their typical-only views and are estimates; the power figures count the SRAMs from those views and the partitions' own runs, and are estimates too. CI was not part of this run.
