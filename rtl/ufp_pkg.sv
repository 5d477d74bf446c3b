package ufp_pkg;

  // beat and flit
  localparam int BEAT_BITS = 256;
  localparam int FLIT_BITS = 512;
  localparam int SLOT_BITS = 28;
  localparam int SLOTS = 16;
  localparam int HEADER_BITS = 56;
  localparam int HEADERS_MAX = 8;
  localparam int TAG_BITS = 8;
  localparam int SEQ_BITS = 8;
  localparam int RUN_MAX = 8;
  localparam int FRAMES_OPEN = 8;

  // link field, as bit offsets within beat 1 of a control flit
  localparam int LINK_LSB = 192;
  localparam int LINK_RUN_LSB = LINK_LSB + 0;
  localparam int LINK_BAD_LSB = LINK_LSB + 4;
  localparam int LINK_HEADERS_LSB = LINK_LSB + 12;
  localparam int LINK_TEMPLATE_BIT = LINK_LSB + 16;
  localparam int LINK_REPLAY_BIT = LINK_LSB + 17;
  localparam int LINK_CLOSE_BIT = LINK_LSB + 18;
  localparam int LINK_SEQ_LSB = LINK_LSB + 19;
  localparam int LINK_CRC_LSB = LINK_LSB + 28;

  // credit slot (template 1), as a bit offset within beat 1
  localparam int CREDIT_SLOT = 14;
  localparam int CREDIT_LSB = CREDIT_SLOT * SLOT_BITS - BEAT_BITS;
  localparam int CREDIT_BITS = 12;

  // frame CRC
  localparam int CRC_BITS = 36;
  localparam logic [CRC_BITS-1:0] CRC_POLY = 36'hE00000003;
  localparam logic [CRC_BITS-1:0] CRC_INIT = '1;

  // crossing FIFO
  localparam int FIFO_BEATS = 64;
  localparam int FIFO_FLITS = 32;
  localparam int FIFO_BEAT_HOLD_LIMIT = 62;

  // replay buffer
  localparam int REPLAY_SLOTS = 256;
  localparam int REPLAY_MARKERS = 9;

  // register ring
  localparam int RING_ADDR_BITS = 16;
  localparam int RING_DATA_BITS = 32;
  localparam logic [1:0] RING_READ_REQUEST = 2'd0;
  localparam logic [1:0] RING_WRITE_REQUEST = 2'd1;
  localparam logic [1:0] RING_READ_RESPONSE = 2'd2;
  localparam logic [1:0] RING_WRITE_RESPONSE = 2'd3;

  // registers
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_WINDOW = 8'h04;
  localparam logic [7:0] REG_IDLE_TIMEOUT = 8'h08;
  localparam logic [7:0] REG_GATE_FORCE = 8'h0C;
  localparam logic [7:0] REG_FRAME_POLICY = 8'h10;
  localparam logic [7:0] REG_REPLAYS = 8'h20;
  localparam logic [7:0] REG_IGNORED = 8'h24;
  localparam logic [7:0] REG_LATE_ERRORS = 8'h28;
  localparam logic [7:0] REG_POISONED = 8'h2C;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h30;
  localparam logic [31:0] IDENT_VALUE = 32'h0055_4650;
  localparam logic [5:0] WINDOW_DEFAULT = 6'd42;
  localparam logic [31:0] IDLE_TIMEOUT_DEFAULT = 32'h1010_1010;
  localparam logic [3:0] RUN_LIMIT_DEFAULT = 4'd8;

  // regions, in register field order
  localparam int REGION_INGRESS = 0;
  localparam int REGION_REPLAY = 1;
  localparam int REGION_ASSEMBLY = 2;
  localparam int REGION_RESPONSE = 3;
  localparam int REGIONS = 4;

endpackage
