# Rendezvous-RXL

Rendezvous-RXL is the receive flit layer of the host link of a CXL memory-expansion controller. It takes 256-byte latency-optimized flits from the logical PHY as two 128-byte halves, checks the CRC of each half, follows the flit sequence for replay, and delivers the 16-byte slots of every accepted half on four credited channels (memory request, write header, write data and I/O). The block is `rxl_top`, implemented flat in ASAP7 at 1.0625 GHz with eight 256x128 data banks, four 64x64 slot queues and about 50,000 standard cells. A 576-bit fabric bus on its own clock passes through it from west to east in two register stages.

![Routed layout of run route-1, whose wires route-3 keeps](runs/layout_final.png)

The block is **not signed off**. `make signoff` has run from a clean checkout to its verdict in both modes (run clean-1; record `runs/clean_rebuild.rst`). Its first sign-off run (signoff-6) failed on pending rows written for route-3; with the pending list rewritten from it, the repeated run (signoff-7, recorded in `runs/signoff.csv`) ends `SIGNOFF OPEN` with 24 checks passed and slack, clocks and electrical open; a third `make signoff` in the same clone at c3f8ea7 rebuilt nothing and gave the same verdict, with scan shift and the reset check passing and the clock measurements failing. The block routes with no violation, and DRC, LVS, routing, IR drop, equivalence with the synthesised netlist and gate-level simulation of the final netlist pass, while timing stays open. On clean-1 setup misses by 204.8 ps at SS and hold by 104.5 ps at FF, and the routed clock trees miss their insertion-delay, skew and slew limits. Every miss stands in `signoff/pending` with its figure and cause. The best database made here is route-3 (route-1's routed database with the ECO's threshold-voltage swaps; signoff-5, `runs/route_first.rst`): setup -135.1 ps at SS, hold -52.9 ps at FF. It came from stages run with 6, 12 and 8 threads, and a rebuild at the default 8 threads does not reproduce it.

Work since clean-1 has not yet been through `make signoff`, so the figures of the table below still come from clean-1 unless a row says otherwise. The die and core are now fixed at the figures of RTL freeze, as the specification's die-area limit (36,541 um2) requires. The AXI4-Lite ready outputs are registered (e13a244). The scan-shift constraints hold both resets released, as the test procedure does, and sign-off's timing group on clean-1's database then finds no removal miss (shift-sdc-1). The signal wire model is calibrated against clean-1's extraction (`runs/correlation.rst`). The banks are clocked early on branches of their own, and the global route gives the critical nets their layers by resistance. At a trial global route of the new clock tree, without repair, that brought setup from -441 to -103 ps at SS and hold from -143 to -15 ps at FF (e8 and e9), and the routing stage's global step with repair ended at -64.4 ps of setup (TNS -0.24 ns) and -6.4 ps of hold, against -282.3 ps and -114.3 ps on clean-1, with no overflow (e10, `runs/closure_trials.rst`). That run used a tree built at 6 threads. The same flow rebuilt by `make groute` at 8 threads from ac2e1ba (groute-8) meets setup at global route (+11.8 ps at SS, no negative slack) and misses hold by 8.2 ps on one scan path, which the gate for detailed routing does not allow, so no routed database that `make` rebuilds exists yet. e10's global routes, routed in detail to measure the correlation (route-4), gave -77.7 ps of setup and -11.8 ps of hold after extraction, within 13 and 5 ps of their global route, against -261.5 and -85.3 ps routed on clean-1, with 5 spacing violations left. A buffering ECO on the routed database did not route clean and is not in the flow (`runs/eco_buffers.rst`). The hand-off views were checked against clean-1's database: layout, netlist and constraints agree, and the timing models do not (`runs/handoff_views.rst`).

`SKID_DEPTH` is 4. The first placement held 44,869 standard cells (without 6,356 taps and the 12 macros), and the clock trees, hold repair and scan add several thousand more, which brings the projected count to about 50,000 (run record `runs/trial_placement.rst`).

## RTL freeze

