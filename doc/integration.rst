Integration notes
=================

``rxl_top`` is the receive flit layer of the host link, a flat ASAP7 block of 213.462 x 171.180 um with eight 256x128 SRAMs, four 64x64 register files and 54,563 standard cells. It takes PHY halves on its south edge, delivers the four channels on its north edge, returns credits and serves the AXI4-Lite register port on its east edge, and carries the fabric's 576-bit pass-through from its west edge to its east edge. The port behaviour is specified in the interface specification (Rendezvous-RXL interface). This page tells you how to place, clock, power and test the block.

Every figure on this page comes from run clean-2 (release 1.0, the clean rebuild of ``make signoff`` at 5d3d1e9) and its sign-off runs signoff-8 and signoff-9, unless another run is named. The port slacks are from flat timing of clean-2's database in sign-off's setting (the run record View checks on clean-2), whose worst setup and hold slacks lie within 0.4 and 0.8 ps of signoff-8's. The block is not signed off, and each miss is named where it occurs. Every timing figure rests on the typical-only Liberty views of the two SRAMs, derated by 10%, and is an estimate.

Hand-off views
--------------

``make handoff`` writes the views into ``build/flow/``, and ``make check-views`` reads them back against the database. Read alone in OpenSTA with the netlist and the parasitics, the functional constraints give every port slack within 2 ps of flat timing (worst setup -68.1 ps and hold -4.8 ps at SS). The shift constraints count every port from one register for both corners, which makes their worst hold 3.3 ps better at SS and 1.5 ps better at FF than sign-off's output hold.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``6_final.gds``
     - Platform layer map. The SRAMs are placed as empty cells, so you merge their layout in.
   * - Abstract
     - ``rxl_top.lef``
     - Outline, pins and blockages (below).
   * - Netlist
     - ``6_final.v``
     - Scan chains stitched, fill and tap cells left out.
   * - Parasitics
     - ``6_final.spef``
     - ASAP7 has one set of extraction rules, so this one file serves the slow and the fast corner.
   * - Timing models
     - ``rxl_top_slow.lib``, ``rxl_top_fast.lib``
     - SS and FF, each written with that corner alone and without the driving cell of the constraints.
   * - Constraints
     - ``rxl_top_func.sdc``, ``rxl_top_shift.sdc``
     - Each mode as the timer holds it on the final layout, in ps and fF. The port delays count from the register nearest the mean clock arrival (``-reference_pin``).
   * - Scan chains
     - ``scan_chains.txt``
     - Domain, length and end flops of each chain.
   * - Clock offsets
     - the table in Clock offsets
     - Planned and achieved arrival of every scheduled sink.

The timing models carry no on-chip variation, because the model writer sets the derates aside, and they fail the view check. Read in a top with the block's 5% derates, early and late, every model slack is more optimistic than flat timing. At SS the inputs are 13 to 37 ps optimistic in setup and 12 to 34 ps in hold, the outputs 4 to 8 ps in setup and up to 21 ps in hold, and the AXI4-Lite outputs up to 112.5 ps in hold. At FF the differences are about half. Use the models for early budgeting only, and time the block's boundary flat, with the netlist and the parasitics, before you sign the chip off. The differences by interface are in the run record View checks on clean-2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Source
     - Mean arrival at the port registers, SS / FF (ps)
     - Latest sink, SS / FF (ps)
   * - ``core_clk``
     - 941.176
     - Chip PLL
     - 352.0 / 234.3
     - 400.8 / 273.8
   * - ``cfg_clk``
     - 1882.353
     - Chip PLL, rising with every second ``core_clk`` edge
     - 173.9 / 115.8
     - 153.8 / 104.6
   * - ``noc_clk``
     - 1000
     - Fabric PLL, asynchronous to the other two
     - 252.4 / 163.9
     - 247.0 / 168.0

You must drive ``core_clk`` and ``cfg_clk`` from one PLL with their rising edges aligned at the block's pins, because paths between the two domains are timed as synchronous and have no synchronizer. ``noc_clk`` may have any phase. In scan shift the tester drives one 100 MHz ``scan_clk`` on all three clock pins.

The mean arrival counts from the clock edge at the pin, through the ``BUFx4_ASAP7_75t_L`` driver that the constraints place outside the block. Balance the chip tree so that the chip's registers on each interface see the same mean. The latest sink counts from the input of the first cell behind the pin. Note that the ``core_clk`` tree misses the specification's 350 ps insertion limit at SS, and that the port registers of ``core_clk`` spread up to 24.7 ps from their mean at SS and those of ``noc_clk`` up to 24.1 ps (limit 20 ps). Sign-off's port skew limits (47.1 ps on ``core_clk``) are met.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Assertion bound inside the block
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles
     - 941.176 ps, met with 473.4 ps of slack at SS
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles
     - 1882.353 ps, met with 1415.4 ps of slack at SS

