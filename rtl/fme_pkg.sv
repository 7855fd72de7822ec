package fme_pkg;

  // slices of the build, chosen from the trial synthesis
  localparam int BUILD_SLICES = 2;

  // entry and event word
  localparam int ENTRY_W = 128;
  localparam int INDEX_W = 18;
  localparam int PAYLOAD_W = 108;
  localparam int STATE_HI = 127;
  localparam int STATE_LO = 126;
  localparam int INDEX_HI = 125;
  localparam int INDEX_LO = 108;

  localparam logic [1:0] OP_EMPTY = 2'd0;
  localparam logic [1:0] OP_LEARN = 2'd1;
  localparam logic [1:0] OP_AGE = 2'd2;
  localparam logic [1:0] OP_DELETE = 2'd3;

  // change-log record
  localparam int LOG_W = 64;
  localparam int EPOCH_W = 16;

  // flow-table channel
  localparam int TAG_W = 6;
  localparam int SLOTS_PER_SLICE = 16;
  localparam int FTM_CREDITS = 16;

  // egress
  localparam int BEAT_W = 512;
  localparam int KEEP_W = 64;
  localparam int PACKET_BEATS = 16;
  localparam int IDLE_CLOSE_CYCLES = 32;

  // memory bist bus: {session[4:0], ce, we, addr[7:0], data, check, expect}
  localparam int BIST_SESSIONS = 5;
  localparam int BIST_BUS_W = BIST_SESSIONS + 13;
  localparam int BIST_GROUP_CACHE = 0;
  localparam int BIST_GROUP_BITMAP = 1;
  localparam int BIST_GROUP_LOG = 2;
  localparam int MACROS = 22;

  // bist sessions in the order a run takes them: four macros of 256x128 in
  // each of the first four, so that no session draws more than the peak
  // workload, and the six smaller macros in the last
  localparam int BIST_SESSION_CACHE_LOW = 0;   // macros 8 to 11
  localparam int BIST_SESSION_CACHE_HIGH = 1;  // macros 12 to 15
  localparam int BIST_SESSION_BITMAP_LOW = 2;  // macros 0 to 3
  localparam int BIST_SESSION_BITMAP_HIGH = 3; // macros 4 to 7
  localparam int BIST_SESSION_LOG = 4;         // macros 16 to 21

  function automatic int bist_session(input int macro_id);
    if (macro_id < 4) return BIST_SESSION_BITMAP_LOW;
    if (macro_id < 8) return BIST_SESSION_BITMAP_HIGH;
    if (macro_id < 12) return BIST_SESSION_CACHE_LOW;
    if (macro_id < 16) return BIST_SESSION_CACHE_HIGH;
    return BIST_SESSION_LOG;
  endfunction

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h10;
  localparam logic [7:0] REG_COMMAND = 8'h14;
  localparam logic [7:0] REG_PHASE = 8'h18;
  localparam logic [7:0] REG_EPOCH = 8'h1C;
  localparam logic [7:0] REG_EVENT_COUNT = 8'h20;
  localparam logic [7:0] REG_SHIP_COUNT = 8'h24;
  localparam logic [7:0] REG_MISS_COUNT = 8'h28;
  localparam logic [7:0] REG_DROP_COUNT = 8'h2C;
  localparam logic [7:0] REG_PASS_COUNT = 8'h30;
  localparam logic [7:0] REG_REPLAY_COUNT = 8'h34;
  localparam logic [31:0] ID_VALUE = 32'h4D46_4D45;

  // phase codes
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_TRACKING = 3'd1;
  localparam logic [2:0] PHASE_PASS = 3'd2;
  localparam logic [2:0] PHASE_STOP_PENDING = 3'd3;
  localparam logic [2:0] PHASE_STOP_DRAIN = 3'd4;
  localparam logic [2:0] PHASE_REPLAY = 3'd5;

  // tap
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0F4E_0001;

endpackage
