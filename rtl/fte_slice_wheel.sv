// Timer wheel: slot list registers, live tick, sweep position and the oldest-slot search. The sweep
// asks for the removal of its slot's head while the head is due, with up to two removals in flight,
// and finds the next head from a peek of the removed head's link word. The wheel keeps each head's
// lap, so the age check and the search need no context read. Only the list unit writes the slots.
module fte_slice_wheel
  import fte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 tick,
  input  logic                 create,
  output logic [TICK_BITS-1:0] live_tick,

  // read port of the list unit, data in the next cycle
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [9:0]           read_head,
  output logic [9:0]           read_tail,
  output logic                 read_nonempty,

  // update from the list unit
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic                 write_head,
  input  logic [9:0]           write_head_index,
  input  logic [1:0]           write_head_lap,
  input  logic                 write_tail,
  input  logic [9:0]           write_tail_index,
  input  logic                 write_fill,
  input  logic                 write_nonempty,

  // sweep
  output logic                 sweep_request,
  output logic [9:0]           sweep_index,
  input  logic                 sweep_grant,
  input  logic                 sweep_unlinked,
  output logic [1:0]           sweep_mark_valid,
  output logic [1:0][9:0]      sweep_mark_index,
  output logic                 peek_request,
  output logic [9:0]           peek_index,
  input  logic                 peek_valid,
  input  logic [31:0]          peek_word,
  input  logic [LIST_EVICTIONS-1:0] list_mark_valid,
  input  logic [LIST_EVICTIONS-1:0][9:0] list_mark_index,
  input  logic                 list_resolving,

  // oldest slot
  input  logic                 search_enable,
  output logic [SLOT_BITS-1:0] oldest_slot,
  output logic                 oldest_found
);

  logic [WHEEL_SLOTS-1:0][9:0] head;
  logic [WHEEL_SLOTS-1:0][9:0] tail;
  logic [WHEEL_SLOTS-1:0][1:0] head_lap;
  logic [WHEEL_SLOTS-1:0] nonempty;

  // Updates are registered and applied a cycle later through the slot clock gates, so that the
  // gate enables come from flip-flops.
  logic                 pending_head;
  logic                 pending_tail;
  logic                 pending_fill;
  logic [SLOT_BITS-1:0] pending_slot;
  logic [9:0]           pending_head_index;
  logic [1:0]           pending_head_lap;
  logic [9:0]           pending_tail_index;
  logic                 pending_nonempty;
  logic                 pending_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_head <= 1'b0;
      pending_tail <= 1'b0;
      pending_fill <= 1'b0;
    end else begin
      pending_head <= write_head;
      pending_tail <= write_tail;
      pending_fill <= write_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (write_head || write_tail || write_fill) begin
      pending_slot <= write_slot;
      pending_head_index <= write_head_index;
      pending_head_lap <= write_head_lap;
      pending_tail_index <= write_tail_index;
      pending_nonempty <= write_nonempty;
    end
  end

  assign pending_any = pending_head || pending_tail || pending_fill;

  // slot registers
  for (genvar slot = 0; slot < WHEEL_SLOTS; slot++) begin : g_slot
    logic selected;
    logic head_clk;
    logic tail_clk;

    assign selected = pending_slot == SLOT_BITS'(slot);

    fte_clock_gate u_head_gate (
      .clk(clk),
      .enable(pending_head && selected),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    fte_clock_gate u_tail_gate (
      .clk(clk),
      .enable(pending_tail && selected),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    logic [9:0] head_index;
    logic [1:0] lap;
    logic [9:0] tail_index;

    always_ff @(posedge head_clk) begin
      head_index <= pending_head_index;
      lap <= pending_head_lap;
    end

    always_ff @(posedge tail_clk) begin
      tail_index <= pending_tail_index;
    end

    assign head[slot] = head_index;
    assign head_lap[slot] = lap;
    assign tail[slot] = tail_index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nonempty[slot] <= 1'b0;
      end else if (pending_fill && selected) begin
        nonempty[slot] <= pending_nonempty;
      end
    end
  end

  // The read is registered, and a write that lands meanwhile takes its place.
  logic [SLOT_BITS-1:0] read_slot_q;
  logic [9:0]           head_q;
  logic [9:0]           tail_q;
  logic                 nonempty_q;
  logic                 read_pending;
  logic                 held_pending;

  assign read_pending = pending_slot == read_slot;
  assign held_pending = pending_slot == read_slot_q;

  always_ff @(posedge clk) begin
    read_slot_q <= read_slot;
    head_q <= (pending_head && read_pending) ? pending_head_index : head[read_slot];
    tail_q <= (pending_tail && read_pending) ? pending_tail_index : tail[read_slot];
    nonempty_q <= (pending_fill && read_pending) ? pending_nonempty : nonempty[read_slot];
  end

  assign read_head = (pending_head && held_pending) ? pending_head_index : head_q;
  assign read_tail = (pending_tail && held_pending) ? pending_tail_index : tail_q;
  assign read_nonempty = (pending_fill && held_pending) ? pending_nonempty : nonempty_q;

  // live tick and sweep position
  logic [SLOT_BITS-1:0] sweep_slot;
  logic [SLOT_BITS-1:0] due_distance;
  logic                 due_full;
  logic                 tick_held;
  logic                 held_live;
  logic                 sweep_active;
  logic                 slot_done;
  logic                 tick_apply;
  logic                 in_flight;
  logic                 next_valid;
  logic [9:0]           next_index;
  logic [1:0]           next_lap;
  logic                 peek_pending;
  logic                 peek_has_next;
  logic                 list_busy;
  logic                 list_marked;
  logic                 candidate_valid;
  logic [9:0]           candidate;
  logic [1:0]           candidate_lap;
  logic [TICK_BITS-1:0] candidate_age;
  logic                 candidate_due;
  logic                 head_due;

  // With no removal in flight the candidate is the slot head, otherwise the peeked successor.
  assign in_flight = sweep_mark_valid != 2'b00;
  assign candidate_valid = in_flight ? next_valid : nonempty[sweep_slot];
  assign candidate = in_flight ? next_index : head[sweep_slot];
  assign candidate_lap = in_flight ? next_lap : head_lap[sweep_slot];
  assign candidate_age = live_tick - {candidate_lap, sweep_slot};
  assign candidate_due = candidate_valid && candidate_age > TICK_BITS'(WHEEL_SLOTS);
  assign head_due = !in_flight && candidate_due;
  // The sweep waits while its own slot has an update on the way.
  logic sweep_settling;

  assign sweep_settling = pending_any && pending_slot == sweep_slot;
  assign sweep_active = (due_full || due_distance != '0) && !sweep_settling;
  assign slot_done = sweep_active && !in_flight && !peek_pending && !head_due;
  // A train created while a tick is held takes the live tick as its arrival, though the held tick
  // came before it. Applying that tick later would make the train due one tick early, so the
  // create drops it and the trains in the table leave a tick late instead.
  assign held_live = tick_held && !create;
  assign tick_apply = (tick || held_live) && (!due_full || slot_done);

  assign sweep_request = sweep_active && candidate_due && !peek_pending && !sweep_mark_valid[1] && !list_resolving
                         && !list_marked;
  assign sweep_index = candidate;

  // The sweep takes no successor while the list unit removes a train, which can change lists.
  assign list_busy = list_mark_valid != '0;

  always_comb begin
    list_marked = list_busy && in_flight;
    for (int entry = 0; entry < LIST_EVICTIONS; entry++) begin
      if (list_mark_valid[entry] && list_mark_index[entry] == candidate) begin
        list_marked = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_tick <= '0;
      sweep_slot <= '0;
      due_distance <= '0;
      due_full <= 1'b0;
      tick_held <= 1'b0;
    end else begin
      if (tick_apply) begin
        live_tick <= live_tick + 1'b1;
      end
      if (slot_done) begin
        sweep_slot <= sweep_slot + 1'b1;
      end

      // A full lap shows as distance zero with the flag set.
      if (tick_apply && !slot_done) begin
        due_distance <= due_distance + 1'b1;
        due_full <= due_distance == '1;
      end else if (slot_done && !tick_apply) begin
        due_distance <= due_distance - 1'b1;
        due_full <= 1'b0;
      end

      if (due_full && !slot_done) begin
        tick_held <= held_live || tick;
      end else if (tick_apply) begin
        tick_held <= held_live && tick;
      end else begin
        tick_held <= held_live;
      end
    end
  end

  // removals in flight, oldest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_mark_valid <= 2'b00;
    end else if (sweep_grant && !sweep_unlinked) begin
      sweep_mark_valid <= {sweep_mark_valid[0], 1'b1};
    end else if (sweep_unlinked && !sweep_grant) begin
      sweep_mark_valid <= {1'b0, sweep_mark_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_grant && !sweep_unlinked && sweep_mark_valid[0]) begin
      sweep_mark_index[1] <= candidate;
    end else if (sweep_grant) begin
      sweep_mark_index[0] <= candidate;
    end else if (sweep_unlinked) begin
      sweep_mark_index[0] <= sweep_mark_index[1];
    end
  end

  // peek of the last removal
  assign peek_request = peek_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_pending <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (sweep_grant) begin
        peek_pending <= 1'b1;
        next_valid <= 1'b0;
      end else if (peek_valid) begin
        peek_pending <= 1'b0;
        next_valid <= peek_has_next && !list_busy;
      end else if (list_busy) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_grant) begin
      peek_index <= candidate;
    end
    if (sweep_grant) begin
      peek_has_next <= candidate != tail[sweep_slot] && !list_busy;
    end else if (list_busy) begin
      peek_has_next <= 1'b0;
    end
    if (peek_valid) begin
      next_index <= peek_word[LINK_WNEXT_LSB +: 10];
      next_lap <= peek_word[LINK_NLAP_LSB +: 2];
    end
  end

  // The oldest slot has the most laps back, and among those it is the first after the live slot.
  logic [WHEEL_SLOTS-1:0] lap_mask [4];
  logic [WHEEL_SLOTS-1:0] class_mask;
  logic [WHEEL_SLOTS-1:0] search_mask;
  logic [WHEEL_SLOTS-1:0] upper_mask;
  logic [SLOT_BITS-1:0]   search_start;
  logic [SLOT_BITS-1:0]   upper_first;
  logic [SLOT_BITS-1:0]   lower_first;

  for (genvar slot = 0; slot < WHEEL_SLOTS; slot++) begin : g_lap
    logic [1:0] slot_lap;
    logic [1:0] laps_back;

    assign slot_lap = (slot <= live_tick[SLOT_BITS-1:0]) ? live_tick[TICK_BITS-1 -: 2]
                                                         : live_tick[TICK_BITS-1 -: 2] - 2'd1;
    assign laps_back = slot_lap - head_lap[slot];

    for (genvar laps = 0; laps < 4; laps++) begin : g_class
      assign lap_mask[laps][slot] = nonempty[slot] && laps_back == laps;
    end
  end

  always_comb begin
    class_mask = lap_mask[0];
    for (int laps = 1; laps < 4; laps++) begin
      if (lap_mask[laps] != '0) begin
        class_mask = lap_mask[laps];
      end
    end
  end

  // three registered steps: class mask, rotation split, first slot
  logic [WHEEL_SLOTS-1:0] lower_mask;

  always_ff @(posedge clk) begin
    if (search_enable) begin
      search_mask <= class_mask;
      search_start <= live_tick[SLOT_BITS-1:0] + 1'b1;
      upper_mask <= search_mask & ({WHEEL_SLOTS{1'b1}} << search_start);
      lower_mask <= search_mask;
    end
  end

  // lowest set bit, found in groups of eight
  function automatic logic [SLOT_BITS-1:0] first_set(input logic [WHEEL_SLOTS-1:0] mask);
    logic [WHEEL_SLOTS/8-1:0] group_any;
    logic [WHEEL_SLOTS/8-1:0][2:0] group_first;
    logic [SLOT_BITS-4:0] group;

    for (int index = 0; index < WHEEL_SLOTS / 8; index++) begin
      group_any[index] = mask[8 * index +: 8] != 8'd0;
      group_first[index] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (mask[8 * index + bit_index]) begin
          group_first[index] = 3'(bit_index);
        end
      end
    end
    group = '0;
    for (int index = WHEEL_SLOTS / 8 - 1; index >= 0; index--) begin
      if (group_any[index]) begin
        group = (SLOT_BITS - 3)'(index);
      end
    end
    return {group, group_first[group]};
  endfunction

  assign upper_first = first_set(upper_mask);
  assign lower_first = first_set(lower_mask);

  always_ff @(posedge clk) begin
    if (search_enable) begin
      oldest_slot <= (upper_mask != '0) ? upper_first : lower_first;
      oldest_found <= lower_mask != '0;
    end
  end

endmodule
