Clean rebuild with ``make signoff`` (clean-1)
============================================

Run clean-1 is ``make signoff`` in a fresh clone of the repository with an empty ``build/`` (``FLOW_THREADS=8 SIGNOFF_THREADS=8``, the defaults), from synthesis to GDS, the full sign-off run in both modes, the project's measurements, the scan shift simulation and the four-state reset check.

What was run
------------

* The clone was made at bb6529c. Before its ECO stage began, it was brought forward (fast-forward only) to edb44c9, whose only changes to files that stages read are in ``flow/eco.tcl`` (the threshold-voltage swap ECO, see ``runs/route_first.rst``) and in ``mk/backend.mk`` (the hand-off target, below). Every stage from synthesis to the ECO's input ran with the files of bb6529c, which are equal in content to those of edb44c9.
* The first invocation built every stage and stopped after the timing views: the hand-off target named a measurement target that does not exist (``No rule to make target 'measure-offsets', needed by 'handoff'``), since make had read its rules at bb6529c. That target was corrected in c9b0031. A second ``make signoff`` in the same clone rebuilt nothing (every stage record matched its inputs) and ran sign-off with ``--record`` (signoff-6), the measurements, the scan shift simulation and the reset check. It ended ``signoff: failed: sign-off measurements``.
* signoff-6 failed on the pending list, which then held route-3's rows: two rows whose items pass on clean-1 and one item no row named. The pending list was rewritten from signoff-6 (commit 3a08c95) and the full sign-off run repeated on the same build with ``--record`` (signoff-7).

Stage times (first invocation, beside other runs on the same machine): synthesis to placement 9 minutes, clock trees 19, global route with repair 77, detailed route 84 (77 in the router), ECO 10, finishing and views 9.

Not a repeat of route-1
-----------------------

clean-1 does not reproduce route-1. Synthesis gives route-1's netlist but for the source paths in its attributes, and floorplan, power grid, scan swap, global placement and chain stitching give databases equal to route-1's byte for byte, but ``3_place.odb`` differs from its first repair on: route-1 was built with 6 threads up to the clock trees, 12 at global route and 8 in detailed route, and clean-1 with 8 throughout. Global route then read -282.3 ps setup and -114.3 ps hold after repair (route-1: -259.1 and -61.2).

Results
-------

::

    route: 0 routing violations left
    Design area 21003 um^2 59% utilization.
    eco: routed worst setup slack -261.5 ps (TNS -35452.9), hold slack -85.3 ps (TNS -16097.9)
    eco: 1610 cells swapped to SL for setup; 103 swaps undone for hold
    eco: hold round 1 undone, setup -204.8 ps (TNS -18846.4), hold -85.3 ps (TNS -16092.4)
    eco: 58478 nets keep their routed wires unchanged
    eco: 5_eco_candidate.odb timed in a session of its own: setup -204.8 ps (TNS -16768.6), hold -85.3 ps (TNS -16137.7)

Detailed routing ended clean after 51 iterations with no antenna violation: 949,225 um of wire on M2 to M7 (M2 153,012, M3 253,569, M4 174,601, M5 154,109, M6 136,486, M7 77,444) and 743,278 vias. The final netlist holds 55,489 standard cells and the 12 macros, 8,645.1 um2 of standard cells by sign-off's count.

