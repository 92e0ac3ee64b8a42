Top: return crossbar loop
=========================

What was run
------------

The first layouts of ``boreray_dpc``, made with ``make boreray_dpc`` on the working tree between commits 2ec4d61 and 2dc9505 (16:40 to 17:40), with the partitions as their slow timing views. The runs reached global route.

What failed
-----------

After the clock tree, setup failed on every bank's response ready. From ``07_cts.timing.txt`` of the run of 16:54 (slow corner, estimated wires):

::

  u_bank1/resp_ready (dpc_bank)         996.29 1231.65 -235.36 (VIOLATED)
  u_bank0/resp_ready (dpc_bank)        1027.92 1253.22 -225.30 (VIOLATED)
  u_bank3/resp_ready (dpc_bank)        1002.99 1177.26 -174.27 (VIOLATED)

The first run, before the partition budgets were set, showed -503 ps on the same endpoints.

Diagnosis
---------

Each bank's ``resp_valid`` and ``resp_dest`` left a bank flop, crossed to the per-destination arbiters in the north strip and came back as ``resp_ready`` into the bank's response-queue pop, all in one cycle. For the lower banks that is two trips over a bank row, about 250 um each way, on top of the bank's 280 to 340 ps clock-to-output at the pin. No placement closes that loop.

Fix
---

Commit 2dc9505 puts a one-entry bypass register on each bank's response port in the top. Its emptiness drives the bank's ready from a flop, and an uncontended response still passes straight through, so latency (8 cycles) and throughput (16 dwords a cycle) are unchanged in the smoke bench. No path runs from a bank's outputs back into a bank in one cycle.

============================== ============ ===========
figure                          before       after
============================== ============ ===========
worst setup after the tree      -235 ps      -2 to -8 ps
top flops                       3,410        4,552
top cells at synthesis          13,557       16,729
============================== ============ ===========

Not checked
-----------

These are estimates before routing, on the partitions' timing views.
