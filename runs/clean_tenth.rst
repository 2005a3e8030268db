clean-10: the flow of 7fd3c34 from a clean checkout
====================================================

clean-10 is ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=10`` in a fresh clone of 7fd3c34, on a new machine whose build cache was empty, so every stage ran from the committed files. 7fd3c34 changes three stages against the flow that built rep-10:

- The tree stage judges the early leaves and the port registers by the later of their mean SS and FF errors (trial tree-corner-2 in ``cts_fourth.rst``), because judged by the mean of the two a group steered to its FF target overshot at SS and set the clock's latest sink.
- Global route repeats its last slew and setup repair on the legalized and routed result, up to three rounds, while a pin is over the slew limit or setup misses.
- The ECO stage times the routed database and its candidate at each corner of both modes in sessions of their own, as sign-off loads them, and keeps the candidate on those readings. The two-corner session that read rep-10's candidate at -3.4 ps of hold is gone.

Placement and tree stage
------------------------

Synthesis to placement took 17 minutes and the tree stage 90 minutes (06:27 to 08:15; the later-corner judgement left the port-register steps moving two groups a round to their twelfth round without a change in the worst error). The tree stage equals tree-corner-2 to the last digit: after its repair setup +6.8 ps and hold +0.3 ps, 20,749 um2 of cells at 58% utilization. The own scripts of 251cb0e on its database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, placement parasitics)
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion delay, from the port without the driving cell (transition 127.3 ps at the port)
     - 343.0 ps
     - 263.7 ps
     - 350 ps
   * - ``core_clk`` latest sink with the driving cell (the count up to 7fd3c34)
     - 384.0 ps
     -
     -
   * - ``noc_clk`` insertion delay, from the port without the driving cell
     - 301.2 ps
     - 211.8 ps
     - 350 ps
   * - ``core_clk`` skew with the derates, common path removed
     - 90.0 ps
     - 89.6 ps
     - 80 ps
   * - ``core_clk`` port-register spread from the mean
     - 28.2 ps
     - 18.3 ps
     - 20 ps
   * - Scheduled figures more than 15 ps from plan
     - 134 of 210
     -
     - none

So the driving cell took 41 ps of the earlier count. The late arrivals of the ``core_clk`` sinks at SS, with the driving cell, lie mostly between 350 and 370 ps (5,422 of 8,117), the port registers between 320 and 349 ps (1,659 of 1,733), and the groups that the early-leaf step delayed reach 383 ps. The skew pairs the latest such group (``read_crossbar.select[25]``) with a port register (``ingress.capture_data[98]``): the port registers sit on the clock's mean, which lies below the bulk because the early-leaf step raised only groups more than 25 ps ahead of the latest sink. The port-register step ended its twelve rounds with the worst error at 26.4 ps and two groups moving each round (``replay_tracker.link_ready`` is the farthest).

Global route
------------

The first global route ended without overflow after 19 extra rounds (rep-10: 28), with 962,895 um of routes. The first slew repair put 667 buffers in 342 nets, setup repair took the estimate from -273.1 ps to +26.9 ps, and hold repair put in 14 buffers. No endpoint was left under 5 ps of hold for the mends. The repeated last repair read::

    route: repair round 1, 0 pins over the slew limit, worst setup slack -14.7 ps
    route: repair round 2, 0 pins over the slew limit, worst setup slack -8.7 ps
    route: repair round 3, 0 pins over the slew limit, worst setup slack -8.6 ps

and the gate::

    route: core_clk worst setup slack -8.565815 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 375.031342 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 134.378174 ps against -50.0 ps: ok
    route: worst hold slack 10.571682460601178 ps against 0 ps: ok

So the gate passes (rep-10: -56.5 ps with 14 pins over the slew limit after one last repair; rep-8: -35.2 ps and hold -1.4 ps). Check_antennas found no violation. The stage ended at 10:07.

Detailed route
--------------

Detailed routing (10:07 to 12:08) ended with no violation after eight passes (22,502, 4,076, 3,252, 109, 7, 3, 3 and 0), with 856,830 um of wire on M2 to M7 and 730,578 vias (rep-10: nine passes in 65 minutes, 871,182 um). Check_antennas found no violation.

ECO stage
---------

The stage (12:08 to 12:27) read the routed database with its own extraction::

    eco: routed worst setup slack -16.8 ps (TNS -64.4), hold slack 5.9 ps (TNS 0.0)
    eco: setup round 1, 66 cells to SL, setup -13.9 ps (TNS -21.8), hold 5.9 ps (TNS 0.0)
    eco: setup round 2, 0 cells to SL, setup -13.9 ps (TNS -21.8), hold 5.9 ps (TNS 0.0)
    eco: 0 cells one flavour faster for slew, 0 pins over the limit at the slow corner, setup -13.9 ps (TNS -21.8), hold 5.9 ps (TNS 0.0)
    eco: routed database at every corner of both modes, worst setup -16.8 ps, worst hold 5.9 ps
    eco: round 1, 0 cells on hold paths under their margin
    eco: 5_eco_candidate.odb at every corner of both modes, worst setup -13.9 ps, worst hold 5.9 ps
    eco: 5_eco.odb holds the swaps

The one-corner sessions read the same worst setup and hold as the stage's two-corner session on this database (func: setup -13.9 / +89.2 / +140.3 ps and hold +16.7 / +13.2 / +5.9 ps at SS / TT / FF; shift: hold the same, setup over 7 ns), so the acceptance rule kept the 66 swaps. 11.0% of the standard cells are SL.