Both resets are asynchronous and active low. Assert them at any time, with the clock running, and hold each low for at least its minimum length, because the assertion and the release are synchronized by two flip-flops in its own domain and the pipeline behind them must clear. The ``core_clk`` domain takes its reset values at the third edge of its clock at which the pin is sampled low; in the ``cfg_clk`` domain the AXI4-Lite ready outputs fall at the third edge and the other registers reset at the fourth (interface specification, Clocks and resets). Only the AXI4-Lite valid outputs drop at the assertion itself. The pass-through has no reset. With ``test_mode`` high the synchronizers pass the reset pins straight through, so the tester then controls reset directly.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers of that clock. Drive every input with at least a ``BUFx4_ASAP7_75t_L`` and load every output with at most 5 fF, as the constraints assume. Negative slacks are misses.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside (ps)
     - Setup slack, SS / FF (ps)
     - Hold slack, SS / FF (ps)
   * - ``phy_*``
     - south
     - ``core_clk``
     - 376 in
     - 62.5 / 274.5
     - -5.6 / -2.7
   * - ``ch_*_ready``
     - north
     - ``core_clk``
     - 423 in
     - 31.3 / 224.2
     - 81.1 / 25.3
   * - ``ch_*_valid``, ``ch_*_data``, ``ch_*_side``
     - north
     - ``core_clk``
     - 423 out
     - 53.8 / 239.4
     - 72.3 / 31.6
   * - ``tx_*``
     - east
     - ``core_clk``
     - 470 out
     - 197.2 / 306.2
     - 98.0 / 52.0
   * - ``axi_*`` inputs
     - east
     - ``cfg_clk``
     - 753 in
     - 497.1 / 773.9
     - 42.3 / 12.1
   * - ``axi_*`` outputs
     - east
     - ``cfg_clk``
     - 753 out
     - 800.5 / 928.7
     - 93.3 / 43.4
   * - ``noc_in_*``
     - west
     - ``noc_clk``
     - 500 in
     - -68.4 / 206.1
     - 49.4 / 4.2
   * - ``noc_out_*``
     - east
     - ``noc_clk``
     - 500 out
     - 229.0 / 353.3
     - 92.8 / 41.3
   * - ``scan_in``
     - west
     - chain's clock
     - half a period in
     - 160.4 / 267.1
     - 42.9 / 10.7
   * - ``scan_out``
     - west
     - chain's clock
     - half a period out
     - 117.3 / 259.8
     - 97.7 / 50.6

Two figures are misses. ``noc_in_data[192]`` misses setup by 68.4 ps at SS (pass-through, below), and ``phy_data[896]`` misses hold by 5.6 ps at SS and 2.7 ps at FF, on its direct path into ``ingress.capture_data[896]``. The table leaves out the 36 AXI4-Lite inputs that no cell reads (the byte offset and protection bits of both addresses, write data bits 8 to 31 and two strobes). ``scripts/port_slacks.py`` writes the table from the view check's flat timing.

In scan shift every port has 2000 ps outside the block against the tester's 10 ns clock. There the AXI4-Lite read data outputs miss hold by 66.7 ps at SS and 61.6 ps at FF (``axi_rdata[5]``), and ``phy_data[896]`` misses hold by 18.8 ps at SS. The tester holds the inputs and ignores the outputs through the shift, and keeps the resets released.

Layout and abstract
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - South
     - ``phy_*`` (1,071 pins)
     - M5, M7
   * - North
     - ``ch_*`` (584 pins)
     - M5, M7
   * - East
     - ``tx_*``, ``axi_*``, ``noc_out_*`` (716 pins), with ``noc_out_*`` from y = 29.76 to 53.45 um
     - M4, M6
   * - West
     - clocks, resets, ``scan_*``, ``test_mode``, ``noc_in_*`` (615 pins), with ``noc_in_*`` from y = 29.95 to 53.35 um and the clocks, resets and test pins below them
     - M4, M6

The abstract obstructs M1 to M9 and the threshold-voltage implant layers over the whole outline, so you route no wire over the block. Reach every signal pin from the block's edge, on its own layer. The signal wires inside the block run on M2 to M7, and nothing above M7. The die is 213.462 x 171.180 um, with the core inset by 1.08 um on every side.

Power
-----

