// Elastic-store lane: one DS3's 28 DS1 stores, output bit buffers and desynchronizer.
module es_lane
  import m13_pkg::*;
#(
  parameter int LANE         = 0,
  parameter int BITBUF_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  dm_valid,
  input  logic [1:0]            dm_lane,
  input  logic [4:0]            dm_ds1,
  input  logic [7:0]            dm_bits,
  input  logic [3:0]            dm_count,
  input  logic                  dm_inc,
  input  logic                  dm_dec,
  input  logic [VT_PER_STS-1:0] ds1_ais,
  output logic [VT_PER_STS-1:0] ds1_bit,
  input  logic [VT_PER_STS-1:0] ds1_take,
  output logic [VT_PER_STS-1:0] stuff_req,
  output logic                  slip_valid,
  output logic [4:0]            slip_ds1
);
  logic [31:0] es_read_data;
  logic [63:0] acc_read_data;

  sram_2p_256x32 u_es (
    .clk        (clk),
    .write_en   (1'b0),
    .write_addr (8'h00),
    .write_data (32'h0),
    .write_mask (32'h0),
    .read_en    (1'b0),
    .read_addr  (8'h00),
    .read_data  (es_read_data)
  );

  sram_1p_64x64 u_acc (
    .clk        (clk),
    .enable     (1'b0),
    .write      (1'b0),
    .addr       (6'h00),
    .write_data (64'h0),
    .read_data  (acc_read_data)
  );

  assign ds1_bit = '1;
  assign stuff_req = '0;
  assign slip_valid = 1'b0;
  assign slip_ds1 = '0;
endmodule
