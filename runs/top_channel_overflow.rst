Top: fill bus in the middle channel
===================================

What was run
------------

``make boreray_dpc`` through global route, on the working trees between 17:10 and 18:50 (commits 2dc9505 to 19ae3d4), with three pin plans of the bank.

What failed
-----------

The first global route left 18% of the die over capacity, worst in the 12 um channel between the bank rows by the east end of the banks, where the top's logic had also been placed. After the channels were kept for repair buffers only, the channel still had about 690 horizontal tracks for the 517 wires of the fill bus plus about 420 of fill requests and events.

Diagnosis
---------

All four banks took the whole fill bus and their requests on one edge that faced the middle channel. The channel limit of 12 um leaves no room to widen it.

Fix
---

Commit 19ae3d4 moves the bank's buses to edges that the top can reach from outside the channel: the upper half of the fill bus with the responses and request lanes on the north edge, the lower half of the fill bus on the south edge, and fill requests, events, maintenance, clock, reset and test on the west edge. Channels got soft placement blockages so that only repair buffers go there.

=============================== ============== ========================
figure                           first run      run of 18:50
=============================== ============== ========================
die over capacity at global      18%            2 gcell edges short by
route                                           0.3 to 0.6 track
=============================== ============== ========================

What stayed open
----------------

The two edges, and about 700 detailed-route violations, sit where the north strip meets the channel between the bank columns, where the return crossbar packs. The record of the top's closure takes this up.
