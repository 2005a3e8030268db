Design review
=============

The plan was checked before design work by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault that a case showed, with the fix that the plan took and the test or run that covers it. The second table holds cases found later by reading the plan and the requirements, and the last one cases found by comparing the interface specification with the RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back halves laid out req, wrh, req, wrh, wrd, io, wrd, io. With even banks always written first and odd banks second, the four free banks of a cycle share one parity, so each channel reads one slot every two cycles and egress falls to half the input rate.
     - high
     - The unpacker chooses the two write groups of each half so that every channel's slots are split between the two write cycles. The arbiters take the busy banks from that schedule.
     - Bench ``test=workload``: this layout and one with every channel on one parity, egress rate printed.
   * - DR-2
     - Credits spent per entry but returned per slot: 64 halves with four ``wrd`` slots spend 64 credits, draining 16 halves returns 64, and the transmitter overfills 16 free entries without an error.
     - high
     - One channel credit is one queue entry, returned after the entry's last beat moves. The pool credit is returned when the row is freed.
     - Bench ``test=credits``: one, four and eight slots per half with ready low until the queue is full, one half beyond the credits counted as an error.
   * - DR-3
     - Halves at edges 0, 2 and 4. The idle channel's first slot sits in a bank that the next half writes at edge 6, and a backlogged channel then wins that bank, so the output lands at edge 10 or 11.
     - high
     - A channel whose queue, skid buffer and output register are empty wins at every bank. Worst case 8 cycles in this case.
     - Bench ``test=conflict``: three channels backlogged, the idle channel's first slot in each bank in turn, the bound asserted on every half.
   * - DR-4
     - A message in slot 6 of half 0 and slot 0 of half 1 on an idle channel. Releasing both entries at the second verdict needs two writes to the 1R1W queue in one cycle, and the output lands 10 or 11 cycles after half 0.
     - medium
     - Half 0's entry is written at once with the straddling slots held. The channel stops at a held slot until its next entry, the completing half 1, is written. For a held message the bound counts from half 1.
     - Bench ``test=straddle``: a straddle on every channel, with and without a failing half 1, order and bound asserted.
   * - DR-5
     - A 64-byte write in slots 1 to 4 needs 80 bits of queue entry with 16 bits of sideband per slot, and a full half 144, against the 64-bit queue word.
     - high
     - The entry is row (8 bits), slot mask (8) and a 6-bit code per slot (48). The beat sideband is rebuilt at egress from the code, the position and the slot header.
     - Bench ``test=straddle``: halves of eight slots of one channel, sideband checked beat by beat against the reference model.
   * - DR-6
     - A CRC failure is a one-cycle ``core_clk`` pulse. At the full rate every half arrives on the same ``cfg_clk`` phase, so counters on ``cfg_clk`` count a run of failures fully or not at all.
     - medium
     - The counters count on ``core_clk`` and are read from ``cfg_clk`` over the timed synchronous path.
     - Bench ``test=crc``: failing halves on consecutive flits at both ``cfg_clk`` phases, counters read and compared with the model.
   * - DR-7
     - A fabric word in the first ``noc_clk`` cycle after a pass-through reset is cleared by a synchronous reset, and the fabric bus cannot retry.
     - medium
     - The pass-through has no reset. For the core and register domains the end of reset is the synchronizer's release, each reset has a minimum length, and credits are granted only after release.
     - Bench ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_min``: a PHY half and an AXI4-Lite access in the first cycle after each reset; the fabric word of every cycle is checked in every run, from power-up on.
   * - DR-8
     - 1,672 macro inputs need about 26 ps of hold at the fast corner, two or three buffers each, and scan adds about 2,500 more: 5.7 to 10.5% of cell area and up to 10,900 cells that synthesis does not show.
     - medium
     - The HB delay cells are freed for hold repair, each SRAM clock offset is set in the direction that its worst path needs, and ``SKID_DEPTH`` is set against the placed count.
     - Run record of the first routed run: hold-buffer area share and placed cell count.
   * - DR-9
     - 1,100 input registers at 0 ps and 624 output registers at +80 ps meet the 80 ps skew limit, but sit 51 ps from the mean arrival against sign-off's 5% of the period.
     - medium
     - The port registers of each clock are balanced as one group, within 20 ps of their mean at the slow and fast corners.
     - The project's skew script after the clock tree, and sign-off's clocks check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Half 0 is accepted and half 1 fails. Freeing half 1's row and later discarding the corrected half 0 as a duplicate each return a pool credit, so four come back for two spent, and a later half finds no row.
     - high
     - A pool credit is returned only when the row of an accepted half is freed. A discarded half frees its row without a credit, and replayed or corrected copies spend none.
     - Bench ``test=crc``, ``test=replay`` and ``test=credits``: the transmitter model's credit count checked against the grants after every correction and replay, and exactly at the limits after each drain.
   * - R2-2
     - A core reset in mid-traffic: the transmitter still holds credits and the PHY has no ready, so halves are lost, and on release the block grants the full limit again on top of them.
     - high
     - ``tx_link_ready`` is a restart handshake, low through the core reset. The transmitter drops its credits, the link restarts at sequence 0 and the PHY presents no half until it rises.
     - Bench ``test=reset_core``: core reset in mid-traffic, halves presented while ``tx_link_ready`` is low, a half in the first cycle after it rises.
   * - R2-3
     - Halves at edges 0, 2, 4 and 6 with an idle channel's first slot in bank 3, written by the second half at edge 6 and the third at edge 7. The read waits until edge 8, and the next half's entry makes the channel no longer idle, so round robin can give the bank away and the output lands at edge 11.
     - high
     - The first slot of a half that reaches an idle channel is marked urgent until it is granted. Urgent requests win at each bank, oldest half first.
     - Bench ``test=conflict``: this case, with the bound asserted.
   * - R2-4
     - A straddle started with one channel credit: the credit returns only when the held slot leaves, and half 1 needs another, so the channel hangs.
     - medium
     - The transmitter must hold the credits for both halves before it starts a straddling message, and every limit is at least 2.
     - Bench ``test=credits``: a straddle at a limit of 2.
   * - R2-5
     - ``ch_*_ready`` had no arrival budget, so its paths were timed as if it arrived at the clock edge.
     - medium
     - ``ch_*_ready`` arrives 423 ps after ``core_clk``, stated in the interface and set in the constraints.
     - The functional constraints and sign-off's constrained check.
   * - R2-6
     - The throughput figure counted idle halves as 128 bytes, so a block that drained only half the payload still read 68 GB/s.
     - medium
     - Only payload halves count toward ``ingress_gbps``, and the workload keeps every channel within one beat per cycle.
     - Bench ``test=workload`` with the 68.0 GB/s goal.

