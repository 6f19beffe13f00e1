// Drop-bus receiver: pin registers, parity check and frame position of each STS-1.
module drop_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] drop_data,
  input  logic       drop_par,
  input  logic       drop_spe,
  input  logic       drop_c1j1v1,
  input  logic       drop_valid,
  output logic       rx_valid,
  output logic [7:0] rx_data,
  output logic [1:0] rx_sts,
  output logic       rx_vt_byte,
  output logic [4:0] rx_vt,
  output logic [6:0] rx_pos,
  output logic       rx_par_err
);
  assign rx_valid = 1'b0;
  assign rx_data = '0;
  assign rx_sts = '0;
  assign rx_vt_byte = 1'b0;
  assign rx_vt = '0;
  assign rx_pos = '0;
  assign rx_par_err = 1'b0;
endmodule
