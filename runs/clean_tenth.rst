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
