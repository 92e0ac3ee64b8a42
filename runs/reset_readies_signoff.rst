Every level after the reset-ready mend: make signoff from a clean checkout
==========================================================================

What was run
------------

``make signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from 02:55 to 04:20 on 23 December (1 h 25 min), at commit bc927af, in a fresh clone with ``build/`` linked to an empty folder. The run took four changes into one new layout of every level:

- the readies of the scalar-load and launch ports gated by the reset register of the logic behind them (walker and top RTL);
- ``ctrl_clk_out`` timed in shift as a generated clock on its port, in place of a data window;
- the SLVT share judged on the final DEF of every level in both revisions (``make check-vt`` in ``make checks``, and in ``make checks-revb``);
- the top's inputs repaired to 21 ps of hold, 6 ps more than its other ports, and the preload outputs' extra margin, which the port margin overwrote, taken out.

It synthesized and laid out every level of revision A, rebuilt revision B by ``make eco eco-top`` on the routed revision A bank, wrote the hand-off views of both revisions, ran ``signoff run`` whole with ``--record`` on the five configurations one after the other, and then ran ``make checks checks-revb check-handoff``. An earlier start at commit 9446cbc was stopped after the bank's and the walker's runs, which failed the design check on a thirteenth bench run::

  FAIL  design       13 of 14 items passed, 54 s
        fail bench/runs: 13 runs (at most 12)

Run ``resets`` then took the reset-edge cases, and the run lists went back to twelve (commit e826282). Before this run, partial sign-off runs of the top (``--only parasitics,slack,sdc,clocks,constrained,exceptions,electrical``) and of the walker, and ``make check-flat`` on the partial runs' extraction, judged the same layouts (their DEFs have the MD5 sums below). The release runs with ``--release`` were not made.

Sign-off
--------

::

  SIGNOFF PASS dpc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dpc_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS boreray_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS dpc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS boreray_dpc-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ======= ========= ========= ========= =========
figure                       bank    bank B    walker    top       top B
============================ ======= ========= ========= ========= =========
setup at SS (ps)             +31.5   +32.9     +24.4     +3.6      +3.6
hold at FF (ps)              +3.7    +3.3      +4.0      +8.6      +8.6
static drop (%)              1.55    1.55      0.46      0.61      0.61
lines / branches covered (%) 100/100 100/99.2  98.7/98.8 99.6/99.5 99.6/99.3
mutants, all / control (%)   90/85   90/90     93.3/90   93.3/80   93.3/75
cell area (um2)              3,450.9 3,464.5   1,965.7   5,401.3   5,401.3
power (mW, estimate)         34.24   34.25     18.84     179.39    179.43
placed cells                 18,421  18,568    13,829    34,544    34,544
============================ ======= ========= ========= ========= =========

The bank's layout is the one of commit 03dedcd (same DEF), since neither its RTL nor its settings changed. The top's worst setup path is ``launch_grant_ready`` to the walker's pin (+3.6 ps, +12.8 ps at commit 03dedcd), the input whose window design review rows 61 and 76 describe. The walker's new ready gating sits on ``launch_req_ready``, whose output setup at the top reads +141 ps. The top's worst output hold is at ``preload0_data[125]`` (+46.7 ps at FF).

Project checks
--------------

::

  vt_share: dpc_bank: 18421 cells, RVT 13809, LVT 2385, SLVT 2227 (12.1%, at most 32%) PASS
  vt_share: dpc_walker: 13829 cells, RVT 8988, LVT 2527, SLVT 2314 (16.7%, at most 32%) PASS
  vt_share: boreray_dpc: 34544 cells, RVT 21285, LVT 12654, SLVT 605 (1.8%, at most 32%) PASS
  vt_share: dpc_bank_revb: 18568 cells, RVT 13843, LVT 2389, SLVT 2336 (12.6%, at most 32%) PASS
  SCAN SHIFT PASS: 28 chains          (bank; revision B too)
  SCAN SHIFT PASS: 12 chains          (walker)
  SCAN SHIFT PASS: 156 chains         (top, revision A and revision B)
  RESET KNOWN PASS: 192 samples of 16 control outputs   (RTL, final netlists of revision A and of revision B)
  FLAT func SS setup_wns 0.003 setup_tns 0.000 hold_wns 0.021 hold_tns 0.000
  FLAT func FF setup_wns 0.206 setup_tns 0.000 hold_wns 0.004 hold_tns 0.000
  FLAT shift SS setup_wns 0.778 setup_tns 0.000 hold_wns 0.021 hold_tns 0.000
  FLAT shift FF setup_wns 0.848 setup_tns 0.000 hold_wns 0.004 hold_tns 0.000
  flat_timing: PASS                   (revision B: func SS setup +0.001, FF hold +0.003, PASS)
  CLOCK core_clk skew, flat   72.0 ps at SS, 45.9 ps at FF   (limit 100.0; revision B the same)
  CLOCK TREE PASS at SS and FF        (revision A and revision B)
  FLOORPLAN CHECK PASS for dpc_bank, dpc_walker and boreray_dpc
  equiv: PASS for dpc_bank            (revision B)
  check-handoff: PASS every file of both revisions and all three levels is present and not empty

Flat hold at FF now reads +4 ps at its worst path, inside a bank (fill buffer to check macro), and the fill response input that missed by 0.6 ps at commit 03dedcd is no longer among the worst. Flat setup at SS reads +3 ps in revision A and +1 ps in revision B, on the walker's ``launch_grant_ready`` window. The latest core register is clocked at 523.2 ps at SS, the walker's pin at 361.5 ps (limit 452) and the bank pins from 303.1 to 329.4 ps (limit 401).

Layout
------

=========== ======================== ========================
level       final.def MD5 begins     commit 03dedcd
=========== ======================== ========================
bank        93966e86                 93966e86
walker      dd73b8b5                 4c2e50ed
top         2da0c475                 24757f14
bank B      5d90c12c                 -
=========== ======================== ========================

The walker placed 13,829 cells (13,866 before) and the top 34,544 (34,196), 348 more. The split of those cells by kind (``make layout-cells``) was not measured on this build. Revision B's ECO added 150 cells and moved none (``eco: 150 cells added and 0 moved, 150 against the limit of 200``), with setup +24.9 ps and hold +2.7 ps on the flow's extraction. The layout pictures of the top and the walker in runs/ come from this build; the bank's are unchanged.

What was not checked
--------------------

The release bars (``--release``) were not run. Paths through the SRAMs rest on their typical-only views and are estimates, and so are the power figures, which count the SRAMs from those views. The finish stage's own stop over 32% SLVT was not seen to fail, since no layout reached the limit; the check that ``make checks`` runs was seen to fail on tests/cases/vt_share/slvt_heavy.def in ``make check-cases``. CI was not part of this run.
