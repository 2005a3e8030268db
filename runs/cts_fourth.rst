Fourth clock tree: the count from the port and the overshoot of the early leaves
===================================================================================

The tree stage of 1382353 was rebuilt here on a new machine, its insertion delay counted from the clock port, and its latest sink read path by path. Four trials at the tree stage followed, and the stage's database went on to global routing as rep-10.

Placement and the rebuilt tree stage
------------------------------------

``make FLOW_THREADS=8 place`` in a clone of b5bce19 built the placement (10 minutes), and tree-base-3 ran the tree stage of the same flow on it (8 threads). Its figures equal those that clean-9's tree stage gave on the previous machine to the last digit (setup -16.0 ps with TNS -26.2 ps, hold +3.3 ps, skew 106.1 / 88.5 ps, spread of mean arrivals 76.5 ps, port-register spread 28.2 / 14.5 ps, 155 scheduled figures off plan), so the flow repeats across machines through the tree stage.

Counted from the port, the latest ``core_clk`` sink of tree-base-3 arrives at 405.4 ps at SS. The timer reads the port itself at 0 ps and puts the delay of the constraints' ``BUFx4_ASAP7_75t_L`` driver into the arrivals at the first cells: the two tree roots at 78.5 and 79.0 ps and a scheduled tap buffer at 58.1 ps, all three on the port's own net. ``set_drive 0`` on the port changed none of these arrivals, so the own script's figure still includes the driving cell. Separating it was not done.

The latest path reads::

    78.50   78.50 ^ core_clk (in)
    38.46  116.96 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    32.59  149.55 ^ clkbuf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    29.86  179.40 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    44.06  223.46 ^ clkbuf_2_2_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    21.95  245.41 ^ clkbuf_3_5_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    32.44  277.85 ^ clkbuf_4_11__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    25.16  303.01 ^ clkbuf_leaf_83_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    27.31  330.32 ^ clock_skew_buffer17631/Y (BUFx10_ASAP7_75t_R)
    27.62  357.94 ^ clock_skew_buffer18193/Y (BUFx10_ASAP7_75t_R)
    28.52  386.46 ^ clock_skew_buffer18446/Y (BUFx10_ASAP7_75t_R)
    18.38  404.84 ^ clock_skew_buffer18786/Y (BUFx12f_ASAP7_75t_SL)
     0.55  405.39 ^ row_manager.freed_group[24]$_SDFF_PN0_/CLK

The latest sink is a free register whose leaf arrives at 303.0 ps and which the early-leaf step delayed by 102.4 ps through four buffers, past the latest sink of the built tree. That step judges a group by the mean of its errors at SS and FF, and the ladder's R buffers scale less from SS to FF than the tree does, so a group that reaches its FF target overshoots at SS. In the first round 601 groups were early and the worst error was 89.0 ps. The gated trees sit below clock gates whose inputs arrive at 154 to 226 ps, and their registers at means of 351 to 381 ps. The free registers range from 189.9 ps (the banks' early branches) to 405.4 ps, with a mean of 382.1 ps, and the sinks' 1st, 50th and 99th percentiles are 346.0, 374.2 and 399.4 ps.

Trials at the tree stage
------------------------

