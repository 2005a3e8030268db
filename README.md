# Rendezvous-RXL

Rendezvous-RXL is the receive flit layer of the host link of a CXL memory-expansion controller. It takes 256-byte latency-optimized flits from the logical PHY as two 128-byte halves, checks the CRC of each half, follows the flit sequence for replay, and delivers the 16-byte slots of every accepted half on four credited channels (memory request, write header, write data and I/O). The block is `rxl_top`, implemented flat in ASAP7 at 1.0625 GHz with eight 256x128 data banks, four 64x64 slot queues and about 50,000 standard cells. A 576-bit fabric bus on its own clock passes through it from west to east in two register stages.

![Routed layout of run route-1](runs/layout_final.png)

The block is **not signed off**. It has been taken through every stage to GDS (run route-1: scan insertion, clock trees, global and detailed routing with no routing violation, fill, GDS and timing views), and the ECO stage now repairs setup on the routed database by threshold-voltage swaps that leave every wire in place (route-3). Full sign-off of route-3 (signoff-5) passes DRC, LVS, routing, IR drop, equivalence with the synthesised netlist and gate-level simulation of the final netlist, and leaves timing open: setup misses by 135.1 ps at SS, hold by 52.9 ps at FF, and the routed clock trees miss their skew and slew limits. Every miss stands in `signoff/pending` with its figure and cause (run record `runs/route_first.rst`).

`SKID_DEPTH` is 4. The first placement held 44,869 standard cells (without 6,356 taps and the 12 macros), and the clock trees, hold repair and scan add several thousand more, which brings the projected count to about 50,000 (run record `runs/trial_placement.rst`).

## RTL freeze

The RTL and the macro models are frozen at commit 450da4a, and no file under `rtl/` or `macros/` has changed since. From here on, an RTL change needs a reason from a report, a review or a failing test. The die is 213.462 x 171.180 um and the core 211.302 x 169.020 um. CI runs coverage and mutants on every landing.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. Timing before the clock tree is with ideal clocks, and clock figures before routing use placement parasitics. Every timing figure rests on the typical-only macro views, derated by 10%, and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress, payload halves only | at least 68.0 GB/s | 68.0 GB/s | bench `test=workload`, 005ad7a (CI run) |
| Egress on the workload (recorded) | none | 46.8 GB/s (share 0.69) | bench `test=workload`, 005ad7a (CI run) |
| Egress with eight shuffled slots per half (recorded) | none | 43.2 GB/s | bench `test=workload`, 005ad7a (CI run) |
| Idle-channel latency, worst over all runs | at most 9 cycles | 9 cycles (7 on an empty block) | bench, all twelve runs, 005ad7a (CI run) |
| RTL line and branch coverage | 90% each | passes sign-off's coverage check (3 of 3 items) | sign-off `coverage`, 005ad7a (CI run) |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30; control passed | sign-off `mutants`, 005ad7a (CI run) |
| Protocol models | no error | both pass (1.5 M and 2.1 M states) | `make model`, ef42ed7 |
| `core_clk` setup at SS, placed | slack at least 0 | -122.9 ps before repair; +2.78 ps after the tree and repair | trial-6 and cts-5 |
| `cfg_clk` / `noc_clk` setup at SS, placed | slack at least 0 | +147.9 / +240.1 ps | trial-6 |
| Hold after the tree | slack at least 0 | +0.36 ps | cts-5 |
| Global routing overflow | 0 | 0 (11 minutes, 40.7% of resources) | groute-5 |
| Setup and hold at SS and FF, global-route parasitics | slack at least 0 | setup -259.05 ps (TNS -37.6 ns), hold -61.19 ps after repair | groute-5 |
| Outline | 1.25:1, 51% utilization | core 211.302 x 169.020 um, 50.9% at synthesis, 54.8% placed | trial-6 |
| Insertion delay, `core_clk` and `noc_clk` | at most 350 ps | routed: core 421.2 ps at SS (fails), 328.5 at FF; noc 148.4 at SS, 114.7 at FF (placement estimate at cts-5: core 340.0 at SS) | route-1 |
| Skew among unscheduled sinks | at most 80 ps | routed: core 149.3 ps at SS, 137.5 at FF (fails); cfg 180.2 at SS, 163.9 at FF (fails); noc 30.1 at SS (cts-5 estimate: core 72.8, cfg 61.2, noc 24.1) | route-1 |
| Port-register spread from the mean | at most 20 ps | routed: core 69.2 ps at SS, 70.8 at FF (fails); cfg 64.1 at SS, 80.3 at FF (fails); noc 17.2 at SS, 16.6 at FF. Sign-off: core 78.8 ps at SS against its 47.1 ps (fails) | route-1, signoff-1 |
| Scheduled arrivals | within 15 ps of plan | 191 of 210 figures within; banks 0 to 5, queues 0, 2 and 3 and two grant-select registers miss, by up to 58.9 ps at SS (`doc/clock_offsets.rst`) | route-1 |
| Hold buffers | under 10% of cell area | 8.7% | route-1 |
| SLVT share | at most 28% of cells | 12.7% after the ECO (route-1: 10.6%) | route-3 |
| Signal routing layers | M2 to M7 | M2 to M7, nothing above (934,702 um of wire) | route-1, signoff-1 `routing` |
| Setup and hold at SS, TT and FF with extracted parasitics, both modes | slack at least 0 | setup -135.1 ps at SS (176 endpoints, 7.7 ns in all), -71.1 at TT, -33.2 at FF (route-1 before the ECO: -225.9, -89.7, -33.6); output setup `axi_awvalid` to `axi_wready` -26.6 ps at SS; hold -52.9 ps at FF; removal -149.7 ps and output hold -56.2 ps in scan shift (all fail) | signoff-5 (route-3), signoff-1 (route-1) |
| Static IR drop | at most 3% per rail | VDD 2.02%, VSS 1.91% | signoff-5 |
| DRC, LVS, antennas | none beyond a stock block | DRC deck: no marker in the judged rules on the 80 of 396 windows that sign-off ran (50,497 markers in 19 rules that stock blocks also break are not judged); LVS by tracing with the GDS's wires, no short or open in 56,952 nets; detailed route 0 violations; antennas 0 (the kit has no antenna rules for sign-off) | route-1, signoff-5 |
| Clock-path slew | 60 ps at TT (sign-off limit) | 561.5 ps at TT at `cfg_regs.write_response_valid`, 372 of 9,322 clock pins over (fails); own script: 561.2 ps at SS, 569.0 ps at FF (the SDC sets no limit) | signoff-1, route-1 |
| Slew and capacitance of signal pins | sign-off limits | 672 pins over 320 ps at SS (worst 1.00 ns), one pin over capacitance (39.1 fF against 23.0) (fails) | signoff-5 |
| Equivalence and gate-level simulation of the final netlist | pass | pass (1,225 outputs, 9,322 registers; twelve bench runs) | signoff-5 |
| Scan shift through every chain | every chain shifts | all 16 chains shift 200 bits on `6_final.v` | route-1, route-3 |
| Cells and area | about 50,000 cells | 53,925 standard cells and 12 macros; 8,465.6 um2 of standard cells, 20,823 um2 with the macros | route-1, signoff-1 |
| Power on the workload | recorded | 105.5 mW at TT (route-1: 105.3) | signoff-5 |

