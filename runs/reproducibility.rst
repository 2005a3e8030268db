Rebuilds in two checkouts
=========================

``make signoff`` at e13c434 ended on two other machines with setup -19.9 ps at SS (``gen_queue[3]`` read data into ``bank_arbiter.gen_channel[3].entry_valid``) and hold -6.8 ps at SS and -3.4 ps at TT (``phy_data[770]`` into ``ingress.capture_data[770]``). clean-7, the rebuild of the same flow on this machine, met all three (+3.9 ps, +17.4 ps and +14.9 ps). The flow was therefore run in two checkouts on this machine, at the same 8 threads, and the stage databases were compared byte for byte.

Placement
---------

Synthesis (but for the source paths in its attributes), floorplan, power grid, scan swap, global placement and chain stitching gave equal databases in both checkouts. From one ``3_stitch.odb``, the placement step then gave two ``3_place.odb`` files:

.. list-table::
   :header-rows: 1

   * - Run
     - Checkout
     - Environment
     - Threads
     - HPWL after mirroring
     - ``3_place.odb``
   * - via ``make signoff``
     - ``clean8``
     - the shell's
     - 8
     - 636169.6 um
     - 26c4dffa
   * - via ``make``, twice (once with ``OMP_NUM_THREADS=2``)
     - ``det1``
     - the shell's
     - 8
     - 636169.2 um
     - 7c6aacf3
   * - the step alone, three times (once with 3,000 more characters of environment)
     - ``det1``
     - the shell's
     - 4, 4 and 8
     - 636169.6 um
     - 26c4dffa
   * - the step alone
     - ``det1``
     - ``env -i``, seven variables
     - 8
     - 636169.2 um
     - 7c6aacf3
   * - the step alone
     - a checkout 26 characters deeper
     - ``env -i``, seven variables
     - 8
     - 636169.6 um
     - 26c4dffa

The steps run alone wrote into flow folders of their own names (``build/flowA`` and so on). Each setting repeated its own result, and the result followed neither the thread count nor the OpenMP setting, but the paths and the environment together. The two databases differ only in the orientation of two flops, ``gen_channel[3].egress_channel.gen_entry[0].slot[55]`` and ``gen_entry[3].slot[55]``, which ``optimize_mirroring`` mirrored one way or the other. Its ties follow the heap layout, and the later stages turned the two flops into different trees and routes. Without ``optimize_mirroring`` (abed427) the step gave ``9ab36e62`` in ``det1`` under ``env -i`` and in the deeper checkout under the shell's environment, the two settings that had differed.

Tree stage
----------

Two checkouts of abed427, one under ``make signoff`` and one under ``env -i`` in the deeper path, then built the same ``3_place.odb`` (``9ab36e62``) but two ``4_cts.odb`` files. The slacks and the delays on the worst clock paths were equal, but the early-leaf steering inserted its ``clock_skew`` buffers in another order (``clock_skew_buffer17397`` in one and ``clock_skew_buffer17611`` in the other, on the same path), and the stage reported the clocks in another order. ``clock_sinks::sink_pins`` and ``tree_pins`` sorted the timer's handles, which are addresses, and ``port_register_pins`` took the cells in the order of the fan-out search. Since 12fc7b4 all three give their pins in the order of their names.

Full rebuilds at 086a237
------------------------

``make signoff`` ran in the checkout ``clean8`` (run clean-8), and ``make final ROUTE_GATE=report``, the first step of ``make signoff``, ran side by side in the deeper checkout under ``env -i`` with seven variables and another ``HOME`` (run rep-8). Both had built the stages up to placement at abed427, whose inputs to those stages are those of 086a237, so the tree stage was the first to run again. CI's checkout of 086a237, with an empty ``HOME``, built placement a third time.

.. list-table::
   :header-rows: 1

   * - Database
     - clean-8
     - rep-8
     - CI
   * - ``3_place.odb``
     - 9ab36e62
     - 9ab36e62
     - 9ab36e62
   * - ``4_cts.odb``
     - be0f3d14
     - be0f3d14
     - not built
   * - ``5_groute.odb``
     - e3cdfeed (69,237,836 bytes)
     - 12c89768 (69,237,828 bytes)
     - not built
   * - ``5_groute.gate``
     - 3b02c32f
     - 3b02c32f
     - not built

The two ``5_groute.odb`` files differ in the database's own layout from byte 679,611 on, where one groups a run of object numbers by six and four and the other by four and six. Both hold the same instances at the same places and orientations, and the same nets with the same connections in the same order and the same route guides, read back net by net, and the stage logs are equal but for run times and memory. Global route ended without overflow after 30 extra rounds in both, and its gate read ``core_clk`` -35.2 ps (within the 5% gate), ``noc_clk`` +28.8 ps, ``cfg_clk`` +323.0 ps and hold -1.4 ps (over the gate; ``make signoff`` routes on with ``ROUTE_GATE=report``).

Detailed routing took about 25 GB in each checkout, and with both side by side the kernel stopped clean-8's router for want of memory (48 GB on this machine), about half an hour into its first pass. rep-8 went on alone, so the routed databases were not compared.

rep-8's database met setup and functional hold at every corner in its sign-off run (signoff-20, ``clean_rebuild.rst``), where the other machines' layouts of e13c434 had missed them.
