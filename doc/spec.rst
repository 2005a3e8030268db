Rendezvous-RXL specification
============================

Rendezvous-RXL is the receive flit layer of the host link of a CXL memory-expansion controller. It takes 256-byte latency-optimized flits from the logical PHY as two 128-byte halves, checks the CRC of each half, follows flit sequence numbers for replay, and hands the 16-byte slots of every accepted half to four credited valid/ready channels: memory request (``req``), write header (``wrh``), write data (``wrd``) and I/O (``io``). It is implemented flat as ``rxl_top`` in ASAP7 at 1.0625 GHz, with eight 256x128 data buffer banks, four 64x64 slot queues and about 50,000 placed standard cells. A 576-bit fabric bus on its own clock passes through the block from west to east in two register stages.

Everything that is visible at the ports and registers is in the interface specification (Rendezvous-RXL interface). This page is the plan behind it: units, pipeline, memories, clocks, floorplan and the sizes and margins that follow from them.

Data flow
---------

A half arrives on the south edge at most every other core cycle and is captured in the ingress register. Its CRC is computed over two cycles. In parallel the unpacker decodes the eight slot headers, picks a free buffer row and writes the half into that row, one slot per bank. The write is speculative, so that the SRAM write does not wait for the verdict. When the CRC passes and the replay tracker accepts the position, the half is released: each channel that owns slots in it gets one entry in its slot queue. A half that fails, or that the tracker discards, never reaches a queue, and its row is freed.

Each channel reads its queue, asks for the banks that hold its next slots, and receives at most one bank per cycle from the per-bank arbiters. The bank data passes through the 8-by-4 read crossbar into the channel's output register, or into its skid buffer when the output is stalled. The skid buffer also restores slot order when reads complete out of order.

Ingress never stalls, because the PHY bus has no ready. Writes therefore have priority at the banks. Each half is written in two groups of four banks on consecutive cycles, so that four banks are free for reads in every cycle at the full input rate. The unpacker chooses the groups for each half so that the slots of every channel are split as evenly as possible between the two write cycles. With a fixed even/odd split, a channel whose slots all sit in even banks could read only one slot every two cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``rxl_top``
     - Ports, reset synchronizers, clock gates, scan ports
     - all
   * - ``rxl_ingress``
     - Input register, two-stage CRC check, header and sideband decode
     - core
   * - ``rxl_replay_tracker``
     - Expected position, state, duplicate discard, FEC wait, replay request, acknowledge
     - core
   * - ``rxl_unpacker``
     - Slot decode, held slots, row allocation, write groups, queue entry build
     - core
   * - ``rxl_row_manager``
     - Free rows, per-row outstanding channels, pool credits
     - core
   * - ``rxl_data_buffer``
     - Eight bank wrappers, write staggering, read and write port control
     - core
   * - ``rxl_slot_queue``
     - One per channel: 64x64 queue wrapper, pointers, head prefetch
     - core
   * - ``rxl_bank_arbiter``
     - Eight per-bank arbiters and the channel request logic (one-cycle loop)
     - core
   * - ``rxl_read_crossbar``
     - 8-by-4 slot crossbar
     - core
   * - ``rxl_egress_channel``
     - One per channel: skid buffer of ``SKID_DEPTH`` entries with reorder, output register, credit return
     - core
   * - ``rxl_cfg_regs``
     - AXI4-Lite slave, credit limits, channel enables, status, error counters (on ``core_clk``)
     - cfg, core
   * - ``rxl_noc_pipe``
     - Pass-through, two register stages
     - noc
   * - ``rxl_sram_256x128``, ``rxl_rf_64x64``
     - Macro wrappers
     - core
   * - ``rxl_clock_gate``, ``rxl_reset_sync``
     - Integrated clock gate and reset synchronizer wrappers
     - all

Pipeline and latency
--------------------

The latency bound is 9 core cycles from the ingress register to the channel output register, for the first slot of a half on an idle channel. The data buffer and the slot queue stay in the path, with no bypass.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Ingress register captures the half
   * - 1
     - CRC partial sums, slot decode, write groups chosen, row allocated, write data registered at the band
   * - 2
     - CRC verdict, tracker compare-and-advance, write data registered beside the banks
   * - 3
     - First bank group written, queue entry written
   * - 4
     - Second bank group written, queue head read
   * - 5
     - Bank request and grant registered
   * - 6
     - Bank read
   * - 7
     - Crossbar output in the channel output register

