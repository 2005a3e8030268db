# Rendezvous-RXL

Rendezvous-RXL is the receive flit layer of the host link of a CXL memory-expansion controller. It takes 256-byte latency-optimized flits from the logical PHY as two 128-byte halves, checks the CRC of each half, follows the flit sequence for replay, and delivers the 16-byte slots of every accepted half on four credited channels (memory request, write header, write data and I/O). The block is `rxl_top`, implemented flat in ASAP7 at 1.0625 GHz with eight 256x128 data banks, four 64x64 slot queues and about 50,000 standard cells. A 576-bit fabric bus on its own clock passes through it from west to east in two register stages.

![Final layout of run clean-5](runs/layout_final.png)

The block is **not signed off**. The latest rebuild is clean-5, `make signoff` from a clean clone at 8 threads whose database is what the flow of ef4f547 rebuilds (record `runs/clean_rebuild.rst`). It is the first layout of the RTL of 068f15b (channels enabled again, resets at one edge) and of the constraints that give the SRAM checks their 10% derate. Its full sign-off run (signoff-15, recorded in `runs/signoff.csv`) ends `SIGNOFF FAIL` with 25 checks passed and two failed, both now in `signoff/pending` (signoff-16, the same build read with that list, ends `SIGNOFF OPEN` with 26 passed): setup at SS misses by 5.6 ps on one endpoint (queue 3's read data into the bank arbiter's head-entry register; clean-4: +8.2 ps), and 5 to 8 scan-enable pins exceed the 320 ps slew limit by up to 18 ps. Hold passes in both modes at every corner, and the mutants check now passes (26 of 30). The project's own measurements pass the insertion delay (314.9 ps at SS, now on the late arrival), the hold-buffer and SLVT shares, the scan shift and the four-state reset check, and leave three figures open: the `core_clk` skew with the derates (99.0 ps at SS, limit 80), the `core_clk` port-register spread (29.0 ps at SS, 31.7 ps at FF, limit 20) and 68 of 210 scheduled offsets. Release 1.0 (tag `v1.0`, clean-2) is still the release whose views and integration notes are published. The RTL of cf77686 (AXI4-Lite readies against `cfg_rst_n`) and the testbench of 983ebc7 are not in clean-5. Their layout, clean-6b, met the global-route slack gate (setup `core_clk` +27.4 ps, hold -6.1 ps at one `noc_in` input), but its detailed routing stopped converging at 75 violations after 14 passes and was stopped, so the new RTL has no layout and no sign-off yet (record `runs/clean_rebuild.rst`). On the RTL and testbench alone, CI at 983ebc7 passed sign-off's lock, design, bench (17 of 17), coverage (lines 100%, branches 98.3%) and mutants (26 of 30, control 19 of 20) checks.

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

The RTL and the macro models were frozen at commit 450da4a. Three RTL changes have been made since, each with a report or a failing test as its reason:

- The AXI4-Lite ready outputs are registered (e13a244), because the write ready answered `axi_awvalid` in the same cycle and missed the port budgets after routing (output setup -73.5 ps on route-1).
- A disabled channel holds no urgent mark, and both resets act at one clock edge (068f15b). The bank arbiter kept the marks of disabled channels, which then ranked ahead of an idle channel's first slot once they were enabled again (L = 10 in the conflict run's new cases on 8406ea4). The reset synchronizers cleared both stages asynchronously, so a reset reached the synchronous resets at any phase, and the core domain could read the limits and enables part reset. Each domain now samples its reset port in a two-flop synchronizer without reset.
- The AXI4-Lite readies are plain register outputs that fall at the third `cfg_clk` edge at which `cfg_rst_n` is sampled low, and every other `cfg_clk` register resets one edge later (cf77686). The readies used to drop at the assertion while the slave went on taking transfers for two edges, so a counter clear or a `CTRL` or limit write that the ports never showed as accepted took effect. A ready is now raised only where the next edge takes the transfer.

