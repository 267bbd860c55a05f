// Burst detector top

module bdet #(
  parameter CARRIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] hop_tdata,
  input  logic [3:0]  hop_tuser,
  input  logic        hop_tlast,
  input  logic        hop_tvalid,
  output logic        hop_tready,

  output logic [63:0] desc_tdata,
  output logic        desc_tvalid,
  input  logic        desc_tready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Engine tag: {hop context, hypothesis}
  localparam USER_W = 5;

  // Cycles from a feeder start to its first sample at the engine, and from a
  // multiply read to its product at the engine
  localparam CMUL_LATENCY = 2;
  localparam FEED_LATENCY = 5;
  localparam MUL_LATENCY = 5 + CMUL_LATENCY;

  localparam FIFO_WIDTH = 41;

  // Resets
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic link_rst_core_n;
  logic link_rst_ring_n;

  // Register ring and settings
  logic                  fifo_write_valid;
  logic [FIFO_WIDTH-1:0] fifo_write_data;
  logic                  fifo_full;
  logic                  fifo_empty;
  logic                  fifo_read_valid;
  logic [FIFO_WIDTH-1:0] fifo_read_data;
  logic                  fifo_read_pop;
  logic [CARRIERS-1:0]   cfg_carrier_en;
  logic [7:0]            cfg_threshold;
  logic [7:0]            cfg_peak_mean;
  logic [15:0]           cfg_min_floor;
  logic [4:0]            cfg_span;
  logic                  cfg_pre_update;
  logic                  pre_wr_valid;
  logic [7:0]            pre_wr_addr;
  logic [31:0]           pre_wr_data;
  logic                  pre_wr_ready;
  logic                  pre_wr_applied;

  // Hop queue
  logic                  head_waiting;
  logic                  head_slot;
  logic [3:0]            head_carrier;
  logic                  head_start;
  logic                  head_discard;
  logic                  drop_valid;
  logic [3:0]            drop_carrier;
  logic                  hop_read_en;
  logic [7:0]            hop_read_addr;
  logic [31:0]           hop_read_data;
  logic                  hop_read_done;

  // Forward frames
  logic                  feed_start;
  logic                  feed_history_valid;
  logic                  feed_valid;
  logic [7:0]            feed_index;
  logic signed [15:0]    feed_re;
  logic signed [15:0]    feed_im;

  // Inverse frames
  logic                  mul_valid;
  logic [7:0]            mul_index;
  logic [7:0]            mul_offset;
  logic [4:0]            mul_user;
  logic                  spectrum_read_en;
  logic [7:0]            spectrum_read_addr;
  logic [31:0]           spectrum_read_data;
  logic                  product_valid;
  logic [7:0]            product_index;
  logic [USER_W-1:0]     product_user;
  logic signed [15:0]    product_re;
  logic signed [15:0]    product_im;

  // Engine
  logic                  fft_in_valid;
  logic                  fft_in_inverse;
  logic [7:0]            fft_in_index;
  logic [USER_W-1:0]     fft_in_user;
  logic signed [15:0]    fft_in_re;
  logic signed [15:0]    fft_in_im;
  logic                  fft_out_valid;
  logic                  fft_out_inverse;
  logic [7:0]            fft_out_index;
  logic [USER_W-1:0]     fft_out_user;
  logic signed [15:0]    fft_out_re;
  logic signed [15:0]    fft_out_im;

  // Map and decision
  logic                  map_done;
  logic                  map_ctx;
  logic [15:0]           peak_mag;
  logic signed [3:0]     peak_hyp;
  logic [6:0]            peak_delay;
  logic signed [12:0]    peak_re;
  logic signed [12:0]    peak_im;
  logic [15:0]           map_mean;
  logic                  map_rd_valid;
  logic [10:0]           map_rd_index;
  logic                  map_rd_mag_valid;
  logic [15:0]           map_rd_mag;
  logic                  ctx_select;
  logic [3:0]            ctx_carrier;
  logic [8:0]            ctx_hop_number;
  logic                  ctx_eligible;
  logic [7:0]            ctx_threshold;
  logic [7:0]            ctx_peak_mean;
  logic [15:0]           ctx_min_floor;
  logic                  desc_push;
  logic [63:0]           desc_data;
  logic                  hop_decided;
  logic                  hop_decided_ctx;
  logic [2:0]            desc_count;

  // Synchronize the resets
  // The link reset clears both register copies and the crossing FIFO. Each domain takes its own
  // port reset at once and the other port reset at its own clock edges.
  bdet_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  bdet_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_rst_sync_n)
  );

  bdet_link_reset_sync u_link_reset_core (
    .clk         (clk),
    .own_rst_n   (rst_n),
    .other_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (link_rst_core_n)
  );

  bdet_link_reset_sync u_link_reset_ring (
    .clk         (ring_clk),
    .own_rst_n   (ring_rst_n),
    .other_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (link_rst_ring_n)
  );

  // Register ring
  bdet_ring_node #(
    .CARRIERS (CARRIERS)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .link_rst_n       (link_rst_ring_n),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .fifo_write_valid (fifo_write_valid),
    .fifo_write_data  (fifo_write_data),
    .fifo_full        (fifo_full),
    .fifo_empty       (fifo_empty)
  );

  bdet_cdc_fifo #(
    .WIDTH (FIFO_WIDTH)
  ) u_ring_fifo (
    .write_clk   (ring_clk),
    .write_rst_n (link_rst_ring_n),
    .scan_en     (scan_en),
    .write_valid (fifo_write_valid),
    .write_data  (fifo_write_data),
    .write_full  (fifo_full),
    .write_empty (fifo_empty),
    .read_clk    (clk),
    .read_rst_n  (link_rst_core_n),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read_pop    (fifo_read_pop)
  );

  bdet_core_regs #(
    .CARRIERS (CARRIERS)
  ) u_core_regs (
    .clk             (clk),
    .link_rst_n      (link_rst_core_n),
    .scan_en         (scan_en),
    .fifo_read_valid (fifo_read_valid),
    .fifo_read_data  (fifo_read_data),
    .fifo_read_pop   (fifo_read_pop),
    .cfg_carrier_en  (cfg_carrier_en),
    .cfg_threshold   (cfg_threshold),
    .cfg_peak_mean   (cfg_peak_mean),
    .cfg_min_floor   (cfg_min_floor),
    .cfg_span        (cfg_span),
    .cfg_pre_update  (cfg_pre_update),
    .pre_wr_valid    (pre_wr_valid),
    .pre_wr_addr     (pre_wr_addr),
    .pre_wr_data     (pre_wr_data),
    .pre_wr_ready    (pre_wr_ready)
  );

  assign pre_wr_applied = pre_wr_valid && pre_wr_ready;

  // Hop input and sequencer
  bdet_hop_input #(
    .CARRIERS (CARRIERS)
  ) u_hop_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hop_tdata    (hop_tdata),
    .hop_tuser    (hop_tuser),
    .hop_tlast    (hop_tlast),
    .hop_tvalid   (hop_tvalid),
    .hop_tready   (hop_tready),
    .carrier_en   (cfg_carrier_en),
    .head_waiting (head_waiting),
    .head_slot    (head_slot),
    .head_carrier (head_carrier),
    .head_start   (head_start),
    .head_discard (head_discard),
    .read_en      (hop_read_en),
    .read_addr    (hop_read_addr),
    .read_data    (hop_read_data),
    .read_done    (hop_read_done),
    .drop_valid   (drop_valid),
    .drop_carrier (drop_carrier)
  );

  bdet_seq #(
    .CARRIERS     (CARRIERS),
    .FEED_LATENCY (FEED_LATENCY),
    .MUL_LATENCY  (MUL_LATENCY)
  ) u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_carrier_en     (cfg_carrier_en),
    .cfg_threshold      (cfg_threshold),
    .cfg_peak_mean      (cfg_peak_mean),
    .cfg_min_floor      (cfg_min_floor),
    .cfg_span           (cfg_span),
    .cfg_pre_update     (cfg_pre_update),
    .pre_wr_applied     (pre_wr_applied),
    .head_waiting       (head_waiting),
    .head_carrier       (head_carrier),
    .head_start         (head_start),
    .head_discard       (head_discard),
    .drop_valid         (drop_valid),
    .drop_carrier       (drop_carrier),
    .feed_start         (feed_start),
    .feed_history_valid (feed_history_valid),
    .fft_out_valid      (fft_out_valid),
    .fft_out_inverse    (fft_out_inverse),
    .fft_out_index      (fft_out_index),
    .mul_valid          (mul_valid),
    .mul_index          (mul_index),
    .mul_offset         (mul_offset),
    .mul_user           (mul_user),
    .desc_count         (desc_count),
    .ctx_select         (ctx_select),
    .ctx_carrier        (ctx_carrier),
    .ctx_hop_number     (ctx_hop_number),
    .ctx_eligible       (ctx_eligible),
    .ctx_threshold      (ctx_threshold),
    .ctx_peak_mean      (ctx_peak_mean),
    .ctx_min_floor      (ctx_min_floor),
    .hop_decided        (hop_decided),
    .hop_decided_ctx    (hop_decided_ctx)
  );

  // Forward frames
  bdet_feeder u_feeder (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .start               (feed_start),
    .start_slot          (head_slot),
    .start_carrier       (head_carrier[2:0]),
    .start_history_valid (feed_history_valid),
    .hop_read_en         (hop_read_en),
    .hop_read_addr       (hop_read_addr),
    .hop_read_data       (hop_read_data),
    .hop_read_done       (hop_read_done),
    .out_valid           (feed_valid),
    .out_index           (feed_index),
    .out_re              (feed_re),
    .out_im              (feed_im)
  );

  // Inverse frames
  bdet_spectrum u_spectrum (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fft_valid   (fft_out_valid),
    .fft_inverse (fft_out_inverse),
    .fft_index   (fft_out_index),
    .fft_re      (fft_out_re),
    .fft_im      (fft_out_im),
    .read_en     (spectrum_read_en),
    .read_addr   (spectrum_read_addr),
    .read_data   (spectrum_read_data)
  );

  bdet_specmul #(
    .CMUL_LATENCY (CMUL_LATENCY)
  ) u_specmul (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .mul_valid          (mul_valid),
    .mul_index          (mul_index),
    .mul_offset         (mul_offset),
    .mul_user           (mul_user),
    .spectrum_read_en   (spectrum_read_en),
    .spectrum_read_addr (spectrum_read_addr),
    .spectrum_read_data (spectrum_read_data),
    .pre_wr_valid       (pre_wr_valid),
    .pre_wr_addr        (pre_wr_addr),
    .pre_wr_data        (pre_wr_data),
    .pre_wr_ready       (pre_wr_ready),
    .out_valid          (product_valid),
    .out_index          (product_index),
    .out_user           (product_user),
    .out_re             (product_re),
    .out_im             (product_im)
  );

  // Engine input, forward frames from the feeder and inverse frames from the multiply
  assign fft_in_valid = feed_valid || product_valid;
  assign fft_in_inverse = !feed_valid;
  assign fft_in_index = feed_valid ? feed_index : product_index;
  assign fft_in_user = feed_valid ? 5'b00000 : product_user;
  assign fft_in_re = feed_valid ? feed_re : product_re;
  assign fft_in_im = feed_valid ? feed_im : product_im;

  bdet_fft #(
    .USER_W (USER_W)
  ) u_fft (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (fft_in_valid),
    .in_inverse  (fft_in_inverse),
    .in_index    (fft_in_index),
    .in_user     (fft_in_user),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .out_valid   (fft_out_valid),
    .out_inverse (fft_out_inverse),
    .out_index   (fft_out_index),
    .out_user    (fft_out_user),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im)
  );

  // Map, peak and decision
  bdet_map #(
    .USER_W (USER_W)
  ) u_map (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (fft_out_valid),
    .in_inverse   (fft_out_inverse),
    .in_index     (fft_out_index),
    .in_user      (fft_out_user),
    .in_re        (fft_out_re),
    .in_im        (fft_out_im),
    .map_done     (map_done),
    .map_ctx      (map_ctx),
    .peak_mag     (peak_mag),
    .peak_hyp     (peak_hyp),
    .peak_delay   (peak_delay),
    .peak_re      (peak_re),
    .peak_im      (peak_im),
    .map_mean     (map_mean),
    .rd_valid     (map_rd_valid),
    .rd_index     (map_rd_index),
    .rd_mag_valid (map_rd_mag_valid),
    .rd_mag       (map_rd_mag)
  );

  bdet_refine #(
    .CARRIERS (CARRIERS)
  ) u_refine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .map_done         (map_done),
    .map_ctx          (map_ctx),
    .peak_mag         (peak_mag),
    .peak_hyp         (peak_hyp),
    .peak_delay       (peak_delay),
    .peak_re          (peak_re),
    .peak_im          (peak_im),
    .map_mean         (map_mean),
    .rd_valid         (map_rd_valid),
    .rd_index         (map_rd_index),
    .rd_mag_valid     (map_rd_mag_valid),
    .rd_mag           (map_rd_mag),
    .ctx_select       (ctx_select),
    .ctx_carrier      (ctx_carrier),
    .ctx_hop_number   (ctx_hop_number),
    .ctx_eligible     (ctx_eligible),
    .ctx_threshold    (ctx_threshold),
    .ctx_peak_mean    (ctx_peak_mean),
    .ctx_min_floor    (ctx_min_floor),
    .carrier_clear    (~cfg_carrier_en),
    .floor_invalidate (pre_wr_applied || cfg_pre_update),
    .desc_push        (desc_push),
    .desc_data        (desc_data),
    .hop_decided      (hop_decided),
    .hop_decided_ctx  (hop_decided_ctx)
  );

  // Descriptor output
  bdet_desc_out u_desc_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (desc_push),
    .push_data   (desc_data),
    .count       (desc_count),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tready (desc_tready)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = '0;

  // Check that the two frame sources never meet
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(feed_valid && product_valid))
        else $error("bdet: forward and inverse samples at the engine input in one cycle");
    end
  end

endmodule
