Walker: whole sign-off with the mutant cases
============================================

What was run
------------

``signoff run signoff/dpc_walker.toml -j 8 --record`` from 03:24 to 04:04 on 21 December, at commit d694037, on the walker's layout of commit 5b06a45. It repeats the walker's whole run of commit 5aee965 with the testbench of commit cff3c22, whose launch run ends with directed cases of the launch gate (empty waves in every slot, the preload map filled twice, spread waves with exact counters).

Result
------

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
  SIGNOFF OPEN dpc_walker (not signed off): 26 passed; open: mutants

================================ =============== ===============
figure                           commit 5aee965  commit d694037
================================ =============== ===============
mutants caught, all              14 of 30        20 of 30
mutants caught, control          14 of 20        18 of 20
setup / hold slack               +33.1 / +12.4   +33.1 / +12.4
================================ =============== ===============

Diagnosis
---------

The new cases catch the survivors in the fetch counters, the map pool and the slot reset. Of the ten that survive, three flip one age bit of a slot pair and only change the grant order of waves that are ready together, which the interface leaves free, three force one slot's fresh pick off and delay its release by one cycle, one needs a done event for a slot whose count is zero, which the banks never send, and one changes how the older preload port is chosen when a wave retires, in a way that gives the same port in every reachable state; that last one was reasoned through, not proved. The remaining two need done events on cycles that the ports cannot line up (the last fetch of slot 29 still in the walker's output register when its walk completes, and slots 6 and 28 ready in one cycle). With this draw, 85% would need checks of behaviour that the specification leaves open, so the item stays open in ``signoff/pending``.

Not checked
-----------

Figures on paths through the SRAMs rest on their typical-only views and are estimates.
