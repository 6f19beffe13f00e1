// Configuration handshake from the APB clock into the core's shadow registers.
module cdc_config
  import m13_pkg::*;
(
  input  logic                     pclk,
  input  logic                     rst_cross_apb_n,
  input  logic                     send_valid,
  input  logic [6:0]               send_addr,
  input  logic [CFG_DATA_BITS-1:0] send_data,
  input  logic                     send_last,
  output logic                     send_ready,
  output logic                     shadow_unloaded_sync,
  output logic                     shadow_loaded,
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     rst_cross_core_n,
  input  logic                     scan_en,
  output logic [VT_COUNT-1:0]      cfg_vt_enable,
  output logic [CFG_DATA_BITS-1:0] cfg_lane [STS_COUNT]
);

  localparam int HOLDOFF_CYCLES = 5;

  logic [2:0]               holdoff_count;
  logic                     req;            // toggles once per transfer
  logic                     ack;            // follows req on the core side
  logic                     req_sync;
  logic                     req_seen;
  logic                     ack_sync;
  logic                     ack_seen;
  logic                     unloaded_sync;
  logic                     send_take;
  logic [6:0]               hold_addr;
  logic [CFG_DATA_BITS-1:0] hold_data;
  logic                     hold_last;
  logic                     load;
  logic                     unloaded;

  // APB SIDE
  // After the crossing leaves reset the first transfer waits five cycles, so the register file sees
  // the shadow-unloaded level rise before a replay's last word could clear it in the core.
  always_ff @(posedge pclk or negedge rst_cross_apb_n) begin
    if (!rst_cross_apb_n) begin
      holdoff_count <= '0;
    end else if (holdoff_count != 3'(HOLDOFF_CYCLES)) begin
      holdoff_count <= holdoff_count + 1'b1;
    end
  end

  assign send_ready = (holdoff_count == 3'(HOLDOFF_CYCLES)) & (ack_seen == req);

  // The crossing's reset clears this side's copy of the level, and a core reset holds it. Until the
  // hold-off ends the copy may still be the cleared one, so the shadow counts as unloaded until then.
  assign shadow_loaded = (holdoff_count == 3'(HOLDOFF_CYCLES)) & ~shadow_unloaded_sync;
  assign send_take = send_valid & send_ready;

  always_ff @(posedge pclk or negedge rst_cross_apb_n) begin
    if (!rst_cross_apb_n) begin
      req <= 1'b0;
    end else if (send_take) begin
      req <= ~req;
    end
  end

  // Held from the request toggle until the acknowledge returns, so they need no reset.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk     (pclk),
    .enable  (send_take),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= send_addr;
    hold_data <= send_data;
    hold_last <= send_last;
  end

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_cross_apb_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_unloaded_sync (
    .clk   (pclk),
    .rst_n (rst_cross_apb_n),
    .d     (unloaded),
    .q     (unloaded_sync)
  );

  // Toggles and the level pass one stage more than the crossing's reset takes, so that after a reset
  // of the other side alone the clear of this side arrives first.
  always_ff @(posedge pclk or negedge rst_cross_apb_n) begin
    if (!rst_cross_apb_n) begin
      ack_seen <= 1'b0;
      shadow_unloaded_sync <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      shadow_unloaded_sync <= unloaded_sync;
    end
  end

  // CORE SIDE
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_cross_core_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_cross_core_n) begin
    if (!rst_cross_core_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_cross_core_n) begin
    if (!rst_cross_core_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  assign load = req_seen ^ ack;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      unloaded <= 1'b1;
    end else if (load & hold_last) begin
      unloaded <= 1'b0;
    end
  end

  // SHADOW REGISTERS
  // The gate opens for one cycle per transfer. Its enable comes from the synchronized request alone,
  // and the held address only selects which shadow word takes the held data.
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_vt_enable <= '0;
    end else begin
      for (int t = 0; t < VT_COUNT; t++) begin
        if (hold_addr == 7'(t)) begin
          cfg_vt_enable[t] <= hold_data[0];
        end
      end
    end
  end

  for (genvar l = 0; l < STS_COUNT; l++) begin : g_lane
    logic [CFG_DATA_BITS-1:0] lane_shadow;

    always_ff @(posedge shadow_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        lane_shadow <= CFG_LANE_RESET;
      end else if (hold_addr == 7'(CFG_LANE_BASE + l)) begin
        lane_shadow <= hold_data;
      end
    end

    assign cfg_lane[l] = lane_shadow;
  end

endmodule
