Bank revision B: whole sign-off
===============================

What was run
------------

``signoff run signoff/dpc_bank_revb.toml -j 6 --record`` from 00:53 to 01:48 on 21 December, at commit cff3c22, on the ECO layout of commit bd72d25 and on the revision B sources that ``make eco-bench`` had patched from that commit's RTL and testbench. It follows the partial run of 21:30 (record of the partial sign-off of revision B) and adds the testbench, coverage, mutants, gate-level simulation, the RTL comparison, crossings, power and IR. Its figures went to ``runs/signoff.csv`` under ``dpc_bank-revb``.

Result
------

::

  PASS  frozen       7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS dpc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ============ ============
figure                           revision A   revision B
================================ ============ ============
setup slack, worst corner        +29.6 ps     +31.0 ps
hold slack, worst corner         +16.0 ps     +14.9 ps
static drop, VDD / VSS           1.55%        1.05% / 1.55%
mutants caught, all / control    86.7% / 75%  86.7% / 80%
lines / branches covered         100%         100% / 99.2%
cells added or moved by the ECO  -            138 (at most 200)
first replay after a fill        14 cycles    11 cycles
================================ ============ ============

The revision A column is the bank's whole run of commit 5b06a45 (record of the bank's sign-off), except the first replay, which ``make eco-bench-reference`` measures with the revision B testbench on the revision A RTL. The testbench that this run used includes the scenario of a held lookup beside another set of the same tag, which ``make eco-bench`` also passes on its own.

Not checked
-----------

Paths through the SRAMs rest on their typical-only views, so the slacks, the power of 34.5 mW and the drop are estimates. The memories' layouts are black boxes taken as their LEF pins.
