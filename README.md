# boreray-dpc

boreray-dpc is the descriptor and resource-constant prefetch cache of a GPU compute unit. A bind-table walker reads each wave's descriptor table ahead of launch and fetches the descriptors into a 16 KB cache of four two-way banks, and a launch gate releases the wave once every fetch has returned, preloading its scalar registers. Running waves read the same cache through two scalar-load ports. The design is taken from RTL to GDS in ASAP7 at 1.1 GHz as three levels: the bank partition (placed four times), the walker and launch-gate partition, and the top.

<img src="runs/boreray_dpc.png" alt="Layout of the top level" width="480">

**Status: not signed off.** The bank is signed off (SIGNOFF PASS). The walker is routed clean and passes every sign-off check but mutants. The top is routed only with the global route's overflow forced through and does not close. Revision B of the bank is built by ECO, proved equal to its RTL and passes 19 sign-off checks, frozen, timing, electrical, routing, DRC and LVS among them, but has had no whole sign-off run. The open items below list what is missing.

## Targets and results

Figures come from the runs named in the last column, at the commits given there; "flow" means the flow's own report, not the sign-off command. Figures on paths through the SRAMs rest on their typical-only views and are estimates.

| target | limit | bank | walker | top | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 909 ps | 0 ps | +29.6 ps | +33.1 ps | -265 ps (open) | sign-off (the top's run partial) |
| hold at FF | 0 ps | +16.0 ps | +12.4 ps | -13.7 ps in shift (open) | as above |
| hit throughput, two streams | at least 16 dwords a cycle | 16.00 | | | testbench workload run in the bank's sign-off run (commit 5b06a45), RTL and the bank's netlists |
| hit latency | at most 9 cycles | 8 | | | as above |
| clock insertion | 595 ps to a register, 260 ps inside a partition | 175 ps | 122 ps | 546 ps to top registers, 161 ps to bank clock pins | bank, walker: sign-off; top: flow |
| skew | 100 ps | 26 ps | 15 ps | not measured flat | sign-off; flat script not run on a signed-off top |
| outline | top 2:1, bank 3:2 at 52%, walker square at 54%, channels at most 12 um | 139.5 x 93.4 um, 51.9% | 66.4 x 66.4 um, 53.9% | 510.8 x 255.4 um, channels 11.9 um | floorplan check, same layouts |
| scan chains | at most 250 flops, bank 248 | 28 of at most 202 | 12 of at most 189 | 24 of at most 190, 148 in all | flow chain lists and scan shift check, layouts of commits 19ae3d4 (partitions) and a8492aa (top) |
| SLVT share | at most 32% of cells | 11.0% | 11.9% | 1.4% | flow, same layouts |
| static IR drop | 2% a partition, 1% top | 1.55% | 0.46% | 1.48% (open, flow) | bank, walker: sign-off; top: flow |
| DRC and LVS | no error beyond a stock block's | clean | clean | 304 routing violations (open) | sign-off; top: router |
| revision B ECO | at most 200 cells added or moved | 138 added, 0 moved | | | ECO script and partial sign-off (commit bd72d25), equivalence proved |
| sign-off verdict | SIGNOFF PASS | PASS | FAIL on mutants only (open) | not run whole (open) | |

The bank's sign-off run is recorded in [runs/dpc_bank_signoff.rst](runs/dpc_bank_signoff.rst) (commit 5b06a45, figures in runs/signoff.csv). The walker's run (started at 20:48 on commit 5aee965, on the layout of 17:51 with its GDS merged again at 19:58) passes 26 checks and fails only on mutants: 14 of 30 caught against 85%, because the top's testbench rarely drives several done events for one wave slot in one cycle. The top's figures are those of its landed layout (commit a8492aa) and its partial sign-off run, recorded in [runs/top_signoff_partial.rst](runs/top_signoff_partial.rst).

## Open items

- **Top level.** The top reaches GDS only with its global-route overflow forced through: 9 gcell edges stay over capacity and 304 detailed-route violations remain, at the two ends of the 12 um channel between the bank columns, which the lower banks' responses (286 wires each) and their repair buffers cross. Setup misses by 265 ps in sign-off (228 ps in the flow) on wires across the die and at the preload ready's fan-out (the banks' fill requests to the fill port in the east strip, the preload output registers), since SLVT is barred for logic at the top to meet the 32% limit. The flow's own static drop reads 1.48% against the top's 1% share. Sign-off's power and IR stopped on its own extraction of an earlier top layout (an empty connection list on one net, STA-1670). The next steps are a fill port nearer the banks' fill-request pins or a register stage on those wires, and M5 straps dense in the strips but not in the channels. See [runs/top_closure.rst](runs/top_closure.rst).
- **Top-level checks that wait on a signed-off top:** flat timing across the hierarchy, clock insertion and skew flat, scan shift and known outputs on the top's final netlist (listed in signoff/pending under the project's own keys).
- **Revision B:** built and proved equal to its RTL, with 138 cells added and none moved; a partial sign-off of the bank passes 19 checks ([runs/dpc_bank_revb_signoff_partial.rst](runs/dpc_bank_revb_signoff_partial.rst)), but the whole runs of the bank and the top of revision B have not been made. The top of revision B inherits the top's open items.
- **Walker mutants:** 14 of 30 caught against the bar of 85%; the survivors need tests that aim at several done events for one slot in one cycle, the map pool's free search and the age matrix.
- **Sign-off tool:** nothing found wrong with the command.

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
