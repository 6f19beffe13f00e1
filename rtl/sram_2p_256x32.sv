// Elastic-store bank: write-only port A with a bit mask, read-only port B, both on one clock.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data     // two cycles after read_en
);

  logic [31:0] macro_dout;
  logic [31:0] unused_a_dout;
  logic        read_out;        // macro output holds a word read in the last cycle
  logic        read_clk;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'h0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out <= 1'b0;
    end else begin
      read_out <= read_en;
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