Protocol models
---------------

The Murphi models (Protocol models) found four faults in the tracker and credit rules before the design relied on them. Each is a case in ``tests/cases/`` and a directed phase of the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A CRC failure that the FEC does not see leaves the tracker in ``WAIT_FEC`` forever when the transmitter has nothing more to send.
     - high
     - After 64 cycles without a beat in ``WAIT_FEC`` the tracker requests a replay.
     - ``make model``; bench ``test=replay``, case ``replay_fec_miss_last_flit``.
   * - M-2
     - A later flit's corrected copy arrives in ``WAIT_FEC``; it is discarded as ahead and the tracker returns to ``RUN`` with the failing flit missing.
     - high
     - A corrected half ahead of the expected position requests a replay.
     - ``make model``; bench ``test=replay``, case ``replay_corrected_copy_ahead``.
   * - M-3
     - With more than 512 unacknowledged flits a half ahead looks like a duplicate and is dropped without a replay.
     - medium
     - The transmitter holds at most 512 unacknowledged flits.
     - ``make model``; bench ``test=replay``, case ``replay_window_over_half`` at the bound.
   * - M-4
     - A grant decided between acceptance and the queue write sees one entry too few in use and overfills the queue.
     - high
     - An entry or row counts as in use from the edge at which its half is accepted.
     - ``make model``; bench ``test=credits``, case ``credit_count_from_acceptance``.

Interface review
----------------

