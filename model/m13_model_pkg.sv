// Reference model of the slice's traffic: DS1 sources, the STS-3 drop bus, DS3 requests and the DS3 receive side.
package m13_model_pkg;

  // SIZES AND RATES
  localparam int  TRIBUTARIES  = 84;
  localparam int  LANES        = 3;
  localparam int  VT_PER_LANE  = 28;
  localparam int  SLOT_CYCLES  = 7;
  localparam int  ROW_BYTES    = 270;
  localparam int  FRAME_BYTES  = 2430;
  localparam int  SPE_BYTES    = 783;
  localparam int  SF_CYCLES    = 68040;
  localparam int  VC11_BYTES   = 104;
  localparam int  DS2_FRAME    = 1176;
  localparam int  DS3_FRAME    = 4760;
  localparam int  HISTORY_BITS = 16384;
  localparam int  LATENCY_MAX  = 2000;   // DS1 bits between the mapper and the DS3 output
  localparam int  DELAY_LOW    = 100;    // DS1 delay with no pointer activity
  localparam int  DELAY_HIGH   = 160;
  localparam int  READY_EDGE   = 10;     // first clk edge after rst_n rises at which a DS3 request is answered
  localparam int  AIS_PERIOD   = 41;     // M12 frames of the stuffing pattern of a DS1 out of service
  localparam real CLOCK_MHZ    = 136.08;
  localparam real DS1_MBPS     = 1.544;
  localparam real DS3_MBPS     = 44.736;

  longint now;     // rising edges of clk since time zero
  bit     failed;

  function automatic void fail(string message);
    failed = 1;
    $display("[%0d] ERROR %s", now, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // A DS1 whose store is not running is stuffed in the M12 frames whose number from the core reset is 0, 14
  // or 27 modulo 41, which gives 288 - 3/41 bits per frame, within a few ppm of the nominal DS1 rate.
  function automatic bit ais_stuffed(longint mframe);
    int phase = int'(mframe % AIS_PERIOD);
    return phase == 0 || phase == 14 || phase == 27;
  endfunction

  // FILLER
  // Overhead and stuff bytes that the slice must ignore carry noise, so that a wrongly taken bit shows.
  int unsigned noise_state = 32'h1234_5678;

  function automatic bit [7:0] noise8();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[7:0];
  endfunction

  // DS1 SOURCE
  // PRBS 2^23-1 from a seed of its own, with every bit kept for the checker at the far end.
  class ds1_source;
    int        trib;
    bit [22:0] lfsr;
    real       bits_per_cycle;
    longint    base_cycle;
    longint    base_bits;
    longint    mapped;
    bit        history [HISTORY_BITS];

    function new(int trib, real ppm);
      bit [31:0] seed;
      this.trib = trib;
      seed = (trib + 1) * 32'h9E37_79B1;
      lfsr = seed[31:9] | 23'd1;
      bits_per_cycle = DS1_MBPS * (1.0 + ppm * 1.0e-6) / CLOCK_MHZ;
    endfunction

    function void set_ppm(real ppm, longint cycle);
      base_bits = produced(cycle);
      base_cycle = cycle;
      bits_per_cycle = DS1_MBPS * (1.0 + ppm * 1.0e-6) / CLOCK_MHZ;
    endfunction

    function longint produced(longint cycle);
      return base_bits + longint'($floor(real'(cycle - base_cycle) * bits_per_cycle));
    endfunction

    function bit next_bit();
      bit value = lfsr[22] ^ lfsr[17];
      lfsr = {lfsr[21:0], value};
      history[mapped[13:0]] = value;
      mapped++;
      return value;
    endfunction
  endclass

  // VT1.5 MAPPER
  typedef enum int {
    SF_NORMAL,
    SF_INCREMENT,
    SF_DECREMENT,
    SF_NDF,          // NDF enabled with a new pointer
    SF_NEW_POINTER,  // a new pointer with NDF normal, accepted after three
    SF_BAD_SIZE,
    SF_BAD_NDF,
    SF_AIS
  } sf_action_e;

  class vt_mapper;
    int         trib;
    ds1_source  source;
    int         pointer;
    int         offset;                // r of the next VC-11 byte
    bit         started;
    longint     lag;
    bit         s1_data;
    bit         s2_data;
    bit [2:0]   c1_copies;
    bit [2:0]   c2_copies;
    int         frames;
    int         superframes;
    bit         dither;                // swing S1 and S2 between frames
    bit         corrupt;               // one wrong C-bit copy in every frame
    bit         ndf_errors;            // one wrong NDF bit in some V1s
    bit         partial_id;            // justifications that invert three or four bits
    bit         short_frames;          // its STS-1 runs short superframes, so the data is not aligned
    sf_action_e action;
    int         action_value;
    sf_action_e plan [$];
    int         plan_value [$];
    longint     v2_cycle;
    longint     accepted_bit = -1;     // first source bit after the V2 of the first NDF
    int         increments;
    int         decrements;
    int         ndfs;

    function new(int trib, ds1_source source, int pointer);
      this.trib = trib;
      this.source = source;
      this.pointer = pointer;
      offset = (78 - pointer + VC11_BYTES) % VC11_BYTES;
      s2_data = 1;
      c1_copies = 3'b111;
    endfunction

    function void schedule(sf_action_e what, int value = 0);
      plan.push_back(what);
      plan_value.push_back(value);
    endfunction

    function bit [7:0] byte_at(int pos, longint cycle);
      bit [7:0] value;
      if (pos == 0) begin
        superframes++;
        action = SF_NORMAL;
        action_value = 0;
        if (plan.size() > 0) begin
          action = plan.pop_front();
          action_value = plan_value.pop_front();
        end
      end
      if (action == SF_AIS) begin
        if (pos == 27)
          v2_cycle = cycle;
        return 8'hFF;
      end

      if (pos == 28 && !short_frames && offset != (VC11_BYTES - pointer) % VC11_BYTES)
        fail($sformatf("mapper %0d: VC-11 offset %0d does not match pointer %0d", trib, offset, pointer));

      case (pos)
        0:  value = v1_byte();
        27: begin
          value = v2_byte();
          after_v2(cycle);
        end
        54: value = action == SF_DECREMENT ? data_byte(cycle) : noise8();
        55: value = action == SF_INCREMENT ? noise8() : data_byte(cycle);
        81: value = noise8();
        default: value = data_byte(cycle);
      endcase

      if (pos == 54 && action == SF_DECREMENT)
        pointer = (pointer + VC11_BYTES - 1) % VC11_BYTES;
      if (pos == 55 && action == SF_INCREMENT)
        pointer = (pointer + 1) % VC11_BYTES;
      return value;
    endfunction

    // Pointer word as sent, with the I or D bits inverted for a justification
    function bit [9:0] pointer_word();
      bit [9:0] word = 10'(pointer);
      bit [9:0] i_bits = 10'b10_1010_1010;
      bit [9:0] d_bits = 10'b01_0101_0101;
      if (partial_id && superframes % 2 == 1) begin
        i_bits = 10'b10_1010_0000;
        d_bits = 10'b00_0101_0101;
      end else if (partial_id) begin
        i_bits = 10'b10_1000_1011;
        d_bits = 10'b01_0100_0110;
      end
      case (action)
        SF_INCREMENT: word ^= i_bits;
        SF_DECREMENT: word ^= d_bits;
        SF_NDF, SF_NEW_POINTER: word = 10'(action_value);
        default: ;
      endcase
      return word;
    endfunction

    function bit [7:0] v1_byte();
      bit [3:0] ndf = 4'b0110;
      bit [1:0] size = 2'b11;
      bit [3:0] normal_variants [5] = '{4'b0110, 4'b1110, 4'b0010, 4'b0100, 4'b0111};
      bit [3:0] enabled_variants [5] = '{4'b1001, 4'b0001, 4'b1101, 4'b1011, 4'b1000};
      bit [9:0] word = pointer_word();
      if (ndf_errors)
        ndf = normal_variants[superframes % 5];
      if (action == SF_NDF)
        ndf = ndf_errors ? enabled_variants[superframes % 5] : 4'b1001;
      if (action == SF_BAD_NDF)
        ndf = 4'b0000;
      if (action == SF_BAD_SIZE)
        size = 2'b00;
      return {ndf, size, word[9:8]};
    endfunction

    function bit [7:0] v2_byte();
      bit [9:0] word = pointer_word();
      return word[7:0];
    endfunction

    function void after_v2(longint cycle);
      v2_cycle = cycle;
      case (action)
        SF_NDF, SF_NEW_POINTER: begin
          pointer = action_value;
          offset = (VC11_BYTES - pointer) % VC11_BYTES;
          if (action == SF_NDF && accepted_bit < 0)
            accepted_bit = source.mapped;
          if (action == SF_NDF)
            ndfs++;
        end
        SF_INCREMENT: increments++;
        SF_DECREMENT: decrements++;
        default: ;
      endcase
    endfunction

    // Stuff decision of one VC-11 frame, so that the mapped bits keep pace with the source
    function void new_frame(longint cycle);
      longint target = source.produced(cycle + SF_CYCLES);
      longint stuff;
      if (!started) begin
        lag = target - source.mapped - 772;
        started = 1;
      end
      stuff = target - lag - source.mapped - 771;
      if (dither)
        stuff += frames % 2 ? -1 : 1;
      if (stuff < 0) stuff = 0;
      if (stuff > 2) stuff = 2;
      case (stuff)
        0: {s1_data, s2_data} = 2'b00;
        1: {s1_data, s2_data} = frames % 3 == 0 ? 2'b10 : 2'b01;
        default: {s1_data, s2_data} = 2'b11;
      endcase
      c1_copies = {3{~s1_data}};
      c2_copies = {3{~s2_data}};
      if (corrupt) begin
        if ((frames / 3) % 2 == 0)
          c1_copies[frames % 3] ^= 1'b1;
        else
          c2_copies[frames % 3] ^= 1'b1;
      end
      frames++;
    endfunction

    function bit [7:0] data_byte(longint cycle);
      bit [7:0] value = noise8();
      int r = offset;
      if (r == 0)
        new_frame(cycle);
      case (r)
        0:  value = {value[7:6], 2'b00, 3'b010, 1'b0};
        1, 26, 52, 78: ;
        27, 53: begin
          value[7] = c1_copies[r == 27 ? 0 : 1];
          value[6] = c2_copies[r == 27 ? 0 : 1];
          value[1] = source.next_bit();
        end
        79: begin
          value[7] = c1_copies[2];
          value[6] = c2_copies[2];
          value[2] = source.next_bit();
          if (s1_data) value[1] = source.next_bit();
          if (s2_data) value[0] = source.next_bit();
        end
        default:
          for (int i = 7; i >= 0; i--)
            value[i] = source.next_bit();
      endcase
      offset = (offset + 1) % VC11_BYTES;
      return value;
    endfunction
  endclass

  // STS-3 DROP BUS
  // An STS-1 with short superframes carries a J1 marker on every SPE row and a V1 marker on every fourth,
  // so the slice sees a VT superframe of four rows (7,560 cycles). Only V1 to V4 and three data bytes of
  // each VT then reach the demapper, which is enough to drive its pointer interpreter.
  // Bytes put in late_bytes lengthen the SPE in progress. They go out as unmarked SPE noise just before the
  // STS-1's next J1, and that J1 and everything after it move back by as many bytes without stepping a mapper.
  // With late_copy set they are instead the first bytes of the next SPE, which its mappers give once, and the
  // same bytes follow again from its J1 on.
  class drop_generator;
    ds1_source source [TRIBUTARIES];
    vt_mapper  mapper [TRIBUTARIES];
    int        j1_offset [LANES] = '{85, 402, 733};
    int        byte_index;
    longint    frame;
    int        bad_parity;            // bytes still to send with even parity
    int        superframes [LANES];   // V1 rows passed, per STS-1
    bit        short_frames [LANES];
    int        short_phase [LANES] = '{3, 3, 3};
    int        late_bytes [LANES];    // still to send before the next J1, per STS-1
    bit        late_copy [LANES];
    bit [7:0]  copied [LANES][87];    // first bytes of the next SPE, sent early
    int        copies [LANES];        // of them, still to send again

    function new(real ppm [TRIBUTARIES], int pointer [TRIBUTARIES]);
      for (int t = 0; t < TRIBUTARIES; t++) begin
        source[t] = new(t, ppm[t]);
        mapper[t] = new(t, source[t], pointer[t]);
      end
    endfunction

    // Bytes from the next one sent to byte `nth` (from 0) of tributary `trib` among those whose position `wanted`
    // accepts, looking no further than `limit` bytes; -1 when there is none. `pos` gives its superframe position.
    function int bytes_until(int trib, bit wanted [108], int nth, int limit, output int pos);
      int     index = byte_index;
      longint at_frame = frame;
      int     phase_of [LANES] = short_phase;
      int     offset_of [LANES] = j1_offset;
      int     late_of [LANES] = late_bytes;
      for (int k = 0; k < limit; k++) begin
        int row = index / ROW_BYTES;
        int column = index % ROW_BYTES;
        int sts = column % 3;
        int sts_column = column / 3;
        if (sts_column >= 3) begin
          longint envelope = at_frame * SPE_BYTES + row * 87 + (sts_column - 3) - offset_of[sts];
          if (late_of[sts] > 0 && envelope >= 0 && envelope % SPE_BYTES == 0) begin
            late_of[sts]--;
            offset_of[sts]++;
          end else if (envelope >= 0) begin
            int spe_index = int'(envelope % SPE_BYTES);
            int spe_row = spe_index / 87;
            int spe_column = spe_index % 87 + 1;
            int phase = int'(envelope / SPE_BYTES % 4);
            if (short_frames[sts] && spe_column == 1)
              phase_of[sts] = (phase_of[sts] + 1) % 4;
            if (short_frames[sts]) begin
              phase = phase_of[sts];
              spe_row = 0;
            end
            if (spe_column != 1 && spe_column != 30 && spe_column != 59) begin
              int block = spe_column < 30 ? 0 : spe_column < 59 ? 1 : 2;
              int vt = spe_column - (block == 0 ? 2 : block == 1 ? 31 : 60);
              pos = 27 * phase + 3 * spe_row + block;
              if (VT_PER_LANE * sts + vt == trib && wanted[pos]) begin
                if (nth == 0)
                  return k;
                nth--;
              end
            end
          end
        end
        index++;
        if (index == FRAME_BYTES) begin
          index = 0;
          at_frame++;
        end
      end
      return -1;
    endfunction

    // A VT byte from its mapper; path overhead and fixed stuff keep `filler`
    function bit [7:0] spe_byte(int sts, int phase, int spe_row, int spe_column, bit [7:0] filler, longint cycle);
      int block = spe_column < 30 ? 0 : spe_column < 59 ? 1 : 2;
      int vt = spe_column - (block == 0 ? 2 : block == 1 ? 31 : 60);
      int pos = 27 * phase + 3 * spe_row + block;
      if (spe_column == 1 || spe_column == 30 || spe_column == 59)
        return filler;
      if (pos == 0 && vt == VT_PER_LANE - 1)
        superframes[sts]++;
      return mapper[VT_PER_LANE * sts + vt].byte_at(pos, cycle);
    endfunction

    function void next(longint cycle, output bit [7:0] data, output bit parity, output bit spe, output bit marker);
      int row = byte_index / ROW_BYTES;
      int column = byte_index % ROW_BYTES;
      int sts = column % 3;
      int sts_column = column / 3;
      spe = 0;
      marker = 0;
      data = noise8();
      if (sts_column < 3) begin
        if (row == 0)
          data = sts_column == 0 ? 8'hF6 : sts_column == 1 ? 8'h28 : 8'(sts + 1);
        marker = row == 0 && column == 6;
      end else begin
        longint envelope = frame * SPE_BYTES + row * 87 + (sts_column - 3) - j1_offset[sts];
        spe = 1;
        if (late_bytes[sts] > 0 && envelope >= 0 && envelope % SPE_BYTES == 0) begin
          if (late_copy[sts]) begin
            data = spe_byte(sts, int'(envelope / SPE_BYTES % 4), 0, copies[sts] + 1, data, cycle);
            copied[sts][copies[sts]] = data;
            copies[sts]++;
          end
          late_bytes[sts]--;
          j1_offset[sts]++;
        end else if (envelope >= 0) begin
          longint spe_frame = envelope / SPE_BYTES;
          int spe_index = int'(envelope % SPE_BYTES);
          int spe_row = spe_index / 87;
          int spe_column = spe_index % 87 + 1;
          int phase = int'(spe_frame % 4);
          if (short_frames[sts] && spe_column == 1)
            short_phase[sts] = (short_phase[sts] + 1) % 4;
          if (short_frames[sts]) begin
            phase = short_phase[sts];
            spe_row = 0;
          end
          marker = spe_row == 0 && (spe_column == 1 || (spe_column == 2 && phase == 0));
          if (copies[sts] > 0) begin
            data = copied[sts][spe_index];
            if (spe_index == copies[sts] - 1)
              copies[sts] = 0;
          end else
            data = spe_byte(sts, phase, spe_row, spe_column, data, cycle);
        end
      end
      parity = ~^data;
      if (bad_parity > 0) begin
        parity = ~parity;
        bad_parity--;
      end
      byte_index++;
      if (byte_index == FRAME_BYTES) begin
        byte_index = 0;
        frame++;
      end
    endfunction
  endclass

  // DS1 CHECKER
  // Locks once to its own source by searching the source's history, then compares bit for bit.
  class ds1_checker;
    int        trib;
    ds1_source source;
    vt_mapper  mapper;
    bit        strict;         // a mismatch after lock fails the run
    bit        check_start;    // the first lock also checks where the data began
    bit        late;           // bits replayed after the M12 lock carry no timing
    bit        out_of_service; // every bit must be 1
    bit        received [1024];
    int        delay;          // source bits sent but not yet out, at the last bit
    int        delay_min = 1 << 30;
    int        delay_max;
    bit        locked;
    longint    index;          // source bit expected next
    bit [63:0] window;
    int        fill;
    int        ones;
    int        locks;
    int        hits;
    longint    bits;
    longint    checked;        // bits compared since the last lock
    longint    lock_cycle;
    int        latency;

    function new(int trib, ds1_source source);
      this.trib = trib;
      this.source = source;
      strict = 1;
    endfunction

    function void restart();
      locked = 0;
      fill = 0;
      ones = 0;
    endfunction

    function void put(bit value);
      received[bits[9:0]] = value;
      bits++;
      if (out_of_service && !value)
        fail($sformatf("DS1 %0d: bit %0d is 0 while the DS1 is out of service", trib, bits - 1));
      ones = value ? ones + 1 : 0;
      if (locked && !late)
        watch_delay();
      if (locked) begin
        if (index >= source.mapped || value != source.history[index[13:0]]) begin
          if (strict && index >= source.mapped)
            fail($sformatf("DS1 %0d: output runs ahead of its source", trib));
          if (strict)
            fail($sformatf("DS1 %0d: bit %0d differs from its source after %0d clean bits (slip or stuff error)",
                           trib, index, checked));
          locked = 0;
          hits++;
          fill = 0;
        end else begin
          index++;
          checked++;
          if (source.mapped - index > HISTORY_BITS - 64)
            fail($sformatf("DS1 %0d: output lags its source by %0d bits", trib, source.mapped - index));
        end
        return;
      end
      window = {window[62:0], value};
      if (fill < 64)
        fill++;
      if (fill == 64 && window != '0 && window != '1 &&
          ((window ^ (window >> 23) ^ (window >> 18)) & 64'h1FF_FFFF_FFFF) == 0)
        find();
    endfunction

    function void find();
      longint newest_low = source.mapped - LATENCY_MAX;
      bit [63:0] rolling = '0;
      if (newest_low < 63)
        newest_low = 63;
      for (longint i = newest_low - 63; i < source.mapped; i++) begin
        rolling = {rolling[62:0], source.history[i[13:0]]};
        if (i >= newest_low && rolling == window) begin
          locked = 1;
          locks++;
          index = i + 1;
          checked = 0;
          lock_cycle = now;
          latency = int'(source.mapped - i);
          if (check_start && locks == 1)
            check_first_bits(i);
          return;
        end
      end
      fail($sformatf("DS1 %0d: carries a PRBS that is not its own source spe_index %0d bits", trib, LATENCY_MAX));
    endfunction

    // DATA START
    // The DS1 must send AIS until the first refilled byte, which holds the first bit written after the
    // pointer was accepted. Output bit n0 is where that bit belongs, given the lock on source bit newest.
    function void check_first_bits(longint newest);
      longint first = mapper.accepted_bit;
      longint last_out = bits - 1;
      longint n0 = last_out - (newest - first);
      if (first < 0 || newest - first > 1024 - 64)
        fail($sformatf("DS1 %0d: locked %0d bits after its first data bit, too late to check the start", trib,
                       newest - first));
      if (n0 < 8)
        fail($sformatf("DS1 %0d: only %0d bits seen before its data began", trib, n0));
      for (longint n = n0 - 8; n <= last_out; n++) begin
        bit expected = n < n0 ? 1'b1 : source.history[14'(first + n - n0)];
        if (received[n[9:0]] != expected)
          fail($sformatf("DS1 %0d: output bit %0d is %0b, expected %0b %0d bits after the start of data (%s)",
                         trib, n, received[n[9:0]], expected, n - n0,
                         n < n0 ? "AIS" : "first bits after the pointer was accepted"));
      end
    endfunction

    // DELAY
    // Source bits sent on the drop bus and not yet out of the DS3, sampled at every bit out.
    function void watch_delay();
      bit quiet = mapper.increments == 0 && mapper.decrements == 0 && mapper.ndfs <= 1;
      delay = int'(source.mapped - 1 - index);
      if (strict && quiet && (delay < DELAY_LOW || delay > DELAY_HIGH))
        fail($sformatf("DS1 %0d: delay of %0d bits with no pointer activity", trib, delay));
      if (strict && quiet) begin
        if (delay < delay_min) delay_min = delay;
        if (delay > delay_max) delay_max = delay;
      end
    endfunction

    function bit in_ais(int least = 64);
      return ones >= least;
    endfunction

    function bit clean(longint least_bits);
      return locked && locks == 1 && hits == 0 && checked >= least_bits;
    endfunction
  endclass

  // M12 DEFRAMER
  // Hunts the M-frame on its fixed bits, then checks every overhead bit and stuff slot.
  class m12_receiver;
    int         lane;
    int         number;
    ds1_checker tributary [4];
    int         score [DS2_FRAME];
    longint     count;
    bit         locked;
    bit         aligned;       // past the first frame start after lock
    int         position;
    bit [2:0]   copies;
    bit [3:0]   stuff;
    longint     stuffed [4];
    longint     frames;
    bit         early [$];     // bits received during the hunt
    longint     early_first;   // count of early[0]
    longint     received;      // DS2 bits since the core reset
    longint     bit_index;     // of the bit being decoded
    longint     mframe;        // M-frame number from the core reset
    bit         ais_pattern;   // its DS1s are out of service
    longint     pattern_frames [4];
    longint     pattern_stuffs [4];
    int         from_zero [4];        // frames checked in a row from frame 0 since the core reset
    int         from_zero_most [4];
    int         window_stuffs [4];    // stuffed frames among them, up to frame 40
    int         window_result [4] = '{default: -1};
    int         fixed_position [12] = '{0, 294, 588, 882, 98, 392, 686, 980, 245, 539, 833, 1127};
    bit         fixed_value [12] = '{0, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1};

    function new(int lane, int number);
      this.lane = lane;
      this.number = number;
    endfunction

    function void restart();
      foreach (score[c])
        score[c] = 0;
      count = 0;
      received = 0;
      locked = 0;
      aligned = 0;
      early.delete();
      early_first = 0;
      from_zero = '{default: 0};
      window_stuffs = '{default: 0};
    endfunction

    function void put(bit value);
      received++;
      if (!locked) begin
        hunt(value);
        return;
      end
      bit_index = received - 1;
      decode(value);
      position = position == DS2_FRAME - 1 ? 0 : position + 1;
    endfunction

    function void hunt(bit value);
      early.push_back(value);
      if (early.size() > 4 * DS2_FRAME) begin
        void'(early.pop_front());
        early_first++;
      end
      for (int k = 0; k < 12; k++) begin
        int candidate = int'((count - fixed_position[k] + DS2_FRAME * 64) % DS2_FRAME);
        if (value == fixed_value[k]) begin
          score[candidate]++;
          if (score[candidate] >= 20 && !locked) begin
            locked = 1;
            position = int'((count + 1 - candidate + DS2_FRAME * 64) % DS2_FRAME);
          end
        end else
          score[candidate] = 0;
      end
      count++;
      if (locked)
        replay();
    endfunction

    // The hunt's bits are decoded once the frame is found, from the first frame start among them, so
    // the DS1 checkers also see how their data began.
    function void replay();
      int start = int'((position - count + early_first) % DS2_FRAME + DS2_FRAME) % DS2_FRAME;
      int skip = start == 0 ? 0 : DS2_FRAME - start;
      int next = position;
      foreach (tributary[d])
        tributary[d].late = 1;
      position = 0;
      for (int k = skip; k < early.size(); k++) begin
        bit_index = early_first + k;
        decode(early[k]);
        position = position == DS2_FRAME - 1 ? 0 : position + 1;
      end
      foreach (tributary[d])
        tributary[d].late = 0;
      early.delete();
      position = next;
    endfunction

    function void decode(bit value);
      int block = position / 49;
      int offset = position % 49;
      int subframe = block / 6;
      int kind = block % 6;
      // A frame that starts part-way into the stream after the core reset follows a part frame, number 0
      if (position == 0) begin
        aligned = 1;
        frames++;
        mframe = (bit_index + DS2_FRAME - 1) / DS2_FRAME;
      end
      if (offset == 0) begin
        case (kind)
          0: if (value != (subframe != 0))
               fail($sformatf("DS3 %0d DS2 %0d: M%0d bit is %0b", lane + 1, number + 1, subframe + 1, value));
          2: if (value != 0)
               fail($sformatf("DS3 %0d DS2 %0d: F0 bit of subframe %0d is 1", lane + 1, number + 1, subframe + 1));
          5: if (value != 1)
               fail($sformatf("DS3 %0d DS2 %0d: F1 bit of subframe %0d is 0", lane + 1, number + 1, subframe + 1));
          1: copies[0] = value;
          3: copies[1] = value;
          default: begin
            copies[2] = value;
            if (aligned && copies != 3'b000 && copies != 3'b111)
              fail($sformatf("DS3 %0d DS2 %0d: C bits of DS1 #%0d disagree (%03b)", lane + 1, number + 1,
                             subframe + 1, copies));
            stuff[subframe] = copies[0];
            if (aligned && ais_pattern)
              check_pattern(subframe);
          end
        endcase
        return;
      end
      if (kind == 5 && offset - 1 == subframe && stuff[subframe]) begin
        if (aligned && value != 0)
          fail($sformatf("DS3 %0d DS2 %0d: stuffed slot of DS1 #%0d carries 1", lane + 1, number + 1, subframe + 1));
        stuffed[subframe]++;
        return;
      end
      if (aligned) begin
        int ds1 = (offset - 1) % 4;
        tributary[ds1].put(value ^ (ds1 == 1 || ds1 == 3));
      end
    endfunction

    function void check_pattern(int ds1);
      bit    expected = ais_stuffed(mframe);
      string verdict [2] = '{"not stuffed", "stuffed"};
      if (copies[0] != expected)
        fail($sformatf("DS3 %0d DS2 %0d M-frame %0d: DS1 #%0d out of service is %s in frame %0d modulo %0d, expected %s",
                       lane + 1, number + 1, mframe, ds1 + 1, verdict[copies[0]], mframe % AIS_PERIOD, AIS_PERIOD,
                       verdict[expected]));
      pattern_frames[ds1]++;
      pattern_stuffs[ds1] += copies[0];
      if (mframe == from_zero[ds1] && mframe < AIS_PERIOD) begin
        window_stuffs[ds1] += copies[0];
        if (mframe == AIS_PERIOD - 1)
          window_result[ds1] = window_stuffs[ds1];
      end
      if (mframe == from_zero[ds1])
        from_zero[ds1]++;
      if (from_zero[ds1] > from_zero_most[ds1])
        from_zero_most[ds1] = from_zero[ds1];
    endfunction
  endclass

  // LANE SETTINGS
  // Value of a LANE_CFG bit in the DS3 under `word`: 0 X, 1 FEAC in M-frame `k` of the 16-frame pattern, 2 FEBE
  function automatic bit lane_bit(bit [8:0] word, int which, int k = 0);
    case (which)
      0: return word[0];
      1: begin
        if (!word[1] || k < 8) return 1;
        if (k == 8 || k == 15) return 0;
        return word[2 + k - 9];
      end
      default: return ~word[8];
    endcase
  endfunction

  // FEAC bits of M-frames 8 to 15 of the pattern, the first in bit 7
  function automatic bit [7:0] code_word(bit [8:0] word);
    bit [7:0] bits;
    for (int k = 8; k < 16; k++)
      bits[15 - k] = lane_bit(word, 1, k);
    return bits;
  endfunction

  // Words the core's shadow of one LANE_CFG can hold. Each write is loaded at some cycle from `opens` to
  // `closes` - 1, and a later write of the word is never loaded before an earlier one.
  class lane_shadow;
    bit [8:0] settled = 9'h001;   // held before the windows still listed
    bit [8:0] word [$];
    longint   opens [$];
    longint   closes [$];

    // After a core reset the shadow holds the reset word until the replay loads `value`
    function void restart(bit [8:0] value, longint first, longint last);
      settled = 9'h001;
      word.delete();
      opens.delete();
      closes.delete();
      write(value, first, last);
    endfunction

    function void write(bit [8:0] value, longint first, longint last);
      word.push_back(value);
      opens.push_back(first);
      closes.push_back(last);
    endfunction

    function bit [8:0] newest();
      return word.size() > 0 ? word[word.size() - 1] : settled;
    endfunction

    // All words written are in the shadow from cycle `at` on
    function void settle(longint at);
      foreach (closes[k]) begin
        if (closes[k] > at)
          closes[k] = at;
        if (opens[k] > at)
          opens[k] = at;
      end
    endfunction

    // Words that a copy made at some cycle from `first` to `last` can hold, oldest first. Windows closed by
    // `first` are dropped, so calls must come with `first` never decreasing.
    function void copy(longint first, longint last, output bit [8:0] held [$]);
      int loaded = -1;
      int reached = -1;
      foreach (closes[k])
        if (closes[k] <= first)
          loaded = k;
      for (int k = 0; k <= loaded; k++) begin
        settled = word[0];
        word.delete(0);
        opens.delete(0);
        closes.delete(0);
      end
      foreach (opens[k])
        if (opens[k] <= last)
          reached = k;
      held = '{settled};
      for (int k = 0; k <= reached; k++)
        if (word[k] != held[held.size() - 1])
          held.push_back(word[k]);
    endfunction
  endclass

  // Whether the words of `held` all give the same value for a lane bit
  function automatic bit lane_bit_known(bit [8:0] held [$], int which, int k = 0);
    foreach (held[n])
      if (lane_bit(held[n], which, k) != lane_bit(held[0], which, k))
        return 0;
    return 1;
  endfunction

  function automatic string word_list(bit [8:0] held [$]);
    string text = "";
    foreach (held[n])
      text = {text, n == 0 ? "" : " or ", $sformatf("0x%03h", held[n])};
    return text;
  endfunction

  // DS3 DEFRAMER
  // The first byte after the core reset starts an M-frame, so the frame position is known without a hunt, and
  // the F and M bits of each M-frame confirm it. X and FEBE of an M-frame come from one copy of LANE_CFG made
  // as the M23 builds the last bit of the M-frame before, and the FEAC code word from the copy made at the end of
  // M-frame 7 of the pattern. The receiver places a copy after the send of the byte two bytes ahead of the last
  // byte of the M-frame, since the M23 queues two bytes, and before the send of the last byte.
  class ds3_receiver;
    int          lane;
    m12_receiver ds2 [7];
    int          position;
    longint      mframes;
    longint      bytes;
    bit          parity;
    bit          last_parity;
    bit          have_parity;
    lane_shadow  shadow;
    bit [8:0]    frame_held [$];   // words the copy for this M-frame can hold
    bit [8:0]    code_held [$];    // words the copy for this FEAC code word can hold
    longint      sent [4];         // cycle of each of the last four bytes
    bit          x_first;
    bit          febe_first;
    bit [7:0]    code;
    bit          x_sent [$];       // X of each M-frame since the core reset
    bit          febe_sent [$];    // FEBE bit of each M-frame
    bit [7:0]    codes_sent [$];   // FEAC bits of M-frames 8 to 15 of each pattern

    function new(int lane);
      this.lane = lane;
      for (int n = 0; n < 7; n++)
        ds2[n] = new(lane, n);
      shadow = new();
      restart();
    endfunction

    function void restart();
      position = 0;
      mframes = 0;
      parity = 0;
      have_parity = 0;
      frame_held = '{9'h001};
      code_held = '{9'h001};
      x_sent.delete();
      febe_sent.delete();
      codes_sent.delete();
      foreach (ds2[n])
        ds2[n].restart();
    endfunction

    // A LANE_CFG write that the core loads at some cycle from `first` to `last` - 1
    function void expect_config(bit [8:0] word, longint first, longint last);
      shadow.write(word, first, last);
    endfunction

    // A core reset, after which the replay loads `word`
    function void reset_config(bit [8:0] word, longint first, longint last);
      shadow.restart(word, first, last);
    endfunction

    // All words written are in the core from cycle `at` on
    function void config_settled(longint at);
      shadow.settle(at);
    endfunction

    function void check_field(int which, bit value, string name);
      foreach (frame_held[n])
        if (value == lane_bit(frame_held[n], which))
          return;
      fail($sformatf("DS3 %0d M-frame %0d: %s is %0b, LANE_CFG %s", lane + 1, mframes, name, value,
                     word_list(frame_held)));
    endfunction

    // The code word's bits up to M-frame k of the pattern must agree with one word of its copy
    function void check_code(int k);
      bit [7:0] part = 8'hFF << (15 - k);
      string    bits = "";
      foreach (code_held[n])
        if (((code ^ code_word(code_held[n])) & part) == 0)
          return;
      for (int b = 7; b >= 15 - k; b--)
        bits = {bits, code[b] ? "1" : "0"};
      fail($sformatf("DS3 %0d M-frames %0d to %0d: FEAC code word begins %s, LANE_CFG %s sends %s", lane + 1,
                     mframes - k + 8, mframes, bits, word_list(code_held), code_held.size() == 1 ?
                     $sformatf("%08b", code_word(code_held[0])) : "one of its words"));
    endfunction

    function void put_byte(bit [7:0] value);
      sent[bytes % 4] = now;
      bytes++;
      for (int i = 7; i >= 0; i--)
        put_bit(value[i]);
    endfunction

    // The copies for the next M-frame, once its last bit is in. A margin of four cycles covers the port's
    // pipeline.
    function void end_frame();
      longint first = bytes >= 3 ? sent[(bytes - 3) % 4] - 4 : 0;
      shadow.copy(first, now, frame_held);
      if (mframes % 16 == 7)
        code_held = frame_held;
    endfunction

    function void put_bit(bit value);
      int subframe = position / 680;
      int block = (position % 680) / 85;
      int offset = position % 85;
      if (offset == 0)
        overhead(subframe, block, value);
      else begin
        parity ^= value;
        if (block == 7 && offset - 1 == subframe) begin
          if (value != 0)
            fail($sformatf("DS3 %0d M-frame %0d: stuff slot of DS2 %0d carries 1", lane + 1, mframes, subframe + 1));
        end else
          ds2[(offset - 1) % 7].put(value);
      end
      position++;
      if (position == DS3_FRAME) begin
        end_frame();
        position = 0;
        mframes++;
        last_parity = parity;
        parity = 0;
        have_parity = 1;
      end
    endfunction

    // The eight ones before the code word follow from any copy, the code word from one
    function void feac(bit value);
      int k = int'(mframes % 16);
      if (k < 8) begin
        if (value != 1)
          fail($sformatf("DS3 %0d M-frame %0d: FEAC bit is 0 in M-frame %0d of the pattern", lane + 1, mframes, k));
        return;
      end
      code[15 - k] = value;
      check_code(k);
      if (k == 15)
        codes_sent.push_back(code);
    endfunction

    function void overhead(int subframe, int block, bit value);
      bit p = have_parity ? last_parity : 1'b0;
      string label = $sformatf("DS3 %0d M-frame %0d subframe %0d", lane + 1, mframes, subframe + 1);
      case (block)
        0: case (subframe)
          0: x_first = value;
          1: begin
            if (value != x_first)
              fail($sformatf("DS3 %0d M-frame %0d: X1 is %0b and X2 %0b", lane + 1, mframes, x_first, value));
            check_field(0, value, "X");
            x_sent.push_back(value);
          end
          2, 3: if (value != p) fail($sformatf("%s: P bit is %0b, parity of the last frame %0b", label, value, p));
          default: if (value != (subframe == 5))
            fail($sformatf("%s: M%0d bit is %0b", label, subframe - 3, value));
        endcase
        1, 7: if (value != 1) fail($sformatf("%s: F%0d bit is 0", label, block == 1 ? 1 : 4));
        3, 5: if (value != 0) fail($sformatf("%s: F%0d bit is 1", label, block == 3 ? 2 : 3));
        default: case (subframe)
          0: if (block == 6) feac(value);
             else if (value != 1) fail($sformatf("%s: %s bit is 0", label, block == 2 ? "AIC" : "Na"));
          2: if (value != p) fail($sformatf("%s: CP bit is %0b, parity of the last frame %0b", label, value, p));
          3: begin
            if (block == 2) begin
              febe_first = value;
              check_field(2, value, "FEBE");
            end else if (value != febe_first)
              fail($sformatf("DS3 %0d M-frame %0d: FEBE bit %0d is %0b and bit 1 %0b", lane + 1, mframes, block / 2,
                             value, febe_first));
            if (block == 6)
              febe_sent.push_back(value);
          end
          default: if (value != 1) fail($sformatf("%s: C bit %0d is 0", label, block / 2));
        endcase
      endcase
    endfunction
  endclass

  // DS3 REQUESTS
  // One request per byte at the DS3 rate from a phase accumulator, never closer than eight cycles.
  class ds3_requester;
    int     port;
    longint phase;
    longint step;
    bit     enabled;
    bit     jitter;
    longint last_request;

    function new(int port, real ppm);
      this.port = port;
      set_ppm(ppm);
      enabled = 1;
      last_request = -100;
    endfunction

    function void set_ppm(real ppm);
      step = longint'(DS3_MBPS * (1.0 + ppm * 1.0e-6) / CLOCK_MHZ * 4294967296.0);
    endfunction

    // A request every eight cycles, the closest the port allows
    function void full_rate();
      step = 64'd1 << 32;
    endfunction

    function bit tick(longint cycle);
      if (!enabled) begin
        phase = 0;
        return 0;
      end
      phase += step;
      if (phase < 64'd8 << 32 || cycle - last_request < 8)
        return 0;
      if (jitter && noise8() < 8'd64)
        return 0;
      phase -= 64'd8 << 32;
      last_request = cycle;
      return 1;
    endfunction
  endclass

endpackage
