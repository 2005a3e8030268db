Closure trials at the clock-tree stage
======================================

These runs judged the first closure changes at the clock-tree stage and at a trial global route, before any of them went into a full build. Each started from a placement of the current netlist (the AXI4-Lite ready outputs registered) in the fixed outline, and ran ``flow/cts.tcl`` and ``scripts/groute_trial.tcl`` with 6 or 8 threads in a build folder of its own. The trial global route has no repair, so its slacks show the clock trees and the wires that the stage before it left.

clean-1 is the reference: its tree stage spread the ``core_clk`` registers over 125 ps at SS, reported -256.8 ps of setup before repair and +10.7 ps after, and needed 2,428 hold buffers.

What was tried
--------------

Four changes were tried together and then apart:

- The banks planned 60 to 100 ps early (clock offset table), with each macro clock pin hung on the inner net of the register tree nearest its planned arrival where no leaf comes early enough.
- The ``noc_clk`` root delayed towards the mean ``core_clk`` arrival, for the scan-shift output hold of ``noc_out_*``.
- The calibrated wire models of ``runs/correlation.rst`` (signal 40 ohm/um and 0.232 fF/um, clock 50.3 ohm/um and 0.195 fF/um).
- A corridor of 22 rows between the bank tops and the queues (``flow/floorplan.tcl``), so that horizontal M2 and M4 tracks cross the channel side and the ``rd_out`` nets need not go round through the band.

A maximum wire length of 100 um for ``repair_design`` was in e1 only. The correlation study found the ``rd_out`` nets about 85 um between pins, so their loss is detour, not length, and the setting was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - ``core_clk`` sinks at SS after the tree (ps)
     - Port-register error, first and last round (ps)
     - Early leaves, first and last round (ps)
     - Scheduled sinks, first and last round (ps)
     - Setup before repair (ps)
   * - clean-1
     - none
     - 269 to 394
     - 45.1, 19.2
     - 26.0, 14.5
     - 71.1, within the window
     - -256.8
   * - e1
     - offsets with inner nets, noc delay, maximum wire length
     - 245 to 449
     - 77.7, 25.4
     - 62.2, 32.6
     - 30.6 after 8 rounds
     - -500.0
   * - e2
     - e1's tree changes, calibrated signal and clock models, corridor
     - 331 to 756
     - 216.9, 113.0
     - 203.3, 137.3
     - 312.9, 244.5
     - -612.4
   * - e3a
     - e2 with the clock model back on M5, offsets at 0
     - 287 to 560
     - 45.4, 11.8
     - 154.4, 111.1
     - 317.0, 259.3
     - -436.4
   * - e3b
     - e2 with the clock model back on M5, offsets planned
     - 287 to 524
     - 105.0, 38.2
     - 99.8, 45.3
     - 202.8, 145.1
     - -429.1
   * - e4
     - e3a's placement with clean-1's tree script, offsets at 0
     - not read
     - 50.2, 18.3
     - 56.2, not read
     - 25.2 after 7 rounds
     - not read
   * - e5
     - clean-1's placement with e3's tree script, offsets at 0
     - not read
     - 49.3, 25.7
     - 40.0, 35.4
     - not read
     - not read

   * - e7
     - e3a with clean-1's leaf hanging restored, offsets at 0
     - 354 to 429 (placement estimate after repair)
     - not read
     - not read
     - 25.2 after 8 rounds
     - -373.2 (-83.0 after repair, 107 hold buffers)
   * - e8
     - e7 with the banks planned early on branches of their own
     - 242 to 462
     - 49.8, 11.1
     - 58.6, 20.2
     - 200.5, 27.7
     - -382.4 (-91.8 after repair, 112 hold buffers)

e3b's trial global route was stopped before its route; with placement parasitics it gave -93.2 ps of setup and -21.6 ps of hold, with ``core_clk`` sinks from 305 to 493 ps (mean 435 ps) and ``noc_clk`` sinks at a mean of 322 ps. e4 and e5 were stopped once their balancing rounds had shown the difference.

Diagnosis
---------

The calibrated clock pair is the mean of routed clock wire, most of which is leaf stubs on M2 and M3. With it the tree builder spread the ``core_clk`` sinks over 425 ps (e2), and the later balancing could not bring them back, so the clock model stays on M5, where the long branches are routed, and only the signal pair is calibrated.

Hanging macro clock pins on inner nets of the tree disturbed the tree in every run that had it (e1, e3a, e3b, e5): the macro pins and their wires loaded upper-level nets, every leaf below them came later, and the balancing pulled the rest of the tree after them, so the ``core_clk`` insertion rose by 150 ps. The old hanging on leaves with the same placement (e4) balanced as clean-1 did. The inner-net hanging was therefore taken out again, and an early bank must be reached through a branch of its own that does not load the tree, which no trial here has built yet.

Trial global route
------------------

