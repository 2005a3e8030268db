# Rendezvous-RXL

Rendezvous-RXL is the receive flit layer of the host link of a CXL memory-expansion controller. It takes 256-byte latency-optimized flits from the logical PHY as two 128-byte halves, checks the CRC of each half, follows the flit sequence for replay, and delivers the 16-byte slots of every accepted half on four credited channels (memory request, write header, write data and I/O). The block is `rxl_top`, implemented flat in ASAP7 at 1.0625 GHz with eight 256x128 data banks, four 64x64 slot queues and about 50,000 standard cells. A 576-bit fabric bus on its own clock passes through it from west to east in two register stages.

![Final layout of release 1.0, run clean-2](runs/layout_final.png)

The block is **not signed off**. Release 1.0 is the commit tagged `v1.0`, at which `make signoff` ran from a clean clone at 8 threads (run clean-2 at 5d3d1e9, record `runs/clean_rebuild.rst`). Its sign-off run with the pending list rewritten from it (signoff-9, recorded in `runs/signoff.csv`) ends `SIGNOFF OPEN`: DRC, LVS, routing, IR drop, equivalence, gate-level simulation, power, constraints and every RTL and bench check pass, and slack, electrical, the clock slew and the mutants stay open, each in `signoff/pending` with its figure and cause. `signoff run --release` on the same build ends `SIGNOFF FAIL`, as it must while anything is open. Setup misses by 68.4 ps at SS on 12 endpoints (clean-1: 204.8 ps on 268), hold by 5.6 ps in func and 18.8 ps in shift on one input, and the shift-mode output hold of the AXI4-Lite read data by 66.7 ps. The clock slew at TT is over its 60 ps limit on 4 of 9,324 clock pins (clean-1: 438), and 60 signal pins are over their slew limit at SS (clean-1: 866). The project's own measurements (below) leave the `core_clk` insertion delay, the `core_clk` skew at SS, two port-register spreads and the scheduled offsets open, and pass the hold-buffer and SLVT shares. `make signoff` itself ended with its scan shift step stopped: the ECO stage had kept the routed database's file time, so make started that stage again during the repeated sign-off run. The same scan shift command then passed by hand on the same netlist, and the file time is set since release 1.0.

`SKID_DEPTH` is 4. The first placement held 44,869 standard cells (without 6,356 taps and the 12 macros), and the clock trees, hold repair and scan add several thousand more, which brings the projected count to about 50,000 (run record `runs/trial_placement.rst`).

## Release 1.0

Release 1.0 is the tagged commit `v1.0`. Its flow, constraints and RTL are those of 5d3d1e9, at which `make signoff` ran from a clean clone at 8 threads (run clean-2), and it adds the records of that run. It contains:

- the RTL, the macro models, the testbench and the protocol models;
- the constraints of the two modes and the flow from synthesis to GDS;
- the records of clean-2 and of its sign-off runs in `runs/`, and the pending list that names every miss.

The views are not committed. `make handoff` rebuilds them from a clean checkout into `build/flow/`, and `make check-views` reads them back against the final database. Use them as follows.

| View | File | Use |
|---|---|---|
| Layout | `6_final.gds` | chip assembly, with the SRAM layouts merged in |
| Abstract | `rxl_top.lef` | chip floorplan and routing |
| Netlist | `6_final.v` | chip netlist, equivalence and gate-level simulation |
| Parasitics | `6_final.spef` | flat timing of the block's boundary, at every corner |
| Constraints | `rxl_top_func.sdc`, `rxl_top_shift.sdc` | the block's own timing in each mode |
| Timing models | `rxl_top_slow.lib`, `rxl_top_fast.lib` | early budgeting only; they are 4 to 112 ps optimistic and fail the view check (`runs/handoff_views.rst`) |
| Clock offsets | `doc/clock_offsets.rst` | the planned and achieved arrivals of the scheduled sinks |

The integration notes (`doc/integration.rst`) give the clocks, resets, port budgets, pins, power, scan and pass-through figures of clean-2.

## RTL freeze

