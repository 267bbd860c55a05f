// Descriptor output

module bdet_desc_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic [2:0]  count,

  output logic [63:0] desc_tdata,
  output logic        desc_tvalid,
  input  logic        desc_tready
);

  localparam DEPTH = 4;

  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count_next;
  logic             pop;
  logic             valid;
  logic [DEPTH-1:0] entry_clk;
  logic [63:0]      entry [DEPTH];

  logic [1:0]       second;
  logic [63:0]      second_word;
  logic             head_load;
  logic             head_clk;
  logic [63:0]      head;

  assign pop = valid && desc_tready;
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count_next;
      valid <= count_next != 3'd0;
    end
  end

  // Storage, one gated bank per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [63:0] word;

    bdet_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  // Copy the oldest entry into the output register
  // The entry after the head is chosen ahead of the handshake, so desc_tready
  // only selects between it and a word pushed into an empty FIFO. A word pushed
  // as the last entry leaves goes straight to the register.
  assign second = read_ptr + 2'd1;
  assign second_word = (push && (second == write_ptr)) ? push_data : entry[second];
  assign head_load = push ? ((count == 3'd0) || pop) : (pop && (count > 3'd1));

  bdet_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= pop ? second_word : push_data;
  end

  assign desc_tdata = head;
  assign desc_tvalid = valid;

  // Check the credit
  // The sequencer starts a hop only when an entry is free for it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (count == 3'(DEPTH))))
        else $error("bdet_desc_out: descriptor pushed into a full FIFO");
    end
  end

endmodule
