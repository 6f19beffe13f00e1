// APB3 register file: configuration, alarms and counters in one 256x64 SRAM.
module apb_regs
  import m13_pkg::*;
(
  input  logic                     pclk,
  input  logic                     rst_apb_n,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [11:0]              paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,
  output logic                     irq,
  input  logic                     event_valid,
  input  event_t                   event_word,
  output logic                     event_pop,
  output logic                     send_valid,
  output logic [6:0]               send_addr,
  output logic [CFG_DATA_BITS-1:0] send_data,
  output logic                     send_last,
  input  logic                     send_ready,
  input  logic                     shadow_unloaded_sync
);
  logic [63:0] rf_read_data;

  sram_1p_256x64 u_rf (
    .clk        (pclk),
    .enable     (1'b0),
    .write      (1'b0),
    .addr       (8'h00),
    .write_data (64'h0),
    .read_data  (rf_read_data)
  );

  assign prdata = '0;
  assign pready = 1'b1;
  assign pslverr = 1'b0;
  assign irq = 1'b0;
  assign event_pop = 1'b0;
  assign send_valid = 1'b0;
  assign send_addr = '0;
  assign send_data = '0;
  assign send_last = 1'b0;
endmodule