The RTL and the macro models were frozen at commit 450da4a. One RTL change has been made since, with a routed report as its reason: the AXI4-Lite ready outputs are registered (e13a244), because the write ready answered `axi_awvalid` in the same cycle and missed the port budgets after routing (output setup -73.5 ps on route-1). From here on, an RTL change needs a reason from a report, a review or a failing test. The die is 213.462 x 171.180 um and the core 211.302 x 169.020 um. CI runs coverage and mutants on every landing.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. Timing before the clock tree is with ideal clocks, and clock figures before routing use placement parasitics. Every timing figure rests on the typical-only macro views, derated by 10%, and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress, payload halves only | at least 68.0 GB/s | 68.0 GB/s | bench `test=workload`, 005ad7a (CI run) |
| Egress on the workload (recorded) | none | 46.8 GB/s (share 0.69) | bench `test=workload`, 005ad7a (CI run) |
| Egress with eight shuffled slots per half (recorded) | none | 43.2 GB/s | bench `test=workload`, 005ad7a (CI run) |
| Idle-channel latency, worst over all runs | at most 9 cycles | 9 cycles (7 on an empty block) | bench, all twelve runs, 005ad7a (CI run) |
| RTL line and branch coverage | 90% each | passes sign-off's coverage check (3 of 3 items) | sign-off `coverage`, 005ad7a (CI run) |
| Mutants caught | 85% of 30, 70% of 20 control | 25 of 30 (fails; the AXI4-Lite change drew a new set); control 19 of 20 | sign-off `mutants`, mutants2 at e13a244 |
| Protocol models | no error | both pass (1.5 M and 2.1 M states) | `make model`, ef42ed7 |
| `core_clk` setup at SS, placed | slack at least 0 | -122.9 ps before repair; +2.78 ps after the tree and repair | trial-6 and cts-5 |
| `cfg_clk` / `noc_clk` setup at SS, placed | slack at least 0 | +147.9 / +240.1 ps | trial-6 |
| Hold after the tree | slack at least 0 | +0.36 ps | cts-5 |
| Global routing overflow | 0 | 0 (11 minutes, 40.7% of resources); trial route of the new tree 0 (932,143 um of wire) | groute-5, e9 |
| Setup and hold at SS and FF, global-route parasitics | slack at least 0 | setup -259.05 ps (TNS -37.6 ns), hold -61.19 ps after repair. New tree and layers: setup -103.3 ps, hold -14.7 ps before repair (e9); rebuilt by `make` at 8 threads, setup +11.8 ps (met) and hold -8.2 ps (fails) after the stage's repair | groute-5, e9, groute-8 |
| Outline | 1.25:1, 51% utilization, die at most 36,541 um2 | core 211.302 x 169.020 um, die 213.462 x 171.180 um (36,540.9 um2), fixed in the floorplan; 51.0% at synthesis of the current netlist, 54.8% placed on clean-1 | ce87f16, clean-1 |
| Insertion delay, `core_clk` and `noc_clk` | at most 350 ps | core 459.9 ps at SS, 365.4 at FF (fails); noc 148.9 at SS, 115.3 at FF. route-3: core 421.2 at SS (fails), 328.5 at FF; noc 148.4, 114.7 (placement estimate at cts-5: core 340.0 at SS) | clean-1, route-3 |
| Skew among unscheduled sinks | at most 80 ps | core 203.8 ps at SS, 188.9 at FF; cfg 194.9 at SS, 221.4 at FF (fail); noc 26.4, 25.9. route-3: core 149.3 / 137.5, cfg 180.2 / 163.9 (fail), noc 30.1 / 28.7 (cts-5 estimate: core 72.8, cfg 61.2, noc 24.1) | clean-1, route-3 |
| Port-register spread from the mean | at most 20 ps | core 132.1 ps at SS, 133.1 at FF; cfg 108.1, 132.5 (fail); noc 15.8, 15.4. Sign-off: core 139.0 ps at SS against its 47.1 ps, cfg 108.6 ps against 94.1 (fail). route-3: core 69.2 / 70.8, cfg 62.6 / 81.1 (fail), noc 17.2 / 16.6; sign-off core 78.8 ps (fails) | clean-1, signoff-6, route-3, signoff-5 |
| Scheduled arrivals | within 15 ps of plan | 153 of 210 figures within; bank 4 misses by 110.0 ps at SS (17 grant-select, 14 bank, 10 queue and 10 replay-tracker figures miss). route-3: 191 of 210 within, up to 58.9 ps (`doc/clock_offsets.rst`, from route-1) | clean-1, route-3 |
| Hold buffers | under 10% of cell area | 10.1% (fails); route-3: 8.7% | clean-1, route-3 |
| SLVT share | at most 28% of cells | 13.6%; route-3 12.7% (route-1 before the ECO: 10.6%) | clean-1, route-3 |
| Signal routing layers | M2 to M7 | M2 to M7, nothing above (949,225 um of wire; route-3 934,702 um) | clean-1, signoff-6 `routing` |
| Setup and hold at SS, TT and FF with extracted parasitics, both modes | slack at least 0 | setup -204.8 ps at SS (268 endpoints, 15.5 ns in all), -132.9 at TT, -96.0 at FF; hold -85.3 ps at FF in func, -104.5 in shift; removal -100.8 ps and output hold -40.7 ps in scan shift (all fail). route-3: setup -135.1 / -71.1 / -33.2 (route-1 before the ECO: -225.9 / -89.7 / -33.6), output setup `axi_awvalid` to `axi_wready` -26.6 ps, hold -52.9 ps, removal -149.7 ps, output hold -56.2 ps (all fail) | signoff-6 (clean-1), signoff-5 (route-3) |
| Static IR drop | at most 3% per rail | VDD 2.03%, VSS 1.99% (route-3: 2.02%, 1.91%) | signoff-6, signoff-5 |
| DRC, LVS, antennas | none beyond a stock block | DRC deck: no marker in the judged rules on the 80 of 396 windows that sign-off ran (markers in 19 rules that stock blocks also break are not judged); LVS by tracing with the GDS's wires, no short or open in 56,952 nets; detailed route 0 violations; antennas 0 (the kit has no antenna rules for sign-off); the same on route-3 | clean-1, signoff-6, signoff-5 |
| Clock-path slew | 60 ps at TT (sign-off limit) | 827.7 ps at TT at `cfg_regs.write_response_valid`, 438 of 9,322 clock pins over (fails); own script 826.6 ps at SS, 837.9 ps at FF (the SDC sets no limit). route-3: 562.0 ps at TT | signoff-6, clean-1, signoff-5 |
| Slew and capacitance of signal pins | sign-off limits | 866 pins over 320 ps at SS, 206 at TT, 205 at FF (fails), none over capacitance. route-3: 672 pins over slew at SS, one over capacitance (39.1 fF against 23.0) | signoff-6, signoff-5 |
| Equivalence and gate-level simulation of the final netlist | pass | pass (1,225 outputs, 9,322 registers; twelve bench runs), and on route-3 | signoff-6, signoff-5 |
| Scan shift through every chain | every chain shifts | all 16 chains shift 200 bits on `6_final.v` | clean-1, route-3 |
| Four-state reset simulation | no unknown control output after reset | 385 cycles checked, none unknown | clean-1 |
| Cells and area | about 50,000 cells | 55,489 standard cells and 12 macros; 8,645.1 um2 of standard cells, 21,003 um2 with the macros, 59%. route-3: 53,925 cells, 8,465.6 um2 | clean-1, signoff-6, route-3 |
| Power on the workload | recorded | 106.2 mW at TT (route-3: 105.5) | signoff-6, signoff-5 |

