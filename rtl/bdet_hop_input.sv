// Hop input

module bdet_hop_input #(
  parameter CARRIERS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [31:0]         hop_tdata,
  input  logic [3:0]          hop_tuser,
  input  logic                hop_tlast,
  input  logic                hop_tvalid,
  output logic                hop_tready,

  input  logic [CARRIERS-1:0] carrier_en,

  output logic                head_waiting,
  output logic                head_slot,
  output logic [3:0]          head_carrier,
  input  logic                head_start,
  input  logic                head_discard,

  input  logic                read_en,
  input  logic [7:0]          read_addr,
  output logic [31:0]         read_data,
  input  logic                read_done,

  output logic                drop_valid,
  output logic [3:0]          drop_carrier
);

  logic        ready;
  logic        accept;
  logic        first_beat;
  logic [3:0]  carrier;
  logic        carrier_known;
  logic        carrier_enabled;
  logic        hop_carrier_enabled;
  logic        complete;
  logic        malformed;
  logic        push;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        write_slot;
  logic        read_slot;
  logic        head_started;
  logic [3:0]  slot_carrier [2];

  logic [6:0]  beat;
  logic        overflow;
  logic [3:0]  hop_carrier;

  logic        write_valid;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  // Transfer and carrier of the hop
  assign accept = hop_tvalid && ready;
  assign first_beat = (beat == 7'd0) && !overflow;
  assign carrier = first_beat ? hop_tuser : hop_carrier;
  assign carrier_known = carrier < CARRIERS;

  always_comb begin
    carrier_enabled = 1'b0;
    hop_carrier_enabled = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier == 4'(c)) begin
        carrier_enabled = carrier_en[c];
      end
      if (hop_carrier == 4'(c)) begin
        hop_carrier_enabled = carrier_en[c];
      end
    end
  end

  // Classify the hop at its last transfer
  // A complete hop is past its first beat, so its carrier is already registered
  // and the enable check stays off the hop_tuser input path.
  assign complete = accept && hop_tlast && !overflow && (beat == 7'd127);
  assign malformed = accept && hop_tlast && (overflow || (beat != 7'd127));
  assign push = complete && hop_carrier_enabled;

  // Count beats, and swallow the tail of an overlong hop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      overflow <= 1'b0;
      hop_carrier <= '0;
    end else if (accept) begin
      if (first_beat) begin
        hop_carrier <= hop_tuser;
      end
      if (hop_tlast) begin
        beat <= '0;
        overflow <= 1'b0;
      end else if (!overflow) begin
        beat <= beat + 7'd1;
        if (beat == 7'd127) begin
          overflow <= 1'b1;
        end
      end
    end
  end

  // Register the sample and its slot address
  // Only the 12-bit fields are kept, sign-extended to 16 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept && !overflow;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {write_slot, beat};
    write_data <= {{4{hop_tdata[27]}}, hop_tdata[27:16], {4{hop_tdata[11]}}, hop_tdata[11:0]};
  end

  // Report a malformed hop on an enabled carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_carrier <= '0;
    end else begin
      drop_valid <= malformed && carrier_known && carrier_enabled;
      drop_carrier <= carrier;
    end
  end

  // Queue of filled slots, oldest first
  assign pop = head_discard || read_done;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      head_started <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
        head_started <= 1'b0;
      end else if (head_start) begin
        head_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_carrier[write_slot] <= hop_carrier;
    end
  end

  assign head_waiting = (count != 2'd0) && !head_started;
  assign head_slot = read_slot;
  assign head_carrier = slot_carrier[read_slot];

  // Ready while a slot is free
  // A hop in reception always owns the free slot, so the count alone decides.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= count_next != 2'd2;
    end
  end

  assign hop_tready = ready;

  // Hop buffer, port 0 written here and port 1 read by the feeder
  bdet_sram256 #(
    .DUAL (1),
    .P0_WRITES_ONLY (1)
  ) u_hopbuf (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (write_valid),
    .p0_we    (write_valid),
    .p0_wmask (4'hF),
    .p0_addr  (write_addr),
    .p0_wdata (write_data),
    .p0_rdata (),
    .p1_en    (read_en),
    .p1_addr  (read_addr),
    .p1_rdata (read_data)
  );

  // Check the queue
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (count == 2'd2)))
        else $error("bdet_hop_input: hop completed with both slots full");
      assert (!(pop && (count == 2'd0)))
        else $error("bdet_hop_input: slot freed with the queue empty");
      assert (!(read_en && !head_started))
        else $error("bdet_hop_input: hop buffer read with no hop started");
    end
  end

endmodule
