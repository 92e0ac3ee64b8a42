# boreray-dpc

boreray-dpc is the descriptor and resource-constant prefetch cache of a GPU compute unit. A bind-table walker reads each wave's descriptor table ahead of launch and fetches the descriptors into a 16 KB cache of four two-way banks, and a launch gate releases the wave once every fetch has returned, preloading its scalar registers. Running waves read the same cache through two scalar-load ports. The design is taken from RTL to GDS in ASAP7 at 1.1 GHz as three levels: the bank partition (placed four times), the walker and launch-gate partition, and the top.

<img src="runs/boreray_dpc.png" alt="Layout of the top level" width="480">

**Status: not signed off.** The bank and the walker are signed off: SIGNOFF PASS for the bank in revision A (commit e17fdd5) and in revision B, the late change made by ECO (commit 68bc35b), and for the walker (commit 5779a1b), each a whole run in both modes on the layouts that the present scripts build. The top is not: its layout of commit 96c1b1a was checked with `signoff run --only` (every layout check, no whole run), and setup, slew, routing, layout against netlist, the flat clock skew and the walker's clock insertion stay open. The RTL is frozen at commit c2eb692 (tag `rtl-freeze`): from there on an RTL change needs a reason from a report, a review or a failing test, and the top's changes of commit acae0ba give theirs in the design review (rows 41 to 43).

**Release:** not made yet. Release 1.0 will be listed here with its commit when it is made.

## Targets and results

Figures come from the runs named in the last column, at the commits given there; "flow" means the flow's own report, not the sign-off command. Figures on paths through the SRAMs rest on their typical-only views and are estimates. The top's figures come from `signoff run signoff/boreray_dpc.toml --only parasitics,slack,clocks,electrical,constrained,sdc,exceptions,corners,power,ir,routing,lvs,drc` on the layout of commit 96c1b1a ("top checks" below).

| target | limit | bank | walker | top | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 909 ps | 0 ps | +29.6 ps (revision B +31.0 ps) | +33.1 ps | -39.2 ps, 9 endpoints (open) | whole sign-off runs: bank commit e17fdd5, revision B 68bc35b, walker 5779a1b; top checks |
| hold at FF | 0 ps | +16.0 ps (B +14.9 ps) | +12.4 ps | +9.6 ps, both modes met | as above |
| hit throughput, two streams | at least 16 dwords a cycle | | | 16.00 | workload run of the top-level testbench: bank's whole run at commit e17fdd5, top's bench run at 934d6e3 |
| hit latency | at most 9 cycles | | | 9 | as above |
| first replay after a fill | shorter in revision B | 14 cycles in A, 11 in B | | | `make eco-bench-reference` (ECO record, commit bd72d25); revision B's whole run at commit 68bc35b meets its goals |
| clock insertion | 595 ps to a register, 260 ps inside a partition, 320 ps to a partition pin | 194 ps inside | 143 ps inside | 529 ps to the top's registers; 226 to 286 ps to the bank pins, 349.5 ps to the walker pin (open) | `make check-clock` on the sign-off netlists and parasitics of the runs above |
| skew | 100 ps flat | 26 ps | 15 ps | 155 ps flat (open) | partitions: their whole runs; flat: `make check-clock` as above |
| port-register skew | 45 ps around the mean | passes (B passes) | passes | 27.6 ps | clocks check of the runs above |
| outline | top 2:1, bank 3:2 at 52%, walker square at 54%, channels at most 12 um | 139.5 x 93.4 um, 51.9% | 66.4 x 66.4 um, 53.9% | 534.6 x 267.3 um, channels 11.9 um | `make check-floorplan` on the layouts of commits 19ae3d4 (partitions) and 96c1b1a (top) |
| scan chains | at most 250 flops, bank 248 | 28 of at most 202 (B: 203) | 12 of at most 189 | 32 of at most 191, 156 in all | chain lists of the layouts above; `make check-scan-boreray_dpc` passes on the final netlists with the top of commit 96c1b1a |
| SLVT share | at most 32% of cells | 11.0% | 11.9% | 1.8% | flow finish reports of the layouts above |
| static IR drop | 2% a partition, 1% top | 1.55% (B 1.55%) | 0.46% | 0.56% VDD, 0.57% VSS | whole runs above; top checks |
| coverage, lines and branches | at least 90% | 100% and 100% (B 100% and 99.2%) | 98.7% and 98.8% | 99.6% and 99.5% | whole runs above; top: `signoff run signoff/boreray_dpc.toml --only lock,design,bench,coverage,mutants` at commit 934d6e3 |
| mutants caught, all and control | 85% and 70% | 90% and 85% (B 90% and 90%) | 93.3% and 90% | 93.3% and 80% | as above |
| DRC and LVS | no error beyond a stock block's | clean in both revisions | clean | no M7 width markers; 316 spacing markers on M4 to M7 and V4 to V6 at the channel crossing and the column channel's north end, in the 292 windows drawn; 159 shorts (open) | whole runs above; top checks |
| revision B ECO | at most 200 cells added or moved | 138 added, 0 moved | | | revision B bank's whole run, commit 68bc35b (goal eco_cells_added_or_moved) |
| sign-off verdict | SIGNOFF PASS | PASS, and PASS for B | PASS | not run whole; the top checks leave slack, electrical, routing, lvs and drc open | whole runs above |