e7 and e8 differ only in the bank offsets, and both were routed globally without repair. The clock figures are arrivals at SS under the global-route estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - e7, offsets at 0
     - e8, banks early
   * - ``core_clk`` setup at SS, worst and total (ps)
     - -553.0, -261,033
     - -441.2, -220,444
   * - Hold at FF, worst and total (ps)
     - -154.6, -91,595
     - -143.0, -43,022
   * - ``noc_clk`` setup at SS (ps)
     - -311.6
     - -256.7
   * - ``core_clk`` sinks, min / mean / max (ps)
     - 377.0 / 445.5 / 575.9
     - 277.9 / 455.1 / 574.6
   * - Bank clock pins (ps)
     - not read
     - 278 to 401, 54 to 177 ps before the mean
   * - Queue clock pins (ps)
     - not read
     - 463 to 551
   * - ``noc_clk`` sinks, mean (ps)
     - 281.8
     - 282.8

The early banks win 112 ps of setup and halve the hold TNS at global route, so the branches and the planned offsets stay in the flow. The achieved offsets are 54 to 177 ps early against plans of 60 and 100 ps, so they do not meet the ±15 ps target yet.

Neither run is better than the last global route measured before repair, groute-5 at -408 ps (runs/cts_second.rst). The worst paths of e8 show the cause, which is the routed length of a few long nets and not the clock. A bank read (bank 0 ``rd_out[19]`` into ``gen_channel[0].egress_channel.data[19]``) spends 453 ps on the wire from the bank pin and 664 ps on a crossbar net of 72.8 fF, and the ``noc_in`` inputs carry hold cells that drive long wires (392 ps of slew). The corridor did not shorten the ``rd_out`` routes: their global-route guides add up to 2.71 times their half-perimeter against 2.78 on clean-1, although the whole global route shrank from 1,108,062 um to 1,002,709 um. The ``core_clk`` tree still grows from a mean of 391 ps at placement to 455 ps at global route, which is over the 350 ps insertion limit and leaves the ``noc_clk`` tree, held at 260 ps by its ceiling, 170 ps before the mean.

Layers by resistance (e9)
-------------------------

e9 routed e8's clock-tree database again with the router's ``-critical_nets_percentage 20 -resistance_aware``, which give the fifth of the nets with the least slack their layers by resistance. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - e8
     - e9
   * - ``core_clk`` setup at SS, worst and total (ps)
     - -441.2, -220,444
     - -103.3, -1,459
   * - Hold at FF, worst and total (ps)
     - -143.0, -43,022
     - -14.7, -327
   * - ``noc_clk`` setup at SS (ps)
     - -256.7
     - -102.4
   * - ``core_clk`` sinks, min / mean / max (ps)
     - 277.9 / 455.1 / 574.6
     - 246.4 / 375.4 / 412.9
   * - ``noc_clk`` / ``cfg_clk`` sinks, mean (ps)
     - 282.8 / 265.3
     - 260.0 / 187.0
   * - Global-route wire (um), overflow
     - 1,002,709, 0
     - 932,143, 0

The long nets were the cause: without the option the router put the bank-read and crossbar nets, and the clock branches, on M2 and M3 wherever tracks were free. Both the routing stage and the trial route now pass the two options. The ``core_clk`` tree at global route then comes within 16 ps of its placement estimate at the mean (375 against 391 ps) and 21 ps at the latest sink (413 against 433 ps), which is still over the 350 ps limit. The routing stage with repair (e10) was started on e8's tree with these options.

Routing stage on e8's tree (e10)
--------------------------------

e10 ran the routing stage's global step (``flow/route.tcl`` with ``ROUTE_STEP=global``, 8 threads) on e8's clock-tree database, with the resistance-aware layers of e9 and the stage's own repair. It took 24 minutes, against 77 on clean-1::

    [INFO RSZ-0034] Found 177 slew violations.
    [INFO RSZ-0038] Inserted 286 buffers in 177 nets.
    [INFO RSZ-0094] Found 47 endpoints with setup violations.
    [INFO RSZ-0046] Found 544 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    route: core_clk worst setup slack -64.374176 ps against -47.05880125 ps: over
    route: cfg_clk worst setup slack 194.345215 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 31.561754 ps against -50.0 ps: ok
    route: worst hold slack -6.399020228176854 ps against 0 ps: over

.. list-table::
   :header-rows: 1

   * - Figure, global route after repair
     - clean-1
     - e10
   * - ``core_clk`` setup at SS, worst and total (ps)
     - -282.3, -38,113
     - -64.4, -240.7
   * - ``cfg_clk`` / ``noc_clk`` setup at SS (ps)
     - -19.8 / -24.4
     - +194.3 / +31.6
   * - Hold, worst (ps)
     - -114.3
     - -6.4 (a scan path into ``bank_arbiter.grant_select[9]``)
   * - Overflow, wire (um)
     - 0, 1,108,062
     - 0, 943,263
   * - Stage time (min)
     - 77
     - 24

Setup repair reached +10.4 ps on its own estimate, and the incremental route that follows it left -64.4 ps, so the gate is missed by 17 ps on setup and 6.4 ps on hold. Detailed routing of e10 was started with ``ROUTE_GATE=report`` to measure how the new layers correlate after routing, and the reference build at 8 threads was started through global routing beside it.

