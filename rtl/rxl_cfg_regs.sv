// Configuration registers

// The prot inputs, address bits 1:0 and the upper write bytes are not used.
/* verilator lint_off UNUSEDSIGNAL */
module rxl_cfg_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_ready_rst_n,
  input  logic        cfg_output_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic [5:0]  error_event,
  input  logic [9:0]  status_seq,
  input  logic        status_half,
  input  logic [1:0]  status_state,
  input  logic        status_link_ready,
  output logic [3:0]  channel_enable,
  output logic [27:0] channel_limit,
  output logic [7:0]  pool_limit
);
/* verilator lint_on UNUSEDSIGNAL */

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] LIMIT_REQ_WORD = 10'h004;
  localparam logic [9:0] LIMIT_WRH_WORD = 10'h005;
  localparam logic [9:0] LIMIT_WRD_WORD = 10'h006;
  localparam logic [9:0] LIMIT_IO_WORD = 10'h007;
  localparam logic [9:0] LIMIT_POOL_WORD = 10'h008;
  localparam logic [9:0] CRC_ERRORS_WORD = 10'h010;
  localparam logic [9:0] UNCORRECTABLE_WORD = 10'h011;
  localparam logic [9:0] REPLAYS_WORD = 10'h012;
  localparam logic [9:0] DISCARDS_WORD = 10'h013;
  localparam logic [9:0] SEQ_ERRORS_WORD = 10'h014;
  localparam logic [9:0] CREDIT_ERRORS_WORD = 10'h015;

  localparam logic [31:0] BLOCK_ID = 32'h52584C01;
  localparam logic [6:0] CHANNEL_LIMIT_MIN = 7'd2;
  localparam logic [6:0] CHANNEL_LIMIT_MAX = 7'd64;
  localparam logic [7:0] POOL_LIMIT_MIN = 8'd2;
  localparam logic [7:0] POOL_LIMIT_MAX = 8'd252;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  function automatic logic is_mapped(input logic [9:0] word);
    case (word)
      ID_WORD,
      CTRL_WORD,
      STATUS_WORD,
      LIMIT_REQ_WORD,
      LIMIT_WRH_WORD,
      LIMIT_WRD_WORD,
      LIMIT_IO_WORD,
      LIMIT_POOL_WORD,
      CRC_ERRORS_WORD,
      UNCORRECTABLE_WORD,
      REPLAYS_WORD,
      DISCARDS_WORD,
      SEQ_ERRORS_WORD,
      CREDIT_ERRORS_WORD: is_mapped = 1'b1;
      default: is_mapped = 1'b0;
    endcase
  endfunction

  function automatic logic [6:0] clamp_channel_limit(input logic [6:0] value);
    if (value < CHANNEL_LIMIT_MIN) begin
      clamp_channel_limit = CHANNEL_LIMIT_MIN;
    end else if (value > CHANNEL_LIMIT_MAX) begin
      clamp_channel_limit = CHANNEL_LIMIT_MAX;
    end else begin
      clamp_channel_limit = value;
    end
  endfunction

  function automatic logic [7:0] clamp_pool_limit(input logic [7:0] value);
    if (value < POOL_LIMIT_MIN) begin
      clamp_pool_limit = POOL_LIMIT_MIN;
    end else if (value > POOL_LIMIT_MAX) begin
      clamp_pool_limit = POOL_LIMIT_MAX;
    end else begin
      clamp_pool_limit = value;
    end
  endfunction

  logic       write_accept;
  logic       read_accept;
  logic       write_ready;
  logic       read_ready;
  logic       write_response_valid;
  logic       read_response_valid;
  logic [9:0] write_word;
  logic [9:0] read_word;

  assign write_word = axi_awaddr[11:2];
  assign read_word = axi_araddr[11:2];

  // Three forms of the reset, each taken from the cfg_rst_n port at a cfg_clk edge or at its
  // assertion:
  // - cfg_ready_rst_n clears the two ready registers at the third edge at which the port is sampled
  //   low, and the readies are only raised where it is high at the next edge as well;
  // - cfg_rst_n resets every other register one edge later, so a transfer whose handshake the ports
  //   show is taken at its edge, and the limits, enables and clear requests that the core domain
  //   reads change only at a cfg_clk edge;
  // - cfg_output_rst_n drops at the assertion and only takes the valid outputs low at once.
  // A ready is high only in a cycle that ends at an edge at which cfg_rst_n is high, so the
  // acceptance below is exactly the handshake that the ports show.

  // accept one write and one read at a time
  assign write_accept = cfg_rst_n && write_ready && axi_awvalid && axi_wvalid;
  assign read_accept = cfg_rst_n && read_ready && axi_arvalid;

  // Raise each ready for one cycle after its valid inputs are seen, and accept at the next edge.
  // A ready that answered its valid in the same cycle missed the port budgets on both sides
  // after routing, so the ready outputs are registered as AXI4-Lite permits.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_ready_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= axi_awvalid && axi_wvalid && !write_response_valid && !write_ready;
      read_ready <= axi_arvalid && !read_response_valid && !read_ready;
    end
  end

  // The readies are register outputs: a ready that dropped at the assertion could hide a
  // handshake that the slave takes at the next edge.
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;

  // Drop the valid outputs as soon as the reset is asserted, because no response may be given during reset.
  assign axi_bvalid = write_response_valid && cfg_output_rst_n;
  assign axi_rvalid = read_response_valid && cfg_output_rst_n;

  // write response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_response_valid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else if (write_accept) begin
      write_response_valid <= 1'b1;
      axi_bresp <= is_mapped(write_word) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  // channel enables
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      channel_enable <= 4'hF;
    end else if (write_accept && write_word == CTRL_WORD && axi_wstrb[0]) begin
      channel_enable <= axi_wdata[3:0];
    end
  end

  // credit limits, clamped on write
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      channel_limit <= {4{CHANNEL_LIMIT_MAX}};
      pool_limit <= POOL_LIMIT_MAX;
    end else if (write_accept && axi_wstrb[0]) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (write_word == LIMIT_REQ_WORD + 10'(channel)) begin
          channel_limit[7*channel +: 7] <= clamp_channel_limit(axi_wdata[6:0]);
        end
      end
      if (write_word == LIMIT_POOL_WORD) begin
        pool_limit <= clamp_pool_limit(axi_wdata[7:0]);
      end
    end
  end

  // counter clear requests, one cfg_clk cycle long
  logic [5:0] clear_request;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear_request <= '0;
    end else begin
      for (int kind = 0; kind < 6; kind++) begin
        clear_request[kind] <= write_accept && write_word == CRC_ERRORS_WORD + 10'(kind) && axi_wstrb[1:0] != 2'b00;
      end
    end
  end

  // detect the request on core_clk
  logic [5:0] clear_request_seen;
  logic [5:0] counter_clear;

  // Leave the edge detector without reset, so that it follows the request through a core reset.
  always_ff @(posedge core_clk) begin
    clear_request_seen <= clear_request;
  end

  assign counter_clear = clear_request & ~clear_request_seen;

  // count errors, clear first
  logic [5:0][15:0] error_count;

  always_ff @(posedge core_clk) begin
    for (int kind = 0; kind < 6; kind++) begin
      if (!core_rst_n || counter_clear[kind]) begin
        error_count[kind] <= '0;
      end else if (error_event[kind]) begin
        error_count[kind] <= error_count[kind] + 16'd1;
      end
    end
  end

  // select the read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_word)
      ID_WORD: read_value = BLOCK_ID;
      CTRL_WORD: read_value[3:0] = channel_enable;
      STATUS_WORD: read_value[13:0] = {status_link_ready, status_state, status_half, status_seq};
      LIMIT_REQ_WORD: read_value[6:0] = channel_limit[6:0];
      LIMIT_WRH_WORD: read_value[6:0] = channel_limit[13:7];
      LIMIT_WRD_WORD: read_value[6:0] = channel_limit[20:14];
      LIMIT_IO_WORD: read_value[6:0] = channel_limit[27:21];
      LIMIT_POOL_WORD: read_value[7:0] = pool_limit;
      CRC_ERRORS_WORD: read_value[15:0] = error_count[0];
      UNCORRECTABLE_WORD: read_value[15:0] = error_count[1];
      REPLAYS_WORD: read_value[15:0] = error_count[2];
      DISCARDS_WORD: read_value[15:0] = error_count[3];
      SEQ_ERRORS_WORD: read_value[15:0] = error_count[4];
      CREDIT_ERRORS_WORD: read_value[15:0] = error_count[5];
      default: read_value = '0;
    endcase
  end

  // read response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_response_valid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
    end else if (read_accept) begin
      read_response_valid <= 1'b1;
      axi_rresp <= is_mapped(read_word) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_accept) begin
      axi_rdata <= read_value;
    end
  end

endmodule
