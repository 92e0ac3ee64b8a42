Bank: revision B by ECO
=======================

What was run
------------

``make eco eco-check`` (commit c331de3; rerun at 21:25 with the reset fix below): the revision B patch applied to a copy of the RTL, synthesis of the copy, the changed cones copied into the routed revision A bank, placement of the new cells, one new register on an existing clock leaf and scan chain, setup repair with every start cell locked, reroute of the touched nets, fill, and equivalence of the result with the revision B RTL.

What the ECO script reported
----------------------------

::

  eco: 138 cells added and 0 moved, 138 against the limit of 200; 0 resized, 3 removed
  eco: 274 nets routed again; of 27164 fill cells 26938 stand as before, 182 are new
  eco: 78 copied cells, 1 of them in the rooms beside the data macros
  eco: wns 29.3 ps, hold 12.3 ps

Decisions
---------

The hold is combinational from the collision compare, so only one register is new (``u_request/held``), which carries the compare stage's error flags over the hold cycle. The other flop that the plan counted is not needed. The new cells sit beside the registers whose enables they gate (arbiter, lane skids, miss queue, request stages), not in the room beside the data macros, which holds one of them. The repair that follows the copy was kept from padding hold, because earlier starts gave 91 to 193 added cells when it did.

=================================== ============ ============
figure                               revision A   revision B
=================================== ============ ============
cells added / moved                  -            138 / 0
setup WNS (extracted)                +26.7 ps     +29.3 ps
hold                                 +17.8 ps     +12.3 ps
longest scan chain                   202          203
first replay latency (bench)         14 cycles    11 cycles
hit latency / dwords a cycle         8 / 16.00    8 / 16.00
=================================== ============ ============

Reset fix
---------

A partial sign-off of the first ECO layout (frozen, equivalence, timing, routing, DRC and LVS among 19 checks) passed everything but one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The cone copy had walked the synchronous reset back over buffers to the port itself, so one new AND gate took ``rst_n`` ahead of the port's buffer. It now takes the net behind the port's own buffer, which added two cells.

Not checked
-----------

The figures on SRAM paths are estimates from typical-only views. The revision B bank's whole sign-off run and the top with revision B banks are listed in the README with their state.
