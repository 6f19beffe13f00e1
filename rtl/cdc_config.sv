// Configuration handshake from the APB clock into the core's shadow registers.
module cdc_config
  import m13_pkg::*;
(
  input  logic                     pclk,
  input  logic                     rst_cross_apb_n,
  input  logic                     send_valid,
  input  logic [6:0]               send_addr,
  input  logic [CFG_DATA_BITS-1:0] send_data,
  input  logic                     send_last,
  output logic                     send_ready,
  output logic                     shadow_unloaded_sync,
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     rst_cross_core_n,
  input  logic                     scan_en,
  output logic [VT_COUNT-1:0]      cfg_vt_enable,
  output logic [CFG_DATA_BITS-1:0] cfg_lane [STS_COUNT]
);
  assign send_ready = 1'b0;
  assign shadow_unloaded_sync = 1'b1;
  assign cfg_vt_enable = '0;
  assign cfg_lane = '{default: '0};
endmodule
