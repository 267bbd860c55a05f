// Spectrum store

module bdet_spectrum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               fft_valid,
  input  logic               fft_inverse,
  input  logic [7:0]         fft_index,
  input  logic signed [15:0] fft_re,
  input  logic signed [15:0] fft_im,

  input  logic               read_en,
  input  logic [7:0]         read_addr,
  output logic [31:0]        read_data
);

  logic       write;
  logic [7:0] bin;

  // Store forward output position p at bin bitrev8(p)
  assign write = fft_valid && !fft_inverse;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bin[i] = fft_index[7-i];
    end
  end

  bdet_sram256 #(
    .DUAL (0),
    .GATED (0)
  ) u_spec (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (write || read_en),
    .p0_we    (write),
    .p0_wmask (4'hF),
    .p0_addr  (write ? bin : read_addr),
    .p0_wdata ({fft_im, fft_re}),
    .p0_rdata (read_data),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  // Check that writes and multiply reads never share the port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && read_en))
        else $error("bdet_spectrum: forward output and multiply read in one cycle");
    end
  end

endmodule
