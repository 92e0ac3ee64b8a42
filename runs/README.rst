Runs
====

This folder keeps the history of the layout runs of boreray-dpc. Every run that decided something gets a row in the table below and a short record of its own, failed runs too. The table gives the figures of each run at the last stage it reached, so that you can see at a glance how a level moved from one change to the next.

Table of runs
-------------

Times are in ps at the slow corner (SS) for setup and at the fast corner (FF) for hold, as the flow's stage report or the sign-off report gives them. TNS is the sum of the negative setup slacks. Overflow is the global router's total overflow, and DRC is the number of markers that the detailed router's check leaves. Area is the standard-cell area in um2, macros left out, or the cell count where the run reported only that. A figure that rests on a typical-only SRAM view or on an abstract of a partition is an estimate, and its row says so in the record.

============================= ============= ============== ======== ======== ========= ========== ======== ============ ======================
record                        level         stage          WNS (ps) TNS (ps) hold (ps) overflow   DRC      area         note
============================= ============= ============== ======== ======== ========= ========== ======== ============ ======================
bank_first_layouts            dpc_bank      finish (16:41) +37      0        +6.5      0          0        22,504 cells clock insertion 286 ps
bank_first_layouts            dpc_bank      finish (18:00) +26.6    0        +17.8     0          0        25,236 cells flow figures
dpc_bank_signoff              dpc_bank      sign-off       +29.6    0        +16.0     0          0        4,042 um2    SIGNOFF PASS
dpc_bank_revb_eco             dpc_bank rev. ECO, finish    +29.3    0        +12.3     0          0        +138 cells   equivalence proved
                              B
dpc_bank_revb_signoff_partial dpc_bank rev. sign-off,      +31.0    0        +14.9     0          0        +138 cells   19 checks pass
                              B             partial
dpc_bank_revb_signoff         dpc_bank rev. sign-off       +31.0    0        +14.9     0          0        4,054 um2    SIGNOFF PASS
                              B
macro_pin_drc                 dpc_walker    sign-off drc   +33.1    0        +12.4     0          162 to 0 -            DRC at memory pins
dpc_walker_signoff            dpc_walker    sign-off       +33.1    0        +12.4     0          0        2,061 um2    SIGNOFF OPEN,
                                                                                                                        mutants 66.7%
dpc_walker_mutants            dpc_walker    sign-off,      -        -        -         -          -        -            mutants 93.3%
                                            partial
dpc_walker_timing             dpc_walker    sign-off       +33.1    0        +12.4     0          0        2,061 um2    SIGNOFF FAIL on
_cases_signoff                                                                                                          design; cases
                                                                                                                        taken out
top_return_loop               boreray_dpc   clock tree     -235     -        -         -          -        13,557 cells before the bypass
                                                                                                                        registers
top_crosstalk_repair          boreray_dpc   global route   about    -        -         high       -        +56,000      crosstalk repair on
                                                           -4,000                                          buffers
top_channel_overflow          boreray_dpc   global route   -74      -        +15       18% of die -        -            estimates
                                                                                       to 2 edges
top_closure                   boreray_dpc   GDS, forced    -106     -3,486   +2.4      2 edges    705      36,972 cells before
top_closure                   boreray_dpc   GDS, forced    -228     -130,439 +10.1     9 edges    304      39,481 cells landed layout
top_signoff_partial           boreray_dpc   sign-off,      -265     -        -13.7     9 edges    304      39,481 cells 5 checks fail
                                            partial
top_signoff                   boreray_dpc   sign-off       -265     -162,600 -13.7     9 edges    304      5,151 um2    SIGNOFF FAIL,
                                                                                                                        21 checks pass
top_revb_signoff              boreray_dpc   sign-off       -265     -162,600 -13.7     9 edges    304      5,151 um2    SIGNOFF FAIL,
                              rev. B                                                                                    20 checks pass
top_strips_and_repeaters      boreray_dpc   global route   -277     -85,409  +7.1      6 edges    -        16,154 cells strips 24/40 um,
                                                                                                                        hold margin 5 ps
top_strips_and_repeaters      boreray_dpc   finish         -194     -36,716  +7.5      -          332      35,062 cells same, routed; not
                                                                                                                        adopted
top_strips_and_repeaters      boreray_dpc   global route   -572     -133,228 +8.5      11 edges   -        19,526 cells lane repeaters and
                                                                                                                        fill queues (RTL)
top_response_stages           boreray_dpc   global route   -138     -1,497   +8.8      80 edges   -        20,971 cells response and fill
                                                                                                                        request stages (RTL)
top_response_stages           boreray_dpc   global route   -157     -12,091  +7.3      18 edges   -        20,971 cells regions, M7 pairs
                                                                                                                        through bank centres
top_response_stages           boreray_dpc   finish         -61      -322     +1.1      -          119      41,408 cells same, routed
                                                           (extr.)                                                      (commit 687c88c)
top_stages_signoff            boreray_dpc   sign-off       -84.6    -823     -14.2     18 edges   136      5,583 um2    SIGNOFF FAIL,
                                                                                                                        20 checks pass
