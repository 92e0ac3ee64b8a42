Walker: whole sign-off with the launch gate's cases at the ports
================================================================

What was run
------------

``signoff run signoff/dpc_walker.toml -j 6 --record`` from 12:18 to 13:00 on 21 December, at commit 5779a1b, on the walker's layout of commit 5b06a45, rebuilt bit for bit from the present scripts (the DEF's checksum is unchanged). Its testbench is that of commit d9c41e0, whose launch run ends with the launch gate's cases driven and judged at the top's ports.

Result
------

::

  PASS  design       14 of 14 items passed
  PASS  slack        36 of 36 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 24 (all): rtl/dpc_gate_counters.sv:55: u_counters.exactly[15] stuck at 1
          note: survivor 25 (all): rtl/dpc_gate_sequencer.sv:174: '!head_port' inverted in 'older_port <= !head_port;'
  SIGNOFF PASS dpc_walker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================ =============== ===================
figure                           commit d694037  commit 5779a1b
================================ =============== ===================
mutants caught, all              20 of 30        28 of 30 (93.3%)
mutants caught, control          18 of 20        18 of 20 (90%)
lines and branches covered       -               98.7% and 98.8%
setup / hold slack               +33.1 / +12.4   +33.1 / +12.4 ps
power at TT, workload            -               18.8 mW
================================ =============== ===================

Cause and fix
-------------

The cases that caught the launch gate's mutants in an earlier copy read the walker's ports through the design's hierarchy, which sign-off does not allow. They are now built on the top's ports. The testbench holds chosen lines in the L2 model and answers them alone or back to back, so it fixes when each wave becomes ready, and it times each wave's first launch preload and its grant at the preload and launch grant ports. The lone release case checks that the first preload comes exactly 22 cycles after the fill return that completes the wave, in every slot. The age pair case makes two waves ready in one cycle for every pair of slots in both launch orders, and checks that they are granted oldest first. The blocked lane case holds the wave's only fetch in the walker's lane register behind a full miss queue of bank 3 and checks the same 22 cycles.

The two surviving mutants of all logic are the ones that the record on the walker's mutants shows to be invisible at the ports.

Not checked
-----------

Paths through the register files rest on their typical-only views and are estimates. The testbench measured the grant 25 or 26 cycles after the fill even with nothing else in flight, and the cause was not found, so the cases time the first launch preload exactly and the grant only after it.
