Buffering ECO on the routed database (eco-9 to eco-16)
======================================================

The ECO stage (``flow/eco.tcl``) used to swap threshold-voltage flavours on the routed database and add no cell. These runs extend it to insert, size and remove buffers on that database and to route only the nets that change, in one session. The edits serve hold repair at both corners, with a margin of 5 ps, and slew and capacitance repair of long routed nets. Every run started from ``5_route.odb`` of clean-1, copied into a development folder, with 4 threads::

    FLOW_DIR=/var/cache/rxl/eco_dev/flow openroad -exit -no_init -threads 4 \
      -log /var/cache/rxl/eco_dev/eco.log flow/eco.tcl

eco-9 to eco-15 were partial runs of the stage's commands (eco-11 the detailed route alone), and eco-16 ran the whole sequence below. No run finished a clean detailed route, so the buffering version of the stage was not committed: ``flow/eco.tcl`` still swaps threshold-voltage flavours only, and the sequence below is kept here for the next attempt.

Sequence
--------

The stage runs these steps in one session:

#. Extract ``5_route.odb`` in a child session and read the SPEF at both corners. Record every net's wire (length and shape count) and pins.
#. Swap threshold-voltage flavours as before. This phase runs first, because its swaps keep every wire and are timed on extracted parasitics, and because a swap made while the global router is incremental marks the cell's nets dirty and the router then destroys their wires (route-2). The setup it wins also leaves hold repair more paths with setup slack to give.
#. Record every cell (master, place, orientation). Mark the clock nets ``dont_touch``.
#. Set the parasitics source to placement and run ``repair_design``. Nets that repair changes get placement estimates and every other net keeps its extracted parasitics. Put back any clock-net cell that it resized (flops driving long nets).
#. Set the routing stage's layers and derating and start the incremental global route. Move each new or resized cell by one site and back, so that the router marks its nets.
#. ``repair_timing -hold -hold_margin 5``. The command switches the parasitics source to detailed routing itself, and its incremental global route then gives the changed nets their estimates.
#. Trim older hold buffers (see below), then run hold repair once more for what the trimming left short of the margin.
#. Join repair buffers to their fences, set every unchanged cell ``LOCKED``, run ``detailed_placement``, and set them ``PLACED`` again.
#. ``global_route -end_incremental -allow_congestion``. Without ``-allow_congestion`` the router rips up every net through a congested gcell and destroys its wires.
#. Destroy the wires of every net whose pins changed or moved, and run ``detailed_route``. A DRT-1231 stop releases the net of the named pin and routes again.
#. Check antennas, count violations, compare every wire with the record, and write ``5_eco_candidate.odb``. A child session extracts and times that database, and it is kept only where setup and hold are no worse and every check passed.

Note that the incremental global router destroys the wire of every net that it marks dirty, whether its pins moved or not (``updateDirtyNets``), which explains route-2's 908 open nets. After step 9 no changed net had its wire left (eco-16: 3,338 changed nets, 0 still wired), and no unchanged net had lost its wire (eco-10: 1,140 nets lost their wires, all of them changed).

Failed sequences
----------------

eco-9 ran ``repair_design`` with the routed parasitics source. The resizer builds its buffer trees from the stored guides, which do not reach every pin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew443/Y' and net 'net443' at grid (154755, 167295): found route to 1 pins, expected 31

This is the message of eco-1. With the placement source (eco-10) ``repair_design`` found 310 slew violations and inserted 289 buffers, and hold repair inserted 740 buffers for 590 endpoints, in under a minute each.

eco-11 routed eco-10's database in detail. The first pass left shorts around the new cells and their routes (the incremental global router does not count the existing wires as demand), and the passes that follow rip up every net at a marker, untouched nets included::

    [INFO DRT-0199]   Number of violations = 10977.
    [INFO DRT-0199]   Number of violations = 952.
    [INFO DRT-0199]   Number of violations = 729.
    [ERROR DRT-0206] checkConnectivity error.

It ran 71 minutes, 26 of them for each of the first two passes over the whole die, and 414 nets that had not been changed got new wires.

eco-12 trimmed hold buffers with ``remove_buffers`` on one instance at a time, which refused every one (``RSZ-0097 ... cannot be removed because it is not a buffer, functions as a feedthrough port buffer, or is constrained``). A net is never merged into a net that feeds a ``dont_touch`` cell, and the hold buffers of the global-route stage are held in chains. The stage now moves the loads onto the input net and deletes the buffer and its output net in the database.

eco-13 removed them without new parasitics on the merged nets, which then read as bare pin loads, so hold fell from -8.2 to -47.6 ps. It also stopped on ``eco: clock net clknet_leaf_7_unpacker.band_clk was changed``, because ``repair_design`` had resized flops on long data nets. eco-14 held every clock-net cell ``dont_touch`` instead, and ``repair_design`` stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'row_manager.readers\[160\]$_SDFF_PN0_/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net3413

In eco-15 and eco-16 slew repair runs before the global router follows the edits, and the 45 resized clock-net cells are put back (eco-16).

Hold buffer share
-----------------

