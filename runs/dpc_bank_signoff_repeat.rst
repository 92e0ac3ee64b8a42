Bank: whole sign-off repeated with the present testbench
========================================================

What was run
------------

``signoff run signoff/dpc_bank.toml -j 6 --record`` from 13:01 to 13:51 on 21 December, at commit e17fdd5, on the bank's layout of commit 5b06a45, rebuilt bit for bit from the present scripts (the DEF's checksum is unchanged). The bank's recorded runs of commits 5b06a45 and cff3c22 predated the top RTL of commit acae0ba and the launch gate's cases of commit d9c41e0, which the bank's testbench includes, so they no longer matched the sources. ``signoff run signoff/dpc_bank_revb.toml -j 6 --record`` then ran from 13:51 to 14:45 at commit 68bc35b on revision B, made again by ``make eco`` on the same layout (138 cells added, 0 moved).

Result
------

::

  PASS  slack        36 of 36 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 0 (all): rtl/dpc_bank_tag_compare.sv:36: bit 0 of '{WAYS{lookup}} & way_valid' stuck at 0
          note: survivor 3 (all): rtl/dpc_bank_round_robin.sv:24: bit 0 of 'grant - WIDTH'(1)' stuck at 0
          note: survivor 9 (all): rtl/dpc_bank_arbiter.sv:49: 'lane_eligible != '0' stuck at 1
  SIGNOFF PASS dpc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  (revision B)
  SIGNOFF PASS dpc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== =============== =============== =============== ===============
figure                          A, 5b06a45      A, e17fdd5      B, cff3c22      B, 68bc35b
=============================== =============== =============== =============== ===============
setup / hold slack (ps)         +29.6 / +16.0   +29.6 / +16.0   +31.0 / +14.9   +31.0 / +14.9
hit latency (bench)             8 cycles        9 cycles        8 cycles        9 cycles
first replay (bench figure)     11 cycles       12 cycles       11 cycles       12 cycles
static drop                     1.55%           1.55%           1.55%           1.55%
power in the workload window    34.5 mW         34.5 mW         -               34.5 mW
coverage, lines and branches    100%, 100%      100%, 100%      100%, 99.2%     100%, 99.2%
mutants caught, all / control   86.7% / 75%     90% / 85%       86.7% / 80%     90% / 90%
ECO cells added or moved        -               -               138             138
=============================== =============== =============== =============== ===============

The hit latency and the first replay count one cycle more than before because the top's response stage of commit acae0ba lies on every response. The layout figures are those of the same layout.

Not checked
-----------

Timing and power on paths through the SRAMs rest on their typical-only views with a 10% derate, and are estimates. The rtl check rests on 20,000 random cycles for 21 of 18,140 compare points.
