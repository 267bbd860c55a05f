// Sequencer

module bdet_seq #(
  parameter CARRIERS = 8,
  parameter FEED_LATENCY = 5,
  parameter MUL_LATENCY = 7,
  parameter FIFO_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [CARRIERS-1:0] cfg_carrier_en,
  input  logic [7:0]          cfg_threshold,
  input  logic [7:0]          cfg_peak_mean,
  input  logic [15:0]         cfg_min_floor,
  input  logic [4:0]          cfg_span,
  input  logic                cfg_pre_update,
  input  logic                pre_wr_applied,

  input  logic                head_waiting,
  input  logic [3:0]          head_carrier,
  output logic                head_start,
  output logic                head_discard,
  input  logic                drop_valid,
  input  logic [3:0]          drop_carrier,

  output logic                feed_start,
  output logic                feed_history_valid,

  input  logic                fft_out_valid,
  input  logic                fft_out_inverse,
  input  logic [7:0]          fft_out_index,

  output logic                mul_valid,
  output logic [7:0]          mul_index,
  output logic [7:0]          mul_offset,
  output logic [4:0]          mul_user,

  input  logic [2:0]          desc_count,

  input  logic                ctx_select,
  output logic [3:0]          ctx_carrier,
  output logic [8:0]          ctx_hop_number,
  output logic                ctx_eligible,
  output logic [7:0]          ctx_threshold,
  output logic [7:0]          ctx_peak_mean,
  output logic [15:0]         ctx_min_floor,
  input  logic                hop_decided,
  input  logic                hop_decided_ctx
);

  // Cycles after the last multiply read before a start may be issued, so that
  // the forward frame enters the engine right behind the last inverse sample
  localparam GAP = MUL_LATENCY + 1 - FEED_LATENCY;

  logic                engine_free;
  logic                credit;
  logic                go;
  logic                carrier_enabled;
  logic                next_ctx;
  logic                frame_ctx;
  logic [1:0]          busy;
  logic [2:0]          in_flight;

  logic                forward_wait;
  logic                forward_last;
  logic                reading;
  logic                last_read;
  logic [7:0]          read_index;
  logic signed [3:0]   read_hyp;
  logic [7:0]          read_offset;
  logic [4:0]          frame_span;
  logic [3:0]          drain;

  logic [CARRIERS-1:0] history_valid;
  logic [CARRIERS-1:0] drop_mask;
  logic                start_history_valid;
  logic [8:0]          hop_number [CARRIERS];
  logic [8:0]          start_hop_number;
  logic                number_clk;
  logic                running;

  logic [3:0]          context_carrier [2];
  logic [8:0]          context_hop_number [2];
  logic                context_history_valid [2];
  logic [7:0]          context_threshold [2];
  logic [7:0]          context_peak_mean [2];
  logic [15:0]         context_min_floor [2];
  logic [4:0]          context_span [2];
  logic [1:0]          context_clk;
  logic [1:0]          tainted;
  logic [1:0]          taint_open;
  logic                taint_event;

  // Start the head hop when the engine, a descriptor entry and a context are free
  always_comb begin
    carrier_enabled = 1'b0;
    start_history_valid = 1'b0;
    start_hop_number = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (head_carrier == 4'(c)) begin
        carrier_enabled = cfg_carrier_en[c];
        start_history_valid = history_valid[c] && !drop_mask[c];
        start_hop_number = hop_number[c];
      end
    end
  end

  assign engine_free = !forward_wait && !reading && (drain == 4'd0);
  assign in_flight = {2'b00, busy[0]} + {2'b00, busy[1]};
  assign credit = (desc_count + in_flight) < FIFO_DEPTH;
  assign go = head_waiting && engine_free && credit && !busy[next_ctx];

  // A carrier disabled since its hop arrived loses the hop here
  assign head_start = go && carrier_enabled;
  assign head_discard = go && !carrier_enabled;

  assign feed_start = head_start;
  assign feed_history_valid = start_history_valid;

  // Hand out contexts in turn and hold each until its hop is decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_ctx <= 1'b0;
      frame_ctx <= 1'b0;
    end else if (head_start) begin
      next_ctx <= !next_ctx;
      frame_ctx <= next_ctx;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (head_start && (next_ctx == 1'(i))) begin
          busy[i] <= 1'b1;
        end else if (hop_decided && (hop_decided_ctx == 1'(i))) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  // Wait for the forward spectrum, then read it for the 15 inverse frames
  assign forward_last = forward_wait && fft_out_valid && !fft_out_inverse && (fft_out_index == 8'd255);
  assign last_read = reading && (read_index == 8'd255) && (read_hyp == 4'sd7);
  assign frame_span = context_span[frame_ctx];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_wait <= 1'b0;
      reading <= 1'b0;
      read_index <= '0;
      read_hyp <= '0;
      read_offset <= '0;
      drain <= '0;
    end else begin
      if (head_start) begin
        forward_wait <= 1'b1;
      end else if (forward_last) begin
        forward_wait <= 1'b0;
      end

      if (forward_last) begin
        reading <= 1'b1;
        read_index <= '0;
        read_hyp <= -4'sd7;
        read_offset <= {3'b000, frame_span} - {frame_span, 3'b000};
      end else if (reading) begin
        read_index <= read_index + 8'd1;
        if (read_index == 8'd255) begin
          read_hyp <= read_hyp + 4'sd1;
          read_offset <= read_offset + {3'b000, frame_span};
          if (read_hyp == 4'sd7) begin
            reading <= 1'b0;
          end
        end
      end

      if (last_read) begin
        drain <= 4'(GAP - 1);
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  assign mul_valid = reading;
  assign mul_index = read_index;
  assign mul_offset = read_offset;
  assign mul_user = {frame_ctx, read_hyp};

  // Per-carrier history valid
  // A malformed hop clears its carrier even with a hop of that carrier still
  // waiting, which then starts without history. The drop arrives a cycle after
  // hop_tlast, so a start in that cycle takes it into account and then sets the
  // bit again, as if the clear had come with hop_tlast.
  always_comb begin
    drop_mask = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (drop_valid && (drop_carrier == 4'(c))) begin
        drop_mask[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (!cfg_carrier_en[c]) begin
          history_valid[c] <= 1'b0;
        end else if (head_start && (head_carrier == 4'(c))) begin
          history_valid[c] <= 1'b1;
        end else if (drop_mask[c]) begin
          history_valid[c] <= 1'b0;
        end
      end
    end
  end

  // Per-carrier hop numbers
  // The gate stays open while the core is in reset, so that the bank sees clock
  // edges under reset and a simulation that starts inside the reset clears it too.
  // Once running, the bank is clocked only by a start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  bdet_clock_gate u_number_gate (
    .clk       (clk),
    .enable    (head_start || !running),
    .scan_en   (scan_en),
    .gated_clk (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        hop_number[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (running && (head_carrier == 4'(c))) begin
          hop_number[c] <= hop_number[c] + 9'd1;
        end
      end
    end
  end

  // Latch the hop and its settings in its context
  for (genvar i = 0; i < 2; i++) begin : g_context
    logic [3:0]  carrier;
    logic [8:0]  number;
    logic        valid_history;
    logic [7:0]  threshold;
    logic [7:0]  peak_mean;
    logic [15:0] min_floor;
    logic [4:0]  span;

    bdet_clock_gate u_context_gate (
      .clk       (clk),
      .enable    (head_start && (next_ctx == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (context_clk[i])
    );

    always_ff @(posedge context_clk[i]) begin
      carrier <= head_carrier;
      number <= start_hop_number;
      valid_history <= start_history_valid;
      threshold <= cfg_threshold;
      peak_mean <= cfg_peak_mean;
      min_floor <= cfg_min_floor;
      span <= cfg_span;
    end

    assign context_carrier[i] = carrier;
    assign context_hop_number[i] = number;
    assign context_history_valid[i] = valid_history;
    assign context_threshold[i] = threshold;
    assign context_peak_mean[i] = peak_mean;
    assign context_min_floor[i] = min_floor;
    assign context_span[i] = span;
  end

  // Taint a hop on any preamble change from its start to its last preamble read
  assign taint_event = cfg_pre_update || pre_wr_applied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tainted <= '0;
      taint_open <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (head_start && (next_ctx == 1'(i))) begin
          tainted[i] <= taint_event;
          taint_open[i] <= 1'b1;
        end else if (taint_open[i]) begin
          if (taint_event) begin
            tainted[i] <= 1'b1;
          end
          if (last_read && (frame_ctx == 1'(i))) begin
            taint_open[i] <= 1'b0;
          end
        end
      end
    end
  end

  // Show the context that refine asks for
  assign ctx_carrier = context_carrier[ctx_select];
  assign ctx_hop_number = context_hop_number[ctx_select];
  assign ctx_eligible = context_history_valid[ctx_select] && !tainted[ctx_select];
  assign ctx_threshold = context_threshold[ctx_select];
  assign ctx_peak_mean = context_peak_mean[ctx_select];
  assign ctx_min_floor = context_min_floor[ctx_select];

  // Check the schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (GAP >= 1)
        else $error("bdet_seq: the multiply latency leaves no room for the feeder");
      assert (!(head_start && (head_carrier >= CARRIERS)))
        else $error("bdet_seq: hop started on carrier %0d", head_carrier);
      assert (!(hop_decided && !busy[hop_decided_ctx]))
        else $error("bdet_seq: hop decided on an idle context");
      assert (!(forward_last && reading))
        else $error("bdet_seq: forward frame ended during inverse reads");
    end
  end

endmodule
