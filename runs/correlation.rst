Wire model correlation (clean-1)
================================

On clean-1 the placement and clock-tree stages read about +7 ps of setup slack at SS. Global route read -282.3 ps and the routed, extracted block -204.8 ps. This run measures where the wire estimates of the early stages part from the routed wires, and gives the wire models that those stages should use. Every figure below comes from the clean-1 build (``make signoff`` in a fresh clone, recorded as "Clean rebuild with make signoff (clean-1)") and from ``scripts/wire_correlation.tcl``, run on it with 2 threads.

What was run
------------

The script reads one database in each session and writes its figures to ``CORRELATION_DIR``, which was a scratch folder outside the checkout. You run the stages in the order of the table, extraction first, because extraction picks the nets and endpoints that every other stage then measures. The last step, ``CORRELATION_STAGE=compare``, reads no database and prints the tables::

    FLOW_DIR=<clean-1>/build/flow CORRELATION_DIR=<scratch> CORRELATION_STAGE=extract \
      openroad -exit -no_init -threads 2 scripts/wire_correlation.tcl

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Parasitics
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
   * - ``extract``
     - ``6_final.odb``
     - ``6_final.spef`` (extraction, equal to sign-off's own SS and FF SPEF but for the header)
     - -204.8
     - -85.3
   * - ``route``
     - ``5_route.odb``
     - ``5_eco_start.spef`` (the ECO stage's extraction of the routed database, before its swaps)
     - -261.5
     - -85.3
   * - ``groute``
     - ``5_groute.odb``
     - ``estimate_parasitics -global_routing``
     - -282.3
     - -114.3
   * - ``place``
     - ``4_cts.odb``
     - ``estimate_parasitics -placement``, wire models of ``flow/common.tcl``
     - +7.1
     - -0.4
   * - ``routed``
     - ``6_final.odb``
     - ``estimate_parasitics -placement``, wire models of ``flow/common.tcl``
     - -230.9
     - -18.1
   * - ``place``, calibrated
     - ``4_cts.odb``
     - ``estimate_parasitics -placement``, calibrated models
     - -237.0
     - -65.8
   * - ``routed``, calibrated
     - ``6_final.odb``
     - ``estimate_parasitics -placement``, calibrated models
     - -333.1
     - -72.6

Each session reads the constraints as ``flow/route.tcl`` does (functional mode, built tree, test controls free). Note that ``6_final.odb`` holds the 1,610 SL swaps of the ECO stage, which is why extraction reads 57 ps better than ``route``. The ``routed`` rows time the final netlist on placement estimates, so they separate the wire model from the netlist changes made by repair at global route.

The net sample holds the 40 longest routed nets of each of five groups (bank ``rd_out`` nets ``read_data``, bank write registers ``bank_data``, the write fan-out ``write_data``, crossbar outputs ``load_data`` and the pass-through band ``stage_one_data``), every tenth signal net of the block for the layer fit, and all 1,257 clock tree nets. Group figures below count every net of a group that the sample holds, 85 to 140 of each.

Extracted layer models
----------------------

The per-layer figures are a least-squares fit of extracted resistance and capacitance to the routed length on each layer and the via count, over 1,683 signal nets of 10 um or more. The fitted via resistance, 17.2 ohm, equals the V1 to V3 cut resistance that the platform and sign-off use, which checks the fit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Extracted (ohm/um)
     - ``set_layer_rc`` (ohm/um)
     - Extracted (fF/um)
     - ``set_layer_rc`` (fF/um)
   * - M2
     - 29.8
     - 46.2
     - 0.185
     - 0.185
   * - M3
     - 31.3
     - 36.3
     - 0.166
     - 0.154
   * - M4
     - 17.9
     - 20.3
     - 0.199
     - 0.189
   * - M5
     - 17.9
     - 19.3
     - 0.176
     - 0.172
   * - M6
     - 11.0
     - 11.9
     - 0.194
     - 0.176
   * - M7
     - 11.2
     - 12.5
     - 0.177
     - 0.147

Per um of routed wire, vias included, signal nets average 37.2 ohm and 0.188 fF (the long sampled nets 25.3 ohm and 0.186 fF) and clock nets 45.0 ohm and 0.174 fF. The platform's averages are 32.3 ohm and 0.173 fF for signals and 51.4 ohm and 0.145 fF for clocks, and the flow estimates clocks with M5 (19.3 ohm, 0.172 fF). The per-um models are therefore close. What the early stages miss is length.

Nets
----

Lengths are in um, summed over the nets of each group that keep the same pins in all three databases. Steiner length is the placement estimate's wire capacitance over the model's capacitance per um. Elmore delay is the median over the group's nets of the delay to the farthest load.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - HPWL
     - Steiner
     - Global route
     - Routed
     - Routed / Steiner
     - R place / groute / extract (kohm)
     - C place / groute / extract (pF)
     - Elmore place / groute / extract (ps)
   * - ``read_data``
     - 133
     - 11,330
     - 11,432
     - 28,079
     - 24,551
     - 2.15
     - 378 / 678 / 608
     - 1.98 / 4.29 / 4.50
     - 18.1 / 78.3 / 80.6
   * - ``load_data`` (crossbar)
     - 85
     - 1,512
     - 1,512
     - 2,611
     - 2,336
     - 1.55
     - 51 / 78 / 74
     - 0.26 / 0.40 / 0.39
     - 1.2 / 1.2 / 1.2
   * - ``stage_one_data`` (band)
     - 85
     - 4,920
     - 4,921
     - 5,239
     - 5,073
     - 1.03
     - 161 / 125 / 108
     - 0.85 / 0.92 / 1.05
     - 24.1 / 11.9 / 14.8
   * - ``bank_data``
     - 137
     - 2,526
     - 2,531
     - 2,819
     - 2,590
     - 1.02
     - 85 / 89 / 78
     - 0.44 / 0.44 / 0.49
     - 0.7 / 1.0 / 0.7
   * - ``write_data``
     - 140
     - 1,461
     - 1,437
     - 1,678
     - 1,506
     - 1.05
     - 50 / 59 / 49
     - 0.25 / 0.26 / 0.28
     - 0.1 / 0.1 / 0.1
   * - ``core_clk`` tree
     - 1,187
     - 20,792
     - 25,088
     - 35,318
     - 27,419
     - 1.09
     - 912 / 1,529 / 1,254
     - 4.30 / 5.31 / 4.80
     - 0.9 / 1.6 / 1.4
   * - ``cfg_clk`` tree
     - 23
     - 1,515
     - 1,569
     - 3,006
     - 2,676
     - 1.71
     - 41 / 77 / 67
     - 0.27 / 0.46 / 0.45
     - 7.8 / 15.2 / 14.0
   * - ``noc_clk`` tree
     - 47
     - 1,375
     - 1,765
     - 2,480
     - 1,815
     - 1.03
     - 69 / 135 / 114
     - 0.30 / 0.38 / 0.31
     - 8.4 / 13.1 / 11.2

The router used these layers, as a share of each group's routed length (global route and detailed route agree within a few percent):

.. list-table::
   :header-rows: 1

   * - Group
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - ``read_data``
     - 12 / 11
     - 16 / 15
     - 15 / 15
     - 24 / 24
     - 22 / 23
     - 11 / 12
   * - ``load_data``
     - 8 / 8
     - 36 / 36
     - 16 / 16
     - 25 / 25
     - 7 / 7
     - 8 / 8
   * - ``stage_one_data``
     - 21 / 20
     - 2 / 2
     - 25 / 25
     - 3 / 2
     - 50 / 50
     - 1 / 1
   * - ``bank_data``
     - 9 / 7
     - 39 / 40
     - 11 / 10
     - 31 / 33
     - 4 / 4
     - 6 / 6
   * - ``write_data``
     - 7 / 4
     - 40 / 39
     - 7 / 7
     - 36 / 39
     - 2 / 1
     - 9 / 10
   * - ``core_clk`` tree
     - 27 / 22
     - 26 / 25
     - 17 / 19
     - 17 / 19
     - 7 / 8
     - 6 / 7
   * - ``cfg_clk`` tree
     - 10 / 9
     - 22 / 22
     - 15 / 16
     - 20 / 20
     - 16 / 15
     - 17 / 18
   * - ``noc_clk`` tree
     - 43 / 36
     - 34 / 35
     - 17 / 22
     - 4 / 4
     - 1 / 2
     - 0 / 1

On the final netlist, where every net is the same, extraction against the placement estimate gives these effective models (per um of the estimate's length):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Detour
     - ohm/um
     - fF/um
     - Elmore extracted / estimated
   * - Every sampled signal net
     - 4,361
     - 1.24
     - 40.0
     - 0.232
     - 1.79
   * - ``read_data``
     - 139
     - 2.16
     - 53.0
     - 0.395
     - 3.67
   * - ``load_data``
     - 82
     - 1.55
     - 49.0
     - 0.258
     - 3.19
   * - Other signal nets, 50 um or more
     - 401
     - 1.12
     - 31.8
     - 0.208
     - 1.18
   * - Other signal nets, under 50 um
     - 3,429
     - 1.07
     - 47.9
     - 0.204
     - 1.57
   * - Every clock net
     - 1,225
     - 1.12
     - 50.3
     - 0.195
     - 1.66
   * - ``core_clk`` tree
     - 1,156
     - 1.09
     - 49.8
     - 0.191
     - 1.51
   * - ``cfg_clk`` tree
     - 23
     - 1.70
     - 42.8
     - 0.284
     - 3.33

Clock trees
-----------

Insertion delay at SS from the input of the first cell, mean and latest sink, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Placement (M5 model)
     - Placement, calibrated
     - Global route
     - Extraction
   * - ``core_clk``
     - 287.0 / 340.0
     - 375.7 / 468.4
     - 317.4 / 475.0
     - 298.9 / 459.9
   * - ``cfg_clk``
     - 170.5 / 221.1
     - 245.6 / 342.8
     - 310.3 / 433.6
     - 282.0 / 390.5
   * - ``noc_clk``
     - 128.9 / 142.8
     - 177.4 / 207.3
     - 139.2 / 153.0
     - 133.2 / 148.9

Worst paths
-----------

The endpoints are the 100 worst setup endpoints at SS and the 100 worst hold endpoints at FF of extraction (312 and 455 endpoints fail there). Each stage is timed on the same endpoints, and its difference from extraction is split into launch and capture latency, skew, data path, the wire part of the data path and the delay of hold buffers (HB cells) on the path. Of the worst setup endpoints, 84 start at a macro output (55 bank ``rd_out`` and 29 queue ``rdata_out``) and 16 elsewhere. The worst hold endpoints are the bank write registers fed from ``unpacker.write_data`` (91 of 100).

Setup at SS, worst 100 endpoints, in ps. A difference is the stage minus extraction, averaged over the endpoints, so a positive slack difference means the stage was too kind.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack
     - Mean slack
     - Slack difference
     - Largest difference
     - Skew difference
     - Data wire difference
     - Hold buffer difference
     - Within 30 ps
   * - Extraction
     - -204.8
     - -111.0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 100
   * - Routed, before the ECO
     - -261.5
     - -129.1
     - -18.1
     - 71.6
     - +0.7
     - +0.6
     - -5.0
     - 79
   * - Global route
     - -282.3
     - -148.6
     - -37.5
     - 145.3
     - +7.3
     - +11.3
     - -6.5
     - 49
   * - Placement
     - +7.1
     - +141.3
     - +252.4
     - 457.5
     - -39.2
     - -244.2
     - -61.5
     - 0
   * - Final netlist, placement estimate
     - -230.9
     - +78.7
     - +189.8
     - 384.8
     - -14.4
     - -212.0
     - +27.6
     - 3

Split by startpoint, the placement row gives +268.5 ps (data wire -289.6 ps) on the 84 macro paths and +167.8 ps on the other 16, of which hold buffers make -376.6 ps.

Hold at FF, worst 100 endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack
     - Mean slack
     - Slack difference
     - Launch latency difference
     - Capture latency difference
     - Skew difference
     - Within 30 ps
   * - Extraction
     - -85.3
     - -51.1
     - 0
     - 0
     - 0
     - 0
     - 100
   * - Global route
     - -114.3
     - -53.2
     - -2.0
     - +29.4
     - +23.2
     - -6.2
     - 100
   * - Placement
     - +5.8
     - +15.1
     - +66.2
     - -133.6
     - -67.2
     - +66.4
     - 0
   * - Final netlist, placement estimate
     - +3.8
     - +15.7
     - +66.8
     - -131.1
     - -66.0
     - +65.1
     - 0

Diagnosis
---------

The setup gap between the clock-tree stage and extraction on the worst 100 endpoints is 252 ps on average. Data wire accounts for 244 ps of it. Clock skew goes the other way, because the routed trees give 39 ps more useful skew than the estimate did. The wire part is almost all on the 84 paths that start at a macro output, where the estimate is 290 ps short. On the 55 bank paths the first net, a bank ``rd_out`` to the crossbar AND-OR cells, is routed 2.2 times its Steiner length (26,275 um against 12,187 um on the final netlist), so both its resistance and capacitance are about twice the estimate and its Elmore delay 3.7 times. The crossbar outputs detour by 1.55 and the ``cfg_clk`` tree by 1.7. Every other group routes within 3 to 12% of its Steiner length. The route of ``rd_out[50]`` of bank 3 shows why. Its pin is on the bank's west edge at y = 124 um, its loads sit 96 um east in another pair's channel, and the wire runs down the west side of the bank to y = 50 um, east under the bank row along the band and back up. The bank obstructs M1 to M4 over its whole area, and the router took the way around rather than M5 to M7 above it. The straight line that the Steiner tree draws over the banks is not what the router builds.

The other 16 setup endpoints lost their slack to the netlist, not to the wires. Hold repair at global route put hold buffers into their paths, 377 ps of them on average more than at the clock-tree stage, On the final netlist the placement estimate misses these 16 by only 27.5 ps on average, so the wire model is not what loses them. The hold repair most likely follows from the clock trees, whose latency the M5 model underestimates. The estimate gives ``core_clk`` a latest sink at 340 ps where extraction has 460 ps, and ``cfg_clk`` 221 ps against 391 ps. The ``core_clk`` tree runs 47% of its wire on M2 and M3, although ``flow/route.tcl`` asks for M4 to M7 on clock nets. Most of it is in the leaf nets under 20 um, which are 74% on M2 and M3, while the branches of 50 um or more keep 87% on M4 to M7. The clock wire therefore averages 45 ohm/um, not M5's 19.3. The launch branches of the worst hold paths are underestimated by 134 ps and the capture branches by 67 ps, so hold at FF reads 66 ps better at the tree stage than after routing, and 455 hold endpoints still fail at FF on the routed block.

Global-route parasitics already track the routed wires. On the same endpoints, global route reads 19.4 ps worse than the routed database before the ECO (``route``) for setup, with 60 of 100 within 30 ps, and 2.0 ps worse for hold, with all 100 within 30 ps.

Calibrated settings
-------------------

For placement and the clock-tree stage, in ``flow/common.tcl`` after ``setRC.tcl``:

.. code-block:: tcl

    set_wire_rc -signal -resistance 0.0400 -capacitance 0.232
    set_wire_rc -clock -resistance 0.0503 -capacitance 0.195

The clock pair replaces ``set_wire_rc -clock -layer M5``. Each pair is the extracted resistance and capacitance of the sampled nets of its kind on the final netlist over their placement estimate's length (kohm and fF per um), so it carries the average detour (1.24 for signals, 1.12 for clocks) along with the layer mix. The clock resistance is close to the platform's own clock average of 0.0514, which the M5 model had replaced.

No single pair can reproduce the bank ``rd_out`` nets, which need about 3.7 times the flow's delay per net, without making every other net about twice as pessimistic. To predict those paths within 30 ps, you should time the clock-tree stage's setup and hold repair on global-route parasitics (``global_route`` and ``estimate_parasitics -global_routing`` before ``repair_timing`` in ``flow/cts.tcl``). Global route predicts the routed database within 20 ps on average. The cause itself is in the floorplan. The crossbar cells that an ``rd_out`` net reaches must sit where the router can get to them without going around the bank row, or the route must be led over the banks on M5 to M7.

A maximum wire length for ``repair_design`` was considered and is not proposed, because the ``rd_out`` nets are only 85 um long on average by their pins and the loss is in the detour, not in the length.

Check
-----

The calibrated models were applied to ``4_cts.odb`` and ``6_final.odb`` and the same endpoints timed again (``CORRELATION_MODEL=calibrated``). The whole block on the tree-stage database then reads -237.0 ps setup and -65.8 ps hold, against -261.5 ps and -85.3 ps on the routed database before the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow models
     - Calibrated
     - Global route
     - Routed
   * - Worst setup of the block at SS (ps)
     - +7.1
     - -237.0
     - -282.3
     - -261.5 (-204.8 after the ECO)
   * - Worst hold of the block at FF (ps)
     - -0.4
     - -65.8
     - -114.3
     - -85.3
   * - Setup, worst 100, mean difference from routed before the ECO (ps)
     - +270.4
     - +129.9
     - -19.4
     - 0
   * - Setup, worst 100, mean difference from extraction (ps)
     - +252.4
     - +111.8
     - -37.5
     - -18.1
   * - Setup, worst 100 within 30 ps of extraction
     - 0
     - 4
     - 49
     - 79
   * - Setup, 84 macro paths, mean difference from extraction (ps)
     - +268.5
     - +132.2
     - -35.7
     - -13.5
   * - Hold, worst 100, mean difference from extraction (ps)
     - +66.2
     - +33.9
     - -2.0
     - 0
   * - Hold, worst 100 within 30 ps of extraction
     - 0
     - 57
     - 100
     - 100
   * - ``core_clk`` latest sink at SS (ps)
     - 340.0
     - 468.4
     - 475.0
     - 459.9

The calibrated models halve the gap on the worst paths and bring the block's worst setup and hold and the ``core_clk`` insertion delay within about 25 ps of the routed database, but they do not meet 30 ps path by path. On the final netlist, where no repair intervenes, the calibrated estimate still leaves the macro paths 75 ps kind (data wire -135 ps), which is the ``rd_out`` detour. Only global-route parasitics come within 30 ps on most paths.

A second clock pair with the resistance lowered to 0.028 kohm/um, chosen to fit the mean ``core_clk`` sink (319.6 ps against 298.9 ps), was also tried. It lost on the paths (setup +140.0 ps, hold +56.7 ps and no hold endpoint within 30 ps), most likely because the skew on the worst hold paths follows the long, detoured branches, so 0.0503 is kept. That pair was run with the clock pair of the script set to 0.028 for the purpose. With it the mean sink is 77 ps late while the latest is within 9 ps.

Not measured
------------

* Only the functional mode was timed. The shift mode and the TT corner were not.
* The extracted figures come from one set of rules for both corners (``rcx_patterns.rules``), as in sign-off. No corner-specific extraction exists to compare with.
* Coupling capacitance is counted in full into each net's total. No crosstalk or Miller factor was examined.
* The calibrated models were checked by estimating the existing ``4_cts.odb`` and ``6_final.odb`` again. The clock-tree stage was not rebuilt with them, so the trees, repair and hold buffers that they would lead to are not known.
* The queue ``rdata_out`` nets, which start 29 of the worst setup paths, were not in the net sample.
* The ``rd_out`` detour was traced on one net. The claim that the banks block M1 to M4 rests on the macro's own obstructions, and the reason the router prefers the way around the row to M5 and above over the banks was not examined.
