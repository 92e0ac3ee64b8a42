Partitions: DRC at the memories' pins
=====================================

What was run
------------

``signoff run signoff/dpc_walker.toml --only drc`` on the walker of 17:51 and the bank's whole sign-off run of 18:43 (commit 19ae3d4 with a working tree).

What failed
-----------

::

  fail rule/M4.S.2: 84 of 'Min. horizontal spacing between M4 : 40nm' at (44.16, 34.48) in dpc_walker ... stock blocks have none
  fail rule/M4.W.5: 78 of 'Min. horizontal width of M4 : 44nm' at (22.32, 41.44) in dpc_walker ... stock blocks have none
  fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (89.74, 48.97) in dpc_bank ... stock blocks have none

Diagnosis
---------

Every marker lay on the memories' own pin shapes. The kit ships no GDS for its SRAMs and register files, and the GDS merge wrote their LEF pins into the macro cells. Sign-off then took the macros as drawn layout and checked the kit's pin abstract as metal: in fakeregfile_128x64 and fakeram_32x46 the 24 nm signal pins stand 24 nm from the supply strips, and 24 nm output pins that nothing reads are narrower than the deck's 44 nm. The router's own check is clean because the technology LEF allows 24 nm on M4. The markers stayed where no wire reached the pin.

Fix
---

Commit 5b06a45 streams a memory that has no GDS as its outline alone, so sign-off treats it as a black box and draws its LEF pins itself when it checks the wires against them.

=========================== ============== ===========
figure                       before         after
=========================== ============== ===========
walker M4.S.2 / M4.W.5       84 / 78        0 / 0
bank M4.S.2 (windows run)    36             0
LVS, both partitions         PASS           PASS
=========================== ============== ===========

Not checked
-----------

Sign-off's deck runs on a sample of 36 windows of each die (36 of 49 on the walker, 36 of 150 on the bank). The top is checked once it has a routed GDS.
