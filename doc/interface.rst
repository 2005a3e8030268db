Rendezvous-RXL interface
========================

Rendezvous-RXL receives 256-byte flits from the logical PHY as two 128-byte halves, checks each half, follows the flit sequence for replay and delivers the 16-byte slots of every accepted half on four credited channels. This page gives everything that you can see at the ports and registers of ``rxl_top``. It is written so that a testbench can be built from it alone.

All times are in rising edges of the named clock. "Edge n" means the rising edge at which an input is sampled or a register is loaded.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 1.0625 GHz (941.176 ps). Clocks everything except the register block and the pass-through.
   * - ``cfg_clk``
     - in
     - 531.25 MHz (1882.353 ps), from the same PLL as ``core_clk`` and rising with every second ``core_clk`` edge.
   * - ``noc_clk``
     - in
     - 1.0 GHz, asynchronous to the other two. Clocks only the pass-through.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Resets the ``core_clk`` domain.
   * - ``cfg_rst_n``
     - in
     - Asynchronous, active low. Resets the ``cfg_clk`` domain.

Each reset may be asserted at any time, without regard to the clock. Its assertion and its release are synchronized by two flip-flops in its own domain. In the ``core_clk`` domain every register takes its reset value at the third rising edge of its clock at which the port is sampled low, all at that one edge. The ``cfg_clk`` domain resets one edge later, at the fourth, after its ready outputs have fallen (see ``cfg_rst_n`` below). The logic leaves reset at the third rising edge at which the port is sampled high. That edge is called the end of the reset below.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The two-flop synchronizer, the 8-stage data pipeline (ingress to output register) and the link partner, which must see ``tx_link_ready`` low for at least one cycle.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - The synchronizer, one AXI4-Lite transfer in progress and the counter-clear request to the ``core_clk`` domain.

A reset of one domain alone does the following.

* ``core_rst_n``: the tracker returns to flit 0, half 0, and to the normal state. Every accepted half that has not been delivered is lost, every row and queue entry is freed, and the credits granted to the transmitter are forgotten. ``tx_link_ready`` falls at the third ``core_clk`` edge at which the port is sampled low and stays low until the end of the reset. ``ch_*_valid`` and every ``tx_`` pulse are low from the same edge. The error counters read 0. The registers of the ``cfg_clk`` domain keep their values, and AXI4-Lite accesses go on during the reset (a counter then reads 0).
* ``cfg_rst_n``: the AXI4-Lite ready outputs are registered and fall at the third ``cfg_clk`` edge at which the port is sampled low; the valid outputs fall at the assertion. Every other register returns to its reset value at the fourth edge at which the port is sampled low. The credit limits and the channel enables take their reset values together at that edge, as if a write of them were accepted there. The slave takes a transfer at an edge exactly when the ports show its handshake there, so a write or read whose handshake the ports show, at the third edge or before, is taken at its edge and takes effect there (a counter clear clears the counter; a write of ``CTRL`` or a limit holds until the fourth edge), and a transfer without a handshake at the ports has no effect. The response of a transfer taken after the assertion is never presented: it is abandoned, as is any response waiting at the assertion. A response that the reset abandons still counts as waiting, as a presented response does, through the first edge at which its ready input (``axi_bready`` or ``axi_rready``) is high, and at most until the fourth edge, where it is cleared with the other registers. Until then it keeps the ready outputs of its kind low. The ready outputs stay low from the third edge, and the valid outputs from the assertion, until the end of the reset. Traffic through the ``core_clk`` domain goes on, the error counters keep their values, and ``STATUS`` goes on showing that domain.
* The pass-through has no reset. Its registers carry whatever the fabric drives, including the fabric's own reset values, to the outputs two ``noc_clk`` edges later.

No port accepts a transfer while the logic behind it is in reset: ``phy_valid`` is ignored while ``tx_link_ready`` is low, and the AXI4-Lite port takes no transfer after its ready outputs have fallen.

Link restart
------------

``tx_link_ready`` is the restart handshake between the receiver and the link. It falls at the third ``core_clk`` edge at which ``core_rst_n`` is sampled low, stays low until the end of the reset, and goes high one edge after the end of the reset. While it is low the transmit side must discard every credit that it holds, and the PHY must present no half. When it rises the credit counts of the transmitter are zero, the first flit has sequence number 0, and the receiver starts to grant credits. A half presented in the first cycle in which ``tx_link_ready`` is high is accepted like any other.