The RTL and the macro models were frozen at commit 450da4a. One RTL change has been made since, with a routed report as its reason: the AXI4-Lite ready outputs are registered (e13a244), because the write ready answered `axi_awvalid` in the same cycle and missed the port budgets after routing (output setup -73.5 ps on route-1). From here on, an RTL change needs a reason from a report, a review or a failing test. The die is 213.462 x 171.180 um and the core 211.302 x 169.020 um. CI runs coverage and mutants on every landing.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. Timing before the clock tree is with ideal clocks, and clock figures before routing use placement parasitics. Every timing figure rests on the typical-only macro views, derated by 10%, and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress, payload halves only | at least 68.0 GB/s | 68.0 GB/s | signoff-8 `bench` (clean-2) |
| Egress on the workload (recorded) | none | 46.8 GB/s (share 0.69) | signoff-8 `bench` |
| Egress with eight shuffled slots per half (recorded) | none | 43.2 GB/s | signoff-8 `bench` |
| Idle-channel latency, worst over all runs | at most 9 cycles | 9 cycles | signoff-8 `bench`, all twelve runs |
| RTL line and branch coverage | 90% each | lines 100%, branches 99.4% | signoff-8 `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 25 of 30 (open); control 19 of 20 | signoff-8 `mutants` |
| Protocol models | no error | both pass (1.5 M and 2.1 M states) | `make model`, ef42ed7 |
| Global routing overflow | 0 | 0, 947,596 um of global routes | clean-2 |
| Setup and hold at global route, after repair | setup within 5% of a period, hold met (gate for detailed routing) | `core_clk` -21.3 ps, `noc_clk` -13.4 ps, `cfg_clk` +192.4 ps; hold +9.3 ps (gate met) | clean-2 |
| Outline | 1.25:1, 51% utilization, die at most 36,541 um2 | core 211.302 x 169.020 um, die 213.462 x 171.180 um (36,540.4 um2); 51.0% at synthesis, 55.2% placed | clean-2 |
| Insertion delay, `core_clk` and `noc_clk` | at most 350 ps | core 400.8 ps at SS (fails), 273.8 ps at FF (clean-1: 459.9 and 365.4 ps); noc 247.0 ps at SS, 168.0 ps at FF | clean-2, own script |
| Skew among unscheduled sinks | at most 80 ps | core 80.8 ps at SS (fails by 0.8 ps), 61.5 ps at FF; cfg 5.1 / 4.9; noc 38.9 / 36.9 (clean-1: core 203.8, cfg 194.9 at SS) | clean-2, own script |
| Port-register spread from the mean | at most 20 ps (own); sign-off's port skew | core 24.7 ps at SS (fails), 14.5 at FF; cfg 2.6 / 2.5; noc 24.1 / 21.3 (fail) (clean-1: core 132.1, cfg 108.1 at SS); sign-off's port skew passes for every clock (clean-1: `core_clk` 139.0 ps against 47.1) | clean-2, signoff-8 |
| Scheduled arrivals | within 15 ps of plan | 181 of 210 figures within; the eight banks 17 to 38 ps earlier than planned at SS, two queues and 15 grant-select registers up to 19 ps off (clean-1: 153 of 210, up to 110 ps); `doc/clock_offsets.rst` | clean-2, own script |
| Hold buffers | under 10% of cell area | 8.1% (6,822 cells; clean-1: 10.1%, fails) | clean-2, own script |
| SLVT share | at most 28% of cells | 9.0% (clean-1: 13.6%) | clean-2, own script |
| Signal routing layers | M2 to M7 | M2 to M7, nothing above (834,941 um of wire, 759,263 vias) | signoff-8 `routing` |
| Setup and hold at SS, TT and FF with extracted parasitics, both modes | slack at least 0 | setup -68.4 ps at SS (12 of 20,065 endpoints, 0.22 ns in all), met at TT and FF; hold -5.6 / -1.7 / -2.7 ps at SS / TT / FF in func and -18.8 / -13.4 / -12.3 ps in shift (one input, `phy_data[896]`); removal met; output hold in shift -66.7 / -60.8 / -61.6 ps (`axi_rdata`). clean-1: setup -204.8 ps, hold -85.3 ps func and -104.5 ps shift, removal -100.8 ps | signoff-8, signoff-9 |
| Static IR drop | at most 3% per rail | VDD 2.00%, VSS 1.89% | signoff-8 `ir` |
| DRC, LVS, antennas | none beyond a stock block | DRC deck: no marker in the judged rules on the 80 of 396 windows that sign-off ran (66,163 markers in 19 rules that stock blocks also break are not judged); LVS by tracing with the GDS's wires, no short or open in 57,590 nets; 0 routing violations in the layout (the router's own report lists 5 Metal Spacing markers at the clock pins); antennas 0 (the kit has no antenna rules for sign-off) | signoff-8, clean-2 |
| Clock-path slew | 60 ps at TT (sign-off limit) | 90.2 ps at TT at `noc_pipe.out_data[293]`, 4 of 9,324 clock pins over (open; clean-1: 827.7 ps, 438 pins); own script 97.7 ps at SS, 94.9 ps at FF (the SDC sets no limit) | signoff-8, clean-2 |
| Slew and capacitance of signal pins | sign-off limits | 60 pins over 320 ps at SS, 19 at TT, 15 at FF; one pin over capacitance (23.38 fF against 23.04, the delay cell `hold17082`) (open; clean-1: 866 pins at SS) | signoff-8 |
| Equivalence and gate-level simulation of the final netlist | pass | pass (1,225 outputs, 9,324 registers; 24 of 24 gate-level runs) | signoff-8 |
| Scan shift through every chain | every chain shifts | all 16 chains shift 200 bits on `6_final.v` (run by hand, below) | clean-2 |
| Four-state reset simulation | no unknown control output after reset | 389 cycles checked, none unknown | clean-2 |
| Cells and area | about 50,000 cells | 54,563 placed cells and 12 macros; 8,544.0 um2 of standard cells, 58.5% of the core with the macros | signoff-8 |
| Power on the workload | recorded | 105.1 mW at TT (67.7 mW macros, 10.4 mW clock network, 1.7 mW leakage) | signoff-8 `power` |

The project's own measurements (utilization, insertion delay, skew, offsets, hold-buffer share, SLVT share, clock-path slew), the scan shift simulation and the four-state reset check were each seen to fail on a bad input (`runs/own_checks.rst`).

Known weaknesses:
- With arbitrary slot positions the block keeps up with four valid slots per half; above that the egress stays at 41 to 44 GB/s, so the transmitter sends idle halves. The interface specification (Throughput) states this.
- Five mutants of the current draw survive (mutants2), so the mutants check fails and stands in the pending list. Two make one row of the data buffer never free (rows 171 and 174), and one ('~seen' stuck at 1) changes which free row is picked. The buffer keeps four rows beyond the pool for halves awaiting their verdict, and at most two are ever needed, so no port shows it; the bench's row-cycle phase takes every row through three fills and sees every pool credit return. The other two are the read data register of a bank updated during a write, which no output reads then, and a clock gate's test enable stuck low, which only scan shows.
- One control mutant survives as well (signoff-5, signoff-7 and signoff-8: 19 of 20 caught): `bank_arbiter.read_valid[2]` stuck at 1 makes bank 2 read on cycles without a grant. The read crossbar takes a bank's data only in the cycle after its grant, so by reading the RTL no port shows the extra reads, only power; no test was added for it.
- Hold repair at global route keeps a 15 ps margin and puts delay cells at input ports where the hold path is short. On `noc_in_data[192]` such a cell (`HB4xp67`) drives the whole wire to the pass-through's first stage, which gives the worst setup path (-68.4 ps), the one capacitance miss and a slew miss of clean-2. Four more pass-through inputs miss setup by up to 28.6 ps.
- The ECO stage repairs setup only by threshold-voltage swaps, which keep every wire. In clean-2 its swaps took setup from -71.0 to -60.4 ps, but the stage compared hold exactly and dropped them for a change of a fraction of a ps (corrected since release 1.0, eco-17). No stage inserts buffers after detailed routing, so the signal slew misses (60 pins at SS) and the last hold miss (`phy_data[896]`, -5.6 ps) stay (`runs/eco_buffers.rst`).
- The `core_clk` tree reaches 400.8 ps at SS against its 350 ps limit, because the tree builder delays the free registers by 122 ps to match the gated `band_clk` branch. A tree stage that feeds the deep gates early (tree-4, `runs/closure_trials.rst`) reached 331 ps, a core skew of 55 ps and setup within 12 ps at the tree stage, but has not been routed and is not in release 1.0.
- The banks' early branches are fixed buffers, so the banks arrive 17 to 38 ps earlier than planned at SS while they lie within 15 ps at FF for six of the eight.
- In scan shift every port is timed against the mean of all three trees, so the outputs of the shorter `cfg_clk` tree (`axi_rdata`) miss output hold by 66.7 ps at SS.
- The router leaves 5 Metal Spacing markers at the clock port pins in the west edge's corner, where the clock nets' double spacing meets pins at the minimum pitch. Sign-off's routing check reads no violation in the written layout, and its DRC deck passed on the 80 of 396 windows that it ran; whether those include that corner was not checked.
- The timing models fail the view check: OpenSTA's model writer sets the 5% derates aside, and every model slack is more optimistic than flat timing, by up to 37 ps on the inputs and 112.5 ps on the hold of the AXI4-Lite outputs at SS (`runs/handoff_views.rst`). The integration notes tell the chip team to time the boundary flat.
- The flow's result depends on the thread count, so every stage runs at 8 threads. The tree stage of clock-slew-1 gave the same slacks at 4 and 8 threads, and no other stage was compared.

## Using the repository

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks on the RTL |
| `make model` | the Murphi models of the replay protocol and the tracker pipeline (install Debian's package first: `apt-get install rumur`) |
| `make synth` | ORFS synthesis to `build/flow/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching to `build/flow/3_place.odb` |
| `make early` | sign-off's early checks on the placed database |
| `make final` | clock trees, routing, fill, GDS and hand-off views |
| `make signoff` | everything from a clean checkout, then sign-off and the project's own scripts (about 4 hours on 15 cores, most of it in global and detailed routing; clean-2 took 4 hours 15 minutes with its measurements). It passes the global-route gate with `ROUTE_GATE=report`; a working run stops before detailed routing when global route leaves setup beyond 5% of a period or any hold miss |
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