The second setup round found no cell to swap. The worst path at SS, read on ``5_eco.odb`` with the stage's extraction (-13.85 ps), runs from queue 2's read data (``rdata_out[11]``, launched at 287.7 ps) through 15 cells, every one of them SL already, to queue 3's ``ren_in`` (captured at 259.7 ps after the period); the next one ends at queue 3's ``read_pointer[4]`` (-7.93 ps). Both queues are planned at an offset of 0 ps. Queue 2 hangs on a leaf of the register tree (``clknet_leaf_66_core_clk_regs``) and arrives late, queue 3 on an offset branch and early; at the tree stage they were 28.1 and 24.8 ps from plan at SS. So this setup miss is the scheduled-offset miss of queues 2 and 3: on plan, the path would have about 28 ps more.

Finish and own measurements
---------------------------

The finish stage wrote the GDS and the hand-off views by 12:45. The project's own measurements ran on the final database beside the sign-off run, from a second clone at 251cb0e (the same scripts as 7fd3c34 but for the insertion delay, which 251cb0e counts without the constraints' driving cell), at 2 threads each, with the final SPEF:

.. list-table::
   :header-rows: 1

   * - Figure (final database, extracted)
     - SS
     - FF
     - Limit
     - Verdict
   * - ``core_clk`` insertion delay from the port, without the driving cell (transition 101.9 ps at the port)
     - 323.6 ps
     - 232.2 ps
     - 350 ps
     - pass
   * - ``noc_clk`` insertion delay, the same count
     - 278.1 ps
     - 190.8 ps
     - 350 ps
     - pass
   * - ``core_clk`` skew with the derates, common path removed
     - 118.8 ps
     - 83.6 ps
     - 80 ps
     - fail
   * - ``cfg_clk`` / ``noc_clk`` skew
     - 7.4 / 43.2 ps
     - 5.6 / 37.3 ps
     - 80 ps
     - pass
   * - ``core_clk`` port-register spread from the mean
     - 38.3 ps
     - 24.3 ps
     - 20 ps
     - fail
   * - ``cfg_clk`` / ``noc_clk`` port-register spread
     - 1.6 / 14.2 ps
     - 1.3 / 14.3 ps
     - 20 ps
     - pass
   * - Scheduled figures more than 15 ps from plan
     - 110 of 210
     -
     - none
     - fail
   * - Utilization at placement
     - 55.0%
     -
     - 70%
     - pass
   * - Hold buffers
     - 8.7% of standard-cell area (7,539 cells, 769.4 um2)
     -
     - 10%
     - pass
   * - SLVT share
     - 10.9% (6,248 of 57,167 cells)
     -
     - 28%
     - pass
   * - Clock-path slew (no limit in the SDC; reported)
     - 178.8 ps
     - 174.4 ps
     - none
     - reported

The ``core_clk`` skew pair after routing is ``unpacker.write_row[5]`` (late) against ``ingress.capture_data[55]`` (early) with no common path credited, at 118.8 ps; the spread of the mean arrivals is 75.4 ps at SS. The port registers' mean is 278.8 ps at SS and the farthest is ``bank_arbiter.gen_channel[2].outstanding[0]``. The scheduled figures off plan are the eight banks (33 to 49 ps at SS), queues 2 and 3 (20 to 31 ps), the replay tracker's status registers (28 to 30 ps) and the bank arbiter's issue and entry registers (21 to 35 ps). The scan shift simulation on ``6_final.v`` shifted 200 bits through each of the 16 chains. The layout picture ``runs/layout_final.png`` is ``make picture-final`` on the final database.

Sign-off
--------

The sign-off command (``--record``, 10 cores) ran from 12:45 to 13:40 in the clean clone and ends::

    SIGNOFF FAIL rxl_top (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    N/A   lock         there is no ../shared/lock, so nothing was compared
    FAIL  electrical   13 of 14 items passed, 978 s
            fail pending/slew/*: nothing fails under the pending row rxl_top:electrical:slew/*: remove the row
    FAIL  slack        38 of 39 items passed, 980 s
            fail setup/func/SS: -0.013855 ns (at least 0), gen_queue[2].slot_queue.storage.memory/rdata_out[11] to gen_queue[3].slot_queue.storage.memory/ren_in; 2 of 20074 endpoints miss, by 0.02179 ns in all
    FAIL  clocks       16 of 17 items passed, 3332 s
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row rxl_top:clocks:port_skew/func/SS/core_clk: remove the row

So setup at SS is the one check that the layout fails. Signal slew, sign-off's ``core_clk`` port skew and the clock-path slew pass, and their pending rows are removed; hold passes at every corner of both modes, the scan-shift outputs included (``hold_slack_ns`` 0.005897 in ``runs/signoff.csv``). The lock check has nothing to compare in a clone outside the project's workspace; CI runs it in the repository. The run wrote its figures to ``runs/signoff.csv`` (cell area 8,864.2 um2, 856,830 um of wire, 108.77 mW, bench ingress 68 GB/s and egress 46.835 GB/s). ``make signoff``'s own measurement, scan-shift and reset steps followed it in the clean clone. Its insertion-delay step, the script of 7fd3c34, which counts the constraints' driving cell, read ``core_clk`` at 357.5 ps at SS (fail) and 244.8 ps at FF, ``noc_clk`` at 299.0 and 197.7 ps; the count of 251cb0e, which leaves the driving cell out as the specification does, reads 323.6 ps on the same database, so ``make signoff`` at 7fd3c34 fails its measurement step on this figure and at 251cb0e or later would not.

Not run
-------

- A second or third routed attempt of the flow of 7fd3c34 with a change aimed at the skew, the port-register spread and the offsets.
- The results of ``make signoff``'s steps after the sign-off run in the clean clone were not read into this record; the same measurements (with the insertion-delay script of 251cb0e) and the scan shift ran on the same database from the second clone (above). The four-state reset check's result on this checkout was not read.
