# Tarbes-EVB

Tarbes-EVB is the 12-link cluster decoder and event builder of a fiber-tracker
aggregation ASIC, in IHP SG13G2 at 140 MHz. Each link delivers 16-bit frames on
an 80 MHz link clock. Per-link decoders check the frames and pack their
clusters into six two-port SRAMs, and the core gathers each bunch crossing's
clusters in layer order into one event, which leaves on a 64-bit AXI4-Stream.
The block is one flat level, `tarbes_evb`, laid out as a 5:1 strip with eight
RM_IHPSG13_2P_256x32 SRAMs.

![routed layout of run 15, cells coloured by unit, SRAMs grey](runs/run15_final.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and
registers are in [doc/interface.rst](doc/interface.rst), and notes for chip
integration in [doc/integration.rst](doc/integration.rst). The design review
table is [doc/design_review.rst](doc/design_review.rst), and every flow run
that decided something is recorded in [runs/](runs/README.rst).

## Targets and results

Figures come from the commit and run named in each row. Run 15 is the flow of
commit df4785b on the RTL of commit 8269456, whose stages up to the clock tree
are those of run 11 (runs/run11_routable_placement.rst). Its sign-off figures
come from `signoff run` on its routed GDS with the configuration of this commit
(runs/run12_15_clean_route.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 7.143 ns (140 MHz), setup slack >= 0 | -0.333 ns after placement and repair (ideal clocks), -0.309 ns after the tree; routed -2.701 ns, 326 endpoints, TNS -130 ns, all in the compactor | run 11 (placement, tree), run 15 sign-off |
| link clock | 12.5 ns (80 MHz) | +5.102 ns after placement; no link_clk path misses in sign-off | run 11, run 15 |
| hold at slow and fast | slack >= 0 | met at every corner in both modes; at the SRAM A ports at least +0.075 ns slow and +0.051 ns fast | run 15 sign-off, runs/run15_timing |
| `m_axis_tready` paths (R6) | within the 3.6 ns input budget | -0.006 ns slow, +1.888 ns fast, routed | run 15, runs/run15_timing |
| clock leaves (R11) | at most 8 sinks, 6 in sequencer, descriptor, configuration and output | 2,469 leaves, none over its limit; no tree buffer drives more than 8 | run 15 |
| routing | no overflow, no DRC | global route: no overflow, 6.06 m; detailed routing clean after 10 rounds, and again after the route repair; routing, antenna, LVS and the kit's main DRC decks pass in sign-off (extra decks not run) | run 15 |
| sustained throughput | >= 480 M clusters/s | 511.5 M clusters/s (bench `workload`) | `make mutants` on commit 02fa6f4 |
| latency, last frame to first row | <= 10 core cycles | 7 cycles, the same for every event (bench `latency`) | `make mutants` on commit 02fa6f4 |
| outline | about 5:1, 44% starting utilization | core 4579.68 x 914.76 um (5.01:1), die 4598.88 x 929.88 um (4,276,406.5 um2), 44.00%; fixed at RTL freeze | run 9 |
| utilization after routing | at most 70% | 51.17% | run 15, `scripts/check_floorplan.py --final` |
| pins and floorplan | links south in lane order, stream north, clocks, resets and scan west | 201 items pass on the placed database, 104 on the final one | run 11, run 15 |
| static IR drop | within 3% per rail | passes in sign-off (`ir`) | run 15 |
| cells | planned 62,000 (locked limit) | 51,619 synthesized, and 4,130 buffers that the flow removes | run 9 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches, in CI | `make coverage` on commit 02fa6f4 |
| mutants | 85% of 30 and 70% of 20 caught | 96.7% (29 of 30) and 95% (19 of 20) | `make mutants` on commit 02fa6f4 |
| proofs | R3, R5 and the one-step pointers | 17 of 17 as expected, none open | `make proofs` on commit 23d3d5a |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, among them routing, antenna, LVS and the kit's main DRC decks; slack (setup), clocks (port skew) and electrical (slew, B_DOUT load) are open, each miss listed in signoff/pending. The five own checks pass | run 15, `make signoff` and `make signoff-run` |

The design is not signed off. Every miss of run 15 stands in
[signoff/pending](signoff/pending) with its figure and cause.

## State

RTL freeze is declared on the RTL of commit 8269456 (specification, Area and
outline). Later RTL changes need a reason from a report, a review or a failing
test, recorded in runs/.

Closed:
- Full-size RTL of every unit; twelve bench runs pass in `signoff run --only lock,design,bench,mutants`, including `reset_rounds` for the two restart deadlocks that the messages model found (fixed in commit 8269456). `make bench-skew` forces the release race that the ports cannot reach.
- Murphi models of the messages and of the sequencer pipeline, both passing (`make model`, outside CI).
- Proofs of R3, R5 and the one-step pointers pass (`make proofs`).
- Specification, interface, integration notes and the design review table in doc/.
- The first full pass (run 11): placement on the designed floorplan with scan flops, clock gates and 16 stitched chains, the clock trees, routing and GDS, with SIGNOFF OPEN from `make signoff` and every miss listed.
- A clean route (run 15): global-route adjustments that take a quarter of Metal2's demand to Metal4, and a repair stage on the routed database (`flow/route_extract.tcl`, `flow/route_repair.tcl`) on parasitics extracted as sign-off extracts them. Routing, antennas, LVS, the main DRC decks, hold, recovery, fanout and port buffers now pass in sign-off.
- Coverage in CI; four-state reset simulation; the scan shift simulation on the final netlist passes on all 16 chains.
- The RTL, bench and document changes of both ECO revisions, as patches in eco/ (`make eco1-bench`, `make eco2-bench`, each 16 of 16 bench items on its patched copy; about 11 and 86 cells by module synthesis).

Open (signoff/pending):
- Setup misses by 2.70 ns at slow on 326 compactor endpoints (`g_lane` heads to `row_done` and `row_data`). The compactor's `nand4_1` and `nor4` trees drive 56 to 87 fF of wire in its core, the kit has no stronger `nand4`, and the repair on the routed database only resizes (buffering fails there, RSZ-0075). The RTL of commit 47e2275 therefore registers each lane's share of a row beside its staging, so that only the row number and a twelve-input OR cross the compaction region in a cycle (runs/run17_compactor_rows.rst). It passes the bench and awaits its layout run; every layout figure above is from run 15 on the earlier RTL.
- 16 slew misses on compactor nets, and SRAM B_DOUT loads up to 95.7 fF (at most 64).
- core_clk port skew 0.81 ns at slow and 0.50 at typical (at most 0.5): the gated branches of the tree arrive late at some port registers.
- The kit's extra DRC rule decks are not run (as at release for this size).
- Two mutant survivors (23, 107) are not visible at the ports; doc/specification.rst gives the reason for each.
- The ECO revisions on the routed database: scripts, equivalence and sign-off of `tarbes_evb_eco1` and `tarbes_evb_eco2`. Their patches are not yet run through mutants or coverage, and their timing is not checked.

## Sign-off

The project's sign-off is the machine's `signoff` command, which the project
needs; only SIGNOFF PASS is signed off. `make signoff` runs the flow from the
checkout to GDS (each stage reruns only when the content of its inputs
changed), then `signoff run signoff/tarbes_evb.toml` with both modes at every
corner, and the project's own checks of what sign-off does not measure:

| step | script | what it checks |
|---|---|---|
| scan-shift | `scripts/scan_shift.sh` | Icarus on the final netlist shifts a pattern through each of the 16 chains and fails on a chain that does not return it at its listed length, or on an unknown bit |
| fourstate | `scripts/fourstate_reset.sh` | Icarus on the synthesized netlist: no control output is unknown after reset |
| floorplan-final | `scripts/check_floorplan.py --final` | final utilization (at most 70% of the core), SRAM places, orientation and keep-outs, pin edges and order, routing layers, supply pins, scan chains |
| clock-leaves | `scripts/clock_leaves.tcl` | every leaf of both trees within 8 sinks, 6 in the sequencer, descriptor, configuration and output logic, every clock pin on a tree; spare sinks per leaf (design review R11) |
| timing-reports | `scripts/timing_reports.sh` | one corner a session on the final parasitics: hold at the SRAM A ports (R7), the `m_axis_tready` paths against their 3.6 ns budget (R6), insertion delay and skew at the port registers |

The sign-off run leaves out the kit's extra DRC rule decks (`[decks]
extra_rules = false`), as a release run does for a design of over 10,000
cells; on this die two of them had not ended after 90 minutes. A whole
sign-off run then takes about 27 minutes on 7 cores and needs about 9 GB; two
side by side overran the machine's memory once.

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened partition. Each own check was seen to fail on a bad input
(recorded in [runs/run9_10_first_pass.rst](runs/run9_10_first_pass.rst)).

## Running it

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout, rumur (for
`make model`) and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | installs the packages it uses and runs `make ci` (the test command of this repository) |
| `make ci` | in three parallel groups: the flow through global placement with its checks, the four-state reset simulation and the early sign-off run; the bench with mutants; the model tests, the cycle model, coverage and the proofs. Prints `ci: N passed, N failed` |
| `make signoff` | the flow to GDS, the full sign-off run and the own checks above. Prints `signoff: N passed, N failed` |
| `make bench` | `signoff run signoff/tarbes_evb.toml --only lock,design,bench` |
| `make bench-skew` | the reset_rounds run with the both-domain reset synchronizers forced to release late (about 7 minutes, mostly the build) |
| `make proofs` | the SBY proofs (listed open ones are printed, not failed) |
| `make model` | the Murphi models (about 2 minutes) |
| `make eco1-bench`, `make eco2-bench` | applies the ECO patches to a copy of the tracked files (`eco/apply.sh`) and runs the bench there |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow to each stage, into build/; `make route` includes the extraction and repair on the routed database |

`build/` holds every result and is rebuilt from the committed files.
