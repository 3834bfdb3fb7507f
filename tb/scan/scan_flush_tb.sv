`timescale 1ns / 1ps
// Scan flush of a gate-level netlist, with the chain table from scan_trace.tcl
module scan_flush_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 32768;
  localparam realtime HALF_PERIOD = 5ns;

  logic              shift_clock = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  scan_dut u_dut (
    .shift_clock(shift_clock),
    .scan_enable(scan_enable),
    .chain_in(chain_in),
    .chain_out(chain_out)
  );

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                length [CHAINS];
  bit                inverted [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                unknown [CHAINS];

  string             chains_file;
  int                tail;
  int                longest;
  int                cycles;
  int                failures;

  initial begin
    int file;
    int chain;
    int chain_length;
    int parity;
    int fields;
    bit expected;

    // chain table
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FLUSH FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("tail=%d", tail)) tail = 256;
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
      inverted[index] = 1'b0;
      compared[index] = 0;
      mismatches[index] = 0;
      unknown[index] = 0;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL: cannot read %s", chains_file);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", chain, chain_length, parity);
      if (fields == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inverted[chain] = parity[0];
      end else begin
        break;
      end
    end
    $fclose(file);

    failures = 0;
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1) begin
        $display("chain %0d: no length in %s, the chain is broken", index, chains_file);
        failures++;
      end else if (length[index] > longest) begin
        longest = length[index];
      end
    end
    cycles = 2 * longest + tail;
    if (failures != 0 || cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: %0d chains without a length, %0d cycles", failures, cycles);
      $finish;
    end

    // 0011 over the longest chain, then random bits, so that both have left every chain at the end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < longest) pattern[cycle] = {CHAINS{cycle[1]}};
      else pattern[cycle] = CHAINS'($urandom);
    end

    // Shift. After rising edge n, scan_out must show the bit that went in ahead of edge
    // n - length + 1, inverted if the chain has an odd number of inversions.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      chain_in = pattern[cycle];
      #HALF_PERIOD shift_clock = 1'b1;
      #HALF_PERIOD shift_clock = 1'b0;
      #1ps;
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle + 1 < length[index]) continue;
        expected = pattern[cycle + 1 - length[index]][index] ^ inverted[index];
        compared[index]++;
        if ($isunknown(chain_out[index])) begin
          if (unknown[index] < 3) $display("chain %0d: X at scan_out after edge %0d", index, cycle + 1);
          unknown[index]++;
        end else if (chain_out[index] !== expected) begin
          if (mismatches[index] < 3) begin
            $display("chain %0d: scan_out %b after edge %0d, expected %b", index, chain_out[index], cycle + 1, expected);
          end
          mismatches[index]++;
        end
      end
    end

    // summary
    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %0d: %0d flip-flops, %s, %0d bits compared, %0d mismatches, %0d unknown", index,
               length[index], inverted[index] ? "inverted" : "not inverted", compared[index],
               mismatches[index], unknown[index]);
      if (mismatches[index] != 0 || unknown[index] != 0 || compared[index] < tail) failures++;
    end
    $display("%0d shift cycles of %0.1f ns", cycles, 2 * HALF_PERIOD / 1ns);
    if (failures == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL: %0d chains", failures);
    $finish;
  end

endmodule