On an empty block the first slot reaches the output register at edge 7. At the full input rate the banks of a half are written at edges 3 and 4, those of the next half at 5 and 6, and those of the one after at 7 and 8. The first slot's bank can therefore be busy at edge 6 (second group of the next half) and at edge 7 (first group of the half after), which moves the read to edge 8 and the output to edge 9. A bank is never busy three edges in a row at the full rate, because one half writes each bank once and halves come every other cycle. So the bound of 9 holds only if the first slot wins the bank at its first free edge.

Two rules give it that edge. A channel whose queue, skid buffer and output register are empty wins at every bank arbiter. Because the next half's entry can enter the queue at edge 5, before the delayed read at edge 8, emptiness alone is not enough, so the first slot of a half that reaches an idle channel is marked urgent and keeps the mark until it is granted. A disabled channel is never granted, so it takes no mark and drops the one it holds, which would otherwise rank ahead of the marks of idle channels when it is enabled again. Urgent requests win at each bank, oldest half first, and the others are served round robin. Each slot position belongs to one channel in a half, so two urgent requests for one bank belong to different halves, and the older half's request goes first. The younger half was captured at least two cycles later, so its own bound ends at least two edges later.

For a held message the bound counts from the capture of the half 1 that completes it. Half 0's entry is written at edge 3 with the straddling slots marked held, and the channel stops at a held slot until its next queue entry exists. That entry is half 1's, written at edge 3 of half 1, so the held slots leave on the same schedule as half 1's own slots. When half 1 is a credit overrun, it writes no entry, and the held slots wait for the next half with a slot of that channel that is accepted without an overrun.

The two one-cycle loops are the tracker's compare-and-advance, which sets the expected position for the next verdict, and the bank arbiter's grant, which sets the next cycle's reads.

Write groups
------------

For each half the unpacker assigns each bank with a valid slot to write group A (first cycle) or B (second cycle), four banks each, so that each channel's slots are split between the groups as evenly as its slot count allows. A channel with an even number of slots gets half in each group. The channels with an odd number, taken in the order ``req``, ``wrh``, ``wrd``, ``io``, give their extra slot to group A and B in turn, the first to A, and the banks without a valid slot are split the same way as a fifth class, so that each group has four banks. The arbiters receive the busy banks of each cycle from this schedule one cycle ahead.

Queue entry
-----------

A queue entry is one 64-bit word of the channel's 64x64 queue.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Buffer row
   * - 15:8
     - Slot mask, bit ``k`` for slot position ``k``
   * - 16+6k+5 : 16+6k
     - Code of slot position ``k``: {half, held, fec, index[2:0]}

A full half on one channel needs 8 + 8 + 8 x 6 = 64 bits, which fits exactly. The 16-bit beat sideband is rebuilt at egress from the code, the position and the slot's own header byte (sop, eop and opcode), as the interface specification's sideband table shows. The ``last`` bit is the highest set bit of the mask.

Credits
-------

A channel credit is a queue entry. Each queue has 64 entries, so a channel limit of 64 cannot overflow it. A pool credit is a 128-byte row. Of the 256 rows, four are held back for halves between their allocation at edge 1 and their verdict at edge 2. At the full input rate at most two halves are in that window (one captured every other cycle, freed at edge 3 if discarded), so four rows leave a margin of two. The pool limit is therefore 252 at most. A limit of at least 2 lets a straddling message hold the credits of both halves.

A pool credit returns when the row of an accepted half is freed, which is when every channel with slots in the row has read its last slot from it. The row manager keeps a 4-bit mask of outstanding channels per row, set at the queue entry write and cleared by each channel's last read. A discarded half's row is freed without a credit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Ports
     - Use
     - Power
   * - 8
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1RW, one clock
     - Data buffer bank, one per slot position
     - 2.0 mW each
   * - 4
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1R1W, ``rclk`` and ``wclk``
     - Slot queue, one per channel
     - 0.8 mW each

