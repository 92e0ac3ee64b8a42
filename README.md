# boreray-dpc

boreray-dpc is the descriptor and resource-constant prefetch cache of a GPU compute unit. A bind-table walker reads each wave's descriptor table ahead of launch and fetches the descriptors into a 16 KB cache of four two-way banks, and a launch gate releases the wave once every fetch has returned, preloading its scalar registers. Running waves read the same cache through two scalar-load ports. The design is taken from RTL to GDS in ASAP7 at 1.1 GHz as three levels: the bank partition (placed four times), the walker and launch-gate partition, and the top.

<img src="runs/boreray_dpc.png" alt="Layout of the top level" width="480">

**Status: not signed off.** Every level has a routed layout, a GDS and a whole sign-off run in both modes. The bank was signed off in both revisions (SIGNOFF PASS for revision A and for revision B, the late change made by ECO) at commits 5b06a45 and cff3c22; its layout is unchanged since, but its testbench includes the top's RTL, which commit acae0ba changed, so those runs no longer match the sources and must be repeated. The walker is routed clean, and its whole run at commit 70801e7 passed every check but design: launch-gate cases that caught 28 of 30 mutants read the walker's ports through the design's hierarchy, which sign-off does not allow a testbench. Those cases were taken out again (commit ec17368), so its mutants are back at 20 of 30 against a bar of 85% and on the pending list. The top's latest whole run (layout of commit 687c88c) fails: setup misses by 85 ps at SS on 41 endpoints (265 ps on 2,455 before the response and fill request stages), and hold, the skew of its port registers, slew, static drop, routing, layout against netlist and DRC stay open; the flat clock check finds 144 ps of core clock skew against 100 ps. The top of revision B has not been run again on this layout. The RTL is frozen at the tag `rtl-freeze`: from there on an RTL change needs a reason from a report, a review or a failing test, and the top's changes of commit acae0ba give theirs in the design review (rows 41 to 43).

## Targets and results

Figures come from the runs named in the last column, at the commits given there; "flow" means the flow's own report, not the sign-off command. Figures on paths through the SRAMs rest on their typical-only views and are estimates.

| target | limit | bank | walker | top | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 909 ps | 0 ps | +29.6 ps (revision B +31.0 ps) | +33.1 ps | -84.6 ps, 41 endpoints (open) | whole sign-off runs: bank commit 5b06a45, revision B cff3c22, walker 70801e7, top d0e9aab (layout of 687c88c) |
| hold at FF | 0 ps | +16.0 ps (B +14.9 ps) | +12.4 ps | -14.2 ps in func on the fill return inputs, -29.1 ps at ctrl_clk_out in shift (open) | as above |
| hit throughput, two streams | at least 16 dwords a cycle | 16.00 | | 16.00 | testbench workload run: bank at commit 5b06a45, top at d0e9aab |
| hit latency | at most 9 cycles | 8 before commit acae0ba | | 9 | testbench workload run: bank at commit 5b06a45, top at d0e9aab |
| first replay after a fill | shorter in revision B | 14 cycles in A, 11 in B | | | `make eco-bench-reference` (ECO record, commit bd72d25) and the revision B bank's whole run (commit cff3c22) |
| clock insertion | 595 ps to a register, 260 ps inside a partition, 320 ps to a partition pin | 198 ps inside | 147 ps inside | 494 ps to the top's registers, 208 to 238 ps to partition pins | `make check-clock` at commit d0e9aab on the sign-off netlists of the runs in the first row |
| skew | 100 ps flat | 26 ps | 15 ps | 144 ps flat (open) | partitions: their whole runs (first row); flat: `make check-clock` at commit d0e9aab |
| port-register skew | 45 ps around the mean | passes (B: 14 ps) | passes | 50 ps at SS (open) | clocks check of the whole runs named in the first row |
| outline | top 2:1, bank 3:2 at 52%, walker square at 54%, channels at most 12 um | 139.5 x 93.4 um, 51.9% | 66.4 x 66.4 um, 53.9% | 534.6 x 267.3 um, channels 11.9 um | `make check-floorplan` on the layouts of commits 19ae3d4 (partitions) and 687c88c (top) |
| scan chains | at most 250 flops, bank 248 | 28 of at most 202 (B: 203) | 12 of at most 189 | 32 of at most 191, 156 in all | chain lists of the layouts of commits 19ae3d4 and 687c88c; `make check-scan-boreray_dpc` passes on the final netlists at commit d0e9aab |
| SLVT share | at most 32% of cells | 11.0% | 11.9% | 0.9% | flow finish reports of the layouts of commits 19ae3d4 and 687c88c |
| static IR drop | 2% a partition, 1% top | 1.55% (B 1.55%) | 0.46% | 1.01% VDD, 1.10% VSS at the walker (open) | whole runs named in the first row |
| coverage, lines and branches | at least 90% | 100% and 100% (B 100% and 99.2%) | tested in place by the top's testbench | 99.6% and 99.5% | whole runs named in the first row |
| mutants caught, all and control | 85% and 70% | 86.7% and 75% (B 86.7% and 80%) | 66.7% and 90% without the cases that read inside the design (open; 93.3% with them, commit 70801e7) | 90% and 80% | whole runs named in the first row |
| DRC and LVS | no error beyond a stock block's | clean in both revisions | clean | 98 markers of the M7 maximum width on the 1.088 um straps, 8 spacing markers, 57 shorts (open) | whole runs named in the first row |
| revision B ECO | at most 200 cells added or moved | 138 added, 0 moved | | | revision B bank's whole run, commit cff3c22 (goal eco_cells_added_or_moved) |
| sign-off verdict | SIGNOFF PASS | PASS, and PASS for B, at their commits | FAIL on design at commit 70801e7; OPEN on mutants alone without those cases (commit d694037) | FAIL | whole runs named in the first row |

