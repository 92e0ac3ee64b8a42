# boreray-dpc

boreray-dpc is the descriptor and resource-constant prefetch cache of a GPU compute unit. A bind-table walker reads each wave's descriptor table ahead of launch and fetches the descriptors into a 16 KB cache of four two-way banks, and a launch gate releases the wave once every fetch has returned, preloading its scalar registers. Running waves read the same cache through two scalar-load ports. The design is taken from RTL to GDS in ASAP7 at 1.1 GHz as three levels: the bank partition (placed four times), the walker and launch-gate partition, and the top.

<img src="runs/boreray_dpc.png" alt="Layout of the top level" width="480">

**Status:** Signed off at every level in both revisions. `make signoff`, run from a fresh clone with `build/` linked to an empty folder at commit bc927af on 23 December, rebuilt every level of both revisions from RTL to GDS (revision B by ECO) and ran the sign-off command whole on the five configurations: SIGNOFF PASS for the bank, the walker and the top of revision A and for the bank and the top of revision B. All the project's checks passed on both revisions in the same run: the SLVT share of every final layout, scan shift through every chain, known control outputs after reset, flat timing, the clock check, the floorplan and scan targets, the ECO's equivalence and the hand-off files (record [reset_readies_signoff.rst](runs/reset_readies_signoff.rst)). The release runs with `--release` were not run, so release 1.2 is not out; release 1.1 (commit b0ee0ca) stays the released design and is still built by its commit. CI (`.ci/run`) passed from a fresh clone of commit bc927af with an empty HOME: 11 passed, 0 failed, in 10 minutes 23 seconds. The RTL was frozen at commit c2eb692 (tag `rtl-freeze`). Since then one RTL change was made, at commit 77ef9e1: the scalar-load readies and the launch request ready are gated by the reset register of the logic behind them, so that no request is taken at the edge at which the core reset acts (interface document, section Clocks and resets). signoff/pending lists one miss, the power target of release 1.2.

**Changes since release 1.1:** the hold repair of every level pads each class of path to a margin that comes from the measured difference between the flow's view of the wires and the sign-off command's extraction (floorplan document, Hold margins; `make correlation`), pads only the endpoints under it, and uses the kit's delay cells. The top's inputs take 6 ps more than its other ports, because flat timing counts them from the mean clock arrival over all three levels. In shift, `ctrl_clk_out` is timed as a forwarded clock (specification, section Port budgets). In `make signoff` at commit bc927af (counts by `make layout-cells` on that build), a bank places 18,421 cells with 926 hold buffers before routing (25,236 and 7,701 in release 1.1), the walker 329 hold buffers (1,572) and the top 464 before routing (2,370). The release 1.1 hold-buffer counts come from run 0 of the record of the power and area recovery, a rebuild of commit 0d872f2 whose sign-off figures equal release 1.1's; every other release 1.1 figure comes from `make signoff` at commit 2615102 (record [release_1_1.rst](runs/release_1_1.rst)). The standard-cell area of four banks, the walker and the top is 21,170.6 um2 (4 x 3,450.9 + 1,965.7 + 5,401.3), 10.4% under release 1.1's 23,637 um2. Power at TT in the workload window, with the banks' SRAMs (26.7 mW a bank, estimate) taken out, is 72.6 mW (the top's 179.39 mW in its whole run at bc927af, less 4 x 26.7 mW), 0.8% under release 1.1's 73.2 mW: the registers that draw it load every cycle or in most cycles of the workload, clock gates made by synthesis saved 2.3 mW but broke the launch window at the top and were taken out, and the 10% target is missed (record [power_area_recovery.rst](runs/power_area_recovery.rst)).

## Targets and results

Every figure below comes from that `make signoff` run at commit bc927af (its whole `signoff run ... -j 12 --record` of each configuration and its project checks), unless the last column names another run; "flow" means the flow's own report, not the sign-off command. `make layout-cells` was run by hand on that run's build after it. Figures in parentheses are release 1.1's, from the runs named in the paragraph above. Figures on paths through the SRAMs rest on their typical-only views and are estimates.

