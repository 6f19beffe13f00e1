// Event collector: pending events of each VT, scanned into the event FIFO.
module event_collect
  import m13_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_cross_core_n,
  input  logic                 scan_en,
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

  // Kinds of pending event, in the order of the event word's flags.
  localparam int KIND_INC   = 4;
  localparam int KIND_DEC   = 3;
  localparam int KIND_NDF   = 2;
  localparam int KIND_SLIP  = 1;
  localparam int KIND_ALARM = 0;
  localparam int KINDS      = 5;

  localparam int PARITY_SLOT = VT_COUNT;   // the scanner's last slot carries the parity count
  localparam int COUNT_BITS  = 7;

  // INPUT REGISTERS
  logic [1:0]           dm_lane_q;
  logic [4:0]           dm_ds1_q;
  logic                 dm_inc_q;
  logic                 dm_dec_q;
  logic                 dm_ndf_q;
  logic                 dm_alarm_q;
  logic [STS_COUNT-1:0] slip_valid_q;
  logic [4:0]           slip_ds1_q [STS_COUNT];
  logic                 par_err_q;
  logic                 dm_clk;
  logic                 slip_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_inc_q <= 1'b0;
      dm_dec_q <= 1'b0;
      dm_ndf_q <= 1'b0;
      dm_alarm_q <= 1'b0;
      slip_valid_q <= '0;
      par_err_q <= 1'b0;
    end else begin
      dm_inc_q <= dm_valid & dm_inc;
      dm_dec_q <= dm_valid & dm_dec;
      dm_ndf_q <= dm_valid & dm_ndf;
      dm_alarm_q <= dm_valid & dm_alarm;
      slip_valid_q <= slip_valid;
      par_err_q <= par_err;
    end
  end

  // The lane and DS1 are only read with a pointer event or alarm, and the slip DS1s with a slip.
  clock_gate u_dm_gate (
    .clk     (clk),
    .enable  (dm_valid & (dm_inc | dm_dec | dm_ndf | dm_alarm)),
    .scan_en (scan_en),
    .gclk    (dm_clk)
  );

  always_ff @(posedge dm_clk) begin
    dm_lane_q <= dm_lane;
    dm_ds1_q <= dm_ds1;
  end

  clock_gate u_slip_gate (
    .clk     (clk),
    .enable  (slip_valid != '0),
    .scan_en (scan_en),
    .gclk    (slip_clk)
  );

  always_ff @(posedge slip_clk) begin
    slip_ds1_q <= slip_ds1;
  end

  // NEW EVENTS PER VT
  logic [KINDS-1:0] set_kinds [VT_COUNT];

  always_comb begin
    for (int t = 0; t < VT_COUNT; t++) begin
      set_kinds[t] = '0;
      if (dm_lane_q == 2'(t / VT_PER_STS) && dm_ds1_q == 5'(t % VT_PER_STS)) begin
        set_kinds[t][KIND_INC] = dm_inc_q;
        set_kinds[t][KIND_DEC] = dm_dec_q;
        set_kinds[t][KIND_NDF] = dm_ndf_q;
        set_kinds[t][KIND_ALARM] = dm_alarm_q;
      end
      if (slip_valid_q[t / VT_PER_STS] && slip_ds1_q[t / VT_PER_STS] == 5'(t % VT_PER_STS)) begin
        set_kinds[t][KIND_SLIP] = 1'b1;
      end
    end
  end

  // SCANNER
  logic [6:0]            scan_slot;
  logic                  capture;
  logic                  cap_valid;
  logic [6:0]            cap_vt;
  logic [COUNT_BITS-1:0] cap_flags;     // flags of a VT in the top five bits, or the parity count
  logic [KINDS-1:0]      pending [VT_COUNT];
  logic [COUNT_BITS-1:0] parity_pending;
  logic [KINDS-1:0]      slot_kinds;
  logic                  slot_busy;

  assign capture = ~cap_valid | wr_ready;

  always_ff @(posedge clk or negedge rst_cross_core_n) begin
    if (!rst_cross_core_n) begin
      scan_slot <= '0;
    end else if (capture) begin
      scan_slot <= (scan_slot == 7'(PARITY_SLOT)) ? '0 : scan_slot + 1'b1;
    end
  end

  always_comb begin
    slot_kinds = '0;
    slot_busy = 1'b0;
    for (int t = 0; t < VT_COUNT; t++) begin
      if (scan_slot == 7'(t)) begin
        slot_kinds = pending[t];
        slot_busy = pending[t] != '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_cross_core_n) begin
    if (!rst_cross_core_n) begin
      cap_valid <= 1'b0;
    end else if (capture) begin
      cap_valid <= (scan_slot == 7'(PARITY_SLOT)) ? (parity_pending != '0) : slot_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cap_vt <= (scan_slot == 7'(PARITY_SLOT)) ? EVENT_VT_GLOBAL : scan_slot;
      cap_flags <= (scan_slot == 7'(PARITY_SLOT)) ? parity_pending : {slot_kinds, 2'b00};
    end
  end

  // RESET CLOCKING
  // The crossing reset can start low in simulation without a falling edge, so the flag and parity gates
  // also open while it is applied. The flags would otherwise never load their reset value.
  logic in_reset;

  always_ff @(posedge clk or negedge rst_cross_core_n) begin
    if (!rst_cross_core_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // PENDING FLAGS
  // The scanner moves a VT's flags into the capture register, which always reaches the FIFO. An event
  // in the same cycle stays pending. The alarm flags come out of reset set, so the register file learns
  // every VT's alarm state.
  for (genvar t = 0; t < VT_COUNT; t++) begin : g_pending
    logic             slot_here;
    logic             pending_clk;
    logic [KINDS-1:0] flags;

    assign slot_here = capture && scan_slot == 7'(t);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (in_reset | slot_here | (set_kinds[t] != '0)),
      .scan_en (scan_en),
      .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_cross_core_n) begin
      if (!rst_cross_core_n) begin
        flags <= KINDS'(1 << KIND_ALARM);
      end else begin
        flags <= slot_here ? set_kinds[t] : flags | set_kinds[t];
      end
    end

    assign pending[t] = flags;
  end

  // PARITY COUNT
  logic [COUNT_BITS:0] parity_sum;
  logic                parity_slot;
  logic                parity_clk;

  assign parity_sum = {1'b0, parity_pending} + par_err_q;
  assign parity_slot = capture && scan_slot == 7'(PARITY_SLOT);

  clock_gate u_parity_gate (
    .clk     (clk),
    .enable  (in_reset | parity_slot | par_err_q),
    .scan_en (scan_en),
    .gclk    (parity_clk)
  );

  always_ff @(posedge parity_clk or negedge rst_cross_core_n) begin
    if (!rst_cross_core_n) begin
      parity_pending <= '0;
    end else if (parity_slot) begin
      parity_pending <= COUNT_BITS'(par_err_q);
    end else begin
      parity_pending <= parity_sum[COUNT_BITS] ? '1 : parity_sum[COUNT_BITS-1:0];
    end
  end

  // EVENT WORD
  // The alarm state is taken as the word leaves, so it is never older than the alarm flag it carries.
  logic alarm_lop;
  logic alarm_ais;

  always_comb begin
    alarm_lop = 1'b0;
    alarm_ais = 1'b0;
    for (int t = 0; t < VT_COUNT; t++) begin
      if (cap_vt == 7'(t)) begin
        alarm_lop = vt_lop[t];
        alarm_ais = vt_ais[t];
      end
    end
  end

  assign wr_valid = cap_valid;

  assign wr_word = (cap_vt == EVENT_VT_GLOBAL) ? {cap_vt, cap_flags}
                                               : {cap_vt, cap_flags[COUNT_BITS-1:2], alarm_lop, alarm_ais};

endmodule
