Runs
====

Every flow stage runs at 8 threads (``FLOW_THREADS`` in the Makefile), in CI's placement, in ``make signoff`` and in every run recorded from clean-1 on, because the placer, the tree builder and the routers give different results at different thread counts. route-1 and route-3 ran their stages at 6, 12 and 8 threads, and ``make`` does not rebuild them, so the figures of the README and the pending list come from clean-1 and later runs only. Up to e13c434 the result also followed the checkout path and the environment, and since 12fc7b4 two checkouts gave equal databases stage by stage as far as they were compared (``reproducibility.rst``). Release 1.0 is clean-2, and rep-8 is the latest rebuild.

One row for each run that reached a stage worth keeping. WNS and TNS are setup at the slow corner on ``core_clk`` (the worst clock), with ideal clocks before the tree. Hold is the worst hold slack at the fast corner once the tree exists. Cells are the placed standard cells without taps and macros. Each run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - trial-1
     - 91669c3
     - 3_place
     - -117.5
     - -1752.1
     - not run
     - not run
     - not run
     - 19685.8
     - 45526
     - trial_placement.rst
   * - trial-2
     - 450da4a
     - 3_place
     - +11.3
     - 0
     - not run
     - not run
     - not run
     - 19571.4
     - 44760
     - trial_placement.rst
   * - trial-3
     - 28a89dc
     - 3_place, trial global route
     - +10.8
     - 0
     - not run
     - 0
     - not run
     - 19592.0
     - 44869
     - floorplan.rst
   * - cts-1
     - 28a89dc
     - 4_cts
     - -38.6
     - -38.6
     - +2.35
     - not run
     - not run
     - 20653
     - not counted
     - cts_first.rst
   * - trial-4
     - 8e8b7d0
     - 3_place
     - +10.8
     - 0
     - not run
     - not run
     - not run
     - 19592.0
     - 51237 with taps
     - cts_second.rst
   * - cts-2
     - 8e8b7d0 with the clock-tree changes of a55db87
     - 4_cts, diagnostic global route
     - +7.75
     - 0
     - -0.61
     - 5630 after 5 rounds
     - not run
     - 20408
     - not counted
     - cts_second.rst
   * - trial-5
     - a55db87
     - 3_place
     - -139.0
     - -552.0
     - not run
     - not run
     - not run
     - not counted
     - not counted
     - cts_second.rst
   * - cts-3
     - a55db87 with the leaf hanging of the next commit
     - 4_cts, diagnostic global route
     - +7.37
     - 0
     - -0.14
     - 5822 after 5 rounds
     - not run
     - not counted
     - not counted
     - cts_second.rst
   * - trial-6
     - fd5f470
     - 3_place
     - -122.9
     - -1102.2
     - not run
     - not run
     - not run
     - not counted
     - not counted
     - cts_second.rst
   * - cts-4
     - fd5f470
     - 4_cts, global route failed
     - +7.13
     - 0
     - -0.30
     - 11784 after 50 rounds
     - not run
     - not counted
     - not counted
     - cts_second.rst
   * - trial-7
     - 005ad7a
     - 3_place
     - -122.9
     - -1102.2
     - not run
     - 1853 after 5 rounds, none at the west edge
     - not run
     - not counted
     - not counted
     - cts_second.rst
   * - cts-5
     - 005ad7a
     - 4_cts
     - +2.78
     - 0
     - +0.36
     - not run
     - not run
     - not counted
     - not counted
     - cts_second.rst
   * - groute-5
     - 005ad7a
     - 5_groute, stopped at its report before writing the database
     - -259.05
     - -37555.7
     - -61.19
     - 0
     - not run
     - not counted
     - not counted
     - cts_second.rst
   * - groute-6
     - df17a14
     - 5_groute, stopped at its gate
     - -259.05
     - -37555.7
     - -61.19
     - 0
     - not run
     - not counted
     - not counted
     - cts_second.rst
   * - groute-7
     - 8306571 with the bank offsets and second repair of route_first.rst
     - 4_cts and 5_groute in a separate work tree, stopped in the second repair
     - -437.9
     - not counted
     - not counted
     - not counted
     - not run
     - not counted
     - not counted
     - route_first.rst
   * - route-1
     - 8306571 (route), 83859e0 (finish)
     - 5_route, then 6_final and GDS without ECO
     - -225.86
     - -17435.1
     - -52.87
     - 0
     - 0
     - 20823 (with macros)
     - 53925
     - route_first.rst
   * - eco-1
     - 8306571
     - 5_eco, stopped by RSZ-0074
     - -225.9
     - not counted
     - -52.9
     - not run
     - not run
     - not counted
     - not counted
     - route_first.rst
   * - eco-2
     - 8306571 with setup repair by sizing only (uncommitted then, see record)
     - 5_eco, router crashed
     - -139.5 before rerouting
     - -8274.6 before rerouting
     - +1.3 before rerouting
     - not run
     - not run
     - not counted
     - not counted
     - route_first.rst
   * - eco-3
     - 98c7caa
     - 5_eco, every net rerouted; set aside
     - -539.13
     - -203137.5
     - -128.17
     - 0
     - 0
     - 20878 (with macros)
     - not counted
     - route_first.rst
   * - eco-4
     - dad5439 without its incremental global route
     - 5_eco, crashed in the first swap (signal 11)
     - -225.9
     - not counted
     - -52.9
     - not run
     - not run
     - not counted
     - not counted
     - route_first.rst
   * - eco-5
     - dad5439 without held delay cells
     - 5_eco, stopped by its own check (a delay cell swapped for a buffer)
     - -139.5 by the repair's count
     - not counted
     - not counted
     - not run
     - not run
     - not counted
     - not counted
     - route_first.rst
   * - route-2
     - dad5439 (ECO), 3362120 (finish)
     - 6_final with 349 threshold-voltage swaps; 908 nets open at sign-off, withdrawn
     - -72.4 (nets without wires)
     - -1666.0
     - -51.86
     - not run
     - 908 open nets (signoff-3)
     - not counted
     - not counted
     - route_first.rst
   * - eco-7
     - 4d199c3
     - 5_eco and 6_final of route-1 with 1,145 cells swapped to SL; patches lost in the ECO's extraction (signoff-4)
     - -135.1
     - -9888.4
     - -52.9
     - not run
     - 8,906 routing-check and 17,800 V1 enclosure findings, 4 shapes missing from the GDS (signoff-4)
     - 8465.6
     - 53925
     - route_first.rst
   * - route-3
     - edb44c9 (ECO eco-8)
     - 6_final: route-1's routed database with the ECO's 1,145 swaps to SL, extracted in a session of its own
     - -135.1
     - -9888.4
     - -52.9
     - 0
     - 0 (signoff-5: routing, DRC deck and LVS pass)
     - 8465.6
     - 53925
     - route_first.rst
   * - clean-1
     - bb6529c, brought to edb44c9 before its ECO stage (``make signoff`` in a fresh clone, 8 threads)
     - 6_final, sign-off in both modes (signoff-6, signoff-7), measurements, scan shift, reset check
     - -204.8
     - -16768.6
     - -85.3 (func), -104.5 (shift, sign-off)
     - 0
     - 0 (signoff-6: routing, DRC deck and LVS pass)
     - 8645.1
     - 55489
     - clean_rebuild.rst
   * - e7
     - e13a244 with the tree of 76f46f9 and the banks at 0
     - 4_cts and trial global route, 6 threads
     - -553.0 (trial route, no repair)
     - -261033
     - -154.6
     - 0
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - e8
     - 76f46f9 at 6 threads
     - 4_cts and trial global route, 6 threads
     - -441.2 (trial route, no repair)
     - -220444
     - -143.0
     - 0
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - e9
     - e8 with the router options of 76f46f9
     - trial global route of e8, 6 threads
     - -103.3 (trial route, no repair)
     - -1458.6
     - -14.7
     - 0
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - e10
     - 70b2855 on e8's tree
     - 5_groute with repair, 8 threads
     - -64.4
     - -240.7
     - -6.4
     - 0
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - groute-8
     - ac2e1ba (``make groute`` at 8 threads)
     - 5_groute with repair; the gate stopped detailed routing on hold
     - +11.8
     - 0
     - -8.2
     - 0
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - route-4
     - 70b2855 on e8's tree (e10's global routes)
     - 5_route with ROUTE_GATE=report, extracted and timed
     - -77.7
     - -352.7
     - -11.8
     - 0
     - 5 Metal Spacing
     - not counted
     - not counted
     - closure_trials.rst
   * - hold-mend-1, hold-margin-1, slew-margin-1
     - 54bf6ea (sessions on groute-8's global routes)
     - 5_groute, repair commands one at a time, not routed
     - +11.8
     - 0
     - +4.2 / +9.0 / -8.1
     - not run
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - clock-slew-1
     - 5d3d1e9 (tree stage at 4 threads on groute-8's placement)
     - 4_cts
     - -95.4
     - -3799.0
     - -5.2
     - not run
     - not run
     - 20518
     - not counted
     - closure_trials.rst
   * - clean-2 (release 1.0)
     - 5d3d1e9 (``make signoff`` in a clean clone at 8 threads)
     - 6_final, signoff-8 and signoff-9, release-1
     - -19.2 (``noc_clk`` -68.4)
     - -217.5 (every clock)
     - -5.6 func, -18.8 shift
     - 0
     - 0 in sign-off (the router's report: 5 Metal Spacing)
     - 8544.0
     - 54563
     - clean_rebuild.rst
   * - hold-setup-1
     - 5d3d1e9's routing stage on groute-tree-4's database (4 threads)
     - 5_groute, repair repeated
     - +10.2
     - 0
     - +5.4
     - not read
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - clean-3
     - 5dbe12f (``make signoff`` in a clean clone at 8 threads)
     - 6_final, signoff-10 and signoff-11
     - +4.9
     - 0
     - +4.5 func, -9.3 shift (output hold at FF)
     - 0
     - 0 in sign-off and in the router's report
     - 8420.8
     - 54675
     - clean_rebuild.rst
   * - tap-1, groute-tap-1
     - a0d9760 (tree stage and global route at 4 threads on clean-3's placement)
     - 5_groute
     - +26.7
     - 0
     - +8.7
     - 0
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - lead-1, groute-lead-1
     - tap-1 with the cfg_clk lead of 10 ps (tree stage and global route at 8 threads on clean-3's placement)
     - 5_groute
     - +36.0
     - 0
     - +6.8
     - 0
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - slew-eco-1
     - 651247e's ECO stage at 4 threads on clean-3's routed database
     - 5_eco
     - +3.2 (ECO timer)
     - 0
     - +4.5 (ECO timer)
     - 0
     - wires unchanged
     - not counted
     - not counted
     - closure_trials.rst
   * - ports-1
     - c72bba3 with the port registers steered to their mean (not committed), tree stage at 6 threads on clean-3's placement, stopped in the early-leaf step
     - none written
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - not counted
     - closure_trials.rst
   * - shift-eco-1
     - 26efee1's ECO stage at 4 threads on clean-4's routed database
     - 5_eco
     - +4.5 (ECO timer)
     - 0
     - +4.1 func, +6.7 shift (ECO timer)
     - 0
     - wires unchanged
     - not counted
     - not counted
     - closure_trials.rst
   * - clean-4
     - 73143b6 (``make signoff`` in a clean clone at 8 threads; the ECO stage and those after it rerun at 26efee1 and 73143b6)
     - 6_final, signoff-12 to signoff-14
     - +8.2
     - 0
     - +4.1 func, +2.4 shift (at FF)
     - 0
     - 0 in sign-off and in the router's report
     - 8429.4
     - 54755
     - clean_rebuild.rst
   * - shift-eco-2
     - 73143b6's ECO stage within clean-4's fourth pass
     - 5_eco
     - +4.5 (ECO timer)
     - 0
     - +4.1 func, +2.4 shift (ECO timer)
     - 0
     - wires unchanged
     - not counted
     - not counted
     - clean_rebuild.rst
   * - clean-5
     - ef4f547 (``make signoff`` in a clean clone of 0174e05 at 8 threads; the ECO stage and those after it rerun at ef4f547)
     - 6_final, signoff-15 and signoff-16
     - -5.6
     - -5.6
     - +4.6 func (SS), +5.0 func and +6.1 shift (FF)
     - 0
     - 0 in sign-off and in the router's report
     - 8629.2
     - 54588
     - clean_rebuild.rst
   * - clean-6b
     - 9de29b2 (``make signoff`` in a clean clone of 3d9d1b9 at 8 threads to the tree stage; global route and later stages at 9de29b2)
     - 5_groute (detailed routing stopped after 14 passes, 75 violations left, not converging)
     - +27.4
     - 0.0
     - -6.1 func (FF, one ``noc_in`` input)
     - 0 (the first global route of clean-6, at 3d9d1b9, ended with 220)
     - 75 in the router's 14th pass (not finished)
     - not read
     - not read
     - clean_rebuild.rst
   * - clean-7
     - 1f9f0e9 (``make signoff`` in a clean clone at 8 threads)
     - 6_final, signoff-17 (signoff-19 with the testbench of 2275e2e)
     - +3.9
     - 0
     - +3.7 func (FF); -11.4 shift outputs (FF)
     - 0
     - 0 in sign-off and in the router's report
     - 8920.9
     - 57443
     - clean_rebuild.rst
   * - rep-8
     - 086a237 (``make final ROUTE_GATE=report`` under ``env -i`` at 8 threads, then the Makefile's sign-off)
     - 6_final, signoff-20
     - +5.0
     - 0
     - +3.6 func (SS); -5.6 shift outputs (FF)
     - 0
     - 0 in sign-off and in the router's report
     - 8924.8
     - 57580
     - clean_rebuild.rst, reproducibility.rst
   * - tree-pin-1
     - 20dd175 with the pin moved in the floorplan (8 threads)
     - 4_cts
     - -110.2
     - -2109.4
     - +2.2 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_third.rst
   * - tree-leaves-1
     - 20dd175 with tree-pin-1's placement, early leaves 25/12 ps (4 threads)
     - 4_cts
     - -97.6
     - -1431.7
     - -2.7 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_third.rst
   * - tree-port-1
     - 20dd175 with tree-pin-1's placement, split, port step, root delays last (4 threads)
     - 4_cts
     - -110.0
     - -3169.6
     - -0.3 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_third.rst
   * - tree-pin-2
     - 20dd175 with rep-8's placement, pin moved in the tree stage (8 threads)
     - 4_cts
     - +1.8
     - 0
     - +3.3 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_third.rst
   * - tree-base-3
     - b5bce19, placement and tree stage rebuilt on a new machine (8 threads)
     - 4_cts
     - -16.0
     - -26.2
     - +3.3 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_fourth.rst
   * - tree-pinbuf-1
     - b454d44 with a buffer beside the core_clk pin (8 threads)
     - 4_cts
     - -63.0
     - -37367.9
     - +3.0 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_fourth.rst
   * - tree-pct-1
     - b454d44 with the early leaves aimed at the 90th percentile (8 threads)
     - 4_cts
     - +0.6
     - 0
     - +4.5 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_fourth.rst
   * - tree-corner-1
     - b454d44 with each group judged at its later corner (8 threads)
     - 4_cts
     - -7.9
     - -7.9
     - +0.3 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_fourth.rst
   * - rep-10
     - d86fcb4 from global route, on tree-base-3 (8 threads)
     - 5_route
     - -56.5 (global route)
     - -433.3
     - +5.4 (global route)
     - 0, after 28 extra rounds
     - 0 (router)
     - not read
     - not read
     - cts_fourth.rst
   * - tree-both-1
     - b454d44 with the changes of tree-pct-1 and tree-corner-1 (8 threads)
     - 4_cts
     - +2.7
     - 0
     - +3.7 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_fourth.rst
   * - tree-corner-2
     - b454d44 with the later-corner judgement for the early leaves and port registers only (8 threads)
     - 4_cts
     - +6.8
     - 0
     - +0.3 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_fourth.rst
   * - tree-both-2
     - tree-corner-2 with the 90th-percentile target (8 threads)
     - 4_cts
     - +2.7
     - 0
     - +3.7 (tree stage)
     - not run
     - not run
     - not read
     - not read
     - cts_fourth.rst
   * - clean-10
     - 7fd3c34, ``make signoff`` from a clean checkout (8 threads)
     - 6_final, sign-off
     - -13.9 (sign-off, SS)
     - -21.8
     - +5.9 (ECO stage, FF)
     - 0, after 19 extra rounds
     - 0 (router)
     - 8864.2 (standard cells)
     - 57167
     - clean_tenth.rst
