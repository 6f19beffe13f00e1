// Drop-bus receiver: pin registers, parity check and frame position of each STS-1.
module drop_rx
  import m13_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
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

  localparam logic [6:0] LAST_COLUMN = 7'd87;
  localparam logic [3:0] LAST_ROW    = 4'd9;

  // PIN REGISTERS
  logic       pin_valid;
  logic [7:0] pin_data;
  logic       pin_par;
  logic       pin_spe;
  logic       pin_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data   <= drop_data;
    pin_par    <= drop_par;
    pin_spe    <= drop_spe;
    pin_marker <= drop_c1j1v1;
  end

  // STS-1 NUMBERING
  logic       c1_seen;
  logic       c1_marker;
  logic [1:0] sts_last;
  logic [1:0] sts;

  assign c1_marker = pin_marker & ~pin_spe;
  assign sts = (c1_marker || sts_last == 2'd2) ? 2'd0 : sts_last + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_seen  <= 1'b0;
      sts_last <= 2'd0;
    end else if (pin_valid) begin
      sts_last <= sts;
      if (c1_marker) begin
        c1_seen <= 1'b1;
      end
    end
  end

  // POSITION STATE OF EACH STS-1
  logic [6:0]           column [STS_COUNT];     // SPE column of the last SPE byte, 1 to 87
  logic [3:0]           row [STS_COUNT];        // 1 to 9
  logic [1:0]           frame [STS_COUNT];      // frame of the VT superframe
  logic [STS_COUNT-1:0] j1_seen;
  logic [STS_COUNT-1:0] v1_seen;
  logic [STS_COUNT-1:0] last_unmarked;          // last SPE byte was seen and carried no marker
  logic [STS_COUNT-1:0] wrapped;                // count has passed row 9, column 87 since the last J1

  // STATE SELECT
  // The state of the byte's STS-1 is registered before it is updated, to keep the select mux out of
  // the update path. Valid bytes are seven cycles apart, so the write-back lands before the next read.
  logic       select_valid;
  logic       select_spe;
  logic [1:0] select_sts;
  logic       select_marker;
  logic [7:0] select_data;
  logic       select_par_err;
  logic [6:0] select_column;
  logic [3:0] select_row;
  logic [1:0] select_frame;
  logic       select_j1_seen;
  logic       select_v1_seen;
  logic       select_last_unmarked;
  logic       select_wrapped;
  logic       select_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_spe   <= 1'b0;
    end else begin
      select_valid <= pin_valid;
      select_spe   <= pin_valid & pin_spe & c1_seen;
    end
  end

  // Only valid bytes are selected
  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (pin_valid),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_sts     <= sts;
    select_marker  <= pin_marker;
    select_data    <= pin_data;
    select_par_err <= ~^{pin_data, pin_par};
    case (sts)
      2'd1: begin
        select_column        <= column[1];
        select_row           <= row[1];
        select_frame         <= frame[1];
        select_j1_seen       <= j1_seen[1];
        select_v1_seen       <= v1_seen[1];
        select_last_unmarked <= last_unmarked[1];
        select_wrapped       <= wrapped[1];
      end
      2'd2: begin
        select_column        <= column[2];
        select_row           <= row[2];
        select_frame         <= frame[2];
        select_j1_seen       <= j1_seen[2];
        select_v1_seen       <= v1_seen[2];
        select_last_unmarked <= last_unmarked[2];
        select_wrapped       <= wrapped[2];
      end
      default: begin
        select_column        <= column[0];
        select_row           <= row[0];
        select_frame         <= frame[0];
        select_j1_seen       <= j1_seen[0];
        select_v1_seen       <= v1_seen[0];
        select_last_unmarked <= last_unmarked[0];
        select_wrapped       <= wrapped[0];
      end
    endcase
  end

  // NEXT SPE POSITION
  logic [6:0] step_column;
  logic [3:0] step_row;
  logic       is_j1;
  logic       is_v1;
  logic       is_wrap;
  logic [6:0] new_column;
  logic [3:0] new_row;
  logic [1:0] new_frame;
  logic       new_j1_seen;
  logic       new_v1_seen;
  logic       new_wrapped;

  always_comb begin
    if (select_column == LAST_COLUMN) begin
      step_column = 7'd1;
      step_row    = (select_row == LAST_ROW) ? 4'd1 : select_row + 4'd1;
    end else begin
      step_column = select_column + 7'd1;
      step_row    = select_row;
    end
  end

  // Every marker that follows an unmarked SPE byte is J1, wherever the count stands, so a J1 that an
  // upstream pointer moves restarts the count at once. V1, the only other SPE marker, always
  // directly follows J1 and so is never taken for it. A late J1 one byte after a wrap also stands
  // at row 1, column 2, so V1 must follow a marked byte.
  assign is_j1 = select_marker & select_last_unmarked;
  assign is_v1 = select_marker & ~select_last_unmarked & select_j1_seen & step_column == 7'd2 & step_row == 4'd1;
  assign is_wrap = step_column == 7'd1 & step_row == 4'd1;

  // A new SPE advances the superframe phase once. A J1 starts one unless the count has wrapped past
  // row 9, column 87 since the last J1: the wrap then started the frame, and the late J1 only
  // restarts the count. Each wrap without a J1 starts a frame of its own.
  always_comb begin
    new_column = is_j1 ? 7'd1 : step_column;
    new_row    = is_j1 ? 4'd1 : step_row;
    if (is_v1) begin
      new_frame = 2'd0;
    end else if (is_j1 ? ~select_wrapped : is_wrap) begin
      new_frame = select_frame + 2'd1;
    end else begin
      new_frame = select_frame;
    end
  end

  assign new_j1_seen = select_j1_seen | is_j1;
  assign new_v1_seen = select_v1_seen | is_v1;
  assign new_wrapped = ~is_j1 & (select_wrapped | is_wrap);

  for (genvar s = 0; s < STS_COUNT; s++) begin : g_position
    logic       position_clk;
    logic [6:0] sts_column;
    logic [3:0] sts_row;
    logic [1:0] sts_frame;
    logic       sts_j1_seen;
    logic       sts_v1_seen;
    logic       sts_last_unmarked;
    logic       sts_wrapped;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (select_spe && select_sts == 2'(s)),
      .scan_en (scan_en),
      .gclk    (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        sts_column        <= 7'd1;
        sts_row           <= 4'd1;
        sts_frame         <= 2'd0;
        sts_j1_seen       <= 1'b0;
        sts_v1_seen       <= 1'b0;
        sts_last_unmarked <= 1'b0;
        sts_wrapped       <= 1'b0;
      end else begin
        sts_column        <= new_column;
        sts_row           <= new_row;
        sts_frame         <= new_frame;
        sts_j1_seen       <= new_j1_seen;
        sts_v1_seen       <= new_v1_seen;
        sts_last_unmarked <= ~select_marker;
        sts_wrapped       <= new_wrapped;
      end
    end

    assign column[s]        = sts_column;
    assign row[s]           = sts_row;
    assign frame[s]         = sts_frame;
    assign j1_seen[s]       = sts_j1_seen;
    assign v1_seen[s]       = sts_v1_seen;
    assign last_unmarked[s] = sts_last_unmarked;
    assign wrapped[s]       = sts_wrapped;
  end

  // BYTE REGISTERS
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_par_err;
  logic [1:0] byte_sts;
  logic       byte_live;
  logic [6:0] byte_column;
  logic [3:0] byte_row;
  logic [1:0] byte_frame;
  logic       byte_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= select_valid;
    end
  end

  clock_gate u_byte_gate (
    .clk     (clk),
    .enable  (select_valid),
    .scan_en (scan_en),
    .gclk    (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    byte_data    <= select_data;
    byte_par_err <= select_par_err;
    byte_sts     <= select_sts;
    byte_live    <= select_spe & new_j1_seen & new_v1_seen;
    byte_column  <= new_column;
    byte_row     <= new_row;
    byte_frame   <= new_frame;
  end

  // VT NUMBER AND SUPERFRAME POSITION
  logic       vt_column;
  logic [4:0] vt;
  logic [1:0] block;
  logic [6:0] frame_base;
  logic [6:0] row_base;
  logic [6:0] position;

  always_comb begin
    vt_column = 1'b1;
    vt        = 5'd0;
    block     = 2'd0;
    if (byte_column >= 7'd2 && byte_column <= 7'd29) begin
      vt = 5'(byte_column - 7'd2);
    end else if (byte_column >= 7'd31 && byte_column <= 7'd58) begin
      vt    = 5'(byte_column - 7'd31);
      block = 2'd1;
    end else if (byte_column >= 7'd60 && byte_column <= LAST_COLUMN) begin
      vt    = 5'(byte_column - 7'd60);
      block = 2'd2;
    end else begin
      vt_column = 1'b0;
    end
  end

  always_comb begin
    case (byte_frame)
      2'd1:    frame_base = 7'd27;
      2'd2:    frame_base = 7'd54;
      2'd3:    frame_base = 7'd81;
      default: frame_base = 7'd0;
    endcase
    case (byte_row)
      4'd2:    row_base = 7'd3;
      4'd3:    row_base = 7'd6;
      4'd4:    row_base = 7'd9;
      4'd5:    row_base = 7'd12;
      4'd6:    row_base = 7'd15;
      4'd7:    row_base = 7'd18;
      4'd8:    row_base = 7'd21;
      4'd9:    row_base = 7'd24;
      default: row_base = 7'd0;
    endcase
  end

  assign position = frame_base + row_base + {5'd0, block};

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid   <= 1'b0;
      rx_par_err <= 1'b0;
    end else begin
      rx_valid   <= byte_valid;
      rx_par_err <= byte_valid & byte_par_err;
    end
  end

  // Held between bytes so that the demapper pipeline only toggles once a slot.
  logic rx_clk;

  clock_gate u_rx_gate (
    .clk     (clk),
    .enable  (byte_valid),
    .scan_en (scan_en),
    .gclk    (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_data    <= byte_data;
    rx_sts     <= byte_sts;
    rx_vt_byte <= byte_live & vt_column;
    rx_vt      <= vt;
    rx_pos     <= position;
  end

endmodule
