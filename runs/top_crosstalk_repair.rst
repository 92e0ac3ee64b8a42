Top: repair against crosstalk at global route
=============================================

What was run
------------

``make boreray_dpc`` on the working tree after commit 2dc9505 (about 17:50), through global route with timing repair.

What failed
-----------

The router's repair at global route buffers against crosstalk as well as timing. It put about 56,000 buffers into the top, which then missed setup by about 4 ns and overflowed.

Diagnosis
---------

No limit of the specification asks for crosstalk repair, and the sign-off timing does not model it. The buffers went onto the long buses (fill bus, responses), lengthening every path that they were meant to protect.

Fix
---

Commit effc68f turns this repair off at every level in the router's hook. Setup after global route came back to about -74 ps (estimate) in the next run.

================================ ============ ============
figure                            before       after
================================ ============ ============
buffers added at global route     ~56,000      a few hundred
setup after global route          about -4 ns  about -74 ps
================================ ============ ============

Not checked
-----------

Crosstalk itself is not analysed anywhere in the flow or the sign-off.
