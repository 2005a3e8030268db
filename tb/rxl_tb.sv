// Rendezvous-RXL top-level testbench

module rxl_tb;

  import rxl_ref_pkg::*;

  localparam bit [2:0] EMPTY = 3'd4;
  localparam int LATENCY_BOUND = 9;
  localparam int LATENCY_EMPTY = 7;
  localparam int TURN_LEAD = 2;
  // Count a row as freeable only while each of its beats is among the first ten of its channel. A channel
  // reads at most its output register, six skid entries and the reads in flight ahead of its oldest beat.
  localparam int READ_AHEAD = 10;
  localparam int FEC_TIMEOUT = 64;
  localparam int RETRY_FLITS = 512;
  localparam bit [1:0] FEC_NONE = 2'd0;
  localparam bit [1:0] FEC_CORRECTED = 2'd1;
  localparam bit [1:0] FEC_UNCORRECTABLE = 2'd2;
  localparam bit [1:0] FEC_UNCORRECTABLE_OTHER = 2'd3;
  localparam bit [31:0] ID_VALUE = 32'h52584C01;

  localparam int MODE_OFF = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_CONFLICT = 3;

  localparam int PHASE_ALTERNATE = 0;
  localparam int PHASE_PARITY = 1;
  localparam int PHASE_SPARSE = 2;
  localparam int PHASE_CONFLICT = 3;
  localparam int PHASES = 4;
  // Use one slot fewer than four, the most at which shuffled halves caused no idle half over 4,000 cycles
  // with seeds 1 to 5, to keep a margin.
  localparam int SPARSE_SLOTS = 3;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_WITH_VALID = 3;
  localparam int READY_TOGGLE = 4;

  typedef bit [7:0][2:0] layout_t;

  typedef struct packed {
    bit [1:0] lost;
    bit [1:0] raw_bad;
    bit [1:0] fec_mode;
    bit [1:0] copy_bad;
    bit       pause_after_raw;
    bit       crc_only;
  } error_plan_t;

  typedef struct packed {
    layout_t     layout0;
    layout_t     layout1;
    bit [1:0]    payload;
    bit          straddle;
    bit [1:0]    straddle_channel;
    bit          force_send;
    bit          wait_credits;
    error_plan_t plan;
  } flit_request_t;

  typedef struct packed {
    phy_beat_t beat;
    bit        pause;
  } send_entry_t;

  typedef struct packed {
    bit [9:0]  seq;
    phy_beat_t half0;
    phy_beat_t half1;
  } flit_record_t;

  // run settings
  string test_name = "workload";
  string test_list[$];
  longint test_start_edge = 0;
  int seed = 1;
  real period_ns = 0.941176;
  int max_errors = 5;
  int error_count = 0;
  longint watchdog_cycles = 20000;

  // clocks and edge numbers
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic noc_clk = 1'b0;
  longint core_edge = 0;
  longint cfg_edge = 0;
  longint noc_edge = 0;

  // design ports
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          phy_valid = 1'b0;
  logic [1023:0] phy_data = '0;
  logic          phy_half = 1'b0;
  logic [9:0]    phy_seq = '0;
  logic          phy_type = 1'b0;
  logic          phy_fec = 1'b0;
  logic          phy_uncorrectable = 1'b0;
  logic [31:0]   phy_crc = '0;
  logic          ch_req_valid;
  logic [127:0]  ch_req_data;
  logic [15:0]   ch_req_side;
  logic          ch_wrh_valid;
  logic [127:0]  ch_wrh_data;
  logic [15:0]   ch_wrh_side;
  logic          ch_wrd_valid;
  logic [127:0]  ch_wrd_data;
  logic [15:0]   ch_wrd_side;
  logic          ch_io_valid;
  logic [127:0]  ch_io_data;
  logic [15:0]   ch_io_side;
  logic [3:0]    channel_ready = 4'hF;
  logic          tx_link_ready;
  logic [3:0]    tx_credit;
  logic          tx_pool_credit;
  logic          tx_replay;
  logic [9:0]    tx_replay_seq;
  logic          tx_ack;
  logic [9:0]    tx_ack_seq;
  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [11:0]   axi_awaddr = '0;
  logic [2:0]    axi_awprot = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bvalid;
  logic          axi_bready = 1'b0;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [11:0]   axi_araddr = '0;
  logic [2:0]    axi_arprot = '0;
  logic          axi_rvalid;
  logic          axi_rready = 1'b0;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic [511:0]  noc_in_data = '0;
  logic [63:0]   noc_in_ctrl = '0;
  logic [511:0]  noc_out_data;
  logic [63:0]   noc_out_ctrl;
  logic [15:0]   scan_out;

  rxl_top dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .noc_clk           (noc_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .phy_valid         (phy_valid),
    .phy_data          (phy_data),
    .phy_half          (phy_half),
    .phy_seq           (phy_seq),
    .phy_type          (phy_type),
    .phy_fec           (phy_fec),
    .phy_uncorrectable (phy_uncorrectable),
    .phy_crc           (phy_crc),
    .ch_req_valid      (ch_req_valid),
    .ch_req_ready      (channel_ready[0]),
    .ch_req_data       (ch_req_data),
    .ch_req_side       (ch_req_side),
    .ch_wrh_valid      (ch_wrh_valid),
    .ch_wrh_ready      (channel_ready[1]),
    .ch_wrh_data       (ch_wrh_data),
    .ch_wrh_side       (ch_wrh_side),
    .ch_wrd_valid      (ch_wrd_valid),
    .ch_wrd_ready      (channel_ready[2]),
    .ch_wrd_data       (ch_wrd_data),
    .ch_wrd_side       (ch_wrd_side),
    .ch_io_valid       (ch_io_valid),
    .ch_io_ready       (channel_ready[3]),
    .ch_io_data        (ch_io_data),
    .ch_io_side        (ch_io_side),
    .tx_link_ready     (tx_link_ready),
    .tx_credit         (tx_credit),
    .tx_pool_credit    (tx_pool_credit),
    .tx_replay         (tx_replay),
    .tx_replay_seq     (tx_replay_seq),
    .tx_ack            (tx_ack),
    .tx_ack_seq        (tx_ack_seq),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .noc_in_data       (noc_in_data),
    .noc_in_ctrl       (noc_in_ctrl),
    .noc_out_data      (noc_out_data),
    .noc_out_ctrl      (noc_out_ctrl),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // channel views
  wire [3:0] channel_valid = {ch_io_valid, ch_wrd_valid, ch_wrh_valid, ch_req_valid};
  wire [127:0] channel_data [4];
  wire [15:0] channel_side [4];

  assign channel_data[0] = ch_req_data;
  assign channel_data[1] = ch_wrh_data;
  assign channel_data[2] = ch_wrd_data;
  assign channel_data[3] = ch_io_data;
  assign channel_side[0] = ch_req_side;
  assign channel_side[1] = ch_wrh_side;
  assign channel_side[2] = ch_wrd_side;
  assign channel_side[3] = ch_io_side;

  // errors, progress and random numbers

  function automatic void fail(string message);
    error_count++;
    $display("ERROR core edge %0d: %s", core_edge, message);
    if (error_count >= max_errors) begin
      print_state();
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_edge, message);
  endfunction

  function automatic string choose_text(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction


  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random64() >> 11) / 9007199254740992.0;
  endfunction

  function automatic bit [1023:0] random_half_data();
    bit [1023:0] value;
    for (int i = 0; i < 16; i++)
      value[64 * i +: 64] = random64();
    return value;
  endfunction

  // clocks

  // drive core_clk and cfg_clk from one process so that their rising edges coincide
  initial begin : core_clock_generator
    longint toggles;
    toggles = 0;
    forever begin
      toggles++;
      #((toggles * period_ns / 2.0) * 1ns - $realtime);
      if (!core_clk) begin
        core_edge++;
        if (!cfg_clk)
          cfg_edge++;
        core_clk = 1'b1;
        cfg_clk = ~cfg_clk;
      end else begin
        core_clk = 1'b0;
      end
    end
  end

  // run noc_clk at 1.0 ns with its own phase
  initial begin : noc_clock_generator
    longint toggles;
    toggles = 0;
    forever begin
      toggles++;
      #((0.3137 + (toggles - 1) * 0.5) * 1ns - $realtime);
      if (!noc_clk)
        noc_edge++;
      noc_clk = ~noc_clk;
    end
  end

  // reset tracking

  int core_low_count = 0;
  int core_high_count = 0;
  longint core_reset_edge = -100;
  longint core_end_edge = -100;
  bit core_checks_on = 1'b0;
  bit core_in_reset = 1'b0;
  int cfg_low_count = 0;
  int cfg_high_count = 0;
  longint cfg_ready_core_edge = -100;
  longint cfg_reset_edge = -100;
  longint cfg_reset_core_edge = -100;
  longint cfg_end_edge = -100;
  bit cfg_checks_on = 1'b0;
  bit cfg_in_reset = 1'b1;
  bit cfg_readies_off = 1'b0;
  bit cfg_held = 1'b0;
  longint noc_report_edge = 3;

  // register shadow

  int shadow_limit[5] = '{64, 64, 64, 64, 252};
  int shadow_limit_old[5] = '{64, 64, 64, 64, 252};
  longint limit_from[5] = '{0, 0, 0, 0, 0};
  longint limit_until[5] = '{0, 0, 0, 0, 0};
  longint enable_changes[4][$];
  bit [3:0] shadow_enable = 4'hF;
  bit [3:0] shadow_enable_old = 4'hF;
  longint enable_from = 0;
  longint enable_until = 0;

  function automatic int limit_for_check(int index);
    if (core_edge >= limit_until[index])
      return shadow_limit[index];
    if (core_edge >= limit_from[index])
      return shadow_limit[index] > shadow_limit_old[index] ? shadow_limit[index] : shadow_limit_old[index];
    return shadow_limit_old[index];
  endfunction

  function automatic bit enable_allows(int channel);
    if (core_edge >= enable_until)
      return shadow_enable[channel];
    if (core_edge >= enable_from)
      return shadow_enable[channel] | shadow_enable_old[channel];
    return shadow_enable_old[channel];
  endfunction

  // The enable bits start at 1 and every recorded change flips one. A channel is enabled from edge n on
  // when its bit is 1 after the writes accepted up to n and no write clears it up to the edge given, which
  // is the edge before the beat is loaded.
  function automatic bit enabled_from(int channel, longint start, longint last);
    int changes;
    changes = 0;
    foreach (enable_changes[channel][i]) begin
      if (enable_changes[channel][i] > start && enable_changes[channel][i] <= last)
        return 1'b0;
      if (enable_changes[channel][i] <= start)
        changes++;
    end
    return changes % 2 == 0;
  endfunction

  function automatic void set_limit(int index, int value, longint from, longint settle);
    shadow_limit_old[index] = limit_for_check(index);
    shadow_limit[index] = value;
    limit_from[index] = from;
    limit_until[index] = settle;
  endfunction

  function automatic void set_enable(bit [3:0] value, longint from, longint settle);
    for (int c = 0; c < CHANNELS; c++) begin
      shadow_enable_old[c] = enable_allows(c);
      if (value[c] != shadow_enable[c])
        enable_changes[c].push_back(core_edge);
    end
    shadow_enable = value;
    enable_from = from;
    enable_until = settle;
  endfunction

  // take the reset values as a write accepted at this cfg_clk edge would
  function automatic void shadow_cfg_reset();
    for (int i = 0; i < 4; i++)
      set_limit(i, CHANNEL_LIMIT_MAX, core_edge + 2, core_edge + 2);
    set_limit(4, POOL_LIMIT_MAX, core_edge + 2, core_edge + 2);
    set_enable(4'hF, core_edge + 2, core_edge + 2);
  endfunction

  // reference model and scoreboard state

  rxl_ref_model model = new();

  bit link_sampled = 1'b0;
  bit link_seen_low = 1'b0;
  longint link_up_edge = 0;
  longint grants[4] = '{0, 0, 0, 0};
  longint returns[4] = '{0, 0, 0, 0};
  longint pool_grants = 0;
  longint rows_base = 0;
  bit head_seen[4] = '{0, 0, 0, 0};
  bit waiting_move[4] = '{0, 0, 0, 0};
  bit [127:0] previous_data[4];
  bit [15:0] previous_side[4];
  bit ready_since_move[4] = '{1, 1, 1, 1};
  longint last_capture_edge = -1000;
  longint last_any_move_edge = -1000;
  longint previous_capture_edge = -1000;
  longint trace_from = -1;
  longint trace_to = -1;
  int stream_channel = -1;
  longint stream_first = -1;
  longint stream_last = -1;
  longint stream_count = 0;
  longint last_bad_crc_edge = -1;
  longint beats_moved = 0;
  longint channel_moves[4] = '{0, 0, 0, 0};
  longint channel_last_move[4] = '{-1, -1, -1, -1};
  longint held_moved = 0;
  longint fec_moved = 0;
  int held_latency_checks = 0;
  int empty_latency_checks = 0;
  int fec_timeouts = 0;
  longint replay_pops = 0;
  bit [9:0] ack_history[$];
  bit [9:0] replay_history[$];
  longint timeout_request = -1;
  longint acks_on_edge = 0;
  longint replays_on_edge = 0;
  longint timeout_replays_on_edge = 0;
  longint overrun_edges[$];
  longint payload_captures[$];
  longint last_replay_load = -1;
  longint held_presented[4] = '{-1, -1, -1, -1};
  longint held_released[4] = '{-1, -1, -1, -1};
  int status_reset_checks = 0;
  longint stall_cycles[4] = '{0, 0, 0, 0};
  longint channel_full_edge[5] = '{-1, -1, -1, -1, -1};
  bit rogue_halves = 1'b0;
  longint rogue_sent = 0;
  int latency_worst = -1;
  int latency_checks = 0;
  int latency_by_channel[4] = '{0, 0, 0, 0};
  int latency_last[4] = '{-1, -1, -1, -1};
  longint latency_last_start[4] = '{-1, -1, -1, -1};
  longint watch_from = -1;
  longint first_beat[4] = '{-1, -1, -1, -1};
  longint first_grant[5] = '{-1, -1, -1, -1, -1};
  longint last_grant[5] = '{-1, -1, -1, -1, -1};

  // workload phases
  bit window_open = 1'b0;
  longint phase_start[PHASES] = '{0, 0, 0, 0};
  longint phase_end[PHASES] = '{0, 0, 0, 0};
  longint phase_halves[PHASES] = '{0, 0, 0, 0};
  longint phase_payload[PHASES] = '{0, 0, 0, 0};
  longint phase_beats[PHASES] = '{0, 0, 0, 0};
  int workload_phase = PHASE_ALTERNATE;
  int sparse_slots = SPARSE_SLOTS;
  longint sparse_halves = 1000;

  // outcome counts
  longint outcome_count[6] = '{0, 0, 0, 0, 0, 0};

  // transmitter state

  int tx_holds[4] = '{0, 0, 0, 0};
  int tx_pool_holds = 0;
  bit [9:0] tx_next_seq = '0;
  flit_record_t tx_retry[$];
  int tx_retry_peak = 0;
  int tx_replay_cursor = -1;
  send_entry_t tx_send_queue[$];
  flit_request_t tx_script[$];
  error_plan_t tx_replay_plans[$];
  flit_request_t tx_pending;
  bit tx_pending_valid = 1'b0;
  bit tx_paused = 1'b0;
  bit tx_hold = 1'b0;
  longint tx_last_capture = -10;
  int tx_phase = -1;
  int tx_skip_percent = 0;
  int tx_gap = 2;
  longint tx_not_before = 0;
  int traffic_mode = MODE_OFF;
  longint tx_first_capture_after_link = -1;
  bit tx_hold_replays = 1'b0;
  bit tx_exact = 1'b0;

  // random traffic settings
  int random_fill = 90;
  int random_straddle = 15;
  int random_idle = 5;
  int random_raw_bad = 0;
  int random_lost = 0;
  int random_uncorrectable = 0;
  int random_copy_bad = 0;
  int random_no_copy = 0;
  int random_fec_clean = 0;
  bit [3:0] random_channels = 4'hF;

  // workload and conflict generator state
  int conflict_channel = 0;
  int conflict_position = 0;
  int conflict_half = 0;
  int conflict_stage = 0;
  longint conflict_last_burst = -100;

  // consumer settings
  int ready_mode[4] = '{READY_ON, READY_ON, READY_ON, READY_ON};
  int ready_percent[4] = '{100, 100, 100, 100};

  // slot layouts and halves

  function automatic layout_t layout_empty();
    layout_t layout;
    for (int k = 0; k < SLOTS; k++)
      layout[k] = EMPTY;
    return layout;
  endfunction

  function automatic layout_t layout_list(int l0, int l1, int l2, int l3, int l4, int l5, int l6, int l7);
    layout_t layout;
    int values[8];
    values = '{l0, l1, l2, l3, l4, l5, l6, l7};
    for (int k = 0; k < SLOTS; k++)
      layout[k] = values[k] < 0 ? EMPTY : 3'(values[k]);
    return layout;
  endfunction

  function automatic layout_t layout_shuffle(layout_t layout);
    for (int k = SLOTS - 1; k > 0; k--) begin
      int other;
      bit [2:0] swap;
      other = random_below(k + 1);
      swap = layout[k];
      layout[k] = layout[other];
      layout[other] = swap;
    end
    return layout;
  endfunction

  function automatic layout_t layout_random(int fill, bit [3:0] channels);
    layout_t layout;
    int choices[$];
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        choices.push_back(c);
    for (int k = 0; k < SLOTS; k++)
      layout[k] = chance(fill) && choices.size() != 0 ? 3'(choices[random_below(choices.size())]) : EMPTY;
    return layout;
  endfunction

  function automatic layout_t layout_sparse(int count);
    layout_t layout;
    layout = layout_shuffle(layout_list(0, 0, 1, 1, 2, 2, 3, 3));
    for (int k = count; k < SLOTS; k++)
      layout[k] = EMPTY;
    return layout_shuffle(layout);
  endfunction

  function automatic layout_t layout_single(int channel, int count);
    layout_t layout;
    layout = layout_empty();
    for (int k = 0; k < count; k++)
      layout[k] = 3'(channel);
    return layout_shuffle(layout);
  endfunction

  function automatic bit [3:0] layout_channels(layout_t layout);
    bit [3:0] present;
    present = '0;
    for (int k = 0; k < SLOTS; k++)
      if (layout[k] != EMPTY)
        present[layout[k][1:0]] = 1'b1;
    return present;
  endfunction

  function automatic int layout_count(layout_t layout, int channel);
    int count;
    count = 0;
    for (int k = 0; k < SLOTS; k++)
      if (layout[k] == 3'(channel))
        count++;
    return count;
  endfunction

  function automatic bit [1023:0] build_slots(layout_t layout, bit half, bit straddle, int straddle_channel);
    bit [1023:0] data;
    int remaining[4];
    bit continuing[4];
    data = random_half_data();
    for (int c = 0; c < CHANNELS; c++) begin
      remaining[c] = layout_count(layout, c);
      continuing[c] = half && straddle && c == straddle_channel;
    end
    for (int k = 0; k < SLOTS; k++) begin
      int c;
      bit sop;
      bit eop;
      if (layout[k] == EMPTY) begin
        data[128 * k] = 1'b0;
        continue;
      end
      c = layout[k];
      sop = !continuing[c];
      remaining[c]--;
      if (remaining[c] == 0)
        eop = !(!half && straddle && c == straddle_channel);
      else
        eop = chance(50);
      data[128 * k +: 8] = {3'(random_below(8)), eop, sop, 2'(c), 1'b1};
      continuing[c] = !eop;
    end
    return data;
  endfunction

  function automatic phy_beat_t make_beat(layout_t layout, bit half, bit payload, bit straddle, int straddle_channel, bit [9:0] seq);
    phy_beat_t beat;
    beat.data = payload ? build_slots(layout, half, straddle, straddle_channel) : random_half_data();
    beat.half = half;
    beat.seq = seq;
    beat.payload = payload;
    beat.fec = 1'b0;
    beat.uncorrectable = 1'b0;
    beat.crc = half_crc(payload, half, seq, beat.data);
    return beat;
  endfunction

  function automatic phy_beat_t corrupt(phy_beat_t beat);
    int field;
    int position;
    field = random_below(8);
    position = random_below(1024);
    case (field)
      0: beat.crc[position % 32] = !beat.crc[position % 32];
      1: beat.seq[position % 10] = !beat.seq[position % 10];
      2: beat.half = !beat.half;
      3: beat.payload = !beat.payload;
      default: beat.data[position] = !beat.data[position];
    endcase
    return beat;
  endfunction

  function automatic phy_beat_t flip_crc(phy_beat_t beat);
    beat.crc[0] = !beat.crc[0];
    return beat;
  endfunction

  function automatic phy_beat_t uncorrectable_beat(bit [9:0] seq);
    phy_beat_t beat;
    beat.data = random_half_data();
    beat.half = random_below(2);
    beat.seq = seq;
    beat.payload = random_below(2);
    beat.fec = random_below(2);
    beat.uncorrectable = 1'b1;
    beat.crc = 32'(random64());
    return beat;
  endfunction

  function automatic flit_request_t request_of(layout_t layout0, layout_t layout1);
    flit_request_t request;
    request = '0;
    request.layout0 = layout0;
    request.layout1 = layout1;
    request.payload = 2'b11;
    request.wait_credits = 1'b1;
    return request;
  endfunction

  function automatic flit_request_t request_idle();
    flit_request_t request;
    request = request_of(layout_empty(), layout_empty());
    request.payload = 2'b00;
    return request;
  endfunction

  function automatic flit_request_t request_straddle(layout_t layout0, layout_t layout1, int channel);
    flit_request_t request;
    request = request_of(layout0, layout1);
    request.straddle = 1'b1;
    request.straddle_channel = 2'(channel);
    return request;
  endfunction

  // transmitter

  function automatic void tx_link_down();
    for (int c = 0; c < CHANNELS; c++)
      tx_holds[c] = 0;
    tx_pool_holds = 0;
    tx_next_seq = '0;
    tx_retry.delete();
    tx_replay_cursor = -1;
    tx_send_queue.delete();
    tx_paused = 1'b0;
    tx_first_capture_after_link = -1;
  endfunction

  function automatic void tx_enqueue(flit_record_t flit, error_plan_t plan);
    send_entry_t entry;
    send_entry_t copies[$];
    entry = '0;
    for (int h = 0; h < 2; h++) begin
      if (plan.lost[h])
        continue;
      entry.beat = h ? flit.half1 : flit.half0;
      if (plan.raw_bad[h])
        entry.beat = plan.crc_only ? flip_crc(entry.beat) : corrupt(entry.beat);
      tx_send_queue.push_back(entry);
    end
    if (plan.pause_after_raw) begin
      entry = '0;
      entry.pause = 1'b1;
      tx_send_queue.push_back(entry);
    end
    entry = '0;
    if (plan.fec_mode == FEC_CORRECTED) begin
      for (int h = 0; h < 2; h++) begin
        entry.beat = h ? flit.half1 : flit.half0;
        entry.beat.fec = 1'b1;
        if (plan.copy_bad[h])
          entry.beat = plan.crc_only ? flip_crc(entry.beat) : corrupt(entry.beat);
        copies.push_back(entry);
      end
    end else if (plan.fec_mode == FEC_UNCORRECTABLE) begin
      entry.beat = uncorrectable_beat(flit.seq);
      copies.push_back(entry);
    end else if (plan.fec_mode == FEC_UNCORRECTABLE_OTHER) begin
      entry.beat = uncorrectable_beat(flit.seq + 10'(1 + random_below(1022)));
      copies.push_back(entry);
    end
    foreach (copies[i])
      tx_send_queue.push_back(copies[i]);
  endfunction

  function automatic void half_needs(layout_t layout, bit payload, output bit [3:0] channels, output bit pool);
    channels = payload ? layout_channels(layout) : 4'b0;
    pool = channels != 0;
  endfunction

  function automatic bit affordable(bit [3:0] channels0, bit pool0, bit [3:0] channels1, bit pool1);
    for (int c = 0; c < CHANNELS; c++)
      if (tx_holds[c] < int'(channels0[c]) + int'(channels1[c]))
        return 1'b0;
    return tx_pool_holds >= int'(pool0) + int'(pool1);
  endfunction

  function automatic void spend(bit [3:0] channels, bit pool);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c] && tx_holds[c] > 0)
        tx_holds[c]--;
    if (pool && tx_pool_holds > 0)
      tx_pool_holds--;
  endfunction

  // pick the payload halves, or return 0 to wait for credits
  function automatic bit tx_admit(ref flit_request_t request);
    bit [3:0] channels0;
    bit [3:0] channels1;
    bit pool0;
    bit pool1;
    half_needs(request.layout0, request.payload[0], channels0, pool0);
    half_needs(request.layout1, request.payload[1], channels1, pool1);
    if (request.force_send) begin
      spend(channels0, pool0);
      spend(channels1, pool1);
      return 1'b1;
    end
    if (request.straddle || request.wait_credits) begin
      if (affordable(channels0, pool0, channels1, pool1)) begin
        spend(channels0, pool0);
        spend(channels1, pool1);
        return 1'b1;
      end
      if (request.wait_credits)
        return 1'b0;
      request.straddle = 1'b0;
    end
    if (affordable(channels0, pool0, 4'b0, 1'b0))
      spend(channels0, pool0);
    else
      request.payload[0] = 1'b0;
    if (affordable(channels1, pool1, 4'b0, 1'b0))
      spend(channels1, pool1);
    else
      request.payload[1] = 1'b0;
    return 1'b1;
  endfunction

  function automatic void tx_new_flit();
    flit_request_t request;
    flit_record_t flit;
    bit from_script;
    from_script = 1'b0;
    if (tx_retry.size() >= RETRY_FLITS) begin
      return;
    end else if (tx_script.size() != 0) begin
      request = tx_script[0];
      from_script = 1'b1;
    end else if (tx_pending_valid) begin
      request = tx_pending;
    end else if (traffic_mode != MODE_OFF && tx_retry.size() < RETRY_FLITS) begin
      request = generate_flit();
      tx_pending = request;
      tx_pending_valid = 1'b1;
    end else begin
      return;
    end
    if (!tx_admit(request))
      return;
    if (from_script)
      void'(tx_script.pop_front());
    else
      tx_pending_valid = 1'b0;
    flit.seq = tx_next_seq;
    flit.half0 = make_beat(request.layout0, 1'b0, request.payload[0], request.straddle, request.straddle_channel, tx_next_seq);
    flit.half1 = make_beat(request.layout1, 1'b1, request.payload[1], request.straddle, request.straddle_channel, tx_next_seq);
    tx_next_seq++;
    tx_retry.push_back(flit);
    if (tx_retry.size() > tx_retry_peak)
      tx_retry_peak = tx_retry.size();
    if (tx_retry.size() > RETRY_FLITS)
      fail($sformatf("transmitter holds %0d unacknowledged flits, more than %0d", tx_retry.size(), RETRY_FLITS));
    tx_enqueue(flit, request.plan);
  endfunction

  function automatic void tx_refill();
    error_plan_t plan;
    if (tx_replay_cursor >= 0 && tx_replay_cursor < tx_retry.size() && !tx_hold_replays) begin
      plan = tx_replay_plans.size() != 0 ? tx_replay_plans.pop_front() : error_plan_t'(0);
      tx_enqueue(tx_retry[tx_replay_cursor], plan);
      tx_replay_cursor++;
      if (tx_replay_cursor >= tx_retry.size())
        tx_replay_cursor = -1;
      return;
    end
    if (!tx_hold_replays)
      tx_replay_cursor = -1;
    tx_new_flit();
  endfunction

  function automatic void tx_replay_request(bit [9:0] seq);
    int found;
    found = -1;
    foreach (tx_retry[i])
      if (tx_retry[i].seq == seq && found < 0)
        found = i;
    if (found < 0 && seq != tx_next_seq)
      fail($sformatf("replay from flit %0d, which the transmitter does not hold", seq));
    tx_replay_cursor = found;
  endfunction

  function automatic void tx_ack_flit(bit [9:0] seq);
    if (tx_retry.size() != 0 && tx_retry[0].seq == seq) begin
      void'(tx_retry.pop_front());
      if (tx_replay_cursor > 0)
        tx_replay_cursor--;
    end
  endfunction

  function automatic bit tx_idle();
    return tx_send_queue.size() == 0 && tx_script.size() == 0 && !tx_pending_valid && tx_replay_cursor < 0;
  endfunction

  // Keep scripted and random beats six cycles clear of the WAIT_FEC timeout, so that a timeout is never
  // half taken. The replay run places beats at the 64th and 65th edge itself with tx_exact.
  function automatic bit near_timeout(longint capture);
    return !tx_exact && model.state == STATE_WAIT_FEC && capture - last_capture_edge >= FEC_TIMEOUT - 6
           && capture - last_capture_edge <= FEC_TIMEOUT + 8;
  endfunction

  // drive the PHY bus between rising edges
  always @(negedge core_clk) begin : transmitter
    send_entry_t entry;
    longint capture;
    phy_valid = 1'b0;
    capture = core_edge + 1;
    if (!core_checks_on || !link_seen_low || tx_link_ready !== 1'b1) begin
      if (link_seen_low)
        tx_link_down();
      if (rogue_halves && link_seen_low && !core_rst_n && capture - tx_last_capture >= 2) begin
        phy_beat_t rogue;
        rogue = make_beat(layout_random(100, 4'hF), 1'(rogue_sent % 2), 1'b1, 1'b0, 0, 10'(rogue_sent / 2));
        phy_valid = 1'b1;
        phy_data = rogue.data;
        phy_half = rogue.half;
        phy_seq = rogue.seq;
        phy_type = rogue.payload;
        phy_fec = 1'b0;
        phy_uncorrectable = 1'b0;
        phy_crc = rogue.crc;
        tx_last_capture = capture;
        rogue_sent++;
      end
    end else if (!tx_paused && !tx_hold && capture - tx_last_capture >= tx_gap && capture >= tx_not_before
                 && (tx_phase < 0 || capture % 2 == longint'(tx_phase)) && !chance(tx_skip_percent) && !near_timeout(capture)) begin
      if (tx_send_queue.size() == 0)
        tx_refill();
      if (tx_send_queue.size() != 0) begin
        entry = tx_send_queue.pop_front();
        if (entry.pause) begin
          tx_paused = 1'b1;
        end else begin
          phy_valid = 1'b1;
          phy_data = entry.beat.data;
          phy_half = entry.beat.half;
          phy_seq = entry.beat.seq;
          phy_type = entry.beat.payload;
          phy_fec = entry.beat.fec;
          phy_uncorrectable = entry.beat.uncorrectable;
          phy_crc = entry.beat.crc;
          tx_last_capture = capture;
          if (tx_first_capture_after_link < 0)
            tx_first_capture_after_link = capture;
        end
      end
    end
  end

  // traffic generators

  function automatic flit_request_t generate_flit();
    case (traffic_mode)
      MODE_WORKLOAD: return generate_workload();
      MODE_CONFLICT: return generate_conflict();
      default: return generate_random();
    endcase
  endfunction

  function automatic layout_t workload_layout();
    case (workload_phase)
      PHASE_ALTERNATE: return layout_list(0, 1, 0, 1, 2, 3, 2, 3);
      PHASE_PARITY: return layout_list(0, 2, 0, 2, 1, 3, 1, 3);
      PHASE_SPARSE: return layout_sparse(sparse_slots);
      default: return layout_sparse(SLOTS);
    endcase
  endfunction

  // send a half without credit as an idle half, as a link partner does
  function automatic flit_request_t generate_workload();
    flit_request_t request;
    request = request_of(workload_layout(), workload_layout());
    request.wait_credits = 1'b0;
    return request;
  endfunction

  function automatic error_plan_t random_plan();
    error_plan_t plan;
    plan = '0;
    if (chance(random_lost)) begin
      plan.lost = chance(50) ? 2'b01 : 2'b10;
      return plan;
    end
    if (chance(random_fec_clean)) begin
      plan.fec_mode = chance(70) ? FEC_CORRECTED : FEC_UNCORRECTABLE;
      return plan;
    end
    if (!chance(random_raw_bad))
      return plan;
    plan.raw_bad = 2'(1 + random_below(3));
    if (chance(random_no_copy))
      return plan;
    plan.fec_mode = chance(random_uncorrectable) ? FEC_UNCORRECTABLE : FEC_CORRECTED;
    if (plan.fec_mode == FEC_CORRECTED && chance(random_copy_bad))
      plan.copy_bad = 2'(1 + random_below(3));
    return plan;
  endfunction

  function automatic flit_request_t generate_random();
    flit_request_t request;
    request = request_of(layout_random(random_fill, random_channels), layout_random(random_fill, random_channels));
    request.wait_credits = 1'b0;
    request.payload[0] = !chance(random_idle);
    request.payload[1] = !chance(random_idle);
    if (request.payload == 2'b11 && chance(random_straddle)) begin
      bit [3:0] both;
      both = layout_channels(request.layout0) & layout_channels(request.layout1);
      if (both != 0) begin
        int channel;
        channel = random_below(4);
        while (!both[channel])
          channel = (channel + 1) % 4;
        request.straddle = 1'b1;
        request.straddle_channel = 2'(channel);
      end
    end
    request.plan = random_plan();
    return request;
  endfunction

  // fill halves for the backlogged channels from credits above the burst reserve
  function automatic layout_t conflict_filler(int reserve, ref bit [3:0] spare);
    layout_t layout;
    bit [3:0] usable;
    usable = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (c != conflict_channel && tx_holds[c] - int'(spare[c]) > reserve)
        usable[c] = 1'b1;
    if (usable == 0)
      return layout_empty();
    layout = layout_random(100, usable);
    spare |= layout_channels(layout);
    return layout;
  endfunction

  function automatic layout_t conflict_full(int position);
    layout_t layout;
    int others[$];
    for (int c = 0; c < CHANNELS; c++)
      if (c != conflict_channel)
        others.push_back(c);
    for (int k = 0; k < SLOTS; k++)
      layout[k] = 3'(others[(k + random_below(3)) % 3]);
    if (position >= 0)
      layout[position] = 3'(conflict_channel);
    return layout;
  endfunction

  function automatic flit_request_t generate_conflict();
    flit_request_t request;
    bit ready_for_burst;
    bit [3:0] spare;
    if (conflict_stage == 0) begin
      ready_for_burst = model.expected[conflict_channel].size() == 0 && core_edge - conflict_last_burst > 24
                        && tx_pool_holds >= 8 && tx_holds[conflict_channel] >= 1;
      for (int c = 0; c < CHANNELS; c++)
        if (c != conflict_channel && tx_holds[c] < 6)
          ready_for_burst = 1'b0;
      if (ready_for_burst) begin
        conflict_stage = 1;
        conflict_last_burst = core_edge;
        request = request_of(conflict_full(conflict_half == 0 ? conflict_position : -1),
                             conflict_full(conflict_half == 1 ? conflict_position : -1));
        return request;
      end
      spare = '0;
      request = request_of(conflict_filler(6, spare), conflict_filler(6, spare));
      request.wait_credits = 1'b0;
      request.payload[0] = request.layout0 != layout_empty();
      request.payload[1] = request.layout1 != layout_empty();
      return request;
    end
    conflict_stage = conflict_stage == 2 ? 0 : conflict_stage + 1;
    if (conflict_stage == 0) begin
      conflict_position++;
      if (conflict_position == SLOTS) begin
        conflict_position = 0;
        conflict_half ^= 1;
        if (conflict_half == 0)
          conflict_channel = (conflict_channel + 1) % CHANNELS;
      end
    end
    return request_of(conflict_full(-1), conflict_full(-1));
  endfunction

  // consumers

  always @(negedge core_clk) begin : consumers
    for (int c = 0; c < CHANNELS; c++) begin
      case (ready_mode[c])
        READY_OFF: channel_ready[c] = 1'b0;
        READY_RANDOM: channel_ready[c] = chance(ready_percent[c]);
        READY_WITH_VALID: channel_ready[c] = channel_valid[c] && chance(ready_percent[c]);
        READY_TOGGLE: channel_ready[c] = !channel_ready[c];
        default: channel_ready[c] = 1'b1;
      endcase
    end
  end

  function automatic void set_ready(int channel, int mode, int percent);
    ready_mode[channel] = mode;
    ready_percent[channel] = percent;
  endfunction

  function automatic void set_ready_all(int mode, int percent);
    for (int c = 0; c < CHANNELS; c++)
      set_ready(c, mode, percent);
  endfunction

  // core-domain checks

  function automatic void print_state();
    $display("state: tracker %0d flit %0d half %0d, beats waiting %0d %0d %0d %0d, acks %0d, replays %0d, transmitter flit %0d holds %0d %0d %0d %0d pool %0d, queue %0d, retry %0d",
             model.state, model.expected_flit, model.expected_half, model.expected[0].size(), model.expected[1].size(),
             model.expected[2].size(), model.expected[3].size(), model.acks.size(), model.replay_requests.size(), tx_next_seq,
             tx_holds[0], tx_holds[1], tx_holds[2], tx_holds[3], tx_pool_holds, tx_send_queue.size(), tx_retry.size());
    $display("outcomes: %0d accepted, %0d overruns, %0d bad CRC, %0d discarded, %0d sequence errors, %0d uncorrectable; %0d beats moved",
             outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3], outcome_count[4], outcome_count[5], beats_moved);
  endfunction

  function automatic longint rows_freeable(int ahead = READ_AHEAD);
    bit blocked[longint];
    for (int c = 0; c < CHANNELS; c++)
      foreach (model.expected[c][i])
        if (i >= ahead || model.expected[c][i].waiting)
          blocked[model.expected[c][i].row] = 1'b1;
    return model.rows_accepted - rows_base - blocked.num();
  endfunction

  function automatic void link_fall();
    model.reset();
    for (int c = 0; c < CHANNELS; c++) begin
      grants[c] = 0;
      returns[c] = 0;
      head_seen[c] = 1'b0;
      waiting_move[c] = 1'b0;
      ready_since_move[c] = 1'b1;
    end
    pool_grants = 0;
    replay_pops = model.replay_requests_total;
    timeout_request = -1;
    for (int i = 0; i < 5; i++)
      channel_full_edge[i] = -1;
    rows_base = model.rows_accepted;
    link_seen_low = 1'b1;
  endfunction

  // The register falls at the reset edge, so it reads low from the next edge until the edge after the end.
  function automatic void check_link_ready();
    bit low;
    low = core_edge > core_reset_edge && (core_in_reset || core_edge <= core_end_edge + 1);
    if (low && tx_link_ready !== 1'b0) begin
      if (core_edge == core_reset_edge + 1)
        fail($sformatf("tx_link_ready did not fall at edge %0d, the third edge at which core_rst_n was sampled low", core_reset_edge));
      else
        fail($sformatf("tx_link_ready is high before the edge after the end of the core reset (reset at %0d, end at %0d)",
                       core_reset_edge, core_end_edge));
    end else if (!low && tx_link_ready !== 1'b1) begin
      if (core_low_count != 0)
        fail($sformatf("tx_link_ready fell before the third edge at which core_rst_n was sampled low (%0d low so far)", core_low_count));
      else
        fail($sformatf("tx_link_ready is not high from one edge after the end of the core reset (end at %0d)", core_end_edge));
    end
  endfunction

  function automatic void check_quiet_outputs();
    if (channel_valid !== 4'b0)
      fail($sformatf("ch_*_valid %b while tx_link_ready is low", channel_valid));
    if (tx_credit !== 4'b0 || tx_pool_credit !== 1'b0 || tx_replay !== 1'b0 || tx_ack !== 1'b0)
      fail("a tx_ pulse while tx_link_ready is low");
  endfunction

  function automatic void check_credits();
    longint freeable;
    for (int c = 0; c < CHANNELS; c++) begin
      if (tx_credit[c]) begin
        grants[c]++;
        last_grant[c] = core_edge;
        if (watch_from >= 0 && core_edge >= watch_from && first_grant[c] < 0)
          first_grant[c] = core_edge;
        if (grants[c] == shadow_limit[c] && channel_full_edge[c] < 0)
          channel_full_edge[c] = core_edge;
        model.grant(c);
        tx_holds[c]++;
      end
    end
    if (tx_pool_credit) begin
      pool_grants++;
      last_grant[4] = core_edge;
      if (watch_from >= 0 && core_edge >= watch_from && first_grant[4] < 0)
        first_grant[4] = core_edge;
      if (pool_grants == shadow_limit[4] && channel_full_edge[4] < 0)
        channel_full_edge[4] = core_edge;
      model.grant_pool();
      tx_pool_holds++;
    end

    // settle the halves that these pulses may still cover, then hold the grants to the limits
    settle_credits();
    for (int c = 0; c < CHANNELS; c++)
      if (tx_credit[c] && grants[c] - returns[c] - model.refunded[c] > limit_for_check(c))
        fail($sformatf("channel %0d credit beyond its limit: %0d granted, %0d returned, %0d spent by overruns, limit %0d", c, grants[c],
                       returns[c], model.refunded[c], limit_for_check(c)));
    if (tx_pool_credit) begin
      freeable = rows_freeable() + model.refunded_pool;
      if (pool_grants - freeable > limit_for_check(4))
        fail($sformatf("pool credit beyond its limit: %0d granted, at most %0d rows freed, limit %0d", pool_grants, freeable, limit_for_check(4)));
    end
  endfunction

  function automatic void settle_credits();
    model.settle(core_edge);
    while (model.overrun_captures.size() != 0) begin
      longint capture;
      capture = model.overrun_captures.pop_front();
      outcome_count[OUTCOME_ACCEPTED]--;
      outcome_count[OUTCOME_OVERRUN]++;
      overrun_edges.push_back(capture);
      if (core_edge >= trace_from && core_edge <= trace_to)
        $display("trace %0d: half captured at %0d is a credit overrun", core_edge, capture);
    end
  endfunction

  // A pulse loaded at edge L is sampled here at L + 1.
  function automatic void check_pulses();
    if (tx_ack) begin
      if (model.acks.size() == 0) begin
        fail($sformatf("tx_ack for flit %0d that was not completed", tx_ack_seq));
      end else begin
        pulse_t expected;
        expected = model.acks.pop_front();
        if (tx_ack_seq !== expected.seq)
          fail($sformatf("tx_ack_seq %0d, expected %0d", tx_ack_seq, expected.seq));
        if (core_edge - 1 != expected.load_edge)
          fail($sformatf("tx_ack for flit %0d loaded at edge %0d, expected %0d, two edges after its half 1", expected.seq,
                         core_edge - 1, expected.load_edge));
        else
          acks_on_edge++;
      end
      ack_history.push_back(tx_ack_seq);
      tx_ack_flit(tx_ack_seq);
    end
    while (model.acks.size() != 0 && model.acks[0].load_edge < core_edge) begin
      fail($sformatf("no tx_ack for flit %0d at edge %0d, two edges after its half 1", model.acks[0].seq, model.acks[0].load_edge));
      void'(model.acks.pop_front());
    end

    if (tx_replay) begin
      if (model.replay_requests.size() == 0) begin
        fail($sformatf("tx_replay from flit %0d that the model did not request", tx_replay_seq));
      end else begin
        pulse_t expected;
        expected = model.replay_requests.pop_front();
        replay_pops++;
        if (tx_replay_seq !== expected.seq)
          fail($sformatf("tx_replay_seq %0d, expected %0d", tx_replay_seq, expected.seq));
        if (core_edge - 1 != expected.load_edge)
          fail($sformatf("%s replay of flit %0d loaded at edge %0d, expected %0d", choose_text(expected.timeout, "timeout", "beat"),
                         expected.seq, core_edge - 1, expected.load_edge));
        else if (expected.timeout)
          timeout_replays_on_edge++;
        else
          replays_on_edge++;
        if (replay_pops == timeout_request)
          timeout_request = -1;
      end
      last_replay_load = core_edge - 1;
      replay_history.push_back(tx_replay_seq);
      tx_replay_request(tx_replay_seq);
    end
    while (model.replay_requests.size() != 0 && model.replay_requests[0].load_edge < core_edge) begin
      if (model.replay_requests[0].timeout)
        fail($sformatf("no timeout replay of flit %0d at edge %0d, 66 edges after the last beat", model.replay_requests[0].seq,
                       model.replay_requests[0].load_edge));
      else
        fail($sformatf("no tx_replay of flit %0d at edge %0d, two edges after its beat", model.replay_requests[0].seq,
                       model.replay_requests[0].load_edge));
      void'(model.replay_requests.pop_front());
      replay_pops++;
      if (replay_pops == timeout_request)
        timeout_request = -1;
    end
  endfunction

  function automatic void check_channel(int c);
    channel_beat_t head;
    bit valid;
    bit ready;
    valid = channel_valid[c];
    ready = channel_ready[c];
    if (!ready)
      ready_since_move[c] = 1'b0;
    if (valid !== 1'b1 && model.expected[c].size() != 0 && !model.expected[c][0].waiting
        && model.expected[c][0].release_edge + 12 <= core_edge && enable_allows(c))
      stall_cycles[c]++;
    if (valid !== 1'b1) begin
      if (valid !== 1'b0)
        fail($sformatf("channel %0d valid is unknown", c));
      if (waiting_move[c])
        fail($sformatf("channel %0d valid fell before its beat moved", c));
      waiting_move[c] = 1'b0;
      return;
    end
    if (waiting_move[c]) begin
      if (channel_data[c] !== previous_data[c] || channel_side[c] !== previous_side[c])
        fail($sformatf("channel %0d beat changed while it waited for ready", c));
    end else begin
      if (!enable_allows(c))
        fail($sformatf("channel %0d presented a new beat while disabled", c));
      if (watch_from >= 0 && core_edge >= watch_from && first_beat[c] < 0)
        first_beat[c] = core_edge;
    end
    previous_data[c] = channel_data[c];
    previous_side[c] = channel_side[c];
    if (model.expected[c].size() == 0) begin
      fail($sformatf("channel %0d presented a beat that the model does not expect: side %h data %h", c, channel_side[c], channel_data[c]));
      waiting_move[c] = !ready;
      return;
    end
    head = model.expected[c][0];
    if (!head_seen[c]) begin
      head_seen[c] = 1'b1;
      if (channel_data[c] !== head.data || channel_side[c] !== head.side)
        fail($sformatf("channel %0d beat mismatch: side %h expected %h, data %h expected %h", c, channel_side[c], head.side, channel_data[c], head.data));
      if (head.waiting)
        fail($sformatf("channel %0d presented a held beat before the next accepted half with a slot of that channel", c));
      else if (core_edge < head.release_edge + 2)
        fail($sformatf("channel %0d presented a beat before its half could be checked", c));
      if (!head.waiting && head.side[12] && held_presented[c] < 0) begin
        held_presented[c] = core_edge - 1;
        held_released[c] = head.release_edge;
      end
      if (head.latency_start >= 0 && enabled_from(c, head.latency_start, core_edge - 2)) begin
        int latency;
        latency = int'(core_edge - 1 - head.latency_start);
        latency_checks++;
        latency_by_channel[c]++;
        latency_last[c] = latency;
        latency_last_start[c] = head.latency_start;
        held_latency_checks += head.side[12];
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("channel %0d first beat after %0d cycles, bound %0d (half captured at %0d)", c, latency, LATENCY_BOUND, head.latency_start));
        if (head.from_empty && last_capture_edge == head.latency_start) begin
          empty_latency_checks++;
          if (latency != LATENCY_EMPTY)
            fail($sformatf("channel %0d first beat after %0d cycles from an empty block, expected %0d", c, latency, LATENCY_EMPTY));
        end
      end
    end
    if (ready) begin
      void'(model.expected[c].pop_front());
      head_seen[c] = 1'b0;
      if (head.side[11])
        returns[c]++;
      beats_moved++;
      channel_moves[c]++;
      channel_last_move[c] = core_edge;
      held_moved += head.side[12];
      fec_moved += head.side[13];
      last_any_move_edge = core_edge;
      ready_since_move[c] = 1'b1;
      if (c == stream_channel) begin
        if (stream_first < 0)
          stream_first = core_edge;
        stream_last = core_edge;
        stream_count++;
      end
      if (window_open && phase_at(core_edge) >= 0)
        phase_beats[phase_at(core_edge)]++;
    end
    waiting_move[c] = !ready;
  endfunction

  function automatic void check_latency_deadlines();
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.expected[c].size() == 0 || head_seen[c])
        continue;
      if (model.expected[c][0].latency_start >= 0 && !model.expected[c][0].waiting
          && enabled_from(c, model.expected[c][0].latency_start, model.expected[c][0].latency_start + LATENCY_BOUND - 1)
          && core_edge - 1 - model.expected[c][0].latency_start >= LATENCY_BOUND + 1) begin
        fail($sformatf("channel %0d first beat of the half captured at %0d not presented within %0d cycles",
                       c, model.expected[c][0].latency_start, LATENCY_BOUND));
        latency_checks++;
        latency_by_channel[c]++;
        latency_last[c] = LATENCY_BOUND + 1;
        latency_last_start[c] = model.expected[c][0].latency_start;
        latency_worst = LATENCY_BOUND + 1 > latency_worst ? LATENCY_BOUND + 1 : latency_worst;
        model.expected[c][0].latency_start = -1;
      end
    end
  endfunction

  function automatic int phase_at(longint sample);
    for (int phase = 0; phase < PHASES; phase++)
      if (sample >= phase_start[phase] && sample < phase_end[phase])
        return phase;
    return -1;
  endfunction

  function automatic void capture_beat();
    phy_beat_t beat;
    bit [3:0] idle;
    bit block_empty;
    outcome_t outcome;
    last_capture_edge = core_edge;
    beat.data = phy_data;
    beat.half = phy_half;
    beat.seq = phy_seq;
    beat.payload = phy_type;
    beat.fec = phy_fec;
    beat.uncorrectable = phy_uncorrectable;
    beat.crc = phy_crc;
    for (int c = 0; c < CHANNELS; c++)
      idle[c] = model.all_presentable_moved(c) && ready_since_move[c] && core_edge - link_up_edge > 4;
    block_empty = model.empty() && core_edge - previous_capture_edge >= 12 && core_edge - last_any_move_edge >= 2
                  && idle == 4'hF && core_edge - link_up_edge > 20;
    outcome = model.process(beat, core_edge, idle, block_empty);
    outcome_count[outcome]++;
    if (watch_from >= 0 && core_edge >= watch_from && outcome == OUTCOME_ACCEPTED && model.needs(beat) != 0)
      payload_captures.push_back(core_edge);
    if (core_edge >= trace_from && core_edge <= trace_to)
      $display("trace %0d: captured seq %0d half %0d fec %b unc %b type %b: %s, tracker %0d expects %0d.%0d",
               core_edge, beat.seq, beat.half, beat.fec, beat.uncorrectable, beat.payload, outcome.name(), model.state,
               model.expected_flit, model.expected_half);
    if (outcome == OUTCOME_BAD_CRC)
      last_bad_crc_edge = core_edge;
    if (window_open && phase_at(core_edge) >= 0) begin
      phase_halves[phase_at(core_edge)]++;
      if (outcome == OUTCOME_ACCEPTED && beat.payload && beat.data[0] | beat.data[128] | beat.data[256] | beat.data[384]
          | beat.data[512] | beat.data[640] | beat.data[768] | beat.data[896])
        phase_payload[phase_at(core_edge)]++;
    end
  endfunction


  function automatic void core_sample();
    // follow the reset port through the two-flop synchronizer
    if (!core_rst_n) begin
      core_high_count = 0;
      if (core_low_count < 3)
        core_low_count++;
      if (core_low_count == 3 && !core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edge = core_edge;
      end
    end else begin
      core_low_count = 0;
      if (core_in_reset && core_high_count < 3) begin
        core_high_count++;
        if (core_high_count == 3) begin
          core_end_edge = core_edge;
          core_in_reset = 1'b0;
        end
      end
    end
    if (!core_checks_on && core_reset_edge >= 0 && core_edge > core_reset_edge)
      core_checks_on = 1'b1;
    if (!core_checks_on)
      return;

    check_link_ready();

    // follow the link state
    if (tx_link_ready !== 1'b1) begin
      if (link_sampled || !link_seen_low)
        link_fall();
      link_sampled = 1'b0;
      check_quiet_outputs();
      return;
    end
    if (!link_sampled) begin
      link_sampled = 1'b1;
      link_up_edge = core_edge;
    end

    // no beat in the 64 edges after the last one in WAIT_FEC
    if (!phy_valid && model.state == STATE_WAIT_FEC && core_edge - last_capture_edge == FEC_TIMEOUT) begin
      model.fec_timeout(last_capture_edge);
      fec_timeouts++;
      timeout_request = model.replay_requests_total;
    end

    check_credits();
    check_pulses();
    for (int c = 0; c < CHANNELS; c++)
      check_channel(c);
    check_latency_deadlines();
    if (phy_valid) begin
      capture_beat();
      previous_capture_edge = core_edge;
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    core_sample();
  end

  // print the ports every cycle between +trace_from and +trace_to

  always @(posedge core_clk) begin : tracer
    if (core_edge >= trace_from && core_edge <= trace_to)
      $display("trace %0d: phy %b half %b seq %0d type %b fec %b unc %b | valid %b ready %b | side %h %h %h %h | credit %b pool %b ack %b %0d replay %b %0d | link %b",
               core_edge, phy_valid, phy_half, phy_seq, phy_type, phy_fec, phy_uncorrectable, channel_valid, channel_ready,
               ch_req_side, ch_wrh_side, ch_wrd_side, ch_io_side, tx_credit, tx_pool_credit, tx_ack, tx_ack_seq,
               tx_replay, tx_replay_seq, tx_link_ready);
  end

  // AXI4-Lite checks

  bit write_outstanding = 1'b0;
  longint write_accept_edge = 0;
  bit [1:0] write_expected_response = '0;
  bit read_outstanding = 1'b0;
  longint read_accept_edge = 0;
  bit [1:0] read_expected_response = '0;
  bit [31:0] read_expected_data = '0;
  bit read_exact = 1'b0;
  bit [31:0] read_previous_data = '0;
  bit [11:0] axi_araddr_held = '0;
  longint write_accept_core_edge = 0;
  longint read_accept_core_edge = 0;

  function automatic bit register_mapped(bit [11:0] address);
    case ({address[11:2], 2'b00})
      12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
      12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit [31:0] register_value(bit [11:0] address, output bit exact);
    bit [11:0] offset;
    offset = {address[11:2], 2'b00};
    exact = 1'b1;
    case (offset)
      12'h000: return ID_VALUE;
      12'h004: return {28'b0, shadow_enable};
      12'h010, 12'h014, 12'h018, 12'h01C: return 32'(shadow_limit[(offset - 12'h010) >> 2]);
      12'h020: return 32'(shadow_limit[4]);
      default: begin
        exact = !register_mapped(address);
        return '0;
      end
    endcase
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [11:0] offset;
    offset = {address[11:2], 2'b00};
    case (offset)
      12'h004: if (strobe[0]) set_enable(data[3:0], core_edge + 2, core_edge + 2);
      12'h010, 12'h014, 12'h018, 12'h01C:
        if (strobe[0]) set_limit((offset - 12'h010) >> 2, clamp_channel_limit(data[6:0]), core_edge + 2, core_edge + 2);
      12'h020: if (strobe[0]) set_limit(4, clamp_pool_limit(data[7:0]), core_edge + 2, core_edge + 2);
      12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054:
        if (strobe[0] || strobe[1])
          model.clear_counter((offset - 12'h040) >> 2, core_edge + 1);
      default: ;
    endcase
  endfunction

  // readies that the slave may show at the next edge
  localparam int RULE_NONE = 0;
  localparam int RULE_DUE = 1;

  // kinds of edge that set a rule
  localparam int EDGE_PLAIN = 0;
  localparam int EDGE_RESPONSE_TAKEN = 1;
  localparam int EDGE_RESET_END = 2;
  localparam int EDGE_ABANDONED = 3;

  int write_ready_rule = RULE_NONE;
  int read_ready_rule = RULE_NONE;
  int write_rule_edge = EDGE_PLAIN;
  int read_rule_edge = EDGE_PLAIN;
  longint write_ready_checks = 0;
  longint read_ready_checks = 0;
  bit write_dropped = 1'b0;
  bit read_dropped = 1'b0;
  bit write_abandoned = 1'b0;
  bit read_abandoned = 1'b0;
  longint reset_writes = 0;
  longint reset_reads = 0;
  longint response_taken_checks = 0;
  longint reset_end_checks = 0;
  longint abandoned_waiting_checks = 0;
  longint abandoned_released_checks = 0;
  bit ready_rules_required = 1'b0;

  // A response still counts as waiting at the edge at which its ready input takes it, so the readies stay
  // low after that edge even when it samples the next valid inputs. The end of a cfg reset samples the
  // valid inputs like any other edge.
  function automatic int next_ready_rule(bit valid, bit ready, bit waiting, bit handshake, bit reset_ending, output int edge_kind);
    edge_kind = EDGE_PLAIN;
    if (!valid || ready)
      return RULE_NONE;
    if (waiting && handshake)
      edge_kind = EDGE_RESPONSE_TAKEN;
    else if (reset_ending)
      edge_kind = EDGE_RESET_END;
    return waiting ? RULE_NONE : RULE_DUE;
  endfunction

  // A response that the cfg reset abandoned keeps the readies of its kind low through the first edge at
  // which its ready input is high. The fourth low sample clears it, after the readies have fallen.
  function automatic int reset_ready_rule(bit valid, bit ready, bit dropped, bit waiting, output int edge_kind);
    edge_kind = EDGE_PLAIN;
    if (!valid || ready)
      return RULE_NONE;
    if (dropped)
      edge_kind = EDGE_ABANDONED;
    return waiting ? RULE_NONE : RULE_DUE;
  endfunction

  function automatic string ready_edge_text(int edge_kind);
    case (edge_kind)
      EDGE_RESPONSE_TAKEN: return " after the edge that took the response and sampled the next valid inputs";
      EDGE_RESET_END: return " after the edge that ended the cfg reset";
      EDGE_ABANDONED: return " after an edge of the cfg reset with an abandoned response";
      default: return "";
    endcase
  endfunction

  function automatic void check_ready_rule(string names, int rule, int edge_kind, bit ready, bit valid);
    case (edge_kind)
      EDGE_RESPONSE_TAKEN: response_taken_checks++;
      EDGE_RESET_END: reset_end_checks++;
      EDGE_ABANDONED:
        if (rule == RULE_DUE)
          abandoned_released_checks++;
        else
          abandoned_waiting_checks++;
      default: ;
    endcase
    if (ready && rule == RULE_NONE && edge_kind == EDGE_PLAIN)
      fail($sformatf("%s high without its valid inputs at the previous edge, with the readies low and no response waiting", names));
    else if (ready && rule == RULE_NONE)
      fail($sformatf("%s raised%s, expected low", names, ready_edge_text(edge_kind)));
    if (!ready && rule == RULE_DUE && edge_kind == EDGE_PLAIN)
      fail($sformatf("%s not raised at the edge after its valid inputs were sampled with no response waiting", names));
    else if (!ready && rule == RULE_DUE)
      fail($sformatf("%s not raised%s, expected high", names, ready_edge_text(edge_kind)));
    if (ready && !valid && !cfg_in_reset)
      fail($sformatf("testbench master withdrew its valid inputs before %s", names));
  endfunction

  // compare the responses on the port just before an assertion abandons them
  function automatic void check_presented_responses();
    if (!cfg_checks_on || cfg_in_reset)
      return;
    if (write_outstanding && axi_bvalid !== 1'b1)
      fail("write response not presented when cfg_rst_n was asserted");
    else if (!write_outstanding && axi_bvalid !== 1'b0)
      fail("bvalid without an accepted write when cfg_rst_n was asserted");
    else if (write_outstanding && axi_bresp !== write_expected_response)
      fail($sformatf("bresp %b when cfg_rst_n was asserted, expected %b", axi_bresp, write_expected_response));
    if (read_outstanding && axi_rvalid !== 1'b1)
      fail("read response not presented when cfg_rst_n was asserted");
    else if (!read_outstanding && axi_rvalid !== 1'b0)
      fail("rvalid without an accepted read when cfg_rst_n was asserted");
    else if (read_outstanding && (axi_rresp !== read_expected_response || read_exact && axi_rdata !== read_expected_data))
      fail($sformatf("read of %h answered %b %h when cfg_rst_n was asserted, expected %b %h", axi_araddr_held, axi_rresp, axi_rdata,
                     read_expected_response, read_expected_data));
  endfunction

  // Take every handshake that the ports show up to the third low sample, as the slave does. Its write
  // takes effect, and no response is presented.
  function automatic void cfg_reset_sample(bit third_low);
    bit write_ready;
    bit read_ready;
    bit write_waiting;
    bit read_waiting;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail($sformatf("bvalid, rvalid %b%b at a cfg_clk edge during the cfg reset", axi_bvalid, axi_rvalid));
    if (axi_awready !== axi_wready)
      fail("awready and wready differ during the cfg reset");
    write_ready = axi_awready === 1'b1 && axi_wready === 1'b1;
    read_ready = axi_arready === 1'b1;
    if (cfg_readies_off) begin
      if (write_ready || read_ready)
        fail($sformatf("awready, wready, arready %b%b%b after the third cfg_clk edge at which cfg_rst_n was sampled low",
                       axi_awready, axi_wready, axi_arready));
      return;
    end

    // readies and handshakes before the readies fall
    check_ready_rule("awready and wready", write_ready_rule, write_rule_edge, write_ready, axi_awvalid && axi_wvalid);
    check_ready_rule("arready", read_ready_rule, read_rule_edge, read_ready, axi_arvalid);

    // release an abandoned response after the edge that sees its ready input high
    write_waiting = write_abandoned;
    read_waiting = read_abandoned;
    if (axi_bready === 1'b1)
      write_abandoned = 1'b0;
    if (axi_rready === 1'b1)
      read_abandoned = 1'b0;

    if (read_ready && axi_arvalid) begin
      read_accept_edge = cfg_edge;
      read_accept_core_edge = core_edge;
      read_dropped = 1'b1;
      read_abandoned = 1'b1;
      reset_reads++;
    end
    if (write_ready && axi_awvalid && axi_wvalid) begin
      write_accept_edge = cfg_edge;
      write_accept_core_edge = core_edge;
      write_dropped = 1'b1;
      write_abandoned = 1'b1;
      reset_writes++;
      apply_write(axi_awaddr, axi_wdata, axi_wstrb);
    end
    if (third_low) begin
      cfg_readies_off = 1'b1;
      write_ready_rule = RULE_NONE;
      read_ready_rule = RULE_NONE;
      write_rule_edge = EDGE_PLAIN;
      read_rule_edge = EDGE_PLAIN;
    end else begin
      write_ready_rule = reset_ready_rule(axi_awvalid && axi_wvalid, write_ready, write_dropped, write_waiting, write_rule_edge);
      read_ready_rule = reset_ready_rule(axi_arvalid, read_ready, read_dropped, read_waiting, read_rule_edge);
    end
  endfunction

  function automatic void cfg_sample();
    bit write_waiting;
    bit read_waiting;
    bit b_handshake;
    bit r_handshake;
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit write_ready;
    bit read_ready;
    bit reset_ending;
    bit third_low;
    bit [31:0] value;
    bit exact;

    // follow the reset port: readies at the third low sample, the other registers at the fourth
    reset_ending = 1'b0;
    third_low = 1'b0;
    if (!cfg_rst_n) begin
      cfg_high_count = 0;
      if (!cfg_in_reset) begin
        cfg_in_reset = 1'b1;
        write_dropped = write_outstanding;
        read_dropped = read_outstanding;
        write_abandoned = write_outstanding;
        read_abandoned = read_outstanding;
      end
      if (cfg_low_count < 4)
        cfg_low_count++;
      if (cfg_low_count == 3 && !cfg_readies_off) begin
        third_low = 1'b1;
        cfg_ready_core_edge = core_edge;
      end
      if (cfg_low_count == 4 && !cfg_held) begin
        cfg_held = 1'b1;
        cfg_reset_edge = cfg_edge;
        cfg_reset_core_edge = core_edge;
        write_abandoned = 1'b0;
        read_abandoned = 1'b0;
        shadow_cfg_reset();
      end
    end else begin
      cfg_low_count = 0;
      if (cfg_in_reset && cfg_high_count < 3) begin
        cfg_high_count++;
        if (cfg_high_count == 3) begin
          cfg_in_reset = 1'b0;
          cfg_readies_off = 1'b0;
          cfg_held = 1'b0;
          cfg_end_edge = cfg_edge;
          write_dropped = 1'b0;
          read_dropped = 1'b0;
          reset_ending = 1'b1;
        end
      end
    end
    if (!cfg_checks_on && cfg_reset_edge >= 0)
      cfg_checks_on = 1'b1;
    if (!cfg_checks_on) begin
      if (third_low)
        cfg_readies_off = 1'b1;
      return;
    end
    if (cfg_in_reset) begin
      cfg_reset_sample(third_low);
      return;
    end

    // write response
    write_waiting = write_outstanding;
    b_handshake = axi_bvalid && axi_bready;
    if (write_outstanding && cfg_edge > write_accept_edge) begin
      if (axi_bvalid !== 1'b1)
        fail("write response not presented from the edge after acceptance, or withdrawn before bready");
      else if (axi_bresp !== write_expected_response)
        fail($sformatf("bresp %b, expected %b", axi_bresp, write_expected_response));
    end else if (axi_bvalid !== 1'b0) begin
      fail("bvalid without an accepted write");
    end
    if (b_handshake)
      write_outstanding = 1'b0;

    // write readies, raised for one cycle
    if (axi_awready !== axi_wready)
      fail("awready and wready were not raised together");
    write_ready = axi_awready === 1'b1 && axi_wready === 1'b1;
    check_ready_rule("awready and wready", write_ready_rule, write_rule_edge, write_ready, axi_awvalid && axi_wvalid);
    aw_handshake = axi_awvalid && axi_awready;
    w_handshake = axi_wvalid && axi_wready;

    // read response, before this edge's write takes effect
    read_waiting = read_outstanding;
    r_handshake = axi_rvalid && axi_rready;
    if (read_outstanding && cfg_edge > read_accept_edge) begin
      if (axi_rvalid !== 1'b1) begin
        fail("read response not presented from the edge after acceptance, or withdrawn before rready");
      end else begin
        if (axi_rresp !== read_expected_response)
          fail($sformatf("rresp %b, expected %b", axi_rresp, read_expected_response));
        if (read_exact && axi_rdata !== read_expected_data)
          fail($sformatf("read of %h returned %h, expected %h", axi_araddr_held, axi_rdata, read_expected_data));
        if (cfg_edge > read_accept_edge + 1 && axi_rdata !== read_previous_data)
          fail("rdata changed while the response waited");
      end
      read_previous_data = axi_rdata;
    end else if (axi_rvalid !== 1'b0) begin
      fail("rvalid without an accepted read");
    end
    if (r_handshake)
      read_outstanding = 1'b0;

    // read ready, raised for one cycle
    read_ready = axi_arready === 1'b1;
    check_ready_rule("arready", read_ready_rule, read_rule_edge, read_ready, axi_arvalid);
    ar_handshake = axi_arvalid && axi_arready;
    if (ar_handshake) begin
      if (read_waiting && !r_handshake)
        fail("read accepted while a read response was waiting");
      if (read_ready_rule == RULE_DUE)
        read_ready_checks++;
      read_outstanding = 1'b1;
      read_accept_edge = cfg_edge;
      read_accept_core_edge = core_edge;
      read_expected_data = register_value(axi_araddr, exact);
      read_exact = exact;
      read_expected_response = register_mapped(axi_araddr) ? 2'b00 : 2'b10;
      axi_araddr_held = axi_araddr;
    end
    read_ready_rule = next_ready_rule(axi_arvalid, read_ready, read_waiting, r_handshake, reset_ending, read_rule_edge);

    // write acceptance
    if (aw_handshake && w_handshake) begin
      if (write_waiting && !b_handshake)
        fail("write accepted while a write response was waiting");
      if (write_ready_rule == RULE_DUE)
        write_ready_checks++;
      write_outstanding = 1'b1;
      write_accept_edge = cfg_edge;
      write_accept_core_edge = core_edge;
      write_expected_response = register_mapped(axi_awaddr) ? 2'b00 : 2'b10;
      apply_write(axi_awaddr, axi_wdata, axi_wstrb);
    end
    write_ready_rule = next_ready_rule(axi_awvalid && axi_wvalid, write_ready, write_waiting, b_handshake, reset_ending, write_rule_edge);
  endfunction

  always @(posedge cfg_clk) begin : cfg_monitor
    cfg_sample();
  end

  // responses and readies between edges during the cfg reset
  always @(posedge axi_bvalid or posedge axi_rvalid) begin : response_monitor
    if (cfg_checks_on && (!cfg_rst_n || cfg_in_reset))
      fail($sformatf("bvalid, rvalid rose to %b%b during the cfg reset", axi_bvalid, axi_rvalid));
  end

  always @(posedge axi_awready or posedge axi_wready or posedge axi_arready) begin : ready_monitor
    if (cfg_checks_on && cfg_in_reset && cfg_readies_off)
      fail($sformatf("awready, wready, arready rose to %b%b%b after the third cfg_clk edge at which cfg_rst_n was sampled low",
                     axi_awready, axi_wready, axi_arready));
  end

  // pass-through

  bit [575:0] fabric_history[4];

  function automatic void drive_fabric_word();
    for (int i = 0; i < 8; i++)
      noc_in_data[64 * i +: 64] = random64();
    noc_in_ctrl = random64();
  endfunction

  initial begin : fabric_first_word
    #(0.1ns);
    drive_fabric_word();
  end

  always @(negedge noc_clk) begin : fabric_driver
    drive_fabric_word();
  end

  always @(posedge noc_clk) begin : fabric_checker
    if (noc_edge >= 3) begin
      if ({noc_out_ctrl, noc_out_data} !== fabric_history[(noc_edge - 2) % 4])
        fail($sformatf("noc_out at noc edge %0d is not noc_in of edge %0d", noc_edge, noc_edge - 2));
      if (noc_edge == noc_report_edge)
        note($sformatf("fabric word of noc edge %0d arrived two edges later", noc_edge - 2));
    end
    fabric_history[noc_edge % 4] = {noc_in_ctrl, noc_in_data};
  end

  // AXI4-Lite master

  bit axi_abandoned = 1'b0;
  bit axi_keep_valid = 1'b0;

  task automatic axi_drive_point(bit immediate);
    if (!immediate)
      @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  // Wait for an edge at which the slave shows the handshake. A master that is reset with the slave drops
  // its valid inputs after the first edge at which it samples cfg_rst_n low, and one that keeps them
  // waits through the reset.
  task automatic axi_wait_ready(bit write, output bit taken);
    int edges;
    edges = 0;
    taken = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (write ? axi_awready === 1'b1 && axi_wready === 1'b1 : axi_arready === 1'b1) begin
        taken = 1'b1;
        return;
      end
      if (!cfg_rst_n && !axi_keep_valid)
        return;
      if (!cfg_in_reset)
        edges++;
      if (edges > 64) begin
        fail($sformatf("%s of %h never accepted", choose_text(write, "write", "read"), write ? axi_awaddr : axi_araddr));
        return;
      end
    end
  endtask

  // Wait for the response, which a cfg reset abandons.
  task automatic axi_wait_response(bit write, output bit answered);
    int edges;
    edges = 0;
    answered = 1'b0;
    while (edges < 64) begin
      @(posedge cfg_clk);
      if (write ? axi_bvalid === 1'b1 && axi_bready === 1'b1 : axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        answered = 1'b1;
        return;
      end
      if (!cfg_rst_n || cfg_in_reset)
        return;
      edges++;
    end
    fail($sformatf("no response to the %s of %h", choose_text(write, "write", "read"), write ? axi_awaddr : axi_araddr));
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response, input bit immediate = 1'b0);
    bit done;
    axi_abandoned = 1'b0;
    response = 2'b11;
    axi_drive_point(immediate);
    axi_awaddr = address;
    axi_awprot = 3'(random_below(8));
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    axi_wait_ready(1'b1, done);
    @(negedge core_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'(random64());
    if (done)
      axi_wait_response(1'b1, done);
    if (done)
      response = axi_bresp;
    else
      axi_abandoned = 1'b1;
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response, input bit immediate = 1'b0);
    bit done;
    axi_abandoned = 1'b0;
    data = '0;
    response = 2'b11;
    axi_drive_point(immediate);
    axi_araddr = address;
    axi_arprot = 3'(random_below(8));
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    axi_wait_ready(1'b0, done);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    if (done)
      axi_wait_response(1'b0, done);
    if (done) begin
      data = axi_rdata;
      response = axi_rresp;
    end else begin
      axi_abandoned = 1'b1;
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    axi_write(address, data, strobe, response);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
  endtask

  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_LIMIT = 12'h010;
  localparam bit [11:0] ADDRESS_POOL = 12'h020;
  localparam bit [11:0] ADDRESS_COUNTER = 12'h040;

  string counter_names[6] = '{"CRC_ERRORS", "UNCORRECTABLE", "REPLAYS", "DISCARDS", "SEQ_ERRORS", "CREDIT_ERRORS"};

  // compare every counter and STATUS with the model while the block is quiet
  task automatic check_counters(string when);
    bit [31:0] value;
    for (int i = 0; i < 6; i++) begin
      read_register(ADDRESS_COUNTER + 12'(4 * i), value);
      if (value !== {16'b0, model.counter(i)})
        fail($sformatf("%s reads %0d %s, model %0d", counter_names[i], value, when, model.counter(i)));
    end
    read_register(ADDRESS_STATUS, value);
    if (value !== model.status(tx_link_ready === 1'b1))
      fail($sformatf("STATUS reads %h %s, model %h", value, when, model.status(tx_link_ready === 1'b1)));
    note($sformatf("counters %s: crc %0d, uncorrectable %0d, replays %0d, discards %0d, sequence %0d, credit %0d, STATUS %h",
                   when, model.crc_errors, model.uncorrectable_beats, model.replays, model.discards, model.sequence_errors,
                   model.credit_errors, value));
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 6; i++)
      write_register(ADDRESS_COUNTER + 12'(4 * i), 32'(random64()));
  endtask

  // test procedures

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // wait until the transmitter is done, every reply has come and, when asked, every beat has moved
  task automatic wait_quiet(bit drained, int limit = 20000);
    int cycles;
    cycles = 0;
    while (!(tx_idle() && core_edge - tx_last_capture >= 24 && model.acks.size() == 0 && model.replay_requests.size() == 0
             && (!drained || model.empty()))) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("no quiet after %0d cycles: %0d beats, %0d acks, %0d replays outstanding, %0d to send",
                       limit, model.expected[0].size() + model.expected[1].size() + model.expected[2].size() + model.expected[3].size(),
                       model.acks.size(), model.replay_requests.size(), tx_send_queue.size() + tx_script.size()));
        return;
      end
    end
    @(posedge core_clk);
  endtask

  task automatic wait_link_up();
    int cycles;
    cycles = 0;
    while (!(link_sampled && core_checks_on)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 100) begin
        fail("tx_link_ready never rose");
        return;
      end
    end
  endtask

  // wait until the transmitter holds exactly the credits that the limits allow
  task automatic check_credits_settle(string when);
    int cycles;
    bit settled;
    cycles = 0;
    settled = 1'b0;
    while (!settled && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
      settled = tx_pool_holds == shadow_limit[4];
      for (int c = 0; c < CHANNELS; c++)
        if (tx_holds[c] != shadow_limit[c])
          settled = 1'b0;
    end
    wait_cycles(8);
    settled = tx_pool_holds == shadow_limit[4];
    for (int c = 0; c < CHANNELS; c++)
      if (tx_holds[c] != shadow_limit[c])
        settled = 1'b0;
    if (!settled)
      fail($sformatf("credits %s: transmitter holds %0d %0d %0d %0d and %0d pool, limits %0d %0d %0d %0d and %0d", when,
                     tx_holds[0], tx_holds[1], tx_holds[2], tx_holds[3], tx_pool_holds,
                     shadow_limit[0], shadow_limit[1], shadow_limit[2], shadow_limit[3], shadow_limit[4]));
    else
      note($sformatf("credits %s: transmitter holds %0d %0d %0d %0d and %0d pool, as the limits allow", when,
                     tx_holds[0], tx_holds[1], tx_holds[2], tx_holds[3], tx_pool_holds));
  endtask

  // Pick a point in a clock cycle for a reset assertion. A quarter of the points lie within 20 ps after
  // the edge and a quarter within 20 ps before the next one. None lies on a core_clk edge, to avoid a race.
  function automatic real assert_delay(int cycles);
    real delay;
    case (random_below(4))
      0: delay = 0.002 + 0.018 * random_fraction();
      1: delay = cycles * period_ns - 0.002 - 0.018 * random_fraction();
      default: delay = cycles * period_ns * (0.02 + 0.96 * random_fraction());
    endcase
    if (cycles == 2 && delay > period_ns - 0.002 && delay < period_ns + 0.002)
      delay = period_ns + 0.003;
    return delay;
  endfunction

  longint axi_drop_checks = 0;
  longint axi_drop_high = 0;
  longint axi_ready_high = 0;

  // check that the AXI4-Lite valid outputs fall with the assertion itself
  task automatic assert_cfg_port();
    bit [1:0] valids;
    check_presented_responses();
    valids = {axi_bvalid, axi_rvalid};
    axi_drop_checks++;
    if (valids != 2'b0)
      axi_drop_high++;
    if (axi_awready === 1'b1 || axi_arready === 1'b1)
      axi_ready_high++;
    cfg_rst_n = 1'b0;
    #(0.001ns);
    if ({axi_bvalid, axi_rvalid} !== 2'b0)
      fail($sformatf("AXI4-Lite bvalid, rvalid %b 1 ps after cfg_rst_n was asserted (%b before)", {axi_bvalid, axi_rvalid}, valids));
  endtask

  // hold cfg_rst_n low for four to six cfg_clk cycles
  task automatic hold_cfg_reset();
    int cycles;
    assert_cfg_port();
    cycles = 4 + random_below(3);
    #((2 * cycles * period_ns - 0.001) * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  // assert core_rst_n between two edges and release it the same distance from an edge
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(assert_delay(1) * 1ns);
    core_rst_n = 1'b0;
    note($sformatf("core_rst_n asserted for %0d cycles", cycles));
    #((cycles * period_ns) * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles);
    real delay;
    @(posedge cfg_clk);
    delay = assert_delay(2);
    #(delay * 1ns);
    assert_cfg_port();
    note($sformatf("cfg_rst_n asserted for %0d cfg cycles", cycles));
    #((2 * cycles * period_ns - 0.001) * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets(int core_cycles);
    @(posedge cfg_clk);
    #(assert_delay(2) * 1ns);
    core_rst_n = 1'b0;
    assert_cfg_port();
    note($sformatf("both resets asserted for %0d core cycles", core_cycles));
    #((core_cycles * period_ns - 0.001) * 1ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // wait for the end of the core reset and check that the first half after it is taken
  task automatic expect_first_half();
    int cycles;
    tx_script.push_front(request_idle());
    cycles = 0;
    while (!(link_sampled && tx_first_capture_after_link >= 0) && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    if (tx_first_capture_after_link != core_end_edge + 2)
      fail($sformatf("first half captured at %0d, the first cycle with tx_link_ready high ends at %0d", tx_first_capture_after_link, core_end_edge + 2));
    else
      note($sformatf("half presented in the first cycle of tx_link_ready, captured at %0d", tx_first_capture_after_link));
  endtask

  task automatic power_up(int core_cycles, int cfg_cycles);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(((cfg_cycles * 2 + 0.25) * period_ns) * 1ns);
    cfg_rst_n = 1'b1;
    if (core_cycles > cfg_cycles * 2)
      #(((core_cycles - cfg_cycles * 2) * period_ns) * 1ns);
    core_rst_n = 1'b1;
    wait_link_up();
    note("link up");
  endtask

  task automatic restore_defaults();
    bit [31:0] value;
    write_register(ADDRESS_CTRL, 32'hF);
    for (int c = 0; c < CHANNELS; c++)
      write_register(ADDRESS_LIMIT + 12'(4 * c), 32'd64);
    write_register(ADDRESS_POOL, 32'd252);
  endtask

  task automatic finish_test();
    traffic_mode = MODE_OFF;
    tx_hold = 1'b0;
    tx_phase = -1;
    tx_skip_percent = 0;
    set_ready_all(READY_ON, 100);
    restore_defaults();
    wait_quiet(1'b1);
    check_counters("at the end");
    check_credits_settle("at the end");
    for (int c = 0; c < CHANNELS; c++)
      if (model.expected[c].size() != 0)
        fail($sformatf("channel %0d has %0d beats that never came", c, model.expected[c].size()));
    if (model.acks.size() != 0 || model.replay_requests.size() != 0)
      fail("acks or replay requests never came");
    note($sformatf("outcomes: %0d accepted, %0d overruns, %0d bad CRC, %0d discarded, %0d sequence errors, %0d uncorrectable",
                   outcome_count[OUTCOME_ACCEPTED], outcome_count[OUTCOME_OVERRUN], outcome_count[OUTCOME_BAD_CRC],
                   outcome_count[OUTCOME_DISCARDED], outcome_count[OUTCOME_SEQUENCE_ERROR], outcome_count[OUTCOME_UNCORRECTABLE]));
    note($sformatf("%0d beats moved, %0d of them held and %0d from corrected copies", beats_moved, held_moved, fec_moved));
    note($sformatf("cycles without a beat while one had waited 12 cycles: %0d %0d %0d %0d", stall_cycles[0], stall_cycles[1],
                   stall_cycles[2], stall_cycles[3]));
    if (latency_checks != 0)
      note($sformatf("%0d idle-channel latencies checked (%0d %0d %0d %0d per channel, %0d after a held message, %0d from an empty block), worst %0d",
                     latency_checks, latency_by_channel[0], latency_by_channel[1], latency_by_channel[2], latency_by_channel[3],
                     held_latency_checks, empty_latency_checks, latency_worst));
    note($sformatf("%0d writes and %0d reads accepted at the edge after their readies were raised", write_ready_checks,
                   read_ready_checks));
    note($sformatf("ready rule checked %0d times after a response was taken, %0d after the end of a cfg reset and %0d after a cfg reset edge with an abandoned response (%0d still waiting, %0d released)",
                   response_taken_checks, reset_end_checks, abandoned_waiting_checks + abandoned_released_checks, abandoned_waiting_checks,
                   abandoned_released_checks));
    if (ready_rules_required && (response_taken_checks == 0 || reset_end_checks == 0 || abandoned_waiting_checks == 0 || abandoned_released_checks == 0))
      fail("the AXI4-Lite ready rule was not checked after every kind of edge, or not with both outcomes for an abandoned response");
    note($sformatf("%0d tx_ack and %0d tx_replay pulses at their load edge, %0d of the replays after a WAIT_FEC timeout", acks_on_edge,
                   replays_on_edge + timeout_replays_on_edge, timeout_replays_on_edge));
    if (axi_drop_checks != 0)
      note($sformatf("%0d cfg_rst_n assertions checked for the AXI4-Lite outputs, %0d of them with a response and %0d with a ready high",
                     axi_drop_checks, axi_drop_high, axi_ready_high));
    if (reset_writes + reset_reads != 0)
      note($sformatf("%0d writes and %0d reads taken during a cfg reset, before the readies fell", reset_writes, reset_reads));
    if (status_reset_checks != 0)
      note($sformatf("%0d STATUS reads compared with the live value after a single reset", status_reset_checks));
    note($sformatf("test %s done with %0d errors so far", test_name, error_count));
    if (test_list.size() != 0)
      return;

    // end the run after its last test
    if (latency_checks != 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE cycles %0d", core_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
    $finish;
  endtask

  // tests

  function automatic error_plan_t plan_of(bit [1:0] raw_bad, bit [1:0] fec_mode, bit [1:0] copy_bad = 2'b00);
    error_plan_t plan;
    plan = '0;
    plan.raw_bad = raw_bad;
    plan.fec_mode = fec_mode;
    plan.copy_bad = copy_bad;
    return plan;
  endfunction

  function automatic flit_request_t request_random(int fill = 100);
    return request_of(layout_random(fill, 4'hF), layout_random(fill, 4'hF));
  endfunction

  function automatic flit_request_t request_with_plan(error_plan_t plan, int fill = 100);
    flit_request_t request;
    request = request_random(fill);
    request.plan = plan;
    return request;
  endfunction

  function automatic void set_random_errors(int raw_bad, int lost, int uncorrectable, int copy_bad, int no_copy, int fec_clean);
    random_raw_bad = raw_bad;
    random_lost = lost;
    random_uncorrectable = uncorrectable;
    random_copy_bad = copy_bad;
    random_no_copy = no_copy;
    random_fec_clean = fec_clean;
  endfunction

  // send two clean idle flits so that a lost or unanswered flit ends in a replay
  task automatic flush_tracker();
    traffic_mode = MODE_OFF;
    wait_cycles(4);
    tx_script.push_back(request_idle());
    tx_script.push_back(request_idle());
  endtask

  task automatic wait_paused();
    int cycles;
    cycles = 0;
    while (!tx_paused && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!tx_paused)
      fail("the transmitter never reached its pause");
    wait_cycles(4);
  endtask

  task automatic check_status(string when);
    bit [31:0] value;
    read_register(ADDRESS_STATUS, value);
    if (value !== model.status(tx_link_ready === 1'b1))
      fail($sformatf("STATUS reads %h %s, model %h", value, when, model.status(tx_link_ready === 1'b1)));
    else
      note($sformatf("STATUS %h %s", value, when));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // hold the core in reset while the limits are programmed, then bring the link up
  task automatic relink_with_limits(int channel_limits[4], int pool_limit);
    fork
      core_reset(64);
      begin
        wait_cycles(3);
        for (int c = 0; c < CHANNELS; c++)
          write_register(ADDRESS_LIMIT + 12'(4 * c), 32'(channel_limits[c]));
        write_register(ADDRESS_POOL, 32'(pool_limit));
      end
    join
    wait_link_up();
    if (write_accept_core_edge > core_end_edge)
      fail($sformatf("the limits were written at edge %0d, after the core reset ended at %0d", write_accept_core_edge, core_end_edge));
  endtask

  task automatic check_channel_settle(int channel, string when);
    int cycles;
    cycles = 0;
    while (tx_holds[channel] != shadow_limit[channel] && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_cycles(4);
    if (tx_holds[channel] != shadow_limit[channel])
      fail($sformatf("channel %0d credits %s: transmitter holds %0d, limit %0d", channel, when, tx_holds[channel], shadow_limit[channel]));
  endtask

  // sustained workload

  function automatic real rate_gbps(longint bytes, longint cycles);
    return bytes / (cycles * period_ns);
  endfunction

  // run one phase for a number of half slots, back to back with the previous one
  task automatic run_phase(int phase, longint halves, string name);
    workload_phase = phase;
    phase_start[phase] = core_edge + 1;
    phase_end[phase] = phase_start[phase] + 2 * halves;
    note($sformatf("phase: %s, %0d half slots from edge %0d", name, halves, phase_start[phase]));
    while (core_edge < phase_end[phase] - 1)
      @(posedge core_clk);
  endtask

  task automatic test_workload();
    string names[PHASES];
    longint halves[PHASES];
    longint measured;
    longint payload;
    longint beats;
    names = '{"alternating layout", "one bank parity per channel", "", "eight shuffled slots"};
    names[PHASE_SPARSE] = $sformatf("%0d shuffled slots", sparse_slots);
    halves = '{500, 500, sparse_halves, 500};
    watchdog_cycles = 2 * (halves[0] + halves[1] + halves[2] + halves[3]) + 2000;
    power_up(16, 8);
    set_ready_all(READY_ON, 100);
    workload_phase = PHASE_ALTERNATE;
    traffic_mode = MODE_WORKLOAD;
    note("phase: credit ramp");
    wait_cycles(300);
    window_open = 1'b1;
    for (int phase = 0; phase < PHASES; phase++)
      run_phase(phase, halves[phase], names[phase]);
    traffic_mode = MODE_OFF;
    note("phase: drain");
    wait_quiet(1'b1);

    // report each phase and the measured window
    measured = 0;
    payload = 0;
    beats = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      note($sformatf("%s: %0d halves, %0d payload, %0d idle, %0d beats, egress %0.2f GB/s", names[phase], phase_halves[phase],
                     phase_payload[phase], phase_halves[phase] - phase_payload[phase], phase_beats[phase],
                     rate_gbps(16 * phase_beats[phase], 2 * halves[phase])));
      if (phase_halves[phase] != halves[phase])
        fail($sformatf("%0d halves offered in the %s phase, expected %0d", phase_halves[phase], names[phase], halves[phase]));
      if (phase == PHASE_CONFLICT)
        continue;
      measured += halves[phase];
      payload += phase_payload[phase];
      beats += phase_beats[phase];
    end
    $display("FIGURE ingress_gbps %0.4f", rate_gbps(128 * payload, 2 * measured));
    $display("FIGURE egress_gbps %0.4f", rate_gbps(16 * beats, 2 * measured));
    $display("FIGURE conflict_egress_gbps %0.4f", rate_gbps(16 * phase_beats[PHASE_CONFLICT], 2 * halves[PHASE_CONFLICT]));
    $display("FIGURE workload_start_ns %0.3f", (phase_start[PHASE_ALTERNATE] - 0.5) * period_ns);
    $display("FIGURE workload_end_ns %0.3f", (phase_end[PHASE_SPARSE] - 0.5) * period_ns);
    finish_test();
  endtask

  // CRC failures and FEC copies

  task automatic test_crc();
    string parity[2];
    parity = '{"even", "odd"};
    watchdog_cycles = 9000;
    power_up(16, 8);
    note("phase: raw half 0, half 1 and both halves corrupted, corrected copy follows");
    for (int round = 0; round < 3; round++) begin
      for (int halves = 1; halves <= 3; halves++) begin
        tx_script.push_back(request_with_plan(plan_of(2'(halves), FEC_CORRECTED)));
        tx_script.push_back(request_random(80));
      end
    end
    wait_quiet(1'b1);
    check_counters("after corrected copies");
    note("phase: corrected copy also corrupted, replay follows");
    for (int halves = 1; halves <= 3; halves++) begin
      tx_script.push_back(request_with_plan(plan_of(2'(halves), FEC_CORRECTED, 2'(halves))));
      tx_script.push_back(request_random(80));
    end
    wait_quiet(1'b1);
    check_counters("after corrupted copies");
    note("phase: FEC copy of a flit whose raw halves passed");
    tx_script.push_back(request_with_plan(plan_of(2'b00, FEC_CORRECTED)));
    tx_script.push_back(request_random(80));
    wait_quiet(1'b1);
    check_counters("after a copy of a clean flit");
    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("phase: corrupted halves on consecutive flits, captured on %s core edges", parity[phase]));
      clear_counters();
      tx_phase = phase;
      for (int i = 0; i < 16; i++)
        tx_script.push_back(request_with_plan(plan_of(2'(1 + i % 3), FEC_CORRECTED)));
      wait_quiet(1'b1);
      check_counters($sformatf("after consecutive corrupted flits on %s edges", parity[phase]));
      for (int i = 0; i < 16; i++)
        tx_script.push_back(request_with_plan(plan_of(2'b11, FEC_UNCORRECTABLE)));
      wait_quiet(1'b1);
      check_counters($sformatf("after consecutive uncorrectable flits on %s edges", parity[phase]));
    end
    tx_phase = -1;
    finish_test();
  endtask

  // directed cases

  // corrupt a half as the case descriptions do, by inverting bit 0 of its CRC
  function automatic flit_request_t request_idle_with(bit [1:0] raw_bad, bit [1:0] fec_mode);
    flit_request_t request;
    request = request_idle();
    request.plan = plan_of(raw_bad, fec_mode);
    request.plan.crc_only = 1'b1;
    return request;
  endfunction

  function automatic flit_request_t request_idle_lost(bit [1:0] lost);
    flit_request_t request;
    request = request_idle();
    request.plan.lost = lost;
    return request;
  endfunction

  task automatic restart_link();
    bit [31:0] value;
    bit [31:0] expected;
    bit [1:0] response;
    core_reset(16);
    wait_link_up();
    ack_history.delete();
    replay_history.delete();
    note("link up after a core reset");

    // read STATUS before any traffic moves the tracker
    expected = 32'h0000_2000;
    axi_read(ADDRESS_STATUS, value, response, 1'b1);
    status_reset_checks++;
    if (value !== expected || model.status(1'b1) !== expected)
      fail($sformatf("STATUS reads %h in the first access after the core reset, model %h, expected %h", value, model.status(1'b1), expected));
    else
      note($sformatf("STATUS reads %h in the first access after the core reset", value));
  endtask

  // wait until the transmitter has presented every scripted half but the last few
  task automatic wait_sent(int left, int limit);
    int cycles;
    cycles = 0;
    while (!(tx_script.size() <= left && tx_send_queue.size() == 0) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit)
      fail($sformatf("the transmitter still has %0d flits to send after %0d cycles", tx_script.size(), limit));
    wait_cycles(10);
  endtask

  task automatic expect_status(bit [31:0] expected, string when);
    if (model.status(1'b1) !== expected)
      fail($sformatf("model STATUS %h %s, the case expects %h", model.status(1'b1), when, expected));
    check_status(when);
  endtask

  task automatic expect_counts(int crc, int uncorrectable, int replays, int discards, int sequence_errors, int credit, string when);
    int expected[6];
    expected = '{crc, uncorrectable, replays, discards, sequence_errors, credit};
    for (int i = 0; i < 6; i++)
      if (int'(model.counter(i)) != expected[i])
        fail($sformatf("model %s %0d %s, the case expects %0d", counter_names[i], model.counter(i), when, expected[i]));
    check_counters(when);
  endtask

  function automatic void expect_acks(int count);
    if (ack_history.size() != count) begin
      fail($sformatf("%0d acks, the case expects %0d", ack_history.size(), count));
      return;
    end
    foreach (ack_history[i])
      if (ack_history[i] != 10'(i))
        fail($sformatf("ack %0d names flit %0d", i, ack_history[i]));
  endfunction

  function automatic void expect_replays(int count, bit [9:0] seq);
    if (replay_history.size() != count)
      fail($sformatf("%0d replay requests, the case expects %0d", replay_history.size(), count));
    foreach (replay_history[i])
      if (replay_history[i] != seq)
        fail($sformatf("replay request from flit %0d, the case expects %0d", replay_history[i], seq));
  endfunction

  task automatic case_fec_miss_last_flit();
    int timeouts;
    note("phase: case replay_fec_miss_last_flit, no FEC beat for two failing flits");
    timeouts = fec_timeouts;
    tx_hold_replays = 1'b1;
    tx_script.push_back(request_idle_with(2'b10, FEC_NONE));
    tx_script.push_back(request_idle_with(2'b11, FEC_NONE));
    wait_sent(0, 100);
    expect_status(32'h0000_2C00, "while no FEC beat comes");
    expect_replays(0, 0);
    while (replay_history.size() == 0 && core_edge - last_capture_edge < 2 * FEC_TIMEOUT)
      @(posedge core_clk);
    wait_cycles(4);
    expect_replays(1, 0);
    if (fec_timeouts != timeouts + 1)
      fail("the replay was not modelled as a WAIT_FEC timeout");
    expect_status(32'h0000_3400, "after the timeout");
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);
    expect_replays(1, 0);
    expect_acks(2);
    expect_counts(3, 0, 1, 1, 0, 0, "after replay_fec_miss_last_flit");
    expect_status(32'h0000_2002, "after replay_fec_miss_last_flit");
  endtask

  task automatic case_corrected_copy_ahead();
    note("phase: case replay_corrected_copy_ahead, corrected copy of flit 1 while flit 0 waits");
    tx_hold_replays = 1'b1;
    tx_script.push_back(request_idle_with(2'b01, FEC_NONE));
    tx_script.push_back(request_idle_with(2'b11, FEC_CORRECTED));
    wait_sent(0, 100);
    expect_replays(1, 0);
    expect_status(32'h0000_3000, "after the corrected copy ahead");
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);
    expect_replays(1, 0);
    expect_acks(2);
    expect_counts(3, 0, 1, 3, 0, 0, "after replay_corrected_copy_ahead");
    expect_status(32'h0000_2002, "after replay_corrected_copy_ahead");
  endtask

  // Run the case at 512 unacknowledged flits, the most that a transmitter may hold, so that flit 512 waits
  // for the first ack.
  task automatic case_window_at_bound();
    note($sformatf("phase: case replay_window_over_half at the bound, %0d flits unacknowledged", RETRY_FLITS));
    tx_hold_replays = 1'b1;
    tx_retry_peak = 0;
    tx_script.push_back(request_idle_with(2'b01, FEC_NONE));
    for (int i = 1; i < RETRY_FLITS - 1; i++)
      tx_script.push_back(request_idle_with(2'b11, FEC_NONE));
    tx_script.push_back(request_idle_with(2'b11, FEC_CORRECTED));
    tx_script.push_back(request_idle());
    wait_sent(1, 4 * RETRY_FLITS + 100);
    if (tx_retry.size() != RETRY_FLITS || tx_next_seq != 10'(RETRY_FLITS))
      fail($sformatf("transmitter holds %0d flits up to %0d, expected %0d", tx_retry.size(), tx_next_seq, RETRY_FLITS));
    else
      note($sformatf("transmitter holds %0d unacknowledged flits and keeps flit %0d back", tx_retry.size(), tx_next_seq));
    expect_replays(1, 0);
    expect_status(32'h0000_3000, "after the corrected copy 1022 positions ahead");
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);
    expect_replays(1, 0);
    expect_acks(RETRY_FLITS + 1);
    expect_counts(2 * RETRY_FLITS - 1, 0, 1, 3, 0, 0, "after the window case");
    expect_status(32'h0000_2000 | (RETRY_FLITS + 1), "after the window case");
    if (tx_retry_peak != RETRY_FLITS)
      fail($sformatf("transmitter held at most %0d unacknowledged flits, expected %0d", tx_retry_peak, RETRY_FLITS));

    note("phase: 512 unacknowledged flits, every half lost but the last, 1023 positions ahead");
    restart_link();
    tx_hold_replays = 1'b1;
    for (int i = 0; i < RETRY_FLITS - 1; i++)
      tx_script.push_back(request_idle_lost(2'b11));
    tx_script.push_back(request_idle_lost(2'b01));
    wait_sent(0, 2 * RETRY_FLITS + 100);
    expect_replays(1, 0);
    expect_status(32'h0000_3000, "after a half 1023 positions ahead");
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);
    expect_replays(1, 0);
    expect_acks(RETRY_FLITS);
    expect_counts(0, 0, 1, 0, 1, 0, "after the half 1023 positions ahead");
    expect_status(32'h0000_2000 | RETRY_FLITS, "after the half 1023 positions ahead");
  endtask

  task automatic case_credit_count_from_acceptance();
    int limits[4];
    int cycles;
    flit_request_t request;
    note("phase: case credit_count_from_acceptance, req limit 2 and ready low");
    limits = '{2, 64, 64, 64};
    set_ready(0, READY_OFF, 0);
    relink_with_limits(limits, 252);
    ack_history.delete();
    cycles = 0;
    while (!(grants[0] >= 2 && pool_grants >= 1) && cycles < 100) begin
      @(posedge core_clk);
      cycles++;
    end
    if (grants[0] != 2 || pool_grants < 1)
      fail($sformatf("%0d req and %0d pool credits 100 cycles after link up, the case expects 2 and at least 1", grants[0], pool_grants));
    request = request_of(layout_list(0, -1, -1, -1, -1, -1, -1, -1), layout_empty());
    request.payload = 2'b01;
    tx_script.push_back(request);
    wait_quiet(1'b0);
    wait_cycles(40);
    if (grants[0] != 2)
      fail($sformatf("tx_credit[0] pulsed %0d times with ready low, the case expects 2", grants[0]));
    else
      note("tx_credit[0] pulsed twice with one entry in use and ready low");
    expect_acks(1);
    expect_counts(0, 0, 0, 0, 0, 0, "with the req entry in use");
    set_ready(0, READY_ON, 100);
    wait_quiet(1'b1);
    wait_cycles(16);
    if (grants[0] != 3)
      fail($sformatf("tx_credit[0] pulsed %0d times after the beat moved, the case expects 3", grants[0]));
    else
      note("tx_credit[0] pulsed once more after the beat moved");
  endtask

  // uncorrectable flits, replays and duplicates

  // Half 0 fails without an FEC beat, and the raw half 1 follows at edge L + gap. A beat at the 64th edge
  // after L restarts the count, and a beat at the 65th comes after the timeout has fired.
  task automatic timeout_edge_case(int gap);
    error_plan_t plan;
    send_entry_t entry;
    longint last_edge;
    longint replay_load;
    longint expected_load;
    bit [15:0] discards_before;
    int timeouts;
    int cycles;
    note($sformatf("phase: raw half 1 at edge %0d after a failed half 0 in WAIT_FEC, then the timeout", gap));
    tx_hold_replays = 1'b1;
    plan = plan_of(2'b01, FEC_NONE);
    plan.crc_only = 1'b1;
    plan.lost = 2'b10;
    tx_script.push_back(request_with_plan(plan));
    wait_sent(0, 100);
    last_edge = last_capture_edge;
    if (model.state != STATE_WAIT_FEC || last_bad_crc_edge != last_edge)
      fail($sformatf("the half captured at %0d did not leave the tracker in WAIT_FEC", last_edge));
    timeouts = fec_timeouts;
    discards_before = model.discards;

    // the withheld raw half 1, at its exact edge
    entry = '0;
    entry.beat = tx_retry[tx_retry.size() - 1].half1;
    tx_exact = 1'b1;
    tx_not_before = last_edge + gap;
    tx_phase = int'((last_edge + gap) % 2);
    tx_send_queue.push_back(entry);
    cycles = 0;
    while (last_capture_edge == last_edge && cycles < 2 * gap) begin
      @(posedge core_clk);
      cycles++;
    end
    tx_exact = 1'b0;
    tx_not_before = 0;
    tx_phase = -1;
    expect_edge("raw half 1 captured", last_capture_edge, last_edge + gap);
    if (model.discards != discards_before + 16'd1)
      fail("the raw half 1 was not modelled as discarded");
    if (gap <= FEC_TIMEOUT && fec_timeouts != timeouts)
      fail($sformatf("a beat at the %0dth edge did not restart the WAIT_FEC count in the model", gap));
    if (gap > FEC_TIMEOUT && fec_timeouts != timeouts + 1)
      fail($sformatf("no WAIT_FEC timeout modelled before a beat at the %0dth edge", gap));
    expected_load = (gap <= FEC_TIMEOUT ? last_edge + gap : last_edge) + FEC_TIMEOUT + 2;
    check_status($sformatf("after the raw half 1 at edge L + %0d", gap));

    // wait for the replay, then let the transmitter resend
    cycles = 0;
    while ((fec_timeouts == timeouts || timeout_request >= 0) && cycles < 4 * FEC_TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
    end
    replay_load = last_replay_load;
    expect_edge("timeout replay loaded", replay_load, expected_load);
    check_status("with the timeout replay held back");
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);
    check_counters($sformatf("after the raw half 1 at edge L + %0d", gap));
    note($sformatf("half 0 failed at %0d, raw half 1 at %0d, timeout replay loaded at %0d, 66 edges after the beat at %0d", last_edge,
                   last_edge + gap, replay_load, expected_load - FEC_TIMEOUT - 2));
  endtask

  // Half 1 of flit k is lost, so half 0 of flit k + 1 requests a replay of k, and the raw half 1 of k + 1
  // then fails in WAIT_REPLAY. The replayed halves of k pass in WAIT_FEC and are discarded as the rest of
  // the failing flit, and the replayed half 0 of k + 1 requests the replay of k again.
  task automatic stale_half_during_replay();
    error_plan_t plan;
    bit [15:0] counts_before[6];
    int expected[6];
    int replays_before;
    int acks_before;
    bit [9:0] flit;
    note("phase: stale raw half fails in WAIT_REPLAY before the replay arrives, replay requested twice");
    for (int i = 0; i < 6; i++)
      counts_before[i] = model.counter(i);
    replays_before = replay_history.size();
    acks_before = ack_history.size();
    flit = tx_next_seq;
    tx_hold_replays = 1'b1;
    plan = '0;
    plan.lost = 2'b10;
    tx_script.push_back(request_with_plan(plan));
    plan = plan_of(2'b10, FEC_NONE);
    plan.crc_only = 1'b1;
    tx_script.push_back(request_with_plan(plan));
    wait_sent(0, 100);
    expect_status(32'h0000_2800 | 32'(flit) | 32'h400, "after the stale half 1 failed");
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);

    // two requests for k, then both flits accepted
    if (replay_history.size() - replays_before != 2)
      fail($sformatf("%0d replay requests, the case expects 2", replay_history.size() - replays_before));
    for (int i = replays_before; i < replay_history.size(); i++)
      if (replay_history[i] != flit)
        fail($sformatf("replay request from flit %0d, the case expects %0d", replay_history[i], flit));
    if (ack_history.size() - acks_before != 2)
      fail($sformatf("%0d acks, the case expects 2", ack_history.size() - acks_before));
    expected = '{1, 0, 2, 5, 1, 0};
    for (int i = 0; i < 6; i++)
      if (int'(16'(model.counter(i) - counts_before[i])) != expected[i])
        fail($sformatf("model %s rose by %0d, the case expects %0d", counter_names[i], 16'(model.counter(i) - counts_before[i]), expected[i]));
    check_counters("after the stale half");
    note($sformatf("flit %0d replayed twice, %0d discards, STATUS %h", flit, 16'(model.discards - counts_before[3]), model.status(1'b1)));
  endtask

  // An uncorrectable beat ignores phy_seq, so one that names another flit acts as any other.
  task automatic uncorrectable_other_flit();
    bit [15:0] counts_before[6];
    int expected[6];
    int replays_before;
    bit [9:0] flit;
    bit [9:0] other;
    string states[2];
    states = '{"RUN", "WAIT_FEC"};
    for (int waiting = 1; waiting >= 0; waiting--) begin
      note($sformatf("phase: uncorrectable beat naming another flit in %s", states[waiting]));
      for (int i = 0; i < 6; i++)
        counts_before[i] = model.counter(i);
      replays_before = replay_history.size();
      flit = tx_next_seq;
      tx_hold_replays = 1'b1;
      tx_script.push_back(request_with_plan(plan_of(waiting ? 2'b01 : 2'b00, FEC_UNCORRECTABLE_OTHER)));
      wait_sent(0, 100);
      other = phy_seq;
      if (other === flit || !phy_uncorrectable)
        fail($sformatf("the last beat is not an uncorrectable beat naming a flit other than %0d", flit));
      wait_cycles(8);

      // WAIT_FEC: a CRC error, the discarded raw half 1 and a replay of the flit; RUN: the report alone
      expected = waiting ? '{1, 1, 1, 1, 0, 0} : '{0, 1, 0, 0, 0, 0};
      for (int i = 0; i < 6; i++)
        if (int'(16'(model.counter(i) - counts_before[i])) != expected[i])
          fail($sformatf("model %s rose by %0d, the case expects %0d", counter_names[i], 16'(model.counter(i) - counts_before[i]), expected[i]));
      if (replay_history.size() - replays_before != int'(waiting))
        fail($sformatf("%0d replay requests after the beat, expected %0d", replay_history.size() - replays_before, waiting));
      else if (waiting && replay_history[replay_history.size() - 1] != flit)
        fail($sformatf("replay from flit %0d, expected %0d", replay_history[replay_history.size() - 1], flit));
      expect_status(waiting ? 32'h0000_3000 | 32'(flit) : 32'h0000_2000 | 32'(flit + 10'd1), "after the uncorrectable beat");
      tx_hold_replays = 1'b0;
      wait_quiet(1'b1);
      check_counters("after the uncorrectable beat naming another flit");
      note($sformatf("uncorrectable beat naming flit %0d after flit %0d in %s: %0d replay requests, UNCORRECTABLE %0d", other, flit,
                     states[waiting], replay_history.size() - replays_before, model.uncorrectable_beats));
    end
  endtask

  task automatic test_replay();
    error_plan_t plan;
    int timeouts;
    flit_request_t request;
    watchdog_cycles = 20000;
    power_up(16, 8);
    case_fec_miss_last_flit();
    restart_link();
    case_corrected_copy_ahead();
    restart_link();
    case_window_at_bound();
    tx_script.push_back(request_random());

    note("phase: uncorrectable flit, STATUS in WAIT_FEC and WAIT_REPLAY");
    plan = plan_of(2'b01, FEC_UNCORRECTABLE);
    plan.pause_after_raw = 1'b1;
    tx_script.push_back(request_with_plan(plan));
    wait_paused();
    check_status("after a corrupted raw half");
    tx_hold_replays = 1'b1;
    tx_paused = 1'b0;
    wait_cycles(40);
    check_status("after the uncorrectable beat");
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);
    check_counters("after the replay");

    note("phase: uncorrectable report for a flit that passed");
    tx_script.push_back(request_with_plan(plan_of(2'b00, FEC_UNCORRECTABLE)));
    tx_script.push_back(request_random());
    wait_quiet(1'b1);

    note("phase: lost flit and lost half 1, sequence error and replay");
    plan = '0;
    plan.lost = 2'b11;
    tx_script.push_back(request_with_plan(plan));
    tx_script.push_back(request_random());
    tx_script.push_back(request_random());
    wait_quiet(1'b1);
    plan.lost = 2'b10;
    tx_script.push_back(request_with_plan(plan));
    tx_script.push_back(request_random());
    wait_quiet(1'b1);
    check_counters("after sequence errors");

    note("phase: no corrected copy, the next flit triggers a replay");
    tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_NONE)));
    tx_script.push_back(request_random());
    wait_quiet(1'b1);
    tx_script.push_back(request_with_plan(plan_of(2'b10, FEC_NONE)));
    tx_script.push_back(request_random());
    wait_quiet(1'b1);

    note("phase: replayed flit corrupted again");
    tx_replay_plans.push_back(plan_of(2'b10, FEC_CORRECTED, 2'b10));
    tx_replay_plans.push_back(plan_of(2'b01, FEC_UNCORRECTABLE));
    tx_script.push_back(request_with_plan(plan_of(2'b10, FEC_CORRECTED, 2'b10)));
    tx_script.push_back(request_random());
    wait_quiet(1'b1);
    check_counters("after repeated replays");

    note("phase: uncorrectable and corrupted halves while waiting for a replay");
    tx_hold_replays = 1'b1;
    plan = '0;
    plan.lost = 2'b11;
    tx_script.push_back(request_with_plan(plan));
    tx_script.push_back(request_random());
    tx_script.push_back(request_with_plan(plan_of(2'b00, FEC_UNCORRECTABLE)));
    tx_script.push_back(request_with_plan(plan_of(2'b00, FEC_CORRECTED, 2'b01)));
    tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_CORRECTED)));
    wait_cycles(80);
    check_status("while replays are held back");
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);
    check_counters("after the held replays");

    note("phase: corrected copy ahead of the expected flit, then replayed copies");
    plan = '0;
    plan.lost = 2'b10;
    tx_script.push_back(request_with_plan(plan));
    tx_script.push_back(request_with_plan(plan_of(2'b10, FEC_CORRECTED)));
    tx_script.push_back(request_random());
    wait_quiet(1'b1);
    tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_NONE)));
    tx_script.push_back(request_with_plan(plan_of(2'b00, FEC_CORRECTED)));
    wait_quiet(1'b1);
    check_counters("after corrected copies and replays of one flit");

    note("phase: CRC failure that the FEC missed, WAIT_FEC timeout");
    timeouts = fec_timeouts;
    tx_script.push_back(request_with_plan(plan_of(2'b10, FEC_NONE)));
    wait_cycles(40);
    check_status("before the timeout");

    // wait for the timeout replay itself, since the tracker stays quiet until then
    for (int i = 0; i < 4 * FEC_TIMEOUT && (fec_timeouts == timeouts || timeout_request >= 0); i++)
      @(posedge core_clk);
    wait_quiet(1'b1);
    check_counters("after the timeout");
    if (fec_timeouts == 0)
      fail("no WAIT_FEC timeout was modelled");
    timeout_edge_case(FEC_TIMEOUT);
    timeout_edge_case(FEC_TIMEOUT + 1);
    uncorrectable_other_flit();
    stale_half_during_replay();

    note("phase: random errors");
    set_random_errors(10, 3, 30, 15, 5, 3);
    traffic_mode = MODE_RANDOM;
    set_ready_all(READY_RANDOM, 85);
    wait_cycles(2500);
    flush_tracker();
    finish_test();
  endtask

  // sequence number wrap

  task automatic test_wrap();
    error_plan_t plan;
    watchdog_cycles = 9000;
    power_up(16, 8);
    note("phase: clean traffic up to flit 1016");
    random_fill = 60;
    random_idle = 20;
    set_random_errors(0, 0, 0, 0, 0, 0);
    traffic_mode = MODE_RANDOM;
    while (tx_next_seq < 10'd1016)
      @(posedge core_clk);
    traffic_mode = MODE_OFF;
    wait_quiet(1'b1);
    check_counters("before the wrap");
    note("phase: replay across the wrap");
    tx_script.push_back(request_random());
    tx_script.push_back(request_random());
    tx_script.push_back(request_random());
    tx_script.push_back(request_random());
    tx_script.push_back(request_random());
    plan = '0;
    plan.lost = 2'b10;
    tx_script.push_back(request_with_plan(plan));
    tx_script.push_back(request_random());
    tx_script.push_back(request_random());
    tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_CORRECTED)));
    wait_quiet(1'b1);
    check_counters("after the wrap");
    note("phase: random errors across flit 0");
    set_random_errors(20, 5, 30, 10, 5, 5);
    traffic_mode = MODE_RANDOM;
    while (tx_next_seq < 10'd40)
      @(posedge core_clk);
    flush_tracker();
    wait_quiet(1'b1);
    check_counters("after the second wrap phase");
    finish_test();
  endtask

  // straddling messages and eight-slot halves

  // Half 1 of a straddling flit on channel c is a credit overrun: c is at a limit of 2 with one entry in
  // use, so only half 0 finds a credit. The held slots must wait through the drain of the older entry and
  // come out just before the slots of the next delivered half with a c slot, which is a half 0 or a half 1.
  task automatic held_after_overrun(int c, bit next_half);
    bit [3:0] others;
    layout_t first;
    layout_t second;
    flit_request_t request;
    longint moved_before;
    bit [15:0] errors_before;
    int held_count;
    others = 4'hF & ~(4'b1 << c);
    note($sformatf("phase: channel %0d held slots after an overrun half 1, next slot of the channel in a half %0d", c, next_half));
    set_ready(c, READY_OFF, 0);
    request = request_of(layout_single(c, 2), layout_empty());
    request.payload = 2'b01;
    tx_script.push_back(request);
    wait_quiet(1'b0);
    if (tx_holds[c] != 1)
      fail($sformatf("transmitter holds %0d credits of channel %0d, the case needs 1", tx_holds[c], c));

    // straddle sent with one credit of c
    first = layout_random(60, others);
    first[5] = 3'(c);
    first[6] = 3'(c);
    second = layout_random(60, others);
    second[0] = 3'(c);
    request = request_straddle(first, second, c);
    request.force_send = 1'b1;
    errors_before = model.credit_errors;
    tx_script.push_back(request);
    wait_quiet(1'b0);
    held_count = 0;
    foreach (model.expected[c][i])
      held_count += model.expected[c][i].waiting;
    if (model.credit_errors != errors_before + 16'd1 || held_count == 0)
      fail($sformatf("half 1 not modelled as an overrun with held slots (%0d overruns, %0d held)", model.credit_errors - errors_before, held_count));

    // drain the older entry, then hold the channel with only held slots
    held_presented[c] = -1;
    moved_before = held_moved;
    set_ready(c, READY_ON, 100);
    wait_cycles(40);
    if (held_presented[c] >= 0)
      fail($sformatf("channel %0d presented held slots with no later half of its own", c));

    // the next half with a slot of c releases them
    first = layout_random(60, others);
    second = layout_random(60, others);
    if (next_half)
      second[3] = 3'(c);
    else
      first[2] = 3'(c);
    tx_script.push_back(request_of(first, second));
    wait_quiet(1'b1);
    if (held_moved - moved_before != longint'(held_count))
      fail($sformatf("%0d held beats of channel %0d moved, %0d expected", held_moved - moved_before, c, held_count));
    note($sformatf("channel %0d: first of %0d held beats loaded at %0d, after the half %0d captured at %0d released them", c, held_count,
                   held_presented[c], next_half, held_released[c]));
    check_holds($sformatf("after the held slots of channel %0d", c));
  endtask

  task automatic held_after_overrun_cases();
    int limits[4];
    for (int c = 0; c < CHANNELS; c++) begin
      limits = '{64, 64, 64, 64};
      limits[c] = 2;
      relink_with_limits(limits, 252);
      check_credits_settle($sformatf("with a limit of 2 on channel %0d", c));
      held_after_overrun(c, 1'b0);
      held_after_overrun(c, 1'b1);
    end
    limits = '{64, 64, 64, 64};
    relink_with_limits(limits, 252);
    check_credits_settle("after the held slots cases");
  endtask

  task automatic test_straddle();
    layout_t first;
    layout_t second;
    flit_request_t request;
    watchdog_cycles = 12000;
    power_up(16, 8);
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("phase: straddle on channel %0d, slot 6 of half 0 and slot 0 of half 1", c));
      for (int variant = 0; variant < 5; variant++) begin
        bit [3:0] others;
        others = 4'hF & ~(4'b1 << c);
        first = layout_random(70, others);
        second = layout_random(70, others);
        first[6] = 3'(c);
        second[0] = 3'(c);
        if (variant == 4) begin
          first = layout_random(100, 4'hF);
          second = layout_random(100, 4'hF);
          first[7] = 3'(c);
          second[0] = 3'(c);
        end
        request = request_straddle(first, second, c);
        case (variant)
          1: request.plan = plan_of(2'b10, FEC_CORRECTED);
          2: request.plan = plan_of(2'b10, FEC_UNCORRECTABLE);
          3: request.plan = plan_of(2'b10, FEC_CORRECTED, 2'b10);
          default: ;
        endcase
        tx_script.push_back(request);
        wait_quiet(1'b1);
      end
      note($sformatf("phase: straddle on channel %0d with complete messages ahead of it", c));
      first = layout_list(c, -1, c, c, -1, c, -1, c);
      second = layout_list(c, c, -1, c, -1, -1, -1, -1);
      tx_script.push_back(request_straddle(first, second, c));
      tx_script.push_back(request_straddle(layout_single(c, 8), layout_single(c, 8), c));
      request = request_straddle(layout_single(c, 8), layout_single(c, 8), c);
      request.plan = plan_of(2'b10, FEC_CORRECTED);
      tx_script.push_back(request);
      wait_quiet(1'b1);
    end

    held_after_overrun_cases();

    note("phase: straddles at the full rate with other channels busy");
    random_straddle = 60;
    random_idle = 0;
    set_random_errors(8, 0, 30, 0, 0, 0);
    traffic_mode = MODE_RANDOM;
    set_ready(0, READY_RANDOM, 70);
    set_ready(1, READY_ON, 100);
    set_ready(2, READY_WITH_VALID, 60);
    set_ready(3, READY_ON, 100);
    wait_cycles(1200);
    flush_tracker();
    set_ready_all(READY_ON, 100);
    wait_quiet(1'b1);

    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("phase: eight slots of channel %0d per half, checked beat by beat", c));
      for (int i = 0; i < 4; i++)
        tx_script.push_back(request_of(layout_single(c, 8), layout_single(c, 8)));
      wait_quiet(1'b1);
      note($sformatf("phase: forty eight-slot halves of channel %0d at the full rate", c));
      stream_channel = c;
      stream_first = -1;
      stream_count = 0;
      for (int i = 0; i < 20; i++)
        tx_script.push_back(request_of(layout_single(c, 8), layout_single(c, 8)));
      wait_quiet(1'b1);
      if (stream_count != stream_last - stream_first + 1)
        fail($sformatf("channel %0d moved %0d beats in %0d cycles, one per cycle expected", c, stream_count, stream_last - stream_first + 1));
      else
        note($sformatf("channel %0d moved %0d beats on consecutive cycles", c, stream_count));
      stream_channel = -1;
    end
    finish_test();
  endtask

  // credits, limits, ready and enables

  task automatic exhaust_pool(int channel);
    int quiet_cycles;
    int rounds;
    quiet_cycles = 0;
    rounds = 0;
    while (quiet_cycles < 40 && rounds < 400) begin
      @(posedge core_clk);
      rounds++;
      if (tx_pool_holds > 0 && tx_idle()) begin
        flit_request_t request;
        request = request_of(layout_single(channel, 1), layout_empty());
        request.payload = 2'b01;
        tx_script.push_back(request);
        quiet_cycles = 0;
      end else if (tx_idle() && tx_pool_holds == 0) begin
        quiet_cycles++;
      end
    end
    if (tx_pool_holds != 0)
      fail("the pool credits could not be used up");
  endtask

  // full buffer pool

  function automatic int entries_in_use(int channel);
    bit rows[longint];
    foreach (model.expected[channel][i])
      rows[model.expected[channel][i].row] = 1'b1;
    return rows.num();
  endfunction

  function automatic int rows_in_use();
    bit rows[longint];
    for (int c = 0; c < CHANNELS; c++)
      foreach (model.expected[c][i])
        rows[model.expected[c][i].row] = 1'b1;
    return rows.num();
  endfunction

  // pick a channel with the most credits, ties at random, so that the pool runs out before any channel
  function automatic int pick_fill_channel(bit [3:0] channels, int holds[4]);
    int most;
    int choices[$];
    most = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c] && holds[c] > most)
        most = holds[c];
    if (most == 0)
      return -1;
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c] && holds[c] == most)
        choices.push_back(c);
    return choices[random_below(choices.size())];
  endfunction

  // Give the first two halves of a stalled channel eight slots each. The channel reads ahead of its ready
  // and frees the rows that it has read, and with one-slot rows there that would cost more queue entries
  // than the four channel limits leave for a full pool.
  function automatic layout_t fill_layout(int channel, int queued);
    if (queued < 2 * SLOTS)
      return layout_single(channel, SLOTS);
    return layout_single(channel, 1 + random_below(2));
  endfunction

  function automatic layout_t layout_every_channel();
    layout_t layout;
    int extra;
    layout = layout_list(0, 1, 2, 3, -1, -1, -1, -1);
    extra = random_below(5);
    for (int k = 4; k < 4 + extra; k++)
      layout[k] = 3'(random_below(CHANNELS));
    return layout_shuffle(layout);
  endfunction

  // send halves of the given channels until their credits run out or the pool is down to the reserve
  task automatic fill_pool(bit [3:0] channels, bit every_channel, string when, int reserve = 0);
    int holds[4];
    int queued[4];
    int pool;
    int quiet_cycles;
    int cycles;
    int halves;
    flit_request_t request;
    quiet_cycles = 0;
    cycles = 0;
    halves = 0;
    while (quiet_cycles < 40 && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
      if (!tx_idle()) begin
        quiet_cycles = 0;
        continue;
      end

      // plan both halves of the next flit from the credits held now
      pool = tx_pool_holds;
      for (int c = 0; c < CHANNELS; c++) begin
        holds[c] = tx_holds[c];
        queued[c] = model.expected[c].size();
      end
      request = request_of(layout_empty(), layout_empty());
      request.payload = 2'b00;
      for (int h = 0; h < 2; h++) begin
        layout_t layout;
        bit [3:0] used;
        int channel;
        if (pool <= reserve)
          break;
        if (every_channel) begin
          if (holds[0] == 0 || holds[1] == 0 || holds[2] == 0 || holds[3] == 0)
            break;
          layout = layout_every_channel();
        end else begin
          channel = pick_fill_channel(channels, holds);
          if (channel < 0)
            break;
          layout = fill_layout(channel, queued[channel]);
          queued[channel] += layout_count(layout, channel);
        end
        used = layout_channels(layout);
        for (int c = 0; c < CHANNELS; c++)
          holds[c] -= int'(used[c]);
        pool--;
        if (h == 0)
          request.layout0 = layout;
        else
          request.layout1 = layout;
        request.payload[h] = 1'b1;
        halves++;
      end

      if (request.payload == 2'b00) begin
        quiet_cycles++;
      end else begin
        tx_script.push_back(request);
        quiet_cycles = 0;
      end
    end
    if (cycles >= 3000)
      fail($sformatf("the fill %s did not end within 3000 cycles", when));
    note($sformatf("%0d payload halves %s, %0d rows hold beats, transmitter holds %0d %0d %0d %0d and %0d pool", halves, when,
                   rows_in_use(), tx_holds[0], tx_holds[1], tx_holds[2], tx_holds[3], tx_pool_holds));
  endtask

  // Wait for the channel credits to match the entries in use exactly. Rows that a stalled channel has read
  // ahead may already be free, so the pool is held to the rows whose beats have all moved.
  task automatic check_holds(string when);
    int cycles;
    bit settled;
    int rows;
    cycles = 0;
    settled = 1'b0;
    while (!settled && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
      settled = tx_pool_holds >= shadow_limit[4] - rows_in_use();
      for (int c = 0; c < CHANNELS; c++)
        if (tx_holds[c] != shadow_limit[c] - entries_in_use(c))
          settled = 1'b0;
    end
    wait_cycles(8);
    rows = rows_in_use();
    for (int c = 0; c < CHANNELS; c++)
      if (tx_holds[c] != shadow_limit[c] - entries_in_use(c))
        fail($sformatf("channel %0d credits %s: transmitter holds %0d with %0d entries in use, limit %0d", c, when,
                       tx_holds[c], entries_in_use(c), shadow_limit[c]));
    if (tx_pool_holds < shadow_limit[4] - rows)
      fail($sformatf("pool credits %s: transmitter holds %0d with %0d rows holding beats, limit %0d", when, tx_pool_holds, rows,
                     shadow_limit[4]));
    note($sformatf("credits %s: entries %0d %0d %0d %0d, %0d rows, transmitter holds %0d %0d %0d %0d and %0d pool", when,
                   entries_in_use(0), entries_in_use(1), entries_in_use(2), entries_in_use(3), rows,
                   tx_holds[0], tx_holds[1], tx_holds[2], tx_holds[3], tx_pool_holds));
  endtask

  // send idle halves and payload halves without a valid slot while nothing can move
  task automatic hold_full(int cycles, string when, int overrun_channel = -1);
    longint channel_grants;
    longint pool_grants_before;
    flit_request_t request;
    channel_grants = grants[0] + grants[1] + grants[2] + grants[3];
    pool_grants_before = pool_grants;
    note($sformatf("phase: hold %s for %0d cycles with idle halves", when, cycles));

    // add a corrupted half with its corrected copy
    tx_script.push_back(request_idle_with(2'b01, FEC_CORRECTED));

    // add an overrun on a channel whose credits are all spent
    if (overrun_channel >= 0) begin
      if (tx_holds[overrun_channel] != 0 || tx_pool_holds != 0)
        fail($sformatf("overrun planned on channel %0d, but the transmitter holds %0d of its credits and %0d pool",
                       overrun_channel, tx_holds[overrun_channel], tx_pool_holds));
      request = request_of(layout_single(overrun_channel, SLOTS), layout_empty());
      request.payload = 2'b01;
      request.force_send = 1'b1;
      tx_script.push_back(request);
    end

    for (int i = 0; i < cycles / 4; i++) begin
      request = request_of(layout_empty(), layout_empty());
      if (i % 2 == 1)
        request = request_idle();
      tx_script.push_back(request);
    end
    wait_sent(0, 2 * cycles);
    if (grants[0] + grants[1] + grants[2] + grants[3] != channel_grants)
      fail($sformatf("%0d channel credits granted %s while no beat moved", grants[0] + grants[1] + grants[2] + grants[3] - channel_grants, when));
    if (pool_grants != pool_grants_before)
      fail($sformatf("%0d pool credits granted %s while no row could be read", pool_grants - pool_grants_before, when));
  endtask

  // raise one ready until its channel has moved every beat, then lower it again
  task automatic release_channel(int channel);
    int cycles;
    set_ready(channel, READY_ON, 100);
    cycles = 0;
    while (model.expected[channel].size() != 0 && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (model.expected[channel].size() != 0)
      fail($sformatf("channel %0d still has %0d beats after %0d cycles of ready", channel, model.expected[channel].size(), cycles));
    set_ready(channel, READY_OFF, 0);
  endtask

  task automatic drain_full_pool(string when);
    note($sformatf("phase: every ready raised %s", when));
    set_ready_all(READY_ON, 100);
    wait_quiet(1'b1);
    check_credits_settle($sformatf("after draining %s", when));
    check_counters($sformatf("after draining %s", when));
  endtask

  task automatic full_pool_phases();
    int order[4];
    restore_defaults();
    check_credits_settle("before the full pool");

    // fill every row with one-channel halves, then drain at once
    note("phase: one-channel halves until every pool credit is spent, every ready low");
    set_ready_all(READY_OFF, 0);
    fill_pool(4'hF, 1'b0, "into the stalled block");
    if (tx_pool_holds != 0)
      fail($sformatf("%0d pool credits left after the fill", tx_pool_holds));
    check_holds("with the pool spent");
    hold_full(300, "with the pool spent");
    drain_full_pool("with the pool spent");

    // free the rows of one channel at a time and allocate them again
    note("phase: pool spent again, channels released one at a time in the order 2, 0, 3, 1");
    set_ready_all(READY_OFF, 0);
    fill_pool(4'hF, 1'b0, "into the stalled block");
    if (tx_pool_holds != 0)
      fail($sformatf("%0d pool credits left after the fill", tx_pool_holds));
    check_holds("with the pool spent");
    hold_full(100, "with the pool spent");
    order = '{2, 0, 3, 1};
    foreach (order[i]) begin
      note($sformatf("phase: channel %0d released alone, then its freed rows allocated again", order[i]));
      release_channel(order[i]);
      check_holds($sformatf("after channel %0d drained", order[i]));
      fill_pool(4'b1 << order[i], 1'b0, $sformatf("of channel %0d into its freed rows", order[i]));
      check_holds($sformatf("after the refill of channel %0d", order[i]));
    end
    drain_full_pool("after the refills");

    // rows with four readers, freed only by the last one
    note("phase: four-channel halves until every channel credit is spent, every ready low");
    set_ready_all(READY_OFF, 0);
    fill_pool(4'hF, 1'b1, "with slots of every channel");
    check_holds("with every channel credit spent");
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("phase: channel %0d released alone from the four-reader rows, then refilled", c));
      release_channel(c);
      check_holds($sformatf("after channel %0d drained", c));
      fill_pool(4'b1 << c, 1'b0, $sformatf("of channel %0d", c));
      check_holds($sformatf("after the refill of channel %0d", c));
    end
    hold_full(200, "after the four-reader rows were freed", 0);
    drain_full_pool("after the four-reader rows");
  endtask

  // rows between allocation and verdict with every pool credit spent
  task automatic full_buffer_verdicts();
    int holds[4];
    int channels[4];
    layout_t layouts[4];
    bit [15:0] counts_before[6];
    int expected[6];
    longint channel_grants;
    longint pool_grants_before;
    longint replays_before;
    longint fec_before;
    longint captures_before;
    longint first_capture;
    longint beats;
    int cycles;
    flit_request_t request;

    note("phase: limits 64 and 252, one-channel halves with every ready low until four pool credits are left");
    restore_defaults();
    check_credits_settle("before the verdict stream");
    set_ready_all(READY_OFF, 0);
    fill_pool(4'hF, 1'b0, "up to the last four pool credits", 4);
    if (tx_pool_holds != 4)
      fail($sformatf("%0d pool credits left after the fill, expected 4", tx_pool_holds));
    check_holds("with four pool credits left");

    // pick a channel with credit for each of the last four halves
    holds = tx_holds;
    for (int i = 0; i < 4; i++) begin
      channels[i] = pick_fill_channel(4'hF, holds);
      if (channels[i] < 0) begin
        fail("no channel credit left for the last four halves");
        channels[i] = 0;
      end
      holds[channels[i]]--;
      layouts[i] = layout_single(channels[i], 1 + random_below(SLOTS));
    end

    channel_grants = grants[0] + grants[1] + grants[2] + grants[3];
    pool_grants_before = pool_grants;
    replays_before = replay_pops;
    fec_before = fec_moved;
    captures_before = 0;
    foreach (outcome_count[i])
      captures_before += outcome_count[i];
    for (int i = 0; i < 6; i++)
      counts_before[i] = model.counter(i);
    note($sformatf("phase: last four pool credits on channels %0d %0d %0d %0d, then halves without credit at the full rate",
                   channels[0], channels[1], channels[2], channels[3]));

    // fail half 1, so the corrected copy repeats half 0 and delivers half 1
    request = request_of(layouts[0], layouts[1]);
    request.plan = plan_of(2'b10, FEC_CORRECTED);
    request.plan.crc_only = 1'b1;
    tx_script.push_back(request);

    // Fail the corrected half 0 as well. Its replay request comes before the corrected half 1 takes the
    // last row, and the replayed flit then repeats both halves while every row is in use.
    request = request_of(layouts[2], layouts[3]);
    request.plan = plan_of(2'b10, FEC_CORRECTED, 2'b01);
    request.plan.crc_only = 1'b1;
    tx_script.push_back(request);

    // Hold the next flits back until the replay request has been sampled. Otherwise the ack of the
    // corrected half 1 can free the flit before the transmitter starts the replay.
    cycles = 0;
    first_capture = -1;
    while (replay_pops == replays_before && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
      if (first_capture < 0 && phy_valid === 1'b1)
        first_capture = core_edge;
    end
    if (replay_pops == replays_before)
      fail("no replay request after the corrected half 0 failed");

    // add halves that spend nothing
    request = request_of(layout_empty(), layout_empty());
    request.plan = plan_of(2'b10, FEC_CORRECTED);
    request.plan.crc_only = 1'b1;
    tx_script.push_back(request);
    tx_script.push_back(request_idle_with(2'b11, FEC_CORRECTED));

    // lose half 1, so the next flit is ahead and the replay repeats half 0
    request = request_of(layout_empty(), layout_empty());
    request.plan.lost = 2'b10;
    tx_script.push_back(request);
    tx_script.push_back(request_of(layout_empty(), layout_empty()));
    wait_quiet(1'b0);

    // check the stream against the case
    beats = -captures_before;
    foreach (outcome_count[i])
      beats += outcome_count[i];
    if (beats != 25 || last_capture_edge - first_capture != 2 * (beats - 1))
      fail($sformatf("%0d beats captured from edge %0d to %0d, the case expects 25 beats two cycles apart", beats,
                     first_capture, last_capture_edge));
    else
      note($sformatf("25 beats captured two cycles apart from edge %0d to %0d", first_capture, last_capture_edge));
    expected = '{6, 0, 2, 6, 1, 0};
    for (int i = 0; i < 6; i++)
      if (int'(16'(model.counter(i) - counts_before[i])) != expected[i])
        fail($sformatf("model %s rose by %0d in the verdict stream, the case expects %0d", counter_names[i],
                       16'(model.counter(i) - counts_before[i]), expected[i]));
    if (grants[0] + grants[1] + grants[2] + grants[3] != channel_grants)
      fail($sformatf("%0d channel credits granted in the verdict stream while no beat moved",
                     grants[0] + grants[1] + grants[2] + grants[3] - channel_grants));
    if (pool_grants != pool_grants_before)
      fail($sformatf("%0d pool credits granted in the verdict stream with every row in use", pool_grants - pool_grants_before));
    if (tx_pool_holds != 0)
      fail($sformatf("transmitter holds %0d pool credits after the verdict stream, expected 0", tx_pool_holds));
    check_holds("after the verdict stream");
    check_counters("with every row in use");

    // release every channel
    drain_full_pool("after the verdict stream");
    if (fec_moved - fec_before != longint'(layout_count(layouts[1], channels[1]) + layout_count(layouts[3], channels[3])))
      fail($sformatf("%0d beats from corrected copies moved, the two corrected halves carry %0d", fec_moved - fec_before,
                     layout_count(layouts[1], channels[1]) + layout_count(layouts[3], channels[3])));

    // spend the pool again, so that every row that the stream took must be free
    note("phase: one-channel halves until every pool credit is spent again, every ready low");
    set_ready_all(READY_OFF, 0);
    fill_pool(4'hF, 1'b0, "after the verdict stream");
    if (tx_pool_holds != 0)
      fail($sformatf("%0d pool credits left after the fill", tx_pool_holds));
    check_holds("with the pool spent after the verdict stream");
    drain_full_pool("after the refill");
  endtask

  // overruns with part of the credits held

  task automatic overrun_case(layout_t overrun_layout, string what);
    longint grants_before[4];
    longint pool_before;
    bit [15:0] errors_before;
    int acks_before;
    bit [3:0] held;
    flit_request_t request;
    check_holds($sformatf("before an overrun %s", what));

    // send the half beyond its credits, then an idle half 1
    held = layout_channels(overrun_layout);
    for (int c = 0; c < CHANNELS; c++) begin
      grants_before[c] = grants[c];
      if (tx_holds[c] == 0)
        held[c] = 1'b0;
    end
    pool_before = pool_grants;
    errors_before = model.credit_errors;
    acks_before = ack_history.size();
    note($sformatf("phase: overrun %s, transmitter holds %0d %0d %0d %0d and %0d pool", what, tx_holds[0], tx_holds[1],
                   tx_holds[2], tx_holds[3], tx_pool_holds));
    request = request_of(overrun_layout, layout_empty());
    request.payload = 2'b01;
    request.force_send = 1'b1;
    tx_script.push_back(request);
    wait_quiet(1'b0);
    wait_cycles(16);

    // check the drop and the credits given back
    if (model.credit_errors != errors_before + 16'd1)
      fail($sformatf("the half %s was not modelled as an overrun", what));
    if (ack_history.size() != acks_before + 1)
      fail($sformatf("%0d acks after the overrun %s, expected 1", ack_history.size() - acks_before, what));
    for (int c = 0; c < CHANNELS; c++)
      if (held[c] && grants[c] - grants_before[c] != 1)
        fail($sformatf("channel %0d granted %0d credits after the overrun %s spent its held credit, expected 1", c,
                       grants[c] - grants_before[c], what));
    check_holds($sformatf("after an overrun %s", what));
    check_counters($sformatf("after an overrun %s", what));
    note($sformatf("credits granted after the overrun %s: %0d %0d %0d %0d and %0d pool", what,
                   grants[0] - grants_before[0], grants[1] - grants_before[1], grants[2] - grants_before[2],
                   grants[3] - grants_before[3], pool_grants - pool_before));
    set_ready_all(READY_ON, 100);
    wait_quiet(1'b1);
  endtask

  // With every req credit spent, a req half is captured the given number of edges before the req pulse
  // of a limit raise, and the transmitter sends another req half on that pulse. The raise accepted at W
  // loads the pulse at W + 1. A half captured at n can spend a pulse loaded at n + 2, so a half one or two
  // edges early is delivered and the later one is the overrun, while a half three edges early is the
  // overrun itself.
  task automatic overrun_window_case(int early, int limit);
    longint accept_edge;
    longint pulse_edge;
    longint capture_edge;
    longint grants_before;
    longint overruns_before;
    bit [15:0] errors_before;
    longint expected_overrun;
    flit_request_t request;
    note($sformatf("phase: req half sent %0d edges before the pulse of LIMIT_REQ = %0d, then a half on that pulse", early, limit));
    accept_edge = next_cfg_edge(30);
    pulse_edge = accept_edge + 1;
    capture_edge = pulse_edge - early;
    grants_before = grants[0];
    overruns_before = overrun_edges.size();
    errors_before = model.credit_errors;
    payload_captures.delete();
    watch_from = capture_edge - 4;
    first_grant = '{-1, -1, -1, -1, -1};

    // early half without a req credit, then one that waits for the pulse
    tx_not_before = capture_edge;
    tx_phase = int'(capture_edge % 2);
    request = request_of(layout_single(0, 2), layout_empty());
    request.payload = 2'b01;
    request.force_send = 1'b1;
    tx_script.push_back(request);
    request = request_of(layout_single(0, 3), layout_empty());
    request.payload = 2'b01;
    tx_script.push_back(request);
    write_at(ADDRESS_LIMIT, 32'(limit), accept_edge);
    wait_quiet(1'b0);
    wait_cycles(16);
    tx_not_before = 0;
    tx_phase = -1;
    watch_from = -1;

    // the pulse, the captures and the overrun
    expect_edge("first req credit after the limit raise, sampled", first_grant[0], pulse_edge + 1);
    if (grants[0] - grants_before != 1)
      fail($sformatf("%0d req credits after LIMIT_REQ was raised to %0d, expected 1", grants[0] - grants_before, limit));
    if (payload_captures.size() != 2) begin
      fail($sformatf("%0d req halves accepted around the pulse, expected 2", payload_captures.size()));
      return;
    end
    expect_edge("early req half captured", payload_captures[0], capture_edge);
    if (payload_captures[1] < pulse_edge + 2)
      fail($sformatf("req half sent on the pulse loaded at %0d was captured at %0d", pulse_edge, payload_captures[1]));
    expected_overrun = early <= 2 ? payload_captures[1] : payload_captures[0];
    if (overrun_edges.size() != overruns_before + 1 || overrun_edges[overrun_edges.size() - 1] != expected_overrun)
      fail($sformatf("the model did not take the half captured at %0d as the only overrun", expected_overrun));
    if (model.credit_errors != errors_before + 16'd1)
      fail($sformatf("model CREDIT_ERRORS rose by %0d, the case expects 1", 16'(model.credit_errors - errors_before)));
    check_holds($sformatf("after the req half %0d edges early", early));
    check_counters($sformatf("after the req half %0d edges early", early));
    note($sformatf("req pulse loaded at %0d, halves captured at %0d and %0d, overrun at %0d, CREDIT_ERRORS %0d", pulse_edge,
                   payload_captures[0], payload_captures[1], expected_overrun, model.credit_errors));
  endtask

  // spend both req credits at a req limit of 2, with req stalled
  task automatic spend_req_credits(int slots);
    int limits[4];
    limits = '{2, 64, 64, 64};
    relink_with_limits(limits, 252);
    check_credits_settle("with a req limit of 2");
    set_ready(0, READY_OFF, 0);
    tx_script.push_back(request_of(layout_single(0, slots), layout_single(0, slots)));
    wait_quiet(1'b0);
  endtask

  task automatic overrun_window();
    note("phase: credit overrun window, req halves sent one to three edges before a new req pulse");
    spend_req_credits(3);
    check_holds("with every req credit spent");

    // each case leaves every req credit spent again at the raised limit
    for (int early = 1; early <= 3; early++)
      overrun_window_case(early, 2 + early);
    set_ready_all(READY_ON, 100);
    wait_quiet(1'b1);
  endtask

  task automatic overrun_partial();
    int limits[4];
    note("phase: overruns while the transmitter holds part of their credits");

    // req spent, wrh, io and the pool held
    spend_req_credits(3);
    overrun_case(layout_list(1, 0, -1, 3, 0, -1, 1, -1), "without a req credit");

    // Spend the pool with one-slot halves of a stalled channel. It reads ahead and frees rows, so keep
    // sending until no credit comes back.
    limits = '{64, 64, 64, 64};
    relink_with_limits(limits, 4);
    check_credits_settle("with a pool limit of 4");
    set_ready(2, READY_OFF, 0);
    exhaust_pool(2);
    overrun_case(layout_list(0, 1, 3, -1, 1, 0, -1, 3), "without a pool credit");

    // req and wrd spent, io and the pool held
    limits = '{2, 64, 2, 64};
    relink_with_limits(limits, 252);
    check_credits_settle("with req and wrd limits of 2");
    set_ready(0, READY_OFF, 0);
    set_ready(2, READY_OFF, 0);
    tx_script.push_back(request_of(layout_list(0, 2, -1, -1, 2, -1, -1, 0), layout_list(-1, 0, 2, -1, -1, 2, 0, -1)));
    wait_quiet(1'b0);
    overrun_case(layout_list(2, -1, 3, 0, -1, 3, -1, 2), "without a req or wrd credit");

    overrun_window();
    limits = '{64, 64, 64, 64};
    relink_with_limits(limits, 252);
    check_credits_settle("after the partial overruns");
  endtask

  // every row of the buffer taken and freed repeatedly

  task automatic cycle_rows(int rounds);
    longint grants_before;
    longint rows_before;
    longint consumed;
    longint returned;
    int order[4];
    restore_defaults();
    check_credits_settle("before the row cycle");
    grants_before = pool_grants;
    rows_before = model.rows_accepted;
    for (int round = 0; round < rounds; round++) begin
      note($sformatf("phase: row cycle %0d of %0d, every pool credit spent with every ready low", round + 1, rounds));
      set_ready_all(READY_OFF, 0);
      fill_pool(4'hF, 1'b0, $sformatf("in row cycle %0d", round + 1));
      if (tx_pool_holds != 0)
        fail($sformatf("%0d pool credits left after the fill of row cycle %0d", tx_pool_holds, round + 1));
      check_holds($sformatf("with every row taken in cycle %0d", round + 1));
      hold_full(40, $sformatf("in row cycle %0d", round + 1));

      // release the channels in a new order each time, so that rows come free in a new order
      order = '{0, 1, 2, 3};
      if (round % 2 == 1)
        order = '{3, 2, 1, 0};
      else if (round > 0)
        order = '{1, 3, 0, 2};
      foreach (order[i])
        release_channel(order[i]);
      drain_full_pool($sformatf("after row cycle %0d", round + 1));
    end
    consumed = model.rows_accepted - rows_before;
    returned = pool_grants - grants_before;
    if (returned != consumed)
      fail($sformatf("%0d pool credits returned for %0d rows taken in the row cycle", returned, consumed));
    else
      note($sformatf("row cycle: %0d rows taken, %0d pool credits returned, the pool is full again", consumed, returned));
  endtask

  task automatic test_credits();
    int limits[4];
    int full[4];
    int counts[3];
    int channels[3];
    int fillers[3];
    flit_request_t request;
    watchdog_cycles = 30000;
    power_up(16, 8);
    check_credits_settle("after power-up");
    for (int i = 0; i < 5; i++)
      if (channel_full_edge[i] < 0 || channel_full_edge[i] > link_up_edge + shadow_limit[i] + 1)
        fail($sformatf("credits of kind %0d reached the limit of %0d at edge %0d, link up at %0d, one per cycle expected",
                       i, shadow_limit[i], channel_full_edge[i], link_up_edge));
    case_credit_count_from_acceptance();
    full = '{64, 64, 64, 64};
    counts = '{1, 4, 8};
    channels = '{0, 2, 3};
    fillers = '{1, 3, 0};
    for (int phase = 0; phase < 3; phase++) begin
      int channel;
      int filler;
      channel = channels[phase];
      filler = fillers[phase];
      note($sformatf("phase: %0d-slot halves of channel %0d with ready low until its queue is full", counts[phase], channel));
      relink_with_limits(full, 72);
      check_credits_settle("with a pool limit of 72");
      set_ready(channel, READY_OFF, 0);
      set_ready(filler, READY_OFF, 0);
      for (int i = 0; i < 32; i++)
        tx_script.push_back(request_of(layout_single(channel, counts[phase]), layout_single(channel, counts[phase])));
      wait_quiet(1'b0);
      if (tx_holds[channel] != 0)
        fail($sformatf("channel %0d still holds %0d credits with its queue full", channel, tx_holds[channel]));
      exhaust_pool(filler);
      note($sformatf("phase: one half beyond the credits of channel %0d and the pool", channel));
      request = request_of(layout_single(channel, counts[phase]), layout_empty());
      request.payload = 2'b01;
      request.force_send = 1'b1;
      tx_script.push_back(request);
      wait_quiet(1'b0);
      check_counters("after the overrun");
      if (model.credit_errors != 1)
        fail("the overrun was not modelled");
      set_ready_all(READY_ON, 100);
      wait_quiet(1'b1);
      check_credits_settle("after the queue drained");
      clear_counters();
    end
    full_pool_phases();
    full_buffer_verdicts();
    cycle_rows(3);
    overrun_partial();

    note("phase: straddles at a credit limit of 2");
    limits = '{64, 64, 2, 64};
    write_register(ADDRESS_LIMIT + 12'h8, 32'd0);
    expect_register(ADDRESS_LIMIT + 12'h8, 32'd2);
    relink_with_limits(limits, 1);
    expect_register(ADDRESS_POOL, 32'd2);
    check_credits_settle("at a limit of 2");
    for (int i = 0; i < 4; i++) begin
      request = request_straddle(layout_list(2, 0, -1, 2, 1, 3, 2, -1), layout_list(2, 2, 1, -1, 0, -1, 3, 3), 2);
      if (i == 2)
        request.plan = plan_of(2'b10, FEC_CORRECTED);
      if (i == 3)
        request.plan = plan_of(2'b10, FEC_UNCORRECTABLE);
      tx_script.push_back(request);
    end
    wait_quiet(1'b1);
    check_credits_settle("after straddles at a limit of 2");
    note("phase: traffic at the smallest limits");
    random_straddle = 30;
    traffic_mode = MODE_RANDOM;
    wait_cycles(400);
    flush_tracker();
    wait_quiet(1'b1);
    check_credits_settle("after traffic at a limit of 2");
    restore_defaults();
    check_credits_settle("after the limits were raised");

    note("phase: lower limits in traffic");
    write_register(ADDRESS_LIMIT, 32'd10);
    write_register(ADDRESS_POOL, 32'd20);
    traffic_mode = MODE_RANDOM;
    random_straddle = 10;
    wait_cycles(800);
    flush_tracker();
    wait_quiet(1'b1);
    check_credits_settle("after limits of 10 and 20");
    begin
      longint granted_before;
      longint first_grant;
      granted_before = grants[0];
      write_register(ADDRESS_LIMIT, 32'd40);
      first_grant = -1;
      for (int i = 0; i < 40 && first_grant < 0; i++) begin
        @(posedge core_clk);
        if (grants[0] != granted_before)
          first_grant = core_edge;
      end
      if (first_grant < 0 || first_grant > write_accept_core_edge + 3)
        fail($sformatf("first req credit after the limit was raised at edge %0d came at %0d", write_accept_core_edge, first_grant));
      else
        note($sformatf("limit raised at edge %0d, next credit sampled at %0d", write_accept_core_edge, first_grant));
    end
    write_register(ADDRESS_POOL, 32'd100);
    check_credits_settle("after limits of 40 and 100");

    note("phase: ready held low and toggled");
    traffic_mode = MODE_RANDOM;
    set_ready(0, READY_OFF, 0);
    set_ready(1, READY_RANDOM, 30);
    set_ready(2, READY_WITH_VALID, 50);
    set_ready(3, READY_RANDOM, 80);
    wait_cycles(400);
    set_ready(0, READY_ON, 100);
    wait_cycles(400);
    set_ready_all(READY_WITH_VALID, 20);
    wait_cycles(300);

    note("phase: channel enables");
    write_register(ADDRESS_CTRL, 32'h5);
    set_ready_all(READY_ON, 100);
    wait_cycles(300);
    write_register(ADDRESS_CTRL, 32'hF);
    for (int i = 0; i < 8; i++) begin
      write_register(ADDRESS_CTRL, 32'(random_below(16)));
      wait_cycles(20 + random_below(60));
    end
    write_register(ADDRESS_CTRL, 32'hF);
    flush_tracker();
    finish_test();
  endtask

  // slots read between writes of their own bank

  function automatic layout_t hazard_layout(int channel, int bank);
    layout_t layout;
    int others[$];
    for (int c = 0; c < CHANNELS; c++)
      if (c != channel)
        others.push_back(c);
    for (int k = 0; k < SLOTS; k++)
      layout[k] = 3'(others[random_below(3)]);
    layout[bank] = 3'(channel);
    return layout;
  endfunction

  // Give one channel a single slot per half, always in the same bank, at the full input rate. Every bank is
  // written once per half, so its reads fall next to writes of that bank, and the toggled and stalled
  // ready moves them from one side of a write to the other.
  task automatic bank_hazards();
    for (int bank = 0; bank < SLOTS; bank++) begin
      int channel;
      channel = (bank + bank / CHANNELS) % CHANNELS;
      note($sformatf("phase: channel %0d reads bank %0d between writes of that bank, ready toggled and stalled", channel, bank));
      set_ready_all(READY_ON, 100);
      set_ready(channel, READY_TOGGLE, 0);
      for (int i = 0; i < 12; i++)
        tx_script.push_back(request_of(hazard_layout(channel, bank), hazard_layout(channel, bank)));
      wait_cycles(20);
      set_ready(channel, READY_OFF, 0);
      wait_cycles(16);
      set_ready(channel, READY_RANDOM, 50);
      wait_quiet(1'b1);
    end
    set_ready_all(READY_ON, 100);
  endtask

  // two channels taking turns at one bank

  // Stall two channels, queue the same number of one-slot halves for each in one bank, alternating between
  // them, and raise both readies at one edge with no half arriving. The bank serves the least recent reader,
  // so neither channel may present more than TURN_LEAD beats more than the other until both are done.
  task automatic bank_turn_case(int low, int high, int bank, int slots);
    int channels[2];
    layout_t layouts[2];
    longint rise_edge;
    longint moves_before[2];
    longint done_edge[2];
    int presented[2];
    int difference;
    int largest;
    longint first_over;
    int cycles;
    channels = '{low, high};
    note($sformatf("phase: bank turns of channels %0d and %0d in bank %0d, %0d slots each", low, high, bank, slots));
    wait_quiet(1'b1);

    // stall both channels
    set_ready(low, READY_OFF, 0);
    set_ready(high, READY_OFF, 0);
    wait_cycles(4);

    // queue alternating one-slot halves
    for (int i = 0; i < 2; i++) begin
      layouts[i] = layout_empty();
      layouts[i][bank] = 3'(channels[i]);
    end
    for (int i = 0; i < slots; i++)
      tx_script.push_back(request_of(layouts[0], layouts[1]));
    wait_quiet(1'b0);
    if (model.pending.size() != 0 || model.expected[low].size() != slots || model.expected[high].size() != slots)
      fail($sformatf("bank turns: %0d and %0d beats queued on channels %0d and %0d, %0d halves unsettled, expected %0d each",
                     model.expected[low].size(), model.expected[high].size(), low, high, model.pending.size(), slots));

    // let both channels read ahead, then raise their readies together
    wait_cycles(16);
    @(posedge core_clk);
    set_ready(low, READY_ON, 100);
    set_ready(high, READY_ON, 100);
    rise_edge = core_edge + 1;
    for (int i = 0; i < 2; i++) begin
      moves_before[i] = channel_moves[channels[i]];
      done_edge[i] = -1;
      presented[i] = 0;
    end
    @(negedge core_clk);

    // compare the beats presented since the rise at every edge
    largest = 0;
    first_over = -1;
    cycles = 0;
    while ((done_edge[0] < 0 || done_edge[1] < 0) && cycles < 8 * slots) begin
      @(negedge core_clk);
      cycles++;
      for (int i = 0; i < 2; i++) begin
        presented[i] = int'(channel_moves[channels[i]] - moves_before[i]);
        if (presented[i] >= slots && done_edge[i] < 0)
          done_edge[i] = channel_last_move[channels[i]];
      end
      difference = presented[0] > presented[1] ? presented[0] - presented[1] : presented[1] - presented[0];
      if (difference > largest)
        largest = difference;
      if (difference > TURN_LEAD && first_over < 0)
        first_over = core_edge;
    end
    if (first_over >= 0)
      fail($sformatf("bank turns: channels %0d and %0d in bank %0d differ by more than %0d beats from edge %0d (largest %0d, rise at %0d)",
                     low, high, bank, TURN_LEAD, first_over, largest, rise_edge));
    for (int i = 0; i < 2; i++)
      if (done_edge[i] < 0)
        fail($sformatf("bank turns: channel %0d presented %0d of %0d beats in %0d cycles after the rise at %0d", channels[i], presented[i],
                       slots, cycles, rise_edge));
    if (last_capture_edge >= rise_edge)
      fail($sformatf("bank turns: a half was captured at %0d, after the readies rose at %0d", last_capture_edge, rise_edge));
    note($sformatf("bank turns: channels %0d and %0d in bank %0d, readies high from edge %0d, largest difference %0d, last beats at %0d and %0d",
                   low, high, bank, rise_edge, largest, done_edge[0], done_edge[1]));
  endtask

  // one bank per pair, spread over 0 to 7
  task automatic bank_turns();
    int pair;
    pair = 0;
    set_ready_all(READY_ON, 100);
    for (int low = 0; low < CHANNELS; low++) begin
      for (int high = low + 1; high < CHANNELS; high++) begin
        bank_turn_case(low, high, (3 * pair) % SLOTS, 16);
        pair++;
      end
    end
  endtask

  // channels enabled again next to an idle one

  // Fill the halves with req and wrh at random or in two blocks. With req in slots 0 to 4 the head of wrh
  // waits in bank 5 with the idle slot, which took the idle channel to 10 cycles when the bank arbiter
  // kept the urgent marks of disabled channels.
  function automatic layout_t layout_disabled_pair(int style);
    case (style)
      1: return layout_list(0, 0, 0, 0, 0, 1, 1, 1);
      2: return layout_list(1, 1, 1, 1, 1, 0, 0, 0);
      default: return layout_random(100, 4'b0011);
    endcase
  endfunction

  // Queue twelve halves behind the disabled req and wrh, capture a half with one slot of the idle
  // channel at edge n, and enable req and wrh again at edge n + distance by a write or a cfg reset.
  task automatic enable_latency_case(int idle_channel, int style, int distance, bit by_reset, output int latency);
    layout_t layout;
    longint capture_edge;
    longint change_edge;
    int checks_before;
    bit [1:0] response;
    wait_quiet(1'b1);
    write_register(ADDRESS_CTRL, 32'hC);
    wait_cycles(4);

    // place the capture so that the change falls on a cfg_clk edge
    capture_edge = core_edge + 40;
    if ((capture_edge + distance) % 2 == 0)
      capture_edge++;
    change_edge = capture_edge + distance;
    tx_not_before = capture_edge - 24;
    tx_phase = int'(capture_edge % 2);
    for (int i = 0; i < 6; i++)
      tx_script.push_back(request_of(layout_disabled_pair(style), layout_disabled_pair(style)));
    layout = layout_disabled_pair(style);
    layout[5] = 3'(idle_channel);
    tx_script.push_back(request_of(layout, layout_disabled_pair(style)));
    for (int i = 0; i < 6; i++)
      tx_script.push_back(request_of(layout_disabled_pair(style), layout_disabled_pair(style)));
    checks_before = latency_by_channel[idle_channel];

    // enable req and wrh again
    if (by_reset) begin
      while (core_edge < change_edge - 8)
        @(posedge core_clk);
      #(assert_delay(2) * 1ns);
      assert_cfg_port();
      #((8 * period_ns - 0.001) * 1ns);
      cfg_rst_n = 1'b1;
      if (cfg_reset_core_edge != change_edge)
        fail($sformatf("cfg reset acted at edge %0d instead of %0d", cfg_reset_core_edge, change_edge));
    end else begin
      while (core_edge < change_edge - 4)
        @(posedge core_clk);
      axi_write(ADDRESS_CTRL, 32'hF, 4'hF, response, 1'b1);
      if (write_accept_core_edge != change_edge)
        fail($sformatf("CTRL write accepted at edge %0d instead of %0d", write_accept_core_edge, change_edge));
    end
    wait_quiet(1'b1);
    tx_not_before = 0;
    tx_phase = -1;

    // check that exactly this capture was measured
    latency = latency_last[idle_channel];
    if (latency_by_channel[idle_channel] != checks_before + 1 || latency_last_start[idle_channel] != capture_edge)
      fail($sformatf("channel %0d latency of the half captured at %0d not checked (%0d checks, last from %0d)", idle_channel,
                     capture_edge, latency_by_channel[idle_channel] - checks_before, latency_last_start[idle_channel]));
  endtask

  task automatic enable_latency_cases();
    string ways[2];
    string styles[3];
    string results;
    int latency;
    ways = '{"CTRL write", "cfg reset"};
    styles = '{"random req and wrh", "req in slots 0 to 4", "wrh in slots 0 to 4"};
    set_ready_all(READY_ON, 100);
    for (int way = 0; way < 2; way++) begin
      for (int channel = 2; channel < CHANNELS; channel++) begin
        for (int style = 0; style < 3; style++) begin
          note($sformatf("phase: channel %0d idle, req and wrh (%s) enabled again by a %s at n - 2 to n + 9", channel, styles[style],
                         ways[way]));
          results = "";
          for (int distance = -2; distance <= 9; distance++) begin
            enable_latency_case(channel, style, distance, 1'(way), latency);
            results = {results, $sformatf(" %0d", latency)};
          end
          note($sformatf("channel %0d first beat after the %s at n - 2 to n + 9 (%s): L =%s", channel, ways[way], styles[style],
                         results));
        end
      end
    end
  endtask

  // An idle, disabled channel is enabled by a write accepted at W, and a half with one slot of it is
  // captured at n = W + distance. The bound applies when the write comes at n or earlier. A write at n + 1
  // or n + 8 is outside it, and the run only prints those latencies.
  task automatic enable_write_case(int channel, int distance, output int latency);
    layout_t layout;
    longint accept_edge;
    longint capture_edge;
    int checks_before;
    bit applies;
    wait_quiet(1'b1);
    write_register(ADDRESS_CTRL, 32'hF & ~(32'b1 << channel));
    wait_cycles(4);
    accept_edge = next_cfg_edge(30);
    capture_edge = accept_edge + distance;
    applies = distance >= 0;
    tx_not_before = capture_edge;
    tx_phase = int'(capture_edge % 2);
    layout = layout_disabled_pair(0);
    layout[5] = 3'(channel);
    tx_script.push_back(request_of(layout, layout_disabled_pair(0)));
    checks_before = latency_by_channel[channel];
    watch_from = capture_edge;
    first_beat = '{-1, -1, -1, -1};
    write_at(ADDRESS_CTRL, 32'hF, accept_edge);
    wait_quiet(1'b1);
    tx_not_before = 0;
    tx_phase = -1;
    watch_from = -1;
    latency = int'(first_beat[channel] - 1 - capture_edge);
    if (first_beat[channel] < 0)
      fail($sformatf("no channel %0d beat after the half planned at %0d", channel, capture_edge));
    if (applies && (latency_by_channel[channel] != checks_before + 1 || latency_last_start[channel] != capture_edge))
      fail($sformatf("channel %0d latency of the half captured at %0d not checked, with its enable written at %0d", channel, capture_edge,
                     accept_edge));
    if (!applies && latency_by_channel[channel] != checks_before)
      fail($sformatf("channel %0d latency checked, though its enable was written at %0d after the capture at %0d", channel, accept_edge,
                     capture_edge));
  endtask

  task automatic enable_write_cases();
    int distances[9];
    string results;
    int latency;
    distances = '{-8, -1, 0, 1, 2, 3, 4, 5, 6};
    set_ready_all(READY_ON, 100);
    for (int channel = 2; channel < CHANNELS; channel++) begin
      note($sformatf("phase: channel %0d idle and disabled, enabled by a CTRL write at n + 8, n + 1 and n to n - 6", channel));
      results = "";
      foreach (distances[i]) begin
        enable_write_case(channel, distances[i], latency);
        results = {results, $sformatf(" %0d", latency)};
      end
      note($sformatf("channel %0d first beat after the enable write at n + 8, n + 1, n, n - 1 to n - 6 (bound from n on): L =%s", channel,
                     results));
    end
  endtask

  // bank conflicts with an idle channel

  task automatic test_conflict();
    watchdog_cycles = 60000;
    power_up(16, 8);
    set_ready_all(READY_ON, 100);
    note("phase: isolated halves into an empty block");
    tx_gap = 16;
    for (int i = 0; i < 12; i++)
      tx_script.push_back(request_random(60));
    wait_quiet(1'b1);
    tx_gap = 2;
    if (empty_latency_checks < 24)
      fail($sformatf("only %0d latencies checked from an empty block", empty_latency_checks));
    conflict_channel = 0;
    conflict_position = 0;
    conflict_half = 0;
    conflict_stage = 0;
    traffic_mode = MODE_CONFLICT;
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("phase: channel %0d idle, the other three backlogged", c));
      while (conflict_channel == c && traffic_mode == MODE_CONFLICT)
        @(posedge core_clk);
    end
    traffic_mode = MODE_OFF;
    wait_quiet(1'b1);
    for (int c = 0; c < CHANNELS; c++)
      if (latency_by_channel[c] < 16)
        fail($sformatf("only %0d idle-channel latencies checked on channel %0d", latency_by_channel[c], c));
    enable_latency_cases();
    enable_write_cases();
    bank_hazards();
    bank_turns();
    finish_test();
  endtask

  // registers

  // drive one access and record the readies at the first three cfg_clk edges
  task automatic ready_timing_case(bit write, bit [11:0] address, output bit [2:0] ready, output bit [2:0] response_valid);
    @(posedge cfg_clk);
    @(negedge core_clk);
    if (write) begin
      axi_awaddr = address;
      axi_wdata = 32'hF;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = 1'b1;
    end else begin
      axi_araddr = address;
      axi_arvalid = 1'b1;
      axi_rready = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      @(posedge cfg_clk);
      ready[i] = write ? axi_awready === 1'b1 && axi_wready === 1'b1 : axi_arready === 1'b1;
      response_valid[i] = write ? axi_bvalid === 1'b1 : axi_rvalid === 1'b1;
      if (ready[i]) begin
        @(negedge core_clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    repeat (2) @(posedge cfg_clk);
  endtask

  task automatic check_ready_timing();
    bit [2:0] ready;
    bit [2:0] response_valid;
    string kinds[2];
    kinds = '{"read", "write"};
    for (int write = 0; write < 2; write++) begin
      ready_timing_case(1'(write), ADDRESS_CTRL, ready, response_valid);
      if (ready != 3'b010 || response_valid != 3'b100)
        fail($sformatf("%s readies %b and response valid %b at the first three edges of the valid inputs, expected 010 and 001",
                       kinds[write], {ready[0], ready[1], ready[2]}, {response_valid[0], response_valid[1], response_valid[2]}));
      else
        note($sformatf("%s ready raised at the second edge of its valid inputs for one cycle, response from the third", kinds[write]));
    end
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [1:0] response;
    bit [11:0] unmapped[7];
    int results[15];
    int changes;
    watchdog_cycles = 9000;
    power_up(16, 8);

    note("phase: ready timing of a write and a read");
    check_ready_timing();

    note("phase: reset values");
    expect_register(12'h000, ID_VALUE);
    expect_register(ADDRESS_CTRL, 32'hF);
    for (int c = 0; c < CHANNELS; c++)
      expect_register(ADDRESS_LIMIT + 12'(4 * c), 32'd64);
    expect_register(ADDRESS_POOL, 32'd252);
    check_counters("after reset");

    note("phase: unmapped addresses");
    unmapped = '{12'h00C, 12'h024, 12'h03C, 12'h058, 12'h100, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, response);
      axi_write(unmapped[i], 32'(random64()), 4'hF, response);
    end
    expect_register(ADDRESS_CTRL, 32'hF);
    expect_register(ADDRESS_POOL, 32'd252);

    note("phase: read-only registers and ignored address bits");
    write_register(12'h000, 32'h0);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_register(12'h000, ID_VALUE);
    expect_register(12'h003, ID_VALUE);
    write_register(ADDRESS_CTRL | 12'h2, 32'h6);
    expect_register(ADDRESS_CTRL | 12'h1, 32'h6);
    write_register(ADDRESS_CTRL, 32'hF);

    note("phase: write strobes");
    write_register(ADDRESS_CTRL, 32'h5, 4'h0);
    expect_register(ADDRESS_CTRL, 32'hF);
    write_register(ADDRESS_CTRL, 32'h5, 4'h1);
    expect_register(ADDRESS_CTRL, 32'h5);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFA, 4'hE);
    expect_register(ADDRESS_CTRL, 32'h5);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFF3, 4'hF);
    expect_register(ADDRESS_CTRL, 32'h3);
    write_register(ADDRESS_LIMIT + 12'h4, 32'h25, 4'h2);
    expect_register(ADDRESS_LIMIT + 12'h4, 32'd64);
    write_register(ADDRESS_LIMIT + 12'h4, 32'h25, 4'h1);
    expect_register(ADDRESS_LIMIT + 12'h4, 32'd37);
    write_register(ADDRESS_POOL, 32'hFFFF_FF64, 4'h1);
    expect_register(ADDRESS_POOL, 32'd100);

    note("phase: limit clamping");
    for (int c = 0; c < CHANNELS; c++) begin
      int values[10];
      int expected[10];
      values = '{0, 1, 2, 33, 64, 65, 127, 'h80, 'hC5, 'hFFFF_FF25};
      expected = '{2, 2, 2, 33, 64, 64, 64, 2, 64, 37};
      for (int i = 0; i < 10; i++) begin
        write_register(ADDRESS_LIMIT + 12'(4 * c), 32'(values[i]));
        expect_register(ADDRESS_LIMIT + 12'(4 * c), 32'(expected[i]));
      end
    end
    begin
      int values[9];
      int expected[9];
      values = '{0, 1, 2, 100, 252, 253, 255, 'h100, 'h1FF};
      expected = '{2, 2, 2, 100, 252, 252, 252, 2, 252};
      for (int i = 0; i < 9; i++) begin
        write_register(ADDRESS_POOL, 32'(values[i]));
        expect_register(ADDRESS_POOL, 32'(expected[i]));
      end
    end
    restore_defaults();
    check_credits_settle("after clamping");

    note("phase: read and write accepted at one edge");
    fork
      write_register(ADDRESS_CTRL, 32'h9);
      read_register(ADDRESS_CTRL, value);
    join
    if (value !== 32'hF)
      fail($sformatf("CTRL read at the edge of its write returned %h, expected the old value F", value));
    expect_register(ADDRESS_CTRL, 32'h9);
    fork
      write_register(ADDRESS_LIMIT + 12'hC, 32'd50);
      read_register(ADDRESS_LIMIT + 12'hC, value);
    join
    if (value !== 32'd64)
      fail($sformatf("LIMIT_IO read at the edge of its write returned %0d, expected 64", value));
    restore_defaults();
    for (int i = 0; i < 3; i++)
      tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_CORRECTED)));
    wait_quiet(1'b1);
    old_value = model.crc_errors;
    fork
      write_register(ADDRESS_COUNTER, 32'h0);
      read_register(ADDRESS_COUNTER, value);
    join
    if (value !== old_value)
      fail($sformatf("CRC_ERRORS read at the edge of its clear returned %0d, expected %0d", value, old_value));
    expect_register(ADDRESS_COUNTER, 32'h0);

    note("phase: counter clear strobes");
    for (int i = 0; i < 2; i++)
      tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_CORRECTED)));
    wait_quiet(1'b1);
    write_register(ADDRESS_COUNTER, 32'hFFFF_FFFF, 4'hC);
    expect_register(ADDRESS_COUNTER, 32'd2);
    write_register(ADDRESS_COUNTER, 32'h0, 4'h2);
    expect_register(ADDRESS_COUNTER, 32'h0);
    tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_CORRECTED)));
    wait_quiet(1'b1);
    write_register(ADDRESS_COUNTER, 32'h0, 4'h1);
    expect_register(ADDRESS_COUNTER, 32'h0);

    note("phase: a second write waits for the first response");
    @(posedge cfg_clk);
    @(negedge core_clk);
    axi_bready = 1'b0;
    axi_awaddr = ADDRESS_LIMIT;
    axi_wdata = 32'd30;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(posedge cfg_clk); while (!(axi_awready && axi_wready));
    @(negedge core_clk);
    axi_awaddr = ADDRESS_LIMIT + 12'h4;
    axi_wdata = 32'd31;
    repeat (4) begin
      @(posedge cfg_clk);
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0)
        fail("awready or wready raised while a write response was waiting");
    end
    if (write_outstanding !== 1'b1)
      fail("the first write response was not kept waiting");
    @(negedge core_clk);
    axi_bready = 1'b1;
    do @(posedge cfg_clk); while (!(axi_awready && axi_wready));
    @(negedge core_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (2) @(posedge cfg_clk);
    expect_register(ADDRESS_LIMIT, 32'd30);
    expect_register(ADDRESS_LIMIT + 12'h4, 32'd31);
    @(negedge core_clk);
    axi_rready = 1'b0;
    axi_araddr = ADDRESS_LIMIT;
    axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (!axi_arready);
    @(negedge core_clk);
    axi_araddr = ADDRESS_LIMIT + 12'h4;
    repeat (4) begin
      @(posedge cfg_clk);
      if (axi_arready !== 1'b0)
        fail("arready raised while a read response was waiting");
    end
    @(negedge core_clk);
    axi_rready = 1'b1;
    do @(posedge cfg_clk); while (!axi_arready);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    repeat (3) @(posedge cfg_clk);
    restore_defaults();

    abandoned_response_rounds();
    expect_register(ADDRESS_CTRL, 32'hF);

    note("phase: counter clear against a CRC event");
    for (int offset = -10; offset <= 4; offset++) begin
      longint clear_edge;
      longint capture_edge;
      tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_CORRECTED)));
      wait_quiet(1'b1);
      clear_edge = core_edge + 24;
      if (clear_edge % 2 == 0)
        clear_edge++;
      capture_edge = clear_edge + offset;
      tx_not_before = capture_edge;
      tx_phase = int'(capture_edge % 2);
      tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_CORRECTED)));
      // present the clear one cfg_clk edge early, because the readies follow the valid inputs by one edge
      while (core_edge < clear_edge - 4)
        @(posedge core_clk);
      axi_write(ADDRESS_COUNTER, 32'h0, 4'hF, response, 1'b1);
      if (write_accept_core_edge != clear_edge)
        fail($sformatf("clear accepted at %0d instead of %0d", write_accept_core_edge, clear_edge));
      wait_quiet(1'b1);
      if (last_bad_crc_edge != capture_edge)
        fail($sformatf("corrupted half captured at %0d instead of %0d", last_bad_crc_edge, capture_edge));
      read_register(ADDRESS_COUNTER, value);
      results[offset + 10] = int'(value);

      // the clear reaches the counter at clear_edge + 1 and the event counts at capture_edge + 3
      if (model.crc_errors != 16'(capture_edge + 3 > clear_edge + 1))
        fail($sformatf("model CRC_ERRORS %0d after a clear at %0d and a CRC event of a half captured at %0d", model.crc_errors,
                       clear_edge, capture_edge));
      if (value !== {16'b0, model.crc_errors})
        fail($sformatf("CRC_ERRORS reads %0d after a clear at %0d and a CRC event of a half captured at %0d, expected %0d", value,
                       clear_edge, capture_edge, model.crc_errors));
      tx_not_before = 0;
      tx_phase = -1;
    end
    changes = 0;
    for (int i = 0; i < 15; i++) begin
      if (results[i] > 1)
        fail($sformatf("CRC_ERRORS reads %0d after a clear and one event", results[i]));
      if (i > 0 && results[i] != results[i - 1])
        changes++;
      if (i > 0 && results[i] < results[i - 1])
        fail("an event after the clear was lost while an earlier one was counted");
    end
    if (changes != 1 || results[0] != 0 || results[14] != 1)
      fail("the clear did not separate earlier events from later ones at one edge");
    for (int i = 0; i < 15; i++)
      if (i > 0 && results[i] != results[i - 1])
        note($sformatf("events of halves captured %0d or more edges after the clear edge are counted", i - 10));
    credit_clear_cases();
    status_reset_cases();
    finish_test();
  endtask

  // responses abandoned by a cfg reset

  // Present a write and a read, and the next of each kind at the falling core_clk edge after each
  // handshake, with cfg_rst_n asserted after cfg_clk edge assert_edge. bready and rready are high
  // throughout when low_edges is 0. Otherwise they are raised after the first low_edges low samples, or
  // when low_edges is negative, one edge after the second transfer of their kind is taken.
  task automatic abandoned_response_round(bit taken_in_reset, int low_edges, bit keep);
    bit [11:0] write_addresses[3];
    bit [31:0] write_values[3];
    bit [11:0] read_addresses[3];
    longint write_taken[3];
    longint read_taken[3];
    longint expected[3];
    int write_next;
    int read_next;
    bit write_now;
    bit read_now;
    longint first_edge;
    longint assert_edge;
    longint first_low;
    real delay;
    string ready_text;
    string taken_text;

    write_addresses = '{ADDRESS_LIMIT + 12'hC, ADDRESS_POOL, ADDRESS_LIMIT + 12'hC};
    write_values = '{32'd64, 32'd252, 32'd64};
    read_addresses = '{12'h000, ADDRESS_CTRL, 12'h000};
    write_taken = '{-1, -1, -1};
    read_taken = '{-1, -1, -1};
    write_next = 0;
    read_next = 0;

    // start from an idle port
    while (write_outstanding || read_outstanding || cfg_in_reset || !cfg_rst_n)
      @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(negedge core_clk);
    first_edge = cfg_edge + 1;
    assert_edge = taken_in_reset ? first_edge : first_edge + 1 + (low_edges == 0 ? 0 : 1 + random_below(2));
    first_low = assert_edge + 1;

    // present the first write and read
    axi_bready = low_edges == 0;
    axi_rready = low_edges == 0;
    axi_awaddr = write_addresses[0];
    axi_wdata = write_values[0];
    axi_wstrb = 4'hF;
    axi_araddr = read_addresses[0];
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;

    fork
      begin
        while (cfg_edge < assert_edge)
          @(posedge cfg_clk);
        delay = assert_delay(2);
        #(delay * 1ns);
        hold_cfg_reset();
      end
      begin
        while ((axi_awvalid || axi_arvalid) && cfg_edge < first_low + 40) begin
          @(posedge cfg_clk);
          write_now = axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1;
          read_now = axi_arvalid && axi_arready === 1'b1;
          @(negedge core_clk);

          // present the next transfer of each kind that was taken
          if (write_now) begin
            write_taken[write_next] = cfg_edge;
            write_next++;
            if (write_next < 3) begin
              axi_awaddr = write_addresses[write_next];
              axi_wdata = write_values[write_next];
            end else begin
              axi_awvalid = 1'b0;
              axi_wvalid = 1'b0;
            end
          end
          if (read_now) begin
            read_taken[read_next] = cfg_edge;
            read_next++;
            if (read_next < 3) begin
              axi_araddr = read_addresses[read_next];
            end else begin
              axi_arvalid = 1'b0;
            end
          end

          // withdraw the valid inputs of a master reset with the slave
          if (!keep && cfg_edge >= first_low) begin
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            axi_arvalid = 1'b0;
          end

          // raise bready and rready
          if (low_edges > 0 && cfg_edge == first_low + low_edges - 1) begin
            axi_bready = 1'b1;
            axi_rready = 1'b1;
          end
          if (low_edges < 0 && write_next >= 2 && cfg_edge == write_taken[1] + 1)
            axi_bready = 1'b1;
          if (low_edges < 0 && read_next >= 2 && cfg_edge == read_taken[1] + 1)
            axi_rready = 1'b1;
        end
      end
    join
    while (cfg_in_reset || !cfg_rst_n)
      @(posedge cfg_clk);
    @(negedge core_clk);
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    repeat (3) @(posedge cfg_clk);
    if (write_outstanding || read_outstanding)
      fail("a response of the abandoned response round was never taken");

    // The second transfers are taken at the third low sample only when the first responses were released
    // at the first one. A response taken at cfg_end_edge + 1 leaves at the next edge, or one edge later
    // when its ready input is still low, and the third transfers follow two edges after that.
    expected[0] = first_edge + 1;
    if (!keep) begin
      expected[1] = -1;
      expected[2] = -1;
    end else if (!taken_in_reset && low_edges == 0) begin
      expected[1] = first_low + 2;
      expected[2] = cfg_end_edge + 1;
    end else begin
      expected[1] = cfg_end_edge + 1;
      expected[2] = cfg_end_edge + (low_edges < 0 ? 5 : 4);
    end
    for (int i = 0; i < 3; i++) begin
      if (write_taken[i] != expected[i])
        fail($sformatf("write %0d of the round taken at cfg edge %0d, expected %0d (first low sample %0d, end of the reset %0d)", i + 1,
                       write_taken[i], expected[i], first_low, cfg_end_edge));
      if (read_taken[i] != expected[i])
        fail($sformatf("read %0d of the round taken at cfg edge %0d, expected %0d (first low sample %0d, end of the reset %0d)", i + 1,
                       read_taken[i], expected[i], first_low, cfg_end_edge));
    end
    if (low_edges == 0)
      ready_text = "bready and rready high";
    else if (low_edges == 1)
      ready_text = "bready and rready low at the first low sample";
    else if (low_edges > 1)
      ready_text = $sformatf("bready and rready low at the first %0d low samples", low_edges);
    else
      ready_text = "bready and rready low through the reset";
    if (keep)
      taken_text = $sformatf("transfers taken at %0d, %0d and %0d", write_taken[0], write_taken[1], write_taken[2]);
    else
      taken_text = $sformatf("first transfers taken at %0d, the next withdrawn", write_taken[0]);
    note($sformatf("%s master, first transfers taken %s, %s: first low sample at cfg edge %0d, end at %0d, %s",
                   choose_text(keep, "keeping", "dropping"), choose_text(taken_in_reset, "at the first low sample", "before the assertion"),
                   ready_text, first_low, cfg_end_edge, taken_text));
  endtask

  task automatic abandoned_response_rounds();
    int keeping[6];
    int dropping[3];
    ready_rules_required = 1'b1;
    keeping = '{0, 1, 2, -1, 0, -1};
    dropping = '{0, 1, -1};
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("phase: responses abandoned by a cfg reset, with the next write and read presented, pass %0d", pass + 1));
      foreach (keeping[i])
        abandoned_response_round(i >= 4, keeping[i], 1'b1);
      foreach (dropping[i])
        abandoned_response_round(1'b0, dropping[i], 1'b0);
    end
  endtask

  // A credit overrun of a half captured at n counts at n + 4, one edge after the other events. A clear
  // accepted at W reaches the counter at W + 1, so the overrun survives a clear accepted up to n + 2.
  task automatic credit_clear_cases();
    string results;
    bit [31:0] value;
    bit [1:0] response;
    flit_request_t request;
    note("phase: CREDIT_ERRORS cleared one to four edges after a credit overrun, req limit 2 with ready low");
    spend_req_credits(1);
    results = "";
    for (int distance = 1; distance <= 4; distance++) begin
      longint clear_edge;
      longint capture_edge;
      bit survives;
      clear_edge = next_cfg_edge(24);
      capture_edge = clear_edge - distance;
      survives = capture_edge + 4 > clear_edge + 1;
      note($sformatf("phase: req overrun captured at %0d, CREDIT_ERRORS clear accepted at %0d and reaching the counter at %0d",
                     capture_edge, clear_edge, clear_edge + 1));
      tx_not_before = capture_edge;
      tx_phase = int'(capture_edge % 2);
      request = request_of(layout_single(0, 1 + random_below(SLOTS)), layout_empty());
      request.payload = 2'b01;
      request.force_send = 1'b1;
      tx_script.push_back(request);
      while (core_edge < clear_edge - 4)
        @(posedge core_clk);
      axi_write(ADDRESS_COUNTER + 12'h14, 32'h0, 4'hF, response, 1'b1);
      expect_edge("CREDIT_ERRORS clear accepted", write_accept_core_edge, clear_edge);
      wait_quiet(1'b0);
      tx_not_before = 0;
      tx_phase = -1;
      if (overrun_edges.size() == 0 || overrun_edges[overrun_edges.size() - 1] != capture_edge)
        fail($sformatf("no overrun of the req half captured at %0d", capture_edge));
      if (model.credit_errors != 16'(survives))
        fail($sformatf("model CREDIT_ERRORS %0d after the clear, the case expects %0d", model.credit_errors, survives));
      read_register(ADDRESS_COUNTER + 12'h14, value);
      if (value !== {16'b0, model.credit_errors})
        fail($sformatf("CREDIT_ERRORS reads %0d after a clear reaching the counter at %0d and an overrun captured at %0d, expected %0d",
                       value, clear_edge + 1, capture_edge, model.credit_errors));
      results = {results, $sformatf(" %0d", value)};
    end
    note($sformatf("CREDIT_ERRORS after clears reaching the counter at n + 2 to n + 5 of an overrun captured at n:%s", results));
    set_ready(0, READY_ON, 100);
    wait_quiet(1'b1);
    check_counters("after the overrun clears");
  endtask

  // STATUS shows the core_clk domain: a cfg reset alone leaves the tracker state, and after a core reset
  // it reads 0x00002000 until traffic moves the tracker.
  task automatic status_reset_cases();
    error_plan_t plan;
    bit [31:0] value;
    bit [31:0] expected;
    bit [1:0] response;
    note("phase: STATUS in the first access after a cfg reset alone, tracker held in WAIT_REPLAY");
    restore_defaults();
    check_credits_settle("before the STATUS cases");
    tx_hold_replays = 1'b1;
    tx_script.push_back(request_random());
    plan = '0;
    plan.lost = 2'b11;
    tx_script.push_back(request_with_plan(plan));
    tx_script.push_back(request_random());
    wait_sent(0, 200);
    expected = model.status(1'b1);
    if (expected[12:11] != 2'(STATE_WAIT_REPLAY))
      fail($sformatf("model STATUS %h, the case expects WAIT_REPLAY", expected));
    check_status("before the cfg reset");
    cfg_reset(4 + random_below(3));
    repeat (3) @(posedge cfg_clk);
    axi_read(ADDRESS_STATUS, value, response, 1'b1);
    if (value !== expected || model.status(1'b1) !== expected)
      fail($sformatf("STATUS reads %h in the first access after a cfg reset alone, expected the live value %h", value, expected));
    else
      note($sformatf("STATUS reads %h in the first access after a cfg reset alone, as before it", value));
    status_reset_checks++;
    tx_hold_replays = 1'b0;
    wait_quiet(1'b1);

    note("phase: STATUS in the first access after a core reset alone, no traffic");
    restart_link();
    check_counters("after a core reset alone");
  endtask

  // resets in mid-traffic

  task automatic test_reset_core();
    bit [31:0] value;
    watchdog_cycles = 9000;
    power_up(16, 8);
    set_random_errors(6, 2, 30, 10, 5, 2);
    random_straddle = 20;
    traffic_mode = MODE_RANDOM;
    set_ready_all(READY_RANDOM, 80);
    rogue_halves = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(300 + random_below(200));
      note($sformatf("phase: core reset %0d in mid-traffic", round + 1));
      fork
        core_reset(round == 0 ? 20 : 8 + random_below(8));
        if (round == 0) begin
          wait_cycles(4);
          read_register(ADDRESS_COUNTER, value);
          if (value !== 32'h0)
            fail($sformatf("CRC_ERRORS reads %0d during the core reset", value));
          read_register(ADDRESS_STATUS, value);
          if (value !== 32'h0)
            fail($sformatf("STATUS reads %h during the core reset", value));
          write_register(ADDRESS_LIMIT + 12'h8, 32'd50);
        end
      join
      expect_first_half();
      noc_report_edge = noc_edge + 3;
      if (round == 0)
        expect_register(ADDRESS_LIMIT + 12'h8, 32'd50);
    end
    note($sformatf("%0d halves presented while tx_link_ready was low", rogue_sent));
    wait_cycles(300);
    flush_tracker();
    finish_test();
  endtask

  // cfg reset edge seen through the core domain

  localparam int EDGE_POOL_LIMIT = 24;
  int enable_offset = -1;

  // Stall the block with req disabled on a backlog, wrh at a limit of 2 with both credits held, and every
  // pool credit spent on rows that req still holds. Then send only idle halves on even edges.
  task automatic stall_for_change();
    int limits[4];
    int cycles;
    int quiet_cycles;
    limits = '{64, 2, 64, 64};
    traffic_mode = MODE_OFF;
    set_ready_all(READY_ON, 100);
    wait_quiet(1'b1);
    relink_with_limits(limits, EDGE_POOL_LIMIT);
    check_credits_settle("with a wrh limit of 2 and a pool limit of 24");
    write_register(ADDRESS_CTRL, 32'hE);

    // fill the pool with rows that req holds
    set_random_errors(0, 0, 0, 0, 0, 0);
    random_channels = 4'b1101;
    random_fill = 60;
    traffic_mode = MODE_RANDOM;
    cycles = 0;
    quiet_cycles = 0;
    while (quiet_cycles < 40 && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
      quiet_cycles++;
      if (tx_pool_holds != 0 || last_grant[4] == core_edge || model.expected[1].size() + model.expected[2].size() + model.expected[3].size() != 0)
        quiet_cycles = 0;
    end
    traffic_mode = MODE_OFF;
    tx_phase = 0;
    for (int i = 0; i < 40; i++)
      tx_script.push_back(request_idle());
    wait_cycles(20);
    if (tx_holds[1] != 2 || tx_pool_holds != 0 || model.expected[0].size() == 0 || core_edge - last_grant[4] < 60)
      fail($sformatf("block not stalled: transmitter holds %0d wrh and %0d pool credits, %0d req beats waiting, last pool credit at %0d",
                     tx_holds[1], tx_pool_holds, model.expected[0].size(), last_grant[4]));
    else
      note($sformatf("stalled with %0d req beats waiting, 2 wrh credits held, no pool credit since edge %0d", model.expected[0].size(),
                     last_grant[4]));
  endtask

  // present one transfer so that its readies are high between cfg_clk edges change_edge - 8 and
  // change_edge - 6, with the response of the other kind of transfer held
  task automatic axi_busy_before(longint change_edge, bit write_ready);
    while (core_edge < change_edge - 22)
      @(posedge core_clk);
    @(negedge core_clk);
    if (write_ready) begin
      axi_araddr = ADDRESS_CTRL;
      axi_arvalid = 1'b1;
      axi_rready = 1'b0;
      do @(posedge cfg_clk); while (axi_arready !== 1'b1);
      @(negedge core_clk);
      axi_arvalid = 1'b0;
    end else begin
      axi_awaddr = ADDRESS_LIMIT + 12'hC;
      axi_wdata = 32'd64;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = 1'b0;
      do @(posedge cfg_clk); while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
      @(negedge core_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    while (core_edge < change_edge - 9)
      @(posedge core_clk);
    @(negedge core_clk);
    if (write_ready) begin
      axi_awaddr = ADDRESS_LIMIT + 12'hC;
      axi_wdata = 32'd64;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else begin
      axi_araddr = ADDRESS_CTRL;
      axi_arvalid = 1'b1;
    end
  endtask

  task automatic write_at(bit [11:0] address, bit [31:0] data, longint accept_edge);
    bit [1:0] response;
    while (core_edge < accept_edge - 4)
      @(posedge core_clk);
    axi_write(address, data, 4'hF, response, 1'b1);
    if (write_accept_core_edge != accept_edge)
      fail($sformatf("write of %h accepted at edge %0d instead of %0d", address, write_accept_core_edge, accept_edge));
  endtask

  function automatic void expect_edge(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s at edge %0d, expected %0d", what, seen, expected));
  endfunction

  // Change the limits and the enable from the stalled state, by writes (reference) or by a cfg reset
  // asserted phase_ns after cfg_clk edge change_edge - 8, and find each change at the ports.
  task automatic change_round(bit by_reset, real phase_ns, bit write_ready);
    longint change_edge;
    int saved_fill;
    int cycles;
    saved_fill = random_fill;
    stall_for_change();
    change_edge = core_edge + 30;
    if (change_edge % 2 == 0)
      change_edge++;
    watch_from = change_edge - 10;
    first_beat = '{-1, -1, -1, -1};
    first_grant = '{-1, -1, -1, -1, -1};

    if (!by_reset) begin
      // one register at a time, eight edges apart
      write_at(ADDRESS_LIMIT + 12'h4, 32'd64, change_edge);
      write_at(ADDRESS_POOL, 32'd252, change_edge + 8);
      write_at(ADDRESS_CTRL, 32'hF, change_edge + 16);
      while (core_edge < change_edge + 50)
        @(posedge core_clk);
      expect_edge("first wrh credit after LIMIT_WRH was raised", first_grant[1], change_edge + 2);
      expect_edge("first pool credit after LIMIT_POOL was raised", first_grant[4], change_edge + 10);
      enable_offset = int'(first_beat[0] - change_edge - 16);
      if (first_beat[0] < change_edge + 18)
        fail($sformatf("first req beat at edge %0d after the CTRL write at %0d", first_beat[0], change_edge + 16));
      note($sformatf("writes accepted at %0d, %0d and %0d: first wrh credit at %0d, pool credit at %0d, req beat at %0d (%0d edges after CTRL)",
                     change_edge, change_edge + 8, change_edge + 16, first_grant[1], first_grant[4], first_beat[0], enable_offset));
    end else begin
      axi_busy_before(change_edge, write_ready);
      while (core_edge < change_edge - 8)
        @(posedge core_clk);
      #(phase_ns * 1ns);
      if (write_ready ? !(axi_awready && axi_wready && axi_rvalid) : !(axi_arready && axi_bvalid))
        fail("the readies and the held response were not high before cfg_rst_n was asserted");
      assert_cfg_port();
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      cycles = 4 + random_below(4);
      fork
        begin
          #((2 * cycles * period_ns - 0.001) * 1ns);
          cfg_rst_n = 1'b1;
        end
        begin
          // keep the valid inputs up to the edge that takes the transfer
          @(posedge cfg_clk);
          @(negedge core_clk);
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          axi_arvalid = 1'b0;
        end
      join
      while (core_edge < change_edge + 34)
        @(posedge core_clk);
      expect_edge(choose_text(write_ready, "write taken during the cfg reset", "read taken during the cfg reset"),
                  write_ready ? write_accept_core_edge : read_accept_core_edge, change_edge - 6);
      expect_edge("cfg reset took effect", cfg_reset_core_edge, change_edge);
      expect_edge("first wrh credit after the cfg reset", first_grant[1], cfg_reset_core_edge + 2);
      expect_edge("first pool credit after the cfg reset", first_grant[4], cfg_reset_core_edge + 2);
      expect_edge("first req beat after the cfg reset", first_beat[0], cfg_reset_core_edge + enable_offset);
      note($sformatf("cfg_rst_n asserted %0.3f ns after edge %0d for %0d cfg cycles, reset at %0d: first wrh credit at %0d, pool credit at %0d, req beat at %0d",
                     phase_ns, change_edge - 8, cycles, cfg_reset_core_edge, first_grant[1], first_grant[4], first_beat[0]));
    end
    watch_from = -1;

    // release the backlog in traffic on every channel
    tx_phase = -1;
    random_channels = 4'hF;
    random_fill = saved_fill;
    traffic_mode = MODE_RANDOM;
    wait_cycles(150);
    flush_tracker();
    wait_quiet(1'b1);
    check_credits_settle("after the change");
  endtask

  task automatic cfg_reset_edges();
    real phases[6];
    // points between the edges, none on a core_clk edge (0.941 ns) or a cfg_clk edge (1.882 ns)
    phases = '{0.002, 0.47, 0.939, 0.944, 1.41, 1.880};
    note("phase: limits and enable raised by writes from a stalled block");
    change_round(1'b0, 0.0, 1'b0);
    foreach (phases[i]) begin
      note($sformatf("phase: cfg reset asserted %0.3f ns after a cfg_clk edge from a stalled block", phases[i]));
      change_round(1'b1, phases[i], i % 2 == 0);
    end
  endtask

  task automatic test_reset_cfg();
    bit [31:0] value;
    bit [1:0] response;
    string kinds[3];
    kinds = '{"read", "write", "read"};
    watchdog_cycles = 20000;
    power_up(16, 8);
    set_random_errors(6, 2, 30, 10, 5, 2);
    traffic_mode = MODE_RANDOM;
    for (int round = 0; round < 3; round++) begin
      write_register(ADDRESS_CTRL, 32'h5);
      write_register(ADDRESS_LIMIT, 32'd8);
      write_register(ADDRESS_POOL, 32'd40);
      wait_cycles(200 + random_below(100));
      note($sformatf("phase: cfg reset %0d in mid-traffic with a %s response waiting", round + 1, kinds[round]));
      @(negedge core_clk);
      if (round == 1) begin
        axi_bready = 1'b0;
        axi_awaddr = ADDRESS_LIMIT + 12'h4;
        axi_wdata = 32'd12;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end else begin
        axi_rready = 1'b0;
        axi_araddr = ADDRESS_CTRL;
        axi_arvalid = 1'b1;
      end
      repeat (2) @(posedge cfg_clk);
      @(negedge core_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      fork
        cfg_reset(4 + random_below(4));
        begin
          wait_cycles(1);
          axi_bready = 1'b1;
          axi_rready = 1'b1;
        end
      join
      repeat (3) @(posedge cfg_clk);
      axi_read(ADDRESS_CTRL, value, response, 1'b1);
      if (value !== 32'hF)
        fail($sformatf("CTRL reads %h in the first access after the cfg reset", value));
      noc_report_edge = noc_edge + 3;
      expect_register(ADDRESS_LIMIT, 32'd64);
      expect_register(ADDRESS_LIMIT + 12'h4, 32'd64);
      expect_register(ADDRESS_POOL, 32'd252);
      wait_cycles(200);
    end
    flush_tracker();
    wait_quiet(1'b1);
    check_counters("after the cfg resets");
    traffic_mode = MODE_OFF;
    abandoned_response_rounds();
    cfg_reset_edges();
    check_counters("after the cfg reset edges");
    finish_test();
  endtask

  // minimum reset lengths and resets during clock-domain transfers

  task automatic transfer_case(int transfer, int domain, int offset);
    bit [31:0] value;
    bit [31:0] old_status;
    bit [15:0] old_count;
    bit [1:0] response;
    longint accept_edge;
    bit abandoned;
    string names[3];
    names = '{"core", "cfg", "both"};
    // make the counter non-zero and the block quiet
    tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_CORRECTED)));
    wait_quiet(1'b1);
    old_count = model.crc_errors;
    old_status = model.status(1'b1);
    accept_edge = core_edge + 12;
    if (accept_edge % 2 == 0)
      accept_edge++;
    while (core_edge < accept_edge - 4)
      @(posedge core_clk);
    fork
      case (transfer)
        0: axi_write(ADDRESS_COUNTER, 32'h0, 4'hF, response, 1'b1);
        1: axi_write(ADDRESS_LIMIT + 12'h4, 32'd20, 4'hF, response, 1'b1);
        default: axi_read(ADDRESS_STATUS, value, response, 1'b1);
      endcase
      begin
        while (core_edge < accept_edge - 1 + offset)
          @(posedge core_clk);
        #((period_ns * 0.5) * 1ns);
        case (domain)
          0: core_reset(8);
          1: cfg_reset(4);
          default: both_resets(8);
        endcase
      end
    join
    abandoned = axi_abandoned;
    if (domain != 1)
      expect_first_half();
    wait_cycles(8);
    if (transfer == 2 && !abandoned && value !== old_status && value !== 32'h0)
      fail($sformatf("STATUS read during a %s reset returned %h, neither %h nor 0", names[domain], value, old_status));
    if (transfer == 2 && !abandoned && domain == 1 && value !== old_status)
      fail($sformatf("STATUS read during a cfg reset alone returned %h, expected the live value %h", value, old_status));
    if (transfer == 2 && !abandoned && domain == 1)
      status_reset_checks++;
    read_register(ADDRESS_COUNTER, value);
    if (domain != 1 && value !== 32'h0)
      fail($sformatf("CRC_ERRORS reads %0d after a %s reset", value, names[domain]));
    if (domain == 1 && value !== {16'b0, model.crc_errors})
      fail($sformatf("CRC_ERRORS reads %0d after a cfg reset during a transfer, expected %0d from the handshakes at the ports (%0d before)",
                     value, model.crc_errors, old_count));
    model.crc_errors = 16'(value);
    expect_register(ADDRESS_LIMIT + 12'h4, domain == 0 && transfer == 1 ? 32'd20 : 32'd64);
    check_channel_settle(1, $sformatf("after a %s reset at offset %0d", names[domain], offset));
    write_register(ADDRESS_LIMIT + 12'h4, 32'd64);
  endtask

  task automatic test_reset_min();
    string transfers[3];
    string domains[3];
    transfers = '{"counter clear", "limit change", "status read"};
    domains = '{"core", "cfg", "core and cfg"};
    watchdog_cycles = 14000;
    note("phase: both resets at their minimum length from power-up");
    power_up(8, 4);
    expect_register(ADDRESS_CTRL, 32'hF);
    expect_register(ADDRESS_POOL, 32'd252);
    check_counters("after minimum resets");
    set_random_errors(6, 0, 30, 0, 0, 0);
    traffic_mode = MODE_RANDOM;
    wait_cycles(300);
    note("phase: core reset alone at its minimum length");
    core_reset(8);
    expect_first_half();
    wait_cycles(200);
    note("phase: cfg reset alone at its minimum length");
    cfg_reset(4);
    repeat (3) @(posedge cfg_clk);
    expect_register(ADDRESS_CTRL, 32'hF);
    wait_cycles(200);
    note("phase: both resets together at their minimum length");
    both_resets(8);
    expect_first_half();
    wait_cycles(200);
    flush_tracker();
    wait_quiet(1'b1);
    check_counters("after minimum resets in traffic");
    for (int transfer = 0; transfer < 3; transfer++) begin
      for (int domain = 0; domain < 3; domain++) begin
        note($sformatf("phase: %s with a %s reset in each cycle", transfers[transfer], domains[domain]));
        for (int offset = -2; offset < 4; offset++)
          transfer_case(transfer, domain, offset);
      end
    end
    finish_test();
  endtask

  // transfers taken or dropped against a cfg reset

  localparam bit [11:0] ADDRESS_UNCORRECTABLE = 12'h044;

  int delay_alone[4] = '{-1, -1, -1, -1};
  int delay_together[4] = '{-1, -1, -1, -1};

  // Place the first beats of req, wrd and io in banks 0, 2 and 4, so that enabling them at one edge meets
  // no bank conflict.
  task automatic queue_backlog();
    wait_quiet(1'b1);
    write_register(ADDRESS_CTRL, 32'h2);
    tx_script.push_back(request_of(layout_list(0, 0, 2, 2, 3, 3, -1, -1), layout_list(0, 0, 2, 2, 3, 3, -1, -1)));
    wait_quiet(1'b0);
    for (int c = 0; c < CHANNELS; c++)
      if (c != 1 && model.expected[c].size() != 4)
        fail($sformatf("channel %0d holds %0d beats of the backlog instead of 4", c, model.expected[c].size()));
  endtask

  // present a write and a read of one register so that both are taken at accept_edge
  task automatic write_read_at(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint accept_edge, output bit [31:0] value);
    bit [1:0] write_response;
    bit [1:0] read_response;
    while (core_edge < accept_edge - 4)
      @(posedge core_clk);
    fork
      axi_write(address, data, strobe, write_response, 1'b1);
      axi_read(address, value, read_response, 1'b1);
    join
  endtask

  function automatic longint next_cfg_edge(longint offset);
    longint edge_number;
    edge_number = core_edge + offset;
    return edge_number % 2 == 0 ? edge_number + 1 : edge_number;
  endfunction

  // measure the edges from a CTRL write to the first beat of a backlogged channel
  task automatic enable_reference();
    bit [31:0] value;
    longint accept_edge;
    queue_backlog();
    accept_edge = next_cfg_edge(12);
    watch_from = accept_edge - 10;
    first_beat = '{-1, -1, -1, -1};
    write_read_at(ADDRESS_CTRL, 32'h3, 4'hF, accept_edge, value);
    if (value !== 32'h2)
      fail($sformatf("CTRL read at the edge of its write returned %h, expected the old value 2", value));
    write_at(ADDRESS_CTRL, 32'hF, accept_edge + 6);
    wait_quiet(1'b1);
    delay_alone[0] = int'(first_beat[0] - accept_edge);
    delay_alone[2] = int'(first_beat[2] - accept_edge - 6);
    delay_alone[3] = int'(first_beat[3] - accept_edge - 6);
    note($sformatf("CTRL 0x3 at %0d and 0xF at %0d: first req beat at %0d, wrd at %0d, io at %0d (%0d, %0d and %0d edges after their writes)",
                   accept_edge, accept_edge + 6, first_beat[0], first_beat[2], first_beat[3], delay_alone[0], delay_alone[2],
                   delay_alone[3]));

    queue_backlog();
    accept_edge = next_cfg_edge(12);
    watch_from = accept_edge - 10;
    first_beat = '{-1, -1, -1, -1};
    write_at(ADDRESS_CTRL, 32'hF, accept_edge);
    wait_quiet(1'b1);
    for (int c = 0; c < CHANNELS; c++)
      delay_together[c] = int'(first_beat[c] - accept_edge);
    note($sformatf("CTRL 0xF at %0d: first req beat at %0d, wrd at %0d, io at %0d (%0d, %0d and %0d edges after the write)", accept_edge,
                   first_beat[0], first_beat[2], first_beat[3], delay_together[0], delay_together[2], delay_together[3]));
    watch_from = -1;
    for (int c = 0; c < CHANNELS; c++)
      if (c != 1 && (delay_alone[c] < 2 || delay_together[c] < 2))
        fail($sformatf("channel %0d presented its backlog %0d or %0d edges after the CTRL write", c, delay_alone[c], delay_together[c]));
  endtask

  // A write and a read of one register would be taken at edge A, with their readies raised at A - 2.
  // cfg_rst_n is asserted in core cycle A - 4 + half, so the six cases cover every half of a cfg_clk cycle
  // from A - 4 to A + 2.
  task automatic reset_transfer_case(bit clear, bit keep, int half);
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [31:0] old_value;
    bit [31:0] value;
    longint accept_edge;
    longint first_low;
    longint write_before;
    longint read_before;
    longint expected_beat[4];
    real delay;
    bit taken;
    string answer;
    string beats;

    // make the counter non-zero, or queue a backlog behind CTRL = 0x2
    if (clear) begin
      wait_quiet(1'b1);
      tx_script.push_back(request_with_plan(plan_of(2'b01, FEC_UNCORRECTABLE)));
      wait_quiet(1'b1);
      address = ADDRESS_UNCORRECTABLE;
      data = 32'(random64());
      strobe = 4'h3;
      old_value = {16'b0, model.uncorrectable_beats};
      if (old_value == 0)
        fail("the uncorrectable flit was not counted");
    end else begin
      queue_backlog();
      address = ADDRESS_CTRL;
      data = 32'h3;
      strobe = 4'hF;
      old_value = 32'h2;
    end
    accept_edge = next_cfg_edge(12);
    watch_from = accept_edge - 10;
    first_beat = '{-1, -1, -1, -1};
    write_before = write_accept_core_edge;
    read_before = read_accept_core_edge;
    axi_keep_valid = keep;
    answer = "not presented";

    // transfer and reset side by side
    fork
      write_read_at(address, data, strobe, accept_edge, value);
      begin
        while (core_edge < accept_edge - 4 + half)
          @(posedge core_clk);
        delay = 0.005 + (period_ns - 0.010) * random_fraction();
        #(delay * 1ns);
        if (half >= 4) begin
          if (axi_rvalid !== 1'b1 || axi_rdata !== old_value)
            fail($sformatf("read taken at edge %0d answered %b %h before the assertion, expected the old value %h", accept_edge, axi_rvalid,
                           axi_rdata, old_value));
          answer = $sformatf("%h", axi_rdata);
        end
        hold_cfg_reset();
      end
    join
    while (cfg_in_reset)
      @(posedge cfg_clk);
    axi_keep_valid = 1'b0;

    // handshakes and reset edges
    taken = keep || half >= 2;
    first_low = half < 2 ? accept_edge - 2 : half < 4 ? accept_edge : accept_edge + 2;
    if ((write_accept_core_edge == accept_edge) != taken)
      fail($sformatf("write %s at edge %0d, expected %s (last write taken at %0d)", choose_text(taken, "not taken", "taken"),
                     accept_edge, choose_text(taken, "a handshake", "none"), write_accept_core_edge));
    if ((read_accept_core_edge == accept_edge) != taken)
      fail($sformatf("read %s at edge %0d, expected %s (last read taken at %0d)", choose_text(taken, "not taken", "taken"),
                     accept_edge, choose_text(taken, "a handshake", "none"), read_accept_core_edge));
    if (write_accept_core_edge != accept_edge && write_accept_core_edge != write_before)
      fail($sformatf("write taken at edge %0d instead of %0d", write_accept_core_edge, accept_edge));
    if (read_accept_core_edge != accept_edge && read_accept_core_edge != read_before)
      fail($sformatf("read taken at edge %0d instead of %0d", read_accept_core_edge, accept_edge));
    expect_edge("readies off", cfg_ready_core_edge, first_low + 4);
    expect_edge("cfg reset took effect", cfg_reset_core_edge, first_low + 6);

    // outcome of the transfer
    if (clear) begin
      read_register(ADDRESS_UNCORRECTABLE, value);
      if (value !== (taken ? 32'h0 : old_value))
        fail($sformatf("UNCORRECTABLE reads %0d after the cfg reset, expected %0d", value, taken ? 0 : old_value));
      check_counters("after the cfg reset");
      model.uncorrectable_beats = 16'(value);
      beats = "";
    end else begin
      expect_register(ADDRESS_CTRL, 32'hF);
      wait_quiet(1'b1);
      expected_beat[0] = taken ? accept_edge + delay_alone[0] : cfg_reset_core_edge + delay_together[0];
      for (int c = 2; c < CHANNELS; c++)
        expected_beat[c] = cfg_reset_core_edge + (taken ? delay_alone[c] : delay_together[c]);
      expect_edge("first req beat", first_beat[0], expected_beat[0]);
      expect_edge("first wrd beat", first_beat[2], expected_beat[2]);
      expect_edge("first io beat", first_beat[3], expected_beat[3]);
      beats = $sformatf(", first beats req %0d, wrd %0d, io %0d", first_beat[0], first_beat[2], first_beat[3]);
    end
    watch_from = -1;
    note($sformatf("%s master, %s, cfg_rst_n %0.3f ns after edge %0d: handshake at %0d %s, read answer %s, readies off at %0d, reset at %0d%s",
                   choose_text(keep, "keeping", "dropping"), choose_text(clear, "UNCORRECTABLE clear", "CTRL write"), delay,
                   accept_edge - 4 + half, accept_edge, choose_text(write_accept_core_edge == accept_edge, "shown", "not shown"), answer,
                   cfg_ready_core_edge, cfg_reset_core_edge, beats));
  endtask

  task automatic test_reset_transfer();
    string masters[2];
    string transfers[2];
    masters = '{"dropping its valid inputs at its first edge in reset", "keeping its valid inputs until the handshake"};
    transfers = '{"CTRL write", "UNCORRECTABLE clear"};
    watchdog_cycles = 20000;
    power_up(16, 8);
    set_ready_all(READY_ON, 100);
    note("phase: CTRL writes to backlogged channels without a reset");
    enable_reference();
    for (int keep = 1; keep >= 0; keep--) begin
      for (int clear = 0; clear < 2; clear++) begin
        note($sformatf("phase: %s with a read, master %s, cfg reset in each half cycle from A - 4 to A + 2", transfers[clear],
                       masters[keep]));
        for (int half = 0; half < 6; half++)
          reset_transfer_case(1'(clear), 1'(keep), half);
      end
    end
    finish_test();
  endtask

  // random traffic with every kind of error

  task automatic test_random();
    watchdog_cycles = 12000;
    power_up(16, 8);
    set_random_errors(8, 2, 30, 10, 5, 2);
    random_straddle = 25;
    random_idle = 5;
    for (int round = 0; round < 6; round++) begin
      note($sformatf("phase: random traffic round %0d", round + 1));
      random_fill = 40 + random_below(61);
      tx_skip_percent = random_below(3) == 0 ? random_below(50) : 0;
      for (int c = 0; c < CHANNELS; c++)
        set_ready(c, random_below(4), 20 + random_below(81));
      write_register(ADDRESS_CTRL, 32'(random_below(16)));
      write_register(ADDRESS_LIMIT + 12'(4 * random_below(4)), 32'(2 + random_below(63)));
      write_register(ADDRESS_POOL, 32'(2 + random_below(251)));
      traffic_mode = MODE_RANDOM;
      wait_cycles(600);
      write_register(ADDRESS_CTRL, 32'hF);
      set_ready_all(READY_ON, 100);
      if (round % 2 == 1) begin
        flush_tracker();
        wait_quiet(1'b1);
        check_counters($sformatf("after round %0d", round + 1));
      end
    end
    tx_skip_percent = 0;
    flush_tracker();
    finish_test();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "crc": test_crc();
      "replay": test_replay();
      "wrap": test_wrap();
      "straddle": test_straddle();
      "credits": test_credits();
      "conflict": test_conflict();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_min": test_reset_min();
      "reset_transfer": test_reset_transfer();
      "random": test_random();
      "rows", "overruns", "banks": begin
        watchdog_cycles = 14000;
        power_up(16, 8);
        case (test_name)
          "rows": cycle_rows(3);
          "overruns": overrun_partial();
          default: begin
            bank_hazards();
            bank_turns();
          end
        endcase
        finish_test();
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("BENCH FAIL: unknown test");
        $finish;
      end
    endcase
  endtask

  initial begin : main
    string period_text;
    string test_names;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("sparse_slots=%d", sparse_slots));
    void'($value$plusargs("sparse_halves=%d", sparse_halves));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, core_clk period %0.6f ns", test_name, seed, period_ns);

    // run the tests of a comma-separated list one after the other
    test_names = test_name;
    while (test_names.len() != 0) begin
      int comma;
      comma = 0;
      while (comma < test_names.len() && test_names[comma] != ",")
        comma++;
      test_list.push_back(test_names.substr(0, comma - 1));
      test_names = comma < test_names.len() ? test_names.substr(comma + 1, test_names.len() - 1) : "";
    end
    while (test_list.size() != 0) begin
      test_name = test_list.pop_front();
      test_start_edge = core_edge;
      run_test();

      // Power up the next test between edges, because an assertion at an edge races with the synchronizers.
      @(posedge core_clk);
      #((period_ns / 4.0) * 1ns);
      note($sformatf("test %s follows", test_list[0]));
    end
  end

  // stop a run that hangs
  initial begin : watchdog
    longint cycles;
    cycles = 0;
    while (cycles < test_start_edge + watchdog_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("ERROR: watchdog expired after %0d core cycles in test %s", watchdog_cycles, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
