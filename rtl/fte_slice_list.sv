// List unit: owns the link banks, the source table writes and the wheel slot registers. It applies
// list operations one at a time in decision order, each in two cycles (read, decide), the next one
// reading while the previous one decides, with the unlinks of removed trains ahead of the queue.
// Writes to other trains' link words run as jobs, in order per bank, while later operations go on.
module fte_slice_list
  import fte_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // pushes from the decision stage, the eviction before the create
  input  logic                       push_remove,
  input  logic [1:0]                 push_remove_kind,
  input  logic [7:0]                 push_remove_slot,
  input  logic [1:0]                 push_remove_reason,
  input  logic                       push_create,
  input  logic [7:0]                 push_create_slot,
  input  logic [9:0]                 push_create_index,
  input  logic [TICK_BITS-1:0]       push_create_tick,
  input  logic                       push_unlink,
  input  logic                       push_unlink_sweep,
  input  logic [7:0]                 push_unlink_slot,
  input  logic [9:0]                 push_unlink_index,
  input  logic [TICK_BITS-1:0]       push_unlink_tick,
  output logic [3:0]                 queue_fill,
  output logic [3:0]                 evict_pending,

  // pending count changes for the lookup in A
  input  logic [7:0]                 lookup_slot,
  output logic [4:0]                 pending_increments,
  output logic [4:0]                 pending_decrements,
  output logic                       oldest_open,

  // source table
  input  logic                       source_port_busy,
  output logic                       source_read,
  output logic [6:0]                 source_read_address,
  input  logic [63:0]                source_read_data,
  output logic                       source_write,
  output logic [6:0]                 source_write_address,
  output logic [63:0]                source_write_mask,
  output logic [63:0]                source_write_data,

  // link banks
  output logic [WAYS-1:0]            link_enable,
  output logic [WAYS-1:0]            link_write,
  output logic [WAYS-1:0][7:0]       link_address,
  output logic [WAYS-1:0][31:0]      link_write_data,
  input  logic [WAYS-1:0][31:0]      link_read_data,

  // wheel
  output logic [SLOT_BITS-1:0]       wheel_read_slot,
  input  logic [9:0]                 wheel_head,
  input  logic [9:0]                 wheel_tail,
  input  logic                       wheel_nonempty,
  output logic [SLOT_BITS-1:0]       wheel_write_slot,
  output logic                       wheel_write_head,
  output logic [9:0]                 wheel_write_head_index,
  output logic [1:0]                 wheel_write_head_lap,
  output logic                       wheel_write_tail,
  output logic [9:0]                 wheel_write_tail_index,
  output logic                       wheel_write_fill,
  output logic                       wheel_write_nonempty,
  output logic                       search_enable,
  input  logic [SLOT_BITS-1:0]       oldest_slot,
  input  logic                       oldest_found,
  input  logic [1:0]                 sweep_mark_valid,
  input  logic [1:0][9:0]            sweep_mark_index,
  output logic                       sweep_unlinked,
  input  logic                       peek_request,
  input  logic [9:0]                 peek_index,
  output logic                       peek_valid,
  output logic [31:0]                peek_word,
  output logic                       list_resolving,
  output logic [LIST_EVICTIONS-1:0]  list_mark_valid,
  output logic [LIST_EVICTIONS-1:0][9:0] list_mark_index,

  // removals through the pipeline
  output logic                       remove_request,
  output logic [9:0]                 remove_index,
  output logic [1:0]                 remove_reason,
  input  logic                       remove_grant,
  output logic                       drop_q,
  output logic                       takeover_head,
  output logic                       takeover_head_early,
  output logic                       takeover_q
);

  localparam int QUEUE_DEPTH = 8;
  localparam int UNLINK_DEPTH = 1 << $clog2(2 + LIST_EVICTIONS);
  localparam int NAMED = LIST_EVICTIONS;
  localparam int NAMED_BITS = $clog2(NAMED);
  localparam int JOBS = 8;
  localparam logic [3:0] WNEXT_FIELD = 4'b0001;
  localparam logic [3:0] WPREV_FIELD = 4'b0010;
  localparam logic [3:0] SNEXT_FIELD = 4'b0100;
  localparam logic [3:0] NLAP_FIELD = 4'b1000;
  localparam logic [3:0] ALL_FIELDS = 4'b1111;

  typedef enum logic [3:0] {
    IDLE,
    CREATE_DECIDE,
    UNLINK_DECIDE,
    HEAD_DECIDE,
    SEARCH_MASK,
    SEARCH_SPLIT,
    SEARCH_FIRST,
    SEARCH_READ,
    SEARCH_DECIDE,
    UNLINK_REREAD
  } state_t;

  state_t state;

  // list queue
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_taken;
  logic [QUEUE_DEPTH-1:0] take_here;
  logic [1:0]             queue_kind [QUEUE_DEPTH];
  logic [7:0]             queue_slot [QUEUE_DEPTH];
  logic [9:0]             queue_index [QUEUE_DEPTH];
  logic [TICK_BITS-1:0]   queue_tick [QUEUE_DEPTH];
  logic [1:0]             queue_reason [QUEUE_DEPTH];
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [2:0]             create_position;
  logic                   queue_pop;

  assign create_position = push_remove ? queue_tail + 3'd1 : queue_tail;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (push_remove && queue_tail == entry) begin
        queue_kind[entry] <= push_remove_kind;
        queue_slot[entry] <= push_remove_slot;
        queue_reason[entry] <= push_remove_reason;
      end else if (push_create && create_position == entry) begin
        queue_kind[entry] <= LIST_CREATE;
        queue_slot[entry] <= push_create_slot;
        queue_index[entry] <= push_create_index;
        queue_tick[entry] <= push_create_tick;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[entry] <= 1'b0;
      end else if ((push_remove && queue_tail == entry) || (push_create && create_position == entry)) begin
        queue_valid[entry] <= 1'b1;
      end else if (queue_pop && queue_head == entry) begin
        queue_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if ((push_remove && queue_tail == entry) || (push_create && create_position == entry)) begin
        queue_taken[entry] <= 1'b0;
      end else if (take_here[entry]) begin
        queue_taken[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_fill <= 4'd0;
    end else begin
      queue_tail <= queue_tail + {2'd0, push_remove} + {2'd0, push_create};
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_fill <= queue_fill + {3'd0, push_remove} + {3'd0, push_create} - {3'd0, queue_pop};
    end
  end

  // unlinks of removed trains, two of the sweep and those of the list unit
  logic [UNLINK_DEPTH-1:0] unlink_valid;
  logic [UNLINK_DEPTH-1:0] unlink_sweep;
  logic [7:0]              unlink_slot [UNLINK_DEPTH];
  logic [9:0]              unlink_index [UNLINK_DEPTH];
  logic [TICK_BITS-1:0]    unlink_tick [UNLINK_DEPTH];
  logic [$clog2(UNLINK_DEPTH)-1:0] unlink_head;
  logic [$clog2(UNLINK_DEPTH)-1:0] unlink_tail;
  logic                    unlink_pop;

  for (genvar entry = 0; entry < UNLINK_DEPTH; entry++) begin : g_unlink
    always_ff @(posedge clk) begin
      if (push_unlink && unlink_tail == entry) begin
        unlink_sweep[entry] <= push_unlink_sweep;
        unlink_slot[entry] <= push_unlink_slot;
        unlink_index[entry] <= push_unlink_index;
        unlink_tick[entry] <= push_unlink_tick;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unlink_valid[entry] <= 1'b0;
      end else if (push_unlink && unlink_tail == entry) begin
        unlink_valid[entry] <= 1'b1;
      end else if (unlink_pop && unlink_head == entry) begin
        unlink_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlink_head <= '0;
      unlink_tail <= '0;
    end else begin
      if (push_unlink) begin
        unlink_tail <= unlink_tail + 1'b1;
      end
      if (unlink_pop) begin
        unlink_head <= unlink_head + 1'b1;
      end
    end
  end

  // next operation, unlinks first
  logic                 next_valid;
  logic                 next_unlink;
  logic [1:0]           next_kind;
  logic [7:0]           next_slot;
  logic [9:0]           next_index;
  logic [TICK_BITS-1:0] next_tick;
  logic [1:0]           next_reason;
  logic                 next_sweep;

  assign next_unlink = unlink_valid[unlink_head];
  assign next_valid = next_unlink || queue_valid[queue_head];
  assign next_kind = next_unlink ? LIST_UNLINK : queue_kind[queue_head];
  assign next_slot = next_unlink ? unlink_slot[unlink_head] : queue_slot[queue_head];
  assign next_tick = next_unlink ? unlink_tick[unlink_head] : queue_tick[queue_head];
  assign next_reason = queue_reason[queue_head];
  assign next_sweep = unlink_sweep[unlink_head];

  // The wheel slot and index of the next operation are registered from the next heads of the
  // unlink FIFO and the queue, so that the wheel read and the hazard and peek compares of the start
  // decision begin at flip-flops. Both are found for each way the heads can move (no pop, an
  // unlink pop, a queue pop), and the pop selects among them at the end.
  logic [SLOT_BITS-1:0] next_wheel_slot;
  logic [9:0]           next_index_ahead;
  logic [2:0][SLOT_BITS-1:0] slot_ahead;
  logic [2:0][9:0]      index_ahead;

  always_comb begin
    for (int move = 0; move < 3; move++) begin
      logic [$clog2(UNLINK_DEPTH)-1:0] unlink_entry;
      logic [2:0]                      queue_entry;
      logic                            unlink_pushed;
      logic                            queue_pushed;
      logic [TICK_BITS-1:0]            entry_tick;

      unlink_entry = unlink_head + $clog2(UNLINK_DEPTH)'(move == 1);
      queue_entry = queue_head + 3'(move == 2);
      unlink_pushed = push_unlink && unlink_tail == unlink_entry;
      queue_pushed = push_create && create_position == queue_entry;
      if (unlink_pushed) begin
        entry_tick = push_unlink_tick;
        index_ahead[move] = push_unlink_index;
      end else if (unlink_valid[unlink_entry]) begin
        entry_tick = unlink_tick[unlink_entry];
        index_ahead[move] = unlink_index[unlink_entry];
      end else if (queue_pushed) begin
        entry_tick = push_create_tick;
        index_ahead[move] = push_create_index;
      end else begin
        entry_tick = queue_tick[queue_entry];
        index_ahead[move] = queue_index[queue_entry];
      end
      slot_ahead[move] = entry_tick[SLOT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_wheel_slot <= '0;
      next_index_ahead <= '0;
    end else if (unlink_pop) begin
      next_wheel_slot <= slot_ahead[1];
      next_index_ahead <= index_ahead[1];
    end else if (queue_pop) begin
      next_wheel_slot <= slot_ahead[2];
      next_index_ahead <= index_ahead[2];
    end else begin
      next_wheel_slot <= slot_ahead[0];
      next_index_ahead <= index_ahead[0];
    end
  end

  assign next_index = next_index_ahead;

  // operation in its decision cycle
  logic [7:0]           current_slot;
  logic [9:0]           current_index;
  logic [TICK_BITS-1:0] current_tick;
  logic [1:0]           current_reason;
  logic                 current_sweep;
  logic [SLOT_BITS-1:0] current_wheel_slot;
  logic [1:0]           current_lap;

  assign current_wheel_slot = current_tick[SLOT_BITS-1:0];
  assign current_lap = current_tick[TICK_BITS-1 -: 2];

  // source table write register and read bypass
  logic        source_write_valid;
  logic [7:0]  source_write_slot;
  logic [31:0] source_write_half;
  logic        source_write_up;
  logic [31:0] previous_write_half;
  logic        read_upper;
  logic [31:0] read_half;
  logic [10:0] source_count;
  logic [9:0]  source_head;
  logic [9:0]  source_tail;
  logic        load_write;
  logic [31:0] write_half_next;
  logic        write_up_next;
  logic        start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_write_valid <= 1'b0;
    end else begin
      source_write_valid <= load_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      source_write_slot <= current_slot;
      source_write_half <= write_half_next;
      source_write_up <= write_up_next;
    end
    if (source_write_valid) begin
      previous_write_half <= source_write_half;
    end
    if (start) begin
      read_upper <= next_slot[0];
    end
  end

  assign source_write = source_write_valid;
  assign source_write_address = source_write_slot[7:1];
  assign source_write_mask = source_write_slot[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
  assign source_write_data = {source_write_half, source_write_half};
  // The read goes out whenever the port is free, so it does not wait for the start decision.
  assign source_read = next_valid && !source_port_busy && next_kind != LIST_ROLDEST;
  assign source_read_address = next_slot[7:1];

  // The write on the port now and the one done in the read's own cycle are missing from the read
  // data. The choice is made in the start cycle, so only a multiplexer follows the read data.
  logic bypass_current;
  logic bypass_previous;

  always_ff @(posedge clk) begin
    if (start) begin
      bypass_current <= load_write && current_slot == next_slot;
      bypass_previous <= source_write_valid && source_write_slot == next_slot;
    end
  end

  always_comb begin
    if (bypass_current) begin
      read_half = source_write_half;
    end else if (bypass_previous) begin
      read_half = previous_write_half;
    end else begin
      read_half = read_upper ? source_read_data[63:32] : source_read_data[31:0];
    end
  end

  // An unlink that waits for a job on its train keeps the entry it read.
  logic [31:0] held_half;
  logic        use_held;
  logic [31:0] decide_half;

  assign decide_half = use_held ? held_half : read_half;

  // The empty-slot and old-tail tests are made on each source of the entry and then selected, so
  // that they do not wait for the selection of the read data.
  logic [4:0] zero_each;
  logic [4:0] tail_each;
  logic [4:0] marked_each;
  logic       count_zero;
  logic       tail_match;
  logic       head_marked;

  always_comb begin
    for (int source = 0; source < 5; source++) begin
      logic [31:0] half;
      logic [9:0]  head;

      case (source)
        0: half = source_read_data[31:0];
        1: half = source_read_data[63:32];
        2: half = previous_write_half;
        3: half = source_write_half;
        default: half = held_half;
      endcase
      head = half[SRC_HEAD_LSB +: 10];
      zero_each[source] = half[SRC_COUNT_LSB +: COUNT_BITS] == '0;
      tail_each[source] = half[SRC_TAIL_LSB +: 10] == wheel_tail;
      marked_each[source] = (sweep_mark_valid[0] && head == sweep_mark_index[0])
                            || (sweep_mark_valid[1] && head == sweep_mark_index[1]);
    end
  end

  always_comb begin
    if (use_held) begin
      count_zero = zero_each[4];
      tail_match = tail_each[4];
      head_marked = marked_each[4];
    end else if (bypass_current) begin
      count_zero = zero_each[3];
      tail_match = tail_each[3];
      head_marked = marked_each[3];
    end else if (bypass_previous) begin
      count_zero = zero_each[2];
      tail_match = tail_each[2];
      head_marked = marked_each[2];
    end else begin
      count_zero = read_upper ? zero_each[1] : zero_each[0];
      tail_match = read_upper ? tail_each[1] : tail_each[0];
      head_marked = read_upper ? marked_each[1] : marked_each[0];
    end
  end
  assign source_count = decide_half[SRC_COUNT_LSB +: COUNT_BITS];
  assign source_head = decide_half[SRC_HEAD_LSB +: 10];
  assign source_tail = decide_half[SRC_TAIL_LSB +: 10];

  // evictions named by the list unit
  logic [2:0]            named_count;
  logic [2:0]            issued_count;
  logic [2:0]            pushed_count;
  logic [NAMED-1:0]      named_valid;
  logic [NAMED-1:0]      named_slot_known;
  logic [NAMED-1:0][7:0] named_slot;
  logic [NAMED-1:0][1:0] named_reason;
  logic             deciding;

  assign deciding = state == CREATE_DECIDE || state == UNLINK_DECIDE || state == UNLINK_REREAD || state == HEAD_DECIDE;

  // pending count, balanced sum
  localparam int PENDING_INPUTS = 24;

  logic [PENDING_INPUTS-1:0] up_match;
  logic [PENDING_INPUTS-1:0] down_match;

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;

    for (int index = 0; index < 4; index++) begin
      pairs[index] = 2'(bits[2 * index]) + 2'(bits[2 * index + 1]);
    end
    for (int index = 0; index < 2; index++) begin
      quads[index] = 3'(pairs[2 * index]) + 3'(pairs[2 * index + 1]);
    end
    return 4'(quads[0]) + 4'(quads[1]);
  endfunction

  function automatic logic [4:0] count_ones(input logic [PENDING_INPUTS-1:0] bits);
    return 5'(count_eight(bits[7:0])) + 5'(count_eight(bits[15:8])) + 5'(count_eight(bits[23:16]));
  endfunction

  always_comb begin
    up_match = '0;
    down_match = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      up_match[entry] = queue_valid[entry] && queue_kind[entry] == LIST_CREATE && queue_slot[entry] == lookup_slot;
      down_match[entry] = queue_valid[entry] && !queue_taken[entry] && queue_kind[entry] == LIST_RHEAD
                          && queue_slot[entry] == lookup_slot;
    end
    for (int entry = 0; entry < UNLINK_DEPTH; entry++) begin
      down_match[QUEUE_DEPTH + entry] = unlink_valid[entry] && unlink_slot[entry] == lookup_slot;
    end
    up_match[QUEUE_DEPTH] = deciding && state == CREATE_DECIDE && current_slot == lookup_slot;
    up_match[QUEUE_DEPTH + 1] = source_write_valid && source_write_up && source_write_slot == lookup_slot;
    down_match[QUEUE_DEPTH + UNLINK_DEPTH] = (state == UNLINK_DECIDE || state == UNLINK_REREAD) && current_slot == lookup_slot;
    down_match[QUEUE_DEPTH + UNLINK_DEPTH + 1] = source_write_valid && !source_write_up && source_write_slot == lookup_slot;
    for (int entry = 0; entry < NAMED; entry++) begin
      down_match[QUEUE_DEPTH + UNLINK_DEPTH + 2 + entry] = named_valid[entry] && named_slot_known[entry]
                                                           && 3'(entry) >= pushed_count && named_slot[entry] == lookup_slot;
    end
  end

  assign pending_increments = count_ones(up_match);
  assign pending_decrements = count_ones(down_match);

  // link jobs
  logic [JOBS-1:0]  job_valid;
  logic [JOBS-1:0]  job_modify;
  logic [JOBS-1:0]  job_read;
  logic [9:0]       job_index [JOBS];
  logic [3:0]       job_fields [JOBS];
  logic [31:0]      job_value [JOBS];
  logic [JOBS-1:0]  job_older [JOBS];
  logic [JOBS-1:0]  job_writing;
  logic [JOBS-1:0]  job_issue;
  logic [WAYS-1:0]  bank_busy;
  logic [3:0]       job_count;
  logic [2:0]       load_job;
  logic [9:0]       new_job_index [3];
  logic [2:0]       new_job_modify;
  logic [3:0]       new_job_fields [3];
  logic [31:0]      new_job_value [3];
  logic [2:0]       free_slot [3];
  logic [JOBS-1:0]  load_here [3];
  logic [JOBS-1:0]  port_slot [3];
  logic [JOBS-1:0]  port_slots;

  // Data-cycle writes go first, then waiting jobs in age order per bank, then the reads of the
  // operation and of the sweep in banks left free, so that the ports depend on registers alone.
  // The jobs to issue are chosen a cycle ahead from the next state of the waiting jobs, so a job
  // loaded in this cycle can issue in the cycle after next at the earliest.
  logic [JOBS-1:0] job_stays;
  logic [JOBS-1:0] issue_next;
  logic [WAYS-1:0] write_busy_next;

  always_comb begin
    bank_busy = '0;
    write_busy_next = '0;
    for (int job = 0; job < JOBS; job++) begin
      job_writing[job] = job_valid[job] && job_read[job];
      job_stays[job] = job_valid[job] && !job_read[job] && !job_issue[job];
      if (job_writing[job] || job_issue[job]) begin
        bank_busy[job_index[job][9:8]] = 1'b1;
      end
      if (job_issue[job] && job_modify[job]) begin
        write_busy_next[job_index[job][9:8]] = 1'b1;
      end
    end
    for (int job = 0; job < JOBS; job++) begin
      issue_next[job] = job_stays[job] && !write_busy_next[job_index[job][9:8]];
      for (int other = 0; other < JOBS; other++) begin
        if (job_older[job][other] && (job_stays[other] || (job_issue[other] && job_modify[other]))
            && job_index[other][9:8] == job_index[job][9:8]) begin
          issue_next[job] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_issue <= '0;
    end else begin
      job_issue <= issue_next;
    end
  end

  // The three lowest free slots come from the registers, whichever ports load in this cycle.
  always_comb begin
    logic [JOBS-1:0] taken;

    taken = job_valid;
    job_count = '0;
    for (int job = 0; job < JOBS; job++) begin
      job_count = job_count + 4'(job_valid[job]);
    end
    for (int port = 0; port < 3; port++) begin
      free_slot[port] = '0;
      port_slot[port] = '0;
      for (int job = JOBS - 1; job >= 0; job--) begin
        if (!taken[job]) begin
          free_slot[port] = 3'(job);
        end
      end
      if (!taken[free_slot[port]]) begin
        port_slot[port][free_slot[port]] = 1'b1;
      end
      taken[free_slot[port]] = 1'b1;
    end
    port_slots = port_slot[0] | port_slot[1] | port_slot[2];
  end

  // Every port writes its data and age into its free slot whether it loads or not, and only the
  // valid flag waits for the decision, which comes late from the source table read. A free slot's
  // contents are never used, and an age bit of a free slot never blocks.
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      load_here[port] = load_job[port] ? port_slot[port] : '0;
    end
  end

  for (genvar job = 0; job < JOBS; job++) begin : g_job
    logic loaded;

    assign loaded = load_here[0][job] || load_here[1][job] || load_here[2][job];

    // A slot is loaded only when free, and a free slot has its read flag clear.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_valid[job] <= 1'b0;
      end else if (loaded) begin
        job_valid[job] <= 1'b1;
      end else if (job_writing[job] || (job_issue[job] && !job_modify[job])) begin
        job_valid[job] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_read[job] <= 1'b0;
      end else if (job_writing[job] || (job_issue[job] && !job_modify[job])) begin
        job_read[job] <= 1'b0;
      end else if (job_issue[job]) begin
        job_read[job] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      for (int port = 0; port < 3; port++) begin
        if (port_slot[port][job]) begin
          job_index[job] <= new_job_index[port];
          job_modify[job] <= new_job_modify[port];
          job_fields[job] <= new_job_fields[port];
          job_value[job] <= new_job_value[port];
        end
      end
    end

    // A job is younger than every waiting job and than the jobs loaded before it in its cycle.
    always_ff @(posedge clk) begin
      if (port_slot[0][job]) begin
        job_older[job] <= job_valid;
      end else if (port_slot[1][job]) begin
        job_older[job] <= job_valid | port_slot[0];
      end else if (port_slot[2][job]) begin
        job_older[job] <= job_valid | port_slot[0] | port_slot[1];
      end else begin
        job_older[job] <= job_older[job] & ~port_slots;
      end
    end
  end

  // own reads and peeks
  logic [31:0] victim_word;
  logic        victim_peeked;
  logic        direct_read;
  logic [9:0]  direct_index;
  logic        direct_clear;
  logic        victim_stale;
  logic        reread_go;
  logic        hazard_next;
  logic        peek_go;
  logic        peek_clear;

  always_comb begin
    peek_clear = !bank_busy[peek_index[9:8]];
    for (int job = 0; job < JOBS; job++) begin
      if (job_valid[job] && job_index[job] == peek_index) begin
        peek_clear = 1'b0;
      end
    end
  end

  // Jobs that the deciding operation loads in this cycle are caught in the unlink's decision cycle.
  always_comb begin
    hazard_next = 1'b0;
    for (int job = 0; job < JOBS; job++) begin
      if (job_valid[job] && job_index[job] == next_index) begin
        hazard_next = 1'b1;
      end
    end
    direct_clear = !bank_busy[direct_index[9:8]] && !(peek_go && peek_index[9:8] == direct_index[9:8]);
  end

  assign peek_go = peek_request && !peek_valid && peek_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= peek_go;
    end
  end

  assign peek_word = link_read_data[peek_index[9:8]];

  assign direct_index = state == UNLINK_REREAD ? current_index : next_index;

  always_comb begin
    victim_stale = 1'b0;
    for (int job = 0; job < JOBS; job++) begin
      if (job_valid[job] && job_index[job] == current_index) begin
        victim_stale = state == UNLINK_DECIDE || state == UNLINK_REREAD;
      end
    end
  end

  assign reread_go = state == UNLINK_REREAD && !victim_stale && direct_clear;



  // link bank ports

  always_comb begin
    for (int bank = 0; bank < WAYS; bank++) begin
      logic        job_active;
      logic        job_merge;
      logic        job_store;
      logic [9:0]  active_index;
      logic [3:0]  active_fields;
      logic [31:0] active_value;
      logic [31:0] field_mask;

      job_active = 1'b0;
      job_merge = 1'b0;
      job_store = 1'b0;
      active_index = '0;
      active_fields = '0;
      active_value = '0;
      for (int job = 0; job < JOBS; job++) begin
        if ((job_writing[job] || job_issue[job]) && job_index[job][9:8] == 2'(bank)) begin
          job_active = 1'b1;
          job_merge = job_merge | job_writing[job];
          job_store = job_store | (job_issue[job] && !job_modify[job]);
          active_index = active_index | job_index[job];
          active_fields = active_fields | job_fields[job];
          active_value = active_value | job_value[job];
        end
      end
      field_mask = {{2{active_fields[3]}}, {10{active_fields[2]}}, {10{active_fields[1]}}, {10{active_fields[0]}}};

      link_enable[bank] = job_active;
      link_write[bank] = job_merge || job_store;
      link_address[bank] = active_index[7:0];
      link_write_data[bank] = job_merge ? ((link_read_data[bank] & ~field_mask) | (active_value & field_mask))
                                        : active_value;
      if ((direct_read || reread_go) && direct_index[9:8] == 2'(bank)) begin
        link_enable[bank] = 1'b1;
        link_write[bank] = 1'b0;
        link_address[bank] = direct_index[7:0];
      end
      if (peek_go && peek_index[9:8] == 2'(bank)) begin
        link_enable[bank] = 1'b1;
        link_write[bank] = 1'b0;
        link_address[bank] = peek_index[7:0];
      end
    end
  end

  // The peeked words of sweep removals follow every job write, so that their unlinks need no
  // second read of the bank. Reads never write, so the copies watch the jobs alone.
  logic [1:0]       peeked_valid;
  logic [9:0]       peeked_index [2];
  logic [31:0]      peeked_word [2];
  logic [1:0][31:0] peeked_next;
  logic [9:0]       peek_index_q;
  logic [31:0]      peek_store;
  logic             peeked_pop;
  logic             next_peeked;

  // The entry in use by an unlink in its decision cycle leaves at the end of that cycle.
  logic consuming;

  assign consuming = state == UNLINK_DECIDE && victim_peeked;
  assign next_peeked = next_unlink && next_sweep
                       && (consuming ? peeked_valid[1] && peeked_index[1] == next_index
                                     : peeked_valid[0] && peeked_index[0] == next_index);

  // copy of the newest tail word
  logic        copy_valid;
  logic [9:0]  copy_index;
  logic [31:0] copy_word;

  // A store hits a copy when one of the storing jobs has its index; the storing jobs and the
  // compares come from registers, and the bank of the copy gives the write data.
  logic [JOBS-1:0] job_storing;
  logic            peek_hit;
  logic [1:0]      peeked_hit;
  logic            copy_hit;

  always_comb begin
    peek_hit = 1'b0;
    peeked_hit = '0;
    copy_hit = 1'b0;
    for (int job = 0; job < JOBS; job++) begin
      job_storing[job] = job_writing[job] || (job_issue[job] && !job_modify[job]);
      peek_hit = peek_hit || (job_storing[job] && job_index[job] == peek_index_q);
      copy_hit = copy_hit || (job_storing[job] && job_index[job] == copy_index);
      for (int entry = 0; entry < 2; entry++) begin
        peeked_hit[entry] = peeked_hit[entry] || (job_storing[job] && job_index[job] == peeked_index[entry]);
      end
    end
    peek_store = peek_hit ? link_write_data[peek_index_q[9:8]] : peek_word;
    for (int entry = 0; entry < 2; entry++) begin
      peeked_next[entry] = peeked_hit[entry] ? link_write_data[peeked_index[entry][9:8]] : peeked_word[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (peek_go) begin
      peek_index_q <= peek_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peeked_valid <= 2'b00;
    end else if (peek_valid && !peeked_pop) begin
      peeked_valid <= {peeked_valid[0], 1'b1};
    end else if (peeked_pop && !peek_valid) begin
      peeked_valid <= {1'b0, peeked_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (peek_valid && !peeked_pop && peeked_valid[0]) begin
      peeked_word[0] <= peeked_next[0];
      peeked_index[1] <= peek_index_q;
      peeked_word[1] <= peek_store;
    end else if (peek_valid && !peeked_pop) begin
      peeked_index[0] <= peek_index_q;
      peeked_word[0] <= peek_store;
    end else if (peek_valid) begin
      peeked_index[0] <= peeked_valid[1] ? peeked_index[1] : peek_index_q;
      peeked_word[0] <= peeked_valid[1] ? peeked_next[1] : peek_store;
      peeked_index[1] <= peek_index_q;
      peeked_word[1] <= peek_store;
    end else if (peeked_pop) begin
      peeked_index[0] <= peeked_index[1];
      peeked_word[0] <= peeked_next[1];
    end else begin
      peeked_word[0] <= peeked_next[0];
      peeked_word[1] <= peeked_next[1];
    end
  end


  // removed train's link word

  always_ff @(posedge clk) begin
    if (start) begin
      victim_peeked <= next_peeked;
    end else if (reread_go) begin
      victim_peeked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == UNLINK_DECIDE && victim_stale && !use_held) begin
      held_half <= read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_held <= 1'b0;
    end else if (state == UNLINK_DECIDE && victim_stale) begin
      use_held <= 1'b1;
    end else if (state == UNLINK_DECIDE) begin
      use_held <= 1'b0;
    end
  end

  assign victim_word = victim_peeked ? peeked_word[0] : link_read_data[current_index[9:8]];

  // start of the next operation
  logic job_room_create;
  logic job_room_unlink;
  logic overlap;

  logic [1:0] loading_bound;

  assign loading_bound = state == CREATE_DECIDE ? 2'd3 : state == UNLINK_DECIDE ? 2'd2 : 2'd0;
  assign job_room_create = job_count + 4'(loading_bound) + 4'd3 <= 4'(JOBS);
  assign job_room_unlink = job_count + 4'(loading_bound) + 4'd2 <= 4'(JOBS);
  // A full-limit head eviction that finds its slot empty becomes a search of the oldest slot.
  logic head_converts;

  assign head_converts = state == HEAD_DECIDE && !queue_taken[queue_head] && count_zero && current_reason == EVICT_FULL;
  assign overlap = state == IDLE || state == CREATE_DECIDE || (state == UNLINK_DECIDE && !victim_stale);

  // A head eviction waits for an earlier one of its slot, and for any eviction of the oldest.
  logic head_room;

  always_comb begin
    head_room = !(state == HEAD_DECIDE && (current_slot == next_slot || named_count >= 3'(NAMED - 1)));
    if (named_count >= 3'(NAMED)) begin
      head_room = 1'b0;
    end
    for (int entry = 0; entry < NAMED; entry++) begin
      if (named_valid[entry] && (!named_slot_known[entry] || named_slot[entry] == next_slot)) begin
        head_room = 1'b0;
      end
    end
  end

  // An unlink of the list unit's own eviction reads its train whenever the bank is free.
  assign direct_read = next_valid && next_unlink && !next_sweep && state != UNLINK_REREAD && direct_clear && !hazard_next;

  // One start condition per kind, so that the queue pops do not wait for the unlink's checks.
  logic start_create;
  logic start_unlink;
  logic start_head;
  logic start_oldest;
  logic queue_ready;

  assign queue_ready = !next_unlink && queue_valid[queue_head] && !queue_taken[queue_head] && !source_port_busy;
  assign start_create = queue_ready && queue_kind[queue_head] == LIST_CREATE && overlap && job_room_create;
  // A full-limit head eviction may turn into a search, which needs every earlier eviction unlinked.
  assign start_head = queue_ready && queue_kind[queue_head] == LIST_RHEAD && overlap && head_room
                      && (queue_reason[queue_head] != EVICT_FULL || (named_count == '0 && state != HEAD_DECIDE));
  assign start_oldest = queue_ready && queue_kind[queue_head] == LIST_ROLDEST && state == IDLE && named_count == 3'd0;

  // A sweep unlink waits for its peek, any other reads the removed train's word now.
  assign start_unlink = next_unlink && !source_port_busy && overlap && job_room_unlink && !hazard_next
                        && (next_sweep ? next_peeked : direct_clear);
  assign start = start_create || start_unlink || start_head || start_oldest;

  // An eviction request stays at the queue head until it is decided, so that it can be tried again
  // while its victim is under a removal that answers another request. A request taken over by the
  // sweep leaves without a decision.
  logic evicting;
  logic skip_taken;
  logic head_pop;
  logic search_pop;

  assign evicting = state == HEAD_DECIDE || state == SEARCH_MASK || state == SEARCH_SPLIT || state == SEARCH_FIRST
                    || state == SEARCH_READ || state == SEARCH_DECIDE;
  assign skip_taken = !next_unlink && queue_valid[queue_head] && queue_taken[queue_head] && !evicting;
  assign queue_pop = start_create || skip_taken || head_pop || search_pop;
  assign unlink_pop = start_unlink;
  assign peeked_pop = consuming;

  // decisions
  logic       drop;
  logic       is_head;
  logic       is_tail;
  logic       tail_is_old;
  logic       need_old_tail;
  logic       copy_usable;
  logic       tail_job_waiting;
  logic [9:0] next_wheel;
  logic [9:0] previous_wheel;
  logic [9:0] next_source;
  logic [1:0] next_lap;
  logic       sweep_marked_head;
  logic       sweep_marked_oldest;
  logic       head_abort;
  logic       search_abort;

  assign next_wheel = victim_word[LINK_WNEXT_LSB +: 10];
  assign previous_wheel = victim_word[LINK_WPREV_LSB +: 10];
  assign next_source = victim_word[LINK_SNEXT_LSB +: 10];
  assign next_lap = victim_word[LINK_NLAP_LSB +: 2];
  assign is_head = wheel_head == current_index;
  assign is_tail = wheel_tail == current_index;
  assign tail_is_old = wheel_nonempty && !count_zero && tail_match;
  assign need_old_tail = !count_zero && !tail_is_old;
  assign sweep_marked_head = head_marked;
  assign sweep_marked_oldest = (sweep_mark_valid[0] && sweep_mark_index[0] == wheel_head)
                               || (sweep_mark_valid[1] && sweep_mark_index[1] == wheel_head);
  // A request whose victim is under a sweep removal is tried again after the unlink, unless the
  // removal takes it over at its check.
  assign head_abort = state == HEAD_DECIDE && !queue_taken[queue_head] && !count_zero && sweep_marked_head;
  assign search_abort = state == SEARCH_DECIDE && !queue_taken[queue_head] && oldest_found && sweep_marked_oldest;
  assign head_pop = state == HEAD_DECIDE && !head_converts && !head_abort;
  assign search_pop = state == SEARCH_DECIDE && !search_abort;

  // A read-modify-write job on the tail makes the copy stale until it is done.
  always_comb begin
    tail_job_waiting = 1'b0;
    for (int job = 0; job < JOBS; job++) begin
      if (job_valid[job] && job_modify[job] && job_index[job] == wheel_tail) begin
        tail_job_waiting = 1'b1;
      end
    end
  end

  assign copy_usable = copy_valid && copy_index == wheel_tail && !tail_job_waiting;

  always_comb begin
    load_write = 1'b0;
    write_half_next = '0;
    write_up_next = 1'b0;
    load_job = '0;
    for (int port = 0; port < 3; port++) begin
      new_job_index[port] = '0;
      new_job_fields[port] = ALL_FIELDS;
      new_job_value[port] = '0;
    end
    new_job_modify = '0;
    wheel_read_slot = state == UNLINK_REREAD ? current_wheel_slot
                    : state == SEARCH_READ ? oldest_slot
                    : next_wheel_slot;
    wheel_write_slot = current_wheel_slot;
    wheel_write_head = 1'b0;
    wheel_write_head_index = current_index;
    wheel_write_head_lap = current_lap;
    wheel_write_tail = 1'b0;
    wheel_write_tail_index = current_index;
    wheel_write_fill = 1'b0;
    wheel_write_nonempty = 1'b0;
    drop = 1'b0;
    sweep_unlinked = 1'b0;
    list_resolving = 1'b0;
    search_enable = 1'b0;

    case (state)
      CREATE_DECIDE: begin
        // own word
        new_job_index[0] = current_index;
        new_job_value[0][LINK_WPREV_LSB +: 10] = wheel_nonempty ? wheel_tail : 10'd0;
        load_job[0] = 1'b1;

        // wheel slot tail, from the copy or rewritten
        new_job_index[1] = wheel_tail;
        new_job_modify[1] = !copy_usable;
        new_job_fields[1] = copy_usable ? ALL_FIELDS : (NLAP_FIELD | WNEXT_FIELD | (tail_is_old ? SNEXT_FIELD : 4'd0));
        new_job_value[1] = copy_word;
        new_job_value[1][LINK_WNEXT_LSB +: 10] = current_index;
        new_job_value[1][LINK_NLAP_LSB +: 2] = current_lap;
        if (tail_is_old) begin
          new_job_value[1][LINK_SNEXT_LSB +: 10] = current_index;
        end
        load_job[1] = wheel_nonempty;

        // old tail of the source list
        new_job_index[2] = source_tail;
        new_job_modify[2] = 1'b1;
        new_job_fields[2] = SNEXT_FIELD;
        new_job_value[2][LINK_SNEXT_LSB +: 10] = current_index;
        load_job[2] = need_old_tail;

        wheel_write_tail = 1'b1;
        wheel_write_fill = 1'b1;
        wheel_write_nonempty = 1'b1;
        wheel_write_head = !wheel_nonempty;

        load_write = 1'b1;
        write_up_next = 1'b1;
        write_half_next[SRC_COUNT_LSB +: COUNT_BITS] = source_count + 1'b1;
        write_half_next[SRC_HEAD_LSB +: 10] = count_zero ? current_index : source_head;
        write_half_next[SRC_TAIL_LSB +: 10] = current_index;
      end

      UNLINK_DECIDE: begin
        // wheel slot
        wheel_write_fill = is_head && is_tail && !victim_stale;
        wheel_write_nonempty = 1'b0;
        wheel_write_head = is_head && !is_tail && !victim_stale;
        wheel_write_head_index = next_wheel;
        wheel_write_head_lap = next_lap;
        wheel_write_tail = !is_head && is_tail && !victim_stale;
        wheel_write_tail_index = previous_wheel;

        // predecessor and successor of a train in the middle of its slot
        new_job_index[0] = previous_wheel;
        new_job_modify[0] = 1'b1;
        new_job_fields[0] = WNEXT_FIELD | NLAP_FIELD;
        new_job_value[0][LINK_WNEXT_LSB +: 10] = next_wheel;
        new_job_value[0][LINK_NLAP_LSB +: 2] = next_lap;
        new_job_index[1] = next_wheel;
        new_job_modify[1] = 1'b1;
        new_job_fields[1] = WPREV_FIELD;
        new_job_value[1][LINK_WPREV_LSB +: 10] = previous_wheel;
        load_job[0] = !is_head && !is_tail && !victim_stale;
        load_job[1] = !is_head && !is_tail && !victim_stale;

        // source list head
        load_write = !victim_stale;
        write_up_next = 1'b0;
        write_half_next[SRC_COUNT_LSB +: COUNT_BITS] = source_count - 1'b1;
        write_half_next[SRC_HEAD_LSB +: 10] = next_source;
        write_half_next[SRC_TAIL_LSB +: 10] = source_tail;
        sweep_unlinked = current_sweep && !victim_stale;
      end

      HEAD_DECIDE: begin
        list_resolving = 1'b1;
        if (queue_taken[queue_head]) begin
          drop = 1'b0;
        end else if (count_zero) begin
          drop = current_reason != EVICT_FULL;
        end
      end

      SEARCH_MASK, SEARCH_SPLIT, SEARCH_FIRST: begin
        search_enable = 1'b1;
      end

      SEARCH_DECIDE: begin
        list_resolving = 1'b1;
        drop = !oldest_found && !queue_taken[queue_head];
      end

      default: begin
      end
    endcase
  end

  // A sweep removal at its check takes over the oldest waiting request that would take its train:
  // a head request of its source slot, or a request of the slice's oldest train. The request then
  // leaves the queue unanswered, and the count correction is made at once.
  // Only the oldest such request is taken, and not while it is at the head and decided, unless its
  // decision gives way. The pipeline's one-ahead count takes a copy that leaves the head decision
  // out, since no insert is in R while a head request is decided (both use the source read port),
  // so that no path runs from the source table read through the quota compare.
  logic                   sweep_check;
  logic                   head_open;
  logic [QUEUE_DEPTH-1:0] take_candidate;
  logic                   takeover;

  assign sweep_check = push_unlink && push_unlink_sweep;
  logic head_open_early;

  assign head_open_early = !evicting || search_abort || (state != HEAD_DECIDE && state != SEARCH_DECIDE);
  assign head_open = head_open_early || head_abort;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_take
    assign take_candidate[entry] = queue_valid[entry] && !queue_taken[entry]
                                   && ((queue_kind[entry] == LIST_RHEAD && queue_slot[entry] == push_unlink_slot)
                                       || queue_kind[entry] == LIST_ROLDEST);
  end

  always_comb begin
    logic found;

    found = 1'b0;
    take_here = '0;
    takeover = 1'b0;
    takeover_head = 1'b0;
    takeover_head_early = 1'b0;
    for (int offset = 0; offset < QUEUE_DEPTH; offset++) begin
      logic [2:0] entry;

      entry = queue_head + 3'(offset);
      if (take_candidate[entry] && !found) begin
        takeover = sweep_check && (offset != 0 || head_open);
        take_here[entry] = takeover;
        takeover_head = takeover && queue_kind[entry] == LIST_RHEAD;
        takeover_head_early = sweep_check && (offset != 0 || head_open_early) && queue_kind[entry] == LIST_RHEAD;
        found = 1'b1;
      end
    end
  end

  // Named evictions stay in age order. They are issued, pushed back as unlinks and unlinked in
  // that order, so three counts tell how far each one has gone.
  logic name_head;
  logic name_oldest;
  logic name_any;
  logic unlinked_own;
  logic pushed_own;
  logic [2:0] name_position;

  assign name_head = state == HEAD_DECIDE && !queue_taken[queue_head] && !drop && !count_zero && !head_abort;
  assign name_oldest = state == SEARCH_DECIDE && !queue_taken[queue_head] && !drop && !search_abort;
  assign name_any = name_head || name_oldest;
  assign unlinked_own = state == UNLINK_DECIDE && !current_sweep && !victim_stale;
  assign pushed_own = push_unlink && !push_unlink_sweep;
  assign name_position = named_count - 3'(unlinked_own);
  assign remove_request = issued_count < named_count;
  assign remove_index = list_mark_index[issued_count[NAMED_BITS-1:0]];
  assign remove_reason = named_reason[issued_count[NAMED_BITS-1:0]];
  assign list_mark_valid = named_valid;

  for (genvar entry = 0; entry < NAMED; entry++) begin : g_named
    assign named_valid[entry] = 3'(entry) < named_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      named_count <= '0;
      issued_count <= '0;
      pushed_count <= '0;
    end else begin
      named_count <= named_count - 3'(unlinked_own) + 3'(name_any);
      issued_count <= issued_count - 3'(unlinked_own) + 3'(remove_grant);
      pushed_count <= pushed_count - 3'(unlinked_own) + 3'(pushed_own);
    end
  end

  always_ff @(posedge clk) begin
    if (unlinked_own) begin
      for (int entry = 0; entry < NAMED - 1; entry++) begin
        list_mark_index[entry] <= list_mark_index[entry + 1];
        named_slot[entry] <= named_slot[entry + 1];
        named_slot_known[entry] <= named_slot_known[entry + 1];
        named_reason[entry] <= named_reason[entry + 1];
      end
    end
    if (name_any) begin
      list_mark_index[name_position[NAMED_BITS-1:0]] <= name_head ? source_head : wheel_head;
      named_slot[name_position[NAMED_BITS-1:0]] <= current_slot;
      named_slot_known[name_position[NAMED_BITS-1:0]] <= name_head;
      named_reason[name_position[NAMED_BITS-1:0]] <= current_reason;
    end
  end

  // A request for the slice's oldest train leaves its victim's source slot unknown until the
  // removal pushes the unlink, so the lookups miss it in that slot's count. It stays open from the
  // push to that point, and the insert pipeline takes no descriptor meanwhile.
  logic oldest_waiting;

  always_comb begin
    oldest_waiting = push_remove && push_remove_kind == LIST_ROLDEST;
    if (state == SEARCH_MASK || state == SEARCH_SPLIT || state == SEARCH_FIRST || state == SEARCH_READ
        || state == SEARCH_DECIDE) begin
      oldest_waiting = 1'b1;
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_valid[entry] && !queue_taken[entry] && queue_kind[entry] == LIST_ROLDEST) begin
        oldest_waiting = 1'b1;
      end
    end
    for (int entry = 0; entry < NAMED; entry++) begin
      if (named_valid[entry] && !named_slot_known[entry] && 3'(entry) >= pushed_count) begin
        oldest_waiting = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_open <= 1'b0;
    end else begin
      oldest_open <= oldest_waiting;
    end
  end

  // The slice count takes the correction for a dropped request a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      takeover_q <= 1'b0;
    end else begin
      drop_q <= drop;
      takeover_q <= takeover;
    end
  end

  // notice reservations of queued evictions, released when the removal is issued or dropped, or a
  // cycle after a takeover
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_pending <= 4'd0;
    end else begin
      evict_pending <= evict_pending + 4'(push_remove) - 4'(remove_grant) - 4'(drop) - 4'(takeover_q);
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      case (next_kind)
        LIST_CREATE: state <= CREATE_DECIDE;
        LIST_UNLINK: state <= UNLINK_DECIDE;
        LIST_RHEAD: state <= HEAD_DECIDE;
        default: state <= SEARCH_MASK;
      endcase
    end else begin
      case (state)
        CREATE_DECIDE: begin
          state <= IDLE;
        end
        UNLINK_DECIDE: begin
          if (victim_stale) begin
            state <= UNLINK_REREAD;
          end else begin
            state <= IDLE;
          end
        end
        UNLINK_REREAD: begin
          if (reread_go) begin
            state <= UNLINK_DECIDE;
          end
        end
        HEAD_DECIDE: begin
          if (head_converts) begin
            state <= SEARCH_MASK;
          end else begin
            state <= IDLE;
          end
        end
        SEARCH_MASK: begin
          state <= SEARCH_SPLIT;
        end
        SEARCH_SPLIT: begin
          state <= SEARCH_FIRST;
        end
        SEARCH_FIRST: begin
          state <= SEARCH_READ;
        end
        SEARCH_READ: begin
          state <= SEARCH_DECIDE;
        end
        SEARCH_DECIDE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_slot <= next_slot;
      current_index <= next_index;
      current_tick <= next_tick;
      current_reason <= next_reason;
      current_sweep <= next_sweep;
    end
  end

  // copy word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else if (state == CREATE_DECIDE) begin
      copy_valid <= 1'b1;
    end else if (state == UNLINK_DECIDE && !victim_stale && copy_index == current_index) begin
      copy_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CREATE_DECIDE) begin
      copy_index <= current_index;
      copy_word <= '0;
      copy_word[LINK_WPREV_LSB +: 10] <= wheel_nonempty ? wheel_tail : 10'd0;
    end else if (copy_hit) begin
      copy_word <= link_write_data[copy_index[9:8]];
    end
  end

endmodule
