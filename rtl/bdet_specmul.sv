// Spectral multiply

module bdet_specmul #(
  parameter CMUL_LATENCY = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               mul_valid,
  input  logic [7:0]         mul_index,
  input  logic [7:0]         mul_offset,
  input  logic [4:0]         mul_user,

  output logic               spectrum_read_en,
  output logic [7:0]         spectrum_read_addr,
  input  logic [31:0]        spectrum_read_data,

  input  logic               pre_wr_valid,
  input  logic [7:0]         pre_wr_addr,
  input  logic [31:0]        pre_wr_data,
  output logic               pre_wr_ready,

  output logic               out_valid,
  output logic [7:0]         out_index,
  output logic [4:0]         out_user,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Memory read, operand register, product
  localparam DEPTH = 4 + CMUL_LATENCY;

  logic                pre_write;
  logic                write_enable;
  logic [31:0]         preamble_data;
  logic [31:0]         spectrum_word;
  logic [31:0]         preamble_word;
  logic signed [15:0]  product_re;
  logic signed [15:0]  product_im;

  logic [DEPTH-1:0]    pipe_valid;
  logic [7:0]          pipe_index [DEPTH];
  logic [4:0]          pipe_user [DEPTH];

  // Read the spectrum at the rotated bin and the preamble at bin k
  assign spectrum_read_en = mul_valid;
  assign spectrum_read_addr = mul_index + mul_offset;

  // Take no preamble write until the core is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= 1'b1;
    end
  end

  // Hold a preamble write for a cycle when the multiply reads its bin
  assign pre_wr_ready = write_enable && !(mul_valid && (mul_index == pre_wr_addr));
  assign pre_write = pre_wr_valid && pre_wr_ready;

  bdet_sram256 #(
    .DUAL (1),
    .GATED1 (0),
    .P0_WRITES_ONLY (1)
  ) u_pre (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (pre_write),
    .p0_we    (pre_write),
    .p0_wmask (4'hF),
    .p0_addr  (pre_wr_addr),
    .p0_wdata (pre_wr_data),
    .p0_rdata (),
    .p1_en    (mul_valid),
    .p1_addr  (mul_index),
    .p1_rdata (preamble_data)
  );

  // Register both operands beside the multiplier
  // The two capture flops sit at macros some distance apart, and the first
  // multiplier stage needs most of a cycle.
  always_ff @(posedge clk) begin
    spectrum_word <= spectrum_read_data;
    preamble_word <= preamble_data;
  end

  // Multiply X[(k + h SPAN) mod 256] by C[k]
  bdet_cmul #(
    .SHIFT (15)
  ) u_cmul (
    .clk  (clk),
    .a_re (spectrum_word[15:0]),
    .a_im (spectrum_word[31:16]),
    .b_re (preamble_word[15:0]),
    .b_im (preamble_word[31:16]),
    .z_re (product_re),
    .z_im (product_im)
  );

  // Carry the tag beside the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], mul_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_index[0] <= mul_index;
    pipe_user[0] <= mul_user;
    for (int i = 1; i < DEPTH; i++) begin
      pipe_index[i] <= pipe_index[i-1];
      pipe_user[i] <= pipe_user[i-1];
    end
  end

  // Register the product for the run to the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pipe_valid[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    out_index <= pipe_index[DEPTH-1];
    out_user <= pipe_user[DEPTH-1];
    out_re <= product_re;
    out_im <= product_im;
  end

endmodule