The project's own measurements (utilization, insertion delay, skew, offsets, hold-buffer share, SLVT share, clock-path slew), the scan shift simulation and the four-state reset check were each seen to fail on a bad input (`runs/own_checks.rst`).

Known weaknesses:
- With arbitrary slot positions the block keeps up with four valid slots per half; above that the egress stays at 41 to 44 GB/s, so the transmitter sends idle halves. The interface specification (Throughput) states this.
- Five mutants of the current draw survive (mutants2), so the mutants check fails and stands in the pending list. Two make one row of the data buffer never free (rows 171 and 174), and one ('~seen' stuck at 1) changes which free row is picked. The buffer keeps four rows beyond the pool for halves awaiting their verdict, and at most two are ever needed, so no port shows it; the bench's row-cycle phase takes every row through three fills and sees every pool credit return. The other two are the read data register of a bank updated during a write, which no output reads then, and a clock gate's test enable stuck low, which only scan shows.
- One control mutant survives as well (signoff-5 and signoff-7): `bank_arbiter.read_valid[2]` stuck at 1 makes bank 2 read on cycles without a grant. The read crossbar takes a bank's data only in the cycle after its grant, so by reading the RTL no port shows the extra reads, only power; no test was added for it.
- The bank read through the crossbar into the channel output registers, which the plan names as the path that fills one period, misses setup by up to 408 ps at global routing before repair and 259 ps after it (`runs/cts_second.rst`).
- The clock trees were judged with placement parasitics, where they met their limits. Routed, the `core_clk` insertion delay is 421 ps at SS and the skews are about twice the estimates: the trees are estimated on M5 but routed from M4 to M7 with detours, and repair after the tree put `wire` and `max_length` buffers on `cfg_clk` branches, which end with 561 ps of slew (`runs/route_first.rst`).
- The ECO stage repairs setup only by threshold-voltage swaps, which keep every wire (route-3: -225.9 to -135.1 ps at SS). It inserts no buffer, so the remaining setup miss on long bank-read wires, the hold misses and the slew and capacitance misses are not addressed by any stage after detailed routing. Rebuffering on the routed database stopped on RSZ-0074, rerouting only the touched nets crashed the router on stale guides, and rerouting every net from a new global route (eco-3) ended at -539 ps setup and -128 ps hold. A phase that slows cells on failing hold paths by one flavour made timing worse on route-1 and is undone by the stage.
- The flow's result depends on the thread count. route-1 ran its stages up to the clock trees with 6 threads, global routing with 12 and detailed routing with 8; the rebuild at the default 8 threads (clean-1) places differently from the first repair on and ends 70 ps worse in setup and 52 ps worse in hold than route-3, with 10.1% of the area in hold buffers (its shift-mode removal and output hold are better). No stage judges this spread, and route-3, the best database, is not what `make signoff` rebuilds.
- In scan shift every port is timed against the mean of all three trees, so the `noc_out` outputs of the shorter `noc_clk` tree miss output hold by 56 ps at FF (40.7 ps on clean-1). The `noc_clk` root is now delayed towards the `core_clk` mean, but only to 260 ps, and at the trial global route the `core_clk` mean was 375 ps, so the miss is not expected to close yet.
- The timing models fail the view check: OpenSTA's model writer sets the 5% derates aside, and 4,309 of 5,860 port slacks at SS differ from flat timing by more than 10 ps, up to 197 ps on the AXI4-Lite outputs (`runs/handoff_views.rst`). The integration notes tell the chip team to read them with the derates and to time the boundary flat.
- The trials of this closure ran at 6 threads, not the flow's 8, and the routing stage with repair (e10) ran on the tree of one of them, so no database that `make` rebuilds has the new tree yet.

## Using the repository

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks on the RTL |
| `make model` | the Murphi models of the replay protocol and the tracker pipeline (install Debian's package first: `apt-get install rumur`) |
| `make synth` | ORFS synthesis to `build/flow/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching to `build/flow/3_place.odb` |
| `make early` | sign-off's early checks on the placed database |
| `make final` | clock trees, routing, fill, GDS and hand-off views |
| `make signoff` | everything from a clean checkout, then sign-off and the project's own scripts (about 4 hours on 15 cores, most of it in global and detailed routing). It passes the global-route gate with `ROUTE_GATE=report`; a working run stops before detailed routing when global route leaves setup beyond 5% of a period or any hold miss |
| `make groute-trial` | a global route of the clock-tree database without repair, with setup, hold and clock arrivals under both estimates |
| `make handoff`, `make check-views` | the hand-off views (GDS, abstract, netlist, SPEF, each mode's SDC, SS and FF Liberty), and their checks against the final database |
| `make offset-table OFFSET_RUN=NAME` | the clock offset table of the documents, measured on the final database |
| `make test-measure-broken`, `make test-scan-broken`, `make test-views-broken` | the project's measurements, the scan shift simulation and the view checks on broken inputs, each of which must fail |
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