The project's own measurements (utilization, insertion delay, skew, offsets, hold-buffer share, SLVT share, clock-path slew), the scan shift simulation and the four-state reset check were each seen to fail on a bad input (`runs/own_checks.rst`).

Known weaknesses:
- With arbitrary slot positions the block keeps up with four valid slots per half; above that the egress stays at 41 to 44 GB/s, so the transmitter sends idle halves. The interface specification (Throughput) states this.
- Four mutants survive. Two make one row of the data buffer never free (rows 171 and 174). The buffer keeps four rows beyond the pool for halves awaiting their verdict, and at most two are ever needed, so no port shows the lost row; a full-buffer phase of the credits run shows this margin. The other two are the read data register of a bank updated during a write, which no output reads then, and a clock gate's test enable stuck low, which only scan shows.
- The bench does not send an overrun half that holds some of its credits, which the interface specifies.
- The bank read through the crossbar into the channel output registers, which the plan names as the path that fills one period, misses setup by up to 408 ps at global routing before repair and 259 ps after it (`runs/cts_second.rst`).
- The clock trees were judged with placement parasitics, where they met their limits. Routed, the `core_clk` insertion delay is 421 ps at SS and the skews are about twice the estimates: the trees are estimated on M5 but routed from M4 to M7 with detours, and repair after the tree put `wire` and `max_length` buffers on `cfg_clk` branches, which end with 561 ps of slew (`runs/route_first.rst`).
- The ECO stage repairs setup only by threshold-voltage swaps, which keep every wire (route-3: -225.9 to -135.1 ps at SS). It inserts no buffer, so the remaining setup miss on long bank-read wires, the hold misses and the slew and capacitance misses are not addressed by any stage after detailed routing. Rebuffering on the routed database stopped on RSZ-0074, rerouting only the touched nets crashed the router on stale guides, and rerouting every net from a new global route (eco-3) ended at -539 ps setup and -128 ps hold. A phase that slows cells on failing hold paths by one flavour made timing worse on route-1 and is undone by the stage.
- In scan shift every port is timed against one `core_clk` register, so the `noc_out` outputs of the shorter `noc_clk` tree miss output hold by 56 ps at FF.

## Using the repository

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks on the RTL |
| `make model` | the Murphi models of the replay protocol and the tracker pipeline (install Debian's package first: `apt-get install rumur`) |
| `make synth` | ORFS synthesis to `build/flow/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching to `build/flow/3_place.odb` |
| `make early` | sign-off's early checks on the placed database |
| `make final` | clock trees, routing, fill, GDS and hand-off views |
| `make signoff` | everything from a clean checkout, then sign-off and the project's own scripts |
| `make test-measure-broken`, `make test-scan-broken` | the project's measurements and the scan shift simulation on broken inputs, each of which must fail |
| `.ci/run` | what CI runs: sign-off's lock, design, bench, mutants and coverage checks beside the flow through placement, then the four-state reset check, the early checks and the floorplan check (about 12 minutes on 15 cores) |

The tools are those of this machine: the `signoff` command, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts with its ASAP7 platform. `signoff` is the project's sign-off, and only its `SIGNOFF PASS` verdict signs the block off. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog of every unit, one module per file |
| `macros/` | simulation models of the two macros, written from their LEF pins |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the replay protocol and tracker pipeline |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | the project's own measurement and floorplan scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, interface, review table, protocol models and integration notes |
| `runs/` | the table of runs and the record of each run that decided something |
| `tests/` | test inputs written here (`cases/`) and taken from elsewhere (`fixtures/`) |
