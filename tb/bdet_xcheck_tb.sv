// bdet four-state reset check

`timescale 1ns/1ps

module bdet_xcheck_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 14.142135;
  localparam real RESET_NS = 120.0;
  localparam int HOP_LENGTH = 128;
  localparam int DECISION_CYCLES = 12000;
  localparam int PACKET_TRIES = 8;
  localparam int MAX_CYCLES = 60000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [31:0] hop_tdata;
  logic [3:0] hop_tuser;
  logic hop_tlast;
  logic hop_tvalid;
  wire hop_tready;
  wire [63:0] desc_tdata;
  wire desc_tvalid;
  logic desc_tready;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  bdet dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .hop_tdata(hop_tdata),
    .hop_tuser(hop_tuser),
    .hop_tlast(hop_tlast),
    .hop_tvalid(hop_tvalid),
    .hop_tready(hop_tready),
    .desc_tdata(desc_tdata),
    .desc_tvalid(desc_tvalid),
    .desc_tready(desc_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Counters and state of the checks
  int clk_checks = 0;
  int ring_checks = 0;
  int faults = 0;
  int descriptors = 0;
  bit core_in_reset = 1;
  bit ring_in_reset = 1;

  // Report the verdict and stop
  function automatic void finish_run(input string reason);
    if (faults == 0 && reason == "")
      $display("XCHECK PASS clk_cycles %0d ring_cycles %0d faults %0d", clk_checks, ring_checks, faults);
    else
      $display("XCHECK FAIL clk_cycles %0d ring_cycles %0d faults %0d%s", clk_checks, ring_checks, faults,
               reason == "" ? "" : {", ", reason});
    $finish;
  endfunction

  // Stop after a few reports, since one unknown output usually stays unknown
  function automatic void unknown(input string name, input string value);
    faults++;
    $error("xcheck: %s is %s at %.1f ns", name, value, $realtime);
    if (faults >= 10) finish_run("");
  endfunction

  // Check the core outputs in every clk cycle from the first reset on
  always @(negedge clk) begin
    clk_checks++;
    if (clk_checks > MAX_CYCLES) begin
      $error("xcheck: watchdog, no end after %0d clk cycles", MAX_CYCLES);
      finish_run("watchdog");
    end
    if ($isunknown(hop_tready)) unknown("hop_tready", $sformatf("%b", hop_tready));
    if ($isunknown(desc_tvalid)) unknown("desc_tvalid", $sformatf("%b", desc_tvalid));
    if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    if (core_in_reset && (hop_tready === 1'b1 || desc_tvalid === 1'b1)) begin
      faults++;
      $error("xcheck: hop_tready %b desc_tvalid %b while rst_n is asserted at %.1f ns", hop_tready, desc_tvalid,
             $realtime);
    end
    if (desc_tvalid === 1'b1 && desc_tready === 1'b1) descriptors++;
  end

  // Check the ring output in every ring_clk cycle
  always @(negedge ring_clk) begin
    ring_checks++;
    if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    if (ring_in_reset && ring_out_valid === 1'b1) begin
      faults++;
      $error("xcheck: ring_out_valid high while ring_rst_n is asserted at %.1f ns", $realtime);
    end
  end

  // Ring packets
  logic [7:0] returned [0:5];
  int returned_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && returned_count < 6) begin
      returned[returned_count] = ring_out_data;
      returned_count++;
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, output logic [1:0] status);
    logic [7:0] bytes [0:5];
    bytes[0] = 8'b01_00_0000;
    bytes[1] = address;
    for (int i = 0; i < 4; i++) bytes[2 + i] = value[8 * i +: 8];
    returned_count = 0;
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'bx;
    repeat (2) @(posedge ring_clk);
    status = (returned_count == 6) ? returned[0][5:4] : 2'b11;
  endtask

  // Write a register, retrying while the node fails the packet
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] status;
    for (int attempt = 1; attempt <= PACKET_TRIES; attempt++) begin
      ring_write(address, value, status);
      if (status === 2'b01) begin
        $display("xcheck: register %0d written with %h after %0d packets", address, value, attempt);
        return;
      end
    end
    $error("xcheck: register %0d write not done after %0d packets (status %b)", address, PACKET_TRIES, status);
    finish_run("register write failed");
  endtask

  // Send one hop with known samples and X between the transfers
  task automatic send_hop(input logic [3:0] carrier, input int number);
    @(posedge clk);
    #1;
    for (int beat = 0; beat < HOP_LENGTH; beat++) begin
      hop_tvalid = 1'b1;
      hop_tdata = {4'd0, 12'($urandom_range(0, 4095)), 4'd0, 12'($urandom_range(0, 4095))};
      hop_tuser = (beat == 0) ? carrier : 4'bx;
      hop_tlast = (beat == HOP_LENGTH - 1);
      @(negedge clk);
      while (hop_tready !== 1'b1) @(negedge clk);
      @(posedge clk);
      #1;
    end
    hop_tvalid = 1'b0;
    hop_tdata = 32'bx;
    hop_tuser = 4'bx;
    hop_tlast = 1'bx;
    $display("xcheck: hop %0d on carrier %0d sent at %.1f ns", number, carrier, $realtime);
  endtask

  // Apply one or both resets at their minimum length
  task automatic pulse_reset(input bit core, input bit ring);
    @(posedge ring_clk);
    #3;
    if (core) begin
      rst_n = 1'b0;
      core_in_reset = 1;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_in_reset = 1;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 0;
    ring_in_reset = 0;
    $display("xcheck: %s released at %.1f ns", core && ring ? "both resets" : (core ? "rst_n" : "ring_rst_n"), $realtime);
    repeat (4) @(posedge ring_clk);
  endtask

  // Run the first hops after a reset
  task automatic first_hops(input string label);
    write_register(8'h00, 32'h1);
    repeat (50) @(posedge clk);
    send_hop(4'd0, 1);
    send_hop(4'd0, 2);
    repeat (DECISION_CYCLES) @(posedge clk);
    $display("xcheck: %s: two hops decided, %0d clk and %0d ring_clk cycles checked, %0d faults", label,
             clk_checks, ring_checks, faults);
  endtask

  initial begin

    // Power up with every input unknown except the clocks, the resets and the test pins
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 9'bx;
    hop_tvalid = 1'bx;
    hop_tdata = 32'bx;
    hop_tuser = 4'bx;
    hop_tlast = 1'bx;
    desc_tready = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_data = 8'bx;
    $display("xcheck: power-up, both resets asserted for %.0f ns", RESET_NS);

    // Release both resets from power-up
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 0;
    ring_in_reset = 0;
    $display("xcheck: both resets released at %.1f ns", $realtime);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    hop_tvalid = 1'b0;
    desc_tready = 1'b1;
    repeat (3) @(posedge ring_clk);
    first_hops("power-up");

    // Each reset alone, then the first hops again
    pulse_reset(1, 0);
    first_hops("core reset");
    pulse_reset(0, 1);
    first_hops("ring reset");

    if (descriptors != 0) begin
      $error("xcheck: %0d descriptors from hops without a valid floor", descriptors);
      faults++;
    end
    finish_run("");
  end

endmodule
