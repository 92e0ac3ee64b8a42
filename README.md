# boreray-dpc

boreray-dpc is the descriptor and resource-constant prefetch cache of a GPU compute unit. A bind-table walker reads each wave's descriptor table ahead of launch and fetches the descriptors into a 16 KB cache of four two-way banks, and a launch gate releases the wave once every fetch has returned, preloading its scalar registers. Running waves read the same cache through two scalar-load ports. The design is taken from RTL to GDS in ASAP7 at 1.1 GHz as three levels: the bank partition (placed four times), the walker and launch-gate partition, and the top.

<img src="runs/boreray_dpc.png" alt="Layout of the top level" width="480">

**Status: not signed off.** Every level has a routed layout, a GDS and a whole sign-off run in both modes. The bank is signed off in both revisions (SIGNOFF PASS for revision A and for revision B, the late change made by ECO). The walker is routed clean and passes every sign-off check but mutants, where 20 of 30 are caught against a bar of 85% (SIGNOFF OPEN, with the item on the pending list). The top fails its first whole run: setup, the skew of its port registers, slew, static drop and routing stay open, detailed routing leaves 304 violations (56 shorts among them) at the channel between the bank columns, and the flat clock check finds 221 ps of core clock skew against 100 ps. The top of revision B, the landed top with the revision B banks, fails its whole run on the same items. The RTL is frozen at the tag `rtl-freeze`: from there on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column, at the commits given there; "flow" means the flow's own report, not the sign-off command. Figures on paths through the SRAMs rest on their typical-only views and are estimates.

| target | limit | bank | walker | top | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 909 ps | 0 ps | +29.6 ps (revision B +31.0 ps) | +33.1 ps | -265 ps (open) | whole sign-off runs: bank commit 5b06a45, revision B cff3c22, walker d694037, top 8c36d2a |
| hold at FF | 0 ps | +16.0 ps (B +14.9 ps) | +12.4 ps | -13.7 ps in shift (open) | as above |
| hit throughput, two streams | at least 16 dwords a cycle | 16.00 | | | testbench workload run in the whole runs named in the first row (bank, revision B, walker, top) |
| hit latency | at most 9 cycles | 8 | | | as above |
| first replay after a fill | shorter in revision B | 14 cycles in A, 11 in B | | | `make eco-bench-reference` (ECO record, commit bd72d25) and the revision B bank's whole run (commit cff3c22) |
| clock insertion | 595 ps to a register, 260 ps inside a partition, 320 ps to a partition pin | 195 ps inside | 146 ps inside | 540 ps to the top's registers, 172 to 227 ps to partition pins | partitions: their whole runs (first row); top: `make check-clock` at commit 78a709a on the sign-off netlists of those runs |
| skew | 100 ps flat | 26 ps | 15 ps | 221 ps flat (open) | partitions: their whole runs (first row); flat: `make check-clock` at commit 78a709a |
| port-register skew | 45 ps around the mean | passes (B: 14 ps) | passes | 73 ps at SS (open) | clocks check of the whole runs named in the first row |
| outline | top 2:1, bank 3:2 at 52%, walker square at 54%, channels at most 12 um | 139.5 x 93.4 um, 51.9% | 66.4 x 66.4 um, 53.9% | 510.8 x 255.4 um, channels 11.9 um | `make check-floorplan` on the layouts of commits 19ae3d4 (partitions) and a8492aa (top) |
| scan chains | at most 250 flops, bank 248 | 28 of at most 202 (B: 203) | 12 of at most 189 | 24 of at most 190, 148 in all | chain lists of the layouts of commits 19ae3d4 and a8492aa; `make check-scan` passes on the final netlists (top at commit 78a709a) |
| SLVT share | at most 32% of cells | 11.0% | 11.9% | 1.4% | flow finish reports of the layouts of commits 19ae3d4 and a8492aa |
| static IR drop | 2% a partition, 1% top | 1.55% (B 1.55%) | 0.46% | 1.72% VDD, 1.57% VSS (open) | whole runs named in the first row; the top's from the revision B top's whole run (commit 274a3bd), since the revision A top's run counted the partitions as 0 W |
| coverage, lines and branches | at least 90% | 100% and 100% (B 100% and 99.2%) | tested in place by the top's testbench | 99.8% and 99.8% | whole runs named in the first row |
| mutants caught, all and control | 85% and 70% | 86.7% and 75% (B 86.7% and 80%) | 66.7% and 90% (open) | 86.7% and 80% | whole runs named in the first row |
| DRC and LVS | no error beyond a stock block's | clean in both revisions | clean | 63 DRC markers, 56 shorts and 3 opens at the channel mouths (open) | whole runs named in the first row; the top's from the reruns of lvs and drc at commit 78a709a on the mended GDS |
| revision B ECO | at most 200 cells added or moved | 138 added, 0 moved | | | revision B bank's whole run, commit cff3c22 (goal eco_cells_added_or_moved) |
| sign-off verdict | SIGNOFF PASS | PASS, and PASS for B | OPEN on mutants only | FAIL in both revisions | whole runs named in the first row; revision B top at commit 274a3bd |

