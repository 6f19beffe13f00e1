// Elastic-store lane: one DS3's 28 DS1 stores, output bit buffers and desynchronizer.
module es_lane
  import m13_pkg::*;
#(
  parameter int LANE         = 0,
  parameter int BITBUF_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  dm_valid,
  input  logic [1:0]            dm_lane,
  input  logic [4:0]            dm_ds1,
  input  logic [7:0]            dm_bits,
  input  logic [3:0]            dm_count,
  input  logic                  dm_inc,
  input  logic                  dm_dec,
  input  logic [VT_PER_STS-1:0] ds1_ais,
  output logic [VT_PER_STS-1:0] ds1_bit,
  input  logic [VT_PER_STS-1:0] ds1_take,
  output logic [VT_PER_STS-1:0] stuff_req,
  output logic [VT_PER_STS-1:0] ds1_running,
  output logic                  slip_valid,
  output logic [4:0]            slip_ds1
);

  localparam int HELD_BITS = $clog2(BITBUF_DEPTH + 1);

  // PER-DS1 STATE
  // The pointers carry one wrap bit, so a full store (256 bits) differs from an empty one. A flush
  // leaves them in place and marks the DS1 for restart, and its next chunk is written from the
  // read pointer on.
  logic [VT_PER_STS-1:0][8:0]       write_ptr;   // bit position
  logic [VT_PER_STS-1:0][6:0]       read_ptr;    // nibble position
  logic [VT_PER_STS-1:0]            restart;     // write pointer stale since a flush
  logic [VT_PER_STS-1:0]            reading;     // centre reached, refills allowed
  logic [VT_PER_STS-1:0]            in_flight;   // refill read, nibble not yet loaded
  logic [VT_PER_STS-1:0]            slot_free;
  logic [VT_PER_STS-1:0][HELD_BITS-1:0] bits_held;
  logic [VT_PER_STS-1:0]            underflow;
  logic [VT_PER_STS-1:0]            empty;
  logic [VT_PER_STS-1:0]            drop;        // flushes that can meet a chunk in the pipeline
  logic [31:0]                      drop_table;  // zeros past DS1 27
  logic [VT_PER_STS-1:0]            commit;
  logic [VT_PER_STS-1:0]            fetch;
  logic [VT_PER_STS-1:0]            load;

  logic       commit_valid;
  logic       commit_start;
  logic       overflow_valid;
  logic       fetch_valid;
  logic       refill_valid;
  logic [4:0] result_ds1;   // DS1 of the commit or overflow
  logic [8:0] commit_ptr;
  logic [6:0] fetch_next;

  assign drop = ds1_ais | underflow;
  assign drop_table = 32'(drop);

  always_comb begin
    for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
      empty[ds1] = drop[ds1] | (overflow_valid && result_ds1 == 5'(ds1));
      commit[ds1] = commit_valid && result_ds1 == 5'(ds1);
    end
  end

  // Each DS1 has its pointers behind a clock gate that opens for its commit or fetch. The two
  // never fall in one cycle, and each loads the other pointer with its own value from the lookup
  // multiplexer.
  logic [8:0] write_ptr_bus;
  logic [6:0] read_ptr_bus;

  for (genvar ds1 = 0; ds1 < VT_PER_STS; ds1++) begin : g_ptr
    logic       ptr_clk;
    logic [8:0] write_q;
    logic [6:0] read_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (commit[ds1] | fetch[ds1]),
      .scan_en (scan_en),
      .gclk    (ptr_clk)
    );

    always_ff @(posedge ptr_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= '0;
        read_q  <= '0;
      end else begin
        write_q <= write_ptr_bus;
        read_q  <= read_ptr_bus;
      end
    end

    assign write_ptr[ds1] = write_q;
    assign read_ptr[ds1] = read_q;
  end

  // One gate per flag vector, opened only when a flag changes
  logic restart_change;
  logic reading_change;
  logic in_flight_change;
  logic restart_clk;
  logic reading_clk;
  logic in_flight_clk;

  assign restart_change   = ((empty & ~restart) | (commit & restart)) != '0;
  assign reading_change   = ((empty & reading) != '0) || (commit_start && (commit & ~reading) != '0);
  assign in_flight_change = ((empty & in_flight) != '0) || fetch_valid || refill_valid;

  clock_gate u_restart_gate (
    .clk     (clk),
    .enable  (restart_change),
    .scan_en (scan_en),
    .gclk    (restart_clk)
  );

  clock_gate u_reading_gate (
    .clk     (clk),
    .enable  (reading_change),
    .scan_en (scan_en),
    .gclk    (reading_clk)
  );

  clock_gate u_in_flight_gate (
    .clk     (clk),
    .enable  (in_flight_change),
    .scan_en (scan_en),
    .gclk    (in_flight_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else begin
      restart <= empty | (restart & ~commit);
    end
  end

  always_ff @(posedge reading_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
    end else begin
      reading <= ~empty & (reading | (commit & {VT_PER_STS{commit_start}}));
    end
  end

  always_ff @(posedge in_flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= ~empty & ~load & (in_flight | fetch);
    end
  end

  assign ds1_running = reading;

  // CHUNK INPUT
  logic       chunk_valid;
  logic [4:0] chunk_ds1;
  logic [7:0] chunk_bits;
  logic [3:0] chunk_count;
  logic       chunk_inc;
  logic       chunk_dec;
  logic       chunk_here;
  logic       chunk_clk;

  assign chunk_here = dm_valid && (dm_lane == 2'(LANE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= chunk_here;
    end
  end

  clock_gate u_chunk_gate (
    .clk     (clk),
    .enable  (chunk_here),
    .scan_en (scan_en),
    .gclk    (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_ds1   <= dm_ds1;
    chunk_bits  <= dm_bits;
    chunk_count <= dm_count;
    chunk_inc   <= dm_inc;
    chunk_dec   <= dm_dec;
  end

  // STATE LOOKUP
  // One multiplexer reads the state of a DS1 for the chunk lookup, the commit, the fill sample and
  // the fetch, in that order of priority. Chunks are at least seven cycles apart and commit two
  // cycles after their lookup, so one of the two sample cycles of every slot is free, and a fetch
  // waits for a free cycle.
  logic [4:0]       fill_ds1;
  logic             fill_sample;
  logic             sample_now;
  logic [4:0]       fetch_ds1;
  logic [4:0]       select_ds1;
  logic [8:0]       pick_write_ptr;
  logic [6:0]       pick_read_ptr;
  logic             pick_restart;
  logic             pick_in_flight;
  logic [HELD_BITS-1:0] pick_held;
  logic             pick_reading;

  assign sample_now = fill_sample & ~chunk_valid & ~commit_valid;
  always_comb begin
    if (chunk_valid) begin
      select_ds1 = chunk_ds1;
    end else if (commit_valid) begin
      select_ds1 = result_ds1;
    end else if (fill_sample) begin
      select_ds1 = fill_ds1;
    end else begin
      select_ds1 = fetch_ds1;
    end
  end

  // The table is padded with zeros to 32 entries, so a select past DS1 27, which never occurs,
  // reads a defined value rather than an x.
  typedef struct packed {
    logic [8:0]           write_ptr;
    logic [6:0]           read_ptr;
    logic                 restart;
    logic                 in_flight;
    logic [HELD_BITS-1:0] held;
    logic                 reading;
  } ds1_state_t;

  ds1_state_t [31:0] state_table;
  ds1_state_t        pick;

  always_comb begin
    state_table = '0;
    for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
      state_table[ds1] = '{write_ptr[ds1], read_ptr[ds1], restart[ds1], in_flight[ds1],
                           bits_held[ds1], reading[ds1]};
    end
  end

  assign pick = state_table[select_ds1];
  assign pick_write_ptr = pick.write_ptr;
  assign pick_read_ptr  = pick.read_ptr;
  assign pick_restart   = pick.restart;
  assign pick_in_flight = pick.in_flight;
  assign pick_held      = pick.held;
  assign pick_reading   = pick.reading;

  // WRITE LOOKUP
  // A DS1 flushed while its chunk is in the pipeline drops the chunk, since its pointers were read
  // before the flush.
  logic       lookup_valid;
  logic [4:0] lookup_ds1;
  logic [7:0] lookup_bits;
  logic [3:0] lookup_count;
  logic [8:0] lookup_ptr;
  logic [8:0] lookup_fill;
  logic [8:0] chunk_ptr;
  logic [6:0] chunk_nibbles;
  logic       lookup_clk;

  assign chunk_ptr = pick_restart ? {pick_read_ptr, 2'b0} : pick_write_ptr;
  assign chunk_nibbles = chunk_ptr[8:2] - pick_read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= chunk_valid && (chunk_count != '0) && !drop_table[chunk_ds1];
    end
  end

  clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (chunk_valid),
    .scan_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_ds1   <= chunk_ds1;
    lookup_bits  <= chunk_bits;
    lookup_count <= chunk_count;
    lookup_ptr   <= chunk_ptr;
    lookup_fill  <= {chunk_nibbles, chunk_ptr[1:0]};
  end

  // WRITE ALIGN
  // Bit p of a store is bit 31 - p mod 32 of its word. The chunk rotated by p mod 8 and repeated
  // four times lines up with the mask in both words, so only the mask depends on the word.
  logic [2:0] offset;
  logic [4:0] start;
  logic [5:0] stop;
  logic [9:0] new_fill;
  logic [7:0] rotated;
  logic       overflow;
  logic       write_go;
  logic       spill;

  assign offset = lookup_ptr[2:0];
  assign start = lookup_ptr[4:0];
  assign stop = 6'(start) + 6'(lookup_count);
  assign new_fill = 10'(lookup_fill) + 10'(lookup_count);
  assign rotated = 8'({lookup_bits, lookup_bits} >> offset);
  assign overflow = (new_fill > 10'(ES_BITS));
  assign write_go = lookup_valid && !drop_table[lookup_ds1] && !overflow;
  assign spill = (stop > 6'd32);

  // PORT A
  logic        es_write_en;
  logic [7:0]  es_write_addr;
  logic [7:0]  es_write_byte;
  logic [31:0] es_write_mask;
  logic        spill_pending;
  logic [2:0]  spill_stop;
  logic [7:0]  spill_addr;
  logic        word_clk;
  logic        commit_clk;

  assign spill_addr = {es_write_addr[7:3], es_write_addr[2:0] + 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      es_write_en    <= 1'b0;
      spill_pending  <= 1'b0;
      commit_valid   <= 1'b0;
      overflow_valid <= 1'b0;
    end else begin
      es_write_en    <= write_go | spill_pending;
      spill_pending  <= write_go & spill;
      commit_valid   <= write_go;
      overflow_valid <= lookup_valid && !drop_table[lookup_ds1] && overflow;
    end
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (lookup_valid | spill_pending),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (lookup_valid) begin
      es_write_addr <= {lookup_ds1, lookup_ptr[7:5]};
      es_write_mask <= (32'hFFFF_FFFF >> start) & ~(32'hFFFF_FFFF >> stop);
    end else begin
      es_write_addr <= spill_addr;
      es_write_mask <= {~(8'hFF >> spill_stop), 24'h0};
    end
  end

  clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (lookup_valid),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    es_write_byte <= rotated;
    spill_stop    <= stop[2:0];
    result_ds1    <= lookup_ds1;
    commit_ptr    <= lookup_ptr + 9'(lookup_count);
    commit_start  <= (new_fill >= 10'(ES_CENTRE));
  end

  // The write pointer moves on with the first word's write. The spilled bits land one cycle later,
  // and a read of the nibble they complete reaches port B three cycles later at the earliest.

  // ROUND-ROBIN ARBITER
  // The DS1 granted in the last cycle still requests until its fetch goes, so it is masked. A held
  // fetch keeps its grant.
  logic [VT_PER_STS-1:0] request;
  logic [VT_PER_STS-1:0] last_grant;   // one-hot, held between grants
  logic [VT_PER_STS-1:0] eligible;
  logic [VT_PER_STS-1:0] after_last;
  logic [VT_PER_STS-1:0] candidates;
  logic [VT_PER_STS-1:0] grant;
  logic [4:0]            grant_ds1;
  logic                  fetch_hold;
  logic                  grant_clk;

  always_comb begin
    for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
      request[ds1] = reading[ds1]
                   && !in_flight[ds1]
                   && slot_free[ds1]
                   && (write_ptr[ds1][8:2] != read_ptr[ds1]);
    end
  end

  assign eligible = request & ~(last_grant & {VT_PER_STS{fetch_valid}});

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
      after_last[ds1] = passed;
      passed = passed | last_grant[ds1];
    end
  end

  assign candidates = ((eligible & after_last) != '0) ? (eligible & after_last) : eligible;

  always_comb begin
    logic lower;
    lower = 1'b0;
    grant_ds1 = '0;
    for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
      grant[ds1] = candidates[ds1] & !lower;
      lower = lower | candidates[ds1];
      grant_ds1 = grant_ds1 | ({5{grant[ds1]}} & 5'(ds1));
    end
  end

  // Opened for any eligible DS1, with the hold left in the data path
  clock_gate u_grant_gate (
    .clk     (clk),
    .enable  (eligible != '0),
    .scan_en (scan_en),
    .gclk    (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
      fetch_ds1  <= '0;
    end else if (!fetch_hold) begin
      last_grant <= grant;
      fetch_ds1  <= grant_ds1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= (grant != '0) | fetch_hold;
    end
  end

  // PORT B FETCH
  // A read of the word that port A writes next is held for a cycle, since the macro has no
  // collision handling.
  logic [7:0] fetch_addr;
  logic       port_a_next;
  logic [7:0] port_a_next_addr;
  logic       collision;
  logic       fetch_go;

  assign fetch_next = pick_read_ptr + 1'b1;
  assign fetch_addr = {fetch_ds1, pick_read_ptr[5:3]};

  assign port_a_next = lookup_valid | spill_pending;
  assign port_a_next_addr = spill_pending ? spill_addr : {lookup_ds1, lookup_ptr[7:5]};
  assign collision = port_a_next && (port_a_next_addr == fetch_addr);
  assign fetch_go = fetch_valid & ~chunk_valid & ~commit_valid & ~fill_sample & ~collision;
  assign fetch_hold = fetch_valid & ~fetch_go;

  // A DS1 flushed since its grant no longer reads, so its read goes out but neither moves its
  // pointer nor sets its in-flight flag, and the nibble is dropped on return. Each DS1 takes its own
  // reading flag, a register output, because the lane's pick of it comes too late for the pointer
  // gates.
  assign fetch = last_grant & reading & {VT_PER_STS{fetch_go}};

  assign write_ptr_bus = commit_valid ? commit_ptr : pick_write_ptr;
  assign read_ptr_bus = commit_valid ? pick_read_ptr : fetch_next;

  logic       es_read_en;
  logic [7:0] es_read_addr;
  logic [2:0] read_nibble;
  logic       read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      es_read_en <= 1'b0;
    end else begin
      es_read_en <= fetch_go;
    end
  end

  // Opened for every pending fetch, with fetch_go left in the data path
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (fetch_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (fetch_go) begin
      es_read_addr <= fetch_addr;
      read_nibble  <= pick_read_ptr[2:0];
    end
  end

  // ELASTIC STORE
  logic [31:0] es_read_data;

  sram_2p_256x32 u_es (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_en   (es_write_en),
    .write_addr (es_write_addr),
    .write_data ({4{es_write_byte}}),
    .write_mask (es_write_mask),
    .read_en    (es_read_en),
    .read_addr  (es_read_addr),
    .read_data  (es_read_data)
  );

  // READ RETURN
  logic [1:0] return_valid;
  logic [4:0] issued_ds1;
  logic [2:0] issued_nibble;
  logic [4:0] return_ds1;
  logic [2:0] return_nibble;
  logic [4:0] refill_ds1;
  logic [3:0] refill_nibble;
  logic [1:0] return_clk;
  logic       refill_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      refill_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[0], es_read_en};
      refill_valid <= return_valid[1];
    end
  end

  // Each stage moves only with its read
  clock_gate u_return0_gate (
    .clk     (clk),
    .enable  (es_read_en),
    .scan_en (scan_en),
    .gclk    (return_clk[0])
  );

  clock_gate u_return1_gate (
    .clk     (clk),
    .enable  (return_valid[0]),
    .scan_en (scan_en),
    .gclk    (return_clk[1])
  );

  clock_gate u_refill_gate (
    .clk     (clk),
    .enable  (return_valid[1]),
    .scan_en (scan_en),
    .gclk    (refill_clk)
  );

  always_ff @(posedge return_clk[0]) begin
    issued_ds1    <= es_read_addr[7:3];
    issued_nibble <= read_nibble;
  end

  always_ff @(posedge return_clk[1]) begin
    return_ds1    <= issued_ds1;
    return_nibble <= issued_nibble;
  end

  always_ff @(posedge refill_clk) begin
    refill_ds1    <= return_ds1;
    refill_nibble <= es_read_data[31 - 4*return_nibble -: 4];
  end

  // A refill of a DS1 flushed since its fetch is dropped.
  always_comb begin
    for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
      load[ds1] = refill_valid && (refill_ds1 == 5'(ds1)) && in_flight[ds1];
    end
  end

  // BIT BUFFERS
  for (genvar ds1 = 0; ds1 < VT_PER_STS; ds1++) begin : g_ds1
    bitbuf #(
      .BITBUF_DEPTH (BITBUF_DEPTH)
    ) u_bitbuf (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .flush       (empty[ds1]),
      .load        (load[ds1]),
      .load_nibble (refill_nibble),
      .take        (ds1_take[ds1]),
      .head_bit    (ds1_bit[ds1]),
      .slot_free   (slot_free[ds1]),
      .bits_held   (bits_held[ds1]),
      .underflow   (underflow[ds1])
    );
  end

  // SLIP EVENTS
  // Slips of several DS1s in one cycle wait in their flags and leave one per cycle.
  logic [VT_PER_STS-1:0] slip_pending;
  logic [VT_PER_STS-1:0] slip_first;
  logic [4:0]            slip_first_ds1;
  logic                  slip_busy;
  logic                  slip_clk;

  always_comb begin
    logic lower;
    lower = 1'b0;
    slip_first_ds1 = '0;
    for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
      slip_first[ds1] = slip_pending[ds1] & !lower;
      lower = lower | slip_pending[ds1];
      slip_first_ds1 = slip_first_ds1 | ({5{slip_first[ds1]}} & 5'(ds1));
    end
  end

  assign slip_busy = (slip_pending != '0) || (underflow != '0) || overflow_valid || slip_valid;

  clock_gate u_slip_gate (
    .clk     (clk),
    .enable  (slip_busy),
    .scan_en (scan_en),
    .gclk    (slip_clk)
  );

  always_ff @(posedge slip_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= '0;
      slip_valid   <= 1'b0;
      slip_ds1     <= '0;
    end else begin
      for (int ds1 = 0; ds1 < VT_PER_STS; ds1++) begin
        slip_pending[ds1] <= (slip_pending[ds1] & ~slip_first[ds1])
                           | underflow[ds1]
                           | (overflow_valid && result_ds1 == 5'(ds1));
      end
      slip_valid <= (slip_pending != '0);
      slip_ds1   <= slip_first_ds1;
    end
  end

  // DESYNCHRONIZER
  // The fill of the next DS1 to update is sampled in the last cycles of a slot and summed in the
  // next slot.
  logic [8:0]       sample_ptr;
  logic [6:0]       sample_read_ptr;
  logic             sample_restart;
  logic             sample_in_flight;
  logic [HELD_BITS-1:0] sample_held;
  logic             sample_reading;
  logic [6:0]       sample_nibbles;
  logic [8:0]       sample_store;
  logic [8:0]       sample_buffer;
  logic [8:0]       update_fill;
  logic             sample_clk;

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (sample_now),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_ptr       <= pick_write_ptr;
    sample_read_ptr  <= pick_read_ptr;
    sample_restart   <= pick_restart;
    sample_in_flight <= pick_in_flight;
    sample_held      <= pick_held;
    sample_reading   <= pick_reading;
  end

  assign sample_buffer = 9'(sample_held) + {6'b0, sample_in_flight, 2'b0};

  assign sample_nibbles = sample_ptr[8:2] - sample_read_ptr;
  assign sample_store = sample_restart ? '0 : {sample_nibbles, sample_ptr[1:0]};
  assign update_fill = sample_store + sample_buffer;

  logic        acc_enable;
  logic        acc_write;
  logic [5:0]  acc_addr;
  logic [63:0] acc_write_data;
  logic [63:0] acc_read_data;

  desync u_desync (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .event_valid    (chunk_valid),
    .event_ds1      (chunk_ds1),
    .event_inc      (chunk_inc),
    .event_dec      (chunk_dec),
    .fill_ds1       (fill_ds1),
    .fill_sample    (fill_sample),
    .fill           (update_fill),
    .running        (sample_reading),
    .acc_enable     (acc_enable),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_write_data (acc_write_data),
    .acc_read_data  (acc_read_data),
    .stuff_req      (stuff_req)
  );

  sram_1p_64x64 u_acc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (acc_enable),
    .write      (acc_write),
    .addr       (acc_addr),
    .write_data (acc_write_data),
    .read_data  (acc_read_data)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(es_write_en && es_read_en && es_write_addr == es_read_addr));

endmodule
