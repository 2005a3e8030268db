Clean rebuilds with ``make signoff``
=====================================

clean-6
-------

Run clean-6 is ``make FLOW_THREADS=8 signoff`` in a fresh clone of 3d9d1b9 with an empty ``build/``, from synthesis to GDS. It is the first layout of the RTL of cf77686, in which the AXI4-Lite readies fall at the third ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled low and the other ``cfg_clk`` registers reset one edge later. Its global route repairs slew with a 30% margin and setup with 25 ps (3d9d1b9), for the slew of the scan-enable pins and the setup of the grant loop that clean-5 missed.

The first global route of that clone ended after 50 extra rounds (70 minutes) with 220 overflows, 204 of them in vertical tracks within x < 20 um at y 20 to 24 um, the lower edge of the stage-one fence of the pass-through. The nets there are ``noc_in`` wires and the nets of hold cells. The tree stage's hold repair put 4,177 hold cells in (clean-5: 3,775), and 748 of those within 30 um of the west edge lie below the fence, in no group (clean-5: 756). The fence join of the flow follows a buffer chain up to a grouped driver, and these chains start at a port, so they never join the stage-one fence that was sized to hold them. The input wires run down from their pins to the hold cells and back up to the flops.

Two copies of that clone, with the same tree database, then ran the global route with the tracks derated by a fifth (clean-6a) and by a tenth (clean-6b). A first try that freed the tracks of the west end alone with ``set_global_routing_region_adjustment`` was stopped, because the router reported an underflow of the capacity (``GRT-0113``) and derated resources of up to 194% of the original on M2 to M4. Both first routes ended without overflow after 15 rounds. clean-6b reached the end of its repairs first and went on into detailed routing, and clean-6a was stopped. The derating of a tenth was committed as 9de29b2, so clean-6b's database is what ``make signoff`` rebuilds at 9de29b2. The testbench and the bench list of 983ebc7 were copied into the clone before sign-off; no flow stage reads them.

Global route of clean-6b, with the tracks derated by a tenth, met the slack gate with no overflow and ended with a hold miss::

    route: core_clk worst setup slack 27.372438 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 325.001984 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 35.306423 ps against -50.0 ps: ok
    route: worst hold slack -6.112041452952347 ps against 0 ps: over

