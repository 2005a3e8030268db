First detailed route, GDS and sign-off
======================================

Run route-1 took the global route of groute-6 as it was saved and routed it in detail, finished it to GDS and signed it off in both modes (signoff-1). It is the first full pass of the block, with its timing still open.

What was run
------------

* Detailed routing (``make route``, 8 threads, commit 8306571) on ``5_groute.odb`` of groute-6. The global route stage was not repeated: the only change to ``flow/route.tcl`` since groute-6 is in its detailed part (the setup gate of the global route is reported instead of stopping the stage, and ``detailed_route`` takes its layers from ``set_routing_layers``, because ``-bottom_routing_layer`` now stops with DRT-0509). The stage record of the global route was renewed by hand for that reason.
* The ECO stage (``flow/eco.tcl``) was run twice on the routed database and gave no database (eco-1 and eco-2, below). ``6_final`` of route-1 was therefore finished from ``5_route.odb`` itself, copied to ``5_eco.odb``, with ``flow/finish.tcl`` of commit 83859e0 run by hand. It holds no ECO repair; the ECO stage as committed now gives this same database (below).
* The timing views (``FINISH_VIEW=slow`` and ``fast``, a session each), the full sign-off run (``signoff run signoff/rxl_top.toml -j 6 --record``), the scan shift simulation of ``6_final.v`` (every one of the 16 chains shifts 200 bits), the four-state reset simulation (passes), the project's measurements and ``scripts/worst_paths.tcl`` in both modes were run on that ``6_final``.

Detailed route
--------------

::

    [INFO DRT-0195] Start 39th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 934702 um.
    Total number of vias = 720775.
    [INFO DRT-0267] cpu time = 07:23:47, elapsed time = 01:03:47, memory = 21855.66 (MB), peak = 25319.51 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    route: 0 routing violations left
    Design area 20823 um^2 58% utilization.

The router held 5 violations from its 8th to its 38th iteration and cleared them in the 39th. No antenna repair was needed. Wire is 934,702 um on M2 to M7 (M2 151,859, M3 248,391, M4 172,534, M5 155,366, M6 133,867, M7 72,682) and nothing above M7.

Timing with extracted parasitics (one set of rules for both corners), before any repair on the routed wires::

    eco: routed worst setup slack -225.9 ps, hold slack -52.9 ps
    worst slack max -225.86
    worst slack min -52.87
    tns max -17435.09

Setup is 33 ps better than at global route (groute-6, -259.05 ps) and hold 8 ps better (-61.19 ps).

ECO attempts
------------

eco-1 repaired setup with the full move set on the routed database, with the global route held incremental. ``repair_timing`` stopped in its rebuffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5090/Y' and net 'net5090' at grid (124545, 141075): found route to 1 pins, expected 4

