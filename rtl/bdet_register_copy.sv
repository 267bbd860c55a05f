// Register copy

module bdet_register_copy #(
  parameter CARRIERS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write_enable,
  input  logic [7:0]          write_address,
  input  logic [15:0]         write_data,
  output logic [CARRIERS-1:0] carrier_enable,
  output logic [7:0]          threshold,
  output logic [7:0]          peak_mean,
  output logic [15:0]         min_floor,
  output logic [4:0]          span,
  output logic                pre_update
);

  localparam logic [7:0] ADDRESS_CARRIER_EN = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_PEAK_MEAN = 8'h02;
  localparam logic [7:0] ADDRESS_MIN_FLOOR = 8'h03;
  localparam logic [7:0] ADDRESS_SPAN = 8'h04;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h05;

  logic register_clock;

  // Clock the bank on a register write and during reset
  // A simulator that starts every flop at 0 sees no falling reset edge, so the bank takes its
  // reset values only if it is clocked while the reset is held.
  bdet_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (register_clock)
  );

  // Apply a write to its register
  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier_enable <= '0;
      threshold <= 8'd64;
      peak_mean <= 8'd0;
      min_floor <= 16'd16;
      span <= 5'd1;
      pre_update <= 1'b0;
    end else begin
      if (write_address == ADDRESS_CARRIER_EN) begin
        carrier_enable <= write_data[CARRIERS-1:0];
      end
      if (write_address == ADDRESS_THRESHOLD) begin
        threshold <= write_data[7:0];
      end
      if (write_address == ADDRESS_PEAK_MEAN) begin
        peak_mean <= write_data[7:0];
      end
      if (write_address == ADDRESS_MIN_FLOOR) begin
        min_floor <= write_data[15:0];
      end
      if (write_address == ADDRESS_SPAN) begin
        span <= write_data[4:0];
      end
      if (write_address == ADDRESS_CONTROL) begin
        pre_update <= write_data[0];
      end
    end
  end

endmodule