PHY halves (south edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``phy_valid``
     - 1
     - A beat is presented. Never high in two consecutive cycles.
   * - ``phy_data``
     - 1024
     - The half. Slot ``k`` (0 to 7) is ``phy_data[128*k+127:128*k]``.
   * - ``phy_half``
     - 1
     - Half index within the flit: 0 or 1.
   * - ``phy_seq``
     - 10
     - Flit sequence number. Both halves of a flit carry the same number. It counts up by one per flit and wraps from 1023 to 0.
   * - ``phy_type``
     - 1
     - 1 for a payload half, 0 for an idle half. An idle half carries no slot.
   * - ``phy_fec``
     - 1
     - The beat belongs to the FEC-corrected copy of a flit.
   * - ``phy_uncorrectable``
     - 1
     - The beat reports that FEC could not correct the flit that it follows. Every other input of the beat is then ignored, ``phy_seq`` included.
   * - ``phy_crc``
     - 32
     - CRC of the half.

The PHY has no ready. It presents at most one beat every other ``core_clk`` cycle, and the block takes every beat.

CRC
~~~

The CRC covers the 1036-bit message ``{phy_type, phy_half, phy_seq[9:0], phy_data[1023:0]}``, taken most significant bit first. The generator polynomial is 0x04C11DB7, the register starts at 0xFFFFFFFF, bits are not reflected and the result is not inverted. For each message bit ``b``, ``feedback = crc[31] ^ b`` and ``crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 0)``. A half passes when the result equals ``phy_crc``.

Beat order from the PHY
~~~~~~~~~~~~~~~~~~~~~~~

The PHY presents each flit as its two raw halves (``phy_fec`` = 0), half 0 first. When its FEC finds an error in the flit, it then presents, before any half of a later flit and within 32 cycles of the flit's last raw half, either the corrected copy of both halves (``phy_fec`` = 1, half 0 first) or a single uncorrectable beat for that flit. When the FEC finds no error it presents neither, even when a CRC fails. Replayed flits are presented like new ones, raw halves first. The PHY never loses a flit.

The transmitter holds at most 512 flits that have not been acknowledged, so that a position ahead of the expected one is never mistaken for a duplicate. Acknowledgements and replay requests reach it in the order in which the block issues them.

Replay tracker
~~~~~~~~~~~~~~

The tracker holds the expected position ``X``, a flit number ``E`` and a half ``h``, and a state: ``RUN``, ``WAIT_FEC`` or ``WAIT_REPLAY``. After a core reset, ``X`` = (0, 0) and the state is ``RUN``.

A beat's position is ``P = 2 * phy_seq + phy_half`` modulo 2048, and ``X`` is ``2 * E + h``. With ``d = (P - X) mod 2048``, the half is *at* the expected position when ``d`` = 0, *ahead* when 1 <= ``d`` <= 1023, and *behind* (a duplicate) otherwise.

A half is *accepted* when it is at the expected position, its CRC passes, and the state allows it (below). Acceptance advances ``X`` by one half, so after half 1 the tracker expects half 0 of flit ``E + 1``. Every other half is discarded. The table gives the outcome of every beat. CRC means the CRC of the beat passed.

.. list-table::
   :header-rows: 1

   * - State
     - Beat
     - Outcome
   * - ``RUN``
     - half, CRC, at
     - Accept.
   * - ``RUN``
     - half, CRC, behind
     - Discard (duplicate).
   * - ``RUN``
     - half, CRC, ahead
     - Discard, count a sequence error, request replay, go to ``WAIT_REPLAY``.
   * - ``RUN``
     - raw half, CRC fails
     - Discard, go to ``WAIT_FEC``.
   * - ``RUN``
     - corrected half, CRC fails
     - Discard, request replay, go to ``WAIT_REPLAY``.
   * - ``RUN``
     - uncorrectable
     - No change.
   * - ``WAIT_FEC``
     - raw half, CRC, flit ``E``
     - Discard (normally the rest of the failing flit).
   * - ``WAIT_FEC``
     - raw half, CRC, other flit
     - Discard, request replay, go to ``WAIT_REPLAY`` (no corrected copy came).
   * - ``WAIT_FEC``
     - raw half, CRC fails
     - Discard.
   * - ``WAIT_FEC``
     - corrected half, CRC, at or behind
     - Accept if at, else discard. After half 1 of the copy, go to ``RUN``.
   * - ``WAIT_FEC``
     - corrected half, CRC, ahead
     - Discard, request replay, go to ``WAIT_REPLAY`` (the failing flit was missed).
   * - ``WAIT_FEC``
     - no beat for 64 cycles
     - Request replay, go to ``WAIT_REPLAY``.
   * - ``WAIT_FEC``
     - corrected half, CRC fails
     - Discard, request replay, go to ``WAIT_REPLAY``.
   * - ``WAIT_FEC``
     - uncorrectable
     - Request replay, go to ``WAIT_REPLAY``.
   * - ``WAIT_REPLAY``
     - half, CRC, at
     - Accept, go to ``RUN``.
   * - ``WAIT_REPLAY``
     - half, CRC, not at
     - Discard.
   * - ``WAIT_REPLAY``
     - raw half, CRC fails
     - Discard, go to ``WAIT_FEC``.
   * - ``WAIT_REPLAY``
     - corrected half, CRC fails, or uncorrectable
     - Request replay again.