Detailed route of e10 (route-4)
-------------------------------

e10's global routes were routed in detail with ``ROUTE_GATE=report`` (7 threads), because the run was meant to measure how the resistance-aware layers hold after routing, not to reach sign-off. The router stopped with 5 Metal Spacing violations and no antenna violation::

    route: 5 routing violations left

The routed database was extracted with the flow's rules and timed in a session of its own (the ECO stage's extraction and verification modes), with one SPEF for both corners::

    eco-verify: -77.657 -352.675 -11.829 -155.708

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1, routed
     - route-4, routed
     - route-4 at global route (e10)
   * - Setup at SS, worst and total (ps)
     - -261.5, -35,453
     - -77.7, -352.7
     - -64.4, -240.7
   * - Hold at FF, worst and total (ps)
     - -85.3, -16,098
     - -11.8, -155.7
     - -6.4, not read
   * - Routing violations
     - 0
     - 5 (Metal Spacing)
     - not routed

Global route and extraction now agree within 13 ps on setup and 5 ps on hold, where clean-1's placement estimate was 252 ps too kind. route-4 is not a database that ``make`` rebuilds (its tree was built at 6 threads), and its 5 spacing violations, its timing and the rest of sign-off stay unjudged.

Reference build through global routing (groute-8)
--------------------------------------------------

``make FLOW_THREADS=8 groute`` then rebuilt the flow from the committed files (ac2e1ba) in the main build folder, from the floorplan to the routing stage's global step, all at 8 threads. Its placement equals e8's (the same branches were chosen), its tree stage took 25 minutes and its global step 23::

    route: core_clk worst setup slack 11.800006 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 193.369934 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 13.383516 ps against -50.0 ps: ok
    route: worst hold slack -8.15003623403675 ps against 0 ps: over

Setup meets at SS with no negative slack left, on 936,176 um of global routes with no overflow. Hold misses by 8.2 ps on one scan path into ``bank_arbiter.grant_select[9]`` (RSZ-0064), which has no setup slack to give, so the gate stops detailed routing there. This is the first database that ``make`` rebuilds at the pinned thread count with setup met at global route; clean-1 was at -282.3 ps and -114.3 ps of hold at the same point.

Hold and slew margins at global route (hold-mend-1, hold-margin-1, slew-margin-1)
---------------------------------------------------------------------------------

Three sessions read groute-8's global-route database at 4 and 3 threads, with the routing stage's constraints and global-route parasitics, and tried the commands that the routing stage now runs. None of them was routed in detail.

The scan input that hold repair left (RSZ-0064) is fed straight from ``unpacker.entry_all_held[1]``, 52 ps earlier on the tree. ``insert_buffer -load_pins`` with one ``HB1xp67`` before that pin alone took it from -8.1 to +4.2 ps with setup unchanged at +11.8 ps (hold-mend-1). The command crashes in the detailed placer (``dpl::Opendp::pointOffMacro``) unless ``detailed_placement`` has run earlier in the session, which the routing stage does.

route-4 had shown that a 5 ps hold margin at global route leaves many endpoints a few ps short once routed (-6.4 ps became -11.8 ps, and -155.7 ps in total). ``repair_timing -hold -hold_margin 15`` on groute-8 found 2,530 endpoints under the margin and inserted 1,342 hold buffers. Hold ended at +9.0 ps, setup stayed at +11.8 ps with no negative slack, and no endpoint was left under 5 ps for the mend (hold-margin-1). groute-8 had 4,386 hold buffers, 5.5% of the standard-cell area, so the share stays well under its 10% limit.

clean-1 routed with 866 signal pins over the slew limit at SS, where its global routes showed few. On groute-8 the global-route estimate showed 6. ``repair_design -slew_margin 20`` repaired 109 nets with 151 buffers and 19 resized cells, and left setup and hold unchanged (slew-margin-1).

.. list-table:: groute-8's global-route database, one change at a time
   :header-rows: 1

   * - Trial
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells added
   * - groute-8 as routed globally
     - +11.8
     - -8.1
     - none
   * - hold-mend-1
     - +11.8
     - +4.2
     - 1 delay cell
   * - hold-margin-1
     - +11.8
     - +9.0
     - 1,342 hold buffers
   * - slew-margin-1
     - +11.8
     - -8.1
     - 151 buffers

The routing stage now repairs slew with a 20% margin, hold with 15 ps, and puts a delay cell before each load pin still under 5 ps (54bf6ea). Their joint effect is measured by the clean rebuild that follows.

Clock-pin slew at TT (clock-slew-1)
-----------------------------------

