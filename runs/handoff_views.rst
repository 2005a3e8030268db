View checks
===========

View checks on clean-2 (release 1.0)
------------------------------------

The hand-off views of run clean-2 (release 1.0, 5d3d1e9) were read back against its final database in the clone where ``make signoff`` built them, with ``make check-views CHECK_THREADS=2`` of that commit. The flat timing step ran once more with the view script of 927517e into a folder of its own, and ``scripts/port_slacks.py`` wrote the port table of the integration notes from the view check's flat timing and the final netlist.

The layout and the netlist agree with the database::

    check_views: abstract: 2988 pins with 3022 shapes, 0 differ from the database
    check_views: layout: 2988 pins with 3022 shapes, 0 differ from the database
    check_views: outline and every pin's layer and position agree in the database, abstract and layout
    check_views: 54575 instances of 172 cells
    check_views: netlist passed at SS
    check_views: netlist passed at FF

Flat timing gives setup -68.1 ps and hold -4.8 ps at SS, and setup +130.9 ps and hold -1.7 ps at FF, against signoff-8's -68.4 and -5.6 ps at SS and -2.7 ps of hold at FF. The hand-off constraints of each mode, read in a plain OpenSTA session with the netlist and the parasitics, give every functional port slack within 2 ps of flat timing::

    check_views: func worst setup -68.07 ps, hold -4.81 ps at SS
    check_views: constraints passed at SS
    check_views: func worst setup 130.93 ps, hold -1.72 ps at FF
    check_views: constraints passed at FF
    check_views: shift worst setup 6945.66 ps, hold -63.36 ps at SS
    check_views: shift worst setup 7228.66 ps, hold -60.08 ps at FF

The shift constraints' worst hold is 3.3 ps better at SS and 1.5 ps better at FF than sign-off's output hold in shift (-66.7 and -61.6 ps), because they count every port from one register for both corners.

The timing models fail at both corners::

    check_views: 4503 port slacks of the model differ from flat timing by more than 10.0 ps
    check_views: 3399 port slacks of the model differ from flat timing by more than 10.0 ps
    check-views: failed: model-slow model-fast

.. list-table:: Model slack minus flat slack by interface (ps)
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``phy_*``
     - +15.8 to +36.5
     - +19.7 to +28.6
     - +10.1 to +22.2
     - +14.0 to +16.4
   * - ``ch_*_ready``
     - +30.5 to +34.5
     - +25.6 to +26.2
     - +13.3 to +16.7
     - +15.5 to +16.4
   * - channel outputs
     - +4.6 to +5.8
     - +11.5 to +21.4
     - +1.9 to +2.9
     - +6.7 to +11.4
   * - ``tx_*``
     - +4.6 to +4.8
     - +12.5 to +18.6
     - +1.9 to +2.1
     - +8.0 to +11.0
   * - AXI4-Lite inputs
     - +15.9 to +33.2
     - +12.3 to +17.7
     - +11.0 to +19.9
     - +5.7 to +8.9
   * - AXI4-Lite outputs
     - +4.2 to +4.5
     - +6.7 to +112.5
     - +0.0 to +0.3
     - +5.8 to +65.3
   * - ``noc_in_*``
     - +13.4 to +35.8
     - +15.1 to +33.8
     - +10.0 to +19.4
     - +9.0 to +17.8
   * - ``noc_out_*``
     - +7.3 to +8.0
     - +5.0 to +14.4
     - +1.1 to +1.7
     - +4.8 to +10.2

Every model slack is more optimistic than flat timing. The model writer sets the block's derates aside, so the input checks lose their margin for variation, and each output arc holds the late delay alone. The models therefore serve early budgeting only, as the integration notes say. Not run on clean-2: ``make test-views-broken`` (it ran on clean-1's views, below).

View checks on clean-1
----------------------

The hand-off views of run clean-1 (commit c3f8ea7) were read back against its final database. The database, GDS, abstract, netlist, parasitics and the two timing models are those that clean-1's ``make signoff`` wrote, copied unchanged into a scratch flow folder beside a checkout of c3f8ea7 with the hand-off target and the view checks added. The constraints of each mode were written there by the new hand-off target from c3f8ea7's constraints. Every OpenROAD and OpenSTA session ran with 2 threads.

What was run
~~~~~~~~~~~~

