`timescale 1ns/1ps

module m13_tb;
  import m13_model_pkg::*;
  import m13_reference_pkg::*;

  // DESIGN PORTS
  logic [7:0]  drop_data;
  logic        drop_par;
  logic        drop_spe;
  logic        drop_c1j1v1;
  logic        drop_valid;
  logic        ds3_1_req, ds3_2_req, ds3_3_req;
  logic        ds3_1_strobe, ds3_2_strobe, ds3_3_strobe;
  logic [7:0]  ds3_1_data, ds3_2_data, ds3_3_data;
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  m13_slice dut (
    .drop_data    (drop_data),
    .drop_par     (drop_par),
    .drop_spe     (drop_spe),
    .drop_c1j1v1  (drop_c1j1v1),
    .drop_valid   (drop_valid),
    .ds3_1_req    (ds3_1_req),
    .ds3_1_strobe (ds3_1_strobe),
    .ds3_1_data   (ds3_1_data),
    .ds3_2_req    (ds3_2_req),
    .ds3_2_strobe (ds3_2_strobe),
    .ds3_2_data   (ds3_2_data),
    .ds3_3_req    (ds3_3_req),
    .ds3_3_strobe (ds3_3_strobe),
    .ds3_3_data   (ds3_3_data),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq)
  );

  // CLOCKS
  // pclk starts at a phase that no whole number of clk periods reaches, so the two drift through every alignment.
  real clk_period = 7.348;

  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  localparam real PCLK_NS = 20.0;

  initial begin
    pclk = 0;
    #3.217;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // REGISTER MAP
  localparam bit [11:0] ID           = 12'h000;
  localparam bit [11:0] STATUS       = 12'h004;
  localparam bit [11:0] IRQ_STATUS   = 12'h008;
  localparam bit [11:0] IRQ_ENABLE   = 12'h00C;
  localparam bit [11:0] PARITY_COUNT = 12'h010;

  function automatic bit [11:0] lane_cfg(int lane);
    return 12'h040 + 12'(4 * lane);
  endfunction

  function automatic bit [11:0] vt_cfg(int trib);
    return 12'h400 + 12'(4 * trib);
  endfunction

  function automatic bit [11:0] vt_stat_lo(int trib);
    return 12'h800 + 12'(8 * trib);
  endfunction

  // BENCH STATE
  string          test = "workload";
  bit             loopback;
  bit             ready;
  longint         cycle_limit = 600000;
  drop_generator  generator;
  ds3_receiver    receiver [LANES];
  ds3_requester   requester [LANES];
  ds1_checker     tributary [TRIBUTARIES];
  reference_slice reference;
  real            ds1_ppm [TRIBUTARIES];
  int             pointer [TRIBUTARIES];
  real            ds3_ppm [LANES] = '{-20.0, 0.0, 20.0};
  bit [8:0]       lane_word [LANES] = '{9'h001, 9'h001, 9'h001};
  bit             vt_enabled [TRIBUTARIES];
  bit             hold_core_reset = 1;
  int             forced_edges [LANES][$];   // clk edges after rst_n rises that carry a request
  int             forced_next [LANES];       // the next of them to send
  longint         rise_cycle;
  int             slot;
  longint         pending [LANES][$];
  bit             pending_early [LANES][$];
  longint         release_cycle;
  bit             core_was_reset;
  bit             reset_seen;
  int             latency_max;
  longint         strobes [LANES];
  int             apb_waits_max;
  realtime        clk_rise;
  realtime        pclk_rise;
  longint         pclk_edges;
  real            core_reset_phase [2];   // ns after a rising pclk edge at which rst_n fell and rose
  bit             core_reset_done;
  int             traffic_step;
  longint         transfers;
  int             traffic_waits_max;
  longint         apb_released;
  longint         apb_swept;      // when the access started at the release completed

  function automatic void note(string message);
    $display("[%0d] %s", now, message);
  endfunction

  // DS3 REQUEST BURSTS
  // A bursting port builds credit at its own DS3 rate and, once the credit covers the next burst, requests every
  // eight cycles until that burst has gone. The lengths come from +seed.
  localparam longint BYTE_CREDIT = 64'd8 << 32;   // one byte in the requester's phase units
  localparam int     BURST_LONGEST = 200;
  bit          bursting = 0;
  int unsigned burst_seed = 1;
  int unsigned burst_state = 1;
  longint      burst_credit [LANES] = '{default: 0};
  int          burst_left [LANES] = '{default: 0};
  int          burst_next [LANES] = '{default: 1};
  int          bursts [LANES] = '{default: 0};
  longint      burst_credit_most = 0;

  function automatic int burst_length();
    burst_state ^= burst_state << 13;
    burst_state ^= burst_state >> 17;
    burst_state ^= burst_state << 5;
    return 1 + int'(burst_state % BURST_LONGEST);
  endfunction

  function automatic void start_bursts();
    void'($value$plusargs("seed=%d", burst_seed));
    burst_state = burst_seed * 32'h9E37_79B9 | 1;
    foreach (burst_next[p])
      burst_next[p] = burst_length();
    bursting = 1;
    note($sformatf("DS3 requests in bursts of 1 to %0d, seed %0d", BURST_LONGEST, burst_seed));
  endfunction

  function automatic bit burst_request(int port, longint cycle);
    burst_credit[port] += requester[port].step;
    if (burst_left[port] == 0 && burst_credit[port] >= BYTE_CREDIT * burst_next[port]) begin
      if (burst_credit[port] > burst_credit_most)
        burst_credit_most = burst_credit[port];
      burst_left[port] = burst_next[port];
      burst_next[port] = burst_length();
      bursts[port]++;
    end
    if (burst_left[port] == 0 || cycle - requester[port].last_request < 8)
      return 0;
    burst_left[port]--;
    burst_credit[port] -= BYTE_CREDIT;
    requester[port].last_request = cycle;
    return 1;
  endfunction

  // A port owes at most BURST_LONGEST + 1 bytes when a burst starts, and a DS1 has 288 of the 1,176 bits of its
  // DS2, which has 671 of the 4,760 of the DS3. Its bits can therefore leave up to 201 x 8 x 671 / 4,760 x 288 /
  // 1,176 = 55.5 bits later than with steady requests. The store starts at its centre whatever its port owes at
  // that moment, so the bursts that follow move the delay up to 56 bits below the steady window as well as above.
  localparam int BURST_EXCESS = 56;
  longint        burst_strobes [LANES] = '{default: 0};
  int            burst_hits [TRIBUTARIES] = '{default: 0};
  longint        burst_bits [TRIBUTARIES] = '{default: 0};
  bit            burst_ready [TRIBUTARIES] = '{default: 0};
  int            burst_delay_low = 1 << 30;
  int            burst_delay_high = 0;

  always @(negedge clk)
    if (bursting)
      foreach (strobes[p])
        if (strobes[p] != burst_strobes[p]) begin
          burst_strobes[p] = strobes[p];
          for (int t = VT_PER_LANE * p; t < VT_PER_LANE * (p + 1); t++)
            watch_burst(t);
        end

  // The checker updates the delay at each bit out while the DS1 is locked, but not for bits replayed when its
  // M12 frame is found, so a delay is taken only from a bit that left after both were locked at the last look.
  function automatic void watch_burst(int trib);
    ds1_checker  ds1 = tributary[trib];
    vt_mapper    mapper = generator.mapper[trib];
    m12_receiver ds2 = receiver[trib / VT_PER_LANE].ds2[(trib % VT_PER_LANE) / 4];
    bit          fresh = burst_ready[trib] && ds1.bits != burst_bits[trib];
    burst_bits[trib] = ds1.bits;
    burst_ready[trib] = ds1.locked && ds2.locked;
    if (ds1.hits != burst_hits[trib]) begin
      burst_hits[trib] = ds1.hits;
      note($sformatf("DS1 %0d: data lost after %0d clean bits", trib, ds1.checked));
    end
    if (!fresh || !ds1.locked || ds1.locks != 1 || ds1.hits != 0 || mapper.increments != 0 ||
        mapper.decrements != 0 || mapper.ndfs > 1)
      return;
    if (ds1.delay < DELAY_LOW - BURST_EXCESS || ds1.delay > DELAY_HIGH + BURST_EXCESS)
      fail($sformatf("DS1 %0d: delay of %0d bits with no pointer activity, outside %0d to %0d under bursts", trib,
                     ds1.delay, DELAY_LOW - BURST_EXCESS, DELAY_HIGH + BURST_EXCESS));
    if (ds1.delay < burst_delay_low) burst_delay_low = ds1.delay;
    if (ds1.delay > burst_delay_high) burst_delay_high = ds1.delay;
  endfunction

  // SPE MOVE
  // Upstream moves the SPE of one STS-1 with a new STS pointer: the SPE in progress ends at byte MOVE_INDEX, part-way
  // through its last row, and the next J1 follows at once. The move is made in the second frame of a superframe,
  // whose last row holds VC-11 offsets q 24 and 25, so with pointers below 25 no C bit is cut off. The VT bytes cut
  // off are lost, and each mapper is stepped over them so that its VC-11 frame stays where its pointer puts it.
  localparam int SPE_COLUMNS = 87;
  localparam int MOVE_INDEX = 8 * SPE_COLUMNS + 40;   // row 9, column 41
  int     move_sts = -1;
  longint move_after = 0;
  longint move_cycle = -1;
  int     move_hits [TRIBUTARIES] = '{default: 0};   // hits and relocks of each DS1 before the move

  // The generator sends the byte at byte_index in the next slot
  always @(posedge clk)
    if (move_sts >= 0 && move_cycle < 0 && now >= move_after)
      move_spe();

  function automatic void move_spe();
    int     row = generator.byte_index / ROW_BYTES;
    int     column = generator.byte_index % ROW_BYTES;
    longint envelope = generator.frame * SPE_BYTES + row * SPE_COLUMNS + column / 3 - 3 -
                       generator.j1_offset[move_sts];
    int     phase = int'(envelope / SPE_BYTES % 4);
    if (column % 3 != move_sts || column / 3 < 3 || envelope < 0 || phase != 1 || envelope % SPE_BYTES != MOVE_INDEX)
      return;
    for (int index = MOVE_INDEX; index < SPE_BYTES; index++)
      lose_vt_byte(phase, index);
    generator.j1_offset[move_sts] -= SPE_BYTES - MOVE_INDEX;
    move_cycle = now;
    foreach (tributary[t])
      move_hits[t] = tributary[t].hits + tributary[t].locks - 1;
    note($sformatf("SPE of STS-1 %0d cut after %0d bytes, the next J1 in row 9 column 41", move_sts + 1, MOVE_INDEX));
  endfunction

  function automatic void lose_vt_byte(int phase, int index);
    int row = index / SPE_COLUMNS;
    int column = index % SPE_COLUMNS + 1;
    int block = column < 30 ? 0 : column < 59 ? 1 : 2;
    int vt = column - (block == 0 ? 2 : block == 1 ? 31 : 60);
    if (column == 1 || column == 30 || column == 59)
      return;
    void'(generator.mapper[VT_PER_LANE * move_sts + vt].byte_at(27 * phase + 3 * row + block, now));
  endfunction

  // LATE J1
  // Upstream makes one SPE of an STS-1 longer, as after a pointer jump to a later position. The extra bytes go out
  // just before the J1 that starts frame late_frame of a superframe, so the count wraps past row 9, column 87 before
  // that J1 comes, and the V1 marker stays directly after the J1 of the next frame 0. They are unmarked noise, or
  // with late_copy the first bytes of the frame that the late J1 starts, which then come twice. The late J1 falls
  // in superframe late_superframe, or with -1 in the first one after late_after. late_mapped keeps how many source
  // bits had been mapped late_span cycles after it.
  int     late_bytes [LANES];                        // of a planned late J1, 0 once it is set
  int     late_frame [LANES];
  bit     late_copy [LANES];
  int     late_superframe [LANES];
  longint late_after [LANES];
  longint late_span [LANES];
  longint late_cycle [LANES] = '{default: -1};
  longint late_mapped [TRIBUTARIES] = '{default: -1};

  always @(posedge clk)
    foreach (late_bytes[s]) begin
      if (late_bytes[s] > 0 && now >= late_after[s])
        lengthen_spe(s);
      if (late_cycle[s] >= 0 && now == late_cycle[s] + late_span[s])
        for (int t = VT_PER_LANE * s; t < VT_PER_LANE * (s + 1); t++)
          late_mapped[t] = generator.source[t].mapped;
    end

  function automatic void plan_late(int sts, int frame, int bytes, bit copy, int superframe, longint after,
                                    longint span);
    late_frame[sts] = frame;
    late_copy[sts] = copy;
    late_superframe[sts] = superframe;
    late_after[sts] = after;
    late_span[sts] = span;
    late_bytes[sts] = bytes;
  endfunction

  function automatic void lengthen_spe(int sts);
    int     row = generator.byte_index / ROW_BYTES;
    int     column = generator.byte_index % ROW_BYTES;
    longint envelope = generator.frame * SPE_BYTES + row * SPE_COLUMNS + column / 3 - 3 - generator.j1_offset[sts];
    int     phase = int'(envelope / SPE_BYTES % 4);
    int     superframe = generator.superframes[sts] - (phase == 0 ? 0 : 1);
    string  unit = late_bytes[sts] == 1 ? "byte" : "bytes";
    string  copy = late_copy[sts] ? " by the first bytes of the next frame" : "";
    if (column % 3 != sts || column / 3 < 3 || envelope < 0 || phase != late_frame[sts] || envelope % SPE_BYTES != 0 ||
        (late_superframe[sts] >= 0 && superframe != late_superframe[sts]))
      return;
    generator.late_bytes[sts] = late_bytes[sts];
    generator.late_copy[sts] = late_copy[sts];
    late_cycle[sts] = now;
    note($sformatf("SPE of STS-1 %0d made %0d %s longer%s, the late J1 starts frame %0d of superframe %0d", sts + 1,
                   late_bytes[sts], unit, copy, phase, superframe));
    late_bytes[sts] = 0;
  endfunction

  // DS1s of an STS-1 whose checker has not passed the source bits in late_mapped, and the least margin of the others
  function automatic int late_unchecked(input int sts, output longint margin);
    int count = 0;
    margin = 1 << 30;
    for (int t = VT_PER_LANE * sts; t < VT_PER_LANE * (sts + 1); t++)
      if (late_mapped[t] < 0 || tributary[t].index < late_mapped[t])
        count++;
      else if (tributary[t].index - late_mapped[t] < margin)
        margin = tributary[t].index - late_mapped[t];
    return count;
  endfunction

  // DROP BUS AND DS3 REQUESTS
  // Inputs change on the falling edge; between valid slots the drop bus carries noise.
  always @(negedge clk) begin
    bit       rising;
    bit [7:0] data;
    bit       parity, spe, marker;
    rising = !rst_n && !hold_core_reset;
    if (rising)
      rise_cycle = now;
    if (rst_n == hold_core_reset)
      core_reset_phase[rising] = $realtime - pclk_rise;
    rst_n <= !hold_core_reset;
    if (ready) begin
      slot = slot == SLOT_CYCLES - 1 ? 0 : slot + 1;
      if (slot == 0) begin
        generator.next(now + 1, data, parity, spe, marker);
        drop_valid <= 1;
        drop_data <= data;
        drop_par <= parity;
        drop_spe <= spe;
        drop_c1j1v1 <= marker;
      end else begin
        data = noise8();
        drop_valid <= 0;
        drop_data <= data;
        drop_par <= data[0];
        drop_spe <= data[1];
        drop_c1j1v1 <= data[2] & data[3];
      end
      ds3_1_req <= request(0);
      ds3_2_req <= request(1);
      ds3_3_req <= request(2);
    end
  end

  // A request driven here is sampled at edge now + 1 - rise_cycle after the release. A port with
  // forced edges sends those alone until the last has gone. They are read by index, since Verilator 5.046
  // empties the whole queue of an array of queues on pop_front.
  function automatic bit request(int port);
    if (aim_hold[port]) begin
      if (aim_head[port] == aim_tail[port] || reference.edges + 1 != aim_edges[port][aim_head[port]])
        return 0;
      aim_head[port] = (aim_head[port] + 1) % AIM_DEPTH;
      requester[port].last_request = now + 1;
      return 1;
    end
    if (forced_next[port] < forced_edges[port].size()) begin
      if (hold_core_reset || now + 1 - rise_cycle != longint'(forced_edges[port][forced_next[port]]))
        return 0;
      forced_next[port]++;
      requester[port].last_request = now + 1;
      return 1;
    end
    if (bursting)
      return burst_request(port, now + 1);
    return requester[port].tick(now + 1);
  endfunction

  // Requests on the edge before the first answered one and on that edge, and one at edge 1
  function automatic void force_release_requests();
    forced_next = '{default: 0};
    forced_edges[0] = '{READY_EDGE - 1, READY_EDGE + 7};
    forced_edges[1] = '{READY_EDGE};
    forced_edges[2] = '{1, READY_EDGE};
  endfunction

  // AIMED REQUESTS
  // A port under aim requests only at the listed edges of the model, counted from the core reset as the model
  // counts them.
  localparam int AIM_DEPTH = 64;
  bit     aim_hold [LANES];
  longint aim_edges [LANES][AIM_DEPTH];
  int     aim_head [LANES];
  int     aim_tail [LANES];
  longint aim_last [LANES];   // edge of the last request listed

  // Requests of a held port, whose M23 stands still, that have DS1 d of its lane taken for the count-th time in
  // lane cycle `cycle`, as the model counts cycles. Each request lets the M23 build eight bits in a row, and the
  // take follows the bit of its DS2 by one cycle. Returns 0 when the cycle is too near or the port still has
  // requests to send.
  function automatic bit aim_take(int l, int d, longint cycle, int count = 1);
    int     s = reference.take_step(l, d, count, 400);
    longint last = cycle - 2 - s % 8;
    longint first = last - 8 * (s / 8);
    if (s < 0 || aim_head[l] != aim_tail[l] || reference.m23[l].queued != 16 || first <= reference.edges + 1 ||
        first < aim_last[l] + 8)
      return 0;
    for (longint at = first; at <= last; at += 8) begin
      aim_edges[l][aim_tail[l]] = at;
      aim_tail[l] = (aim_tail[l] + 1) % AIM_DEPTH;
    end
    aim_last[l] = last;
    return 1;
  endfunction

  // The earliest lane cycle in which DS1 d of a held port can be taken for the count-th time
  function automatic longint soonest_take(int l, int d, int count = 1);
    int s = reference.take_step(l, d, count, 400);
    longint first = reference.edges + 2 > aim_last[l] + 8 ? reference.edges + 2 : aim_last[l] + 8;
    return first + 8 * (s / 8) + 2 + s % 8;
  endfunction

  task automatic wait_lane_cycle(input longint cycle);
    while (reference.edges - 1 < cycle)
      @(posedge clk);
  endtask

  // Until a held port has sent its requests and its M23 stands still again
  task automatic wait_port_still(input int l);
    while (aim_head[l] != aim_tail[l] || reference.m23[l].queued != 16 || reference.m23[l].request ||
           reference.loading[l] >= 0)
      @(posedge clk);
  endtask

  // Takes DS1 d of a held port's lane until its bit buffer holds `held` bits with no refill of the lane asked
  // for, granted or on its way. A take that leaves it below refills it.
  task automatic take_down(input int l, input int d, input int held);
    reference_lane lane = reference.lanes[l];
    repeat (8) begin
      while (lane.held[d] > held)
        take_once(l, d);
      while (lane.wanting != 0 || lane.fetch_valid || refills_on_way(lane) != 0)
        @(posedge clk);
      if (lane.held[d] == held || !lane.reading[d])
        return;
    end
  endtask

  // One take of DS1 d of a held port's lane, as soon as the port can send it
  task automatic take_once(input int l, input int d);
    longint cycle;
    wait_port_still(l);
    cycle = soonest_take(l, d);
    if (!aim_take(l, d, cycle))
      fail($sformatf("DS3 %0d: cannot aim a take of DS1 %0d", l + 1, d));
    wait_lane_cycle(cycle + 1);
    wait_port_still(l);
  endtask

  function automatic int refills_on_way(reference_lane lane);
    int count = 0;
    foreach (lane.in_flight[d])
      count += lane.in_flight[d];
    return count;
  endfunction

  // Lane cycle in which the chunk of a byte `bytes` after the next one sent reaches its lane
  function automatic longint chunk_cycle(int bytes);
    return reference.edges + (SLOT_CYCLES - slot) + SLOT_CYCLES * bytes + CHUNK_DELAY + 1;
  endfunction

  // DS3 PORT MONITOR
  always @(posedge pclk) begin
    pclk_rise = $realtime;
    pclk_edges++;
  end

  always @(posedge clk) begin
    now = now + 1;
    clk_rise = $realtime;
    if (now > cycle_limit)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
    if (ready)
      monitor();
  end

  // The DS3 receivers take each byte before the model compares it, so that a broken M-frame field is reported
  // by its own rule. On the model alone the receivers take the model's bytes.
  function automatic void monitor();
    bit       req [LANES] = '{ds3_1_req, ds3_2_req, ds3_3_req};
    bit       strobe [LANES] = '{ds3_1_strobe, ds3_2_strobe, ds3_3_strobe};
    bit [7:0] data [LANES] = '{ds3_1_data, ds3_2_data, ds3_3_data};
    if (!rst_n)
      reset_seen = 1;
    if (!reset_seen)
      return;
    if (rst_n && loopback)
      run_reference(req, strobe, data);

    if (!rst_n) begin
      core_was_reset = 1;
      reference.reset_core(CONFIG_GRACE);
      for (int p = 0; p < LANES; p++) begin
        receiver[p].reset_config(lane_word[p], now, now + CONFIG_GRACE);
        if (strobe[p])
          fail($sformatf("DS3 %0d: strobe while rst_n is low", p + 1));
        pending[p].delete();
        pending_early[p].delete();
      end
      return;
    end
    if (core_was_reset) begin
      core_was_reset = 0;
      release_cycle = now;
      foreach (receiver[p])
        receiver[p].restart();
    end
    for (int p = 0; p < LANES; p++) begin
      if (req[p]) begin
        pending[p].push_back(now);
        pending_early[p].push_back(now - release_cycle + 1 < READY_EDGE);
      end
      if (strobe[p]) begin
        if (pending[p].size() == 0 || pending[p][0] != now - 2)
          fail($sformatf("DS3 %0d: strobe with no request two cycles earlier", p + 1));
        if (pending_early[p][0])
          fail($sformatf("DS3 %0d: request sampled at edge %0d after rst_n rose was answered", p + 1,
                         pending[p][0] - release_cycle + 1));
        if (now - pending[p][0] > latency_max)
          latency_max = int'(now - pending[p][0]);
        void'(pending[p].pop_front());
        void'(pending_early[p].pop_front());
        strobes[p]++;
        receiver[p].put_byte(data[p]);
      end
      while (pending[p].size() > 0 && pending[p][0] < now - 2) begin
        if (!pending_early[p][0])
          fail($sformatf("DS3 %0d: request sampled at edge %0d after rst_n rose got no strobe", p + 1,
                         pending[p][0] - release_cycle + 1));
        void'(pending[p].pop_front());
        void'(pending_early[p].pop_front());
      end
    end
    if (!loopback)
      run_reference(req, strobe, data);
  endfunction

  // REFERENCE MODEL
  // The model runs beside the design from every core reset on, and each DS3 port must give the model's strobes
  // and bytes. Bits that follow LANE_CFG are left out where their copy was made while a new word could be
  // arriving, and so are the bits of a DS1 whose enable may have changed at another cycle in the design.
  localparam longint CONFIG_GRACE = 10000;   // cycles for a replay of every configuration word
  localparam longint WRITE_GRACE  = 3000;    // cycles for one word written alone
  longint compared [LANES];

  function automatic void run_reference(input bit req [LANES], inout bit strobe [LANES], inout bit [7:0] data [LANES]);
    bit       expected_strobe [LANES];
    bit [7:0] expected_data [LANES];
    foreach (reference.m23[p]) begin
      expected_strobe[p] = reference.m23[p].strobe;
      expected_data[p] = reference.m23[p].data;
    end
    if (loopback) begin
      strobe = expected_strobe;
      data = expected_data;
    end else
      foreach (strobe[p]) begin
        if (strobe[p] != expected_strobe[p])
          fail($sformatf("DS3 %0d: strobe %0b, the reference model's %0b, after %0d bytes", p + 1, strobe[p],
                         expected_strobe[p], compared[p]));
        if (strobe[p])
          compare_byte(p, data[p]);
      end
    reference.edge_in(drop_valid, drop_data, drop_spe, drop_c1j1v1, req);
  endfunction

  // A mismatch names the DS1 that owns each wrong bit, with the model's recent stuff decisions for it
  function automatic void compare_byte(int p, bit [7:0] value);
    reference_m23 model = reference.m23[p];
    bit [7:0]     mask = '1;
    bit [7:0]     wrong;
    string        line;
    bit           lane_unchecked = 0;
    foreach (reference.lanes[p].unchecked[d])
      lane_unchecked |= reference.lanes[p].unchecked[d];
    for (int i = 0; i < 8; i++) begin
      int owner;
      owner = model.data_owner[i];
      if (owner == OWN_OPEN || (owner == OWN_PARITY && lane_unchecked) ||
          (owner >= 0 && reference.unchecked(owner)))
        mask[7 - i] = 0;
    end
    wrong = (value ^ model.data) & mask;
    compared[p]++;
    if (wrong == 0)
      return;
    line = $sformatf("DS3 %0d byte %0d after the core reset: 0x%02h, the reference model's 0x%02h (bits %08b differ)",
                     p + 1, compared[p] - 1, value, model.data, wrong);
    for (int i = 0; i < 8; i++) begin
      int owner;
      owner = model.data_owner[i];
      if (wrong[7 - i] && owner >= 0) begin
        reference_lane lane;
        int            d;
        m12_receiver   decoder;
        lane = reference.lanes[p];
        d = owner % VT_PER_LANE;
        decoder = receiver[p].ds2[d / 4];
        line = {line, $sformatf("\n  bit %0d is DS1 %0d's: the model stuffed %0d of its last %0d M-frames (%08b, newest last)",
                                i, owner, $countones(lane.decisions[d][7:0]), lane.decided[d] < 8 ? lane.decided[d] : 8,
                                lane.decisions[d][7:0]),
                $sformatf(", the design's last C bits say %s; model fill %0d, S %.4f, L %.4f, %s",
                          decoder.stuff[d % 4] ? "stuffed" : "not stuffed", lane.fill(d),
                          real'(lane.smooth[d]) / 65536.0, real'(lane.leak[d]) / 65536.0,
                          lane.reading[d] ? "running" : "not running")};
      end else if (wrong[7 - i])
        line = {line, $sformatf("\n  bit %0d is %s", i, owner == OWN_PARITY ? "a P or CP bit" :
                                owner == OWN_CONFIG ? "an X, FEAC or FEBE bit" : "fixed overhead")};
    end
    fail(line);
  endfunction

  function automatic int unchecked_count();
    int count = 0;
    for (int t = 0; t < TRIBUTARIES; t++)
      count += reference.unchecked(t);
    return count;
  endfunction

  // APB MASTER
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output int waits, input int wait_limit = 1000);
    @(negedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    @(negedge pclk);
    penable <= 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > wait_limit)
        fail($sformatf("APB %s 0x%03h: pready low for %0d cycles", write ? "write" : "read", address, waits));
    end
    rdata = prdata;
    error = pslverr;
    if (waits == 0)
      fail($sformatf("APB %s 0x%03h: pready high in the first access cycle", write ? "write" : "read", address));
    if (waits > apb_waits_max)
      apb_waits_max = waits;
    @(negedge pclk);
    psel <= 0;
    penable <= 0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] wdata, input bit expect_error = 0);
    bit [31:0] rdata;
    bit        error;
    int        waits;
    apb_access(1, address, wdata, rdata, error, waits);
    if (error != expect_error)
      fail($sformatf("APB write 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata, input bit expect_error = 0);
    bit error;
    int waits;
    apb_access(0, address, 0, rdata, error, waits);
    if (error != expect_error)
      fail($sformatf("APB read 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask = '1);
    bit [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) != (value & mask))
      fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, rdata, value, mask));
  endtask

  // VT status: lop, ais, ndf, slip, increments, decrements; -1 leaves a field unchecked
  task automatic expect_status(input int trib, input int lop, input int ais, input int ndf, input int slip,
                               input int inc, input int dec);
    bit [31:0] lo, hi;
    int        got [6];
    int        want [6] = '{lop, ais, ndf, slip, inc, dec};
    string     name [6] = '{"LOP-V", "AIS-V", "NDF count", "slip count", "increment count", "decrement count"};
    apb_read(vt_stat_lo(trib), lo);
    apb_read(vt_stat_lo(trib) + 4, hi);
    got = '{lo[0], lo[1], lo[15:8], lo[31:16], hi[15:0], hi[31:16]};
    for (int k = 0; k < 6; k++)
      if (want[k] >= 0 && got[k] != want[k])
        fail($sformatf("tributary %0d: %s is %0d, expected %0d", trib, name[k], got[k], want[k]));
  endtask

  // Alarm bits once the core's report has arrived; `cleared` also wants the NDF and slip counts at zero
  task automatic expect_alarm(input int trib, input bit lop, input bit ais, input bit cleared = 0);
    bit [31:0] lo, hi;
    repeat (300) begin
      apb_read(vt_stat_lo(trib), lo);
      if (lo[1:0] == {ais, lop}) begin
        if (cleared && lo[31:2] != 0)
          fail($sformatf("tributary %0d: VT_STAT_LO 0x%08h after the APB reset, counts must restart from zero", trib,
                         lo));
        return;
      end
    end
    fail($sformatf("tributary %0d: alarm bits read %02b, expected LOP-V %0b AIS-V %0b", trib, lo[1:0], lop, ais));
  endtask

  task automatic read_status(input int trib, output bit [31:0] lo, output bit [31:0] hi);
    apb_read(vt_stat_lo(trib), lo);
    apb_read(vt_stat_lo(trib) + 4, hi);
  endtask

  // CONFIGURATION
  // A write reaches the core within WRITE_GRACE cycles, and the DS3 checks accept either value in a field whose
  // copy is made in that time.
  task automatic set_lane(input int lane, input bit [8:0] word);
    lane_word[lane] = word;
    reference.set_lane(lane, word, 0, WRITE_GRACE);
    receiver[lane].expect_config(word, now, now + WRITE_GRACE);
    if (!loopback)
      apb_write(lane_cfg(lane), 32'(word));
  endtask

  task automatic set_vt(input int trib, input bit enable);
    vt_enabled[trib] = enable;
    reference.set_enable(trib, enable, WRITE_GRACE);
    if (!loopback)
      apb_write(vt_cfg(trib), 32'(enable));
  endtask

  // WAITING
  task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Returns once superframe n has passed V2 on every STS-1
  task automatic wait_after_v2(input int n, input int sts = 2);
    while (generator.superframes[sts] < n + 1)
      @(posedge clk);
    wait_cycles(17010 + 1500);
  endtask

  // Returns once superframe n has passed the byte after V3 on every STS-1, where a justification takes effect
  task automatic wait_after_v3(input int n);
    while (generator.superframes[2] < n + 1)
      @(posedge clk);
    wait_cycles(2 * 17010 + 1500);
  endtask

  task automatic wait_until(input longint cycle);
    while (now < cycle)
      @(posedge clk);
  endtask

  // Returns in the gap between superframes, after every V1 of superframe n
  task automatic wait_superframe(input int n);
    while (generator.superframes[2] < n + 1)
      @(posedge clk);
    wait_cycles(200);
  endtask

  task automatic wait_v2(input int trib);
    longint start = generator.mapper[trib].v2_cycle;
    while (generator.mapper[trib].v2_cycle == start)
      @(posedge clk);
  endtask

  task automatic wait_mframes(input int lane, input longint count);
    while (receiver[lane].mframes < count)
      @(posedge clk);
  endtask

  task automatic wait_locked(input bit skip [TRIBUTARIES], input longint limit);
    longint start = now;
    forever begin
      int missing = 0;
      int first = -1;
      for (int t = 0; t < TRIBUTARIES; t++)
        if (!skip[t] && !tributary[t].locked) begin
          missing++;
          if (first < 0) first = t;
        end
      if (missing == 0)
        break;
      if (now - start > limit) begin
        report_state();
        fail($sformatf("%0d DS1s not locked to their source after %0d cycles, the first tributary %0d",
                       missing, limit, first));
      end
      wait_cycles(1000);
    end
  endtask

  function automatic void report_delays();
    int low = 1 << 30;
    int high = 0;
    foreach (tributary[t]) begin
      if (tributary[t].delay_min < low) low = tributary[t].delay_min;
      if (tributary[t].delay_max > high) high = tributary[t].delay_max;
    end
    if (high > 0)
      note($sformatf("delay of quiet DS1s from %0d to %0d bits", low, high));
  endfunction

  function automatic void report_state();
    for (int l = 0; l < LANES; l++) begin
      string line = $sformatf("DS3 %0d: %0d bytes, %0d M-frames, DS2 locked", l + 1, receiver[l].bytes,
                              receiver[l].mframes);
      foreach (receiver[l].ds2[n])
        line = {line, $sformatf(" %0d", receiver[l].ds2[n].locked)};
      note(line);
    end
    for (int t = 0; t < TRIBUTARIES; t += 9)
      note($sformatf("DS1 %0d: %0d bits, %0d ones in a row, %0d locks, %0d hits, source %0d bits", t,
                     tributary[t].bits, tributary[t].ones, tributary[t].locks, tributary[t].hits,
                     generator.source[t].mapped));
    for (int t = 0; t < TRIBUTARIES; t += 9)
      note($sformatf("reference VT %0d: state %0d pointer %0d fill %0d slips %0d", t, reference.vt[t].state,
                     reference.vt[t].active, reference.lane_of(t).fill(t % VT_PER_LANE),
                     reference.lane_of(t).slips[t % VT_PER_LANE]));
  endfunction

  function automatic void expect_ais(input int trib, input int least = 64);
    if (!tributary[trib].in_ais(least))
      fail($sformatf("DS1 %0d: expected AIS, %0d ones in a row of %0d bits", trib, tributary[trib].ones,
                     tributary[trib].bits));
  endfunction

  task automatic parity_errors(input int count, input int spacing);
    repeat (count) begin
      generator.bad_parity = 1;
      wait_cycles(spacing);
    end
  endtask

  // START-UP
  // Both resets rise first and then fall, because flops behind a closed clock gate take an asynchronous
  // reset only on its edge in simulation. They are released together, and the first APB access waits
  // for the sweep of the register file.
  task automatic power_up();
    bit [31:0] rdata;
    bit        error;
    int        waits;
    presetn = 1;
    wait_cycles(8);
    hold_core_reset = 1;
    presetn = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    wait_cycles(20);
    @(negedge pclk);
    presetn = 1;
    hold_core_reset = 0;
    if (loopback)
      return;
    apb_access(0, ID, 0, rdata, error, waits);
    if (rdata != 32'h4D13_0100 || error)
      fail($sformatf("ID reads 0x%08h", rdata));
    note($sformatf("first access after reset waited %0d pclk cycles", waits));
  endtask

  task automatic wait_loaded();
    bit [31:0] value;
    if (loopback)
      return;
    repeat (2000) begin
      apb_read(STATUS, value);
      if (value[1:0] == 2'b01)
        return;
    end
    fail($sformatf("STATUS stays 0x%08h after the replay", value));
  endtask

  function automatic void all_strict(bit value);
    foreach (tributary[t])
      tributary[t].strict = value;
  endfunction

  // RESETS OF ONE DOMAIN
  // An access outside the sweep waits for one register-file operation already started and then its own, eight
  // cycles at most. The limit allows twice that.
  localparam int APB_WAIT_LIMIT = 16;

  // Core reset alone, held for `length` clk cycles. rst_n falls on a falling clk edge that lies `phase` to
  // `phase` + 2.5 ns after a rising pclk edge, or on the next one for a negative phase. Returns at once;
  // core_reset_done rises with rst_n.
  task automatic start_core_reset(input real phase, input int length, input string label);
    core_reset_done = 0;
    fork
      begin
        automatic real   window = phase;
        automatic int    cycles = length;
        automatic string name = label;
        forever begin
          real next_fall;
          @(posedge clk);
          next_fall = $realtime + clk_period / 2.0 - pclk_rise;
          while (next_fall >= PCLK_NS)
            next_fall -= PCLK_NS;
          if (window < 0 || (next_fall >= window && next_fall < window + 2.5))
            break;
        end
        force_release_requests();
        hold_core_reset = 1;
        @(negedge clk);
        repeat (cycles) @(posedge clk);
        hold_core_reset = 0;
        wait (rst_n);
        note($sformatf("%s: rst_n low %0d cycles, from %.2f to %.2f ns after a rising pclk edge", name, cycles,
                       core_reset_phase[0], core_reset_phase[1]));
        core_reset_done = 1;
      end
    join_none
  endtask

  // Core reset alone while APB transfers run back to back, up to eight transfers past its release
  task automatic core_reset_with_traffic(input real phase, input int length, input string label);
    start_core_reset(phase, length, label);
    if (loopback)
      wait (core_reset_done);
    else
      apb_traffic(8);
  endtask

  // Transfers back to back, each setup phase straight after the last access cycle: IRQ_ENABLE written and read
  // back, ID, each VT_CFG and LANE_CFG in turn, and VT_CFG 9 written again with its value.
  // A round of six always ends whole, so IRQ_ENABLE is read back before it is cleared.
  task automatic apb_traffic(input int after_release);
    int left = after_release;
    @(negedge pclk);
    while (!core_reset_done || left > 0 || traffic_step % 6 != 0) begin
      bit        write = 0;
      string     kind;
      bit [11:0] address;
      bit [31:0] wdata = 0;
      bit [31:0] expected = 0;
      bit [3:0]  enable = 4'(traffic_step / 6 + 1);
      int        waits = 0;
      int        trib = (traffic_step / 6) % TRIBUTARIES;
      int        lane = (traffic_step / 6) % LANES;
      case (traffic_step % 6)
        0: begin
          write = 1;
          address = IRQ_ENABLE;
          wdata = 32'(enable);
        end
        1: begin
          address = IRQ_ENABLE;
          expected = 32'(enable);
        end
        2: begin
          address = ID;
          expected = 32'h4D13_0100;
        end
        3: begin
          address = vt_cfg(trib);
          expected = 32'(vt_enabled[trib]);
        end
        4: begin
          address = lane_cfg(lane);
          expected = 32'(lane_word[lane]);
        end
        default: begin
          write = 1;
          address = vt_cfg(9);
          wdata = 32'(vt_enabled[9]);
        end
      endcase
      kind = write ? "write" : "read";
      psel <= 1;
      penable <= 0;
      pwrite <= write;
      paddr <= address;
      pwdata <= wdata;
      @(negedge pclk);
      penable <= 1;
      forever begin
        @(posedge pclk);
        if (pready)
          break;
        if (++waits > APB_WAIT_LIMIT)
          fail($sformatf("APB %s 0x%03h during a core reset: pready low for %0d cycles", kind, address, waits));
      end
      if (waits == 0)
        fail($sformatf("APB %s 0x%03h: pready high in the first access cycle", kind, address));
      if (pslverr)
        fail($sformatf("APB %s 0x%03h during a core reset: pslverr", kind, address));
      if (!write && prdata != expected)
        fail($sformatf("APB read 0x%03h during a core reset: 0x%08h, expected 0x%08h", address, prdata, expected));
      if (waits > traffic_waits_max)
        traffic_waits_max = waits;
      transfers++;
      traffic_step++;
      if (core_reset_done)
        left--;
      @(negedge pclk);
    end
    psel <= 0;
    penable <= 0;
    apb_write(IRQ_ENABLE, 0);
  endtask

  // The sweep restores every word to its reset value and the replay takes it to the core
  function automatic void apb_reset_values();
    vt_enabled = '{default: 1};
    lane_word = '{default: 9'h001};
    foreach (receiver[l])
      receiver[l].expect_config(9'h001, now, now + CONFIG_GRACE);
    for (int t = 0; t < TRIBUTARIES; t++)
      reference.set_enable(t, 1, CONFIG_GRACE);
    foreach (reference.m23[l])
      reference.set_lane(l, 9'h001, 0, CONFIG_GRACE);
  endfunction

  task automatic poll_status(input bit loaded, output longint seen);
    bit [31:0] value;
    repeat (2000) begin
      apb_read(STATUS, value);
      if (value[0] == loaded) begin
        seen = now;
        return;
      end
    end
    fail($sformatf("STATUS stays 0x%08h, waiting for the shadow %s", value, loaded ? "loaded" : "unloaded"));
  endtask

  // Configuration belongs to the APB side, so every word reads back what was last written
  task automatic expect_config_words();
    if (loopback)
      return;
    for (int t = 0; t < TRIBUTARIES; t++)
      apb_expect(vt_cfg(t), 32'(vt_enabled[t]));
    for (int l = 0; l < LANES; l++)
      apb_expect(lane_cfg(l), 32'(lane_word[l]));
  endtask

  // Waits until DS3 1 and DS3 3 have sent their lane bits of M-frame 1 after a core reset, past the grace
  // for a lane word still on its way. DS3 1 shows X = 0 and DS3 3 its FEBE force.
  task automatic expect_lane_words();
    wait_mframes(0, 1);
    wait_mframes(2, 1);
    wait_cycles(8500);
  endtask

  // APB reset alone, asserted `offset` ns after a falling pclk edge and released as far after another. A read
  // attempted during the reset must see pready low throughout; `first_access` starts a read of VT_CFG 5 in the
  // first cycle after the release, which the sweep holds.
  task automatic apb_reset_pulse(input real offset, input int length, input bit first_access, input string label);
    real       fall_phase, rise_phase;
    bit [31:0] rdata;
    bit        error;
    int        waits = 0;
    @(negedge pclk);
    #(offset);
    presetn = 0;
    fall_phase = $realtime - clk_rise;
    psel <= 1;
    penable <= 0;
    pwrite <= 0;
    paddr <= ID;
    @(negedge pclk);
    penable <= 1;
    repeat (length) begin
      @(posedge pclk);
      if (pready)
        fail("pready high while presetn is low");
    end
    @(negedge pclk);
    psel <= 0;
    penable <= 0;
    #(offset);
    presetn = 1;
    rise_phase = $realtime - clk_rise;
    apb_released = now;
    apb_reset_values();
    note($sformatf("%s: presetn low %0d pclk cycles, from %.2f to %.2f ns after a rising clk edge", label,
                   length + 2, fall_phase, rise_phase));
    if (!first_access || loopback)
      return;
    psel <= 1;
    penable <= 0;
    pwrite <= 0;
    paddr <= vt_cfg(5);
    @(negedge pclk);
    penable <= 1;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      if (++waits > 2000)
        fail("the first access after an APB reset never completes");
    end
    rdata = prdata;
    error = pslverr;
    apb_swept = now;
    @(negedge pclk);
    psel <= 0;
    penable <= 0;
    note($sformatf("access in the first cycle after presetn rose waited %0d cycles", waits));
    if (waits < 200 || error || rdata != 1)
      fail($sformatf("first access after the APB reset: %0d wait cycles, pslverr %0b, VT_CFG 0x%08h", waits, error,
                     rdata));
  endtask

  // COUNTS AT THE END OF A RUN
  task automatic check_counts(input int ndf [TRIBUTARIES], input bit skip [TRIBUTARIES]);
    if (loopback)
      return;
    for (int t = 0; t < TRIBUTARIES; t++)
      if (!skip[t])
        expect_status(t, 0, 0, ndf[t], 0, generator.mapper[t].increments, generator.mapper[t].decrements);
  endtask

  // DS1s held to bit-exact carriage that carried clean
  function automatic int clean_count(longint least_bits);
    int count = 0;
    foreach (tributary[t])
      if (tributary[t].strict && tributary[t].clean(least_bits))
        count++;
    return count;
  endfunction

  // DS1s locked again that have carried at least `least_bits` since, with no hit after `marks`
  function automatic int recovered_count(input int marks [TRIBUTARIES], input longint least_bits);
    int count = 0;
    foreach (tributary[t])
      if (tributary[t].strict && tributary[t].locked && tributary[t].hits == marks[t] &&
          tributary[t].checked >= least_bits)
        count++;
    return count;
  endfunction

  function automatic int locked_count();
    int count = 0;
    foreach (tributary[t])
      if (tributary[t].locked)
        count++;
    return count;
  endfunction

  task automatic finish_run(input int clean, input int expected_clean);
    $display("FIGURE tributaries_clean %0d", clean);
    $display("FIGURE request_latency_max %0d", latency_max);
    $display("FIGURE cycles %0d", now);
    note($sformatf("strobes %0d %0d %0d, longest APB wait %0d", strobes[0], strobes[1], strobes[2], apb_waits_max));
    if (!loopback)
      note($sformatf("DS3 bytes equal to the reference model's %0d %0d %0d, DS1s left out of the comparison %0d",
                     compared[0], compared[1], compared[2], unchecked_count()));
    report_delays();
    if (clean != expected_clean)
      fail($sformatf("%0d DS1s carried clean, expected %0d", clean, expected_clean));
    if (latency_max != 2)
      fail($sformatf("request to strobe took up to %0d cycles", latency_max));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // TRAFFIC SET-UP
  function automatic void spread(real span);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      ds1_ppm[t] = -span + 2.0 * span * real'((t * 37) % TRIBUTARIES) / real'(TRIBUTARIES - 1);
      pointer[t] = (t * 7) % 25;
    end
  endfunction

  function automatic void build();
    int depth;
    generator = new(ds1_ppm, pointer);
    foreach (receiver[l]) begin
      receiver[l] = new(l);
      requester[l] = new(l, ds3_ppm[l]);
    end
    foreach (tributary[t]) begin
      tributary[t] = new(t, generator.source[t]);
      tributary[t].mapper = generator.mapper[t];
      receiver[t / VT_PER_LANE].ds2[(t % VT_PER_LANE) / 4].tributary[t % 4] = tributary[t];
      vt_enabled[t] = 1;
    end
    reference = new();
    if ($value$plusargs("bitbuf_depth=%d", depth))
      reference.set_depth(depth);
  endfunction

  function automatic void acquire_all(int except = -1);
    foreach (generator.mapper[t])
      if (t != except)
        generator.mapper[t].schedule(SF_NDF, pointer[t]);
  endfunction

  // Waits for V2 of short superframe n on DS3 3's STS-1
  task automatic wait_after_short_v2(input int n);
    while (generator.superframes[2] < n + 1)
      @(posedge clk);
    wait_cycles(1890 + 400);
  endtask

  // Counts arrive through the event FIFO, so a read is repeated for a while until it matches
  task automatic expect_status_soon(input int trib, input int lop, input int ais, input int ndf, input int slip,
                                    input int inc, input int dec);
    bit [31:0] lo, hi;
    repeat (12) begin
      read_status(trib, lo, hi);
      if ((lop < 0 || lo[0] == lop) && (ais < 0 || lo[1] == ais) && (ndf < 0 || lo[15:8] == ndf) &&
          (slip < 0 || lo[31:16] == slip) && (inc < 0 || hi[15:0] == inc) && (dec < 0 || hi[31:16] == dec))
        return;
      wait_cycles(200);
    end
    expect_status(trib, lop, ais, ndf, slip, inc, dec);
  endtask

  // TESTS
  // Sustained STS-3 on standard frames: every DS1 at its own offset within 130 ppm, all three DS3 ports at the DS3
  // rate, one wrong C-bit copy in every VC-11 frame of every third VT, and LANE_CFG overhead on each DS3, which
  // needs 15 M-frames to show every FEAC code bit. It is also the pointer run on frames as a line sends them. Most
  // VTs start with an NDF in superframe 0. The VTs of `justified` first see their pointer three times, as from a
  // line that has been up for a while, and take one pointer action in superframe 3, since a line leaves three
  // superframes without one between two actions. They include the stuffing corner (DS1s at +130 ppm, decrements
  // on the -20 ppm port) and the wraps from 103 and from 0.
  task automatic test_workload();
    bit skip [TRIBUTARIES] = '{default: 0};
    bit none [TRIBUTARIES] = '{default: 0};
    int ndf [TRIBUTARIES];
    longint justified_out;
    int justified [int] = '{2: SF_DECREMENT, 5: SF_DECREMENT, 9: SF_NDF, 33: SF_INCREMENT, 34: SF_DECREMENT,
                            40: SF_INCREMENT, 47: SF_NDF, 61: SF_NDF, 66: SF_INCREMENT, 70: SF_DECREMENT};
    cycle_limit = 320000;
    spread(130.0);
    for (int t = 0; t < 7; t++)
      ds1_ppm[t] = 130.0;
    pointer[33] = 103;
    pointer[34] = 0;
    build();
    foreach (generator.mapper[t]) begin
      generator.mapper[t].dither = t % 3 == 1;
      generator.mapper[t].corrupt = t % 3 == 2;
    end
    requester[1].jitter = 1;
    foreach (generator.mapper[t]) begin
      vt_mapper mapper = generator.mapper[t];
      if (!justified.exists(t)) begin
        mapper.schedule(SF_NDF, pointer[t]);
        tributary[t].check_start = 1;
        continue;
      end
      repeat (3) mapper.schedule(SF_NORMAL);
      mapper.schedule(sf_action_e'(justified[t]), (pointer[t] + 52 + t) % VC11_BYTES);
      skip[t] = 1;
      tributary[t].check_start = 1;
      fork
        automatic int trib = t;
        mark_acceptance(trib, 2);
      join_none
    end

    // VT 77 takes increments in superframes 1 and 2, closer than a line allows, because the slice does not
    // police the spacing
    generator.mapper[77].schedule(SF_INCREMENT);
    generator.mapper[77].schedule(SF_INCREMENT);

    // VTs started by an NDF take a step in superframe 1 and the opposite step in superframe 2, an increment first
    // on even VTs and a decrement first on odd ones, and one in eight stays quiet for the delay check. A lost or
    // doubled pending flag, or a missed write-back of the desynchronizer, then changes the stuff decisions of the
    // DS1s that reach the centre within the run. A DS1 is stuffed in every M-frame for 7 to 21 M-frames after its
    // start, so the flags of one that gets there late show nothing here.
    foreach (generator.mapper[t])
      if (t != 77 && t % 8 != 7 && !justified.exists(t)) begin
        generator.mapper[t].schedule(t % 2 ? SF_DECREMENT : SF_INCREMENT);
        generator.mapper[t].schedule(t % 2 ? SF_INCREMENT : SF_DECREMENT);
      end
    ready = 1;
    power_up();
    set_lane(0, {1'b0, 6'b101101, 1'b1, 1'b0});
    set_lane(1, {1'b1, 6'b000000, 1'b0, 1'b1});
    set_lane(2, {1'b1, 6'b010010, 1'b1, 1'b0});
    wait_loaded();
    wait_locked(skip, 100000);
    note("DS1s started by an NDF locked");
    wait_locked(none, 150000);
    note("DS1s started by three equal pointers locked");

    // Counts of the pointer actions, then the data behind them
    wait_after_v3(3);
    justified_out = now;
    if (!loopback)
      foreach (justified[t])
        expect_status_soon(t, 0, 0, generator.mapper[t].ndfs, 0, generator.mapper[t].increments,
                           generator.mapper[t].decrements);
    for (int l = 0; l < LANES; l++)
      wait_mframes(l, 15);
    if (!loopback) begin
      apb_expect(lane_cfg(0), 32'h0B6);
      apb_expect(lane_cfg(1), 32'h101);
      apb_expect(lane_cfg(2), 32'h14A);
      apb_expect(PARITY_COUNT, 0);
      apb_expect(STATUS, 1);
    end

    // A DS1 spends at most 176 bits in the slice (a fill of 160, a pointer step and a byte in flight), 15,500
    // cycles, so the bits behind the justifications have all left it by then
    wait_until(justified_out + 20000);
    foreach (ndf[t])
      ndf[t] = generator.mapper[t].ndfs;
    check_counts(ndf, none);
    finish_run(clean_count(800), TRIBUTARIES);
  endtask

  // A pointer taken from three equal values applies from the byte after the third V2, as one taken with an NDF,
  // so the checker looks for the first data bit there
  task automatic mark_acceptance(input int trib, input int superframe);
    vt_mapper mapper = generator.mapper[trib];
    while (mapper.superframes < superframe + 1)
      @(posedge clk);
    wait_v2(trib);
    mapper.accepted_bit = mapper.source.mapped;
  endtask

  // POINTER RULES
  // VTs 56 to 72 each play one sequence of the pointer rules; every other VT walks through the AIS, candidate and
  // LOP counts with its alarms read back at each boundary. The sequences are added to each VT's plan, take 17
  // superframes, and need short superframes with the V2s of all 84 VTs in one row. The checks start from the
  // superframe `base` in which the sequences begin.
  function automatic void plan_pointer_rules(input bit walker [TRIBUTARIES]);

    // Walk: NDF; two AIS pairs; a third; three candidates; an increment and a decrement on the new
    // pointer; seven invalid pairs; an eighth
    foreach (walker[t])
      if (walker[t]) begin
        vt_mapper mapper = generator.mapper[t];
        int first = (t * 37) % 104;
        mapper.schedule(SF_NDF, first);
        repeat (3) mapper.schedule(SF_AIS);
        mapper.schedule(SF_NEW_POINTER, (first + 52) % 104);
        repeat (2) mapper.schedule(SF_NORMAL);
        mapper.schedule(SF_INCREMENT);
        mapper.schedule(SF_DECREMENT);
        for (int k = 0; k < 8; k++)
          mapper.schedule(k % 2 ? SF_BAD_NDF : SF_BAD_SIZE);
      end

    // 56: three equal pointers from LOP, no NDF
    // 57, 58: three increments, three decrements back to back
    generator.mapper[57].schedule(SF_NDF, 7);
    repeat (3) generator.mapper[57].schedule(SF_INCREMENT);
    generator.mapper[58].schedule(SF_NDF, 9);
    repeat (3) generator.mapper[58].schedule(SF_DECREMENT);

    // 59, 60: decrement from 0 and increment from 103 wrap
    generator.mapper[59].schedule(SF_NDF, 0);
    generator.mapper[59].schedule(SF_DECREMENT);
    generator.mapper[59].schedule(SF_INCREMENT);
    generator.mapper[60].schedule(SF_NDF, 103);
    generator.mapper[60].schedule(SF_INCREMENT);
    generator.mapper[60].schedule(SF_DECREMENT);

    // 61: eight invalid pointers give LOP-V, NDF recovers; 62: seven and a good one do not
    generator.mapper[61].schedule(SF_NDF, 11);
    for (int k = 0; k < 8; k++)
      generator.mapper[61].schedule(k % 2 ? SF_BAD_NDF : SF_BAD_SIZE);
    generator.mapper[61].schedule(SF_NDF, 12);
    generator.mapper[62].schedule(SF_NDF, 13);
    for (int k = 0; k < 7; k++)
      generator.mapper[62].schedule(k % 2 ? SF_BAD_SIZE : SF_BAD_NDF);
    generator.mapper[62].schedule(SF_NORMAL);
    repeat (2) generator.mapper[62].schedule(SF_BAD_SIZE);

    // 63: three all-ones pairs give AIS-V, NDF recovers; 64: two do not
    generator.mapper[63].schedule(SF_NDF, 14);
    generator.mapper[63].schedule(SF_NORMAL);
    repeat (4) generator.mapper[63].schedule(SF_AIS);
    generator.mapper[63].schedule(SF_NDF, 15);
    generator.mapper[64].schedule(SF_NDF, 16);
    repeat (2) generator.mapper[64].schedule(SF_AIS);
    generator.mapper[64].schedule(SF_NORMAL);

    // 65: NDF and I or D bits decoded by majority
    generator.mapper[65].ndf_errors = 1;
    generator.mapper[65].partial_id = 1;
    generator.mapper[65].schedule(SF_NDF, 17);
    generator.mapper[65].schedule(SF_INCREMENT);
    generator.mapper[65].schedule(SF_DECREMENT);
    generator.mapper[65].schedule(SF_INCREMENT);

    // 66: a new pointer three times is taken without NDF; 67: a broken run of candidates restarts
    generator.mapper[66].schedule(SF_NDF, 10);
    generator.mapper[66].schedule(SF_NEW_POINTER, 20);
    generator.mapper[66].schedule(SF_NORMAL);
    generator.mapper[66].schedule(SF_NORMAL);
    generator.mapper[66].schedule(SF_INCREMENT);
    generator.mapper[67].schedule(SF_NDF, 10);
    generator.mapper[67].schedule(SF_NEW_POINTER, 20);
    generator.mapper[67].schedule(SF_NEW_POINTER, 30);
    generator.mapper[67].schedule(SF_NORMAL);
    generator.mapper[67].schedule(SF_NORMAL);
    generator.mapper[67].schedule(SF_INCREMENT);

    // 68: NDF in NORM; 71: AIS-V straight from LOP; 72: LOP from reset throughout
    generator.mapper[68].schedule(SF_NDF, 18);
    generator.mapper[68].schedule(SF_NORMAL);
    generator.mapper[68].schedule(SF_NDF, 50);
    generator.mapper[68].schedule(SF_DECREMENT);
    repeat (5) generator.mapper[71].schedule(SF_AIS);
    generator.mapper[71].schedule(SF_NDF, 19);
    repeat (17) generator.mapper[72].schedule(SF_BAD_SIZE);
  endfunction

  task automatic check_pointer_rules(input bit walker [TRIBUTARIES], input int base);
    if (!loopback) begin
      apb_write(IRQ_ENABLE, 32'h2);
      expect_alarm(72, 1, 0);
    end

    wait_after_short_v2(base + 2);
    walker_alarms(walker, 0, 0, "two AIS pairs");
    wait_after_short_v2(base + 3);
    walker_alarms(walker, 0, 1, "three AIS pairs");

    wait_after_short_v2(base + 4);
    if (!loopback) begin
      expect_status_soon(63, 0, 1, 1, 0, 0, 0);
      expect_status_soon(71, 0, 1, 0, 0, 0, 0);
      expect_status(64, 0, 0, 1, 0, 0, 0);
      expect_status(56, 0, 0, 0, 0, 0, 0);
      expect_status(57, 0, 0, 1, 0, 3, 0);
      expect_status(58, 0, 0, 1, 0, 0, 3);
      apb_expect(IRQ_STATUS, 32'h2, 32'h2);
      if (!irq)
        fail("irq low with a pointer event enabled");
      apb_write(IRQ_ENABLE, 32'h1);
      apb_write(IRQ_STATUS, 32'h3);
      repeat (2) @(posedge pclk);
      if (irq)
        fail("irq high after W1C");
    end

    wait_after_short_v2(base + 5);
    walker_alarms(walker, 0, 1, "two candidates");
    wait_after_short_v2(base + 6);
    walker_alarms(walker, 0, 0, "three candidates");

    wait_after_short_v2(base + 8);
    if (!loopback) begin
      expect_status_soon(61, 1, 0, 1, 0, 0, 0);
      expect_status(62, 0, 0, 1, 0, 0, 0);
      apb_expect(IRQ_STATUS, 32'h1, 32'h1);
      if (!irq)
        fail("irq low with an alarm change enabled");
      apb_write(IRQ_ENABLE, 32'h0);
      repeat (2) @(posedge pclk);
      if (irq)
        fail("irq high with every enable clear");
    end

    wait_after_short_v2(base + 15);
    walker_alarms(walker, 0, 0, "seven invalid pairs");
    wait_after_short_v2(base + 16);
    walker_alarms(walker, 1, 0, "eight invalid pairs");

    // Counts once every sequence has ended
    if (!loopback) begin
      expect_status(61, 0, 0, 2, 0, 0, 0);
      expect_status(62, 0, 0, 1, 0, 0, 0);
      expect_status(63, 0, 0, 2, 0, 0, 0);
      expect_status(64, 0, 0, 1, 0, 0, 0);
      expect_status(65, 0, 0, 1, 0, 2, 1);
      expect_status(59, 0, 0, 1, 0, 1, 1);
      expect_status(60, 0, 0, 1, 0, 1, 1);
      expect_status(66, 0, 0, 1, 0, 1, 0);
      expect_status(67, 0, 0, 1, 0, 1, 0);
      expect_status(68, 0, 0, 2, 0, 0, 1);
      expect_status(71, 0, 0, 1, 0, 0, 0);
      expect_status(72, 1, 0, 0, 0, 0, 0);
      foreach (walker[t])
        if (walker[t])
          expect_status(t, 1, 0, 1, 0, 1, 1);
    end
  endtask

  // Alarm bits of the walking VTs, read once the events of the row of V2s have reached the register file
  task automatic walker_alarms(input bit walker [TRIBUTARIES], input bit lop, input bit ais, input string after);
    bit [31:0] lo;
    if (loopback)
      return;
    wait_cycles(1500);
    foreach (walker[t])
      if (walker[t]) begin
        int tries = 0;
        forever begin
          apb_read(vt_stat_lo(t), lo);
          if (lo[1:0] == {ais, lop})
            break;
          if (++tries == 4)
            fail($sformatf("tributary %0d: LOP-V %0b AIS-V %0b after %s, expected %0b %0b", t, lo[0], lo[1], after,
                           lop, ais));
          wait_cycles(100);
        end
      end
  endtask

  // Elastic-store slips: DS3 3 stops requesting until its DS1 stores overflow, then recovers.
  task automatic test_slip();
    bit skip [TRIBUTARIES] = '{default: 0};
    bit none [TRIBUTARIES] = '{default: 0};
    int ndf [TRIBUTARIES] = '{default: 1};
    bit [31:0] lo, hi;
    int mark [TRIBUTARIES];
    cycle_limit = 130000;
    spread(50.0);
    build();
    acquire_all();
    ready = 1;
    power_up();
    wait_loaded();
    wait_locked(skip, 100000);
    if (!loopback)
      apb_write(IRQ_STATUS, 32'hF);
    for (int t = 56; t < TRIBUTARIES; t++) begin
      tributary[t].strict = 0;
      skip[t] = 1;
    end
    note("DS3 3 stops requesting");
    requester[2].enabled = 0;
    wait_cycles(16000);
    requester[2].enabled = 1;
    note("DS3 3 requests again");
    wait_cycles(16000);
    wait_locked(none, 20000);
    if (!loopback) begin
      apb_expect(IRQ_STATUS, 32'h4, 32'h4);
      for (int t = 56; t < TRIBUTARIES; t++) begin
        read_status(t, lo, hi);
        if (lo[31:16] == 0)
          fail($sformatf("tributary %0d: no slip counted while its DS3 stood still", t));
      end
      for (int t = 56; t < TRIBUTARIES; t++)
        apb_write(vt_stat_lo(t), 0);
      for (int t = 56; t < TRIBUTARIES; t++)
        expect_status(t, 0, 0, 0, 0, 0, 0);
    end
    foreach (tributary[t])
      mark[t] = tributary[t].hits;
    wait_cycles(20000);
    for (int t = 56; t < TRIBUTARIES; t++) begin
      if (!tributary[t].locked || tributary[t].hits != mark[t])
        fail($sformatf("DS1 %0d: not clean after the DS3 resumed", t));
      if (!loopback)
        expect_status(t, 0, 0, 0, 0, 0, 0);
    end
    check_counts(ndf, skip);
    finish_run(clean_count(400), 56);
  endtask

  // Core resets alone at several phases against pclk, most with APB transfers running back to back: one in the
  // middle of the acquisition events, one at once after a replay's last word, a two-cycle pulse at once after
  // another replay's last word, and one half-way through a replay, followed by VT_CFG writes during the replay.
  // The three STS-1s share one J1 offset, so the V2s of all 84 VTs follow each other and their events queue up.
  // Every DS1 recovers with the NDFs of superframe 1, and a lost configuration word would keep its DS1 in AIS.
  task automatic test_reset_core();
    bit skip [TRIBUTARIES] = '{default: 0};
    bit [31:0] lo, hi;
    longint level_seen, loaded_seen, replay;
    int marks [TRIBUTARIES];
    cycle_limit = 130000;
    spread(80.0);
    build();
    generator.j1_offset = '{30, 30, 30};
    acquire_all();
    acquire_all();
    ready = 1;
    power_up();
    set_vt(7, 0);
    set_lane(0, 9'h000);
    set_lane(2, 9'h101);
    wait_loaded();

    // Reset in the middle of the NDF events; the replay is timed from the level showing in STATUS
    parity_errors(2, 100);
    wait_v2(41);
    all_strict(0);
    start_core_reset(2.0, 40, "core reset");
    if (loopback)
      wait (core_reset_done);
    else begin
      poll_status(0, level_seen);
      poll_status(1, loaded_seen);
      replay = loaded_seen - level_seen;
      note($sformatf("core reset: the shadow was loaded again %0d cycles after the level showed", replay));

      // At once after the last word, then a check that every lane word arrived
      core_reset_with_traffic(-1, 30, "core reset after the last replayed word");
      poll_status(1, loaded_seen);
      expect_config_words();
    end
    expect_lane_words();

    // Two cycles, shorter than a pclk period, at once after the last word of another replay
    core_reset_with_traffic(7.0, 20, "core reset");
    if (!loopback)
      poll_status(1, loaded_seen);
    core_reset_with_traffic(-1, 2, "core reset of two cycles after the last replayed word");
    wait_loaded();
    expect_config_words();

    // Half-way through a replay, with two VT_CFG writes during the replay that follows
    start_core_reset(12.0, 40, "core reset");
    if (!loopback) begin
      poll_status(0, level_seen);
      wait_until(level_seen + replay / 2);
    end
    wait (core_reset_done);
    core_reset_with_traffic(-1, 30, "core reset half-way through the replay");
    set_vt(7, 1);
    set_vt(9, 0);
    wait_loaded();
    expect_config_words();
    if (!loopback)
      for (int t = 0; t < TRIBUTARIES; t += 13)
        expect_alarm(t, 1, 0);
    expect_lane_words();

    // Pointers again in superframe 1, then every DS1 but the disabled one carries clean
    skip[9] = 1;
    wait_locked(skip, 100000);
    foreach (tributary[t]) begin
      tributary[t].strict = !skip[t];
      marks[t] = tributary[t].hits;
    end
    wait_cycles(5000);
    expect_ais(9, 200);
    if (!loopback) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        read_status(t, lo, hi);
        if (lo[1:0] != 0 || hi != 0 || lo[31:16] != 0 || lo[15:8] == 0 || lo[15:8] > 2)
          fail($sformatf("tributary %0d: status 0x%08h_%08h after the core reset", t, hi, lo));
      end
      apb_expect(STATUS, 1);
    end
    note($sformatf("longest wait of an APB transfer during a core reset %0d cycles, %0d transfers", traffic_waits_max,
                   transfers));
    finish_run(recovered_count(marks, 40), TRIBUTARIES - 1);
  endtask

  // APB reset alone in the middle of the acquisition events: the DS1s lock without another pointer,
  // the sweep holds the first access, and the alarm bits read back.
  task automatic test_reset_apb();
    bit skip [TRIBUTARIES] = '{default: 0};
    bit [31:0] rdata, lo, hi;
    bit error;
    int waits;
    cycle_limit = 100000;
    spread(100.0);
    build();
    generator.j1_offset = '{30, 30, 30};
    acquire_all(12);
    repeat (20) generator.mapper[12].schedule(SF_BAD_SIZE);
    ready = 1;
    power_up();
    set_vt(5, 0);
    set_vt(44, 0);
    set_vt(44, 1);
    wait_loaded();
    tributary[5].strict = 0;

    // Reset in the middle of the NDF events
    parity_errors(2, 100);
    wait_v2(41);
    @(negedge pclk);
    presetn = 0;
    note("APB reset");
    repeat (10) @(negedge pclk);
    presetn = 1;
    apb_reset_values();
    if (!loopback) begin
      psel <= 1;
      penable <= 0;
      pwrite <= 0;
      paddr <= vt_cfg(5);
      @(negedge pclk);
      penable <= 1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (pready)
          break;
        waits++;
        if (waits > 2000)
          fail("the first access after the APB reset never completes");
      end
      rdata = prdata;
      error = pslverr;
      @(negedge pclk);
      psel <= 0;
      penable <= 0;
      note($sformatf("access in the first cycle after presetn rose waited %0d cycles", waits));
      if (waits < 200 || error || rdata != 1)
        fail($sformatf("first access after the APB reset: %0d wait cycles, pslverr %0b, VT_CFG 0x%08h",
                       waits, error, rdata));
      apb_expect(PARITY_COUNT, 0);
      apb_expect(IRQ_ENABLE, 0);
      apb_expect(lane_cfg(0), 1);
      expect_alarm(12, 1, 0);
      wait_loaded();
    end
    skip[12] = 1;
    wait_locked(skip, 80000);
    wait_cycles(10000);

    // More APB resets alone at several phases against clk while every DS1 runs, one during the sweep of the
    // one before. The strict DS1 checks and the DS3 port checks go on throughout.
    apb_reset_pulse(0.0, 1, 1, "APB reset");
    wait_cycles(2000);
    apb_reset_pulse(3.1, 4, 0, "APB reset");
    repeat (100) @(posedge pclk);
    apb_reset_pulse(6.7, 2, 1, "APB reset during the sweep");
    wait_cycles(2000);
    apb_reset_pulse(8.9, 12, 1, "APB reset");
    wait_loaded();
    wait_cycles(3000);
    if (!loopback)
      for (int t = 0; t < TRIBUTARIES; t++) begin
        read_status(t, lo, hi);
        if (lo[1:0] != {1'b0, t == 12} || lo[15:8] > 1 || lo[31:16] != 0 || hi != 0)
          fail($sformatf("tributary %0d: status 0x%08h_%08h after the APB reset", t, hi, lo));
      end
    finish_run(clean_count(100), TRIBUTARIES - 2);
  endtask

  // Register map, slave errors, W1C, interrupt, and clears meeting an event on the same VT. DS3 3's
  // STS-1 runs short superframes, so its VTs give a pointer event every 7,560 cycles.
  task automatic test_regs();
    bit skip [TRIBUTARIES] = '{default: 0};
    bit [11:0] unmapped [8] = '{12'h014, 12'h03C, 12'h04C, 12'h3FC, 12'h550, 12'h7FC, 12'hAA0, 12'hFFC};
    bit [31:0] lo, hi, value;
    longint due [TRIBUTARIES];
    int start = 0;
    int crossing = -1;
    int late;
    int outcome [2];
    cycle_limit = 130000;
    spread(30.0);
    build();
    generator.short_frames[2] = 1;
    acquire_all(80);
    repeat (60) generator.mapper[80].schedule(SF_BAD_SIZE);
    for (int t = 56; t < TRIBUTARIES; t++) begin
      generator.mapper[t].short_frames = 1;
      tributary[t].strict = 0;
      if (t != 80)
        repeat (3) begin
          generator.mapper[t].schedule(SF_INCREMENT);
          generator.mapper[t].schedule(SF_DECREMENT);
          generator.mapper[t].schedule(SF_NORMAL);
        end
    end
    ready = 1;
    power_up();
    if (loopback)
      fail("the register test needs the design");

    // Map and reset values
    apb_expect(ID + 2, 32'h4D13_0100);
    apb_expect(IRQ_ENABLE, 0);
    apb_expect(PARITY_COUNT, 0);
    for (int l = 0; l < LANES; l++)
      apb_expect(lane_cfg(l), 1);
    for (int t = 0; t < TRIBUTARIES; t += 7)
      apb_expect(vt_cfg(t), 1);
    wait_loaded();

    // Slave errors, and reads of unmapped words return 0
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], value, 1);
      if (value != 0)
        fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[k], value));
      apb_write(unmapped[k], '1, 1);
    end
    apb_write(ID, 0, 1);
    apb_write(STATUS, 0, 1);
    apb_expect(ID, 32'h4D13_0100);

    // Read and write
    apb_write(IRQ_ENABLE, 32'h5);
    apb_expect(IRQ_ENABLE, 32'h5, 32'hF);
    apb_write(IRQ_ENABLE, 32'hA);
    apb_expect(IRQ_ENABLE, 32'hA, 32'hF);
    apb_write(IRQ_ENABLE, 0);
    set_lane(1, 9'h1AB);
    apb_expect(lane_cfg(1), 32'h1AB, 32'h1FF);
    set_lane(1, 9'h001);
    apb_write(vt_cfg(30), 0);
    apb_expect(vt_cfg(30), 0, 32'h1);
    apb_write(vt_cfg(30), 1);
    apb_expect(vt_cfg(30), 1, 32'h1);
    apb_expect(lane_cfg(0), 1, 32'h1FF);
    for (int t = 56; t < TRIBUTARIES; t++)
      set_vt(t, 0);

    // Parity errors, their counter and interrupt
    note("register map checked");
    apb_write(IRQ_STATUS, 32'hF);
    apb_write(IRQ_ENABLE, 32'h8);
    parity_errors(5, 1500);
    apb_expect(PARITY_COUNT, 5);
    apb_expect(IRQ_STATUS, 32'h8, 32'h8);
    if (!irq)
      fail("irq low with a parity error enabled");
    apb_write(IRQ_ENABLE, 32'h0);
    repeat (2) @(posedge pclk);
    if (irq)
      fail("irq high with its enable clear");
    apb_write(IRQ_ENABLE, 32'h8);
    repeat (2) @(posedge pclk);
    if (!irq)
      fail("irq low again with the enable set");
    apb_write(IRQ_STATUS, 32'h8);
    apb_expect(IRQ_STATUS, 0, 32'h8);
    repeat (2) @(posedge pclk);
    if (irq)
      fail("irq high after W1C");
    apb_write(PARITY_COUNT, 32'h1234);
    apb_expect(PARITY_COUNT, 0);

    // A clear keeps the alarm bits
    expect_status(80, 1, 0, 0, 0, 0, 0);
    apb_write(vt_stat_lo(80) + 4, 0);
    expect_status(80, 1, 0, 0, 0, 0, 0);

    // Three rounds of clears, each swept across the events of one short superframe, one VT at a time.
    // The VTs of DS3 3 are disabled, since their short superframes cannot keep a store filled. The first
    // round steps the clear 190 cycles a VT to find where the event overtakes it, and the next two step
    // it 7 cycles a VT across that point, so some clears meet their event in adjacent cycles.
    for (int round = 0; round < 3; round++) begin
      int previous = 3 * round + 1;
      int step = round == 0 ? 190 : 7;
      wait_after_short_v2(previous);
      note($sformatf("clears across short superframe %0d from %0d cycles after V2", previous + 1, start));
      for (int t = 56; t < TRIBUTARIES; t++)
        if (t != 80)
          expect_status_soon(t, 0, 0, -1, 0, -1, -1);
      foreach (due[t])
        due[t] = generator.mapper[t].v2_cycle + 4 * 1890 + start + step * (t - 56) + 3 * round;
      for (int t = 56; t < TRIBUTARIES; t++)
        if (t != 80) begin
          wait_until(due[t] - 8);
          if (now > due[t] + 30)
            late++;
          apb_write(vt_stat_lo(t), 0);
        end
      wait_after_short_v2(previous + 2);
      for (int t = 56; t < TRIBUTARIES; t++)
        if (t != 80) begin
          read_status(t, lo, hi);
          if (lo != 0 || hi[15:0] != 0 || hi[31:16] > 1)
            fail($sformatf("tributary %0d: status 0x%08h_%08h after a clear met its decrement", t, hi, lo));
          outcome[hi[31:16]]++;
          if (round == 0 && hi[31:16] == 0 && crossing < 0)
            crossing = t;
        end
      if (round == 0)
        start = crossing < 0 ? 0 : crossing == 56 ? 0 : 190 * (crossing - 57);
    end
    note($sformatf("clears ahead of the event %0d, behind it %0d, issued late %0d", outcome[1], outcome[0], late));
    for (int t = 56; t < TRIBUTARIES; t++)
      skip[t] = 1;
    wait_locked(skip, 60000);
    finish_run(clean_count(100), 56);
  endtask

  // DS1 AIS rate and pointer rules. Every VT is disabled, so every DS1 is out of service throughout, and the three
  // DS3 ports take a byte every eight cycles to pass the 41 M12 frames of the stuffing pattern and two more
  // quickly. The STS-1s run short superframes with one J1 offset, so the V2s of all 84 VTs fall in one row. The
  // VTs play the pointer rules in superframes 1 to 17. The alarm path is driven next: every VT enters AIS-V while
  // the register file sweeps after an APB reset, recovers in the same superframe as the others and takes one
  // justification, and at the end enters AIS-V again, which ends during a core reset.
  task automatic test_ais_rate();
    localparam int SHORT_SF_CYCLES = 4 * ROW_BYTES * SLOT_CYCLES;
    localparam int ALARMS = 18;   // the alarm sequence runs from superframe ALARMS + 1
    bit walker [TRIBUTARIES];
    longint first, last;
    int sf;
    cycle_limit = 450000;
    spread(0.0);
    build();

    // J1 sits on the last SPE byte of each row and traffic starts on the last row of a frame, so after the
    // first C1 the first SPE byte of every STS-1 is a V1 marker. The receiver must not take it for J1, which
    // would leave its column count one byte late for good and deliver no VT byte. It finds J1 at the end of
    // that row instead, and the demapper misses superframe 0.
    generator.j1_offset = '{SPE_BYTES - 1, SPE_BYTES - 1, SPE_BYTES - 1};
    generator.byte_index = FRAME_BYTES - ROW_BYTES;
    generator.short_frames = '{1, 1, 1};

    // Pointer rules from superframe 1, the first the demapper sees
    foreach (generator.mapper[t]) begin
      generator.mapper[t].short_frames = 1;
      generator.mapper[t].schedule(SF_NORMAL);
      walker[t] = t < 56 || t == 69 || t == 70 || t > 72;
    end
    plan_pointer_rules(walker);

    // Even VTs take an increment and odd VTs a decrement in superframe ALARMS + 10, so that the words backed up
    // in the event FIFO, which the collector fills in VT order, differ from their neighbours.
    foreach (generator.mapper[t]) begin
      vt_mapper mapper = generator.mapper[t];
      while (mapper.plan.size() < ALARMS + 1)
        mapper.schedule(SF_NORMAL);
      mapper.schedule(SF_NDF, pointer[t]);
      repeat (2) mapper.schedule(SF_NORMAL);
      repeat (4) mapper.schedule(SF_AIS);
      mapper.schedule(SF_NDF, pointer[t]);
      mapper.schedule(SF_NORMAL);
      mapper.schedule(t % 2 ? SF_DECREMENT : SF_INCREMENT);
      tributary[t].strict = 0;
      tributary[t].out_of_service = 1;
    end
    foreach (receiver[l]) begin
      requester[l].full_rate();
      foreach (receiver[l].ds2[n])
        receiver[l].ds2[n].ais_pattern = 1;
    end
    ready = 1;
    power_up();
    for (int t = 0; t < TRIBUTARIES; t++)
      set_vt(t, 0);
    wait_loaded();
    check_pointer_rules(walker, 1);

    // Every VT is in NORM after the NDF that starts the alarm sequence, whatever state the rules left it in
    wait_after_short_v2(ALARMS + 1);
    if (!loopback)
      for (int t = 0; t < TRIBUTARIES; t++)
        expect_alarm(t, 0, 0);

    // APB reset released 50 cycles ahead of the row of V2s in which every VT enters AIS-V, so that their alarm
    // changes meet the sweep, which drains nothing
    wait_after_short_v2(ALARMS + 5);
    first = generator.mapper[0].v2_cycle;
    last = first;
    foreach (generator.mapper[t]) begin
      if (generator.mapper[t].v2_cycle < first) first = generator.mapper[t].v2_cycle;
      if (generator.mapper[t].v2_cycle > last) last = generator.mapper[t].v2_cycle;
    end
    first += SHORT_SF_CYCLES;
    last += SHORT_SF_CYCLES;
    wait_until(first - 50 - 30);
    apb_reset_pulse(0.0, 8, 1, "APB reset");
    if (!loopback) begin
      note($sformatf("V2s of AIS-V entry from %0d to %0d cycles after presetn rose, sweep over after %0d",
                     first - apb_released, last - apb_released, apb_swept - apb_released));
      if (first < apb_released + 20 || apb_swept < last + 20)
        fail("the V2s of the AIS-V entry missed the sweep");
    end
    for (int t = 0; t < TRIBUTARIES; t++)
      set_vt(t, 0);
    if (!loopback) begin
      for (int t = 0; t < TRIBUTARIES; t++)
        expect_alarm(t, 0, 1, 1);
      note($sformatf("AIS-V of every VT read back %0d cycles after the sweep", now - apb_swept));
    end

    // Recovery of all 84 with NDFs in superframe ALARMS + 8, a justification of all 84 two superframes later
    wait_after_short_v2(ALARMS + 8);
    if (!loopback)
      for (int t = 0; t < TRIBUTARIES; t++)
        expect_alarm(t, 0, 0);
    wait_after_short_v2(ALARMS + 11);
    if (!loopback)
      for (int t = 0; t < TRIBUTARIES; t++)
        expect_status_soon(t, 0, 0, 1, 0, t % 2 ? 0 : 1, t % 2);

    // AIS-V again as frame 42 nears, so that the stuff decisions of frame 41, which starts the pattern again,
    // and of frame 42 are checked. A core reset starts at a row of V1s of the last AIS superframe and holds
    // over the next row, whose V1s carry NDFs, so AIS ends while the core is in reset.
    while (pattern_frames_done() < AIS_PERIOD - 3)
      wait_cycles(1000);
    wait_v1_row();
    sf = generator.superframes[2];
    foreach (generator.mapper[t])
      repeat (10) generator.mapper[t].schedule(SF_AIS);
    wait_after_short_v2(sf + 2);
    if (!loopback)
      for (int t = 0; t < TRIBUTARIES; t++)
        expect_alarm(t, 0, 1);
    while (pattern_frames_done() < AIS_PERIOD + 2)
      wait_cycles(1000);
    wait_v1_row();
    start_core_reset(-1, SHORT_SF_CYCLES + 100, "core reset over the end of AIS");
    foreach (generator.mapper[t]) begin
      vt_mapper mapper = generator.mapper[t];
      mapper.plan.delete();
      mapper.plan_value.delete();
      repeat (6) mapper.schedule(SF_NDF, mapper.pointer);
    end
    wait (core_reset_done);

    // Every VT restarts in LOP and is reported so, then leaves LOP with the next pointer accepted
    if (!loopback) begin
      expect_alarm(5, 1, 0);
      wait_alarm_clear(5, 60000);
      for (int t = 0; t < TRIBUTARIES; t++)
        expect_alarm(t, 0, 0);
    end else
      while (reference.vt[5].state != 0)
        wait_cycles(1000);
    report_ais_rate();
    finish_run(clean_count(0), 0);
  endtask

  // Returns just after a row of V1s, so that actions scheduled now apply to every VT from the next row on
  task automatic wait_v1_row();
    int rows = generator.superframes[2];
    while (generator.superframes[2] == rows)
      @(posedge clk);
  endtask

  task automatic wait_alarm_clear(input int trib, input longint limit);
    bit [31:0] lo;
    longint start = now;
    forever begin
      apb_read(vt_stat_lo(trib), lo);
      if (lo[1:0] == 0)
        return;
      if (now - start > limit)
        fail($sformatf("tributary %0d: alarm bits stay %02b after the core reset", trib, lo[1:0]));
      wait_cycles(500);
    end
  endtask

  // M12 frames checked in a row from frame 0 since the core reset, the fewest of any DS1
  function automatic int pattern_frames_done();
    int fewest = 1 << 30;
    foreach (receiver[l])
      foreach (receiver[l].ds2[n])
        foreach (receiver[l].ds2[n].from_zero[d])
          if (receiver[l].ds2[n].from_zero[d] < fewest)
            fewest = receiver[l].ds2[n].from_zero[d];
    return fewest;
  endfunction

  // Rate of an out-of-service DS1 on a nominal DS3, from the frames stuffed among M12 frames 0 to 40
  function automatic void report_ais_rate();
    int  ds2_bits = (DS3_FRAME - 56) / 7 - 1;   // of one DS2 in a DS3 M-frame
    real frame_us = real'(DS2_FRAME) * real'(DS3_FRAME) / (real'(ds2_bits) * DS3_MBPS);
    int  low = 1 << 30;
    int  high = -1;
    real rate;
    real offset;
    longint frames = 0;
    longint ones = 0;
    foreach (receiver[l])
      foreach (receiver[l].ds2[n])
        for (int d = 0; d < 4; d++) begin
          int stuffs = receiver[l].ds2[n].window_result[d];
          if (stuffs < 0)
            fail($sformatf("DS3 %0d DS2 %0d DS1 #%0d: M12 frames 0 to %0d not all seen", l + 1, n + 1, d + 1,
                           AIS_PERIOD - 1));
          if (stuffs < low) low = stuffs;
          if (stuffs > high) high = stuffs;
          frames += receiver[l].ds2[n].pattern_frames[d];
        end
    foreach (tributary[t])
      if (tributary[t].ones == tributary[t].bits && tributary[t].bits >= 287 * AIS_PERIOD)
        ones++;
    rate = (288.0 - real'(high) / real'(AIS_PERIOD)) / frame_us;
    offset = (rate / DS1_MBPS - 1.0) * 1.0e6;
    note($sformatf("DS1 AIS: %0d to %0d of M12 frames 0 to %0d stuffed, %.6f Mb/s (%s%.1f ppm) on a nominal DS3",
                   low, high, AIS_PERIOD - 1, rate, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
    note($sformatf("DS1 AIS: %0d stuff decisions checked, %0d of 84 DS1s all ones", frames, ones));
    if (ones != TRIBUTARIES)
      fail($sformatf("%0d DS1s out of service sent a 0 or too few bits", TRIBUTARIES - ones));
  endfunction

  // DS3 requests in bursts on workload traffic. Each port sends bursts of 1 to 200 requests eight cycles apart, each
  // once the credit built at its DS3 rate covers it, so that takes of one DS1 come 28 cycles apart for up to 1,600
  // cycles. Every VT starts with an NDF in superframe 0 and six take a justification in superframe 1. Between V2
  // and V3 of superframe 1 the SPE of STS-1 1 moves, so that its next J1 comes part-way through a row. Its VTs keep
  // their pointers, its DS1s lose the bits cut off and must carry bit-exact again, and the other two STS-1s must
  // not notice. The first SPE of STS-1 3 in frame 0 of a superframe after every DS1 has locked runs one byte long.
  // Its count wraps before the late J1, which starts frame 1, and the V1 marker keeps its place. The extra byte is
  // taken as path overhead, so every DS1 of STS-1 3 must stay bit-exact, and each must have been checked past
  // frame 2 of that superframe by the end. On STS-1 2 the SPE of frame 1 runs long in superframes 1 and 2, by the
  // first bytes of frame 2, which the late J1 then repeats: 29 bytes in superframe 1, up to the V3s, while VT 10
  // has a decrement pending, and 31 in superframe 2, up to the byte after V3 of VT 0, while VT 0 (pointer 24) has
  // an increment pending. Of the repeated bytes only the second byte after V3 is taken as data, and it falls on
  // offset 1 under the new pointer, so each justification must be counted once and every DS1 of STS-1 2 must stay
  // bit-exact until it has been checked three superframes past the second late J1, which sets the length of the
  // run. The DS1 checkers stay lenient until the end, so that a slip is read from its counter before the data is
  // judged.
  task automatic test_burst();
    localparam int MOVED = 0;
    localparam int LATE = 2;
    localparam int REPEATED = 1;
    localparam int DECREMENTED = 38;
    localparam int INCREMENTED = 28;
    bit none [TRIBUTARIES] = '{default: 0};
    int ndf [TRIBUTARIES];
    int justified [int] = '{3: SF_INCREMENT, 17: SF_DECREMENT, 38: SF_DECREMENT, 50: SF_INCREMENT,
                            62: SF_INCREMENT, 79: SF_DECREMENT};
    bit [31:0] lo, hi;
    int slipped = 0;
    int clean = 0;
    int marks [TRIBUTARIES];
    int lost = 0;
    int unlocked = 0;
    int unchecked;
    int spoiled = 0;
    longint late_margin;
    longint locked_out, justified_out;
    cycle_limit = 450000;
    spread(130.0);
    pointer[INCREMENTED] = 24;
    build();
    foreach (generator.mapper[t]) begin
      generator.mapper[t].dither = t % 3 == 1;
      generator.mapper[t].corrupt = t % 3 == 2;
      generator.mapper[t].schedule(SF_NDF, pointer[t]);
      tributary[t].check_start = 1;
      tributary[t].strict = 0;
    end
    foreach (justified[t])
      generator.mapper[t].schedule(sf_action_e'(justified[t]));
    generator.mapper[INCREMENTED].schedule(SF_NORMAL);
    generator.mapper[INCREMENTED].schedule(SF_INCREMENT);
    start_bursts();
    ready = 1;
    power_up();
    wait_loaded();
    wait_locked(none, 100000);
    locked_out = now;
    note("DS1s locked");
    if (!loopback)
      apb_write(IRQ_STATUS, 32'hF);
    move_sts = MOVED;
    move_after = locked_out;
    plan_late(LATE, 1, 1, 0, -1, locked_out, 2 * FRAME_BYTES * SLOT_CYCLES);
    fork
      begin
        repeat_justification(REPEATED, 29, 1, DECREMENTED, SF_DECREMENT);
        repeat_justification(REPEATED, 31, 2, INCREMENTED, SF_INCREMENT);
      end
    join_none
    wait_after_v3(1);
    justified_out = now;

    // The bits sent after the move leave within the delay bound under bursts, 216 bits or 19,000 cycles, and the
    // checker finds its place 64 bits later
    wait (move_cycle >= 0);
    wait_until(move_cycle + 30000);
    for (int t = VT_PER_LANE * MOVED; t < VT_PER_LANE * (MOVED + 1); t++) begin
      marks[t] = tributary[t].hits;
      if (tributary[t].hits > move_hits[t]) lost++;
      if (!tributary[t].locked) unlocked++;
    end
    note($sformatf("STS-1 %0d moved: %0d of its DS1s lost bits, %0d not locked again 30,000 cycles later", MOVED + 1,
                   lost, unlocked));

    // The bits behind the justifications have left the slice 20,000 cycles after the byte after V3, and those of
    // STS-1 2 three superframes after its second late J1 leave within the delay bound
    wait_until(justified_out + 20000);
    while (late_unchecked(REPEATED, late_margin) > 0 &&
           (late_cycle[REPEATED] < 0 || now < late_cycle[REPEATED] + 3 * SF_CYCLES + 30000))
      wait_cycles(500);
    note($sformatf("bursts %0d %0d %0d, at most %.1f bytes owed at a burst start", bursts[0], bursts[1], bursts[2],
                   real'(burst_credit_most) / real'(BYTE_CREDIT)));
    note($sformatf("delay of quiet DS1s under bursts from %0d to %0d bits", burst_delay_low, burst_delay_high));
    if (!loopback)
      for (int t = 0; t < TRIBUTARIES; t++) begin
        read_status(t, lo, hi);
        if (lo[31:16] != 0) begin
          note($sformatf("tributary %0d: %0d slips counted", t, lo[31:16]));
          slipped++;
        end
      end
    if (slipped > 0)
      fail($sformatf("DS1s that slipped under DS3 request bursts: %0d", slipped));
    if (unlocked > 0)
      fail($sformatf("DS1s of STS-1 %0d not carried again within 30,000 cycles of the SPE move: %0d", MOVED + 1,
                     unlocked));
    foreach (ndf[t])
      ndf[t] = generator.mapper[t].ndfs;
    check_counts(ndf, none);
    if (!loopback)
      apb_expect(IRQ_STATUS, 0, 32'h5);

    // A DS1 of the lengthened STS-1 is judged with the unmoved ones below, so its checker must by now have passed
    // the bits of frames 1 and 2 after the late J1. The bits of frame 3 may still be in the slice.
    if (late_cycle[LATE] < 0)
      fail($sformatf("no SPE of STS-1 %0d was made longer", LATE + 1));
    if (generator.late_bytes[LATE] != 0)
      fail($sformatf("STS-1 %0d: %0d bytes of the longer SPE never sent", LATE + 1, generator.late_bytes[LATE]));
    unchecked = late_unchecked(LATE, late_margin);
    if (unchecked > 0)
      fail($sformatf("DS1s of STS-1 %0d not checked past frame 2 after the late J1: %0d", LATE + 1, unchecked));
    else
      note($sformatf("STS-1 %0d: every DS1 checked past frame 2 after the late J1, the least by %0d bits", LATE + 1,
                     late_margin));

    // Every DS1 of STS-1 2 bit-exact from before its first late J1 to three superframes past its second
    unchecked = late_unchecked(REPEATED, late_margin);
    for (int t = VT_PER_LANE * REPEATED; t < VT_PER_LANE * (REPEATED + 1); t++)
      if (!tributary[t].clean(800)) begin
        note($sformatf("DS1 %0d: %0d locks and %0d hits", t, tributary[t].locks, tributary[t].hits));
        spoiled++;
      end
    if (unchecked > 0)
      fail($sformatf("DS1s of STS-1 %0d not checked three superframes past the second late J1: %0d", REPEATED + 1,
                     unchecked));
    else if (spoiled > 0)
      fail($sformatf("DS1s of STS-1 %0d that lost data around the repeated V3 and byte after V3: %0d", REPEATED + 1,
                     spoiled));
    else
      note($sformatf("STS-1 %0d: every DS1 bit-exact three superframes past the second late J1, the least by %0d bits",
                     REPEATED + 1, late_margin));

    // A DS1 of the moved STS-1 is clean when it was clean before the move and from 30,000 cycles after it
    foreach (tributary[t])
      if (t / VT_PER_LANE != MOVED ? tributary[t].clean(800) :
          move_hits[t] == 0 && tributary[t].locked && tributary[t].hits == marks[t] && tributary[t].checked >= 256)
        clean++;
    finish_run(clean, TRIBUTARIES);
  endtask

  // A late J1 on STS-1 sts in frame 2 of `superframe`, after `bytes` copies of the first bytes of that frame, while
  // `trib` has the justification `action` pending. Its count is read once both copies of V3 or the byte after V3
  // have passed, which is 1,400 cycles after the late J1 at most, and their events have reached the register file.
  task automatic repeat_justification(input int sts, input int bytes, input int superframe, input int trib,
                                      input sf_action_e action);
    vt_mapper  mapper = generator.mapper[trib];
    bit [31:0] lo, hi;
    plan_late(sts, 2, bytes, 1, superframe, now, 3 * SF_CYCLES);
    while (late_bytes[sts] > 0)
      @(posedge clk);
    if (mapper.action != action)
      fail($sformatf("tributary %0d: no %s pending at the late J1", trib, action == SF_INCREMENT ? "increment" :
                     "decrement"));
    wait_until(late_cycle[sts] + 2500);
    if (loopback)
      return;
    read_status(trib, lo, hi);
    note($sformatf("tributary %0d: %0d increments and %0d decrements counted after the late J1", trib, hi[15:0],
                   hi[31:16]));
    expect_status(trib, 0, 0, -1, -1, mapper.increments, mapper.decrements);
  endtask

  // Elastic-store underflow: once every DS1 of DS3 1 and DS3 2 runs, their ports request every eight cycles, three
  // times the DS3 rate, until every DS1 of DS3 1 has run its store dry and slipped once and every DS1 of DS3 2
  // twice, and each port then returns to the DS3 rate. A store runs dry about 5,000 cycles after the change, its
  // bit buffer then empties one take at a time with no refill to come, and the take that finds it empty is the
  // slip. Each DS1 sends AIS until its store is back at the centre. Every DS3 byte is compared with the model, each
  // slip count must equal the model's, and DS3 3 carries clean throughout.
  task automatic test_underflow();
    bit none [TRIBUTARIES] = '{default: 0};
    int marks [TRIBUTARIES];
    longint fast_start;
    bit first_fast = 1;
    int recovered = 0;
    cycle_limit = 110000;
    spread(80.0);
    build();
    acquire_all();
    for (int t = 0; t < 2 * VT_PER_LANE; t++)
      tributary[t].strict = 0;
    ready = 1;
    power_up();
    wait_loaded();
    while (running_count(0, 2) < 2 * VT_PER_LANE)
      wait_cycles(100);
    if (!loopback)
      apb_write(IRQ_STATUS, 32'hF);

    note("DS3 1 and DS3 2 request every eight cycles");
    requester[0].full_rate();
    requester[1].full_rate();
    fast_start = now;
    while (first_fast || slipped_count(1, 2, 2) < VT_PER_LANE) begin
      if (now - fast_start > 40000)
        fail($sformatf("DS1s of DS3 1 and DS3 2 have not slipped as expected %0d cycles after the requests sped up",
                       now - fast_start));
      if (first_fast && slipped_count(0, 1, 1) == VT_PER_LANE) begin
        requester[0].set_ppm(ds3_ppm[0]);
        first_fast = 0;
        note("every DS1 of DS3 1 slipped");
      end
      wait_cycles(100);
    end
    requester[1].set_ppm(ds3_ppm[1]);
    note($sformatf("every DS1 of DS3 2 slipped twice, %0d cycles after the requests sped up", now - fast_start));

    // Each DS1 restarts from the centre and locks again
    wait_locked(none, 40000);
    foreach (tributary[t])
      marks[t] = tributary[t].hits;
    wait_cycles(8000);
    if (!loopback) begin
      apb_expect(IRQ_STATUS, 32'h4, 32'h4);
      for (int t = 0; t < TRIBUTARIES; t++)
        expect_status(t, 0, 0, 1, reference.lane_of(t).slips[t % VT_PER_LANE], 0, 0);
    end
    for (int t = 0; t < 2 * VT_PER_LANE; t++)
      if (tributary[t].locked && tributary[t].hits == marks[t] && tributary[t].checked >= 64)
        recovered++;
    if (recovered != 2 * VT_PER_LANE)
      fail($sformatf("%0d DS1s of DS3 1 and DS3 2 not carried again after the underflow", 2 * VT_PER_LANE - recovered));
    finish_run(clean_count(256) + recovered, TRIBUTARIES);
  endtask

  // DS1s of lanes first to last - 1 whose store the model has running
  function automatic int running_count(int first, int last);
    int count = 0;
    for (int l = first; l < last; l++)
      foreach (reference.lanes[l].reading[d])
        count += reference.lanes[l].reading[d];
    return count;
  endfunction

  // Flushes aimed at refills. A flush of each kind is aimed at a DS1 whose refill is granted or on its way, with
  // the port of its lane held around the aim, so that its M23 stands still and every take comes where the bench
  // places it. The DS1 is taken down to one take above a refill, with no other DS1 one take above a refill taken
  // ahead of it in the same request, and then taken one cycle before the flush, which grants its refill in the
  // flush cycle, or six cycles before, which sends the read out ahead of the flush. The model counts each flush
  // that met a refill and fails when a refill granted before a flush is loaded after it. Every kind must be met.
  //   - DS3 1 (STS-1 1, short superframes): AIS-V of VTs 20 and 23 with the nibble on its way and of VT 2 at the
  //     grant, in superframes 8 and 9. VT 6 enters LOP-V in superframe 8 and its DS1 is taken in the cycle after,
  //     on a 0 bit, which must go out as a 1. VT 13 takes an increment in superframe 1, the only pointer event of
  //     the lane, and its DS1 must keep the stuffing that one increment gives.
  //   - DS3 2 (STS-1 2, short superframes): LOP-V of VTs 30 and 37 at the grant and of VTs 48 and 53 with the
  //     nibble on its way, in superframes 8 and 9.
  //   - DS3 3 (standard frames, port held throughout): two DS1s disabled with the nibble on its way, the VT_CFG
  //     write placed so that the crossing lands 12 or 13 cycles after its access, then each DS1 that nears an
  //     overflow aimed at with its nibble on its way, or at its grant with +slip_at_grant, whose refill the slip
  //     must withdraw.
  // In short superframes a DS1 with a pointer from 2 to 24 gets eight data bytes a superframe, three quarters of
  // its rate, so DS3 1 and DS3 2 request at 75% of the DS3 rate to keep their stores near the centre. Pointers are
  // taken after the configuration replay, so every DS1 but the disabled ones stays compared.
  localparam int FLUSH_FIRST = 8;     // superframe of the first aimed AIS-V and LOP-V
  localparam int FLUSH_LEAD  = 250;   // cycles to take a DS1 down before its flush

  task automatic test_flush();
    int    ais_vts [3] = '{20, 2, 23};
    int    lop_vts [5] = '{6, 30, 48, 37, 53};
    int    rows [2][4] = '{'{6, 20, 2, 23}, '{30, 48, 37, 53}};   // per lane: two rows of two VTs
    int    disabled [2] = '{5, 17};
    bit    at_grant = $test$plusargs("slip_at_grant");
    int    hits [FLUSH_KINDS];
    string names [FLUSH_KINDS] = '{"slip", "LOP", "AIS", "disable"};
    bit [31:0] lo, hi;
    cycle_limit = 110000;
    spread(60.0);
    build();
    generator.short_frames[0] = 1;
    generator.short_frames[1] = 1;
    foreach (generator.mapper[t]) begin
      vt_mapper mapper = generator.mapper[t];
      mapper.short_frames = t < 2 * VT_PER_LANE;
      mapper.schedule(SF_NDF, pointer[t]);
      tributary[t].strict = 0;
    end
    generator.mapper[13].schedule(SF_INCREMENT);

    // Three all-ones pairs, or eight invalid pointers, ending at V2 of the VT's row
    foreach (ais_vts[k]) begin
      vt_mapper mapper = generator.mapper[ais_vts[k]];
      while (mapper.plan.size() < FLUSH_FIRST + (ais_vts[k] == 20 ? 0 : 1) - 2)
        mapper.schedule(SF_NORMAL);
      repeat (8) mapper.schedule(SF_AIS);
    end
    foreach (lop_vts[k]) begin
      vt_mapper mapper = generator.mapper[lop_vts[k]];
      while (mapper.plan.size() < FLUSH_FIRST + (k < 3 ? 0 : 1) - 7)
        mapper.schedule(SF_NORMAL);
      repeat (12) mapper.schedule(SF_BAD_SIZE);
    end
    requester[0].set_ppm(-250000.0);
    requester[1].set_ppm(-250000.0);
    aim_hold[2] = 1;
    ready = 1;
    power_up();
    wait_loaded();
    reference.config_settled();

    fork
      for (int k = 0; k < 4; k += 2)
        aim_row(0, rows[0][k], rows[0][k + 1], FLUSH_FIRST + k / 2, k == 0);
      for (int k = 0; k < 4; k += 2)
        aim_row(1, rows[1][k], rows[1][k + 1], FLUSH_FIRST + k / 2, 0);
      begin
        while (!reference.lanes[2].reading[disabled[0]] || !reference.lanes[2].reading[disabled[1]])
          @(posedge clk);
        foreach (disabled[k])
          aim_disable(disabled[k]);
        aim_slips(at_grant);
      end
    join

    for (int k = 0; k < FLUSH_KINDS; k++) begin
      hits[k] = 0;
      foreach (reference.lanes[l])
        hits[k] += reference.lanes[l].refill_hits[k];
      note($sformatf("%s flushes that met a refill: %0d", names[k], hits[k]));
      if (hits[k] == 0)
        fail($sformatf("no %s flush met a refill granted or on its way", names[k]));
    end
    if (!loopback) begin
      foreach (ais_vts[k])
        expect_alarm(ais_vts[k], 0, 1);
      foreach (lop_vts[k])
        expect_alarm(lop_vts[k], 1, 0);
      for (int t = 0; t < TRIBUTARIES; t++) begin
        read_status(t, lo, hi);
        if (lo[31:16] != reference.lane_of(t).slips[t % VT_PER_LANE])
          fail($sformatf("tributary %0d: %0d slips counted, the model's %0d", t, lo[31:16],
                         reference.lane_of(t).slips[t % VT_PER_LANE]));
      end
    end
    finish_run(0, 0);
  endtask

  // Two VTs of a lane whose pointer plan flushes their DS1 at V2 of superframe `superframe`: the first aimed at a
  // granted refill, or at a take in the cycle after its flush on a 0 bit when `after`, the second at a nibble on
  // its way.
  task automatic aim_row(input int l, input int first, input int second, input int superframe, input bit after);
    reference_lane lane = reference.lanes[l];
    longint        flush;
    bit            aimed;
    while (generator.superframes[l] < superframe + 1)
      @(posedge clk);
    aim_hold[l] = 1;
    wait_port_still(l);
    flush = next_chunk_at(first, 27);
    if (after) begin
      int d = first % VT_PER_LANE;
      take_zero(l, d);
      aimed = lane.held[d] > 0 && aim_take(l, d, flush + 1);
      note($sformatf("DS3 %0d DS1 %0d: taken in the cycle after its flush, %s", l + 1, d,
                     aimed ? "on a 0 bit" : "missed"));
    end else
      aim_refill(l, first % VT_PER_LANE, flush, 1, aimed);
    wait_lane_cycle(flush + 8);
    wait_port_still(l);
    aim_refill(l, second % VT_PER_LANE, next_chunk_at(second, 27), 0, aimed);
    aim_hold[l] = 0;
  endtask

  // A flush of DS1 d at lane cycle `flush` met by its refill: d is taken down to one take above a refill, then
  // taken one cycle ahead of the flush, which grants the refill in it, or six, which sends the read out first
  task automatic aim_refill(input int l, input int d, input longint flush, input bit granted, output bit aimed);
    reference_lane lane = reference.lanes[l];
    longint        take = flush - (granted ? 1 : 6);
    int            met = lane.refill_hits.sum();
    aimed = 0;
    take_alone(l, d);
    if (lane.held[d] == lane.depth - 3 && lane.reading[d] && soonest_take(l, d) <= take)
      aimed = aim_take(l, d, take);
    wait_lane_cycle(flush + 8);
    note($sformatf("DS3 %0d DS1 %0d: flush in cycle %0d aimed at a %s, %s", l + 1, d, flush,
                   granted ? "granted refill" : "nibble on its way",
                   !aimed ? "missed" : lane.refill_hits.sum() > met ? "met" : "not met"));
  endtask

  // Takes DS1 d of a held port's lane down to one take above a refill, with no other DS1 one take above a refill
  // among those taken in the same request ahead of d, whose refill would be granted first
  task automatic take_alone(input int l, input int d);
    reference_lane lane = reference.lanes[l];
    repeat (8) begin
      int s;
      int rival = -1;
      take_down(l, d, lane.depth - 3);
      s = reference.take_step(l, d, 1, 400);
      for (int e = 0; e < VT_PER_LANE && rival < 0; e++) begin
        int step = reference.take_step(l, e, 1, 400);
        if (e != d && lane.reading[e] && lane.held[e] == lane.depth - 3 && step >= s - s % 8 && step < s)
          rival = e;
      end
      if (rival < 0)
        return;
      take_once(l, rival);
    end
    take_down(l, d, lane.depth - 3);
  endtask

  // Takes DS1 d of a held port's lane until it holds a bit and its oldest is a 0
  task automatic take_zero(input int l, input int d);
    reference_lane lane = reference.lanes[l];
    repeat (24) begin
      if (lane.held[d] > 0 && lane.data[d][lane.data_head[d]] == 0)
        return;
      take_once(l, d);
      while (lane.wanting != 0 || lane.fetch_valid || refills_on_way(lane) != 0)
        @(posedge clk);
    end
  endtask

  // Disable of DS3 3's DS1 d with its nibble on its way. The DS1 is taken down to one take above a refill, and
  // the M23 is stepped until that take comes among the first five bits of a request, so that one request sent
  // after the VT_CFG write's access still has the read out before the crossing lands, 12 or 13 cycles later.
  task automatic aim_disable(input int d);
    reference_lane lane = reference.lanes[2];
    int            trib = 2 * VT_PER_LANE + d;
    int            met = lane.refill_hits[FLUSH_DISABLE];
    int            s;
    longint        done;
    repeat (16) begin
      take_alone(2, d);
      s = reference.take_step(2, d, 1, 400);
      if (s % 8 <= 4)
        break;
      void'(aim_take(2, d, soonest_take(2, d)));
      wait_port_still(2);
    end
    for (int k = 0; k < s / 8; k++) begin
      aim_edges[2][aim_tail[2]] = reference.edges + 2 + 8 * k;
      aim_tail[2] = (aim_tail[2] + 1) % AIM_DEPTH;
      aim_last[2] = reference.edges + 2 + 8 * k;
    end
    wait_port_still(2);
    s = reference.take_step(2, d, 1, 400);
    vt_enabled[trib] = 0;
    apb_write(vt_cfg(trib), 0);
    done = reference.edges;
    if (s <= 4 && lane.held[d] == lane.depth - 3) begin
      aim_edges[2][aim_tail[2]] = done + 6 - s;
      aim_tail[2] = (aim_tail[2] + 1) % AIM_DEPTH;
      aim_last[2] = done + 6 - s;
    end
    wait_lane_cycle(done + 11);
    reference.set_enable(trib, 0, 0);
    wait_lane_cycle(done + 20);
    note($sformatf("DS3 3 DS1 %0d: disable after the access at edge %0d %s", d, done,
                   lane.refill_hits[FLUSH_DISABLE] > met ? "met its nibble on its way" : "did not meet a refill"));
    wait_port_still(2);
  endtask

  // Overflows of DS3 3's DS1s, each aimed at its refill. Of the DS1s within three data bytes of an overflow, the
  // one that overflows first is taken down, and its overflowing chunk is then found again from its store as it
  // stands, since taking it down can move a nibble out of the store.
  task automatic aim_slips(input bit at_grant);
    reference_lane lane = reference.lanes[2];
    while (generator.superframes[0] < FLUSH_FIRST + 3) begin
      int     best = -1;
      longint best_cycle = 0;
      longint flush;
      bit     aimed;
      for (int d = 0; d < VT_PER_LANE; d++) begin
        longint arrival = lane.reading[d] && lane.store_bits(d) >= 232 ? overflow_chunk(d) : 0;
        if (lane.enabled[d] && arrival >= reference.edges + FLUSH_LEAD && (best < 0 || arrival < best_cycle)) begin
          best = d;
          best_cycle = arrival;
        end
      end
      if (best < 0) begin
        wait_cycles(100);
        continue;
      end
      take_alone(2, best);
      flush = overflow_chunk(best) + 2;
      if (flush > reference.edges + 40)
        aim_refill(2, best, flush, at_grant, aimed);
    end
  endtask

  // Lane cycle of the chunk that takes the store of DS3 3's DS1 d over 256 bits, or 0 when a byte with S bits
  // makes it uncertain, counting C-bit bytes with their I bit alone
  function automatic longint overflow_chunk(int d);
    int store = reference.lanes[2].store_bits(d);
    bit wanted [108];
    reference.vt[2 * VT_PER_LANE + d].bit_positions(wanted);
    for (int nth = 0; nth < 40; nth++) begin
      int pos;
      int bytes = generator.bytes_until(2 * VT_PER_LANE + d, wanted, nth, 20000, pos);
      int count = reference.vt[2 * VT_PER_LANE + d].bits_at(pos);
      if (bytes < 0 || (count == 1 && pos % 27 != 0 && store + 3 > ES_BITS && store + 1 <= ES_BITS &&
                        reference.vt[2 * VT_PER_LANE + d].offset_at(pos) == 79))
        return 0;
      if (store + count > ES_BITS)
        return chunk_cycle(bytes);
      store += count;
    end
    return 0;
  endfunction

  // Lane cycle of the next chunk of `trib` from superframe position `pos`
  function automatic longint next_chunk_at(int trib, int pos);
    bit wanted [108] = '{default: 0};
    int found;
    wanted[pos] = 1;
    return chunk_cycle(generator.bytes_until(trib, wanted, 0, 40000, found));
  endfunction

  // DS1s of lanes first to last - 1 that the model has seen slip at least `least` times
  function automatic int slipped_count(int first, int last, int least);
    int count = 0;
    for (int l = first; l < last; l++)
      foreach (reference.lanes[l].slips[d])
        if (reference.lanes[l].slips[d] >= least)
          count++;
    return count;
  endfunction

  // LEAK AT ZERO
  // An update with L at zero moves S, at 128 bits + e units, by floor((65,536 k - e) / 1024) for a fill of
  // 128 + k, and a leak left at 7 or 14 units instead of cleared puts S at least one unit lower. Only a decision
  // taken with S at exactly 128 bits shows the difference, and no other run gets there. DS3 1 is held once its
  // DS1s run, and the DS1 whose S is highest is steered from the model: before each of its fill samples the
  // bench takes as many of its bits as bring the fill to the value chosen, counting the bits still to arrive. S
  // is first brought near the centre. Up to 1024 units above it e moves by 64 k - 1, and from 1024 to 2048 units
  // below it by 64 k + 1, so within 32 updates e reaches a multiple of 64 between -1023 and 0, where it moves by
  // exactly 64 k. It is kept on such multiples until the DS1's M bit is near, and then brought to 0 at an update
  // after which the M23 can build the M bit before the next one. The DS1 must not be stuffed.
  localparam int  LEAK_LANE   = 0;
  localparam int  LEAK_PERIOD = SLOT_CYCLES * VT_PER_LANE;   // cycles between updates of a DS1
  localparam int  LEAK_SAMPLE = LEAK_PERIOD - 5;             // from an update to the next fill sample, slot cycle 6
  localparam int  LEAK_TAKES  = 6;      // takes of the DS1 between two of its samples, at most
  localparam int  LEAK_REACH  = 24;     // DS2 bits before the M bit that the M23 builds within one update
  localparam int  LEAK_TOP    = 220;    // highest fill aimed at while S climbs
  localparam real LEAK_BRAKE  = 150.0;  // units per update per update by which S can surely be slowed
  localparam int  LEAK_AHEAD  = 20;     // updates searched for a landing
  localparam int  LEAK_LOW    = 96;     // lowest fill searched
  localparam int  LEAK_FILLS  = 64;

  task automatic test_leak();
    reference_lane lane;
    int            d = 0;
    bit            landed;
    cycle_limit = 135000;
    spread(60.0);
    build();
    foreach (generator.mapper[t]) begin
      generator.mapper[t].schedule(SF_NDF, pointer[t]);
      tributary[t].strict = t / VT_PER_LANE != LEAK_LANE;
    end
    ready = 1;
    power_up();
    wait_loaded();
    reference.config_settled();
    lane = reference.lanes[LEAK_LANE];
    while (running_count(LEAK_LANE, LEAK_LANE + 1) < VT_PER_LANE)
      wait_cycles(100);
    foreach (lane.smooth[k])
      if (lane.smooth[k] > lane.smooth[d])
        d = k;
    note($sformatf("DS3 %0d DS1 %0d steered from S at %.4f bits", LEAK_LANE + 1, d, real'(lane.smooth[d]) / 65536.0));
    aim_hold[LEAK_LANE] = 1;
    steer_leak(LEAK_LANE, d, 125000, landed);
    aim_hold[LEAK_LANE] = 0;
    if (!landed)
      fail($sformatf("DS3 %0d DS1 %0d: no stuff decision taken with S at 128 bits", LEAK_LANE + 1, d));
    note($sformatf("DS3 %0d DS1 %0d: stuff decision taken with S at 128 bits, not stuffed", LEAK_LANE + 1, d));

    // Its C bits and stuff slot leave within one M12 subframe at the DS3 rate, 6,300 cycles
    wait_cycles(7000);
    finish_run(clean_count(64), TRIBUTARIES - VT_PER_LANE);
  endtask

  // Steers DS1 d of a held port's lane, one update at a time, until its M12 samples its request with S at exactly
  // 128 bits, or until cycle `limit`
  task automatic steer_leak(input int l, input int d, input longint limit, output bit landed);
    reference_lane lane = reference.lanes[l];
    landed = 0;
    while (now < limit) begin
      longint update, e;
      int     fill, most, decision, takes, plan;
      int     arrivals [LEAK_AHEAD];
      bit     sure [LEAK_AHEAD];
      after_update(l, d);
      update = reference.edges - 1;
      while (!port_still(l))
        next_edge();
      e = lane.smooth[d] - CENTRE;
      decision = bits_to_decision(l, d);
      if (e == 0 && decision <= LEAK_REACH) begin
        build_decision(l, d, landed);
        if (landed)
          return;
        continue;
      end

      // Takes land two cycles ahead of the sample at the latest, so that it counts them whichever of its two
      // slot cycles it is taken in
      fill = lane.fill(d);
      arriving(l, d, update + LEAK_SAMPLE, arrivals, sure);
      most = 0;
      while (most < LEAK_TAKES && soonest_take(l, d, most + 1) <= update + LEAK_SAMPLE - 2)
        most++;
      plan = -2;
      if (e > -1024 && e <= 0 && e % 64 == 0)
        plan = leak_plan(int'(-e / 64), fill, decision, arrivals, sure, most, takes);
      if (plan == -2)
        takes = leak_takes(e, fill + arrivals[0], most);
      if (store_top(l) >= ES_BITS - 20)
        takes = most;
      if (takes > 0 && !aim_take(l, d, soonest_take(l, d, takes), takes))
        fail($sformatf("DS3 %0d: cannot aim %0d takes of DS1 %0d", l + 1, takes, d));
    end
  endtask

  // Takes of the DS1 before its next sample, 0 to `most`, for S at 128 bits + e units outside the aligned band
  // and the fill that the sample would see with no take. Every fill open to the choice leaves the offset on the
  // same value modulo 64, which falls by one at each update between 0 and 1024 and rises by one between -2048
  // and -1024, and the band it lands in decides how soon it reaches a multiple of 64 in the aligned band. Far
  // from the centre, S is moved no faster than it can be stopped.
  function automatic int leak_takes(longint e, int fill, int most);
    int     best = 0;
    longint best_cost = -1;
    int     aim = leak_aim(e);
    for (int t = 0; t <= most; t++) begin
      int     f = fill - t;
      longint after = leak_offset(e, f);
      int     phase = int'(((after % 64) + 64) % 64);
      bit     near = f >= ES_CENTRE - 8 && f <= ES_CENTRE + 8;
      longint cost;
      if (after <= 0 && after > -1024 && phase == 0 && near)
        cost = after < -448 ? -448 - after : after + 448;
      else if (after > 0 && after < 1024 && near)
        cost = 1000 * (1 + (phase + 63) % 64) + (after > 96 ? after - 96 : 96 - after);
      else if (after <= -1024 && after > -2048 && near)
        cost = 1000 * (1 + (127 - phase) % 64) + (after > -1056 ? after + 1056 : -1056 - after);
      else
        cost = 100000 + (f > aim ? f - aim : aim - f);
      if (best_cost < 0 || cost < best_cost) begin
        best = t;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  // Takes before the next sample on the way to a landing: S at exactly 128 bits, at an update with the M bit
  // within reach. The offset stays on multiples of 64 in the aligned band, e = -64 j, where a fill of 128 + k
  // takes j to j - k, and each take brings the M bit four DS2 bits nearer. The search runs over j and the fill
  // at each of the next LEAK_AHEAD samples, whose arrivals are known, and returns the number of updates before
  // the landing, or -1. With no landing in sight, `first` keeps S in the band for as many samples as it can, and
  // -2 means that it leaves the band at the next sample whatever the takes.
  function automatic int leak_plan(input int j_now, input int fill, input int decision,
                                   input int arrivals [LEAK_AHEAD], input bit sure [LEAK_AHEAD], input int most,
                                   output int first);
    int reach [16][LEAK_FILLS];   // takes before the first sample of a way to the state, or -1
    int arrived = 0;
    first = 0;
    if (fill < LEAK_LOW || fill >= LEAK_LOW + LEAK_FILLS)
      return -2;
    foreach (reach[j, f])
      reach[j][f] = -1;
    reach[j_now][fill - LEAK_LOW] = 0;
    for (int k = 0; k < LEAK_AHEAD && sure[k]; k++) begin
      int next [16][LEAK_FILLS];
      int kept = -1;
      foreach (next[j, f])
        next[j][f] = -1;
      arrived += arrivals[k];
      for (int j = 0; j < 16; j++)
        for (int f = 0; f < LEAK_FILLS; f++)
          if (reach[j][f] >= 0)
            for (int t = 0; t <= (k == 0 ? most : LEAK_TAKES - 1); t++) begin
              int to = LEAK_LOW + f + arrivals[k] - t;
              int j_to = j - (to - ES_CENTRE);
              int left = decision - 4 * (fill + arrived - to);
              int way = k == 0 ? t : reach[j][f];
              if (j_to == 0 && left >= 3 && left <= LEAK_REACH - 3) begin
                first = way;
                return k;
              end
              if (to >= LEAK_LOW && to < LEAK_LOW + LEAK_FILLS && j_to >= 0 && j_to < 16 &&
                  next[j_to][to - LEAK_LOW] < 0) begin
                next[j_to][to - LEAK_LOW] = way;
                if (kept < 0 || (j_to > 7 ? j_to - 7 : 7 - j_to) < (kept > 7 ? kept - 7 : 7 - kept)) begin
                  kept = j_to;
                  first = way;
                end
              end
            end
      if (kept < 0)
        return k == 0 ? -2 : -1;
      reach = next;
    end
    return -1;
  endfunction

  // S offset after an update with L at zero, from offset e and the fill sampled
  function automatic longint leak_offset(longint e, int fill);
    return e + ((longint'(fill - ES_CENTRE) * 65536 - e) >>> 10);
  endfunction

  // Fill that moves S towards 128 bits + 512 units no faster than it can be stopped there
  function automatic int leak_aim(longint e);
    real gap = 512.0 - real'(e);
    real speed = $sqrt(2.0 * LEAK_BRAKE * (gap < 0 ? -gap : gap));
    real fill = ES_CENTRE + ((gap < 0 ? -speed : speed) + real'(e) / 1024.0) / 64.0;
    return fill > LEAK_TOP ? LEAK_TOP : fill < 64 ? 64 : int'(fill);
  endfunction

  // DS2 bits that the M12 of DS1 d builds before the M bit that samples its request
  function automatic int bits_to_decision(int l, int d);
    reference_m12 mux = reference.m23[l].ds2[d / 4];
    int next = DS2_FRAME / 4 * mux.subframe + DS2_FRAME / 24 * mux.block + mux.block_bit;
    return (DS2_FRAME / 4 * (d % 4) - next + DS2_FRAME) % DS2_FRAME;
  endfunction

  // Bits of DS1 d of lane l committed to its store before lane cycle `sample` and between each of the next
  // LEAK_AHEAD - 1 samples after it; not `sure` where a byte with S bits leaves the count open. A byte sent is in
  // the model's chunk queue from the edge that samples it.
  function automatic void arriving(input int l, input int d, input longint sample, output int arrivals [LEAK_AHEAD],
                                   output bit sure [LEAK_AHEAD]);
    reference_lane lane = reference.lanes[l];
    reference_vt   vt = reference.vt[VT_PER_LANE * l + d];
    bit            carries [108];
    arrivals = '{default: 0};
    sure = '{default: 1};
    if (lane.commit_valid && lane.result.ds1 == d)
      add_arrival(reference.edges, lane.result.count, 1, sample, arrivals, sure);
    if (lane.lookup_valid && lane.lookup.ds1 == d)
      add_arrival(reference.edges + 1, lane.lookup.count, 1, sample, arrivals, sure);
    for (int k = 0; k < lane.chunk_count; k++) begin
      chunk_t chunk = lane.chunks[(lane.chunk_head + k) % 4];
      if (chunk.ds1 == d)
        add_arrival(chunk.cycle + 2, chunk.count, 1, sample, arrivals, sure);
    end
    vt.bit_positions(carries);
    for (int nth = 0; nth < 16; nth++) begin
      int     pos;
      int     bytes = generator.bytes_until(VT_PER_LANE * l + d, carries, nth, 4000, pos);
      longint commit = reference.edges + (SLOT_CYCLES - slot) + SLOT_CYCLES * bytes + CHUNK_DELAY + 2;
      int     count = vt.bits_at(pos);
      bit     known = 1;
      if (bytes < 0 || commit >= sample + LEAK_PERIOD * (LEAK_AHEAD - 1))
        break;

      // S1 and S2 follow the copies of their C bits already taken when those agree
      if (vt.offset_at(pos) == 79) begin
        known = vt.copies_seen && vt.c1_copies[0] == vt.c1_copies[1] && vt.c2_copies[0] == vt.c2_copies[1];
        count = 1 + !vt.c1_copies[0] + !vt.c2_copies[0];
      end
      add_arrival(commit, count, known, sample, arrivals, sure);
    end
  endfunction

  function automatic void add_arrival(input longint commit, input int count, input bit known, input longint sample,
                                      inout int arrivals [LEAK_AHEAD], inout bit sure [LEAK_AHEAD]);
    int k = commit < sample ? 0 : int'((commit - sample) / LEAK_PERIOD) + 1;
    if (k >= LEAK_AHEAD)
      return;
    arrivals[k] += count;
    if (!known)
      sure[k] = 0;
  endfunction

  // Most bits in any store of the lane
  function automatic int store_top(int l);
    int top = 0;
    for (int d = 0; d < VT_PER_LANE; d++)
      if (reference.lanes[l].store_bits(d) > top)
        top = reference.lanes[l].store_bits(d);
    return top;
  endfunction

  function automatic bit port_still(int l);
    return aim_head[l] == aim_tail[l] && reference.m23[l].queued == 16 && !reference.m23[l].request &&
           reference.loading[l] < 0;
  endfunction

  // Requests until the M12 of DS1 d samples its request; `landed` when S stood at exactly 128 bits
  task automatic build_decision(input int l, input int d, output bit landed);
    reference_lane lane = reference.lanes[l];
    int            decided = lane.decided[d];
    while (lane.decided[d] == decided) begin
      if (aim_head[l] == aim_tail[l]) begin
        longint at = reference.edges + 2 > aim_last[l] + 8 ? reference.edges + 2 : aim_last[l] + 8;
        aim_edges[l][aim_tail[l]] = at;
        aim_tail[l] = (aim_tail[l] + 1) % AIM_DEPTH;
        aim_last[l] = at;
      end
      next_edge();
    end
    landed = lane.reading[d] && lane.smooth[d] == CENTRE && !lane.decisions[d][0];
  endtask

  // Returns just after the edge that ends the update of DS1 d, with the model's state after it
  task automatic after_update(input int l, input int d);
    do
      next_edge();
    while (reference.lanes[l].update_ds1 != d || reference.lanes[l].slot_cycle != UPDATE_CYCLE + 1);
  endtask

  // The model's state after the edge, read ahead of the falling edge that drives the next inputs
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  // LANE SETTINGS IN THE M-FRAME
  // X and FEBE of an M-frame come from one copy of LANE_CFG made as the M23 builds the last bit of the M-frame
  // before, and the FEAC code word from one copy made at the end of M-frame 7 of its pattern. Each port requests
  // once in eight cycles, so each M23 builds one bit a cycle and the model's count of bits built tells where a
  // load falls. The sender walks through the 87 configuration words one per pclk cycle, on from the word after the
  // last one it sent. A word written again after its own send is therefore loaded a whole round later, 247 to 250
  // lane cycles after the write's access ends at all phases of the two clocks seen, and the window allows ten
  // more on either side.
  localparam int LOAD_FIRST = 237;
  localparam int LOAD_LAST  = 261;
  localparam int LOAD_HALF  = (LOAD_LAST - LOAD_FIRST) / 2;
  localparam int WRITE_LEAD = 9;      // lane cycles from the start of an APB write to the end of its access
  localparam int PRIME_LEAD = LOAD_LAST + 40;
  localparam int X2_BIT     = 680;
  localparam int FEAC_BIT   = 510;    // in each M-frame of the pattern
  localparam int FEBE_FIRST = 2210;
  localparam int FEBE_LAST  = 2550;
  localparam int AIMS       = 8;

  bit [8:0] first_word [LANES] = '{default: 9'h001};   // in force before the first aimed word
  longint   aimed_frame [LANES][AIMS];                   // M-frame in which each aimed word was loaded
  bit [8:0] aimed_word [LANES][AIMS];
  int       aimed [LANES];

  // Bits that the M23 of DS3 l has built since the core reset
  function automatic longint built(int l);
    return reference.m23[l].mframes * DS3_FRAME + reference.m23[l].frame_bits();
  endfunction

  // Writes LANE_CFG l so that the middle of its load window falls on bit `centre` of M-frame `frame`, and returns
  // once the window has closed. The M23 must have built bit `first_bit` of the M-frame before the window opened and
  // not yet bit `last_bit` when it closed, so a missed aim fails the run. The word is first written again with
  // its present value, so that the aimed write starts the sender's walk right after its own word.
  task automatic aim_lane(input int l, input bit [8:0] word, input longint frame, input int centre, input int first_bit,
                          input int last_bit, input string field);
    longint start = frame * DS3_FRAME + centre - LOAD_FIRST - LOAD_HALF - WRITE_LEAD;
    longint done, opened, closed;
    while (built(l) < start - PRIME_LEAD)
      next_edge();
    if (built(l) > start - PRIME_LEAD + 8)
      fail($sformatf("DS3 %0d: too late to aim LANE_CFG 0x%03h at M-frame %0d", l + 1, word, frame));
    apb_write(lane_cfg(l), 32'(lane_word[l]));
    while (built(l) < start)
      next_edge();
    lane_word[l] = word;
    apb_write(lane_cfg(l), 32'(word));
    done = reference.edges;
    reference.set_lane(l, word, LOAD_FIRST, LOAD_LAST);
    receiver[l].expect_config(word, now + LOAD_FIRST, now + LOAD_LAST);
    while (reference.edges < done + LOAD_FIRST - 1)
      next_edge();
    opened = built(l) - frame * DS3_FRAME;
    while (reference.edges < done + LOAD_LAST)
      next_edge();
    closed = built(l) - frame * DS3_FRAME;
    note($sformatf("DS3 %0d M-frame %0d: LANE_CFG 0x%03h loaded while bits %0d to %0d were built, %s", l + 1, frame,
                   word, opened, closed, field));
    if (opened <= first_bit || closed > last_bit)
      fail($sformatf("DS3 %0d M-frame %0d: the load window of LANE_CFG 0x%03h missed %s (bits %0d to %0d)", l + 1,
                     frame, word, field, first_bit, last_bit));
    aimed_frame[l][aimed[l]] = frame;
    aimed_word[l][aimed[l]] = word;
    aimed[l]++;
  endtask

  // Word whose X and FEBE M-frame m carries; for the first M-frame of a code word, the word of its code
  function automatic bit [8:0] word_for(int l, longint m);
    bit [8:0] word = first_word[l];
    for (int k = 0; k < aimed[l]; k++)
      if (aimed_frame[l][k] < m)
        word = aimed_word[l][k];
    return word;
  endfunction

  // Each field that DS3 l has sent since the core reset changes in the M-frame or code word after the load of an
  // aimed word, and only there
  function automatic void expect_fields(int l);
    ds3_receiver port = receiver[l];
    foreach (port.x_sent[m])
      if (port.x_sent[m] != lane_bit(word_for(l, m), 0))
        fail($sformatf("DS3 %0d M-frame %0d: X is %0b, expected %0b", l + 1, m, port.x_sent[m],
                       lane_bit(word_for(l, m), 0)));
    foreach (port.febe_sent[m])
      if (port.febe_sent[m] != lane_bit(word_for(l, m), 2))
        fail($sformatf("DS3 %0d M-frame %0d: FEBE bits are %0b, expected %0b", l + 1, m, port.febe_sent[m],
                       lane_bit(word_for(l, m), 2)));
    foreach (port.codes_sent[n])
      if (port.codes_sent[n] != code_word(word_for(l, 16 * n + 8)))
        fail($sformatf("DS3 %0d: FEAC code word of pattern %0d is %08b, expected %08b", l + 1, n, port.codes_sent[n],
                       code_word(word_for(l, 16 * n + 8))));
    note($sformatf("DS3 %0d: X, FEBE and FEAC fields of %0d M-frames and %0d code words as expected", l + 1,
                   port.x_sent.size(), port.codes_sent.size()));
  endfunction

  // STATUS OVER A CORE RESET
  localparam int STATUS_REACH = 4;
  localparam int REPLAY_LEAST = 87;

  longint rst_fell;   // pclk edges before rst_n last fell
  longint rst_rose;

  always @(negedge rst_n)
    rst_fell = pclk_edges;

  always @(posedge rst_n)
    rst_rose = pclk_edges;

  // STATUS bit 0 must read 0 from a core reset until the replay's last word is in the core. It is read back to
  // back from the fall of rst_n, which comes early in a pclk cycle, with the first read started so that it is
  // sampled STATUS_REACH pclk edges after the fall. Bit 0 must stay clear until the replay has shown words waiting
  // in bit 1 and sent them all, and for at least REPLAY_LEAST edges after the rise, since the sender takes one
  // word an edge at most. From the read that shows it set, the model and the receivers take the replayed words as
  // loaded: X = 0 on DS3 1, FEBE force on DS3 2 and FEAC code 0x2A on DS3 3. The first M-frame after the reset
  // must carry the reset word, and the later M-frames and the first code word the replayed ones. Every port
  // requests at half the DS3 rate from the reset until then, so DS3 1's replayed X arrives between X1 and X2 of
  // that first M-frame. Before the reset the words are written after the FEBE bits of an M-frame, so that they
  // load after its last field.
  //
  // Then X toggles on DS3 1 load between X1 and X2, FEBE force toggles on DS3 2 between the first and last FEBE
  // bits, and code 0x15 loads on DS3 3 between bits c2 and c3 of the second code word. The loads fall at the
  // start, middle and end of each field. Two toggles load just ahead of the copy at the end of an M-frame and must
  // show in the next M-frame, and the loads at the start of a field must not show in their own M-frame, which
  // checks the load window in this run.
  task automatic test_mframe_fields();
    int x_start = 32 + LOAD_HALF;
    int x_end = X2_BIT - 16 - LOAD_HALF;
    int febe_start = FEBE_FIRST + 16 + LOAD_HALF;
    int febe_end = FEBE_LAST - 16 - LOAD_HALF;
    int frame_end = DS3_FRAME - 40 - LOAD_HALF;
    string x_field = "X1 to X2";
    string febe_field = "the FEBE bits";
    string copy_field = "the copy at the end of the M-frame";
    bit [31:0] value;
    bit [8:0]  words [LANES] = '{9'h000, 9'h101, 9'h0AB};
    int        reads_low = 0;
    int        reads_after = 0;
    int        waiting = 0;
    longint    sent_all = -1;
    longint    sampled;
    longint    first_sample = -1;
    longint    span;
    longint    x_built;
    cycle_limit = 335000;
    spread(60.0);
    build();
    acquire_all();
    foreach (tributary[t])
      tributary[t].strict = 0;
    foreach (requester[l])
      requester[l].full_rate();
    ready = 1;
    power_up();
    if (loopback)
      fail("the M-frame field test needs the design");
    wait_loaded();
    while (built(1) < FEBE_LAST + 16)
      next_edge();
    foreach (words[l])
      set_lane(l, words[l]);
    wait_loaded();
    wait_mframes(2, 2);

    // pclk edges from just after one to the sample of a STATUS read started there
    @(posedge pclk);
    #1;
    span = pclk_edges;
    apb_expect(STATUS, 1);
    span = pclk_edges - span;

    // STATUS and the fields over a core reset
    foreach (requester[l])
      requester[l].set_ppm(-500000.0);
    start_core_reset(2.0, 400, "core reset");
    wait (!rst_n);
    while (pclk_edges < rst_fell + STATUS_REACH - span) begin
      @(posedge pclk);
      #1;
    end
    forever begin
      bit after_rise;
      apb_read(STATUS, value);
      sampled = pclk_edges;
      if (first_sample < 0)
        first_sample = sampled - rst_fell;
      after_rise = rst_n && rst_rose < sampled;
      if (value[0] && (!after_rise || sampled - rst_rose < REPLAY_LEAST))
        fail($sformatf("STATUS reads 0x%08h %0d pclk edges after rst_n %s", value,
                       after_rise ? sampled - rst_rose : sampled - rst_fell, after_rise ? "rose" : "fell"));
      if (!after_rise) begin
        reads_low++;
        continue;
      end
      if (reads_after++ == 0)
        note($sformatf("first STATUS read after rst_n rose, %0d pclk edges after it: 0x%08h", sampled - rst_rose,
                       value));
      waiting += value[1];
      if (!value[1] && waiting > 0 && sent_all < 0)
        sent_all = sampled - rst_rose;
      if (value[0])
        break;
      if (reads_after > 2000)
        fail($sformatf("STATUS stays 0x%08h after the core reset", value));
    end
    x_built = built(0);
    note($sformatf("STATUS: %0d reads during the reset, the first sampled %0d pclk edges after rst_n fell",
                   reads_low, first_sample));
    note($sformatf("STATUS: bit 1 set in %0d reads after rst_n rose and clear from %0d pclk edges, bit 0 set from %0d",
                   waiting, sent_all, sampled - rst_rose));
    if (value != 1 || waiting == 0)
      fail($sformatf("STATUS reads 0x%08h with the shadow loaded again, after %0d reads with words waiting", value,
                     waiting));
    if (x_built < 1 || x_built > X2_BIT)
      fail($sformatf("DS3 1 had built %0d bits of its first M-frame when the replay ended, not between X1 and X2",
                     x_built));
    reference.config_settled();
    foreach (receiver[l]) begin
      receiver[l].config_settled(now);
      aimed_frame[l][0] = 0;
      aimed_word[l][0] = words[l];
      aimed[l] = 1;
    end

    // Loads aimed inside each field, at the full rate again
    foreach (requester[l])
      requester[l].full_rate();
    aim_lane(0, 9'h001, 2, x_start, 0, X2_BIT, x_field);
    aim_lane(1, 9'h001, 2, febe_start, FEBE_FIRST, FEBE_LAST, febe_field);
    aim_lane(0, 9'h000, 3, x_end, 0, X2_BIT, x_field);
    aim_lane(1, 9'h101, 3, febe_end, FEBE_FIRST, FEBE_LAST, febe_field);
    aim_lane(0, 9'h001, 4, X2_BIT / 2, 0, X2_BIT, x_field);
    aim_lane(1, 9'h001, 4, (FEBE_FIRST + FEBE_LAST) / 2, FEBE_FIRST, FEBE_LAST, febe_field);
    aim_lane(1, 9'h101, 5, febe_start, FEBE_FIRST, FEBE_LAST, febe_field);
    aim_lane(0, 9'h000, 5, frame_end, FEBE_LAST, DS3_FRAME - 1, copy_field);
    aim_lane(0, 9'h001, 6, x_end, 0, X2_BIT, x_field);
    aim_lane(0, 9'h000, 7, x_start, 0, X2_BIT, x_field);
    aim_lane(1, 9'h001, 7, frame_end, FEBE_LAST, DS3_FRAME - 1, copy_field);
    aim_lane(1, 9'h101, 8, febe_start, FEBE_FIRST, FEBE_LAST, febe_field);
    aim_lane(0, 9'h001, 9, X2_BIT / 2, 0, X2_BIT, x_field);
    aim_lane(2, 9'h057, 27, 2000, FEAC_BIT, DS3_FRAME + FEAC_BIT, "FEAC bits c2 to c3 of the code word");

    // The code word of the third pattern carries the new code
    while (receiver[2].codes_sent.size() < 3)
      wait_cycles(1000);
    foreach (receiver[l])
      expect_fields(l);
    finish_run(0, 0);
  endtask

  // RUN SELECTION
  initial begin
    ready = 0;
    hold_core_reset = 0;
    rst_n = 1;
    presetn = 1;
    drop_valid = 0;
    ds3_1_req = 0;
    ds3_2_req = 0;
    ds3_3_req = 0;
    void'($value$plusargs("test=%s", test));
    loopback = $test$plusargs("loopback");
    note($sformatf("test %s%s", test, loopback ? " on the reference model" : ""));
    case (test)
      "workload":   test_workload();
      "slip":       test_slip();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "regs":       test_regs();
      "ais_rate":   test_ais_rate();
      "burst":      test_burst();
      "underflow":  test_underflow();
      "flush":      test_flush();
      "leak":       test_leak();
      "mframe_fields": test_mframe_fields();
      default:      fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
