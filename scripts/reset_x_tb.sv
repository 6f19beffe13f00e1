// Four-state run from an unknown start: after both resets no control output may be X or Z.
`timescale 1ns / 1ps

module reset_x_tb;
  localparam real CLK_HALF = 3.674;
  localparam real PCLK_HALF = 10.0;
  localparam int QUIET_PCLK_CYCLES = 300;    // past the register sweep after the APB reset

  // DUT PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [7:0] drop_data = '0;
  logic drop_par = 1'b1;
  logic drop_spe = 1'b0;
  logic drop_c1j1v1 = 1'b0;
  logic drop_valid = 1'b0;
  logic [3:1] ds3_req = '0;
  wire [3:1] ds3_strobe;
  wire [7:0] ds3_data [3:1];
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready, pslverr, irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  m13_slice dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .drop_data(drop_data), .drop_par(drop_par), .drop_spe(drop_spe), .drop_c1j1v1(drop_c1j1v1),
    .drop_valid(drop_valid),
    .ds3_1_req(ds3_req[1]), .ds3_1_strobe(ds3_strobe[1]), .ds3_1_data(ds3_data[1]),
    .ds3_2_req(ds3_req[2]), .ds3_2_strobe(ds3_strobe[2]), .ds3_2_data(ds3_data[2]),
    .ds3_3_req(ds3_req[3]), .ds3_3_strobe(ds3_strobe[3]), .ds3_3_data(ds3_data[3]),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // CHECKS
  // Outputs are sampled at the falling edge of their clock, half a cycle after they change.
  logic checking = 1'b0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknown = 0;
  int strobes = 0;
  int reads = 0;

  function automatic void flag(string name, string value);
    if (unknown < 10)
      $display("%0.1f ns: %s is %s", $realtime, name, value);
    unknown++;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      for (int port = 1; port <= 3; port++) begin
        if ($isunknown(ds3_strobe[port]))
          flag($sformatf("ds3_%0d_strobe", port), $sformatf("%b", ds3_strobe[port]));
        else if (ds3_strobe[port]) begin
          strobes++;
          if ($isunknown(ds3_data[port]))
            flag($sformatf("ds3_%0d_data with its strobe", port), $sformatf("%b", ds3_data[port]));
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples++;
      if ($isunknown(pready))
        flag("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr))
        flag("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(irq))
        flag("irq", $sformatf("%b", irq));
      if (pready === 1'b1 && psel && penable) begin
        reads++;
        if ($isunknown(prdata))
          flag("prdata with pready", $sformatf("%b", prdata));
      end
    end
  end

  // STIMULUS
  task automatic apb_read(logic [11:0] address);
    int waits = 0;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    paddr = address;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 1000);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic ds3_request(int port);
    @(posedge clk);
    #1;
    ds3_req[port] = 1'b1;
    @(posedge clk);
    #1;
    ds3_req[port] = 1'b0;
    repeat (10)
      @(posedge clk);
  endtask

  initial begin
    string held;

    // RESET
    // A fault case may leave one reset high from the start.
    if ($value$plusargs("no_reset=%s", held))
      $display("%s is never asserted", held);
    if (held == "rst_n")
      rst_n = 1'b1;
    if (held == "presetn")
      presetn = 1'b1;
    repeat (20)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10)
      @(posedge pclk);
    #3;
    presetn = 1'b1;
    checking = 1'b1;

    // QUIET
    repeat (QUIET_PCLK_CYCLES)
      @(posedge pclk);

    // ONE ACCESS OF EACH KIND
    for (int port = 1; port <= 3; port++)
      ds3_request(port);
    apb_read(12'h000);
    apb_read(12'hffc);
    repeat (20)
      @(posedge pclk);

    if (unknown || !strobes || reads < 2) begin
      $display("FAIL reset X: %0d unknown control outputs, %0d strobes and %0d reads seen", unknown, strobes,
               reads);
      $fatal(1);
    end
    $display("PASS reset X: control outputs known in %0d clk and %0d pclk samples after reset, data with %0d strobes, prdata with %0d reads",
             clk_samples, pclk_samples, strobes, reads);
    $finish;
  end
endmodule
