# boreray-dpc

boreray-dpc is the descriptor and resource-constant prefetch cache of a GPU compute unit. A bind-table walker reads each wave's descriptor table ahead of launch and fetches the descriptors into a 16 KB cache of four two-way banks, and a launch gate releases the wave once every fetch has returned, preloading its scalar registers. Running waves read the same cache through two scalar-load ports. The design is taken from RTL to GDS in ASAP7 at 1.1 GHz as three levels: the bank partition (placed four times), the walker and launch-gate partition, and the top.

<img src="runs/boreray_dpc.png" alt="Layout of the top level" width="480">

**Status:** Revision A is signed off at every level: SIGNOFF PASS for the bank and the walker (whole runs started at commit fd9287b on the layouts of commit 5b06a45, rebuilt bit for bit) and for the top (whole run started at commit fd9287b on the layout of commit 39ce5f5). Revision B is signed off as well: SIGNOFF PASS for its bank and for its top, the same top layout merged with the revision B banks by `make eco eco-top` (whole runs started at commit 7aa931d). The project's flat timing check misses setup by 8 ps on one endpoint (open, see below), and hold after routing is still mended in bulk. The RTL is frozen at commit c2eb692 (tag `rtl-freeze`): from there on an RTL change needs a reason from a report, a review or a failing test, and the top's changes of commit acae0ba give theirs in the design review (rows 41 to 43).

**Release:** not made yet. Release 1.0 will be listed here with its commit when it is made.

## Targets and results

Figures come from the runs named in the last column, at the commits given there; "flow" means the flow's own report, not the sign-off command. Figures on paths through the SRAMs rest on their typical-only views and are estimates. The top's figures come from the whole run `signoff run signoff/boreray_dpc.toml -j 12 --record` on the layout of commit 39ce5f5 ("top run" below) and from the project's checks on the same layouts.

| target | limit | bank | walker | top | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 909 ps | 0 ps | +29.6 ps (revision B +31.0 ps) | +33.1 ps | +10.1 ps (revision B +8.3 ps) | whole sign-off runs: bank commit e17fdd5, revision B 68bc35b, walker 5779a1b; top run |
| hold at FF | 0 ps | +16.0 ps (B +14.9 ps) | +12.4 ps | +7.9 ps, both modes | as above |
| flat timing across the levels | 0 ps setup and hold, both modes, SS and FF | | | hold met everywhere (+4 ps worst, FF shift); setup -8 ps at SS func on one endpoint, the walker's launch request ready output (open) | `make check-flat` on the sign-off netlists and parasitics of the runs above |
| hit throughput, two streams | at least 16 dwords a cycle | | | 16.00 | workload run of the top-level testbench in the top run |
| hit latency | at most 9 cycles | | | 9 | as above |
| first replay after a fill | shorter in revision B | 14 cycles in A, 11 in B | | | `make eco-bench-reference` (ECO record, commit bd72d25); revision B's whole run at commit 68bc35b meets its goals |
| clock insertion | 595 ps to a register, 260 ps inside a partition, 595 ps less the partition's own insertion to its pin (bank 401 ps, walker 452 ps) | 194 to 203 ps inside | 143 ps inside | 563 ps to the latest register; 336 to 361 ps to the bank pins, 401 ps to the walker's pin | `make check-clock` at SS on the sign-off netlists and parasitics of the runs above |
| skew | 100 ps flat | 26 ps | 15 ps | 89.8 ps flat at SS, 63.8 ps at FF | partitions: their whole runs; flat: `make check-clock` as above |
| port-register skew | 45 ps around the mean | passes (B passes) | passes | passes | clocks check of the runs above |
| outline | top 2:1, bank 3:2 at 52%, walker square at 54%, channels at most 12 um; die area at most 13,040, 4,415 and 142,900 um2 | 139.5 x 93.4 um, 51.9%, 13,035.5 um2 | 66.4 x 66.4 um, 53.9%, 4,411.6 um2 | 534.6 x 267.3 um, channels 11.9 um, 142,898.6 um2 | `make check-floorplan` on the layouts of commits 19ae3d4 (partitions) and 39ce5f5 (top) |
| global route | no gcell edge short of tracks | 0 | 0 | 0 | flow, layouts above |
| scan chains | at most 250 flops, bank 248 | 28 of at most 202 (B: 203) | 12 of at most 189 | 32 of at most 191, 156 in all | chain lists of the layouts above; `make check-scan-boreray_dpc` passes on the final netlists of commit 39ce5f5 |
| SLVT share | at most 32% of cells | 11.0% | 11.9% | 1.9% | flow finish reports of the layouts above |
| static IR drop | 2% a partition, 1% top | 1.55% (B 1.55%) | 0.46% | 0.61% with the partitions counted | whole runs above; top run |
| coverage, lines and branches | at least 90% | 100% and 100% (B 100% and 99.2%) | 98.7% and 98.8% | 99.6% and 99.5% | whole runs above; top run |
| mutants caught, all and control | 85% and 70% | 90% and 85% (B 90% and 90%) | 93.3% and 90% | 93.3% and 80% | as above |
| DRC and LVS | no error beyond a stock block's | clean in both revisions | clean | clean (133,817 markers in rules that stock blocks break too, not judged); no router violation; layout against netlist clean | whole runs above; top run |
| revision B ECO | at most 200 cells added or moved | 138 added, 0 moved | | | revision B bank's whole run, commit 68bc35b (goal eco_cells_added_or_moved) |
| sign-off verdict | SIGNOFF PASS | PASS, and PASS for B | PASS | PASS, and PASS for B | whole runs started at commits fd9287b (revision A) and 7aa931d (revision B) |

