// VT1.5-to-DS3 transmultiplexer slice: one STS-3 drop bus in, three C-bit parity DS3 byte ports out.
module m13_slice
  import m13_pkg::*;
#(
  parameter int BITBUF_DEPTH = 8
) (
  // DROP BUS
  input  logic [7:0]  drop_data,
  input  logic        drop_par,
  input  logic        drop_spe,
  input  logic        drop_c1j1v1,
  input  logic        drop_valid,

  // DS3 PORTS
  input  logic        ds3_1_req,
  output logic        ds3_1_strobe,
  output logic [7:0]  ds3_1_data,
  input  logic        ds3_2_req,
  output logic        ds3_2_strobe,
  output logic [7:0]  ds3_2_data,
  input  logic        ds3_3_req,
  output logic        ds3_3_strobe,
  output logic [7:0]  ds3_3_data,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq
);

  // RESETS
  logic rst_core_n;
  logic rst_apb_n;
  logic rst_cross_core_n;
  logic rst_cross_apb_n;
  logic core_held_n;
  logic apb_held_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (rst_apb_n)
  );

  // Each side of the crossings is reset with its own domain at once and with the other domain on its
  // own clock. The core holds its level for 16 cycles (118 ns), so the APB side has cleared its side
  // within three pclk edges before the core side leaves reset.
  reset_cross #(
    .HOLD_CYCLES (16)
  ) u_rst_cross_core (
    .clk          (clk),
    .rst_in_n     (rst_core_n),
    .other_held_n (apb_held_n),
    .scan_mode    (scan_mode),
    .held_n       (core_held_n),
    .rst_out_n    (rst_cross_core_n)
  );

  reset_cross #(
    .HOLD_CYCLES (2)
  ) u_rst_cross_apb (
    .clk          (pclk),
    .rst_in_n     (rst_apb_n),
    .other_held_n (core_held_n),
    .scan_mode    (scan_mode),
    .held_n       (apb_held_n),
    .rst_out_n    (rst_cross_apb_n)
  );

  // DROP RECEIVER
  logic       rx_valid;
  logic [7:0] rx_data;
  logic [1:0] rx_sts;
  logic       rx_vt_byte;
  logic [4:0] rx_vt;
  logic [6:0] rx_pos;
  logic       rx_par_err;

  drop_rx u_drop (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .drop_data   (drop_data),
    .drop_par    (drop_par),
    .drop_spe    (drop_spe),
    .drop_c1j1v1 (drop_c1j1v1),
    .drop_valid  (drop_valid),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_sts      (rx_sts),
    .rx_vt_byte  (rx_vt_byte),
    .rx_vt       (rx_vt),
    .rx_pos      (rx_pos),
    .rx_par_err  (rx_par_err)
  );

  // VT DEMAPPER
  logic          dm_valid;
  logic [1:0]    dm_lane;
  logic [4:0]    dm_ds1;
  logic [7:0]    dm_bits;
  logic [3:0]    dm_count;
  logic          dm_inc;
  logic          dm_dec;
  logic          dm_ndf;
  logic          dm_alarm;
  logic [VT_COUNT-1:0] vt_lop;
  logic [VT_COUNT-1:0] vt_ais;

  vt_demap u_demap (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_sts     (rx_sts),
    .rx_vt_byte (rx_vt_byte),
    .rx_vt      (rx_vt),
    .rx_pos     (rx_pos),
    .dm_valid   (dm_valid),
    .dm_lane    (dm_lane),
    .dm_ds1     (dm_ds1),
    .dm_bits    (dm_bits),
    .dm_count   (dm_count),
    .dm_inc     (dm_inc),
    .dm_dec     (dm_dec),
    .dm_ndf     (dm_ndf),
    .dm_alarm   (dm_alarm),
    .vt_lop     (vt_lop),
    .vt_ais     (vt_ais)
  );

  // CONFIGURATION SHADOW
  logic [VT_COUNT-1:0]      cfg_vt_enable;
  logic [CFG_DATA_BITS-1:0] cfg_lane [STS_COUNT];
  logic                     shadow_unloaded_sync;
  logic                     shadow_loaded;
  logic                     send_valid;
  logic [6:0]               send_addr;
  logic [CFG_DATA_BITS-1:0] send_data;
  logic                     send_last;
  logic                     send_ready;

  cdc_config u_config (
    .pclk                 (pclk),
    .rst_cross_apb_n      (rst_cross_apb_n),
    .send_valid           (send_valid),
    .send_addr            (send_addr),
    .send_data            (send_data),
    .send_last            (send_last),
    .send_ready           (send_ready),
    .shadow_unloaded_sync (shadow_unloaded_sync),
    .shadow_loaded        (shadow_loaded),
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .rst_cross_core_n     (rst_cross_core_n),
    .scan_en              (scan_en),
    .cfg_vt_enable        (cfg_vt_enable),
    .cfg_lane             (cfg_lane)
  );

  // LANES, M12 AND M23 MULTIPLEXERS
  logic [VT_COUNT-1:0] ds1_ais;
  logic [VT_COUNT-1:0] ds1_bit;
  logic [VT_COUNT-1:0] ds1_take;
  logic [VT_COUNT-1:0] stuff_req;
  logic [VT_COUNT-1:0] ds1_running;
  logic [STS_COUNT-1:0] slip_valid;
  logic [4:0]           slip_ds1 [STS_COUNT];
  logic [STS_COUNT*M12_PER_LANE-1:0] ds2_bit;
  logic [STS_COUNT*M12_PER_LANE-1:0] ds2_take;

  assign ds1_ais = vt_lop | vt_ais | ~cfg_vt_enable;

  es_lane #(
    .LANE         (0),
    .BITBUF_DEPTH (BITBUF_DEPTH)
  ) u_lane1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .dm_valid    (dm_valid),
    .dm_lane     (dm_lane),
    .dm_ds1      (dm_ds1),
    .dm_bits     (dm_bits),
    .dm_count    (dm_count),
    .dm_inc      (dm_inc),
    .dm_dec      (dm_dec),
    .ds1_ais     (ds1_ais[0 +: VT_PER_STS]),
    .ds1_bit     (ds1_bit[0 +: VT_PER_STS]),
    .ds1_take    (ds1_take[0 +: VT_PER_STS]),
    .stuff_req   (stuff_req[0 +: VT_PER_STS]),
    .ds1_running (ds1_running[0 +: VT_PER_STS]),
    .slip_valid  (slip_valid[0]),
    .slip_ds1    (slip_ds1[0])
  );

  es_lane #(
    .LANE         (1),
    .BITBUF_DEPTH (BITBUF_DEPTH)
  ) u_lane2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .dm_valid    (dm_valid),
    .dm_lane     (dm_lane),
    .dm_ds1      (dm_ds1),
    .dm_bits     (dm_bits),
    .dm_count    (dm_count),
    .dm_inc      (dm_inc),
    .dm_dec      (dm_dec),
    .ds1_ais     (ds1_ais[28 +: VT_PER_STS]),
    .ds1_bit     (ds1_bit[28 +: VT_PER_STS]),
    .ds1_take    (ds1_take[28 +: VT_PER_STS]),
    .stuff_req   (stuff_req[28 +: VT_PER_STS]),
    .ds1_running (ds1_running[28 +: VT_PER_STS]),
    .slip_valid  (slip_valid[1]),
    .slip_ds1    (slip_ds1[1])
  );

  es_lane #(
    .LANE         (2),
    .BITBUF_DEPTH (BITBUF_DEPTH)
  ) u_lane3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .dm_valid    (dm_valid),
    .dm_lane     (dm_lane),
    .dm_ds1      (dm_ds1),
    .dm_bits     (dm_bits),
    .dm_count    (dm_count),
    .dm_inc      (dm_inc),
    .dm_dec      (dm_dec),
    .ds1_ais     (ds1_ais[56 +: VT_PER_STS]),
    .ds1_bit     (ds1_bit[56 +: VT_PER_STS]),
    .ds1_take    (ds1_take[56 +: VT_PER_STS]),
    .stuff_req   (stuff_req[56 +: VT_PER_STS]),
    .ds1_running (ds1_running[56 +: VT_PER_STS]),
    .slip_valid  (slip_valid[2]),
    .slip_ds1    (slip_ds1[2])
  );

  // DS2 n carries DS1s 4n to 4n+3 of its lane
  for (genvar n = 0; n < STS_COUNT*M12_PER_LANE; n++) begin : g_m12
    m12_mux u_m12 (
      .clk       (clk),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .ds1_bit   (ds1_bit[4*n +: 4]),
      .ds1_take  (ds1_take[4*n +: 4]),
      .stuff_req (stuff_req[4*n +: 4]),
      .running   (ds1_running[4*n +: 4]),
      .ds2_bit   (ds2_bit[n]),
      .ds2_take  (ds2_take[n])
    );
  end

  m23_mux u_m23_1 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .ds2_bit        (ds2_bit[0 +: M12_PER_LANE]),
    .ds2_take       (ds2_take[0 +: M12_PER_LANE]),
    .cfg_x          (cfg_lane[0][0]),
    .cfg_feac_en    (cfg_lane[0][1]),
    .cfg_feac_code  (cfg_lane[0][7:2]),
    .cfg_febe_force (cfg_lane[0][8]),
    .ds3_req        (ds3_1_req),
    .ds3_strobe     (ds3_1_strobe),
    .ds3_data       (ds3_1_data)
  );

  m23_mux u_m23_2 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .ds2_bit        (ds2_bit[7 +: M12_PER_LANE]),
    .ds2_take       (ds2_take[7 +: M12_PER_LANE]),
    .cfg_x          (cfg_lane[1][0]),
    .cfg_feac_en    (cfg_lane[1][1]),
    .cfg_feac_code  (cfg_lane[1][7:2]),
    .cfg_febe_force (cfg_lane[1][8]),
    .ds3_req        (ds3_2_req),
    .ds3_strobe     (ds3_2_strobe),
    .ds3_data       (ds3_2_data)
  );

  m23_mux u_m23_3 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .ds2_bit        (ds2_bit[14 +: M12_PER_LANE]),
    .ds2_take       (ds2_take[14 +: M12_PER_LANE]),
    .cfg_x          (cfg_lane[2][0]),
    .cfg_feac_en    (cfg_lane[2][1]),
    .cfg_feac_code  (cfg_lane[2][7:2]),
    .cfg_febe_force (cfg_lane[2][8]),
    .ds3_req        (ds3_3_req),
    .ds3_strobe     (ds3_3_strobe),
    .ds3_data       (ds3_3_data)
  );

  // EVENTS TO THE REGISTER FILE
  logic   event_wr_valid;
  event_t event_wr_word;
  logic   event_wr_ready;
  logic   event_rd_valid;
  event_t event_rd_word;
  logic   event_rd_pop;

  event_collect u_events (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rst_cross_core_n (rst_cross_core_n),
    .scan_en          (scan_en),
    .dm_valid         (dm_valid),
    .dm_lane          (dm_lane),
    .dm_ds1           (dm_ds1),
    .dm_inc           (dm_inc),
    .dm_dec           (dm_dec),
    .dm_ndf           (dm_ndf),
    .dm_alarm         (dm_alarm),
    .vt_lop           (vt_lop),
    .vt_ais           (vt_ais),
    .slip_valid       (slip_valid),
    .slip_ds1         (slip_ds1),
    .par_err          (rx_par_err),
    .wr_valid         (event_wr_valid),
    .wr_word          (event_wr_word),
    .wr_ready         (event_wr_ready)
  );

  cdc_event_fifo u_event_fifo (
    .clk              (clk),
    .rst_cross_core_n (rst_cross_core_n),
    .scan_en          (scan_en),
    .wr_valid         (event_wr_valid),
    .wr_word          (event_wr_word),
    .wr_ready         (event_wr_ready),
    .pclk             (pclk),
    .rst_cross_apb_n  (rst_cross_apb_n),
    .rd_valid         (event_rd_valid),
    .rd_word          (event_rd_word),
    .rd_pop           (event_rd_pop)
  );

  // REGISTER FILE
  apb_regs u_regs (
    .pclk                 (pclk),
    .rst_apb_n            (rst_apb_n),
    .scan_en              (scan_en),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .irq                  (irq),
    .event_valid          (event_rd_valid),
    .event_word           (event_rd_word),
    .event_pop            (event_rd_pop),
    .send_valid           (send_valid),
    .send_addr            (send_addr),
    .send_data            (send_data),
    .send_last            (send_last),
    .send_ready           (send_ready),
    .shadow_unloaded_sync (shadow_unloaded_sync),
    .shadow_loaded        (shadow_loaded)
  );

  // Chains are stitched after placement; until then the scan outputs are held low.
  assign scan_out = '0;

endmodule