Sign-off limits the slew at every clock pin to 60 ps at TT, and clean-1 had 438 pins over it. A session that read the kit's TT Liberty with groute-8's global routes counted 974 clock pins over 60 ps, and 970 of them sat behind the tree stage's own balancing buffers (``clock_balance_*`` and ``clock_skew_*``)::

    clock_balance BUFx3_ASAP7_75t_L 404
    clock_skew BUFx2_ASAP7_75t_L 225
    clock_skew BUFx2_ASAP7_75t_R 191
    clock_balance BUFx3_ASAP7_75t_SL 86
    clock_balance BUFx2_ASAP7_75t_L 64

The balancing steps add delay by stepping a group's buffer down a ladder that ended in BUFx3 and BUFx2 cells, and those drive a leaf of 20 to 37 flops with 80 to 160 ps of slew at TT (the kit's tables at 35 fF). The ladder now holds only strong cells, and the delay comes from the threshold voltage: BUFx12f SL, BUFx12f L, BUFx6f SL, BUFx12f R, BUFx6f L and BUFx10 R, 24 to 45 ps at TT and 32 to 62 ps at SS with at most 39 ps of slew at TT. A group that needs more delay gets a second buffer, which the steering already did at the end of the ladder.

The tree stage ran again at 4 threads on groute-8's placement with the new ladder (clock-slew-1), and the same counting session read both tree databases with placement parasitics:

.. list-table:: Tree stage, groute-8's placement, placement parasitics
   :header-rows: 1

   * - Figure
     - groute-8 (old ladder)
     - clock-slew-1 (new ladder)
   * - Clock pins over 60 ps at TT
     - 1,146 of 9,370
     - 31 of 9,370
   * - core_clk insertion at SS, latest (ps)
     - 424.2
     - 424.2
   * - core_clk skew at FF, unscheduled sinks (ps)
     - 56.9
     - 56.9
   * - noc_clk port-register spread at SS (ps)
     - 28.2
     - 29.6
   * - Setup at SS after the stage's repair, worst and total (ps)
     - -94.4, -10,853
     - -95.4, -3,799
   * - Hold at FF after the stage's repair (ps)
     - -16.0
     - -5.2

The 31 pins left are ``noc_pipe.out_data`` flops at 60.2 to 60.9 ps on one leaf of ``noc_clk``. The stage's insertion delay and skew are unchanged, and its TNS after repair is a third of before. The new ladder is in 5d3d1e9. It was not routed in this trial, and the counts are placement estimates, which routing makes worse.

Insertion delay of the core_clk tree (tree-1 to tree-4)
-------------------------------------------------------

The ``core_clk`` tree of groute-8 reaches its latest sink 424.2 ps after the port at SS (limit 350). Its latest path in the tree stage's log shows where the time goes::

      9.92    9.92 ^ core_clk (in)
     26.56   36.48 ^ wire15380/Y (BUFx6f_ASAP7_75t_SL)
     52.84   89.32 ^ wire15379/Y (BUFx6f_ASAP7_75t_SL)
     27.50  116.82 ^ delaybuf_18_core_clk/Y (BUFx16f_ASAP7_75t_SL)
     ...
     22.99  211.21 ^ delaybuf_23_core_clk/Y (BUFx16f_ASAP7_75t_SL)
     29.09  240.30 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
     ...
     61.89  461.20 ^ clkbuf_leaf_120_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)

The tree builder puts the 30 clock-gate pins of ``core_clk`` on a tree of their own (``CTS-0011 Clock net "core_clk" for macros has 30 sinks``), clustered in fours over up to 168 um, and then delays the tree of the 2,003 free registers by six buffers (122 ps) to match its slowest gated branch. That branch is ``unpacker.band_clk``, whose gate is reached at 187.1 ps and whose own tree of 1,116 sinks is five levels deep. The two ``wire`` buffers on the port net come from the builder's ``-repair_clock_nets``, because the port sits in the die's corner, 200 um from the roots.

A change to the tree stage addresses each part: gate clusters of at most 8 within 40 um, the port net's repair buffers upsized to BUFx16f, the builder's ``delaybuf`` cells removed, and each gate whose own tree is deeper than 110 ps (``band_clk``, ``capture_clk``) fed through a BUFx12f from the earlier tree net whose arrival and that tree's depth come nearest the free-register mean. tree-1 had that alone. tree-3 also gave each early bank a branch net of its own (tree-1 had hung four banks behind one buffer at their centre, late by 48 to 60 ps), and took the strong-buffer ladder of clock-slew-1. tree-4 also legalizes before any arrival is read and at the start of each steering round, because legalization after the balancing had pushed clock buffers out of the ``noc`` fences and moved the ``band_clk`` tree by 12 ps. tree-2 stopped in its repair and wrote nothing. Each ran at 4 threads on groute-8's placement, and was measured with the project's scripts on placement parasitics.

