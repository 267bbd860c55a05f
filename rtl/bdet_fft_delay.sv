// Word-gated transform delay line

module bdet_fft_delay #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out
);

  // Keep DEPTH - 1 words and the output register. The word at the write pointer
  // is the oldest, so the output register takes it in the cycle that overwrites
  // it, and the line keeps its length of DEPTH cycles. The pointer and the output
  // register change on every cycle, so they stay on the ungated clock.
  localparam int WORDS = DEPTH - 1;

  logic [WORDS-1:0] pointer;
  logic [WORDS-1:0] previous_pointer;
  logic [WORDS-1:0] written;
  logic [WORDS-1:0] written_before;
  logic [WORDS-1:0] word_enable;
  logic [31:0]      word_data [WORDS];
  logic [31:0]      oldest;

  // Rotate the one-hot write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= WORDS'(1);
    end else begin
      pointer <= {pointer[WORDS-2:0], pointer[WORDS-1]};
    end
  end

  // Write one word a cycle through its own gate
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic        word_clock;
    logic [31:0] word;

    assign word_enable[i] = pointer[i];

    bdet_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    // Store the word and check its clock
    always_ff @(posedge word_clock) begin
      word <= delay_in;
      if (rst_n) begin
        assert (pointer[i] || scan_en)
          else $error("bdet_fft_delay of %0d words: word %0d clocked outside its pointer cycle", DEPTH, i);
      end
    end

    assign word_data[i] = word;

    // Toggle on each word clock for the checks
    logic toggle;

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        toggle <= 1'b0;
      end else begin
        toggle <= !toggle;
      end
    end

    assign written[i] = toggle;
  end

  // Read the oldest word
  always_comb begin
    oldest = '0;
    for (int i = 0; i < WORDS; i++) begin
      oldest = oldest | ({32{pointer[i]}} & word_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    delay_out <= oldest;
  end

  // Check that the pointer is one-hot and moves one word a cycle
  // The previous pointer and the word clock toggles feed only these checks, so
  // synthesis removes them. A word was clocked at the last edge exactly when its
  // toggle differs from its copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_pointer <= {1'b1, (WORDS - 1)'(0)};
    end else begin
      previous_pointer <= pointer;
    end
  end

  always_ff @(posedge clk) begin
    written_before <= written;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pointer != '0) && ((pointer & (pointer - WORDS'(1))) == '0))
        else $error("bdet_fft_delay of %0d words: write pointer %b is not one-hot", DEPTH, pointer);
      assert (pointer == {previous_pointer[WORDS-2:0], previous_pointer[WORDS-1]})
        else $error("bdet_fft_delay of %0d words: write pointer moved from %b to %b", DEPTH, previous_pointer, pointer);
      assert (word_enable == pointer)
        else $error("bdet_fft_delay of %0d words: word gate enables %b differ from write pointer %b", DEPTH, word_enable, pointer);
      assert (!$past(rst_n) || ((written ^ written_before) == $past(pointer | {WORDS{scan_en}})))
        else $error("bdet_fft_delay of %0d words: words clocked %b differ from write pointer %b", DEPTH, written ^ written_before, $past(pointer));
    end
  end

endmodule
