// Insert pipeline: every context bank access of the slice passes through it, inserts and removals in
// one order. An insert reads its four candidate positions in A, compares tags in R and decides in D,
// and a removal reads its train, clears the valid bit and builds the notice. Writes leave D for the
// posted-write buffer, and lookups take the newest contents from it and from the two operations ahead.
module fte_slice_insert
  import fte_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear_done,
  input  logic [2:0]                 slice_id,
  input  logic [10:0]                quota,
  input  logic [10:0]                full_limit,
  input  logic [TICK_BITS-1:0]       live_tick,

  // descriptors
  input  logic                       desc_avail,
  input  logic [SLICE_KEY_BITS-1:0] desc_key,
  input  logic [7:0]                 desc_slot,
  input  logic                       desc_first,
  input  logic                       desc_last,
  input  logic [15:0]                desc_handle,
  output logic                       desc_take,

  // removals
  input  logic                       list_remove_request,
  input  logic [9:0]                 list_remove_index,
  input  logic [1:0]                 list_remove_reason,
  output logic                       list_remove_grant,
  input  logic                       sweep_request,
  input  logic [9:0]                 sweep_index,
  output logic                       sweep_grant,
  input  logic [1:0]                 sweep_mark_valid,
  input  logic [1:0][9:0]            sweep_mark_index,
  input  logic [LIST_EVICTIONS-1:0]  list_mark_valid,
  input  logic [LIST_EVICTIONS-1:0][9:0] list_mark_index,

  // context banks
  output logic [WAYS-1:0]            context_enable,
  output logic [WAYS-1:0]            context_write,
  output logic [WAYS-1:0][7:0]       context_address,
  output logic [WAYS-1:0][63:0]      context_write_data,
  input  logic [WAYS-1:0][63:0]      context_read_data,

  // source table read
  output logic                       source_busy,
  output logic [6:0]                 source_read_address,
  input  logic [63:0]                source_read_data,

  // list unit
  output logic                       push_remove,
  output logic [1:0]                 push_remove_kind,
  output logic [7:0]                 push_remove_slot,
  output logic [1:0]                 push_remove_reason,
  output logic                       push_unlink,
  output logic                       push_unlink_sweep,
  output logic [7:0]                 push_unlink_slot,
  output logic [9:0]                 push_unlink_index,
  output logic [TICK_BITS-1:0]       push_unlink_tick,
  output logic                       push_create,
  output logic [7:0]                 push_create_slot,
  output logic [9:0]                 push_create_index,
  output logic [TICK_BITS-1:0]       push_create_tick,
  input  logic [3:0]                 queue_fill,
  input  logic [3:0]                 evict_pending,
  output logic [7:0]                 lookup_slot,
  input  logic [4:0]                 pending_increments,
  input  logic [4:0]                 pending_decrements,
  input  logic                       oldest_open,
  input  logic                       list_drop,
  input  logic                       takeover_head,
  input  logic                       takeover_head_early,
  input  logic                       takeover_q,

  // output queues
  output logic                       result_push,
  output logic [RES_LAST:0]          result_word,
  input  logic [2:0]                 result_fill,
  output logic                       notice_push,
  output logic [NOTICE_WORD_BITS-1:0] notice_word,
  input  logic [2:0]                 notice_fill,
  output logic                       icmp_push,
  output logic [ICMP_WORD_BITS-1:0] icmp_word
);

  localparam int BUFFER_DEPTH = 8;
  localparam int LIST_DEPTH = 8;
  localparam int RESULT_DEPTH = 4;
  localparam int NOTICE_DEPTH = 6;

  // stage registers
  logic                   a_valid;
  logic                   a_insert;
  logic                   a_sweep;
  logic [SLICE_KEY_BITS-1:0] a_key;
  logic [7:0]             a_slot;
  logic                   a_first;
  logic                   a_last;
  logic [15:0]            a_handle;
  logic [WAYS-1:0][7:0]   a_set;
  logic [1:0]             a_way;
  logic [1:0]             a_reason;

  logic                   r_valid;
  logic                   r_insert;
  logic                   r_sweep;
  logic [SLICE_KEY_BITS-1:0] r_key;
  logic [7:0]             r_slot;
  logic                   r_first;
  logic                   r_last;
  logic [15:0]            r_handle;
  logic [WAYS-1:0][7:0]   r_set;
  logic [1:0]             r_way;
  logic [1:0]             r_reason;

  logic                   d_valid;
  logic                   d_insert;
  logic                   d_sweep;
  logic [TAG_BITS-1:0]    d_tag;
  logic [7:0]             d_slot;
  logic                   d_first;
  logic                   d_last;
  logic [15:0]            d_handle;
  logic [WAYS-1:0][7:0]   d_set;
  logic [1:0]             d_way;
  logic [1:0]             d_reason;

  // posted-write buffer and last write
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [1:0]              buffer_way [BUFFER_DEPTH];
  logic [7:0]              buffer_set [BUFFER_DEPTH];
  logic [63:0]             buffer_data [BUFFER_DEPTH];
  logic [3:0]              buffer_fill;
  logic                    last_fresh;
  logic [1:0]              last_way;
  logic [63:0]             last_data;

  // issue
  logic [1:0]      in_flight;
  logic [1:0]      in_flight_inserts;
  logic            list_room;
  logic            result_room;
  logic            notice_room;
  logic            buffer_room;
  logic [WAYS-1:0] bank_backlog;
  logic [1:0]      remove_wait;
  logic            remove_urgent;
  logic            issue_insert;
  logic            issue_list;
  logic            issue_sweep;
  logic            issue_any;
  logic            kill_insert;

  assign in_flight = 2'(a_valid) + 2'(r_valid) + 2'(d_valid);
  assign in_flight_inserts = 2'(a_valid && a_insert) + 2'(r_valid && r_insert) + 2'(d_valid && d_insert);
  assign list_room = 5'(queue_fill) + 5'(in_flight_inserts) * 5'd2 + 5'd2 <= 5'(LIST_DEPTH);
  assign result_room = 4'(result_fill) + 4'(in_flight_inserts) + 4'd1 <= 4'(RESULT_DEPTH);
  assign notice_room = 5'(notice_fill) + 5'(in_flight) + 5'(evict_pending) + 5'd1 <= 5'(NOTICE_DEPTH);
  assign buffer_room = 5'(buffer_fill) + 5'(in_flight) + 5'd1 <= 5'(BUFFER_DEPTH);

  // A removal waits while its bank has two writes queued, so that it does not keep them from
  // draining, but for two cycles at most.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [3:0] queued;

      queued = '0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        queued = queued + 4'(buffer_valid[entry] && buffer_way[entry] == 2'(way));
      end
      bank_backlog[way] = queued >= 4'd2;
    end
  end

  assign remove_urgent = remove_wait == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remove_wait <= '0;
    end else if (issue_list || issue_sweep || !(list_remove_request || (sweep_request && notice_room))) begin
      remove_wait <= '0;
    end else if (!remove_urgent) begin
      remove_wait <= remove_wait + 2'd1;
    end
  end

  // replay register
  // A create that asks for the slice's oldest train leaves the victim's source slot unknown until
  // its removal has pushed the unlink. The insert behind it, still in A, is then taken back and
  // issued again from here once the list unit has closed the request, so that its lookup counts the
  // victim out of its slot.
  logic                      replay_valid;
  logic [SLICE_KEY_BITS-1:0] replay_key;
  logic [7:0]                replay_slot;
  logic                      replay_first;
  logic                      replay_last;
  logic [15:0]               replay_handle;
  logic                      next_avail;
  logic [SLICE_KEY_BITS-1:0] next_key;
  logic [7:0]                next_slot;
  logic                      next_first;
  logic                      next_last;
  logic [15:0]               next_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (kill_insert) begin
      replay_valid <= 1'b1;
    end else if (issue_insert) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (kill_insert) begin
      replay_key <= a_key;
      replay_slot <= a_slot;
      replay_first <= a_first;
      replay_last <= a_last;
      replay_handle <= a_handle;
    end
  end

  assign next_avail = replay_valid || desc_avail;
  assign next_key = replay_valid ? replay_key : desc_key;
  assign next_slot = replay_valid ? replay_slot : desc_slot;
  assign next_first = replay_valid ? replay_first : desc_first;
  assign next_last = replay_valid ? replay_last : desc_last;
  assign next_handle = replay_valid ? replay_handle : desc_handle;

  // Inserts go first but never in two consecutive cycles, so removals get every other cycle.
  assign issue_insert = clear_done && next_avail && !(a_valid && a_insert) && !oldest_open
                        && list_room && result_room && notice_room && buffer_room;
  assign issue_list = clear_done && !issue_insert && list_remove_request && buffer_room
                      && (remove_urgent || !bank_backlog[list_remove_index[9:8]]);
  assign issue_sweep = clear_done && !issue_insert && !list_remove_request && sweep_request
                       && notice_room && buffer_room && (remove_urgent || !bank_backlog[sweep_index[9:8]]);
  assign issue_any = issue_insert || issue_list || issue_sweep;
  assign desc_take = issue_insert && !replay_valid;
  assign list_remove_grant = issue_list;
  assign sweep_grant = issue_sweep;

  // I: skewed set indices
  logic [WAYS-1:0][7:0] issue_set;
  logic [9:0]           issue_index;

  // The removal fields are selected by the list unit's request, which comes from a register, so
  // that the sweep's late request only reaches a few flip-flops.
  assign issue_index = list_remove_request ? list_remove_index : sweep_index;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      issue_set[way] = issue_insert ? (next_key[7:0] ^ next_key[8 * way + 8 +: 8]) : issue_index[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue_any;
    end
  end

  // A holds an operation for one cycle only, so its fields are loaded in every cycle.
  always_ff @(posedge clk) begin
    a_insert <= issue_insert;
    a_sweep <= issue_sweep;
    a_key <= next_key;
    a_slot <= next_slot;
    a_first <= next_first;
    a_last <= next_last;
    a_handle <= next_handle;
    a_set <= issue_set;
    a_way <= issue_index[9:8];
    a_reason <= list_remove_request ? list_remove_reason : EVICT_TIMEOUT;
  end

  // A: bank reads and forwarding compares
  logic [WAYS-1:0] read_bank;

  for (genvar way = 0; way < WAYS; way++) begin : g_read
    assign read_bank[way] = a_valid && (a_insert || a_way == way);
  end

  assign source_busy = a_valid && a_insert;
  assign source_read_address = a_slot[7:1];
  assign lookup_slot = a_slot;

  logic [WAYS-1:0][BUFFER_DEPTH-1:0] buffer_match;
  logic [WAYS-1:0] two_ahead_match;
  logic [WAYS-1:0] one_ahead_match;
  logic [WAYS-1:0] mark_match;
  logic            two_ahead_slot_match;
  logic            two_ahead_sweep_match;

  for (genvar way = 0; way < WAYS; way++) begin : g_match
    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      assign buffer_match[way][entry] = buffer_valid[entry] && buffer_way[entry] == way
                                        && buffer_set[entry] == a_set[way];
    end
    assign two_ahead_match[way] = d_valid && d_set[way] == a_set[way];
    assign one_ahead_match[way] = r_valid && r_set[way] == a_set[way];
    always_comb begin
      mark_match[way] = (sweep_mark_valid[0] && sweep_mark_index[0] == {2'(way), a_set[way]})
                        || (sweep_mark_valid[1] && sweep_mark_index[1] == {2'(way), a_set[way]});
      for (int entry = 0; entry < LIST_EVICTIONS; entry++) begin
        if (list_mark_valid[entry] && list_mark_index[entry] == {2'(way), a_set[way]}) begin
          mark_match[way] = 1'b1;
        end
      end
    end
  end

  assign two_ahead_slot_match = d_valid && d_insert && d_slot == a_slot;

  logic [WAYS-1:0][BUFFER_DEPTH-1:0] r_buffer_match;
  logic [WAYS-1:0] r_two_ahead_match;
  logic [WAYS-1:0] r_one_ahead_match;
  logic [WAYS-1:0] r_mark_match;
  logic            r_two_ahead_slot_match;
  logic            r_two_ahead_sweep_match;
  logic [4:0]      r_increments;
  logic [4:0]      r_decrements;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_valid && !kill_insert;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      r_insert <= a_insert;
      r_sweep <= a_sweep;
      r_key <= a_key;
      r_slot <= a_slot;
      r_first <= a_first;
      r_last <= a_last;
      r_handle <= a_handle;
      r_set <= a_set;
      r_way <= a_way;
      r_reason <= a_reason;
      r_buffer_match <= buffer_match;
      r_two_ahead_match <= two_ahead_match;
      r_one_ahead_match <= one_ahead_match;
      r_mark_match <= mark_match;
      r_two_ahead_slot_match <= two_ahead_slot_match;
      r_two_ahead_sweep_match <= two_ahead_sweep_match;
      r_increments <= pending_increments;
      r_decrements <= pending_decrements;
    end
  end

  // D stage registers
  logic [WAYS-1:0]       d_hit;
  logic [WAYS-1:0]       d_free;
  logic [WAYS-1:0][GEN_BITS-1:0] d_gen;
  logic [WAYS-1:0][TICK_BITS-1:0] d_tick;
  logic [WAYS-1:0]       d_word_first;
  logic [WAYS-1:0]       d_word_last;
  logic [WAYS-1:0][7:0]  d_word_slot;
  logic [TAG_BITS-1:0]   d_word_tag;
  logic                  d_quota_reached;
  logic                  d_quota_exceeded;
  logic                  d_count_zero;

  // A sweep removal two ahead is counted with the lookup, unless it takes over a request that the
  // lookup already counts.
  assign two_ahead_sweep_match = d_valid && !d_insert && d_sweep && d_word_slot[d_way] == a_slot && !takeover_head;

  // R: forwarding mux and tag compare
  logic [WAYS-1:0][63:0] word;
  logic [63:0]           removal_word;
  logic [WAYS-1:0]       hit;
  logic [WAYS-1:0]       free;
  logic [TAG_BITS-1:0]   r_tag;

  assign r_tag = r_key[8 +: TAG_BITS];

  for (genvar way = 0; way < WAYS; way++) begin : g_forward
    logic [BUFFER_DEPTH-1:0] entry_match;
    logic [63:0]             buffered;
    logic                    in_buffer;
    logic [63:0]             forwarded;

    assign entry_match = r_buffer_match[way];
    assign in_buffer = entry_match != '0;

    always_comb begin
      buffered = '0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (entry_match[entry]) begin
          buffered = buffered | buffer_data[entry];
        end
      end
    end

    assign forwarded = (r_two_ahead_match[way] && last_fresh && last_way == 2'(way)) ? last_data
                     : in_buffer ? buffered
                     : context_read_data[way];
    assign word[way] = forwarded;
    assign hit[way] = r_insert && forwarded[CTX_VALID] && forwarded[CTX_TAG_LSB +: TAG_BITS] == r_tag;
    assign free[way] = !forwarded[CTX_VALID] && !r_mark_match[way];

    always_ff @(posedge clk) begin
      if (r_valid) begin
        d_gen[way] <= forwarded[CTX_GEN_LSB +: GEN_BITS];
        d_tick[way] <= forwarded[CTX_TICK_LSB +: TICK_BITS];
        d_word_first[way] <= forwarded[CTX_FIRST];
        d_word_last[way] <= forwarded[CTX_LAST];
        d_word_slot[way] <= forwarded[CTX_SLOT_LSB +: 8];
      end
    end
  end

  assign removal_word = word[r_way];

  // The source count is the table's count plus the list operations that have not reached it.
  // The quota thresholds are computed from registers while the table is read, so only a
  // multiplexer and a compare follow the read data.
  logic [31:0]        source_half;
  logic signed [13:0] table_count;
  logic signed [13:0] base_threshold;
  logic signed [13:0] base_zero;
  logic signed [13:0] reach_threshold;
  logic signed [13:0] zero_count;
  logic               last_create;
  logic               last_evict_head;
  logic               bypass_up;
  logic               bypass_down;
  logic               one_ahead_sweep;
  logic signed [13:0] bypass;

  assign source_half = r_slot[0] ? source_read_data[63:32] : source_read_data[31:0];
  assign table_count = 14'(source_half[SRC_COUNT_LSB +: COUNT_BITS]);
  assign base_threshold = 14'(quota) - 14'(r_increments) + 14'(r_decrements);
  assign base_zero = 14'(r_decrements) - 14'(r_increments);
  assign bypass_up = r_two_ahead_slot_match && last_create && !last_evict_head;
  assign bypass_down = r_two_ahead_slot_match && last_evict_head && !last_create;
  // A sweep removal one or two ahead has pushed no unlink yet when our count was taken in A. It is
  // counted here, so that a create behind it does not ask for an eviction that it already makes.
  // The removal one ahead is known late, so both thresholds are compared and it selects.
  assign one_ahead_sweep = d_valid && !d_insert && d_sweep && d_word_slot[d_way] == r_slot && !takeover_head_early;
  assign bypass = 14'(bypass_down) - 14'(bypass_up) + 14'(r_two_ahead_sweep_match);
  assign reach_threshold = base_threshold + bypass;
  assign zero_count = base_zero + bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      d_insert <= r_insert;
      d_sweep <= r_sweep;
      d_tag <= r_tag;
      d_slot <= r_slot;
      d_first <= r_first;
      d_last <= r_last;
      d_handle <= r_handle;
      d_set <= r_set;
      d_way <= r_way;
      d_reason <= r_reason;
      d_hit <= hit;
      d_free <= free;
      d_quota_reached <= one_ahead_sweep ? table_count > reach_threshold : table_count >= reach_threshold;
      d_quota_exceeded <= one_ahead_sweep ? table_count > reach_threshold + 14'sd1 : table_count > reach_threshold;
      d_count_zero <= one_ahead_sweep ? table_count == zero_count + 14'sd1 : table_count == zero_count;
      d_word_tag <= removal_word[CTX_TAG_LSB +: TAG_BITS];
    end
  end

  // D: late forwarding from the operation one ahead, now in the last-write register
  logic [WAYS-1:0] late;
  logic [WAYS-1:0] live_hit;
  logic            any_hit;
  logic            any_free;
  logic [1:0]      hit_way;
  logic [1:0]      free_way;

  assign live_hit = d_hit & ~late;
  assign any_hit = live_hit != '0;
  assign any_free = d_free != '0;

  always_comb begin
    hit_way = 2'd0;
    free_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (live_hit[way]) begin
        hit_way = 2'(way);
      end
      if (d_free[way]) begin
        free_way = 2'(way);
      end
    end
  end

  // slice count
  logic [10:0] slice_count;
  logic        count_up;
  logic        count_evict;
  logic        count_sweep;
  logic        quota_reached;
  logic        quota_exceeded;
  logic        full_reached;

  assign quota_reached = d_quota_reached;
  assign quota_exceeded = d_quota_exceeded;
  // A sweep removal decided one cycle ahead leaves the count only in the next cycle, unless it
  // took over a waiting request, whose reservation had already left it. A create in between
  // counts it as gone, so that at the limit it evicts no train more than needed.
  logic sweep_leaving;

  assign sweep_leaving = count_sweep && !takeover_q;
  assign full_reached = sweep_leaving ? slice_count > full_limit : slice_count >= full_limit;

  // decision
  logic        insert_update;
  logic        insert_refuse_set;
  logic        insert_evict;
  logic        insert_refuse_quota;
  logic        insert_create;
  logic        evict_oldest;
  logic [1:0]  evict_reason;
  logic [2:0]  result_code;
  logic [1:0]  write_way;
  logic [63:0] write_word;
  logic        write_any;
  logic [GEN_BITS-1:0] new_gen;
  logic        remove_first;
  logic        remove_last;
  logic        remove_now;

  assign insert_update = d_valid && d_insert && any_hit;
  assign insert_refuse_set = d_valid && d_insert && !any_hit && !any_free;
  assign insert_evict = d_valid && d_insert && !any_hit && any_free && (quota_reached || full_reached);
  assign insert_refuse_quota = d_valid && d_insert && !any_hit && any_free && quota_exceeded;
  assign insert_create = d_valid && d_insert && !any_hit && any_free && !quota_exceeded;
  assign evict_oldest = !quota_reached && d_count_zero;
  assign evict_reason = quota_reached ? EVICT_QUOTA : EVICT_FULL;
  assign new_gen = d_gen[free_way] + 1'b1;
  assign remove_now = d_valid && !d_insert;

  // flags of an update one ahead
  assign remove_first = late[d_way] ? last_data[CTX_FIRST] : d_word_first[d_way];
  assign remove_last = late[d_way] ? last_data[CTX_LAST] : d_word_last[d_way];

  // An update that sets no new flag writes nothing. Creates take the lowest free way, so most
  // writes go to bank 0, which needs every free cycle.
  logic update_changes;

  assign update_changes = (d_first && !d_word_first[hit_way]) || (d_last && !d_word_last[hit_way]);

  always_comb begin
    write_any = (insert_update && update_changes) || insert_create || remove_now;
    write_way = d_way;
    write_word = '0;
    result_code = RES_CREATED;
    if (insert_update) begin
      write_way = hit_way;
      write_word[CTX_VALID] = 1'b1;
      write_word[CTX_GEN_LSB +: GEN_BITS] = d_gen[hit_way];
      write_word[CTX_TAG_LSB +: TAG_BITS] = d_tag;
      write_word[CTX_TICK_LSB +: TICK_BITS] = d_tick[hit_way];
      write_word[CTX_FIRST] = d_word_first[hit_way] || d_first;
      write_word[CTX_LAST] = d_word_last[hit_way] || d_last;
      write_word[CTX_SLOT_LSB +: 8] = d_word_slot[hit_way];
      result_code = RES_UPDATED;
    end else if (d_insert) begin
      write_way = free_way;
      write_word[CTX_VALID] = 1'b1;
      write_word[CTX_GEN_LSB +: GEN_BITS] = new_gen;
      write_word[CTX_TAG_LSB +: TAG_BITS] = d_tag;
      write_word[CTX_TICK_LSB +: TICK_BITS] = live_tick;
      write_word[CTX_FIRST] = d_first;
      write_word[CTX_LAST] = d_last;
      write_word[CTX_SLOT_LSB +: 8] = d_slot;
      if (insert_refuse_set) begin
        result_code = RES_REFUSED_SET_FULL;
      end else if (insert_refuse_quota) begin
        result_code = RES_REFUSED_QUOTA;
      end
    end else begin
      write_word[CTX_VALID] = 1'b0;
      write_word[CTX_GEN_LSB +: GEN_BITS] = d_gen[d_way];
      write_word[CTX_TAG_LSB +: TAG_BITS] = d_word_tag;
      write_word[CTX_TICK_LSB +: TICK_BITS] = d_tick[d_way];
      write_word[CTX_FIRST] = remove_first;
      write_word[CTX_LAST] = remove_last;
      write_word[CTX_SLOT_LSB +: 8] = d_word_slot[d_way];
    end
  end

  // result
  logic refused;

  assign refused = insert_refuse_set || insert_refuse_quota;
  assign result_push = d_valid && d_insert;
  always_comb begin
    result_word = '0;
    result_word[RES_HANDLE_LSB +: 16] = d_handle;
    result_word[RES_SLICE_LSB +: 3] = slice_id;
    result_word[RES_CODE_LSB +: 3] = result_code;
    if (!refused) begin
      result_word[RES_INDEX_LSB +: 10] = {write_way, d_set[write_way]};
      result_word[RES_GEN_LSB +: GEN_BITS] = write_word[CTX_GEN_LSB +: GEN_BITS];
      result_word[RES_FIRST] = write_word[CTX_FIRST];
      result_word[RES_LAST] = write_word[CTX_LAST];
    end
  end

  // notice and ICMP request
  assign notice_push = remove_now;
  assign notice_word = {d_tick[d_way],
                        d_word_slot[d_way],
                        remove_last,
                        remove_first,
                        d_reason,
                        d_gen[d_way],
                        d_way,
                        d_set[d_way]};
  assign icmp_push = remove_now && d_reason == EVICT_TIMEOUT && remove_first;
  assign icmp_word = {d_word_tag,
                      d_tick[d_way],
                      d_word_slot[d_way],
                      d_gen[d_way],
                      d_way,
                      d_set[d_way]};

  // list queue pushes
  assign push_remove = insert_evict;
  assign push_remove_kind = evict_oldest ? LIST_ROLDEST : LIST_RHEAD;
  assign push_remove_slot = d_slot;
  assign push_remove_reason = evict_reason;
  assign push_unlink = remove_now;
  assign push_unlink_sweep = d_sweep;
  assign push_unlink_slot = d_word_slot[d_way];
  assign push_unlink_index = {d_way, d_set[d_way]};
  assign push_unlink_tick = d_tick[d_way];
  assign push_create = insert_create;
  assign push_create_slot = d_slot;
  assign push_create_index = {free_way, d_set[free_way]};
  assign push_create_tick = live_tick;

  // The slice count adds a cycle's changes in the next cycle, which an insert two cycles later
  // sees in full.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_up <= 1'b0;
      count_evict <= 1'b0;
      count_sweep <= 1'b0;
      slice_count <= '0;
    end else begin
      count_up <= insert_create;
      count_evict <= insert_evict;
      count_sweep <= remove_now && d_sweep;
      slice_count <= slice_count + 11'(count_up) - 11'(count_evict) - 11'(count_sweep) + 11'(list_drop)
                     + 11'(takeover_q);
    end
  end

  // An insert in A while the create one ahead asks for the oldest train, or in the cycle after,
  // when the request has just opened, is taken back.
  assign kill_insert = a_valid && a_insert && ((insert_evict && evict_oldest) || oldest_open);

  always_ff @(posedge clk) begin
    last_create <= insert_create;
    last_evict_head <= insert_evict && !evict_oldest;
  end

  // The late match is registered from the write leaving D now and the match of the operation in R,
  // which is the same as comparing the last-write register in the next cycle.
  for (genvar way = 0; way < WAYS; way++) begin : g_late
    always_ff @(posedge clk) begin
      late[way] <= r_one_ahead_match[way] && write_any && write_way == 2'(way);
    end
  end

  // last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_fresh <= 1'b0;
    end else begin
      last_fresh <= write_any;
    end
  end

  always_ff @(posedge clk) begin
    if (write_any) begin
      last_way <= write_way;
      last_data <= write_word;
    end
  end

  // posted-write buffer
  logic [7:0]              write_set;
  logic [BUFFER_DEPTH-1:0] merge;
  logic [BUFFER_DEPTH-1:0] allocate;
  logic [BUFFER_DEPTH-1:0] drain;
  logic                    merged;

  assign write_set = d_set[write_way];

  // A write replaces the entry of its index, or takes the lowest entry that is free or draining.
  logic [BUFFER_DEPTH-1:0] reusable;

  assign reusable = ~buffer_valid | drain;

  // The entry of each way's candidate index is found before the decision picks the way.
  logic [WAYS-1:0][BUFFER_DEPTH-1:0] candidate_entry;

  for (genvar way = 0; way < WAYS; way++) begin : g_candidate
    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      assign candidate_entry[way][entry] = buffer_valid[entry] && buffer_way[entry] == 2'(way)
                                           && buffer_set[entry] == d_set[way];
    end
  end

  logic [WAYS-1:0]         candidate_buffered;
  logic [BUFFER_DEPTH-1:0] lowest_reusable;

  for (genvar way = 0; way < WAYS; way++) begin : g_candidate_any
    assign candidate_buffered[way] = candidate_entry[way] != '0;
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_lowest
    assign lowest_reusable[entry] = reusable[entry] && (reusable & ((BUFFER_DEPTH'(1) << entry) - 1'b1)) == '0;
  end

  assign merged = write_any && candidate_buffered[write_way];
  assign merge = write_any ? candidate_entry[write_way] : '0;
  assign allocate = (write_any && !merged) ? lowest_reusable : '0;

  // drain, lowest entry per free bank
  logic [WAYS-1:0]               taken;
  logic [WAYS-1:0][BUFFER_DEPTH-1:0] bank_entries;

  assign taken = read_bank | {WAYS{!clear_done}};

  for (genvar way = 0; way < WAYS; way++) begin : g_bank_entries
    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      assign bank_entries[way][entry] = buffer_valid[entry] && buffer_way[entry] == 2'(way);
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_drain
    logic [1:0]              entry_way;
    logic [BUFFER_DEPTH-1:0] same_bank;

    assign entry_way = buffer_way[entry];
    assign same_bank = bank_entries[entry_way];
    assign drain[entry] = buffer_valid[entry] && !taken[entry_way]
                          && (same_bank & ((BUFFER_DEPTH'(1) << entry) - 1'b1)) == '0;
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[entry] <= 1'b0;
      end else begin
        buffer_valid[entry] <= (buffer_valid[entry] && !drain[entry]) || allocate[entry] || merge[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[entry] || merge[entry]) begin
        buffer_way[entry] <= write_way;
        buffer_set[entry] <= write_set;
        buffer_data[entry] <= write_word;
      end
    end
  end

  always_comb begin
    buffer_fill = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      buffer_fill = buffer_fill + 4'(buffer_valid[entry]);
    end
  end

  // context bank ports
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      context_enable[way] = read_bank[way];
      context_write[way] = 1'b0;
      context_address[way] = a_set[way];
      context_write_data[way] = '0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (drain[entry] && buffer_way[entry] == 2'(way)) begin
          context_enable[way] = 1'b1;
          context_write[way] = 1'b1;
          context_address[way] = buffer_set[entry];
          context_write_data[way] = buffer_data[entry];
        end
      end
    end
  end

endmodule
