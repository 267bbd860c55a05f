// SRAM 512 x 32 wrapper

module bdet_sram512 #(
  parameter DUAL = 0,
  parameter GATED = 1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        port0_clock;
  logic        port0_select_n;
  logic        port0_write_n;
  logic [3:0]  port0_mask;
  logic [8:0]  port0_address;
  logic [31:0] port0_data;
  logic [31:0] port0_dout;
  logic [31:0] port0_capture;

  logic        port1_clock;
  logic        port1_select_n;
  logic [8:0]  port1_address;
  logic [31:0] port1_dout;

  // Gate the port 0 clock around each access
  // The window is the request cycle, in which the port registers load, the
  // macro's cycle and the capture cycle. Its last edge loads the request of a
  // cycle without one, so a stopped port holds csb0 high.
  generate
    if (GATED != 0) begin : g_port0_gate
      logic [1:0] window;
      logic       enable;

      always_ff @(posedge clk) begin
        window <= {window[0], p0_en};
      end

      assign enable = p0_en || window[0] || window[1];

      bdet_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (port0_clock)
      );

      // Check the enable against the request window
      // Skip the first two edges and a cycle with an unknown request history,
      // because the window registers start from their power-up state. $past of
      // a constant skips the edges only in two-state simulation.
      always_ff @(posedge clk) begin
        assert (!$past(1'b1, 2) || $isunknown({p0_en, $past(p0_en), $past(p0_en, 2)}) || (enable == (p0_en || $past(p0_en) || $past(p0_en, 2))))
          else $error("bdet_sram512: port 0 gate enable differs from its request window");
      end

      // Check that the port registers took each edge of the window
      // The select register must follow the request of the cycle before for two
      // cycles after a request, or the gate closed before the macro's cycle.
      always_ff @(posedge clk) begin
        assert ($isunknown({$past(p0_en), $past(p0_en, 2)}) || !($past(p0_en) || $past(p0_en, 2)) || (port0_select_n == !$past(p0_en)))
          else $error("bdet_sram512: port 0 select register missed an edge of its request window");
      end

      // Check that the gated clock rises only with its enable or scan_en
      always_ff @(posedge port0_clock) begin
        assert ($isunknown(enable) || enable || scan_en)
          else $error("bdet_sram512: port 0 clock rose outside its request window");
      end
    end else begin : g_port0_free
      assign port0_clock = clk;
    end
  endgenerate

  // Register port 0 beside the macro pins
  always_ff @(posedge port0_clock) begin
    port0_select_n <= !p0_en;
    port0_write_n <= !p0_we;
    port0_mask <= p0_wmask;
    port0_address <= p0_addr;
    port0_data <= p0_wdata;
  end

  // Capture port 0 read data
  // dout changes after the falling edge, so this flop sees it half a cycle later.
  always_ff @(posedge port0_clock) begin
    port0_capture <= port0_dout;
  end

  assign p0_rdata = port0_capture;

  // Connect or tie off port 1
  generate
    if (DUAL != 0) begin : g_port1
      logic [31:0] port1_capture;

      // Gate the port 1 clock in the same way
      if (GATED != 0) begin : g_gate
        logic [1:0] window;
        logic       enable;

        always_ff @(posedge clk) begin
          window <= {window[0], p1_en};
        end

        assign enable = p1_en || window[0] || window[1];

        bdet_clock_gate u_gate (
          .clk       (clk),
          .enable    (enable),
          .scan_en   (scan_en),
          .gated_clk (port1_clock)
        );

        // Check the enable against the request window
        always_ff @(posedge clk) begin
          assert (!$past(1'b1, 2) || $isunknown({p1_en, $past(p1_en), $past(p1_en, 2)}) || (enable == (p1_en || $past(p1_en) || $past(p1_en, 2))))
            else $error("bdet_sram512: port 1 gate enable differs from its request window");
        end

        always_ff @(posedge clk) begin
          assert ($isunknown({$past(p1_en), $past(p1_en, 2)}) || !($past(p1_en) || $past(p1_en, 2)) || (port1_select_n == !$past(p1_en)))
            else $error("bdet_sram512: port 1 select register missed an edge of its request window");
        end

        always_ff @(posedge port1_clock) begin
          assert ($isunknown(enable) || enable || scan_en)
            else $error("bdet_sram512: port 1 clock rose outside its request window");
        end
      end else begin : g_free
        assign port1_clock = clk;
      end

      always_ff @(posedge port1_clock) begin
        port1_select_n <= !p1_en;
        port1_address <= p1_addr;
      end

      always_ff @(posedge port1_clock) begin
        port1_capture <= port1_dout;
      end

      assign p1_rdata = port1_capture;

      // Check for a write and a read of one address
      // The macro gives undefined read data in that case.
      always_ff @(posedge clk) begin
        assert (!(p0_en && p0_we && p1_en && (p0_addr == p1_addr)))
          else $error("bdet_sram512: port 0 write and port 1 read of address %0d in one cycle", p0_addr);
      end
    end else begin : g_port1_tied
      assign port1_clock = 1'b0;
      assign port1_select_n = 1'b1;
      assign port1_address = '0;
      assign p1_rdata = '0;
    end
  endgenerate

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (port0_clock),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (port0_mask),
    .addr0  (port0_address),
    .din0   (port0_data),
    .dout0  (port0_dout),
    .clk1   (port1_clock),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  (port1_dout)
  );

endmodule
