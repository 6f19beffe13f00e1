// Output bit buffer of one DS1: byte slots refilled from the elastic store, read a bit at a time.
module bitbuf #(
  parameter int BITBUF_DEPTH = 16   // a multiple of 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   flush,
  input  logic                                   load,
  input  logic [7:0]                             load_byte,    // bit 7 first
  input  logic                                   take,
  output logic                                   head_bit,
  output logic                                   slot_free,    // the next load has room
  output logic [$clog2(BITBUF_DEPTH/8+1)-1:0]    bytes_held,   // including the head byte
  output logic [2:0]                             bit_offset,   // bits already taken from the head byte
  output logic                                   underflow
);

  localparam int SLOTS     = BITBUF_DEPTH / 8;
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  logic [SLOTS-1:0][7:0] slots;        // slot 0 holds the newest byte
  logic                  started;      // first byte loaded since the last flush
  logic [SLOT_BITS-1:0]  head_slot;
  logic                  shift;
  logic                  byte_done;
  logic                  gclk;

  // HEAD
  // The head byte is the oldest, in slot bytes_held - 1. An empty buffer sends all ones.
  assign head_slot = SLOT_BITS'(bytes_held - 1'b1);
  assign head_bit = (bytes_held == '0) | slots[head_slot][7 - bit_offset];
  assign shift = take & (bytes_held != '0);
  assign byte_done = shift & (bit_offset == 3'd7);
  assign underflow = take & started & (bytes_held == '0);
  assign slot_free = (32'(bytes_held) < SLOTS);

  // POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_held <= '0;
      bit_offset <= '0;
      started    <= 1'b0;
    end else if (flush) begin
      bytes_held <= '0;
      bit_offset <= '0;
      started    <= 1'b0;
    end else begin
      if (shift) begin
        bit_offset <= bit_offset + 1'b1;
      end
      if (load && !byte_done) begin
        bytes_held <= bytes_held + 1'b1;
      end else if (byte_done && !load) begin
        bytes_held <= bytes_held - 1'b1;
      end
      if (load) begin
        started <= 1'b1;
      end
    end
  end

  // DATA
  // Every load moves the bytes up one slot, so the data flops change only on loads and need no
  // hold path. The clock gate opens for loads alone.
  clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    slots[0] <= load_byte;
    for (int slot = 1; slot < SLOTS; slot++) begin
      slots[slot] <= slots[slot-1];
    end
  end

endmodule