Each trial is the tree stage of b454d44 (whose tree stage equals 1382353's but for comments) on the same placement, at 8 threads, changed as in the second row, and read by the project's scripts with placement parasitics. The insertion delay counts from the port.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage)
     - tree-base-3
     - tree-pinbuf-1
     - tree-pct-1
     - tree-corner-1
     - tree-both-1
   * - Change
     - none
     - a ``BUFx24_ASAP7_75t_SL`` beside the pin before the tree builder
     - early leaves aimed at the 90th percentile of the sinks instead of the latest, late groups hastened
     - each group judged by the later of its SS and FF errors instead of their mean
     - tree-pct-1 and tree-corner-1
   * - Setup after the stage's repair, SS (ps)
     - -16.0
     - -63.0
     - +0.6
     - -7.9
     - +2.7
   * - Hold after repair (ps)
     - +3.3
     - +3.0
     - +4.5
     - +0.3
     - +3.7
   * - ``core_clk`` latest sink from the port, SS / FF (ps, limit 350)
     - 405.4 / 280.4
     - 511.2 / 350.6
     - 382.3 / 283.9
     - 384.0 / 280.6
     - 382.3 / 283.9
   * - ``core_clk`` mean arrival, SS (ps)
     - 372.3
     - 453.7
     - 314.6
     - 356.4
     - 313.8
   * - ``core_clk`` skew with the derates, SS / FF (ps, limit 80)
     - 106.1 / 88.5
     - 198.1 / 160.9
     - 109.8 / 99.1
     - 90.1 / 89.7
     - 111.3 / 102.5
   * - Spread of mean arrivals, SS (ps)
     - 76.5
     - 147.7
     - 78.9
     - 61.9
     - 80.4
   * - ``core_clk`` port-register spread, SS / FF (ps, limit 20)
     - 28.2 / 14.5
     - 46.7 / 37.9
     - 38.0 / 30.0
     - 28.2 / 18.3
     - 39.7 / 31.2
   * - Scheduled figures more than 15 ps from plan (of 210)
     - 155
     - 174
     - 65
     - 182
     - 52

The pin buffer made every figure worse. The tree builder put its register root 74.5 ps behind the buffer, and the early-leaf step then chased a latest sink that moved with each round, so six delay buffers stood on the latest path. The percentile target stopped the early-leaf step after seven rounds, since no late group could be hastened, and took the mean down by 57.7 ps and the latest sink by 23.1 ps, with the skew unchanged. Judging each group by its later corner took the skew at SS to 90.1 ps and the spread of means to 61.9 ps, the best of these trials, and the latest sink is now a register 3 buffers behind its leaf at 384.0 ps. Both changes together (tree-both-1) kept the lower mean and gave the fewest scheduled figures off plan of these trials (52 of 210), with setup met at the stage, but the skew and the port-register spread were worse than either change alone. No trial meets the insertion limit on this count.

Two more trials limit the later-corner judgement to the early leaves and the port registers and keep the mean of both corners for the scheduled sinks, whose offsets scale with the corner: tree-corner-2 alone and tree-both-2 with the percentile target.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage)
     - tree-corner-2
     - tree-both-2
   * - Setup after the stage's repair, SS (ps)
     - +6.8
     - +2.7
   * - Hold after repair (ps)
     - +0.3
     - +3.7
   * - ``core_clk`` latest sink from the port, SS / FF (ps, limit 350)
     - 383.9 / 280.4
     - 382.3 / 283.9
   * - ``core_clk`` mean arrival, SS (ps)
     - 356.5
     - 313.7
   * - ``core_clk`` skew with the derates, SS / FF (ps, limit 80)
     - 90.0 / 89.6
     - 111.3 / 102.5
   * - Spread of mean arrivals, SS (ps)
     - 61.8
     - 80.4
   * - ``core_clk`` port-register spread, SS / FF (ps, limit 20)
     - 28.2 / 18.3
     - 39.7 / 31.2
   * - Scheduled figures more than 15 ps from plan (of 210)
     - 134
     - 56

tree-corner-2 keeps tree-corner-1's skew and latest sink and meets setup at the stage. tree-both-2 differs from tree-both-1 only in the scheduled figures. Neither meets the insertion delay, the skew or the port-register spread at SS.

rep-10: global route
--------------------

rep-10 is the flow of d86fcb4 from global route on (its code equals that of b454d44), on tree-base-3's database, at 8 threads, run stage by stage as ``mk/backend.mk`` does. d86fcb4 adds a setup repair after the last slew repair. The first global route ended without overflow after 28 extra rounds, with 36.2% of the tracks used. The gate read::

    route: core_clk worst setup slack -56.530224 ps against -47.05880125 ps: over
    route: cfg_clk worst setup slack 391.347748 ps against -94.11764525000001 ps: ok
    route: noc_clk worst setup slack 51.412430 ps against -50.0 ps: ok
    route: worst hold slack 5.4494325936327845 ps against 0 ps: ok

