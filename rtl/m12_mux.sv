// M12 multiplexer: four DS1s into one DS2 with positive stuffing.
module m12_mux (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] ds1_bit,
  output logic [3:0] ds1_take,
  input  logic [3:0] stuff_req,
  output logic       ds2_bit,
  input  logic       ds2_take
);
  assign ds1_take = '0;
  assign ds2_bit = 1'b0;
endmodule
