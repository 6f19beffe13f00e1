// Output bit buffer of one DS1: refilled a nibble at a time from the elastic store, read a bit at a time.
module bitbuf #(
  parameter int BITBUF_DEPTH = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 flush,
  input  logic                                 load,
  input  logic [3:0]                           load_nibble,  // bit 3 first
  input  logic                                 take,
  output logic                                 head_bit,
  output logic                                 slot_free,    // the next load has room
  output logic [$clog2(BITBUF_DEPTH+1)-1:0]    bits_held,
  output logic                                 underflow
);

  localparam int HELD_BITS  = $clog2(BITBUF_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(BITBUF_DEPTH);

  // DEPTH CHECK
  if (BITBUF_DEPTH < 8 || BITBUF_DEPTH > 24) begin : g_depth_check
    $fatal(1, "BITBUF_DEPTH is %0d, outside 8 to 24", BITBUF_DEPTH);
  end

  logic [BITBUF_DEPTH-1:0]    bits;      // bit 0 holds the newest bit
  logic [2**INDEX_BITS-1:0]   padded;    // zeros past the depth
  logic                       started;   // first nibble loaded since the last flush
  logic                       shift;
  logic                       gclk;
  logic                       position_clk;

  // HEAD
  // The oldest bit is bits_held - 1 places from the newest. An empty buffer sends all ones. The select
  // is padded with zeros to a power of two, so a position past the depth, which never occurs, reads a
  // defined value rather than an x.
  assign padded = (2**INDEX_BITS)'(bits);
  assign head_bit = (bits_held == '0) | padded[INDEX_BITS'(bits_held - 1'b1)];
  assign shift = take & (bits_held != '0);
  assign underflow = take & started & (bits_held == '0);
  assign slot_free = (32'(bits_held) <= BITBUF_DEPTH - 4);

  // POSITION
  // A DS1 held in flush keeps its gate closed once cleared. The count is never above zero unless started.
  clock_gate u_position_gate (
    .clk     (clk),
    .enable  (flush ? started : (load | shift)),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_held <= '0;
      started   <= 1'b0;
    end else if (flush) begin
      bits_held <= '0;
      started   <= 1'b0;
    end else begin
      bits_held <= bits_held + (load ? HELD_BITS'(4) : '0) - HELD_BITS'(shift);
      if (load) begin
        started <= 1'b1;
      end
    end
  end

  // DATA
  // Every load moves the held bits up four places, so the data flops change only on loads and need no
  // hold path. The clock gate opens for loads alone. Bits moved past the top were already sent.
  clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    bits <= {bits[BITBUF_DEPTH-5:0], load_nibble};
  end

endmodule
