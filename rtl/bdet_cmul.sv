// Complex multiplier

module bdet_cmul #(
  parameter int SHIFT = 14
) (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [15:0] z_re,
  output logic signed [15:0] z_im
);

  // Cycles from a and b to z. Users delay their own tags by this much.
  localparam int LATENCY = 2;

  localparam logic signed [33:0] HALF = 34'sd1 <<< (SHIFT - 1);

  // Split b into a signed high byte and an unsigned low byte
  logic signed [7:0] b_re_high;
  logic signed [7:0] b_im_high;
  logic signed [8:0] b_re_low;
  logic signed [8:0] b_im_low;

  assign b_re_high = b_re[15:8];
  assign b_im_high = b_im[15:8];
  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_low = {1'b0, b_im[7:0]};

  // Form partial products, 16 x 8 bits each
  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;

  always_ff @(posedge clk) begin
    re_re_high <= a_re * b_re_high;
    re_re_low <= 24'(a_re * b_re_low);
    im_im_high <= a_im * b_im_high;
    im_im_low <= 24'(a_im * b_im_low);
    re_im_high <= a_re * b_im_high;
    re_im_low <= 24'(a_re * b_im_low);
    im_re_high <= a_im * b_re_high;
    im_re_low <= 24'(a_im * b_re_low);
  end

  // Add the partial products with the rounding constant
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  assign real_sum = ((34'(re_re_high) - 34'(im_im_high)) <<< 8) + 34'(re_re_low) - 34'(im_im_low) + HALF;
  assign imag_sum = ((34'(re_im_high) + 34'(im_re_high)) <<< 8) + 34'(re_im_low) + 34'(im_re_low) + HALF;

  // Shift and saturate to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
    logic signed [33:0] shifted;
    shifted = value >>> SHIFT;
    if (shifted > 34'sd32767) begin
      return 16'sh7fff;
    end
    if (shifted < -34'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    z_re <= saturate(real_sum);
    z_im <= saturate(imag_sum);
  end

endmodule
