// bdet scan shift testbench

`timescale 1ns/1ps

module bdet_scan_tb;

  localparam int CHAINS = 9;
  localparam int MAX_SHIFTS = 4096;
  localparam int EXTRA_BITS = 256;
  localparam real SHIFT_PERIOD = 50.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  wire hop_tready;
  wire [63:0] desc_tdata;
  wire desc_tvalid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  // Hold test mode and shift, with the functional inputs quiet
  bdet dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .hop_tdata(32'd0),
    .hop_tuser(4'd0),
    .hop_tlast(1'b0),
    .hop_tvalid(1'b0),
    .hop_tready(hop_tready),
    .desc_tdata(desc_tdata),
    .desc_tvalid(desc_tvalid),
    .desc_tready(1'b0),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift rate, in phase, because no chain crosses between them
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;

  int expected [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  logic seen [CHAINS][MAX_SHIFTS];
  int shifts;
  int failures = 0;

  // Compare chain c's output with chain d's input delayed by delay
  function automatic int mismatches(input int c, input int d, input int delay);
    int count;
    count = 0;
    for (int t = delay; t < shifts; t++) begin
      if (seen[c][t] !== logic'(pattern[d][t - delay])) count++;
    end
    return count;
  endfunction

  initial begin
    int seed;
    int longest;
    int first_known;
    int measured;
    int wrong;
    string name;

    // Read the expected lengths
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, expected[c])) begin
        $error("scan: no +length%0d given", c);
        $finish;
      end
      if (expected[c] > longest) longest = expected[c];
    end
    shifts = longest + EXTRA_BITS;
    if (shifts > MAX_SHIFTS) begin
      $error("scan: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
      $finish;
    end

    // Draw a different pattern for each chain
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < shifts; t++) pattern[c][t] = 1'($urandom_range(0, 1));
    end
    $display("scan: shifting %0d bits into %0d chains at %.0f ns, seed %0d", shifts, CHAINS, SHIFT_PERIOD, seed);

    // Shift, taking each output before the edge that moves it
    // The first edge takes an unknown bit, so every chain's output stays unknown until the pattern arrives.
    scan_in = 'x;
    for (int t = 0; t < shifts; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        scan_in[c] = pattern[c][t];
      end
      if (t % 500 == 0) $display("scan: shift %0d of %0d", t, shifts);
    end

    // Check each chain's length and its pattern
    for (int c = 0; c < CHAINS; c++) begin
      first_known = shifts;
      for (int t = shifts - 1; t >= 0; t--) begin
        if ($isunknown(seen[c][t])) break;
        first_known = t;
      end
      measured = -1;
      for (int delay = 1; delay < shifts - EXTRA_BITS / 2 && measured < 0; delay++) begin
        if (mismatches(c, c, delay) == 0) measured = delay;
      end
      wrong = mismatches(c, c, expected[c]);
      $display("scan: chain %0d: expected %0d, measured %0d, known from shift %0d, %0d of %0d bits wrong",
               c, expected[c], measured, first_known, wrong, shifts - expected[c]);
      if (measured != expected[c] || wrong != 0 || first_known != expected[c]) begin
        failures++;
        $error("scan: chain %0d does not return its own pattern after %0d shifts", c, expected[c]);
        for (int d = 0; d < CHAINS; d++) begin
          if (d != c && mismatches(c, d, expected[c]) == 0)
            $display("scan: chain %0d returns the pattern of scan_in[%0d]", c, d);
        end
      end
    end

    if (failures == 0) $display("SCAN PASS chains %0d shifts %0d", CHAINS, shifts);
    else $display("SCAN FAIL chains %0d failed %0d", CHAINS, failures);
    $finish;
  end

endmodule
