// Register write crossing FIFO

module bdet_cdc_fifo #(
  parameter WIDTH = 41
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_empty,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int DEPTH = 4;

  logic [2:0]       write_binary;
  logic [2:0]       write_binary_next;
  logic [2:0]       write_gray;
  logic [2:0]       write_gray_synced;
  logic [2:0]       read_binary;
  logic [2:0]       read_binary_next;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_synced;
  logic [WIDTH-1:0] entry_words [DEPTH];

  // Compare pointers in the write domain
  assign write_full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
  assign write_empty = write_gray == read_gray_synced;
  assign write_binary_next = write_binary + 3'd1;

  // Check that the users respect the FIFO state
  // The ring node writes only into an entry that it reserved at the header, and the core pops
  // only the entry that it holds, so neither side checks again.
  assert property (@(posedge write_clk) disable iff (!write_rst_n) !(write_valid && write_full))
    else $error("bdet_cdc_fifo: write into a full FIFO");

  assert property (@(posedge read_clk) disable iff (!read_rst_n) !(read_pop && !read_valid))
    else $error("bdet_cdc_fifo: pop from an empty FIFO");

  // Advance the write pointer
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_valid) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store entries without reset
  // A reset of either side leaves the words alone, so a word in flight is never torn.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] word;

    bdet_clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (write_valid && (write_binary[1:0] == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
    end

    assign entry_words[entry] = word;
  end

  // Synchronize the pointers
  bdet_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  bdet_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Compare pointers in the read domain
  assign read_valid = read_gray != write_gray_synced;
  assign read_binary_next = read_binary + 3'd1;
  assign read_data = entry_words[read_binary[1:0]];

  // Advance the read pointer
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