A raw half of flit ``E`` in ``WAIT_FEC`` is discarded even when it is a replayed copy. This happens when a raw half of another flit fails its CRC in ``WAIT_REPLAY``, before the replay arrives. The replay of ``E`` is then requested again at the next beat of another flit, an uncorrectable beat or the timeout, which costs one more round trip.

The timeout in ``WAIT_FEC`` covers a CRC failure that the FEC did not see, after which no corrected copy comes. It counts ``core_clk`` cycles without a beat. The replay is requested when no beat is captured in the 64 edges after the last one, and its pulse is loaded 66 edges after that beat. A beat at the 64th edge restarts the count.

A replay request is a one-cycle pulse on ``tx_replay`` with ``tx_replay_seq`` = ``E``. The pulse for a beat captured at edge ``n`` is loaded at edge ``n + 2``. The transmitter must then resend every flit from ``E`` on, both halves. A half that it resends and that was accepted before is discarded as a duplicate. When a corrected copy and a replayed copy of one half both arrive, the first that passes at the expected position is accepted, and every other copy is discarded by the table above.

Every accepted half 1 completes a flit. For a half 1 captured at edge ``n``, ``tx_ack`` is loaded at edge ``n + 2`` for one cycle with ``tx_ack_seq`` = the flit's sequence number, and the transmitter may then free that flit from its retry buffer.

A corrected half 1 can be accepted after a replay request that names its own flit, so an acknowledgement of ``E`` can follow the request for ``E``. The transmitter may then free ``E`` and resend from ``E + 1``, or resend from ``E``. Either order is correct, because the block discards the copies of ``E`` as duplicates.

Slots and messages
~~~~~~~~~~~~~~~~~~

A slot is 128 bits. Its first byte is the slot header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - The slot carries part of a message. A slot with valid = 0 is empty and belongs to no channel.
   * - 2:1
     - channel
     - 0 ``req`` (memory request), 1 ``wrh`` (write header), 2 ``wrd`` (write data), 3 ``io``.
   * - 3
     - sop
     - First slot of a message.
   * - 4
     - eop
     - Last slot of a message.
   * - 7:5
     - opcode
     - Passed to the channel's sideband.
   * - 127:8
     - payload
     - Passed unchanged.

The slots of one message are on one channel, in increasing slot position. A message may continue from half 0 into half 1 of the same flit, and must end within half 1. A half carries the slots of at most 8 messages, and any mix of channels.

The slots of a channel that follow its last eop in half 0 belong to a message that continues into half 1. These slots are *held*: the block presents none of them until half 1 of the same flit has been accepted with slots of that channel. Half 1 of a flit that has a held message must carry that message's continuation on the same channel. If that half 1 is a credit overrun, the held slots stay held until the next half with a slot of that channel that is accepted without a credit overrun, half 0 or half 1, and are presented just before its slots. The consumer then receives the held slots without their continuation, so the message has no eop, and the next beat starts a new message with sop.

Channels (north edge)
---------------------

There are four channels, named ``req``, ``wrh``, ``wrd`` and ``io``. For each name ``c``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ch_c_valid``
     - out
     - 1
     - A beat is presented.
   * - ``ch_c_ready``
     - in
     - 1
     - The consumer takes the beat. A beat moves at an edge where valid and ready are both high.
   * - ``ch_c_data``
     - out
     - 128
     - The slot, header byte included, as it arrived.
   * - ``ch_c_side``
     - out
     - 16
     - Sideband, below.

