// Desynchronizer of one lane: leak and smoothed-phase update of each DS1 in turn.
module desync
  import m13_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  event_valid,
  input  logic [4:0]            event_ds1,
  input  logic                  event_inc,
  input  logic                  event_dec,
  output logic [4:0]            fill_ds1,      // DS1 of the next update
  output logic                  fill_sample,   // slot cycles in which its fill may be sampled
  input  logic [8:0]            fill,          // of the DS1 under update, sampled before its slot
  input  logic                  running,       // of the DS1 under update, sampled before its slot
  output logic                  acc_enable,
  output logic                  acc_write,
  output logic [5:0]            acc_addr,
  output logic [63:0]           acc_write_data,
  input  logic [63:0]           acc_read_data,
  output logic [VT_PER_STS-1:0] stuff_req
);

  // FIXED POINT, 16 FRACTION BITS
  localparam int LEAK_BITS   = 24;   // L within +-128 bits
  localparam int SMOOTH_BITS = 26;   // S within +-512 bits
  localparam int FILTER_SHIFT = 10;

  localparam logic signed [LEAK_BITS-1:0]   EVENT_STEP = 24'sd8 <<< 16;
  localparam logic signed [LEAK_BITS-1:0]   LEAK_LIMIT = 24'sd64 <<< 16;
  localparam logic signed [LEAK_BITS-1:0]   LEAK_STEP  = 24'sd7;
  localparam logic signed [SMOOTH_BITS-1:0] CENTRE     = SMOOTH_BITS'(ES_CENTRE) <<< 16;

  // SLOT SCHEDULE
  logic [4:0] update_ds1;
  logic [2:0] slot_cycle;
  logic       sweeping;     // first pass after reset writes zeros and reads nothing
  logic       last_ds1;
  logic       slot_end;
  logic       slot_clk;

  assign last_ds1 = (update_ds1 == 5'(VT_PER_STS - 1));
  assign fill_sample = (slot_cycle >= 3'(SLOT_CYCLES - 2));
  assign slot_end = (slot_cycle == 3'(SLOT_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
    end else if (slot_end) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 1'b1;
    end
  end

  clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (slot_end),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ds1 <= '0;
      fill_ds1   <= 5'd1;
      sweeping   <= 1'b1;
    end else begin
      update_ds1 <= fill_ds1;
      fill_ds1   <= (fill_ds1 == 5'(VT_PER_STS - 1)) ? '0 : fill_ds1 + 1'b1;
      if (last_ds1) begin
        sweeping <= 1'b0;
      end
    end
  end

  // MACRO PORT
  // Read in cycle 0, write back in cycle 4 of the slot.
  logic                          sweep_next;
  logic signed [LEAK_BITS-1:0]   write_leak;
  logic signed [SMOOTH_BITS-1:0] write_smooth;

  assign sweep_next = sweeping & ~last_ds1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable <= 1'b0;
      acc_write  <= 1'b0;
    end else begin
      acc_enable <= 1'b0;
      acc_write  <= 1'b0;
      if (slot_end) begin
        acc_enable <= ~sweep_next;
      end
      if (slot_cycle == 3'd3) begin
        acc_enable <= 1'b1;
        acc_write  <= 1'b1;
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    acc_addr <= {1'b0, fill_ds1};
  end

  assign acc_write_data = {6'b0, write_smooth, 8'b0, write_leak};

  // PENDING POINTER EVENTS
  // An event that arrives in the capture cycle of its own DS1 stays pending for the next update.
  logic [VT_PER_STS-1:0] inc_pending;
  logic [VT_PER_STS-1:0] dec_pending;
  logic [31:0]           inc_table;     // zeros past DS1 27
  logic [31:0]           dec_table;
  logic                  capture;
  logic                  take_inc;
  logic                  take_dec;
  logic                  pending_change;
  logic                  pending_clk;

  assign capture = (slot_cycle == 3'd1);
  assign inc_table = 32'(inc_pending);
  assign dec_table = 32'(dec_pending);

  // Opened for a pointer event, or for the capture of a DS1 with a flag to clear
  assign pending_change = (event_valid && (event_inc || event_dec))
                       || (capture && (inc_table[update_ds1] || dec_table[update_ds1]));

  clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (pending_change),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_pending <= '0;
      dec_pending <= '0;
    end else begin
      for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
        if (capture && update_ds1 == 5'(ds1)) begin
          inc_pending[ds1] <= 1'b0;
          dec_pending[ds1] <= 1'b0;
        end
        if (event_valid && event_ds1 == 5'(ds1)) begin
          if (event_inc) begin
            inc_pending[ds1] <= 1'b1;
          end
          if (event_dec) begin
            dec_pending[ds1] <= 1'b1;
          end
        end
      end
    end
  end

  // FILL SAMPLE
  logic [8:0] fill_q;
  logic       running_q;
  logic       capture_clk;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    take_inc  <= inc_table[update_ds1];
    take_dec  <= dec_table[update_ds1];
    fill_q    <= fill;
    running_q <= running;
  end

  // LEAK ACCUMULATOR, CYCLE 2
  logic signed [LEAK_BITS-1:0]   read_leak;
  logic signed [SMOOTH_BITS-1:0] read_smooth;
  logic signed [LEAK_BITS-1:0]   event_sum;
  logic signed [LEAK_BITS-1:0]   leak_saturated;
  logic signed [LEAK_BITS-1:0]   leak_next;
  logic signed [SMOOTH_BITS-1:0] fill_fixed;

  assign read_leak   = acc_read_data[LEAK_BITS-1:0];
  assign read_smooth = acc_read_data[32 +: SMOOTH_BITS];

  always_comb begin
    event_sum = read_leak;
    if (take_dec && !take_inc) begin
      event_sum = read_leak + EVENT_STEP;
    end else if (take_inc && !take_dec) begin
      event_sum = read_leak - EVENT_STEP;
    end

    leak_saturated = event_sum;
    if (event_sum > LEAK_LIMIT) begin
      leak_saturated = LEAK_LIMIT;
    end else if (event_sum < -LEAK_LIMIT) begin
      leak_saturated = -LEAK_LIMIT;
    end

    // A remainder smaller than the step is cleared, so L settles at zero.
    if (leak_saturated > LEAK_STEP) begin
      leak_next = leak_saturated - LEAK_STEP;
    end else if (leak_saturated < -LEAK_STEP) begin
      leak_next = leak_saturated + LEAK_STEP;
    end else begin
      leak_next = '0;
    end
  end

  assign fill_fixed = {1'b0, fill_q, 16'b0};

  // The new L goes straight into its write-back register, and fill - S is formed here, so the last
  // cycle has one subtraction and one addition left.
  logic signed [SMOOTH_BITS-1:0] old_smooth;
  logic signed [SMOOTH_BITS-1:0] fill_error;
  logic                          leak_clk;

  clock_gate u_leak_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd2),
    .scan_en (scan_en),
    .gclk    (leak_clk)
  );

  always_ff @(posedge leak_clk) begin
    write_leak <= (sweeping || !running_q) ? '0 : leak_next;
    old_smooth <= read_smooth;
    fill_error <= fill_fixed - read_smooth;
  end

  // SMOOTHED PHASE, CYCLE 3
  // (e - L) / 1024 is split into e / 1024 - L / 1024 less a borrow from the low bits, so the sum
  // is built as one three-input addition.
  logic signed [SMOOTH_BITS-1:0] error_high;
  logic signed [SMOOTH_BITS-1:0] leak_high;
  logic                          borrow;
  logic signed [SMOOTH_BITS-1:0] smooth_next;
  logic                          smooth_clk;

  assign error_high = fill_error >>> FILTER_SHIFT;
  assign leak_high = SMOOTH_BITS'(write_leak >>> FILTER_SHIFT);
  assign borrow = (fill_error[FILTER_SHIFT-1:0] < write_leak[FILTER_SHIFT-1:0]);
  assign smooth_next = old_smooth + error_high - leak_high - SMOOTH_BITS'(borrow);

  clock_gate u_smooth_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd3),
    .scan_en (scan_en),
    .gclk    (smooth_clk)
  );

  always_ff @(posedge smooth_clk) begin
    if (sweeping) begin
      write_smooth <= '0;
    end else if (!running_q) begin
      write_smooth <= fill_fixed;
    end else begin
      write_smooth <= smooth_next;
    end
  end

  // STUFF REQUESTS
  logic stuff_clk;

  clock_gate u_stuff_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd4),
    .scan_en (scan_en),
    .gclk    (stuff_clk)
  );

  always_ff @(posedge stuff_clk or negedge rst_n) begin
    if (!rst_n) begin
      stuff_req <= '0;
    end else begin
      stuff_req[update_ds1] <= running_q & ~sweeping & (write_smooth < CENTRE);
    end
  end

  // CHECKS
  logic       write_pending;
  logic [5:0] pending_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      pending_addr  <= '0;
    end else if (acc_enable) begin
      write_pending <= ~acc_write;
      pending_addr  <= acc_addr;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (acc_enable && !acc_write) |-> !(write_pending && pending_addr == acc_addr));

endmodule