| target | limit | bank | walker | top | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 909 ps | 0 ps | +31.5 ps (revision B +32.9 ps) | +24.4 ps | +3.6 ps (revision B +3.6 ps), at `launch_grant_ready` to the walker's pin | whole runs |
| hold at FF | 0 ps | +3.7 ps (B +3.3 ps) | +4.0 ps | +8.6 ps, both modes (B +8.6 ps) | whole runs |
| flat timing across the levels | 0 ps setup and hold, both modes, SS and FF | | | setup +3 ps at SS and hold +4 ps at FF in the functional mode, +778 ps and +4 ps in shift; revision B +1 ps and +3 ps | `make check-flat`, `make checks-revb` |
| hit throughput, two streams | at least 16 dwords a cycle | | | 16.00 | workload run of the top-level testbench in the top's whole run |
| hit latency | at most 9 cycles | | | 9 | as above |
| no request taken in a core reset | readies low from the fourth edge after `core_rst_n` falls | | | passes | run resets of the testbench (cases of `+test=reset_edge`), in every whole run |
| clock insertion and skew | 595 ps to a register, 260 ps inside a partition; 100 ps flat skew | | | latest core register 523.2 ps at SS, latest in a bank 194.3 ps, in the walker 145.6 ps; bank pins 303.1 to 329.4 ps (limit 401), walker pin 361.5 ps (limit 452); flat skew 72.0 ps at SS and 45.9 ps at FF, in both revisions | `make check-clock`, `make checks-revb` |
| port-register skew | 45 ps around the mean | passes | passes | passes | clocks check of the whole runs |
| outline | top 2:1, bank 3:2 at 52%, walker square at 54%; die area at most 13,040, 4,415 and 142,900 um2 | 139.5 x 93.4 um, 13,035.5 um2 | 66.4 x 66.4 um, 4,411.6 um2 | 534.6 x 267.3 um, 142,898.6 um2 | `make check-floorplan` |
| scan chains | at most 250 flops, bank 248 | 28 of at most 202 | 12 of at most 189 | 32 of at most 191, 156 in all | chain lists; `make check-scan` |
| SLVT share | at most 32% of cells, final layout | 12.1% (B 12.6%) | 16.7% | 1.8% | `make check-vt`, `make checks-revb` |
| hold-repair buffers (release 1.2) | bank at most 1,500; walker and top before routing at most half of release 1.1's | 926 before routing, 996 in all (7,701) | 329 (1,572) | 464 before routing (2,370), 624 in all | `make layout-cells` |
| placed cells (release 1.2) | bank at most 19,000 | 18,421 (25,236) | 13,829 (15,038) | 34,544 (38,706) | whole runs |
| standard-cell area (release 1.2) | four banks, walker and top at least 10% under 23,637 um2 | 3,450.9 um2 (4,041.8) | 1,965.7 um2 (2,060.5) | 5,401.3 um2 (5,409.6); 21,170.6 um2 in all, 10.4% less | whole runs |
| power at TT, workload, SRAMs out (release 1.2) | at least 10% under 73.2 mW | 34.24 mW with SRAMs (34.53) | 18.84 mW (18.76) | 179.39 mW with the partitions; 72.6 mW without the banks' SRAMs, 0.8% less: **missed** | whole runs; SRAMs estimates |
| static IR drop | 2% a partition, 1% top | 1.55% (B 1.55%) | 0.46% | 0.61% with the partitions counted | whole runs |
| coverage and mutants | lines and branches 90%; mutants 85% and 70% | 100% and 100%; 90% and 85% | 98.7% and 98.8%; 93.3% and 90% | 99.6% and 99.5%; 93.3% and 80% | whole runs |
| DRC and LVS | no error beyond a stock block's | clean | clean | clean; no router violation | whole runs |
| revision B ECO | at most 200 cells added or moved | 150 added, 0 moved | | | ECO log |
| sign-off verdict | SIGNOFF PASS | PASS (B PASS) | PASS | PASS (B PASS) | whole runs |

The runs table and the records are in [runs/](runs/README.rst). runs/signoff.csv holds the figures of the latest whole run of each configuration made with `--record`.

The die and core outlines are: bank die 139.536 x 93.420 um (13,035.5 um2), core 138.456 x 92.340 um (12,785.0 um2); walker die 66.420 x 66.420 um (4,411.6 um2), core 65.340 x 65.340 um (4,269.3 um2); top die 534.600 x 267.300 um (142,898.6 um2), core 530.280 x 262.980 um (139,453.0 um2).

## Open items

