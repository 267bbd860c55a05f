// Window feeder

module bdet_feeder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic               start_slot,
  input  logic [2:0]         start_carrier,
  input  logic               start_history_valid,

  output logic               hop_read_en,
  output logic [7:0]         hop_read_addr,
  input  logic [31:0]        hop_read_data,
  output logic               hop_read_done,

  output logic               out_valid,
  output logic [7:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam READ_LATENCY = 3;

  logic        active;
  logic [7:0]  sample;
  logic        slot;
  logic [1:0]  row;
  logic        bank;
  logic        history_valid;

  logic        history_read;
  logic        new_half;

  logic [READ_LATENCY-1:0] pipe_valid;
  logic [7:0]              pipe_index [READ_LATENCY];

  logic        data_new_half;
  logic [31:0] history_data;
  logic [31:0] hist0_rdata;
  logic [31:0] hist1_rdata;
  logic [31:0] sample_word;

  logic        write_history;
  logic        hist0_en;
  logic        hist1_en;
  logic [8:0]  history_addr;

  logic        window_enable;
  logic        window_clock;
  logic        output_enable;
  logic        output_clock;

  // Gate the window registers from the start to the last read return
  // The enable takes start straight from the sequencer's decode, because the
  // hop context loads on that edge.
  assign window_enable = start || active || (pipe_valid != '0);

  bdet_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  // Gate the output registers while a sample leaves
  assign output_enable = pipe_valid[READ_LATENCY-1] || out_valid;

  bdet_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  // Latch the hop and step through its 256 samples
  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sample <= '0;
    end else if (start) begin
      active <= 1'b1;
      sample <= '0;
    end else if (active) begin
      sample <= sample + 8'd1;
      if (sample == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge window_clock) begin
    if (start) begin
      slot <= start_slot;
      row <= start_carrier[1:0];
      bank <= start_carrier[2];
      history_valid <= start_history_valid;
    end
  end

  // Read the old half from history and the new half from the hop buffer
  assign new_half = sample[7];
  assign history_read = active && !new_half && history_valid;

  assign hop_read_en = active && new_half;
  assign hop_read_addr = {slot, sample[6:0]};
  assign hop_read_done = active && (sample == 8'd255);

  // Track each request until its data returns
  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], active};
    end
  end

  always_ff @(posedge window_clock) begin
    pipe_index[0] <= sample;
    for (int i = 1; i < READ_LATENCY; i++) begin
      pipe_index[i] <= pipe_index[i-1];
    end
  end

  // Select the sample, zero for an old half without history
  assign data_new_half = pipe_index[READ_LATENCY-1][7];
  assign history_data = bank ? hist1_rdata : hist0_rdata;

  always_comb begin
    if (data_new_half) begin
      sample_word = hop_read_data;
    end else if (history_valid) begin
      sample_word = history_data;
    end else begin
      sample_word = '0;
    end
  end

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pipe_valid[READ_LATENCY-1];
    end
  end

  // Hold the last sample between windows
  // The engine takes these only with out_valid, and the history only with a write.
  always_ff @(posedge output_clock) begin
    out_index <= pipe_index[READ_LATENCY-1];
    out_re <= sample_word[15:0];
    out_im <= sample_word[31:16];
  end

  // Write the new half over the carrier's history as it leaves
  // The last history read goes out five cycles before the first write, so the single port is never shared.
  assign write_history = out_valid && out_index[7];
  assign history_addr = write_history ? {row, out_index[6:0]} : {row, sample[6:0]};
  assign hist0_en = (write_history || history_read) && !bank;
  assign hist1_en = (write_history || history_read) && bank;

  bdet_sram512 #(
    .DUAL (0)
  ) u_hist0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (hist0_en),
    .p0_we    (write_history),
    .p0_wmask (4'hF),
    .p0_addr  (history_addr),
    .p0_wdata ({out_im, out_re}),
    .p0_rdata (hist0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  bdet_sram512 #(
    .DUAL (0)
  ) u_hist1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (hist1_en),
    .p0_we    (write_history),
    .p0_wmask (4'hF),
    .p0_addr  (history_addr),
    .p0_wdata ({out_im, out_re}),
    .p0_rdata (hist1_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  // Check the history port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_history && history_read))
        else $error("bdet_feeder: history read and write in one cycle");
      assert (!(start && active))
        else $error("bdet_feeder: hop started while a window is streaming");
    end
  end

  // Check the gate enables
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (window_enable || !(start || active || (pipe_valid != '0)))
        else $error("bdet_feeder: window gate closed while a window starts, streams or returns");
      assert (!window_enable || start || active || (pipe_valid != '0))
        else $error("bdet_feeder: window gate open with no window starting, streaming or returning");
      assert (output_enable || !(pipe_valid[READ_LATENCY-1] || out_valid))
        else $error("bdet_feeder: output gate closed while a sample enters or leaves the output registers");
      assert (!output_enable || pipe_valid[READ_LATENCY-1] || out_valid)
        else $error("bdet_feeder: output gate open with no sample leaving");
      assert (!$past(hist0_en && !write_history, READ_LATENCY) || (pipe_valid[READ_LATENCY-1] && !data_new_half && history_valid && !bank))
        else $error("bdet_feeder: history 0 read whose data is not used");
      assert (!$past(hist1_en && !write_history, READ_LATENCY) || (pipe_valid[READ_LATENCY-1] && !data_new_half && history_valid && bank))
        else $error("bdet_feeder: history 1 read whose data is not used");
    end
  end

  // Check that each gated clock rises only with its enable or scan_en
  always_ff @(posedge window_clock) begin
    assert (!rst_n || window_enable || scan_en)
      else $error("bdet_feeder: window clock rose with its gate closed");
  end

  always_ff @(posedge output_clock) begin
    assert (!rst_n || output_enable || scan_en)
      else $error("bdet_feeder: output clock rose with its gate closed");
  end

endmodule
