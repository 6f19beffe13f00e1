package m13_reference_pkg;
  import m13_model_pkg::*;

  // INSTANTS
  // The model advances one rising clk edge at a time, as the specification counts them: edge 1 is the first
  // after rst_n rises, cycle n follows edge n, and the core runs from cycle 2.
  localparam int CORE_EDGE     = 3;
  localparam int CHUNK_DELAY   = 9;      // drop byte sampled at edge E, chunk of its lane in cycle E + 9
  localparam int SAMPLE_CYCLE  = 5;      // first slot cycle in which the next DS1's fill can be sampled
  localparam int UPDATE_CYCLE  = 4;      // slot cycle whose end sets the stuff request
  localparam int ES_BITS       = 256;
  localparam int ES_CENTRE     = 128;
  localparam int REFILL_BITS   = 4;      // elastic store to bit buffer
  localparam int BITBUF_DEPTH  = 8;      // shipped depth, unless +bitbuf_depth gives the design's
  localparam int READ_LATENCY  = 4;      // cycles from a port B read to the refill load

  // DESYNCHRONIZER, 16 FRACTION BITS
  localparam longint EVENT_STEP = 64'sd8 <<< 16;
  localparam longint LEAK_LIMIT = 64'sd64 <<< 16;
  localparam longint LEAK_STEP  = 64'sd7;
  localparam longint CENTRE     = 64'sd128 <<< 16;

  // Kinds of flush
  localparam int FLUSH_SLIP    = 0;
  localparam int FLUSH_LOP     = 1;
  localparam int FLUSH_AIS     = 2;
  localparam int FLUSH_DISABLE = 3;
  localparam int FLUSH_KINDS   = 4;

  // Owners of DS3 bits besides the DS1s
  localparam int OWN_FIXED  = -1;
  localparam int OWN_CONFIG = -2;   // X, FEAC and FEBE bits follow LANE_CFG
  localparam int OWN_PARITY = -3;
  localparam int OWN_OPEN   = -4;   // X, FEAC or FEBE bit of a copy made while the shadow could hold either word

  // DROP RECEIVER
  // Position of each STS-1 as the drop receiver tracks it
  class reference_receiver;
    bit       c1_seen;
    int       sts_last;
    int       column [LANES];
    int       row [LANES];
    int       frame [LANES];
    bit       j1_seen [LANES];
    bit       v1_seen [LANES];
    bit       last_unmarked [LANES];
    bit       after_j1 [LANES];  // last SPE byte was taken as J1
    bit       wrapped [LANES];   // count has passed row 9, column 87 since the last J1

    function void restart();
      c1_seen = 0;
      sts_last = 0;
      column = '{default: 1};
      row = '{default: 1};
      frame = '{default: 0};
      j1_seen = '{default: 0};
      v1_seen = '{default: 0};
      last_unmarked = '{default: 0};
      after_j1 = '{default: 0};
      wrapped = '{default: 0};
    endfunction

    function new();
      restart();
    endfunction

    // Returns 1 for a byte of a VT column of a live STS-1, with its STS-1, VT and superframe position
    function bit take_byte(bit spe, bit marker, output int sts, output int vt, output int pos);
      bit c1 = marker && !spe;
      bit is_spe = spe && c1_seen;
      int step_column, step_row, block;
      bit is_j1, is_v1, is_wrap;
      sts = (c1 || sts_last == 2) ? 0 : sts_last + 1;
      sts_last = sts;
      if (c1)
        c1_seen = 1;
      vt = 0;
      pos = 0;
      if (!is_spe)
        return 0;
      step_column = column[sts] == 87 ? 1 : column[sts] + 1;
      step_row = column[sts] != 87 ? row[sts] : row[sts] == 9 ? 1 : row[sts] + 1;
      is_j1 = marker && last_unmarked[sts];

      // A late J1 one byte after a wrap also stands at column 2 of row 1, so V1 is told by the J1 before it
      is_v1 = marker && after_j1[sts] && step_column == 2 && step_row == 1;
      is_wrap = step_column == 1 && step_row == 1;
      column[sts] = is_j1 ? 1 : step_column;
      row[sts] = is_j1 ? 1 : step_row;

      // A J1 that ends a count which has already wrapped keeps the phase, since the wrap began the frame
      if (is_v1)
        frame[sts] = 0;
      else if ((is_j1 && !wrapped[sts]) || (!is_j1 && is_wrap))
        frame[sts] = (frame[sts] + 1) % 4;
      if (is_j1)
        wrapped[sts] = 0;
      else if (is_wrap)
        wrapped[sts] = 1;

      j1_seen[sts] |= is_j1;
      v1_seen[sts] |= is_v1;
      last_unmarked[sts] = !marker;
      after_j1[sts] = is_j1;
      if (!j1_seen[sts] || !v1_seen[sts] || column[sts] == 1 || column[sts] == 30 || column[sts] == 59)
        return 0;
      block = column[sts] < 30 ? 0 : column[sts] < 59 ? 1 : 2;
      vt = column[sts] - (block == 0 ? 2 : block == 1 ? 31 : 60);
      pos = 27 * frame[sts] + 3 * (row[sts] - 1) + block;
      return 1;
    endfunction
  endclass

  // CHUNK
  // What the demapper hands a lane for one VT byte
  typedef struct {
    longint   cycle;
    int       ds1;
    bit [7:0] bits;
    int       count;
    bit       inc;
    bit       dec;
    bit       in_norm;   // VT state after the byte, seen by the lane from the chunk's cycle on
    bit       in_ais;
  } chunk_t;

  // VT POINTER AND DS1 EXTRACTION
  class reference_vt;
    int       state = 1;       // 0 NORM, 1 LOP, 2 AIS
    int       active;
    int       candidate;
    int       candidates;
    int       invalids;
    int       ais_count;
    int       v1_class;        // 0 invalid, 1 NDF enabled, 2 NDF normal, 3 all ones
    bit [1:0] v1_pointer;
    bit       inc_sf;
    bit       dec_sf;
    bit       copies_seen;     // a C copy was taken since the frame alignment last changed
    bit [1:0] c1_copies;       // bit 1 from offset 27, bit 0 from 53
    bit [1:0] c2_copies;
    int       increments;
    int       decrements;
    int       ndfs;

    function void restart();
      state = 1;
      active = 0;
      candidate = 0;
      candidates = 0;
      invalids = 0;
      ais_count = 0;
      v1_class = 0;
      v1_pointer = 0;
      inc_sf = 0;
      dec_sf = 0;
      copies_seen = 0;
      c1_copies = 0;
      c2_copies = 0;
    endfunction

    function void align(int pointer);
      active = pointer;
      state = 0;
      copies_seen = 0;
      c1_copies = 0;
      c2_copies = 0;
    endfunction

    function void classify_v1(bit [7:0] value);
      bit ndf_enabled = $countones(value[7:4] ^ 4'b1001) <= 1;
      bit ndf_normal = $countones(value[7:4] ^ 4'b0110) <= 1;
      bit size_ok = value[3:2] == 2'b11;
      v1_pointer = value[1:0];
      if (value == 8'hFF)
        v1_class = 3;
      else if (ndf_enabled && size_ok)
        v1_class = 1;
      else if (ndf_normal && size_ok)
        v1_class = 2;
      else
        v1_class = 0;
    endfunction

    // Offset from V5 of the byte at a superframe position under the active pointer
    function int offset_at(int pos);
      int q = pos < 27 ? pos + 77 : pos < 55 ? pos - 28 : pos < 81 ? pos - 29 : pos - 30;
      return (q - active + VC11_BYTES) % VC11_BYTES;
    endfunction

    // DS1 bits of the byte at a superframe position under the active pointer, with no justification pending,
    // one for the byte with the S bits
    function int bits_at(int pos);
      int r = offset_at(pos);
      if (pos % 27 == 0 || (pos == 55 && inc_sf) || state != 0)
        return 0;
      return r < 2 || r == 26 || r == 52 || r == 78 ? 0 : r == 27 || r == 53 || r == 79 ? 1 : 8;
    endfunction

    // Superframe positions whose byte carries DS1 bits
    function void bit_positions(output bit carries [108]);
      for (int pos = 0; pos < 108; pos++)
        carries[pos] = bits_at(pos) != 0;
    endfunction

    function void pointer_pair(bit [7:0] v2);
      bit [9:0] flipped = {v1_pointer, v2} ^ 10'(active);
      bit       in_range = v1_pointer == 0 && v2 <= 103;
      bit       in_norm = state == 0;
      bit       normal = v1_class == 2;
      bit       i_major = $countones(flipped & 10'b10_1010_1010) >= 3;
      bit       d_major = $countones(flipped & 10'b01_0101_0101) >= 3;
      bit       same_candidate = v2[6:0] == 7'(candidate);
      int       old_candidates = candidates;
      int       old_invalids = invalids;
      int       old_ais = ais_count;
      inc_sf = 0;
      dec_sf = 0;
      candidates = 0;
      ais_count = 0;
      invalids = 0;
      if (v1_class == 3 && v2 == 8'hFF) begin
        ais_count = old_ais == 3 ? 3 : old_ais + 1;
        if (old_ais >= 2)
          state = 2;
      end else if (v1_class == 1 && in_range) begin
        ndfs++;
        if (in_norm && flipped == 0)
          state = 0;
        else
          align(v2);
      end else if (normal && in_norm && flipped == 0) begin
      end else if (normal && in_norm && i_major && !d_major) begin
        inc_sf = 1;
        increments++;
      end else if (normal && in_norm && d_major && !i_major) begin
        dec_sf = 1;
        decrements++;
      end else if (normal && in_range && old_candidates == 2 && same_candidate) begin
        align(candidate);
      end else begin
        if (normal && in_range) begin
          candidates = old_candidates != 0 && same_candidate ? old_candidates + 1 : 1;
          candidate = v2;
        end
        invalids = old_invalids == 7 ? 7 : old_invalids + 1;
        if (old_invalids == 7)
          state = 1;
      end
    endfunction

    // S1 and S2 are data unless two of their three C copies are set. Copies missed since the alignment
    // changed count as clear, and with both missed the copy beside the S bits decides alone.
    function bit s_data(bit [1:0] copies, bit last);
      bit [2:0] votes = {copies, last};
      if (!copies_seen)
        return !last;
      return $countones(votes) <= 1;
    endfunction

    function void byte_at(int pos, bit [7:0] value, inout chunk_t chunk);
      int  q;
      int  r;
      bit  s1, s2;
      chunk.count = 0;
      chunk.bits = 0;
      chunk.inc = 0;
      chunk.dec = 0;
      if (pos == 0) begin
        classify_v1(value);
        chunk.in_norm = state == 0;
        chunk.in_ais = state == 2;
        return;
      end
      if (pos == 27) begin
        pointer_pair(value);
        chunk.in_norm = state == 0;
        chunk.in_ais = state == 2;
        return;
      end
      chunk.in_norm = state == 0;
      chunk.in_ais = state == 2;
      if (pos == 81 || (pos == 54 && !dec_sf))
        return;

      // A justification is cleared where it takes effect, so a V3 or byte after V3 that a late J1 brings
      // again is taken as in a superframe without one
      if (pos == 55 && inc_sf) begin
        active = active == 103 ? 0 : active + 1;
        inc_sf = 0;
        chunk.inc = 1;
        return;
      end
      q = pos < 27 ? pos + 77 : pos < 55 ? pos - 28 : pos < 81 ? pos - 29 : pos - 30;
      r = (q - active + VC11_BYTES) % VC11_BYTES;
      if (pos == 54) begin
        active = active == 0 ? 103 : active - 1;
        dec_sf = 0;
        chunk.dec = 1;
      end
      if (state != 0)
        return;
      case (r)
        0, 1, 26, 52, 78: ;
        27, 53: begin
          chunk.bits = {value[1], 7'd0};
          chunk.count = 1;
          copies_seen = 1;
          c1_copies[r == 27] = value[7];
          c2_copies[r == 27] = value[6];
        end
        79: begin
          s1 = s_data(c1_copies, value[7]);
          s2 = s_data(c2_copies, value[6]);
          chunk.count = 1;
          chunk.bits = {value[2], 7'd0};
          if (s1) begin
            chunk.bits[7 - chunk.count] = value[1];
            chunk.count++;
          end
          if (s2) begin
            chunk.bits[7 - chunk.count] = value[0];
            chunk.count++;
          end
        end
        default: begin
          chunk.bits = value;
          chunk.count = 8;
        end
      endcase
    endfunction
  endclass

  // LANE
  // One DS3's stores, bit buffers, refill port and desynchronizer, a cycle at a time. DS1 d of the lane
  // sits at index d of each array, and at bit d of each mask.
  class reference_lane;
    int             lane;
    int             depth = BITBUF_DEPTH;
    chunk_t         chunks [4];                 // on their way from the demapper
    int             chunk_head;
    int             chunk_count;

    // DS1 state
    bit             enabled [VT_PER_LANE];
    bit             in_norm [VT_PER_LANE];      // VT in NORM, as the lane sees it
    bit [8:0]       write_ptr [VT_PER_LANE];    // bit position with a wrap bit
    int             read_ptr [VT_PER_LANE];     // refill position with a wrap bit
    bit             restart [VT_PER_LANE];
    bit             reading [VT_PER_LANE];
    bit             in_flight [VT_PER_LANE];
    int             held [VT_PER_LANE];         // bits in the bit buffer
    bit             started [VT_PER_LANE];
    bit             data [VT_PER_LANE][512];    // bits committed and not yet taken, from data_head on
    int             data_head [VT_PER_LANE];
    int             data_count [VT_PER_LANE];
    longint         leak [VT_PER_LANE];         // L
    longint         smooth [VT_PER_LANE];       // S
    bit             request [VT_PER_LANE];      // stuff request
    bit             inc_pending [VT_PER_LANE];
    bit             dec_pending [VT_PER_LANE];

    // Comparison and figures
    longint         uncertain_until [VT_PER_LANE];   // its enable may differ in the design until this cycle
    longint         uncertain_last;
    bit             unchecked [VT_PER_LANE];         // it may have started or stopped at another cycle there
    int             slips [VT_PER_LANE];
    int             fill_low [VT_PER_LANE];          // while running, at the desynchronizer's samples
    int             fill_high [VT_PER_LANE];
    int             store_high [VT_PER_LANE];        // store alone, after each commit
    bit [31:0]      decisions [VT_PER_LANE];         // the last stuff decisions of its M12, newest in bit 0
    int             decided [VT_PER_LANE];
    int             start_frame [VT_PER_LANE];       // decisions taken when the DS1 last started
    int             settle_frames [VT_PER_LANE];     // from that start to its first unstuffed M-frame, or -1

    // Masks
    bit [VT_PER_LANE-1:0] dropped;    // LOP, AIS or disabled
    bit [VT_PER_LANE-1:0] flushed;    // emptied since it was dropped
    bit [VT_PER_LANE-1:0] wanting;    // asks for a refill

    // Refill rule: a flush withdraws the DS1's granted refill and drops a nibble on its way
    bit             in_ais [VT_PER_LANE];       // VT in AIS, as the lane sees it
    bit             withdrawn [VT_PER_LANE];    // its granted refill met a flush before the read went out
    int             refill_hits [FLUSH_KINDS];  // flushes that met a refill granted or on its way

    // Chunk pipeline, as registered in the current cycle
    chunk_t         chunk;
    bit             lookup_valid;
    chunk_t         lookup;
    int             lookup_ptr;
    int             lookup_fill;
    bit             commit_valid;
    bit             overflow_valid;
    chunk_t         result;
    int             commit_ptr;
    bit             commit_start;
    bit             spill_pending;
    int             spill_word;

    // Refill port
    int             last_grant;
    bit             fetch_valid;
    int             fetch_ds1;
    int             read_ds1 [READ_LATENCY];   // -1 for no read, oldest last

    // Desynchronizer
    int             slot_cycle;
    int             update_ds1;
    int             fill_ds1;
    bit             sweeping;
    int             sample_fill;
    bit             sample_reading;
    bit             take_inc;
    bit             take_dec;
    int             fill_q;
    bit             running_q;

    int             take_ds1;                  // taken by its M12 in the current cycle

    function new(int lane);
      this.lane = lane;
      enabled = '{default: 1};
      fill_low = '{default: 1 << 30};
      restart_core();
    endfunction

    function void restart_core();
      chunk_head = 0;
      chunk_count = 0;
      in_norm = '{default: 0};
      write_ptr = '{default: 0};
      read_ptr = '{default: 0};
      restart = '{default: 0};
      reading = '{default: 0};
      in_flight = '{default: 0};
      held = '{default: 0};
      started = '{default: 0};
      data_head = '{default: 0};
      data_count = '{default: 0};
      leak = '{default: 0};
      smooth = '{default: 0};
      request = '{default: 0};
      inc_pending = '{default: 0};
      dec_pending = '{default: 0};
      unchecked = '{default: 0};
      decisions = '{default: 0};
      decided = '{default: 0};
      start_frame = '{default: 0};
      settle_frames = '{default: -1};
      dropped = '1;
      flushed = '0;
      wanting = '0;
      in_ais = '{default: 0};
      withdrawn = '{default: 0};
      chunk = '{default: 0};
      lookup = chunk;
      result = chunk;
      lookup_valid = 0;
      commit_valid = 0;
      overflow_valid = 0;
      spill_pending = 0;
      last_grant = -1;
      fetch_valid = 0;
      fetch_ds1 = 0;
      read_ds1 = '{default: -1};
      slot_cycle = 0;
      update_ds1 = 0;
      fill_ds1 = 1;
      sweeping = 1;
      sample_fill = 0;
      sample_reading = 0;
      take_inc = 0;
      take_dec = 0;
      fill_q = 0;
      running_q = 0;
      take_ds1 = -1;
    endfunction

    function int store_bits(int d);
      int units = ((int'(write_ptr[d]) / REFILL_BITS) - read_ptr[d]) & (2 * ES_BITS / REFILL_BITS - 1);
      return restart[d] ? 0 : units * REFILL_BITS + int'(write_ptr[d]) % REFILL_BITS;
    endfunction

    function int fill(int d);
      return (store_bits(d) + held[d] + (in_flight[d] ? REFILL_BITS : 0)) % 512;
    endfunction

    function void set_enable(int d, bit value);
      enabled[d] = value;
      dropped[d] = !in_norm[d] || !value;
      if (!dropped[d])
        flushed[d] = 0;
    endfunction

    function void set_norm(int d, bit value, bit ais);
      in_norm[d] = value;
      in_ais[d] = ais;
      dropped[d] = !value || !enabled[d];
      if (!dropped[d])
        flushed[d] = 0;
    endfunction

    function void want(int d);
      wanting[d] = reading[d] && !in_flight[d] && held[d] <= depth - REFILL_BITS &&
                   int'(write_ptr[d]) / REFILL_BITS != read_ptr[d];
    endfunction

    // `refill` is 1 when a refill of the DS1 is granted or on its way at the flush
    function void flush(int d, int kind, bit refill, bit read_pending);
      if (refill)
        refill_hits[kind]++;
      if (read_pending)
        withdrawn[d] = 1;
      restart[d] = 1;
      reading[d] = 0;
      in_flight[d] = 0;
      held[d] = 0;
      started[d] = 0;
      data_count[d] = 0;
      wanting[d] = 0;
    endfunction

    // A refill of the DS1 granted in this cycle, waiting for its read, or read and not yet loaded
    function bit refill_at(int d, int grant, bit fetch_go);
      return in_flight[d] || read_pending(d, grant, fetch_go) || (fetch_valid && fetch_ds1 == d);
    endfunction

    // A granted refill whose read goes out after this cycle. A grant made while another read waits
    // is not taken.
    function bit read_pending(int d, int grant, bit fetch_go);
      if (fetch_valid && !fetch_go)
        return fetch_ds1 == d;
      return grant == d;
    endfunction

    // The M12 takes a bit in the current cycle; an empty bit buffer gives a 1
    function bit take(int d);
      take_ds1 = d;
      return held[d] == 0 ? 1'b1 : data[d][data_head[d]];
    endfunction

    // Cycle c, then the registers of the edge that ends it
    function void cycle(longint c);
      bit chunk_valid;
      int underflow = -1;
      int overflow = overflow_valid ? result.ds1 : -1;
      bit fill_sample = slot_cycle >= SAMPLE_CYCLE;
      int load_ds1 = read_ds1[READ_LATENCY - 1];
      int commit = commit_valid ? result.ds1 : -1;
      bit port_a_next;
      int port_a_word;
      bit fetch_go;
      int fetched = -1;
      int grant = -1;
      bit next_lookup_valid = 0;
      int next_lookup_ptr;
      int next_lookup_fill;
      bit next_commit_valid = 0;
      bit next_overflow_valid = 0;
      bit next_spill = 0;
      int next_commit_ptr;
      bit next_commit_start;
      bit [VT_PER_LANE-1:0] empty;
      bit [VT_PER_LANE-1:0] eligible;

      // Chunk of this cycle and the VT state that came with it. The flag is set by one assignment ahead of the
      // branch, because Verilator 5.046 dropped it when the branch set it.
      chunk_valid = chunk_count > 0 && chunks[chunk_head].cycle == c;
      if (chunk_valid) begin
        chunk = chunks[chunk_head];
        chunk_head = (chunk_head + 1) % 4;
        chunk_count--;
        set_norm(chunk.ds1, chunk.in_norm, chunk.in_ais);
      end
      if (uncertain_last > c)
        foreach (unchecked[d])
          if (uncertain_until[d] > c && in_norm[d] && enabled[d])
            unchecked[d] = 1;

      // Flushes
      if (take_ds1 >= 0 && started[take_ds1] && held[take_ds1] == 0)
        underflow = take_ds1;
      empty = dropped;
      if (underflow >= 0)
        empty[underflow] = 1;
      if (overflow >= 0)
        empty[overflow] = 1;

      // Fill sample of the DS1 updated in the next slot
      if (fill_sample && !chunk_valid && !commit_valid) begin
        sample_fill = fill(fill_ds1);
        sample_reading = reading[fill_ds1];
      end

      // Chunk lookup, then the write and its overflow check
      if (chunk_valid) begin
        int d;
        d = chunk.ds1;
        next_lookup_ptr = restart[d] ? read_ptr[d] * REFILL_BITS : int'(write_ptr[d]);
        next_lookup_fill = ((next_lookup_ptr / REFILL_BITS - read_ptr[d]) & (2 * ES_BITS / REFILL_BITS - 1)) *
                           REFILL_BITS + next_lookup_ptr % REFILL_BITS;
        next_lookup_valid = chunk.count != 0 && !dropped[d] && underflow != d;
      end
      if (lookup_valid) begin
        int new_fill;
        bit blocked;
        new_fill = lookup_fill + lookup.count;
        blocked = dropped[lookup.ds1] || underflow == lookup.ds1;
        next_commit_valid = !blocked && new_fill <= ES_BITS;
        next_overflow_valid = !blocked && new_fill > ES_BITS;
        next_spill = next_commit_valid && (lookup_ptr % 32) + lookup.count > 32;
        next_commit_ptr = (lookup_ptr + lookup.count) % (2 * ES_BITS);
        next_commit_start = new_fill >= ES_CENTRE;
      end
      port_a_next = lookup_valid || spill_pending;
      port_a_word = spill_pending ? spill_word : 8 * lookup.ds1 + (lookup_ptr / 32) % 8;

      // Refill arbiter, round robin after the last grant
      eligible = wanting;
      if (fetch_valid && last_grant >= 0)
        eligible[last_grant] = 0;
      if (eligible != 0) begin
        for (int d = last_grant + 1; d < VT_PER_LANE && grant < 0; d++)
          if (eligible[d])
            grant = d;
        for (int d = 0; d < VT_PER_LANE && grant < 0; d++)
          if (eligible[d])
            grant = d;
      end
      fetch_go = fetch_valid && !chunk_valid && !commit_valid && !fill_sample &&
                 !(port_a_next && port_a_word == 8 * fetch_ds1 + (read_ptr[fetch_ds1] * REFILL_BITS / 32) % 8);
      if (fetch_go)
        fetched = fetch_ds1;

      // Desynchronizer
      if (slot_cycle == 1) begin
        take_inc = inc_pending[update_ds1];
        take_dec = dec_pending[update_ds1];
        fill_q = sample_fill;
        running_q = sample_reading;
        inc_pending[update_ds1] = 0;
        dec_pending[update_ds1] = 0;
      end
      if (chunk_valid && chunk.inc)
        inc_pending[chunk.ds1] = 1;
      if (chunk_valid && chunk.dec)
        dec_pending[chunk.ds1] = 1;
      if (slot_cycle == UPDATE_CYCLE)
        update(update_ds1);

      // DS1 registers
      if (commit >= 0) begin
        write_ptr[commit] = 9'(commit_ptr);
        if (!empty[commit]) begin
          restart[commit] = 0;
          if (commit_start && !reading[commit]) begin
            start_frame[commit] = decided[commit];
            settle_frames[commit] = -1;
          end
          if (commit_start)
            reading[commit] = 1;
          for (int i = 0; i < result.count; i++)
            data[commit][(data_head[commit] + data_count[commit] + i) % 512] = result.bits[7 - i];
          data_count[commit] += result.count;
          if (store_bits(commit) > store_high[commit])
            store_high[commit] = store_bits(commit);
        end
        want(commit);
      end
      if (fetched >= 0) begin
        if (withdrawn[fetched]) begin
          withdrawn[fetched] = 0;
        end else begin
          read_ptr[fetched] = (read_ptr[fetched] + 1) % (2 * ES_BITS / REFILL_BITS);
          if (!empty[fetched])
            in_flight[fetched] = 1;
        end
        want(fetched);
      end
      if (take_ds1 >= 0 && held[take_ds1] > 0 && !empty[take_ds1]) begin
        data_head[take_ds1] = (data_head[take_ds1] + 1) % 512;
        data_count[take_ds1]--;
        held[take_ds1]--;
        want(take_ds1);
      end
      if (load_ds1 >= 0 && in_flight[load_ds1] && !empty[load_ds1]) begin
        if (withdrawn[load_ds1])
          fail($sformatf("DS3 %0d DS1 %0d: a refill granted before a flush was loaded after it", lane + 1,
                         load_ds1));
        in_flight[load_ds1] = 0;
        held[load_ds1] += REFILL_BITS;
        started[load_ds1] = 1;
        want(load_ds1);
      end
      if (underflow >= 0)
        slips[underflow]++;
      if (overflow >= 0 && overflow != underflow)
        slips[overflow]++;
      if ((dropped & ~flushed) != 0)
        foreach (flushed[d])
          if (dropped[d] && !flushed[d]) begin
            flush(d, !enabled[d] ? FLUSH_DISABLE : in_ais[d] ? FLUSH_AIS : FLUSH_LOP, refill_at(d, grant, fetch_go),
                  read_pending(d, grant, fetch_go));
            flushed[d] = 1;
          end
      if (underflow >= 0)
        flush(underflow, FLUSH_SLIP, refill_at(underflow, grant, fetch_go),
              read_pending(underflow, grant, fetch_go));
      if (overflow >= 0)
        flush(overflow, FLUSH_SLIP, refill_at(overflow, grant, fetch_go), read_pending(overflow, grant, fetch_go));
      take_ds1 = -1;

      // Lane registers
      for (int k = READ_LATENCY - 1; k > 0; k--)
        read_ds1[k] = read_ds1[k - 1];
      read_ds1[0] = fetched;
      if (!(fetch_valid && !fetch_go) && grant >= 0) begin
        last_grant = grant;
        fetch_ds1 = grant;
      end
      fetch_valid = grant >= 0 || (fetch_valid && !fetch_go);
      if (lookup_valid) begin
        result = lookup;
        commit_ptr = next_commit_ptr;
        commit_start = next_commit_start;
        if (next_spill)
          spill_word = 8 * lookup.ds1 + ((lookup_ptr / 32) + 1) % 8;
      end
      commit_valid = next_commit_valid;
      overflow_valid = next_overflow_valid;
      spill_pending = next_spill;
      if (chunk_valid) begin
        lookup = chunk;
        lookup_ptr = next_lookup_ptr;
        lookup_fill = next_lookup_fill;
      end
      lookup_valid = next_lookup_valid;

      // Slot schedule
      if (slot_cycle == SLOT_CYCLES - 1) begin
        slot_cycle = 0;
        if (update_ds1 == VT_PER_LANE - 1)
          sweeping = 0;
        update_ds1 = fill_ds1;
        fill_ds1 = fill_ds1 == VT_PER_LANE - 1 ? 0 : fill_ds1 + 1;
      end else
        slot_cycle++;
    endfunction

    // Leak and smoothed phase of one DS1, as written back at the end of slot cycle 4
    function void update(int d);
      longint sum = leak[d];
      longint leaked;
      longint fill_fixed = longint'(fill_q) <<< 16;
      if (take_dec && !take_inc)
        sum += EVENT_STEP;
      if (take_inc && !take_dec)
        sum -= EVENT_STEP;
      if (sum > LEAK_LIMIT)
        sum = LEAK_LIMIT;
      if (sum < -LEAK_LIMIT)
        sum = -LEAK_LIMIT;
      leaked = sum > LEAK_STEP ? sum - LEAK_STEP : sum < -LEAK_STEP ? sum + LEAK_STEP : 0;
      if (sweeping) begin
        leak[d] = 0;
        smooth[d] = 0;
      end else if (!running_q) begin
        leak[d] = 0;
        smooth[d] = fill_fixed;
      end else begin
        smooth[d] = smooth[d] + ((fill_fixed - smooth[d] - leaked) >>> 10);
        leak[d] = leaked;
        if (fill_q < fill_low[d])
          fill_low[d] = fill_q;
        if (fill_q > fill_high[d])
          fill_high[d] = fill_q;
      end
      request[d] = running_q && !sweeping && smooth[d] < CENTRE;
    endfunction
  endclass

  // M12 MULTIPLEXER
  // Builds its next DS2 bit in every cycle after one in which the M23 took its last.
  class reference_m12;
    reference_lane lane;
    int            first;          // DS1 #1 within the lane
    int            subframe;
    int            block;
    int            block_bit;
    int            tributary;
    bit            stuff_sample;
    int            frame_count;    // M-frames since the core reset, modulo 41
    bit            ds2_bit;
    int            owner;

    function new(reference_lane lane, int first);
      this.lane = lane;
      this.first = first;
      restart_core();
    endfunction

    function void restart_core();
      subframe = 0;
      block = 0;
      block_bit = 0;
      tributary = 0;
      stuff_sample = 0;
      frame_count = 0;
      ds2_bit = 0;
      owner = OWN_FIXED;
    endfunction

    function bit idle_stuff();
      return frame_count == 0 || frame_count == 14 || frame_count == 27;
    endfunction

    function void build();
      bit overhead = block_bit == 0;
      bit stuff_slot = stuff_sample && block == 5 && !overhead && block_bit <= 4 && tributary == subframe;
      int trib_base = VT_PER_LANE * lane.lane + first;
      if (overhead) begin
        owner = OWN_FIXED;
        case (block)
          0: begin
            int d;
            d = first + subframe;
            ds2_bit = subframe != 0;
            stuff_sample = lane.reading[d] ? lane.request[d] : idle_stuff();
            lane.decisions[d] = {lane.decisions[d][30:0], stuff_sample};
            lane.decided[d]++;
            if (lane.reading[d] && !stuff_sample && lane.settle_frames[d] < 0)
              lane.settle_frames[d] = lane.decided[d] - 1 - lane.start_frame[d];
          end
          2: ds2_bit = 0;
          5: ds2_bit = 1;
          default: begin
            ds2_bit = stuff_sample;
            owner = trib_base + subframe;
          end
        endcase
      end else if (stuff_slot) begin
        ds2_bit = 0;
        owner = trib_base + subframe;
      end else begin
        ds2_bit = lane.take(first + tributary) ^ (tributary % 2 == 1);
        owner = trib_base + tributary;
      end

      if (!overhead)
        tributary = (tributary + 1) % 4;
      if (block_bit == 48) begin
        block_bit = 0;
        if (block == 5) begin
          block = 0;
          if (subframe == 3)
            frame_count = frame_count == AIS_PERIOD - 1 ? 0 : frame_count + 1;
          subframe = (subframe + 1) % 4;
        end else
          block++;
      end else
        block_bit++;
    endfunction
  endclass

  // M23 MULTIPLEXER AND BYTE PORT
  // One DS3 bit per cycle into a queue of two bytes, while the queue has room for a bit. X and FEBE of an
  // M-frame come from a copy of the lane's shadow word made with the last bit of the M-frame before, and FEAC
  // enable and code from a copy made with the last bit of M-frame 7 of the pattern, which covers the code word.
  class reference_m23;
    int            lane;
    reference_m12  ds2 [7];
    lane_shadow    shadow;           // in lane cycles, as the model counts them
    bit [8:0]      frame_held [$];   // words the copy for this M-frame can hold
    bit [8:0]      code_held [$];    // words the copy for this FEAC pattern can hold
    longint        mframes;          // of the M-frame under way, from 0 at the core reset
    int            subframe;
    int            block;
    int            block_bit;
    int            tributary;
    bit            parity_run;
    bit            parity_bit;
    int            frame_index;
    bit            queue [16];       // two bytes, from queue_head on
    int            queue_owner [16];
    int            queue_head;
    int            queued;           // bits
    bit            request;
    bit            strobe;           // port outputs after the last edge
    bit [7:0]      data;
    int            data_owner [8];
    longint        bytes;

    function new(int lane);
      this.lane = lane;
      shadow = new();
      restart_core();
    endfunction

    function void restart_core();
      frame_held = '{9'h001};
      code_held = '{9'h001};
      mframes = 0;
      subframe = 0;
      block = 0;
      block_bit = 0;
      tributary = 0;
      parity_run = 0;
      parity_bit = 0;
      frame_index = 0;
      queue_head = 0;
      queued = 0;
      request = 0;
      strobe = 0;
      data = 0;
      bytes = 0;
    endfunction

    // Bit `which` of lane_bit() from the copy behind it, owned by OWN_OPEN where the copy's words disagree
    function bit config_bit(int which, output int owner);
      bit [8:0] held [$];
      if (which == 1)
        held = code_held;
      else
        held = frame_held;
      owner = lane_bit_known(held, which, frame_index) ? OWN_CONFIG : OWN_OPEN;
      return lane_bit(held[held.size() - 1], which, frame_index);
    endfunction

    // Bits built so far in the M-frame under way
    function int frame_bits();
      return 680 * subframe + 85 * block + block_bit;
    endfunction

    // Returns the DS2 whose bit it took, or -1. `at` is the model's count of lane edges.
    function int cycle(bit req, longint at);
      int  taken = -1;
      bit  overhead = block_bit == 0;
      bit  stuff_slot = block == 7 && !overhead && block_bit <= 7 && tributary == subframe;
      bit  value;
      int  owner = OWN_FIXED;

      bit  step = queued < 16;
      strobe = request && queued >= 8;
      if (strobe) begin
        for (int i = 0; i < 8; i++) begin
          data[7 - i] = queue[(queue_head + i) % 16];
          data_owner[i] = queue_owner[(queue_head + i) % 16];
        end
        queue_head = (queue_head + 8) % 16;
        queued -= 8;
        bytes++;
      end
      request = req;
      if (!step)
        return -1;

      if (overhead)
        case (block)
          0: case (subframe)
            0, 1: value = config_bit(0, owner);
            2, 3: begin
              value = parity_bit;
              owner = OWN_PARITY;
            end
            default: value = subframe == 5;
          endcase
          1, 7: value = 1;
          3, 5: value = 0;
          default: case (subframe)
            0: if (block == 6)
                 value = config_bit(1, owner);
               else
                 value = 1;
            2: begin
              value = parity_bit;
              owner = OWN_PARITY;
            end
            3: value = config_bit(2, owner);
            default: value = 1;
          endcase
        endcase
      else if (stuff_slot)
        value = 0;
      else begin
        value = ds2[tributary].ds2_bit;
        owner = ds2[tributary].owner;
        taken = tributary;
      end

      if (subframe == 6 && block == 7 && block_bit == 84) begin
        parity_bit = parity_run ^ value;
        parity_run = 0;
        shadow.copy(at, at, frame_held);
        if (frame_index == 7)
          code_held = frame_held;
        frame_index = (frame_index + 1) % 16;
        mframes++;
      end else if (!overhead)
        parity_run ^= value;
      if (!overhead)
        tributary = tributary == 6 ? 0 : tributary + 1;
      if (block_bit == 84) begin
        block_bit = 0;
        if (block == 7) begin
          block = 0;
          subframe = subframe == 6 ? 0 : subframe + 1;
        end else
          block++;
      end else
        block_bit++;
      queue[(queue_head + queued) % 16] = value;
      queue_owner[(queue_head + queued) % 16] = owner;
      queued++;
      return taken;
    endfunction
  endclass

  // SLICE
  class reference_slice;
    reference_receiver receiver;
    reference_vt       vt [TRIBUTARIES];
    reference_lane     lanes [LANES];
    reference_m12      m12 [21];
    reference_m23      m23 [LANES];
    longint            edges;            // rising clk edges since rst_n rose
    int                loading [LANES];  // the M12 that builds a bit in the coming cycle

    function new();
      receiver = new();
      foreach (vt[t])
        vt[t] = new();
      foreach (lanes[l]) begin
        lanes[l] = new(l);
        m23[l] = new(l);
        for (int n = 0; n < 7; n++) begin
          m12[7 * l + n] = new(lanes[l], 4 * n);
          m23[l].ds2[n] = m12[7 * l + n];
        end
      end
    endfunction

    function reference_lane lane_of(int trib);
      return lanes[trib / VT_PER_LANE];
    endfunction

    // The design's bit-buffer depth, where it is not the shipped one
    function void set_depth(int depth);
      foreach (lanes[l])
        lanes[l].depth = depth;
    endfunction

    // M23 steps of a stopped lane until the one whose DS2 bit leads its M12 to take DS1 d for the count-th time,
    // or -1 within `limit` steps. Stuff decisions still to be sampled follow the requests as they stand now.
    function int take_step(int l, int d, int count, int limit);
      reference_m23 mux = m23[l];
      int subframe = mux.subframe;
      int block = mux.block;
      int block_bit = mux.block_bit;
      int tributary = mux.tributary;
      int ds2_subframe [7];
      int ds2_block [7];
      int ds2_bit [7];
      int ds2_tributary [7];
      bit ds2_stuff [7];
      int ds2_frames [7];
      foreach (mux.ds2[n]) begin
        ds2_subframe[n] = mux.ds2[n].subframe;
        ds2_block[n] = mux.ds2[n].block;
        ds2_bit[n] = mux.ds2[n].block_bit;
        ds2_tributary[n] = mux.ds2[n].tributary;
        ds2_stuff[n] = mux.ds2[n].stuff_sample;
        ds2_frames[n] = mux.ds2[n].frame_count;
      end
      for (int s = 0; s < limit; s++) begin
        bit overhead = block_bit == 0;
        bit stuff_slot = block == 7 && !overhead && block_bit <= 7 && tributary == subframe;
        if (!overhead && !stuff_slot) begin
          int  n = tributary;
          bit  ds2_overhead = ds2_bit[n] == 0;
          bit  ds2_slot = ds2_stuff[n] && ds2_block[n] == 5 && !ds2_overhead && ds2_bit[n] <= 4 &&
                          ds2_tributary[n] == ds2_subframe[n];
          if (ds2_overhead && ds2_block[n] == 0) begin
            int sampled = 4 * n + ds2_subframe[n];
            int phase = ds2_frames[n];
            ds2_stuff[n] = lanes[l].reading[sampled] ? lanes[l].request[sampled] :
                           phase == 0 || phase == 14 || phase == 27;
          end
          if (!ds2_overhead && !ds2_slot && 4 * n + ds2_tributary[n] == d) begin
            count--;
            if (count == 0)
              return s;
          end
          if (!ds2_overhead)
            ds2_tributary[n] = (ds2_tributary[n] + 1) % 4;
          if (ds2_bit[n] == 48) begin
            ds2_bit[n] = 0;
            if (ds2_block[n] == 5) begin
              ds2_block[n] = 0;
              if (ds2_subframe[n] == 3)
                ds2_frames[n] = ds2_frames[n] == AIS_PERIOD - 1 ? 0 : ds2_frames[n] + 1;
              ds2_subframe[n] = (ds2_subframe[n] + 1) % 4;
            end else
              ds2_block[n]++;
          end else
            ds2_bit[n]++;
        end
        if (!overhead)
          tributary = tributary == 6 ? 0 : tributary + 1;
        if (block_bit == 84) begin
          block_bit = 0;
          if (block == 7) begin
            block = 0;
            subframe = subframe == 6 ? 0 : subframe + 1;
          end else
            block++;
        end else
          block_bit++;
      end
      return -1;
    endfunction

    function bit unchecked(int trib);
      return lanes[trib / VT_PER_LANE].unchecked[trib % VT_PER_LANE];
    endfunction

    // Held in reset. Every configuration word is replayed afterwards, so the enables and lane words stay as
    // set, but until the replay has passed the design may still hold their reset values.
    function void reset_core(longint grace);
      receiver.restart();
      foreach (vt[t])
        vt[t].restart();
      foreach (lanes[l])
        lanes[l].restart_core();
      foreach (m12[n])
        m12[n].restart_core();
      foreach (m23[l]) begin
        m23[l].restart_core();
        m23[l].shadow.restart(m23[l].shadow.newest(), 0, grace);
      end
      foreach (lanes[l]) begin
        foreach (lanes[l].enabled[d])
          if (lanes[l].enabled[d])
            lanes[l].uncertain_until[d] = grace;
        lanes[l].uncertain_last = grace;
      end
      edges = 0;
      loading = '{default: -1};
    endfunction

    // The replay after the core reset has ended, so every enable and lane word stands as last written
    function void config_settled();
      foreach (lanes[l]) begin
        foreach (lanes[l].uncertain_until[d])
          if (lanes[l].uncertain_until[d] > edges)
            lanes[l].uncertain_until[d] = edges;
        if (lanes[l].uncertain_last > edges)
          lanes[l].uncertain_last = edges;
      end
      foreach (m23[l])
        m23[l].shadow.settle(edges);
    endfunction

    // A VT_CFG write, which reaches the core within `grace` cycles
    // A DS1 stopped while running or near its start, or started while its VT is in NORM, may have changed
    // state at another cycle in the design, so its bits are no longer compared.
    function void set_enable(int trib, bit enable, longint grace);
      reference_lane lane = lanes[trib / VT_PER_LANE];
      int            d = trib % VT_PER_LANE;
      int            reach = int'(real'(grace) * DS1_MBPS / CLOCK_MHZ) + 8;
      if (lane.enabled[d] == enable)
        return;
      lane.uncertain_until[d] = edges + grace;
      if (lane.uncertain_until[d] > lane.uncertain_last)
        lane.uncertain_last = lane.uncertain_until[d];
      if (!enable && lane.in_norm[d] && (lane.reading[d] || lane.store_bits(d) + reach >= ES_CENTRE))
        lane.unchecked[d] = 1;
      lane.set_enable(d, enable);
    endfunction

    // A LANE_CFG write that reaches the core's shadow from `first` to `last` - 1 cycles from now
    function void set_lane(int lane, bit [8:0] word, longint first, longint last);
      m23[lane].shadow.write(word, edges + first, edges + last);
    endfunction

    // One rising clk edge: the cycle before it, then the inputs it samples
    function void edge_in(bit drop_valid, bit [7:0] drop_data, bit drop_spe, bit drop_marker, bit req [LANES]);
      int taken [LANES];
      edges++;
      if (edges < CORE_EDGE)
        return;

      for (int l = 0; l < LANES; l++)
        taken[l] = m23[l].cycle(req[l], edges);
      if (edges == CORE_EDGE)
        foreach (m12[n])
          m12[n].build();
      for (int l = 0; l < LANES; l++) begin
        if (loading[l] >= 0)
          m12[7 * l + loading[l]].build();
        loading[l] = taken[l];
        lanes[l].cycle(edges - 1);
      end

      if (drop_valid) begin
        int sts, number, pos;
        if (receiver.take_byte(drop_spe, drop_marker, sts, number, pos)) begin
          reference_lane lane;
          chunk_t        chunk;
          lane = lanes[sts];
          chunk.cycle = edges + CHUNK_DELAY;
          chunk.ds1 = number;
          vt[VT_PER_LANE * sts + number].byte_at(pos, drop_data, chunk);
          lane.chunks[(lane.chunk_head + lane.chunk_count) % 4] = chunk;
          lane.chunk_count++;
        end
      end
    endfunction
  endclass

endpackage
