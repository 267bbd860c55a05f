// Peak decision and refinement

module bdet_refine #(
  parameter CARRIERS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                map_done,
  input  logic                map_ctx,
  input  logic [15:0]         peak_mag,
  input  logic signed [3:0]   peak_hyp,
  input  logic [6:0]          peak_delay,
  input  logic signed [12:0]  peak_re,
  input  logic signed [12:0]  peak_im,
  input  logic [15:0]         map_mean,

  output logic                rd_valid,
  output logic [10:0]         rd_index,
  input  logic                rd_mag_valid,
  input  logic [15:0]         rd_mag,

  output logic                ctx_select,
  input  logic [3:0]          ctx_carrier,
  input  logic [8:0]          ctx_hop_number,
  input  logic                ctx_eligible,
  input  logic [7:0]          ctx_threshold,
  input  logic [7:0]          ctx_peak_mean,
  input  logic [15:0]         ctx_min_floor,

  input  logic [CARRIERS-1:0] carrier_clear,
  input  logic                floor_invalidate,

  output logic                desc_push,
  output logic [63:0]         desc_data,
  output logic                hop_decided,
  output logic                hop_decided_ctx
);

  localparam logic [1:0] SEAM_NONE = 2'd0;
  localparam logic [1:0] SEAM_REPORTED = 2'd1;
  localparam logic [1:0] SEAM_DEFERRED = 2'd2;
  localparam logic [1:0] SEAM_HELD = 2'd3;

  // Decision steps, counted from map_done
  // Map reads are issued in steps 2 to 5, presented in 3 to 6 and return in
  // 7 to 10, four cycles after each request. The stages between these loads
  // run on every cycle of their gate on inputs that hold for the whole
  // decision, so detected is settled in step 8 and the fraction operands in
  // step 13.
  localparam logic [4:0] STEP_INDEX = 5'd1;
  localparam logic [4:0] STEP_CONTEXT = 5'd2;
  localparam logic [4:0] STEP_STATE = 5'd3;
  localparam logic [4:0] STEP_FLOOR = 5'd4;
  localparam logic [4:0] STEP_PRODUCT = 5'd5;
  localparam logic [4:0] STEP_LEVEL = 5'd6;
  localparam logic [4:0] STEP_DETECT = 5'd7;
  localparam logic [4:0] STEP_SEAM = 5'd11;
  localparam logic [4:0] STEP_DELAY_LOAD = 5'd13;
  localparam logic [4:0] STEP_DOPPLER_LOAD = 5'd20;
  localparam logic [4:0] STEP_LOAD_ENABLE = 5'd26;
  localparam logic [4:0] STEP_WRITE = 5'd27;

  logic [4:0]          step;
  logic                dividing;

  // Gated clocks
  logic                record_enable;
  logic                record_clock;
  logic                neighbour_enable;
  logic                neighbour_clock;
  logic                operand_clock;
  logic                decision_enable;
  logic                decision_clock;
  logic                level_clock;
  logic                fraction_enable;
  logic                fraction_clock;

  // Hop results
  logic [15:0]         peak_m0;
  logic signed [3:0]   hyp;
  logic [6:0]          delay;
  logic signed [12:0]  peak_i;
  logic signed [12:0]  peak_q;
  logic [15:0]         mean;

  // Hop context
  logic [3:0]          carrier;
  logic [8:0]          hop_number;
  logic                eligible;
  logic [7:0]          threshold;
  logic [7:0]          peak_mean;
  logic [15:0]         min_floor;
  logic [CARRIERS-1:0] carrier_select;

  // Cell position
  logic [3:0]          row;
  logic [10:0]         center;
  logic                at_first_delay;
  logic                at_last_delay;
  logic                at_low;
  logic                at_high;

  // Carrier state
  logic [19:0]         floor_bank [CARRIERS];
  logic [CARRIERS-1:0] floor_valid;
  logic [1:0]          seam_state [CARRIERS];
  logic signed [3:0]   seam_hyp_bank [CARRIERS];
  logic [15:0]         seam_mag_bank [CARRIERS];
  logic [CARRIERS-1:0] floor_load;
  logic [CARRIERS-1:0] seam_load;
  logic [CARRIERS-1:0] floor_clock;
  logic [CARRIERS-1:0] seam_clock;

  logic [19:0]         floor_selected;
  logic                floor_valid_selected;
  logic [1:0]          seam_state_selected;
  logic signed [3:0]   seam_hyp_selected;
  logic [15:0]         seam_mag_selected;
  logic                clear_selected;
  logic                floor_clear_selected;

  logic [19:0]         floor_now;
  logic                floor_valid_now;
  logic [1:0]          seam_now;
  logic signed [3:0]   seam_hyp_now;
  logic [15:0]         seam_mag_now;
  logic                floor_cleared;

  // Floor and thresholds
  logic [15:0]         floor_base;
  logic signed [20:0]  floor_step;
  logic [19:0]         floor_next;
  logic                floor_hold;
  logic [19:0]         level_product;
  logic [19:0]         map_level_product;
  logic [16:0]         level_low;
  logic [19:0]         level_high;
  logic [16:0]         map_level_low;
  logic [19:0]         map_level_high;
  logic [20:0]         level;
  logic [20:0]         map_level;
  logic                detected;

  // Neighbours and seam
  logic [15:0]         left_mag;
  logic [15:0]         right_mag;
  logic [15:0]         lower_mag;
  logic [15:0]         upper_mag;
  logic                kept_left;
  logic                lag_beyond;
  logic                deferring;
  logic                repeating;
  logic                sending;
  logic [15:0]         delay_minus;
  logic                send;
  logic [1:0]          seam_next;
  logic                delay_edge;
  logic                doppler_edge;

  // Fractions
  logic signed [16:0]  delay_numerator;
  logic signed [17:0]  delay_denominator;
  logic signed [16:0]  doppler_numerator;
  logic signed [17:0]  doppler_denominator;
  logic [15:0]         delay_abs;
  logic                delay_negative;
  logic                delay_zero;
  logic [15:0]         doppler_abs;
  logic                doppler_negative;
  logic                doppler_zero;
  logic [15:0]         load_abs;
  logic [16:0]         load_denominator;
  logic [22:0]         remainder;
  logic [22:0]         divisor;
  logic [23:0]         trial;
  logic [5:0]          quotient;
  logic [5:0]          delay_fraction;
  logic [5:0]          doppler_fraction;

  // Clamp and sign a quotient
  // Bit 5 is set exactly when q is 32 or more. The lower bits are exact only
  // below that, which is all the clamp needs.
  function automatic logic [5:0] fraction_of(input logic [5:0] q, input logic negative, input logic zero);
    logic [5:0] size;
    size = q[5] ? 6'd32 : {1'b0, q[4:0]};
    if (zero) begin
      fraction_of = 6'd0;
    end else if (negative) begin
      fraction_of = 6'(-size);
    end else if (q[5]) begin
      fraction_of = 6'd31;
    end else begin
      fraction_of = size;
    end
  endfunction

  // Step through the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (map_done) begin
      step <= STEP_INDEX;
    end else if (step == STEP_WRITE) begin
      step <= '0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  // Gate the hop record on its two loads
  assign record_enable = map_done || (step == STEP_CONTEXT);

  bdet_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_enable),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  // Gate the neighbour reads and fraction operands in steps 1 to 12
  assign neighbour_enable = (step != 5'd0) && (step < STEP_DELAY_LOAD);

  bdet_clock_gate u_neighbour_gate (
    .clk       (clk),
    .enable    (neighbour_enable),
    .scan_en   (scan_en),
    .gated_clk (neighbour_clock)
  );

  // Clock the fraction operands from a second gate of the same enable
  // One gate for both stages drove eight leaves and stretched its branch of the tree.
  bdet_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (neighbour_enable),
    .scan_en   (scan_en),
    .gated_clk (operand_clock)
  );

  // Gate the floor and level stages over the whole decision
  assign decision_enable = (step != 5'd0);

  bdet_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decision_enable),
    .scan_en   (scan_en),
    .gated_clk (decision_clock)
  );

  // Clock the levels and the detection from a second gate of the same enable
  bdet_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (decision_enable),
    .scan_en   (scan_en),
    .gated_clk (level_clock)
  );

  // Gate the divider and the write-back in steps 13 to 27
  assign fraction_enable = (step >= STEP_DELAY_LOAD);

  bdet_clock_gate u_fraction_gate (
    .clk       (clk),
    .enable    (fraction_enable),
    .scan_en   (scan_en),
    .gated_clk (fraction_clock)
  );

  // Capture the map results
  always_ff @(posedge record_clock) begin
    if (map_done) begin
      peak_m0 <= peak_mag;
      hyp <= peak_hyp;
      delay <= peak_delay;
      peak_i <= peak_re;
      peak_q <= peak_im;
      mean <= map_mean;
    end
  end

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctx_select <= 1'b0;
    end else if (map_done) begin
      ctx_select <= map_ctx;
    end
  end

  // Locate the peak cell
  assign row = 4'(hyp + 4'sd7);

  always_ff @(posedge neighbour_clock) begin
    center <= {row, 7'b0} + 11'(row) + 11'(delay);
    at_first_delay <= (delay == 7'd0);
    at_last_delay <= (delay == 7'd127);
    at_low <= (hyp == -4'sd7);
    at_high <= (hyp == 4'sd7);
  end

  // Take the hop context
  // The context has been selected since the previous step, so a registered
  // answer from the sequencer is also in time.
  always_ff @(posedge record_clock) begin
    if (step == STEP_CONTEXT) begin
      carrier <= ctx_carrier;
      hop_number <= ctx_hop_number;
      eligible <= ctx_eligible;
      threshold <= ctx_threshold;
      peak_mean <= ctx_peak_mean;
      min_floor <= ctx_min_floor;
    end
  end

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_select[c] = (carrier == 4'(c));
    end
  end

  // Read the four neighbours
  // A neighbour off the map edge reads some other cell, which is not used.
  always_ff @(posedge neighbour_clock or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= (step >= STEP_CONTEXT) && (step < STEP_LEVEL);
    end
  end

  always_ff @(posedge neighbour_clock) begin
    case (step)
      STEP_CONTEXT: rd_index <= center - 11'd1;
      STEP_STATE: rd_index <= center + 11'd1;
      STEP_FLOOR: rd_index <= center - 11'd129;
      STEP_PRODUCT: rd_index <= center + 11'd129;
      default: rd_index <= rd_index;
    endcase
  end

  always_ff @(posedge neighbour_clock) begin
    if (rd_mag_valid) begin
      upper_mag <= rd_mag;
      lower_mag <= upper_mag;
      right_mag <= lower_mag;
      left_mag <= right_mag;
    end
  end

  // Select the carrier state
  always_comb begin
    floor_selected = '0;
    floor_valid_selected = 1'b0;
    seam_state_selected = SEAM_NONE;
    seam_hyp_selected = '0;
    seam_mag_selected = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier_select[c]) begin
        floor_selected = floor_bank[c];
        floor_valid_selected = floor_valid[c];
        seam_state_selected = seam_state[c];
        seam_hyp_selected = seam_hyp_bank[c];
        seam_mag_selected = seam_mag_bank[c];
      end
    end
  end

  assign clear_selected = |(carrier_clear & carrier_select);
  assign floor_clear_selected = floor_invalidate || clear_selected;

  always_ff @(posedge decision_clock) begin
    if (step == STEP_STATE) begin
      floor_now <= floor_selected;
      floor_valid_now <= floor_valid_selected;
      seam_now <= seam_state_selected;
      seam_hyp_now <= seam_hyp_selected;
      seam_mag_now <= seam_mag_selected;
    end
  end

  // Track floor clears during the decision
  // A clear between the state read and the write-back wins over the write-back,
  // so the carrier leaves the decision with its floor invalid.
  always_ff @(posedge decision_clock) begin
    if (step == STEP_STATE) begin
      floor_cleared <= floor_clear_selected;
    end else if (step != 5'd0) begin
      floor_cleared <= floor_cleared || floor_clear_selected;
    end
  end

  // Limit the floor and step it towards the map mean
  always_ff @(posedge decision_clock) begin
    floor_base <= (floor_now[19:4] > min_floor) ? floor_now[19:4] : min_floor;
    floor_step <= $signed({1'b0, mean, 4'b0000}) - $signed({1'b0, floor_now});
    kept_left <= at_first_delay && (seam_now == SEAM_DEFERRED) && (seam_hyp_now == hyp);
  end

  // Split each 16 x 8 product over two steps
  // Only bits 3 and up of a level are compared, and the upper nibble's product
  // has no bits below 4, so the lower product is kept from bit 3.
  assign level_product = floor_base * threshold[3:0];
  assign map_level_product = mean * peak_mean[3:0];

  always_ff @(posedge level_clock) begin
    level_low <= level_product[19:3];
    level_high <= floor_base * threshold[7:4];
    map_level_low <= map_level_product[19:3];
    map_level_high <= mean * peak_mean[7:4];
    if (floor_valid_now) begin
      floor_next <= 20'($signed({1'b0, floor_now}) + (floor_step >>> 3));
    end else begin
      floor_next <= {mean, 4'b0000};
    end
  end

  always_ff @(posedge level_clock) begin
    level <= 21'(level_low) + {level_high, 1'b0};
    map_level <= 21'(map_level_low) + {map_level_high, 1'b0};
  end

  // Compare the peak with both levels
  always_ff @(posedge level_clock) begin
    detected <= eligible && floor_valid_now && (21'(peak_m0) > level) && (21'(peak_m0) > map_level);
  end

  // Apply the seam rule and form the fraction operands
  assign lag_beyond = at_last_delay && (right_mag > peak_m0);
  assign deferring = detected && lag_beyond;
  assign repeating = detected && !lag_beyond && at_first_delay && (seam_now == SEAM_REPORTED);
  assign sending = detected && !lag_beyond && !repeating;
  assign delay_minus = kept_left ? seam_mag_now : left_mag;

  always_ff @(posedge operand_clock) begin
    send <= sending;
    if (deferring) begin
      seam_next <= SEAM_DEFERRED;
    end else if (sending && at_last_delay) begin
      seam_next <= SEAM_REPORTED;
    end else if (detected) begin
      seam_next <= SEAM_HELD;
    end else begin
      seam_next <= SEAM_NONE;
    end
    delay_edge <= at_first_delay && !kept_left;
    doppler_edge <= at_low || at_high;
    delay_numerator <= $signed({1'b0, right_mag}) - $signed({1'b0, delay_minus});
    delay_denominator <= $signed({1'b0, peak_m0, 1'b0}) - $signed({2'b00, delay_minus}) - $signed({2'b00, right_mag});
    doppler_numerator <= $signed({1'b0, upper_mag}) - $signed({1'b0, lower_mag});
    doppler_denominator <= $signed({1'b0, peak_m0, 1'b0}) - $signed({2'b00, lower_mag}) - $signed({2'b00, upper_mag});
  end

  always_ff @(posedge operand_clock) begin
    delay_negative <= delay_numerator[16];
    delay_abs <= 16'(delay_numerator[16] ? -delay_numerator : delay_numerator);
    delay_zero <= delay_edge || delay_denominator[17] || (delay_denominator == 18'sd0);
    doppler_negative <= doppler_numerator[16];
    doppler_abs <= 16'(doppler_numerator[16] ? -doppler_numerator : doppler_numerator);
    doppler_zero <= doppler_edge || doppler_denominator[17] || (doppler_denominator == 18'sd0);
  end

  // Divide (64 |N| + D) by 2 D, one quotient bit a step
  // The divisor starts at 32 times 2 D, so six steps give bit 5 and the five
  // bits below it.
  assign dividing = ((step > STEP_DELAY_LOAD) && (step < STEP_DOPPLER_LOAD)) || ((step > STEP_DOPPLER_LOAD) && (step < STEP_WRITE));
  assign load_abs = (step == STEP_DELAY_LOAD) ? delay_abs : doppler_abs;
  assign load_denominator = (step == STEP_DELAY_LOAD) ? delay_denominator[16:0] : doppler_denominator[16:0];
  assign trial = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge fraction_clock) begin
    if ((step == STEP_DELAY_LOAD) || (step == STEP_DOPPLER_LOAD)) begin
      remainder <= {1'b0, load_abs, 6'b000000} + 23'(load_denominator);
      divisor <= {load_denominator, 6'b000000};
      quotient <= '0;
    end else if (dividing) begin
      if (!trial[23]) begin
        remainder <= trial[22:0];
      end
      quotient <= {quotient[4:0], !trial[23]};
      divisor <= divisor >> 1;
    end
  end

  always_ff @(posedge fraction_clock) begin
    if (step == STEP_DOPPLER_LOAD) begin
      delay_fraction <= fraction_of(quotient, delay_negative, delay_zero);
    end
    if (step == STEP_WRITE) begin
      doppler_fraction <= fraction_of(quotient, doppler_negative, doppler_zero);
    end
  end

  // Issue the descriptor and the decision
  // Every descriptor field comes from a register that holds until the next
  // hop's decision is well under way, long after the push.
  assign desc_data = {carrier, hop_number, delay, delay_fraction, hyp, doppler_fraction, doppler_edge, delay_edge, peak_i, peak_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_push <= 1'b0;
      hop_decided <= 1'b0;
    end else begin
      desc_push <= (step == STEP_WRITE) && send;
      hop_decided <= (step == STEP_WRITE);
    end
  end

  assign hop_decided_ctx = ctx_select;

  // Hold the floor over a detected hop and the hop after it
  // Below a PEAK_MEAN of 32 a rise of the noise passes the map-mean test, and a
  // held floor would never move again, so the hold needs bits 7 to 5.
  assign floor_hold = floor_valid_now && (|peak_mean[7:5]) && (detected || (seam_now != SEAM_NONE));

  // Write back the carrier state
  always_ff @(posedge fraction_clock or negedge rst_n) begin
    if (!rst_n) begin
      floor_load <= '0;
      seam_load <= '0;
    end else if (step == STEP_LOAD_ENABLE) begin
      for (int c = 0; c < CARRIERS; c++) begin
        floor_load[c] <= eligible && carrier_select[c] && !floor_hold;
      end
      seam_load <= (seam_next == SEAM_DEFERRED) ? carrier_select : '0;
    end else begin
      floor_load <= '0;
      seam_load <= '0;
    end
  end

  // Keep floor valid on the free clock, because a clear can come in any cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_valid <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (floor_invalidate || carrier_clear[c]) begin
          floor_valid[c] <= 1'b0;
        end else if ((step == STEP_WRITE) && carrier_select[c] && eligible && !floor_cleared) begin
          floor_valid[c] <= 1'b1;
        end
      end
    end
  end

  // A cleared carrier needs no seam clear, because its floor is invalid
  // and the hop that seeds it again always writes NONE.
  always_ff @(posedge fraction_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        seam_state[c] <= SEAM_NONE;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if ((step == STEP_WRITE) && carrier_select[c]) begin
          seam_state[c] <= seam_next;
        end
      end
    end
  end

  // Hold the floor and the deferred peak in gated banks
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    bdet_clock_gate u_floor_gate (
      .clk       (clk),
      .enable    (floor_load[c]),
      .scan_en   (scan_en),
      .gated_clk (floor_clock[c])
    );

    logic [19:0] floor_value;

    // Load the floor and check its clock
    always_ff @(posedge floor_clock[c]) begin
      floor_value <= floor_next;
      assert (!rst_n || floor_load[c] || scan_en)
        else $error("bdet_refine: floor bank %0d clock rose without its load", c);
    end

    assign floor_bank[c] = floor_value;

    bdet_clock_gate u_seam_gate (
      .clk       (clk),
      .enable    (seam_load[c]),
      .scan_en   (scan_en),
      .gated_clk (seam_clock[c])
    );

    logic signed [3:0] seam_hyp_value;
    logic [15:0]       seam_mag_value;

    // Load the deferred peak and check its clock
    always_ff @(posedge seam_clock[c]) begin
      seam_hyp_value <= hyp;
      seam_mag_value <= peak_m0;
      assert (!rst_n || seam_load[c] || scan_en)
        else $error("bdet_refine: seam bank %0d clock rose without its load", c);
    end

    assign seam_hyp_bank[c] = seam_hyp_value;
    assign seam_mag_bank[c] = seam_mag_value;
  end

  // Check the schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(map_done && (step != 5'd0)))
        else $error("bdet_refine: map_done during the decision of the previous hop");
      assert (!(rd_mag_valid && ((step < STEP_DETECT) || (step >= STEP_SEAM))))
        else $error("bdet_refine: map read data outside steps 7 to 10");
    end
  end

  // Check the gate enables
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (record_enable || !(map_done || (step == STEP_CONTEXT)))
        else $error("bdet_refine: hop record gate closed in step %0d with map_done %0b", step, map_done);
      assert (!record_enable || map_done || (step == STEP_CONTEXT))
        else $error("bdet_refine: hop record gate open in step %0d without map_done", step);

      assert (neighbour_enable || !(((step >= STEP_INDEX) && (step < STEP_DELAY_LOAD)) || rd_valid || rd_mag_valid))
        else $error("bdet_refine: neighbour gate closed in step %0d", step);
      assert (!neighbour_enable || ((step >= STEP_INDEX) && (step < STEP_DELAY_LOAD)))
        else $error("bdet_refine: neighbour gate open in step %0d, outside steps 1 to 12", step);

      assert (decision_enable || !((step >= STEP_INDEX) && (step <= STEP_WRITE)))
        else $error("bdet_refine: decision gate closed in step %0d", step);
      assert (!decision_enable || ((step >= STEP_INDEX) && (step <= STEP_WRITE)))
        else $error("bdet_refine: decision gate open between decisions");

      assert (fraction_enable || !(((step >= STEP_DELAY_LOAD) && (step <= STEP_WRITE)) || (floor_load != '0) || (seam_load != '0)))
        else $error("bdet_refine: fraction gate closed in step %0d", step);
      assert (!fraction_enable || ((step >= STEP_DELAY_LOAD) && (step <= STEP_WRITE)))
        else $error("bdet_refine: fraction gate open in step %0d, outside steps 13 to 27", step);

      assert (((floor_load | seam_load) == '0) || (step == STEP_WRITE))
        else $error("bdet_refine: carrier state loaded in step %0d, outside step 27", step);
      assert (((floor_load | seam_load) & ~carrier_select) == '0)
        else $error("bdet_refine: carrier state loaded for a carrier other than the hop's");
      assert ((floor_load == '0) || (eligible && !floor_hold))
        else $error("bdet_refine: floor bank loaded for an ineligible or held hop");
      assert ((seam_load == '0) || (seam_next == SEAM_DEFERRED))
        else $error("bdet_refine: seam bank loaded without a deferred peak");
    end
  end

  // Check that each gated clock rises only with its enable or scan_en
  always_ff @(posedge record_clock) begin
    assert (!rst_n || record_enable || scan_en)
      else $error("bdet_refine: hop record clock rose with its gate closed");
  end

  always_ff @(posedge neighbour_clock) begin
    assert (!rst_n || neighbour_enable || scan_en)
      else $error("bdet_refine: neighbour clock rose with its gate closed");
  end

  always_ff @(posedge operand_clock) begin
    assert (!rst_n || neighbour_enable || scan_en)
      else $error("bdet_refine: operand clock rose with its gate closed");
  end

  always_ff @(posedge decision_clock) begin
    assert (!rst_n || decision_enable || scan_en)
      else $error("bdet_refine: decision clock rose with its gate closed");
  end

  always_ff @(posedge level_clock) begin
    assert (!rst_n || decision_enable || scan_en)
      else $error("bdet_refine: level clock rose with its gate closed");
  end

  always_ff @(posedge fraction_clock) begin
    assert (!rst_n || fraction_enable || scan_en)
      else $error("bdet_refine: fraction clock rose with its gate closed");
  end

endmodule