eco-2 limited setup repair to sizing and threshold-voltage swaps (``-sequence "sizeup,vt_swap"``). The repair itself worked::

    final |  0 |  531 |  0 |  0 |  0 | +0.1% | -139.482 | -38859.2 | -8274.6 | 186 | gen_channel\[0\].egress_channel.gen_entry\[2\].slot\[50\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 531 instances: 348 up, 0 up match, 0 down, 183 VT
    final |  0 |  61 |  0 | +0.2% | 1.300 | 0.000 | gen_channel[0].egress_channel.gen_entry[3].tag[1]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 61 hold buffers.
    eco: 432 cells added, 1702 nets to route again

(the 432 cells counted there include the 61 hold buffers and the cells that the repair replaced under a new name). The detailed route of the 1,702 touched nets then read guides that missed their pins on 17,632 nets (``Error: net12697 2 pin not visited #guides = 6`` and so on), reported 6,308 connectivity breaks and ended in a segmentation fault. The stored global routes of the routed database no longer agree with its pins, which is also what RSZ-0074 reported. The ECO stage then routed every signal net again from a new global route after the same repair (eco-3, ``FLOW_DIR=build/flow_e``, 8 threads). Global routing took 17 extra rounds, and the detailed route ended clean after 53 iterations and 78 minutes::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 968518 um.
    Total number of vias = 740706.
    eco: 0 routing violations left
    Design area 20878 um^2 58% utilization.

Timing of eco-3, from the extraction of the finishing stage on its database (the finishing stage was stopped after that report)::

    worst slack max -539.13
    worst slack min -128.17
    tns max -203137.45

The rerouted database is far worse than the routed one it was repaired from: the new global route does not reproduce the routes that the repair at global routing was tuned on. The ECO stage now keeps its result only where the rerouted setup and hold are both no worse than before and the route is clean, and otherwise passes the routed database on unchanged. ``5_eco.odb`` of route-1 is that unchanged database, which is what the stage now gives for route-1 (its stage record was renewed by hand for that reason, and so were those of the finishing stage and the views, whose inputs are equal in content).

Threshold-voltage swaps in place (eco-4 to eco-6)
-------------------------------------------------

Since every round that moved cells or routed nets again went wrong, the ECO stage was then rewritten to repair setup by threshold-voltage swaps alone, which keep each cell's footprint, pins and place, so that no wire changes and the routed database stays clean. The stage checked that every change was such a swap and failed otherwise, and kept the result only where setup was better and hold no worse. eco-4 crashed in the first swap (signal 11 in ``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``): the global router has to follow the swaps in incremental mode. eco-5 reached -139.5 ps by the repair's own count, but the stage's check stopped it::

    Error: eco.tcl, 60 eco: hold16283 changed from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, not a swap of flavour

eco-6 holds the delay cells (``set_dont_touch`` on ``HB*``) and ends, timed again on the routed wires::

    [INFO RSZ-0051] Resized 349 instances: 0 up, 0 up match, 0 down, 349 VT
    eco: 349 cells swapped to another threshold voltage
    eco: after the swaps worst setup slack -168.1 ps, hold slack -52.9 ps

route-2 was route-1 with the swaps of eco-6, finished to GDS. Its finishing stage first stopped on 14,366 open supply pins, because ``global_connect`` skips cells marked dont_touch (ODB-0383); the finishing stage now releases them first. Its extraction then read -72.4 ps setup and -51.9 ps hold. The full sign-off run on route-2 (signoff-3) was stopped after 15 minutes, once these had failed::

    FAIL  lvs          5 of 7 items passed, 267 s
            fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 3.123 um, on M2 at 128.814 3.897 um, on M2 at 9.114 47.403 um
            fail opens: 908 of 56952 nets open: axi_arready (output9429/Y on M1 at 212.202 150.426 um does not reach port axi_arready), ...
    FAIL  parasitics   0 of 3 items passed, 398 s
            fail SS: 908 of 56914 loaded nets have no or partial parasitics (unrouted or open?): _00085_, _00108_, _00151_, _00306_, _00462_ and 903 more

About 900 nets, as many as the 349 swapped cells carry, lost their wires, most likely in the incremental global route that followed the swaps, which treats the nets of a swapped cell as changed; the better setup of route-2 is that of nets without wires. The swap ECO is therefore withdrawn: the ECO stage is again the version of eco-3, which passes route-1's routed database on unchanged, and route-1 remains the routed result of this pass. The swaps still need their nets routed again in detail, which is where eco-2 crashed.

Threshold-voltage swaps through the timer (eco-7 and eco-8)
----------------------------------------------------------

The kit's L, R and SL flavours of a cell differ only in their implant layers (``LVTN``, ``RVTP``, ``SLVTN`` and so on); their size, pins and other obstructions are the same, which the stage checks for each pair before its first swap. The ECO stage was rewritten (commit 4d199c3) to make the swaps itself through the timer (``replace_cell``), without the resizer and without starting the global router, and to bring timing fully up to date after each round. Cells on the worst path to each failing setup endpoint go to SL while the SL share stays under 25% of the standard cells; while hold is worse than before, a round's swaps on failing hold paths are undone and not tried again. A second phase slows cells on failing hold paths by one flavour where setup through them keeps 40 ps; on route-1 its only round made timing worse and was undone in full. The stage checks that every net keeps its wire (same length and shape count), writes the database, times it again in a session of its own, and keeps it only if setup and hold are both no worse.

eco-7, on route-1's routed database (``make FLOW_THREADS=4 handoff``, commit 4d199c3)::

    eco: routed worst setup slack -225.9 ps (TNS -21804.1), hold slack -52.9 ps (TNS -3456.6)
    eco: 5712 of 53622 standard cells are SL before the swaps; the cap is 13405
    eco: setup round 1, 1113 cells to SL, setup -135.1 ps (TNS -10209.9), hold -52.9 ps (TNS -3455.1)
    eco: 1145 cells swapped to SL for setup; 59 swaps undone for hold
    eco: hold round 1 undone, setup -135.1 ps (TNS -9914.1), hold -52.9 ps (TNS -3455.1)
    eco: 56914 nets keep their routed wires unchanged
    eco: 6857 of 53622 standard cells are SL (12.8%)
    eco: 5_eco_candidate.odb timed in a session of its own: setup -135.1 ps (TNS -9888.4), hold -52.9 ps (TNS -3455.3)

Sign-off of eco-7 (signoff-4, ``-j 6``, not recorded) found no open net this time (LVS opens and parasitics pass), and setup at SS of -135.1 ps (176 of 20,061 endpoints, 7.7 ns in all), -71.1 ps at TT and -33.2 ps at FF, all on the bank read through the crossbar (bank 3 ``rd_out[50]`` into ``gen_channel[0]``'s slot registers). It failed on the layout instead::

    fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 3.123 um, ...
    fail rules/Corner_Spacing/M3: 5216 in .../routing/violations.txt: ...
    fail rule/V1.M2.EN.2: 17800 of 'enclosure of V1 by M2 on one side : 5nm' ...

The ECO had extracted parasitics in the session that then wrote its database, and extraction drops the router's patches from the database in memory (the finishing stage already writes its files before extracting for that reason). The four missing shapes lie on SDFHx1 flops that were not swapped. The same loss most likely explains the three missing shapes of route-2, whose ECO extracted in the same way. eco-8 (commit edb44c9) extracts in a child session and reads its parasitics, so the database that the ECO writes keeps every patch; its swaps and timing are those of eco-7.

route-3 and its sign-off (signoff-5)
------------------------------------

route-3 is route-1's routed database with the swaps of eco-8 (``make FLOW_THREADS=3 eco`` at edb44c9, then ``make FLOW_THREADS=6 finish``). The full sign-off run on it (``signoff run signoff/rxl_top.toml -j 6``, 28 minutes, not recorded, so that ``runs/signoff.csv`` comes from the clean rebuild) ends::

    SIGNOFF FAIL rxl_top (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` fails only because the recorded figures are route-1's (``setup_slack_ns: -0.13509, recorded as -0.22586``). Routing, the DRC deck (run on 80 of the die's 396 windows, as sign-off chooses; 50,497 markers in 19 rules that stock blocks also break are not judged), LVS with the GDS's wires, equivalence, gate-level simulation, parasitics, IR drop and power (105.5 mW) pass. The open items, each in ``signoff/pending``:

* setup -135.1 ps at SS (176 endpoints, 7.7 ns in all), -71.1 ps at TT (32), -33.2 ps at FF (5): bank 3 ``rd_out[50]`` through the crossbar into ``gen_channel[0]``'s slot registers, with about 400 ps of wire delay after the bank pin and 209 ps through ``wire18065``;
* output setup ``axi_awvalid`` to ``axi_wready`` -26.6 ps at SS;
* hold -52.9 ps at FF (199 endpoints in func, 324 in shift), -32.8 ps at TT, -22.6 ps at SS on a scan path;
* removal of ``cfg_rst_n`` in shift -149.7 ps at FF, output hold of ``noc_out_data`` in shift -56.2 ps at FF;
* ``core_clk`` port-register skew 78.8 ps at SS, clock slew 562.0 ps at TT, 672 signal pins over the slew limit at SS and one over capacitance, as on route-1.

The scan shift simulation of route-3's ``6_final.v`` passes (each of the 16 chains shifts 200 bits); the project's measurements give the figures of route-1 but for the ``cfg_clk`` port-register spread (62.6 ps at SS, 81.1 at FF) and the SLVT share (12.7%).

Sign-off (signoff-1)
--------------------

The full run on route-1 took 33 minutes on 6 cores. Its last line::

    SIGNOFF FAIL rxl_top (not signed off): 6 passed; failed: gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: structure, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check named under "failed" failed only on its pending row, which had been written before the block was routed ("nothing fails under the pending row ...: remove the row"); each of their own items passed. Among them: the DRC deck ran its 258 rules with no marker, the GDS holds every wire and cell of the database, LVS (metal and vias traced to the cells' pins; the kit has no LVS deck) found no short and no open in 56,952 nets, the final netlist is proved equal to the synthesised netlist (1,225 outputs and 9,322 registers), gate-level simulation of the final netlist passes all twelve bench runs, static IR drop is 2.02% on VDD and 1.91% on VSS (limit 3%), and power is 105.3 mW on the workload at TT. The pending list has since been rewritten from this run, and the structure check's constant outputs and unread inputs are listed in the configuration with their reasons from the interface specification.

signoff-2 repeated the full run on the same database after the pending list was rewritten from signoff-1 and the unused bits were listed (commit 98c7caa, 6 cores, 33 minutes)::

    SIGNOFF OPEN rxl_top (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item that fails stands in ``signoff/pending`` with its figure, and its figures are those of signoff-1.

The items that failed on their own:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Diagnosis
   * - setup, func, SS
     - -225.9 ps, 407 of 20,061 endpoints, 17.3 ns in all
     - ``ingress.capture_data[640]`` to ``unpacker.queue_entry[77]``; the ingress capture registers and the unpacker sit apart and the wire is not buffered after routing
   * - setup, func, TT / FF
     - -89.7 ps (51 endpoints) / -33.6 ps (11)
     - bank 0 ``rd_out[104]`` to ``gen_channel[3].egress_channel.data[104]`` at TT, bank 3 to channel 0 at FF: the bank read through the crossbar into the channel output registers, across most of the block's width
   * - output setup, func, SS
     - -73.5 ps, 3 endpoints
     - ``axi_awvalid`` to ``axi_wready``, the AXI4-Lite write handshake, which answers in the same cycle
   * - hold, func and shift, FF
     - -52.9 ps (199 endpoints in func, 323 in shift)
     - ``bank_arbiter.gen_channel[3].base[0]`` to ``bank_arbiter.grant_base[12]``; no hold repair has run on the routed wires
   * - removal, shift, FF
     - -149.7 ps, 3 of 4 endpoints
     - ``cfg_rst_n`` to ``cfg_reset_sync.first_stage``: the synchronizer's ``cfg_clk`` branch ends in ``max_length11980`` and ``wire11979``, buffers that repair placed on the clock net, and arrives at 356 ps with 134 ps slew, against 209 ps at the register that times the port
   * - output hold, shift, FF
     - -56.2 ps, 576 outputs
     - ``noc_out_data`` from the ``noc_pipe`` output registers: the ``noc_clk`` tree is 145 ps long and shift mode times every port against a ``core_clk`` register reached in 292 ps
   * - core_clk port-register skew, func
     - 78.8 ps at SS (limit 47.1), 291 of 1,733 over; 75.3 ps at TT, 75.4 ps at FF
     - ``gen_channel[3].egress_channel.next_tag[1]`` at 413 ps against a mean of 334 ps
   * - clock slew, TT, both modes
     - 561.5 ps (limit 60), 372 of 9,322 clock pins
     - ``cfg_regs.write_response_valid``: ``cfg_clk`` branches end in long wires buffered as signal nets
   * - slew and capacitance, every corner and mode
     - 677 pins over 320 ps at SS (worst 1.00 ns), 122 at TT, 117 at FF; one pin over capacitance (``hold19879/Y``, 39.0 fF against 23.0)
     - long routed wires, with no ``repair_design`` after detailed routing
   * - structure
     - 16 constant outputs and 36 unread inputs not listed
     - all are register-port and sideband bits that the interface specification leaves unused or fixed; now listed under ``[[allow]]``

Worst slack per clock from ``scripts/worst_paths.tcl`` on the same ``6_final`` with its extracted parasitics, in ps (the project's SDC of each mode, without sign-off's own port timing):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup ``core_clk``
     - Setup ``cfg_clk``
     - Setup ``noc_clk``
     - Setup TNS
     - Hold ``core_clk``
     - Hold ``cfg_clk``
     - Hold ``noc_clk``
     - Hold TNS
   * - func, SS
     - -225.9
     - -73.5
     - +43.3
     - -17435.1
     - -22.6
     - +33.4
     - +25.5
     - -55.0
   * - func, FF
     - -33.6
     - +131.1
     - +267.7
     - -187.3
     - -52.9
     - +10.7
     - +1.2
     - -3456.6
   * - shift, SS (``scan_clk``)
     - +4958.2
     -
     -
     - 0
     - -43.1
     -
     -
     - -8743.3
   * - shift, FF (``scan_clk``)
     - +5257.5
     -
     -
     - 0
     - -52.9
     -
     -
     - -19850.3

The ``cfg_clk`` setup miss at SS is the AXI4-Lite write handshake above. In scan shift the worst hold path at FF is the same as in func (``bank_arbiter.gen_channel[3].base[0]`` to ``bank_arbiter.grant_base[12]``, signoff-1).

Sign-off's figures of this run are in ``runs/signoff.csv`` (``setup_slack_ns`` -0.22586, ``hold_slack_ns`` -0.14972, which is the shift-mode removal miss, ``cell_area_um2`` 8,465.6, ``wire_length_um`` 934,700, ``power_mw`` 105.33, ``synth_cells`` 40,012). The final netlist holds 53,925 standard cells without fillers and taps, and the 12 macros.

A second clock tree (groute-7)
------------------------------

Beside route-1, a second clock tree and global route ran in a separate work tree to try two changes: the banks planned 70 ps early, each hung on the tree net, inner levels included, that comes nearest its planned arrival; and a second round of repair after the routes of the repaired netlist. With placement parasitics the banks were hung within 22 ps of plan and came out of the tree 3 to 49 ps from it at SS and 5 to 53 ps at FF (banks 0, 1 and 6 within 15 ps at SS; the loop registers of the replay tracker 38 to 41 ps late), with setup +5.67 ps and hold -5.53 ps after repair. At global route the first repair reported setup from -306.6 ps to +10.3 ps, and 574 hold buffers went in (2.7% of the area), but the next incremental route left -616.0 ps; the second repair reached -437.9 ps. The run was stopped there, and neither change was taken into the main flow. Its global route also gave the tenth of the nets with the least slack first choice (``-critical_nets_percentage 10``); a rerun without that option was started and stopped before it could be told apart, so the option's effect is not known.
