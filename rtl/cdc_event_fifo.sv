// Asynchronous event FIFO from the core clock to the APB clock.
module cdc_event_fifo
  import m13_pkg::*;
(
  input  logic   clk,
  input  logic   rst_cross_core_n,
  input  logic   wr_valid,
  input  event_t wr_word,
  output logic   wr_ready,
  input  logic   pclk,
  input  logic   rst_cross_apb_n,
  output logic   rd_valid,
  output event_t rd_word,
  input  logic   rd_pop
);
  assign wr_ready = 1'b0;
  assign rd_valid = 1'b0;
  assign rd_word = '0;
endmodule
