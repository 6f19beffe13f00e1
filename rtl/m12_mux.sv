// M12 multiplexer: four DS1s into one DS2 with positive stuffing.
module m12_mux (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] ds1_bit,
  output logic [3:0] ds1_take,
  input  logic [3:0] stuff_req,
  input  logic [3:0] running,
  output logic       ds2_bit,
  input  logic       ds2_take
);

  // FRAME POSITION
  logic [1:0] subframe;      // 0 to 3
  logic [2:0] block;         // 0 to 5
  logic [5:0] block_bit;     // 0 is the overhead bit, 1 to 48 information
  logic [1:0] tributary;     // DS1 of the next information bit
  logic       load;          // build the bit at this position into ds2_bit
  logic       stuff_sample;  // request of DS1 #subframe, held for the subframe
  logic [5:0] frame_count;   // M-frames since reset, modulo 41
  logic       idle_stuff;
  logic       frame_end;     // last bit of the M-frame built
  logic       build_clk;
  logic       frame_clk;

  logic overhead;
  logic stuff_slot;
  logic overhead_value;
  logic data_value;
  logic block_end;

  // POSITION DECODE
  assign overhead = (block_bit == 6'd0);
  assign block_end = (block_bit == 6'd48);

  // The slot is the first DS1 #i position after F1, block_bit i+1 of the last block.
  assign stuff_slot = stuff_sample
                    && (block == 3'd5)
                    && !overhead
                    && (block_bit <= 6'd4)
                    && (tributary == subframe);

  always_comb begin
    case (block)
      3'd0:    overhead_value = (subframe != 2'd0);
      3'd2:    overhead_value = 1'b0;
      3'd5:    overhead_value = 1'b1;
      default: overhead_value = stuff_sample;
    endcase
  end

  // IDLE STUFFING
  // A DS1 whose store is not running sends all ones. Its stuff decision then follows a fixed pattern of
  // 3 in 41 M-frames, which keeps it within 2 ppm of 1.544 Mb/s, since the desynchronizer's request
  // has no fill to follow.
  assign idle_stuff = (frame_count == 6'd0) || (frame_count == 6'd14) || (frame_count == 6'd27);
  assign frame_end = load && block_end && block == 3'd5 && subframe == 2'd3;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_end),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= (frame_count == 6'd40) ? '0 : frame_count + 6'd1;
    end
  end

  // DS1 #2 and #4 go out inverted
  assign data_value = ds1_bit[tributary] ^ tributary[0];

  // DS1 TAKES
  always_comb begin
    ds1_take = '0;
    ds1_take[tributary] = load && !overhead && !stuff_slot;
  end

  // BIT BUILD
  // The reset value of ds2_bit is M1 (0), and the first cycle after reset rebuilds it, so the bit
  // is valid from reset on while the request of DS1 #1 is sampled in that first load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b1;
    end else begin
      load <= ds2_take;
    end
  end

  // The bit and the position counters move only on builds
  clock_gate u_build_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (build_clk)
  );

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      ds2_bit      <= 1'b0;
      stuff_sample <= 1'b0;
    end else begin
      if (overhead) begin
        ds2_bit <= overhead_value;
      end else if (stuff_slot) begin
        ds2_bit <= 1'b0;
      end else begin
        ds2_bit <= data_value;
      end
      if (overhead && block == 3'd0) begin
        stuff_sample <= running[subframe] ? stuff_req[subframe] : idle_stuff;
      end
    end
  end

  // POSITION COUNTERS
  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe  <= '0;
      block     <= '0;
      block_bit <= '0;
      tributary <= '0;
    end else begin
      if (!overhead) begin
        tributary <= tributary + 2'd1;
      end
      if (block_end) begin
        block_bit <= '0;
        if (block == 3'd5) begin
          block    <= '0;
          subframe <= subframe + 2'd1;
        end else begin
          block <= block + 3'd1;
        end
      end else begin
        block_bit <= block_bit + 6'd1;
      end
    end
  end

endmodule
