// Reset synchronizer

module rxl_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_async,
  output logic rst_n,
  output logic rst_n_sync,
  output logic rst_n_late
);

  logic first_stage;
  logic second_stage;
  logic first_sample;
  logic second_sample;
  logic third_sample;

  // assert at once, release after two edges
  // Only outputs that must drop at once use this form.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // assert and release after two edges
  // Registers that another running domain reads take their reset values all at one edge, the
  // third at which the port is sampled low (rst_n_sync) or, one edge later, the fourth
  // (rst_n_late).
  always_ff @(posedge clk) begin
    first_sample <= rst_n_async;
    second_sample <= first_sample;
    third_sample <= second_sample;
  end

  // Pass the port straight through in scan test, so that the tester controls the reset of every flop.
  assign rst_n = test_mode ? rst_n_async : second_stage;
  assign rst_n_sync = test_mode ? rst_n_async : second_sample;
  assign rst_n_late = test_mode ? rst_n_async : third_sample;

endmodule