Both macros have a typical-only Liberty view with 218 ps clock to output and 50 ps setup and hold, derated by 10% in the constraints. Every figure that depends on them is an estimate. There are 16 macro clock pins: one per bank, and ``rclk`` and ``wclk`` per queue. The shipped behavioural model of the register file has the wrong ports, so the project uses its own models of both macros, written from their LEF pins. All pins of both macros are on the left edge on M4, and the macros obstruct M1 to M4.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ps)
     - Setup uncertainty (ps)
     - Source
   * - ``core_clk``
     - ``core_clk``
     - 941.176
     - 28.3
     - chip PLL
   * - ``cfg_clk``
     - ``cfg_clk``
     - 1882.353
     - 56.5
     - same PLL, edge-aligned
   * - ``noc_clk``
     - ``noc_clk``
     - 1000
     - 30
     - fabric PLL, asynchronous
   * - ``scan_clk``
     - all three clock ports
     - 10000
     - 300
     - tester

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous: a ``cfg_clk`` register launches on every second ``core_clk`` edge and is captured one ``core_clk`` period later at the latest. Nothing crosses between ``noc_clk`` and the other clocks.

Each of ``core_rst_n`` and ``cfg_rst_n`` is sampled by a two-flop synchronizer without reset in its own domain, for the assertion and the release alike. All other flip-flops use synchronous reset from it, because no ASAP7 scan flip-flop has an asynchronous reset, so a domain takes its reset values at one edge and the other domain, which reads its limits, enables, counters and status, never sees them part reset. In the ``cfg_clk`` domain a third flop follows the synchronizer: the two AXI4-Lite ready registers reset from the synchronizer's output and every other register from the third flop, one edge later, and a ready is raised only where the synchronizer's output is high, so every handshake that the ports show is taken at its edge and the slave takes none that they do not show. A second ``cfg_clk`` synchronizer, with asynchronous clear, takes the AXI4-Lite valid outputs low at the assertion. In scan test (``test_mode`` = 1) the synchronizers pass the reset port straight through, so the tester controls reset directly. The pass-through has no reset.

There are two modes. ``func`` runs the three functional clocks with ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1 and clocks every flip-flop from ``scan_clk``, which the tester drives on the three clock ports. Each of the 16 chains stays within one clock domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable. The tester resets the block with ``test_mode`` high before the first shift and holds ``core_rst_n`` and ``cfg_rst_n`` released through every shift, because an assertion would clear the chains. It ignores the functional outputs while it shifts.

Timing budgets
--------------

The slow corner is ASAP7 SS with 5% on-chip variation on cells and nets, early and late, and 10% on the macros, whose only view is typical. The fast corner is FF for hold.

.. list-table:: Register-to-register budget on ``core_clk``
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 941.2
   * - Setup uncertainty
     - -28.3
   * - Available for launch, logic, wire and setup
     - 912.9
   * - Macro clock to output, 218 ps + 10%
     - -239.8
   * - Flip-flop setup at the output register, about
     - -30
   * - Left for the read wire and crossbar
     - 643

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Inside, after uncertainty (ps)
   * - ``phy_*`` to the ingress register
     - 376
     - 537
   * - ``ch_*_ready`` to its registers
     - 423
     - 490
   * - output register to ``ch_*``
     - 423
     - 490
   * - register to ``tx_*``
     - 470
     - 443
   * - ``axi_*``, either way
     - 753
     - 1073
   * - ``noc_in_*`` to stage one, stage two to ``noc_out_*``
     - 500
     - 470

