// Event collector: pending events of each VT, scanned into the event FIFO.
module event_collect
  import m13_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_cross_core_n,
  input  logic                 dm_valid,
  input  logic [1:0]           dm_lane,
  input  logic [4:0]           dm_ds1,
  input  logic                 dm_inc,
  input  logic                 dm_dec,
  input  logic                 dm_ndf,
  input  logic                 dm_alarm,
  input  logic [VT_COUNT-1:0]  vt_lop,
  input  logic [VT_COUNT-1:0]  vt_ais,
  input  logic [STS_COUNT-1:0] slip_valid,
  input  logic [4:0]           slip_ds1 [STS_COUNT],
  input  logic                 par_err,
  output logic                 wr_valid,
  output event_t               wr_word,
  input  logic                 wr_ready
);
  assign wr_valid = 1'b0;
  assign wr_word = '0;
endmodule
