// Magnitude map and running peak

module bdet_map #(
  parameter USER_W = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_inverse,
  input  logic [7:0]          in_index,
  input  logic [USER_W-1:0]   in_user,
  input  logic signed [15:0]  in_re,
  input  logic signed [15:0]  in_im,

  output logic                map_done,
  output logic                map_ctx,
  output logic [15:0]         peak_mag,
  output logic signed [3:0]   peak_hyp,
  output logic [6:0]          peak_delay,
  output logic signed [12:0]  peak_re,
  output logic signed [12:0]  peak_im,
  output logic [15:0]         map_mean,

  input  logic                rd_valid,
  input  logic [10:0]         rd_index,
  output logic                rd_mag_valid,
  output logic [15:0]         rd_mag
);

  // Input stage
  logic                a_valid;
  logic [7:0]          a_index;
  logic signed [3:0]   a_hyp;
  logic                a_ctx;
  logic signed [15:0]  a_re;
  logic signed [15:0]  a_im;

  // Absolute values and cell position
  logic signed [16:0]  re_wide;
  logic signed [16:0]  im_wide;
  logic [7:0]          a_delay;
  logic [3:0]          a_row;
  logic                b_valid;
  logic [16:0]         b_abs_re;
  logic [16:0]         b_abs_im;
  logic [10:0]         b_cell;
  logic                b_searched;
  logic                b_stored;
  logic                b_first;
  logic                b_last;
  logic                b_ctx;
  logic signed [3:0]   b_hyp;
  logic [6:0]          b_delay;
  logic signed [12:0]  b_re;
  logic signed [12:0]  b_im;

  // Larger part and three times the smaller
  logic                c_valid;
  logic [16:0]         c_larger;
  logic [16:0]         c_smaller;
  logic [10:0]         c_cell;
  logic                c_searched;
  logic                c_stored;
  logic                c_first;
  logic                c_last;
  logic                c_ctx;
  logic signed [3:0]   c_hyp;
  logic [6:0]          c_delay;
  logic signed [12:0]  c_re;
  logic signed [12:0]  c_im;

  // Magnitude
  logic                d_valid;
  logic [15:0]         d_mag;
  logic [10:0]         d_cell;
  logic                d_searched;
  logic                d_stored;
  logic                d_first;
  logic                d_last;
  logic                d_ctx;
  logic signed [3:0]   d_hyp;
  logic [6:0]          d_delay;
  logic signed [12:0]  d_re;
  logic signed [12:0]  d_im;
  logic [13:0]         smaller_eighth;
  logic [1:0]          smaller_rest;

  // Noise sum
  logic [15:0]         sum_low;
  logic                sum_carry;
  logic [10:0]         sum_high;
  logic                e_last;

  // Map port
  logic                map_write;
  logic                port_active;
  logic [10:0]         port_cell;
  logic [3:0]          port_mask;
  logic [31:0]         map0_rdata;
  logic [31:0]         map1_rdata;
  logic [31:0]         map0_unused;
  logic [31:0]         map1_unused;
  logic [2:0]          read_pending;
  logic [2:0]          read_macro;
  logic [2:0]          read_upper;
  logic [31:0]         read_word;

  // Register the engine output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid && in_inverse;
    end
  end

  always_ff @(posedge clk) begin
    a_index <= in_index;
    a_hyp <= in_user[3:0];
    a_ctx <= in_user[USER_W-1];
    a_re <= in_re;
    a_im <= in_im;
  end

  // Take absolute values and place the cell
  // Output position p holds delay bitrev8(p), so delays 0 to 127 sit at even p
  // and lag 128 at p = 1.
  assign re_wide = 17'(a_re);
  assign im_wide = 17'(a_im);
  assign a_delay = {a_index[0], a_index[1], a_index[2], a_index[3], a_index[4], a_index[5], a_index[6], a_index[7]};
  assign a_row = 4'(a_hyp + 4'sd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_abs_re <= re_wide[16] ? 17'(-re_wide) : 17'(re_wide);
    b_abs_im <= im_wide[16] ? 17'(-im_wide) : 17'(im_wide);
    b_cell <= {a_row, 7'b0} + 11'(a_row) + 11'(a_delay);
    b_searched <= !a_index[0];
    b_stored <= !a_index[0] || (a_index == 8'd1);
    b_first <= (a_hyp == -4'sd7) && (a_index == 8'd0);
    b_last <= (a_hyp == 4'sd7) && (a_index == 8'd255);
    b_ctx <= a_ctx;
    b_hyp <= a_hyp;
    b_delay <= a_delay[6:0];
    b_re <= a_re[15:3];
    b_im <= a_im[15:3];
  end

  // Select the larger and the smaller part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_abs_re >= b_abs_im) begin
      c_larger <= b_abs_re;
      c_smaller <= b_abs_im;
    end else begin
      c_larger <= b_abs_im;
      c_smaller <= b_abs_re;
    end
    c_cell <= b_cell;
    c_searched <= b_searched;
    c_stored <= b_stored;
    c_first <= b_first;
    c_last <= b_last;
    c_ctx <= b_ctx;
    c_hyp <= b_hyp;
    c_delay <= b_delay;
    c_re <= b_re;
    c_im <= b_im;
  end

  // Form the magnitude
  // With the smaller part s = 8 e + r, (3 s) >> 3 = 3 e + ((3 r) >> 3), which
  // adds as four rows with no carry chain before the last.
  assign smaller_eighth = c_smaller[16:3];
  assign smaller_rest = (c_smaller[2:0] >= 3'd6) ? 2'd2 : ((c_smaller[2:0] >= 3'd3) ? 2'd1 : 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_last <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_last <= c_valid && c_last;
    end
  end

  always_ff @(posedge clk) begin
    d_mag <= 16'(c_larger + 17'(smaller_eighth) + 17'({smaller_eighth, 1'b0}) + 17'(smaller_rest));
    d_cell <= c_cell;
    d_searched <= c_searched;
    d_stored <= c_stored;
    d_first <= c_first;
    d_ctx <= c_ctx;
    d_hyp <= c_hyp;
    d_delay <= c_delay;
    d_re <= c_re;
    d_im <= c_im;
  end

  // Update the running peak
  // The first cell of hypothesis -7 starts a new hop and loads whatever its size.
  // Later cells must be strictly greater, so the first of equal cells is kept.
  always_ff @(posedge clk) begin
    if (d_valid && d_searched && (d_first || (d_mag > peak_mag))) begin
      peak_mag <= d_mag;
      peak_hyp <= d_hyp;
      peak_delay <= d_delay;
      peak_re <= d_re;
      peak_im <= d_im;
    end
  end

  // Add up the noise sum
  // The carry of the low half reaches the high half one cycle later, so the sum
  // is complete one cycle after its last cell.
  always_ff @(posedge clk) begin
    if (d_valid && d_searched && d_first) begin
      sum_low <= d_mag;
      sum_carry <= 1'b0;
      sum_high <= '0;
    end else begin
      if (d_valid && d_searched) begin
        {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, d_mag};
      end else begin
        sum_carry <= 1'b0;
      end
      sum_high <= sum_high + 11'(sum_carry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_last <= 1'b0;
    end else begin
      e_last <= d_last;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid && d_first) begin
      map_ctx <= d_ctx;
    end
  end

  assign map_mean = {sum_high, sum_low[15:11]};
  assign map_done = e_last;

  // Share port 0 between map writes and refinement reads
  // Refinement reads only between hops, so a write never meets a read.
  assign map_write = d_valid && d_stored;
  assign port_active = map_write || rd_valid;
  assign port_cell = map_write ? d_cell : rd_index;
  assign port_mask = port_cell[0] ? 4'b1100 : 4'b0011;

  bdet_sram512 #(
    .DUAL (0)
  ) u_map0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (port_active && !port_cell[10]),
    .p0_we    (map_write),
    .p0_wmask (port_mask),
    .p0_addr  (port_cell[9:1]),
    .p0_wdata ({d_mag, d_mag}),
    .p0_rdata (map0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (map0_unused)
  );

  bdet_sram512 #(
    .DUAL (0)
  ) u_map1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (port_active && port_cell[10]),
    .p0_we    (map_write),
    .p0_wmask (port_mask),
    .p0_addr  (port_cell[9:1]),
    .p0_wdata ({d_mag, d_mag}),
    .p0_rdata (map1_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (map1_unused)
  );

  // Follow each read to its data three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      rd_mag_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], rd_valid};
      rd_mag_valid <= read_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= {read_macro[1:0], rd_index[10]};
    read_upper <= {read_upper[1:0], rd_index[0]};
  end

  assign read_word = read_macro[2] ? map1_rdata : map0_rdata;

  always_ff @(posedge clk) begin
    rd_mag <= read_upper[2] ? read_word[31:16] : read_word[15:0];
  end

  // Check that refinement never reads during map writes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_valid && map_write))
        else $error("bdet_map: refinement read of cell %0d during a map write", rd_index);
    end
  end

endmodule