Port delays count from the mean clock arrival at the registers of each clock, so the port registers of a clock are balanced as one group, within 20 ps of their mean (5% of the period, 47 ps, is sign-off's window).

Floorplan
---------

The outline is a 1.25:1 rectangle with the long side west to east, sized for 51% utilization (standard cells and macros over the core) at the first synthesis. The macros cover 8 x 1404.5 + 4 x 234.1 = 12,172 um2. The plan estimated 7,500 um2 of logic, which gives a core of about 220 x 176 um. The outline was fixed at RTL freeze from that netlist's 6,022 um2 of standard cells. At 51%, cells and macros need 35,675 um2 of core. The core height is rounded up to 313 double rows (169.020 um), and the width of 1.25 times that is snapped to the 0.054 um site (211.302 um). With a margin of four rows (1.08 um) on every side, the die is 213.462 x 171.180 um, or 36,541 um2, which is the specification's limit on die area. The floorplan script uses these constants, so a later netlist does not move the outline.

From south to north there are three regions. The PHY side along the south edge holds the ingress register, the CRC trees, the tracker and the unpacker, next to the ``phy_`` pins. The pass-through band across the middle holds the ``noc_clk`` stages: stage one against the west edge and stage two against the east edge, with the repeaters between them. The ``noc_in_`` pins take the west edge of the band and the 20 um below it, because within the band alone the input wires and the wires that leave stage one overflowed the horizontal tracks of the stage-one fence. The channel side holds the eight banks in a row, in pairs whose pin edges face a shared channel of about 14 um, with the queues, arbiters, crossbar, skid buffers and output registers between the banks and the north edge pins. Banks are oriented so that ``rd_out`` faces the crossbar. A corridor of 22 rows (5.94 um) separates the bank tops from the queues. Every macro blocks M2 and M4, the horizontal layers below M6, so without the corridor no horizontal M2 or M4 track crosses the channel side above the band, and the ``rd_out`` nets were routed through the band at 2.2 times their Steiner length. The corridor also gives the crossbar rows beside the ``rd_out`` pins, and leaves the PHY side 22.5 um.

Signals route on M2 to M7. The power grid has M1 rails, M2 stapling, M5 and M6 straps, a macro grid that reaches the M4 supply pins of every SRAM, and straps above M7 that serve as the block's supply pins.

Clock tree and scheduled arrivals
---------------------------------

Insertion delay is at most 350 ps on ``core_clk`` and ``noc_clk``, on the late arrival with the derates. It is counted from the clock port, so the wire from the port to the first cell inside the block counts, and the driving cell of the constraints, which stands outside the block, is left out. The project's script reads the arrivals from the clock edge at the port with no driving cell on the clock ports: it gives each clock port the transition that the driving cell gives it at SS instead, so that the first cells see that edge, and the driving cell's own delay is not counted. Skew among unscheduled sinks is at most 80 ps, taken as the late arrival at one sink less the early arrival at another, with the pessimism of their common clock path removed. The port registers of each clock stay within 20 ps of their mean (DR-9). The first stages of the reset synchronizers are not counted as port registers, because their inputs are asynchronous and bounded by a maximum delay. The scheduled sinks are the 16 macro clock pins and the registers of the two one-cycle loops. Their planned offsets come from the global-route slacks of the last routed build, in the direction that the worst path at each pin calls for, and are listed with their reasons and achieved values in the clock offset table (Clock offsets). The banks are planned 60 to 100 ps early, because their reads into the channel slot registers missed while their write inputs kept over 180 ps. An early bank clock also eases hold at the bank inputs, since the registers that write a bank are clocked after it. The SRAM clock pins are taken off the tree builder's macro tree and hung on the leaf of the register tree nearest their planned arrival. A macro planned 30 ps or more early gets a branch of its own instead: a buffer beside the driver of the inner tree net whose arrival fits the plan, so that only that buffer loads the net. The port registers of each clock are balanced on the mean arrival of its unscheduled sinks, which is the reference of sign-off's port skew, once the early leaves have been delayed towards the latest. The ``noc_clk`` and ``cfg_clk`` trees are delayed at their roots, one buffer at a time, towards 10 ps before the mean ``core_clk`` arrival until they are within 15 ps of it, ``noc_clk`` to at most 300 ps, because in scan shift one tester clock drives all three trees and every port is timed against their common mean. This is the last step of the tree stage, so that the mean it aims at includes every balancing buffer. The ``core_clk`` pin sits at mid-height of the west edge, level with the tree's root near the core's center, and the tree stage places it there, since placement runs with ideal clocks.

Hold buffers stay under 10% of standard-cell area and SLVT cells under 28% of cells. The HB delay cells are allowed for hold repair, since one of them does the work of two or three buffers on the 1,672 macro inputs.

Sizing
------

``SKID_DEPTH`` in ``rxl_egress_channel`` sets the skid buffer depth, 4 planned and 2 to 6 accepted. At 2 a channel reads at most two beats in three cycles, because two reads are outstanding at one beat per cycle, so the even split of eight slots per half runs at 38.9 GB/s instead of 68. It is set after the first synthesis and placement so that the placed cell count comes nearest to 50,000. The workload run records it, because egress throughput under bank conflicts rises with it.

Verification
------------

The interface specification and a transaction-level reference model (in the testbench) come before the RTL, and the replay tracker's protocol and pipeline are model-checked in Murphi (Protocol models). The self-checking testbench is written from the interface specification and uses the reference model as its scoreboard. Its sustained workload offers a half every other cycle with all four channels ready and prints the ingress and egress rates and the worst idle-channel latency.