top_layout_trials             boreray_dpc   global route   -180.6   -3,631   +9.8      4 edges    -        20,966 cells M7 pairs 0.544 um,
                                                                                                                        M6 pair at walker
top_layout_trials             boreray_dpc   global route   -395.0   -299,686 -25.8     18,001     -        -            lower response stages
                                                                                       edges                            in the south strip
dpc_walker_port_cases_signoff dpc_walker    sign-off       +33.1    0        +12.4     0          0        2,061 um2    SIGNOFF PASS,
                                                                                                                        mutants 93.3%
dpc_bank_signoff_repeat       dpc_bank      sign-off       +29.6    0        +16.0     0          0        4,042 um2    SIGNOFF PASS
dpc_bank_signoff_repeat       dpc_bank rev. sign-off       +31.0    0        +14.9     0          0        +138 cells   SIGNOFF PASS
                              B
top_walker_clock_checks       boreray_dpc   sign-off       -83.9    -597     met       4 edges    1,062    39,244 cells checks only, layout
                                            checks                                                                      L1
top_walker_clock_checks       boreray_dpc   sign-off       -39.2    -134     met       27 edges   1,500    37,570 cells checks only, layout
                                            checks                                                                      L2 (commit 96c1b1a)
top_clock_trunk               boreray_dpc   global route   -37.3    -        +9.6      0 edges    -        -            trunk, response wires
                                                                                                                        kept from repair
top_clock_trunk               boreray_dpc   sign-off       -19.3    -        met       0 edges    0        -            response drivers and
                                            checks                                                                      receivers, commit
                                                                                                                        05e53d3
top_clock_trunk               boreray_dpc   sign-off       -9.0     -        +7.9      0 edges    0        -            spread drivers, commit
                                            checks                                                                      64fc9b8
top_trunk_signoff             boreray_dpc   sign-off       +10.1    0        +7.9      0 edges    0        5,896 um2    SIGNOFF FAIL on levels
                                                                                                                        and record only,
                                                                                                                        commit 39ce5f5
top_trunk_signoff             dpc_bank      sign-off       +29.6    0        +16.0     0          0        4,042 um2    SIGNOFF PASS, GDS
                                                                                                                        without time stamps
top_trunk_signoff             dpc_walker    sign-off       +33.1    0        +12.4     0          0        2,061 um2    SIGNOFF PASS, same
top_trunk_signoff             boreray_dpc   sign-off       +10.1    0        +7.9      0 edges    0        5,896 um2    SIGNOFF PASS, layout
                                                                                                                        of commit 39ce5f5
top_trunk_signoff             dpc_bank rev. sign-off       +31.0    0        +14.9     0          0        4,054 um2    SIGNOFF PASS
                              B
top_trunk_signoff             boreray_dpc   sign-off       +8.3     0        +7.9      0 edges    0        5,896 um2    SIGNOFF PASS
                              rev. B
top_walker_window             boreray_dpc   sign-off       -5.2     -        -         0 edges    -        -            west strip; flat
                                            checks                                                                      -11.6 ps, 2 slew pins
top_walker_window             boreray_dpc   sign-off       +15.9    0        -         0 edges    -        38,261 cells flat passes, 3 slew
                                            checks                                                                      pins
top_walker_window             boreray_dpc   sign-off       +20.2    0        +8.3      0 edges    0        39,625 cells flat passes, checks
                                            checks                                                                      pass, commit 56fae48
release_1_0                   dpc_bank      sign-off       +29.6    0        +16.0     0          0        4,042 um2    SIGNOFF PASS, make
                                                                                                                        signoff, a96fc8b
release_1_0                   dpc_walker    sign-off       +33.1    0        +12.4     0          0        2,061 um2    SIGNOFF PASS, same
release_1_0                   boreray_dpc   sign-off       +20.2    0        +8.3      0 edges    0        5,477 um2    SIGNOFF PASS, same
release_1_0                   dpc_bank rev. sign-off       +31.0    0        +14.9     0          0        4,054 um2    SIGNOFF PASS, same
                              B
release_1_0                   boreray_dpc   sign-off       +20.2    0        +8.3      0 edges    0        5,477 um2    SIGNOFF PASS, same
                              rev. B
release_1_0                   all five      sign-off       as above -        as above  -          -        -            SIGNOFF PASS with
                                            --release                                                                   --release at each
top_hold_residue              boreray_dpc   sign-off       +20.9    0        +8.3      0 edges    0        38,699 cells post-route hold 3 ps,
                                            checks                                                                      1 hold buffer; flat
                                                                                                                        hold +4 ps
top_hold_residue              boreray_dpc   sign-off       +20.9    0        +8.3      0 edges    0        38,701 cells 6 ps, 3 hold buffers;
                                            checks                                                                      flat hold +4 ps
top_hold_residue              boreray_dpc   sign-off       +21.0    0        +8.3      0 edges    0        38,706 cells 9 ps, 8 hold buffers
                                            checks                                                                      (927 before); flat
                                                                                                                        hold +8 ps; adopted
