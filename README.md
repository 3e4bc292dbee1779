# Tarbes-EVB

Tarbes-EVB is the 12-link cluster decoder and event builder of a fiber-tracker
aggregation ASIC, in IHP SG13G2 at 140 MHz. Each link delivers 16-bit frames on
an 80 MHz link clock. Per-link decoders check the frames and pack their
clusters into six two-port SRAMs, and the core gathers each bunch crossing's
clusters in layer order into one event, which leaves on a 64-bit AXI4-Stream.
The block is one flat level, `tarbes_evb`, laid out as a 5:1 strip with eight
RM_IHPSG13_2P_256x32 SRAMs.

![routed layout of run 19, cells coloured by unit, SRAMs grey](runs/run19_final.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and
registers are in [doc/interface.rst](doc/interface.rst), and notes for chip
integration in [doc/integration.rst](doc/integration.rst). The design review
table is [doc/design_review.rst](doc/design_review.rst), and every flow run
that decided something is recorded in [runs/](runs/README.rst).

## Targets and results

The RTL of this commit carries five design mends made after the layouts in
the tables below (State lists them), so every level has to be built from
synthesis again. Run 75 (runs/run72_75_mended_rtl.rst) built the base level
from it: the flow of commit 82c71c3 to GDS, then `make signoff` at commit
21e793c, whose changes are none of the base's inputs. Placement read
+0.102 ns at slow, the global-route gate +0.050 ns with no overflow, and
detailed routing and each route repair pass ended with no violation. Its sign-off
run gave SIGNOFF PASS with 29 checks (slack 39 of 39 items at every corner in
both modes), and the six own checks passed. eco1 and eco2 have not yet been rebuilt
on it and signed off. The other layout, timing, power and sign-off figures
below are those of the layouts of runs 19 to 25, built from the RTL of commit
4f15697 before the mends, and are not true of this commit's RTL. The
throughput, latency, coverage, mutant and proof rows are of this commit's RTL.

Figures come from the commit and run named in each row. Run 21
(runs/run21_release.rst) is a fresh clone with an empty `build/`: `make final`
at commit 7246adf, then `make signoff SIGNOFF_ARGS=--record` at commit
d846b51, whose changes since 7246adf are none of the base's inputs (the ECO
script, the eco2 patch, the revisions' configurations), so the base was not
built again. Its base is run 19 and run 20 bit for bit (the same
`6_final.odb`, `6_final.def` and `6_final.v`), and it gave SIGNOFF PASS with
30 checks and the seven own checks again. Run 19 is the flow of commit
1e4080f (RTL of commit 0ef9901) from synthesis to detailed routing, and the
route repair of commits b36dafa and 71949db, to GDS
(runs/run19_share_hit.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 7.143 ns (140 MHz), setup slack >= 0 | +0.106 ns after placement and repair (ideal clocks), -0.084 ns after the tree, -0.020 ns at global routing; routed +0.098 ns at slow, +1.496 ns typical, +2.154 ns fast (run 18: -0.342 ns on 15 endpoints) | run 19 sign-off |
| link clock | 12.5 ns (80 MHz) | +4.667 ns after placement; no link_clk path misses in sign-off | run 19 |
| hold at slow and fast | slack >= 0 | +0.051 ns, met at every corner in both modes; at the SRAM A ports at least +0.093 ns slow and +0.051 ns fast | run 19 sign-off, runs/run19_timing |
| recovery and removal | slack >= 0 | +0.497 ns recovery at slow (reset to the compactor's row data) | run 19 sign-off |
| `m_axis_tready` paths (R6) | within the 3.6 ns input budget | +0.434 ns slow, +1.509 ns typical, +2.149 ns fast, routed | run 19, runs/run19_timing |
| clock leaves (R11) | at most 8 sinks, 6 in sequencer, descriptor, configuration and output | 2,755 leaves, none over its limit, no clock pin off the trees; no tree buffer drives more than 8 (sign-off fanout) | run 19 |
| clock-pin slew and port skew | 150 ps at typical; port registers within 0.5 ns of the mean | 115.8 ps; 0.435 ns at slow on core_clk (run 19 first final layout: 0.517), none of 99 core_clk and 212 link_clk port registers outside the window at any corner | run 19 sign-off |
| routing | no overflow, no DRC | global route: no overflow; detailed routing clean, and after each of the three route repair passes; routing, antenna, LVS and the kit's main DRC decks pass in sign-off (extra decks not run); 4.66 m of wire | run 19 |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | all pass at every corner; every SRAM B_DOUT pin has its first load within 60 um | run 19 sign-off, `scripts/check_floorplan.py --final` |
| sustained throughput | >= 480 M clusters/s | 511.5 M clusters/s (bench `workload`) | `signoff run --only lock,design,bench` at commit 82c71c3 |
| latency, last frame to first row | <= 10 core cycles | 7 cycles on every event of the bench's `latency` run; 8 or 9 after a discard just before the retire, and 9 for the first event after a SYNC (specification, Latency); the first event after a SYNC 9 cycles in all 16 cases of the `latency` run | `signoff run --only lock,design,bench` at commit 82c71c3 |
| outline | about 5:1, 44% starting utilization | core 4579.68 x 914.76 um (5.01:1), die 4598.88 x 929.88 um (4,276,406.5 um2), 44.00% at RTL freeze (run 9); fixed since, so the row shares raise the start to 45.74% (46.40% by the placement check) | run 9, run 18 |
| utilization after routing | at most 70% | 52.58% | run 19, `scripts/check_floorplan.py --final` |
| pins and floorplan | links south in lane order, stream north, clocks, resets and scan west | 203 items pass on the placed database (run 17), 106 on the final one; the link pin table matches the final DEF (204 pins, `scripts/pin_order.py --check`) | run 17, run 19 |
| static IR drop | within 3% per rail | 0.08% (1.0 mV), 67.9 mW | run 19 sign-off |
| cells | planned 62,000 (locked limit) | 58,777 synthesized, of which sign-off counts 54,975 as logic; 79,411 placed cells by its count | run 19 sign-off |
| coverage | 90% of lines and branches | 99.37% of lines (950 of 956), 98.59% of branches (420 of 426), also in CI | `make coverage` at commit 82c71c3 |
| mutants | 85% of 30 and 70% of 20 caught | 96.7% (29 of 30) and 95% (19 of 20) | `make mutants` at commit 82c71c3 |
| proofs | R3, R5, the one-step pointers and the state that outlives a lone link reset | 19 of 19 as expected, none open | `make proofs` at commit 82c71c3 |
| sign-off, tarbes_evb | SIGNOFF PASS | SIGNOFF PASS, 30 checks; own checks 7 passed, 0 failed; `--release`: SIGNOFF PASS, 30 checks | run 21, commit d846b51, and run 25, commit 4f15697, each from a clean checkout (`make signoff`, then `signoff run --release` in the same clone) |

### Levels

Run 25 (runs/run25_clean_release.rst) ran `make signoff` from a clean
checkout of commit 4f15697, whose layout inputs are those of this commit.
In 2 hours 56 minutes it rebuilt the final databases of all three levels
byte for byte as run 23 had made them, with the verdicts and own checks
below, and `--record` left runs/signoff.csv unchanged. Run 23
(runs/run23_release.rst) ran `make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=7 ECO_CORES=4-7` in the clean clone of runs 21 and 22, at
commit 25942d8. eco2's sign-off failed there on its rtl check, and `make
signoff-level LEVEL=eco2` signed it off again at commit d97161c, which lists
that check as a tool row in signoff/pending. The `--release` row of the base
is run 25's (run 21's on the same layout passed too), and those of the
revisions are run 24's, on run 23's layouts at commit 1871c1e
(runs/run24_release_bars.rst).

| level | layout | sign-off | setup slow / typ / fast (ns) | hold (ns) | port skew (ns) | IR drop | cells changed (limit 150) | `--release` |
|---|---|---|---|---|---|---|---|---|
| `tarbes_evb` | run 21 (= runs 19 and 20 bit for bit), signed off again in runs 22 and 23, rebuilt byte for byte in run 25 | SIGNOFF PASS, 30 checks, own checks 7 of 7 | +0.098 / +1.496 / +2.154 | +0.051 | 0.435 | 0.08% (1.0 mV) | n/a | SIGNOFF PASS, 30 checks (runs 21 and 25) |
| `tarbes_evb_eco1` | run 23, `make eco1` on the base, rebuilt byte for byte in run 25 | SIGNOFF OPEN, 29 passed, open: rtl (a tool row in signoff/pending); own checks 8 of 8 with `make rtl-synth` standing in for rtl | +0.098 / +1.496 / +2.154 | +0.051 | 0.435 | 0.08% (1.0 mV) | 62 | SIGNOFF FAIL, 30 passed, failed: rtl (run 24) |
| `tarbes_evb_eco2` | run 23, `make eco2` on that eco1, rebuilt byte for byte in run 25 | SIGNOFF OPEN, 29 passed, open: rtl (a tool row in signoff/pending); own checks 8 of 8 with `make rtl-synth` standing in for rtl | +0.023 / +1.496 / +2.154 | +0.051 | 0.435 | 0.08% (1.0 mV) | 148 | SIGNOFF FAIL, 30 passed, failed: rtl (run 24) |

Release 1.0 is this commit, with open items. Its definition is a commit
whose `make signoff` from a clean checkout gives SIGNOFF PASS at all three
levels with `signoff run --release` passing on each. The base meets it
(SIGNOFF PASS in runs 21 to 23 and 25, `--release` PASS in runs 21 and
25). eco1 and eco2 meet every bar of sign-off but the rtl check, a tool row of signoff/pending
for each: on their routed netlists the check reports the same signature
(about 1,260 registers and 114 SRAM inputs that differ, about 180 RTL
registers without a partner) while equiv proves those netlists equal to the
resynthesized patched RTL, and the same check passes on the synthesized
netlists (`make rtl-synth`, 7 of 7 items for both in run 23). eco2's setup
miss of run 22 is closed, since the count is now read in the configuration
block's reply (runs/run23_release.rst). `signoff run --release` on the
revisions (run 24) fails on the rtl check alone, with the other 30 checks
passing, record and goals among them. The hand-off views of the base
come from run 21's layout, and those of eco1 and eco2 from run 23's.

## State

RTL freeze was declared on the RTL of commit 8269456 (specification, Area and
outline). The compactor's row path changed after it, with run 15's routed
timing report as the reason (runs/run17_compactor_rows.rst), reviewed
beforehand (doc/design_review.rst, C1 to C5).

Closed:
- Five mends of the base RTL, each with a bench case that fails on the RTL before it: the link buffer counts the word in the decoder's output register, so the single last word of an odd-count frame no longer overwrites an unread word (`errors`); the link reset is asserted through a two-stage synchronizer on `link_clk`, so state that outlives a lone link reset changes only at a clock edge (`reset_lone`, and the torn-register proofs of `header_queue_reset` and `pointer_gray`, whose planted faults with the reset asserted at once fail); the compactor takes a command every other cycle, so events queued behind a timed-out one retire two cycles apart (`full_load`); a header-only packet pops its descriptor with its header row, so a stalled backlog leaves one row a cycle (`backpressure`); and the sequencer sends no skip-only command in the B load and settle cycles, so the first event after a SYNC leaves at 9 cycles (`latency`). The ECO patches are rebased on them, eco1's `errors` run has an early-completion load case (frames of no cluster at full load, 2% of them left out with EARLY_COMPLETE set) that fails on the compactor before its mend, and `make eco1-bench` and `make eco2-bench` pass.
- Full-size RTL of every unit; the bench passes its 16 runs, including `reset_rounds` for the two restart deadlocks that the messages model found. `make bench-skew` forces the release race that the ports cannot reach.
- The compactor registers each lane's share of a row beside its staging, and each lane's hit of the row a cycle ahead, so the row-complete loop crosses the compaction region once (runs/run17_compactor_rows.rst, runs/run19_share_hit.rst).
- Murphi models of the messages and of the sequencer pipeline, both passing (`make model`, outside CI). Proofs of R3, R5 and the one-step pointers pass (`make proofs`).
- Specification, interface, integration notes and the design review table in doc/.
- Flow: repair at global routing on parasitics calibrated to sign-off's extraction (runs/run16_grt_repair_old_rtl.rst), a gate before detailed routing (`scripts/check_grt.py`), and a route repair on extracted parasitics in two passes to a 0.15 ns setup margin, then a third extraction and an ECO pass that buffers weak drivers and repairs hold. The route repair also splits clock buffers over the fanout limit, gives branch-clocked registers a leaf of their own, and gives late core_clk port registers a leaf on their clock gate's output. The stream stage's clock leaves are delayed to the mean arrival (`flow/hooks/port_clocks.tcl`), and the SRAM read-data loads are placed beside their pins (`flow/hooks/sram_outputs.tcl`).
- Base level signed off from a clean checkout: `make signoff` in a fresh clone of commit ecac0ae (run 20) rebuilt run 19 bit for bit in 2 hours 13 minutes on 8 cores and gave SIGNOFF PASS with 30 checks and the seven own checks (scan shift, four-state reset, final floorplan, clock leaves, timing reports, link pin order). Run 21 rebuilt it bit for bit again (`make final` in 1 hour 36 minutes), gave SIGNOFF PASS and the seven own checks in `make signoff` at commit d846b51, and `signoff run --release` passed (30 checks); signoff/pending holds no row for it. Run 25 rebuilt all three levels from a clean checkout of commit 4f15697 byte for byte, with the same verdicts and own checks, and `--release` passed on the base again (runs/run25_clean_release.rst).
- The lock's outline goal is copied, and the outline is fixed in `flow/floorplan.py`.
- Hand-off views of the three levels (`make handoff-tarbes_evb`, `_eco1`, `_eco2`, written and checked on run 21's base and run 23's revisions): GDS, abstract LEF, netlists with and without supplies, SPEF and Liberty at three corners, each corner in a session of its own, func and shift SDC), described in doc/integration.rst. The link pin table is written from the final DEF and checked against it.
- Coverage in CI; four-state reset simulation; the scan shift simulation on the final netlist passes on all 16 chains.
- ECO patches on the current RTL, each with its directed bench cases (16 of 16 runs): eco1 mutants 29 of 30 and 19 of 20, coverage 99.4% of lines and 99.1% of branches (runs/run20_clean_eco.rst); eco2 (the count read in the configuration reply, commit 5ed5557) mutants 29 of 30 and 19 of 20, coverage 99.38% and 99.08% (`make eco2-mutants`, `make eco2-coverage`, runs/run23_release.rst). The sign-off runs of both levels repeat bench, mutants and coverage on the patched copies and pass them.
- eco1, early completion: the patch registers the early term with the timeout, out of the completion loop. Runs 21 to 23 built it on the clean base: in run 23 setup +0.098 / +1.496 / +2.154 ns (the base's paths), hold +0.051 ns, port skew 0.435 ns, IR drop 0.08%, 62 changed cells, and frozen, equiv, DRC, LVS and every other check pass but rtl (Open); the eight own checks pass, `rtl-synth` included; hand-off views written and checked.
- eco2, overflow bit and drop counter: the configuration block returns the count as one more reply case, and the counter adds each event's registered excess a cycle after its push. Run 23 built it on eco1: setup +0.023 / +1.496 / +2.154 ns, hold +0.051 ns, port skew 0.435 ns, IR drop 0.08%, 148 changed cells, and frozen, equiv, DRC, LVS and every other check pass but rtl (Open); the eight own checks pass, `rtl-synth` included; hand-off views written and checked (runs/run23_release.rst).
- `flow/eco.tcl`: new flops take the nearest reset copy with room once placed, and the cells of the start stay locked from the first inserted buffer through the antenna repair; a start net whose loads are all new gets no isolation buffer (runs/run21_release.rst). A net of the start picked by its simulated value in a cone that the proof finds different is proved on its own and copied gate by gate if it differs; new flops go into chains at most one flop longer than the shortest; nets of new cells over the fanout limit are split; the new flops gather at the free gaps nearest to their logic with room for all of them, before the gates are placed around them, and share a follower's clock leaf only within 50 um (runs/run22_release.rst). Gates that touch no cell of the start are placed again around the locked flops; new flops may be sized, with room for the stronger master kept in their gaps; new gates that still slew once legal are sized up; and the cell budget keeps no room for antenna diodes, which sign-off's change counts leave out (runs/run23_release.rst).

Open:
- Timing-driven placement stops inside the placer's own buffering (RSZ-3006, RSZ-2008), so it stays off.
- The kit's extra DRC rule decks are not run (as at release for this size).
- eco1 and eco2 are not yet rebuilt on run 75's mended base (SIGNOFF PASS) and signed off, and the hand-off views are not yet written from it; the tables above are of the layouts before the mends, and run 75's result stands in the paragraph that opens Targets and results. `--release` has not been run on run 75's base. eco1 and eco2 are rebuilt by the same flow/eco.tcl and patches, rebased on the mended RTL, so no ECO script or patch of the earlier layouts is left unused.
- With EARLY_COMPLETE set, frames of no cluster at full load and a link that leaves out two crossings in a row, the event waits about 10 cycles for that link's next header and the header queues overflow whatever the compactor does, so crossings are still lost on the mended eco1 (a directed run: link 0 missing in crossing 128). eco1's load case therefore never leaves out two crossings in a row on a link, and fails before the compactor mend on the spacing of the queued events, not on a loss.
- The header queues hold only about 5 to 6 cycles of retire delay at full load with frames of no cluster (TIMEOUT 8 with one crossing left out trips the guard, TIMEOUT 6 does not), less than the specification's fill-time sentence in Timeout gives for n = 0. The sentence has not been checked further.
- Two mutant survivors (23, 108) are not visible at the ports; doc/specification.rst gives the reason for each.
- eco1's rtl check fails on the routed netlist: it pairs none of the 180 registers that synthesis merged or recoded, all of which it pairs on the base, and reports the 1,254 registers and 114 SRAM inputs that they feed as differing. equiv proves that netlist equal to the resynthesized patched RTL, and the rtl check passes on the synthesized netlist. It is a tool row of signoff/pending, and `make rtl-synth LEVEL=eco1` stands in (7 of 7 items in run 23). The result has been the same on every eco1 layout since run 20 and on every retry with signoff 1.6d, the last in run 71 on run 25's layout (runs/run71_rtl_retry.rst). On run 21's eco2 the same check passed on the routed netlist and failed on the synthesized one with the same signature.
- eco2's rtl check failed on the routed netlist of run 23 with eco1's signature (1,279 registers, 114 SRAM inputs, 178 RTL registers without a partner) while equiv passed, and again in runs 24 and 26 to 71; it had passed on the routed netlists of runs 21 and 22. It is a tool row of signoff/pending, and `make rtl-synth LEVEL=eco2` stands in (7 of 7 items in run 23).
- `signoff run --release` fails on eco1 and eco2 on the rtl rows alone (run 24), so release 1.0 as defined is not met at the revisions.

## Sign-off

The project's sign-off is the machine's `signoff` command, which the project
needs; only SIGNOFF PASS is signed off. `make signoff` runs the flow from the
checkout to GDS (each stage reruns only when the content of its inputs
changed), then `signoff run signoff/tarbes_evb.toml` with both modes at every
corner and the project's own checks of what sign-off does not measure. It then
builds eco1 on the base and eco2 on eco1 and signs each off the same way with
its own configuration (`signoff/tarbes_evb_eco1.toml`, `_eco2.toml`), and
prints one line for each level. Each level's sign-off runs beside the next
level's layout, one sign-off run at a time. `make signoff-level LEVEL=base` (or `eco1`,
`eco2`) signs off one level that is already built.

| step | script | what it checks |
|---|---|---|
| scan-shift | `scripts/scan_shift.sh` | Icarus on the final netlist shifts a pattern through each of the 16 chains and fails on a chain that does not return it at its listed length, or on an unknown bit |
| fourstate | `scripts/fourstate_reset.sh` | Icarus on the synthesized netlist: no control output is unknown after reset |
| floorplan-final | `scripts/check_floorplan.py --final` | final utilization (at most 70% of the core), SRAM places, orientation and keep-outs, pin edges and order, routing layers, supply pins, scan chains |
| clock-leaves | `scripts/clock_leaves.tcl` | every leaf of both trees within 8 sinks, 6 in the sequencer, descriptor, configuration and output logic, every clock pin on a tree; spare sinks per leaf (design review R11) |
| timing-reports | `scripts/timing_reports.sh` | one corner a session on the final parasitics: hold at the SRAM A ports (R7), the `m_axis_tready` paths against their 3.6 ns budget (R6), insertion delay and skew at the port registers |
| pin-order-check | `scripts/pin_order.py --check` | doc/link_pin_order.csv against the final DEF's south-edge link pins |
| rtl-synth (eco1 and eco2) | `make rtl-synth` | sign-off's rtl check on the revision's synthesized netlist, which equiv proves equal to the routed one; it stands in for the rtl check of both revisions (signoff/pending) |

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
`make model`), Pillow in the tools' Python (for `scripts/placement_picture.py`)
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | installs the packages it uses and runs `make ci` (the test command of this repository) |
| `make ci` | in three parallel groups: the flow through global placement with its checks, the four-state reset simulation and the early sign-off run; the bench with mutants; the model tests, the cycle model, coverage and the proofs. Prints `ci: N passed, N failed` |
| `make signoff` | the flow to GDS, the full sign-off run and the own checks above for the base, then the same for eco1 and eco2. Prints a line `NAME: SIGNOFF VERDICT, own checks N passed, N failed` for each level |
| `make bench` | `signoff run signoff/tarbes_evb.toml --only lock,design,bench` |
| `make bench-skew` | the reset_rounds run with the both-domain reset synchronizers forced to release late (about 7 minutes, mostly the build) |
| `make proofs` | the SBY proofs (listed open ones are printed, not failed) |
| `make model` | the Murphi models (about 2 minutes) |
| `make eco1-bench`, `make eco2-bench`, `make eco1-mutants`, `make eco1-coverage` (eco2 alike) | applies the ECO patches to a copy of the tracked files (`eco/apply.sh`) and runs the bench, the mutants or coverage there |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow to each stage, into build/; `make route` includes the extraction and repair on the routed database |
| `make route GRT_GATE=0` | routes in detail although the global-route gate (`scripts/check_grt.py`: no overflow, setup at or above `GRT_SETUP_FLOOR`, 0 ns) failed, as run 18 was |
| `make eco1`, `make eco2`, `make eco1-signoff`, `make eco2-signoff` | the ECO revisions on the routed database of the level before (`flow/eco.tcl`) and their sign-off runs; see State for what has run |
| `make handoff`, `make handoff-tarbes_evb` (and `_eco1`, `_eco2`) | the hand-off views of every revision, or of one, from its routed database into build/handoff/NAME, checked against the abstract (Tarbes-EVB integration, section Hand-off views) |

`build/` holds every result and is rebuilt from the committed files.
