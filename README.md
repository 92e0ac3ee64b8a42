# boreray-dpc

boreray-dpc is the descriptor and resource-constant prefetch cache of a GPU compute unit. A bind-table walker reads each wave's descriptor table ahead of launch and fetches the descriptors into a 16 KB cache of four two-way banks, and a launch gate releases the wave once every fetch has returned, preloading its scalar registers. Running waves read the same cache through two scalar-load ports. The design is taken from RTL to GDS in ASAP7 at 1.1 GHz as three levels: the bank partition (placed four times), the walker and launch-gate partition, and the top.

<img src="runs/boreray_dpc.png" alt="Layout of the top level" width="480">

**Status:** Signed off at every level in both revisions. `make signoff`, run once from a clean checkout with `build/` linked to an empty folder at commit 2615102 on 22 December, rebuilt every level of both revisions from RTL to GDS (revision B by ECO), gave SIGNOFF PASS for the bank, the walker and the top of revision A and for the bank and the top of revision B, and the project's checks passed on both revisions: scan shift through every chain, known control outputs after reset, flat timing across the three levels, clock insertion and skew, floorplan and scan targets, and the hand-off files. Release 1.1 followed on the same build: `signoff run signoff/NAME.toml --release` on each of the five configurations gave SIGNOFF PASS, each comparing its figures with the record of that run. CI (`.ci/run`) passed from a fresh clone with an empty HOME in 10 minutes 7 seconds at commit b0ee0ca (11 passed). The RTL is frozen at commit c2eb692 (tag `rtl-freeze`): from there on an RTL change needs a reason from a report, a review or a failing test, and the top's changes of commit acae0ba give theirs in the design review (rows 41 to 43). signoff/pending is empty.

**Release:** 1.1 is commit b0ee0ca, made from the build of commit 2615102 by `make signoff` and the five release runs of 22 December (record [release_1_1.rst](runs/release_1_1.rst)). Against release 1.0 (commit ba1ab5b, record [release_1_0.rst](runs/release_1_0.rst)) only the top's layout changed, from its post-route repair on: that repair now mends hold only at the endpoints under its margin of 9 ps, and adds 8 hold buffers where it added 927 (record [top_hold_residue.rst](runs/top_hold_residue.rst)). The commits between 2615102 and the release change records, documents, the tools note, signoff/pending and a report script, none of them an input of a layout stage.

## Targets and results

Every figure below comes from that `make signoff` run at commit 2615102 (its whole `signoff run ... -j 12 --record` of each configuration and its project checks), unless the last column names another run; "flow" means the flow's own report, not the sign-off command. Figures on paths through the SRAMs rest on their typical-only views and are estimates. The run is recorded in [release_1_1.rst](runs/release_1_1.rst).

| target | limit | bank | walker | top | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 909 ps | 0 ps | +29.6 ps (revision B +31.0 ps) | +33.1 ps | +21.0 ps (revision B +21.0 ps) | whole runs |
| hold at FF | 0 ps | +16.0 ps (B +14.9 ps) | +12.4 ps | +8.3 ps, both modes (B +8.3 ps) | whole runs |
| flat timing across the levels | 0 ps setup and hold, both modes, SS and FF | | | setup +6 ps at SS and hold +8 ps at FF in the functional mode, +343 ps and +8 ps in shift; revision B +6 ps and +8 ps | `make check-flat`, `make checks-revb` |
| hit throughput, two streams | at least 16 dwords a cycle | | | 16.00 | workload run of the top-level testbench in the top's whole run |
| hit latency | at most 9 cycles | | | 9 | as above |
| first replay after a fill | shorter in revision B | 14 cycles in A, 11 in B | | | `make eco-bench-reference` (ECO record, commit bd72d25) |
| clock insertion | 595 ps to a register, 260 ps inside a partition, 595 ps less the partition's own insertion to its pin (bank 401 ps, walker 452 ps) | 194 to 196 ps inside | 143 ps inside | 538 ps to the latest register; 315 to 342 ps to the bank pins, 362 ps to the walker's pin | `make check-clock` at SS |
| skew | 100 ps flat | 26 ps | 15 ps | 75.0 ps flat at SS (B 75.1 ps), 52.5 ps at FF | partitions: whole runs; flat: `make check-clock` |
| port-register skew | 45 ps around the mean | passes (B passes) | passes | passes (B passes) | clocks check of the whole runs |
| outline | top 2:1, bank 3:2 at 52%, walker square at 54%, channels at most 12 um; die area at most 13,040, 4,415 and 142,900 um2 | 139.5 x 93.4 um, 51.9%, 13,035.5 um2 | 66.4 x 66.4 um, 53.9%, 4,411.6 um2 | 534.6 x 267.3 um, channels 11.9 um, 142,898.6 um2 | `make check-floorplan` |
| global route | no gcell edge short of tracks | 0 | 0 | 0 | flow |
| scan chains | at most 250 flops, bank 248 | 28 of at most 202 (B: 203) | 12 of at most 189 | 32 of at most 191, 156 in all | chain lists; `make check-scan` and `make eco-scan-top` shift every chain |
| SLVT share | at most 32% of cells | 11.0% | 11.9% | 1.4% | flow finish reports |
| static IR drop | 2% a partition, 1% top | 1.55% (B 1.55%) | 0.46% | 0.61% with the partitions counted (B 0.61%) | whole runs |
| coverage, lines and branches | at least 90% | 100% and 100% (B 100% and 99.2%) | 98.7% and 98.8% | 99.6% and 99.5% (B 99.6% and 99.3%) | whole runs |
| mutants caught, all and control | 85% and 70% | 90% and 85% (B 90% and 90%) | 93.3% and 90% | 93.3% and 80% (B 93.3% and 75%) | whole runs |
| DRC and LVS | no error beyond a stock block's | clean in both revisions | clean | clean in both revisions (134,194 markers in rules that stock blocks break too, not judged; B 134,262); no router violation | whole runs |
| revision B ECO | at most 200 cells added or moved | 138 added, 0 moved | | | revision B bank's whole run (goal eco_cells_added_or_moved) |
| sign-off verdict | SIGNOFF PASS | PASS, and PASS for B | PASS | PASS, and PASS for B | whole runs |