From here on, an RTL change needs a reason from a report, a review or a failing test. The die is 213.462 x 171.180 um and the core 211.302 x 169.020 um. CI runs coverage and mutants on every landing.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. Timing before the clock tree is with ideal clocks, and clock figures before routing use placement parasitics. Every timing figure rests on the typical-only macro views, derated by 10%, and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress, payload halves only | at least 68.0 GB/s | 68.0 GB/s | signoff-15 `bench` (clean-5) |
| Egress on the workload (recorded) | none | 46.8 GB/s (share 0.69) | signoff-15 `bench` |
| Egress with eight shuffled slots per half (recorded) | none | 43.2 GB/s | signoff-15 `bench` |
| Idle-channel latency, worst over all runs | at most 9 cycles | 9 cycles, with 144 cases of channels enabled again by a write or a `cfg_rst_n` | signoff-15 `bench`, all twelve runs |
| RTL line and branch coverage | 90% each | lines 100%, branches 98.9% (the two test-mode branches of the reset synchronizer are not reached) | signoff-15 `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30; control 19 of 20 (clean-4: 25 of 30) | signoff-15 `mutants` |
| Protocol models | no error | both pass (1.5 M and 2.1 M states) | `make model`, ef42ed7 |
| Global routing overflow | 0 | 0 | clean-5 |
| Setup and hold at global route, after repair | setup within 5% of a period, hold met (gate for detailed routing) | `core_clk` +10.3 ps, `noc_clk` +17.5 ps, `cfg_clk` +339.7 ps; hold +5.8 ps (gate met; clean-4: `core_clk` +15.1 ps) | clean-5 |
| Outline | 1.25:1, 51% utilization, die at most 36,541 um2 | core 211.302 x 169.020 um, die 213.462 x 171.180 um (36,540.4 um2); 55.1% placed | clean-5 |
| Insertion delay, `core_clk` and `noc_clk` | at most 350 ps, SS with OCV | late arrival: core 314.9 ps at SS, 227.2 ps at FF; noc 247.0 ps at SS, 164.0 ps at FF (clean-4, mean of early and late: core 306.2 ps at SS) | clean-5, own script |
| Skew among unscheduled sinks | at most 80 ps, SS with OCV | with the derates, less the common path's pessimism: core 99.0 ps at SS (fails), 77.7 ps at FF; cfg 7.0 / 5.3; noc 38.8 / 30.9. Mean arrivals spread core 66.2 ps at SS (clean-4: 83.1 ps) | clean-5, own script |
| Port-register spread from the mean | at most 20 ps (own); sign-off's port skew | core 29.0 ps at SS and 31.7 at FF (fail; clean-4: 29.2 / 35.1); cfg 1.1 / 1.0; noc 11.5 / 10.5; sign-off's port skew passes for every clock (core 32.7 ps at SS against 47.1) | clean-5, signoff-15 |
| Scheduled arrivals | within 15 ps of plan | 142 of 210 figures within; the eight banks 21 to 35 ps earlier than planned at SS (banks 1, 4 and 5 also 17 to 28 ps late at FF), the bank arbiter's grant-loop registers 16 to 22 ps before the mean at SS; queues within 8 ps (clean-4: 175 of 210); `doc/clock_offsets.rst` still shows clean-2 | clean-5, own script |
| Hold buffers | under 10% of cell area | 8.6% (7,285 cells, 742.2 um2, the routing stage's hold mends included) | clean-5, own script |
| SLVT share | at most 28% of cells | 10.4% | clean-5, own script |
| Signal routing layers | M2 to M7 | M2 to M7, nothing above (812,080 um of wire, 745,158 vias) | signoff-15 `routing` |
| Setup and hold at SS, TT and FF with extracted parasitics, both modes | slack at least 0 | setup -5.6 ps at SS on one endpoint (fails, pending), +132.3 at TT, +184.5 at FF; hold in func +4.6 / +7.9 / +5.0 ps at SS / TT / FF; in shift the inputs +4.6 / +7.9 / +6.7 ps and the outputs +49.1 / +23.0 / +6.1 ps; removal met. The SRAM setup and hold checks carry their 10% (worst at the macro inputs: setup +21.2 ps at SS, hold +8.3 ps at FF, from the flow's two-corner session). clean-4: setup +8.2 ps | signoff-15 |
| Static IR drop | at most 3% per rail | VDD 2.00%, VSS 1.89% | signoff-15 `ir` |
| DRC, LVS, antennas | none beyond a stock block | DRC deck: no marker in the judged rules (markers in rules that stock blocks also break are not judged); LVS by tracing with the GDS's wires, no short or open; 0 routing violations in the layout and in the router's own report; antennas 0 (the kit has no antenna rules for sign-off) | signoff-15, clean-5 |
| Clock-path slew | 60 ps at TT (sign-off limit) | 48.4 ps at TT at most; own script 116.5 ps at SS and 113.2 ps at FF at `core_clk` leaf buffers (the SDC sets no limit) | signoff-15, clean-5 |
| Slew and capacitance of signal pins | sign-off limits | slew fails (pending): 5 pins over 320 ps at SS, 6 at TT, 8 at FF in both modes, all scan-enable pins behind one buffer (worst 323.8 ps at SS, 338.1 ps at FF); capacitance 15.9 fF against 23.0 (clean-4: slew met, 305.8 ps) | signoff-15 |
| Equivalence and gate-level simulation of the final netlist | pass | pass (1,225 outputs, 9,326 registers; 24 of 24 gate-level runs) | signoff-15 |
| Scan shift through every chain | every chain shifts | all 16 chains shift 200 bits on `6_final.v` | clean-5 |
| Four-state reset simulation | no unknown control output after reset | 389 cycles checked, none unknown | clean-5 |
| Cells and area | about 50,000 cells | 54,588 standard cells and 12 macros; 8,629.2 um2 of standard cells | clean-5, signoff-15 |
| Power on the workload | recorded | 105.6 mW at TT (clean-4: 104.2 mW) | signoff-15 `power` |

The project's own measurements (utilization, insertion delay, skew, offsets, hold-buffer share, SLVT share, clock-path slew), the scan shift simulation and the four-state reset check were each seen to fail on a bad input (`runs/own_checks.rst`).

Known weaknesses:
- With arbitrary slot positions the block keeps up with four valid slots per half when no channel has more than one of them. A channel with two slots at arbitrary positions in every half gets 0.80 to 0.94 of the full rate, depending on the other channels, and above four slots per half the egress stays at 41 to 44 GB/s, so the transmitter sends idle halves. The interface specification (Throughput) states this.
- Four mutants of the current draw survive (signoff-15: 26 of 30 caught, which meets the 85% bar). Two make one row of the data buffer never free (rows 171 and 174). The buffer keeps four rows beyond the pool for halves awaiting their verdict, and at most two are ever needed, so no port shows it; the bench's row-cycle phase takes every row through three fills and sees every pool credit return. The other two are the read data register of a bank updated during a write, which no output reads then, and a clock gate's test enable stuck low, which only scan shows. Sign-off notes that it did not try the survivors for differences that no output uses, the design being too large.
- One control mutant survives as well (signoff-5 to signoff-15: 19 of 20 caught): `bank_arbiter.read_valid[2]` stuck at 1 makes bank 2 read on cycles without a grant. The read crossbar takes a bank's data only in the cycle after its grant, so by reading the RTL no port shows the extra reads, only power; no test was added for it.
- Setup misses by 5.6 ps at SS on one endpoint of clean-5 (signoff-15): queue 3's read data into `bank_arbiter.gen_channel[3].entry_valid`. The arbiter's grant-loop registers arrive 11 to 22 ps before the mean at SS against a plan of 0 ps, the path's logic is in SLVT already, and the ECO stage's swaps stopped there. The tree stage of clean-5 ended at -69.3 ps on the same loop, where the same stage on clean-3's placement ended at +1.5 ps (lead-1); the placement of clean-5 comes from a new synthesis of the changed RTL, and the cause of the difference was not traced.
- Five to eight scan-enable pins of `row_manager.readers` registers exceed the 320 ps slew limit by up to 18 ps (signoff-15), behind one repair buffer whose wire sets the slew. The ECO stage's slew step now runs up to three rounds of flavour swaps (ef4f547), which gained 1.3 ps there. Hold repair at global route keeps a 15 ps margin and puts delay cells at input ports where the hold path is short, some of which drive a long wire.
- The ECO stage repairs only by threshold-voltage swaps, which keep every wire, and no stage inserts buffers after detailed routing (`runs/eco_buffers.rst`). Its shift-mode hold step slows the cells of shift hold paths one flavour where functional setup keeps 40 ps; a path whose cells are all in RVT already cannot gain more.
- The `core_clk` port registers spread 29.0 ps at SS and 31.7 ps at FF from their mean on clean-5 (limit 20), and the skew among unscheduled `core_clk` sinks, with the derates, is 99.0 ps at SS (limit 80; the mean arrivals spread 66.2 ps). The tree stage's balancing only adds delay and stops after ten rounds, and routing moved single leaves by up to 21 ps against its estimate on clean-3. On clean-5's tree stage the latest sink, `ingress.capture_valid`, sat behind a leaf buffer of 80 ps. A balance aimed at the mean made the tree stage worse (ports-1, `runs/closure_trials.rst`). Sign-off's own port skew passes.
- The banks' early branches are fixed buffers, whose offset scales with the corner (FF over SS 0.66 to 0.73 on clean-3), so the plan of -100 ps at both corners cannot be met by any branch: an offset of -115 ps at SS comes out at -76 to -84 ps at FF. The eight banks arrive 21 to 35 ps earlier than planned at SS on clean-5, and the bank arbiter's grant-loop registers 16 to 22 ps before the mean against a plan of 0 ps. Queues 2 and 3 are within 8 ps of plan on clean-5 (24 to 35 ps late on clean-4).
- In scan shift every port is timed against the mean of all three trees. The tree stage delays the `cfg_clk` root to 10 ps before the `core_clk` mean (lead-1), and the ECO stage's shift-mode step slows cells of shift hold paths where needed; on clean-5 it found none under its 3 ps margin, and sign-off reads +6.1 ps of output hold at FF. The ECO stage times that mode one corner a session with the clock gates' enable condition taken out of the sequential libraries, as sign-off does; with both corners in one session it found other paths (shift-eco-1).
- The timing models fail the view check on the outputs' hold. The model writer leaves the derates out, and since 7821d5a the view step puts them into the inputs' setup and hold arcs, which then agree with flat timing within 5 ps but for three `noc_in` setup slacks (up to 10.7 ps, on clean-3's database, views-derate-1). An output has one delay arc, the late one, so its early arrival reads 8 to 19 ps late, and up to 112.6 ps at the AXI4-Lite handshake outputs (`runs/handoff_views.rst`). The integration notes tell the chip team to time the boundary flat. The step removes the inputs' port delays, which had reference pins, in a session that ends right after; the SDC procedures that sign-off supplies warn that OpenSTA can crash some time after such a removal.
- The testbench's AXI4-Lite checker accepts either ready outcome at three kinds of edges: the edge at which a response is taken and the end of a reset, which the interface specification fixes, and an edge during a `cfg_rst_n` while a response that the assertion abandoned might still count as waiting, which it leaves open. It sees the readies only at edges, so a drop and rise between two edges would pass.
- The hold cells that repair puts on the `noc_in` inputs are driven from the ports, and the flow's fence join only follows chains from a grouped driver, so they are placed below the stage-one fence rather than in it, and the 576 input wires run down to them and back. On clean-6 this left the first global route with 220 overflows at the stock derating of a quarter. Routing now keeps a tenth of every layer (9de29b2), which removed the overflow, but detailed routing of that global route did not converge (clean-6b).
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
| `make signoff` | everything from a clean checkout, then sign-off and the project's own scripts (3 to 4 hours on 15 cores, most of it in global and detailed routing; the stages of clean-5 took about 3 hours and a half with its measurements). It passes the global-route gate with `ROUTE_GATE=report`; a working run stops before detailed routing when global route leaves setup beyond 5% of a period or any hold miss |
| `make groute-trial` | a global route of the clock-tree database without repair, with setup, hold and clock arrivals under both estimates |
| `make handoff`, `make check-views` | the hand-off views (GDS, abstract, netlist, SPEF, each mode's SDC, SS and FF Liberty), and their checks against the final database |
| `make offset-table OFFSET_RUN=NAME` | the clock offset table of the documents, measured on the final database |
| `make test-measure-broken`, `make test-scan-broken`, `make test-views-broken` | the project's measurements, the scan shift simulation and the view checks on broken inputs, each of which must fail |
| `.ci/run` | what CI runs: sign-off's lock, design, bench, mutants and coverage checks beside the flow through placement, then the four-state reset check, the early checks and the floorplan check (19 minutes on 15 cores at 983ebc7) |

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
