// Transform delay line in flip-flops

module bdet_fft_delay #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out
);

  logic [31:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= delay_in;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i - 1];
    end
  end

  assign delay_out = line[DEPTH - 1];

endmodule
