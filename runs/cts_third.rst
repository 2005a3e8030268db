Third clock tree: the misses of rep-8
======================================

rep-8 missed five items that layouts of nearly the same RTL had met: the ``core_clk`` insertion delay, the output hold in scan shift, the clock-path and signal slew, and sign-off's port skew on ``core_clk``. Its skew, port-register spread and scheduled offsets were worse than before. Each cause was read on rep-8's own databases (4_cts, 5_groute, 5_route and 6_final, with sign-off's SS, TT and FF parasitics) before any change.

Causes
------

.. list-table::
   :header-rows: 1

   * - Item
     - What rep-8's databases show
   * - Insertion delay
     - The ``core_clk`` pin sits at the southwest corner, among the test pins. Its trunk to the root near the core's center (128, 85 um) ran 206 um through two repeaters and took 137 ps of the 383 ps at SS.
   * - Port skew and port-register spread
     - The tree stage steered the port registers to their own latest leaf before it delayed the early leaves. The early leaves then raised the mean of all sinks by 44.8 ps, which is the reference of sign-off's port skew, and the port registers ended the stage 24 ps below it. Routing took a further 8 to 13 ps off the eight registers that missed (``unpacker.write_data[121]`` and six others behind ``unpacker.band_gate``, whose feed buffer the stage had placed at the corner of the pin, 146 um from the gate, and ``gen_channel[2].egress_channel.valid``).
   * - Output hold in scan shift
     - The ``noc_clk`` and ``cfg_clk`` roots were delayed toward a ``core_clk`` mean of 270.5 ps, and the ``core_clk`` balancing steps that followed raised that mean by 66.4 ps within the stage (44.8 ps of them from the early-leaf buffers). After routing the ``core_clk`` mean fell by 21.0 ps and the ``cfg_clk`` mean by 40.8 ps. The output hold at FF moves one to one with a delay at the ``cfg_clk`` root.
   * - Clock-path slew
     - Bank 4's gated tree has 136 sinks, under the tree builder's threshold of 200 for leaf buffers, so its inner buffer ``clkbuf_4_5_0_data_buffer.gen_bank[4].bank_clk`` drove three data registers beside it and three row registers near (28.5, 89.0 um), about 125 um away (155.6 um of wire, 76.8 ps at TT at the far pins). The stage's rehang step reads only leaf buffers. The tree stage's own estimate already read 194.6 ps at SS there.
   * - Signal slew
     - The global-route estimate was not low: it read 441.3 ps at ``place9680/A`` (``data_buffer.write_row[1]``, 322.5 um routed) and 431.8 ps at ``_37816_/D``. The stage's last slew repair ran before its setup repair, hold repair and hold mends, and a hold mend at queue 1's ``wdata_in[1]`` lengthened ``write_row[1]``. The stage ended with 20 pins over repair's 224 ps target. A trial repair in memory on 5_groute.odb inserted 15 buffers in 10 nets.

Trials at the tree stage
------------------------

Each trial built the trees and ran the stage's repair, and the project's scripts read it with placement parasitics. rep-8's own tree stage is the first column. tree-pin-1 moved the pin in the floorplan, which gave another placement (-193.7 ps at SS against rep-8's -96.8 ps with ideal clocks), and tree-leaves-1 and tree-port-1 used that placement; those two ran at 4 threads, so they compare with each other but are not what the flow builds. tree-pin-2 is rep-8's placement with the pin moved in the tree stage, and clean-9 is the tree stage of the flow of 1382353, which adds the early-leaf window of tree-leaves-1 to tree-pin-2.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage)
     - rep-8
     - tree-pin-1
     - tree-leaves-1
     - tree-port-1
     - tree-pin-2
     - clean-9
   * - Change against rep-8
     - none
     - pin at mid-height in the floorplan
     - tree-pin-1, early leaves from 25 ps ahead to 12 ps, 12 rounds; port rounds 16
     - tree-pin-1, far sinks split off, port registers on the mean, root delays last
     - as tree-port-1 on rep-8's placement, pin moved in the tree stage
     - tree-pin-2 with the early leaves of tree-leaves-1
   * - Setup after the stage's repair, SS (ps)
     - +5.0
     - -110.2
     - -97.6
     - -110.0
     - +1.8
     - -16.0
   * - Hold after repair (ps)
     - -8.9
     - +2.2
     - -2.7
     - -0.3
     - +3.3
     - +3.3
   * - ``core_clk`` latest sink, SS (ps, limit 350)
     - 389.6
     - 323.1
     - 328.0
     - 323.1
     - 323.1
     - 347.3
   * - ``core_clk`` arrival at its first cell, SS (ps)
     - 6.6
     - 58.2
     - 58.2
     - 58.2
     - 58.1
     - 58.1
   * - ``core_clk`` mean arrival, SS (ps)
     - 354.7
     - 268.4
     - 286.5
     - 269.1
     - 290.2
     - 314.3
   * - ``core_clk`` skew with the derates, SS / FF (ps, limit 80)
     - 117.2 / 107.5
     - 131.9 / 98.8
     - 113.7 / 93.5
     - 105.8 / 88.7
     - 107.3 / 85.8
     - 106.1 / 88.5
   * - ``core_clk`` spread of mean arrivals, SS (ps)
     - 74.6
     - 85.8
     - 64.9
     - 60.4
     - 63.1
     - 76.5
   * - ``core_clk`` port-register spread, SS / FF (ps, limit 20)
     - 19.5 / 23.4
     - 37.1 / 33.7
     - 32.1 / 31.2
     - 31.6 / 31.8
     - 32.6 / 14.2
     - 28.2 / 14.5
   * - Scheduled figures more than 15 ps from plan (of 210)
     - 75
     - 113
     - 86
     - 118
     - 146
     - 155

