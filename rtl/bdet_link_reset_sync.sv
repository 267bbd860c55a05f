// Link reset synchronizer

module bdet_link_reset_sync (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // Hold the flops out of reset in test mode so that shift passes through them
  assign clear_n = own_rst_n | scan_mode;

  // Clear at once with this domain's port reset, and take the other port reset at clock edges
  // Logic of this domain keeps running through the other reset, so the link reset must reach it
  // only at an edge of its own clock.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= other_rst_n;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage | scan_mode;

endmodule
