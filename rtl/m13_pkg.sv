// Shared sizes and encodings of the transmultiplexer slice.
package m13_pkg;

  // FRAMING
  localparam int STS_COUNT    = 3;     // STS-1s in the STS-3, one DS3 lane each
  localparam int VT_PER_STS   = 28;    // VT1.5s per STS-1, DS1s per DS3
  localparam int VT_COUNT     = 84;
  localparam int M12_PER_LANE = 7;
  localparam int SLOT_CYCLES  = 7;     // core cycles per drop byte
  localparam int VT_SF_BYTES  = 108;   // VT1.5 superframe, V1 to the last byte
  localparam int VC11_BYTES   = 104;   // VC-11 frame, V5 to the last byte
  localparam int DS2_FRAME    = 1176;  // DS2 M-frame bits
  localparam int DS3_FRAME    = 4760;  // DS3 M-frame bits

  // ELASTIC STORE
  localparam int ES_BITS      = 256;   // bits held per DS1
  localparam int ES_CENTRE    = 128;   // fill at which a DS1 starts to be read

  // CONFIGURATION WORDS
  localparam int CFG_WORDS     = 87;   // 84 VT words, then 3 lane words
  localparam int CFG_LANE_BASE = 84;
  localparam int CFG_DATA_BITS = 9;

  // VT word: bit 0 enable
  // Lane word: bit 0 X bit, bit 1 FEAC enable, bits 7:2 FEAC code, bit 8 FEBE force
  localparam logic [CFG_DATA_BITS-1:0] CFG_VT_RESET   = 9'h001;
  localparam logic [CFG_DATA_BITS-1:0] CFG_LANE_RESET = 9'h001;

  // EVENT WORDS
  // One word reports every pending event of one VT, with its present alarm state.
  localparam int EVENT_BITS = 14;
  localparam logic [6:0] EVENT_VT_GLOBAL = 7'd127;   // drop-bus parity error

  typedef struct packed {
    logic [6:0] vt;
    logic       ptr_inc;
    logic       ptr_dec;
    logic       ndf;
    logic       slip;
    logic       alarm_report;   // lop and ais carry the present state
    logic       lop;
    logic       ais;
  } event_t;

endpackage