::

    make FLOW_DIR=$FLOW FLOW_THREADS=2 $FLOW/rxl_top_func.sdc $FLOW/rxl_top_shift.sdc
    make offset-table FLOW_DIR=$FLOW OFFSET_RUN=clean-1
    make check-views FLOW_DIR=$FLOW VIEWS_DIR=$CHECK
    make test-views-broken FLOW_DIR=$FLOW VIEWS_DIR=$CHECK

Here ``$FLOW`` is the scratch flow folder and ``$CHECK`` the folder of the check results. The layout check wrote every pin shape and the outline of ``6_final.odb`` and compared them, read back by KLayout, with ``rxl_top.lef`` and ``6_final.gds``. The netlist check linked ``6_final.v`` in OpenSTA against the kit's Liberty at SS and at FF and the views of the two macros. The timing check timed the database flat at SS and at FF, with the functional constraints as sign-off reads them and one corner loaded, and then read each timing model in an OpenSTA session that instantiates the block in a top with the same ports. That session applies the functional constraints' port budgets, drivers, loads and 5% derates. The budgets count from the arrival at the reference register that flat timing used, late for a maximum and early for a minimum delay. The constraints check read each mode's hand-off constraints in a plain OpenSTA session with the netlist and the parasitics, and compared the functional mode's port slacks with flat timing.

Results
~~~~~~~

The layout and the netlist agree with the database::

    check_views: abstract: 2988 pins with 3022 shapes, 0 differ from the database
    check_views: layout: 2988 pins with 3022 shapes, 0 differ from the database
    check_views: outline and every pin's layer and position agree in the database, abstract and layout
    check_views: 55501 instances of 174 cells
    check_views: 8 instances of fakeram_256x128
    check_views: 4 instances of fakeregfile_64x64
    check_views: netlist passed at SS

Flat timing gives the worst slacks of signoff-7 exactly (setup -204.78 ps and hold -41.47 ps at SS, setup -96.04 ps and hold -85.29 ps at FF), so the port slacks below are sign-off's. The hand-off constraints, read without the flow's helper, give the same worst slacks, and every port slack within 2 ps of flat timing::

    check_views: func worst setup -204.78 ps, hold -41.47 ps at SS
    check_views: 5932 port slacks compared with .../flat_slow.tsv
    check_views: constraints passed at SS
    check_views: func worst setup -96.04 ps, hold -85.29 ps at FF
    check_views: constraints passed at FF
    check_views: shift worst setup 5098.87 ps, hold -118.75 ps at SS
    check_views: shift worst setup 5315.45 ps, hold -112.23 ps at FF

The shift constraints read as they must, but their worst minimum-delay slack is 17.9 ps worse at SS than sign-off's (removal, -100.8 ps) and 7.7 ps worse at FF (hold, -104.5 ps). Written with both corners loaded, they count every port from the one register nearest the mean at both corners, and ``scan_clk`` reaches the registers of all three trees, whose port registers lie up to 157.3 ps (SS) and 174.3 ps (FF) from their mean. Sign-off picks a register at each corner on its own.

The timing models fail at both corners::

    check_views: 4309 port slacks of the model differ from flat timing by more than 10.0 ps
    check_views: 4120 port slacks of the model differ from flat timing by more than 10.0 ps
    check-views: failed: model-slow model-fast

