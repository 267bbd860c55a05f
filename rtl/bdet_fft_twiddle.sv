// Transform twiddle multiplier

module bdet_fft_twiddle #(
  parameter int PAIR = 1,
  parameter int USER_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               next_inverse,
  input  logic [7:0]         next_index,

  input  logic               in_valid,
  input  logic               in_inverse,
  input  logic [7:0]         in_index,
  input  logic [USER_W-1:0]  in_user,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_valid,
  output logic               out_inverse,
  output logic [7:0]         out_index,
  output logic [USER_W-1:0]  out_user,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Must equal the LATENCY of bdet_cmul
  localparam int MULTIPLY_LATENCY = 2;
  localparam int LATENCY = MULTIPLY_LATENCY + 1;

  // Quarter of the block and the exponent step of this pair (64 and 1, 16 and 4, 4 and 16)
  localparam logic [7:0] QUARTER = 8'(64 >> (2 * (PAIR - 1)));
  localparam int STEP = 1 << (2 * (PAIR - 1));

  // Sine of 2 pi n / 256 in Q2.14 for n = 0 to 64, round(16384 sin(2 pi n / 256))
  // with halves rounded away from zero. No value lies within 0.005 of a half.
  function automatic logic [14:0] sine(input logic [6:0] n);
    case (n)
      7'd0: sine = 15'd0;
      7'd1: sine = 15'd402;
      7'd2: sine = 15'd804;
      7'd3: sine = 15'd1205;
      7'd4: sine = 15'd1606;
      7'd5: sine = 15'd2006;
      7'd6: sine = 15'd2404;
      7'd7: sine = 15'd2801;
      7'd8: sine = 15'd3196;
      7'd9: sine = 15'd3590;
      7'd10: sine = 15'd3981;
      7'd11: sine = 15'd4370;
      7'd12: sine = 15'd4756;
      7'd13: sine = 15'd5139;
      7'd14: sine = 15'd5520;
      7'd15: sine = 15'd5897;
      7'd16: sine = 15'd6270;
      7'd17: sine = 15'd6639;
      7'd18: sine = 15'd7005;
      7'd19: sine = 15'd7366;
      7'd20: sine = 15'd7723;
      7'd21: sine = 15'd8076;
      7'd22: sine = 15'd8423;
      7'd23: sine = 15'd8765;
      7'd24: sine = 15'd9102;
      7'd25: sine = 15'd9434;
      7'd26: sine = 15'd9760;
      7'd27: sine = 15'd10080;
      7'd28: sine = 15'd10394;
      7'd29: sine = 15'd10702;
      7'd30: sine = 15'd11003;
      7'd31: sine = 15'd11297;
      7'd32: sine = 15'd11585;
      7'd33: sine = 15'd11866;
      7'd34: sine = 15'd12140;
      7'd35: sine = 15'd12406;
      7'd36: sine = 15'd12665;
      7'd37: sine = 15'd12916;
      7'd38: sine = 15'd13160;
      7'd39: sine = 15'd13395;
      7'd40: sine = 15'd13623;
      7'd41: sine = 15'd13842;
      7'd42: sine = 15'd14053;
      7'd43: sine = 15'd14256;
      7'd44: sine = 15'd14449;
      7'd45: sine = 15'd14635;
      7'd46: sine = 15'd14811;
      7'd47: sine = 15'd14978;
      7'd48: sine = 15'd15137;
      7'd49: sine = 15'd15286;
      7'd50: sine = 15'd15426;
      7'd51: sine = 15'd15557;
      7'd52: sine = 15'd15679;
      7'd53: sine = 15'd15791;
      7'd54: sine = 15'd15893;
      7'd55: sine = 15'd15986;
      7'd56: sine = 15'd16069;
      7'd57: sine = 15'd16143;
      7'd58: sine = 15'd16207;
      7'd59: sine = 15'd16261;
      7'd60: sine = 15'd16305;
      7'd61: sine = 15'd16340;
      7'd62: sine = 15'd16364;
      7'd63: sine = 15'd16379;
      7'd64: sine = 15'd16384;
      default: sine = 15'd0;
    endcase
  endfunction

  // Find the exponent e = i (H + 2K) STEP from the stage's next tag.
  // That tag belongs to the sample being registered now, so the table runs a cycle ahead of the data.
  logic [7:0] offset;
  logic [1:0] multiple;
  logic [7:0] exponent;

  assign offset = next_index & (QUARTER - 8'd1);
  assign multiple = {(next_index & QUARTER) != 8'd0, (next_index & (QUARTER << 1)) != 8'd0};
  assign exponent = 8'(offset * multiple * STEP);

  // Look up the cosine and sine of the exponent's place in its quadrant
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic [1:0]  quadrant;
  logic        table_inverse;

  always_ff @(posedge clk) begin
    cosine_magnitude <= sine(7'd64 - {1'b0, exponent[5:0]});
    sine_magnitude <= sine({1'b0, exponent[5:0]});
    quadrant <= exponent[7:6];
    table_inverse <= next_inverse;
  end

  // Rotate by the quadrant, and conjugate for forward frames
  logic [14:0]        real_magnitude;
  logic [14:0]        imag_magnitude;
  logic               real_negative;
  logic               imag_negative;
  logic signed [15:0] real_value;
  logic signed [15:0] imag_value;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  assign real_magnitude = quadrant[0] ? sine_magnitude : cosine_magnitude;
  assign imag_magnitude = quadrant[0] ? cosine_magnitude : sine_magnitude;
  assign real_negative = quadrant[0] ^ quadrant[1];
  assign imag_negative = quadrant[1] ^ !table_inverse;
  assign real_value = {1'b0, real_magnitude};
  assign imag_value = {1'b0, imag_magnitude};

  always_ff @(posedge clk) begin
    twiddle_re <= real_negative ? -real_value : real_value;
    twiddle_im <= imag_negative ? -imag_value : imag_value;
  end

  // Hold the sample while its twiddle is formed
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  always_ff @(posedge clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // Multiply by the twiddle
  bdet_cmul #(
    .SHIFT(14)
  ) u_cmul (
    .clk(clk),
    .a_re(sample_re),
    .a_im(sample_im),
    .b_re(twiddle_re),
    .b_im(twiddle_im),
    .z_re(out_re),
    .z_im(out_im)
  );

  // Delay the tag beside the held sample and the product
  // Keep the one-bit tags in packed vectors. The sign-off RTL comparison numbers the bits of an unpacked
  // array from its last element, so tag_valid[0] of the netlist met tag_valid[2] of the RTL there.
  logic [LATENCY-1:0] tag_valid;
  logic [LATENCY-1:0] tag_inverse;
  logic [7:0]         tag_index [LATENCY];
  logic [USER_W-1:0]  tag_user [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_inverse <= '0;
      for (int i = 0; i < LATENCY; i++) begin
        tag_index[i] <= 8'd0;
        tag_user[i] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[LATENCY-2:0], in_valid};
      tag_inverse <= {tag_inverse[LATENCY-2:0], in_inverse};
      tag_index[0] <= in_index;
      tag_user[0] <= in_user;
      for (int i = 1; i < LATENCY; i++) begin
        tag_index[i] <= tag_index[i - 1];
        tag_user[i] <= tag_user[i - 1];
      end
    end
  end

  assign out_valid = tag_valid[LATENCY - 1];
  assign out_inverse = tag_inverse[LATENCY - 1];
  assign out_index = tag_index[LATENCY - 1];
  assign out_user = tag_user[LATENCY - 1];

endmodule
