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

  localparam logic [6:0] POINTER_MAX = 7'd103;

  // V1 classes
  localparam logic [1:0] V1_INVALID = 2'd0;
  localparam logic [1:0] V1_NDF_SET = 2'd1;     // NDF enabled, size 11
  localparam logic [1:0] V1_NORMAL  = 2'd2;     // NDF normal, size 11
  localparam logic [1:0] V1_ONES    = 2'd3;

  typedef struct packed {
    logic       lop;
    logic       ais;
    logic [6:0] pointer;            // active pointer
    logic [6:0] candidate;
    logic [1:0] candidate_count;
    logic [1:0] ais_count;
    logic [2:0] invalid_count;
    logic [1:0] v1_class;
    logic [1:0] v1_pointer;         // pointer bits 9 and 8 from V1
    logic       inc_pending;
    logic       dec_pending;
    logic       copies_seen;        // a C copy was taken since the pointer was accepted
    logic [1:0] c1_copies;          // C1 of offsets 27 and 53
    logic [1:0] c2_copies;
  } vt_state_t;

  localparam vt_state_t STATE_RESET = '{
    lop:             1'b1,
    ais:             1'b0,
    pointer:         7'd0,
    candidate:       7'd0,
    candidate_count: 2'd0,
    ais_count:       2'd0,
    invalid_count:   3'd0,
    v1_class:        V1_INVALID,
    v1_pointer:      2'd0,
    inc_pending:     1'b0,
    dec_pending:     1'b0,
    copies_seen:     1'b0,
    c1_copies:       2'd0,
    c2_copies:       2'd0
  };

  // STAGE 0: INPUT REGISTERS AND READ SELECT
  logic                s0_valid;
  logic [1:0]          s0_lane;
  logic [4:0]          s0_ds1;
  logic [7:0]          s0_data;
  logic [6:0]          s0_pos;
  logic [VT_COUNT-1:0] s0_select;     // one-hot entry to read
  logic                s0_load;
  logic                s0_clk;

  assign s0_load = rx_valid & rx_vt_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= s0_load;
    end
  end

  // Stage registers are read only behind their valid flag, so each stage is clocked for valid bytes alone.
  clock_gate u_s0_gate (
    .clk     (clk),
    .enable  (s0_load),
    .scan_en (scan_en),
    .gclk    (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_lane <= rx_sts;
    s0_ds1  <= rx_vt;
    s0_data <= rx_data;
    s0_pos  <= rx_pos;
    for (int t = 0; t < VT_COUNT; t++) begin
      s0_select[t] <= rx_sts == 2'(t / VT_PER_STS) && rx_vt == 5'(t % VT_PER_STS);
    end
  end

  // STAGE 1: VC-11 POSITION
  logic       s1_valid;
  logic [1:0] s1_lane;
  logic [4:0] s1_ds1;
  logic [7:0] s1_data;
  logic [6:0] s1_q;
  logic [6:0] s1_q_wrap;            // q + 104 modulo 128, for the offset when q is below the pointer
  logic       s1_v1;
  logic       s1_v2;
  logic       s1_v3;
  logic       s1_after_v3;
  logic       s1_v4;
  logic       s1_clk;

  logic [6:0] q;

  // V3 takes the place of q = 26 in a decrement superframe, so it shares the offset of the bytes before it.
  always_comb begin
    if (s0_pos < 7'd27) begin
      q = s0_pos + 7'd77;
    end else if (s0_pos < 7'd55) begin
      q = s0_pos - 7'd28;
    end else if (s0_pos < 7'd81) begin
      q = s0_pos - 7'd29;
    end else begin
      q = s0_pos - 7'd30;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (s0_valid),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_lane     <= s0_lane;
    s1_ds1      <= s0_ds1;
    s1_data     <= s0_data;
    s1_q        <= q;
    s1_q_wrap   <= q + 7'd104;
    s1_v1       <= s0_pos == 7'd0;
    s1_v2       <= s0_pos == 7'd27;
    s1_v3       <= s0_pos == 7'd54;
    s1_after_v3 <= s0_pos == 7'd55;
    s1_v4       <= s0_pos == 7'd81;
  end

  // VT STATE ENTRIES
  vt_state_t            entry [VT_COUNT];
  logic [VT_COUNT-1:0]  entry_write;
  vt_state_t            s4_state;

  for (genvar t = 0; t < VT_COUNT; t++) begin : g_entry
    logic      gated_clk;
    vt_state_t state;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[t]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= STATE_RESET;
      end else begin
        state <= s4_state;
      end
    end

    assign entry[t]  = state;
    assign vt_lop[t] = state.lop;
    assign vt_ais[t] = state.ais;
  end

  // STATE READ
  // The 84:1 read is split over two stages, a 28:1 AND-OR in each lane from registered one-hot selects
  // and then an OR of the lanes, because the entries spread across the whole north band.
  vt_state_t lane_read [STS_COUNT];
  vt_state_t s1_lane_state [STS_COUNT];

  always_comb begin
    for (int l = 0; l < STS_COUNT; l++) begin
      lane_read[l] = '0;
      for (int v = 0; v < VT_PER_STS; v++) begin
        lane_read[l] = lane_read[l] | (entry[VT_PER_STS * l + v] & {$bits(vt_state_t){s0_select[VT_PER_STS * l + v]}});
      end
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_lane_state <= lane_read;
  end

  // STAGE 2
  logic       s2_valid;
  vt_state_t  s2_state;
  logic [1:0] s2_lane;
  logic [4:0] s2_ds1;
  logic [7:0] s2_data;
  logic [6:0] s2_q;
  logic [6:0] s2_q_wrap;
  logic       s2_v1;
  logic       s2_v2;
  logic       s2_v3;
  logic       s2_after_v3;
  logic       s2_v4;
  logic       s2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_state    <= s1_lane_state[0] | s1_lane_state[1] | s1_lane_state[2];
    s2_lane     <= s1_lane;
    s2_ds1      <= s1_ds1;
    s2_data     <= s1_data;
    s2_q        <= s1_q;
    s2_q_wrap   <= s1_q_wrap;
    s2_v1       <= s1_v1;
    s2_v2       <= s1_v2;
    s2_v3       <= s1_v3;
    s2_after_v3 <= s1_after_v3;
    s2_v4       <= s1_v4;
  end

  // V1 CLASS
  function automatic logic [2:0] ones4(input logic [3:0] bits);
    ones4 = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic [2:0] ones5(input logic [4:0] bits);
    ones5 = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
  endfunction

  logic       ndf_set;
  logic       ndf_normal;
  logic       size_ok;
  logic [1:0] v1_class;

  assign ndf_set    = ones4(s2_data[7:4] ~^ 4'b1001) >= 3'd3;
  assign ndf_normal = ones4(s2_data[7:4] ~^ 4'b0110) >= 3'd3;
  assign size_ok    = s2_data[3:2] == 2'b11;

  always_comb begin
    if (s2_data == 8'hFF) begin
      v1_class = V1_ONES;
    end else if (ndf_set && size_ok) begin
      v1_class = V1_NDF_SET;
    end else if (ndf_normal && size_ok) begin
      v1_class = V1_NORMAL;
    end else begin
      v1_class = V1_INVALID;
    end
  end

  // V2 COMPARISONS
  logic [9:0] received;
  logic [9:0] flipped;
  logic       in_range;
  logic       i_major;
  logic       d_major;

  assign received = {s2_state.v1_pointer, s2_data};
  assign flipped  = received ^ {3'd0, s2_state.pointer};
  assign in_range = s2_state.v1_pointer == 2'd0 && s2_data <= {1'b0, POINTER_MAX};
  assign i_major  = ones5({flipped[9], flipped[7], flipped[5], flipped[3], flipped[1]}) >= 3'd3;
  assign d_major  = ones5({flipped[8], flipped[6], flipped[4], flipped[2], flipped[0]}) >= 3'd3;

  // VC-11 OFFSET
  logic [7:0] offset_direct;
  logic [6:0] offset_wrapped;

  assign offset_direct  = {1'b0, s2_q} - {1'b0, s2_state.pointer};
  assign offset_wrapped = s2_q_wrap - s2_state.pointer;

  // STAGE 3
  logic       s3_valid;
  vt_state_t  s3_state;
  logic [1:0] s3_lane;
  logic [4:0] s3_ds1;
  logic [7:0] s3_data;
  logic [6:0] s3_offset;
  logic       s3_v1;
  logic       s3_v2;
  logic       s3_v3;
  logic       s3_after_v3;
  logic       s3_v4;
  logic [1:0] s3_v1_class;
  logic       s3_ais_indication;
  logic       s3_ndf_accept;
  logic       s3_normal;
  logic       s3_in_range;
  logic       s3_same;
  logic       s3_increment;
  logic       s3_decrement;
  logic       s3_same_candidate;
  logic       s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_state          <= s2_state;
    s3_lane           <= s2_lane;
    s3_ds1            <= s2_ds1;
    s3_data           <= s2_data;
    s3_offset         <= offset_direct[7] ? offset_wrapped : offset_direct[6:0];
    s3_v1             <= s2_v1;
    s3_v2             <= s2_v2;
    s3_v3             <= s2_v3;
    s3_after_v3       <= s2_after_v3;
    s3_v4             <= s2_v4;
    s3_v1_class       <= v1_class;
    s3_ais_indication <= s2_state.v1_class == V1_ONES && s2_data == 8'hFF;
    s3_ndf_accept     <= s2_state.v1_class == V1_NDF_SET && in_range;
    s3_normal         <= s2_state.v1_class == V1_NORMAL;
    s3_in_range       <= in_range;
    s3_same           <= flipped == 10'd0;
    s3_increment      <= i_major & ~d_major;
    s3_decrement      <= d_major & ~i_major;
    s3_same_candidate <= s2_data[6:0] == s2_state.candidate;
  end

  // POINTER INTERPRETER
  vt_state_t pointer_next;
  logic      in_norm;
  logic      ndf_event;
  logic      third_candidate;

  assign in_norm = ~s3_state.lop & ~s3_state.ais;
  assign third_candidate = s3_state.candidate_count == 2'd2 && s3_same_candidate;

  // Outside NORM a valid pointer equal to the stale active one is still a candidate, so a
  // VT can leave LOP or AIS on the pointer it had before. The C copies are dropped when a
  // pointer is accepted on a new frame alignment, since they belong to another frame.
  always_comb begin
    pointer_next = s3_state;
    pointer_next.inc_pending = 1'b0;
    pointer_next.dec_pending = 1'b0;
    pointer_next.candidate_count = 2'd0;
    pointer_next.ais_count = 2'd0;
    pointer_next.invalid_count = 3'd0;
    ndf_event = 1'b0;

    if (s3_ais_indication) begin
      pointer_next.ais_count = (s3_state.ais_count == 2'd3) ? 2'd3 : s3_state.ais_count + 2'd1;
      if (s3_state.ais_count >= 2'd2) begin
        pointer_next.lop = 1'b0;
        pointer_next.ais = 1'b1;
      end
    end else if (s3_ndf_accept) begin
      pointer_next.pointer = s3_data[6:0];
      pointer_next.lop = 1'b0;
      pointer_next.ais = 1'b0;
      if (!(in_norm && s3_same)) begin
        pointer_next.copies_seen = 1'b0;
        pointer_next.c1_copies = 2'd0;
        pointer_next.c2_copies = 2'd0;
      end
      ndf_event = 1'b1;
    end else if (s3_normal && in_norm && s3_same) begin
      // active pointer, counts cleared above
    end else if (s3_normal && in_norm && s3_increment) begin
      pointer_next.inc_pending = 1'b1;
    end else if (s3_normal && in_norm && s3_decrement) begin
      pointer_next.dec_pending = 1'b1;
    end else if (s3_normal && s3_in_range && third_candidate) begin
      pointer_next.pointer = s3_state.candidate;
      pointer_next.lop = 1'b0;
      pointer_next.ais = 1'b0;
      pointer_next.copies_seen = 1'b0;
      pointer_next.c1_copies = 2'd0;
      pointer_next.c2_copies = 2'd0;
    end else begin
      if (s3_normal && s3_in_range) begin
        pointer_next.candidate = s3_data[6:0];
        pointer_next.candidate_count = (s3_state.candidate_count != 2'd0 && s3_same_candidate) ?
                                       s3_state.candidate_count + 2'd1 : 2'd1;
      end
      pointer_next.invalid_count = (s3_state.invalid_count == 3'd7) ? 3'd7 : s3_state.invalid_count + 3'd1;
      if (s3_state.invalid_count == 3'd7) begin
        pointer_next.lop = 1'b1;
        pointer_next.ais = 1'b0;
      end
    end
  end

  // DS1 BITS OF A DATA BYTE
  logic       carries_data;
  logic       skip_after_v3;
  logic       take_s1;
  logic       take_s2;
  logic [7:0] extract_bits;
  logic [3:0] extract_count;
  vt_state_t  data_next;

  assign skip_after_v3 = s3_after_v3 & s3_state.inc_pending;
  assign carries_data = ~s3_v1 & ~s3_v2 & ~s3_v4 & (~s3_v3 | s3_state.dec_pending) & ~skip_after_v3;

  // S1 and S2 are data unless at least two of their three C copies are set. A copy missed after
  // a new pointer counts as clear, and with both missed the copy beside the S bits decides alone.
  function automatic logic majority(input logic [2:0] votes);
    majority = (votes[0] & votes[1]) | (votes[0] & votes[2]) | (votes[1] & votes[2]);
  endfunction

  assign take_s1 = s3_state.copies_seen ? ~majority({s3_state.c1_copies, s3_data[7]}) : ~s3_data[7];
  assign take_s2 = s3_state.copies_seen ? ~majority({s3_state.c2_copies, s3_data[6]}) : ~s3_data[6];

  always_comb begin
    data_next = s3_state;
    extract_bits = 8'd0;
    extract_count = 4'd0;

    case (s3_offset)
      7'd0, 7'd1, 7'd26, 7'd52, 7'd78: begin
      end
      7'd27: begin
        extract_bits = {s3_data[1], 7'd0};
        extract_count = 4'd1;
        if (carries_data && in_norm) begin
          data_next.copies_seen = 1'b1;
          data_next.c1_copies[1] = s3_data[7];
          data_next.c2_copies[1] = s3_data[6];
        end
      end
      7'd53: begin
        extract_bits = {s3_data[1], 7'd0};
        extract_count = 4'd1;
        if (carries_data && in_norm) begin
          data_next.copies_seen = 1'b1;
          data_next.c1_copies[0] = s3_data[7];
          data_next.c2_copies[0] = s3_data[6];
        end
      end
      7'd79: begin
        case ({take_s1, take_s2})
          2'b11: begin
            extract_bits = {s3_data[2:0], 5'd0};
            extract_count = 4'd3;
          end
          2'b10: begin
            extract_bits = {s3_data[2:1], 6'd0};
            extract_count = 4'd2;
          end
          2'b01: begin
            extract_bits = {s3_data[2], s3_data[0], 6'd0};
            extract_count = 4'd2;
          end
          default: begin
            extract_bits = {s3_data[2], 7'd0};
            extract_count = 4'd1;
          end
        endcase
      end
      default: begin
        extract_bits = s3_data;
        extract_count = 4'd8;
      end
    endcase

    // A late J1 can repeat V3 or the byte after V3 before the next V2, so each justification
    // clears its flag where it takes effect.
    if (s3_v3 && s3_state.dec_pending) begin
      data_next.pointer = (s3_state.pointer == 7'd0) ? POINTER_MAX : s3_state.pointer - 7'd1;
      data_next.dec_pending = 1'b0;
    end
    if (skip_after_v3) begin
      data_next.pointer = (s3_state.pointer == POINTER_MAX) ? 7'd0 : s3_state.pointer + 7'd1;
      data_next.inc_pending = 1'b0;
    end
  end

  // STAGE 4: WRITE-BACK AND OUTPUTS
  vt_state_t next_state;
  logic       s4_valid;

  always_comb begin
    if (s3_v1) begin
      next_state = s3_state;
      next_state.v1_class = s3_v1_class;
      next_state.v1_pointer = s3_data[1:0];
    end else if (s3_v2) begin
      next_state = pointer_next;
    end else begin
      next_state = data_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      dm_inc   <= 1'b0;
      dm_dec   <= 1'b0;
      dm_ndf   <= 1'b0;
      dm_alarm <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      dm_inc   <= s3_valid & skip_after_v3;
      dm_dec   <= s3_valid & s3_v3 & s3_state.dec_pending;
      dm_ndf   <= s3_valid & s3_v2 & ndf_event;
      dm_alarm <= s3_valid & s3_v2 & ((pointer_next.lop ^ s3_state.lop) | (pointer_next.ais ^ s3_state.ais));
    end
  end

  // Every entry and the write-back word are also clocked while the reset is applied. A simulation that
  // starts in reset sees no falling edge on rst_n, and the gated entries would otherwise never load their
  // LOP state.
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // The write-back word resets to the reset state, because the entries are still clocked on the
  // first edge after the reset is released.
  logic s4_clk;

  clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (s3_valid | in_reset),
    .scan_en (scan_en),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_state <= STATE_RESET;
    end else begin
      s4_state <= next_state;
    end
  end

  always_ff @(posedge s4_clk) begin
    dm_lane  <= s3_lane;
    dm_ds1   <= s3_ds1;
    dm_bits  <= (carries_data && in_norm) ? extract_bits : 8'd0;
    dm_count <= (carries_data && in_norm) ? extract_count : 4'd0;
  end

  assign dm_valid = s4_valid;

  for (genvar t = 0; t < VT_COUNT; t++) begin : g_write
    assign entry_write[t] = in_reset || (s4_valid && dm_lane == 2'(t / VT_PER_STS) && dm_ds1 == 5'(t % VT_PER_STS));
  end

endmodule