- **Power target of release 1.2 (missed, signoff/pending):** power at TT in the workload window with the banks' SRAMs taken out is 72.6 mW (the top's whole run at bc927af, 179.39 mW, less 4 x 26.7 mW, estimate), 0.8% under release 1.1's 73.2 mW against a target of 65.9 mW. The registers that draw it load every cycle (the banks' data and correct pipelines, which have no enable) or in most cycles of the workload (the top's response stages and preload registers). Three attempts missed: the hold padding cut (0.3 mW in all), power recovery on the bank's spare setup slack (0.13 mW a bank), and clock gates made by synthesis in the walker and the top (2.3 mW), which were taken out because they broke the walker's launch window at the top and the top's clock balance (design review rows 68 to 76). Gating the pipelines on their valid bits would be an RTL change, which this work did not make.
- **The walker's launch grant ready input** has a window of about 23 ps between flat setup at SS and flat hold at FF, and only flat timing sees it (design review rows 61 and 76). In the run above flat setup at SS reads +3 ps there (+1 ps with the revision B banks), and the top's own sign-off +3.6 ps, against +8 ps and +12.8 ps in the layout of commit 03dedcd, whose walker had the ready logic from before the reset mend. Its port keeps the walker's 25 ps of hold margin, and the top leaves it out of the margin of its other ports (15 ps, inputs 21 ps), because a hold pad in front of its port buffer took setup there to -8.0 ps (run 14 of the power and area recovery).
- **The flow's extraction against sign-off's:** the router's own extraction places the capacitance of long wires nearer the driver than sign-off's does (Elmore delay 66.8 against 81.3 ps on one response wire), and it has no other engine. The hold margins and the response wires' repeat threshold (170 ps on the flow's extraction, from a measured slew ratio of up to 1.79) are set from the measured difference instead (floorplan document, Hold margins). Sign-off's electrical check passes at every level in the run above.
- **Scan enable's switch between shift and capture** is not timed to the clock gates' test enables, as before (design review row 70).
- **`ctrl_clk_out` in shift** is a generated clock on its port, so no check times it against the scan data of the AXI partner, as in the functional mode, where the AXI budgets count from the block's own control registers.
- **The finish stage's stop over 32% SLVT** was not seen to fail, since no layout reached the limit. `make check-vt`, which `make signoff` runs on the final layouts, was seen to fail on a bad input (`make check-cases`).
- **Sign-off tool:** nothing found wrong with the command; signoff/pending holds no 'tool:' row.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in [the tools note](tools/README.rst) with the step that each runs, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under `/var/cache` before the first build.

| command | what it does |
|---|---|
| `make` or `make handoff` | builds every level of both revisions to GDS and copies the hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, chain list) into `build/handoff/revision_a/<level>` and `build/handoff/revision_b/<level>` |
| `make check-handoff` | lists the hand-off tree and fails when any of its files is missing or empty (outside CI) |
| `make test` | the checks that CI runs, in three lanes side by side, ending with a line `N passed, N failed` (10 minutes 23 seconds from a fresh clone with an empty HOME at commit bc927af, 11 passed; the testbench's mutants set the time) |
| `make eco eco-top` | revision B of the bank by ECO on the routed revision A bank, and the top merged with it |
| `make signoff` | rebuilds every level of both revisions and runs the sign-off of each, then the project's own checks on both revisions and `check-handoff` (1 h 25 min from an empty build folder with `THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` at commit bc927af); `make` stops before a level's detailed route while its global route leaves any gcell edge short of tracks, unless `ROUTE_WITH_OVERFLOW=1` is given |
| `signoff run signoff/NAME.toml --release` | the release bars on one configuration, after a whole run with `--record`; the command refuses `--release` and `--record` together |
| `make checks` | the project's own checks: SLVT share of every final layout (`make check-vt`), scan shift of every chain, known outputs after reset, flat timing, clock insertion and skew, floorplan and scan targets |
| `make checks-revb` | the ECO's equivalence and scan shift, then the SLVT share of the revision B bank, flat timing, the clock check and known outputs after reset with the revision B banks |
| `make layout-cells` | the cells that the layout added to each level by kind, and its hold buffers by path class, after the clock tree, the global route and the last stage |
| `make correlation` | the slack of every endpoint on the flow's placement, global-route and extracted views against the sign-off command's extraction, after the whole runs (the floorplan document's Hold margins) |
| `make channel-cuts` | the top's global-route wires through the busiest cut of each strip and channel against their tracks (the floorplan document's routing table) |
| `make model` | the protocol models in Murphi (needs the Debian package `rumur`; outside CI) |
| `scripts/run_bench.sh` | the twelve testbench runs in Verilator or the simulator |

## Documents

- [Specification](doc/specification.rst): structure, pipeline, clocks, physical plan
- [Interface](doc/interface.rst): what is seen at the ports and registers
- [Floorplan](doc/floorplan.rst): sizes, pins, grid, clock and budgets, derived
- [Design review](doc/design_review.rst)
- [Protocol models](doc/model.rst)
- [Verification](doc/verification.rst)
- [ECO revision B](doc/eco.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst): the table of runs and their records