top_hold_residue              boreray_dpc   sign-off       +21.0    0        +8.3      0 edges    0        38,717 cells repeat threshold 165
                                            checks                                                                      ps: 17 repeaters,
                                                                                                                        slowest receiver
                                                                                                                        267.4 ps; not adopted
release_1_1                   dpc_bank      sign-off       +29.6    0        +16.0     0          0        4,042 um2    SIGNOFF PASS, make
                                                                                                                        signoff, 2615102
release_1_1                   dpc_walker    sign-off       +33.1    0        +12.4     0          0        2,061 um2    SIGNOFF PASS, same
release_1_1                   boreray_dpc   sign-off       +21.0    0        +8.3      0 edges    0        5,410 um2    SIGNOFF PASS, same; 8
                                                                                                                        post-route hold
                                                                                                                        buffers
release_1_1                   dpc_bank rev. sign-off       +31.0    0        +14.9     0          0        4,054 um2    SIGNOFF PASS, same
                              B
release_1_1                   boreray_dpc   sign-off       +21.0    0        +8.3      0 edges    0        5,410 um2    SIGNOFF PASS, same
                              rev. B
release_1_1                   all five      sign-off       as above -        as above  -          -        -            SIGNOFF PASS with
                                            --release                                                                   --release at each
power_area_recovery           dpc_bank      sign-off,      +33.7    0        +3.0      0          0        18,602 cells run 4: 5 ps hold
                                            partial                                                                     margins, 1,108 hold
                                                                                                                        buffers (7,701)
power_area_recovery           dpc_walker    sign-off,      -        -        -         -          -        12,266 cells run 5: clock gates of
                                            power                                                                       synthesis, 16.9 mW
                                                                                                                        (18.8); not adopted
power_area_recovery           boreray_dpc   sign-off,      +18.2    0        -8.2      0 edges    0        33,652 cells run 9: port budgets
                                            partial                                                                     from another
                                                                                                                        register than
                                                                                                                        sign-off's
power_area_recovery           boreray_dpc   sign-off,      -8.9     -8.9     +4.2      0 edges    0        34,545 cells run 11: walker's gates
                                            partial                                                                     at launch_grant_ready
power_area_recovery           boreray_dpc   sign-off,      +16.3    0        -0.9      0 edges    0        34,080 cells run 12: ports at 5 ps
                                            partial
signoff_1_2                   dpc_bank      sign-off       +31.5    0        +3.7      0          0        3,451 um2    SIGNOFF PASS, make
                                                                                                                        signoff, 03dedcd
signoff_1_2                   dpc_walker    sign-off       +22.5    0        +5.3      0          0        1,964 um2    SIGNOFF PASS, same
signoff_1_2                   boreray_dpc   sign-off       +12.8    0        +3.6      0 edges    0        5,364 um2    SIGNOFF PASS, same;
                                                                                                                        flat hold -0.6 ps
signoff_1_2                   dpc_bank rev. sign-off       +32.9    0        +3.3      0          0        3,464 um2    SIGNOFF PASS, same;
                              B                                                                                         ECO +150 cells
signoff_1_2                   boreray_dpc   sign-off       +12.8    0        +3.6      0 edges    0        5,364 um2    SIGNOFF PASS, same
                              rev. B
reset_readies_signoff         dpc_bank      sign-off       +31.5    0        +3.7      0          0        3,451 um2    SIGNOFF PASS, make
                                                                                                                        signoff, bc927af
reset_readies_signoff         dpc_walker    sign-off       +24.4    0        +4.0      0          0        1,966 um2    SIGNOFF PASS, same;
                                                                                                                        ready gated by reset
reset_readies_signoff         boreray_dpc   sign-off       +3.6     0        +8.6      0 edges    0        5,401 um2    SIGNOFF PASS, same;
                                                                                                                        flat hold +4 ps
reset_readies_signoff         dpc_bank rev. sign-off       +32.9    0        +3.3      0          0        3,464 um2    SIGNOFF PASS, same;
                              B                                                                                         ECO +150 cells
reset_readies_signoff         boreray_dpc   sign-off       +3.6     0        +8.6      0 edges    0        5,401 um2    SIGNOFF PASS, same
                              rev. B
============================= ============= ============== ======== ======== ========= ========== ======== ============ ======================

Run records
-----------

Name a record after the level and what the run tried, for example ``dpc_bank_tag_path.rst``, and add its row to the table when you add the file. A record is short. It contains:

- The title, naming the level and the change that the run tried.
- What was run: the commit, the make target or the sign-off command with its options, and the stage that the run reached.
- What failed: the failing paths, or the lines of the sign-off report, quoted as they were printed, a few lines each.
- The diagnosis, in a paragraph or two: the cause, with the figures that show it.
- The fix that followed, or the reason why there was none.
- A table of the main figures before and after the change.
- What failed or went unchecked in the run, and what rests on an estimate.

A record states only what was run and read. When a check could not run, the record says so, and the run counts as failed for that check.