The insertion delay counts from the input of the first cell behind the pin. At mid-height the pin drives the two tree roots 128 um away without a repeater, and the arrival there, 58.1 ps at SS, is not counted, against 6.6 ps on rep-8, whose first repeater stood beside the pin. Counted from the pin, the latest sink of clean-9's tree stage arrives at 405.4 ps (rep-8: 396.2 ps, tree-pin-2: 381.2 ps), so the move gains less than the figure shows. A buffer beside the pin, inserted after the tree builder, stopped the stage with ``EST-0104`` (inconsistent parasitics state) and was taken out again; the trunk stays unbuffered.

The tighter early-leaf window took the spread of mean arrivals from 85.8 to 64.9 ps on one placement, but on rep-8's placement it raised the latest sink by 24.2 ps and the mean by 24.1 ps (tree-pin-2 to clean-9) and left the spread at 76.5 ps. The port step on the mean halved the port-register spread at FF on rep-8's placement and not at SS, where the farthest register (``replay_tracker.link_ready`` on tree-pin-2, ``gen_channel[2].egress_channel.entry_valid[0]`` on clean-9) sits on a late leaf: the steering can only delay a group, and upsize the buffer of a late leaf. The bank arbiter's loop registers ended 12 to 28 ps before the ``core_clk`` mean at SS in every trial and 26 to 30 ps on clean-9, against 15 to 20 ps on rep-8, while the steering's own reading at its last round put them inside its 6 ps window. The scheduled step taps late groups one level up the tree (``clock_tap_buffer``), and on clean-9 one such tap hangs on the pin's own net, so the taps load the upper tree and move the mean after the step has set its targets. That was seen on the databases, not traced further.

What went into 1382353
----------------------

- The tree stage moves the ``core_clk`` pin to mid-height of the west edge before it builds the trees, and placement keeps the pin among the test pins.
- Sinks more than 40 um from a tree buffer that also drives near sinks get a buffer halfway along the wire (18 buffers on clean-9).
- The port registers are steered to the mean of each clock's unscheduled sinks after the early leaves.
- The root delays of ``noc_clk`` and ``cfg_clk`` are the stage's last step.
- Early leaves are brought from 25 ps ahead of the latest sink to 12 ps ahead, in up to 12 rounds.
- Global route repairs slew once more after its hold mends.

Not run: the global route of any trial, and a tree stage with a buffer on the ``core_clk`` trunk.