clean-1 starts at 10.11% of the standard-cell area in hold buffers (8,572 cells, 8,545 of them HB4xp67), over the budget of 10%. Hold repair in eco-16 brings the share to 10.93%. Many of the older HB4xp67 cells were placed at global routing on estimated wires and now leave far more hold slack than their own delay, which is 34 to 48 ps at FF and 67 to 99 ps at SS for the loads seen here. The stage removes the older hold buffers in falling order of hold slack, one at a time, where the worst hold path through the buffer keeps at least 55 ps at FF and 105 ps at SS, and stops at 9.8%. The merged net gets a placement estimate at once. In eco-16, 1,081 of 3,238 candidates were removed, and a second hold repair added 43 buffers::

    eco: after trimming, setup -204.8 ps (TNS -16576.5) at SS, hold -31.9 ps (TNS -479.7) at FF, 86 slew violations
    eco: after the second hold repair, setup -204.8 ps (TNS -16576.5) at SS, hold -8.2 ps (TNS -8.2) at FF, 86 slew violations
    eco: hold buffers take 9.84% of the standard-cell area

The trimming still takes hold below the margin on some paths. The fixed bound on the buffer's delay does not cover the longer wire that the merged net has on its way to the loads.

Results
-------

eco-16 began at 04:08 with the sequence above. Its lines up to detailed routing::

    eco: routed setup -261.5 ps (TNS -35452.9) at SS, hold -85.3 ps (TNS -16097.9) at FF, 881 slew violations
    eco: hold buffers take 10.11% of the standard-cell area
    eco: 1610 cells swapped to SL for setup; 103 swaps undone for hold
    eco: 807 clock nets are held
    eco: 45 clock cells resized by slew repair are put back
    eco: after slew repair, setup -204.8 ps (TNS -17302.3) at SS, hold -85.3 ps (TNS -16148.4) at FF, 73 slew violations
    eco: after hold repair, setup -204.8 ps (TNS -17643.8) at SS, hold -8.2 ps (TNS -8.2) at FF, 80 slew violations
    eco: 1081 of 3238 older hold buffers with slack to spare removed
    [INFO RSZ-0032] Inserted 43 hold buffers.
    eco: hold buffers take 9.84% of the standard-cell area
    eco: 3338 nets changed; 0 of them still had wires, now destroyed

The repairs, trimming, legalization and global route took 14 minutes. The slew count is that of every corner and includes the clock pins of ``cfg_regs`` (837 ps), which the stage leaves alone. The detailed route then behaved as in eco-11::

    [INFO DRT-0199]   Number of violations = 13129.
    [INFO DRT-0267] cpu time = 01:42:10, elapsed time = 00:26:10, memory = 24697.85 (MB), peak = 26055.96 (MB)
    [INFO DRT-0199]   Number of violations = 849.
    [ERROR DRT-1231] Pin row_manager.readers\[1004\]$_SDFF_PN0_/D does not have access point
    eco: DRT-1231 at row_manager.readers\[1004\]$_SDFF_PN0_/D, net _09512_ released

The stage released that net and started the detailed route again, which repeats the passes over the whole die, 26 minutes each. The session was stopped at 05:32, 20% into the first pass of that second route, so eco-16 has no routed result, no wire comparison and no timing from a written database. Its figures below are the session's own, with extracted parasitics on the unchanged nets and estimates on the 3,338 changed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, clean-1
     - eco-16 before detailed routing
   * - Setup WNS at SS (ps)
     - -261.5
     - -204.8
   * - Setup TNS at SS (ps)
     - -35,452.9
     - -16,576.5
   * - Hold WNS at FF (ps)
     - -85.3
     - -8.2
   * - Hold TNS at FF (ps)
     - -16,097.9
     - -8.2
   * - Slew violations, every corner
     - 881
     - 86
   * - Hold buffer share
     - 10.11%
     - 9.84%
   * - Routing violations
     - 0
     - not finished (849 after the second pass)
   * - Untouched nets with new wires
     - none
     - not compared (414 in eco-11)
   * - Runtime
     - none
     - 14 minutes to detailed routing, 69 minutes in it before it was stopped

The setup figure is that of the swaps alone. The remaining hold miss of 8.2 ps is on ``gen_channel[2].egress_channel.last_moved``, which hold repair leaves because setup through it has no slack to give (RSZ-0064).

Cause and next step
-------------------

The edits, the legalization with unchanged cells locked and the incremental global route keep the routes in step: every changed net loses its wire and gets a new guide, and no other net loses its wire. The detailed route does not. Its first pass leaves over 10,000 shorts and spacing violations on M2 to M7, because the global router counts only the new routes as demand (its congestion report shows 2.8% usage) and the new routes run over the existing wires. The passes that follow clear the markers by ripping up the nets at them, untouched ones included (414 in eco-11), and a new cell can also block a neighbour's pin (DRT-1231). Each of the first three passes costs about 26 minutes at 4 threads, because the router visits the whole die while most nets are still to be checked.

The next attempt should give the incremental global route the existing wires as demand, so that the new guides avoid full tracks, and release before routing the nets whose wires cross the pins of new cells, counting them as changed.

Not checked
-----------

* eco-16's detailed route, antenna check, wire comparison and the timing of its written database in a child session did not complete. The session was stopped by hand.
* eco-16 read ``flow/common.tcl`` with the calibrated signal and clock wire models of 218deda, and eco-9 to eco-15 the platform's signal model with clock wires on M5. The placement estimates of the changed nets differ between them.
* The fallback that keeps ``5_eco_swaps.odb`` when the buffer phase fails was added after eco-16 started and has not run.
* The in-session slew count is that of every corner. Sign-off's count at SS (866 pins on clean-1) was not repeated.
* ``make eco`` was not run, and no sign-off or project measurement was run on any ECO database.
