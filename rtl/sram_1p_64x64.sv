// Desynchronizer accumulator store: single-port 64x64 SRAM with whole-word writes.
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data     // two cycles after a read
);

  logic [63:0] macro_dout;
  logic        read_out;        // macro output holds a word read in the last cycle
  logic        read_clk;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'h0),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out <= 1'b0;
    end else begin
      read_out <= enable & ~write;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_out),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Read data is captured right at the macro, since it leaves the macro late in the cycle.
  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

endmodule