The runs are recorded in [runs/](runs/README.rst): the bank's in [dpc_bank_signoff.rst](runs/dpc_bank_signoff.rst) and [dpc_bank_revb_signoff.rst](runs/dpc_bank_revb_signoff.rst), the walker's in [dpc_walker_signoff.rst](runs/dpc_walker_signoff.rst), [dpc_walker_mutants.rst](runs/dpc_walker_mutants.rst) and [dpc_walker_timing_cases_signoff.rst](runs/dpc_walker_timing_cases_signoff.rst), the top's latest in [top_stages_signoff.rst](runs/top_stages_signoff.rst) (with the layout runs before it in [top_response_stages.rst](runs/top_response_stages.rst)), and the figures of each whole run in runs/signoff.csv. The top's layout is that of commit 687c88c; its partitions are those of commit 5b06a45, rebuilt bit for bit from the present scripts.

The die and core outlines are: bank die 139.536 x 93.420 um (13,035.5 um2), core 138.456 x 92.340 um (12,785.0 um2); walker die 66.420 x 66.420 um (4,411.6 um2), core 65.340 x 65.340 um (4,269.3 um2); top die 534.600 x 267.300 um (142,898.6 um2), core 530.280 x 262.980 um (139,453.0 um2).

## Open items

- **Top level.** Setup misses by 85 ps at SS on single wires from the top's registers into the partitions (the worst into the walker's done_slot pins), because the top's tree clocks its registers up to 494 ps after the root while the partitions' pins are reached at 208 to 238 ps; hold misses by 14 ps at FF on the fill return's data inputs, and the forwarded ctrl_clk_out misses its shift budget by 50 ps. The port registers spread 50 ps around their mean against 45 ps, 15 pins break the slew limit, and the flat clock check finds 144 ps of skew. Detailed routing leaves 136 violations (72 shorts, 57 of them read by the layout-versus-netlist check) where the channel between the bank columns crosses the middle channel and at its north end. The static drop is 1.10% at the walker, and the M7 straps, widened to 1.088 um for it, break the M7 maximum width of 640 nm. The record of the latest run lists the next steps ([runs/top_stages_signoff.rst](runs/top_stages_signoff.rst)).
- **Partitions' whole runs:** the bank's recorded runs of both revisions predate the top RTL of commit acae0ba, which their testbench includes, and must be repeated. The walker's mutants stand at 20 of 30 against 85%: the launch-gate cases that caught 28 of 30 must be rebuilt on the block's ports, since the bench controls when the L2 answers each line and the grants and launch preloads show at the ports ([runs/dpc_walker_timing_cases_signoff.rst](runs/dpc_walker_timing_cases_signoff.rst)).
- **Revision B top:** merged again with the present top layout (`make eco-top`), but its whole run was not repeated; its record ([runs/top_revb_signoff.rst](runs/top_revb_signoff.rst)) describes the previous layout.
- **Sign-off tool:** nothing found wrong with the command.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in [the tools note](tools/README.rst) with the step that each runs, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under `/var/cache` before the first build.

| command | what it does |
|---|---|
| `make` | builds every level to GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make test` | the checks that CI runs, ending with a line `N passed, N failed` (about an hour: the testbench's mutants take most of it) |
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
