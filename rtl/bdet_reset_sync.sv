// Reset synchronizer

module bdet_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // Hold the flops out of reset in test mode so that shift passes through them
  assign clear_n = rst_async_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage | scan_mode;

endmodule
