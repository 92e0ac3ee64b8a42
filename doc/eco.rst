Revision B of the cache bank
============================

Revision B changes what a bank does when a lookup hits the line that the fill write buffer writes in the same cycle. In revision A that lookup is replayed as a miss and comes back through the miss queue a replay round later. In revision B the bank holds its front stages for one cycle instead, and the lookup reads the new line in the next cycle. Both revisions are delivered. Revision A keeps its RTL, scripts and database, and revision B is an ECO on the routed revision A database of ``dpc_bank``.

Operation
---------

A lookup in the tag stage collides when it hits and its set and way equal the row of the pending fill write (the existing ``collision`` of ``dpc_bank_way_select``). In that cycle the data macros take the buffered fill write, as in revision A, and ``hold`` is asserted:

- the request and tag stages keep their contents: ``request_enable`` and ``tag_enable`` are low, and their valid flops keep their values,
- both tag macros' chip selects are low, so that their outputs keep the held lookup's words,
- the compare stage takes no lookup (``compare_valid`` is low in the next cycle),
- no grant is taken: the lanes' skid registers keep their requests, the round-robin pointers stay, and a granted miss queue entry is not marked as issued.

In the next cycle the held lookup is compared again. The write buffer is empty by then, so the lookup goes on as a hit and reads the new data. It is counted once, as a hit at its first tag read, as in revision A.

A tag error on the other way of the held lookup clears that way's valid bit in the hold cycle, so the second compare finds no error. The register ``u_request/held`` remembers the hold for one cycle, and the compare stage keeps the error flags that it took in the hold cycle, so the error is counted once.

=========================== =================================================================================
signal or register          change in revision B
=========================== =================================================================================
``hold``                    new, equal to ``collision`` in the tag stage
``request_enable``          ``take_any && !hold``
``tag_enable``              ``request_valid && !hold``
``tag_chip_select[1:0]``    low while ``hold``
request and tag valid flops kept while ``hold``
``compare_valid``           low after a hold cycle
``u_request/held``          new register, ``hold`` of the previous cycle
compare error flags         kept over the hold cycle
lane skid grants            masked by ``hold``
round-robin advance         masked by ``hold`` (lanes and replays)
``entry_issued``            not set by a grant while ``hold``
=========================== =================================================================================

The hold comes from the tag compare, about as late as the data macros' address. It therefore reaches only clock gate enables, valid flops, the tag chip selects and the state that a grant changes. The grants themselves, which select the payloads of the request register, are left as they are.

Building revision B
-------------------

``eco/eco.mk`` holds the targets. The Makefile includes it after ``scripts/checks.mk``::

    include eco/eco.mk

=========================== ========================================================================================
target                      what it does
=========================== ========================================================================================
``eco``                     patched sources, synthesis, ECO on the routed revision A bank, GDS, views, parasitics,
                            picture
``eco-top``                 the released top's layout merged with the revision B banks into GDS
``eco-top-views``           the top's SS, TT and FF timing views with the revision B bank's views loaded
``eco-handoff``             revision B's hand-off views, which ``make handoff`` also builds
``eco-check``               ``eco-equiv`` and ``eco-scan``
``eco-equiv``               proves the ECO netlist equal to the revision B RTL, scan outputs left out
``eco-scan``                shifts through every chain of the ECO netlist
``eco-bench``               every testbench run on the revision B RTL
``eco-bench-reference``     the replay run of the revision B testbench on the revision A RTL
``eco-lint``                lint of the whole design with the patched bank
=========================== ========================================================================================

The single steps of ``eco`` are ``eco-source``, ``eco-synth``, ``eco-patch``, ``eco-dpc_bank``, ``eco-gds``, ``eco-views``, ``eco-parasitics`` and ``eco-image``.

``make eco`` builds revision A first if its routed bank is missing, because it starts from ``build/dpc_bank/10_finish.odb``. Everything of revision B lands in ``build/eco``:

=================================== ================================================================
file                                content
=================================== ================================================================
``source/``                         copy of ``rtl/``, ``models/``, ``tb/`` and ``scripts/`` with the patch
``dpc_bank/synth.v``                synthesized revision B netlist (``files.synth`` for sign-off)
``start/``                          the revision A database, netlist and DEF that the ECO started from
``dpc_bank/patch.tcl``              database edits computed from the two netlists
``dpc_bank/final.def``, ``.v``      routed revision B layout and netlist, also ``final.gds``, ``final.spef``
``dpc_bank/10_finish.odb``          routed revision B database
``dpc_bank/views/``                 abstract and timing views and SPEF at SS, TT and FF of the revision B bank
``dpc_bank/scan_chains.tsv``        chains as they run after the ECO
``dpc_bank/reports/eco_cells.txt``  cells added, moved, resized and removed, by name
``dpc_bank/reports/eco.timing.txt`` timing after extraction, both corners
``boreray_dpc/final.gds``           the released top's layout merged with the revision B banks
``boreray_dpc/views/``              the top's timing views with the revision B bank's views loaded
=================================== ================================================================

The sign-off comparison of the ECO layout with its start takes ``build/eco/start/final.def`` as the start.

How the ECO is made
-------------------

The patch ``eco/revision_b.patch`` changes ``rtl/dpc_bank.sv``, ``rtl/dpc_bank_request.sv``, ``rtl/dpc_bank_arbiter.sv`` and ``rtl/dpc_bank_miss.sv``, and the replay run of the testbench (see below). Make applies it to a copy, so the revision A files stay as they are.

