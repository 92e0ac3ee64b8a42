Walker: whole sign-off with the launch gate's timing cases
==========================================================

What was run
------------

``signoff run signoff/dpc_walker.toml -j 8 --record`` from 09:26 to 10:13 on 21 December, on a working copy with the launch gate's cases of the record on the walker's mutants and the top RTL of commit acae0ba (the cases were not kept), on the walker's layout of commit 5b06a45. Its figures went to ``runs/signoff.csv``.

Result
------

::

  FAIL  design       13 of 14 items passed
          fail bench/inside: 9 places where the bench reaches inside the design: tb/boreray_dpc_tb.sv:429 dut.u_walker, ...
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF FAIL dpc_walker (not signed off): 26 passed; failed: design

Every other check passed, as in the walker's whole run of commit d694037: setup +33.1 ps at SS, hold +12.4 ps at FF, routing, DRC, layout against netlist, power, static drop, coverage, gate-level simulation and the RTL comparison.

Cause and fix
-------------

The cases that caught 28 of 30 mutants time each wave's release from the walker's done events and its lookup lane, and the testbench read those through ``dut.u_walker``. Sign-off allows a testbench only the design's ports. The cases, the L2 model's ordered answers and the matching document changes were taken out again, so the mutants went back to 20 of 30 and on the pending list. The cases must be rebuilt on the block's ports: the bench controls when the L2 answers each line, which fixes when each done event happens, and the grant order and the first launch preload of each wave are visible at the launch grant and preload ports.

Not checked
-----------

This run was not repeated after the cases were taken out; the walker's layout and all its other checks are unchanged from the run of commit d694037.
