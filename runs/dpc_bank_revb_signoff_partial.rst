Bank revision B: partial sign-off
=================================

What was run
------------

``signoff run signoff/dpc_bank_revb.toml --only frozen,goals,equiv,structure,placement,routing,slack,electrical,clocks,grid,macros,drc,lvs,size,sdc,constrained,exceptions,corners,parasitics`` at 21:30 on the ECO layout of commit bd72d25. The testbench, coverage, mutants, gate-level simulation, the rtl comparison, crossings, power and IR were left out for time: the testbench runs on the revision B RTL pass in ``make eco-bench``, and the equivalence of the ECO netlist with the revision B RTL is proved by ``make eco-check``.

Result
------

::

  PASS  frozen       7 of 7 items passed, 98 s
  PASS  electrical   13 of 13 items passed, 399 s
  PASS  slack        36 of 36 items passed, 399 s
  PASS  equiv        6 of 6 items passed, 436 s
  PASS  drc          3 of 3 items passed, 1098 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PARTIAL dpc_bank-revb (not signed off): 19 passed

================================ ===========
figure                            measured
================================ ===========
setup slack, worst corner         +31.0 ps
hold slack, worst corner          +14.9 ps
cells added / moved / resized     138 / 0 / 0
cells removed                     3
nets rerouted                     417
DRC markers                       0
================================ ===========

The run before the reset fix (ECO of 21:02) failed one item, ``port_buffers: rst_n``, and passed the other 18 checks; the ECO record gives the cause. Figures on paths through the SRAMs are estimates.