Sign-off, signoff-6 (``--record``, 8 cores, 25 minutes)::

    SIGNOFF FAIL rxl_top (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's work area, where the locked copy of the limits is not at hand; ``record`` is not applicable to a run that records. The three failed checks failed only on the pending list: ``nothing fails under the pending row rxl_top:slack:output_setup/func/*`` and ``rxl_top:electrical:capacitance/*``, and ``port_skew/func/*/cfg_clk`` had no row. Every other check passed: DRC deck, LVS (no open or short in 56,952 nets, every wire in the GDS), routing, IR drop (VDD 2.03%, VSS 1.99%), equivalence, gate-level simulation, parasitics, power (106.2 mW at TT), crossings, constraints and the RTL checks.

The items that fail, from signoff-6, each now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Worst path or pin
   * - setup, func
     - -204.8 ps at SS (268 endpoints, 15.5 ns in all), -132.9 at TT (57), -96.0 at FF (26)
     - bank 1 ``rd_out[26]`` to ``gen_channel[0].egress_channel.gen_entry[1].slot[26]``
   * - hold, func
     - -85.3 ps at FF (469 endpoints), -45.7 at TT, -41.5 at SS
     - ``cfg_regs.channel_enable[2]`` to ``cfg_regs.channel_limit[20]`` (scan input) at FF
   * - hold, shift
     - -104.5 ps at FF (478), -48.0 at TT, -41.5 at SS
     - ``axi_araddr[3]`` to ``cfg_regs.axi_rdata[3]`` at FF
   * - removal, shift
     - -100.8 ps at SS, -84.1 at TT, -76.1 at FF (4 of 4)
     - ``core_rst_n`` to ``core_reset_sync.first_stage``: the port is timed against a ``core_clk`` register behind a clock gate reached at 280 ps at SS, the synchronizer's clock arrives at 369 ps
   * - output hold, shift
     - -40.7 ps at FF (575 outputs), -35.7 at TT, -29.6 at SS
     - ``noc_out_data[411]``
   * - port-register skew, ``core_clk``
     - 139.0 ps at SS (limit 47.1; 152 of 1,733), 134.0 at TT, 134.7 at FF
     - ``gen_channel[3].egress_channel.next_tag[3]``
   * - port-register skew, ``cfg_clk``
     - 108.6 ps at SS (limit 94.1; 14 of 68), 122.5 at TT, 133.1 at FF
     - ``cfg_regs.write_response_valid``
   * - clock slew, TT
     - 827.7 ps (limit 60), 438 of 9,322 clock pins
     - ``cfg_regs.write_response_valid``
   * - signal slew
     - 866 pins over 320 ps at SS, 206 at TT, 205 at FF
     - the ``cfg_clk`` pins of ``cfg_regs`` (0.83 ns) and long routed wires

signoff-7, the full run repeated on the same build with the rewritten pending list (``--record``, 8 cores, 26 minutes), ends::

    SIGNOFF OPEN rxl_top (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of signoff-6, and ``runs/signoff.csv`` holds them (``setup_slack_ns`` -0.204783, ``hold_slack_ns`` -0.104539, ``cell_area_um2`` 8,645.1, ``wire_length_um`` 949,225, ``power_mw`` 106.2). Its mutant run caught 26 of 30 and 19 of 20 control mutants; the control survivor is ``bank_arbiter.read_valid[2]`` stuck at 1 (listed in the README).

A third ``make signoff`` in the same clone, brought to c3f8ea7 (the rewritten pending list and records; ``SIGNOFF_THREADS=6``), rebuilt nothing again and ran every step at that commit: its sign-off run ends ``SIGNOFF OPEN rxl_top (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` and records the same ``runs/signoff.csv``; the measurements give the figures below and fail, so the target ends with ``signoff: failed: measurements``.

The project's own scripts in the second and third invocations (equal figures): utilization 54.8% (pass); insertion delay ``core_clk`` 459.9 ps at SS and 365.4 ps at FF (fail, limit 350), ``noc_clk`` 148.9 and 115.3 ps; skew ``core_clk`` 203.8 / 188.9 ps and ``cfg_clk`` 194.9 / 221.4 ps at SS / FF (fail, limit 80), ``noc_clk`` 26.4 / 25.9; port-register spread ``core_clk`` 132.1 / 133.1 ps and ``cfg_clk`` 108.1 / 132.5 ps (fail, limit 20), ``noc_clk`` 15.8 / 15.4; 57 of 210 scheduled-arrival figures more than 15 ps from plan (bank 4 by 110.0 ps at SS; 17 grant-select, 14 bank, 10 queue and 10 replay-tracker figures); hold buffers 10.1% of the standard-cell area (fail, limit 10); SLVT 13.6% (pass); clock slew 826.6 ps at SS and 837.9 ps at FF at ``cfg_regs.write_response_valid`` (reported only: the SDC sets no limit). The scan shift simulation of ``6_final.v`` passes (all 16 chains shift 200 bits) and so does the four-state reset simulation (385 cycles, no unknown control output).

Reading
-------

clean-1 is worse than route-3 in setup, hold and every clock-tree figure, with the same flow files (its shift-mode removal and output hold, and the AXI4-Lite output setup, are better), because the placement repair with 8 threads gave a different netlist, and every later stage amplified it: more hold buffers at global route (10.1% of the area), a longer ``core_clk`` tree, and ``cfg_clk`` branches with longer wires. The flow's result therefore depends on the thread count by tens of picoseconds to a hundred, which no stage judges. ``make signoff`` at the defaults is what the repository rebuilds; route-3 is the best database made here, and is not what a rebuild gives.
