// Scan flush of the stitched netlist: a pseudo-random stream through every chain in shift mode.
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int PERIOD = 40;
  localparam int TAIL = 512;                // bits compared behind the longest chain
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = MAX_LENGTH + TAIL;
  localparam int WINDOW = 16;               // cycles over which every described element is compared

  // DUT PORTS
  logic clock = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [7:0] drop_data = '0;
  logic drop_par = 1'b0;
  logic drop_spe = 1'b0;
  logic drop_c1j1v1 = 1'b0;
  logic drop_valid = 1'b0;
  logic ds3_1_req = 1'b0;
  logic ds3_2_req = 1'b0;
  logic ds3_3_req = 1'b0;
  wire ds3_1_strobe, ds3_2_strobe, ds3_3_strobe;
  wire [7:0] ds3_1_data, ds3_2_data, ds3_3_data;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready, pslverr, irq;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks come from the tester in phase
  m13_slice dut (
    .clk(clock), .rst_n(rst_n), .pclk(clock), .presetn(presetn),
    .drop_data(drop_data), .drop_par(drop_par), .drop_spe(drop_spe), .drop_c1j1v1(drop_c1j1v1),
    .drop_valid(drop_valid),
    .ds3_1_req(ds3_1_req), .ds3_1_strobe(ds3_1_strobe), .ds3_1_data(ds3_1_data),
    .ds3_2_req(ds3_2_req), .ds3_2_strobe(ds3_2_strobe), .ds3_2_data(ds3_2_data),
    .ds3_3_req(ds3_3_req), .ds3_3_strobe(ds3_3_strobe), .ds3_3_data(ds3_3_data),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Flops and lockup latches of a chain description, in its order
  scan_order order ();

  int expected [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  bit misplaced [];

  // STREAMS
  // A 16-bit LFSR for each chain, seeded apart, so no shift of one stream matches itself
  // within the window and a chain one flop off cannot pass.
  function automatic void make_stream(int chain, int cycles);
    logic [15:0] state = 16'hace1 ^ (16'h1357 * (chain + 1));
    for (int t = 0; t < cycles; t++) begin
      sent[chain][t] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  // ORDER
  // Before the edge of cycle t the flop at position p holds the bit sent in cycle t - 1 - p, and the
  // lockup latch behind it, open while its clock is low, the same bit. The 16-bit streams repeat no
  // window of 16 bits, so an element at another position is found.
  function automatic void compare_order(int cycle);
    for (int element = 0; element < order.ELEMENTS; element++)
      if (order.probe[element] !== sent[order.CHAIN[element]][cycle - 1 - order.POSITION[element]])
        misplaced[element] = 1'b1;
  endfunction

  // The smallest delay at which every bit behind it arrives as sent
  function automatic int measured_length(int chain, int cycles);
    for (int delay = 0; delay + TAIL <= cycles; delay++) begin
      bit intact = 1'b1;
      for (int t = delay; t < cycles && intact; t++)
        intact = seen[chain][t] === sent[chain][t - delay];
      if (intact)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int cycles = 0;
    int failed = 0;
    int out_of_place = 0;
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected[chain])) begin
        $display("FAIL scan shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $display("FAIL scan shift: chain %0d length %0d out of range", chain, expected[chain]);
        $fatal(1);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = longest + TAIL;
    misplaced = new[order.ELEMENTS];
    for (int chain = 0; chain < CHAINS; chain++)
      make_stream(chain, cycles);

    // SHIFT
    // Each bit is driven and each output sampled 5 ns before a rising edge.
    #(PERIOD / 2 - 5);
    for (int t = 0; t < cycles; t++) begin
      if (t >= cycles - WINDOW)
        compare_order(t);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
      #(PERIOD);
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = measured_length(chain, cycles);
      int compared = cycles - expected[chain];
      if (length == expected[chain])
        $display("chain %0d: %0d flops, %0d bits intact", chain, length, compared);
      else if (length < 0)
        $display("chain %0d: no delay carries the stream intact, %0d flops expected", chain, expected[chain]);
      else
        $display("chain %0d: %0d flops, %0d expected", chain, length, expected[chain]);
      failed += length != expected[chain];
    end
    for (int element = 0; element < order.ELEMENTS; element++)
      if (misplaced[element]) begin
        if (out_of_place < 10)
          $display("element %0d out of place", element);
        out_of_place++;
      end
    if (failed || out_of_place) begin
      if (order.ELEMENTS)
        $display("FAIL scan shift: %0d of %0d chains wrong after %0d cycles, %0d of %0d elements out of place",
                 failed, CHAINS, cycles, out_of_place, order.ELEMENTS);
      else
        $display("FAIL scan shift: %0d of %0d chains wrong after %0d cycles", failed, CHAINS, cycles);
      $fatal(1);
    end
    if (order.ELEMENTS)
      $display("PASS scan shift: %0d chains, every bit intact after its chain length, %0d cycles, %0d elements in place",
               CHAINS, cycles, order.ELEMENTS);
    else
      $display("PASS scan shift: %0d chains, every bit intact after its chain length, %0d cycles",
               CHAINS, cycles);
    $finish;
  end
endmodule