No tool computes a functional patch, so ``eco/cone_copy.py`` does it from the synthesized revision B netlist and the routed revision A netlist. It simulates both on the same random values of the registers, memories and ports, which are matched by name, and gives each net a signature. A register input, clock gate enable, memory input or output port whose signature differs has changed. Random values almost never make a tag compare equal, so the values are biased: the tag macros' outputs mostly copy the tag stage's codeword, that codeword is computed from the request stage, and the fill buffer's row mostly copies the tag stage's set. About 7% of the patterns then hold the pipeline.

Every change of revision B is gated by ``hold``, and ``hold`` equals the data input of the existing register ``u_request/compare_collision``. Each changed input therefore becomes a two-way choice: its old net while ``hold`` is low, and a net of the start that agrees with revision B on every pattern with ``hold`` high. Registers with a synchronous reset use ``hold`` gated by ``rst_n``, so that the old net keeps the reset. Where no start net agrees, the cone of the revision B netlist is copied gate by gate down to nets that the start already has. New registers get a scan flop. The patched netlist is simulated once more against the revision B netlist before any edit is made, and start gates that then drive nothing are removed.

``eco/revision_b.tcl`` runs in the router on the revision A database. It takes the fill out, makes the edits, puts each new cell at the middle of the cells it connects to, hangs the new register on the nearest clock leaf that no clock gate drives and stitches it into the chain of its nearest flop. Then it legalizes and repairs setup with every start cell locked, so that only new cells move, and it leaves the clock tree as it is. The nets whose pins changed are routed again, first globally and then in detail. If hold misses on extracted wires, one round of hold repair and routing follows. Finally the fill goes back, and the DEF, GDS, netlists and parasitics are written.

Results
-------

The last run started from the revision A bank that the flow had routed just before, in ``make signoff`` from a clean checkout at commit bc927af, whose bank pads hold to 5 ps. The slacks are the flow's own. Its figures:

================================= ===================== =====================
figure                            revision A (start)    revision B (ECO)
================================= ===================== =====================
cells added                                             150
cells moved                                             0
cells resized                                           0
cells removed                                           3
nets routed again                                       294
worst setup slack, ps             21.2                  24.9
worst hold slack, ps              5.2                   2.7
routing violations                0                     0
antenna violations                                      0
longest scan chain, flops         202                   203
================================= ===================== =====================

Cells added and moved together stay within the limit of 200. Of the 150 added cells, 79 come from the patch (30 choices, their selects, copied gates and the new register) and the rest are copies of the patch's tie cells and buffers of the setup and hold repair. The 3 removed cells computed the compare error flags of revision A, which the patch replaces. Fill was taken out and put back: 29,168 of the 29,423 fill cells stand as before. Up to release 1.1, with hold padded to 25 ps in the bank, the ECO added 138 cells and left 12.3 ps of hold. The slacks are estimates, because the SRAMs have typical Liberty only.

.. list-table::
   :header-rows: 1

   * - testbench figure
     - revision A
     - revision B
   * - ``first_replay_latency_cycles``, the first cycle in which a lone miss's preload is valid, counting the cycle in which ``fill_rsp_valid`` is sampled high as 0
     - 15
     - 12
   * - ``hit_latency_cycles``
     - 9
     - 9
   * - ``hit_dwords_per_cycle``
     - 16.00
     - 16.00

The replay run of the testbench used to time the first answer after a fill while four loads of the line were parked. In revision A the second of those replays then answers in the same cycle in which the held lookup of revision B does, so the figure could not tell the revisions apart. The patch therefore times a lone miss, whose replay is the one that meets the fill write, and keeps the four-load trials as a check. ``eco-bench-reference`` runs that replay run on the revision A RTL, which gives the revision A figure above.

What was checked and what was not
---------------------------------

Checked on the last run:

- ``eco-equiv``: the ECO netlist is equal to the revision B RTL (scan outputs left out, ``scan_en`` held at 0).
- ``eco-scan`` and ``eco-scan-top``: every chain of the ECO netlist shifts, the new register's chain included, and so does every one of the 156 chains of the top with the revision B banks.
- ``make checks-revb``: the SLVT share of the ECO layout is 12.6%, flat timing passes in both modes at SS and FF with the revision B bank's sign-off netlist and parasitics (setup +1 ps at SS, hold +3 ps at FF, both in the functional mode), the clock check passes (flat skew 72.0 ps at SS), and the control outputs are known after reset on the final netlists with the revision B bank.
- Sign-off of the revision B bank and top: SIGNOFF PASS for both, whose bench check ran all 12 runs of the testbench on the revision B RTL.

Not checked here: the testbench on the ECO netlist outside the sign-off command's gate-level runs, and ``eco-bench-reference``, whose figure the table above takes from an earlier run.

The cell counts and slacks change with each run of the revision A flow, because the ECO starts from whatever database the flow routed last. The ECO script fails when more than 200 cells are added or moved.

Notes
-----

Revision B needs one new register, where the specification estimates two. The hold itself is combinational, and only the error flags of a held lookup need a register.

The room that the floorplan left beside each data macro stays almost empty. The registers that change sit in the arbiter, the lane skids, the miss queue and the request stages, so the new cells are placed beside them, where their wires are shortest.