.. list-table:: Tree stage, groute-8's placement, placement parasitics
   :header-rows: 1

   * - Figure
     - groute-8
     - tree-1
     - tree-3
     - tree-4
   * - core_clk insertion at SS, earliest / mean / latest (ps)
     - 248.5 / 381.7 / 424.2
     - 174.6 / 293.9 / 327.7
     - 162.9 / 289.8 / 331.2
     - 161.9 / 295.1 / 331.3
   * - core_clk insertion at FF, latest (ps)
     - 296.4
     - 242.5
     - 244.5
     - 244.6
   * - core_clk skew, SS / FF (ps, limit 80)
     - 79.8 / 56.9
     - 78.9 / 68.2
     - 95.4 / 79.0
     - 54.8 / 53.8
   * - core_clk port-register spread, SS / FF (ps, limit 20)
     - 29.2 / 14.1
     - 51.1 / 23.2
     - 43.5 / 27.3
     - 29.0 / 19.8
   * - noc_clk port-register spread, SS / FF (ps)
     - 28.2 / 30.1
     - 28.3 / 30.1
     - 29.2 / 30.5
     - 35.5 / 33.5
   * - Scheduled-arrival figures off plan by more than 15 ps
     - 36
     - 11
     - 19
     - 18
   * - Clock pins over 60 ps at TT
     - 1,146
     - 1,229
     - 31
     - 22
   * - Setup at SS after the stage's repair, worst / total (ps)
     - -94.4 / -10,853
     - -27.1 / -88.5
     - -22.2 / -48.8
     - -12.1 / -12.2
   * - Hold at FF after the stage's repair (ps)
     - -16.0
     - +1.6
     - +4.7
     - +4.2

tree-4 meets the insertion limit with 19 ps to spare and the skew limit at the tree stage, and leaves setup within 12 ps. Its banks arrive 25 to 33 ps earlier than planned at SS and within 16 ps at FF except bank 4, because the steering averages its error over the two corners. The ``noc_clk`` port registers spread 6 ps wider than before, for a cause not yet found. A global route of tree-4 at 4 threads ended with the session that ran it, still in its hold repair after 52 minutes. The routing stage's global step then ran again on tree-4's database at 3 threads (groute-tree-4, from the flow of 5d3d1e9) beside clean-2, for 60 minutes::

    route: core_clk worst setup slack -50.712769 ps against -47.05880125 ps: over
    route: cfg_clk worst setup slack 295.100006 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 20.945690 ps against -50.0 ps: ok
    route: worst hold slack 5.394837376178691 ps against 0 ps: ok

Setup repair had reached +10.2 ps. Hold repair found 3,850 endpoints under its 15 ps margin and its cells took ``core_clk`` setup to -50.7 ps, 3.7 ps beyond the gate, as in clean-2 (+10.8 to -21.3 ps). The hold margin of the routing stage costs setup on both trees, so tree-4 is not in the flow of release 1.0, and the next step is hold repair that keeps setup, before the tree is taken further.

Setup after hold repair (hold-setup-1)
--------------------------------------

The log of groute-tree-4 shows that hold repair itself did little. It found 3,850 endpoints under its 15 ps margin, resized one cell and inserted four, and then stopped on RSZ-0064 at +5.4 ps::

    [INFO RSZ-0046] Found 3850 endpoints with hold violations.
        final |       1 |       4 |            0 |    +1.8% |   5.395 |   0.000 | row_manager.readers[473]$_SDFF_PN0_/SI
    [INFO RSZ-0032] Inserted 4 hold buffers.

