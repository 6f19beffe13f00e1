// Asynchronous event FIFO from the core clock to the APB clock.
module cdc_event_fifo
  import m13_pkg::*;
(
  input  logic   clk,
  input  logic   rst_cross_core_n,
  input  logic   scan_en,
  input  logic   wr_valid,
  input  event_t wr_word,
  output logic   wr_ready,
  input  logic   pclk,
  input  logic   rst_cross_apb_n,
  output logic   rd_valid,
  output event_t rd_word,
  input  logic   rd_pop
);

  localparam int DEPTH = 16;
  localparam int PTR_BITS = $clog2(DEPTH) + 1;   // one wrap bit above the entry index

  function automatic logic [PTR_BITS-1:0] to_gray(logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  event_t              mem [DEPTH];
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic                wr_full;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] rd_gray_seen;
  logic                wr_push;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic                rd_fetch;
  logic                rd_clk;

  // WRITE SIDE

  sync_2ff #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk   (clk),
    .rst_n (rst_cross_core_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // One stage more than the crossing's reset takes, so that after a reset of the read side alone the
  // clear of this side arrives before the read pointer's return to zero.
  always_ff @(posedge clk or negedge rst_cross_core_n) begin
    if (!rst_cross_core_n) begin
      rd_gray_seen <= '0;
    end else begin
      rd_gray_seen <= rd_gray_sync;
    end
  end

  // Full when the write pointer is one lap ahead of the read pointer. The flag is registered, so the
  // writer sees space one cycle after the read pointer shows it.
  assign wr_ready = ~wr_full;
  assign wr_push = wr_valid & ~wr_full;
  assign wr_bin_next = wr_bin + wr_push;
  assign wr_gray_next = to_gray(wr_bin_next);

  always_ff @(posedge clk or negedge rst_cross_core_n) begin
    if (!rst_cross_core_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_gray_next == {~rd_gray_seen[PTR_BITS-1 -: 2], rd_gray_seen[PTR_BITS-3:0]};
    end
  end

  // Each word is clocked only when it is written
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic   word_clk;
    event_t word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (wr_push && wr_bin[PTR_BITS-2:0] == (PTR_BITS-1)'(w)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_word;
    end

    assign mem[w] = word;
  end

  // READ SIDE
  sync_2ff #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk   (pclk),
    .rst_n (rst_cross_apb_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // One stage more than the crossing's reset takes, as for the read pointer.
  always_ff @(posedge pclk or negedge rst_cross_apb_n) begin
    if (!rst_cross_apb_n) begin
      wr_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_sync;
    end
  end

  // The head word moves into the output register as soon as the synchronized write pointer shows it.
  assign rd_fetch = (rd_gray != wr_gray_seen) & (~rd_valid | rd_pop);
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge pclk or negedge rst_cross_apb_n) begin
    if (!rst_cross_apb_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_fetch) begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  clock_gate u_rd_gate (
    .clk     (pclk),
    .enable  (rd_fetch),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_word <= mem[rd_bin[PTR_BITS-2:0]];
  end

endmodule