so setup missed the gate by 9.5 ps (clean-9, without the last setup repair: -85.0 ps; rep-8: -35.2 ps). The last slew repair found 21 violations and put 28 buffers in 21 nets. The setup repair after it ended at +25.0 ps on its own estimate, but after legalization and the incremental route the stage's report read -56.5 ps, and 14 pins over the 320 ps slew limit: 12 at 496 to 506 ps (``_50998_/A1`` and others), ``place9260/A`` at 462.6 ps and ``place7489/A`` at 376.7 ps. The worst path runs from bank 1's read data through three repair buffers of that last repair (``wire27936`` to ``wire27938``, ``BUFx2`` and ``BUFx3`` cells of L and R threshold voltage, 145.3 ps on one of them) into ``gen_channel[0].egress_channel.data[90]``, captured at 289.0 ps. Which nets the 500 ps slews are on, and why the incremental route lengthened them, was not traced.

Detailed routing ran with ``ROUTE_GATE=report`` and ended with no violation after nine passes (22,155, 4,302, 3,392, 183, 20, 2, 1, 1 and 0) and 65 minutes, with 871,182 um of wire on M2 to M7 and 743,019 vias (rep-8: 858,551 um, 733,348 vias). The ECO stage::

    eco: routed worst setup slack -57.8 ps (TNS -440.0), hold slack 4.4 ps (TNS 0.0)
    eco: setup round 1, 193 cells to SL, setup 0.2 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)
    eco: setup round 2, 15 cells to SL, setup -15.1 ps (TNS -18.8), hold 4.4 ps (TNS 0.0)
    eco: setup round 3, 25 cells to SL, setup 6.0 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)
    eco: slew round 1, 2 cells one flavour faster, 13 pins over the limit at the slow corner, setup 6.0 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)
    eco: round 1, func at fast, setup 147.9 ps, hold 4.4 ps
    eco: round 1, shift at fast, setup 7335.7 ps, hold 4.4 ps
    eco: 5_eco_candidate.odb timed in a session of its own: setup 7.1 ps (TNS 0.0), hold -3.4 ps (TNS -3.4)
    eco: the swaps do not improve timing; 5_eco.odb is the routed database unchanged

The 233 swaps to SL closed setup, and the stage's hold rounds read every corner of both modes at 4.4 ps or more, scan shift included. The candidate, timed in a session of its own, read hold at -3.4 ps, 7.8 ps below the stage's own reading, and the stage's rule keeps a candidate only where hold stays met or within 0.05 ps. It therefore kept the routed database, with setup at -57.8 ps at SS. Which endpoint reads -3.4 ps, and why the two sessions differ, was not traced. 13 pins stay over the slew limit at SS. Finishing, sign-off and the project's measurements had not ended when this record was written.

Not run
-------

- A global route of any trial other than tree-base-3.
- A count of the insertion delay that leaves the driving cell out.

rep-10: sign-off
----------------

The sign-off command (``--record``, 10 cores, in the clone, not from a clean checkout) on rep-10 ends::

    SIGNOFF FAIL rxl_top (not signed off): 24 passed; failed: slack, clocks; open: electrical
    fail setup/func/SS: -0.057796 ns (at least 0), read_crossbar.select[21]$_DFF_P_/QN to gen_channel[2].egress_channel.data[0]$_DFF_P_/D; 21 of 20074 endpoints miss
    fail port_skew/func/SS/core_clk: 0.053127 ns (at most 0.047059), gen_channel[2].egress_channel.entry_valid[0]$_SDFF_PN0_/CLK; 1 of 1734 port registers over
    fail slew/func/SS: 14 pins over; worst _50998_/A1 0.4683 ns (at most 0.32)
    fail pending/output_hold/shift/FF: nothing fails under the pending row
    fail pending/slew/*: nothing fails under the pending row rxl_top:clocks:slew/*

So the output hold in scan shift and the clock-path slew, rep-8's misses, pass on rep-10, and the pending list keeps two rows that no longer fail. Setup misses by 57.8 ps because the ECO stage kept the routed database, the port skew misses on one register, and 14 pins miss signal slew. The project's measurements, scan shift and reset-x results of rep-10 were not read before this landed.
