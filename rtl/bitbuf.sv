// Output bit buffer of one DS1: a ring of byte slots refilled from the elastic store.
module bitbuf #(
  parameter int BITBUF_DEPTH = 16   // a multiple of 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               flush,
  input  logic                               load,
  input  logic [7:0]                         load_byte,   // bit 7 first
  input  logic                               take,
  output logic                               head_bit,
  output logic [$clog2(BITBUF_DEPTH+1)-1:0]  count,
  output logic                               underflow
);

  localparam int COUNT_BITS = $clog2(BITBUF_DEPTH + 1);
  localparam int SLOTS      = BITBUF_DEPTH / 8;
  localparam int SLOT_BITS  = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int PTR_BITS   = $clog2(BITBUF_DEPTH);

  logic [BITBUF_DEPTH-1:0] ring;
  logic [PTR_BITS-1:0]     read_ptr;
  logic [SLOT_BITS-1:0]    write_slot;
  logic                    started;     // first byte loaded since the last flush
  logic                    shift;
  logic                    clock_enable;
  logic                    gclk;

  // HEAD
  // An empty buffer sends all ones, both before the first byte and on an underflow.
  assign head_bit = (count == '0) | ring[read_ptr];
  assign shift = take & (count != '0);
  assign underflow = take & started & (count == '0);

  // CLOCK GATE
  // Takes and flushes of a buffer that holds nothing change no flop, so they leave the clock off.
  assign clock_enable = load | (started & (take | flush));

  clock_gate u_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // POINTERS AND COUNT
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_slot <= '0;
      count      <= '0;
      started    <= 1'b0;
    end else if (flush) begin
      read_ptr   <= '0;
      write_slot <= '0;
      count      <= '0;
      started    <= 1'b0;
    end else begin
      if (load) begin
        write_slot <= (32'(write_slot) == SLOTS - 1) ? '0 : write_slot + 1'b1;
        started    <= 1'b1;
      end

      if (shift) begin
        read_ptr <= (32'(read_ptr) == BITBUF_DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end

      count <= count + (load ? COUNT_BITS'(8) : '0) - COUNT_BITS'(shift);
    end
  end

  // DATA
  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (load && 32'(write_slot) == slot) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          ring[8*slot + bit_index] <= load_byte[7 - bit_index];
        end
      end
    end
  end

endmodule
