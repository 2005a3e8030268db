Integration notes
=================

``rxl_top`` is the receive flit layer of the host link, a flat ASAP7 block of 213.462 x 171.180 um with eight 256x128 SRAMs, four 64x64 register files and 55,489 standard cells. It takes PHY halves on its south edge, delivers the four channels on its north edge, returns credits and serves the AXI4-Lite register port on its east edge, and carries the fabric's 576-bit pass-through from its west edge to its east edge. The port behaviour is specified in the interface specification (Rendezvous-RXL interface). This page tells you how to place, clock, power and test the block.

Every figure on this page comes from run clean-1 (commit c3f8ea7, the clean rebuild of ``make signoff``) and its sign-off run signoff-7, unless another run is named. The port slacks are from flat timing of clean-1's database in sign-off's setting (the run record View checks on clean-1), whose worst setup and hold slacks are those of signoff-7. The block is not signed off, and each miss is named where it occurs. Every timing figure rests on the typical-only Liberty views of the two SRAMs, derated by 10%, and is an estimate.

Hand-off views
--------------

``make handoff`` writes the views into ``build/flow/``, and ``make check-views`` reads them back against the database. Read alone in OpenSTA with the netlist and the parasitics, the functional constraints give sign-off's worst slacks and every port slack within 2 ps of it. The shift constraints count every port from one register for both corners, which makes their worst hold 17.9 ps worse at SS than sign-off's.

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

The timing models carry no on-chip variation, because the model writer sets the derates aside. Read them with the block's 5% derates, early and late. The clock-to-output arcs then come within 4 ps of flat timing in setup. The input checks stay up to 43 ps optimistic at SS, because their margins hold no derate, and the output hold up to 28 ps, because each arc holds the late delay alone. The combinational path from ``axi_arvalid`` to ``axi_arready`` is up to 75 ps optimistic in setup and 197 ps in hold. Time the block's boundary flat, with the netlist and the parasitics, before you sign the chip off. The differences by interface are in the run record View checks on clean-1.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Source
     - Mean arrival at the registers, SS / FF (ps)
     - Latest sink, SS / FF (ps)
   * - ``core_clk``
     - 941.176
     - Chip PLL
     - 321.2 / 226.7
     - 459.9 / 365.4
   * - ``cfg_clk``
     - 1882.353
     - Chip PLL, rising with every second ``core_clk`` edge
     - 323.3 / 256.0
     - 431.9 / 389.1 (latest port register, counted from the pin)
   * - ``noc_clk``
     - 1000
     - Fabric PLL, asynchronous to the other two
     - 172.3 / 128.1
     - 148.9 / 115.3

You must drive ``core_clk`` and ``cfg_clk`` from one PLL with their rising edges aligned at the block's pins, because paths between the two domains are timed as synchronous and have no synchronizer. ``noc_clk`` may have any phase. In scan shift the tester drives one 100 MHz ``scan_clk`` on all three clock pins.