Once ``ch_c_valid`` is high it stays high, with data and sideband unchanged, until the beat moves. ``ch_c_ready`` may change in any cycle and may depend on ``ch_c_valid``. The consumer drives ``ch_c_ready`` no later than 423 ps after ``core_clk`` and holds it for at least 0 ps after the edge, the same budget as the channel outputs.

.. list-table:: Beat sideband ``ch_c_side``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - position
     - Slot position in the half.
   * - 5:3
     - index
     - Number of this beat among the channel's beats of the half, from 0.
   * - 6
     - sop
     - From the slot header.
   * - 7
     - eop
     - From the slot header.
   * - 10:8
     - opcode
     - From the slot header.
   * - 11
     - last
     - Last beat of this channel in the half. A channel credit is returned after it moves.
   * - 12
     - held
     - The beat belongs to a message that continued into half 1, and came from half 0.
   * - 13
     - fec
     - The half was accepted from an FEC-corrected copy.
   * - 14
     - half
     - Half index.
   * - 15
     - reserved
     - 0.

Each channel presents the slots of accepted halves in the order in which the halves were accepted, and within a half in increasing slot position. The channels are independent of each other, so there is no order between beats of different channels, even across halves. A consumer that needs an order between two channels must keep it itself. Beats of a half that was not accepted never appear. A channel whose enable bit is 0 presents no new beat, keeps its slots and goes on in order when it is enabled again. A write that clears an enable bit stops its channel from the accepting edge on. A beat loaded at that edge is still presented. A beat that is already presented stays presented when its channel is disabled.

Latency
~~~~~~~

A channel is *idle* when every slot of that channel that has been presented to the block earlier, other than held slots, has moved, and its ready has been high since. For a half captured at edge ``n`` (``phy_valid`` sampled high at edge ``n``) and accepted without a credit overrun, the first beat of each idle channel that is enabled from edge ``n`` on is presented on that channel after edge ``n + L``, with ``L`` <= 9, and ``L`` = 7 when the block was empty and no other half is captured before that beat is presented. For a held message, ``n`` is the capture edge of the half 1 that completes it. The bound holds at the full input rate, whatever the other channels do. A channel counts as enabled from edge ``n`` on when its enable bit was set by reset or by a write accepted at edge ``n`` or earlier and no write clears it before the beat is presented. For a channel enabled later the bound does not apply.

Throughput
~~~~~~~~~~

The block takes a half every other cycle without end, whatever it carries. Each channel can deliver one beat every cycle when ``SKID_DEPTH`` is 3 or more, and reads one bank per cycle. At ``SKID_DEPTH`` = 2 a channel reads at most two beats in three cycles, and the even split below runs at 38.9 GB/s. At the full input rate every bank is written once per half, so four banks are free for reads in each cycle, and a load of eight valid slots per half needs every channel to read in every cycle. The block sustains that load when each channel's slots are split evenly between the two halves of the bank array that are written in turn, as in the layout req, wrh, req, wrh, wrd, io, wrd, io and in a layout where every channel's slots share one bank parity. With arbitrary slot positions the free banks of a cycle do not always hold a slot for every channel, so the delivered rate then depends on the skid depth, which lets a channel read ahead of its output. At ``SKID_DEPTH`` = 4 the block keeps up with four valid slots per half at arbitrary positions when no channel has more than one of them. A channel with two slots at arbitrary positions in every half gets 0.80 to 0.94 of the full rate, depending on the other channels, and the block delivers 41 to 44 GB/s above four slots per half. When the channels fall behind, credits return more slowly and the transmitter sends idle halves. No half is ever lost for this reason.

Channels that wait for the same bank take turns at it. At each bank, the first slot of a half that reaches an idle channel goes first, and the other channels are served by least recent read of that bank, so two channels whose next slots lie in one bank alternate there. For example, take two channels whose slots all lie in one bank, each with the same number of slots waiting, both readies high and no half arriving. Once their skid buffers are empty, each channel presents one beat every other cycle, and neither presents more than two beats more than the other up to the cycle in which both are done.

Credits and transmit side (east edge)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tx_link_ready``
     - 1
     - The receiver is out of reset and grants credits. See Link restart.
   * - ``tx_credit``
     - 4
     - Bit ``c`` pulses to grant one credit of channel ``c`` (0 ``req``, 1 ``wrh``, 2 ``wrd``, 3 ``io``).
   * - ``tx_pool_credit``
     - 1
     - Pulses to grant one buffer pool credit.
   * - ``tx_replay``
     - 1
     - Replay request pulse.
   * - ``tx_replay_seq``
     - 10
     - First flit to resend, valid with ``tx_replay``.
   * - ``tx_ack``
     - 1
     - Flit accepted pulse.
   * - ``tx_ack_seq``
     - 10
     - Sequence number of the flit, valid with ``tx_ack``.