Setup fell from +10.2 to -50.7 ps across that repair and the legalization and incremental route after it. The worst path runs through a buffer of fanout 32 (``place6683``, BUFx5, 60 fF) into an OR3x1 that takes 222 ps. The two causes were not separated. A session at 4 threads read groute-tree-4's database with the routing stage's constraints and global-route parasitics and ran the stage's setup repair once more, then legalized and routed incrementally::

    exp start: setup -50.7 hold 5.4 tns -68.1
    [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT
    exp after_legal: setup 10.2 hold 5.4 tns 0.0

A second session then ran ``repair_design -slew_margin 20`` on the result. It found 40 slew violations, mostly behind hold cells that drive long input wires, inserted 61 buffers in 38 nets, took ``noc_clk`` from +20.9 to +67.9 ps and left hold at +5.4 ps. The same session read the synchronous paths between ``cfg_clk`` and ``core_clk``. The longest, from ``cfg_regs.channel_enable[2]`` to a queue read pointer, keeps 43.2 ps of setup with the ``cfg_clk`` registers 54 ps before the ``core_clk`` ones, and the shortest keeps 15.5 ps of hold.

.. list-table::
   :header-rows: 1

   * - groute-tree-4 at global route
     - Routing stage
     - Second setup pass
     - Then slew repair
   * - Setup at SS, ``core_clk`` (ps)
     - -50.7
     - +10.2
     - +10.2
   * - Setup at SS, ``noc_clk`` (ps)
     - +20.9
     - +20.9
     - +67.9
   * - Hold at FF (ps)
     - +5.4
     - +5.4
     - +5.4

The routing stage now repairs slew with its 20% margin and setup with its 10 ps margin once more after the legalized hold repair (2cb3446), and tree-4 is in the tree stage. The same commit delays the ``cfg_clk`` root toward ``core_clk``'s mean arrival, to 40 ps before it, and the ``noc_clk`` root to 10 ps before it, for the output hold of scan shift. The ``cfg_clk`` lead of 40 ps keeps the setup of the synchronous paths above. It also gives the three clock pins their own M6 tracks 3 um apart. These were judged together by the next clean rebuild (clean-3), not by a trial of their own.

Leaves and taps at the tree stage (rehang-1, tap-1)
---------------------------------------------------

clean-3 began from 2cb3446, and its tree stage was read before it ended. The ``noc_clk`` port balancing started from 83.4 ps of error and delayed 38 groups in ten rounds, and the stage's own report put the latest ``noc_clk`` sink at 353.0 ps and the latest ``core_clk`` sink, queue 2's read clock, at 358.4 ps::

    cts: noc_clk port registers round 1, worst error 83.4 ps, 38 groups moved
    cts: latest core_clk sink gen_queue[2].slot_queue.storage.memory/rclk at 358.4 ps
    cts: latest noc_clk sink noc_pipe.stage_one_data[215]$_DFF_P_/CLK at 353.0 ps

The balancing steers every group of port registers to the latest leaf, so one late leaf sets the whole tree. On clean-2's placement the late leaf was ``clkbuf_leaf_35_noc_clk``, which the builder's clustering gave nine registers of stage one and four of stage two, 190 um apart (72 ps of wire to ``noc_pipe.out_data[293]``, the same register whose clock pin missed the TT slew limit on clean-2). On clean-3's placement it was a wire buffer 96 um from its leaf that fed ``noc_pipe.out_data[78]``, 184 um from the leaf. The tree stage now moves each register more than 40 um from its leaf buffer, through wire buffers, to the nearest leaf of the same tree (3ad819a, then 5dbe12f for the wire buffers). clean-3 was stopped and started again from its tree stage with it::

    cts: noc_pipe.out_data[78]$_DFF_P_/CLK moves from clkbuf_leaf_37_noc_clk (184 um) to clkbuf_leaf_25_noc_clk (7 um)
    cts: noc_clk port registers round 1, worst error 17.1 ps, 22 groups moved
    cts: latest noc_clk sink noc_pipe.out_data[155]$_DFF_P_/CLK at 261.9 ps

Queue 2 stayed late. The steering had put its two clock pins and nine grant-select and issue registers, 26 um apart, behind one tap buffer at their center, which left 49 ps of wire to the macro. A tap now gives a macro's clock pins a buffer of their own (tap-1). It ran as a tree stage at 4 threads on clean-3's placement beside clean-3's routing, and was measured with the project's scripts on placement parasitics, like clean-3's own tree stage:

.. list-table::
   :header-rows: 1

   * - Tree stage on clean-3's placement
     - clean-3 (5dbe12f, 8 threads)
     - tap-1 (4 threads)
   * - ``core_clk`` insertion at SS / FF (ps)
     - 346.9 / 255.2
     - 323.2 / 229.9
   * - ``noc_clk`` insertion at SS / FF (ps)
     - 215.4 / 147.2
     - 232.2 / 156.7
   * - Skew, ``core_clk`` at SS / FF (ps)
     - 54.4 / 49.5
     - 62.1 / 46.3
   * - Port-register spread, ``core_clk`` at SS / FF (ps)
     - 21.7 / 27.8
     - 25.0 / 20.3
   * - Port-register spread, ``noc_clk`` at SS / FF (ps)
     - 13.1 / 10.6
     - 13.2 / 10.6
   * - Queue 2 against plan at SS (ps)
     - +60.3
     - +35.8
   * - Scheduled figures within 15 ps
     - 146 of 210
     - 135 of 210
   * - Setup / hold after the stage's repair (ps)
     - +2.4 / +1.2
     - +1.5 / +0.8

tap-1 takes 24 ps off the ``core_clk`` insertion at the tree stage, where clean-3 keeps only 3 ps under the limit, and it is in the flow after clean-3 (a0d9760). Its thread count differs from the flow's, so the other rows move for that reason too. The routing stage's global step then ran on tap-1's database at 4 threads (groute-tap-1) and met the gate with more setup than clean-3 had at the same point (core +9.6, noc +21.5, hold +7.7 ps)::

    route: core_clk worst setup slack 26.736502 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 287.179626 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 23.202774 ps against -50.0 ps: ok
    route: worst hold slack 8.685191489620065 ps against 0 ps: ok

It was not routed in detail.

The cfg_clk lead (lead-1)
-------------------------

clean-3 missed output hold in scan shift by 9.3 ps at FF on 21 AXI4-Lite outputs, with its ``cfg_clk`` registers 81 ps before the ``core_clk`` mean at SS and 65 ps at FF (signoff-10). The tree stage had delayed the ``cfg_clk`` root only to 40 ps before that mean, to keep the setup of the synchronous paths from ``cfg_clk`` into ``core_clk``. A session at 4 threads timed those paths on clean-3's final database with its extracted parasitics::

    cross cfg_clk->core_clk max slack 122.4
    cross cfg_clk->core_clk min slack 10.4
    cross core_clk->cfg_clk max slack 255.8
    cross core_clk->cfg_clk min slack 87.6

So the paths have room for a later ``cfg_clk`` tree, and the lead is now 10 ps, as for ``noc_clk``. The tree stage ran again at 8 threads on clean-3's placement with tap-1 and that lead (lead-1). The ``cfg_clk`` root took three more delay buffers (mean 261.7 against 228.5 ps on the stage's estimate), and the stage's repair ended at the same slacks as tap-1 (+1.5 ps setup, +0.8 ps hold). The shift-mode output hold, read on placement parasitics with the shift SDC, moved as follows:

