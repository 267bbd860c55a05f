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
  localparam int MAX_CYCLES = 120000;
  localparam int STATUS_POLLS = 64;
  localparam int REGISTER_READS = 8;
  localparam int DESC_WAIT_CYCLES = 30000;
  localparam int DESC_HOLD_CYCLES = 16;
  localparam int DRAIN_CYCLES = 6000;
  localparam int STIM_WORDS = 8192;
  localparam int EXPECT_WORDS = 64;
  localparam logic [63:0] TERMINATOR = 64'hFFFF_FFFF_FFFF_FFFF;

  // Stimulus opcodes of the generated cases
  localparam logic [7:0] OP_HOP = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_PRE_WRITE = 8'h03;
  localparam logic [7:0] OP_REG_READ = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_WAIT_DESC = 8'h06;
  localparam logic [7:0] OP_END = 8'hFF;

  // Ring commands and registers
  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ = 2'b10;
  localparam logic [1:0] CMD_PREAMBLE = 2'b11;
  localparam logic [1:0] ST_DONE = 2'b01;
  localparam logic [7:0] CONTROL = 8'h05;
  localparam logic [7:0] STATUS = 8'h06;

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
  int ring_reads = 0;
  logic [63:0] received [$];
  bit core_in_reset = 1;
  bit ring_in_reset = 1;

  // Report the verdict and stop
  function automatic void finish_run(input string reason);
    if (faults == 0 && reason == "")
      $display("XCHECK PASS clk_cycles %0d ring_cycles %0d faults %0d descriptors %0d ring_reads %0d", clk_checks,
               ring_checks, faults, descriptors, ring_reads);
    else
      $display("XCHECK FAIL clk_cycles %0d ring_cycles %0d faults %0d descriptors %0d ring_reads %0d%s", clk_checks,
               ring_checks, faults, descriptors, ring_reads, reason == "" ? "" : {", ", reason});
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
    if (desc_tvalid === 1'b1 && $isunknown(desc_tdata)) unknown("desc_tdata", $sformatf("%b", desc_tdata));
    if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    if (core_in_reset && (hop_tready === 1'b1 || desc_tvalid === 1'b1)) begin
      faults++;
      $error("xcheck: hop_tready %b desc_tvalid %b while rst_n is asserted at %.1f ns", hop_tready, desc_tvalid,
             $realtime);
    end
    if (desc_tvalid === 1'b1 && desc_tready === 1'b1) begin
      descriptors++;
      received.push_back(desc_tdata);
    end
  end

  // Check the ring output in every ring_clk cycle
  always @(negedge ring_clk) begin
    ring_checks++;
    if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%b", ring_out_data));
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

  task automatic ring_packet(input logic [1:0] command, input logic [7:0] address, input logic [31:0] value,
                             output logic [1:0] status, output logic [31:0] data);
    logic [7:0] bytes [0:5];
    bytes[0] = {command, 6'b00_0000};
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
    data = {returned[5], returned[4], returned[3], returned[2]};
  endtask

  // Send one packet to this node, retrying while the node fails it
  task automatic ring_access(input logic [1:0] command, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] data, output int attempts);
    logic [1:0] status;
    string kind;
    for (attempts = 1; attempts <= PACKET_TRIES; attempts++) begin
      ring_packet(command, address, value, status, data);
      if (command == CMD_READ) ring_reads++;
      if (status === ST_DONE) return;
    end
    kind = (command == CMD_READ) ? "read" : ((command == CMD_WRITE) ? "write" : "preamble write");
    $error("xcheck: %s of address %0d not done after %0d packets (status %b)", kind, address, PACKET_TRIES, status);
    finish_run({"register ", kind, " failed"});
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    int attempts;
    ring_access(CMD_WRITE, address, value, data, attempts);
    $display("xcheck: register %0d written with %h after %0d packets", address, value, attempts);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int attempts;
    ring_access(CMD_READ, address, 32'd0, value, attempts);
  endtask

  // Read every register and one unknown address
  task automatic read_registers(input string label);
    logic [31:0] value;
    string line;
    line = "";
    for (int address = 0; address < REGISTER_READS; address++) begin
      read_register(8'(address), value);
      line = {line, $sformatf(" %h", value)};
    end
    $display("xcheck: %s: registers 0 to %0d read%s", label, REGISTER_READS - 1, line);
  endtask

  // Stimulus and expected descriptors of one generated case
  logic [31:0] stim [STIM_WORDS];
  logic [63:0] expected [EXPECT_WORDS];

  // Send one hop with known samples and X between the transfers
  // Samples come from the case stimulus from word first_word on, or at random when it is negative.
  task automatic send_hop(input logic [3:0] carrier, input int number, input int beats = HOP_LENGTH,
                          input int first_word = -1);
    @(posedge clk);
    #1;
    for (int beat = 0; beat < beats; beat++) begin
      hop_tvalid = 1'b1;
      if (first_word < 0) hop_tdata = {4'd0, 12'($urandom_range(0, 4095)), 4'd0, 12'($urandom_range(0, 4095))};
      else hop_tdata = stim[first_word + beat];
      hop_tuser = (beat == 0) ? carrier : 4'bx;
      hop_tlast = (beat == beats - 1);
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
    read_registers(label);
    write_register(8'h00, 32'h1);
    repeat (50) @(posedge clk);
    send_hop(4'd0, 1);
    send_hop(4'd0, 2);
    repeat (DECISION_CYCLES) @(posedge clk);
    $display("xcheck: %s: two hops decided, %0d clk and %0d ring_clk cycles checked, %0d faults", label,
             clk_checks, ring_checks, faults);
  endtask

  // Read a case and count its expected descriptors
  function automatic int load_case(input string path);
    int count;
    for (int i = 0; i < STIM_WORDS; i++) stim[i] = 32'bx;
    for (int i = 0; i < EXPECT_WORDS; i++) expected[i] = 64'bx;
    $readmemh({path, ".stim.hex"}, stim);
    $readmemh({path, ".expect.hex"}, expected);
    if ($isunknown(stim[0]) || $isunknown(expected[0])) finish_run({"cannot read the case ", path});
    count = -1;
    for (int i = 0; i < EXPECT_WORDS && count < 0; i++) begin
      if (expected[i] === TERMINATOR) count = i;
    end
    if (count < 1) finish_run({"no expected descriptor in ", path, ".expect.hex"});
    return count;
  endfunction

  // Poll STATUS until every queued write has been applied, then end the preamble update
  task automatic close_preamble(input int bin_count);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(STATUS, value);
      polls++;
      if (polls >= STATUS_POLLS) finish_run($sformatf("STATUS reads %h after %0d polls", value, polls));
    end while (value[1] !== 1'b1);
    write_register(CONTROL, 32'h0);
    $display("xcheck: preamble of %0d bins loaded at %.1f ns, STATUS %h after %0d polls", bin_count, $realtime, value,
             polls);
  endtask

  // Wait for descriptors, holding desc_tready low while the first one is presented
  task automatic wait_descriptors(input int target);
    int waited;
    waited = 0;
    if (desc_tready !== 1'b1) begin
      while (desc_tvalid !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited > DESC_WAIT_CYCLES) finish_run($sformatf("no descriptor within %0d clk cycles", DESC_WAIT_CYCLES));
      end
      $display("xcheck: descriptor presented at %.1f ns, held for %0d clk cycles", $realtime, DESC_HOLD_CYCLES);
      repeat (DESC_HOLD_CYCLES) @(posedge clk);
      #1;
      desc_tready = 1'b1;
    end
    waited = 0;
    while (descriptors < target) begin
      @(posedge clk);
      waited++;
      if (waited > DESC_WAIT_CYCLES) finish_run($sformatf("%0d of %0d descriptors within %0d clk cycles", descriptors,
                                                          target, DESC_WAIT_CYCLES));
    end
  endtask

  // Run a generated case up to its descriptors and compare them
  // The preamble bins are written with PRE_UPDATE set, which is cleared once STATUS[1] shows them applied.
  task automatic run_case(input string path);
    int pointer;
    int expected_count;
    int first;
    int bin_count;
    int hops;
    int attempts;
    bit loading;
    logic [7:0] op;
    logic [23:0] argument;
    logic [31:0] value;

    expected_count = load_case(path);
    first = descriptors;
    pointer = 0;
    bin_count = 0;
    hops = 0;
    loading = 0;
    desc_tready = 1'b0;
    $display("xcheck: case %s, %0d descriptors expected", path, expected_count);
    forever begin
      op = stim[pointer][31:24];
      argument = stim[pointer][23:0];
      if (loading && op != OP_PRE_WRITE) begin
        close_preamble(bin_count);
        loading = 0;
      end
      case (op)
        OP_HOP: begin
          hops++;
          send_hop(argument[3:0], hops, int'(argument[19:8]), pointer + 1);
          pointer += 1 + int'(argument[19:8]);
        end
        OP_REG_WRITE: begin
          write_register(argument[7:0], stim[pointer + 1]);
          pointer += 2;
        end
        OP_PRE_WRITE: begin
          if (!loading) begin
            write_register(CONTROL, 32'h1);
            loading = 1;
          end
          ring_access(CMD_PREAMBLE, argument[7:0], stim[pointer + 1], value, attempts);
          bin_count++;
          pointer += 2;
        end
        OP_REG_READ: begin
          read_register(argument[7:0], value);
          pointer += 2;
        end
        OP_WAIT: begin
          repeat (int'(argument)) @(posedge clk);
          pointer += 1;
        end
        OP_WAIT_DESC: begin
          wait_descriptors(first + int'(argument));
          pointer += 1;
        end
        OP_END: begin
          wait_descriptors(first + expected_count);
          repeat (DRAIN_CYCLES) @(posedge clk);
          break;
        end
        default: finish_run($sformatf("opcode %h at word %0d of %s is not run here", op, pointer, path));
      endcase
    end

    // Compare the descriptors with the case
    if (descriptors - first != expected_count) begin
      faults++;
      $error("xcheck: %0d descriptors from the case, expected %0d", descriptors - first, expected_count);
    end
    for (int i = 0; i < expected_count && first + i < received.size(); i++) begin
      if (received[first + i] !== expected[i]) begin
        faults++;
        $error("xcheck: descriptor %0d reads %h, the case expects %h", i, received[first + i], expected[i]);
      end
    end
    $display("xcheck: case done, %0d hops, descriptors%s", hops, descriptor_list(first));
  endtask

  function automatic string descriptor_list(input int first);
    string line;
    line = "";
    for (int i = first; i < received.size(); i++) line = {line, $sformatf(" %h", received[i])};
    return line;
  endfunction

  initial begin
    string case_path;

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

    // Both resets, then a case that loads the preamble and gives a detection
    if (!$value$plusargs("case=%s", case_path)) finish_run("no +case given");
    pulse_reset(1, 1);
    read_registers("both resets");
    run_case(case_path);
    read_registers("after the case");
    finish_run("");
  end

endmodule