All ``tx_`` outputs are registered. Pulses last one cycle and may come in consecutive cycles.

Credit rules
~~~~~~~~~~~~

There are two kinds of credit. A channel credit is one entry of that channel's queue, and a pool credit is one 128-byte row of the data buffer. The transmitter holds none after ``tx_link_ready`` rises, and the block grants them up to the limits in the register block.

* The transmitter spends one pool credit for each payload half that it sends for the first time with at least one valid slot, and one credit of channel ``c`` when that half has a slot of channel ``c``. An idle half, or a payload half without a valid slot, spends nothing.
* A replayed or FEC-corrected copy of a half spends no credit. The credit spent by the first copy covers whichever copy is accepted.
* Before it sends half 0 of a flit that starts a message continuing into half 1, the transmitter must hold the credits for both halves: two of that channel and two of the pool, besides those for the other channels in half 0.
* A channel credit is returned (granted again) after the beat with ``last`` = 1 of that channel's slots in the half has moved. A pool credit is returned when every channel with slots in the row of an accepted half has read its last slot from it. A discarded half returns nothing.
* The block grants a credit of channel ``c`` in a cycle when the credits it has granted and that are not yet spent, plus the queue entries of ``c`` in use, are fewer than the limit of ``c``. An entry or row is in use from the edge at which its half is accepted, so a spent credit moves from one count to the other in a single step. The pool works the same with rows. At most one credit of each kind is granted per cycle.
* A lower limit takes no credit back. The block grants no more until its count is below the new limit. A higher limit lets it grant more from the next cycle on.

An accepted half is a credit overrun when it needs a credit of a kind of which the block has none granted and unspent for it. For this count, a half captured at edge ``n`` can spend a credit whose pulse is loaded at edge ``n + 2`` or earlier, and halves spend their credits in the order of capture. A transmitter that keeps the rules above therefore causes no overrun. Note that a half sent without its credit at most two edges before the pulse that would cover it is taken on that credit, and the next half that the transmitter sends on the same credit is then the overrun. An overrun is counted in ``CREDIT_ERRORS`` and dropped: none of its slots is presented, and it advances the tracker like any accepted half. The credits that the transmitter did hold for it are spent, and because the dropped half takes no entry and no row, the grant rule gives them back in the following cycles. The data that was accepted before it is not disturbed.

AXI4-Lite register port (east edge)
-----------------------------------

A 32-bit AXI4-Lite slave on ``cfg_clk`` with 12-bit byte addresses. The ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The prot inputs are ignored.