The runs are recorded in [runs/](runs/README.rst): the bank's in [dpc_bank_signoff.rst](runs/dpc_bank_signoff.rst) and [dpc_bank_revb_signoff.rst](runs/dpc_bank_revb_signoff.rst), the walker's in [dpc_walker_signoff.rst](runs/dpc_walker_signoff.rst), the top's in [top_signoff.rst](runs/top_signoff.rst) and [top_revb_signoff.rst](runs/top_revb_signoff.rst), and the figures of each whole run in runs/signoff.csv. The top's layout is that of commit a8492aa; its partitions are those of commit 5b06a45.

The die and core outlines of the signed-off layouts are: bank die 139.536 x 93.420 um (13,035.5 um2), core 138.456 x 92.340 um (12,785.0 um2); walker die 66.420 x 66.420 um (4,411.6 um2), core 65.340 x 65.340 um (4,269.3 um2); top die 510.840 x 255.420 um (130,478.8 um2), core 506.520 x 251.100 um (127,187.2 um2).

## Open items

- **Top level.** Detailed routing leaves 304 violations at the two ends of the 12 um channel between the bank columns, which sign-off reads as 56 shorts and 3 opens. Setup misses by 265 ps at SS on wires across the die (the request lanes from the west edge to the far banks, the banks' fill requests to the fill port in the east strip, the lower banks' responses to the preload registers in the north strip) and at the preload ready's fan-out, where hold buffers padding a 15 ps margin sit on the trunk. The static drop reaches 1.72% at the banks against the top's 1% share. The port registers spread 73 ps around their mean against 45 ps, 14 pins break the slew limit, and flat timing finds 221 ps of core clock skew, because the top's registers reach 540 ps while the banks' start near 320 ps. Layouts with wider strips and a 5 ps hold margin end at -194 ps with a third of the negative slack and 4,400 fewer cells, and are the next step; repeaters in the request lanes need a place away from the channel mouths ([runs/top_strips_and_repeaters.rst](runs/top_strips_and_repeaters.rst)).
- **Walker mutants:** 20 of 30 caught against 85%, and 18 of 20 in control logic. Of the ten survivors, three only change the grant order of waves that are ready together, which the interface leaves free, three delay a release by one cycle, one needs a done event for a slot with no fetch, one is judged equivalent by reasoning (not proved), and two need done events on cycles that the ports cannot line up. With this draw the bar is out of reach of checks that the specification supports.
- **Revision B top:** the landed top merged with the revision B banks fails its whole run on the top's open items ([runs/top_revb_signoff.rst](runs/top_revb_signoff.rst)); its bench, coverage (99.6% and 99.3%) and mutants (90% and 80%) pass on the revision B RTL.
- **Sign-off tool:** nothing found wrong with the command. The top's first whole run failed its layout-versus-netlist and DRC checks on a fault of the project's own GDS merge (flipped banks streamed out of place), mended in commit 78a709a and checked again on the merged GDS.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in [the tools note](tools/README.rst) with the step that each runs, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under `/var/cache` before the first build.

| command | what it does |
|---|---|
| `make` | builds every level to GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make test` | the checks that CI runs, ending with a line `N passed, N failed` (about an hour: the testbench's mutants take most of it) |
| `make eco eco-top` | revision B of the bank by ECO on the routed revision A bank, and the top merged with it |
| `make signoff` | rebuilds every level of both revisions and runs the sign-off of each, then the project's own checks |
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
