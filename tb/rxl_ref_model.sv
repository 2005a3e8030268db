// Rendezvous-RXL reference model

package rxl_ref_pkg;

  localparam int CHANNELS = 4;
  localparam int SLOTS = 8;
  localparam int CHANNEL_LIMIT_MAX = 64;
  localparam int POOL_LIMIT_MAX = 252;

  typedef enum bit [1:0] {
    STATE_RUN = 2'd0,
    STATE_WAIT_FEC = 2'd1,
    STATE_WAIT_REPLAY = 2'd2
  } tracker_state_t;

  typedef enum int {
    OUTCOME_ACCEPTED,
    OUTCOME_OVERRUN,
    OUTCOME_BAD_CRC,
    OUTCOME_DISCARDED,
    OUTCOME_SEQUENCE_ERROR,
    OUTCOME_UNCORRECTABLE
  } outcome_t;

  typedef struct packed {
    bit [1023:0] data;
    bit          half;
    bit [9:0]    seq;
    bit          payload;
    bit          fec;
    bit          uncorrectable;
    bit [31:0]   crc;
  } phy_beat_t;

  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  side;
    bit         waiting;
    longint     row;
    longint     capture_edge;
    longint     release_edge;
    longint     latency_start;
    bit         from_empty;
  } channel_beat_t;

  // CRC-32 over {type, half, seq, data}, most significant bit first
  function automatic bit [31:0] half_crc(bit payload, bit half, bit [9:0] seq, bit [1023:0] data);
    bit [1035:0] message;
    bit [31:0] crc;
    bit feedback;
    message = {payload, half, seq, data};
    crc = 32'hFFFF_FFFF;
    for (int i = 1035; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic bit [7:0] slot_header(bit [1023:0] data, int position);
    return data[128 * position +: 8];
  endfunction

  function automatic int clamp_channel_limit(int value);
    if (value < 2)
      return 2;
    if (value > CHANNEL_LIMIT_MAX)
      return CHANNEL_LIMIT_MAX;
    return value;
  endfunction

  function automatic int clamp_pool_limit(int value);
    if (value < 2)
      return 2;
    if (value > POOL_LIMIT_MAX)
      return POOL_LIMIT_MAX;
    return value;
  endfunction

  class rxl_ref_model;

    // tracker
    tracker_state_t state;
    bit [9:0] expected_flit;
    bit expected_half;

    // error counters
    bit [15:0] crc_errors;
    bit [15:0] uncorrectable_beats;
    bit [15:0] replays;
    bit [15:0] discards;
    bit [15:0] sequence_errors;
    bit [15:0] credit_errors;

    // credits granted and not yet spent, as the block counts them
    int granted[CHANNELS];
    int granted_pool;

    // held credits spent by overruns, which the block grants again
    longint refunded[CHANNELS];
    longint refunded_pool;

    // expected outputs
    channel_beat_t expected[CHANNELS][$];
    bit [9:0] acks[$];
    bit [9:0] replay_requests[$];

    // row and replay numbering
    longint rows_accepted;
    longint replay_requests_total;

    function new();
      rows_accepted = 0;
      replay_requests_total = 0;
      reset();
    endfunction

    function void reset();
      state = STATE_RUN;
      expected_flit = '0;
      expected_half = 1'b0;
      crc_errors = '0;
      uncorrectable_beats = '0;
      replays = '0;
      discards = '0;
      sequence_errors = '0;
      credit_errors = '0;
      granted_pool = 0;
      refunded_pool = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        granted[c] = 0;
        refunded[c] = 0;
        expected[c].delete();
      end
      acks.delete();
      replay_requests.delete();
    endfunction

    function bit [31:0] status(bit link_ready);
      return {18'b0, link_ready, state, expected_half, expected_flit};
    endfunction

    function bit [15:0] counter(int index);
      case (index)
        0: return crc_errors;
        1: return uncorrectable_beats;
        2: return replays;
        3: return discards;
        4: return sequence_errors;
        5: return credit_errors;
        default: return '0;
      endcase
    endfunction

    function void clear_counter(int index);
      case (index)
        0: crc_errors = '0;
        1: uncorrectable_beats = '0;
        2: replays = '0;
        3: discards = '0;
        4: sequence_errors = '0;
        5: credit_errors = '0;
        default: ;
      endcase
    endfunction

    function void grant(int channel);
      granted[channel]++;
    endfunction

    function void grant_pool();
      granted_pool++;
    endfunction

    function bit all_presentable_moved(int channel);
      foreach (expected[channel][i])
        if (!expected[channel][i].waiting)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit empty();
      for (int c = 0; c < CHANNELS; c++)
        if (expected[c].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // replay after 64 cycles without a beat in WAIT_FEC
    function void fec_timeout();
      if (state == STATE_WAIT_FEC) begin
        request_replay();
        state = STATE_WAIT_REPLAY;
      end
    endfunction

    local function void request_replay();
      replays++;
      replay_requests_total++;
      replay_requests.push_back(expected_flit);
    endfunction

    local function void advance();
      {expected_flit, expected_half} = {expected_flit, expected_half} + 11'd1;
    endfunction

    // process one captured beat
    function outcome_t process(phy_beat_t beat, longint capture, bit [CHANNELS-1:0] idle, bit block_empty);
      bit pass;
      bit [10:0] distance;
      bit at;
      bit ahead;
      bit accept;

      // uncorrectable report
      if (beat.uncorrectable) begin
        uncorrectable_beats++;
        if (state == STATE_WAIT_FEC) begin
          request_replay();
          state = STATE_WAIT_REPLAY;
        end else if (state == STATE_WAIT_REPLAY) begin
          request_replay();
        end
        return OUTCOME_UNCORRECTABLE;
      end

      // CRC failure
      pass = half_crc(beat.payload, beat.half, beat.seq, beat.data) == beat.crc;
      if (!pass) begin
        crc_errors++;
        if (!beat.fec) begin
          state = STATE_WAIT_FEC;
        end else begin
          request_replay();
          state = STATE_WAIT_REPLAY;
        end
        return OUTCOME_BAD_CRC;
      end

      // position against the expected one
      distance = {beat.seq, beat.half} - {expected_flit, expected_half};
      at = distance == 0;
      ahead = distance >= 1 && distance <= 1023;
      accept = 1'b0;
      case (state)
        STATE_RUN: begin
          if (at) begin
            accept = 1'b1;
          end else if (ahead) begin
            sequence_errors++;
            request_replay();
            state = STATE_WAIT_REPLAY;
            return OUTCOME_SEQUENCE_ERROR;
          end
        end
        STATE_WAIT_FEC: begin
          if (!beat.fec) begin
            if (beat.seq != expected_flit) begin
              request_replay();
              state = STATE_WAIT_REPLAY;
            end
          end else if (ahead) begin
            request_replay();
            state = STATE_WAIT_REPLAY;
          end else begin
            accept = at;
            if (beat.half)
              state = STATE_RUN;
          end
        end
        default: begin
          if (at) begin
            accept = 1'b1;
            state = STATE_RUN;
          end
        end
      endcase

      if (!accept) begin
        discards++;
        return OUTCOME_DISCARDED;
      end

      // accepted
      advance();
      if (beat.half)
        acks.push_back(beat.seq);
      return deliver(beat, capture, idle, block_empty);
    endfunction

    local function outcome_t deliver(phy_beat_t beat, longint capture, bit [CHANNELS-1:0] idle, bit block_empty);
      bit [SLOTS-1:0] valid;
      int owner[SLOTS];
      bit [CHANNELS-1:0] present;
      bit [7:0] header;
      int count[CHANNELS];
      int last_position[CHANNELS];
      int last_eop[CHANNELS];
      int index[CHANNELS];
      bit [CHANNELS-1:0] had_waiting;
      channel_beat_t entry;

      if (!beat.payload)
        return OUTCOME_ACCEPTED;

      // slot decode
      present = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] = 0;
        last_position[c] = -1;
        last_eop[c] = -1;
        index[c] = 0;
        had_waiting[c] = 1'b0;
        foreach (expected[c][i])
          if (expected[c][i].waiting)
            had_waiting[c] = 1'b1;
      end
      for (int k = 0; k < SLOTS; k++) begin
        header = slot_header(beat.data, k);
        valid[k] = header[0];
        owner[k] = header[2:1];
        if (valid[k]) begin
          present[owner[k]] = 1'b1;
          count[owner[k]]++;
          last_position[owner[k]] = k;
          if (header[4])
            last_eop[owner[k]] = k;
        end
      end
      if (present == '0)
        return OUTCOME_ACCEPTED;

      // credit check
      begin
        bit overrun;
        overrun = granted_pool < 1;
        for (int c = 0; c < CHANNELS; c++)
          if (present[c] && granted[c] < 1)
            overrun = 1'b1;

        // spend whatever the transmitter held for the dropped half
        if (overrun) begin
          credit_errors++;
          if (granted_pool > 0) begin
            granted_pool--;
            refunded_pool++;
          end
          for (int c = 0; c < CHANNELS; c++) begin
            if (present[c] && granted[c] > 0) begin
              granted[c]--;
              refunded[c]++;
            end
          end
          return OUTCOME_OVERRUN;
        end
        granted_pool--;
        for (int c = 0; c < CHANNELS; c++)
          if (present[c])
            granted[c]--;
      end

      // half 1 releases the held slots of its channels
      if (beat.half) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (present[c]) begin
            foreach (expected[c][i]) begin
              if (expected[c][i].waiting) begin
                expected[c][i].waiting = 1'b0;
                expected[c][i].release_edge = capture;
              end
            end
          end
        end
      end

      // expected beats
      for (int k = 0; k < SLOTS; k++) begin
        int c;
        if (!valid[k])
          continue;
        c = owner[k];
        header = slot_header(beat.data, k);
        entry.data = beat.data[128 * k +: 128];
        entry.side = '0;
        entry.side[2:0] = k[2:0];
        entry.side[5:3] = index[c][2:0];
        entry.side[6] = header[3];
        entry.side[7] = header[4];
        entry.side[10:8] = header[7:5];
        entry.side[11] = k == last_position[c];
        entry.side[12] = !beat.half && k > last_eop[c];
        entry.side[13] = beat.fec;
        entry.side[14] = beat.half;
        entry.waiting = entry.side[12];
        entry.row = rows_accepted;
        entry.capture_edge = capture;
        entry.release_edge = capture;
        entry.latency_start = -1;
        entry.from_empty = 1'b0;
        index[c]++;
        expected[c].push_back(entry);
      end

      // latency start on channels that were idle
      for (int c = 0; c < CHANNELS; c++) begin
        if (!idle[c] || !present[c])
          continue;
        if (expected[c].size() == 0 || expected[c][0].waiting)
          continue;
        if (expected[c][0].latency_start < 0 && (expected[c][0].capture_edge == capture || had_waiting[c])) begin
          expected[c][0].latency_start = capture;
          expected[c][0].from_empty = block_empty;
        end
      end

      rows_accepted++;
      return OUTCOME_ACCEPTED;
    endfunction

  endclass

endpackage