.. list-table:: Worst port slack by interface, flat timing against the timing model (ps)
   :header-rows: 1

   * - Ports
     - Check
     - Flat, SS
     - Model, SS
     - Model minus flat, SS
     - Flat, FF
     - Model, FF
     - Model minus flat, FF
   * - ``phy_*``
     - setup
     - 159.5
     - 194.2
     - +14.1 to +35.2
     - 311.8
     - 322.3
     - +10.6 to +23.6
   * - ``phy_*``
     - hold
     - 41.1
     - 61.7
     - +17.5 to +26.0
     - 1.0
     - 13.9
     - +10.6 to +15.8
   * - ``ch_*_ready``
     - setup
     - -111.1
     - -67.8
     - +24.2 to +43.3
     - 148.9
     - 174.4
     - +16.4 to +28.6
   * - ``ch_*_ready``
     - hold
     - 45.2
     - 70.6
     - +22.4 to +25.4
     - -23.2
     - 0.0
     - +14.1 to +24.9
   * - ``ch_*`` outputs
     - setup
     - 139.1
     - 141.4
     - +2.2 to +3.4
     - 298.9
     - 298.2
     - -0.8 to +0.3
   * - ``ch_*`` outputs
     - hold
     - 83.0
     - 98.4
     - +14.3 to +27.7
     - 40.1
     - 51.2
     - +10.1 to +16.9
   * - ``tx_*``
     - setup
     - 157.3
     - 159.7
     - +2.4 to +2.6
     - 281.8
     - 281.0
     - -0.8 to -0.6
   * - ``tx_*``
     - hold
     - 123.9
     - 139.6
     - +12.2 to +18.7
     - 65.4
     - 76.7
     - +10.0 to +13.6
   * - ``axi_*`` inputs
     - setup
     - 5.2
     - 9.2
     - +3.9 to +74.9
     - 163.1
     - 165.2
     - +2.1 to +45.9
   * - ``axi_*`` inputs
     - hold
     - 0.7
     - 20.9
     - +11.2 to +35.8
     - -76.7
     - -55.7
     - +6.6 to +27.2
   * - ``axi_*`` outputs
     - setup
     - 5.2
     - 9.2
     - -3.5 to +4.1
     - 163.1
     - 165.2
     - -3.5 to +2.2
   * - ``axi_*`` outputs
     - hold
     - 99.2
     - 114.0
     - +10.9 to +197.0
     - 46.6
     - 53.9
     - +5.4 to +180.6
   * - ``noc_in_*``
     - setup
     - -43.5
     - -7.3
     - +17.6 to +36.3
     - 229.1
     - 249.9
     - +12.3 to +20.8
   * - ``noc_in_*``
     - hold
     - 54.4
     - 60.4
     - +4.2 to +24.1
     - 6.9
     - 11.8
     - +3.6 to +12.0
   * - ``noc_out_*``
     - setup
     - 236.2
     - 234.9
     - -1.5 to -0.9
     - 361.0
     - 358.6
     - -2.6 to -2.0
   * - ``noc_out_*``
     - hold
     - 91.2
     - 107.2
     - +15.0 to +20.2
     - 40.2
     - 51.3
     - +10.3 to +13.6
   * - ``scan_in``
     - setup
     - 130.0
     - 157.3
     - +19.4 to +32.7
     - 275.5
     - 294.8
     - +13.3 to +24.2
   * - ``scan_in``
     - hold
     - -11.9
     - 8.7
     - +8.3 to +25.8
     - -13.8
     - -0.8
     - +5.2 to +14.8
   * - ``scan_out``
     - setup
     - 8.0
     - 10.3
     - -3.3 to +2.7
     - 183.1
     - 182.4
     - -3.3 to -0.5
   * - ``scan_out``
     - hold
     - 117.0
     - 132.5
     - +12.5 to +20.5
     - 54.0
     - 65.9
     - +10.2 to +14.0
   * - ``core_rst_n``, ``cfg_rst_n`` (not judged)
     - setup
     - 563.2
     - 910.5
     - +299.7 to +347.3
     - 674.4
     - 927.0
     - +232.2 to +252.6

The model is pessimistic nowhere by more than 4 ps, and optimistic almost everywhere. The clock-to-output arcs agree with flat timing in setup within 4 ps at both corners, so the ``ch_*``, ``tx_*``, ``noc_out_*`` and ``scan_out`` outputs pass there. Every input check, and the hold of every output, is optimistic by 4 to 75 ps.

Cause
~~~~~

OpenSTA's model writer moves the constraints' derates aside before it times the block, and writes one delay for each arc, the late one. An input's setup and hold arcs are therefore margins without the 5% on the data path and on the capture clock, which no derate in the reading session can restore, since a derate acts on delays and not on check margins. An output's clock-to-output arc is late, so it serves setup once the reading session derates it, and it is too slow for hold by the spread between the early and the late path. The reset ports are bounded by a maximum delay that ignores the clock latency, which no model arc can hold, so their 300 ps are not judged. The ``axi_*`` outliers (75 ps in setup, 197 ps in output hold) are the combinational path from ``axi_arvalid`` to ``axi_arready``, whose model arc is a single port-to-port delay.

No fix was made. The integration notes tell the chip team to read the models with the block's derates and to time the block's boundary flat with the netlist and the parasitics. A model that holds its own derated margins would need a writer other than OpenSTA's.

