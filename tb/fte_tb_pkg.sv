// Word formats, codes and key helpers for the fte_top testbench
package fte_tb_pkg;

  localparam int WHEEL_SLOTS = 32;
  localparam int TICK_MOD = 4 * WHEEL_SLOTS;
  localparam int TICK_BITS = $clog2(TICK_MOD);
  localparam int TOP_CREDITS = 16;

  // generation of a position, counted modulo GEN_COUNT
  localparam int GEN_BITS = 4;
  localparam int GEN_COUNT = 1 << GEN_BITS;

  // most notices of one slice that wait between its removals and evict_data
  localparam int NOTICE_WAIT_LIMIT = 12;

  // the partial tag and the set index together fix key[KEY_MSB:0]
  localparam int TAG_BITS = 64 - 1 - GEN_BITS - TICK_BITS - 2 - 8;
  localparam int KEY_MSB = 7 + TAG_BITS;

  // result word
  localparam int RES_INDEX_LSB = 16;
  localparam int RES_SLICE_LSB = 26;
  localparam int RES_GEN_LSB = 29;
  localparam int RES_CODE_LSB = RES_GEN_LSB + GEN_BITS;
  localparam int RES_FIRST = RES_CODE_LSB + 3;
  localparam int RES_LAST = RES_FIRST + 1;

  // eviction notice
  localparam int NOTICE_SLICE_LSB = 10;
  localparam int NOTICE_GEN_LSB = 13;
  localparam int NOTICE_REASON_LSB = NOTICE_GEN_LSB + GEN_BITS;
  localparam int NOTICE_FIRST = NOTICE_REASON_LSB + 2;
  localparam int NOTICE_LAST = NOTICE_FIRST + 1;
  localparam int NOTICE_SLOT_LSB = NOTICE_LAST + 1;
  localparam int NOTICE_TICK_LSB = NOTICE_SLOT_LSB + 8;

  // ICMP request
  localparam int ICMP_INDEX_LSB = 16;
  localparam int ICMP_SLICE_LSB = 26;
  localparam int ICMP_GEN_LSB = 29;
  localparam int ICMP_SLOT_LSB = ICMP_GEN_LSB + GEN_BITS;
  localparam int ICMP_TICK_LSB = ICMP_SLOT_LSB + 8;
  localparam int ICMP_TAG_LSB = 48;

  // result codes
  localparam int CREATED = 0;
  localparam int UPDATED = 1;
  localparam int REFUSED_SET_FULL = 2;
  localparam int REFUSED_QUOTA = 3;

  // eviction reasons
  localparam int REASON_TIMEOUT = 0;
  localparam int REASON_QUOTA = 1;
  localparam int REASON_FULL = 2;

  // register addresses
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_TICK_PERIOD = 16'h0008;
  localparam logic [15:0] A_QUOTA = 16'h000C;
  localparam logic [15:0] A_FULL_LIMIT = 16'h0010;
  localparam logic [15:0] A_STATUS = 16'h0014;
  localparam logic [15:0] A_DESC_COUNT = 16'h0020;
  localparam logic [15:0] A_CREATE_COUNT = 16'h0024;
  localparam logic [15:0] A_UPDATE_COUNT = 16'h0028;
  localparam logic [15:0] A_REFUSE_SET_COUNT = 16'h002C;
  localparam logic [15:0] A_REFUSE_QUOTA_COUNT = 16'h0030;
  localparam logic [15:0] A_EVICT_TIMEOUT_COUNT = 16'h0034;
  localparam logic [15:0] A_EVICT_QUOTA_COUNT = 16'h0038;
  localparam logic [15:0] A_EVICT_FULL_COUNT = 16'h003C;
  localparam logic [15:0] A_ICMP_COUNT = 16'h0040;
  localparam logic [15:0] A_ICMP_DROP_COUNT = 16'h0044;

  localparam logic [31:0] ID_VALUE = 32'h4654_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h1;
  localparam logic [31:0] TICK_PERIOD_RESET = 32'd4096;
  localparam logic [31:0] QUOTA_RESET = 32'd32;
  localparam logic [31:0] FULL_LIMIT_RESET = 32'd512;

  function automatic int slice_of(logic [31:0] source);
    return int'(source[2:0] ^ source[31:29]);
  endfunction

  function automatic int slot_of(logic [31:0] source);
    return int'(source[10:3]);
  endfunction

  // skewed set index of one way
  function automatic int set_of(logic [63:0] key, int way);
    logic [7:0] other;
    case (way)
      0: other = key[15:8];
      1: other = key[23:16];
      2: other = key[31:24];
      default: other = key[39:32];
    endcase
    return int'(key[7:0] ^ other);
  endfunction

  // a key with the given set in each way
  function automatic logic [63:0] key_for_sets(int set0, int set1, int set2, int set3,
                                               logic [7:0] base, logic [23:0] upper);
    logic [63:0] key;
    key[7:0] = base;
    key[15:8] = base ^ 8'(set0);
    key[23:16] = base ^ 8'(set1);
    key[31:24] = base ^ 8'(set2);
    key[39:32] = base ^ 8'(set3);
    key[63:40] = upper;
    return key;
  endfunction

  // a source digest that lands in the given slice and source slot
  function automatic logic [31:0] source_for(int slice, int slot, logic [31:0] noise);
    logic [31:0] source;
    source = noise;
    source[10:3] = 8'(slot);
    source[2:0] = 3'(slice) ^ source[31:29];
    return source;
  endfunction

  // register read-back limits
  function automatic longint count_limit(logic [31:0] value);
    longint bits;
    bits = longint'(value[10:0]);
    if (bits == 0) return 1;
    if (bits > 1024) return 1024;
    return bits;
  endfunction

  function automatic longint period_limit(logic [31:0] value);
    if (value < 32'd16) return 16;
    return longint'(value);
  endfunction

  function automatic string code_name(int code);
    case (code)
      CREATED: return "CREATED";
      UPDATED: return "UPDATED";
      REFUSED_SET_FULL: return "REFUSED_SET_FULL";
      REFUSED_QUOTA: return "REFUSED_QUOTA";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic string reason_name(int reason);
    case (reason)
      REASON_TIMEOUT: return "timeout";
      REASON_QUOTA: return "quota";
      REASON_FULL: return "full limit";
      default: return $sformatf("reason%0d", reason);
    endcase
  endfunction

endpackage
