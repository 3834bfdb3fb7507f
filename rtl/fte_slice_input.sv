// Dispatch port register, input FIFO and dispatch credit return. Every received descriptor is
// written into the FIFO entry at the write pointer, which only advances when the descriptor is not
// taken straight from the port register, so that the entry clock gates are enabled from flip-flops.
module fte_slice_input
  import fte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_done,

  input  logic         disp_valid,
  input  logic [127:0] disp_data,
  output logic         disp_credit,

  output logic         desc_avail,
  output logic [SLICE_KEY_BITS-1:0] desc_key,
  output logic [7:0]   desc_slot,
  output logic         desc_first,
  output logic         desc_last,
  output logic [15:0]  desc_handle,
  input  logic         desc_take
);

  localparam int WORD_BITS = SLICE_KEY_BITS + 26;
  localparam int DEPTH = SLICE_DISP_CREDITS;

  logic                 in_valid;
  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] port_word;
  logic [DEPTH-1:0][WORD_BITS-1:0] fifo_word;
  logic [WORD_BITS-1:0] head_word;
  logic [DEPTH-1:0]     entry_clk;
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           fill;
  logic                 fifo_empty;
  logic                 push;
  logic                 pop;
  logic [3:0]           credits_owed;
  logic                 credits_started;

  // port register
  assign port_word = {disp_data[DESC_HANDLE_LSB +: 16],
                      disp_data[DESC_LAST],
                      disp_data[DESC_FIRST],
                      disp_data[DESC_SRC_LSB + 3 +: 8],
                      disp_data[DESC_KEY_LSB +: SLICE_KEY_BITS]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= disp_valid;
    end
  end

  // The word register loads every cycle, so that disp_valid drives a single flop and meets its
  // port budget. in_word is only read while in_valid is set.
  always_ff @(posedge clk) begin
    in_word <= port_word;
  end

  // FIFO entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;

    assign load = in_valid && write_pointer == 3'(entry);

    fte_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= in_word;
    end

    assign fifo_word[entry] = word;
  end

  assign fifo_empty = fill == 4'd0;
  assign head_word = fifo_word[read_pointer];
  assign push = in_valid && !(desc_take && fifo_empty);
  assign pop = desc_take && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + {3'd0, push} - {3'd0, pop};
    end
  end

  // issue side
  assign desc_avail = in_valid || !fifo_empty;
  assign {desc_handle, desc_last, desc_first, desc_slot, desc_key} = fifo_empty ? in_word : head_word;

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd0;
      credits_started <= 1'b0;
      disp_credit <= 1'b0;
    end else begin
      credits_started <= clear_done;
      disp_credit <= credits_owed != 4'd0;
      credits_owed <= credits_owed
                      + ((clear_done && !credits_started) ? 4'(SLICE_DISP_CREDITS) : 4'd0)
                      + {3'd0, desc_take}
                      - {3'd0, credits_owed != 4'd0};
    end
  end

endmodule