The interface specification was later compared with the RTL's behaviour at the ports, case by case, and each case below was simulated on the RTL unless the row says that it was read. In every row the design's behaviour was kept, the specification was corrected to state it, and the bench was brought level with the new text.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IR-1
     - The slave raises its readies at edge A, ``cfg_rst_n`` falls before A + 1 and the master drops its valid inputs. The readies are high in the cycle that ends at A + 1 and no transfer is taken, against the sentence that a high ready means a transfer (read).
     - low
     - The slave takes a transfer at an edge exactly when the ports show its handshake there.
     - Bench AXI4-Lite checker: every transfer is taken exactly at a handshake, also during a ``cfg_rst_n``.
   * - IR-2
     - A write response waits at a ``cfg_rst_n`` assertion with ``axi_bready`` low, and the master presents its next write before the third edge. The specification did not say whether the readies rise (read).
     - medium
     - An abandoned response counts as waiting through the first edge at which its ready input is high, and at most until the fourth edge.
     - Bench ``test=registers`` and ``test=reset_cfg``: responses abandoned by a cfg reset, with the readies checked at every edge (52 checks per run).
   * - IR-3
     - ``LIMIT_REQ`` is raised while every ``req`` credit is spent. A ``req`` half sent one or two edges before the new pulse is delivered, and the next half, which the transmitter sends on that pulse, is dropped and counted, against "a credit that the transmitter does not hold".
     - medium
     - The overrun is defined by the block's count of granted and unspent credits. A half captured at edge ``n`` can spend a credit whose pulse is loaded at edge ``n + 2`` or earlier.
     - Bench ``test=credits``: ``req`` halves one, two and three edges before a new pulse, then a half on that pulse, with the later or the early half counted and dropped.
   * - IR-4
     - An overrun captured at edge ``n`` is counted in ``CREDIT_ERRORS`` at ``n + 4``, so a clear that reaches the counter at ``n + 3`` leaves it at 1, against the rule of ``n + 3`` for every event.
     - low
     - The counter timing states ``n + 4`` for a credit overrun.
     - Bench ``test=registers``: ``CREDIT_ERRORS`` cleared one to four edges after an overrun, and the exact ``CRC_ERRORS`` boundary at 15 offsets.
   * - IR-5
     - A read of ``STATUS`` right after both resets returns 0x00002000, and after a ``cfg_rst_n`` alone it returns the tracker's live state, against the reset value 0 of the register map.
     - low
     - ``STATUS`` reads 0x00002000 after the core reset, shows the ``core_clk`` domain as it is, and ``cfg_rst_n`` does not change it.
     - Bench ``test=replay``, ``test=registers`` and ``test=reset_min``: ``STATUS`` in the first access after each core reset, and across a cfg reset alone.
   * - IR-6
     - ``wrd`` is disabled and idle, a ``wrd`` half is captured at edge ``n`` and ``CTRL`` = 0xF is accepted at ``n + 8``. The beat is loaded at ``n + 12``, beyond the latency bound of 9. An overrun half, and a held message whose held slots made the channel never idle, were also inside the bound's wording.
     - medium
     - The bound applies to a channel enabled from edge ``n`` on, to a half without a credit overrun, and held slots do not make a channel busy.
     - Bench ``test=conflict``: an idle ``wrd`` or ``io`` channel enabled by a write from ``n + 8`` to ``n - 6``, with the bound checked from ``n`` back. Every run applies the bound by the edge history of each enable bit.
   * - IR-7
     - Half 1 of a flit with a held ``req`` message is a credit overrun, and the next accepted half with a ``req`` slot is a half 0. The RTL presents the held slots before it, while the specification's "next accepted half" left it open and the bench's model waits for a half 1 (model read).
     - medium
     - The held slots wait for the next half with a slot of that channel that is accepted without an overrun, half 0 or half 1, and the consumer sees the message without its eop.
     - Bench ``test=straddle``: both cases on every channel.
   * - IR-8
     - Half 0 carries eight ``io`` slots and half 1 one slot of each channel. The ``req``, ``wrh`` and ``wrd`` beats of half 1 move before the last ``io`` beats of half 0. The specification gave no order between channels.
     - medium
     - There is no order between beats of different channels, and a consumer that needs one must keep it itself.
     - Every channel is checked in its own order, none against another.
   * - IR-9
     - The edges of ``tx_ack`` and ``tx_replay`` were not given, though a transmitter's retry buffer and a checker need them.
     - low
     - Both pulses are loaded at ``n + 2`` for a beat captured at ``n``, and a timeout replay 66 edges after the last beat.
     - Every run: each ``tx_ack`` and ``tx_replay`` at its load edge. Bench ``test=replay``: beats at the 64th and the 65th edge of the timeout.
   * - IR-10
     - A raw half 0 fails, its corrected copy fails too and a replay is requested. The corrected half 1 passes but is not at the expected position, so the replayed copy is accepted later, against "the first that passes is accepted".
     - low
     - The first copy that passes at the expected position is accepted.
     - Bench ``test=crc``, whose corrupted copies follow the outcome table, and ``make model``.
   * - IR-11
     - A stale raw half of flit 6 fails in ``WAIT_REPLAY`` while the replay of flit 5 is on its way. The replayed halves of flit 5 then pass in ``WAIT_FEC`` and are discarded as "the rest of the failing flit", and the replay is requested again.
     - low
     - The specification states this case and its extra round trip.
     - Bench ``test=replay``: a stale half fails while the replay is on its way, and the replay is requested again.
   * - IR-12
     - The port budgets gave no reference point or hold figure, no timing for the test ports, and ``scan_out`` read as 0 (read).
     - low
     - Budgets count from the mean clock arrival at the interface's registers, inputs hold 0 ps, the test ports are timed in shift alone, and ``scan_out`` follows its chain in the stitched netlist.
     - The functional and shift constraints and sign-off's constrained check.
   * - IR-13
     - A half with one slot of each channel: all four channels have an odd count, and group A has four banks, so they cannot all give their extra slot to it as the design specification said. The RTL alternates between them.
     - low
     - The design specification states the alternation, with the empty banks as a fifth class.
     - Not visible at the ports. The throughput of bench ``test=workload`` rests on it.
   * - IR-14
     - An uncorrectable beat in ``WAIT_FEC`` that names another flit requests a replay, while the port table listed the fields it ignores without ``phy_seq`` (read).
     - low
     - The port table says that every other input of an uncorrectable beat is ignored, ``phy_seq`` included.
     - Bench ``test=replay``: an uncorrectable beat naming another flit in ``WAIT_FEC`` and in ``RUN``.
   * - IR-15
     - The specification said nothing of the order in which a bank serves the channels that wait for it, so a bank arbiter that always served the higher-numbered channel first passed every test (simulated with the arbiter's round-robin update inverted).
     - medium
     - The Throughput section says that the first slot of a half that reaches an idle channel goes first and the others are served by least recent read of the bank, and gives a bound that the ports show: two channels with equal backlogs in one bank present beats within two of each other until both are done.
     - Bench ``test=conflict``: the bank turns of every pair of channels (the inverted update reaches a difference of 10 beats).
