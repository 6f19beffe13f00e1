// M23 multiplexer: seven DS2s into a C-bit parity DS3, served a byte at a time.
module m23_mux (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] ds2_bit,
  output logic [6:0] ds2_take,
  input  logic       cfg_x,
  input  logic       cfg_feac_en,
  input  logic [5:0] cfg_feac_code,
  input  logic       cfg_febe_force,
  input  logic       ds3_req,
  output logic       ds3_strobe,
  output logic [7:0] ds3_data
);
  assign ds2_take = '0;
  assign ds3_strobe = 1'b0;
  assign ds3_data = '0;
endmodule
