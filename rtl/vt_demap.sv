// VT demapper: pointer interpretation, C-bit vote and DS1 extraction for 84 VT1.5s.
module vt_demap
  import m13_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                rx_valid,
  input  logic [7:0]          rx_data,
  input  logic [1:0]          rx_sts,
  input  logic                rx_vt_byte,
  input  logic [4:0]          rx_vt,
  input  logic [6:0]          rx_pos,
  output logic                dm_valid,
  output logic [1:0]          dm_lane,
  output logic [4:0]          dm_ds1,
  output logic [7:0]          dm_bits,
  output logic [3:0]          dm_count,
  output logic                dm_inc,
  output logic                dm_dec,
  output logic                dm_ndf,
  output logic                dm_alarm,
  output logic [VT_COUNT-1:0] vt_lop,
  output logic [VT_COUNT-1:0] vt_ais
);
  assign dm_valid = 1'b0;
  assign dm_lane = '0;
  assign dm_ds1 = '0;
  assign dm_bits = '0;
  assign dm_count = '0;
  assign dm_inc = 1'b0;
  assign dm_dec = 1'b0;
  assign dm_ndf = 1'b0;
  assign dm_alarm = 1'b0;
  assign vt_lop = '0;
  assign vt_ais = '0;
endmodule
