// Result, notice and ICMP queues with their credits and port registers. A result with a credit and
// nothing queued goes straight to its port register. Each queued notice counts the results queued
// ahead of it and leaves only when they have all left. The credit counters start at zero and count
// the top's credit pulses.
module fte_slice_output
  import fte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,

  input  logic        result_push,
  input  logic [RES_LAST:0] result_word,
  output logic [2:0]  result_fill,

  input  logic        notice_push,
  input  logic [NOTICE_WORD_BITS-1:0] notice_word,
  output logic [2:0]  notice_fill,

  input  logic        icmp_push,
  input  logic [ICMP_WORD_BITS-1:0] icmp_word,

  output logic        res_valid,
  output logic [47:0] res_data,
  input  logic        res_credit,
  output logic        evict_valid,
  output logic [63:0] evict_data,
  input  logic        evict_credit,
  output logic        icmp_valid,
  output logic [95:0] icmp_data,
  input  logic        icmp_credit,
  output logic        icmp_drop
);

  localparam int RESULT_DEPTH = 4;
  localparam int NOTICE_DEPTH = 6;
  localparam int ICMP_DEPTH = 2;

  // credit port registers
  logic res_credit_q;
  logic evict_credit_q;
  logic icmp_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit_q <= 1'b0;
      evict_credit_q <= 1'b0;
      icmp_credit_q <= 1'b0;
    end else begin
      res_credit_q <= res_credit;
      evict_credit_q <= evict_credit;
      icmp_credit_q <= icmp_credit;
    end
  end

  // result queue
  logic [RES_LAST:0] result_queue [RESULT_DEPTH];
  logic [1:0]  result_read;
  logic [1:0]  result_write;
  logic [2:0]  result_credits;
  logic        result_send;
  logic        result_pop;
  logic        result_enqueue;
  logic        result_empty;

  assign result_empty = result_fill == 3'd0;
  assign result_send = result_credits != 3'd0 && (!result_empty || result_push);
  assign result_pop = result_send && !result_empty;
  assign result_enqueue = result_push && !(result_send && result_empty);

  always_ff @(posedge clk) begin
    if (result_enqueue) begin
      result_queue[result_write] <= result_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_read <= 2'd0;
      result_write <= 2'd0;
      result_fill <= 3'd0;
      result_credits <= 3'd0;
      res_valid <= 1'b0;
    end else begin
      if (result_enqueue) begin
        result_write <= result_write + 2'd1;
      end
      if (result_pop) begin
        result_read <= result_read + 2'd1;
      end
      result_fill <= result_fill + {2'd0, result_enqueue} - {2'd0, result_pop};
      result_credits <= result_credits + {2'd0, res_credit_q} - {2'd0, result_send};
      res_valid <= result_send;
    end
  end

  always_ff @(posedge clk) begin
    if (result_send) begin
      res_data <= 48'(result_empty ? result_word : result_queue[result_read]);
    end
  end

  // notice queue
  logic [NOTICE_WORD_BITS-1:0] notice_queue [NOTICE_DEPTH];
  logic [2:0]  notice_ahead [NOTICE_DEPTH];
  logic [2:0]  notice_read;
  logic [2:0]  notice_write;
  logic [2:0]  notice_credits;
  logic        notice_send;
  logic [NOTICE_WORD_BITS-1:0] notice_head;
  logic [2:0]  ahead_at_push;

  assign notice_head = notice_queue[notice_read];
  assign notice_send = notice_credits != 3'd0 && notice_fill != 3'd0 && notice_ahead[notice_read] == 3'd0;
  assign ahead_at_push = result_fill - {2'd0, result_pop};

  always_ff @(posedge clk) begin
    if (notice_push) begin
      notice_queue[notice_write] <= notice_word;
    end
  end

  for (genvar entry = 0; entry < NOTICE_DEPTH; entry++) begin : g_ahead
    always_ff @(posedge clk) begin
      if (notice_push && notice_write == entry) begin
        notice_ahead[entry] <= ahead_at_push;
      end else if (result_pop && notice_ahead[entry] != 3'd0) begin
        notice_ahead[entry] <= notice_ahead[entry] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_read <= 3'd0;
      notice_write <= 3'd0;
      notice_fill <= 3'd0;
      notice_credits <= 3'd0;
      evict_valid <= 1'b0;
    end else begin
      if (notice_push) begin
        notice_write <= (notice_write == 3'(NOTICE_DEPTH - 1)) ? 3'd0 : notice_write + 3'd1;
      end
      if (notice_send) begin
        notice_read <= (notice_read == 3'(NOTICE_DEPTH - 1)) ? 3'd0 : notice_read + 3'd1;
      end
      notice_fill <= notice_fill + {2'd0, notice_push} - {2'd0, notice_send};
      notice_credits <= notice_credits + {2'd0, evict_credit_q} - {2'd0, notice_send};
      evict_valid <= notice_send;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_send) begin
      evict_data <= '0;
      evict_data[EVN_INDEX_LSB +: 10] <= notice_head[9:0];
      evict_data[EVN_SLICE_LSB +: 3] <= slice_id;
      evict_data[EVN_GEN_LSB +: GEN_BITS] <= notice_head[10 +: GEN_BITS];
      evict_data[EVN_REASON_LSB +: 2] <= notice_head[10 + GEN_BITS +: 2];
      evict_data[EVN_FIRST] <= notice_head[12 + GEN_BITS];
      evict_data[EVN_LAST] <= notice_head[13 + GEN_BITS];
      evict_data[EVN_SLOT_LSB +: 8] <= notice_head[14 + GEN_BITS +: 8];
      evict_data[EVN_TICK_LSB +: TICK_BITS] <= notice_head[22 + GEN_BITS +: TICK_BITS];
    end
  end

  // ICMP queue, dropping when full
  logic [ICMP_WORD_BITS-1:0] icmp_queue [ICMP_DEPTH];
  logic        icmp_read;
  logic        icmp_write;
  logic [1:0]  icmp_fill;
  logic [2:0]  icmp_credits;
  logic        icmp_send;
  logic        icmp_enqueue;
  logic [ICMP_WORD_BITS-1:0] icmp_head;
  logic [95:16]        icmp_fields;

  assign icmp_head = icmp_queue[icmp_read];
  assign icmp_send = icmp_credits != 3'd0 && icmp_fill != 2'd0;
  assign icmp_enqueue = icmp_push && icmp_fill != 2'(ICMP_DEPTH);

  always_ff @(posedge clk) begin
    if (icmp_enqueue) begin
      icmp_queue[icmp_write] <= icmp_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      icmp_read <= 1'b0;
      icmp_write <= 1'b0;
      icmp_fill <= 2'd0;
      icmp_credits <= 3'd0;
      icmp_valid <= 1'b0;
      icmp_drop <= 1'b0;
    end else begin
      if (icmp_enqueue) begin
        icmp_write <= !icmp_write;
      end
      if (icmp_send) begin
        icmp_read <= !icmp_read;
      end
      icmp_fill <= icmp_fill + {1'b0, icmp_enqueue} - {1'b0, icmp_send};
      icmp_credits <= icmp_credits + {2'd0, icmp_credit_q} - {2'd0, icmp_send};
      icmp_valid <= icmp_send;
      icmp_drop <= icmp_push && !icmp_enqueue;
    end
  end

  // The type and code are fixed, so only the fields above them are registered. As register bits
  // they had no reset value and synthesis tied them off, which the netlist-to-RTL check rejects.
  always_ff @(posedge clk) begin
    if (icmp_send) begin
      icmp_fields <= '0;
      icmp_fields[ICMP_INDEX_LSB +: 10] <= icmp_head[9:0];
      icmp_fields[ICMP_SLICE_LSB +: 3] <= slice_id;
      icmp_fields[ICMP_GEN_LSB +: GEN_BITS] <= icmp_head[10 +: GEN_BITS];
      icmp_fields[ICMP_SLOT_LSB +: 8] <= icmp_head[10 + GEN_BITS +: 8];
      icmp_fields[ICMP_TICK_LSB +: TICK_BITS] <= icmp_head[18 + GEN_BITS +: TICK_BITS];
      icmp_fields[ICMP_TAG_LSB +: TAG_BITS] <= icmp_head[18 + GEN_BITS + TICK_BITS +: TAG_BITS];
    end
  end

  assign icmp_data = {icmp_fields, ICMP_CODE_REASSEMBLY, ICMP_TYPE_TIME_EXCEEDED};

endmodule
