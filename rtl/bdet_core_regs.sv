// Core register copy and preamble writes

module bdet_core_regs #(
  parameter CARRIERS = 8
) (
  input  logic                clk,
  input  logic                link_rst_n,
  input  logic                scan_en,
  input  logic                fifo_read_valid,
  input  logic [40:0]         fifo_read_data,
  output logic                fifo_read_pop,
  output logic [CARRIERS-1:0] cfg_carrier_en,
  output logic [7:0]          cfg_threshold,
  output logic [7:0]          cfg_peak_mean,
  output logic [15:0]         cfg_min_floor,
  output logic [4:0]          cfg_span,
  output logic                cfg_pre_update,
  output logic                pre_wr_valid,
  output logic [7:0]          pre_wr_addr,
  output logic [31:0]         pre_wr_data,
  input  logic                pre_wr_ready
);

  logic        entry_valid;
  logic        entry_preamble;
  logic [7:0]  entry_address;
  logic [31:0] entry_data;
  logic        entry_load;
  logic        entry_clock;
  logic        applied;

  // Take the oldest FIFO word into the holding register
  // The word stays in the FIFO until it is applied, so an empty FIFO means every write is applied.
  assign entry_load = !entry_valid && fifo_read_valid;

  bdet_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_load),
    .scan_en   (scan_en),
    .gated_clk (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_preamble <= fifo_read_data[40];
    entry_address <= fifo_read_data[39:32];
    entry_data <= fifo_read_data[31:0];
  end

  // Apply a register write at once and a preamble write when accepted
  assign applied = entry_valid && (!entry_preamble || pre_wr_ready);
  assign fifo_read_pop = applied;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      entry_valid <= 1'b0;
    end else if (entry_load) begin
      entry_valid <= 1'b1;
    end else if (applied) begin
      entry_valid <= 1'b0;
    end
  end

  // Present preamble writes
  assign pre_wr_valid = entry_valid && entry_preamble;
  assign pre_wr_addr = entry_address;
  assign pre_wr_data = entry_data;

  // Keep the core register copy
  bdet_register_copy #(.CARRIERS(CARRIERS)) u_registers (
    .clk            (clk),
    .rst_n          (link_rst_n),
    .scan_en        (scan_en),
    .write_enable   (entry_valid && !entry_preamble),
    .write_address  (entry_address),
    .write_data     (entry_data[15:0]),
    .carrier_enable (cfg_carrier_en),
    .threshold      (cfg_threshold),
    .peak_mean      (cfg_peak_mean),
    .min_floor      (cfg_min_floor),
    .span           (cfg_span),
    .pre_update     (cfg_pre_update)
  );

endmodule
