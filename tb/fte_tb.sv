// Self-checking testbench of fte_top, with a model of every slice's table
module fte_tb;
  import fte_tb_pkg::*;

  // clocks, resets and ports
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic desc_credit;
  logic res_valid;
  logic [47:0] res_data;
  logic evict_valid;
  logic [63:0] evict_data;
  logic evict_ready = 1'b0;
  logic icmp_valid;
  logic [95:0] icmp_data;
  logic icmp_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  fte_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .clk_scan(clk_scan),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .evict_valid(evict_valid),
    .evict_data(evict_data),
    .evict_ready(evict_ready),
    .icmp_valid(icmp_valid),
    .icmp_data(icmp_data),
    .icmp_ready(icmp_ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0;
      clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    forever begin
      #5.0;
      clk_scan = ~clk_scan;
    end
  end

  // run bookkeeping
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  longint cycle = 0;
  bit trace = 1'b0;
  logic [15:0] trace_handle = 16'h0000;
  longint watchdog_limit = 600000;
  int errors = 0;
  int notes = 0;
  string test_name = "workload";
  string current_case = "setup";
  int case_errors = 0;
  string case_reason = "";
  int cases_failed = 0;
  bit in_case = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (case_errors == 0) case_reason = message;
    case_errors++;
    if (errors <= 40) $display("ERROR cycle %0d [%s] %s", cycle, current_case, message);
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 60) $display("NOTE cycle %0d [%s] %s", cycle, current_case, message);
  endfunction

  function automatic void case_begin(string name);
    current_case = name;
    case_errors = 0;
    case_reason = "";
    in_case = 1'b1;
  endfunction

  function automatic void case_end();
    if (case_errors == 0) begin
      $display("CASE %s PASS", current_case);
    end else begin
      $display("CASE %s FAIL %s", current_case, case_reason);
      cases_failed++;
    end
    in_case = 1'b0;
    current_case = "between cases";
    case_errors = 0;
    case_reason = "";
  endfunction

  task automatic finish_run();
    if (in_case) case_end();
    $display("SUMMARY %0d errors, %0d failed cases, %0d cycles, %0d results not judged", errors, cases_failed, cycle,
             unchecked_results);
    if (errors == 0 && cases_failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("ERROR cycle %0d [%s] watchdog after %0d cycles", cycle, current_case, watchdog_limit);
      if (in_case) $display("CASE %s FAIL watchdog", current_case);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // table model
  localparam int MAX_TRAINS = 1 << 17;
  localparam int T_LIVE = 0;
  localparam int T_GONE = 1;
  localparam int T_DISCARD = 2;

  // presence of a train for one lookup: present, removal may have started, removing, free
  localparam int K_P = 0;
  localparam int K_U = 1;
  localparam int K_R = 2;
  localparam int K_F = 3;
  localparam int K_D = 4;

  // A notice can leave the top before its removal has finished, and only then is the position
  // free, so for a while after the notice the position can be free or still taken.
  localparam longint REMOVAL_GRACE = 64;

  typedef struct {
    int slice;
    int index;
    int gen;
    int slot;
    logic [63:0] key;
    bit first;
    bit last;
    longint entry;
    longint result_time;
    int state;
    bit doomed;
    int expect_reason;
    bit doom_timeout_ok;
    int doom_seq;
    longint doom_entry;
    bit removal;
    bit finished;
    bit loose;
    int loose_mask;
    bit early;
    longint notice_time;
    int notice_reason;
    bit notice_first;
    bit notice_last;
    int notice_tick;
    bit icmp_expected;
    bit icmp_seen;
    int icmp_tick;
    int epoch;
    int tag;
    logic [15:0] handle;
  } train_t;

  train_t trains [MAX_TRAINS];
  int train_count = 0;
  int train_base = 0;
  int live_trains = 0;

  int slist [8][$];
  int qlist [8][256][$];
  int poslist [8][1024][$];
  int occ [8][1024];
  int gen_last [8][1024];

  // The buffer manager keys a train's buffers by slice, index and generation, so it holds the
  // train of each such name that was created last and has not left.
  int owner [int];

  typedef struct {
    logic [63:0] key;
    logic [31:0] source;
    bit first;
    bit last;
    logic [15:0] handle;
    int slice;
    int slot;
    longint entry;
    int epoch;
    int seq;
    int tag;
  } pend_t;

  typedef struct {
    logic [63:0] key;
    logic [31:0] source;
    bit first;
    bit last;
    longint earliest;
    int tag;
  } send_t;

  pend_t pend [8][$];
  int slice_seq [8];
  send_t send_q [$];
  logic [15:0] handle_next = 16'h0001;

  // counts since the last core reset
  longint desc_sent = 0;
  longint res_by_code [4];
  longint notice_by_reason [4];
  longint icmp_seen_total = 0;
  longint icmp_expected_total = 0;
  longint icmp_last [8];
  int icmp_last_tick [8];
  longint results_total = 0;
  int unchecked_results = 0;
  int ambiguous_victims = 0;
  int join_furthest = 0;
  longint join_furthest_cycles = 0;

  // parser credits
  int credits = 0;
  int credits_after_reset = 0;
  longint release_cycle = 0;
  bit first_credit_pending = 1'b0;
  localparam int RESET_EDGES = 6;
  localparam int CFG_RESET_EDGES = 3;
  bit in_reset = 1'b0;
  int reset_count = 0;
  int pin_low_edges = 0;
  int pin_high_edges = 0;
  bit hold_sends = 1'b0;
  longint rst_rise_cycle = 0;

  // slices of accepted notices, while a case records them
  bit notice_log_on = 1'b0;
  int notice_log [$];

  // res_data between results
  bit res_idle_known = 1'b0;
  logic [47:0] res_idle_data = '0;

  // latency record
  int latency_max [8];
  int latency_last = 0;

  // direct expectations by tag
  int tag_next = 1;
  int tag_code [int];
  int tag_train [int];
  int tag_index [int];
  int tag_gen [int];
  longint tag_entry [int];
  longint tag_time [int];

  // register settings as the model knows them
  localparam int H_QUOTA = 0;
  localparam int H_FULL = 1;
  localparam int H_TICK = 2;
  localparam int H_ENABLE = 3;

  typedef struct {
    longint from_cycle;
    longint settle_cycle;
    longint value;
  } hist_t;

  hist_t hist [4][$];

  // arrival tick reference within one epoch of constant tick period
  int epoch = 0;
  bit arrival_check_enable = 1'b1;
  bit arr_ref_valid [8];
  longint arr_ref_entry [8];
  longint arr_ref_result [8];
  int arr_ref_tick [8];
  longint epoch_bump_at = NEVER;
  bit tick_may_freeze = 1'b0;

  function automatic void hist_reset();
    for (int h = 0; h < 4; h++) hist[h].delete();
    hist[H_QUOTA].push_back('{0, 0, count_limit(QUOTA_RESET)});
    hist[H_FULL].push_back('{0, 0, count_limit(FULL_LIMIT_RESET)});
    hist[H_TICK].push_back('{0, 0, period_limit(TICK_PERIOD_RESET)});
    hist[H_ENABLE].push_back('{0, 0, 1});
  endfunction

  function automatic void hist_set(int which, longint value);
    hist[which].push_back('{cycle, cycle, value});
  endfunction

  // values that may apply to a descriptor entering at a cycle
  function automatic int hist_values(int which, longint at, output longint value_a, output longint value_b);
    int last;
    last = 0;
    for (int i = 0; i < hist[which].size(); i++) begin
      if (hist[which][i].from_cycle <= at) last = i;
    end
    value_a = hist[which][last].value;
    value_b = value_a;
    // A descriptor that waits in its slice's queue can still meet a write started after it entered.
    if (last + 1 < hist[which].size() && hist[which][last + 1].from_cycle <= cycle) begin
      value_b = hist[which][last + 1].value;
      if (value_b != value_a) return 2;
    end else if (last > 0 && at < hist[which][last].settle_cycle) begin
      value_b = hist[which][last - 1].value;
      if (value_b != value_a) return 2;
    end
    return 1;
  endfunction

  function automatic longint hist_min(int which, longint from_cycle, longint to_cycle);
    longint best;
    best = NEVER;
    for (int i = 0; i < hist[which].size(); i++) begin
      if (hist[which][i].from_cycle <= to_cycle &&
          (i + 1 == hist[which].size() || hist[which][i + 1].settle_cycle >= from_cycle)) begin
        if (hist[which][i].value < best) best = hist[which][i].value;
      end
    end
    if (best == NEVER) best = hist[which][0].value;
    return best;
  endfunction

  function automatic longint hist_max(int which, longint from_cycle, longint to_cycle);
    longint best;
    best = 0;
    for (int i = 0; i < hist[which].size(); i++) begin
      if (hist[which][i].from_cycle <= to_cycle &&
          (i + 1 == hist[which].size() || hist[which][i + 1].settle_cycle >= from_cycle)) begin
        if (hist[which][i].value > best) best = hist[which][i].value;
      end
    end
    return best;
  endfunction

  function automatic longint hist_now(int which);
    return hist[which][hist[which].size() - 1].value;
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < 8; s++) begin
      slist[s].delete();
      pend[s].delete();
      slice_seq[s] = 0;
      for (int q = 0; q < 256; q++) qlist[s][q].delete();
      for (int p = 0; p < 1024; p++) begin
        poslist[s][p].delete();
        occ[s][p] = -1;
        gen_last[s][p] = 0;
      end
    end
    for (int t = train_base; t < train_count; t++) begin
      if (trains[t].state == T_LIVE) trains[t].state = T_DISCARD;
    end
    owner.delete();
    train_base = train_count;
    live_trains = 0;
    desc_sent = 0;
    for (int c = 0; c < 4; c++) begin
      res_by_code[c] = 0;
      notice_by_reason[c] = 0;
    end
    icmp_seen_total = 0;
    icmp_expected_total = 0;
    credits = 0;
    credits_after_reset = 0;
    hist_reset();
    epoch++;
    for (int x = 0; x < 8; x++) arr_ref_valid[x] = 1'b0;
    tick_may_freeze = 1'b0;
  endfunction

  function automatic void bump_epoch();
    epoch++;
    for (int x = 0; x < 8; x++) arr_ref_valid[x] = 1'b0;
  endfunction

  function automatic int pend_total();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++) total += pend[s].size();
    return total;
  endfunction

  function automatic bit eligible(int t);
    longint period;
    period = hist_min(H_TICK, trains[t].entry, cycle);
    return cycle + 16 >= trains[t].entry + longint'(WHEEL_SLOTS) * period;
  endfunction

  // A train that a create ahead has asked to evict can still be joined, however many descriptors
  // later its removal starts, by every descriptor that entered before its notice left the top.
  function automatic int klass(int t, longint entry);
    if (trains[t].state == T_DISCARD) return K_F;
    if (trains[t].finished) return K_F;
    if (trains[t].state == T_GONE) begin
      if (trains[t].early) return K_P;
      if (trains[t].notice_time + REMOVAL_GRACE < entry) return K_F;
      if (trains[t].notice_time < entry) return K_R;
      if (trains[t].removal) return K_R;
      if (trains[t].doomed) return K_D;
      return K_U;
    end
    if (trains[t].removal) return K_R;
    if (trains[t].doomed) return K_D;
    if (trains[t].loose) return K_U;
    if (eligible(t)) return K_U;
    return K_P;
  endfunction

  // scratch state of one result's evaluation
  localparam int MAX_REL = 12;
  // every slot head can share the oldest arrival tick, so every one can be a victim
  localparam int MAX_VICT = 256;

  longint state_limit = 40000;

  pend_t ev_d;
  int ev_code;
  int ev_index;
  int ev_gen;
  bit ev_first;
  bit ev_last;

  int rel_count;
  int rel_train [MAX_REL];
  int rel_klass [MAX_REL];
  int rel_nopt [MAX_REL];
  int rel_opt [MAX_REL][3];
  int rel_state [MAX_REL];
  int rel_mask [MAX_REL];

  // due trains of one slice start their removal in creation order, and so do evictions of the
  // slice's oldest train, so only a prefix of them is gone
  int pg_train [$];
  int pg_cut;
  int pg_cut_low;
  int pg_cut_high;

  int cand_train [4];
  int cand_set [4];
  int cand_rel [4];
  int cand_fixed [4];

  int qo_train [$];
  int qo_rel [$];
  int so_train [$];
  int so_rel [$];
  int so_klass [$];
  int slice_present;
  int slice_unknown_other;

  int match_count;
  int match_hit;
  int vict_count;
  int vict_train [MAX_VICT];
  int vict_reason [MAX_VICT];
  bit vict_from_slot [MAX_VICT];
  bit base_done;
  string base_text;
  bit ev_baseline;

  function automatic int rel_find(int t);
    for (int i = 0; i < rel_count; i++) if (rel_train[i] == t) return i;
    return -1;
  endfunction

  function automatic bit rel_add(int t, int k, bit candidate);
    int i;
    i = rel_find(t);
    if (i >= 0) begin
      if (candidate && k == K_U) begin
        rel_nopt[i] = 3;
        rel_opt[i][0] = 0;
        rel_opt[i][1] = 1;
        rel_opt[i][2] = 2;
      end
      return 1'b1;
    end
    if (rel_count == MAX_REL) return 1'b0;
    rel_train[rel_count] = t;
    rel_klass[rel_count] = k;
    if ((k == K_U || k == K_D) && candidate) begin
      rel_nopt[rel_count] = 3;
      rel_opt[rel_count][0] = 0;
      rel_opt[rel_count][1] = 1;
      rel_opt[rel_count][2] = 2;
    end else if (k == K_U) begin
      rel_nopt[rel_count] = 2;
      rel_opt[rel_count][0] = 0;
      rel_opt[rel_count][1] = 2;
    end else begin
      rel_nopt[rel_count] = 2;
      rel_opt[rel_count][0] = 1;
      rel_opt[rel_count][1] = 2;
    end
    rel_mask[rel_count] = 0;
    rel_count++;
    return 1'b1;
  endfunction

  // state of a train in the current assignment: 0 present, 1 removing, 2 free
  function automatic int pg_find(int t);
    for (int i = 0; i < pg_train.size(); i++) if (pg_train[i] == t) return i;
    return -1;
  endfunction

  function automatic int state_of(int t);
    int i;
    int k;
    if (t < 0) return 2;
    i = rel_find(t);
    if (i >= 0) return rel_state[i];
    i = pg_find(t);
    if (i >= 0) return (i < pg_cut) ? 2 : 0;
    k = klass(t, ev_d.entry);
    if (k == K_P) return 0;
    return 2;
  endfunction

  function automatic void add_victim(int t, int reason, bit from_slot);
    for (int i = 0; i < vict_count; i++) begin
      if (vict_train[i] == t && vict_reason[i] == reason) begin
        vict_from_slot[i] |= from_slot;
        return;
      end
    end
    if (vict_count < MAX_VICT) begin
      vict_train[vict_count] = t;
      vict_reason[vict_count] = reason;
      vict_from_slot[vict_count] = from_slot;
      vict_count++;
    end
  endfunction

  function automatic void try_outcome(int code, int way, int gen, bit first, bit last, int victim,
                                      int reason, int hit, bit from_slot = 1'b1);
    bit ok;
    int index;
    index = (way >= 0) ? way * 256 + cand_set[way] : 0;
    if (ev_baseline && !base_done) begin
      base_done = 1'b1;
      if (code == CREATED || code == UPDATED)
        base_text = $sformatf("%s index %0d generation %0d first %0d last %0d", code_name(code), index,
                              gen, first, last);
      else
        base_text = code_name(code);
    end
    if (trace && ev_d.handle == trace_handle)
      $display("TRACE   option cut %0d: %s index %0d generation %0d victim %0d", pg_cut, code_name(code), index, gen,
               victim >= 0 ? trains[victim].index : -1);
    ok = (code == ev_code);
    if (ok && (code == CREATED || code == UPDATED)) begin
      ok = (ev_index == index) && (ev_gen == gen) && (ev_first == first) && (ev_last == last);
    end
    if (!ok) return;
    match_count++;
    for (int i = 0; i < rel_count; i++) rel_mask[i] |= 1 << rel_state[i];
    if (pg_cut < pg_cut_low) pg_cut_low = pg_cut;
    if (pg_cut > pg_cut_high) pg_cut_high = pg_cut;
    add_victim(victim, reason, from_slot);
    if (hit >= 0) match_hit = hit;
  endfunction

  // is t the oldest present train of its own source slot
  function automatic bit slot_head(int t);
    int q;
    int u;
    int st;
    q = trains[t].slot;
    for (int i = 0; i < qlist[ev_d.slice][q].size(); i++) begin
      u = qlist[ev_d.slice][q][i];
      if (u == t) return 1'b1;
      if (klass(u, ev_d.entry) == K_P) return 1'b0;
      if ((rel_find(u) >= 0 || pg_find(u) >= 0) && state_of(u) == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void eval_one(longint quota, longint full_limit);
    int hit;
    int hit_train;
    int state [4];
    bit set_full;
    int free_way;
    int new_gen;
    int count_slot;
    int victim;
    int count_lo;
    int count_hi;
    int oldest;
    longint window;
    int t;

    hit = -1;
    hit_train = -1;
    for (int w = 0; w < 4; w++) begin
      state[w] = state_of(cand_train[w]);
      if (hit < 0 && cand_train[w] >= 0 && state[w] == 0 &&
          trains[cand_train[w]].key[KEY_MSB:0] == ev_d.key[KEY_MSB:0]) begin
        hit = w;
        hit_train = cand_train[w];
      end
    end
    if (hit >= 0) begin
      try_outcome(UPDATED, hit, trains[hit_train].gen, trains[hit_train].first | ev_d.first,
                  trains[hit_train].last | ev_d.last, -1, 0, hit_train);
      return;
    end

    set_full = 1'b1;
    free_way = -1;
    for (int w = 0; w < 4; w++) begin
      if (state[w] == 2) begin
        set_full = 1'b0;
        if (free_way < 0) free_way = w;
      end
    end
    if (set_full) begin
      try_outcome(REFUSED_SET_FULL, -1, 0, 0, 0, -1, 0, -1);
      return;
    end
    new_gen = (gen_last[ev_d.slice][free_way * 256 + cand_set[free_way]] + 1) % GEN_COUNT;

    count_slot = 0;
    victim = -1;
    for (int i = 0; i < qo_train.size(); i++) begin
      if (state_of(qo_train[i]) == 0) begin
        count_slot++;
        if (victim < 0) victim = qo_train[i];
      end
    end
    if (count_slot >= quota) begin
      if (count_slot - 1 >= quota)
        try_outcome(REFUSED_QUOTA, -1, 0, 0, 0, victim, REASON_QUOTA, -1);
      else
        try_outcome(CREATED, free_way, new_gen, ev_d.first, ev_d.last, victim, REASON_QUOTA, -1);
      return;
    end

    count_lo = slice_present + pg_train.size() - pg_cut;
    for (int i = 0; i < rel_count; i++) begin
      if (rel_klass[i] == K_U && rel_state[i] == 0) count_lo++;
    end
    count_hi = count_lo + slice_unknown_other;
    if (trace && ev_d.handle == trace_handle)
      $display("TRACE   cut %0d count %0d to %0d, limit %0d, slot count %0d", pg_cut, count_lo, count_hi, full_limit,
               count_slot);
    if (count_lo < full_limit) try_outcome(CREATED, free_way, new_gen, ev_d.first, ev_d.last, -1, 0, -1);
    if (count_hi < full_limit) return;
    if (count_slot > 0) begin
      try_outcome(CREATED, free_way, new_gen, ev_d.first, ev_d.last, victim, REASON_FULL, -1);
      return;
    end

    // slice's oldest, or any slot head that can share its arrival tick
    oldest = -1;
    for (int i = 0; i < so_train.size(); i++) begin
      t = so_train[i];
      if (oldest < 0) begin
        if (state_of(t) == 0) begin
          oldest = t;
          try_outcome(CREATED, free_way, new_gen, ev_d.first, ev_d.last, t, REASON_FULL, -1, 1'b0);
          if (tick_may_freeze || hist_min(H_ENABLE, trains[t].entry, cycle) == 0)
            window = NEVER;
          else
            window = hist_max(H_TICK, trains[t].entry, cycle) + 2;
        end
      end else begin
        if (trains[t].entry >= trains[oldest].result_time + window) break;
        if (state_of(t) == 0 && slot_head(t))
          try_outcome(CREATED, free_way, new_gen, ev_d.first, ev_d.last, t, REASON_FULL, -1, 1'b0);
      end
    end
  endfunction

  function automatic void doom(int v, int reason, bit timeout_ok);
    if (trains[v].state == T_GONE) begin
      if ((trains[v].early || trains[v].loose) && trains[v].notice_reason == reason) begin
        trains[v].early = 1'b0;
        trains[v].doomed = 1'b1;
        trains[v].expect_reason = reason;
        trains[v].doom_seq = ev_d.seq;
        trains[v].doom_entry = ev_d.entry;
      end else if (!(timeout_ok && trains[v].notice_reason == REASON_TIMEOUT)) begin
        fail($sformatf("slice %0d index %0d generation %0d: %s eviction of a train that already left with reason %s",
                       trains[v].slice, trains[v].index, trains[v].gen, reason_name(reason),
                       reason_name(trains[v].notice_reason)));
      end
      return;
    end
    trains[v].doomed = 1'b1;
    trains[v].expect_reason = reason;
    trains[v].doom_timeout_ok = timeout_ok;
    trains[v].doom_seq = ev_d.seq;
    trains[v].doom_entry = ev_d.entry;
  endfunction

  function automatic void make_loose(int v, int reason, bit from_slot);
    trains[v].loose = 1'b1;
    trains[v].loose_mask |= (1 << reason) | (1 << REASON_TIMEOUT) | (from_slot ? 8 : 0);
    if (trains[v].state == T_GONE && trains[v].early && trains[v].notice_reason == reason)
      trains[v].early = 1'b0;
  endfunction

  function automatic int owner_key(int s, int index, int gen);
    return (s * 1024 + index) * GEN_COUNT + gen;
  endfunction

  function automatic int new_train(pend_t d, int index, int gen);
    int t;
    int p;
    if (train_count >= MAX_TRAINS) begin
      fail("testbench train table full");
      return -1;
    end
    t = train_count;
    train_count++;
    p = index;
    trains[t].slice = d.slice;
    trains[t].index = index;
    trains[t].gen = gen;
    trains[t].slot = d.slot;
    trains[t].key = d.key;
    trains[t].first = d.first;
    trains[t].last = d.last;
    trains[t].entry = d.entry;
    trains[t].result_time = cycle;
    trains[t].state = T_LIVE;
    trains[t].doomed = 1'b0;
    trains[t].expect_reason = 0;
    trains[t].doom_timeout_ok = 1'b0;
    trains[t].doom_seq = 0;
    trains[t].doom_entry = 0;
    trains[t].removal = 1'b0;
    trains[t].finished = 1'b0;
    trains[t].loose = 1'b0;
    trains[t].loose_mask = 0;
    trains[t].early = 1'b0;
    trains[t].notice_time = 0;
    trains[t].notice_reason = -1;
    trains[t].notice_first = 1'b0;
    trains[t].notice_last = 1'b0;
    trains[t].notice_tick = -1;
    trains[t].icmp_expected = 1'b0;
    trains[t].icmp_seen = 1'b0;
    trains[t].icmp_tick = -1;
    trains[t].epoch = (d.epoch == epoch && hist_now(H_ENABLE) == 1) ? epoch : -1;
    trains[t].tag = d.tag;
    trains[t].handle = d.handle;
    owner[owner_key(d.slice, index, gen)] = t;
    occ[d.slice][p] = t;
    gen_last[d.slice][p] = gen;
    poslist[d.slice][p].push_back(t);
    slist[d.slice].push_back(t);
    qlist[d.slice][d.slot].push_back(t);
    live_trains++;
    return t;
  endfunction

  // judge one result against every state the table can be in at its lookup
  function automatic void evaluate(pend_t d);
    int s;
    int k;
    int t;
    int first_present;
    longint quota_a;
    longint quota_b;
    longint full_a;
    longint full_b;
    longint quotas [2];
    longint fulls [2];
    int quota_n;
    int full_n;
    longint combos;
    longint rest;
    bit fits;
    int result_train;
    int p;

    ev_d = d;
    s = d.slice;
    rel_count = 0;
    match_count = 0;
    match_hit = -1;
    vict_count = 0;
    base_done = 1'b0;
    base_text = "";
    fits = 1'b1;

    // slice list, pruned of trains that can no longer count
    so_train.delete();
    so_klass.delete();
    slice_present = 0;
    slice_unknown_other = 0;
    for (int i = 0; i < slist[s].size(); i++) begin
      t = slist[s][i];
      k = klass(t, d.entry);
      if (k == K_F || k == K_R || k == K_D) begin
        slist[s].delete(i);
        i--;
      end else begin
        so_train.push_back(t);
        so_klass.push_back(k);
        if (k == K_P) slice_present++;
      end
    end

    // source slot list
    qo_train.delete();
    for (int i = 0; i < qlist[s][d.slot].size(); i++) begin
      t = qlist[s][d.slot][i];
      k = klass(t, d.entry);
      if (k == K_F || k == K_R || k == K_D) begin
        qlist[s][d.slot].delete(i);
        i--;
      end else begin
        qo_train.push_back(t);
      end
    end

    // candidate positions
    for (int w = 0; w < 4; w++) begin
      cand_set[w] = set_of(d.key, w);
      cand_train[w] = occ[s][w * 256 + cand_set[w]];
      if (cand_train[w] >= 0) begin
        k = klass(cand_train[w], d.entry);
        if (k == K_F) cand_train[w] = -1;
        else if (k != K_P) fits &= rel_add(cand_train[w], k, 1'b1);
      end
    end
    pg_train.delete();
    for (int i = 0; i < qo_train.size(); i++) begin
      k = klass(qo_train[i], d.entry);
      if (k == K_U && trains[qo_train[i]].loose && trains[qo_train[i]].loose_mask[3])
        fits &= rel_add(qo_train[i], k, 1'b0);
      else if (k == K_U && rel_find(qo_train[i]) < 0)
        pg_train.push_back(qo_train[i]);
    end

    if (trace && d.handle == trace_handle) begin
      $display("TRACE detail handle %04h entry %0d slot %0d", d.handle, d.entry, d.slot);
      foreach (qo_train[i])
        $display("TRACE   slot train index %0d gen %0d created %0d class %0d state %0d notice %0d", trains[qo_train[i]].index,
                 trains[qo_train[i]].gen, trains[qo_train[i]].entry, klass(qo_train[i], d.entry), trains[qo_train[i]].state,
                 trains[qo_train[i]].notice_time);
      for (int w = 0; w < 4; w++)
        if (cand_train[w] >= 0)
          $display("TRACE   candidate way %0d index %0d gen %0d class %0d", w, trains[cand_train[w]].index,
                   trains[cand_train[w]].gen, klass(cand_train[w], d.entry));
      $display("TRACE   slice list %0d present %0d prefix %0d", so_train.size(), slice_present, pg_train.size());
    end
    quota_n = hist_values(H_QUOTA, d.entry, quota_a, quota_b);
    quotas[0] = quota_a;
    quotas[1] = quota_b;
    full_n = hist_values(H_FULL, d.entry, full_a, full_b);
    fulls[0] = full_a;
    fulls[1] = full_b;

    // the front of the slice list matters once the full limit can be reached
    if (slice_present + so_train.size() - slice_present >= ((full_a < full_b) ? full_a : full_b)) begin
      for (int i = 0; i < so_train.size(); i++) begin
        if (so_klass[i] == K_P) break;
        if (rel_find(so_train[i]) >= 0 || pg_find(so_train[i]) >= 0) continue;
        if (trains[so_train[i]].loose && trains[so_train[i]].loose_mask[3])
          fits &= rel_add(so_train[i], K_U, 1'b0);
        else pg_train.push_back(so_train[i]);
      end
    end
    pg_train.sort();
    slice_unknown_other = so_train.size() - slice_present - pg_train.size();
    for (int i = 0; i < rel_count; i++) begin
      if (rel_klass[i] == K_U) slice_unknown_other--;
    end

    combos = 1;
    for (int i = 0; i < rel_count; i++) combos *= rel_nopt[i];
    if (!fits || combos * (pg_train.size() + 1) > state_limit) begin
      unchecked_results++;
      note($sformatf("result of handle %04h not checked: %0d table states possible", d.handle, combos));
      if (trace) begin
        for (int i = 0; i < rel_count; i++)
          $display("TRACE   undecided train slice %0d index %0d slot %0d class %0d created %0d notice %0d", s,
                   trains[rel_train[i]].index, trains[rel_train[i]].slot, rel_klass[i], trains[rel_train[i]].entry,
                   trains[rel_train[i]].notice_time);
        $display("TRACE   slot list %0d, slice list %0d, present %0d, due in order %0d", qo_train.size(),
                 so_train.size(), slice_present, pg_train.size());
      end
      accept_unchecked(d);
      return;
    end

    pg_cut_low = pg_train.size() + 1;
    pg_cut_high = -1;
    for (int cut = 0; cut <= pg_train.size(); cut++) begin
      pg_cut = cut;
      for (longint c = 0; c < combos; c++) begin
        rest = c;
        for (int i = 0; i < rel_count; i++) begin
          rel_state[i] = rel_opt[i][rest % rel_nopt[i]];
          rest = rest / rel_nopt[i];
        end
        for (int qi = 0; qi < quota_n; qi++) begin
          for (int fi = 0; fi < full_n; fi++) begin
            ev_baseline = (cut == 0 && c == 0 && qi == 0 && fi == 0);
            eval_one(quotas[qi], fulls[fi]);
          end
        end
      end
    end

    if (match_count == 0) begin
      t = joined_after_notice(d);
      if (t >= 0)
        fail($sformatf("slice %0d index %0d generation %0d: handle %04h joined the train %0d cycles after its notice",
                       s, ev_index, ev_gen, d.handle, d.entry - trains[t].notice_time));
      else
        fail($sformatf("slice %0d handle %04h key %016h slot %0d: expected %s, got %s", s, d.handle, d.key, d.slot,
                       base_text, result_text()));
      accept_unchecked(d);
      return;
    end

    // what every matching state agrees on
    for (int i = 0; i < pg_cut_low && i < pg_train.size(); i++) begin
      if (trains[pg_train[i]].state == T_LIVE) trains[pg_train[i]].removal = 1'b1;
    end
    for (int i = 0; i < rel_count; i++) begin
      t = rel_train[i];
      if ((rel_mask[i] & 1) == 0 && trains[t].state == T_LIVE &&
          (rel_klass[i] == K_U || (rel_klass[i] == K_D && rel_nopt[i] == 3)))
        trains[t].removal = 1'b1;
      // Other trains are tried only as present or gone, so only a candidate that matched as free has
      // finished its removal.
      if (rel_mask[i] == 4 && (rel_nopt[i] == 3 || trains[t].state == T_GONE)) trains[t].finished = 1'b1;
    end
    if (trace) begin
      for (int i = 0; i < vict_count; i++)
        if (vict_train[i] >= 0)
          $display("TRACE cycle %0d victim %s slice %0d index %0d gen %0d%s", cycle, reason_name(vict_reason[i]), s,
                   trains[vict_train[i]].index, trains[vict_train[i]].gen, vict_count > 1 ? " (one of several)" : "");
    end
    if (vict_count == 1) begin
      if (vict_train[0] >= 0) doom(vict_train[0], vict_reason[0], klass(vict_train[0], d.entry) == K_U);
    end else begin
      ambiguous_victims++;
      for (int i = 0; i < vict_count; i++) begin
        if (vict_train[i] >= 0) make_loose(vict_train[i], vict_reason[i], vict_from_slot[i]);
      end
    end

    result_train = -1;
    if (ev_code == UPDATED) begin
      result_train = match_hit;
      note_join(match_hit, d);
      if (trains[match_hit].state == T_GONE)
        fail($sformatf("slice %0d index %0d generation %0d: result UPDATED (handle %04h) after the train's notice",
                       s, ev_index, ev_gen, d.handle));
      trains[match_hit].first |= d.first;
      trains[match_hit].last |= d.last;
    end else if (ev_code == CREATED) begin
      p = ev_index;
      if (occ[s][p] >= 0 && trains[occ[s][p]].state == T_LIVE && !trains[occ[s][p]].doomed)
        trains[occ[s][p]].removal = 1'b1;
      if (occ[s][p] >= 0) trains[occ[s][p]].finished = 1'b1;
      result_train = new_train(d, ev_index, ev_gen);
    end
    record_tag(d, result_train);
  endfunction

  // distance of a join behind the create that asked to evict the train
  function automatic void note_join(int t, pend_t d);
    if (!trains[t].doomed) return;
    if (d.seq - trains[t].doom_seq > join_furthest) join_furthest = d.seq - trains[t].doom_seq;
    if (d.entry - trains[t].doom_entry > join_furthest_cycles) join_furthest_cycles = d.entry - trains[t].doom_entry;
  endfunction

  // an UPDATED result that names a train whose notice left before the descriptor entered
  function automatic int joined_after_notice(pend_t d);
    if (ev_code != UPDATED) return -1;
    for (int t = train_count - 1; t >= train_base; t--) begin
      if (trains[t].slice != d.slice || trains[t].index != ev_index || trains[t].gen != ev_gen) continue;
      if (trains[t].key[KEY_MSB:0] != d.key[KEY_MSB:0]) continue;
      if (trains[t].state == T_GONE && trains[t].notice_time < d.entry) return t;
      return -1;
    end
    return -1;
  endfunction

  // follow the design's word where the model cannot judge it
  function automatic void accept_unchecked(pend_t d);
    int s;
    int t;
    int result_train;
    s = d.slice;
    result_train = -1;
    for (int i = 0; i < qlist[s][d.slot].size(); i++) make_loose(qlist[s][d.slot][i], REASON_QUOTA, 1'b1);
    for (int i = 0; i < qlist[s][d.slot].size(); i++) make_loose(qlist[s][d.slot][i], REASON_FULL, 1'b1);
    if (ev_code == CREATED) begin
      t = occ[s][ev_index];
      if (t >= 0) begin
        if (trains[t].state == T_LIVE && !trains[t].doomed) make_loose(t, REASON_FULL, 1'b1);
        trains[t].finished = 1'b1;
      end
      result_train = new_train(d, ev_index, ev_gen);
    end else if (ev_code == UPDATED) begin
      t = occ[s][ev_index];
      if (t >= 0 && trains[t].gen == ev_gen) begin
        note_join(t, d);
        trains[t].first |= d.first;
        trains[t].last |= d.last;
        result_train = t;
      end
    end
    record_tag(d, result_train);
  endfunction

  function automatic void record_tag(pend_t d, int result_train);
    if (d.tag <= 0) return;
    tag_code[d.tag] = ev_code;
    tag_train[d.tag] = result_train;
    tag_index[d.tag] = ev_index;
    tag_gen[d.tag] = ev_gen;
    tag_entry[d.tag] = d.entry;
    tag_time[d.tag] = cycle;
  endfunction

  function automatic string result_text();
    if (ev_code == CREATED || ev_code == UPDATED)
      return $sformatf("%s index %0d generation %0d first %0d last %0d", code_name(ev_code), ev_index, ev_gen,
                       ev_first, ev_last);
    return code_name(ev_code);
  endfunction

  function automatic void process_result(logic [47:0] word);
    int s;
    int found_slice;
    int found_at;
    pend_t d;

    results_total++;
    ev_code = int'(word[RES_CODE_LSB +: 3]);
    ev_index = int'(word[RES_INDEX_LSB +: 10]);
    ev_gen = int'(word[RES_GEN_LSB +: GEN_BITS]);
    ev_first = word[RES_FIRST];
    ev_last = word[RES_LAST];
    s = int'(word[RES_SLICE_LSB +: 3]);
    if ((word >> (RES_LAST + 1)) != 0) fail($sformatf("result %012h: bits 47:%0d not 0", word, RES_LAST + 1));
    if (ev_code > 3) begin
      fail($sformatf("result %012h: code %0d", word, ev_code));
      return;
    end
    res_by_code[ev_code]++;
    if ((ev_code == REFUSED_SET_FULL || ev_code == REFUSED_QUOTA) &&
        (ev_index != 0 || ev_gen != 0 || ev_first || ev_last))
      fail($sformatf("result %012h: refusal with index, generation or flags set", word));

    found_slice = -1;
    found_at = -1;
    for (int i = 0; i < pend[s].size(); i++) begin
      if (pend[s][i].handle == word[15:0]) begin
        found_slice = s;
        found_at = i;
        break;
      end
    end
    if (found_slice < 0) begin
      for (int x = 0; x < 8 && found_slice < 0; x++) begin
        for (int i = 0; i < pend[x].size(); i++) begin
          if (pend[x][i].handle == word[15:0]) begin
            found_slice = x;
            found_at = i;
            break;
          end
        end
      end
      if (found_slice < 0) begin
        fail($sformatf("result %012h: handle %04h has no descriptor outstanding", word, word[15:0]));
        return;
      end
      fail($sformatf("result handle %04h: slice field %0d, descriptor went to slice %0d", word[15:0], s,
                     found_slice));
    end else if (found_at > 0) begin
      fail($sformatf("slice %0d: result for handle %04h ahead of handle %04h", s, word[15:0],
                     pend[s][0].handle));
    end
    d = pend[found_slice][found_at];
    pend[found_slice].delete(found_at);
    if (trace) $display("TRACE cycle %0d result %s slice %0d handle %04h key %016h slot %0d index %0d gen %0d", cycle,
                        code_name(ev_code), found_slice, d.handle, d.key, d.slot, ev_index, ev_gen);
    latency_last = int'(cycle - d.entry);
    if (latency_last > latency_max[d.slice]) latency_max[d.slice] = latency_last;
    evaluate(d);
  endfunction

  function automatic int find_train(int s, int index, int gen, bit for_icmp);
    int t;
    for (int i = 0; i < poslist[s][index].size(); i++) begin
      t = poslist[s][index][i];
      if (trains[t].gen != gen) continue;
      if (!for_icmp && trains[t].state == T_LIVE) return t;
      if (for_icmp && !trains[t].icmp_seen &&
          (trains[t].state == T_LIVE ||
           (trains[t].state == T_GONE && trains[t].notice_reason == REASON_TIMEOUT && trains[t].notice_first)))
        return t;
    end
    return -1;
  endfunction

  // A train whose request was dropped stays listed with its generation, so a request is matched on
  // every field that it carries, the oldest such train first.
  function automatic int find_icmp_train(int s, int index, int gen, int slot, logic [TAG_BITS-1:0] tag, int tick);
    int t;
    for (int i = 0; i < poslist[s][index].size(); i++) begin
      t = poslist[s][index][i];
      if (trains[t].gen != gen || trains[t].icmp_seen) continue;
      if (trains[t].slot != slot || trains[t].key[KEY_MSB:8] != tag) continue;
      if (trains[t].state == T_LIVE) return t;
      if (trains[t].state == T_GONE && trains[t].notice_reason == REASON_TIMEOUT && trains[t].notice_first &&
          trains[t].notice_tick == tick)
        return t;
    end
    return -1;
  endfunction

  // no train that the model knows of can hold any of the set's four positions
  function automatic bit set_free(int s, int set_index);
    int t;
    for (int w = 0; w < 4; w++) begin
      t = occ[s][w * 256 + set_index];
      if (t >= 0 && klass(t, cycle + 1) != K_F) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drop_position(int t);
    int s;
    int p;
    s = trains[t].slice;
    p = trains[t].index;
    for (int i = 0; i < poslist[s][p].size(); i++) begin
      if (poslist[s][p][i] == t) begin
        poslist[s][p].delete(i);
        return;
      end
    end
  endfunction

  function automatic longint floor_div(longint a, longint b);
    if (a >= 0) return a / b;
    return -((-a + b - 1) / b);
  endfunction

  // each slice keeps its own live tick, which falls behind the others when its sweep drops ticks
  function automatic void check_arrival(int t, int tick);
    longint period;
    longint low;
    longint high;
    int diff;
    int s;
    s = trains[t].slice;
    if (!arrival_check_enable || tick_may_freeze || trains[t].epoch != epoch) return;
    period = hist_now(H_TICK);
    if (arr_ref_valid[s]) begin
      low = floor_div(trains[t].entry - arr_ref_result[s], period);
      high = -floor_div(-(trains[t].result_time - arr_ref_entry[s]), period);
      diff = int'((longint'(tick) - arr_ref_tick[s] - low) % TICK_MOD);
      if (diff < 0) diff += TICK_MOD;
      if (high - low < TICK_MOD && diff > high - low)
        fail($sformatf("slice %0d index %0d: arrival tick %0d, expected %0d to %0d ticks from tick %0d",
                       trains[t].slice, trains[t].index, tick, low, high, arr_ref_tick[s]));
    end
    arr_ref_valid[s] = 1'b1;
    arr_ref_entry[s] = trains[t].entry;
    arr_ref_result[s] = trains[t].result_time;
    arr_ref_tick[s] = tick;
  endfunction

  function automatic void process_notice(logic [63:0] word);
    int s;
    int index;
    int gen;
    int reason;
    bit first;
    bit last;
    int slot;
    int tick;
    int t;
    int allowed;
    longint period;
    int u;

    index = int'(word[9:0]);
    s = int'(word[NOTICE_SLICE_LSB +: 3]);
    if (notice_log_on) notice_log.push_back(s);
    gen = int'(word[NOTICE_GEN_LSB +: GEN_BITS]);
    reason = int'(word[NOTICE_REASON_LSB +: 2]);
    first = word[NOTICE_FIRST];
    last = word[NOTICE_LAST];
    slot = int'(word[NOTICE_SLOT_LSB +: 8]);
    tick = int'(word[NOTICE_TICK_LSB +: TICK_BITS]);
    if ((word >> (NOTICE_TICK_LSB + TICK_BITS)) != 0)
      fail($sformatf("notice %016h: bits 63:%0d not 0", word, NOTICE_TICK_LSB + TICK_BITS));
    if (reason == 3) fail($sformatf("notice %016h: reason 3", word));
    notice_by_reason[reason]++;

    if (trace) $display("TRACE cycle %0d notice %s slice %0d index %0d gen %0d slot %0d tick %0d", cycle,
                        reason_name(reason), s, index, gen, slot, tick);
    t = find_train(s, index, gen, 1'b0);
    if (t < 0) begin
      fail($sformatf("notice slice %0d index %0d generation %0d (%s) names no train in the table", s, index, gen,
                     reason_name(reason)));
      return;
    end
    // the buffer manager frees the buffers of the train that it knows by the notice's name
    u = owner.exists(owner_key(s, index, gen)) ? owner[owner_key(s, index, gen)] : -1;
    if (u >= 0 && u != t && trains[u].state == T_LIVE)
      fail({$sformatf("notice slice %0d index %0d generation %0d (%s) is for the train of handle %04h (entered ",
                      s, index, gen, reason_name(reason), trains[t].handle),
            $sformatf("cycle %0d), but the buffer manager has that name for the live train of handle %04h ",
                      trains[t].entry, trains[u].handle),
            $sformatf("(entered cycle %0d) and frees its buffers", trains[u].entry)});
    if (u == t) owner.delete(owner_key(s, index, gen));
    if (slot != trains[t].slot)
      fail($sformatf("notice slice %0d index %0d: source slot %0d, expected %0d", s, index, slot, trains[t].slot));
    if (first != trains[t].first || last != trains[t].last)
      fail($sformatf("notice slice %0d index %0d generation %0d: flags first %0d last %0d, expected %0d %0d", s,
                     index, gen, first, last, trains[t].first, trains[t].last));

    // reason against what the model expects
    if (trains[t].doomed) allowed = (1 << trains[t].expect_reason) | (trains[t].doom_timeout_ok ? 1 : 0);
    else if (trains[t].loose) allowed = trains[t].loose_mask & 7;
    else if (trains[t].removal) allowed = 1 << REASON_TIMEOUT;
    else allowed = 7;
    if (trains[t].loose) allowed |= trains[t].loose_mask & 7;
    if (((allowed >> reason) & 1) == 0)
      fail($sformatf("notice slice %0d index %0d generation %0d: reason %s, expected %s", s, index, gen,
                     reason_name(reason),
                     trains[t].doomed ? reason_name(trains[t].expect_reason) : "timeout"));
    if (reason != REASON_TIMEOUT && !trains[t].doomed && !trains[t].loose) trains[t].early = 1'b1;

    if (reason == REASON_TIMEOUT) begin
      period = hist_min(H_TICK, trains[t].entry, cycle);
      if (trace) $display("TRACE timeout of train created at %0d, least period %0d", trains[t].entry, period);
      if (cycle < trains[t].entry + longint'(WHEEL_SLOTS) * period)
        fail($sformatf("timeout notice slice %0d index %0d: %0d cycles after its descriptor, the least is %0d", s,
                       index, cycle - trains[t].entry, longint'(WHEEL_SLOTS) * period));
      for (int i = 0; i < qlist[s][trains[t].slot].size(); i++) begin
        u = qlist[s][trains[t].slot][i];
        if (u >= t) break;
        if (trains[u].state == T_LIVE && !trains[u].doomed && !trains[u].loose && !trains[u].removal) begin
          fail($sformatf("timeout notice slice %0d index %0d overtakes the older train at index %0d of slot %0d",
                         s, index, trains[u].index, trains[t].slot));
          break;
        end
      end
      check_arrival(t, tick);
    end

    trains[t].state = T_GONE;
    trains[t].notice_time = cycle;
    trains[t].notice_reason = reason;
    trains[t].notice_first = first;
    trains[t].notice_last = last;
    trains[t].notice_tick = tick;
    live_trains--;
    for (int i = 0; i < qlist[s][trains[t].slot].size(); i++) begin
      if (qlist[s][trains[t].slot][i] == t && trains[t].doomed) begin
        qlist[s][trains[t].slot].delete(i);
        break;
      end
    end

    if (reason == REASON_TIMEOUT && first) begin
      trains[t].icmp_expected = 1'b1;
      icmp_expected_total++;
      if (trains[t].icmp_seen && trains[t].icmp_tick != tick)
        fail($sformatf("ICMP request slice %0d index %0d: arrival tick %0d, notice says %0d", s, index,
                       trains[t].icmp_tick, tick));
    end else if (trains[t].icmp_seen) begin
      fail($sformatf("ICMP request for slice %0d index %0d, whose notice has reason %s and first flag %0d", s, index,
                     reason_name(reason), first));
    end
    if (!trains[t].icmp_expected || trains[t].icmp_seen) drop_position(t);
  endfunction

  function automatic void process_icmp(logic [95:0] word);
    int s;
    int index;
    int gen;
    int slot;
    int tick;
    int t;

    index = int'(word[ICMP_INDEX_LSB +: 10]);
    s = int'(word[ICMP_SLICE_LSB +: 3]);
    gen = int'(word[ICMP_GEN_LSB +: GEN_BITS]);
    slot = int'(word[ICMP_SLOT_LSB +: 8]);
    tick = int'(word[ICMP_TICK_LSB +: TICK_BITS]);
    if (word[7:0] != 8'd11 || word[15:8] != 8'd1)
      fail($sformatf("ICMP request type %0d code %0d", word[7:0], word[15:8]));
    if ((word >> (ICMP_TAG_LSB + TAG_BITS)) != 0)
      fail($sformatf("ICMP request: bits 95:%0d not 0", ICMP_TAG_LSB + TAG_BITS));
    if (((word & ~({96{1'b1}} << ICMP_TAG_LSB)) >> (ICMP_TICK_LSB + TICK_BITS)) != 0)
      fail($sformatf("ICMP request: bits %0d:%0d not 0", ICMP_TAG_LSB - 1, ICMP_TICK_LSB + TICK_BITS));
    if (trace) $display("TRACE cycle %0d icmp slice %0d index %0d gen %0d tick %0d", cycle, s, index, gen, tick);
    icmp_last[s] = cycle;
    icmp_last_tick[s] = tick;
    t = find_icmp_train(s, index, gen, slot, word[ICMP_TAG_LSB +: TAG_BITS], tick);
    if (t < 0) t = find_train(s, index, gen, 1'b1);
    if (t < 0) begin
      fail($sformatf("ICMP request slice %0d index %0d generation %0d names no train evicted by timeout", s, index,
                     gen));
      return;
    end
    if (slot != trains[t].slot)
      fail($sformatf("ICMP request slice %0d index %0d: source slot %0d, expected %0d", s, index, slot,
                     trains[t].slot));
    if (word[ICMP_TAG_LSB +: TAG_BITS] != trains[t].key[KEY_MSB:8])
      fail($sformatf("ICMP request slice %0d index %0d: tag %011h, expected %011h", s, index,
                     word[ICMP_TAG_LSB +: TAG_BITS], trains[t].key[KEY_MSB:8]));
    if (trains[t].state == T_GONE && trains[t].notice_tick != tick)
      fail($sformatf("ICMP request slice %0d index %0d: arrival tick %0d, notice says %0d", s, index, tick,
                     trains[t].notice_tick));
    trains[t].icmp_seen = 1'b1;
    trains[t].icmp_tick = tick;
    icmp_seen_total++;
    if (trains[t].state == T_GONE) drop_position(t);
  endfunction

  // ready patterns of the two output streams
  int evict_ready_pct = 100;
  bit evict_ready_low = 1'b0;
  int icmp_ready_pct = 100;
  bit icmp_ready_low = 1'b0;
  longint evict_low_since = 0;
  longint evict_high_since = 0;

  bit evict_hold = 1'b0;
  logic [63:0] evict_hold_data = '0;
  bit icmp_hold = 1'b0;
  logic [95:0] icmp_hold_data = '0;

  // monitor and parser, once a clk cycle
  always @(posedge clk) begin
    send_t item;
    pend_t entry_record;
    cycle = cycle + 1;
    if (cycle == epoch_bump_at) begin
      bump_epoch();
      epoch_bump_at = NEVER;
    end

    // the core domain is in reset from the sixth edge after rst_n falls to the sixth after it rises
    if (!rst_n) begin
      pin_low_edges++;
      pin_high_edges = 0;
    end else begin
      pin_high_edges++;
      pin_low_edges = 0;
    end
    if (in_reset) begin
      if (desc_credit) fail("desc_credit during rst_n");
      if (res_valid) fail("res_valid during rst_n");
      if (evict_valid) fail("evict_valid during rst_n");
      if (icmp_valid) fail("icmp_valid during rst_n");
    end
    if (!in_reset && pin_low_edges == RESET_EDGES) begin
      in_reset = 1'b1;
      reset_count++;
      if (trace) $display("TRACE cycle %0d core domain in reset", cycle);
      model_reset();
      evict_hold = 1'b0;
      icmp_hold = 1'b0;
      res_idle_known = 1'b0;
    end else if (in_reset && pin_high_edges == RESET_EDGES) begin
      in_reset = 1'b0;
      release_cycle = cycle;
      first_credit_pending = 1'b1;
      if (trace) $display("TRACE cycle %0d core domain out of reset", cycle);
    end

    // nothing is judged before the first reset has acted
    if (in_reset || reset_count == 0) begin
      desc_valid <= 1'b0;
    end else begin

      // valid/ready stability
      if (evict_hold && (!evict_valid || evict_data != evict_hold_data))
        fail($sformatf("evict_valid or evict_data changed before evict_ready (held %016h)", evict_hold_data));
      if (icmp_hold && (!icmp_valid || icmp_data != icmp_hold_data))
        fail("icmp_valid or icmp_data changed before icmp_ready");
      evict_hold = evict_valid && !evict_ready;
      evict_hold_data = evict_data;
      icmp_hold = icmp_valid && !icmp_ready;
      icmp_hold_data = icmp_data;

      // The result merger loads its word only with a grant, so res_data keeps the last result
      // while res_valid is low. Skipped while rst_n is low, since the leaves reset on their own edges.
      if (!rst_n) begin
        res_idle_known = 1'b0;
      end else begin
        if (res_idle_known && !res_valid && res_data !== res_idle_data)
          fail($sformatf("res_data changed from %012h to %012h with res_valid low", res_idle_data, res_data));
        res_idle_known = 1'b1;
        res_idle_data = res_data;
      end

      if (evict_valid && evict_ready) process_notice(evict_data);
      if (icmp_valid && icmp_ready) process_icmp(icmp_data);
      if (res_valid) process_result(res_data);

      if (desc_credit) begin
        credits++;
        credits_after_reset++;
        first_credit_pending = 1'b0;
        if (credits > TOP_CREDITS) fail($sformatf("parser holds %0d credits", credits));
      end
      if (first_credit_pending && cycle - release_cycle > 300) begin
        fail("no desc_credit within 300 cycles of the end of rst_n");
        first_credit_pending = 1'b0;
      end

      // parser
      desc_valid <= 1'b0;
      if (rst_n && !hold_sends && credits > 0 && send_q.size() > 0 && send_q[0].earliest <= cycle + 1) begin
        item = send_q.pop_front();
        credits--;
        entry_record.key = item.key;
        entry_record.source = item.source;
        entry_record.first = item.first;
        entry_record.last = item.last;
        entry_record.handle = handle_next;
        entry_record.slice = slice_of(item.source);
        entry_record.slot = slot_of(item.source);
        entry_record.entry = cycle + 1;
        entry_record.epoch = epoch;
        entry_record.seq = slice_seq[entry_record.slice];
        slice_seq[entry_record.slice]++;
        entry_record.tag = item.tag;
        pend[entry_record.slice].push_back(entry_record);
        desc_valid <= 1'b1;
        desc_data <= {handle_next, 14'($urandom_range(16383)), item.last, item.first, item.source, item.key};
        handle_next = handle_next + 16'd1;
        if (handle_next == 16'h0000) handle_next = 16'h0001;
        desc_sent++;
      end
    end

    // a sweep held up for most of a lap can stop the live tick
    if (evict_ready_low || $urandom_range(99) >= evict_ready_pct) begin
      evict_ready <= 1'b0;
      evict_high_since = cycle;
    end else begin
      evict_ready <= 1'b1;
      evict_low_since = cycle;
    end
    if (!tick_may_freeze &&
        cycle - evict_low_since > longint'(WHEEL_SLOTS - 4) * hist_min(H_TICK, evict_low_since, cycle)) begin
      tick_may_freeze = 1'b1;
      bump_epoch();
    end
    if (tick_may_freeze && cycle - evict_high_since > 8000) begin
      tick_may_freeze = 1'b0;
      bump_epoch();
    end
    icmp_ready <= !(icmp_ready_low || $urandom_range(99) >= icmp_ready_pct);
  end

  // register port checks
  bit cfg_ack_seen = 1'b0;
  bit cfg_in_reset = 1'b0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;

  always @(posedge clk_cfg) begin
    if (trace && (cfg_req || cfg_ack)) $display("TRACE cycle %0d cfg req %0d we %0d addr %04h ack %0d rdata %08h rst_cfg_n %0d", cycle, cfg_req,
                        cfg_we, cfg_addr, cfg_ack, cfg_rdata, rst_cfg_n);

    // the clk_cfg side is in reset from the third edge after rst_cfg_n falls to the third after it rises
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    if (cfg_in_reset && cfg_ack) fail("cfg_ack high during rst_cfg_n");
    if (!cfg_in_reset && cfg_low_edges == CFG_RESET_EDGES) cfg_in_reset = 1'b1;
    else if (cfg_in_reset && cfg_high_edges == CFG_RESET_EDGES) cfg_in_reset = 1'b0;

    // an acknowledge for a transfer that a reset abandoned may still arrive before the reset acts
    if (rst_cfg_n && cfg_high_edges > CFG_RESET_EDGES && cfg_ack && !cfg_ack_seen && !cfg_req)
      fail("cfg_ack rose without cfg_req");
    cfg_ack_seen = cfg_ack;
  end

  // workload generator
  bit gen_on = 1'b0;
  int gen_mode = 0;
  int gen_slices = 8'hff;
  int gen_slot_limit = 256;
  int gen_pool = 12;
  int gen_rate = 100;
  int gen_queue = 4;
  logic [31:0] source_pool [2048];
  logic [63:0] dg_key [16];
  logic [31:0] dg_source [16];
  int dg_frags [16];
  int dg_sent [16];
  bit dg_reverse [16];
  int dg_active = 0;
  int perm [256];
  int perm_pos = 256;
  int gen_mode_slice = 0;

  function automatic logic [63:0] random_key();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [31:0] gen_source();
    logic [31:0] source;
    int slice;
    source = source_pool[$urandom_range(2047)];
    if (((gen_slices >> slice_of(source)) & 1) == 0 || gen_slot_limit < 256) begin
      do slice = $urandom_range(7); while (((gen_slices >> slice) & 1) == 0);
      source = source_for(slice, $urandom_range(gen_slot_limit - 1), $urandom());
    end
    return source;
  endfunction

  function automatic void push_desc(logic [63:0] key, logic [31:0] source, bit first, bit last, int tag,
                                    longint earliest);
    send_t item;
    item.key = key;
    item.source = source;
    item.first = first;
    item.last = last;
    item.tag = tag;
    item.earliest = earliest;
    send_q.push_back(item);
  endfunction

  function automatic void gen_push();
    int i;
    int fragment;
    int slot;
    int swap;
    int held;
    if (gen_mode == 1) begin
      if (perm_pos >= 256) begin
        for (int j = 0; j < 256; j++) perm[j] = j;
        for (int j = 255; j > 0; j--) begin
          swap = $urandom_range(j);
          held = perm[j];
          perm[j] = perm[swap];
          perm[swap] = held;
        end
        perm_pos = 0;
      end
      slot = perm[perm_pos];
      perm_pos++;
      push_desc(random_key(), source_for(gen_mode_slice, slot, $urandom()), 1'b1, 1'($urandom_range(1)), 0, 0);
      return;
    end
    if (dg_active < gen_pool && (dg_active == 0 || $urandom_range(2) == 0)) begin
      dg_key[dg_active] = random_key();
      dg_source[dg_active] = gen_source();
      dg_frags[dg_active] = 2 + $urandom_range(2);
      dg_sent[dg_active] = 0;
      dg_reverse[dg_active] = ($urandom_range(3) == 0);
      dg_active++;
    end
    i = $urandom_range(dg_active - 1);
    fragment = dg_reverse[i] ? dg_frags[i] - 1 - dg_sent[i] : dg_sent[i];
    push_desc(dg_key[i], dg_source[i], fragment == 0, fragment == dg_frags[i] - 1, 0, 0);
    dg_sent[i]++;
    if (dg_sent[i] == dg_frags[i]) begin
      dg_active--;
      dg_key[i] = dg_key[dg_active];
      dg_source[i] = dg_source[dg_active];
      dg_frags[i] = dg_frags[dg_active];
      dg_sent[i] = dg_sent[dg_active];
      dg_reverse[i] = dg_reverse[dg_active];
    end
  endfunction

  always @(posedge clk) begin
    if (gen_on && rst_n && send_q.size() < gen_queue && $urandom_range(99) < gen_rate) gen_push();
  end

  // register host
  longint cfg_req_cycle = 0;
  longint cfg_ack_cycle = 0;

  // One four-phase transfer, abandoned by rst_cfg_n. Drive on the falling edge of clk_cfg and
  // sample on the rising edge, clear of the design's edge.
  task automatic cfg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    int count;
    done = 1'b0;
    read_data = '0;
    while (!rst_cfg_n) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_req_cycle = cycle;
    count = 0;
    do begin
      @(posedge clk_cfg);
      count++;
      if (!rst_cfg_n) begin
        @(negedge clk_cfg);
        cfg_req = 1'b0;
        return;
      end
    end while (!cfg_ack && count < 500);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for %s of address %04h", write ? "write" : "read", address));
      @(negedge clk_cfg);
      cfg_req = 1'b0;
      return;
    end
    cfg_ack_cycle = cycle;
    read_data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    count = 0;
    do begin
      @(posedge clk_cfg);
      count++;
      if (!rst_cfg_n) return;
    end while (cfg_ack && count < 500);
    if (cfg_ack) fail($sformatf("cfg_ack stays high after the request for address %04h", address));
    done = 1'b1;
  endtask

  function automatic int hist_of(logic [15:0] address);
    case (address & 16'hfffc)
      A_QUOTA: return H_QUOTA;
      A_FULL_LIMIT: return H_FULL;
      A_TICK_PERIOD: return H_TICK;
      A_CONTROL: return H_ENABLE;
      default: return -1;
    endcase
  endfunction

  function automatic longint effective(int which, logic [31:0] data);
    case (which)
      H_QUOTA: return count_limit(data);
      H_FULL: return count_limit(data);
      H_TICK: return period_limit(data);
      default: return longint'(data[0]);
    endcase
  endfunction

  // one register transfer at a time, run by its own process to keep the build small
  bit reg_go = 1'b0;
  bit reg_cmd_write = 1'b0;
  logic [15:0] reg_cmd_address = '0;
  logic [31:0] reg_cmd_data = '0;
  logic [31:0] reg_cmd_result = '0;
  bit reg_cmd_done = 1'b0;

  initial begin
    forever begin
      wait (reg_go);
      cfg_transfer(reg_cmd_write, reg_cmd_address, reg_cmd_data, reg_cmd_result, reg_cmd_done);
      reg_go = 1'b0;
    end
  end

  task automatic reg_start(input bit write, input logic [15:0] address, input logic [31:0] data);
    wait (!reg_go);
    reg_cmd_write = write;
    reg_cmd_address = address;
    reg_cmd_data = data;
    reg_go = 1'b1;
  endtask

  task automatic reg_finish(output logic [31:0] read_data, output bit done);
    wait (!reg_go);
    read_data = reg_cmd_result;
    done = reg_cmd_done;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    reg_start(write, address, data);
    reg_finish(read_data, done);
  endtask

  // a write can be started and finished apart, with other steps in between
  int write_which = -1;
  int write_resets = 0;
  int write_at = 0;
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;

  task automatic reg_write_start(input logic [15:0] address, input logic [31:0] data);
    write_which = hist_of(address);
    write_resets = reset_count;
    write_address = address;
    write_data = data;
    if (write_which >= 0) begin
      hist[write_which].push_back('{cycle, NEVER, effective(write_which, data)});
      write_at = hist[write_which].size() - 1;
      if (write_which == H_TICK || write_which == H_ENABLE) bump_epoch();
    end
    reg_start(1'b1, address, data);
  endtask

  task automatic reg_write_finish();
    logic [31:0] read_data;
    bit done;
    reg_finish(read_data, done);
    if (!done) fail($sformatf("write of %08h to %04h not completed", write_data, write_address));
    if (write_which >= 0 && write_resets == reset_count) begin
      hist[write_which][write_at].settle_cycle = cfg_ack_cycle + 16;
      if (write_which == H_TICK || write_which == H_ENABLE) epoch_bump_at = cfg_ack_cycle + 17;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    reg_write_start(address, data);
    reg_write_finish();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'h0, data, done);
    if (!done) fail($sformatf("read of %04h not completed", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data,
                                          expected));
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet_body(longint limit, string what);
    longint start;
    start = cycle;
    while ((send_q.size() != 0 || pend_total() != 0) && cycle - start < limit) @(posedge clk);
    if (send_q.size() != 0 || pend_total() != 0)
      fail($sformatf("%s: %0d descriptors unsent and %0d without result after %0d cycles", what, send_q.size(),
                     pend_total(), limit));
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_credits_body(string what);
    longint start;
    start = cycle;
    while (credits_after_reset < TOP_CREDITS && cycle - start < 600) @(posedge clk);
    if (credits_after_reset < TOP_CREDITS)
      fail($sformatf("%s: %0d credits after rst_n, expected %0d", what, credits_after_reset, TOP_CREDITS));
    repeat (8) @(posedge clk);
    if (credits_after_reset != TOP_CREDITS)
      fail($sformatf("%s: %0d credits after rst_n, expected %0d", what, credits_after_reset, TOP_CREDITS));
  endtask

  task automatic wait_status_body(string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(A_STATUS, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 40);
    if (data !== 32'h1) fail($sformatf("%s: STATUS reads %08h after the credits", what, data));
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
  endtask

  task automatic cfg_reset(int length);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (length) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // Resets that overlap another step run in their own processes, because Verilator 5.046 fails
  // to build fork blocks under --output-split-cfuncs.
  bit core_job_go = 1'b0;
  int core_job_delay = 0;
  int core_job_length = 16;
  bit cfg_job_go = 1'b0;
  int cfg_job_delay = 0;
  int cfg_job_length = 4;
  bit cfg_job_now = 1'b0;

  initial begin
    forever begin
      wait (core_job_go);
      repeat (core_job_delay) @(posedge clk_cfg);
      core_reset(core_job_length);
      core_job_go = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (cfg_job_go);
      repeat (cfg_job_delay) @(posedge clk_cfg);
      if (cfg_job_now) begin
        rst_cfg_n = 1'b0;
        repeat (cfg_job_length) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end else begin
        cfg_reset(cfg_job_length);
      end
      cfg_job_go = 1'b0;
    end
  end

  task automatic core_reset_start(int delay, int length);
    wait (!core_job_go);
    core_job_delay = delay;
    core_job_length = length;
    core_job_go = 1'b1;
  endtask

  task automatic cfg_reset_start(int delay, int length, bit now);
    wait (!cfg_job_go);
    cfg_job_delay = delay;
    cfg_job_length = length;
    cfg_job_now = now;
    cfg_job_go = 1'b1;
  endtask

  task automatic resets_finish();
    wait (!core_job_go && !cfg_job_go);
  endtask

  task automatic boot_body(string what);
    gen_on = 1'b0;
    send_q.delete();
    cfg_req = 1'b0;
    cfg_reset_start(0, 8, 1'b0);
    core_reset(40);
    resets_finish();
    wait_credits_body(what);
    wait_status_body(what);
  endtask

  task automatic set_ready(int evict_pct, int icmp_pct);
    evict_ready_pct = evict_pct;
    icmp_ready_pct = icmp_pct;
    evict_ready_low = 1'b0;
    icmp_ready_low = 1'b0;
  endtask

  // counters against the model, with nothing in flight
  task automatic check_counters_body(string what);
    logic [31:0] data;
    reg_expect(A_DESC_COUNT, 32'(desc_sent), {what, " DESC_COUNT"});
    reg_expect(A_CREATE_COUNT, 32'(res_by_code[CREATED]), {what, " CREATE_COUNT"});
    reg_expect(A_UPDATE_COUNT, 32'(res_by_code[UPDATED]), {what, " UPDATE_COUNT"});
    reg_expect(A_REFUSE_SET_COUNT, 32'(res_by_code[REFUSED_SET_FULL]), {what, " REFUSE_SET_COUNT"});
    reg_expect(A_REFUSE_QUOTA_COUNT, 32'(res_by_code[REFUSED_QUOTA]), {what, " REFUSE_QUOTA_COUNT"});
    reg_expect(A_EVICT_TIMEOUT_COUNT, 32'(notice_by_reason[REASON_TIMEOUT]), {what, " EVICT_TIMEOUT_COUNT"});
    reg_expect(A_EVICT_QUOTA_COUNT, 32'(notice_by_reason[REASON_QUOTA]), {what, " EVICT_QUOTA_COUNT"});
    reg_expect(A_EVICT_FULL_COUNT, 32'(notice_by_reason[REASON_FULL]), {what, " EVICT_FULL_COUNT"});
    reg_expect(A_ICMP_COUNT, 32'(icmp_seen_total), {what, " ICMP_COUNT"});
  endtask

  // every train has left, every ICMP request is sent or counted as dropped
  task automatic drain_body(string what);
    longint start;
    logic [31:0] drops;
    int listed;
    gen_on = 1'b0;
    wait_quiet_body(6000, what);
    set_ready(100, 100);
    if (hist_now(H_ENABLE) != 1) reg_write(A_CONTROL, 32'h1);
    if (hist_now(H_TICK) != 16) reg_write(A_TICK_PERIOD, 32'd16);
    start = cycle;
    while (live_trains > 0 && cycle - start < 12000) @(posedge clk);
    repeat (100) @(posedge clk);
    listed = 0;
    for (int t = train_base; t < train_count; t++) begin
      if (trains[t].state == T_LIVE) begin
        if (listed < 4)
          fail($sformatf("%s: slice %0d index %0d generation %0d never left (created at cycle %0d)", what,
                         trains[t].slice, trains[t].index, trains[t].gen, trains[t].entry));
        listed++;
      end
      if (trains[t].state == T_GONE && trains[t].early) begin
        fail($sformatf("%s: %s notice of slice %0d index %0d has no descriptor that caused it", what,
                       reason_name(trains[t].notice_reason), trains[t].slice, trains[t].index));
        trains[t].early = 1'b0;
      end
    end
    if (listed > 0) fail($sformatf("%s: %0d trains never left", what, listed));
    if (credits != TOP_CREDITS) fail($sformatf("%s: parser holds %0d credits when idle", what, credits));
    reg_read(A_ICMP_DROP_COUNT, drops);
    if (longint'(drops) + icmp_seen_total != icmp_expected_total)
      fail($sformatf("%s: %0d ICMP requests and %0d drops for %0d timeout evictions with the first flag", what,
                     icmp_seen_total, drops, icmp_expected_total));
    check_counters_body(what);
  endtask

  function automatic int new_tag();
    tag_next++;
    return tag_next;
  endfunction

  function automatic int send_tagged(logic [63:0] key, logic [31:0] source, bit first, bit last);
    int tag;
    tag = new_tag();
    push_desc(key, source, first, last, tag, 0);
    return tag;
  endfunction

  function automatic void expect_result(int tag, int code, string what);
    if (!tag_code.exists(tag)) begin
      fail($sformatf("%s: no result", what));
      return;
    end
    if (tag_code[tag] != code)
      fail($sformatf("%s: result %s, expected %s", what, code_name(tag_code[tag]), code_name(code)));
  endfunction

  function automatic int train_of(int tag);
    if (!tag_train.exists(tag)) return -1;
    return tag_train[tag];
  endfunction

  function automatic void expect_notice(int tag, int reason, string what);
    int t;
    t = train_of(tag);
    if (t < 0) begin
      fail($sformatf("%s: no train", what));
      return;
    end
    if (trains[t].state != T_GONE) fail($sformatf("%s: no notice", what));
    else if (trains[t].notice_reason != reason)
      fail($sformatf("%s: notice reason %s, expected %s", what, reason_name(trains[t].notice_reason),
                     reason_name(reason)));
  endfunction

  function automatic void expect_live(int tag, string what);
    int t;
    t = train_of(tag);
    if (t < 0) fail($sformatf("%s: no train", what));
    else if (trains[t].state != T_LIVE) fail($sformatf("%s: left with reason %s", what,
                                                    reason_name(trains[t].notice_reason)));
  endfunction

  function automatic int slice_trains(int s);
    int count;
    count = 0;
    for (int t = train_base; t < train_count; t++)
      if (trains[t].slice == s && trains[t].state == T_LIVE) count++;
    return count;
  endfunction

  // shared steps of the directed cases
  task automatic send_wait(input logic [63:0] key, input logic [31:0] source, input bit first, input bit last,
                           output int tag);
    tag = send_tagged(key, source, first, last);
    wait_quiet(400, "single descriptor");
  endtask

  function automatic void expect_place(int tag, int way, int set, int gen, string what);
    if (!tag_code.exists(tag)) return;
    if (tag_index[tag] != way * 256 + set || tag_gen[tag] != gen)
      fail($sformatf("%s: index %0d generation %0d, expected way %0d set %0d generation %0d", what, tag_index[tag],
                     tag_gen[tag], way, set, gen));
  endfunction

  task automatic wait_left_body(longint limit, string what);
    longint start;
    start = cycle;
    while (live_trains > 0 && cycle - start < limit) @(posedge clk);
    if (live_trains > 0) fail($sformatf("%s: %0d trains still in the table after %0d cycles", what, live_trains,
                                        limit));
    repeat (50) @(posedge clk);
  endtask

  // throughput phases, figures from the result stream
  task automatic test_workload();
    longint count_start;
    longint top_figure;
    longint accepted_start;
    longint slice_figure;
    longint worst_figure;
    longint creates_start;
    longint evictions_start;
    longint creates;
    longint evictions;
    localparam longint WINDOW = 3000;
    watchdog_limit = 80000;
    boot("workload");

    // every victim must still be in the table when its slot comes round again
    case_begin("workload_create_evict");
    reg_write(A_TICK_PERIOD, 32'd256);
    reg_write(A_QUOTA, 32'd1);
    wait_cycles(20);
    gen_mode = 1;
    gen_mode_slice = 6;
    perm_pos = 256;
    gen_on = 1'b1;
    wait_cycles(1000);
    count_start = results_total;
    creates_start = res_by_code[CREATED];
    evictions_start = notice_by_reason[REASON_QUOTA];
    wait_cycles(int'(WINDOW));
    worst_figure = (results_total - count_start) * 1000 / WINDOW;
    creates = res_by_code[CREATED] - creates_start;
    evictions = notice_by_reason[REASON_QUOTA] - evictions_start;
    gen_on = 1'b0;
    wait_quiet(2000, "create and evict phase");
    if (worst_figure == 0) fail("no results in the measuring window");
    note($sformatf("create and evict window: %0d results, %0d creates, %0d quota evictions", results_total - count_start,
                   creates, evictions));
    if (creates * 100 < (results_total - count_start) * 80 || evictions * 100 < creates * 90)
      fail($sformatf("%0d results, %0d creates and %0d quota evictions in the window; the phase is not create and evict",
                     results_total - count_start, creates, evictions));
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_TICK_PERIOD, 32'd32);
    wait_cycles(20);
    case_end();

    // The top's figure counts descriptors that the top accepts, one a cycle at most. Results leave
    // at most one a cycle too, so a cycle in which no slice has one ready is lost at the output for
    // good; the result count is printed beside it.
    case_begin("workload_all_slices");
    gen_mode = 0;
    gen_slices = 8'hff;
    gen_on = 1'b1;
    wait_cycles(400);
    count_start = results_total;
    accepted_start = desc_sent;
    wait_cycles(int'(WINDOW));
    top_figure = (desc_sent - accepted_start) * 1000 / WINDOW;
    if (top_figure == 0) fail("no descriptors accepted in the measuring window");
    note($sformatf("all-slice window: %0d descriptors accepted, %0d results", desc_sent - accepted_start,
                   results_total - count_start));
    case_end();

    case_begin("workload_one_slice");
    gen_slices = 8'h02;
    wait_cycles(400);
    count_start = results_total;
    wait_cycles(int'(WINDOW));
    slice_figure = (results_total - count_start) * 1000 / WINDOW;
    if (slice_figure == 0) fail("no results in the measuring window");
    gen_on = 1'b0;
    drain("workload");
    if (notice_by_reason[REASON_TIMEOUT] < 1000)
      fail($sformatf("only %0d timeout evictions", notice_by_reason[REASON_TIMEOUT]));
    note($sformatf("%0d results, %0d set-full refusals, %0d ICMP requests, %0d unchecked, %0d ambiguous victims",
                   results_total, res_by_code[REFUSED_SET_FULL], icmp_seen_total, unchecked_results,
                   ambiguous_victims));
    case_end();

    $display("FIGURE top_desc_permille %0d", top_figure);
    $display("FIGURE slice_insert_permille %0d", slice_figure);
    $display("FIGURE slice_insert_worst_permille %0d", worst_figure);
  endtask

  // isolated inserts, create and update, to each slice
  task automatic test_latency();
    logic [63:0] key;
    logic [31:0] source;
    int tag;
    int worst;
    int lat_create;
    watchdog_limit = 40000;
    boot("latency");
    case_begin("insert_latency");
    worst = 0;
    for (int s = 0; s < 8; s++) begin
      key = random_key();
      source = source_for(s, $urandom_range(255), $urandom());
      send_wait(key, source, 1'b1, 1'b0, tag);
      expect_result(tag, CREATED, $sformatf("slice %0d create", s));
      lat_create = latency_last;
      if (latency_last > worst) worst = latency_last;
      wait_cycles(20);
      send_wait(key, source, 1'b0, 1'b1, tag);
      expect_result(tag, UPDATED, $sformatf("slice %0d update", s));
      if (latency_last > worst) worst = latency_last;
      note($sformatf("slice %0d latency %0d cycles create, %0d update", s, lat_create, latency_last));
      wait_cycles(20);
    end
    if (worst > 12) fail($sformatf("insert latency %0d cycles, the bound is 12", worst));
    drain("latency");
    case_end();
    $display("FIGURE insert_latency_cycles %0d", worst);
  endtask

  // findings on stale state, full sets, tags and shared slots
  task automatic test_hazards();
    logic [63:0] keys [8];
    logic [63:0] key;
    logic [63:0] key_b;
    logic [31:0] source;
    logic [31:0] source_b;
    int tags [8];
    int tag;
    int first_tag [$];
    int t;
    int joined;
    watchdog_limit = 200000;
    boot("hazards");

    case_begin("same_set_back_to_back");
    source = source_for(0, 10, $urandom());
    for (int i = 0; i < 5; i++) begin
      keys[i] = key_for_sets(77, 77, 77, 77, 8'(i * 37 + 1), 24'($urandom()));
      tags[i] = send_tagged(keys[i], source, 1'b1, 1'b0);
    end
    wait_quiet(400, "same set");
    for (int i = 0; i < 4; i++) begin
      expect_result(tags[i], CREATED, $sformatf("key %0d of one set", i));
      expect_place(tags[i], i, 77, 1, $sformatf("key %0d of one set", i));
    end
    expect_result(tags[4], REFUSED_SET_FULL, "fifth key of one set");
    for (int i = 0; i < 4; i++) tags[i] = send_tagged(keys[i], source, 1'b0, 1'b1);
    wait_quiet(400, "same set updates");
    for (int i = 0; i < 4; i++) begin
      expect_result(tags[i], UPDATED, $sformatf("update of key %0d", i));
      expect_place(tags[i], i, 77, 1, $sformatf("update of key %0d", i));
    end
    key = key_for_sets(5, 6, 7, 8, 8'h11, 24'($urandom()));
    key_b = key_for_sets(5, 9, 10, 11, 8'h22, 24'($urandom()));
    tags[0] = send_tagged(key, source, 1'b1, 1'b0);
    tags[1] = send_tagged(key_b, source, 1'b1, 1'b0);
    tags[2] = send_tagged(key_b, source, 1'b0, 1'b1);
    tags[3] = send_tagged(key, source, 1'b0, 1'b1);
    wait_quiet(400, "overlapping sets");
    expect_place(tags[0], 0, 5, 1, "first of two keys sharing the way 0 set");
    expect_place(tags[1], 1, 9, 1, "second of two keys sharing the way 0 set");
    expect_result(tags[2], UPDATED, "second key again");
    expect_result(tags[3], UPDATED, "first key again");
    case_end();

    case_begin("same_source_at_quota_twice");
    reg_write(A_QUOTA, 32'd4);
    wait_cycles(20);
    source = source_for(1, 33, $urandom());
    for (int i = 0; i < 4; i++) send_wait(random_key(), source, 1'b1, 1'b0, tags[i]);
    tags[4] = send_tagged(random_key(), source, 1'b1, 1'b0);
    tags[5] = send_tagged(random_key(), source, 1'b1, 1'b0);
    wait_quiet(400, "two creates at quota");
    wait_cycles(60);
    expect_result(tags[4], CREATED, "first create at quota");
    expect_result(tags[5], CREATED, "second create at quota");
    expect_notice(tags[0], REASON_QUOTA, "oldest train");
    expect_notice(tags[1], REASON_QUOTA, "next oldest train");
    expect_live(tags[2], "third train");
    expect_live(tags[3], "fourth train");
    tags[6] = send_tagged(random_key(), source, 1'b1, 1'b0);
    tags[7] = send_tagged(random_key(), source, 1'b1, 1'b0);
    wait_quiet(400, "two more creates at quota");
    wait_cycles(60);
    expect_notice(tags[2], REASON_QUOTA, "third train");
    expect_notice(tags[3], REASON_QUOTA, "fourth train");
    expect_live(tags[4], "fifth train");
    reg_write(A_QUOTA, 32'd32);
    wait_cycles(20);
    case_end();

    case_begin("three_fragments_sweep_slot");
    reg_write(A_TICK_PERIOD, 32'd16);
    wait_cycles(20);
    first_tag.delete();
    for (int c = 0; c < 2600; c++) begin
      if (c % 6 == 0 && send_q.size() < 6)
        push_desc(random_key(), source_for(2, $urandom_range(255), $urandom()), 1'($urandom_range(1)), 1'b0, 0, 0);
      if (c >= 1100 && c % 20 == 0) begin
        key = random_key();
        source_b = source_for(2, $urandom_range(255), $urandom());
        first_tag.push_back(send_tagged(key, source_b, 1'b1, 1'b0));
        void'(send_tagged(key, source_b, 1'b0, 1'b0));
        void'(send_tagged(key, source_b, 1'b0, 1'b1));
      end
      @(posedge clk);
    end
    wait_quiet(2000, "fragment triples");
    foreach (first_tag[i]) begin
      tag = first_tag[i];
      if (tag_code.exists(tag) && tag_code[tag] == CREATED) begin
        expect_result(tag + 1, UPDATED, "second fragment");
        expect_result(tag + 2, UPDATED, "third fragment");
        if (tag_code.exists(tag + 2) && (tag_index[tag + 2] != tag_index[tag] || tag_gen[tag + 2] != tag_gen[tag]))
          fail("third fragment names another train");
      end
    end
    drain("three fragments");
    case_end();

    case_begin("full_set_refusal");
    reg_write(A_TICK_PERIOD, 32'd4096);
    wait_cycles(20);
    source = source_for(3, 90, $urandom());
    for (int i = 0; i < 4; i++) begin
      keys[i] = key_for_sets(200, 201, 202, 203, 8'(i * 11 + 5), 24'($urandom()));
      send_wait(keys[i], source, 1'b1, 1'b0, tags[i]);
      expect_place(tags[i], i, 200 + i, 1, $sformatf("key %0d of the full set", i));
    end
    t = int'(notice_by_reason[0] + notice_by_reason[1] + notice_by_reason[2]);
    send_wait(key_for_sets(200, 201, 202, 203, 8'h99, 24'($urandom())), source, 1'b1, 1'b0, tag);
    expect_result(tag, REFUSED_SET_FULL, "fifth key");
    wait_cycles(100);
    if (notice_by_reason[0] + notice_by_reason[1] + notice_by_reason[2] != t) fail("a notice for a refused create");
    send_wait(keys[0], source, 1'b0, 1'b1, tag);
    expect_result(tag, UPDATED, "update in the full set");
    send_wait(key_for_sets(200, 50, 202, 203, 8'h3c, 24'($urandom())), source, 1'b1, 1'b0, tag);
    expect_result(tag, CREATED, "key with a free way 1 set");
    expect_place(tag, 1, 50, 1, "key with a free way 1 set");
    send_wait(key_for_sets(200, 201, 202, 99, 8'h5d, 24'($urandom())), source, 1'b1, 1'b0, tag);
    expect_place(tag, 3, 99, 1, "key with a free way 3 set");
    case_end();

    case_begin("shared_set_and_tag_bits");
    source = source_for(3, 91, $urandom());
    key = random_key();
    send_wait(key, source, 1'b1, 1'b0, tags[0]);
    send_wait(key ^ (64'h1 << 63) ^ (64'h1 << (KEY_MSB + 1)), source, 1'b0, 1'b1, tags[1]);
    expect_result(tags[1], UPDATED, "key differing only above the tag");
    if (tag_code.exists(tags[1]) && tag_index[tags[1]] != tag_index[tags[0]]) fail("false merge names another train");
    send_wait(key ^ (64'h1 << KEY_MSB), source, 1'b1, 1'b0, tags[2]);
    expect_result(tags[2], CREATED, "key differing in the top tag bit");
    send_wait(key ^ (64'h1 << 40), source, 1'b1, 1'b0, tags[3]);
    expect_result(tags[3], CREATED, "key differing in bit 40");
    send_wait(key ^ (64'h1 << 8), source, 1'b1, 1'b0, tags[4]);
    expect_result(tags[4], CREATED, "key differing in bit 8");
    case_end();

    // a fragment right behind the create that evicts its train may join it only ahead of the notice
    case_begin("fragment_behind_eviction");
    joined = 0;
    reg_write(A_QUOTA, 32'd1);
    wait_cycles(20);
    for (int round = 0; round < 8; round++) begin
      source = source_for(round, 140 + round, $urandom());
      key = random_key();
      send_wait(key, source, 1'b1, 1'b0, tags[0]);
      key_b = (round % 2 == 0) ? random_key() : key_for_sets(set_of(key, 0), set_of(key, 1), set_of(key, 2),
                                                             set_of(key, 3), 8'($urandom()), 24'($urandom()));
      tags[1] = send_tagged(key_b, source, 1'b1, 1'b0);
      tags[2] = send_tagged(key, source, 1'b0, 1'b1);
      tags[3] = send_tagged(key, source, 1'b0, 1'b1);
      wait_quiet(400, "fragment behind eviction");
      wait_cycles(40);
      expect_result(tags[1], CREATED, "create that evicts the train");
      expect_notice(tags[0], REASON_QUOTA, "train evicted by the create");
      t = train_of(tags[0]);
      if (tag_code.exists(tags[2]) && tag_code[tags[2]] == UPDATED) begin
        joined++;
        if (t >= 0 && trains[t].notice_time <= tag_time[tags[2]])
          fail("fragment joined the evicted train after its notice");
      end else begin
        expect_result(tags[2], CREATED, "fragment behind the eviction");
        expect_result(tags[3], UPDATED, "next fragment");
        expect_notice(tags[1], REASON_QUOTA, "train evicted by the fragment");
      end
    end
    note($sformatf("%0d of 8 fragments joined the train that was being evicted", joined));
    reg_write(A_QUOTA, 32'd32);
    drain("fragment behind eviction");
    case_end();

    case_begin("two_sources_one_slot");
    reg_write(A_QUOTA, 32'd2);
    wait_cycles(20);
    source = source_for(4, 77, $urandom());
    source_b = source ^ 32'h0010_0000;
    send_wait(random_key(), source, 1'b1, 1'b0, tags[0]);
    send_wait(random_key(), source, 1'b1, 1'b0, tags[1]);
    send_wait(random_key(), source_b, 1'b1, 1'b0, tags[2]);
    wait_cycles(40);
    expect_result(tags[2], CREATED, "create of the second source");
    expect_notice(tags[0], REASON_QUOTA, "oldest train of the first source");
    send_wait(random_key(), source_b, 1'b1, 1'b0, tags[3]);
    wait_cycles(40);
    expect_notice(tags[1], REASON_QUOTA, "second train of the first source");
    send_wait(random_key(), source, 1'b1, 1'b0, tags[4]);
    wait_cycles(40);
    expect_notice(tags[2], REASON_QUOTA, "oldest train of the second source");
    send_wait(random_key(), source_for(4, 78, $urandom()), 1'b1, 1'b0, tags[5]);
    wait_cycles(40);
    expect_live(tags[3], "train of the second source");
    expect_live(tags[4], "train of the first source");
    reg_write(A_QUOTA, 32'd32);
    drain("hazards");
    case_end();

    case_begin("same_set_every_slice");
    for (int s = 1; s < 8; s++) begin
      source = source_for(s, 20 + s, $urandom());
      for (int i = 0; i < 4; i++) begin
        keys[i] = key_for_sets(140 + s, 140 + s, 140 + s, 140 + s, 8'($urandom()), 24'($urandom()));
        tags[i] = send_tagged(keys[i], source, 1'b1, 1'b0);
      end
      wait_quiet(400, "same set in one slice");
      for (int i = 0; i < 4; i++) tags[4 + i] = send_tagged(keys[i], source, 1'b0, 1'b1);
      wait_quiet(400, "same set updates in one slice");
      for (int i = 0; i < 4; i++) begin
        expect_result(tags[i], CREATED, $sformatf("slice %0d key %0d of one set", s, i));
        expect_result(tags[4 + i], UPDATED, $sformatf("slice %0d update of key %0d", s, i));
        if (tag_code.exists(tags[i])) begin
          expect_place(tags[i], i, 140 + s, tag_gen[tags[i]], $sformatf("slice %0d key %0d of one set", s, i));
          expect_place(tags[4 + i], i, 140 + s, tag_gen[tags[i]], $sformatf("slice %0d update of key %0d", s, i));
        end
      end
    end
    drain("same set every slice");
    case_end();

    // Slice 0 on a few set numbers that every way shares, with the sweep busy, so that posted
    // writes, removals and list jobs meet on the same positions.
    case_begin("shared_sets_storm");
    reg_write(A_TICK_PERIOD, 32'd16);
    wait_cycles(20);
    begin
      logic [63:0] pool_key [24];
      logic [31:0] pool_source [4];
      int sets [4];
      int pick;
      for (int i = 0; i < 4; i++) pool_source[i] = source_for(0, 90 + i, $urandom());
      for (int i = 0; i < 24; i++) begin
        for (int w = 0; w < 4; w++) sets[w] = 30 + $urandom_range(3);
        pool_key[i] = key_for_sets(sets[0], sets[1], sets[2], sets[3], 8'($urandom()), 24'($urandom()));
      end

      // Timeouts and set conflicts at full rate, then quota and full-limit evictions at one
      // descriptor in eight cycles. Case shared_sets_storm_fast repeats the second phase at one in two.
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1) begin
          reg_write(A_QUOTA, 32'd2);
          reg_write(A_FULL_LIMIT, 32'd12);
          wait_cycles(20);
        end
        for (int c = 0; c < 2400; c++) begin
          if (phase == 0 ? send_q.size() < 8 : (c % 8 == 0 && send_q.size() < 2)) begin
            pick = $urandom_range(23);
            push_desc(pool_key[pick], pool_source[pick % 4], 1'($urandom_range(1)), 1'($urandom_range(3) == 0), 0, 0);
          end
          @(posedge clk);
        end
      end
    end
    wait_quiet(4000, "shared sets storm");

    // quota and full limit set so that trains reach them about when they time out, so that the
    // sweep and the evictions go for the same trains
    reg_write(A_QUOTA, 32'd16);
    reg_write(A_FULL_LIMIT, 32'd60);
    wait_cycles(20);
    for (int c = 0; c < 4000; c++) begin
      if (c % 8 == 0 && send_q.size() < 2)
        push_desc(random_key(), source_for(0, 100 + $urandom_range(3), $urandom()), 1'b1, 1'($urandom_range(1)), 0, 0);
      @(posedge clk);
    end
    wait_quiet(4000, "sweep against evictions");
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    drain("shared sets storm");
    case_end();

    // Creates of two or three source slots at full rate, each slot at its quota, so that the list
    // unit holds named evictions of different slots while lookups of the same slots pass.
    case_begin("quota_evictions_interleaved");
    reg_write(A_TICK_PERIOD, 32'd4096);
    begin
      int round_quota [4] = '{1, 1, 2, 1};
      int round_slots [4] = '{2, 3, 2, 2};
      logic [31:0] round_source [3];
      int round_tags [$];
      int evictions_before;
      int slot_pick;
      foreach (round_quota[round]) begin
        reg_write(A_QUOTA, 32'(round_quota[round]));
        wait_cycles(20);
        for (int i = 0; i < round_slots[round]; i++) begin
          round_source[i] = source_for(5, 160 + 4 * round + i, $urandom());
          for (int k = 0; k < round_quota[round]; k++) send_wait(random_key(), round_source[i], 1'b1, 1'b0, tag);
        end
        evictions_before = int'(notice_by_reason[REASON_QUOTA]);
        round_tags.delete();
        for (int i = 0; i < 90; i++) begin
          slot_pick = (round == 3) ? (i / 2) % 2 : i % round_slots[round];
          round_tags.push_back(send_tagged(random_key(), round_source[slot_pick], 1'b1, 1'b0));
        end
        wait_quiet(2000, "interleaved quota evictions");
        wait_cycles(60);
        foreach (round_tags[i]) expect_result(round_tags[i], CREATED, $sformatf("round %0d create %0d", round, i));
        if (int'(notice_by_reason[REASON_QUOTA]) - evictions_before != 90)
          fail($sformatf("round %0d: %0d quota notices for 90 creates at the quota", round,
                         int'(notice_by_reason[REASON_QUOTA]) - evictions_before));
      end
    end
    reg_write(A_QUOTA, 32'd32);
    drain("interleaved quota evictions");
    case_end();

    // Middle fragments of a train, which change no flag and write nothing, run back to back
    // while the train is evicted for quota, so its removal follows one of them by one cycle. The
    // notice must carry the train's own flags, which differ from those of every other write.
    // Trains in the lower ways of the set put the train in each way in turn. The random keys of
    // earlier rounds stay in the table, so each round takes the first set from 120 + round on
    // that is free in all four ways.
    case_begin("fragments_ahead_of_removal");
    reg_write(A_TICK_PERIOD, 32'd4096);
    reg_write(A_QUOTA, 32'd1);
    wait_cycles(20);
    for (int round = 0; round < 16; round++) begin
      int round_set;
      round_set = 120 + round;
      while (round_set < 256 && !set_free(4, round_set)) round_set++;
      if (round_set == 256) begin
        fail($sformatf("round %0d: no set of slice 4 free in every way", round));
        break;
      end
      source = source_for(4, 180 + round, $urandom());
      for (int way = 0; way < round % 4; way++)
        send_wait(key_for_sets(round_set, round_set, round_set, round_set, 8'($urandom()), 24'($urandom())),
                  source_for(4, 200 + 3 * round + way, $urandom()), 1'b0, 1'b0, tag);
      key = key_for_sets(round_set, round_set, round_set, round_set, 8'($urandom()), 24'($urandom()));
      send_wait(key, source, 1'b1, 1'b0, tags[0]);
      if (tag_code.exists(tags[0]) && tag_index[tags[0]] != (round % 4) * 256 + round_set)
        fail($sformatf("round %0d: train at index %0d, expected way %0d of set %0d", round, tag_index[tags[0]],
                       round % 4, round_set));
      for (int gap = 0; gap < round % 4; gap++) void'(send_tagged(random_key(), source_for(3, 40, $urandom()), 1'b0, 1'b1));
      tags[1] = send_tagged(random_key(), source, 1'b0, 1'b1);
      for (int i = 0; i < 5; i++) void'(send_tagged(key, source, 1'b0, 1'b0));
      wait_quiet(400, "fragments ahead of the removal");
      wait_cycles(40);
      expect_result(tags[1], CREATED, "create that evicts the train");
      expect_notice(tags[0], REASON_QUOTA, "train evicted under its middle fragments");
    end
    reg_write(A_QUOTA, 32'd32);
    drain("fragments ahead of the removal");
    case_end();

    // A source slot at its quota of two, whose older train falls due just as two creates of the
    // slot arrive two to five cycles apart, so that the sweep's removal of that train can take over
    // the first create's quota request while the second create is looked up. The second create must
    // still evict the younger train for quota. Rounds start 45 cycles apart, which meets every phase
    // of the tick and keeps the sweep of earlier rounds' creates away from each round's creates.
    case_begin("sweep_takes_quota_request");
    reg_write(A_TICK_PERIOD, 32'd16);
    reg_write(A_QUOTA, 32'd2);
    wait_cycles(20);
    begin
      localparam int ROUNDS = 64;
      logic [31:0] round_source [ROUNDS];
      int young_tag [ROUNDS];
      int second_tag [ROUNDS];
      int start;
      int offset;
      for (int r = 0; r < ROUNDS; r++) round_source[r] = source_for(5, 40 + r, $urandom());
      for (int c = 0; c < 45 * ROUNDS + 620; c++) begin
        for (int r = 0; r < ROUNDS; r++) begin
          start = 45 * r;
          offset = c - start;
          if (offset == 0) void'(send_tagged(random_key(), round_source[r], 1'b1, 1'b0));
          if (offset == 64) young_tag[r] = send_tagged(random_key(), round_source[r], 1'b1, 1'b0);
          if (offset == 516) void'(send_tagged(random_key(), round_source[r], 1'b1, 1'b0));
          if (offset == 518 + (r / 16) % 4) second_tag[r] = send_tagged(random_key(), round_source[r], 1'b1, 1'b0);
        end
        @(posedge clk);
      end
      wait_quiet(2000, "sweep against quota requests");
      wait_cycles(60);
      for (int r = 0; r < ROUNDS; r++) begin
        expect_result(second_tag[r], CREATED, $sformatf("round %0d second create", r));
        expect_notice(young_tag[r], REASON_QUOTA, $sformatf("round %0d younger train", r));
      end
    end
    reg_write(A_QUOTA, 32'd32);
    drain("sweep against quota requests");
    case_end();

    // Source slots each hold four trains about to time out and four younger ones, and the quota
    // is then lowered to 1. Seven creates of a slot arrive at full rate around the tick at which
    // its older trains fall due, so the list queue holds many quota requests of the slot while
    // the sweep removes its head. Each create evicts one train, so at least three of the younger
    // trains must leave for quota. Seven creates keep every create's possible victims within
    // what the model follows.
    case_begin("sweep_under_quota_requests");
    reg_write(A_TICK_PERIOD, 32'd16);
    wait_cycles(20);
    begin
      localparam int OLD = 4;
      localparam int YOUNG = 4;
      localparam int BURST = 7;
      int burst_slices [4] = '{1, 2, 4, 6};
      logic [31:0] round_source [16];
      int old_tags [16];
      int young_tags [16][YOUNG];
      longint base;
      longint burst_start [16];
      int start;
      int offset;
      base = cycle;
      for (int r = 0; r < 16; r++) round_source[r] = source_for(burst_slices[r % 4], 20 + r, $urandom());
      for (int c = 0; c < 300; c++) begin
        for (int r = 0; r < 16; r++) begin
          start = 45 * (r / 4) + 3 * (r % 4);
          offset = c - start;
          if (offset >= 0 && offset < 2 * OLD && offset % 2 == 0) begin
            tag = send_tagged(random_key(), round_source[r], 1'b1, 1'b0);
            if (offset == 0) old_tags[r] = tag;
          end
          offset = c - start - 130;
          if (offset >= 0 && offset < 2 * YOUNG && offset % 2 == 0)
            young_tags[r][offset / 2] = send_tagged(random_key(), round_source[r], 1'b0, 1'b0);
        end
        @(posedge clk);
      end
      wait_quiet(400, "trains of the slots");
      reg_write(A_QUOTA, 32'd1);
      for (int r = 0; r < 16; r++) begin
        burst_start[r] = tag_entry.exists(old_tags[r]) ? tag_entry[old_tags[r]] : base;
        burst_start[r] += WHEEL_SLOTS * 16 - 24 + 3 * r;
        if (burst_start[r] < cycle + 20) fail($sformatf("round %0d: quota written too late for its creates", r));
      end
      while (cycle < base + 720) begin
        for (int r = 0; r < 16; r++) begin
          offset = int'(cycle - burst_start[r]);
          if (offset >= 0 && offset < 2 * BURST && offset % 2 == 0)
            void'(send_tagged(random_key(), round_source[r], 1'b1, 1'b0));
        end
        @(posedge clk);
      end
      wait_quiet(2000, "quota requests under the sweep");
      wait_cycles(60);
      for (int r = 0; r < 16; r++) begin
        for (int i = 0; i < BURST - OLD; i++)
          expect_notice(young_tags[r][i], REASON_QUOTA, $sformatf("round %0d younger train %0d", r, i));
      end
    end
    reg_write(A_QUOTA, 32'd32);
    drain("quota requests under the sweep");
    case_end();

    // A slice sweeps many trains while updates that set flags of other trains arrive at full rate,
    // so that the banks of the swept trains are read in nearly every cycle and posted writes queue
    // deep. The updated trains come in pairs on one set number, one in way 0 and one in way 1, and
    // the updates of a pair are close together, so that a write finds a write to the other way of
    // its set still waiting in the buffer. Slice 7 sweeps trains of ways 0 and 1 and updates one
    // way of a pair six updates after the other. Slice 6 sweeps trains of way 0 and updates the
    // way 0 trains, then each way 1 train followed by its way 0 partner, then the way 1 trains.
    case_begin("posted_writes_under_sweep");
    reg_write(A_TICK_PERIOD, 32'd16);
    wait_cycles(20);
    for (int variant = 0; variant < 2; variant++) begin
      logic [63:0] target_key [48][2];
      logic [31:0] target_source [48];
      longint swept_from;
      int slice;
      int set_1;
      slice = 7 - variant;
      for (int set = 0; set < 64; set++) begin
        for (int i = 0; i < 2 - variant; i++) begin
          set_1 = (variant == 0) ? set : 64 + $urandom_range(63);
          void'(send_tagged(key_for_sets(set, set_1, 64 + $urandom_range(63), 64 + $urandom_range(63), 8'($urandom()),
                                         24'($urandom())), source_for(slice, set, $urandom()), 1'b0, 1'b0));
        end
      end
      swept_from = cycle;
      wait_quiet(1000, "trains to sweep");
      for (int target = 0; target < 48; target++) begin
        target_source[target] = source_for(slice, 100 + target, $urandom());
        for (int i = 0; i < 2; i++) begin
          target_key[target][i] = key_for_sets(128 + target, 128 + target, 128 + target, 128 + target, 8'($urandom()),
                                               24'($urandom()));
          void'(send_tagged(target_key[target][i], target_source[target], 1'b0, 1'b0));
        end
      end
      wait_quiet(1000, "updated trains");
      while (cycle < swept_from + 16 * WHEEL_SLOTS + 8) @(posedge clk);
      for (int pass = 0; pass < 2; pass++) begin
        if (variant == 0) begin
          for (int step = 0; step < 54; step++) begin
            if (step < 48) push_desc(target_key[step][pass], target_source[step], pass == 0, pass == 1, 0, 0);
            if (step >= 6) push_desc(target_key[step - 6][1 - pass], target_source[step - 6], pass == 0, pass == 1, 0, 0);
          end
        end else begin
          for (int target = 0; target < 48; target++) begin
            if (pass == 1) push_desc(target_key[target][1], target_source[target], 1'b1, 1'b0, 0, 0);
            push_desc(target_key[target][0], target_source[target], pass == 0, pass == 1, 0, 0);
          end
        end
      end
      if (variant == 1) begin
        for (int target = 0; target < 48; target++) push_desc(target_key[target][1], target_source[target], 1'b0, 1'b1, 0, 0);
      end
      wait_quiet(2000, "updates under the sweep");
      wait_left(16 * WHEEL_SLOTS + 1000, "updates under the sweep");
    end
    drain("updates under the sweep");
    case_end();

    // Four source slots of slice 5 at quota 1. A quarter of the descriptors are creates, which
    // evict their slot's train, and the rest are fragments of the last three keys of a slot, so
    // that fragments follow the creates that evict their trains while other evictions queue.
    // The second pass keeps the sweep of the slice busy with single trains of other slots.
    case_begin("joins_behind_quota_evictions");
    begin
      logic [31:0] slot_source [4];
      logic [63:0] slot_keys [4][$];
      int pick;
      reg_write(A_QUOTA, 32'd1);
      for (int pass = 0; pass < 2; pass++) begin
        reg_write(A_TICK_PERIOD, pass == 0 ? 32'd4096 : 32'd16);
        wait_cycles(20);
        join_furthest = 0;
        join_furthest_cycles = 0;
        for (int i = 0; i < 4; i++) begin
          slot_source[i] = source_for(5, 20 + i, $urandom());
          slot_keys[i].delete();
          slot_keys[i].push_back(random_key());
          push_desc(slot_keys[i][0], slot_source[i], 1'b1, 1'b0, 0, 0);
        end
        wait_quiet(400, "trains of the four slots");
        for (int n = 0; n < 3000; n++) begin
          pick = $urandom_range(3);
          if ($urandom_range(3) == 0) begin
            key = random_key();
            slot_keys[pick].push_back(key);
            if (slot_keys[pick].size() > 3) void'(slot_keys[pick].pop_front());
            push_desc(key, slot_source[pick], 1'b1, 1'b0, 0, 0);
          end else begin
            push_desc(slot_keys[pick][$urandom_range(slot_keys[pick].size() - 1)], slot_source[pick], 1'b0,
                      1'($urandom_range(1)), 0, 0);
          end
          if (pass == 1 && $urandom_range(2) == 0)
            push_desc(random_key(), source_for(5, 64 + $urandom_range(191), $urandom()), 1'b1, 1'b0, 0, 0);
          while (send_q.size() > 4) @(posedge clk);
        end
        wait_quiet(4000, "joins behind quota evictions");
        note($sformatf("pass %0d: furthest join %0d descriptors (%0d cycles) behind the evicting create", pass,
                       join_furthest, join_furthest_cycles));
      end
      reg_write(A_QUOTA, 32'd32);
      drain("joins behind quota evictions");
    end
    case_end();

    // The second phase of shared_sets_storm at one descriptor in two cycles.
    case_begin("shared_sets_storm_fast");
    reg_write(A_TICK_PERIOD, 32'd16);
    reg_write(A_QUOTA, 32'd2);
    reg_write(A_FULL_LIMIT, 32'd12);
    wait_cycles(20);
    begin
      logic [63:0] pool_key [24];
      logic [31:0] pool_source [4];
      int sets [4];
      int pick;
      for (int i = 0; i < 4; i++) pool_source[i] = source_for(0, 90 + i, $urandom());
      for (int i = 0; i < 24; i++) begin
        for (int w = 0; w < 4; w++) sets[w] = 30 + $urandom_range(3);
        pool_key[i] = key_for_sets(sets[0], sets[1], sets[2], sets[3], 8'($urandom()), 24'($urandom()));
      end
      join_furthest = 0;
      join_furthest_cycles = 0;
      for (int c = 0; c < 2400; c++) begin
        if (c % 2 == 0 && send_q.size() < 2) begin
          pick = $urandom_range(23);
          push_desc(pool_key[pick], pool_source[pick % 4], 1'($urandom_range(1)), 1'($urandom_range(3) == 0), 0, 0);
        end
        @(posedge clk);
      end
    end
    wait_quiet(4000, "fast shared sets storm");
    note($sformatf("furthest join %0d descriptors (%0d cycles) behind the evicting create", join_furthest,
                   join_furthest_cycles));
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    drain("fast shared sets storm");
    case_end();
  endtask

  // wheel timing, back-pressure across ticks, smallest tick period
  task automatic test_wheel();
    int tags [$];
    int t;
    longint age;
    logic [31:0] data;
    watchdog_limit = 150000;
    boot("wheel");

    case_begin("wheel_eviction_times");
    reg_write(A_TICK_PERIOD, 32'd40);
    wait_cycles(20);
    tags.delete();
    for (int i = 0; i < 64; i++) begin
      tags.push_back(send_tagged(random_key(), source_for(i % 8, $urandom_range(255), $urandom()), 1'b1,
                                 1'($urandom_range(1))));
      wait_cycles(7);
    end
    wait_left((WHEEL_SLOTS + 2) * 40 + 1200, "wheel timing");
    foreach (tags[i]) begin
      t = train_of(tags[i]);
      if (t < 0) continue;
      age = trains[t].notice_time - trains[t].entry;
      if (trains[t].state != T_GONE || trains[t].notice_reason != REASON_TIMEOUT)
        fail($sformatf("train %0d did not leave by timeout", i));
      else if (age > (WHEEL_SLOTS + 1) * 40 + 256)
        fail($sformatf("train %0d left %0d cycles after its descriptor, the most is %0d", i, age,
                       (WHEEL_SLOTS + 1) * 40 + 256));
      if (t >= 0 && !trains[t].icmp_seen) fail($sformatf("train %0d: no ICMP request", i));
    end
    case_end();

    case_begin("evict_ready_low_ticks");
    reg_write(A_TICK_PERIOD, 32'd64);
    wait_cycles(20);
    tags.delete();
    for (int i = 0; i < 40; i++) begin
      tags.push_back(send_tagged(random_key(), source_for(i % 4, i, $urandom()), 1'b1, 1'b0));
      wait_cycles(10);
    end
    wait_cycles(WHEEL_SLOTS * 64 - 500);
    evict_ready_low = 1'b1;
    wait_cycles(300);
    reg_write(A_QUOTA, 32'd1);
    wait_cycles(20);
    for (int i = 0; i < 4; i++) void'(send_tagged(random_key(), source_for(i % 4, i + 100, $urandom()), 1'b1, 1'b0));
    for (int i = 0; i < 4; i++) void'(send_tagged(random_key(), source_for(i % 4, i + 100, $urandom()), 1'b1, 1'b0));
    wait_cycles(8 * 64);
    evict_ready_low = 1'b0;
    wait_quiet(3000, "creates after the stall");
    reg_write(A_QUOTA, 32'd32);
    wait_cycles(300);
    tags.delete();
    for (int i = 0; i < 16; i++) begin
      tags.push_back(send_tagged(random_key(), source_for(i % 8, i + 200, $urandom()), 1'b1, 1'b0));
      wait_cycles(5);
    end
    wait_left((WHEEL_SLOTS + 2) * 64 + 2000, "after the stall");
    foreach (tags[i]) begin
      t = train_of(tags[i]);
      if (t < 0) continue;
      age = trains[t].notice_time - trains[t].entry;
      if (trains[t].state == T_GONE && age > (WHEEL_SLOTS + 1) * 64 + 256)
        fail($sformatf("train %0d created after the stall left %0d cycles after its descriptor, the most is %0d",
                       i, age, (WHEEL_SLOTS + 1) * 64 + 256));
    end
    case_end();

    case_begin("smallest_tick_period");
    reg_write(A_TICK_PERIOD, 32'd5);
    reg_expect(A_TICK_PERIOD, 32'd16, "TICK_PERIOD 5");
    reg_write(A_TICK_PERIOD, 32'd0);
    reg_expect(A_TICK_PERIOD, 32'd16, "TICK_PERIOD 0");
    reg_write(A_TICK_PERIOD, 32'd17);
    reg_expect(A_TICK_PERIOD, 32'd17, "TICK_PERIOD 17");
    reg_write(A_TICK_PERIOD, 32'd3);
    wait_cycles(20);
    tags.delete();
    for (int i = 0; i < 250; i++) begin
      tags.push_back(send_tagged(random_key(), source_for($urandom_range(7), $urandom_range(255), $urandom()), 1'b1,
                                 1'b1));
      wait_cycles(6);
    end
    wait_left((WHEEL_SLOTS + 2) * 16 + 1500, "smallest tick period");
    foreach (tags[i]) begin
      t = train_of(tags[i]);
      if (t < 0) continue;
      age = trains[t].notice_time - trains[t].entry;
      if (trains[t].state == T_GONE && age > (WHEEL_SLOTS + 1) * 16 + 256)
        fail($sformatf("train %0d left %0d cycles after its descriptor, the most is %0d", i, age,
                       (WHEEL_SLOTS + 1) * 16 + 256));
    end
    drain("wheel");
    case_end();

    // Slice 3 gets 64 trains with the tick stopped, so all of them share one arrival tick and one
    // wheel slot, more than the notice queues hold. With evict_ready low the sweep stops in that
    // slot when they fall due at arrival + 33, and 31 ticks later it is a full lap behind. The tick
    // is stopped again before evict_ready rises, so once the sweep finishes the slot the live
    // tick must be the standing one plus the one tick held back: arrival + 65.
    case_begin("tick_held_after_lap");
    reg_write(A_TICK_PERIOD, 32'd16);
    reg_write(A_CONTROL, 32'h0);
    wait_cycles(20);
    tags.delete();
    for (int i = 0; i < 64; i++)
      tags.push_back(send_tagged(random_key(), source_for(3, 120 + i, $urandom()), 1'b1, 1'b0));
    wait_quiet(600, "trains of one tick");
    evict_ready_low = 1'b1;
    reg_write(A_CONTROL, 32'h1);
    wait_cycles(72 * 16);
    reg_write(A_CONTROL, 32'h0);
    wait_cycles(20);
    evict_ready_low = 1'b0;
    wait_left(3000, "trains of one tick");
    begin
      int lap_tick;
      int probe_tag;
      int tag;
      lap_tick = -1;
      foreach (tags[i]) begin
        t = train_of(tags[i]);
        if (t < 0 || trains[t].state != T_GONE) continue;
        if (lap_tick < 0) lap_tick = trains[t].notice_tick;
        else if (trains[t].notice_tick != lap_tick)
          fail($sformatf("train %0d: arrival tick %0d, the first train has %0d", i, trains[t].notice_tick, lap_tick));
      end
      reg_write(A_QUOTA, 32'd1);
      wait_cycles(20);
      send_wait(random_key(), source_for(3, 7, $urandom()), 1'b0, 1'b0, probe_tag);
      send_wait(random_key(), source_for(3, 7, $urandom()), 1'b0, 1'b0, tag);
      wait_cycles(60);
      expect_notice(probe_tag, REASON_QUOTA, "probe train after the stall");
      t = train_of(probe_tag);
      if (t >= 0 && trains[t].state == T_GONE)
        note($sformatf("arrival tick %0d, live tick %0d after the lap", lap_tick, trains[t].notice_tick));
      if (lap_tick < 0) fail("no train of the stalled slot left");
      else if (t >= 0 && trains[t].state == T_GONE && trains[t].notice_tick != (lap_tick + 2 * WHEEL_SLOTS + 1) % TICK_MOD)
        fail($sformatf("live tick %0d after the lap, expected %0d (arrival tick %0d, a full lap and the held tick)",
                       trains[t].notice_tick, (lap_tick + 2 * WHEEL_SLOTS + 1) % TICK_MOD, lap_tick));
    end
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_CONTROL, 32'h1);
    drain("held tick");
    case_end();

    // Slice 4 gets 30 trains within one tick and evict_ready goes low, so the sweep stops on their
    // slot when they fall due, and 32 ticks later it is a full lap behind with one tick held back.
    // Short evict_ready windows then let a few notices out, each followed by one create while the
    // tick is still held. Such a train takes the standing live tick as its arrival tick, so the
    // held tick, applied after its create, must not shorten its timeout. The timeout bound itself
    // is judged at every timeout notice, and the case notes the shortest life of these trains.
    case_begin("create_while_tick_held");
    reg_write(A_TICK_PERIOD, 32'd128);
    reg_write(A_QUOTA, 32'd1024);
    reg_write(A_FULL_LIMIT, 32'd1024);
    wait_cycles(20);
    for (int variant = 0; variant < 2; variant++) begin
      int held_tags [$];
      longint shortest;
      tags.delete();
      for (int i = 0; i < 30; i++) tags.push_back(send_tagged(random_key(), source_for(4, i, $urandom()), 1'b0, 1'b0));
      wait_quiet(200, "trains of one tick");
      evict_ready_low = 1'b1;
      wait_cycles((2 * WHEEL_SLOTS + 5) * 128 - 200);
      held_tags.delete();
      for (int k = 0; k < 6; k++) begin
        evict_ready_low = 1'b0;
        wait_cycles($urandom_range(4, 9));
        evict_ready_low = 1'b1;
        held_tags.push_back(send_tagged(random_key(), source_for(4, 40 + k, $urandom()), 1'b0, 1'b0));
        wait_cycles($urandom_range(20, 20 + 40 * variant));
      end
      evict_ready_low = 1'b0;
      wait_left((WHEEL_SLOTS + 4) * 128 + 2000, "trains created while the tick was held");
      shortest = NEVER;
      foreach (held_tags[k]) begin
        t = train_of(held_tags[k]);
        if (t < 0) continue;
        if (trains[t].state != T_GONE || trains[t].notice_reason != REASON_TIMEOUT)
          fail($sformatf("variant %0d: train %0d created while the tick was held did not time out", variant, k));
        else if (trains[t].notice_time - trains[t].entry < shortest)
          shortest = trains[t].notice_time - trains[t].entry;
      end
      note($sformatf("variant %0d: shortest life of a train created in the hold %0d cycles, the least is %0d", variant,
                     shortest, WHEEL_SLOTS * 128));
    end
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    drain("tick held at creates");
    case_end();
  endtask

  // quota and full limit at their edges
  task automatic test_limits();
    int limit_values [2] = '{37, 26};
    int tags [16];
    int codes [5];
    logic [31:0] source;
    localparam int RATE_SETTLE = 1000;
    localparam int RATE_WINDOW = 4000;
    watchdog_limit = 120000;
    boot("limits");

    case_begin("quota_lowered_mid_traffic");
    reg_write(A_TICK_PERIOD, 32'd4096);
    reg_write(A_QUOTA, 32'd8);
    wait_cycles(20);
    source = source_for(5, 120, $urandom());
    for (int i = 0; i < 8; i++) send_wait(random_key(), source, 1'b1, 1'b0, tags[i]);
    gen_mode = 0;
    gen_slices = 8'hdf;
    gen_rate = 60;
    gen_on = 1'b1;
    wait_cycles(300);
    reg_write(A_QUOTA, 32'd4);
    wait_cycles(30);
    for (int i = 0; i < 5; i++) begin
      tags[8 + i] = send_tagged(random_key(), source, 1'b1, 1'b0);
      wait_cycles(40);
    end
    wait_cycles(100);
    for (int i = 0; i < 4; i++) expect_result(tags[8 + i], REFUSED_QUOTA, $sformatf("create %0d over the lowered quota", i));
    expect_result(tags[12], CREATED, "create once the slot is below the quota");
    for (int i = 0; i < 5; i++) expect_notice(tags[i], REASON_QUOTA, $sformatf("train %0d of the slot", i));
    for (int i = 5; i < 8; i++) expect_live(tags[i], $sformatf("train %0d of the slot", i));
    tags[13] = send_tagged(random_key(), source, 1'b1, 1'b0);
    wait_cycles(60);
    expect_result(tags[13], CREATED, "create at the lowered quota");
    expect_notice(tags[5], REASON_QUOTA, "train 5 of the slot");
    // a write while this slot's creates are in flight; either value may apply
    reg_write_start(A_QUOTA, 32'd2);
    wait_cycles(10);
    for (int i = 0; i < 3; i++) begin
      void'(send_tagged(random_key(), source, 1'b1, 1'b0));
      wait_cycles(6);
    end
    reg_write_finish();
    gen_on = 1'b0;
    gen_rate = 100;
    gen_slices = 8'hff;
    wait_quiet(2000, "quota change");
    reg_write(A_QUOTA, 32'd32);
    drain("quota lowered");
    case_end();

    case_begin("new_source_at_full_limit");
    reg_write(A_TICK_PERIOD, 32'd64);
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      send_wait(random_key(), source_for(3, 10 + i, $urandom()), 1'b1, 1'b0, tags[i]);
      wait_cycles(80);
    end
    reg_write(A_FULL_LIMIT, 32'd6);
    wait_cycles(20);
    send_wait(random_key(), source_for(3, 200, $urandom()), 1'b1, 1'b0, tags[6]);
    wait_cycles(40);
    expect_result(tags[6], CREATED, "create of a new source at the full limit");
    expect_notice(tags[0], REASON_FULL, "slice's oldest train");
    send_wait(random_key(), source_for(3, 12, $urandom()), 1'b1, 1'b0, tags[7]);
    wait_cycles(40);
    expect_result(tags[7], CREATED, "create of a source with a train at the full limit");
    expect_notice(tags[2], REASON_FULL, "the source's own train");
    expect_live(tags[1], "second oldest train");
    send_wait(random_key(), source_for(3, 201, $urandom()), 1'b1, 1'b0, tags[8]);
    wait_cycles(40);
    expect_notice(tags[1], REASON_FULL, "slice's oldest train, second time");
    send_wait(random_key(), source_for(3, 200, $urandom()), 1'b1, 1'b0, tags[9]);
    wait_cycles(40);
    expect_notice(tags[6], REASON_FULL, "the new source's own train");
    expect_live(tags[3], "train of slot 13");
    send_wait(random_key(), source_for(4, 5, $urandom()), 1'b1, 1'b0, tags[10]);
    wait_cycles(40);
    expect_result(tags[10], CREATED, "create in another slice");
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    drain("full limit");
    case_end();

    // Slice 5 holds 30 trains of one source slot, created back to back, when the full limit is set
    // to 30. Creates from new slots then arrive at full rate as those trains fall due, so the list
    // queue fills with requests for the slice's oldest train while the sweep removes the same
    // trains and takes such requests over. Once the old trains are gone the slice holds exactly
    // 30 trains again, so one more create from a new slot must evict the oldest of the new ones.
    case_begin("full_limit_under_sweep");
    reg_write(A_TICK_PERIOD, 32'd16);
    wait_cycles(20);
    begin
      int old_tags [30];
      int new_tags [30];
      int tag;
      int left;
      longint old_entry;
      longint start;
      source = source_for(5, 3, $urandom());
      for (int i = 0; i < 30; i++) old_tags[i] = send_tagged(random_key(), source, 1'b1, 1'b0);
      wait_quiet(400, "trains of one slot");
      reg_write(A_FULL_LIMIT, 32'd30);
      old_entry = tag_entry.exists(old_tags[0]) ? tag_entry[old_tags[0]] : cycle;
      while (cycle < old_entry + WHEEL_SLOTS * 16 - 12) @(posedge clk);
      for (int i = 0; i < 30; i++) new_tags[i] = send_tagged(random_key(), source_for(5, 100 + i, $urandom()), 1'b1, 1'b0);
      wait_quiet(1500, "creates at the full limit");
      start = cycle;
      do begin
        left = 0;
        foreach (old_tags[i]) if (train_of(old_tags[i]) >= 0 && trains[train_of(old_tags[i])].state == T_LIVE) left++;
        if (left > 0) @(posedge clk);
      end while (left > 0 && cycle - start < 800);
      if (left > 0) fail($sformatf("%0d trains of the slot still in the table", left));
      wait_cycles(40);
      send_wait(random_key(), source_for(5, 200, $urandom()), 1'b1, 1'b0, tag);
      wait_cycles(60);
      if (tag_entry.exists(tag) && tag_entry.exists(new_tags[0]) &&
          tag_entry[tag] + 16 > tag_entry[new_tags[0]] + WHEEL_SLOTS * 16)
        fail("create past the full limit entered too late for the case");
      expect_result(tag, CREATED, "create past the full limit after the sweep");
      expect_notice(new_tags[0], REASON_FULL, "oldest of the new trains");
      expect_live(new_tags[1], "second oldest of the new trains");
    end
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    drain("full limit under the sweep");
    case_end();

    // Each station keeps its own copy of the limits, so every slice is taken to a full limit with
    // bit 5 set and to one with it clear, one create of a new slot past it.
    case_begin("full_limit_each_slice");
    reg_write(A_TICK_PERIOD, 32'd4096);
    foreach (limit_values[round]) begin
      int first_of [8];
      int last_of [8];
      reg_write(A_FULL_LIMIT, 32'(limit_values[round]));
      wait_cycles(20);
      for (int i = 0; i <= limit_values[round]; i++) begin
        for (int s = 0; s < 8; s++) begin
          last_of[s] = send_tagged(random_key(), source_for(s, 100 + i, $urandom()), 1'b1, 1'b0);
          if (i == 0) first_of[s] = last_of[s];
        end
        wait_quiet(400, "creates up to the full limit");
      end
      wait_cycles(60);
      for (int s = 0; s < 8; s++) begin
        expect_result(last_of[s], CREATED, $sformatf("slice %0d create past full limit %0d", s, limit_values[round]));
        expect_notice(first_of[s], REASON_FULL, $sformatf("slice %0d oldest train at full limit %0d", s,
                                                          limit_values[round]));
      end
      drain("full limit each slice");
      reg_write(A_TICK_PERIOD, 32'd4096);
    end
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    case_end();

    // Every slice is filled towards its full limit, about 60 % of its positions, and then slice 0
    // takes half of the creates, so that many trains sit in ways 2 and 3 and are unlinked from the
    // middle of their lists. A quarter of the descriptors are further fragments of recent trains.
    // No train has the first flag: with many timeouts at once the slices drop ICMP requests, and
    // a later request for the same index and generation could not be told from a dropped one.
    case_begin("full_tables_all_slices");
    reg_write(A_TICK_PERIOD, 32'd200);
    reg_write(A_QUOTA, 32'd3);
    reg_write(A_FULL_LIMIT, 32'd600);
    wait_cycles(20);
    begin
      logic [63:0] recent_key [64];
      logic [31:0] recent_source [64];
      int recent;
      int pick;
      recent = 0;
      for (int c = 0; c < 11000; c++) begin
        if (send_q.size() < 8) begin
          if (recent >= 64 && $urandom_range(3) == 0) begin
            pick = $urandom_range(63);
            push_desc(recent_key[pick], recent_source[pick], 1'b0, 1'($urandom_range(1)), 0, 0);
          end else begin
            pick = recent % 64;
            recent_key[pick] = random_key();
            recent_source[pick] = source_for((c >= 7000 && $urandom_range(1) == 1) ? 0 : $urandom_range(7),
                                               $urandom_range(255), $urandom());
            push_desc(recent_key[pick], recent_source[pick], 1'b0, 1'($urandom_range(1)), 0, 0);
            recent++;
          end
        end
        @(posedge clk);
      end
    end
    wait_quiet(4000, "full tables");
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    note($sformatf("%0d quota and %0d full-limit evictions so far", notice_by_reason[REASON_QUOTA],
                   notice_by_reason[REASON_FULL]));
    drain("full tables");
    case_end();

    // Slices 3 and 4 in turn go through the sweep's takeovers of full-limit requests as in
    // full_limit_under_sweep, and then get creates from new slots, one at a time. The slice then
    // holds exactly the full limit of young trains, so each of these creates must evict one train
    // for the full limit. The number of old trains changes from round to round, so that the
    // requests after the takeovers meet the list queue at different places.
    case_begin("full_limit_after_takeovers");
    reg_write(A_TICK_PERIOD, 32'd16);
    wait_cycles(20);
    for (int round = 0; round < 6; round++) begin
      int slice;
      int fill;
      int old_tags [30];
      int new_tags [30];
      int tag;
      int left;
      int full_before;
      longint old_entry;
      longint new_entry;
      longint start;
      slice = 3 + round % 2;
      fill = 30 - round / 2;
      source = source_for(slice, 3 + round, $urandom());
      for (int i = 0; i < fill; i++) old_tags[i] = send_tagged(random_key(), source, 1'b1, 1'b0);
      wait_quiet(400, "trains of one slot");
      reg_write(A_FULL_LIMIT, 32'(fill));
      old_entry = tag_entry.exists(old_tags[0]) ? tag_entry[old_tags[0]] : cycle;
      while (cycle < old_entry + WHEEL_SLOTS * 16 - 12) @(posedge clk);
      for (int i = 0; i < fill; i++)
        new_tags[i] = send_tagged(random_key(), source_for(slice, 60 + 32 * round + i, $urandom()), 1'b1, 1'b0);
      wait_quiet(1500, "creates at the full limit");
      start = cycle;
      do begin
        left = 0;
        for (int i = 0; i < fill; i++)
          if (train_of(old_tags[i]) >= 0 && trains[train_of(old_tags[i])].state == T_LIVE) left++;
        if (left > 0) @(posedge clk);
      end while (left > 0 && cycle - start < 800);
      if (left > 0) fail($sformatf("round %0d: %0d trains of the slot still in the table", round, left));
      wait_cycles(20);
      new_entry = tag_entry.exists(new_tags[0]) ? tag_entry[new_tags[0]] : cycle;
      for (int k = 0; k < 5; k++) begin
        full_before = int'(notice_by_reason[REASON_FULL]);
        send_wait(random_key(), source_for(slice, 250 + k, $urandom()), 1'b1, 1'b0, tag);
        wait_cycles(30);
        if (tag_entry.exists(tag) && tag_entry[tag] + 16 > new_entry + WHEEL_SLOTS * 16)
          fail($sformatf("round %0d: create %0d past the full limit entered too late for the case", round, k));
        expect_result(tag, CREATED, $sformatf("round %0d create %0d past the full limit", round, k));
        if (int'(notice_by_reason[REASON_FULL]) - full_before != 1)
          fail($sformatf("round %0d: %0d full-limit notices for create %0d at the full limit", round,
                         int'(notice_by_reason[REASON_FULL]) - full_before, k));
      end
      reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
      drain("full limit after takeovers");
      wait_cycles(20);
    end
    case_end();

    // Slice 5 holds ten trains at full limit 10 and quota 1. The tick is off, so every train has
    // one arrival tick, and the case expects the oldest to go in creation order. Each round sends
    // one descriptor a cycle: nine creates from empty slots, which take the nine oldest trains, a
    // create C from another empty slot, which takes the train of slot 143, and a create D in slot
    // 143. C's eviction leaves slot 143's count at C's create, while its removal still waits
    // behind the nine, so D finds its slot empty and must take the oldest train, the first of the
    // nine, for the full limit.
    case_begin("full_limit_victim_slot_reused");
    reg_write(A_TICK_PERIOD, 32'd4096);
    reg_write(A_CONTROL, 32'h0);
    reg_write(A_QUOTA, 32'd1);
    reg_write(A_FULL_LIMIT, 32'd10);
    wait_cycles(20);
    begin
      int older [$];
      int nine [9];
      int c_tag;
      int d_tag;
      int slot;
      int held;
      for (int i = 0; i < 9; i++) older.push_back(send_tagged(random_key(), source_for(5, 144 + i, $urandom()), 1'b1, 1'b0));
      older.push_back(send_tagged(random_key(), source_for(5, 143, $urandom()), 1'b1, 1'b0));
      wait_quiet(400, "ten trains of slice 5");
      slot = 153;
      for (int round = 0; round < 12; round++) begin
        for (int i = 0; i < 9; i++) begin
          nine[i] = send_tagged(random_key(), source_for(5, slot, $urandom()), 1'b1, 1'b0);
          slot = (slot + 1) % 256;
        end
        c_tag = send_tagged(random_key(), source_for(5, slot + 1, $urandom()), 1'b1, 1'b0);
        slot = (slot + 2) % 256;
        d_tag = send_tagged(random_key(), source_for(5, 143, $urandom()), 1'b1, 1'b0);
        wait_quiet(400, "creates at the full limit");
        wait_cycles(100);
        if (tag_entry.exists(nine[0]) && tag_entry.exists(d_tag) && tag_entry[d_tag] != tag_entry[nine[0]] + 10)
          fail($sformatf("round %0d: the eleven creates took %0d cycles to enter, not one a cycle", round,
                         tag_entry[d_tag] - tag_entry[nine[0]] + 1));
        foreach (nine[i]) expect_result(nine[i], CREATED, $sformatf("round %0d create %0d", round, i));
        expect_result(c_tag, CREATED, $sformatf("round %0d create C", round));
        expect_result(d_tag, CREATED, $sformatf("round %0d create D in slot 143", round));
        for (int i = 0; i < 9; i++)
          expect_notice(older[i], REASON_FULL, $sformatf("round %0d: train %0d of the slice's oldest nine", round, i));
        expect_notice(older[9], REASON_FULL, $sformatf("round %0d: slot 143's train, C's victim", round));
        expect_notice(nine[0], REASON_FULL, $sformatf("round %0d: first of the nine, D's victim", round));
        for (int i = 1; i < 9; i++) expect_live(nine[i], $sformatf("round %0d create %0d", round, i));
        expect_live(c_tag, $sformatf("round %0d create C", round));
        expect_live(d_tag, $sformatf("round %0d create D", round));
        held = slice_trains(5);
        if (held != 10) fail($sformatf("round %0d: slice 5 holds %0d trains at full limit 10", round, held));
        older.delete();
        for (int i = 1; i < 9; i++) older.push_back(nine[i]);
        older.push_back(c_tag);
        older.push_back(d_tag);
      end
    end
    case_end();

    // The same fault at full limit 2 in slice 3. T2 takes T1 of slot 31 for the quota, C1 and C2
    // take Y and T2 as the slice's oldest, so slot 31 is empty for D, which must take C1 for the
    // full limit, and E then takes D for the quota.
    case_begin("full_limit_victim_slot_reused_limit_2");
    reg_write(A_FULL_LIMIT, 32'd2);
    wait_cycles(20);
    begin
      int t1_tag;
      int y_tag;
      int t2_tag;
      int c1_tag;
      int c2_tag;
      int d_tag;
      int e_tag;
      int held;
      longint start;
      start = cycle + 4;
      t1_tag = new_tag();
      y_tag = new_tag();
      t2_tag = new_tag();
      c1_tag = new_tag();
      c2_tag = new_tag();
      d_tag = new_tag();
      e_tag = new_tag();
      push_desc(random_key(), source_for(3, 31, $urandom()), 1'b1, 1'b0, t1_tag, start);
      push_desc(random_key(), source_for(3, 81, $urandom()), 1'b1, 1'b0, y_tag, start);
      push_desc(random_key(), source_for(3, 31, $urandom()), 1'b1, 1'b0, t2_tag, start);
      push_desc(random_key(), source_for(3, 91, $urandom()), 1'b1, 1'b0, c1_tag, start);
      push_desc(random_key(), source_for(3, 92, $urandom()), 1'b1, 1'b0, c2_tag, start);
      push_desc(random_key(), source_for(3, 31, $urandom()), 1'b1, 1'b0, d_tag, start + 6);
      push_desc(random_key(), source_for(3, 31, $urandom()), 1'b1, 1'b0, e_tag, start + 28);
      wait_quiet(400, "creates at full limit 2");
      wait_cycles(100);
      if (!tag_entry.exists(t1_tag) || !tag_entry.exists(d_tag) || !tag_entry.exists(e_tag) ||
          tag_entry[d_tag] != tag_entry[t1_tag] + 6 || tag_entry[e_tag] != tag_entry[t1_tag] + 28)
        fail("descriptors did not enter at the planned cycles");
      expect_result(t2_tag, CREATED, "T2 at the quota");
      expect_notice(t1_tag, REASON_QUOTA, "T1, T2's victim");
      expect_result(c1_tag, CREATED, "C1 at the full limit");
      expect_notice(y_tag, REASON_FULL, "Y, C1's victim");
      expect_result(c2_tag, CREATED, "C2 at the full limit");
      expect_notice(t2_tag, REASON_FULL, "T2, C2's victim");
      expect_result(d_tag, CREATED, "D in the emptied slot");
      expect_notice(c1_tag, REASON_FULL, "C1, D's victim");
      expect_result(e_tag, CREATED, "E at the quota");
      expect_notice(d_tag, REASON_QUOTA, "D, E's victim");
      expect_live(c2_tag, "C2");
      expect_live(e_tag, "E");
      held = slice_trains(3);
      if (held != 2) fail($sformatf("slice 3 holds %0d trains at full limit 2", held));
    end
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_CONTROL, 32'h1);
    drain("victim slot reused");
    case_end();

    // Slice 2 holds 64 trains at full limit 64 with the tick off, and the parser sends a descriptor
    // whenever it holds a credit, each an update of one of the 64 trains. An update neither creates
    // nor evicts, so the slice must keep one insert every two cycles at the full limit as it does
    // far below it. A window of 4000 cycles over that cadence holds 2000 results whatever its phase,
    // and one result is allowed for a cadence that slips by a cycle at the window's end.
    case_begin("full_limit_update_rate");

    // The period is set although the tick is off, because the model takes a train for due after
    // 32 periods whether the tick runs or not.
    reg_write(A_TICK_PERIOD, 32'd4096);
    reg_write(A_CONTROL, 32'h0);
    reg_write(A_QUOTA, 32'd1024);
    reg_write(A_FULL_LIMIT, 32'd64);
    wait_cycles(20);
    begin
      logic [63:0] train_key [64];
      logic [31:0] train_source [64];
      int fill_tags [64];
      bit set_used [256];
      int step_limits [2] = '{64, 1024};
      longint window_start;
      longint counted;
      longint results_before;
      longint updates_before;
      longint notices_before;
      int pick;

      // distinct sets in way 0, so that no create of the fill can be refused
      foreach (set_used[i]) set_used[i] = 1'b0;
      for (int i = 0; i < 64; i++) begin
        do train_key[i] = random_key(); while (set_used[set_of(train_key[i], 0)]);
        set_used[set_of(train_key[i], 0)] = 1'b1;
        train_source[i] = source_for(2, $urandom_range(255), $urandom());
        fill_tags[i] = send_tagged(train_key[i], train_source[i], 1'b1, 1'b0);
      end
      wait_quiet(2000, "64 trains of slice 2");
      foreach (fill_tags[i]) expect_result(fill_tags[i], CREATED, $sformatf("create %0d up to the full limit", i));
      if (slice_trains(2) != 64) fail($sformatf("slice 2 holds %0d trains, expected 64", slice_trains(2)));

      foreach (step_limits[step]) begin
        if (step > 0) begin
          reg_write(A_FULL_LIMIT, 32'(step_limits[step]));
          wait_cycles(20);
        end
        results_before = results_total;
        updates_before = res_by_code[UPDATED];
        notices_before = notice_by_reason[REASON_TIMEOUT] + notice_by_reason[REASON_QUOTA] +
                         notice_by_reason[REASON_FULL];
        for (int c = 0; c < RATE_SETTLE + RATE_WINDOW; c++) begin
          while (send_q.size() < 4) begin
            pick = $urandom_range(63);
            push_desc(train_key[pick], train_source[pick], 1'($urandom_range(1)), 1'($urandom_range(1)), 0, 0);
          end
          if (c == RATE_SETTLE) window_start = results_total;
          @(posedge clk);
        end
        counted = results_total - window_start;
        wait_quiet(400, "updates of slice 2");
        $display("FIGURE full_limit_%0d_update_permille %0d", step_limits[step], counted * 1000 / RATE_WINDOW);
        if (res_by_code[UPDATED] - updates_before != results_total - results_before)
          fail($sformatf("full limit %0d: %0d of %0d results not UPDATED", step_limits[step],
                         (results_total - results_before) - (res_by_code[UPDATED] - updates_before),
                         results_total - results_before));
        if (notice_by_reason[REASON_TIMEOUT] + notice_by_reason[REASON_QUOTA] + notice_by_reason[REASON_FULL] !=
            notices_before)
          fail($sformatf("full limit %0d: updates caused evictions", step_limits[step]));
        if (counted < RATE_WINDOW / 2 - 1)
          fail($sformatf("full limit %0d: %0d updates in %0d cycles, below one every two cycles", step_limits[step],
                         counted, RATE_WINDOW));
      end
      if (slice_trains(2) != 64) fail($sformatf("slice 2 holds %0d trains after the updates", slice_trains(2)));
    end
    case_end();

    // Measured only: slice 2 stays at full limit 64 and every descriptor is a new key in a random
    // source slot, so that every create evicts one train for the full limit. With the tick off
    // every slot head can be the slice's oldest, so the model soon holds most trains as possible
    // victims and its work per result grows steeply. The model leaves a result unjudged here
    // beyond 1000 table states, to keep the run short, and the case checks only the counts.
    case_begin("full_limit_create_rate");
    reg_write(A_FULL_LIMIT, 32'd64);
    wait_cycles(20);
    state_limit = 1000;
    begin
      longint window_start;
      longint counted;
      longint creates_start;
      longint evictions_start;
      longint creates;
      longint evictions;
      for (int c = 0; c < RATE_SETTLE + RATE_WINDOW; c++) begin
        while (send_q.size() < 4)
          push_desc(random_key(), source_for(2, $urandom_range(255), $urandom()), 1'($urandom_range(1)),
                    1'($urandom_range(1)), 0, 0);
        if (c == RATE_SETTLE) begin
          window_start = results_total;
          creates_start = res_by_code[CREATED];
          evictions_start = notice_by_reason[REASON_FULL];
        end
        @(posedge clk);
      end
      counted = results_total - window_start;
      creates = res_by_code[CREATED] - creates_start;
      evictions = notice_by_reason[REASON_FULL] - evictions_start;
      wait_quiet(2000, "creates at the full limit");
      wait_cycles(200);
      state_limit = 40000;
      $display("FIGURE full_limit_64_create_permille %0d", counted * 1000 / RATE_WINDOW);
      note($sformatf("create window: %0d results, %0d creates, %0d full-limit evictions", counted, creates,
                     evictions));
      if (counted == 0) fail("no results in the measuring window");
      if (creates * 100 < counted * 95 || evictions * 100 < creates * 90)
        fail($sformatf("%0d results, %0d creates and %0d full-limit evictions in the window", counted, creates,
                       evictions));
      if (slice_trains(2) != 64) fail($sformatf("slice 2 holds %0d trains at full limit 64", slice_trains(2)));
    end
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_CONTROL, 32'h1);
    drain("rates at the full limit");
    case_end();
  endtask

  // cases of the pipeline and wheel review
  task automatic test_second_review();
    logic [63:0] key;
    logic [63:0] keys [16];
    logic [31:0] source;
    int tags [$];
    int pair_tags [$];
    int upd_tags [8];
    int first_tags [8];
    int t;
    int u;
    int tag;
    longint probe_entry [64];
    int probe_tick [64];
    int probe_tags [64];
    longint boundary;
    longint next_boundary;
    int a_tag;
    int b_tag;
    int d_tag;
    int reused;
    longint release_at;
    bit found;
    int lap_slices [2] = '{3, 0};
    watchdog_limit = 200000;
    boot("second review");

    case_begin("posted_write_sweep_slot");
    reg_write(A_TICK_PERIOD, 32'd16);
    wait_cycles(20);
    pair_tags.delete();
    for (int c = 0; c < 2600; c++) begin
      if (c % 6 == 0 && send_q.size() < 6)
        push_desc(random_key(), source_for(2, $urandom_range(255), $urandom()), 1'($urandom_range(1)), 1'b0, 0, 0);
      if (c >= 1100 && c % 16 == 0) begin
        key = random_key();
        source = source_for(2, $urandom_range(255), $urandom());
        if ((c / 16) % 2 == 0) begin
          pair_tags.push_back(send_tagged(key, source, 1'b1, 1'b0));
          void'(send_tagged(key, source, 1'b0, 1'b1));
        end else begin
          pair_tags.push_back(send_tagged(key, source, 1'b0, 1'b1));
          void'(send_tagged(key, source, 1'b1, 1'b0));
        end
      end
      @(posedge clk);
    end
    wait_quiet(2000, "pairs");
    wait_left((WHEEL_SLOTS + 2) * 16 + 2000, "pairs");
    foreach (pair_tags[i]) begin
      t = train_of(pair_tags[i]);
      if (t < 0 || !tag_code.exists(pair_tags[i]) || tag_code[pair_tags[i]] != CREATED) continue;
      if (trains[t].state == T_GONE && (!trains[t].notice_first || !trains[t].notice_last))
        fail($sformatf("pair %0d: notice flags first %0d last %0d", i, trains[t].notice_first, trains[t].notice_last));
      if (trains[t].state == T_GONE && trains[t].notice_reason == REASON_TIMEOUT && !trains[t].icmp_seen)
        fail($sformatf("pair %0d: no ICMP request", i));
    end
    drain("pairs");
    case_end();

    case_begin("full_limit_previous_lap");
    reg_write(A_TICK_PERIOD, 32'd64);
    wait_cycles(40);
    for (int i = 0; i < 64; i++) begin
      probe_tags[i] = new_tag();
      push_desc(random_key(), source_for(i % 8, 250, $urandom()), 1'b0, 1'b0, probe_tags[i], cycle + 40 + 2 * i);
    end
    wait_quiet(1000, "tick probes");
    wait_left((WHEEL_SLOTS + 2) * 64 + 1500, "tick probes");
    found = 1'b0;
    boundary = 0;
    for (int i = 1; i < 64; i++) begin
      t = train_of(probe_tags[i]);
      u = train_of(probe_tags[i - 1]);
      if (t < 0 || u < 0) continue;
      if (trains[t].notice_tick != trains[u].notice_tick && !found) begin
        found = 1'b1;
        boundary = trains[t].entry;
        if (trains[t].entry - trains[u].entry > 4) found = 1'b0;
      end
    end
    if (!found) fail("tick phase not found from the probes");
    next_boundary = boundary;
    while (next_boundary < cycle + 300) next_boundary += 64;
    note($sformatf("tick boundary at cycle %0d, next used %0d", boundary, next_boundary));
    a_tag = new_tag();
    push_desc(random_key(), source_for(3, 40, $urandom()), 1'b1, 1'b0, a_tag, next_boundary + 3);
    for (int i = 1; i <= 4; i++) begin
      tag = new_tag();
      push_desc(random_key(), source_for(3, 40 + i, $urandom()), 1'b1, 1'b0, tag,
                next_boundary + 64 * (i * (WHEEL_SLOTS / 9)) + 20);
    end
    wait_quiet(64 * 40, "trains of the lap");
    reg_write(A_FULL_LIMIT, 32'd6);
    b_tag = new_tag();
    push_desc(random_key(), source_for(3, 45, $urandom()), 1'b1, 1'b0, b_tag, next_boundary + 64 * WHEEL_SLOTS + 4);
    d_tag = new_tag();
    push_desc(random_key(), source_for(3, 46, $urandom()), 1'b1, 1'b0, d_tag, next_boundary + 64 * WHEEL_SLOTS + 14);
    wait_quiet(64 * 70, "create at the full limit");
    wait_cycles(60);
    if (tag_code.exists(d_tag) && tag_entry[d_tag] + 16 > next_boundary + 64 * (WHEEL_SLOTS + 1))
      fail("create at the full limit entered too late for the case");
    expect_result(b_tag, CREATED, "train that joins the live slot");
    expect_result(d_tag, CREATED, "create of a new source at the full limit");
    expect_notice(a_tag, REASON_FULL, "previous-lap train in the live slot");
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    drain("previous lap");
    case_end();

    case_begin("notice_after_result_backlog");
    reg_write(A_TICK_PERIOD, 32'd4096);
    reg_write(A_QUOTA, 32'd1);
    wait_cycles(20);
    for (int s = 0; s < 8; s++) begin
      keys[s] = random_key();
      first_tags[s] = send_tagged(keys[s], source_for(s, 60, 32'h1234_5678 + s), 1'b1, 1'b0);
    end
    wait_quiet(400, "first fragments");
    // slices 0 to 5 stall on full eviction queues and hold the dispatch queue; when evict_ready
    // returns their results crowd the result merger while slices 6 and 7 update and evict a train
    evict_ready_low = 1'b1;
    for (int round = 0; round < 20; round++) begin
      for (int s = 0; s < 6; s++) void'(send_tagged(random_key(), source_for(s, 50, $urandom()), 1'b1, 1'b0));
    end
    for (int s = 0; s < 8; s++) begin
      upd_tags[s] = send_tagged(keys[s], source_for(s, 60, 32'h1234_5678 + s), 1'b0, 1'b1);
      void'(send_tagged(random_key(), source_for(s, 60, 32'h1234_5678 + s), 1'b1, 1'b0));
    end
    wait_cycles(600);
    evict_ready_low = 1'b0;
    wait_quiet(4000, "backlog");
    wait_cycles(100);
    for (int s = 0; s < 8; s++) begin
      expect_result(upd_tags[s], UPDATED, $sformatf("update of slice %0d", s));
      expect_notice(first_tags[s], REASON_QUOTA, $sformatf("updated train of slice %0d", s));
      t = train_of(first_tags[s]);
      if (t >= 0 && tag_time.exists(upd_tags[s]) && trains[t].state == T_GONE &&
          trains[t].notice_time <= tag_time[upd_tags[s]])
        fail($sformatf("slice %0d: notice at cycle %0d, the update's result at %0d", s, trains[t].notice_time,
                       tag_time[upd_tags[s]]));
    end
    reg_write(A_QUOTA, 32'd32);
    drain("backlog");
    case_end();

    // Slices 0 and 5 each queue ten quota notices behind a low evict_ready. Once it rises, both
    // heads wait in the merger, so round robin must alternate between the two slices.
    case_begin("notice_merger_round_robin");
    reg_write(A_TICK_PERIOD, 32'd4096);
    reg_write(A_QUOTA, 32'd1);
    wait_cycles(20);
    evict_ready_low = 1'b1;
    for (int round = 0; round < 11; round++) begin
      void'(send_tagged(random_key(), source_for(0, 70, $urandom()), 1'b1, 1'b0));
      void'(send_tagged(random_key(), source_for(5, 70, $urandom()), 1'b1, 1'b0));
    end
    wait_cycles(600);
    notice_log.delete();
    notice_log_on = 1'b1;
    evict_ready_low = 1'b0;
    wait_quiet(4000, "round robin");
    wait_cycles(100);
    notice_log_on = 1'b0;
    if (notice_log.size() != 20) fail($sformatf("%0d notices from slices 0 and 5, expected 20", notice_log.size()));
    begin
      int run;
      int longest;
      string order;
      run = 0;
      longest = 0;
      order = "";
      for (int i = 0; i < notice_log.size(); i++) begin
        order = {order, $sformatf("%0d", notice_log[i])};
        run = (i > 0 && notice_log[i] == notice_log[i - 1]) ? run + 1 : 1;
        if (run > longest) longest = run;
      end
      note($sformatf("notice order %s", order));
      if (longest > 2) fail($sformatf("one slice served %0d times in a row while the other waited (%s)", longest, order));
    end
    reg_write(A_QUOTA, 32'd32);
    drain("round robin");
    case_end();

    case_begin("generation_reuse_delayed_notice");
    reg_write(A_TICK_PERIOD, 32'd4096);
    reg_write(A_QUOTA, 32'd1);
    wait_cycles(20);
    source = source_for(7, 9, $urandom());
    tags.delete();
    evict_ready_low = 1'b1;
    for (int i = 0; i < 9; i++) begin
      keys[i] = key_for_sets(33, 33, 33, 33, 8'(i * 29 + 3), 24'($urandom()));
      tags.push_back(send_tagged(keys[i], source, 1'b1, 1'b0));
    end
    wait_cycles(400);
    evict_ready_low = 1'b0;
    wait_quiet(2000, "delayed notices");
    for (int i = 9; i < 14; i++) begin
      keys[i] = key_for_sets(33, 33, 33, 33, 8'(i * 29 + 3), 24'($urandom()));
      send_wait(keys[i], source, 1'b1, 1'b0, tag);
      tags.push_back(tag);
      wait_cycles(30);
    end
    wait_cycles(60);
    // a create may be refused while all four positions are still being removed
    u = -1;
    foreach (tags[i]) begin
      if (tag_code.exists(tags[i]) && tag_code[tags[i]] == CREATED) begin
        if (u >= 0) expect_notice(tags[u], REASON_QUOTA, $sformatf("train %0d of the slot", u));
        u = i;
      end
    end
    if (u < 9) fail("no create after the delayed notices");
    reused = 0;
    foreach (tags[i]) begin
      t = train_of(tags[i]);
      if (t < 0) continue;
      for (int j = 0; j < i; j++) begin
        u = train_of(tags[j]);
        if (u >= 0 && trains[u].index == trains[t].index && trains[u].notice_time > trains[t].result_time) reused++;
      end
    end
    note($sformatf("%0d positions reused before the notice of their last train", reused));
    reg_write(A_QUOTA, 32'd32);
    drain("generations");
    case_end();

    // Train A takes way 0 of a free set in slice 4 while evict_ready is low. Each train at that
    // position is left to time out, so that each reuse adds only one waiting notice, and the next
    // train is sent 36 tick periods after the last result, when that removal has finished. The
    // position is reused until the slice takes no more descriptors because its notice path is
    // full, or until a train has A's generation again. Once evict_ready rises, no notice may name
    // a later train of the position in the buffer manager's view (owner).
    case_begin("generation_wrap_waiting_notices");
    reg_write(A_TICK_PERIOD, 32'd16);
    wait_cycles(20);
    begin
      int wrap_set;
      int reuses;
      int wrap_tags [$];
      bit stalled;
      longint sent_at;
      string generations;
      string ending;
      wrap_set = 60;
      while (wrap_set < 256 && !set_free(4, wrap_set)) wrap_set++;
      if (wrap_set == 256) fail("no set of slice 4 free in every way");
      source = source_for(4, 30, $urandom());
      evict_ready_low = 1'b1;
      wait_cycles(4);
      reuses = -1;
      stalled = 1'b0;
      while (wrap_set < 256 && reuses < GEN_COUNT) begin
        key = key_for_sets(wrap_set, $urandom_range(255), $urandom_range(255), $urandom_range(255), 8'($urandom()),
                           24'($urandom()));
        tag = send_tagged(key, source, 1'b0, 1'b0);
        sent_at = cycle;
        while (!tag_code.exists(tag) && cycle - sent_at < 300) @(posedge clk);
        if (!tag_code.exists(tag)) begin
          stalled = 1'b1;
          break;
        end
        if (tag_code[tag] != CREATED || tag_index[tag] != wrap_set) begin
          fail($sformatf("train %0d of the position: %s at index %0d, expected index %0d", reuses + 1,
                         code_name(tag_code[tag]), tag_index[tag], wrap_set));
          break;
        end
        wrap_tags.push_back(tag);
        reuses++;
        if (reuses < GEN_COUNT) wait_cycles(36 * 16);
      end
      generations = "";
      foreach (wrap_tags[i]) generations = {generations, $sformatf(" %0d", tag_gen[wrap_tags[i]])};
      if (stalled) ending = "until the slice took no more descriptors";
      else ending = "up to a wrap";
      note($sformatf("slice 4 index %0d reused %0d times with its notices waiting, %s, generations%s", wrap_set, reuses,
                     ending, generations));
      if (reuses + 1 > NOTICE_WAIT_LIMIT)
        fail($sformatf("%0d notices of slice 4 waited at once, at most %0d may", reuses + 1, NOTICE_WAIT_LIMIT));
      evict_ready_low = 1'b0;
      wait_quiet(2000, "wrap probe");
    end
    drain("generation wrap");
    case_end();

    // The lap slice fills its eviction queue quickly, so a long stall leaves its sweep a lap behind
    // and its live tick must stand still. While its notice queue is full the slice takes no
    // descriptor, so the standing tick is read from the first train created after the stall.
    // Every train of the slice has the first flag, so the last ICMP request in the stall names the
    // arrival tick n of the last train that the sweep removed. The sweep stops at that train's
    // slot or the next, the live tick stands at a full lap from there (n + 64 or n + 65), and
    // after evict_ready rises it gains the held tick and at most one tick per tick period.
    foreach (lap_slices[pass]) begin
      int lap_slice;
      int moved;
      int low;
      int high;
      int stop_tick;
      int probe_tag;
      longint stop_at;
      send_t probe;
      lap_slice = lap_slices[pass];
      case_begin(lap_slice == 3 ? "sweep_stalled_lap" : "sweep_stalled_lap_slice_0");
      arrival_check_enable = 1'b0;
      reg_write(A_TICK_PERIOD, 32'd16);
      wait_cycles(20);
      probe_tag = new_tag();
      icmp_last[lap_slice] = 0;
      stop_at = 0;
      stop_tick = 0;
      for (int c = 0; c < 3240; c++) begin
        if (c < 1100 ? (c % 4 == 0) : (c % 32 == 0))
          push_desc(random_key(), source_for(lap_slice, $urandom_range(255), $urandom()), 1'b1, 1'($urandom_range(1)), 0, 0);
        if (c % 16 == 8)
          push_desc(random_key(), source_for($urandom_range(7), $urandom_range(255), $urandom()), 1'b1, 1'b0, 0, 0);
        if (c == 1100) evict_ready_low = 1'b1;
        if (c == 2700) begin
          stop_at = icmp_last[lap_slice];
          stop_tick = icmp_last_tick[lap_slice];
          evict_ready_low = 1'b0;
          release_at = cycle;

          // the probe goes ahead of the descriptors queued in the stall
          probe.key = random_key();
          probe.source = source_for(lap_slice, 8, $urandom());
          probe.first = 1'b1;
          probe.last = 1'b0;
          probe.earliest = 0;
          probe.tag = probe_tag;
          send_q.push_front(probe);
        end
        @(posedge clk);
      end
      wait_quiet(3000, "stalled sweep");
      wait_left(66 * 16 + 4000, "stalled sweep");
      u = train_of(probe_tag);
      low = 2 * WHEEL_SLOTS;
      high = (u < 0) ? 0 : 2 * WHEEL_SLOTS + 3 + int'((trains[u].result_time - release_at) / 16);
      if (u < 0) begin
        fail("probe train not created");
      end else if (stop_at == 0) begin
        fail("no ICMP request of the slice before the release");
      end else if (release_at - stop_at <= longint'(WHEEL_SLOTS + 1) * 16) begin
        fail($sformatf("the sweep stood for %0d cycles only, less than a lap", release_at - stop_at));
      end else if (high >= TICK_MOD) begin
        fail($sformatf("probe created %0d cycles after the release, too late to judge",
                       trains[u].result_time - release_at));
      end else if (trains[u].state != T_GONE) begin
        fail("probe train never left");
      end else begin
        moved = (trains[u].notice_tick - stop_tick + TICK_MOD) % TICK_MOD;
        if (moved < low || moved > high)
          fail($sformatf("probe arrival tick %0d is %0d ticks after the last swept train's %0d, expected %0d to %0d",
                         trains[u].notice_tick, moved, stop_tick, low, high));
        else
          note($sformatf("sweep stood %0d ticks, probe arrival tick %0d ticks after the last swept train's",
                         (release_at - stop_at) / 16, moved));
      end
      drain("stalled sweep");
      arrival_check_enable = 1'b1;
      case_end();
    end

    // Train X's ICMP request is dropped behind ten earlier requests of slice 2 while icmp_ready is
    // low. Its position (way 0, set 70) is then used by GEN_COUNT more trains of other keys, so that
    // the last one, Y, has X's generation again, and Y's request must be taken as Y's own.
    case_begin("icmp_drop_generation_reuse");
    begin
      logic [63:0] reuse_keys [GEN_COUNT + 1];
      int reuse_tags [GEN_COUNT + 1];
      logic [31:0] drops;
      longint start;
      reg_write(A_TICK_PERIOD, 32'd16);
      wait_cycles(20);
      source = source_for(2, 50, $urandom());
      icmp_ready_low = 1'b1;
      for (int i = 0; i < 10; i++)
        push_desc(key_for_sets(80 + i, 80 + i, 80 + i, 80 + i, 8'($urandom()), 24'($urandom())),
                  source_for(2, 60 + i, $urandom()), 1'b1, 1'b0, 0, 0);
      for (int i = 0; i <= GEN_COUNT; i++)
        reuse_keys[i] = key_for_sets(70, 90 + i, 100 + i, 110 + i, 8'($urandom()), 24'($urandom()));
      reuse_tags[0] = send_tagged(reuse_keys[0], source, 1'b1, 1'b0);
      wait_quiet(400, "trains ahead of X");
      t = train_of(reuse_tags[0]);
      start = cycle;
      while (t >= 0 && trains[t].state != T_GONE && cycle - start < 2000) @(posedge clk);
      wait_cycles(100);
      icmp_ready_low = 1'b0;
      wait_cycles(200);
      if (t < 0 || trains[t].state != T_GONE) fail("X did not time out");
      else if (trains[t].icmp_seen) fail("X's ICMP request was not dropped");
      for (int i = 1; i <= GEN_COUNT; i++) begin
        send_wait(reuse_keys[i], source, i == GEN_COUNT, 1'b0, reuse_tags[i]);
        expect_place(reuse_tags[i], 0, 70, (tag_gen[reuse_tags[0]] + i) % GEN_COUNT, $sformatf("train %0d at X's position", i));
        t = train_of(reuse_tags[i]);
        start = cycle;
        while (t >= 0 && trains[t].state != T_GONE && cycle - start < 2000) @(posedge clk);
        wait_cycles(100);
      end
      t = train_of(reuse_tags[GEN_COUNT]);
      if (t >= 0 && !trains[t].icmp_seen) fail("Y's ICMP request was not matched to Y");
      reg_read(A_ICMP_DROP_COUNT, drops);
      if (drops == 0) fail("no ICMP request dropped");
      drain("ICMP drop and generation reuse");
    end
    case_end();
  endtask

  // random and long stalls on both valid/ready outputs
  task automatic test_backpressure();
    watchdog_limit = 160000;
    boot("backpressure");
    reg_write(A_TICK_PERIOD, 32'd32);
    gen_mode = 0;
    gen_slices = 8'hff;
    gen_rate = 70;

    case_begin("evict_ready_random");
    set_ready(50, 100);
    gen_on = 1'b1;
    wait_cycles(2500);
    drain("random evict_ready");
    case_end();

    case_begin("icmp_ready_random");
    set_ready(100, 30);
    gen_on = 1'b1;
    wait_cycles(2500);
    drain("random icmp_ready");
    case_end();

    case_begin("both_ready_random");
    set_ready(40, 40);
    gen_on = 1'b1;
    wait_cycles(2500);
    drain("random evict_ready and icmp_ready");
    case_end();

    case_begin("evict_ready_long_stall");
    set_ready(100, 100);
    gen_on = 1'b1;
    wait_cycles(1500);
    evict_ready_low = 1'b1;
    wait_cycles(2200);
    evict_ready_low = 1'b0;
    wait_cycles(800);
    drain("long evict_ready stall");
    case_end();

    case_begin("icmp_ready_long_stall");
    set_ready(100, 100);
    gen_on = 1'b1;
    wait_cycles(1200);
    icmp_ready_low = 1'b1;
    wait_cycles(2000);
    icmp_ready_low = 1'b0;
    wait_cycles(500);
    drain("long icmp_ready stall");
    case_end();
    gen_rate = 100;
  endtask

  // every register, limits, unmapped addresses, read-only writes, counters
  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] unmapped [9];
    logic [15:0] counters [10];
    logic [31:0] values [10];
    logic [63:0] key;
    logic [31:0] source;
    int tag;
    longint timeouts;
    watchdog_limit = 120000;
    boot("registers");

    case_begin("register_reset_values");
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_CONTROL, CONTROL_RESET, "CONTROL");
    reg_expect(A_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD");
    reg_expect(A_QUOTA, QUOTA_RESET, "QUOTA");
    reg_expect(A_FULL_LIMIT, FULL_LIMIT_RESET, "FULL_LIMIT");
    reg_expect(A_STATUS, 32'h1, "STATUS");
    for (logic [15:0] a = A_DESC_COUNT; a <= A_ICMP_DROP_COUNT; a += 4) reg_expect(a, 32'h0, "counter");
    case_end();

    case_begin("register_read_back_limits");
    reg_write(A_QUOTA, 32'd0);
    reg_expect(A_QUOTA, 32'd1, "QUOTA 0");
    reg_write(A_QUOTA, 32'd1);
    reg_expect(A_QUOTA, 32'd1, "QUOTA 1");
    reg_write(A_QUOTA, 32'd1024);
    reg_expect(A_QUOTA, 32'd1024, "QUOTA 1024");
    reg_write(A_QUOTA, 32'd1025);
    reg_expect(A_QUOTA, 32'd1024, "QUOTA 1025");
    reg_write(A_QUOTA, 32'd2047);
    reg_expect(A_QUOTA, 32'd1024, "QUOTA 2047");
    reg_write(A_QUOTA, 32'h0000_0800);
    reg_expect(A_QUOTA, 32'd1, "QUOTA 0x800");
    reg_write(A_QUOTA, 32'hffff_f005);
    reg_expect(A_QUOTA, 32'd5, "QUOTA 0xfffff005");
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_FULL_LIMIT, 32'd0);
    reg_expect(A_FULL_LIMIT, 32'd1, "FULL_LIMIT 0");
    reg_write(A_FULL_LIMIT, 32'd1023);
    reg_expect(A_FULL_LIMIT, 32'd1023, "FULL_LIMIT 1023");
    reg_write(A_FULL_LIMIT, 32'd1500);
    reg_expect(A_FULL_LIMIT, 32'd1024, "FULL_LIMIT 1500");
    reg_write(A_FULL_LIMIT, 32'h8000_0007);
    reg_expect(A_FULL_LIMIT, 32'd7, "FULL_LIMIT 0x80000007");
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    reg_write(A_TICK_PERIOD, 32'd0);
    reg_expect(A_TICK_PERIOD, 32'd16, "TICK_PERIOD 0");
    reg_write(A_TICK_PERIOD, 32'd15);
    reg_expect(A_TICK_PERIOD, 32'd16, "TICK_PERIOD 15");
    reg_write(A_TICK_PERIOD, 32'd16);
    reg_expect(A_TICK_PERIOD, 32'd16, "TICK_PERIOD 16");
    reg_write(A_TICK_PERIOD, 32'd12345);
    reg_expect(A_TICK_PERIOD, 32'd12345, "TICK_PERIOD 12345");
    reg_write(A_TICK_PERIOD, 32'h0001_2345);
    reg_expect(A_TICK_PERIOD, 32'h0001_2345, "TICK_PERIOD 0x12345");
    reg_write(A_TICK_PERIOD, 32'd4096);
    reg_write(A_CONTROL, 32'hffff_fffe);
    reg_expect(A_CONTROL, 32'h0, "CONTROL 0xfffffffe");
    reg_write(A_CONTROL, 32'hffff_ffff);
    reg_expect(A_CONTROL, 32'h1, "CONTROL 0xffffffff");
    case_end();

    case_begin("register_unmapped");
    unmapped = '{16'h0018, 16'h001c, 16'h0048, 16'h004c, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hfffc};
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped %04h", unmapped[i]));
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped %04h after a write", unmapped[i]));
    end
    reg_expect(A_ID, ID_VALUE, "ID after unmapped writes");
    reg_expect(A_CONTROL, 32'h1, "CONTROL after unmapped writes");
    reg_expect(A_TICK_PERIOD, 32'd4096, "TICK_PERIOD after unmapped writes");
    reg_expect(A_QUOTA, 32'd32, "QUOTA after unmapped writes");
    reg_expect(A_FULL_LIMIT, FULL_LIMIT_RESET, "FULL_LIMIT after unmapped writes");
    case_end();

    case_begin("register_address_low_bits");
    reg_expect(16'h0001, ID_VALUE, "ID at 0x0001");
    reg_expect(16'h0002, ID_VALUE, "ID at 0x0002");
    reg_expect(16'h0003, ID_VALUE, "ID at 0x0003");
    reg_write(16'h000d, 32'd9);
    reg_expect(A_QUOTA, 32'd9, "QUOTA written at 0x000d");
    reg_expect(16'h000f, 32'd9, "QUOTA read at 0x000f");
    reg_write(16'h000e, 32'd32);
    reg_expect(A_QUOTA, 32'd32, "QUOTA written at 0x000e");
    case_end();

    case_begin("register_counters");
    reg_write(A_TICK_PERIOD, 32'd4096);
    source = source_for(2, 5, $urandom());
    for (int i = 0; i < 5; i++)
      send_wait(key_for_sets(9, 9, 9, 9, 8'(i * 3 + 1), 24'($urandom())), source, 1'b1, 1'b0, tag);
    key = random_key();
    send_wait(key, source, 1'b1, 1'b0, tag);
    send_wait(key, source, 1'b0, 1'b1, tag);
    reg_write(A_QUOTA, 32'd2);
    wait_cycles(20);
    send_wait(random_key(), source, 1'b1, 1'b0, tag);
    expect_result(tag, REFUSED_QUOTA, "create over the quota");
    reg_write(A_QUOTA, 32'd32);
    reg_write(A_FULL_LIMIT, 32'd3);
    wait_cycles(20);
    send_wait(random_key(), source_for(2, 6, $urandom()), 1'b1, 1'b0, tag);
    expect_result(tag, CREATED, "create at the full limit");
    reg_write(A_FULL_LIMIT, FULL_LIMIT_RESET);
    wait_quiet(400, "counters");
    wait_cycles(40);
    check_counters("after inserts");
    drain("counters");
    if (res_by_code[REFUSED_SET_FULL] == 0 || res_by_code[REFUSED_QUOTA] == 0 || notice_by_reason[REASON_QUOTA] == 0
        || notice_by_reason[REASON_FULL] == 0 || notice_by_reason[REASON_TIMEOUT] == 0 || icmp_seen_total == 0)
      fail("not every counter was exercised");
    counters = '{A_DESC_COUNT, A_CREATE_COUNT, A_UPDATE_COUNT, A_REFUSE_SET_COUNT, A_REFUSE_QUOTA_COUNT,
                 A_EVICT_TIMEOUT_COUNT, A_EVICT_QUOTA_COUNT, A_EVICT_FULL_COUNT, A_ICMP_COUNT, A_ICMP_DROP_COUNT};
    case_end();

    case_begin("register_read_only");
    foreach (counters[i]) reg_read(counters[i], values[i]);
    foreach (counters[i]) reg_write(counters[i], 32'h5a5a_5a5a);
    foreach (counters[i]) reg_expect(counters[i], values[i], "counter after a write");
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_write(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'h1, "STATUS after a write");
    case_end();

    case_begin("tick_enable_off");
    reg_write(A_TICK_PERIOD, 32'd16);
    reg_write(A_CONTROL, 32'h0);
    reg_expect(A_CONTROL, 32'h0, "CONTROL 0");
    wait_cycles(100);
    timeouts = notice_by_reason[REASON_TIMEOUT];
    for (int i = 0; i < 20; i++)
      void'(send_tagged(random_key(), source_for(i % 8, i, $urandom()), 1'b1, 1'b0));
    wait_quiet(400, "creates with the tick off");
    wait_cycles(3000);
    if (notice_by_reason[REASON_TIMEOUT] != timeouts)
      fail($sformatf("%0d timeout notices with tick_enable clear", notice_by_reason[REASON_TIMEOUT] - timeouts));
    if (live_trains != 20) fail($sformatf("%0d trains in the table, expected 20", live_trains));
    reg_write(A_CONTROL, 32'h1);
    drain("tick enable");
    case_end();
  endtask

  // a transfer whose request the host holds after the acknowledge
  task automatic cfg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  task automatic cfg_wait_ack(input string what, output logic [31:0] read_data);
    int count;
    count = 0;
    do begin
      @(posedge clk_cfg);
      count++;
    end while (!cfg_ack && count < 500);
    if (!cfg_ack) fail($sformatf("%s: no cfg_ack", what));
    read_data = cfg_rdata;
  endtask

  task automatic cfg_lower(input string what);
    int count;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    count = 0;
    do begin
      @(posedge clk_cfg);
      count++;
    end while (cfg_ack && count < 500);
    if (cfg_ack) fail($sformatf("%s: cfg_ack stays high", what));
  endtask

  // the core comes back clean: credits, STATUS, reset values, empty table
  task automatic check_core_fresh_body(string what);
    int tag;
    logic [31:0] data;
    wait_credits_body(what);
    wait_status_body(what);
    reg_expect(A_CONTROL, CONTROL_RESET, {what, " CONTROL"});
    reg_expect(A_TICK_PERIOD, TICK_PERIOD_RESET, {what, " TICK_PERIOD"});
    reg_expect(A_FULL_LIMIT, FULL_LIMIT_RESET, {what, " FULL_LIMIT"});
    reg_read(A_DESC_COUNT, data);
    if (data != 32'(desc_sent)) fail($sformatf("%s: DESC_COUNT %0d, expected %0d", what, data, desc_sent));
    for (int s = 0; s < 8; s++) begin
      tag = send_tagged(random_key(), source_for(s, $urandom_range(255), $urandom()), 1'b1, 1'b0);
      wait_quiet_body(400, what);
      expect_result(tag, CREATED, $sformatf("%s: create in slice %0d", what, s));
      if (tag_code.exists(tag) && tag_gen[tag] != 1) fail($sformatf("%s: generation %0d after reset", what,
                                                                   tag_gen[tag]));
    end
  endtask

  task automatic traffic_setup(int tick_period);
    reg_write(A_TICK_PERIOD, 32'(tick_period));
    reg_write(A_QUOTA, 32'd20);
    reg_write(A_FULL_LIMIT, 32'd500);
    gen_mode = 0;
    gen_slices = 8'hff;
    gen_rate = 80;
    set_ready(60, 60);
  endtask

  // rst_n alone
  task automatic test_reset_core();
    logic [63:0] keys [8];
    logic [31:0] source;
    logic [31:0] data;
    int tags [8];
    int tag;
    longint ack_at;
    watchdog_limit = 150000;
    boot("core reset");

    case_begin("core_reset_mid_traffic");
    traffic_setup(32);
    gen_on = 1'b1;
    wait_cycles(3000);
    core_reset(20);
    gen_on = 1'b0;
    send_q.delete();
    set_ready(100, 100);
    check_core_fresh("after rst_n in traffic");
    reg_expect(A_QUOTA, QUOTA_RESET, "QUOTA after rst_n");
    drain("after rst_n in traffic");
    case_end();

    case_begin("core_reset_first_cycle_access");
    core_reset(16);
    reg_read(A_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID read in the first cycle after rst_n: %08h", data));
    ack_at = cfg_ack_cycle;
    reg_read(A_STATUS, data);
    if (cfg_ack_cycle < release_cycle + 256 && data !== 32'h0)
      fail($sformatf("STATUS %08h only %0d cycles after rst_n, before the tables can be clear", data,
                     cfg_ack_cycle - release_cycle));
    note($sformatf("first access acknowledged %0d cycles after rst_n", ack_at - release_cycle));
    check_core_fresh("after a short rst_n");
    drain("first access");
    case_end();

    case_begin("core_reset_pending_request");
    core_reset_start(0, 40);
    wait_cycles(6);
    reg_write(A_QUOTA, 32'd7);
    resets_finish();
    reg_expect(A_QUOTA, 32'd7, "write pending during rst_n");
    hist_set(H_QUOTA, 7);
    check_core_fresh("after a pending write");
    reg_write(A_QUOTA, 32'd32);
    drain("pending request");
    case_end();

    case_begin("core_reset_min_length");
    traffic_setup(32);
    gen_on = 1'b1;
    wait_cycles(1500);
    core_reset(16);
    gen_on = 1'b0;
    send_q.delete();
    set_ready(100, 100);
    check_core_fresh("after rst_n of 16 cycles");
    reg_expect(A_QUOTA, QUOTA_RESET, "QUOTA after rst_n of 16 cycles");
    drain("minimum rst_n");
    case_end();

    case_begin("core_reset_handshake_replay");
    for (int offset = 0; offset < 8; offset++) begin
      cfg_raise(1'b1, A_QUOTA, 32'(50 + offset));
      cfg_wait_ack("held write", data);
      repeat (offset) @(posedge clk_cfg);
      core_reset(16);
      repeat (3) @(posedge clk_cfg);
      cfg_lower("held write");
      reg_read(A_ID, data);
      if (data !== ID_VALUE) fail($sformatf("offset %0d: read after the held write returns %08h", offset, data));
      reg_read(A_QUOTA, data);
      if (data !== QUOTA_RESET)
        fail($sformatf("offset %0d: QUOTA %0d, the write acknowledged before rst_n was served again", offset, data));
      hist_set(H_QUOTA, count_limit(data));
      reg_write(A_QUOTA, 32'd9);
      reg_expect(A_QUOTA, 32'd9, $sformatf("offset %0d: write after the reset", offset));
      reg_write(A_QUOTA, 32'd32);
      wait_credits("handshake replay");
    end
    case_end();

    case_begin("clearing_after_reset");
    reg_write(A_QUOTA, 32'd1);
    wait_cycles(20);
    source = source_for(0, 3, $urandom());
    for (int i = 0; i < 8; i++) begin
      keys[i] = key_for_sets(140, 140, 140, 140, 8'(i * 13 + 7), 24'($urandom()));
      send_wait(keys[i], source, 1'b1, 1'b0, tags[i]);
      wait_cycles(20);
    end
    core_reset(16);
    reg_read(A_STATUS, data);
    if (cfg_ack_cycle < release_cycle + 256 && data !== 32'h0)
      fail($sformatf("STATUS %08h %0d cycles after rst_n", data, cfg_ack_cycle - release_cycle));
    wait_credits("clearing");
    wait_status("clearing");
    for (int i = 0; i < 8; i++) begin
      send_wait(keys[i], source, 1'b0, 1'b1, tag);
      expect_result(tag, (i < 4) ? CREATED : REFUSED_SET_FULL, $sformatf("key %0d after rst_n", i));
      if (i < 4) expect_place(tag, i, 140, 1, $sformatf("key %0d after rst_n", i));
    end
    drain("clearing");
    case_end();
  endtask

  // rst_cfg_n alone
  task automatic test_reset_cfg();
    logic [31:0] data;
    bit done;
    int count;
    watchdog_limit = 120000;
    boot("register reset");

    case_begin("cfg_reset_mid_traffic");
    traffic_setup(32);
    gen_on = 1'b1;
    wait_cycles(1500);
    reg_start(1'b0, A_ID, 32'h0);
    repeat (2) @(posedge clk_cfg);
    cfg_reset(6);
    reg_finish(data, done);
    if (done && data !== ID_VALUE) fail($sformatf("read under rst_cfg_n returns %08h", data));
    wait_cycles(1500);
    reg_expect(A_ID, ID_VALUE, "ID after rst_cfg_n");
    reg_expect(A_QUOTA, 32'd20, "QUOTA kept through rst_cfg_n");
    reg_expect(A_FULL_LIMIT, 32'd500, "FULL_LIMIT kept through rst_cfg_n");
    reg_expect(A_TICK_PERIOD, 32'd32, "TICK_PERIOD kept through rst_cfg_n");
    gen_on = 1'b0;
    drain("rst_cfg_n in traffic");
    case_end();

    case_begin("cfg_reset_first_cycle_access");
    for (int k = 0; k < 3; k++) begin
      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      repeat (4) @(negedge clk_cfg);
      cfg_we = 1'b0;
      cfg_addr = (k == 0) ? A_ID : A_QUOTA;
      cfg_req = 1'b1;
      rst_cfg_n = 1'b1;
      cfg_wait_ack("first cycle after rst_cfg_n", data);
      if (data !== ((k == 0) ? ID_VALUE : 32'(hist_now(H_QUOTA))))
        fail($sformatf("read raised in the first cycle after rst_cfg_n returns %08h", data));
      cfg_lower("first cycle after rst_cfg_n");
    end
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    cfg_we = 1'b1;
    cfg_addr = A_QUOTA;
    cfg_wdata = 32'd11;
    cfg_req = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_wait_ack("write in the first cycle after rst_cfg_n", data);
    cfg_lower("write in the first cycle after rst_cfg_n");
    hist_set(H_QUOTA, 11);
    reg_expect(A_QUOTA, 32'd11, "write raised in the first cycle after rst_cfg_n");
    reg_write(A_QUOTA, 32'd32);
    case_end();

    case_begin("cfg_reset_min_length");
    cfg_reset(4);
    reg_expect(A_ID, ID_VALUE, "ID after rst_cfg_n of 4 cycles");
    reg_start(1'b1, A_QUOTA, 32'd13);
    repeat (3) @(posedge clk_cfg);
    cfg_reset(4);
    reg_finish(data, done);
    reg_write(A_QUOTA, 32'd13);
    reg_expect(A_QUOTA, 32'd13, "write repeated after rst_cfg_n of 4 cycles");
    reg_write(A_QUOTA, 32'd32);
    case_end();

    case_begin("cfg_reset_ignores_requests");
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = A_ID;
    cfg_req = 1'b1;
    count = 0;
    repeat (12) begin
      @(posedge clk_cfg);
      if (cfg_ack && cfg_in_reset) count++;
    end
    if (count > 0) fail("cfg_ack during rst_cfg_n");
    cfg_req = 1'b0;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (20) @(posedge clk_cfg);
    if (cfg_ack) fail("cfg_ack high after rst_cfg_n with no request");
    reg_expect(A_ID, ID_VALUE, "ID after ignored request");
    drain("register reset");
    case_end();
  endtask

  // each reset in each cycle of a register transfer
  task automatic test_reset_transfer();
    logic [31:0] data;
    logic [31:0] value;
    bit done;
    longint start;
    int length;
    watchdog_limit = 250000;
    boot("transfer");

    start = cycle;
    cfg_raise(1'b1, A_QUOTA, 32'd32);
    length = 0;
    do begin
      @(posedge clk_cfg);
      length++;
    end while (!cfg_ack && length < 500);
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    do begin
      @(posedge clk_cfg);
      length++;
    end while (cfg_ack && length < 1000);
    note($sformatf("a write takes %0d clk_cfg cycles", length));

    case_begin("core_reset_each_cycle_write");
    for (int k = 0; k <= length + 2; k++) begin
      value = 32'(100 + k);
      reg_start(1'b1, A_QUOTA, value);
      repeat (k) @(posedge clk_cfg);
      core_reset(16);
      reg_finish(data, done);
      if (!done) fail($sformatf("cycle %0d: write under rst_n not completed", k));
      wait_credits("write under rst_n");
      reg_read(A_QUOTA, data);
      if (data !== value && data !== QUOTA_RESET)
        fail($sformatf("cycle %0d: QUOTA %0d after a write of %0d under rst_n", k, data, value));
      reg_expect(A_ID, ID_VALUE, $sformatf("cycle %0d: ID after a write under rst_n", k));
      hist_set(H_QUOTA, count_limit(data));
    end
    case_end();

    case_begin("core_reset_each_cycle_read");
    for (int k = 0; k <= length + 2; k++) begin
      reg_start(1'b0, A_ID, 32'h0);
      repeat (k) @(posedge clk_cfg);
      core_reset(16);
      reg_finish(data, done);
      if (!done) fail($sformatf("cycle %0d: read under rst_n not completed", k));
      else if (data !== ID_VALUE) fail($sformatf("cycle %0d: ID read under rst_n returns %08h", k, data));
      wait_credits("read under rst_n");
      reg_write(A_FULL_LIMIT, 32'd300);
      reg_start(1'b0, A_FULL_LIMIT, 32'h0);
      repeat (k) @(posedge clk_cfg);
      core_reset(16);
      reg_finish(data, done);
      if (!done) fail($sformatf("cycle %0d: read under rst_n not completed", k));
      else if (data !== 32'd300 && data !== FULL_LIMIT_RESET)
        fail($sformatf("cycle %0d: FULL_LIMIT read under rst_n returns %08h", k, data));

      // An acknowledge ahead of the end of rst_n was served before the reset, and the read-data
      // register keeps its word through the reset.
      if (done && cfg_ack_cycle < rst_rise_cycle && data !== 32'd300)
        fail($sformatf("cycle %0d: FULL_LIMIT read acknowledged before rst_n rose returns %08h", k, data));
      wait_credits("read under rst_n");
      reg_expect(A_FULL_LIMIT, FULL_LIMIT_RESET, $sformatf("cycle %0d: FULL_LIMIT after rst_n", k));
    end
    case_end();

    case_begin("cfg_reset_each_cycle_write");
    for (int k = 0; k <= length + 2; k++) begin
      value = 32'(200 + k);
      reg_start(1'b1, A_QUOTA, value);
      repeat (k) @(posedge clk_cfg);
      cfg_reset(4);
      reg_finish(data, done);
      if (!done) begin
        reg_access(1'b1, A_QUOTA, value, data, done);
        if (!done) fail($sformatf("cycle %0d: repeated write not completed", k));
      end
      reg_read(A_QUOTA, data);
      if (data !== value) fail($sformatf("cycle %0d: QUOTA %0d after a write of %0d across rst_cfg_n", k, data, value));
      reg_expect(A_ID, ID_VALUE, $sformatf("cycle %0d: ID after rst_cfg_n", k));
      hist_set(H_QUOTA, count_limit(data));
    end
    case_end();

    case_begin("both_resets_each_cycle_write");
    for (int k = 0; k <= length + 2; k++) begin
      value = 32'(300 + k);
      reg_start(1'b1, A_QUOTA, value);
      repeat (k) @(posedge clk_cfg);
      cfg_reset_start(0, 4, 1'b0);
      core_reset(16);
      resets_finish();
      reg_finish(data, done);
      wait_credits("write under both resets");
      reg_read(A_QUOTA, data);
      if (data !== value && data !== QUOTA_RESET)
        fail($sformatf("cycle %0d: QUOTA %0d after a write of %0d under both resets", k, data, value));
      reg_expect(A_ID, ID_VALUE, $sformatf("cycle %0d: ID after both resets", k));
      hist_set(H_QUOTA, count_limit(data));
    end
    reg_write(A_QUOTA, 32'd32);
    check_core_fresh("after the transfer resets");
    drain("transfer resets");
    case_end();
  endtask

  // both resets from a random state, at the minimum length, in both orders
  task automatic test_reset_random();
    logic [31:0] data;
    bit done;
    int order;
    int delay_ps;
    watchdog_limit = 200000;
    boot("random resets");
    for (int iteration = 0; iteration < 5; iteration++) begin
      order = iteration % 3;
      case (iteration)
        0: case_begin("resets_together_min_length");
        1: case_begin("resets_rst_n_first");
        2: case_begin("resets_rst_cfg_n_first");
        default: case_begin($sformatf("resets_random_start_%0d", iteration - 2));
      endcase
      traffic_setup(16 + $urandom_range(48));
      set_ready($urandom_range(30, 100), $urandom_range(30, 100));
      gen_on = 1'b1;
      wait_cycles(300 + $urandom_range(900));
      delay_ps = $urandom_range(900);
      reg_start(1'b0, A_DESC_COUNT, 32'h0);
      repeat ($urandom_range(6)) @(posedge clk_cfg);
      #(real'(delay_ps) / 1000.0);
      case (order)
        0: begin
          cfg_reset_start(0, 4, 1'b1);
          rst_n = 1'b0;
          repeat (16) @(negedge clk);
          rst_n = 1'b1;
          resets_finish();
        end
        1: begin
          rst_n = 1'b0;
          repeat (5) @(negedge clk);
          rst_cfg_n = 1'b0;
          repeat (11) @(negedge clk);
          rst_n = 1'b1;
          repeat (4) @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
        end
        default: begin
          rst_cfg_n = 1'b0;
          @(negedge clk_cfg);
          rst_n = 1'b0;
          repeat (3) @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
          repeat (16) @(negedge clk);
          rst_n = 1'b1;
        end
      endcase
      reg_finish(data, done);
      gen_on = 1'b0;
      send_q.delete();
      set_ready(100, 100);
      check_core_fresh("after both resets");
      reg_expect(A_QUOTA, QUOTA_RESET, "QUOTA after both resets");
      reg_expect(A_ID, ID_VALUE, "ID after both resets");
      drain("random resets");
      case_end();
    end
  endtask

  // long steps, run by one service process so that each is built once
  localparam int SVC_QUIET = 1;
  localparam int SVC_CREDITS = 2;
  localparam int SVC_STATUS = 3;
  localparam int SVC_BOOT = 4;
  localparam int SVC_COUNTERS = 5;
  localparam int SVC_DRAIN = 6;
  localparam int SVC_LEFT = 7;
  localparam int SVC_FRESH = 8;

  int svc_cmd = 0;
  longint svc_limit = 0;
  string svc_what = "";

  initial begin
    forever begin
      wait (svc_cmd != 0);
      case (svc_cmd)
        SVC_QUIET: wait_quiet_body(svc_limit, svc_what);
        SVC_CREDITS: wait_credits_body(svc_what);
        SVC_STATUS: wait_status_body(svc_what);
        SVC_BOOT: boot_body(svc_what);
        SVC_COUNTERS: check_counters_body(svc_what);
        SVC_DRAIN: drain_body(svc_what);
        SVC_LEFT: wait_left_body(svc_limit, svc_what);
        SVC_FRESH: check_core_fresh_body(svc_what);
        default: ;
      endcase
      svc_cmd = 0;
    end
  end

  task automatic service(int command, longint limit, string what);
    wait (svc_cmd == 0);
    svc_limit = limit;
    svc_what = what;
    svc_cmd = command;
    wait (svc_cmd == 0);
  endtask

  task automatic wait_quiet(longint limit, string what);
    service(SVC_QUIET, limit, what);
  endtask

  task automatic wait_credits(string what);
    service(SVC_CREDITS, 0, what);
  endtask

  task automatic wait_status(string what);
    service(SVC_STATUS, 0, what);
  endtask

  task automatic boot(string what);
    service(SVC_BOOT, 0, what);
  endtask

  task automatic check_counters(string what);
    service(SVC_COUNTERS, 0, what);
  endtask

  task automatic drain(string what);
    service(SVC_DRAIN, 0, what);
  endtask

  task automatic wait_left(longint limit, string what);
    service(SVC_LEFT, limit, what);
  endtask

  task automatic check_core_fresh(string what);
    service(SVC_FRESH, 0, what);
  endtask

  // each run in its own process, so that no single process grows too large to build
  int run_index = -1;
  string run_names [12] = '{"workload", "latency", "hazards", "wheel", "limits", "second_review", "backpressure", "registers", "reset_core", "reset_cfg", "reset_transfer", "reset_random"};
  bit run_done = 1'b0;

  initial begin
    wait (run_index == 0);
    test_workload();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 1);
    test_latency();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 2);
    test_hazards();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 3);
    test_wheel();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 4);
    test_limits();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 5);
    test_second_review();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 6);
    test_backpressure();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 7);
    test_registers();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 8);
    test_reset_core();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 9);
    test_reset_cfg();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 10);
    test_reset_transfer();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 11);
    test_reset_random();
    run_done = 1'b1;
  end



  initial begin
    for (int i = 0; i < 2048; i++) source_pool[i] = $urandom();
    for (int s = 0; s < 8; s++) latency_max[s] = 0;
    hist_reset();
    model_reset();
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_handle=%h", trace_handle));
    for (int i = 0; i < 12; i++) begin
      if (test_name == run_names[i]) run_index = i;
    end
    if (run_index >= 0) begin
      wait (run_done);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
