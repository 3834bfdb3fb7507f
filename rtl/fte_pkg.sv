// Leros-FTE widths, field positions and codes
package fte_pkg;

  // sizing
  localparam int WHEEL_SLOTS = 32;
  localparam int TICK_MOD = 4 * WHEEL_SLOTS;
  localparam int TICK_BITS = $clog2(TICK_MOD);
  localparam int SLOT_BITS = $clog2(WHEEL_SLOTS);
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int INDEX_BITS = 10;
  localparam int SOURCE_SLOTS = 256;
  localparam int COUNT_BITS = 11;
  localparam int GEN_BITS = 4;
  localparam int TAG_BITS = 64 - 1 - GEN_BITS - TICK_BITS - 2 - 8;
  localparam int SLICES = 8;

  // credits
  localparam int SLICE_DISP_CREDITS = 8;
  localparam int TOP_DESC_CREDITS = 16;

  // descriptor
  localparam int DESC_KEY_LSB = 0;
  localparam int DESC_SRC_LSB = 64;
  localparam int DESC_FIRST = 96;
  localparam int DESC_LAST = 97;
  localparam int DESC_LEN_LSB = 98;
  localparam int DESC_HANDLE_LSB = 112;

  // context word
  localparam int CTX_SLOT_LSB = 0;
  localparam int CTX_LAST = 8;
  localparam int CTX_FIRST = 9;
  localparam int CTX_TICK_LSB = 10;
  localparam int CTX_TAG_LSB = CTX_TICK_LSB + TICK_BITS;
  localparam int CTX_GEN_LSB = CTX_TAG_LSB + TAG_BITS;
  localparam int CTX_VALID = 63;

  // link word
  localparam int LINK_WNEXT_LSB = 0;
  localparam int LINK_WPREV_LSB = 10;
  localparam int LINK_SNEXT_LSB = 20;

  // source table half word
  localparam int SRC_COUNT_LSB = 0;
  localparam int SRC_HEAD_LSB = 11;
  localparam int SRC_TAIL_LSB = 21;

  // result word
  localparam int RES_HANDLE_LSB = 0;
  localparam int RES_INDEX_LSB = 16;
  localparam int RES_SLICE_LSB = 26;
  localparam int RES_GEN_LSB = 29;
  localparam int RES_CODE_LSB = RES_GEN_LSB + GEN_BITS;
  localparam int RES_FIRST = RES_CODE_LSB + 3;
  localparam int RES_LAST = RES_FIRST + 1;

  // result codes
  localparam logic [2:0] RES_CREATED = 3'd0;
  localparam logic [2:0] RES_UPDATED = 3'd1;
  localparam logic [2:0] RES_REFUSED_SET_FULL = 3'd2;
  localparam logic [2:0] RES_REFUSED_QUOTA = 3'd3;

  // eviction notice
  localparam int EVN_INDEX_LSB = 0;
  localparam int EVN_SLICE_LSB = 10;
  localparam int EVN_GEN_LSB = 13;
  localparam int EVN_REASON_LSB = EVN_GEN_LSB + GEN_BITS;
  localparam int EVN_FIRST = EVN_REASON_LSB + 2;
  localparam int EVN_LAST = EVN_FIRST + 1;
  localparam int EVN_SLOT_LSB = EVN_LAST + 1;
  localparam int EVN_TICK_LSB = EVN_SLOT_LSB + 8;

  // eviction reasons
  localparam logic [1:0] EVICT_TIMEOUT = 2'd0;
  localparam logic [1:0] EVICT_QUOTA = 2'd1;
  localparam logic [1:0] EVICT_FULL = 2'd2;

  // ICMP request
  localparam int ICMP_TYPE_LSB = 0;
  localparam int ICMP_CODE_LSB = 8;
  localparam int ICMP_INDEX_LSB = 16;
  localparam int ICMP_SLICE_LSB = 26;
  localparam int ICMP_GEN_LSB = 29;
  localparam int ICMP_SLOT_LSB = ICMP_GEN_LSB + GEN_BITS;
  localparam int ICMP_TICK_LSB = ICMP_SLOT_LSB + 8;
  localparam int ICMP_TAG_LSB = 48;
  localparam logic [7:0] ICMP_TYPE_TIME_EXCEEDED = 8'd11;
  localparam logic [7:0] ICMP_CODE_REASSEMBLY = 8'd1;

  // registers (byte addresses)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_TICK_PERIOD = 16'h0008;
  localparam logic [15:0] REG_QUOTA = 16'h000C;
  localparam logic [15:0] REG_FULL_LIMIT = 16'h0010;
  localparam logic [15:0] REG_STATUS = 16'h0014;
  localparam logic [15:0] REG_DESC_COUNT = 16'h0020;
  localparam logic [15:0] REG_CREATE_COUNT = 16'h0024;
  localparam logic [15:0] REG_UPDATE_COUNT = 16'h0028;
  localparam logic [15:0] REG_REFUSE_SET_COUNT = 16'h002C;
  localparam logic [15:0] REG_REFUSE_QUOTA_COUNT = 16'h0030;
  localparam logic [15:0] REG_EVICT_TIMEOUT_COUNT = 16'h0034;
  localparam logic [15:0] REG_EVICT_QUOTA_COUNT = 16'h0038;
  localparam logic [15:0] REG_EVICT_FULL_COUNT = 16'h003C;
  localparam logic [15:0] REG_ICMP_COUNT = 16'h0040;
  localparam logic [15:0] REG_ICMP_DROP_COUNT = 16'h0044;

  localparam logic [31:0] ID_VALUE = 32'h4654_0001;
  localparam logic [31:0] TICK_PERIOD_RESET = 32'd4096;
  localparam logic [31:0] TICK_PERIOD_MIN = 32'd16;
  localparam logic [10:0] QUOTA_RESET = 11'd32;
  localparam logic [10:0] FULL_LIMIT_RESET = 11'd512;

  // link word: lap (the two top arrival tick bits) of the wheel successor
  localparam int LINK_NLAP_LSB = 30;

  // list queue operations
  localparam logic [1:0] LIST_CREATE = 2'd0;
  localparam logic [1:0] LIST_UNLINK = 2'd1;
  localparam logic [1:0] LIST_RHEAD = 2'd2;
  localparam logic [1:0] LIST_ROLDEST = 2'd3;

  // evictions named by a slice's list unit and in flight at once
  localparam int LIST_EVICTIONS = 2;

  // key bits a slice keeps (set digest and tag), and the slice's internal notice and ICMP words
  localparam int SLICE_KEY_BITS = 8 + TAG_BITS;
  localparam int NOTICE_WORD_BITS = 22 + GEN_BITS + TICK_BITS;
  localparam int ICMP_WORD_BITS = 18 + GEN_BITS + TICK_BITS + TAG_BITS;

endpackage
