// Transform engine

module bdet_fft #(
  parameter int USER_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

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

  // Output position 0 leaves 255 + PIPELINE cycles after input index 0 enters.
  // The cycles are the input register, one register in each of the eight butterfly
  // stages, and three in each of the three twiddle multipliers.
  localparam int PIPELINE = 18;

  // Tag and data at the input of each stage, and at its output
  logic               stage_in_valid [1:8];
  logic               stage_in_inverse [1:8];
  logic [7:0]         stage_in_index [1:8];
  logic [USER_W-1:0]  stage_in_user [1:8];
  logic signed [15:0] stage_in_re [1:8];
  logic signed [15:0] stage_in_im [1:8];

  logic               stage_out_valid [1:8];
  logic               stage_out_inverse [1:8];
  logic [7:0]         stage_out_index [1:8];
  logic [USER_W-1:0]  stage_out_user [1:8];
  logic signed [15:0] stage_out_re [1:8];
  logic signed [15:0] stage_out_im [1:8];

  logic               stage_next_inverse [1:8];
  logic [7:0]         stage_next_index [1:8];

  logic [31:0]        delay_in [1:8];
  logic [31:0]        delay_out [1:8];

  // Register the input
  // Keep these as named registers, not as element 1 of the stage arrays. The sign-off RTL comparison
  // numbers the bits of an unpacked array from its last element, so a flop named stage_in_valid[1] met
  // the third twiddle multiplier's output tag there.
  logic               input_valid;
  logic               input_inverse;
  logic [7:0]         input_index;
  logic [USER_W-1:0]  input_user;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_inverse <= 1'b0;
      input_index <= 8'd0;
      input_user <= '0;
    end else begin
      input_valid <= in_valid;
      input_inverse <= in_inverse;
      input_index <= in_index;
      input_user <= in_user;
    end
  end

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  assign stage_in_valid[1] = input_valid;
  assign stage_in_inverse[1] = input_inverse;
  assign stage_in_index[1] = input_index;
  assign stage_in_user[1] = input_user;
  assign stage_in_re[1] = input_re;
  assign stage_in_im[1] = input_im;

  // Check that frames enter whole, as 256 samples on consecutive cycles
  always_ff @(posedge clk) begin
    if (rst_n && input_valid && input_index != 8'd255) begin
      assert (in_valid && in_index == input_index + 8'd1)
        else $error("transform frame broken after index %0d", input_index);
    end
    if (rst_n && in_valid && !(input_valid && input_index != 8'd255)) begin
      assert (in_index == 8'd0)
        else $error("transform frame started at index %0d", in_index);
    end
  end

  // Butterfly stages, with delays of 128 down to 1
  for (genvar s = 1; s <= 8; s++) begin : stage
    bdet_fft_stage #(
      .DELAY(256 >> s),
      .ROTATE(s % 2 == 0),
      .SCALE_FORWARD(s >= 4),
      .SCALE_INVERSE(s >= 5),
      .USER_W(USER_W)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(stage_in_valid[s]),
      .in_inverse(stage_in_inverse[s]),
      .in_index(stage_in_index[s]),
      .in_user(stage_in_user[s]),
      .in_re(stage_in_re[s]),
      .in_im(stage_in_im[s]),
      .delay_in(delay_in[s]),
      .delay_out(delay_out[s]),
      .next_inverse(stage_next_inverse[s]),
      .next_index(stage_next_index[s]),
      .out_valid(stage_out_valid[s]),
      .out_inverse(stage_out_inverse[s]),
      .out_index(stage_out_index[s]),
      .out_user(stage_out_user[s]),
      .out_re(stage_out_re[s]),
      .out_im(stage_out_im[s])
    );
  end

  // Join the two stages of each pair
  for (genvar s = 2; s <= 8; s += 2) begin : pair
    assign stage_in_valid[s] = stage_out_valid[s - 1];
    assign stage_in_inverse[s] = stage_out_inverse[s - 1];
    assign stage_in_index[s] = stage_out_index[s - 1];
    assign stage_in_user[s] = stage_out_user[s - 1];
    assign stage_in_re[s] = stage_out_re[s - 1];
    assign stage_in_im[s] = stage_out_im[s - 1];
  end

  // Twiddle multipliers after pairs 1 to 3
  for (genvar j = 1; j <= 3; j++) begin : twiddle
    bdet_fft_twiddle #(
      .PAIR(j),
      .USER_W(USER_W)
    ) u_twiddle (
      .clk(clk),
      .rst_n(rst_n),
      .next_inverse(stage_next_inverse[2 * j]),
      .next_index(stage_next_index[2 * j]),
      .in_valid(stage_out_valid[2 * j]),
      .in_inverse(stage_out_inverse[2 * j]),
      .in_index(stage_out_index[2 * j]),
      .in_user(stage_out_user[2 * j]),
      .in_re(stage_out_re[2 * j]),
      .in_im(stage_out_im[2 * j]),
      .out_valid(stage_in_valid[2 * j + 1]),
      .out_inverse(stage_in_inverse[2 * j + 1]),
      .out_index(stage_in_index[2 * j + 1]),
      .out_user(stage_in_user[2 * j + 1]),
      .out_re(stage_in_re[2 * j + 1]),
      .out_im(stage_in_im[2 * j + 1])
    );
  end

  // Delay lines of 128 and 64 words in SRAM. Port 0 writes and port 1 reads on
  // every cycle. A read returns 3 cycles after its request, so the read address
  // runs 3 words ahead of the write address within the line. Both ports are busy
  // on every cycle, so they take no port clock gate.
  logic [6:0] line_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_address <= 7'd0;
    end else begin
      line_address <= line_address + 7'd1;
    end
  end

  bdet_sram256 #(
    .DUAL(1),
    .GATED(0)
  ) u_dly128 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(1'b1),
    .p0_we(1'b1),
    .p0_wmask(4'hf),
    .p0_addr({1'b0, line_address}),
    .p0_wdata(delay_in[1]),
    .p0_rdata(),
    .p1_en(1'b1),
    .p1_addr({1'b0, line_address + 7'd3}),
    .p1_rdata(delay_out[1])
  );

  bdet_sram256 #(
    .DUAL(1),
    .GATED(0)
  ) u_dly64 (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(1'b1),
    .p0_we(1'b1),
    .p0_wmask(4'hf),
    .p0_addr({2'b00, line_address[5:0]}),
    .p0_wdata(delay_in[2]),
    .p0_rdata(),
    .p1_en(1'b1),
    .p1_addr({2'b00, line_address[5:0] + 6'd3}),
    .p1_rdata(delay_out[2])
  );

  // Delay lines of 32, 16 and 8 words in word-gated flip-flops
  for (genvar s = 3; s <= 5; s++) begin : line
    bdet_fft_delay #(
      .DEPTH(256 >> s)
    ) u_delay (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .delay_in(delay_in[s]),
      .delay_out(delay_out[s])
    );
  end

  // Delay lines of 4, 2 and 1 words as shift registers
  for (genvar s = 6; s <= 8; s++) begin : shift_line
    logic [31:0] word [256 >> s];

    always_ff @(posedge clk) begin
      word[0] <= delay_in[s];
      for (int i = 1; i < (256 >> s); i++) begin
        word[i] <= word[i - 1];
      end
    end

    assign delay_out[s] = word[(256 >> s) - 1];
  end

  assign out_valid = stage_out_valid[8];
  assign out_inverse = stage_out_inverse[8];
  assign out_index = stage_out_index[8];
  assign out_user = stage_out_user[8];
  assign out_re = stage_out_re[8];
  assign out_im = stage_out_im[8];

endmodule
