// M23 multiplexer: seven DS2s into a C-bit parity DS3, served a byte at a time.
module m23_mux
  import m13_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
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

  // BIT ENGINE POSITION
  logic [2:0] subframe;      // 0 to 6
  logic [2:0] block;         // 0 to 7
  logic [6:0] block_bit;     // 0 is the overhead bit, 1 to 84 information
  logic [2:0] tributary;     // DS2 of the next information bit, 0 to 6

  // FRAME OVERHEAD
  logic       parity_run;    // information bits of this M-frame so far
  logic       parity_bit;    // P and CP of this M-frame
  logic [3:0] frame_index;   // M-frames since reset, modulo 16

  // SETTINGS IN FORCE
  logic       frame_x;
  logic       frame_febe_force;
  logic       word_feac_en;
  logic [5:0] word_feac_code;

  // BYTE QUEUE
  logic [7:0] queue_entry [2];
  logic       write_entry;
  logic       read_entry;
  logic [2:0] write_count;   // bits already in the entry being built
  logic [1:0] queued;        // complete bytes

  // REQUEST PORT
  logic request;
  logic accept;

  logic step;
  logic overhead;
  logic stuff_slot;
  logic frame_end;
  logic overhead_value;
  logic line_bit;
  logic ds2_selected;
  logic push;
  logic feac_pattern;
  logic feac_bit;
  logic step_clk;
  logic data_clk;

  // ENGINE CONTROL
  // The engine only stops when both entries hold complete bytes, because the worst case of
  // one request every 8 cycles leaves no spare engine cycles.
  assign step = (queued != 2'd2);
  assign push = step && (write_count == 3'd7);

  // POSITION DECODE
  assign overhead = (block_bit == 7'd0);
  assign frame_end = (subframe == 3'd6) && (block == 3'd7) && (block_bit == 7'd84);

  // Every M-frame stuffs DS2 j at its first position after F4 in subframe j.
  assign stuff_slot = (block == 3'd7)
                    && !overhead
                    && (block_bit <= 7'd7)
                    && (tributary == subframe);

  // OVERHEAD VALUE
  always_comb begin
    case (block)
      3'd0: begin
        case (subframe)
          3'd0, 3'd1: overhead_value = frame_x;
          3'd2, 3'd3: overhead_value = parity_bit;
          3'd5:       overhead_value = 1'b1;
          default:    overhead_value = 1'b0;
        endcase
      end
      3'd1, 3'd7: overhead_value = 1'b1;
      3'd3, 3'd5: overhead_value = 1'b0;
      default: begin
        case (subframe)
          3'd0:    overhead_value = (block != 3'd6) || feac_bit;
          3'd2:    overhead_value = parity_bit;
          3'd3:    overhead_value = !frame_febe_force;
          default: overhead_value = 1'b1;
        endcase
      end
    endcase
  end

  // DS2 SELECT AND TAKES
  always_comb begin
    ds2_selected = 1'b0;
    ds2_take = '0;
    for (int m = 0; m < 7; m++) begin
      if (tributary == 3'(m)) begin
        ds2_selected = ds2_bit[m];
        ds2_take[m] = step && !overhead && !stuff_slot;
      end
    end
  end

  always_comb begin
    if (overhead) begin
      line_bit = overhead_value;
    end else if (stuff_slot) begin
      line_bit = 1'b0;
    end else begin
      line_bit = ds2_selected;
    end
  end

  // POSITION COUNTERS
  // The engine's counters, parity and byte count move only on steps
  clock_gate u_step_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe  <= '0;
      block     <= '0;
      block_bit <= '0;
      tributary <= '0;
    end else begin
      if (!overhead) begin
        if (tributary == 3'd6) begin
          tributary <= '0;
        end else begin
          tributary <= tributary + 3'd1;
        end
      end
      if (block_bit == 7'd84) begin
        block_bit <= '0;
        if (block == 3'd7) begin
          block <= '0;
          if (subframe == 3'd6) begin
            subframe <= '0;
          end else begin
            subframe <= subframe + 3'd1;
          end
        end else begin
          block <= block + 3'd1;
        end
      end else begin
        block_bit <= block_bit + 7'd1;
      end
    end
  end

  // FEAC PATTERN
  always_comb begin
    case (frame_index)
      4'd8, 4'd15: feac_pattern = 1'b0;
      4'd9:        feac_pattern = word_feac_code[0];
      4'd10:       feac_pattern = word_feac_code[1];
      4'd11:       feac_pattern = word_feac_code[2];
      4'd12:       feac_pattern = word_feac_code[3];
      4'd13:       feac_pattern = word_feac_code[4];
      4'd14:       feac_pattern = word_feac_code[5];
      default:     feac_pattern = 1'b1;
    endcase
  end

  assign feac_bit = !word_feac_en || feac_pattern;

  // PARITY AND FRAME COUNT
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_run  <= 1'b0;
      parity_bit  <= 1'b0;
      frame_index <= '0;
    end else begin
      if (frame_end) begin
        parity_run  <= 1'b0;
        parity_bit  <= parity_run ^ line_bit;
        frame_index <= frame_index + 4'd1;
      end else if (!overhead) begin
        parity_run <= parity_run ^ line_bit;
      end
    end
  end

  // SETTINGS IN FORCE
  // The shadow word can change in any cycle, so X and FEBE are taken for a whole M-frame, and the
  // FEAC enable and code for a whole pattern from its code word on, so that no field mixes two words.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_x          <= CFG_LANE_RESET[0];
      frame_febe_force <= CFG_LANE_RESET[8];
      word_feac_en     <= CFG_LANE_RESET[1];
      word_feac_code   <= CFG_LANE_RESET[7:2];
    end else if (frame_end) begin
      frame_x          <= cfg_x;
      frame_febe_force <= cfg_febe_force;
      if (frame_index == 4'd7) begin
        word_feac_en   <= cfg_feac_en;
        word_feac_code <= cfg_feac_code;
      end
    end
  end

  // BYTE QUEUE
  // Bits shift in at bit 0, so the first bit of a byte ends in bit 7.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic       entry_clk;
    logic [7:0] bits;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (step && write_entry == 1'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bits <= {bits[6:0], line_bit};
    end

    assign queue_entry[entry] = bits;
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
      queued      <= '0;
    end else begin
      if (push) begin
        write_entry <= !write_entry;
      end
      if (accept) begin
        read_entry <= !read_entry;
      end
      if (push && !accept) begin
        queued <= queued + 2'd1;
      end else if (accept && !push) begin
        queued <= queued - 2'd1;
      end
    end
  end

  // REQUEST PORT
  // A request that finds no complete byte is ignored. That only happens before the first byte
  // after reset, because the engine keeps at least one byte ahead of requests 8 cycles apart.
  assign accept = request && (queued != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request    <= 1'b0;
      ds3_strobe <= 1'b0;
    end else begin
      request    <= ds3_req;
      ds3_strobe <= accept;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ds3_data <= '0;
    end else begin
      ds3_data <= queue_entry[read_entry];
    end
  end

endmodule
