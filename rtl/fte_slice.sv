// Hardened slice of Leros-FTE: 1,024 trains in four context and four link banks, with the timer
// wheel and the per-source lists. After reset it clears its tables for 256 cycles, then returns its
// dispatch credits. The insert pipeline orders every context access, the list unit every list update.
module fte_slice
  import fte_pkg::*;
(
  // clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // identity, tick and settings
  input  logic [2:0]   slice_id,
  input  logic         tick,
  input  logic [10:0]  ctl_quota,
  input  logic [10:0]  ctl_full_limit,

  // dispatch
  input  logic         disp_valid,
  input  logic [127:0] disp_data,
  output logic         disp_credit,

  // results
  output logic         res_valid,
  output logic [47:0]  res_data,
  input  logic         res_credit,

  // eviction notices
  output logic         evict_valid,
  output logic [63:0]  evict_data,
  input  logic         evict_credit,

  // ICMP requests
  output logic         icmp_valid,
  output logic [95:0]  icmp_data,
  input  logic         icmp_credit,
  output logic         icmp_drop,

  // feedthrough, west side
  input  logic         ft_w_res_valid,
  input  logic [47:0]  ft_w_res_data,
  output logic         ft_w_res_credit,
  input  logic         ft_w_evict_valid,
  input  logic [63:0]  ft_w_evict_data,
  output logic         ft_w_evict_credit,
  input  logic         ft_w_icmp_valid,
  input  logic [95:0]  ft_w_icmp_data,
  input  logic         ft_w_icmp_drop,
  output logic         ft_w_icmp_credit,

  // feedthrough, east side
  output logic         ft_e_res_valid,
  output logic [47:0]  ft_e_res_data,
  input  logic         ft_e_res_credit,
  output logic         ft_e_evict_valid,
  output logic [63:0]  ft_e_evict_data,
  input  logic         ft_e_evict_credit,
  output logic         ft_e_icmp_valid,
  output logic [95:0]  ft_e_icmp_data,
  output logic         ft_e_icmp_drop,
  input  logic         ft_e_icmp_credit
);

  // The reset is registered like every other port, so it reaches the flip-flops from inside the
  // slice. The top takes this register into account in its reset distribution.
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // port registers
  logic        tick_q;
  logic [10:0] quota_q;
  logic [10:0] full_limit_q;
  logic [2:0]  slice_id_q;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= tick;
    end
  end

  always_ff @(posedge clk) begin
    quota_q <= ctl_quota;
    full_limit_q <= ctl_full_limit;
    slice_id_q <= slice_id;
  end

  // The scan chains of the netlist are stitched between these ports.
  assign scan_out = scan_in;

  // table clearing after reset
  logic [8:0] clear_count;
  logic       clear_done;

  assign clear_done = clear_count[8];

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      clear_count <= '0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // units
  logic                      desc_avail;
  logic [SLICE_KEY_BITS-1:0] desc_key;
  logic [7:0]                desc_slot;
  logic                      desc_first;
  logic                      desc_last;
  logic [15:0]               desc_handle;
  logic                      desc_take;

  logic [TICK_BITS-1:0]      live_tick;
  logic [SLOT_BITS-1:0]      wheel_read_slot;
  logic [9:0]                wheel_head;
  logic [9:0]                wheel_tail;
  logic                      wheel_nonempty;
  logic [SLOT_BITS-1:0]      wheel_write_slot;
  logic                      wheel_write_head;
  logic [9:0]                wheel_write_head_index;
  logic [1:0]                wheel_write_head_lap;
  logic                      wheel_write_tail;
  logic [9:0]                wheel_write_tail_index;
  logic                      wheel_write_fill;
  logic                      wheel_write_nonempty;
  logic                      sweep_request;
  logic [9:0]                sweep_index;
  logic                      sweep_grant;
  logic                      sweep_unlinked;
  logic [1:0]                sweep_mark_valid;
  logic [1:0][9:0]           sweep_mark_index;
  logic                      takeover_head;
  logic                      takeover_head_early;
  logic                      takeover_q;
  logic                      peek_request;
  logic [9:0]                peek_index;
  logic                      peek_valid;
  logic [31:0]               peek_word;
  logic [LIST_EVICTIONS-1:0] list_mark_valid;
  logic [LIST_EVICTIONS-1:0][9:0] list_mark_index;
  logic                      list_resolving;
  logic                      search_enable;
  logic [SLOT_BITS-1:0]      oldest_slot;
  logic                      oldest_found;

  logic                      list_remove_request;
  logic [9:0]                list_remove_index;
  logic [1:0]                list_remove_reason;
  logic                      list_remove_grant;
  logic                      push_remove;
  logic [1:0]                push_remove_kind;
  logic [7:0]                push_remove_slot;
  logic [1:0]                push_remove_reason;
  logic                      push_unlink;
  logic                      push_unlink_sweep;
  logic [7:0]                push_unlink_slot;
  logic [9:0]                push_unlink_index;
  logic [TICK_BITS-1:0]      push_unlink_tick;
  logic                      push_create;
  logic [7:0]                push_create_slot;
  logic [9:0]                push_create_index;
  logic [TICK_BITS-1:0]      push_create_tick;
  logic [3:0]                queue_fill;
  logic [3:0]                evict_pending;
  logic [7:0]                lookup_slot;
  logic [4:0]                pending_increments;
  logic [4:0]                pending_decrements;
  logic                      oldest_open;
  logic                      list_drop;

  logic                      result_push;
  logic [RES_LAST:0]         result_word;
  logic [2:0]                result_fill;
  logic                      notice_push;
  logic [NOTICE_WORD_BITS-1:0] notice_word;
  logic [2:0]                notice_fill;
  logic                      icmp_push;
  logic [ICMP_WORD_BITS-1:0] icmp_word;

  logic [WAYS-1:0]           context_enable;
  logic [WAYS-1:0]           context_write;
  logic [WAYS-1:0][7:0]      context_address;
  logic [WAYS-1:0][63:0]     context_write_data;
  logic [WAYS-1:0][63:0]     context_read_data;
  logic [WAYS-1:0]           link_enable;
  logic [WAYS-1:0]           link_write;
  logic [WAYS-1:0][7:0]      link_address;
  logic [WAYS-1:0][31:0]     link_write_data;
  logic [WAYS-1:0][31:0]     link_read_data;

  logic                      source_busy;
  logic [6:0]                insert_source_address;
  logic                      list_source_read;
  logic [6:0]                list_source_address;
  logic [63:0]               source_read_data;
  logic                      list_source_write;
  logic [6:0]                list_source_write_address;
  logic [63:0]               list_source_write_mask;
  logic [63:0]               list_source_write_data;

  fte_slice_input u_input (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_credit(disp_credit),
    .desc_avail(desc_avail),
    .desc_key(desc_key),
    .desc_slot(desc_slot),
    .desc_first(desc_first),
    .desc_last(desc_last),
    .desc_handle(desc_handle),
    .desc_take(desc_take)
  );

  fte_slice_insert u_insert (
    .clk(clk),
    .rst_n(slice_rst_n),
    .clear_done(clear_done),
    .slice_id(slice_id_q),
    .quota(quota_q),
    .full_limit(full_limit_q),
    .live_tick(live_tick),
    .desc_avail(desc_avail),
    .desc_key(desc_key),
    .desc_slot(desc_slot),
    .desc_first(desc_first),
    .desc_last(desc_last),
    .desc_handle(desc_handle),
    .desc_take(desc_take),
    .list_remove_request(list_remove_request),
    .list_remove_index(list_remove_index),
    .list_remove_reason(list_remove_reason),
    .list_remove_grant(list_remove_grant),
    .sweep_request(sweep_request),
    .sweep_index(sweep_index),
    .sweep_grant(sweep_grant),
    .sweep_mark_valid(sweep_mark_valid),
    .sweep_mark_index(sweep_mark_index),
    .list_mark_valid(list_mark_valid),
    .list_mark_index(list_mark_index),
    .context_enable(context_enable),
    .context_write(context_write),
    .context_address(context_address),
    .context_write_data(context_write_data),
    .context_read_data(context_read_data),
    .source_busy(source_busy),
    .source_read_address(insert_source_address),
    .source_read_data(source_read_data),
    .push_remove(push_remove),
    .push_remove_kind(push_remove_kind),
    .push_remove_slot(push_remove_slot),
    .push_remove_reason(push_remove_reason),
    .push_unlink(push_unlink),
    .push_unlink_sweep(push_unlink_sweep),
    .push_unlink_slot(push_unlink_slot),
    .push_unlink_index(push_unlink_index),
    .push_unlink_tick(push_unlink_tick),
    .push_create(push_create),
    .push_create_slot(push_create_slot),
    .push_create_index(push_create_index),
    .push_create_tick(push_create_tick),
    .queue_fill(queue_fill),
    .evict_pending(evict_pending),
    .lookup_slot(lookup_slot),
    .pending_increments(pending_increments),
    .pending_decrements(pending_decrements),
    .oldest_open(oldest_open),
    .list_drop(list_drop),
    .takeover_head(takeover_head),
    .takeover_head_early(takeover_head_early),
    .takeover_q(takeover_q),
    .result_push(result_push),
    .result_word(result_word),
    .result_fill(result_fill),
    .notice_push(notice_push),
    .notice_word(notice_word),
    .notice_fill(notice_fill),
    .icmp_push(icmp_push),
    .icmp_word(icmp_word)
  );

  fte_slice_list u_list (
    .clk(clk),
    .rst_n(slice_rst_n),
    .push_remove(push_remove),
    .push_remove_kind(push_remove_kind),
    .push_remove_slot(push_remove_slot),
    .push_remove_reason(push_remove_reason),
    .push_unlink(push_unlink),
    .push_unlink_sweep(push_unlink_sweep),
    .push_unlink_slot(push_unlink_slot),
    .push_unlink_index(push_unlink_index),
    .push_unlink_tick(push_unlink_tick),
    .push_create(push_create),
    .push_create_slot(push_create_slot),
    .push_create_index(push_create_index),
    .push_create_tick(push_create_tick),
    .queue_fill(queue_fill),
    .evict_pending(evict_pending),
    .lookup_slot(lookup_slot),
    .pending_increments(pending_increments),
    .pending_decrements(pending_decrements),
    .oldest_open(oldest_open),
    .source_port_busy(source_busy),
    .source_read(list_source_read),
    .source_read_address(list_source_address),
    .source_read_data(source_read_data),
    .source_write(list_source_write),
    .source_write_address(list_source_write_address),
    .source_write_mask(list_source_write_mask),
    .source_write_data(list_source_write_data),
    .link_enable(link_enable),
    .link_write(link_write),
    .link_address(link_address),
    .link_write_data(link_write_data),
    .link_read_data(link_read_data),
    .wheel_read_slot(wheel_read_slot),
    .wheel_head(wheel_head),
    .wheel_tail(wheel_tail),
    .wheel_nonempty(wheel_nonempty),
    .wheel_write_slot(wheel_write_slot),
    .wheel_write_head(wheel_write_head),
    .wheel_write_head_index(wheel_write_head_index),
    .wheel_write_head_lap(wheel_write_head_lap),
    .wheel_write_tail(wheel_write_tail),
    .wheel_write_tail_index(wheel_write_tail_index),
    .wheel_write_fill(wheel_write_fill),
    .wheel_write_nonempty(wheel_write_nonempty),
    .search_enable(search_enable),
    .oldest_slot(oldest_slot),
    .oldest_found(oldest_found),
    .sweep_mark_valid(sweep_mark_valid),
    .sweep_mark_index(sweep_mark_index),
    .sweep_unlinked(sweep_unlinked),
    .peek_request(peek_request),
    .peek_index(peek_index),
    .peek_valid(peek_valid),
    .peek_word(peek_word),
    .list_resolving(list_resolving),
    .list_mark_valid(list_mark_valid),
    .list_mark_index(list_mark_index),
    .remove_request(list_remove_request),
    .remove_index(list_remove_index),
    .remove_reason(list_remove_reason),
    .remove_grant(list_remove_grant),
    .drop_q(list_drop),
    .takeover_head(takeover_head),
    .takeover_head_early(takeover_head_early),
    .takeover_q(takeover_q)
  );

  fte_slice_wheel u_wheel (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .tick(tick_q),
    .create(push_create),
    .live_tick(live_tick),
    .read_slot(wheel_read_slot),
    .read_head(wheel_head),
    .read_tail(wheel_tail),
    .read_nonempty(wheel_nonempty),
    .write_slot(wheel_write_slot),
    .write_head(wheel_write_head),
    .write_head_index(wheel_write_head_index),
    .write_head_lap(wheel_write_head_lap),
    .write_tail(wheel_write_tail),
    .write_tail_index(wheel_write_tail_index),
    .write_fill(wheel_write_fill),
    .write_nonempty(wheel_write_nonempty),
    .sweep_request(sweep_request),
    .sweep_index(sweep_index),
    .sweep_grant(sweep_grant),
    .sweep_unlinked(sweep_unlinked),
    .sweep_mark_valid(sweep_mark_valid),
    .sweep_mark_index(sweep_mark_index),
    .peek_request(peek_request),
    .peek_index(peek_index),
    .peek_valid(peek_valid),
    .peek_word(peek_word),
    .list_mark_valid(list_mark_valid),
    .list_mark_index(list_mark_index),
    .list_resolving(list_resolving),
    .search_enable(search_enable),
    .oldest_slot(oldest_slot),
    .oldest_found(oldest_found)
  );

  fte_slice_output u_output (
    .clk(clk),
    .rst_n(slice_rst_n),
    .slice_id(slice_id_q),
    .result_push(result_push),
    .result_word(result_word),
    .result_fill(result_fill),
    .notice_push(notice_push),
    .notice_word(notice_word),
    .notice_fill(notice_fill),
    .icmp_push(icmp_push),
    .icmp_word(icmp_word),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .evict_valid(evict_valid),
    .evict_data(evict_data),
    .evict_credit(evict_credit),
    .icmp_valid(icmp_valid),
    .icmp_data(icmp_data),
    .icmp_credit(icmp_credit),
    .icmp_drop(icmp_drop)
  );

  fte_slice_feedthrough u_feedthrough (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .ft_w_res_valid(ft_w_res_valid),
    .ft_w_res_data(ft_w_res_data),
    .ft_w_res_credit(ft_w_res_credit),
    .ft_w_evict_valid(ft_w_evict_valid),
    .ft_w_evict_data(ft_w_evict_data),
    .ft_w_evict_credit(ft_w_evict_credit),
    .ft_w_icmp_valid(ft_w_icmp_valid),
    .ft_w_icmp_data(ft_w_icmp_data),
    .ft_w_icmp_drop(ft_w_icmp_drop),
    .ft_w_icmp_credit(ft_w_icmp_credit),
    .ft_e_res_valid(ft_e_res_valid),
    .ft_e_res_data(ft_e_res_data),
    .ft_e_res_credit(ft_e_res_credit),
    .ft_e_evict_valid(ft_e_evict_valid),
    .ft_e_evict_data(ft_e_evict_data),
    .ft_e_evict_credit(ft_e_evict_credit),
    .ft_e_icmp_valid(ft_e_icmp_valid),
    .ft_e_icmp_data(ft_e_icmp_data),
    .ft_e_icmp_drop(ft_e_icmp_drop),
    .ft_e_icmp_credit(ft_e_icmp_credit)
  );

  // context and link banks
  for (genvar way = 0; way < WAYS; way++) begin : g_bank
    fte_sram_1p_256x64 u_context (
      .clk(clk),
      .enable(context_enable[way] || !clear_done),
      .write(context_write[way] || !clear_done),
      .address(clear_done ? context_address[way] : clear_count[7:0]),
      .write_data(clear_done ? context_write_data[way] : 64'd0),
      .read_data(context_read_data[way])
    );

    fte_sram_1p_256x32 u_link (
      .clk(clk),
      .enable(link_enable[way]),
      .write(link_write[way]),
      .address(link_address[way]),
      .write_data(link_write_data[way]),
      .read_data(link_read_data[way])
    );
  end

  // source table
  fte_sram_2p_128x64 u_source (
    .clk(clk),
    .read_enable(source_busy || list_source_read),
    .read_address(source_busy ? insert_source_address : list_source_address),
    .read_data(source_read_data),
    .write_enable(list_source_write || (!clear_count[8] && !clear_count[7])),
    .write_address(clear_done ? list_source_write_address : clear_count[6:0]),
    .write_mask(clear_done ? list_source_write_mask : 64'hFFFF_FFFF_FFFF_FFFF),
    .write_data(clear_done ? list_source_write_data : 64'd0)
  );

endmodule