The mean arrival counts from the clock edge at the pin, through the ``BUFx4_ASAP7_75t_L`` driver that the constraints place outside the block. Balance the chip tree so that the chip's registers on each interface see the same mean. The latest sink counts from the input of the first cell behind the pin. Note that the ``core_clk`` tree misses the specification's 350 ps insertion limit at both corners, and that the registers on the ports of ``core_clk`` spread up to 139.0 ps from their mean at SS (sign-off's limit 47.1 ps) and those of ``cfg_clk`` up to 108.6 ps (limit 94.1 ps). The ``noc_clk`` port registers stay within 15.8 ps.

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
     - 941.176 ps, met with 586.4 ps of recovery slack at SS
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles
     - 1882.353 ps

Both resets are asynchronous and active low. Assert them at any time, with the clock running, and hold each low for at least its minimum length, because the release is synchronized by two flip-flops in its own domain and the pipeline behind them must clear. The pass-through has no reset. With ``test_mode`` high the synchronizers pass the reset pins straight through, so the tester then controls reset directly.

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
     - 159.5 / 311.8
     - 41.1 / 1.0
   * - ``ch_*_ready``
     - north
     - ``core_clk``
     - 423 in
     - -111.1 / 148.9
     - 45.2 / -23.2
   * - ``ch_*_valid``, ``ch_*_data``, ``ch_*_side``
     - north
     - ``core_clk``
     - 423 out
     - 139.1 / 298.9
     - 83.0 / 40.1
   * - ``tx_*``
     - east
     - ``core_clk``
     - 470 out
     - 157.3 / 281.8
     - 123.9 / 65.4
   * - ``axi_*`` inputs
     - east
     - ``cfg_clk``
     - 753 in
     - 5.2 / 163.1
     - 0.7 / -76.7
   * - ``axi_*`` outputs
     - east
     - ``cfg_clk``
     - 753 out
     - 5.2 / 163.1
     - 99.2 / 46.6
   * - ``noc_in_*``
     - west
     - ``noc_clk``
     - 500 in
     - -43.5 / 229.1
     - 54.4 / 6.9
   * - ``noc_out_*``
     - east
     - ``noc_clk``
     - 500 out
     - 236.2 / 361.0
     - 91.2 / 40.2
   * - ``scan_in``
     - west
     - chain's clock
     - half a period in
     - 130.0 / 275.5
     - -11.9 / -13.8
   * - ``scan_out``
     - west
     - chain's clock
     - half a period out
     - 8.0 / 183.1
     - 117.0 / 54.0

Six figures are misses. The ``ch_*_ready`` inputs miss setup by 111.1 ps at SS and hold by 23.2 ps at FF, and the worst of their paths ends at the clock-gate enable of an egress channel. The AXI4-Lite inputs miss hold by 76.7 ps at FF. The setup figure of 5.2 ps on both sides of the AXI4-Lite port belongs to the combinational path from ``axi_arvalid`` to ``axi_arready``, which uses all but 5.2 ps of the 319.9 ps that the two budgets and the uncertainty leave in one ``cfg_clk`` period. ``noc_in_data[18]`` misses setup by 43.5 ps at SS (pass-through, below). The scan inputs miss hold by 11.9 ps at SS and 13.8 ps at FF in functional mode, where they are idle.

In scan shift every port has 2000 ps outside the block against the tester's 10 ns clock. There the outputs miss hold by 40.7 ps at FF (``noc_out_data[411]``), the AXI4-Lite address inputs miss hold by 104.5 ps at FF, and the release of ``core_rst_n`` misses removal by 100.8 ps at SS. The tester holds the inputs and ignores the outputs through the shift, and keeps the resets released.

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
     - clocks, resets, ``scan_*``, ``test_mode``, ``noc_in_*`` (615 pins), with ``noc_in_*`` from y = 29.95 to 53.35 um
     - M4, M6

The abstract obstructs M1 to M9 and the threshold-voltage implant layers over the whole outline, so you route no wire over the block. Reach every signal pin from the block's edge, on its own layer. The signal wires inside the block run on M2 to M7, and nothing above M7. The die is 213.462 x 171.180 um, with the core inset by 1.08 um on every side.

Power
-----

The block has one supply, VDD and VSS. Its pins are the top straps of its grid, 1.6 um wide on M8 (horizontal, 8 per net, from x = 1.080 to 212.382 um) and M9 (vertical, 10 per net, from y = 1.071 to 170.109 um), at a pitch of 21.6 um per net. The VDD straps start at 7.68 um and the VSS straps at 5.68 um on each layer. Connect your grid to every one of them. Below them the grid has M7 straps of 0.544 um at a 10.8 um pitch, M6 and M5 straps at a 5.4 um pitch, M2 stapling on the M1 rails, and an M5 grid over the M4 supply pins of every SRAM.

The static IR drop inside the block is 2.03% on VDD (14.2 mV, at the ``gen_queue[2]`` register file) and 1.99% on VSS (13.9 mV), with ideal supplies on the ten M9 straps of each net. Your grid's drop up to those straps adds to it, so it must stay within 0.97% on VDD and 1.01% on VSS to hold the specification's 3% per rail. The power on the sustained workload is 106.2 mW at TT, of which 68.0 mW is in the macros, 9.8 mW in the clock network and 1.8 mW leakage.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flops)
     - Output against input
   * - 0 to 2, 5 to 13, 15
     - ``core_clk``
     - 623
     - inverted
   * - 3, 4
     - ``noc_clk``
     - 576
     - not inverted
   * - 14
     - ``cfg_clk``
     - 67
     - inverted

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, all on the west edge. Each chain stays within one clock domain, so no lockup latch is needed. The ASAP7 scan flop has only an inverted output, so a chain inverts its pattern when its length is odd.

To shift, hold ``test_mode`` and ``scan_en`` high, keep ``core_rst_n`` and ``cfg_rst_n`` high, and pulse ``scan_clk`` on all three clock pins. A bit presented on ``scan_in[i]`` appears on ``scan_out[i]`` after as many rising edges as the chain has flops. The clock gates take ``scan_en`` on their test enable, so every flop shifts. The two flops of each reset synchronizer are on no chain. The shift simulation of clean-1's netlist passes on every chain with 200 bits. In functional mode you must tie ``scan_en`` and ``test_mode`` low.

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
     - none (1,443 cells)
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
     - -43.5 ps
     - 229.1 ps
     - 54.4 ps
     - 6.9 ps
   * - Stage two to ``noc_out_*``
     - 236.2 ps
     - 361.0 ps
     - 91.2 ps
     - 40.2 ps

The outputs meet both edges at both corners. The inputs miss setup at SS at one port, ``noc_in_data[18]``, by 43.5 ps. Its wire reaches stage one through two hold-repair delay cells (434 ps at SS), which hold repair put in for the fast corner. Every other input meets setup with at least 13 ps. Hold at FF is met with 6.9 ps to spare.

The fabric team must guarantee the following.

* ``noc_in_*`` is valid at most 500 ps after ``noc_clk`` (at most 456 ps for ``noc_in_data[18]`` until the miss is closed) and holds for at least 0 ps after the edge, both counted from the block's mean ``noc_clk`` arrival (172.3 ps at SS and 128.1 ps at FF behind the pin).
* The capture of ``noc_out_*`` needs at most 500 ps of setup outside the block and no hold time beyond the edge.
* ``noc_clk`` arrives with at most 30 ps of setup uncertainty and 8 ps of hold uncertainty, and its driver is at least as strong as ``BUFx4_ASAP7_75t_L``.
* The fabric's own reset values travel through the block unchanged, because the pass-through is not reset.
