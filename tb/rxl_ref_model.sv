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

  typedef struct packed {
    bit [9:0] seq;
    longint   load_edge;
    bit       timeout;
  } pulse_t;

  typedef struct packed {
    phy_beat_t         beat;
    longint            capture;
    bit [CHANNELS-1:0] idle;
    bit                block_empty;
  } pending_half_t;

  localparam int COUNTERS = 6;
  localparam int COUNTER_CREDIT = 5;
  localparam int RECENT_EVENTS = 8;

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

    // count edges of the latest events and the edge that the latest clear reached
    longint recent_events[COUNTERS][$];
    longint clear_reach[COUNTERS];

    // accepted halves whose credits are not yet settled, in capture order
    pending_half_t pending[$];
    longint overrun_captures[$];

    // expected outputs
    channel_beat_t expected[CHANNELS][$];
    pulse_t acks[$];
    pulse_t replay_requests[$];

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
      pending.delete();
      overrun_captures.delete();
      for (int i = 0; i < COUNTERS; i++) begin
        recent_events[i].delete();
        clear_reach[i] = -1000;
      end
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

    local function void set_counter(int index, bit [15:0] value);
      case (index)
        0: crc_errors = value;
        1: uncorrectable_beats = value;
        2: replays = value;
        3: discards = value;
        4: sequence_errors = value;
        5: credit_errors = value;
        default: ;
      endcase
    endfunction

    // An event counts at its own edge. A clear that reached the counter at that edge or later removes it.
    local function void count_event(int index, longint count_edge);
      if (count_edge <= clear_reach[index])
        return;
      set_counter(index, counter(index) + 16'd1);
      recent_events[index].push_back(count_edge);
      if (recent_events[index].size() > RECENT_EVENTS)
        void'(recent_events[index].pop_front());
    endfunction

    // clear a counter at the core_clk edge that the clear reaches
    function void clear_counter(int index, longint reach_edge);
      int kept;
      kept = 0;
      foreach (recent_events[index][i])
        if (recent_events[index][i] > reach_edge)
          kept++;
      set_counter(index, 16'(kept));
      clear_reach[index] = reach_edge;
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

    // replay when no beat follows the last one within 64 edges in WAIT_FEC
    function void fec_timeout(longint last_beat);
      if (state == STATE_WAIT_FEC) begin
        request_replay(last_beat + 66, 1'b1);
        state = STATE_WAIT_REPLAY;
      end
    endfunction

    // The request is counted one edge after its pulse is loaded.
    local function void request_replay(longint load_edge, bit timeout = 1'b0);
      pulse_t pulse;
      count_event(2, load_edge + 1);
      replay_requests_total++;
      pulse.seq = expected_flit;
      pulse.load_edge = load_edge;
      pulse.timeout = timeout;
      replay_requests.push_back(pulse);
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
      longint count_edge;
      count_edge = capture + 3;

      // uncorrectable report
      if (beat.uncorrectable) begin
        count_event(1, count_edge);
        if (state == STATE_WAIT_FEC) begin
          request_replay(capture + 2);
          state = STATE_WAIT_REPLAY;
        end else if (state == STATE_WAIT_REPLAY) begin
          request_replay(capture + 2);
        end
        return OUTCOME_UNCORRECTABLE;
      end

      // CRC failure
      pass = half_crc(beat.payload, beat.half, beat.seq, beat.data) == beat.crc;
      if (!pass) begin
        count_event(0, count_edge);
        if (!beat.fec) begin
          state = STATE_WAIT_FEC;
        end else begin
          request_replay(capture + 2);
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
            count_event(4, count_edge);
            request_replay(capture + 2);
            state = STATE_WAIT_REPLAY;
            return OUTCOME_SEQUENCE_ERROR;
          end
        end
        STATE_WAIT_FEC: begin
          if (!beat.fec) begin
            if (beat.seq != expected_flit) begin
              request_replay(capture + 2);
              state = STATE_WAIT_REPLAY;
            end
          end else if (ahead) begin
            request_replay(capture + 2);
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
        count_event(3, count_edge);
        return OUTCOME_DISCARDED;
      end

      // accepted
      advance();
      if (beat.half) begin
        pulse_t pulse;
        pulse.seq = beat.seq;
        pulse.load_edge = capture + 2;
        pulse.timeout = 1'b0;
        acks.push_back(pulse);
      end
      if (needs(beat) != 0) begin
        pending_half_t half;
        half.beat = beat;
        half.capture = capture;
        half.idle = idle;
        half.block_empty = block_empty;
        pending.push_back(half);
        settle(capture);
      end
      return OUTCOME_ACCEPTED;
    endfunction

    // channels with a valid slot in a payload half
    function bit [CHANNELS-1:0] needs(phy_beat_t beat);
      bit [7:0] header;
      bit [CHANNELS-1:0] present;
      present = '0;
      if (!beat.payload)
        return present;
      for (int k = 0; k < SLOTS; k++) begin
        header = slot_header(beat.data, k);
        if (header[0])
          present[header[2:1]] = 1'b1;
      end
      return present;
    endfunction

    // Settle the credits of pending halves in capture order, with the pulses sampled up to edge now. A half
    // captured at n may still spend a pulse loaded at n + 2, which is sampled at n + 3, so it is an overrun
    // only when it is still short of a credit at that edge.
    function void settle(longint now);
      while (pending.size() != 0) begin
        pending_half_t half;
        bit [CHANNELS-1:0] present;
        bit short;
        half = pending[0];
        present = needs(half.beat);
        short = granted_pool < 1;
        for (int c = 0; c < CHANNELS; c++)
          if (present[c] && granted[c] < 1)
            short = 1'b1;
        if (short && now < half.capture + 3)
          return;
        void'(pending.pop_front());

        // overrun: spend whatever the transmitter held for the dropped half
        if (short) begin
          count_event(COUNTER_CREDIT, half.capture + 4);
          overrun_captures.push_back(half.capture);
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
          continue;
        end

        // delivered: later pending halves did not find these channels idle
        granted_pool--;
        for (int c = 0; c < CHANNELS; c++)
          if (present[c])
            granted[c]--;
        foreach (pending[i]) begin
          pending[i].idle &= ~present;
          pending[i].block_empty = 1'b0;
        end
        deliver(half.beat, half.capture, half.idle, half.block_empty);
      end
    endfunction

    local function void deliver(phy_beat_t beat, longint capture, bit [CHANNELS-1:0] idle, bit block_empty);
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

      // Release held slots ahead of the next delivered half with a slot of their channel. That is half 1 of
      // their flit, or a later half when that half 1 was an overrun.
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
    endfunction

  endclass

endpackage