The block has one supply, VDD and VSS. Its pins are the top straps of its grid, 1.6 um wide on M8 (horizontal, 8 per net, from x = 1.080 to 212.382 um) and M9 (vertical, 10 per net, from y = 1.071 to 170.109 um), at a pitch of 21.6 um per net. The VDD straps start at 7.68 um and the VSS straps at 5.68 um on each layer. Connect your grid to every one of them. Below them the grid has M7 straps of 0.544 um at a 10.8 um pitch, M6 and M5 straps at a 5.4 um pitch, M2 stapling on the M1 rails, and an M5 grid over the M4 supply pins of every SRAM.

The static IR drop inside the block is 2.00% on VDD (14.0 mV, at the ``gen_queue[2]`` register file) and 1.89% on VSS (13.3 mV), with ideal supplies on the ten M9 straps of each net. Your grid's drop up to those straps adds to it, so it must stay within 1.00% on VDD and 1.11% on VSS to hold the specification's 3% per rail. The power on the sustained workload is 105.1 mW at TT, of which 67.7 mW is in the macros, 10.4 mW in the clock network and 1.7 mW leakage.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flops)
     - Output against input
   * - 0 to 3, 5, 7 to 11, 13 to 15
     - ``core_clk``
     - 623
     - inverted
   * - 4, 6
     - ``noc_clk``
     - 576
     - not inverted
   * - 12
     - ``cfg_clk``
     - 69
     - inverted

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, all on the west edge. Each chain stays within one clock domain, so no lockup latch is needed. The ASAP7 scan flop has only an inverted output, so a chain inverts its pattern when its length is odd.

To shift, hold ``test_mode`` and ``scan_en`` high, keep ``core_rst_n`` and ``cfg_rst_n`` high, and pulse ``scan_clk`` on all three clock pins. A bit presented on ``scan_in[i]`` appears on ``scan_out[i]`` after as many rising edges as the chain has flops. The clock gates take ``scan_en`` on their test enable, so every flop shifts. The two flops of ``cfg_clk``'s clearing synchronizer are on no chain. The two sampling flops of each reset are on chains, and no chain ends on the first of them. The shift simulation of clean-2's netlist passes on every chain with 200 bits. In functional mode you must tie ``scan_en`` and ``test_mode`` low.

Pass-through
------------

The fabric's ``noc_in_data`` (512 bits) and ``noc_in_ctrl`` (64 bits) enter on the west edge and leave as ``noc_out_data`` and ``noc_out_ctrl`` on the east edge two ``noc_clk`` edges later. The path has no reset and no logic. Its budget is 500 ps outside the block on each side, counted from the mean ``noc_clk`` arrival at the block's pass-through flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flops
     - Placement (um)
   * - Stage one, captures ``noc_in_*``
     - 576
     - Fence at the west edge, x = 1.080 to 26.460, y = 29.480 to 53.780
   * - Repeaters between the stages
     - none
     - Band across the block, x = 26.460 to 193.374 at the same height
   * - Stage two, drives ``noc_out_*``
     - 576
     - Fence at the east edge, x = 193.374 to 212.382, same height

.. list-table::
   :header-rows: 1

   * - Side
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - ``noc_in_*`` to stage one
     - -68.4 ps
     - 206.1 ps
     - 49.4 ps
     - 4.2 ps
   * - Stage two to ``noc_out_*``
     - 229.0 ps
     - 353.3 ps
     - 92.8 ps
     - 41.3 ps

The outputs meet both edges at both corners. Five inputs miss setup at SS, by up to 68.4 ps (``noc_in_data[192]``, then ``[188]``, ``[413]``, ``[119]`` and ``[385]`` by 16.7 to 28.6 ps). On ``noc_in_data[192]`` hold repair put a delay cell (``HB4xp67``) at the port that drives the whole wire to stage one, 23.4 fF, with 547 ps of slew and 344 ps of delay at SS. Hold at FF is met with 4.2 ps to spare.

The fabric team must guarantee the following.

* ``noc_in_*`` is valid at most 500 ps after ``noc_clk`` (at most 431 ps for ``noc_in_data[192]`` and 471 ps for the other four named above until the misses are closed) and holds for at least 0 ps after the edge, both counted from the block's mean ``noc_clk`` arrival (252.4 ps at SS and 163.9 ps at FF behind the pin).
* The capture of ``noc_out_*`` needs at most 500 ps of setup outside the block and no hold time beyond the edge.
* ``noc_clk`` arrives with at most 30 ps of setup uncertainty and 8 ps of hold uncertainty, and its driver is at least as strong as ``BUFx4_ASAP7_75t_L``.
* The fabric's own reset values travel through the block unchanged, because the pass-through is not reset.
