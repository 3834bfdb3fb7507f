// Insert latency of every slice through fte_top, for the RTL or the final netlists of both levels
`timescale 1ns/1ps
module latency_tb;

  // Field positions that the old and the new result word share
  localparam int RES_HANDLE_LSB = 0;
  localparam int RES_SLICE_LSB = 26;
  localparam int SOURCE_LSB = 64;
  localparam int FIRST_BIT = 96;
  localparam int LAST_BIT = 97;
  localparam int HANDLE_LSB = 112;
  localparam int PARSER_CREDITS = 16;
  localparam int RESULT_TIMEOUT = 64;

  localparam real period_ns = 0.909;
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic desc_credit;
  logic res_valid;
  logic [47:0] res_data;
  logic evict_valid;
  logic [63:0] evict_data;
  logic icmp_valid;
  logic [95:0] icmp_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  // The netlist's scan flops and clock gates see scan_en and test_mode low, as in function.
  fte_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .clk_scan(1'b0),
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
    .evict_ready(1'b1),
    .icmp_valid(icmp_valid),
    .icmp_data(icmp_data),
    .icmp_ready(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'h0000),
    .cfg_wdata(32'h0000_0000),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  always #(period_ns / 2.0) clk = ~clk;

  always #2.0 clk_cfg = ~clk_cfg;

  // Cycle count and the dispatch valids at each slice's pins. Both are read at the falling edge,
  // because a gate-level flop's output changes in the same time step as the rising edge.
  longint cycle = 0;
  int errors = 0;
  int credits = 0;
  logic [7:0] slice_dispatch;

  always @(posedge clk) cycle <= cycle + 1;

  assign slice_dispatch = {dut.u_slice_7.disp_valid, dut.u_slice_6.disp_valid, dut.u_slice_5.disp_valid,
                           dut.u_slice_4.disp_valid, dut.u_slice_3.disp_valid, dut.u_slice_2.disp_valid,
                           dut.u_slice_1.disp_valid, dut.u_slice_0.disp_valid};

  always @(negedge clk) begin
    if (rst_n && desc_credit === 1'b1) credits++;
  end

  task automatic fail(string what);
    $display("ERROR cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // A descriptor is driven at a falling edge and taken by the next rising edge, which is where
  // its latency is counted from. A result seen high at a falling edge is taken by the next
  // rising edge, which is where the count ends, as the bench counts it.
  task automatic insert(input int slice, input logic [63:0] key, input logic [31:0] source,
                        input bit first, input bit last, input logic [15:0] handle, output int latency);
    longint entry;
    logic [7:0] dispatched;
    bit seen;
    latency = -1;
    dispatched = '0;
    seen = 1'b0;
    @(negedge clk);
    if (credits == 0) fail("no parser credit left");
    credits--;
    desc_valid = 1'b1;
    desc_data = '0;
    desc_data[63:0] = key;
    desc_data[SOURCE_LSB +: 32] = source;
    desc_data[FIRST_BIT] = first;
    desc_data[LAST_BIT] = last;
    desc_data[HANDLE_LSB +: 16] = handle;
    entry = cycle + 1;
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = '0;
    while (!seen && cycle - entry < RESULT_TIMEOUT) begin
      if (res_valid === 1'b1) begin
        seen = 1'b1;
        latency = int'(cycle + 1 - entry);
        if (res_data[RES_HANDLE_LSB +: 16] !== handle)
          fail($sformatf("slice %0d: result handle %04h, sent %04h", slice, res_data[RES_HANDLE_LSB +: 16], handle));
        if (res_data[RES_SLICE_LSB +: 3] !== 3'(slice))
          fail($sformatf("slice %0d: result from slice %0d", slice, res_data[RES_SLICE_LSB +: 3]));
      end else if (res_valid !== 1'b0) begin
        fail($sformatf("slice %0d: res_valid is %b", slice, res_valid));
      end
      dispatched = dispatched | slice_dispatch;
      if (!seen) @(negedge clk);
    end
    if (!seen) fail($sformatf("slice %0d: no result within %0d cycles", slice, RESULT_TIMEOUT));
    if (dispatched !== 8'(1 << slice))
      fail($sformatf("slice %0d: dispatch valids %08b at the slice pins", slice, dispatched));
  endtask

  int create_latency;
  int update_latency;
  logic [63:0] key;
  logic [31:0] source;
  logic [15:0] handle = 16'h0100;

  initial begin
    // reset, then the tables' clearing and the parser's credits
    repeat (40) @(negedge clk);
    rst_cfg_n = 1'b1;
    rst_n = 1'b1;
    while (credits < PARSER_CREDITS && cycle < 2000) @(negedge clk);
    repeat (8) @(negedge clk);
    if (credits != PARSER_CREDITS) fail($sformatf("%0d parser credits after reset, expected %0d", credits, PARSER_CREDITS));
    $display("credits %0d at cycle %0d", credits, cycle);

    // one create and one update for each slice, nothing else in flight
    for (int slice = 0; slice < 8; slice++) begin
      key = {32'h5EED_0000 + 32'(slice), 32'h9E37_79B9 * 32'(slice + 1)};
      source = 32'h1357_9BDF + 32'(slice) * 32'h0101_0100;
      source[2:0] = 3'(slice) ^ source[31:29];
      insert(slice, key, source, 1'b1, 1'b0, handle, create_latency);
      handle++;
      repeat (20) @(negedge clk);
      insert(slice, key, source, 1'b0, 1'b1, handle, update_latency);
      handle++;
      repeat (20) @(negedge clk);
      $display("LATENCY slice %0d create %0d update %0d", slice, create_latency, update_latency);
    end

    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL %0d errors", errors);
    $finish;
  end

endmodule
