// Merger register, skid register and pin register of a valid/ready output. The merger may load
// whenever the merger and skid registers are not both full, which depends on registers only, so
// the ready pin reaches nothing but the state, skid and pin registers. Those registers hold
// their word through a multiplexer rather than a clock gate: a gate's enable must settle before
// the gate's own clock, which comes ahead of the registers' by the gate and its subtree, and on the
// top's clock tree the ready pin missed the gates' enables by up to 218 ps at the slow corner.
//
// Each of those registers' next value is computed from registers alone for both values of the
// ready pin, and the pin selects between the two in one cell right in front of the register
// (fte_top_late_select). Written as plain multiplexers, synthesis folded the pin into merged
// clock enables, and the ICMP ready pin reached the skid registers through six gates and missed
// setup by 111 ps at the slow corner after the clock tree.
module fte_top_output_queue #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             space,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             merge_valid;
  logic [WIDTH-1:0] merge_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             pending;
  logic             skid_load_ready;
  logic             skid_load_stalled;
  logic             out_load_ready;
  logic             out_load_stalled;
  logic [WIDTH-1:0] out_word;
  logic             merge_clk;

  // next {merge_valid, skid_valid, out_valid} and next words, with the ready pin high and low
  logic [2:0]       state_ready;
  logic [2:0]       state_stalled;
  logic [WIDTH-1:0] skid_data_ready;
  logic [WIDTH-1:0] skid_data_stalled;
  logic [WIDTH-1:0] out_data_ready;
  logic [WIDTH-1:0] out_data_stalled;
  logic [2:0]       state_next;
  logic [WIDTH-1:0] skid_data_next;
  logic [WIDTH-1:0] out_data_next;

  assign space = !(merge_valid && skid_valid);
  assign pending = skid_valid || merge_valid;

  // The merger register empties into the pin register, or into the skid register while stalled.
  assign state_ready = !rst_n ? 3'b000 : {load, skid_valid && merge_valid, pending};
  assign state_stalled = !rst_n ? 3'b000 : {
    (!merge_valid || !out_valid || !skid_valid) ? load : merge_valid,
    out_valid ? pending : skid_valid && merge_valid,
    out_valid || pending
  };

  assign skid_load_ready = merge_valid && skid_valid;
  assign skid_load_stalled = merge_valid && (out_valid ? !skid_valid : skid_valid);
  assign out_load_ready = pending;
  assign out_load_stalled = !out_valid && pending;

  assign skid_data_ready = skid_load_ready ? merge_data : skid_data;
  assign skid_data_stalled = skid_load_stalled ? merge_data : skid_data;

  // the pin register is cleared so that the port never shows an unknown word
  assign out_word = skid_valid ? skid_data : merge_data;
  assign out_data_ready = !rst_n ? '0 : out_load_ready ? out_word : out_data;
  assign out_data_stalled = !rst_n ? '0 : out_load_stalled ? out_word : out_data;

  fte_top_late_select #(.WIDTH(3)) u_state_select (
    .select(out_ready),
    .when_high(state_ready),
    .when_low(state_stalled),
    .y(state_next)
  );

  fte_top_late_select #(.WIDTH(WIDTH)) u_skid_select (
    .select(out_ready),
    .when_high(skid_data_ready),
    .when_low(skid_data_stalled),
    .y(skid_data_next)
  );

  fte_top_late_select #(.WIDTH(WIDTH)) u_out_select (
    .select(out_ready),
    .when_high(out_data_ready),
    .when_low(out_data_stalled),
    .y(out_data_next)
  );

  always_ff @(posedge clk) begin
    {merge_valid, skid_valid, out_valid} <= state_next;
    skid_data <= skid_data_next;
    out_data <= out_data_next;
  end

  // merger data register
  fte_clock_gate u_merge_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= load_data;
  end

endmodule
