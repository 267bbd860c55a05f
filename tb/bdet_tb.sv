// bdet top-level testbench

`timescale 1ns/1ps

module bdet_tb;

  // Sizes and limits
  localparam int STIM_WORDS = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam logic [31:0] STIM_FILL = 32'hEEEE_EEEE;
  localparam logic [63:0] EXPECT_FILL = 64'hEEEE_EEEE_EEEE_EEEE;
  localparam logic [63:0] TERMINATOR = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] HOP_NUMBER_FIELD = 64'h0FF8_0000_0000_0000;
  localparam real RING_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real RESET_MIN_NS = 120.0;
  localparam longint STALL_CYCLES = 80000;
  localparam int READY_RISE_CYCLES = 16;

  // When a hop's last transfer is taken, at most three hops wait for or use the engine
  // (that hop, the other buffer slot and the hop in the engine), at 4,391 cycles and a
  // start delay under 10 each. A hop whose first transfer comes 13,400 cycles after the
  // last transfer of any other hop therefore finds the engine idle.
  localparam longint ALONE_CYCLES = 13400;

  // The last hop of a case has at most two hops ahead of it, so its decision comes within
  // 2 x 4,391 + about 4,700 cycles of its TLAST. The drain covers that.
  localparam longint DRAIN_CYCLES = 14000;

  // After a ring reset alone the core finishes the hop in the engine and discards the
  // hops in the buffer. Registers are written again only after that, or a buffered hop
  // could start on a carrier that was enabled again meanwhile.
  localparam longint STALE_CYCLES = 9000;

  // Sustained workload: the channelizer's rate over all carriers, the schedule's bound on the
  // start delay, and the least number of back-to-back hops for the engine period
  localparam real SUSTAINED_MSPS = 2.3;
  localparam longint START_DELAY_MAX = 10;
  localparam int BACK_TO_BACK_MINIMUM = 12;

  // Packets to this node may be answered either way for this many ring_clk edges after
  // the link reset is released in the ring domain.
  localparam int LINK_SETTLE_EDGES = 6;
  localparam int STATUS_POLLS = 64;
  localparam longint NEVER = -64'sd1_000_000_000;

  // Offset ring_clk by sqrt(2) x 10 ns so that none of its edges meets a clk edge
  localparam real RING_PHASE = 14.142135;

  // Opcodes
  localparam logic [7:0] OP_HOP = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_PRE_WRITE = 8'h03;
  localparam logic [7:0] OP_REG_READ = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_WAIT_DESC = 8'h06;
  localparam logic [7:0] OP_DESC_READY = 8'h07;
  localparam logic [7:0] OP_RESET_CORE = 8'h08;
  localparam logic [7:0] OP_RESET_RING = 8'h09;
  localparam logic [7:0] OP_MARK = 8'h0A;
  localparam logic [7:0] OP_WAIT_HOPS_IDLE = 8'h0B;
  localparam logic [7:0] OP_GAPS = 8'h0C;
  localparam logic [7:0] OP_RESET_BOTH = 8'h0D;
  localparam logic [7:0] OP_DESC_PAUSE = 8'h0E;
  localparam logic [7:0] OP_END = 8'hFF;

  // Ring commands and status
  localparam logic [1:0] CMD_NONE = 2'b00;
  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ = 2'b10;
  localparam logic [1:0] CMD_PREAMBLE = 2'b11;
  localparam logic [1:0] ST_OPEN = 2'b00;
  localparam logic [1:0] ST_DONE = 2'b01;
  localparam logic [1:0] ST_FAILED = 2'b10;

  // Registers
  localparam logic [7:0] CARRIER_EN = 8'h00;
  localparam logic [7:0] THRESHOLD = 8'h01;
  localparam logic [7:0] PEAK_MEAN = 8'h02;
  localparam logic [7:0] MIN_FLOOR = 8'h03;
  localparam logic [7:0] SPAN = 8'h04;
  localparam logic [7:0] CONTROL = 8'h05;
  localparam logic [7:0] STATUS = 8'h06;

  // Descriptor comparison modes
  localparam int COMPARE_EXACT = 0;
  localparam int COMPARE_EITHER = 1;
  localparam int COMPARE_LOOSE = 2;
  localparam int COMPARE_NONE = 3;

  // Status a node may give an acted packet
  localparam int ALLOW_DONE = 0;
  localparam int ALLOW_FAILED = 1;
  localparam int ALLOW_EITHER = 2;

  // Ports
  logic clk;
  logic ring_clk;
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "cases";
  string case_list = "";
  string case_dir = "tests/cases";
  string reset_kind = "ring";
  string crossing_kind = "register";
  int seed = 1;
  int scenario_count = 2;
  int sweep_from = -1;
  int sweep_to = 7;
  longint max_cycles = 6000000;
  real clk_period = 12.5;
  int paced_ksps = 0;

  // Time keeping
  longint cycle = 0;
  longint ring_cycle = 0;
  bit checks_on = 0;

  // Case data
  logic [31:0] stim [0:STIM_WORDS-1];
  logic [31:0] stim_alt [0:STIM_WORDS-1];
  logic [63:0] expected [0:EXPECT_WORDS-1];
  logic [63:0] expected_alt [0:EXPECT_WORDS-1];
  int expect_count = 0;
  int expect_alt_count = 0;
  string case_name = "";

  // Seeded generators, one per stream so that a change in one port does not move the others
  longint unsigned random_state [0:4];
  localparam int RANDOM_HOP = 0;
  localparam int RANDOM_RING = 1;
  localparam int RANDOM_DESC = 2;
  localparam int RANDOM_SCENARIO = 3;
  localparam int RANDOM_DATA = 4;

  function automatic int unsigned draw(input int stream, input int unsigned range);
    longint unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    if (range == 0) return x[31:0];
    return int'(x[63:32] % range);
  endfunction

  // Failure; a simulator may run the calling process on after $finish, so the verdict line checks the flag
  bit failed = 0;

  function automatic void fail(input string message);
    failed = 1;
    $display("BENCH FAIL cycle %0d time %0t: %s", cycle, $realtime, message);
    $finish;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period <= 0.0) clk_period = 12.5;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
  end

  // Reset bookkeeping

  int core_epoch = 0;
  int ring_epoch = 0;
  longint ring_release_ps = 0;
  bit ring_release_planned = 0;
  int ring_high_edges = 0;
  logic [1:0] core_samples = 2'b00;
  bit link_held = 1;
  longint core_release_edge = NEVER;
  bit core_release_seen = 0;
  bit ready_rise_pending = 0;
  int link_age = 0;

  // Flush the port queues at each assertion
  task automatic reset_asserted(input bit core, input bit ring);
    if (core) begin
      core_epoch++;
      hop_flush();
      desc_stall_valid = 0;
      last_hop_transfer_cycle = NEVER;
      hop_order.delete();
      foreach (hop_numbers[c]) hop_numbers[c] = 0;
    end
    if (ring) begin
      ring_epoch++;
      ring_flush();
    end
  endtask

  // Track the clk edge that samples each core release
  always @(posedge rst_n) begin
    core_release_seen = 0;
  end

  always @(posedge clk) begin
    if (rst_n && !core_release_seen) begin
      core_release_seen = 1;
      core_release_edge = cycle + 1;
      ready_rise_pending = checks_on;
    end
    if (!rst_n) core_release_seen = 0;
  end

  // Hop input driver

  typedef struct packed {
    logic [31:0] id;
    logic [3:0] carrier;
    logic [15:0] beats;
    logic [31:0] offset;
    logic random_data;
  } hop_job_t;

  hop_job_t hop_queue [$];
  hop_job_t hop_job;
  bit hop_active = 0;
  int hop_beat = 0;
  int hop_gap = 0;
  bit hop_beat_taken = 0;
  int hop_next_id = 1;
  int hop_done_id = 0;
  longint hop_done_tlast = 0;
  longint hop_last_progress = 0;
  bit gaps_on = 1;
  bit window_on = 0;
  longint last_hop_transfer_cycle = NEVER;
  int hops_sent = 0;
  bit hop_receiving = 0;

  // Paced input, as the channelizer delivers samples at a fixed rate over all carriers
  bit pace_on = 0;
  bit pace_started = 0;
  int pace_ksps = 0;
  real pace_cycles = 0.0;
  longint pace_origin = 0;
  longint pace_index = 0;
  int pace_held = 0;
  int pace_hops = 0;
  longint pace_first_transfer = NEVER;
  bit pace_idle_start = 0;
  longint pace_first_tlast = NEVER;
  longint pace_last_tlast = NEVER;
  longint pace_min_spacing = 0;
  logic [15:0] pace_carriers = 0;

  // Latency of paced hops. A descriptor is matched to its hop by carrier and hop number, which
  // counts the carrier's complete hops since the core reset while every hop is processed.
  typedef struct packed {
    logic [3:0] carrier;
    logic [8:0] number;
    logic paced;
    logic [63:0] tlast;
  } hop_record_t;

  hop_record_t hop_order [$];
  logic [8:0] hop_numbers [0:15] = '{default: '0};
  bit latency_on = 0;
  bit latency_ready_low = 0;
  longint latency_worst = -1;
  longint latency_best = -1;
  int latency_samples = 0;
  logic [15:0] latency_carriers = 0;
  longint ready_disturbed_cycle = NEVER;

  function automatic void hop_flush();
    hop_queue.delete();
    hop_active = 0;
    hop_beat_taken = 0;
    hop_gap = 0;
    hop_receiving = 0;
  endfunction

  function automatic logic [31:0] hop_word(input hop_job_t job, input int beat);
    logic [31:0] word;
    if (job.random_data) word = draw(RANDOM_DATA, 0);
    else word = stim[job.offset + beat];
    word[15:12] = 4'(draw(RANDOM_HOP, 16));
    word[31:28] = 4'(draw(RANDOM_HOP, 16));
    return word;
  endfunction

  task automatic hop_drive_idle();
    hop_tvalid = 1'b0;
    hop_tdata = draw(RANDOM_HOP, 0);
    hop_tuser = 4'(draw(RANDOM_HOP, 16));
    hop_tlast = 1'(draw(RANDOM_HOP, 2));
  endtask

  function automatic void hop_new_gap();
    hop_gap = 0;
    if (gaps_on && !window_on && !pace_on && draw(RANDOM_HOP, 4) == 0) hop_gap = 1 + draw(RANDOM_HOP, 3);
  endfunction

  initial begin : hop_driver
    bit beat_due;
    hop_drive_idle();
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);

      // Advance after a transfer
      if (hop_beat_taken && hop_active) begin
        hop_beat_taken = 0;
        hop_beat++;
        if (hop_beat == int'(hop_job.beats)) begin
          hop_done_id = hop_job.id;
          hop_done_tlast = cycle;
          hop_active = 0;
        end else begin
          hop_new_gap();
        end
      end
      hop_beat_taken = 0;

      // Take the next job
      if (!hop_active && hop_queue.size() > 0) begin
        hop_job = hop_queue.pop_front();
        hop_active = 1;
        hop_beat = 0;
        hop_new_gap();
      end

      // Time a paced sample from the first one after the pacing starts
      beat_due = 1;
      if (hop_active && pace_on) begin
        if (!pace_started) begin
          pace_started = 1;
          pace_origin = cycle;
          pace_index = 0;
        end
        beat_due = cycle >= pace_origin + longint'($floor(real'(pace_index) * pace_cycles));
      end

      // Drive a beat or a gap; a paced gap holds the data as a channelizer's output register does
      if (hop_active && hop_gap == 0 && beat_due) begin
        hop_tvalid = 1'b1;
        hop_tdata = hop_word(hop_job, hop_beat);
        hop_tuser = (hop_beat == 0) ? hop_job.carrier : 4'(draw(RANDOM_HOP, 16));
        hop_tlast = (hop_beat == int'(hop_job.beats) - 1);
      end else if (pace_on) begin
        hop_tvalid = 1'b0;
      end else begin
        if (hop_gap > 0) hop_gap--;
        hop_drive_idle();
      end

      // Sample the handshake; ready must stay high while a hop is being received
      @(negedge clk);
      if (checks_on && rst_n && hop_receiving && !hop_tready) fail("hop_tready fell in the middle of a hop");
      if (pace_on && hop_active && hop_tvalid && !hop_tready && rst_n) pace_held++;
      if (hop_active && hop_tvalid && hop_tready && rst_n) begin
        hop_beat_taken = 1;
        hop_last_progress = cycle;
        hop_transfer(cycle + 1);
      end
    end
  end

  // Bookkeeping of each accepted beat, at the cycle of the edge that takes it
  function automatic void hop_transfer(input longint at);
    if (hop_beat == 0) begin
      hops_sent++;
      hop_receiving = 1;
      if (pace_on && pace_first_transfer == NEVER) begin
        pace_first_transfer = at;
        pace_idle_start = (at - last_hop_transfer_cycle >= ALONE_CYCLES);
      end
    end
    last_hop_transfer_cycle = at;
    if (pace_on) pace_index++;
    if (hop_beat == int'(hop_job.beats) - 1) begin
      hop_receiving = 0;
      if (pace_on) pace_hop_done(at);
      if (latency_on) hop_order.push_back({hop_job.carrier, hop_numbers[hop_job.carrier], pace_on, 64'(at)});
      if (int'(hop_job.beats) == 128) hop_numbers[hop_job.carrier]++;
    end
  endfunction

  // Spacing of the paced hops' last transfers
  function automatic void pace_hop_done(input longint at);
    if (pace_hops == 0) begin
      pace_first_tlast = at;
    end else if (pace_hops == 1 || at - pace_last_tlast < pace_min_spacing) begin
      pace_min_spacing = at - pace_last_tlast;
    end
    pace_last_tlast = at;
    pace_hops++;
    pace_carriers[hop_job.carrier] = 1'b1;
  endfunction

  // Start or end the paced input; +paced_ksps= replaces the rate that the stimulus gives
  function automatic void pace_set(input bit on, input int ksps);
    if (!on) begin
      pace_on = 0;
      return;
    end
    pace_ksps = (paced_ksps > 0) ? paced_ksps : ksps;
    if (pace_ksps <= 0) fail($sformatf("%s: paced input at %0d ksps", case_name, pace_ksps));
    pace_cycles = 1.0e6 / (real'(pace_ksps) * clk_period);
    pace_on = 1;
    pace_started = 0;
    pace_hops = 0;
    pace_held = 0;
    pace_first_transfer = NEVER;
    pace_carriers = 0;
    latency_on = 1;
    latency_ready_low = 0;
    hop_order.delete();
    $display("paced input at %0d ksps over all carriers, %.2f clk cycles a sample", pace_ksps, pace_cycles);
  endfunction

  // Send one hop and wait for its last transfer
  task automatic hop_send(input logic [3:0] carrier, input int beats, input int offset, input bit random_data,
                          input bit wait_done, output bit aborted, output longint tlast);
    hop_job_t job;
    int epoch;
    epoch = core_epoch;
    job.id = hop_next_id++;
    job.carrier = carrier;
    job.beats = beats[15:0];
    job.offset = offset;
    job.random_data = random_data;
    hop_queue.push_back(job);
    aborted = 0;
    tlast = 0;
    if (!wait_done) return;
    hop_last_progress = cycle;
    while (hop_done_id < int'(job.id)) begin
      @(negedge clk);
      if (core_epoch != epoch) begin
        aborted = 1;
        return;
      end
      if (cycle - hop_last_progress > STALL_CYCLES + pause_left()) begin
        fail($sformatf("hop on carrier %0d: no transfer for %0d cycles (hop_tready %0b)",
                       carrier, cycle - hop_last_progress, hop_tready));
      end
    end
    tlast = hop_done_tlast;
  endtask

  // Descriptor port

  bit desc_level = 1;
  bit desc_random = 0;
  longint desc_pause_until = 0;
  bit desc_stall_valid = 0;
  logic [63:0] desc_stall_data = 0;
  int desc_stall_epoch = 0;
  longint last_desc_cycle = NEVER;

  function automatic longint pause_left();
    return (desc_pause_until > cycle) ? desc_pause_until - cycle : 0;
  endfunction

  initial begin : descriptor_port
    desc_tready = 1'b1;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);

      // Drive ready
      if (window_on) begin
        desc_tready = 1'b1;
      end else if (cycle < desc_pause_until) begin
        desc_tready = 1'b0;
      end else if (!desc_level) begin
        desc_tready = 1'b0;
      end else if (desc_random) begin
        desc_tready = (draw(RANDOM_DESC, 4) != 0);
      end else begin
        desc_tready = 1'b1;
      end
      if (!window_on && (desc_random || !desc_level || cycle < desc_pause_until)) ready_disturbed_cycle = cycle;
      if (latency_on && !desc_tready) latency_ready_low = 1;

      // Check stability and take descriptors
      @(negedge clk);
      if (checks_on && rst_n) begin
        if (desc_stall_valid && desc_stall_epoch == core_epoch) begin
          if (!desc_tvalid) fail("desc_tvalid fell before desc_tready");
          if (desc_tdata !== desc_stall_data)
            fail($sformatf("desc_tdata changed while stalled: %h to %h", desc_stall_data, desc_tdata));
        end
        desc_stall_valid = desc_tvalid && !desc_tready;
        desc_stall_data = desc_tdata;
        desc_stall_epoch = core_epoch;
        if (desc_tvalid && desc_tready) take_descriptor(desc_tdata, cycle + 1);
      end else begin
        desc_stall_valid = 0;
      end
    end
  end

  // Descriptor comparison

  int compare_mode = COMPARE_EXACT;
  bit mask_hop_number = 0;
  int expect_index = 0;
  int case_desc_count = 0;
  bit either_base = 1;
  bit either_alt = 1;

  function automatic string fields(input logic [63:0] d);
    return $sformatf("carrier %0d hop %0d delay %0d frac %0d/64 hyp %0d frac %0d/64 edges %0b%0b peak %0d,%0d",
                     d[63:60], d[59:51], d[50:44], $signed(d[43:38]), $signed(d[37:34]),
                     $signed(d[33:28]), d[27], d[26], $signed(d[25:13]), $signed(d[12:0]));
  endfunction

  function automatic bit same(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] mask;
    mask = mask_hop_number ? ~HOP_NUMBER_FIELD : '1;
    return ((a ^ b) & mask) == 64'd0;
  endfunction

  function automatic void take_descriptor(input logic [63:0] d, input longint at);
    bit found;
    bit matched;
    hop_record_t record;
    longint latency;
    last_desc_cycle = at;

    // Find the descriptor's hop; the hops before it in processing order gave none
    if (latency_on) begin
      matched = 0;
      while (!matched && hop_order.size() > 0) begin
        record = hop_order.pop_front();
        matched = (record.carrier == d[63:60]) && (record.number == d[59:51]);
      end
      if (!matched) fail($sformatf("descriptor of carrier %0d hop %0d matches no hop in flight", d[63:60], d[59:51]));
      if (record.paced) begin
        latency = at - longint'(record.tlast);
        latency_samples++;
        latency_carriers[d[63:60]] = 1'b1;
        if (latency > latency_worst) latency_worst = latency;
        if (latency_best < 0 || latency < latency_best) latency_best = latency;
        $display("latency %0d cycles (carrier %0d, hop %0d)", latency, d[63:60], d[59:51]);
      end
    end

    case (compare_mode)
      COMPARE_NONE: fail($sformatf("descriptor after a core reset, before any hop: %h (%s)", d, fields(d)));
      COMPARE_LOOSE: begin
        found = 0;
        for (int i = 0; i < expect_count; i++) if (same(d, expected[i])) found = 1;
        if (!found) fail($sformatf("descriptor %h (%s) matches none of %s", d, fields(d), case_name));
        case_desc_count++;
      end
      COMPARE_EITHER: begin
        if (expect_index >= expect_count && expect_index >= expect_alt_count)
          fail($sformatf("descriptor %h (%s) beyond the %0d expected", d, fields(d), expect_count));
        either_base = either_base && expect_index < expect_count && same(d, expected[expect_index]);
        either_alt = either_alt && expect_index < expect_alt_count && same(d, expected_alt[expect_index]);
        if (!either_base && !either_alt)
          fail($sformatf("descriptor %0d: got %h (%s), expected %h or %h", expect_index, d, fields(d),
                         expected[expect_index], expected_alt[expect_index]));
        expect_index++;
        case_desc_count++;
      end
      default: begin
        if (expect_index >= expect_count)
          fail($sformatf("%s: descriptor %h (%s) beyond the %0d expected", case_name, d, fields(d), expect_count));
        if (!same(d, expected[expect_index])) begin
          $display("got      %h  %s", d, fields(d));
          $display("expected %h  %s", expected[expect_index], fields(expected[expect_index]));
          fail($sformatf("%s: descriptor %0d differs", case_name, expect_index));
        end
        expect_index++;
        case_desc_count++;
      end
    endcase
  endfunction

  function automatic int expected_total();
    if (compare_mode == COMPARE_EITHER) return either_base ? expect_count : expect_alt_count;
    return expect_count;
  endfunction

  // Port checks in and after reset

  always @(negedge clk) begin
    if (checks_on) begin
      if (!rst_n) begin
        if (hop_tready) fail("hop_tready high while rst_n is asserted");
        if (desc_tvalid) fail("desc_tvalid high while rst_n is asserted");
      end else if (!core_release_seen || cycle < core_release_edge + 1) begin
        if (hop_tready) fail("hop_tready high before the release of rst_n has passed the synchronizer");
        if (desc_tvalid) fail("desc_tvalid high before the release of rst_n has passed the synchronizer");
      end else if (ready_rise_pending) begin
        if (hop_tready) ready_rise_pending = 0;
        else if (cycle >= core_release_edge + longint'(READY_RISE_CYCLES))
          fail($sformatf("hop_tready still low %0d cycles after the core reset", READY_RISE_CYCLES));
      end else if (!hop_tready && cycle - last_hop_transfer_cycle > ALONE_CYCLES
                   && cycle - ready_disturbed_cycle > ALONE_CYCLES) begin
        fail($sformatf("hop_tready low with no hop sent for %0d cycles and desc_tready high", ALONE_CYCLES));
      end
    end
  end


  // Ring driver

  typedef struct packed {
    logic [31:0] id;
    logic [7:0] header;
    logic [7:0] address;
    logic [31:0] data;
    logic check_read;
    logic [31:0] read_value;
    logic [63:0] hold_until_ps;
    logic [1:0] gap_max;
  } ring_packet_t;

  typedef struct packed {
    logic valid;
    logic [31:0] id;
    logic check_read;
    logic [31:0] read_value;
  } ring_wire_t;

  ring_packet_t ring_queue [$];
  ring_packet_t ring_packet;
  bit ring_active = 0;
  int ring_byte = 0;
  int ring_gap = 0;
  int ring_next_id = 1;
  ring_wire_t ring_wire = '0;

  function automatic void ring_drop_queued();
    foreach (ring_queue[i]) ring_dropped[int'(ring_queue[i].id)] = 1'b1;
    ring_queue.delete();
  endfunction

  function automatic void ring_flush();
    ring_drop_queued();
    ring_active = 0;
    ring_gap = 0;
    ring_ignore.delete();
  endfunction

  function automatic logic [7:0] packet_byte(input ring_packet_t p, input int index);
    case (index)
      0: return p.header;
      1: return p.address;
      2: return p.data[7:0];
      3: return p.data[15:8];
      4: return p.data[23:16];
      default: return p.data[31:24];
    endcase
  endfunction

  initial begin : ring_driver
    longint next_edge;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    forever begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      next_edge = now_ps() + longint'((RING_PERIOD - DRIVE_DELAY) * 1000.0);
      ring_wire = '0;

      // Drive garbage until the edge at which the node takes bytes again
      if (!ring_rst_n || ring_high_edges < 2) begin
        ring_in_valid = (draw(RANDOM_RING, 2) == 1);
        ring_in_data = (draw(RANDOM_RING, 2) == 1) ? {CMD_WRITE, ST_OPEN, 4'd0} : 8'(draw(RANDOM_RING, 256));
        continue;
      end

      // Take the next packet
      if (!ring_active && ring_queue.size() > 0) begin
        if (next_edge > longint'(ring_queue[0].hold_until_ps)) begin
          ring_packet = ring_queue.pop_front();
          ring_active = 1;
          ring_byte = 0;
          ring_gap = 0;
        end
      end

      // Drive a byte or an idle cycle
      if (ring_active && ring_gap == 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = packet_byte(ring_packet, ring_byte);
        ring_wire.valid = 1'b1;
        ring_wire.id = ring_packet.id;
        ring_wire.check_read = ring_packet.check_read;
        ring_wire.read_value = ring_packet.read_value;
        ring_byte++;
        if (ring_byte == 6) ring_active = 0;
        ring_gap = (ring_packet.gap_max == 0) ? 0 : draw(RANDOM_RING, int'(ring_packet.gap_max) + 1);
      end else begin
        if (ring_gap > 0) ring_gap--;
        ring_in_valid = 1'b0;
        ring_in_data = 8'(draw(RANDOM_RING, 256));
      end
    end
  end

  // Ring monitor: one-cycle pass-through, hop count, status and read data

  typedef struct {
    logic [31:0] id;
    logic [1:0] command;
    logic [3:0] hop_count;
    bit acted;
    bit check_read;
    logic [31:0] read_value;
    int allowed;
    logic [1:0] status;
    bit cut;
    logic [7:0] returned [0:5];
  } ring_context_t;

  ring_context_t ring_in_context;
  int ring_in_index = 0;
  bit ring_expect_valid = 0;
  logic [7:0] ring_expect_byte = 0;
  int ring_expect_index = 0;
  logic [7:0] ring_expect_input = 0;
  logic [1:0] ring_result_status [int];
  logic [31:0] ring_result_data [int];
  bit ring_ignore [int];
  bit ring_dropped [int];
  longint crossing_byte_ps [0:5] = '{default: 0};
  int crossing_id = 0;

  always @(posedge ring_clk) begin
    logic [7:0] in_byte;
    if (!ring_rst_n) begin
      ring_high_edges = 0;
    end else if (ring_high_edges < 1000000) begin
      ring_high_edges = ring_high_edges + 1;
    end

    // Model the link reset as the node sees it
    // ring_rst_n asserts it at once. rst_n alone passes the ring domain's two synchronizer flops, so it
    // asserts at the third edge that samples rst_n low and releases at the third that samples it high.
    link_held = !ring_rst_n || ring_high_edges < 3 || !core_samples[1];
    core_samples = {core_samples[0], rst_n};
    if (link_held) link_age = 0;
    else if (link_age < 1000000) link_age = link_age + 1;
    ring_expect_valid = 0;

    // Ignore bytes until the node's reset synchronizer has released, at the third edge that samples ring_rst_n high
    if (!ring_rst_n || ring_high_edges < 3) begin
      ring_in_index = 0;
    end else if (ring_in_valid) begin
      in_byte = ring_in_data;
      ring_expect_valid = 1;
      ring_expect_index = ring_in_index;
      ring_expect_input = in_byte;
      ring_expect_byte = in_byte;
      if (ring_in_index == 0) begin
        ring_in_context.id = ring_wire.valid ? ring_wire.id : 0;
        ring_in_context.command = in_byte[7:6];
        ring_in_context.hop_count = in_byte[3:0];
        ring_in_context.acted = in_byte[7:6] != CMD_NONE && in_byte[5:4] == ST_OPEN && in_byte[3:0] == 0;
        ring_in_context.check_read = ring_wire.check_read;
        ring_in_context.read_value = ring_wire.read_value;
        ring_in_context.status = in_byte[5:4];
        ring_in_context.cut = 0;
        if (link_held) ring_in_context.allowed = ALLOW_FAILED;
        else if (link_age <= LINK_SETTLE_EDGES) ring_in_context.allowed = ALLOW_EITHER;
        else ring_in_context.allowed = ALLOW_DONE;
        if (!ring_in_context.acted && in_byte[5:4] == ST_OPEN && in_byte[3:0] != 0)
          ring_expect_byte = {in_byte[7:4], in_byte[3:0] - 4'd1};
      end
      if (crossing_id != 0 && ring_in_context.id == 32'(crossing_id)) crossing_byte_ps[ring_in_index] = now_ps();
      ring_in_index = (ring_in_index == 5) ? 0 : ring_in_index + 1;
    end

    // Stop a done read's data at the first edge where the link reset holds, idle or not
    if (link_held) ring_in_context.cut = 1;
  end

  always @(negedge ring_clk) begin
    logic [7:0] want;
    logic [1:0] got_status;
    if (!checks_on) begin
    end else if (!ring_rst_n) begin
      if (ring_out_valid) fail("ring_out_valid high while ring_rst_n is asserted");
    end else if (ring_out_valid !== ring_expect_valid) begin
      fail($sformatf("ring_out_valid %0b, expected %0b one ring_clk cycle after ring_in_valid", ring_out_valid, ring_expect_valid));
    end else if (ring_expect_valid) begin
      if (ring_expect_index == 0) begin
        if (ring_in_context.acted) begin
          got_status = ring_out_data[5:4];
          if (ring_out_data[7:6] != ring_in_context.command || ring_out_data[3:0] != 4'd0)
            fail($sformatf("ring header %h returned as %h", ring_expect_input, ring_out_data));
          case (ring_in_context.allowed)
            ALLOW_DONE: if (got_status != ST_DONE)
              fail($sformatf("ring packet %h to this node returned status %b, expected done", ring_expect_input, got_status));
            ALLOW_FAILED: if (got_status != ST_FAILED)
              fail($sformatf("ring packet %h returned status %b while the link reset holds, expected failed", ring_expect_input, got_status));
            default: if (got_status != ST_DONE && got_status != ST_FAILED)
              fail($sformatf("ring packet %h returned status %b", ring_expect_input, got_status));
          endcase
          ring_in_context.status = got_status;
        end else if (ring_out_data !== ring_expect_byte) begin
          fail($sformatf("ring header %h for another node returned as %h, expected %h", ring_expect_input, ring_out_data, ring_expect_byte));
        end
      end else begin
        want = ring_expect_byte;
        // A failed read, and a done read from the edge where the link reset holds, pass on unchanged
        if (ring_expect_index >= 2 && ring_in_context.acted && ring_in_context.command == CMD_READ) begin
          if (ring_in_context.status != ST_DONE || ring_in_context.cut) want = ring_expect_byte;
          else if (ring_in_context.check_read) want = ring_in_context.read_value[8 * (ring_expect_index - 2) +: 8];
          else want = ring_out_data;
        end
        if (ring_out_data !== want && ring_in_context.cut)
          fail($sformatf("ring byte %0d returned %h, expected %h unchanged after the link reset", ring_expect_index,
                         ring_out_data, want));
        else if (ring_out_data !== want)
          fail($sformatf("ring byte %0d returned %h, expected %h (input %h)", ring_expect_index, ring_out_data, want, ring_expect_input));
      end
      ring_in_context.returned[ring_expect_index] = ring_out_data;
      if (ring_expect_index == 5 && ring_in_context.id != 0 && ring_ignore.exists(int'(ring_in_context.id))) begin
        ring_ignore.delete(int'(ring_in_context.id));
      end else if (ring_expect_index == 5 && ring_in_context.id != 0) begin
        ring_result_status[int'(ring_in_context.id)] = ring_in_context.acted ? ring_in_context.status : ring_in_context.returned[0][5:4];
        ring_result_data[int'(ring_in_context.id)] = {ring_in_context.returned[5], ring_in_context.returned[4],
                                                      ring_in_context.returned[3], ring_in_context.returned[2]};
      end
    end
  end

  // Queue one packet; returns its id
  function automatic int ring_push(input logic [1:0] command, input logic [1:0] status, input logic [3:0] hop_count,
                                   input logic [7:0] address, input logic [31:0] data, input bit check_read,
                                   input logic [31:0] read_value, input longint hold_until, input int gap_max);
    ring_packet_t p;
    p.id = ring_next_id++;
    p.header = {command, status, hop_count};
    p.address = address;
    p.data = data;
    p.check_read = check_read;
    p.read_value = read_value;
    p.hold_until_ps = hold_until;
    p.gap_max = gap_max[1:0];
    ring_queue.push_back(p);
    return int'(p.id);
  endfunction

  // Wait for a packet to come back; aborted when the ring is reset on the way
  task automatic ring_wait(input int id, input int epoch, output bit aborted, output logic [1:0] status, output logic [31:0] data);
    longint start;
    longint limit;
    start = ring_cycle;
    limit = 100 + 20 * (longint'(ring_queue.size()) + 1);
    aborted = 0;
    status = ST_OPEN;
    data = 0;
    while (!ring_result_status.exists(id)) begin
      @(negedge ring_clk);
      if (ring_epoch != epoch || ring_dropped.exists(id)) begin
        ring_dropped.delete(id);
        aborted = 1;
        return;
      end
      if (ring_cycle - start > limit) fail($sformatf("ring packet %0d did not come back in %0d ring_clk cycles", id, limit));
    end
    status = ring_result_status[id];
    data = ring_result_data[id];
    ring_result_status.delete(id);
    ring_result_data.delete(id);
  endtask

  // Send a packet for another node, already answered or empty, which this node must pass on
  function automatic void ring_noise();
    int id;
    case (draw(RANDOM_RING, 4))
      0: id = ring_push(CMD_WRITE, ST_OPEN, 4'(1 + draw(RANDOM_RING, 15)), CARRIER_EN, 32'd0, 0, 0, 0, 2);
      1: id = ring_push(CMD_WRITE, ST_DONE, 4'd0, CARRIER_EN, 32'd0, 0, 0, 0, 2);
      2: id = ring_push(CMD_READ, ST_OPEN, 4'(1 + draw(RANDOM_RING, 15)), STATUS, draw(RANDOM_RING, 0), 0, 0, 0, 2);
      default: id = ring_push(2'(draw(RANDOM_RING, 4)), ST_FAILED, 4'(draw(RANDOM_RING, 16)), 8'(draw(RANDOM_RING, 256)),
                              draw(RANDOM_RING, 0), 0, 0, 0, 2);
    endcase
    ring_ignore[id] = 1'b1;
  endfunction

  // Register agent: one process serves every register access and STATUS poll, so
  // that the simulator builds the access sequence once
  localparam int REQUEST_ACCESS = 0;
  localparam int REQUEST_READY = 1;

  typedef struct packed {
    logic [31:0] id;
    logic [1:0] kind;
    logic [1:0] command;
    logic [7:0] address;
    logic [31:0] data;
    logic check_read;
    logic [31:0] read_value;
    logic strict;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_request_next = 1;
  bit ring_reply_aborted [int];
  logic [1:0] ring_reply_status [int];
  logic [31:0] ring_reply_data [int];

  initial begin : register_agent
    ring_request_t request;
    int id;
    int core_at_start;
    int ring_at_start;
    int polls;
    bit aborted;
    bit ready;
    logic [1:0] status;
    logic [31:0] result;
    forever begin
      wait (ring_requests.size() > 0);
      request = ring_requests.pop_front();
      polls = 0;
      ready = 0;
      if (request.kind == 2'(REQUEST_READY)) repeat (4) @(posedge ring_clk);

      // Send the packet, or poll STATUS until the core is ready
      do begin
        core_at_start = core_epoch;
        ring_at_start = ring_epoch;
        if (draw(RANDOM_RING, 4) == 0) ring_noise();
        id = ring_push(request.command, ST_OPEN, 4'd0, request.address, request.data, request.check_read,
                       request.read_value, 0, 2);
        ring_wait(id, ring_at_start, aborted, status, result);
        if (core_epoch != core_at_start) aborted = 1;
        if (request.kind == 2'(REQUEST_READY)) begin
          polls++;
          ready = !aborted && status == ST_DONE && result[0];
          if (ready && result !== 32'd3) fail($sformatf("STATUS reads %h after a reset, expected 3", result));
          if (!ready && polls >= STATUS_POLLS) fail($sformatf("STATUS bit 0 not set after %0d polls", STATUS_POLLS));
          if (!ready) repeat (2) @(posedge ring_clk);
        end else if (request.strict && !aborted && status != ST_DONE) begin
          fail($sformatf("ring %s of address %h returned status %b",
                         request.command == CMD_READ ? "read" : "write", request.address, status));
        end
      end while (request.kind == 2'(REQUEST_READY) && !ready);

      ring_reply_aborted[int'(request.id)] = aborted;
      ring_reply_status[int'(request.id)] = status;
      ring_reply_data[int'(request.id)] = result;
    end
  end

  // Ask the agent for one access and wait for its answer
  task automatic ring_call(input int kind, input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                           input bit check_read, input logic [31:0] read_value, input bit strict,
                           output bit aborted, output logic [1:0] status, output logic [31:0] result);
    ring_request_t request;
    int id;
    id = ring_request_next++;
    request.id = id;
    request.kind = kind[1:0];
    request.command = command;
    request.address = address;
    request.data = data;
    request.check_read = check_read;
    request.read_value = read_value;
    request.strict = strict;
    ring_requests.push_back(request);
    while (!ring_reply_status.exists(id)) @(negedge ring_clk);
    aborted = ring_reply_aborted[id];
    status = ring_reply_status[id];
    result = ring_reply_data[id];
    ring_reply_aborted.delete(id);
    ring_reply_status.delete(id);
    ring_reply_data.delete(id);
  endtask

  task automatic ring_access(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                             input bit check_read, input logic [31:0] read_value, input bit strict,
                             output bit aborted, output logic [1:0] status, output logic [31:0] result);
    ring_call(REQUEST_ACCESS, command, address, data, check_read, read_value, strict, aborted, status, result);
  endtask

  // Register operations from a fixed list: write, check or read back
  task automatic register_op(input logic [1:0] command, input logic [7:0] address, input logic [31:0] value,
                             input bit check, output logic [31:0] result);
    bit aborted;
    logic [1:0] status;
    ring_call(REQUEST_ACCESS, command, address, value, check, value, 1, aborted, status, result);
    if (aborted) fail($sformatf("register access %h lost to a reset", address));
  endtask

  // Poll STATUS until the core is ready and every write has been applied
  task automatic wait_core_ready();
    bit aborted;
    logic [1:0] status;
    logic [31:0] value;
    ring_call(REQUEST_READY, CMD_READ, STATUS, 0, 0, 0, 0, aborted, status, value);
  endtask

  // Resets

  int carriers = 0;

  // Assert one or both resets for a time. A hop can be offered through a core reset, and a
  // packet sent in the first ring_clk cycle after the release.
  task automatic reset_pulse(input bit core, input bit ring, input real length_ns, input bit first_hop,
                             input bit first_packet, input int avoid_carrier);
    longint release_at;
    int first_hop_id;
    int first_ring_id;
    bit aborted;
    longint tlast;
    logic [1:0] status;
    logic [31:0] data;
    int epoch;

    release_at = now_ps() + longint'(length_ns * 1000.0);
    if (ring) begin
      ring_release_ps = release_at;
      ring_release_planned = 1;
    end
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    reset_asserted(core, ring);
    if (core && first_packet) ring_drop_queued();

    // Offer a hop through the reset and a packet for the first ring cycle after it
    first_hop_id = 0;
    first_ring_id = 0;
    if (first_hop && core) begin
      first_hop_id = hop_next_id;
      hop_send(4'(first_access_carrier(avoid_carrier)), 128, 0, 1, 0, aborted, tlast);
    end
    if (first_packet) first_ring_id = ring_push(CMD_WRITE, ST_OPEN, 4'd0, CONTROL, 32'd1, 0, 0, release_at, 0);

    #(length_ns);
    if (core) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    ring_release_planned = 0;

    // Wait for the first accesses: the hop is discarded. After a core reset alone the packet meets the link
    // reset and fails. After a ring reset the node takes it at the third edge, where the link reset has
    // been released together with the node's own reset, so it is done.
    if (first_ring_id != 0) begin
      epoch = ring_epoch;
      ring_wait(first_ring_id, epoch, aborted, status, data);
      if (aborted || status != (ring ? ST_DONE : ST_FAILED))
        fail($sformatf("packet in the first ring_clk cycle after the reset returned status %b, expected %s",
                       status, ring ? "done" : "failed"));

      // Clear PRE_UPDATE again where that first write took effect
      if (ring) begin
        first_ring_id = ring_push(CMD_WRITE, ST_OPEN, 4'd0, CONTROL, 32'd0, 0, 0, 0, 0);
        ring_wait(first_ring_id, epoch, aborted, status, data);
        if (aborted || status != ST_DONE)
          fail($sformatf("clearing PRE_UPDATE after the reset returned status %b", status));
      end
    end
    if (first_hop_id != 0) begin
      while (hop_done_id < first_hop_id) begin
        @(negedge clk);
        if (cycle - hop_last_progress > STALL_CYCLES) fail("hop offered through the core reset was never taken");
      end
    end
  endtask

  function automatic int first_access_carrier(input int avoid);
    int c;
    c = draw(RANDOM_SCENARIO, 16);
    if (c == avoid) c = (c + 1) % 16;
    return c;
  endfunction

  // Reset both domains before a case, unless the power-up reset has just been released
  bit fresh = 0;

  task automatic case_start_reset(input real length_ns);
    if (fresh) begin
      fresh = 0;
      return;
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    reset_pulse(1, 1, length_ns, 0, 0, 0);
    wait_core_ready();
  endtask

  // Case files

  function automatic int load_case(input string name, input bit alt);
    string stim_file;
    string expect_file;
    int count;
    stim_file = {case_dir, "/", name, ".stim.hex"};
    expect_file = {case_dir, "/", name, ".expect.hex"};
    if (alt) begin
      for (int i = 0; i < STIM_WORDS; i++) stim_alt[i] = STIM_FILL;
      for (int i = 0; i < EXPECT_WORDS; i++) expected_alt[i] = EXPECT_FILL;
      $readmemh(stim_file, stim_alt);
      $readmemh(expect_file, expected_alt);
      if (stim_alt[0] === STIM_FILL) fail($sformatf("cannot read %s", stim_file));
      if (expected_alt[0] === EXPECT_FILL) fail($sformatf("cannot read %s", expect_file));
    end else begin
      for (int i = 0; i < STIM_WORDS; i++) stim[i] = STIM_FILL;
      for (int i = 0; i < EXPECT_WORDS; i++) expected[i] = EXPECT_FILL;
      $readmemh(stim_file, stim);
      $readmemh(expect_file, expected);
      if (stim[0] === STIM_FILL) fail($sformatf("cannot read %s", stim_file));
      if (expected[0] === EXPECT_FILL) fail($sformatf("cannot read %s", expect_file));
    end
    count = -1;
    for (int i = 0; i < EXPECT_WORDS && count < 0; i++) begin
      if ((alt ? expected_alt[i] : expected[i]) === TERMINATOR) count = i;
      else if ((alt ? expected_alt[i] : expected[i]) === EXPECT_FILL) fail($sformatf("%s ends without the terminator", expect_file));
    end
    if (count < 0) fail($sformatf("%s has no terminator", expect_file));
    return count;
  endfunction

  // Stimulus interpreter

  int throughput_tlast [$];
  bit workload = 0;
  real hop_cycles = -1.0;
  int outstanding [$];

  // Wait for streamed preamble writes to come back done, down to a number still in flight
  task automatic ring_settle(input int ring_at_start, input int core_at_start, input bit strict, input int keep,
                             output bit aborted);
    logic [1:0] status;
    logic [31:0] data;
    int id;
    aborted = 0;
    while (outstanding.size() > keep) begin
      id = outstanding.pop_front();
      ring_wait(id, ring_at_start, aborted, status, data);
      if (core_epoch != core_at_start) aborted = 1;
      if (aborted) begin
        outstanding.delete();
        return;
      end
      if (strict && status != ST_DONE) fail($sformatf("preamble write returned status %b", status));
    end
  endtask

  task automatic cycles(input longint count, input int core_at_start, input int ring_at_start, output bit aborted);
    aborted = 0;
    for (longint i = 0; i < count; i++) begin
      @(posedge clk);
      if (core_epoch != core_at_start || ring_epoch != ring_at_start) begin
        aborted = 1;
        return;
      end
    end
  endtask

  task automatic wait_descriptors(input int count, input int core_at_start, input int ring_at_start, output bit aborted);
    longint mark;
    int seen;
    aborted = 0;
    mark = cycle;
    seen = case_desc_count;
    while (case_desc_count < count) begin
      @(posedge clk);
      if (core_epoch != core_at_start || ring_epoch != ring_at_start) begin
        aborted = 1;
        return;
      end
      if (case_desc_count != seen) begin
        seen = case_desc_count;
        mark = cycle;
      end
      if (cycle - mark > STALL_CYCLES + pause_left())
        fail($sformatf("%s: waited %0d cycles for descriptor %0d of %0d", case_name, STALL_CYCLES, case_desc_count, count));
    end
  endtask

  // Run the loaded stimulus. A short replay writes only the first preamble bin, and a
  // background replay returns quietly when a reset hits it.
  task automatic execute(input bit short_replay, input bit background, input longint drain, output bit aborted);
    int pointer;
    logic [7:0] op;
    logic [23:0] argument;
    int core_at_start;
    int ring_at_start;
    int preamble_writes;
    int id;
    logic [1:0] status;
    logic [31:0] value;
    longint tlast;
    longint since;
    longint pass_start;
    longint length;
    int shortest;
    int longest;
    int step;
    bit strict;

    pointer = 0;
    preamble_writes = 0;
    core_at_start = core_epoch;
    ring_at_start = ring_epoch;
    strict = !background;
    aborted = 0;
    outstanding.delete();
    exec_first_hop = -1;
    pass_start = cycle;

    forever begin
      if (core_epoch != core_at_start || ring_epoch != ring_at_start) begin
        aborted = 1;
        return;
      end
      op = stim[pointer][31:24];
      argument = stim[pointer][23:0];
      exec_op = op;

      // Streamed preamble writes return before any other command
      if (op != OP_PRE_WRITE && outstanding.size() > 0) begin
        ring_settle(ring_at_start, core_at_start, strict, 0, aborted);
        if (aborted) return;
      end

      case (op)
        OP_HOP: begin
          if (exec_first_hop < 0) exec_first_hop = cycle - pass_start;
          hop_send(argument[3:0], int'(argument[19:8]), pointer + 1, 0, 1, aborted, tlast);
          if (aborted) return;
          if (window_on) throughput_tlast.push_back(int'(tlast));
          pointer += 1 + int'(argument[19:8]);
        end
        OP_REG_WRITE: begin
          ring_access(CMD_WRITE, argument[7:0], stim[pointer + 1], 0, 0, strict, aborted, status, value);
          if (aborted) return;
          pointer += 2;
        end
        OP_PRE_WRITE: begin
          if (!short_replay || preamble_writes == 0) begin
            ring_settle(ring_at_start, core_at_start, strict, 3, aborted);
            if (aborted) return;
            if (draw(RANDOM_RING, 8) == 0) ring_noise();
            id = ring_push(CMD_PREAMBLE, ST_OPEN, 4'd0, argument[7:0], stim[pointer + 1], 0, 0, 0,
                           (preamble_writes % 64 < 32) ? 0 : 2);
            outstanding.push_back(id);
          end
          preamble_writes++;
          pointer += 2;
        end
        OP_REG_READ: begin
          ring_access(CMD_READ, argument[7:0], 0, 1, stim[pointer + 1], strict, aborted, status, value);
          if (aborted) return;
          pointer += 2;
        end
        OP_WAIT: begin
          cycles(longint'(argument), core_at_start, ring_at_start, aborted);
          if (aborted) return;
          pointer += 1;
        end
        OP_WAIT_DESC: begin
          wait_descriptors(int'(argument), core_at_start, ring_at_start, aborted);
          if (aborted) return;
          pointer += 1;
        end
        OP_DESC_READY: begin
          desc_level = argument[0];
          desc_random = argument[1];
          pointer += 1;
        end
        OP_DESC_PAUSE: begin
          desc_pause_until = cycle + longint'(argument);
          pointer += 1;
        end
        OP_GAPS: begin
          gaps_on = argument[0];
          pace_set(argument[1], int'(argument[23:8]));
          pointer += 1;
        end
        OP_RESET_CORE, OP_RESET_RING, OP_RESET_BOTH: begin
          length = longint'(argument);
          if (op == OP_RESET_CORE && length < 10) fail($sformatf("%s: RESET_CORE of %0d cycles is below the minimum", case_name, length));
          if (op != OP_RESET_CORE && length < 3) fail($sformatf("%s: reset of %0d ring cycles is below the minimum", case_name, length));
          @(posedge clk);
          #(0.5);
          reset_pulse(op != OP_RESET_RING, op != OP_RESET_CORE,
                      (op == OP_RESET_CORE) ? real'(length) * clk_period : real'(length) * RING_PERIOD, 0, 0, 0);
          wait_core_ready();
          core_at_start = core_epoch;
          ring_at_start = ring_epoch;
          pointer += 1;
        end
        OP_MARK: begin
          if (argument == 24'd1) begin
            window_on = 1;
            workload = 1;
            throughput_tlast.delete();
          end else if (argument == 24'd2) begin
            window_on = 0;
            if (throughput_tlast.size() < BACK_TO_BACK_MINIMUM)
              fail($sformatf("throughput window holds %0d hops, needs at least %0d", throughput_tlast.size(),
                             BACK_TO_BACK_MINIMUM));

            // Take the spacing once both buffer slots are full, from the third hop on
            shortest = throughput_tlast[3] - throughput_tlast[2];
            longest = shortest;
            for (int i = 3; i < throughput_tlast.size(); i++) begin
              step = throughput_tlast[i] - throughput_tlast[i - 1];
              if (step < shortest) shortest = step;
              if (step > longest) longest = step;
            end
            hop_cycles = real'(throughput_tlast[throughput_tlast.size() - 1] - throughput_tlast[2]) /
                         real'(throughput_tlast.size() - 3);
            $display("back to back: %0d hops, %.1f cycles per hop (%0d to %0d)", throughput_tlast.size(), hop_cycles,
                     shortest, longest);
          end
          pointer += 1;
        end
        OP_WAIT_HOPS_IDLE: begin
          since = 0;
          while (since < longint'(argument)) begin
            @(negedge clk);
            since = hop_tready ? since + 1 : 0;
            if (core_epoch != core_at_start) begin
              aborted = 1;
              return;
            end
          end
          pointer += 1;
        end
        OP_END: begin
          desc_level = 1;
          desc_random = 0;
          desc_pause_until = 0;
          wait_descriptors(expected_total(), core_at_start, ring_at_start, aborted);
          if (aborted) return;
          while (cycle < last_hop_transfer_cycle + drain || cycle < last_desc_cycle + 2) begin
            @(posedge clk);
            if (core_epoch != core_at_start || ring_epoch != ring_at_start) begin
              aborted = 1;
              return;
            end
          end
          if (case_desc_count != expected_total())
            fail($sformatf("%s: %0d descriptors, expected %0d", case_name, case_desc_count, expected_total()));
          return;
        end
        default: fail($sformatf("%s: unknown opcode %h at word %0d", case_name, op, pointer));
      endcase
    end
  endtask

  // Executor: one process runs every pass over a stimulus, in the foreground or behind
  // a reset scenario
  bit exec_go = 0;
  bit exec_running = 0;
  bit exec_short = 0;
  bit exec_background = 0;
  longint exec_drain = 0;
  bit exec_aborted = 0;
  logic [7:0] exec_op = 0;
  longint exec_first_hop = 0;

  function automatic string op_name(input logic [7:0] op);
    case (op)
      OP_HOP: return "a hop";
      OP_REG_WRITE: return "a register write";
      OP_PRE_WRITE: return "the preamble load";
      OP_REG_READ: return "a register read";
      OP_WAIT, OP_WAIT_DESC: return "the hops in the engine";
      default: return "the end of the case";
    endcase
  endfunction

  initial begin : executor
    forever begin
      wait (exec_go);
      exec_go = 0;
      execute(exec_short, exec_background, exec_drain, exec_aborted);
      exec_running = 0;
    end
  end

  task automatic run_stimulus(input bit short_replay, input bit background, input longint drain, output bit aborted);
    exec_short = short_replay;
    exec_background = background;
    exec_drain = drain;
    exec_aborted = 0;
    exec_running = 1;
    exec_go = 1;
    aborted = 0;
    if (background) return;
    wait (!exec_running);
    aborted = exec_aborted;
  endtask

  // Start the comparison of a fresh pass over the loaded case
  function automatic void expect_from_start(input int mode, input bit mask_hop);
    compare_mode = mode;
    mask_hop_number = mask_hop;
    expect_index = 0;
    case_desc_count = 0;
    either_base = 1;
    either_alt = 1;
  endfunction

  // Run one case from the model
  task automatic run_case(input string name, input real reset_ns);
    bit aborted;
    longint start;
    case_name = name;
    latency_on = 0;
    expect_count = load_case(name, 0);
    $display("case %s: %0d descriptors expected", name, expect_count);
    desc_level = 1;
    desc_random = 0;
    desc_pause_until = 0;
    gaps_on = 1;
    window_on = 0;
    case_start_reset(reset_ns);
    start = cycle;
    expect_from_start(COMPARE_EXACT, 0);
    run_stimulus(0, 0, DRAIN_CYCLES, aborted);
    if (aborted) fail($sformatf("%s: a reset outside the case stopped it", name));
    $display("case %s passed: %0d descriptors in %0d cycles", name, case_desc_count, cycle - start);
  endtask

  // Register checks written from the register table

  typedef struct packed {
    logic [1:0] command;
    logic [7:0] address;
    logic [31:0] value;
    logic check;
  } register_step_t;

  register_step_t register_plan [$];
  logic [31:0] register_last_read = 0;

  function automatic void plan(input logic [1:0] command, input logic [7:0] address, input logic [31:0] value,
                               input bit check);
    register_step_t step;
    step.command = command;
    step.address = address;
    step.value = value;
    step.check = check;
    register_plan.push_back(step);
  endfunction

  // Run the planned accesses in order; the last unchecked read is kept
  task automatic run_register_plan();
    register_step_t step;
    logic [31:0] result;
    while (register_plan.size() > 0) begin
      step = register_plan.pop_front();
      register_op(step.command, step.address, step.value, step.check, result);
      if (step.command == CMD_READ && !step.check) register_last_read = result;
    end
  endtask

  function automatic void plan_reset_values();
    plan(CMD_READ, CARRIER_EN, 32'd0, 1);
    plan(CMD_READ, THRESHOLD, 32'd64, 1);
    plan(CMD_READ, PEAK_MEAN, 32'd0, 1);
    plan(CMD_READ, MIN_FLOOR, 32'd16, 1);
    plan(CMD_READ, SPAN, 32'd1, 1);
    plan(CMD_READ, CONTROL, 32'd0, 1);
    plan(CMD_READ, STATUS, 32'd3, 1);
  endfunction

  task automatic register_table_check();

    // Check reset values and unknown addresses
    plan_reset_values();
    plan(CMD_READ, 8'h07, 32'd0, 1);
    plan(CMD_READ, 8'hFF, 32'd0, 1);

    // Write every bit and read back the implemented ones
    plan(CMD_WRITE, CARRIER_EN, 32'hFFFF_FFFF, 0);
    plan(CMD_READ, CARRIER_EN, 32'd0, 0);
    plan(CMD_WRITE, THRESHOLD, 32'hFFFF_FFFF, 0);
    plan(CMD_READ, THRESHOLD, 32'hFF, 1);
    plan(CMD_WRITE, PEAK_MEAN, 32'hFFFF_FFFF, 0);
    plan(CMD_READ, PEAK_MEAN, 32'hFF, 1);
    plan(CMD_WRITE, MIN_FLOOR, 32'hFFFF_FFFF, 0);
    plan(CMD_READ, MIN_FLOOR, 32'hFFFF, 1);
    plan(CMD_WRITE, SPAN, 32'hFFFF_FFFF, 0);
    plan(CMD_READ, SPAN, 32'h1F, 1);
    plan(CMD_WRITE, CONTROL, 32'hFFFF_FFFF, 0);
    plan(CMD_READ, CONTROL, 32'h1, 1);

    // Write read-only and unknown addresses, which changes nothing
    plan(CMD_WRITE, STATUS, 32'd0, 0);
    plan(CMD_WRITE, 8'h07, 32'hFFFF_FFFF, 0);
    plan(CMD_WRITE, 8'h80, 32'hFFFF_FFFF, 0);
    plan(CMD_READ, 8'h07, 32'd0, 1);
    plan(CMD_READ, 8'h80, 32'd0, 1);
    plan(CMD_READ, CARRIER_EN, 32'd0, 0);
    run_register_plan();
    case (register_last_read)
      32'h3F: carriers = 6;
      32'h7F: carriers = 7;
      32'hFF: carriers = 8;
      default: fail($sformatf("CARRIER_EN reads %h after writing all ones, expected 2^CARRIERS - 1 with CARRIERS 6 to 8",
                              register_last_read));
    endcase
    $display("CARRIERS %0d (from CARRIER_EN read back)", carriers);

    // Restore the reset values
    plan(CMD_WRITE, CARRIER_EN, 32'd0, 0);
    plan(CMD_WRITE, THRESHOLD, 32'd64, 0);
    plan(CMD_WRITE, PEAK_MEAN, 32'd0, 0);
    plan(CMD_WRITE, MIN_FLOOR, 32'd16, 0);
    plan(CMD_WRITE, SPAN, 32'd1, 0);
    plan(CMD_WRITE, CONTROL, 32'd0, 0);
    plan_reset_values();
    run_register_plan();
    $display("register table checked");
  endtask

  // Reset runs: every reset is followed by a replay of reset_base, which must give
  // its expected descriptors again

  int base_carrier = 0;
  int base_hop_offset = 0;
  int alt_pointer = -1;
  bit quiet = 1;

  function automatic void find_base_carrier();
    int pointer;
    pointer = 0;
    while (stim[pointer][31:24] != OP_END) begin
      case (stim[pointer][31:24])
        OP_HOP: begin
          base_carrier = int'(stim[pointer][3:0]);
          pointer += 1 + int'(stim[pointer][19:8]);
        end
        OP_REG_WRITE, OP_PRE_WRITE, OP_REG_READ: pointer += 2;
        default: pointer += 1;
      endcase
      if (pointer >= STIM_WORDS) fail("reset_base has no END");
    end
  endfunction

  // Find the one preamble word in which reset_base_alt differs
  function automatic void find_alt_word();
    int differences;
    differences = 0;
    for (int i = 0; i < STIM_WORDS; i++) begin
      if (stim[i] !== stim_alt[i]) begin
        differences++;
        alt_pointer = i;
      end
      if (stim[i] === STIM_FILL && stim_alt[i] === STIM_FILL) break;
    end
    if (differences != 1) fail($sformatf("reset_base_alt differs from reset_base in %0d words, expected 1", differences));
    if (stim[alt_pointer - 1][31:24] != OP_PRE_WRITE) fail("reset_base_alt differs outside a preamble write");
    $display("reset_base_alt: bin %0d %h instead of %h", stim[alt_pointer - 1][7:0], stim_alt[alt_pointer], stim[alt_pointer]);
  endfunction

  task automatic base_first_pass(input real reset_ns);
    bit aborted;
    case_name = "reset_base";
    expect_count = load_case("reset_base", 0);
    find_base_carrier();
    case_start_reset(reset_ns);
    register_table_check();
    expect_from_start(COMPARE_EXACT, 0);
    run_stimulus(0, 0, 200, aborted);
    if (aborted) fail("reset_base stopped by a reset");
    base_hop_offset = int'(exec_first_hop);
    quiet = 1;
    $display("reset_base passed: %0d descriptors on carrier %0d, hops from cycle %0d of the pass", case_desc_count,
             base_carrier, base_hop_offset);
  endtask

  // Bring the block back after a reset and check that it works again
  task automatic recover(input bit core_reset, input int mode);
    bit aborted;
    if (!core_reset && !quiet) begin
      compare_mode = COMPARE_LOOSE;
      mask_hop_number = 1;
      repeat (int'(STALE_CYCLES)) @(posedge clk);
    end
    wait_core_ready();
    plan_reset_values();
    run_register_plan();
    expect_from_start(mode, !core_reset);
    run_stimulus(1, 0, 200, aborted);
    if (aborted) fail("recovery stopped by a reset");
    quiet = 1;
  endtask

  // One reset in the middle of a replay of reset_base
  task automatic traffic_reset(input bit core, input bit ring, input real length_ns, input int earliest,
                               input int latest, input string label);
    longint delay;
    bit aborted;
    delay = longint'(earliest) + longint'(draw(RANDOM_SCENARIO, latest - earliest));
    expect_from_start(COMPARE_LOOSE, 1);
    quiet = 0;
    run_stimulus(0, 1, 200, aborted);
    repeat (int'(delay)) begin
      @(posedge clk);
      if (!exec_running) break;
    end
    do begin
      @(posedge clk);
      #(0.5);
    end while (ring_active);
    $display("%s: %.1f ns reset after %0d cycles, during %s", label, length_ns, delay,
             exec_running ? op_name(exec_op) : "idle time");
    reset_pulse(core, ring, length_ns, 1, 1, base_carrier);
    if (core) compare_mode = COMPARE_NONE;
    while (exec_running) @(posedge clk);
    recover(core, COMPARE_EXACT);
    $display("%s: recovered, %0d descriptors as expected", label, case_desc_count);
  endtask

  // A reset in a chosen clk cycle of a register or preamble write crossing to the core
  task automatic crossing_reset(input bit core, input bit ring, input bit preamble, input int offset);
    int id;
    logic [7:0] bin;

    crossing_byte_ps = '{default: 0};
    bin = 0;
    crossing_id = ring_next_id;
    if (preamble) begin
      bin = stim[alt_pointer - 1][7:0];
      id = ring_push(CMD_PREAMBLE, ST_OPEN, 4'd0, bin, stim_alt[alt_pointer], 0, 0, 0, 0);
    end else begin
      id = ring_push(CMD_WRITE, ST_OPEN, 4'd0, CONTROL, 32'd1, 0, 0, 0, 0);
    end

    // Time the assertion from the ring edge that takes byte 4 or byte 5
    if (offset < 0) begin
      wait (crossing_byte_ps[4] != 0);
      #(RING_PERIOD - 2.0);
    end else begin
      wait (crossing_byte_ps[5] != 0);
      #(DRIVE_DELAY + real'(offset) * clk_period);
    end
    reset_pulse(core, ring, RESET_MIN_NS, 1, 0, base_carrier);
    crossing_id = 0;
    if (core) compare_mode = COMPARE_NONE;
    recover(core, preamble ? COMPARE_EITHER : COMPARE_EXACT);
    if (preamble) begin
      $display("crossing %0d: recovered with the %s preamble word", offset, either_base ? "old" : "new");
      plan(CMD_PREAMBLE, bin, stim[alt_pointer], 0);
      run_register_plan();
    end else begin
      $display("crossing %0d: recovered, CONTROL back at 0", offset);
    end
  endtask


  // Reads cut by a core reset

  localparam logic [31:0] CUT_FLOOR = 32'h0000_5A3C;
  localparam logic [31:0] CUT_THRESHOLD = 32'h0000_0063;
  localparam logic [31:0] CUT_SENT = 32'hA5C3_E10F;
  localparam int READ_CUTS = 8;

  // Build the data returned by a read whose byte last_before was the last taken before rst_n fell.
  // Bytes taken at the first two ring_clk edges that sample rst_n low still carry the value.
  function automatic logic [31:0] cut_read_data(input logic [31:0] value, input int last_before);
    logic [31:0] data;
    for (int index = 2; index <= 5; index++)
      data[8 * (index - 2) +: 8] = (index <= last_before + 2) ? value[8 * (index - 2) +: 8] : CUT_SENT[8 * (index - 2) +: 8];
    return data;
  endfunction

  // Send a MIN_FLOOR read and a THRESHOLD read back to back, and assert rst_n alone after byte
  // after_byte of the first, early or late in that ring_clk cycle
  task automatic read_cut(input int number, input int after_byte, input bit late, input int phase);
    int floor_id;
    int threshold_id;
    int epoch;
    int header_edge;
    string header_result;
    bit aborted;
    logic [1:0] status;
    logic [1:0] want_status;
    logic [31:0] data;
    logic [31:0] want;
    real since_clk;

    // Load values whose bytes differ from the reset values
    plan(CMD_WRITE, MIN_FLOOR, CUT_FLOOR, 0);
    plan(CMD_WRITE, THRESHOLD, CUT_THRESHOLD, 0);
    run_register_plan();
    if (ring_active || ring_queue.size() > 0) fail($sformatf("read cut %0d: the ring is still busy", number));

    // Pick the ring_clk edge, and with it the phase against clk
    do @(posedge ring_clk); while ((ring_cycle + longint'(after_byte) + 1) % 5 != longint'(phase));
    crossing_byte_ps = '{default: 0};
    crossing_id = ring_next_id;
    floor_id = ring_push(CMD_READ, ST_OPEN, 4'd0, MIN_FLOOR, CUT_SENT, 1, CUT_FLOOR, 0, 0);
    threshold_id = ring_push(CMD_READ, ST_OPEN, 4'd0, THRESHOLD, CUT_SENT, 1, CUT_THRESHOLD, 0, 0);

    // Assert rst_n after the chosen byte
    wait (crossing_byte_ps[after_byte] != 0);
    since_clk = $realtime - clk_period / 2.0;
    since_clk = since_clk - clk_period * $floor(since_clk / clk_period);
    $display("read cut %0d: rst_n falls %.0f ns after the edge that takes byte %0d, which is %.2f ns after a clk edge",
             number, late ? RING_PERIOD - 2.0 : 2.0, after_byte, since_clk);
    #(late ? RING_PERIOD - 2.0 : 2.0);
    epoch = ring_epoch;
    reset_pulse(1, 0, RESET_MIN_NS, 0, 0, 0);
    crossing_id = 0;
    compare_mode = COMPARE_NONE;

    // Check the cut read byte by byte
    ring_wait(floor_id, epoch, aborted, status, data);
    want = cut_read_data(CUT_FLOOR, after_byte);
    if (aborted || status != ST_DONE || data !== want)
      fail($sformatf("read cut %0d: MIN_FLOOR read returned status %b, bytes 5 to 2 %h, expected done and %h",
                     number, status, data, want));

    // Check the read behind it, whose header comes at edge 6 - after_byte of the reset: done at the second, failed from the third
    ring_wait(threshold_id, epoch, aborted, status, data);
    header_edge = 6 - after_byte;
    want_status = ST_FAILED;
    header_result = "failed";
    if (header_edge <= 2) begin
      want_status = ST_DONE;
      header_result = "done";
    end
    if (aborted || status != want_status || data !== CUT_SENT)
      fail($sformatf("read cut %0d: THRESHOLD read with its header at edge %0d returned status %b, bytes 5 to 2 %h, %s",
                     number, header_edge, status, data, {"expected ", header_result, " and the bytes unchanged"}));
    $display("read cut %0d: MIN_FLOOR bytes 5 to 2 %h, THRESHOLD read %s at edge %0d with its data unchanged",
             number, want, header_result, header_edge);

    // Check that both copies were cleared
    wait_core_ready();
    plan(CMD_READ, MIN_FLOOR, 32'd16, 1);
    plan(CMD_READ, THRESHOLD, 32'd64, 1);
    run_register_plan();
  endtask

  task automatic read_cuts();
    for (int number = 0; number < READ_CUTS; number++)
      read_cut(number, 1 + number % 4, number >= READ_CUTS / 2, number % 5);
    $display("read cuts passed: %0d reads, rst_n after byte 1 to 4, early and late in the ring_clk cycle", READ_CUTS);
  endtask


  // Programs

  task automatic program_cases();
    string name;
    int start;
    if (case_list.len() == 0) fail("no +cases= given");
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list.getc(i) == ":") begin
        name = case_list.substr(start, i - 1);
        if (name.len() > 0) run_case(name, 8.0 * RING_PERIOD);
        start = i + 1;
      end
    end
    if (workload) begin
      workload_check();
      $display("FIGURE hop_cycles %0d", int'($ceil(hop_cycles)));
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
  endtask

  // Check that the paced hops ran at the sustained rate, unhindered, and each found the engine idle
  task automatic workload_check();
    real spacing;
    real rate;
    if (hop_cycles < 0.0) fail("workload: the back-to-back window was never closed");
    if (pace_hops < 2) fail($sformatf("workload: %0d paced hops, need at least 2", pace_hops));
    spacing = real'(pace_last_tlast - pace_first_tlast) / real'(pace_hops - 1);
    rate = real'(128 * 1000) / (spacing * clk_period);
    $display("paced input: %0d hops, %.4f Msps over all carriers, %.1f cycles a hop, at least %0d between hops",
             pace_hops, rate, spacing, pace_min_spacing);
    $display("latency: %0d paced hops gave a descriptor, %0d to %0d cycles", latency_samples, latency_best,
             latency_worst);

    // Allow 0.1% because each sample time is rounded down to a whole cycle
    if (rate < SUSTAINED_MSPS * 0.999)
      fail($sformatf("workload: the paced input ran at %.4f Msps, below the sustained %.1f Msps", rate, SUSTAINED_MSPS));
    if (pace_held > 0) fail($sformatf("workload: hop_tready held the paced input back in %0d cycles", pace_held));

    // A paced hop finds the engine idle when the hop before it did and started at most
    // START_DELAY_MAX cycles after its last transfer, one engine period before this hop's last transfer
    if (!pace_idle_start) fail("workload: the first paced hop follows other hops too closely to find the engine idle");
    if (pace_min_spacing < longint'($ceil(hop_cycles)) + START_DELAY_MAX)
      fail($sformatf("workload: paced hops %0d cycles apart can meet a busy engine, whose hop period is %.1f cycles",
                     pace_min_spacing, hop_cycles));
    if (latency_ready_low) fail("workload: desc_tready was low while paced hops were timed");
    if (latency_carriers != pace_carriers)
      fail($sformatf("workload: paced hops on carriers %b, latency measured on %b", pace_carriers, latency_carriers));
  endtask

  task automatic program_reset_traffic();
    real length;
    int earliest;
    int latest;
    base_first_pass(8.0 * RING_PERIOD);

    // Alternate between the hops, in the first 9,000 cycles after the replay reaches them,
    // and the register writes and preamble load before them
    for (int n = 0; n < scenario_count; n++) begin
      earliest = (n % 2 == 0) ? base_hop_offset + 100 : 100;
      latest = (n % 2 == 0) ? base_hop_offset + 9000 : base_hop_offset - 100;
      length = RESET_MIN_NS + real'(draw(RANDOM_SCENARIO, 400));
      traffic_reset(1, 0, length, earliest, latest, $sformatf("rst_n alone %0d", n));
      length = RESET_MIN_NS + real'(draw(RANDOM_SCENARIO, 400));
      traffic_reset(0, 1, length, earliest, latest, $sformatf("ring_rst_n alone %0d", n));
      length = RESET_MIN_NS + real'(draw(RANDOM_SCENARIO, 400));
      traffic_reset(1, 1, length, earliest, latest, $sformatf("both resets %0d", n));
    end
    read_cuts();
  endtask

  task automatic program_reset_min();
    base_first_pass(RESET_MIN_NS);
    traffic_reset(1, 0, RESET_MIN_NS, base_hop_offset + 100, base_hop_offset + 9000, "rst_n alone at minimum length");
    traffic_reset(0, 1, RESET_MIN_NS, base_hop_offset + 100, base_hop_offset + 9000, "ring_rst_n alone at minimum length");
    traffic_reset(1, 1, RESET_MIN_NS, 100, base_hop_offset - 100, "both resets at minimum length");
  endtask

  task automatic program_reset_crossing();
    bit core;
    bit ring;
    bit preamble;
    core = (reset_kind == "core" || reset_kind == "both");
    ring = (reset_kind == "ring" || reset_kind == "both");
    preamble = (crossing_kind == "preamble");
    if (!core && !ring) fail($sformatf("+reset=%s is not core, ring or both", reset_kind));
    if (preamble) begin
      expect_alt_count = load_case("reset_base_alt", 1);
    end
    base_first_pass(8.0 * RING_PERIOD);
    if (preamble) find_alt_word();
    for (int offset = sweep_from; offset <= sweep_to; offset++) begin
      $display("crossing %0d: %s reset %0d clk cycles after the %s write's last byte", offset, reset_kind, offset, crossing_kind);
      crossing_reset(core, ring, preamble, offset);
    end
  endtask

  // Main

  initial begin
    real power_up_ns;

    // Assert both resets with an edge, so that asynchronous clears act before the first clock edge
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", scenario_count));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("kind=%s", crossing_kind));
    void'($value$plusargs("from=%d", sweep_from));
    void'($value$plusargs("to=%d", sweep_to));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("paced_ksps=%d", paced_ksps));
    for (int i = 0; i < 5; i++) random_state[i] = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) * 8 + longint'(i) + 1);

    $display("test %s, seed %0d, clk %.3f ns, ring_clk %.1f ns, cases from %s", test_name, seed, clk_period, RING_PERIOD,
             case_dir);

    // Hold the power-up reset, at its minimum length for the reset_min run
    power_up_ns = (test_name == "reset_min") ? RESET_MIN_NS : 8.0 * RING_PERIOD;
    ring_release_ps = longint'(power_up_ns * 1000.0);
    ring_release_planned = 1;

    // Judge nothing before the reset has reached every register
    repeat (2) @(posedge ring_clk);
    checks_on = 1;
    #(power_up_ns - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_release_planned = 0;
    wait_core_ready();
    fresh = 1;

    case (test_name)
      "cases": program_cases();
      "workload": program_cases();
      "reset_traffic": program_reset_traffic();
      "reset_min": program_reset_min();
      "reset_crossing": program_reset_crossing();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase

    $display("%0d hops sent, %0d cycles", hops_sent, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