.. list-table::
   :header-rows: 1

   * - Output hold in shift, tree stage (ps)
     - clean-3's tree
     - lead-1
   * - Worst at SS
     - +18.9 (``axi_rresp[1]``)
     - +70.7 (``noc_out_data[182]``)
   * - Worst at FF
     - -22.2 (``axi_rresp[1]``)
     - +14.7 (``axi_rresp[1]``)

clean-3's routed figure at FF (-9.3 ps) was 12.9 ps better than its tree-stage estimate. The routing stage's global step then ran on lead-1's database at 8 threads (groute-lead-1) and met the gate with the most setup of any build so far::

    route: core_clk worst setup slack 35.984772 ps against -47.05880125 ps: ok
    route: cfg_clk worst setup slack 321.011261 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 19.178659 ps against -50.0 ps: ok
    route: worst hold slack 6.809608459899481 ps against 0 ps: ok

It was not routed in detail, and the shift mode was not timed at global route.

Slew after detailed routing (slew-eco-1)
----------------------------------------

clean-3's sign-off found four pins over the 320 ps slew limit at SS in both modes: two hold cells that global-route repair put on ``noc_in_data[202]`` and ``noc_in_data[364]`` (``hold17214``, an ``HB1xp67`` in RVT, drives its register 17 um away) and the register pins they drive. No stage repaired slew after detailed routing. The ECO stage now lists the pins within 10 ps of the limit at the slow corner (the timer's own slew check with a design limit of 310 ps) and swaps each pin's driver one flavour faster, R to L or L to SL, which keeps its footprint and its wires. A swap is undone where hold through the driver would fall under 3 ps at the fast corner, and the whole step where it leaves setup or hold worse.

The ECO stage of 651247e's ``flow/eco.tcl`` ran on clean-3's routed database with 4 threads (slew-eco-1)::

    eco: 7 pins within 10.0 ps of the slew limit at the slow corner
    eco: slew at noc_pipe.stage_one_data[202]$_DFF_P_/D 333.9 ps, hold17214 from R to L
    eco: slew at noc_pipe.stage_one_data[364]$_DFF_P_/D 322.8 ps, hold18242 from R to L
    eco: slew at noc_pipe.stage_one_data[489]$_DFF_P_/D 317.2 ps, hold18111 from R to L
    eco: slew at _43766_/A 315.0 ps, noc_pipe.stage_one_data[275]$_DFF_P_ from L to SL
    eco: 4 cells one flavour faster for slew, 0 pins over the limit at the slow corner, setup 3.2 ps (TNS 0.0), hold 4.5 ps (TNS 0.0)
    eco: 5_eco_candidate.odb timed in a session of its own: setup 3.2 ps (TNS 0.0), hold 4.5 ps (TNS 0.0)

The slews before the swaps are sign-off's to the tenth of a ps (333.9 and 322.8 ps at the register pins). Setup and hold are unchanged. Sign-off did not run on this database; the step runs in clean-4.

Port registers around their mean (ports-1)
------------------------------------------

clean-3 missed the project's port-register spread on ``core_clk`` (25.6 ps from the mean at SS and 29.3 ps at FF, against 20). Its port-register arrivals were dumped at the tree stage (placement parasitics) and from the extracted final database, register by register:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` port registers (1,734)
     - Tree stage, SS
     - Tree stage, FF
     - Routed, SS
     - Routed, FF
   * - Mean arrival (ps)
     - 307.2
     - 208.8
     - 284.3
     - 191.7
   * - Farthest from the mean (ps)
     - 21.7
     - 27.8
     - 25.6
     - 29.3

The tree stage already missed the bar. Its steering aims every group at the latest leaf less 4 ps, and that leaf (``clkbuf_leaf_119_core_clk_regs``, two port registers 21.7 ps after the mean at SS) lay far above the bulk, which ten rounds of added delay did not reach. Routing then moved each register against the mean by up to 21 ps either way (a standard deviation of 7.4 ps at SS and 8.1 ps at FF), by leaf: the balancing buffers under channel 1's gated output tree came out about 20 ps later than estimated and some free leaves 15 to 18 ps earlier. Every buffer from the root to channel 1's output registers (``gen_channel[1].egress_channel.output_gate`` and the buffers below it) is already in SLVT, so a flavour swap after routing cannot make them earlier.