The runs are recorded in [runs/](runs/README.rst): the bank's in [dpc_bank_signoff_repeat.rst](runs/dpc_bank_signoff_repeat.rst), the walker's in [dpc_walker_port_cases_signoff.rst](runs/dpc_walker_port_cases_signoff.rst), the top's latest in [top_walker_clock_checks.rst](runs/top_walker_clock_checks.rst) (with the trials before it in [top_layout_trials.rst](runs/top_layout_trials.rst)), and the figures of each whole run in runs/signoff.csv. The partitions' layouts are those of commit 5b06a45, rebuilt bit for bit from the present scripts.

The die and core outlines are: bank die 139.536 x 93.420 um (13,035.5 um2), core 138.456 x 92.340 um (12,785.0 um2); walker die 66.420 x 66.420 um (4,411.6 um2), core 65.340 x 65.340 um (4,269.3 um2); top die 534.600 x 267.300 um (142,898.6 um2), core 530.280 x 262.980 um (139,453.0 um2).

## Open items

- **Top level.** Setup misses by 39 ps at SS on 9 endpoints, on the scalar-load lanes from the west input registers to the lower banks' req_valid. The top's tree clocks its registers up to 529 ps after the root, while it reaches the banks' clock pins at 226 to 286 ps, so the flat skew is 155 ps against 100 ps. The walker's clock pin sits behind three delay buffers, which met the walker's inputs from the top (84 ps short before) but put the pin at 349.5 ps against its limit of 320 ps. The cause lies in the tree: no layer crosses a bank horizontally, so its branches detour round the banks and the routed tree is about 150 ps later than the tree builder estimated; a tree laid along the strips and channels is the next work. Six pins break the slew limit, the worst at 690 ps. The sign-off's router check finds 1,829 violations (278 shorts), 86% of them where the channel between the bank columns crosses the middle channel and at its north end, and the layout-versus-netlist trace finds 159 shorts and the DRC deck 316 spacing markers in the same places. The M7 straps now keep to the M7 maximum width, and the static drop, hold, the forwarded control clock and the port-register spread pass. The record of the latest checks lists the next steps ([runs/top_walker_clock_checks.rst](runs/top_walker_clock_checks.rst)).
- **Top's whole run:** not repeated on the present layout. Its design, bench, coverage and mutant checks passed at commit 934d6e3 in a run of their own, and its layout checks ran on the layout of commit 96c1b1a; its equivalence, gate-level, crossing and levels checks last ran at commit d0e9aab.
- **Revision B top:** merged again with the present top layout (`make eco-top`), but its whole run was not repeated; its record ([runs/top_revb_signoff.rst](runs/top_revb_signoff.rst)) describes an earlier layout.
- **Sign-off tool:** nothing found wrong with the command.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in [the tools note](tools/README.rst) with the step that each runs, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under `/var/cache` before the first build.

| command | what it does |
|---|---|
| `make` | builds every level to GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make test` | the checks that CI runs, in three lanes side by side, ending with a line `N passed, N failed` (about 12 minutes from an empty build folder, set by the testbench's mutants) |
| `make eco eco-top` | revision B of the bank by ECO on the routed revision A bank, and the top merged with it |
| `make signoff` | rebuilds every level of both revisions and runs the sign-off of each, then the project's own checks; while the top's global route still overflows, `make` stops before its detailed route unless `ROUTE_WITH_OVERFLOW=1` is given, which the present layout was built with |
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
