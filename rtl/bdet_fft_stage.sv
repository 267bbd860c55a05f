// Transform butterfly stage

module bdet_fft_stage #(
  parameter int DELAY = 128,
  parameter bit ROTATE = 1'b0,
  parameter bit SCALE_FORWARD = 1'b0,
  parameter bit SCALE_INVERSE = 1'b0,
  parameter int USER_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_inverse,
  input  logic [7:0]         in_index,
  input  logic [USER_W-1:0]  in_user,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic [31:0]        delay_in,
  input  logic [31:0]        delay_out,

  output logic               next_inverse,
  output logic [7:0]         next_index,

  output logic               out_valid,
  output logic               out_inverse,
  output logic [7:0]         out_index,
  output logic [USER_W-1:0]  out_user,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam logic [7:0] MODE_BIT = 8'(DELAY);
  localparam logic [7:0] HALF_BIT = 8'(2 * DELAY);
  localparam logic [7:0] LOW_BITS = 8'(DELAY - 1);

  // Select butterfly or pass-through
  logic butterfly;
  logic rotate;
  logic scaled;
  logic last;

  assign butterfly = in_valid && (in_index & MODE_BIT) != 8'd0;
  assign rotate = ROTATE && (in_index & HALF_BIT) != 8'd0;
  assign scaled = in_inverse ? SCALE_INVERSE : SCALE_FORWARD;
  assign last = butterfly && (in_index & LOW_BITS) == LOW_BITS;

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // One output of the butterfly, a + c or a - c, where c is v or sat16(-v).
  // The negation and its saturation fold into the adder's operand and carry, because
  // a + sat16(-v) = a + ~v + 1 - [v = -32768] and a - sat16(-v) = a + v + [v = -32768].
  // A scaled stage adds 1 more and drops the low bit. Its one overflow, 32768 from
  // 32767 - (-32768), is saturated.
  function automatic logic signed [15:0] combine(
    input logic signed [15:0] a,
    input logic signed [15:0] v,
    input logic               negate,
    input logic               subtract,
    input logic               round
  );
    logic                invert;
    logic                carry;
    logic signed [15:0]  operand;
    logic signed [17:0]  total;
    invert = negate ^ subtract;
    if (negate) begin
      carry = subtract ? (v == 16'sh8000) : (v != 16'sh8000);
    end else begin
      carry = subtract;
    end
    operand = invert ? ~v : v;
    total = 18'(a) + 18'(operand) + 18'(carry) + 18'(round);
    if (round) begin
      return saturate(total >>> 1);
    end
    return saturate(total);
  endfunction

  // Form the butterfly outputs
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic               negate_re;
  logic               negate_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  assign held_re = delay_out[15:0];
  assign held_im = delay_out[31:16];

  // Multiply by -j (forward) or +j (inverse) in the second half
  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;
  assign negate_re = rotate && in_inverse;
  assign negate_im = rotate && !in_inverse;

  assign sum_re = combine(held_re, operand_re, negate_re, 1'b0, scaled);
  assign sum_im = combine(held_im, operand_im, negate_im, 1'b0, scaled);
  assign difference_re = combine(held_re, operand_re, negate_re, 1'b1, scaled);
  assign difference_im = combine(held_im, operand_im, negate_im, 1'b1, scaled);

  assign delay_in = butterfly ? {difference_im, difference_re} : {in_im, in_re};

  // Keep the tag of the block whose lower results are in the delay line.
  // They leave the line in the DELAY cycles after the block's last butterfly.
  logic               drain;
  logic [7:0]         drain_count;
  logic               record_inverse;
  logic [7:0]         record_index;
  logic [USER_W-1:0]  record_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
      drain_count <= 8'd0;
      record_inverse <= 1'b0;
      record_index <= 8'd0;
      record_user <= '0;
    end else if (last) begin
      drain <= 1'b1;
      drain_count <= 8'd0;
      record_inverse <= in_inverse;
      record_index <= in_index;
      record_user <= in_user;
    end else if (drain) begin
      drain <= drain_count != LOW_BITS;
      drain_count <= drain_count + 8'd1;
    end
  end

  // Choose the output tag
  logic              next_valid;
  logic [USER_W-1:0] next_user;

  assign next_valid = butterfly || drain;
  assign next_inverse = butterfly ? in_inverse : record_inverse;
  assign next_index = butterfly ? (in_index & ~MODE_BIT) : ((record_index & ~LOW_BITS) | (drain_count & LOW_BITS));
  assign next_user = butterfly ? in_user : record_user;

  // Register the stage output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_inverse <= 1'b0;
      out_index <= 8'd0;
      out_user <= '0;
    end else begin
      out_valid <= next_valid;
      out_inverse <= next_inverse;
      out_index <= next_index;
      out_user <= next_user;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= butterfly ? sum_re : held_re;
    out_im <= butterfly ? sum_im : held_im;
  end

  // Check that a drain never meets a butterfly, which holds while frames enter whole
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(butterfly && drain))
        else $error("butterfly stage of delay %0d: block arrived while the line drained", DELAY);
    end
  end

endmodule
