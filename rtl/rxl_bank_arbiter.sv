// Bank arbiters and channel requests

module rxl_bank_arbiter #(
  parameter int SKID_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       channel_enable,
  input  logic [7:0]       busy_next,
  input  logic [3:0][63:0] head,
  input  logic [3:0]       has_unread,
  input  logic [3:0]       queue_write,
  input  logic [3:0]       entry_all_held,
  input  logic [3:0]       output_valid,
  input  logic [3:0]       beat_loaded,
  output logic [3:0]       queue_read,
  output logic [7:0]       read_valid,
  output logic [7:0][7:0]  read_row,
  output logic [3:0]       grant_valid,
  output logic [3:0][7:0]  grant_select,
  output logic [3:0][5:0]  grant_code,
  output logic [3:0]       grant_last,
  output logic [3:0][3:0]  grant_base,
  output logic [3:0]       done_valid,
  output logic [3:0][7:0]  done_row
);

  localparam logic [2:0] DEPTH = 3'(SKID_DEPTH);

  // Pairs of channels (lower, upper) are numbered 01, 02, 03, 12, 13, 23.
  function automatic int pair_index(input int lower, input int upper);
    pair_index = (lower == 0) ? upper - 1 : lower + upper;
  endfunction

  function automatic logic [7:0] lowest_bit(input logic [7:0] value);
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      lowest_bit[k] = value[k] & ~seen;
      seen = seen | value[k];
    end
  endfunction

  function automatic logic [7:0] highest_bit(input logic [7:0] value);
    logic seen;
    seen = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      highest_bit[k] = value[k] & ~seen;
      seen = seen | value[k];
    end
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] value);
    count_ones = 4'd0;
    for (int k = 0; k < 8; k++) begin
      count_ones = count_ones + {3'd0, value[k]};
    end
  endfunction

  function automatic logic exactly_one(input logic [7:0] value);
    exactly_one = (value != 8'd0) && ((value & (value - 8'd1)) == 8'd0);
  endfunction

  function automatic logic [5:0] select_code(input logic [47:0] codes, input logic [7:0] one_hot);
    select_code = 6'd0;
    for (int k = 0; k < 8; k++) begin
      select_code = select_code | (codes[6 * k +: 6] & {6{one_hot[k]}});
    end
  endfunction

  logic [3:0]      urgent;
  logic [3:0][7:0] pick;
  logic [3:0][7:0] won;
  logic [3:0]      granted;
  logic [3:0]      set_urgent;
  logic [3:0]      set_held;
  logic [5:0]      older;
  logic [7:0][3:0] win;

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic       entry_valid;
    logic [7:0] issued;
    logic [2:0] outstanding;
    logic       first_allowed;
    logic       other_allowed;
    logic [3:0] base;
    logic [7:0] entry_mask;
    logic [7:0] held;
    logic [7:0] pending;
    logic [7:0] open;
    logic [7:0] first;
    logic       finishing;
    logic       drained;
    logic       set_normal;

    // decode the head entry
    assign entry_mask = head[c][15:8];

    for (genvar k = 0; k < 8; k++) begin : gen_slot
      assign held[k] = head[c][16 + 6 * k + 4];
    end

    // pick one slot
    // A marked channel asks only for its first pending slot, so that the mark is spent on that slot alone.
    // Other slots may go ahead of the first one only while a skid place stays free for it.
    assign pending = entry_mask & ~issued & {8{entry_valid}};
    assign open = pending & ~busy_next & (~held | {8{has_unread[c]}}) & {8{channel_enable[c]}};
    assign first = lowest_bit(pending);
    assign pick[c] = (other_allowed & ~urgent[c]) ? lowest_bit(open) : (first & open & {8{first_allowed}});

    // fetch the next entry when the last slot is granted
    for (genvar bank = 0; bank < 8; bank++) begin : gen_won
      assign won[c][bank] = win[bank][c];
    end

    assign granted[c] = won[c] != 8'd0;
    assign finishing = granted[c] & exactly_one(pending);
    assign queue_read[c] = has_unread[c] & (~entry_valid | finishing);

    // mark the first slot of a channel that was idle
    // A disabled channel is never granted, so it holds no mark: one kept through the disable would
    // rank ahead of the marks that idle channels take while it is off.
    assign drained = ~output_valid[c] & (outstanding == 3'd0) & ~has_unread[c];
    assign set_normal = queue_write[c] & drained & ~entry_valid & ~entry_all_held[c] & channel_enable[c];
    assign set_held[c] = queue_write[c] & drained & entry_valid & ((pending & ~held) == 8'd0) & channel_enable[c];
    assign set_urgent[c] = set_normal | set_held[c];

    // advance the entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
        issued <= 8'd0;
        urgent[c] <= 1'b0;
        base <= 4'd0;
      end else begin
        entry_valid <= queue_read[c] | (entry_valid & ~finishing);
        if (queue_read[c]) begin
          issued <= 8'd0;
        end else begin
          issued <= issued | won[c];
        end
        urgent[c] <= (set_urgent[c] | (urgent[c] & ~granted[c])) & channel_enable[c];
        if (finishing) begin
          base <= base + count_ones(entry_mask);
        end
      end
    end

    // count reads that have no output place yet
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= 3'd0;
        first_allowed <= 1'b1;
        other_allowed <= 1'b1;
      end else begin
        case ({granted[c], beat_loaded[c]})
          2'b10: begin
            outstanding <= outstanding + 3'd1;
            first_allowed <= outstanding + 3'd1 < DEPTH;
            other_allowed <= outstanding + 3'd2 < DEPTH;
          end
          2'b01: begin
            outstanding <= outstanding - 3'd1;
            first_allowed <= 1'b1;
            other_allowed <= outstanding < DEPTH;
          end
          default: begin
            first_allowed <= outstanding < DEPTH;
            other_allowed <= outstanding + 3'd1 < DEPTH;
          end
        endcase
      end
    end

    // register the grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid[c] <= 1'b0;
        done_valid[c] <= 1'b0;
      end else begin
        grant_valid[c] <= granted[c];
        done_valid[c] <= finishing;
      end
    end

    always_ff @(posedge clk) begin
      grant_select[c] <= pick[c];
      grant_code[c] <= select_code(head[c][63:16], pick[c]);
      grant_last[c] <= (pick[c] & highest_bit(entry_mask)) != 8'd0;
      grant_base[c] <= base;
      done_row[c] <= head[c][7:0];
    end
  end

  // order the marks by age
  // Marks set at one edge come from one half, and a released straddle counts as older than a new half.
  for (genvar lower = 0; lower < 3; lower++) begin : gen_older_lower
    for (genvar upper = lower + 1; upper < 4; upper++) begin : gen_older_upper
      localparam int PAIR = pair_index(lower, upper);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          older[PAIR] <= 1'b1;
        end else if (set_urgent[lower] && set_urgent[upper]) begin
          older[PAIR] <= set_held[lower] | ~set_held[upper];
        end else if (set_urgent[lower]) begin
          older[PAIR] <= 1'b0;
        end else if (set_urgent[upper]) begin
          older[PAIR] <= 1'b1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic [5:0]      round_robin;
    logic [5:0]      lower_first;
    logic [3:0][3:0] blocking;
    logic [7:0]      row_granted;

    // order each pair of channels
    // Marked channels go first, oldest mark first, and the rest take turns by least recent grant.
    for (genvar lower = 0; lower < 3; lower++) begin : gen_lower
      for (genvar upper = lower + 1; upper < 4; upper++) begin : gen_upper
        localparam int PAIR = pair_index(lower, upper);

        assign lower_first[PAIR] = (urgent[lower] != urgent[upper]) ? urgent[lower] : (urgent[lower] ? older[PAIR] : round_robin[PAIR]);

        // move the winner behind the other
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            round_robin[PAIR] <= 1'b1;
          end else if (win[bank][lower]) begin
            round_robin[PAIR] <= 1'b0;
          end else if (win[bank][upper]) begin
            round_robin[PAIR] <= 1'b1;
          end
        end
      end
    end

    // grant the first requester
    for (genvar c = 0; c < 4; c++) begin : gen_request
      for (genvar j = 0; j < 4; j++) begin : gen_other
        if (j < c) begin : gen_below
          assign blocking[c][j] = pick[j][bank] & lower_first[pair_index(j, c)];
        end else if (j > c) begin : gen_above
          assign blocking[c][j] = pick[j][bank] & ~lower_first[pair_index(c, j)];
        end else begin : gen_self
          assign blocking[c][j] = 1'b0;
        end
      end

      assign win[bank][c] = pick[c][bank] & (blocking[c] == 4'd0);
    end

    // read the row of the granted channel
    assign row_granted = (head[0][7:0] & {8{win[bank][0]}}) | (head[1][7:0] & {8{win[bank][1]}})
                       | (head[2][7:0] & {8{win[bank][2]}}) | (head[3][7:0] & {8{win[bank][3]}});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[bank] <= 1'b0;
      end else begin
        read_valid[bank] <= win[bank] != 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      read_row[bank] <= row_granted;
    end
  end

endmodule
