# Tarbes-EVB

Tarbes-EVB is the 12-link cluster decoder and event builder of a fiber-tracker
aggregation ASIC, in IHP SG13G2 at 140 MHz. Each link delivers 16-bit frames on
an 80 MHz link clock. Per-link decoders check the frames and pack their
clusters into six two-port SRAMs, and the core gathers each bunch crossing's
clusters in layer order into one event, which leaves on a 64-bit AXI4-Stream.
The block is one flat level, `tarbes_evb`, laid out as a 5:1 strip with eight
RM_IHPSG13_2P_256x32 SRAMs.

![placed layout, run 4](runs/run4_placed.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and
registers are in [doc/interface.rst](doc/interface.rst), and notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the commit and run named in each row. Runs are recorded in
[runs/](runs/README.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 7.143 ns (140 MHz), setup slack >= 0 | -12.025 ns after global placement, before timing repair | run 4, commit 8bc2a66 |
| link clock | 12.5 ns (80 MHz) | +2.117 ns after global placement | run 4 |
| hold at slow and fast | slack >= 0 | not yet measured (no clock tree) | |
| sustained throughput | >= 480 M clusters/s | 512.4 M clusters/s (bench `workload`) | signoff bench, commit 9a5dd4d |
| latency, last frame to first row | <= 10 core cycles | 7 cycles, the same for every event (bench `latency`) | signoff bench, commit 9a5dd4d |
| outline | about 5:1, 44% starting utilization | core 4560.00 x 914.76 um (4.98:1), 44.00% | run 4 |
| pins | links south in lane order, stream north, clocks, resets and scan west | `scripts/check_floorplan.py` passes | run 4 |
| signal layers | Metal2 to Metal5 | set in the flow, not yet routed | |
| static IR drop | within 3% per rail | not yet measured | |
| cells | planned 62,000 at most (locked limit) | 55,235 synthesized | run 4 |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the rest has not run | |

The design is not signed off.

## State

Closed:
- Full-size RTL of every unit, eleven bench runs passing in `signoff run --only lock,design,bench`, mutants passing their bars.
- Specification, interface, integration notes and the design review table in doc/.
- Murphi models of the messages and of the sequencer pipeline (`make model`, outside CI), the cycle model of the compactor (`model/cycle_model.py`) and an event-level reference model (`model/evb_model.py`).
- Flow through global placement on the designed floorplan with scan flops, clock gates and 16 stitched chains; `signoff run --early` on the placed database passes its checks.

Open:
- Placed timing: core_clk misses by 12 ns because the completion loop is spread over the die. Placement regions for the compaction point and timing repair at placement are the next step.
- Formal proofs (aligner states, header queue resets, pointer steps) are being written.
- Six mutant survivors need better tests.
- Clock trees, routing, GDS, the full sign-off run and RTL freeze.
- Both ECO revisions.

## Running it

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | installs the packages it uses and runs `make ci` (the test command of this repository) |
| `make ci` | mutants with the bench, model tests, cycle model, proofs, the flow through global placement with its checks, the four-state reset simulation and the early sign-off run; prints `ci: N passed, N failed` |
| `make bench` | `signoff run signoff/tarbes_evb.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan and global placement into build/ |
| `make model` | the Murphi models (several minutes) |
| `make route`, `make final` | the rest of the flow to GDS |

`build/` holds every result and is rebuilt from the committed files.
