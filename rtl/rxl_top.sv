// Rendezvous-RXL receive flit layer

module rxl_top #(
  parameter int SKID_DEPTH = 4
) (
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          noc_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  input  logic          phy_valid,
  input  logic [1023:0] phy_data,
  input  logic          phy_half,
  input  logic [9:0]    phy_seq,
  input  logic          phy_type,
  input  logic          phy_fec,
  input  logic          phy_uncorrectable,
  input  logic [31:0]   phy_crc,

  output logic          ch_req_valid,
  input  logic          ch_req_ready,
  output logic [127:0]  ch_req_data,
  output logic [15:0]   ch_req_side,
  output logic          ch_wrh_valid,
  input  logic          ch_wrh_ready,
  output logic [127:0]  ch_wrh_data,
  output logic [15:0]   ch_wrh_side,
  output logic          ch_wrd_valid,
  input  logic          ch_wrd_ready,
  output logic [127:0]  ch_wrd_data,
  output logic [15:0]   ch_wrd_side,
  output logic          ch_io_valid,
  input  logic          ch_io_ready,
  output logic [127:0]  ch_io_data,
  output logic [15:0]   ch_io_side,

  output logic          tx_link_ready,
  output logic [3:0]    tx_credit,
  output logic          tx_pool_credit,
  output logic          tx_replay,
  output logic [9:0]    tx_replay_seq,
  output logic          tx_ack,
  output logic [9:0]    tx_ack_seq,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic [2:0]    axi_awprot,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  input  logic [2:0]    axi_arprot,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic [511:0]  noc_in_data,
  input  logic [63:0]   noc_in_ctrl,
  output logic [511:0]  noc_out_data,
  output logic [63:0]   noc_out_ctrl,

  input  logic          scan_en,
  input  logic          test_mode,
  // The chains are stitched in the layout flow, so nothing reads the scan inputs here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // resets
  logic                core_reset_n;
  logic                cfg_reset_n;
  logic                cfg_output_reset_n;
  logic                cfg_ready_reset_n;

  // ingress
  logic [1023:0]       capture_data;
  logic                capture_half;
  logic [9:0]          capture_seq;
  logic                capture_type;
  logic                capture_fec;
  logic                capture_uncorrectable;
  logic                capture_payload;
  logic                check_valid;
  logic                crc_pass;

  // tracker
  logic                link_ready;
  logic                accept;
  logic [9:0]          status_seq;
  logic                status_half;
  logic [1:0]          status_state;
  logic                crc_error;
  logic                uncorrectable_event;
  logic                discard_event;
  logic                sequence_error;

  // unpacker
  logic                allocate;
  logic                write_valid;
  logic [1023:0]       write_data;
  logic [7:0]          write_row;
  logic [7:0]          write_first;
  logic [7:0]          write_second;
  logic                resolve_valid;
  logic                resolve_commit;
  logic [3:0]          resolve_channels;
  logic [3:0]          queue_write;
  logic [3:0][63:0]    queue_entry;
  logic [3:0]          entry_all_held;
  logic [3:0]          credit_spend;
  logic                pool_spend;
  logic                overrun_drop;
  logic                credit_error;

  // rows and banks
  logic [7:0]          free_row;
  logic                pool_available;
  logic [7:0]          busy_next;
  logic [7:0][127:0]   bank_data;

  // queues and arbiters
  logic [3:0][63:0]    head;
  logic [3:0]          has_unread;
  logic [3:0]          queue_read;
  logic [7:0]          read_valid;
  logic [7:0][7:0]     read_row;
  logic [3:0]          grant_valid;
  logic [3:0][7:0]     grant_select;
  logic [3:0][5:0]     grant_code;
  logic [3:0]          grant_last;
  logic [3:0][3:0]     grant_base;
  logic [3:0]          done_valid;
  logic [3:0][7:0]     done_row;

  // channels
  logic [3:0]          beat_valid;
  logic [3:0][3:0]     beat_tag;
  logic [3:0][2:0]     beat_position;
  logic [3:0][5:0]     beat_code;
  logic [3:0]          beat_last;
  logic [3:0][127:0]   beat_data;
  logic [3:0]          beat_loaded;
  logic [3:0]          channel_ready;
  logic [3:0]          channel_valid;
  logic [3:0][127:0]   channel_data;
  logic [3:0][15:0]    channel_side;
  logic [3:0]          credit_available;

  // configuration
  logic [3:0]          channel_enable;
  logic [27:0]         channel_limit;
  logic [7:0]          pool_limit;

  // Each domain resets at one edge of its clock. In the cfg_clk domain the AXI4-Lite ready
  // outputs fall one edge before the other registers reset, and only the valid outputs drop at once.
  rxl_reset_sync core_reset_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .rst_n_async (core_rst_n),
    .rst_n       (),
    .rst_n_sync  (core_reset_n),
    .rst_n_late  ()
  );

  rxl_reset_sync cfg_reset_sync (
    .clk         (cfg_clk),
    .test_mode   (test_mode),
    .rst_n_async (cfg_rst_n),
    .rst_n       (cfg_output_reset_n),
    .rst_n_sync  (cfg_ready_reset_n),
    .rst_n_late  (cfg_reset_n)
  );

  rxl_ingress ingress (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .link_ready            (link_ready),
    .phy_valid             (phy_valid),
    .phy_data              (phy_data),
    .phy_half              (phy_half),
    .phy_seq               (phy_seq),
    .phy_type              (phy_type),
    .phy_fec               (phy_fec),
    .phy_uncorrectable     (phy_uncorrectable),
    .phy_crc               (phy_crc),
    .capture_data          (capture_data),
    .capture_half          (capture_half),
    .capture_seq           (capture_seq),
    .capture_type          (capture_type),
    .capture_fec           (capture_fec),
    .capture_uncorrectable (capture_uncorrectable),
    .capture_payload       (capture_payload),
    .check_valid           (check_valid),
    .crc_pass              (crc_pass)
  );

  rxl_replay_tracker replay_tracker (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .check_valid         (check_valid),
    .check_seq           (capture_seq),
    .check_half          (capture_half),
    .check_fec           (capture_fec),
    .check_uncorrectable (capture_uncorrectable),
    .crc_pass            (crc_pass),
    .link_ready          (link_ready),
    .accept              (accept),
    .tx_ack              (tx_ack),
    .tx_ack_seq          (tx_ack_seq),
    .tx_replay           (tx_replay),
    .tx_replay_seq       (tx_replay_seq),
    .status_seq          (status_seq),
    .status_half         (status_half),
    .status_state        (status_state),
    .crc_error           (crc_error),
    .uncorrectable_event (uncorrectable_event),
    .discard_event       (discard_event),
    .sequence_error      (sequence_error)
  );

  assign tx_link_ready = link_ready;

  rxl_unpacker unpacker (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .capture_data          (capture_data),
    .capture_half          (capture_half),
    .capture_type          (capture_type),
    .capture_fec           (capture_fec),
    .capture_uncorrectable (capture_uncorrectable),
    .capture_payload       (capture_payload),
    .free_row              (free_row),
    .accept                (accept),
    .credit_available      (credit_available),
    .pool_available        (pool_available),
    .allocate              (allocate),
    .write_valid           (write_valid),
    .write_data            (write_data),
    .write_row             (write_row),
    .write_first           (write_first),
    .write_second          (write_second),
    .resolve_valid         (resolve_valid),
    .resolve_commit        (resolve_commit),
    .resolve_channels      (resolve_channels),
    .queue_write           (queue_write),
    .queue_entry           (queue_entry),
    .entry_all_held        (entry_all_held),
    .credit_spend          (credit_spend),
    .pool_spend            (pool_spend),
    .overrun_drop          (overrun_drop),
    .credit_error          (credit_error)
  );

  rxl_row_manager row_manager (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .link_ready       (link_ready),
    .pool_limit       (pool_limit),
    .allocate         (allocate),
    .resolve_valid    (resolve_valid),
    .resolve_commit   (resolve_commit),
    .resolve_row      (write_row),
    .resolve_channels (resolve_channels),
    .pool_spend       (pool_spend),
    .overrun_drop     (overrun_drop),
    .done_valid       (done_valid),
    .done_row         (done_row),
    .free_row         (free_row),
    .pool_available   (pool_available),
    .tx_pool_credit   (tx_pool_credit)
  );

  rxl_data_buffer data_buffer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_row    (write_row),
    .write_first  (write_first),
    .write_second (write_second),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .busy_next    (busy_next),
    .read_data    (bank_data)
  );

  for (genvar c = 0; c < 4; c++) begin : gen_queue
    rxl_slot_queue slot_queue (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .write_enable (queue_write[c]),
      .write_entry  (queue_entry[c]),
      .read_enable  (queue_read[c]),
      .head         (head[c]),
      .has_unread   (has_unread[c])
    );
  end

  rxl_bank_arbiter #(
    .SKID_DEPTH (SKID_DEPTH)
  ) bank_arbiter (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .channel_enable (channel_enable),
    .busy_next      (busy_next),
    .head           (head),
    .has_unread     (has_unread),
    .queue_write    (queue_write),
    .entry_all_held (entry_all_held),
    .output_valid   (channel_valid),
    .beat_loaded    (beat_loaded),
    .queue_read     (queue_read),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .grant_valid    (grant_valid),
    .grant_select   (grant_select),
    .grant_code     (grant_code),
    .grant_last     (grant_last),
    .grant_base     (grant_base),
    .done_valid     (done_valid),
    .done_row       (done_row)
  );

  rxl_read_crossbar read_crossbar (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .grant_valid   (grant_valid),
    .grant_select  (grant_select),
    .grant_code    (grant_code),
    .grant_last    (grant_last),
    .grant_base    (grant_base),
    .bank_data     (bank_data),
    .beat_valid    (beat_valid),
    .beat_tag      (beat_tag),
    .beat_position (beat_position),
    .beat_code     (beat_code),
    .beat_last     (beat_last),
    .beat_data     (beat_data)
  );

  // gather the channel ports
  assign channel_ready = {ch_io_ready, ch_wrd_ready, ch_wrh_ready, ch_req_ready};

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    rxl_egress_channel #(
      .SKID_DEPTH (SKID_DEPTH)
    ) egress_channel (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .link_ready       (link_ready),
      .enable           (channel_enable[c]),
      .limit            (channel_limit[7 * c +: 7]),
      .beat_valid       (beat_valid[c]),
      .beat_tag         (beat_tag[c]),
      .beat_position    (beat_position[c]),
      .beat_code        (beat_code[c]),
      .beat_last        (beat_last[c]),
      .beat_data        (beat_data[c]),
      .ready            (channel_ready[c]),
      .credit_spend     (credit_spend[c]),
      .overrun_drop     (overrun_drop),
      .valid            (channel_valid[c]),
      .data             (channel_data[c]),
      .side             (channel_side[c]),
      .beat_loaded      (beat_loaded[c]),
      .credit           (tx_credit[c]),
      .credit_available (credit_available[c])
    );
  end

  assign ch_req_valid = channel_valid[0];
  assign ch_req_data = channel_data[0];
  assign ch_req_side = channel_side[0];
  assign ch_wrh_valid = channel_valid[1];
  assign ch_wrh_data = channel_data[1];
  assign ch_wrh_side = channel_side[1];
  assign ch_wrd_valid = channel_valid[2];
  assign ch_wrd_data = channel_data[2];
  assign ch_wrd_side = channel_side[2];
  assign ch_io_valid = channel_valid[3];
  assign ch_io_data = channel_data[3];
  assign ch_io_side = channel_side[3];

  rxl_cfg_regs cfg_regs (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_reset_n),
    .cfg_ready_rst_n   (cfg_ready_reset_n),
    .cfg_output_rst_n  (cfg_output_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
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
    .error_event       ({credit_error, sequence_error, discard_event, tx_replay, uncorrectable_event, crc_error}),
    .status_seq        (status_seq),
    .status_half       (status_half),
    .status_state      (status_state),
    .status_link_ready (link_ready),
    .channel_enable    (channel_enable),
    .channel_limit     (channel_limit),
    .pool_limit        (pool_limit)
  );

  rxl_noc_pipe noc_pipe (
    .noc_clk  (noc_clk),
    .in_data  (noc_in_data),
    .in_ctrl  (noc_in_ctrl),
    .out_data (noc_out_data),
    .out_ctrl (noc_out_ctrl)
  );

  // tie the chain outputs low
  assign scan_out = 16'd0;

endmodule