The steering was changed to aim each group at the mean of the port registers, delaying early groups and taking late groups' balancing buffers out, and the tree stage ran on clean-3's placement with 6 threads (ports-1)::

    cts: core_clk port registers round 3, worst error 32.1 ps, 3 groups moved
    cts: core_clk port registers round 12, worst error 32.1 ps, 1 groups moved
    cts: after balancing, core_clk port registers at slow: mean 285.9 ps, spread 26.4 ps at ingress.capture_data[847]$_DFF_P_/CLK
    cts: after balancing, core_clk port registers at fast: mean 204.4 ps, spread 28.2 ps at ingress.capture_data[847]$_DFF_P_/CLK
    cts: after balancing, noc_clk port registers at slow: mean 268.0 ps, spread 16.6 ps at noc_pipe.out_data[396]$_DFF_P_/CLK

One group moved in every round without its error changing, the spread came out worse than before, and ``noc_clk``'s too (16.6 against 12.5 ps at the same point). The trial was stopped in the early-leaf step and the change was not committed. With routing moving single leaves by up to 20 ps, a tree-stage balance alone is not enough; a balance on the global route's parasitics, or a routed-database step with footprint-keeping moves, would be needed, and neither was tried.

Hold in scan shift after detailed routing (shift-eco-1)
-------------------------------------------------------

clean-4's sign-off (signoff-12) missed output hold in scan shift on one port by 2.7 ps at FF::

    fail output_hold/shift/FF: -0.002655 ns (at least 0), cfg_regs.axi_rresp[1]$_SDFFE_PN0P_/QN to axi_rresp[1]; 1 of 1225 endpoints miss, by 0.002655 ns in all

The ECO stage timed the functional mode only. It now also writes its database after the slew step and times the shift mode in a session of its own (the shift constraints count every port from the register nearest the mean of all three trees, which the functional session cannot hold). The cells of each shift-mode hold path under 3 ps go one flavour slower, SL to L or L to R, where every pin of the cell keeps 40 ps of functional setup, and the stage repeats until the shift hold is met or no cell is left. The ECO stage of 26efee1 ran on clean-4's routed database with 4 threads (shift-eco-1)::

    eco: shift hold -9.4 ps, 4 cells on shift hold paths under 3.0 ps
    eco: shift round 1, 4 cells slowed, setup 4.5 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)
    eco: shift hold 1.7 ps, 4 cells on shift hold paths under 3.0 ps
    eco: shift round 2, 2 cells slowed, setup 4.5 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)
    eco: shift hold 6.7 ps, 0 cells on shift hold paths under 3.0 ps
    eco: 5_eco_candidate.odb timed in a session of its own: setup 4.5 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)

The stage's session held both corners and read the shift hold on other paths than sign-off: within ``make signoff`` on clean-4 (signoff-13) the six swaps left sign-off's -2.7 ps on ``axi_rresp[1]`` as it was. The shift constraints count every port from the register nearest the mean arrival, and that register differed. Two causes showed when the step's session was run alone at FF on signoff-13's database: with both corners loaded the mean mixes them, and the kit's clock gates carry a ``when`` condition on their clock arc, ``(ENA) + (!ENA * SE)``, under which OpenSTA passes no rising edge while ``scan_en`` is held at 1, so the gated registers dropped out of the mean. Sign-off reads the sequential libraries without that condition. With one corner a session and a copy of the libraries without it (73143b6, shift-eco-2), the session read -2.655 ps on ``axi_rresp[1]``, sign-off's figure, and a reference register 13 ps later than before. Within clean-4's fourth pass the step then slowed 28 cells and left +2.4 ps at FF, and signoff-14 read +2.4 ps on the inputs and +3.5 ps on the outputs (``runs/clean_rebuild.rst``).

What was not run
----------------

Only e10 had repair at global route and only route-4 a detailed route, and no sign-off ran on these trees, so none of the figures here is a sign-off figure. The trials ran with 6 threads, not the flow's 8, so their databases are not what ``make`` rebuilds.

Scan-shift constraints on clean-1 (shift-sdc-1)
-----------------------------------------------

Sign-off's timing group (``signoff run --only timing``) ran on clean-1's database with a shift SDC that held ``core_rst_n`` and ``cfg_rst_n`` at 1, as the tester does through a shift, and that also timed the hold of each group of ignored outputs from a register of the tree that launches it. The removal miss of clean-1 (-100.8 ps on ``core_rst_n``, -149.7 ps on ``cfg_rst_n``) was gone::

    fail pending/removal/shift/*: nothing fails under the pending row rxl_top:slack:removal/shift/*: remove the row

The output part was refused by the ``sdc`` check, which reads the reference register of both delays against the mean of all registers::

    fail output_delay/shift: ... noc_out_ctrl[0], noc_out_ctrl[10], noc_out_ctrl[11] and 573 more: [0.137 ...

so it was taken out again, and the ignored outputs keep the chains' budget from the mean. The committed SDC holds the resets only; it was not run through sign-off again, and the ``noc_out`` output hold in shift stays open.
