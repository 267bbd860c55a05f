// Register ring node

module bdet_ring_node #(
  parameter CARRIERS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        fifo_write_valid,
  output logic [40:0] fifo_write_data,
  input  logic        fifo_full,
  input  logic        fifo_empty
);

  localparam logic [1:0] COMMAND_NONE = 2'b00;
  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ = 2'b10;
  localparam logic [1:0] COMMAND_PREAMBLE = 2'b11;
  localparam logic [1:0] STATUS_OPEN = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_FAILED = 2'b10;
  localparam logic [7:0] ADDRESS_CARRIER_EN = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_PEAK_MEAN = 8'h02;
  localparam logic [7:0] ADDRESS_MIN_FLOOR = 8'h03;
  localparam logic [7:0] ADDRESS_SPAN = 8'h04;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS = 8'h06;

  logic [2:0]          byte_index;
  logic                acting_read;
  logic                acting_write;
  logic                reading;
  logic                writing;
  logic                write_preamble;
  logic [7:0]          address;
  logic [23:0]         data_bytes;
  logic                data_clock;
  logic                header_byte;
  logic                last_byte;
  logic [1:0]          command;
  logic [1:0]          status;
  logic [3:0]          hop_count;
  logic                addressed;
  logic                write_command;
  logic                refused;
  logic [7:0]          header_out;
  logic [31:0]         read_word;
  logic [7:0]          read_byte;
  logic [7:0]          out_byte;
  logic                commit;
  logic [CARRIERS-1:0] carrier_enable;
  logic [7:0]          threshold;
  logic [7:0]          peak_mean;
  logic [15:0]         min_floor;
  logic [4:0]          span;
  logic                pre_update;

  // Decode the header byte
  assign header_byte = byte_index == 3'd0;
  assign last_byte = byte_index == 3'd5;
  assign command = ring_in_data[7:6];
  assign status = ring_in_data[5:4];
  assign hop_count = ring_in_data[3:0];
  assign addressed = (command != COMMAND_NONE) && (status == STATUS_OPEN) && (hop_count == 4'd0);
  assign write_command = (command == COMMAND_WRITE) || (command == COMMAND_PREAMBLE);

  // Fail while the link is in reset, and a write when no FIFO entry is free
  // The entry checked here is still free at byte 5, because only this node fills the FIFO.
  assign refused = !link_rst_n || (write_command && fifo_full);

  // Mark or forward the header
  always_comb begin
    header_out = ring_in_data;
    if (addressed) begin
      header_out[5:4] = refused ? STATUS_FAILED : STATUS_DONE;
    end else if ((status == STATUS_OPEN) && (hop_count != 4'd0)) begin
      header_out[3:0] = hop_count - 4'd1;
    end
  end

  // Track the packet
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd0;
    end else if (ring_in_valid) begin
      byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
    end
  end

  // Note the action taken on this packet
  // A link reset during the packet cancels it from the edge where it asserts, so no write reaches
  // a freshly cleared FIFO and a read passes its remaining bytes unchanged.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acting_read <= 1'b0;
      acting_write <= 1'b0;
    end else if (!link_rst_n) begin
      acting_read <= 1'b0;
      acting_write <= 1'b0;
    end else if (ring_in_valid && header_byte) begin
      acting_read <= addressed && (command == COMMAND_READ);
      acting_write <= addressed && !refused && write_command;
    end
  end

  assign reading = acting_read && link_rst_n;
  assign writing = acting_write && link_rst_n;

  // Capture the kind and the address
  // These select the outgoing byte, so they are reset to keep the output known from power-up.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_preamble <= 1'b0;
      address <= 8'd0;
    end else if (ring_in_valid && header_byte) begin
      write_preamble <= command == COMMAND_PREAMBLE;
    end else if (ring_in_valid && (byte_index == 3'd1)) begin
      address <= ring_in_data;
    end
  end

  // Collect data bytes 2 to 4 of a write
  bdet_clock_gate u_data_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid && writing && (byte_index >= 3'd2) && !last_byte),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_bytes <= {ring_in_data, data_bytes[23:8]};
  end

  // Queue the write when byte 5 arrives
  assign commit = ring_in_valid && last_byte && writing;
  assign fifo_write_valid = commit;
  assign fifo_write_data = {write_preamble, address, ring_in_data, data_bytes};

  // Keep the node's register copy
  bdet_register_copy #(.CARRIERS(CARRIERS)) u_registers (
    .clk            (ring_clk),
    .rst_n          (link_rst_n),
    .scan_en        (scan_en),
    .write_enable   (commit && !write_preamble),
    .write_address  (address),
    .write_data     (data_bytes[15:0]),
    .carrier_enable (carrier_enable),
    .threshold      (threshold),
    .peak_mean      (peak_mean),
    .min_floor      (min_floor),
    .span           (span),
    .pre_update     (pre_update)
  );

  // Select the register for a read
  always_comb begin
    read_word = 32'd0;
    case (address)
      ADDRESS_CARRIER_EN: read_word[CARRIERS-1:0] = carrier_enable;
      ADDRESS_THRESHOLD: read_word[7:0] = threshold;
      ADDRESS_PEAK_MEAN: read_word[7:0] = peak_mean;
      ADDRESS_MIN_FLOOR: read_word[15:0] = min_floor;
      ADDRESS_SPAN: read_word[4:0] = span;
      ADDRESS_CONTROL: read_word[0] = pre_update;
      ADDRESS_STATUS: read_word[1:0] = {fifo_empty, link_rst_n};
      default: read_word = 32'd0;
    endcase
  end

  always_comb begin
    case (byte_index)
      3'd2: read_byte = read_word[7:0];
      3'd3: read_byte = read_word[15:8];
      3'd4: read_byte = read_word[23:16];
      default: read_byte = read_word[31:24];
    endcase
  end

  // Choose the outgoing byte
  always_comb begin
    out_byte = ring_in_data;
    if (header_byte) begin
      out_byte = header_out;
    end else if (reading && (byte_index >= 3'd2)) begin
      out_byte = read_byte;
    end
  end

  // Register the ring outputs
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
      end
    end
  end

endmodule