The hold miss is at ``noc_pipe.stage_one_data[402]``, whose clock arrives 26 ps after the register that the input delays refer to, at FF. The tree stage had put two HB4 delay cells on many ``noc_in`` inputs, which broke their setup (-154.8 ps at the start of the global route's setup repair), and the setup repair removed or resized them; hold repair then met its margin, the second setup repair removed three more buffers, and the single HB1 mend that the stage places before a load left -6.1 ps on one input and -1.8 ps on another. ``ROUTE_GATE=report`` took the run on into detailed routing.

Detailed routing converged more slowly than on clean-5, whose tracks were derated by a quarter. This is the number of violations after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - clean-5
     - clean-6b
   * - 0
     - 21,073
     - 26,272
   * - 1
     - 4,131
     - 6,604
   * - 2
     - 3,369
     - 6,188
   * - 3
     - 156
     - 1,349
   * - 4
     - 8
     - 799
   * - 9
     - (done after 5)
     - 219
   * - 10
     -
     - 88
   * - 11
     -
     - 81
   * - 12
     -
     - 79
   * - 13
     -
     - 75
   * - 14
     -
     - 75

clean-6b was stopped during pass 15, after 116 minutes of detailed routing, because it no longer converged: 75 violations were left after both pass 13 and pass 14. The router writes its report only at the end, so the kind and the place of these violations were not read. With a tenth derated, the global route counted 4.84 million tracks against clean-5's 4.04 million, for about the same demand (1.37 against 1.39 million), so it read 28.3% of them used where clean-5 read 34.5%. Its guides therefore give the detailed router less room than clean-5's. The database ``5_route.odb`` was never written. The ECO stage, sign-off and the project's measurements did not run on clean-6b, and nothing after the global route is recorded for it.

Neither derating gives a layout of this tree database: with a quarter the first global route overflows at the stage-one fence, and with a tenth detailed routing does not converge. The next rebuild must take the hold cells of the ``noc_in`` inputs into the stage-one fence, as the floorplan intended, and go back to a quarter.

clean-5
-------

Run clean-5 is ``make FLOW_THREADS=8 signoff`` in a fresh clone of 0174e05 with an empty ``build/``, from synthesis to GDS. It is the first layout of the RTL of 068f15b: a disabled channel holds no urgent mark, and each domain takes its reset at one clock edge from a two-flop synchronizer without reset. Its constraints give the SRAM setup and hold checks their 10% (``-cell_check``, both modes), and the ECO stage now reruns on a change of the shift constraints. While it ran, the testbench of 74b3db4, the pending list and the skew script's path order were copied into the clone; none of them is read by a flow stage. The first pass was stopped in its finishing stage, once the ECO stage had left 8 pins over the slew limit after one round, and the clone took ef4f547, whose ECO stage repeats the slew step up to three rounds. ``make signoff`` then ran again from the ECO stage. Its database is therefore what ``make signoff`` rebuilds at ef4f547.

Stage times: synthesis to placement 11 minutes, clock trees 33, global route with repair 61, detailed route 63, ECO 7, finishing, views and constraints 12, sign-off 26. The tree stage ended at -69.3 ps of setup (35 endpoints, all in the bank arbiter's grant loop from queue 3's read data), where the same stage on clean-3's placement ended at +1.5 ps (lead-1, ``runs/closure_trials.rst``); the global route's repair brought it back to +10.3 ps. The cause was not traced.

Global route met the gate with no overflow::

    route: core_clk worst setup slack 10.300205 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 339.693787 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 17.532974 ps against -50.0 ps: ok
    route: worst hold slack 5.838579643106664 ps against 0 ps: ok

Detailed routing ended with no violation; the wires are 812,080 um on M2 to M7 with 745,158 vias. The ECO stage::

    eco: routed worst setup slack -12.7 ps (TNS -17.7), hold slack 3.2 ps (TNS 0.0)
    eco: setup round 2, 3 cells to SL, setup -5.6 ps (TNS -5.6), hold 3.2 ps (TNS 0.0)
    eco: setup round 3, 0 cells to SL, setup -5.6 ps (TNS -5.6), hold 3.2 ps (TNS 0.0)
    eco: slew round 1, 4 cells one flavour faster, 8 pins over the limit at the slow corner, setup -5.6 ps (TNS -5.6), hold 3.2 ps (TNS 0.0)
    eco: slew at row_manager.readers[322]$_SDFF_PN0_/SE 339.1 ps, wire5800 from L to SL
    eco: slew round 2, 1 cells one flavour faster, 8 pins over the limit at the slow corner, setup -5.6 ps (TNS -5.6), hold 3.2 ps (TNS 0.0)
    eco: shift hold 4.6 ps, 0 cells on shift hold paths under 3.0 ps

The pins over the slew limit are SE pins of ``row_manager.readers`` registers on the scan-enable net behind ``wire5800``, a buffer that the global route's repair placed; its wire sets the slew, so the faster flavours gained 1.3 ps. The remaining setup path is already in SLVT.

clean-5: sign-off
~~~~~~~~~~~~~~~~~

signoff-15, the run within ``make signoff`` (``--record``, 8 cores, 26 minutes), ends::

    SIGNOFF FAIL rxl_top (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.005589 ns (at least 0), gen_queue[3].slot_queue.storage.memory/rdata_out[10] to bank_arbiter.gen_channel[3].entry_valid$_SDFF_PN0_/D; 1 of 20072 endpoints miss, by 0.005589 ns in all
    fail slew/func/SS: 5 pins over; worst row_manager.readers[322]$_SDFF_PN0_/SE 0.3238 ns (at most 0.32), row_manager.readers[338]$_SDFF_PN0_/SE 0.3224 ns (at most 0.32)
    fail slew/func/FF: 8 pins over; worst row_manager.readers[322]$_SDFF_PN0_/SE 0.3381 ns (at most 0.32), row_manager.readers[338]$_SDFF_PN0_/SE 0.3366 ns (at most 0.32)

Both misses were added to the pending list after signoff-15. signoff-16, the same configuration on the same build with that list (6 cores, not recorded), ends::

    SIGNOFF OPEN rxl_top (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: clean-5 against clean-4
   :header-rows: 1

   * - Item
     - clean-4 (signoff-14)
     - clean-5 (signoff-15)
   * - setup, both modes
     - +8.2 ps at SS, +162.5 TT, +248.6 FF
     - -5.6 ps at SS (1 endpoint), +132.3 TT, +184.5 FF
   * - hold, func
     - +17.3 ps at SS, +14.5 TT, +4.1 FF
     - +4.6 ps at SS, +7.9 TT, +5.0 FF
   * - hold, shift
     - inputs +2.4 ps and outputs +3.5 ps at FF
     - inputs +6.7 ps and outputs +6.1 ps at FF
   * - SRAM inputs with the 10% check derate (flow session, both corners)
     - not derated
     - setup +21.2 ps at SS (``gen_queue[0]`` ``ren_in``), hold +8.3 ps at FF (``gen_queue[3]`` ``wen_in``), over the 2,240 input pins of the 12 macros
   * - signal slew
     - met, 305.8 ps at SS
     - 5 pins over at SS, 6 at TT, 8 at FF (323.8 / 327.5 / 338.1 ps)
   * - capacitance, clock slew
     - 18.2 fF, 49.5 ps at TT
     - 15.9 fF, 48.4 ps at TT
   * - mutants
     - 25 of 30, control 19 of 20
     - 26 of 30, control 19 of 20
   * - IR drop, power
     - VDD 2.01%, VSS 1.90%; 104.2 mW
     - VDD 2.00%, VSS 1.89%; 105.6 mW

Every other check passed: DRC deck, LVS, routing, equivalence (9,326 registers), gate-level simulation (24 of 24), parasitics, crossings (with the new synchronizers), clocks (sign-off's port skew on ``core_clk`` 32.7 ps at SS against 47.1), constraints, exceptions, coverage (lines 100%, branches 98.9%) and the RTL and bench checks. The bench's worst idle-channel latency is 9 cycles, now with the 144 cases of channels enabled again. The final database holds 54,588 standard cells and the 12 macros, 8,629.2 um2 of standard cells.

clean-5: the project's own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay now counts late arrivals, and the skew is the late arrival at one sink less the early arrival at another with the common path's pessimism removed (ac975b2, 74b3db4); the hold-buffer share counts the routing stage's hold mends. Measured on the final database, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - clean-4
     - clean-5
   * - Utilization, placed
     - at most 70%
     - 54.9%
     - 55.1%
   * - ``core_clk`` insertion delay, SS / FF
     - 350 ps
     - 306.2 / 223.1 ps (mean of early and late)
     - 314.9 / 227.2 ps (late)
   * - ``noc_clk`` insertion delay, SS / FF
     - 350 ps
     - 209.1 / 140.1 ps (mean of early and late)
     - 247.0 / 164.0 ps (late)
   * - Skew among unscheduled sinks, SS / FF
     - 80 ps
     - core 83.1 / 68.6, cfg 5.6 / 5.6, noc 24.1 / 20.7 ps (mean arrivals)
     - core 99.0 (fails) / 77.7, cfg 7.0 / 5.3, noc 38.8 / 30.9 ps (with derates); mean arrivals core 66.2 / 58.5
   * - Port-register spread, SS / FF
     - 20 ps
     - core 29.2 / 35.1 (fails), cfg 3.5 / 3.8, noc 15.8 / 13.5 ps
     - core 29.0 / 31.7 (fails), cfg 1.1 / 1.0, noc 11.5 / 10.5 ps
   * - Scheduled arrivals within 15 ps of plan
     - every figure
     - 175 of 210
     - 142 of 210 (banks 21 to 35 ps early at SS, bank arbiter registers 16 to 22 ps early at SS; queues within 8 ps)
   * - Hold buffers
     - under 10% of cell area
     - 8.5% (7,061 cells, holdN only)
     - 8.6% (7,285 cells, 742.2 um2, with the hold mends)
   * - SLVT share
     - at most 28%
     - 8.6%
     - 10.4%
   * - Clock slew, SS / FF (reported only)
     - none in the SDC
     - 153.8 / 153.4 ps
     - 116.5 / 113.2 ps at ``core_clk`` leaf buffers

The scan shift simulation of the final netlist passed (all 16 chains shift 200 bits; the sampling flops of the reset synchronizers are on chains, none at an end), and so did the four-state reset simulation (389 cycles, no unknown control output). ``make signoff`` ended ``signoff: failed: sign-off measurements``, since sign-off failed and the skew, the port-register spread and the offsets miss their limits. ``signoff run --early`` on clean-5's placed database passed its four checks. ``make check-views CHECK_THREADS=3`` on clean-5's views: the layout, abstract and netlist agree with the database, and the functional constraints read alone give every port slack within 2 ps of flat timing at SS and FF (worst setup -5.59 ps at SS, hold +4.55 ps at FF). The timing models fail as on clean-4 (1,282 port slacks more than 10 ps off at SS, 867 at FF), and the shift constraints read alone give +9.1 ps of hold at FF.

clean-4
-------

Run clean-4 is ``make FLOW_THREADS=8 signoff`` in a fresh clone of 2a52d69 with an empty ``build/``, from synthesis to GDS, with the tree stage's own tap for each macro (tap-1) and the ``cfg_clk`` lead of 10 ps (lead-1). While it routed, the ECO stage's slew step (651247e) and the derates of the timing views (7821d5a) were copied into the clone, before make reached those stages, so the first pass built what the flow of 7821d5a rebuilds. The clone then took 26efee1 and 73143b6, and ``make signoff`` ran twice more from the ECO stage, since nothing before it had changed. Its database is therefore what ``make signoff`` rebuilds at 73143b6.

Stage times: synthesis to placement 7 minutes, clock trees 25, global route with repair 36, detailed route 54, ECO 6 (also in the fourth pass, with the shift-mode step), finishing, views and constraints 13, sign-off 23.

Global route met the gate::

    route: core_clk worst setup slack 15.082158 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 304.793762 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 36.111225 ps against -50.0 ps: ok
    route: worst hold slack 8.911760254275768 ps against 0 ps: ok

Detailed routing ended with no violation; the wires are 791,424 um on M2 to M7 with 725,046 vias. Setup was met after routing for the first time, so the ECO stage swapped no cell for setup or hold; its slew step swapped three drivers one flavour faster::

    eco: routed worst setup slack 4.5 ps (TNS 0.0), hold slack 4.1 ps (TNS 0.0)
    eco: 4 pins within 10.0 ps of the slew limit at the slow corner
    eco: 3 cells one flavour faster for slew, 0 pins over the limit at the slow corner, setup 4.5 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)

clean-4: sign-off
~~~~~~~~~~~~~~~~~

signoff-12, the run within the first pass of ``make signoff`` (``--record``, 8 cores, 23 minutes), ends::

    SIGNOFF FAIL rxl_top (not signed off): 24 passed; failed: electrical; open: mutants, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``electrical`` failed only on its pending row, since no pin is over its slew limit any more. The one open slack item is the output hold in scan shift::

    fail output_hold/shift/FF: -0.002655 ns (at least 0), cfg_regs.axi_rresp[1]$_SDFFE_PN0P_/QN to axi_rresp[1]; 1 of 1225 endpoints miss, by 0.002655 ns in all

.. list-table:: Misses of clean-4 against clean-3
   :header-rows: 1

   * - Item
     - clean-3 (signoff-10)
     - clean-4 (signoff-12)
   * - setup, both modes
     - +4.9 ps at SS, +119.6 TT, +158.1 FF
     - +8.2 ps at SS, +162.5 TT, +248.6 FF
   * - hold, func
     - +17.9 ps at SS, +15.0 TT, +4.5 FF
     - +17.3 ps at SS, +14.5 TT, +4.1 FF
   * - hold, shift
     - outputs -9.3 ps at FF (21 of 1,225)
     - outputs -2.7 ps at FF (1 of 1,225, ``axi_rresp[1]``); met at SS (+17.3) and TT (+13.7)
   * - clock slew, TT
     - 52.1 ps
     - 49.5 ps
   * - signal slew
     - 4 pins at SS
     - met, 305.8 ps at most at SS
   * - capacitance
     - met
     - met, 18.2 fF at most against 23.0
   * - mutants
     - 25 of 30, control 19 of 20
     - 25 of 30, control 19 of 20

Every other check passed: DRC deck, LVS, routing, IR drop (VDD 2.01%, VSS 1.90%), equivalence, gate-level simulation (24 of 24), parasitics, power (104.2 mW at TT on the workload, of which 67.6 mW in the macros and 9.9 mW in the clock network), crossings, constraints, exceptions, clocks (sign-off's port skew on ``core_clk`` 39.4 ps at SS against 47.1) and the RTL, bench and coverage checks. The final netlist holds 54,755 placed cells and the 12 macros, 8,429.4 um2 of standard cells.

The clone then took 26efee1, whose ECO stage also times the shift mode, and ``make signoff`` ran again from the ECO stage (signoff-13). With both corners loaded in its session the step picked other port references than sign-off and slowed six cells on other paths; signoff-13 read the same -2.7 ps on ``axi_rresp[1]`` (shift-eco-1, ``runs/closure_trials.rst``). 73143b6 times that mode one corner a session, with the clock gates' enable condition taken out of the sequential libraries as sign-off does, and then reads sign-off's figure. The clone took it while the measurements of signoff-13's pass were still running, and the two passes ran side by side for 15 minutes and both rebuilt the ECO stage. Both were stopped, the ECO stage's outputs and everything after them were deleted, and ``make signoff`` ran once more from the ECO stage (the fourth pass)::

    eco: shift hold -2.7 ps, 42 cells on shift hold paths under 3.0 ps
    eco: shift round 1, 28 cells slowed, setup 4.5 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)
    eco: shift hold at fast, ingress.capture_valid$_SDFF_PN0_/D 2.4 ps
    eco: shift hold 2.4 ps, 0 cells on shift hold paths under 3.0 ps
    eco: 5_eco_candidate.odb timed in a session of its own: setup 4.5 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)

signoff-14, the run within the fourth pass (``--record``, 8 cores, 23 minutes), ends::

    SIGNOFF OPEN rxl_top (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at every corner: setup +8.2 ps at SS, +162.5 at TT and +248.6 at FF; hold in func +17.3, +14.5 and +4.1 ps; in scan shift the inputs' hold +2.4 ps at FF (``phy_valid`` into ``ingress.capture_valid``) and the outputs' hold +3.5 ps at FF (``axi_rvalid``), +21.8 at TT and +53.3 at SS. The ECO stage's shift step read the shift hold within 0.1 ps of sign-off. Every other figure is that of signoff-12. The mutants check is the only open item: 25 of 30 caught, control 19 of 20.

clean-4: the project's own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured on the database of the fourth pass, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - clean-3
     - clean-4
   * - Utilization, placed
     - at most 70%
     - 54.9%
     - 54.9%
   * - ``core_clk`` insertion delay, SS / FF
     - 350 ps
     - 299.8 / 215.6 ps
     - 306.2 / 223.1 ps
   * - ``noc_clk`` insertion delay, SS / FF
     - 350 ps
     - 209.9 / 140.6 ps
     - 209.1 / 140.1 ps
   * - Skew among unscheduled sinks, SS / FF
     - 80 ps
     - core 62.6 / 60.3, cfg 5.3 / 5.3, noc 23.5 / 20.1 ps
     - core 83.1 / 68.6 (fails at SS), cfg 5.6 / 5.6, noc 24.1 / 20.7 ps
   * - Port-register spread, SS / FF
     - 20 ps
     - core 25.6 / 29.3 (fails), cfg 3.3 / 3.6, noc 14.7 / 12.4 ps
     - core 29.2 / 35.1 (fails), cfg 3.5 / 3.8, noc 15.8 / 13.5 ps
   * - Scheduled arrivals within 15 ps of plan
     - every figure
     - 180 of 210
     - 175 of 210 (banks 0 to 3, 5 and 6 17 to 31 ps early, queues 2 and 3 24 to 35 ps late at SS)
   * - Hold buffers
     - under 10% of cell area
     - 8.5% (7,036 cells)
     - 8.5% (7,061 cells, 719.4 um2)
   * - SLVT share
     - at most 28%
     - 8.7%
     - 8.6%
   * - Clock slew, SS / FF (reported only)
     - none in the SDC
     - 130.1 / 127.9 ps
     - 153.8 / 153.4 ps at ``clkbuf_leaf_1_core_clk/A``

The tap of its own for each macro (tap-1) did not bring queues 2 and 3 within 15 ps of plan after routing, and the ``core_clk`` skew and port-register spread grew against clean-3; neither was diagnosed further in this run. The scan shift simulation of the final netlist passed (all 16 chains shift 200 bits), and so did the four-state reset simulation (389 cycles, no unknown control output). The fourth pass of ``make signoff`` ended ``signoff: failed: measurements``, since the skew, the port-register spread and the offsets miss their limits.

``signoff run --early`` on clean-4's placed database passes its four checks. ``make check-views CHECK_THREADS=2`` on the views of the fourth pass: the layout, abstract and netlist agree with the database, and the functional constraints read alone give every port slack within 2 ps of flat timing at SS and FF. The timing models fail on the outputs' hold alone but for three ``noc_in`` setup slacks at SS (1,278 port slacks more than 10 ps off at SS, 661 at FF; ``runs/handoff_views.rst``), and the shift constraints read alone give -9.4 ps of hold at FF, because they count every port from one register for both corners. No ``--release`` run was made.


clean-3
-------

Run clean-3 is ``make FLOW_THREADS=8 signoff`` in a fresh clone with an empty ``build/``, from synthesis to GDS, the full sign-off run in both modes (signoff-10), the project's measurements, the scan shift simulation and the four-state reset check. It started at 2cb3446 and was stopped twice in its tree stage, at 2cb3446 and at 3ad819a, when the stage's own report showed a ``noc_clk`` leaf that set the whole tree late (``runs/closure_trials.rst``, rehang-1). Each time the clone took the new commit and make started again from the tree stage, since synthesis, floorplan and placement had not changed. Its database is therefore what ``make signoff`` rebuilds at 5dbe12f. Since then the flow has changed in the tree stage only (a0d9760, tap-1).

Stage times: synthesis to placement 10 minutes, clock trees 28, global route with repair 40, detailed route 57 (the router 53), ECO 6, finishing, views and constraints 10, sign-off 23.

Global route met the gate for detailed routing with positive setup on every clock, the first build to do so::

    route: core_clk worst setup slack 9.605983 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 289.251068 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 21.505575 ps against -50.0 ps: ok
    route: worst hold slack 7.671807664268556 ps against 0 ps: ok

Hold repair inserted 3,315 cells and ended at +15.0 ps, and the second slew and setup pass after it added 21 buffers and swapped two cells. Detailed routing ended with no violation, so the clock pins, now on tracks of their own, no longer leave the five spacing markers of clean-2. The wires are 787,400 um on M2 to M7 with 719,514 vias. The ECO stage then closed setup with 12 swaps to SL::

    eco: routed worst setup slack -26.8 ps (TNS -40.8), hold slack 4.5 ps (TNS 0.0)
    eco: 5_eco_candidate.odb timed in a session of its own: setup 3.2 ps (TNS 0.0), hold 4.5 ps (TNS 0.0)
    eco: 5_eco.odb holds the swaps

clean-3: sign-off
~~~~~~~~~~~~~~~~~

signoff-10, the run within ``make signoff`` (``--record``, 8 cores, 23 minutes), ends::

    SIGNOFF FAIL rxl_top (not signed off): 23 passed; failed: slack, clocks, electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Four of its failures are pending rows with nothing left under them (setup, hold, clock slew at TT and capacitance all pass now). The other misses are in the table.

.. list-table:: Misses of clean-3 against clean-2
   :header-rows: 1

   * - Item
     - clean-2 (signoff-8)
     - clean-3 (signoff-10)
   * - setup, both modes
     - -68.4 ps at SS (12 endpoints)
     - met: +4.9 ps at SS, +119.6 TT, +158.1 FF
   * - hold, func
     - -5.6 ps at SS, -1.7 TT, -2.7 FF
     - met: +17.9 ps at SS, +15.0 TT, +4.5 FF
   * - hold, shift
     - -18.8 ps at SS (inputs), -66.7 ps (outputs)
     - inputs met; outputs -9.3 ps at FF (21 of 1,225, ``axi_rresp`` and ``axi_rdata``), met at SS and TT
   * - clock slew, TT
     - 90.2 ps, 4 pins
     - met, 52.1 ps at most
   * - signal slew
     - 60 pins at SS, 19 TT, 15 FF
     - 4 pins at SS, none at TT or FF: ``hold17214/Y`` (333 ps) and ``hold18242/Y`` (322 ps) and the ``noc_pipe.stage_one_data`` D pins they drive
   * - capacitance
     - 1 pin
     - met
   * - mutants
     - 25 of 30, control 19 of 20
     - 25 of 30, control 19 of 20

The shift-mode output hold is what is left of clean-2's -66.7 ps. The tree stage delays the ``cfg_clk`` root only to 40 ps before the mean ``core_clk`` arrival, to keep the setup of the synchronous paths from ``cfg_clk`` into ``core_clk``; sign-off reads the ``cfg_clk`` registers 81 ps before the ``core_clk`` mean at SS and 65 ps at FF. The two slew pins are hold cells at ``noc_in`` inputs that still drive long wires after the second slew repair at global route. Every other check passed: DRC deck, LVS, routing, IR drop (2.01%), equivalence, gate-level simulation (24 of 24), parasitics, power (104.1 mW at TT on the workload, of which 67.6 mW in the macros and 9.8 mW in the clock network), crossings, constraints, exceptions and the RTL, bench and coverage checks. The final netlist holds 54,675 placed cells and the 12 macros, 8,420.8 um2 of standard cells.

clean-3: the project's own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - clean-2
     - clean-3
   * - Utilization, placed
     - at most 70%
     - 55.2%
     - 54.9%
   * - ``core_clk`` insertion delay, SS / FF
     - 350 ps
     - 400.8 / 273.8 ps (fails at SS)
     - 299.8 / 215.6 ps
   * - ``noc_clk`` insertion delay, SS / FF
     - 350 ps
     - 247.0 / 168.0 ps
     - 209.9 / 140.6 ps
   * - Skew among unscheduled sinks, SS / FF
     - 80 ps
     - core 80.8 / 61.5 (fails at SS), cfg 5.1 / 4.9, noc 38.9 / 36.9 ps
     - core 62.6 / 60.3, cfg 5.3 / 5.3, noc 23.5 / 20.1 ps
   * - Port-register spread, SS / FF
     - 20 ps
     - core 24.7 / 14.5, cfg 2.6 / 2.5, noc 24.1 / 21.3 ps
     - core 25.6 / 29.3 (fails), cfg 3.3 / 3.6, noc 14.7 / 12.4 ps
   * - Scheduled arrivals within 15 ps of plan
     - every figure
     - 181 of 210
     - 180 of 210 (six banks 17 to 30 ps early, queues 2 and 3 26 to 36 ps late at SS)
   * - Hold buffers
     - under 10% of cell area
     - 8.1%
     - 8.5% (7,036 cells, 716.8 um2)
   * - SLVT share
     - at most 28%
     - 9.0%
     - 8.7%
   * - Clock slew, SS / FF (reported only)
     - none in the SDC
     - 97.7 / 94.9 ps
     - 130.1 / 127.9 ps at ``clkbuf_leaf_1_core_clk/A``

The scan shift simulation of the final netlist passed (all 16 chains shift 200 bits), and so did the four-state reset simulation (389 cycles, no unknown control output). ``make signoff`` ended ``signoff: failed: sign-off measurements``, because signoff-10 failed and the port-register spread and the scheduled offsets miss their limits.

signoff-11, the full sign-off run on the same build with the pending list rewritten from signoff-10 (``--record``, 6 cores, 27 minutes), ends::

    SIGNOFF OPEN rxl_top (not signed off): 24 passed; open: mutants, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --early`` on clean-3's placed database passes its four checks (placement, exceptions, constraints, SDC). No ``--release`` run and no view check ran on clean-3.

Release 1.0 (clean-2)
---------------------

Run clean-2 is ``make FLOW_THREADS=8 signoff`` in a fresh clone of 5d3d1e9 with an empty ``build/``, from synthesis to GDS, the full sign-off run in both modes (signoff-8), the project's measurements, the scan shift simulation and the four-state reset check. Two earlier starts in the same session were stopped before detailed routing and left nothing: one at 43214bb in the tree stage, once the routing stage's margins were found (54bf6ea), and one at 54bf6ea in global routing, once the balancing ladder was found to cause almost every clock-slew miss (5d3d1e9, ``runs/closure_trials.rst``).

Stage times, beside trials at 3 and 4 threads on the same machine: synthesis to placement 10 minutes, clock trees 34, global route with repair 64 (25 of them in hold repair with its 15 ps margin), detailed route 93, ECO 6, finishing, views and constraints 10, sign-off 24.

Global route met the gate for detailed routing, so no override was used in the stage itself (``make signoff`` still passes ``ROUTE_GATE=report``)::

    route: core_clk worst setup slack -21.308510 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 192.390274 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack -13.354428 ps against -50.0 ps: ok
    route: worst hold slack 9.313494457341632 ps against 0 ps: ok

Setup repair had reached +10.8 ps. Hold repair found 3,184 endpoints under its 15 ps margin (worst -38.8 ps) and ended at +9.3 ps; the cells it added and their legalization took setup back to -21.3 ps. No endpoint was left for the delay-cell mend.

Detailed routing ended after 64 iterations with 5 Metal Spacing violations on M6, each between a clock port's wire and its neighbour at the west edge (``cfg_clk`` and ``scan_out[13]``, ``core_clk`` and ``scan_out[0]`` and ``scan_out[1]``, ``noc_clk`` and ``test_mode`` and ``scan_en``), where the clock nets' double-spacing rule meets pins placed at the minimum pitch. Sign-off's routing check reads no violation in the written layout (``rules: 0 violations``), and its DRC deck passed on the 80 of the die's 396 windows that it ran. The wires are 834,941 um on M2 to M7 (M2 128,802, M3 192,613, M4 162,374, M5 105,548, M6 153,569, M7 92,035) with 759,263 vias.

The ECO stage read the routed timing and swapped 70 cells to SL::

    eco: routed worst setup slack -71.0 ps (TNS -234.3), hold slack 0.3 ps (TNS 0.0)
    eco: 5_eco_candidate.odb timed in a session of its own: setup -60.4 ps (TNS -71.1), hold 0.3 ps (TNS 0.0)
    eco: the swaps do not improve timing; 5_eco.odb is the routed database unchanged

The swaps gained 10.6 ps of setup, but the stage compares hold without tolerance and the swaps moved it by a fraction of a ps, so it kept the routed database. That test was wrong. Since release 1.0 the stage keeps a candidate whose hold stays met or within 0.05 ps, and gives a copied routed database the current file time. Run on a copy of clean-2's routed database at 3 threads, the corrected stage kept the swaps (eco-17)::

    eco: 5_eco_candidate.odb timed in a session of its own: setup -60.4 ps (TNS -71.1), hold 0.3 ps (TNS 0.0)
    eco: 5_eco.odb holds the swaps

No sign-off ran on that database.

Release 1.0: sign-off
---------------------

signoff-8, the run within ``make signoff`` (``--record``, 8 cores, 24 minutes), ends::

    SIGNOFF FAIL rxl_top (not signed off): 23 passed; failed: clocks, electrical; open: mutants, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only because the two pending rows for the port-register skew of ``core_clk`` and ``cfg_clk`` had nothing left under them, and ``electrical`` because one capacitance miss had no row. The pending list was rewritten from signoff-8, and the full run repeated on the same build (signoff-9, below).

.. list-table:: Misses of clean-2 against clean-1
   :header-rows: 1

   * - Item
     - clean-1 (signoff-6)
     - clean-2 (signoff-8)
     - Worst path or pin on clean-2
   * - setup, func
     - -204.8 ps at SS (268 endpoints), -132.9 TT, -96.0 FF
     - -68.4 ps at SS (12 endpoints, 0.22 ns in all), met at TT and FF
     - ``noc_in_data[192]`` to ``noc_pipe.stage_one_data[192]`` through ``hold17082``, a delay cell of hold repair that drives the whole wire (547 ps of slew); on ``core_clk`` -19.2 ps into ``row_manager.freed_group[7]``
   * - hold, func
     - -85.3 ps at FF (469 endpoints)
     - -5.6 ps at SS, -1.7 TT, -2.7 FF (1 endpoint)
     - ``phy_data[896]`` to ``ingress.capture_data[896]``
   * - hold, shift
     - -104.5 ps at FF (478)
     - -18.8 ps at SS, -13.4 TT, -12.3 FF (up to 6)
     - ``phy_data[896]`` to ``ingress.capture_data[896]``
   * - removal, shift
     - -100.8 ps at SS
     - met
     - 
   * - output hold, shift
     - -40.7 ps at FF (575 ``noc_out``)
     - -66.7 ps at SS (29), -60.8 TT (69), -61.6 FF (417)
     - ``cfg_regs.axi_rdata[5]`` to ``axi_rdata[5]``
   * - port-register skew
     - ``core_clk`` 139.0 ps, ``cfg_clk`` 108.6 ps
     - met
     - 
   * - clock slew, TT
     - 827.7 ps, 438 of 9,322 clock pins
     - 90.2 ps, 4 of 9,324
     - ``noc_pipe.out_data[293]``, one ``noc_clk`` leaf
   * - signal slew
     - 866 pins at SS, 206 TT, 205 FF
     - 60 pins at SS, 19 TT, 15 FF
     - ``output13344/A`` (569 ps), ``noc_pipe.stage_one_data[192]/D`` (552 ps)
   * - capacitance
     - none
     - 1 pin, 23.38 fF at SS (limit 23.04)
     - ``hold17082/Y``, the same delay cell
   * - mutants
     - 26 of 30 (signoff-7)
     - 25 of 30, control 19 of 20
     - the five survivors of the pending list

Every other check passed: DRC deck, LVS (no open or short in 57,590 nets), routing, IR drop (VDD 2.00%, VSS 1.89%), equivalence (1,225 outputs, 9,324 registers), gate-level simulation (24 of 24), parasitics, power (105.1 mW at TT on the workload, of which 67.7 mW in the macros, 10.4 mW in the clock network and 1.7 mW leakage), crossings, constraints, exceptions and the RTL, bench and coverage checks. The final netlist holds 54,563 placed cells and the 12 macros, 8,544.0 um2 of standard cells, 58.5% of the core.

Release 1.0: the project's own scripts
--------------------------------------

``make signoff`` then ran the measurements on the final database with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - clean-1
     - clean-2
   * - Utilization, placed
     - at most 70%
     - 54.8%
     - 55.2%
   * - ``core_clk`` insertion delay, SS / FF
     - 350 ps
     - 459.9 / 365.4 ps
     - 400.8 / 273.8 ps (fails at SS)
   * - ``noc_clk`` insertion delay, SS / FF
     - 350 ps
     - 148.9 / 115.3 ps
     - 247.0 / 168.0 ps
   * - Skew among unscheduled sinks, SS / FF
     - 80 ps
     - core 203.8 / 188.9, cfg 194.9 / 221.4 ps
     - core 80.8 / 61.5 (fails at SS), cfg 5.1 / 4.9, noc 38.9 / 36.9 ps
   * - Port-register spread, SS / FF
     - 20 ps
     - core 132.1 / 133.1, cfg 108.1 / 132.5 ps
     - core 24.7 / 14.5, cfg 2.6 / 2.5, noc 24.1 / 21.3 ps (core at SS and noc fail)
   * - Scheduled arrivals within 15 ps of plan
     - every figure
     - 153 of 210
     - 181 of 210 (the eight banks 17 to 38 ps early at SS)
   * - Hold buffers
     - under 10% of cell area
     - 10.1%
     - 8.1% (6,822 cells, 695.1 um2)
   * - SLVT share
     - at most 28%
     - 13.6%
     - 9.0%
   * - Clock slew, SS / FF (reported only)
     - none in the SDC
     - 826.6 / 837.9 ps
     - 97.7 / 94.9 ps

The four-state reset simulation passed (389 cycles, no unknown control output). The scan shift step did not run within ``make signoff``: its target depends on the final netlist, and make found the ECO stage's database older than the stage's record, because the stage had copied the routed database with ``file copy``, which keeps the source's time, when it dropped its swaps. Make started the ECO stage again during signoff-9, and the step was stopped before anything was written. The same command then ran by hand on the same netlist (``tests/scan_shift/run.sh build/flow/6_final.v build/flow/scan_chains.txt build/flow/scan_shift``) and passed: all 16 chains shift 200 bits. ``make signoff`` therefore ended ``signoff: failed: sign-off measurements scan-shift``.

signoff-9, the full sign-off run on the same build with the pending list rewritten from signoff-8 (``--record``, 6 cores), ends::

    SIGNOFF OPEN rxl_top (not signed off): 23 passed; open: mutants, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/rxl_top.toml --release`` on the same build (release-1, 5 cores, beside signoff-8 and with its pending list), ends::

    SIGNOFF FAIL rxl_top (not signed off): 24 passed; failed: mutants, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It read the pending list of signoff-8, so ``clocks`` also failed on the two port-skew rows with nothing left under them, and ``electrical`` on the capacitance miss. With ``--release`` the open items fail, as the release bars require. ``record`` passed: every main figure lies within 2% of ``runs/signoff.csv`` as signoff-8 wrote it.

clean-1
-------

Run clean-1 is ``make signoff`` in a fresh clone of the repository with an empty ``build/`` (``FLOW_THREADS=8 SIGNOFF_THREADS=8``, the defaults), from synthesis to GDS, the full sign-off run in both modes, the project's measurements, the scan shift simulation and the four-state reset check.

clean-1: what was run
~~~~~~~~~~~~~~~~~~~~~

* The clone was made at bb6529c. Before its ECO stage began, it was brought forward (fast-forward only) to edb44c9, whose only changes to files that stages read are in ``flow/eco.tcl`` (the threshold-voltage swap ECO, see ``runs/route_first.rst``) and in ``mk/backend.mk`` (the hand-off target, below). Every stage from synthesis to the ECO's input ran with the files of bb6529c, which are equal in content to those of edb44c9.
* The first invocation built every stage and stopped after the timing views: the hand-off target named a measurement target that does not exist (``No rule to make target 'measure-offsets', needed by 'handoff'``), since make had read its rules at bb6529c. That target was corrected in c9b0031. A second ``make signoff`` in the same clone rebuilt nothing (every stage record matched its inputs) and ran sign-off with ``--record`` (signoff-6), the measurements, the scan shift simulation and the reset check. It ended ``signoff: failed: sign-off measurements``.
* signoff-6 failed on the pending list, which then held route-3's rows: two rows whose items pass on clean-1 and one item no row named. The pending list was rewritten from signoff-6 (commit 3a08c95) and the full sign-off run repeated on the same build with ``--record`` (signoff-7).

Stage times (first invocation, beside other runs on the same machine): synthesis to placement 9 minutes, clock trees 19, global route with repair 77, detailed route 84 (77 in the router), ECO 10, finishing and views 9.

clean-1: not a repeat of route-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clean-1 does not reproduce route-1. Synthesis gives route-1's netlist but for the source paths in its attributes, and floorplan, power grid, scan swap, global placement and chain stitching give databases equal to route-1's byte for byte, but ``3_place.odb`` differs from its first repair on: route-1 was built with 6 threads up to the clock trees, 12 at global route and 8 in detailed route, and clean-1 with 8 throughout. Global route then read -282.3 ps setup and -114.3 ps hold after repair (route-1: -259.1 and -61.2).

clean-1: results
~~~~~~~~~~~~~~~~

::

    route: 0 routing violations left
    Design area 21003 um^2 59% utilization.
    eco: routed worst setup slack -261.5 ps (TNS -35452.9), hold slack -85.3 ps (TNS -16097.9)
    eco: 1610 cells swapped to SL for setup; 103 swaps undone for hold
    eco: hold round 1 undone, setup -204.8 ps (TNS -18846.4), hold -85.3 ps (TNS -16092.4)
    eco: 58478 nets keep their routed wires unchanged
    eco: 5_eco_candidate.odb timed in a session of its own: setup -204.8 ps (TNS -16768.6), hold -85.3 ps (TNS -16137.7)

Detailed routing ended clean after 51 iterations with no antenna violation: 949,225 um of wire on M2 to M7 (M2 153,012, M3 253,569, M4 174,601, M5 154,109, M6 136,486, M7 77,444) and 743,278 vias. The final netlist holds 55,489 standard cells and the 12 macros, 8,645.1 um2 of standard cells by sign-off's count.

Sign-off, signoff-6 (``--record``, 8 cores, 25 minutes)::

    SIGNOFF FAIL rxl_top (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's work area, where the locked copy of the limits is not at hand; ``record`` is not applicable to a run that records. The three failed checks failed only on the pending list: ``nothing fails under the pending row rxl_top:slack:output_setup/func/*`` and ``rxl_top:electrical:capacitance/*``, and ``port_skew/func/*/cfg_clk`` had no row. Every other check passed: DRC deck, LVS (no open or short in 56,952 nets, every wire in the GDS), routing, IR drop (VDD 2.03%, VSS 1.99%), equivalence, gate-level simulation, parasitics, power (106.2 mW at TT), crossings, constraints and the RTL checks.

The items that fail, from signoff-6, each now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Worst path or pin
   * - setup, func
     - -204.8 ps at SS (268 endpoints, 15.5 ns in all), -132.9 at TT (57), -96.0 at FF (26)
     - bank 1 ``rd_out[26]`` to ``gen_channel[0].egress_channel.gen_entry[1].slot[26]``
   * - hold, func
     - -85.3 ps at FF (469 endpoints), -45.7 at TT, -41.5 at SS
     - ``cfg_regs.channel_enable[2]`` to ``cfg_regs.channel_limit[20]`` (scan input) at FF
   * - hold, shift
     - -104.5 ps at FF (478), -48.0 at TT, -41.5 at SS
     - ``axi_araddr[3]`` to ``cfg_regs.axi_rdata[3]`` at FF
   * - removal, shift
     - -100.8 ps at SS, -84.1 at TT, -76.1 at FF (4 of 4)
     - ``core_rst_n`` to ``core_reset_sync.first_stage``: the port is timed against a ``core_clk`` register behind a clock gate reached at 280 ps at SS, the synchronizer's clock arrives at 369 ps
   * - output hold, shift
     - -40.7 ps at FF (575 outputs), -35.7 at TT, -29.6 at SS
     - ``noc_out_data[411]``
   * - port-register skew, ``core_clk``
     - 139.0 ps at SS (limit 47.1; 152 of 1,733), 134.0 at TT, 134.7 at FF
     - ``gen_channel[3].egress_channel.next_tag[3]``
   * - port-register skew, ``cfg_clk``
     - 108.6 ps at SS (limit 94.1; 14 of 68), 122.5 at TT, 133.1 at FF
     - ``cfg_regs.write_response_valid``
   * - clock slew, TT
     - 827.7 ps (limit 60), 438 of 9,322 clock pins
     - ``cfg_regs.write_response_valid``
   * - signal slew
     - 866 pins over 320 ps at SS, 206 at TT, 205 at FF
     - the ``cfg_clk`` pins of ``cfg_regs`` (0.83 ns) and long routed wires

signoff-7, the full run repeated on the same build with the rewritten pending list (``--record``, 8 cores, 26 minutes), ends::

    SIGNOFF OPEN rxl_top (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of signoff-6, and ``runs/signoff.csv`` holds them (``setup_slack_ns`` -0.204783, ``hold_slack_ns`` -0.104539, ``cell_area_um2`` 8,645.1, ``wire_length_um`` 949,225, ``power_mw`` 106.2). Its mutant run caught 26 of 30 and 19 of 20 control mutants; the control survivor is ``bank_arbiter.read_valid[2]`` stuck at 1 (listed in the README).

A third ``make signoff`` in the same clone, brought to c3f8ea7 (the rewritten pending list and records; ``SIGNOFF_THREADS=6``), rebuilt nothing again and ran every step at that commit: its sign-off run ends ``SIGNOFF OPEN rxl_top (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` and records the same ``runs/signoff.csv``; the measurements give the figures below and fail, so the target ends with ``signoff: failed: measurements``.

The project's own scripts in the second and third invocations (equal figures): utilization 54.8% (pass); insertion delay ``core_clk`` 459.9 ps at SS and 365.4 ps at FF (fail, limit 350), ``noc_clk`` 148.9 and 115.3 ps; skew ``core_clk`` 203.8 / 188.9 ps and ``cfg_clk`` 194.9 / 221.4 ps at SS / FF (fail, limit 80), ``noc_clk`` 26.4 / 25.9; port-register spread ``core_clk`` 132.1 / 133.1 ps and ``cfg_clk`` 108.1 / 132.5 ps (fail, limit 20), ``noc_clk`` 15.8 / 15.4; 57 of 210 scheduled-arrival figures more than 15 ps from plan (bank 4 by 110.0 ps at SS; 17 grant-select, 14 bank, 10 queue and 10 replay-tracker figures); hold buffers 10.1% of the standard-cell area (fail, limit 10); SLVT 13.6% (pass); clock slew 826.6 ps at SS and 837.9 ps at FF at ``cfg_regs.write_response_valid`` (reported only: the SDC sets no limit). The scan shift simulation of ``6_final.v`` passes (all 16 chains shift 200 bits) and so does the four-state reset simulation (385 cycles, no unknown control output).

clean-1: reading
~~~~~~~~~~~~~~~~

clean-1 is worse than route-3 in setup, hold and every clock-tree figure, with the same flow files (its shift-mode removal and output hold, and the AXI4-Lite output setup, are better), because the placement repair with 8 threads gave a different netlist, and every later stage amplified it: more hold buffers at global route (10.1% of the area), a longer ``core_clk`` tree, and ``cfg_clk`` branches with longer wires. The flow's result therefore depends on the thread count by tens of picoseconds to a hundred, which no stage judges. ``make signoff`` at the defaults is what the repository rebuilds; route-3 is the best database made here, and is not what a rebuild gives.
