Bank: whole sign-off
====================

What was run
------------

``signoff run signoff/dpc_bank.toml -j 6 --record`` at 19:58 on commit 5b06a45 (the layout of the bank built at 18:00 from commit 19ae3d4, its GDS merged again with the memories as outlines), which wrote the figures to runs/signoff.csv in the commit that adds this record.

Result
------

::

  PASS  slack        36 of 36 items passed, 379 s
  PASS  routing      5 of 5 items passed, 1058 s
  PASS  ir           2 of 2 items passed, 2150 s
  PASS  gatesim      24 of 24 items passed, 2550 s
  PASS  drc          3 of 3 items passed, 2560 s
  PASS  mutants      2 of 2 items passed, 2922 s
  SIGNOFF PASS dpc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================== ========================================= ========================
figure                          measured                                  limit
=============================== ========================================= ========================
setup slack, func, SS / TT / FF +29.6 / +113.7 / +163.1 ps                0
hold slack, func, FF / TT / SS  +16.0 / +34.3 / +49.0 ps                  0
clock latency (SS) and skew     175 ps and 26 ps                          260 ps (partition share)
clock slew at registers (TT)    26.6 ps                                   60 ps
static drop                     1.55% (10.9 mV)                           2.0% (partition share)
power in the workload window    34.5 mW, of which 26.7 mW SRAM (estimate) none
cells placed / synthesized      25,236 / 14,926                           63,000 synthesized
utilization                     59.2%                                     none
DRC markers, router violations  0, 0                                      0
coverage, lines and branches    100%, 100%                                90%
mutants caught, all / control   86.7% / 75%                               85% / 70%
=============================== ========================================= ========================

Notes
-----

Timing and power on paths through the SRAMs rest on their typical-only views with a 10% derate, and are estimates. The deck ran on 36 of the die's 150 windows. The rtl check rests on 20,000 random cycles for 21 of 18,140 compare points. The bank is tested where it stands, inside the top's testbench.
