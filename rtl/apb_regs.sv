// APB3 register file: configuration, alarms and counters in one 256x64 SRAM.
module apb_regs
  import m13_pkg::*;
(
  input  logic                     pclk,
  input  logic                     rst_apb_n,
  input  logic                     scan_en,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [11:0]              paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,
  output logic                     irq,
  input  logic                     event_valid,
  input  event_t                   event_word,
  output logic                     event_pop,
  output logic                     send_valid,
  output logic [6:0]               send_addr,
  output logic [CFG_DATA_BITS-1:0] send_data,
  output logic                     send_last,
  input  logic                     send_ready,
  input  logic                     shadow_unloaded_sync,
  input  logic                     shadow_loaded
);

  localparam logic [31:0] BLOCK_ID = 32'h4D13_0100;
  localparam int          WORDS = 256;
  localparam int          STAT_BASE = 128;

  // IRQ_STATUS bits
  localparam int IRQ_ALARM   = 0;
  localparam int IRQ_POINTER = 1;
  localparam int IRQ_SLIP    = 2;
  localparam int IRQ_PARITY  = 3;

  typedef enum logic [1:0] {
    SEQ_SWEEP,
    SEQ_IDLE,
    SEQ_READ,    // the macro samples the read
    SEQ_DATA     // read data in rf_read_data
  } seq_state_t;

  typedef enum logic [1:0] {
    OP_APB_READ,
    OP_APB_CLEAR,
    OP_EVENT,
    OP_SEND
  } op_t;

  seq_state_t  seq_state;
  logic        seq_wait;      // second cycle of SEQ_READ
  op_t         op;
  logic        apb_macro_start;
  logic        event_start;
  logic        send_start;
  logic        rf_enable;
  logic        rf_write;
  logic [7:0]  rf_addr;
  logic [63:0] rf_write_data;
  logic [63:0] rf_read_data;

  sram_1p_256x64 u_rf (
    .clk        (pclk),
    .rst_n      (rst_apb_n),
    .scan_en    (scan_en),
    .enable     (rf_enable),
    .write      (rf_write),
    .addr       (rf_addr),
    .write_data (rf_write_data),
    .read_data  (rf_read_data)
  );

  // APB REQUEST
  // The access is latched in its first cycle and answered from the latch, so pready is low in that cycle.
  logic        apb_busy;
  logic [11:2] apb_addr;
  logic        apb_write;
  logic [8:0]  apb_wdata;       // no register holds more than nine bits
  logic        apb_done;
  logic        request_clk;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_busy <= 1'b0;
    end else if (apb_done) begin
      apb_busy <= 1'b0;
    end else if (psel & penable & ~pready) begin
      apb_busy <= 1'b1;
    end
  end

  clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (psel & penable & ~apb_busy & ~pready),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    apb_addr <= paddr[11:2];
    apb_write <= pwrite;
    apb_wdata <= pwdata[8:0];
  end

  // ADDRESS DECODE
  logic       sel_id;
  logic       sel_status;
  logic       sel_irq_status;
  logic       sel_irq_enable;
  logic       sel_parity;
  logic       sel_lane_cfg;
  logic       sel_vt_cfg;
  logic       sel_vt_stat;
  logic       sel_macro;
  logic       apb_error;
  logic [7:0] apb_word;

  assign sel_id = apb_addr == 10'h000;
  assign sel_status = apb_addr == 10'h001;
  assign sel_irq_status = apb_addr == 10'h002;
  assign sel_irq_enable = apb_addr == 10'h003;
  assign sel_parity = apb_addr == 10'h004;
  assign sel_lane_cfg = (apb_addr[11:4] == 8'h04) & (apb_addr[3:2] < 2'(STS_COUNT));
  assign sel_vt_cfg = (apb_addr[11:9] == 3'b010) & (apb_addr[8:2] < 7'(VT_COUNT));
  assign sel_vt_stat = (apb_addr[11:10] == 2'b10) & (apb_addr[9:3] < 7'(VT_COUNT));
  assign sel_macro = sel_lane_cfg | sel_vt_cfg | sel_vt_stat;

  assign apb_error = ~(sel_macro | sel_id | sel_status | sel_irq_status | sel_irq_enable | sel_parity)
                   | (apb_write & (sel_id | sel_status));

  always_comb begin
    if (sel_vt_stat) begin
      apb_word = 8'(STAT_BASE) | {1'b0, apb_addr[9:3]};
    end else if (sel_lane_cfg) begin
      apb_word = 8'(CFG_LANE_BASE) + 8'(apb_addr[3:2]);
    end else begin
      apb_word = {1'b0, apb_addr[8:2]};
    end
  end

  // SEND QUEUE
  // One dirty flag per configuration word. The sender reads the macro when it sends, so a word
  // written while it waits goes out with its newest value.
  logic [CFG_WORDS-1:0] dirty;
  logic [6:0]           send_ptr;
  logic                 replay_active;
  logic                 unloaded_prev;
  logic                 replay_restart;
  logic                 send_ends_replay;
  logic                 send_op_last;
  logic                 cfg_write_issue;
  logic [CFG_WORDS-1:0] others_dirty;
  logic [127:0]         dirty_table;    // zeros past the last word
  logic                 send_dirty;
  logic                 dirty_clk;
  logic                 send_ptr_clk;

  assign dirty_table = 128'(dirty);
  assign send_dirty = dirty_table[send_ptr];

  assign replay_restart = shadow_unloaded_sync & ~unloaded_prev;

  always_comb begin
    others_dirty = dirty;
    others_dirty[send_ptr] = 1'b0;
  end

  assign send_ends_replay = replay_active & (others_dirty == '0) & ~replay_restart;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      unloaded_prev <= 1'b0;
      replay_active <= 1'b1;
    end else begin
      unloaded_prev <= shadow_unloaded_sync;

      if (replay_restart) begin
        replay_active <= 1'b1;
      end else if (send_start & send_ends_replay) begin
        replay_active <= 1'b0;
      end
    end
  end

  clock_gate u_dirty_gate (
    .clk     (pclk),
    .enable  (replay_restart | send_start | cfg_write_issue),
    .scan_en (scan_en),
    .gclk    (dirty_clk)
  );

  always_ff @(posedge dirty_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      dirty <= '1;
    end else if (replay_restart) begin
      dirty <= '1;
    end else begin
      if (send_start) begin
        dirty[send_ptr] <= 1'b0;
      end
      if (cfg_write_issue) begin
        dirty[apb_word[6:0]] <= 1'b1;
      end
    end
  end

  // The pointer stands still once no word is dirty
  clock_gate u_send_ptr_gate (
    .clk     (pclk),
    .enable  (replay_restart | send_start | (~send_dirty & (dirty != '0))),
    .scan_en (scan_en),
    .gclk    (send_ptr_clk)
  );

  always_ff @(posedge send_ptr_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      send_ptr <= '0;
    end else if (replay_restart) begin
      send_ptr <= '0;
    end else begin
      send_ptr <= (send_ptr == 7'(CFG_WORDS - 1)) ? '0 : send_ptr + 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      send_valid <= 1'b0;
      send_last <= 1'b0;
      send_op_last <= 1'b0;
    end else begin
      if (send_start) begin
        send_op_last <= send_ends_replay;
      end else if (replay_restart) begin
        send_op_last <= 1'b0;
      end

      if (seq_state == SEQ_DATA && op == OP_SEND) begin
        send_valid <= 1'b1;
        send_last <= send_op_last & ~replay_restart;
      end else begin
        if (send_valid & send_ready) begin
          send_valid <= 1'b0;
        end
        if (replay_restart) begin
          send_last <= 1'b0;
        end
      end
    end
  end

  logic send_word_clk;

  clock_gate u_send_word_gate (
    .clk     (pclk),
    .enable  (seq_state == SEQ_DATA && op == OP_SEND),
    .scan_en (scan_en),
    .gclk    (send_word_clk)
  );

  always_ff @(posedge send_word_clk) begin
    send_addr <= rf_addr[6:0];
    send_data <= rf_read_data[CFG_DATA_BITS-1:0];
  end

  // MACRO SEQUENCER
  // The sweep and a started read-modify-write run to the end before anything else reaches the macro.
  // A new operation is taken in SEQ_IDLE, the APB first, then events and sends in turn.
  logic [7:0]  sweep_addr;
  logic [63:0] status_update;
  logic        alarm_changed;
  logic        event_waiting;
  logic        send_wants;
  logic        send_turn;

  // event_valid drops when the crossing alone is reset, so it is registered before it steers
  // the sequencer. The word itself has no reset and stays put, so a word taken that way is still real.
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      event_waiting <= 1'b0;
    end else begin
      event_waiting <= event_valid & ~event_start;
    end
  end

  // Events and sends take turns when both wait, so a stream of events never holds up a replay.
  assign send_wants = ~send_valid & send_dirty;
  assign apb_macro_start = (seq_state == SEQ_IDLE) & apb_busy & sel_macro;
  assign event_start = (seq_state == SEQ_IDLE) & ~apb_macro_start & event_waiting & ~(send_wants & send_turn);
  assign send_start = (seq_state == SEQ_IDLE) & ~apb_macro_start & send_wants & ~event_start;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      send_turn <= 1'b0;
    end else if (event_start) begin
      send_turn <= 1'b1;
    end else if (send_start) begin
      send_turn <= 1'b0;
    end
  end

  assign event_pop = event_start;
  assign cfg_write_issue = apb_macro_start & apb_write & ~sel_vt_stat;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      seq_state <= SEQ_SWEEP;
      seq_wait <= 1'b0;
      op <= OP_APB_READ;
      rf_enable <= 1'b0;
      rf_write <= 1'b0;
    end else begin
      rf_enable <= 1'b0;
      rf_write <= 1'b0;

      unique case (seq_state)
        SEQ_SWEEP: begin
          rf_enable <= 1'b1;
          rf_write <= 1'b1;
          if (sweep_addr == 8'(WORDS - 1)) begin
            seq_state <= SEQ_IDLE;
          end
        end

        SEQ_IDLE: begin
          if (cfg_write_issue) begin
            rf_enable <= 1'b1;
            rf_write <= 1'b1;
          end else if (apb_macro_start) begin
            rf_enable <= 1'b1;
            op <= apb_write ? OP_APB_CLEAR : OP_APB_READ;
            seq_state <= SEQ_READ;
          end else if (event_start && event_word.vt != EVENT_VT_GLOBAL) begin
            rf_enable <= 1'b1;
            op <= OP_EVENT;
            seq_state <= SEQ_READ;
          end else if (send_start) begin
            rf_enable <= 1'b1;
            op <= OP_SEND;
            seq_state <= SEQ_READ;
          end
        end

        SEQ_READ: begin
          seq_wait <= ~seq_wait;
          if (seq_wait) begin
            seq_state <= SEQ_DATA;
          end
        end

        SEQ_DATA: begin
          if (op == OP_APB_CLEAR || op == OP_EVENT) begin
            rf_enable <= 1'b1;
            rf_write <= 1'b1;
          end
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  logic sweep_clk;

  clock_gate u_sweep_gate (
    .clk     (pclk),
    .enable  (seq_state == SEQ_SWEEP),
    .scan_en (scan_en),
    .gclk    (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      sweep_addr <= '0;
    end else begin
      sweep_addr <= sweep_addr + 1'b1;
    end
  end

  // Address and write data of the macro; rf_addr keeps the read address for the write-back.
  logic rf_addr_clk;
  logic rf_data_clk;

  clock_gate u_rf_addr_gate (
    .clk     (pclk),
    .enable  ((seq_state == SEQ_SWEEP) | apb_macro_start | event_start | send_start),
    .scan_en (scan_en),
    .gclk    (rf_addr_clk)
  );

  always_ff @(posedge rf_addr_clk) begin
    if (seq_state == SEQ_SWEEP) begin
      rf_addr <= sweep_addr;
    end else if (apb_macro_start) begin
      rf_addr <= apb_word;
    end else if (event_start) begin
      rf_addr <= 8'(STAT_BASE) | {1'b0, event_word.vt};
    end else begin
      rf_addr <= {1'b0, send_ptr};
    end
  end

  clock_gate u_rf_data_gate (
    .clk     (pclk),
    .enable  ((seq_state == SEQ_SWEEP) | apb_macro_start | (seq_state == SEQ_DATA)),
    .scan_en (scan_en),
    .gclk    (rf_data_clk)
  );

  always_ff @(posedge rf_data_clk) begin
    if (seq_state == SEQ_SWEEP) begin
      if (sweep_addr < 8'(CFG_LANE_BASE)) begin
        rf_write_data <= 64'(CFG_VT_RESET);
      end else if (sweep_addr < 8'(CFG_WORDS)) begin
        rf_write_data <= 64'(CFG_LANE_RESET);
      end else begin
        rf_write_data <= '0;
      end
    end else if (apb_macro_start) begin
      rf_write_data <= sel_lane_cfg ? 64'(apb_wdata) : 64'(apb_wdata[0]);
    end else begin
      rf_write_data <= (op == OP_EVENT) ? status_update : {62'h0, rf_read_data[1:0]};
    end
  end

  // EVENT FLAGS
  logic event_inc;
  logic event_dec;
  logic event_ndf;
  logic event_slip;
  logic event_report;
  logic event_lop;
  logic event_ais;
  logic event_clk;

  clock_gate u_event_gate (
    .clk     (pclk),
    .enable  (event_start),
    .scan_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_inc <= event_word.ptr_inc;
    event_dec <= event_word.ptr_dec;
    event_ndf <= event_word.ndf;
    event_slip <= event_word.slip;
    event_report <= event_word.alarm_report;
    event_lop <= event_word.lop;
    event_ais <= event_word.ais;
  end

  // STATUS WORD UPDATE
  function automatic logic [15:0] count_up(logic [15:0] count, logic event_seen);
    return (event_seen && count != '1) ? count + 1'b1 : count;
  endfunction

  logic [7:0] ndf_count;

  assign ndf_count = (event_ndf && rf_read_data[15:8] != '1) ? rf_read_data[15:8] + 1'b1 : rf_read_data[15:8];

  always_comb begin
    status_update = '0;
    status_update[63:48] = count_up(rf_read_data[63:48], event_dec);
    status_update[47:32] = count_up(rf_read_data[47:32], event_inc);
    status_update[31:16] = count_up(rf_read_data[31:16], event_slip);
    status_update[15:8] = ndf_count;
    status_update[1:0] = event_report ? {event_ais, event_lop} : rf_read_data[1:0];
  end

  assign alarm_changed = event_report & ({event_ais, event_lop} != rf_read_data[1:0]);

  // INTERRUPTS AND PARITY COUNT
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [15:0] parity_count;
  logic [16:0] parity_sum;
  logic        parity_event;
  logic        local_done;
  logic        local_write;
  logic        parity_clk;

  assign parity_event = event_start & (event_word.vt == EVENT_VT_GLOBAL);

  always_comb begin
    irq_set = '0;
    irq_set[IRQ_ALARM] = (seq_state == SEQ_DATA) & (op == OP_EVENT) & alarm_changed;
    irq_set[IRQ_POINTER] = event_start & ~parity_event & (event_word.ptr_inc | event_word.ptr_dec | event_word.ndf);
    irq_set[IRQ_SLIP] = event_start & ~parity_event & event_word.slip;
    irq_set[IRQ_PARITY] = parity_event;
  end

  assign irq_clear = (local_write & sel_irq_status) ? apb_wdata[3:0] : '0;

  // A parity count arriving with a clear of PARITY_COUNT counts from zero.
  assign parity_sum = {1'b0, (local_write & sel_parity) ? 16'h0 : parity_count}
                    + (parity_event ? 17'(event_word[6:0]) : 17'h0);

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (local_write & sel_irq_enable) begin
        irq_enable <= apb_wdata[3:0];
      end
      irq <= (irq_status & irq_enable) != '0;
    end
  end

  clock_gate u_parity_gate (
    .clk     (pclk),
    .enable  (parity_event | (local_write & sel_parity)),
    .scan_en (scan_en),
    .gclk    (parity_clk)
  );

  always_ff @(posedge parity_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      parity_count <= '0;
    end else begin
      parity_count <= parity_sum[16] ? '1 : parity_sum[15:0];
    end
  end

  // APB RESPONSE
  logic        macro_done;
  logic [31:0] local_data;
  logic [31:0] macro_data;
  logic        prdata_clk;

  assign local_done = apb_busy & ~sel_macro & (seq_state != SEQ_SWEEP);
  assign local_write = local_done & apb_write & ~apb_error;
  assign macro_done = cfg_write_issue
                    | ((seq_state == SEQ_DATA) & (op == OP_APB_READ || op == OP_APB_CLEAR));
  assign apb_done = local_done | macro_done;

  always_comb begin
    local_data = '0;
    if (sel_id) begin
      local_data = BLOCK_ID;
    end else if (sel_status) begin
      local_data[0] = shadow_loaded;
      local_data[1] = (dirty != '0) | send_valid | (op == OP_SEND && seq_state != SEQ_IDLE);
    end else if (sel_irq_status) begin
      local_data[3:0] = irq_status;
    end else if (sel_irq_enable) begin
      local_data[3:0] = irq_enable;
    end else if (sel_parity) begin
      local_data[15:0] = parity_count;
    end
  end

  assign macro_data = (sel_vt_stat & apb_addr[2]) ? rf_read_data[63:32] : rf_read_data[31:0];

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= apb_done;
      pslverr <= local_done & apb_error;
    end
  end

  clock_gate u_prdata_gate (
    .clk     (pclk),
    .enable  (apb_done),
    .scan_en (scan_en),
    .gclk    (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      prdata <= '0;
    end else begin
      prdata <= apb_write ? '0 : macro_done ? macro_data : local_data;
    end
  end

endmodule