The runs are recorded in [runs/](runs/README.rst): the bank's in [dpc_bank_signoff_repeat.rst](runs/dpc_bank_signoff_repeat.rst), the walker's in [dpc_walker_port_cases_signoff.rst](runs/dpc_walker_port_cases_signoff.rst), the top's in [top_trunk_signoff.rst](runs/top_trunk_signoff.rst), with the trials that led to its layout in [top_clock_trunk.rst](runs/top_clock_trunk.rst). runs/signoff.csv holds the figures of the whole runs made with `--record`, the latest of each configuration. The partitions' layouts are those of commit 5b06a45, rebuilt bit for bit from the present scripts.

The die and core outlines are: bank die 139.536 x 93.420 um (13,035.5 um2), core 138.456 x 92.340 um (12,785.0 um2); walker die 66.420 x 66.420 um (4,411.6 um2), core 65.340 x 65.340 um (4,269.3 um2); top die 534.600 x 267.300 um (142,898.6 um2), core 530.280 x 262.980 um (139,453.0 um2).

## Open items

- **Flat timing.** Across the three levels, setup misses by 8 ps at SS in the functional mode on one endpoint, from the walker's `held_count` register to the `launch_req_ready` port (12.6 ps with the revision B banks). The walker stands against the west edge with no row beside it, so the port buffers of its launch ports stand beyond its corner, about 30 um from both the pin and the port. That output and the walker's launch grant ready input share the walker's clock, and their slacks add up to about -2 ps whatever the walker's clock offset. Moving the walker a few microns off the edge, or the launch ports to its corner, is the next step. The top's own sign-off, which times the partitions by their views, meets setup there.
- **Hold after routing** is still mended in bulk: the repair stage inserted 1,779 hold buffers on the routed top (187 endpoints under its margin of 3 ps), which the router placed without a violation.
- **Revision B top:** signed off on the present layout (SIGNOFF PASS, setup +8.3 ps). Flat timing misses as in revision A (12.6 ps on the same walker output); the clock check and scan shift through all 156 chains pass.
- **Release:** release 1.0 is not made, and `make signoff` was not run from a clean checkout: the layouts were built by `make` in a build folder that held earlier results, the partitions' rebuilt bit for bit. The hand-off views of both revisions are built by `make handoff` from those layouts (see the integration notes).
- **Response wires:** the lower banks' response buses cross both bank rows on M7 between fixed drivers and receivers, and a change to them is the first thing to check against the slew limit and the `resp_valid` loop through the north strip (design review rows 44 and 54).
- **Sign-off tool:** nothing found wrong with the command.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in [the tools note](tools/README.rst) with the step that each runs, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under `/var/cache` before the first build.

| command | what it does |
|---|---|
| `make` or `make handoff` | builds every level of both revisions to GDS and copies the hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, chain list) into `build/handoff/revision_a/<level>` and `build/handoff/revision_b/<level>` |
| `make check-handoff` | lists the hand-off tree and fails when any of its files is missing or empty (outside CI) |
| `make test` | the checks that CI runs, in three lanes side by side, ending with a line `N passed, N failed` (about 12 minutes from an empty build folder, set by the testbench's mutants) |
| `make eco eco-top` | revision B of the bank by ECO on the routed revision A bank, and the top merged with it |
| `make signoff` | rebuilds every level of both revisions and runs the sign-off of each, then the project's own checks; `make` stops before a level's detailed route while its global route leaves any gcell edge short of tracks, unless `ROUTE_WITH_OVERFLOW=1` is given |
| `make checks` | the project's own checks: scan shift of every chain, known outputs after reset, flat timing, clock insertion and skew, floorplan and scan targets |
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