The block's derates in the reading session made the difference, as this table of the largest model-minus-flat figure at SS shows. Without them every output was also optimistic in setup.

.. list-table:: Model minus flat at SS, largest over each interface (ps)
   :header-rows: 1

   * - Ports
     - Check
     - Model read without derates
     - Model read with the block's 5% derates
   * - ``ch_*`` outputs
     - setup
     - +35.4
     - +3.4
   * - ``ch_*`` outputs
     - hold
     - +59.5
     - +27.7
   * - ``tx_*``
     - setup
     - +32.2
     - +2.6
   * - ``noc_out_*``
     - setup
     - +18.7
     - -0.9
   * - ``noc_out_*``
     - hold
     - +36.1
     - +20.2
   * - ``noc_in_*``
     - setup
     - +37.8
     - +36.3
   * - ``ch_*_ready``
     - setup
     - +44.2
     - +43.3
   * - Ports over 10 ps
     - both
     - 5,722 of 5,860
     - 4,309 of 5,860

The offset table (Clock offsets) was generated from the measurement on the same database. 153 of its 210 figures lie within 15 ps of the plan, as in clean-1's own measurement, and 257 hold cells (255 distinct) sit on the SRAM inputs, 79 of them on bank 7. The write inputs of the ``wrd`` queue (``gen_queue[2]``) miss hold by 3.1 ps::

    clock_offsets: data_buffer.gen_bank[7].bank_memory.memory/clk captures 138 inputs, 79 behind 79 hold cells
    clock_offsets: gen_queue[2].slot_queue.storage.memory/wclk captures 135 inputs, 3 behind 3 hold cells
    clock_offsets: 57 figures failed
    offset_table: wrote 24 sinks and 16 macro clock pins to doc/clock_offsets.rst

Broken inputs
~~~~~~~~~~~~~

``make test-views-broken`` ran each check on a broken copy of its view, and each failed on the broken item::

    views_broken: the abstract check failed as it must: FAIL abstract pin noc_in_data[0]: [('M4', (0, 50640, 84, 50664))], database [('M4', (0, 50496, 84, 50520))]
    views_broken: the layout check failed as it must: FAIL layout pin noc_out_data[0]: [('M5', (213393, 47360, 213462, 47392))], database [('M6', (213393, 47360, 213462, 47392))]
    views_broken: the model check failed as it must: noc_out_data[0]	pass_through_outputs	max	317.1	253.0	-64.1	FAIL
    views_broken: the constraints check failed as it must: FAIL noc_in_data[0] max: hand-off constraints 99.383339, flat 159.733063
    views_broken: the netlist check failed as it must: Warning 199: .../unknown_cell.v line 158982, module BUFx2_ASAP7_75t_Q not found for instance clock_balance_buffer12010.
    views_broken: every view check failed on its broken view