The layouts are bank final.def 2eaf4c63 (25,236 cells), walker 3393cca6 (15,038 cells) and top 166706d4 (38,706 cells, cell area 5,409.6 um2); the partitions' are those of commit 5b06a45, rebuilt bit for bit. The runs table and the records are in [runs/](runs/README.rst); the trials that led to the top's present layout are in [top_walker_window.rst](runs/top_walker_window.rst), [top_clock_trunk.rst](runs/top_clock_trunk.rst) and [top_hold_residue.rst](runs/top_hold_residue.rst). runs/signoff.csv holds the figures of the latest whole run of each configuration made with `--record`.

The die and core outlines are: bank die 139.536 x 93.420 um (13,035.5 um2), core 138.456 x 92.340 um (12,785.0 um2); walker die 66.420 x 66.420 um (4,411.6 um2), core 65.340 x 65.340 um (4,269.3 um2); top die 534.600 x 267.300 um (142,898.6 um2), core 530.280 x 262.980 um (139,453.0 um2).

## Open items

- **The walker's launch grant ready input** has a window of about 23 ps between flat setup at SS and flat hold at FF, and only flat timing sees it. It meets both by +5.7 and +17.4 ps (flat timing of the layout of commit a96fc8b, record of the walker's launch ports, run 10; `make check-flat` in `make signoff` at commit 2615102 reads +5.5 ps of setup there, the worst of the flat functional paths at SS); one clock pad more or less on the walker's pin moves its setup by about 14 ps (design review row 61).
- **Response wires over the banks:** the six slowest get a repeater in the middle channel by a threshold on the flow's extraction (180 ps), which sign-off reads up to 1.73 times higher; the slowest wire left without one reads 179.8 ps in the flow (repair stage of `make signoff` at commit 2615102) and 276.2 ps on the sign-off command's extraction of the same layout (a scratch timing of the receivers on the partial sign-off run 12c, whose top is bit for bit that of commit 2615102; record of the post-route hold residue); the ratio of up to 1.73 was measured on the layout of commit a96fc8b (design review row 60); the limit of 320 ps is met, the top's worst slew being 282.5 ps in the whole run. A threshold of 165 ps (17 repeaters) took the slowest only to 267.4 ps, since the wires that sign-off reads slowest lie under 165 ps in the flow (record of the post-route hold residue, run 12d); deciding on sign-off's extraction stays open.
- **Sign-off tool:** nothing found wrong with the command; signoff/pending holds no row.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in [the tools note](tools/README.rst) with the step that each runs, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under `/var/cache` before the first build.

| command | what it does |
|---|---|
| `make` or `make handoff` | builds every level of both revisions to GDS and copies the hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, chain list) into `build/handoff/revision_a/<level>` and `build/handoff/revision_b/<level>` |
| `make check-handoff` | lists the hand-off tree and fails when any of its files is missing or empty (outside CI) |
| `make test` | the checks that CI runs, in three lanes side by side, ending with a line `N passed, N failed` (10 minutes 7 seconds from a fresh clone with an empty HOME at commit b0ee0ca, 11 passed; the testbench's mutants set the time) |
| `make eco eco-top` | revision B of the bank by ECO on the routed revision A bank, and the top merged with it |
| `make signoff` | rebuilds every level of both revisions and runs the sign-off of each, then the project's own checks on both revisions and `check-handoff` (1 h 22 min from an empty build folder with `THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` at commit 2615102); `make` stops before a level's detailed route while its global route leaves any gcell edge short of tracks, unless `ROUTE_WITH_OVERFLOW=1` is given |
| `signoff run signoff/NAME.toml --release` | the release bars on one configuration, after a whole run with `--record`; the command refuses `--release` and `--record` together |
| `make checks` | the project's own checks: scan shift of every chain, known outputs after reset, flat timing, clock insertion and skew, floorplan and scan targets |
| `make checks-revb` | the ECO's equivalence and scan shift, then flat timing, the clock check and known outputs after reset with the revision B banks |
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