The slave takes one write and one read at a time, and its ready outputs are registered. At an edge where ``axi_awvalid`` and ``axi_wvalid`` are both high, no write response is waiting and the ready outputs are low, the slave raises ``axi_awready`` and ``axi_wready`` together for one cycle. The write is accepted at the next edge, where both valid inputs are still high as AXI4-Lite requires, and the response is presented from the accepting edge on (``axi_bvalid`` or ``axi_rvalid`` is high in the cycle after it). A write therefore takes at least two edges from its valid inputs to its acceptance. A response still counts as waiting at the edge at which its ready input takes it, and the slave samples its valid inputs from the end of a reset on. Reads work the same with ``axi_arvalid``, ``axi_arready`` and the read response. Address bits 1:0 are ignored. A write takes effect at its accepting edge, only in the bytes whose ``axi_wstrb`` bit is set. A read returns the value before its accepting edge, so a read and a write accepted at the same edge return the old value. An address that is not in the map returns ``SLVERR`` (2'b10) and reads 0. Every other response is ``OKAY``.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52584C01
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000000F
     - [3:0] channel enable, bit ``c`` for channel ``c``.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00002000
     - [9:0] ``E``, [10] ``h``, [12:11] state (0 ``RUN``, 1 ``WAIT_FEC``, 2 ``WAIT_REPLAY``), [13] ``tx_link_ready``. Shows the ``core_clk`` domain as it is: 0 while that domain is in reset, 0x00002000 from one edge after the end of its reset until traffic moves the tracker. ``cfg_rst_n`` does not change it.
   * - 0x010
     - ``LIMIT_REQ``
     - RW
     - 64
     - [6:0] credit limit of ``req``.
   * - 0x014
     - ``LIMIT_WRH``
     - RW
     - 64
     - [6:0] credit limit of ``wrh``.
   * - 0x018
     - ``LIMIT_WRD``
     - RW
     - 64
     - [6:0] credit limit of ``wrd``.
   * - 0x01C
     - ``LIMIT_IO``
     - RW
     - 64
     - [6:0] credit limit of ``io``.
   * - 0x020
     - ``LIMIT_POOL``
     - RW
     - 252
     - [7:0] pool credit limit.
   * - 0x040
     - ``CRC_ERRORS``
     - WC
     - 0
     - [15:0] halves whose CRC failed.
   * - 0x044
     - ``UNCORRECTABLE``
     - WC
     - 0
     - [15:0] uncorrectable beats.
   * - 0x048
     - ``REPLAYS``
     - WC
     - 0
     - [15:0] replay requests.
   * - 0x04C
     - ``DISCARDS``
     - WC
     - 0
     - [15:0] halves with a passing CRC that were not accepted, sequence errors excluded.
   * - 0x050
     - ``SEQ_ERRORS``
     - WC
     - 0
     - [15:0] halves ahead of the expected position in ``RUN``.
   * - 0x054
     - ``CREDIT_ERRORS``
     - WC
     - 0
     - [15:0] credit overruns.

Unused bits read 0. A limit is the largest number of credits of its kind that the transmitter may hold together with the entries or rows in use. The legal range is 2 to 64 for a channel and 2 to 252 for the pool. A write of a field value outside the range stores the nearest legal value (a channel limit field of 0 stores 2, of 100 stores 64), so no traffic that the credits allow can overflow a queue or the buffer. Four rows are kept out of the pool for halves between their row allocation and their verdict.

The counters are 16 bits wide, count in the ``core_clk`` domain, and wrap. A write of any value to a counter (WC) with ``axi_wstrb[0]`` or ``axi_wstrb[1]`` set clears it. A read leaves the counter unchanged. Writes to ``ID`` and ``STATUS`` are ignored and answered ``OKAY``. The clear reaches the counter at the first ``core_clk`` edge that follows the accepting ``cfg_clk`` edge. An event at that same ``core_clk`` edge is lost, and an event at any later edge is counted. A half captured at edge ``n`` counts its events at edge ``n + 3``, but a credit overrun one edge later, at ``n + 4``. A replay request is counted at the edge after its ``tx_replay`` pulse is loaded. At most one event of each kind is counted per ``core_clk`` edge, and every event is counted, whatever the phase of ``cfg_clk``.

Pass-through (west to east)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``noc_in_data``
     - in
     - 512
     - Fabric data, west edge.
   * - ``noc_in_ctrl``
     - in
     - 64
     - Fabric control, west edge.
   * - ``noc_out_data``
     - out
     - 512
     - ``noc_in_data`` two ``noc_clk`` edges later, east edge.
   * - ``noc_out_ctrl``
     - out
     - 64
     - ``noc_in_ctrl`` two ``noc_clk`` edges later, east edge.

Test ports (west edge)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Scan test: the reset synchronizers pass the reset ports straight through. 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. 0 in the RTL, where the chains are not yet stitched. In the stitched netlist each follows the last flop of its chain in every mode, so it also toggles in functional mode.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Edge
     - Budget outside the block
   * - ``phy_*``
     - ``core_clk``
     - south
     - input valid 376 ps after the clock
   * - ``ch_*`` outputs
     - ``core_clk``
     - north
     - 423 ps output delay
   * - ``ch_*_ready``
     - ``core_clk``
     - north
     - input valid 423 ps after the clock
   * - ``tx_*``
     - ``core_clk``
     - east
     - 470 ps output delay
   * - ``axi_*``
     - ``cfg_clk``
     - east
     - 753 ps both ways
   * - ``noc_in_*``
     - ``noc_clk``
     - west
     - input valid 500 ps after the clock
   * - ``noc_out_*``
     - ``noc_clk``
     - east
     - 500 ps output delay

Each budget is counted from the mean arrival of its clock at the block's registers of that interface, which the integration notes give for each corner (Clocks). Every input must hold for at least 0 ps after that arrival, and the capture of an output may need no hold time beyond it. The resets are asynchronous and need only their minimum length (Clocks and resets). The test ports are timed in scan shift alone, where every port has 2000 ps outside the block against the tester's 10 ns ``scan_clk``. The tester holds the inputs and ignores the outputs through the shift.