The abstract had one pin moved by 0.144 um, the layout one pin shape moved from M6 to M5, the slow model one output made 60 ps slower (a port that passes on the flow's own model), the functional constraints one input given 60 ps more outside the block, and the netlist one buffer given a cell that the kit does not have. A first run of the abstract case moved nothing, because its edit matched the ``DIRECTION`` line of the pin, and the test reported that the check had passed. The edit now matches only the ``RECT`` line.

Not checked
~~~~~~~~~~~

* The timing models fail, as above, and ``make check-views`` ends with ``check-views: failed: model-slow model-fast``.
* The two reset ports and the test controls are compared but not judged.
* The constraints of shift mode were read back and timed, but not compared port by port, because no flat run of that mode was made here. Their worst minimum-delay slack differs from sign-off's, as above.
* The SRAMs have no layout, so the GDS holds their cells empty and the check compares only the block's own pins and outline.
* The parasitics were not compared with sign-off's own extraction, beyond the flat worst slacks, which are equal.
* The views were not rebuilt for this record. They are clean-1's, from its finishing and view sessions at 8 threads.

Derates in the input arcs (views-derate-1)
------------------------------------------

The timing models of release 1.0 were optimistic at every input, by 16 to 37 ps of setup and 12 to 34 ps of hold at SS. ``write_timing_model`` leaves the session's derates out: the slow view of clean-3, written once with the 5% derates of the functional constraints and once after ``unset_timing_derate``, came out byte for byte the same. A top derates the model's delay arcs (the outputs) by its own derates, but a setup or hold arc takes no derate, so the block's own 5% on its internal clock and data paths was lost at the inputs.

The view step of 7821d5a moves each input's setup and hold values by the slack that the derates take from that input, edge by edge, in the same session after the model is written. The input delays count from the clock port for this, since the derated latency of a reference pin would otherwise enter the difference (13.4 ps of setup on ``phy_data[0]`` at SS). A constraint in any form other than a scalar, or an input without a slack, stops the step. The views were written from clean-3's final database with 2 threads each::

    finish: 6810 setup and hold values of 1704 inputs moved by the derates, at most 34.0 ps
    finish: 6810 setup and hold values of 1704 inputs moved by the derates, at most 20.1 ps

and the flat and model steps of ``scripts/check_views.tcl`` compared them with clean-3's flat timing:

.. list-table:: Model slack minus flat slack on clean-3 (ps)
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``phy_*``
     - -0.3 to +4.3
     - -2.0 to +2.0
     - +0.4 to +1.7
     - -0.5 to +0.6
   * - ``ch_*_ready``
     - -0.1 to +0.5
     - +1.6 to +2.0
     - +0.4 to +0.6
     - +0.3 to +0.6
   * - AXI4-Lite inputs
     - -2.8 to -1.9
     - +3.6 to +4.2
     - +0.6 to +1.0
     - -0.6 to -0.2
   * - ``noc_in_*``
     - -1.2 to +10.7
     - -9.4 to +2.6
     - -1.6 to +5.2
     - -4.4 to +0.8
   * - ``scan_in*``
     - -2.5 to +0.2
     - +0.9 to +4.1
     - +0.4 to +3.0
     - -2.6 to +0.6
   * - channel outputs
     - +5.3 to +6.8
     - +13.2 to +18.9
     - +2.0 to +3.2
     - +8.3 to +12.0
   * - ``tx_*``
     - +5.3 to +5.6
     - +9.4 to +17.9
     - +2.0 to +2.3
     - +6.3 to +11.0
   * - AXI4-Lite outputs
     - +7.4 to +7.6
     - +4.0 to +112.6
     - +1.3 to +1.6
     - +4.6 to +62.5
   * - ``noc_out_*``
     - +4.3 to +5.4
     - +10.7 to +16.4
     - -1.2 to -0.3
     - +8.7 to +12.2
   * - ``scan_out*``
     - +4.4 to +7.4
     - +6.2 to +14.6
     - -1.1 to +2.2
     - +5.2 to +10.2

The inputs now agree with flat timing within 5 ps, but for three ``noc_in`` setup slacks at SS (up to +10.7 ps). The model check still fails, with 1,277 port slacks more than 10 ps off at SS and 730 at FF, all but three of them outputs' hold. An output has one delay arc, which the top uses for its late and its early arrival alike; the model's arc follows the late path, so the early arrival at an output reads 8 to 19 ps later than flat timing, and up to 112 ps later at the AXI4-Lite handshake outputs, whose earliest path is much shorter than their latest. This is left as it is: a top that reads these views should time hold at the block's outputs with that margin, or with the block's netlist and parasitics. The views in this section were written in a scratch folder and are not what ``make`` rebuilt; ``make check-views`` did not run on them.

View checks on clean-4
----------------------

``make check-views CHECK_THREADS=2`` ran in clean-4's clone on the views of its fourth pass (73143b6). The layout, the abstract and the netlist agree with the database (2,988 pins, 54,767 instances), and the functional constraints read alone give every port slack within 2 ps of flat timing at both corners (worst setup +8.75 ps and hold +17.25 ps at SS, +247.84 and +4.13 ps at FF). The shift constraints read alone give -9.43 ps of hold at FF, against sign-off's +2.4 ps, because they count every port from one register for both corners. The timing models differ from flat timing as on clean-3 (views-derate-1): the inputs within -9.2 to +12.0 ps at SS (three ``noc_in`` setup slacks over 10 ps) and the outputs' hold 8 to 19 ps optimistic, up to 113.8 ps at the AXI4-Lite handshake outputs, with 1,278 port slacks more than 10 ps off at SS and 661 at FF::

    check-views: failed: model-slow model-fast

``make test-views-broken`` did not run on these views.
