# Tarbes-EVB

Tarbes-EVB is the 12-link cluster decoder and event builder of a fiber-tracker
aggregation ASIC, in IHP SG13G2 at 140 MHz. Each link delivers 16-bit frames on
an 80 MHz link clock. Per-link decoders check the frames and pack their
clusters into six two-port SRAMs, and the core gathers each bunch crossing's
clusters in layer order into one event, which leaves on a 64-bit AXI4-Stream.
The block is one flat level, `tarbes_evb`, laid out as a 5:1 strip with eight
RM_IHPSG13_2P_256x32 SRAMs.

![routed layout of run 105, the base with its antenna diodes, cells coloured by unit, SRAMs grey](runs/run105_final.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and
registers are in [doc/interface.rst](doc/interface.rst), and notes for chip
integration in [doc/integration.rst](doc/integration.rst). The design review
table is [doc/design_review.rst](doc/design_review.rst), and every flow run
that decided something is recorded in [runs/](runs/README.rst).

## Targets and results

Figures come from the commit and run named in each row. The layouts are
built from the RTL of this commit, with its five design mends (State). The
three levels are run 105's (runs/run103_near_limit.rst): `make signoff
SIGNOFF_ARGS=--record` from an empty build folder at commit 61b1b67. Its
flow up to the repaired, routed database gives run 75's layout again
(runs/run72_75_mended_rtl.rst: the same placement, global-route and repair
lines), followed by the diode stage, fill and GDS; eco1 is built on that
base and eco2 on eco1. Rows that name run 75 give figures of that flow
before the diode stage; rows with a bench, coverage, mutants or proofs come
from the RTL. The rows give the base; Levels gives the revisions.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 7.143 ns (140 MHz), setup slack >= 0 | +0.102 ns after placement and repair (ideal clocks), +0.050 ns at the global-route gate; routed with diodes +0.093 ns at slow, +1.426 ns typical, +2.121 ns fast | run 75 flow, run 105 sign-off |
| link clock | 12.5 ns (80 MHz) | +4.355 ns after placement; no link_clk path is among the worst of sign-off's setup items | run 75, run 105 sign-off |
| hold at slow and fast | slack >= 0 | +0.051 ns, met at every corner in both modes; at the SRAM A ports at least +0.117 ns slow and +0.044 ns fast on the flow's extraction | run 105 sign-off, runs/run105_timing |
| recovery and removal | slack >= 0 | +0.484 ns recovery at slow (reset to a compactor staging entry), removal +0.581 ns at fast | run 105 sign-off |
| `m_axis_tready` paths (R6) | within the 3.6 ns input budget | +0.274 ns slow, +1.461 ns typical, +2.129 ns fast on the flow's extraction; sign-off's worst typical and fast setup paths start at `m_axis_tready` (+1.426 ns, +2.121 ns) | run 105, runs/run105_timing |
| clock leaves (R11) | at most 8 sinks, 6 in sequencer, descriptor, configuration and output | 2,757 leaves and 12,992 clock pins, none over its limit, no clock pin off the trees; no tree buffer drives more than 8 (sign-off fanout) | run 105 |
| clock-pin slew and port skew | 150 ps at typical; port registers within 0.5 ns of the mean | 109.2 ps; 0.430 ns at slow on core_clk, none of 99 core_clk and 211 link_clk port registers outside the window at any corner | run 105 sign-off |
| antenna (kit rule, with the SRAMs) | the kit's rule with the SRAMs' metal and gates, cumulative ratio at most 200 | `antenna-gds` PASS (28 rules, no marker) and `sram-diodes` PASS on the final GDS and database of all three levels; the layouts before the diode stage fail `antenna-gds`: the base and eco1 on five nets of 200.7 to 253.2 on Metal3, eco2 on the same five and one of 200.6 on Metal4 (runs 101 and 106) | run 105; runs 101 and 106 before the diode stage |
| routing | no overflow, no DRC | global route: no overflow; detailed routing clean after each of the three route repair passes and after the diode stage; routing, antenna, LVS and the kit's main DRC decks pass in sign-off (extra decks not run); 4.66 m of wire | run 75 flow, run 105 |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | all pass at every corner; every SRAM B_DOUT pin has its first load within 60 um | run 105 sign-off, `scripts/check_floorplan.py --final` |
| sustained throughput | >= 480 M clusters/s | 511.5 M clusters/s (bench `workload`) | `signoff run --only lock,design,bench` at commit 82c71c3 |
| latency, last frame to first row | <= 10 core cycles | 7 cycles on every event of the bench's `latency` run; 8 or 9 after a discard just before the retire, and 9 for the first event after a SYNC (specification, Latency); the first event after a SYNC 9 cycles in all 16 cases of the `latency` run | `signoff run --only lock,design,bench` at commit 82c71c3 |
| outline | about 5:1, 44% starting utilization | core 4579.68 x 914.76 um (5.01:1), die 4598.88 x 929.88 um (4,276,406.5 um2), 44.00% at RTL freeze (run 9); fixed since, so the row shares raise the start to 45.74% (46.40% by the placement check) | run 9, run 18 |
| utilization after routing | at most 70% | 52.87% | run 105, `scripts/check_floorplan.py --final` |
| pins and floorplan | links south in lane order, stream north, clocks, resets and scan west | 203 items pass on the placed database (run 17), 106 on the final one; the link pin table matches the final DEF (204 pins, `scripts/pin_order.py --check`) | run 17, run 105 |
| static IR drop | within 3% per rail | 0.08% (0.98 mV), 68.2 mW | run 105 sign-off |
| cells | planned 62,000 (locked limit) | 59,843 synthesized, of which sign-off counts 56,038 (buffers and ties aside) | run 105 sign-off |
| coverage | 90% of lines and branches | 99.37% of lines (950 of 956), 98.59% of branches (420 of 426), also in CI | `make coverage` at commit 82c71c3 |
| mutants | 85% of 30 and 70% of 20 caught | 96.7% (29 of 30) and 95% (19 of 20) | `make mutants` at commit 82c71c3 |
| proofs | R3, R5, the one-step pointers and the state that outlives a lone link reset | 19 of 19 as expected, none open | `make proofs` at commit 82c71c3 |
| sign-off | SIGNOFF PASS at each level | base: SIGNOFF PASS, 29 checks, own checks 9 of 9; eco1 and eco2 in Levels; `--release` not run on these layouts | run 105, commit 61b1b67 (`make signoff SIGNOFF_ARGS=--record`) |

### Levels

Every SRAM input, every gate that an SRAM output drives, and every gate
within a tenth of the cumulative antenna limit by OpenROAD's estimate gets
an antenna diode or has its own driver within reach: the flow's antenna
check and repair see no metal or gate inside a hardened block, count no
metal inside a cell's pin, and repair nothing under the limit, while the
GDS counts all three (the own checks `sram-diodes` and `antenna-gds`,
Sign-off). The base is the flow of commit 7d890d9 from synthesis to the
repaired, routed database, which gives run 75's layout, followed by the
diode stage (`flow/route_diodes.tcl`), fill and GDS; the revisions are
built on it by the ECO script and patches, which give a diode to each gate
near the limit on the nets that they reroute. All three are run 105's, from
one `make signoff` at commit 61b1b67 (runs/run103_near_limit.rst).

| level | layout | sign-off | setup slow / typ / fast (ns) | hold (ns) | IR drop | cells changed (limit 150) | `antenna-gds` | `sram-diodes` | `--release` |
|---|---|---|---|---|---|---|---|---|---|
| `tarbes_evb` | run 105 | SIGNOFF PASS, 29 checks; own checks 9 of 9 | +0.093 / +1.426 / +2.121 | +0.051 | 0.08% | n/a | PASS, no marker | PASS | not run |
| `tarbes_evb_eco1` | run 105, on run 105's base | SIGNOFF PASS, 30 checks; own checks 9 of 10 (`rtl-synth` fails, Open) | +0.020 / +1.426 / +2.121 | +0.033 | 0.08% | 101 | PASS, no marker | PASS | not run |
| `tarbes_evb_eco2` | run 105, on run 105's eco1 | SIGNOFF PASS, 30 checks; own checks 10 of 10 | +0.024 / +1.416 / +2.112 | +0.030 | 0.10% | 146 | PASS, no marker | PASS | not run |

The layouts before the diode stage (runs 75 to 95, rebuilt in run 106 at
commit 7d890d9) fail `antenna-gds` at each level on five nets, with ratios
of 253.2, 241.5, 228.8, 216.9 and 200.7 on Metal3 against 200, and eco2 on
a sixth net of its own, 200.6 on Metal4. runs/signoff.csv holds the figures of run 105 at all three levels
(`--record`).

Release 1.0 is defined as a commit whose `make signoff` from a clean
checkout gives SIGNOFF PASS at all three levels with `signoff run
--release` passing on each. Run 105 gives SIGNOFF PASS at all three levels from one `make signoff` at commit 61b1b67, but `--release` has not been run on its layouts, and `make signoff` exits with a failure on eco1's `rtl-synth` step (Open). The hand-off views in
doc/integration.rst are written by `make handoff`; those of all three levels
were written and checked from run 105's layouts.

## State

RTL freeze was declared on the RTL of commit 8269456 (specification, Area and
outline). The compactor's row path changed after it, with run 15's routed
timing report as the reason (runs/run17_compactor_rows.rst), reviewed
beforehand (doc/design_review.rst, C1 to C5).

Closed:
- Five mends of the base RTL, each with a bench case that fails on the RTL before it: the link buffer counts the word in the decoder's output register, so the single last word of an odd-count frame no longer overwrites an unread word (`errors`); the link reset is asserted through a two-stage synchronizer on `link_clk`, so state that outlives a lone link reset changes only at a clock edge (`reset_lone`, and the torn-register proofs of `header_queue_reset` and `pointer_gray`, whose planted faults with the reset asserted at once fail); the compactor takes a command every other cycle, so events queued behind a timed-out one retire two cycles apart (`full_load`); a header-only packet pops its descriptor with its header row, so a stalled backlog leaves one row a cycle (`backpressure`); and the sequencer sends no skip-only command in the B load and settle cycles, so the first event after a SYNC leaves at 9 cycles (`latency`). The ECO patches are rebased on them, eco1's `errors` run has an early-completion load case (frames of no cluster at full load, 2% of them left out with EARLY_COMPLETE set) that fails on the compactor before its mend, and `make eco1-bench` and `make eco2-bench` pass.
- The lane room in the specification's Timeout section is the measured one: at `HDR_DEPTH` 4 and full load with frames of n clusters, the longest TIMEOUT that loses no crossing while a link leaves one out is 17.5 n + 7 cycles (7 at n = 0, 164 at n = 9), and one cycle more loses crossings, for n = 0, 1, 2, 4, 9 and 20 (`make bench-room`, runs/run80_room/; with the bound raised by one cycle the script fails, runs/run76_room/).
- With EARLY_COMPLETE set (eco1 and eco2), the interface's Links section and the specification's Completion rule state how many crossings in a row a link may leave out at full load and `HDR_DEPTH` 4, whatever the phase of each link's frames: one with frames of no cluster, two with one cluster, three with 2 to 52 clusters and two with 53 to 63 clusters; a longer gap overflows a header queue, so that the overflow guard drops crossings, or fills the link buffers, so that frames are truncated. No script of the project measures these limits over the phases. `make bench-room` keeps every link in step and counts lost crossings only: it runs eco1's RTL with TIMEOUT 4000 for every n from 0 to 63, the gap starting at either phase of a frame against the core clock, and fails unless the longest gap without a lost crossing equals the script's own figures for links in step, `SKIP_LIMITS` in the script (runs/run80_room/bench_room.txt; with those figures raised by one it fails, runs/run80_room/bench_room_skip_offset1.txt). Those figures are not limits of the block: with the link that leaves crossings out behind the others, or with truncated frames counted, fewer crossings in a row lose data. The same script's random case (each crossing left out with 1% or 2% probability, so that a link now and then leaves out two in a row at n = 0) loses 325 to 694 of 800 crossings at seeds 1 to 3, and eco1's load case in `errors` leaves out no two crossings in a row on a link. A larger `HDR_DEPTH` (the architecture allows 4 to 12) would give each lane more room; it has not been built.
- Full-size RTL of every unit; the bench passes its 16 runs, including `reset_rounds` for the two restart deadlocks that the messages model found. `make bench-skew` forces the release race that the ports cannot reach.
- The compactor registers each lane's share of a row beside its staging, and each lane's hit of the row a cycle ahead, so the row-complete loop crosses the compaction region once (runs/run17_compactor_rows.rst, runs/run19_share_hit.rst).
- Murphi models of the messages and of the sequencer pipeline, both passing (`make model`, outside CI). Proofs of R3, R5 and the one-step pointers pass (`make proofs`).
- Specification, interface, integration notes and the design review table in doc/.
- Flow: repair at global routing on parasitics calibrated to sign-off's extraction (runs/run16_grt_repair_old_rtl.rst), a gate before detailed routing (`scripts/check_grt.py`), and a route repair on extracted parasitics in two passes to a 0.15 ns setup margin, then a third extraction and an ECO pass that buffers weak drivers and repairs hold. The route repair also splits clock buffers over the fanout limit, gives branch-clocked registers a leaf of their own, and gives late core_clk port registers a leaf on their clock gate's output. The stream stage's clock leaves are delayed to the mean arrival (`flow/hooks/port_clocks.tcl`), and the SRAM read-data loads are placed beside their pins (`flow/hooks/sram_outputs.tcl`). On the repaired, routed database the diode stage (`flow/route_diodes.tcl` with `flow/sram_diodes.tcl`) gives every SRAM input, every gate that an SRAM output drives, and every gate whose cumulative antenna ratio on a layer without joined diffusion exceeds 0.9 of the limit by `check_antennas` (`scripts/antenna_near.py`; OpenROAD counts no metal inside a cell's pin, which the GDS counts) an antenna diode in the free span nearest its pin, or in a span whose cells step aside (every other cell locked), adds diodes again for a pin that a moved cell leaves without one, reroutes the changed nets, looks for such gates once more on the new routes and serves them, and extracts the changed nets again.
- The kit's antenna rule at all three levels (run 105, `make signoff` at commit 61b1b67 from an empty build folder): `antenna-gds` passes on each level's final GDS with no marker, and `sram-diodes` on each final database. The base's diode stage gave 587 diodes in two passes (621 antenna cells in all, 34 of them from the flow before it), 21 cells stepped aside (the farthest by 68.1 um); eco1's ECO script gave 16 diodes at gates near the limit on the nets it rerouted, eco2's 5. The layouts before the mend fail `antenna-gds` at each level (runs 101 and 106). SIGNOFF and figures per level in Levels.
- The lock's outline goal is copied, and the outline is fixed in `flow/floorplan.py`.
- Hand-off views (`make handoff-tarbes_evb`, eco1 and eco2 alike): GDS, abstract LEF, netlists with and without supplies, SPEF and Liberty at three corners, each corner in a session of its own, func and shift SDC, described in doc/integration.rst; written and checked from run 105's layouts of all three levels. The link pin table is written from the final DEF and checked against it.
- Coverage in CI; four-state reset simulation; the scan shift simulation on the final netlist passes on all 16 chains.
- ECO patches on the current RTL, each with its directed bench cases: in run 76's sign-off runs on the patched copies, eco1 passes bench (16 of 16), mutants 29 of 30 and 19 of 20, coverage 99.38% of lines and 98.84% of branches; eco2 passes bench (16 of 16), mutants 29 of 30 and 18 of 20, coverage 99.39% and 98.86%. `make eco1-bench` and `make eco2-bench` pass. eco2's patch of commit 8f450a4 puts the drop counter between the event buffer's head descriptor and the output unit (specification of eco2, Layer order and slot overflow): `signoff run --only design,bench,mutants` on its patched copy passes bench 16 of 16 and mutants 29 of 30 and 19 of 20, with mutant 92 proved equivalent.
- `flow/eco.tcl`: new flops take the nearest reset copy with room once placed, and the cells of the start stay locked from the first inserted buffer through the antenna repair; a start net whose loads are all new gets no isolation buffer (runs/run21_release.rst). A net of the start picked by its simulated value in a cone that the proof finds different is proved on its own and copied gate by gate if it differs; new flops go into chains at most one flop longer than the shortest; nets of new cells over the fanout limit are split; the new flops gather at the free gaps nearest to their logic with room for all of them, before the gates are placed around them, and share a follower's clock leaf only within 50 um (runs/run22_release.rst). Gates that touch no cell of the start are placed again around the locked flops; new flops may be sized, with room for the stronger master kept in their gaps; new gates that still slew once legal are sized up; and the cell budget keeps no room for antenna diodes, which sign-off's change counts leave out (runs/run23_release.rst). After its detailed route the script gives a diode to each gate near the cumulative limit on the nets that it rerouted, as the diode stage does (commit 64d09a3), and eco2's trim stage counts such gates on the nets it merges.
- `flow/eco.tcl` (commit c6c0175): the proof also takes every register input that reads a new register, so a change that the random simulation does not meet is proved and, where it differs, copied gate by gate; and a net of the start that the new loads take over the fanout limit of 8 is isolated beyond the budget, with one of its own loads when it had 8 (runs/run76_77_mended_levels.rst). On run 76's eco1 the proof of the old script covered 3 register inputs and passed while 16 descriptor entries differed; run 77's proof found the 16 and copied their cone. A gate of the start whose loads are all new and that slews on a path under the margin gets a buffer as a weak new gate does (run 79: the miss of 0.017 ns on run 77's eco1 became +0.008 ns).
- `flow/eco.tcl` (commit 0c875ab): the flop gap search takes every row at a height that the SRAMs cut into several, where it kept only the last, so the channel between the event buffer's two SRAMs is offered to new flops; eco2's drop counter gathers there (run 86), 251 um from its logic in place of 567 um. eco1 built again with it (run 87) gives run 79's DEF, netlist and extraction byte for byte and the same GDS geometry (runs/run86_91_eco2.rst).
- `flow/eco_trim.tcl` (commit 7f21de2), run by `make eco2` after `flow/eco.tcl`: removes each buffer that the ECO script added with a single load whose driver ends within 30 um of that load once legal, reroutes the merged nets and fills the freed sites, touching no cell of the start. On eco2 it removes two, one of which gave 0.165 ns of each of run 86's five setup misses at slow. eco1 was signed off without it and `make eco1` does not run it.
- The base is built from synthesis on the mended RTL, with the diode stage as a stage of the flow; no ECO script or patch of the base is left over. eco1's and eco2's patches were rebased on the mended RTL in place; their versions for the layouts before the mends run at commit 4f15697 (run 25). The diode hooks of the placement and global-route stages that runs 96 to 98 used (`flow/hooks/detail_place_post.tcl`, `flow/hooks/global_route_post.tcl`), and the tie-cell steps of `flow/sram_diode_reuse.tcl`, run at commit 634b029; none of them is used now.
- The equiv reference of a revision (`scripts/eco_equiv_netlist.py`, run by `make eco1` and `make eco2`, and `make eco1-equiv-netlist` alone): the revision's synthesis with each module that the patch leaves alone (RTL unchanged, same ports, same instance statement in its parent) taken from the start's reference. Yosys built eco1's unchanged compactor in another structure than the base's, and sign-off's equiv check left six of its registers undecided against it (run 80); against the reference it passes (run 81). The rtl check compares the routed netlist with the RTL itself. `make pytest` runs the script on a small hierarchy and fails with its instance-statement guard taken out.

Open:
- A gate near the cumulative antenna limit whose diode lies within 20 um is given no second diode, though the router may join that diode above the layer that carries the ratio, so the diode need not lower it. Run 105's base keeps two such gates (196.55 and 187.44 on Metal2 by `check_antennas`, `5_2_diodes_near_final.rpt`); `antenna-gds` finds neither over 200 on the GDS, but the stage does not ensure it. On a test block (`gcd`) one gate kept 57 on Metal2 beside its diode 1.4 um away (runs/run103_near_limit.rst).
- Timing-driven placement stops inside the placer's own buffering (RSZ-3006, RSZ-2008), so it stays off.
- The kit's extra DRC rule decks are not run (as at release for this size).
- The base's `signoff run --release` failed on the rtl check alone in run 76, beside two other runs, and passed in run 78 (30 checks) with only a 4-core layout beside it; the same netlist passed the rtl check in the ordinary run and alone.
- In eco2's sign-off run (run 76) control mutant 92 (`u_sequencer.post_status` without its reset) survived and was not proved equivalent, where the base's runs prove it equivalent; the run shared the machine with two others. On eco2's patch of commit 8f450a4 the mutants check proves it equivalent, in the patched copy's run and in run 85's sign-off. No test was added for it.
- Two mutant survivors (23, 108) are not visible at the ports; doc/specification.rst gives the reason for each. In eco2's draw on the patch of commit 8f450a4 the same aligner mutant is number 24.
- The rtl check of eco1 and eco2 failed with the same signature on every layout from run 20 to run 76 (except eco2 in runs 21 and 22) (about 1,260 registers and 114 SRAM inputs reported as differing, about 180 RTL registers that synthesis merged or recoded without a partner, `u_bridge.core_state` among them), while equiv proves the routed netlist equal to the synthesized one. It is a tool row of signoff/pending for each. On the layouts before the mends the check passed on the synthesized netlists (`make rtl-synth`) and stood in; on run 76's eco1 it fails there too (1,261 registers, 174 RTL registers without a partner), so it stands in no more. On eco1's routed netlists the rtl check passed 7 of 7 in run 77 (a run of six checks) and in the full sign-off runs 80 and 81, and it passed alone on the base's netlist after failing there in a `--release` run: it has failed in runs that shared the machine with others and passed in these, so eco1's row went out of signoff/pending; on run 84's eco2 it passed 7 of 7 in run 85, so eco2's row is out too. Whether the failures follow the machine's load is not shown. In run 105 the step `rtl-synth` (the same check on eco1's synthesized netlist, which stands in for nothing) fails with the same signature (1,261 of 11,964 registers and 114 SRAM inputs reported as differing, 174 RTL registers without a partner) while the rtl check on eco1's routed netlist passes 7 of 7 in the same run; `make signoff` counts the step among eco1's own checks (9 of 10) and therefore exits with a failure. Run alone afterwards with the machine otherwise idle, the step failed with the same figures (390 s), so on this netlist the failure does not follow the load. Among the registers without a partner are the synthesized netlist's `u_bridge.core_state[0]` to `[4]`; why the check pairs them on the routed netlist and not on the synthesized one was not traced. It is listed here and not in signoff/pending, since no sign-off item fails.
- The limits of crossings left out in a row (interface, Links; specification, Completion rule) are not measured by any script of the project over the phases of the links' frames or with truncated frames counted; `make bench-room` measures links in step and lost crossings only. The lane room of the specification's Timeout section (17.5 n + 7 cycles) was measured in the same way, with the link that leaves a crossing out in step with the others and lost crossings counted; it has not been measured at other phases.
- Release 1.0 (Levels) is not met: `signoff run --release` has not been run on run 105's layouts (about 40 minutes a level with the machine to itself).
- In run 105 the rtl check passes at each level, but 18 of about 38,900 compare points (`u_compactor.b_offset` bits) rest on 20,000 random cycles, not on a proof (the check's own note); equiv proves each routed netlist equal to its synthesized reference.

## Sign-off

The project's sign-off is the machine's `signoff` command, which the project
needs; only SIGNOFF PASS is signed off. `make signoff` runs the flow from the
checkout to GDS (each stage reruns only when the content of its inputs
changed), then `signoff run signoff/tarbes_evb.toml` with both modes at every
corner and the project's own checks of what sign-off does not measure. It then
builds eco1 on the base and eco2 on eco1 and signs each off the same way with
its own configuration (`signoff/tarbes_evb_eco1.toml`, `_eco2.toml`), and
prints one line for each level. Each level's sign-off runs beside the next
level's layout, one sign-off run at a time. The layouts take the first eight
CPUs that make may use and eight threads; a sign-off beside a layout takes
the CPUs left over, or shares all of them on a machine with fewer than ten,
and the last one takes every CPU (`scripts/cores.py`), so it runs on a
machine of 8 CPUs or more. `make signoff-level LEVEL=base` (or `eco1`,
`eco2`) signs off one level that is already built.

| step | script | what it checks |
|---|---|---|
| scan-shift | `scripts/scan_shift.sh` | Icarus on the final netlist shifts a pattern through each of the 16 chains and fails on a chain that does not return it at its listed length, or on an unknown bit |
| fourstate | `scripts/fourstate_reset.sh` | Icarus on the synthesized netlist: no control output is unknown after reset |
| floorplan-final | `scripts/check_floorplan.py --final` | final utilization (at most 70% of the core), SRAM places, orientation and keep-outs, pin edges and order, routing layers, supply pins, scan chains |
| clock-leaves | `scripts/clock_leaves.tcl` | every leaf of both trees within 8 sinks, 6 in the sequencer, descriptor, configuration and output logic, every clock pin on a tree; spare sinks per leaf (design review R11) |
| timing-reports | `scripts/timing_reports.sh` | one corner a session on the final parasitics: hold at the SRAM A ports (R7), the `m_axis_tready` paths against their 3.6 ns budget (R6), insertion delay and skew at the port registers |
| pin-order-check | `scripts/pin_order.py --check` | doc/link_pin_order.csv against the final DEF's south-edge link pins |
| sram-diodes | `scripts/check_sram_diodes.tcl` with `flow/sram_diodes.tcl` | on the final database, every signal input of an SRAM has an antenna diode, or its own driver, within 60 um, and every gate that an SRAM output drives has a diode within 40 um; fails on a pin without one, or when no SRAM pin is found |
| antenna-gds | `scripts/antenna_gds.sh`, `scripts/check_antenna_gds.py` | the kit's antenna deck, copied at run time into build/antenna/LEVEL with three edits so that a diode or driver counts at a layer only when the metal up to that layer joins it, on the final GDS with the SRAMs' own metal and gates; the cumulative metal ratio is held to the technology LEF's 200. Fails on any marker, on a rule missing from the report, on an unread report, or when an edit no longer matches the kit's deck |
| rtl-synth (eco1 and eco2) | `make rtl-synth` | sign-off's rtl check on the revision's synthesized netlist; it stood in for the rtl check of both revisions on the layouts before the mends, and fails on eco1's synthesized netlists (runs 76 to 81 and 105) with the signature described under State, and passes on eco2's (runs 85 and 105); it stands in for nothing and is kept as a listed step, which `make signoff` counts among the own checks |

The sign-off run leaves out the kit's extra DRC rule decks (`[decks]
extra_rules = false`), as a release run does for a design of over 10,000
cells; on this die two of them had not ended after 90 minutes. A whole
sign-off run then needs about 9 GB; on 7 CPUs beside the next level's layout
it took 50 minutes for the base in run 105, and the whole `make signoff`
from an empty build folder took 4 hours 5 minutes on 15 CPUs. Two side by side
overran the machine's memory once. In run 76 the rtl check failed on the
base's netlist in a `--release` run that shared the machine with two other
runs, and passed on it alone and in run 78's `--release` run, so a sign-off
run is best given the machine to itself. eco1's equiv check left compactor
registers undecided in runs 77 and 80 against eco1's own synthesis, also
alone; a revision's equiv reference is therefore its synthesis with the
modules that the patch leaves alone taken from the start's reference
(`scripts/eco_equiv_netlist.py`, `1_2_equiv.v` beside the revision's
results), with which eco1 passes (run 81).

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened partition. Each own check was seen to fail on a bad input
(recorded in [runs/run9_10_first_pass.rst](runs/run9_10_first_pass.rst));
`sram-diodes` and `antenna-gds` fail on the base without diodes (run 101,
[runs/run96_sram_diodes.rst](runs/run96_sram_diodes.rst)), `antenna-gds`
on eco1 and eco2 without them (run 106,
[runs/run103_near_limit.rst](runs/run103_near_limit.rst)), and
`tests/test_antenna_gds.py` runs the antenna check on small GDS cases and
broken reports.

## Running it

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout, rumur (for
`make model`), Pillow in the tools' Python (for `scripts/placement_picture.py`)
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | installs the packages it uses and runs `make ci` (the test command of this repository) |
| `make ci` | in three parallel groups: the flow through global placement with its checks, the four-state reset simulation and the early sign-off run; the bench with mutants; the model tests, the cycle model, coverage and the proofs. Prints `ci: N passed, N failed` |
| `make signoff` | the flow to GDS, the full sign-off run and the own checks above for the base, then the same for eco1 and eco2. Prints a line `NAME: SIGNOFF VERDICT, own checks N passed, N failed` for each level |
| `make bench` | `signoff run signoff/tarbes_evb.toml --only lock,design,bench` |
| `make bench-skew` | the reset_rounds run with the both-domain reset synchronizers forced to release late (about 7 minutes, mostly the build) |
| `make bench-room` | the lane room at full load against the specification's Timeout bound (fails when they differ), the longest gap of crossings left out in a row on eco1 that loses no crossing with every link in step, against the script's figures for links in step (fails when they differ; these are not the interface's limits, which hold at any phase), and the crossings lost on eco1 after a link leaves out two crossings in a row (printed; about 40 minutes, mostly two builds) |
| `make proofs` | the SBY proofs (listed open ones are printed, not failed) |
| `make model` | the Murphi models (about 2 minutes) |
| `make eco1-bench`, `make eco2-bench`, `make eco1-mutants`, `make eco1-coverage` (eco2 alike) | applies the ECO patches to a copy of the tracked files (`eco/apply.sh`) and runs the bench, the mutants or coverage there |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow to each stage, into build/; `make route` includes the extraction and repair on the routed database and the diode stage |
| `make route GRT_GATE=0` | routes in detail although the global-route gate (`scripts/check_grt.py`: no overflow, setup at or above `GRT_SETUP_FLOOR`, 0 ns) failed, as run 18 was |
| `make eco1`, `make eco2`, `make eco1-signoff`, `make eco2-signoff` | the ECO revisions on the routed database of the level before (`flow/eco.tcl`) and their sign-off runs; see State for what has run |
| `make handoff`, `make handoff-tarbes_evb` (and `_eco1`, `_eco2`) | the hand-off views of every revision, or of one, from its routed database into build/handoff/NAME, checked against the abstract (Tarbes-EVB integration, section Hand-off views) |

`build/` holds every result and is rebuilt from the committed files.
