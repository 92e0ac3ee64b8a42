Top revision B: whole sign-off
==============================

What was run
------------

``signoff run signoff/boreray_dpc_revb.toml -j 7 --record`` from 01:48 to 03:22 on 21 December, at commit 274a3bd, on the landed top layout (commit a8492aa) with the revision B banks of the ECO (commit bd72d25) and the walker of commit 5b06a45. The top's GDS of revision B was merged again with the mended merge script (commit 78a709a) before the run. The partitions' own runs were in reach, so each bank counts with its own run's power and ``levels`` reads their verdicts. Its figures went to ``runs/signoff.csv`` under ``boreray_dpc-revb``.

Result
------

::

  ERROR frozen       0 of 1 items passed        frozen.start is the final layout itself
  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed        lines 99.58 %, branches 99.30 %
  PASS  mutants      2 of 2 items passed        27 of 30 (90 %), control 16 of 20 (80 %)
  PASS  power        3 of 3 items passed        178.7 mW on test=workload at TT, each bank at 34.54 mW
  FAIL  ir           0 of 2 items passed        1.7241 % VDD, 1.5723 % VSS at u_bank0 (at most 1)
  FAIL  lvs          5 of 7 items passed        56 shorts, 3 opens
  FAIL  drc          3 of 11 items passed       spacing on M3 to M7 and V4 to V6 at the channel mouths
  FAIL  routing      2 of 35 items passed
  FAIL  parasitics   0 of 3 items passed
  FAIL  slack        30 of 36 items passed      setup -0.26477 ns at SS in func
  FAIL  clocks       10 of 13 items passed      port registers 73 ps around their mean
  FAIL  electrical   7 of 13 items passed
  FAIL  levels       1 of 2 items passed        build/signoff/dpc_walker/report.json says FAIL
  PASS  goals        2 of 2 items passed
  SIGNOFF FAIL boreray_dpc-revb (not signed off): 20 passed; failed: frozen, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, levels

Diagnosis
---------

The top's netlist, layout and constraints are those of revision A, and the run finds the same faults as the top's whole run of revision A (record of the top's sign-off): the detailed route's violations at the two ends of the channel between the bank columns, read as 56 shorts, 3 opens and spacing markers, setup at the preload ready's fan-out and on wires across the die, the port registers' spread and the slew of long wires. The bench, coverage and mutants pass on the revision B RTL.

The static drop fails here with 1.72% on VDD and 1.57% on VSS at ``u_bank0``, because this run counts each bank with the 34.5 mW of its own run, where the revision A top's run counted the partitions as 0 W. The banks of both revisions draw the same power, so the drop is open for both.

The ``frozen`` check stopped with an error, not a finding: the configuration named the released top's DEF both as the layout and as the start of the freeze, and the check has nothing to compare in a layout against itself. The top's layout of revision B is the released file, copied unchanged, so the configuration now lists no freeze for it and reads the copy in the ECO build folder.

Not checked
-----------

Paths through the SRAMs rest on their typical-only views, so the slacks, the power and the drop are estimates. The rows of ``signoff/pending`` that cover the top were keyed to the revision A name when the run started, so this run reports them as failures; they now cover both names.
