// Scan shift harness

module scan_shift_tb;

  parameter int CHAINS = 20;
  parameter int PATTERN = 64;

  logic clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0] chain_table [CHAINS];
  logic        pattern_bits [CHAINS][PATTERN];
  int          early [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  int          first_known [CHAINS];
  int          longest;
  string       table_file;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz; it starts high, so that the first rising edge
  // comes after the first bit is presented
  always #5 clk = ~clk;

  // Build a pattern per chain: a start mark, the chain number and its
  // complement, then a pseudo-random tail seeded by the chain number
  function automatic void build_sequences();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h9e37);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (bit_index < 4) begin
          pattern_bits[chain][bit_index] = (bit_index != 1);
        end else if (bit_index < 12) begin
          pattern_bits[chain][bit_index] = chain[bit_index - 4];
        end else if (bit_index < 20) begin
          pattern_bits[chain][bit_index] = !chain[bit_index - 12];
        end else begin
          pattern_bits[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endfunction

  function automatic logic input_bit(int chain, int cycle);
    return (cycle >= 0 && cycle < PATTERN) ? pattern_bits[chain][cycle] : 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, chain_table);
    build_sequences();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0) begin
        $fatal(1, "scan_shift: chain table has no entry for chain %0d", chain);
      end
      if (chain_table[chain][15:0] > longest) begin
        longest = chain_table[chain][15:0];
      end
      early[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      first_known[chain] = -1;
    end
    $display("scan_shift: shifting %0d chains for %0d cycles", CHAINS, longest + PATTERN + 8);

    // Present bit c before edge c+1, and after edge e expect the bit
    // that entered a chain's length of edges earlier
    for (int edge_count = 0; edge_count <= longest + PATTERN + 8; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_table[chain][15:0];
        if (edge_count > 0 && !$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
          first_known[chain] = edge_count;
        end
        if (edge_count > 0 && edge_count < length) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (edge_count >= length) begin
          expected = input_bit(chain, edge_count - length) ^ chain_table[chain][16];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edge_count;
            end
          end
        end
        scan_in[chain] = input_bit(chain, edge_count);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (early[chain] == 0 && wrong[chain] == 0) begin
          $display("scan_shift: chain %0d PASS, data out after %0d cycles as expected", chain, first_known[chain]);
        end else begin
          failed++;
          $display("scan_shift: chain %0d FAIL, expected data after %0d cycles, first known value after %0d (-1 for none), %0d early and %0d wrong bits (first wrong after %0d)",
                   chain, chain_table[chain][15:0], first_known[chain], early[chain], wrong[chain], first_wrong[chain]);
        end
      end
      $display("scan_shift: simulation done, %0d chains, %0d fail", CHAINS, failed);
      if (failed != 0) begin
        $error("scan_shift: %0d chains fail", failed);
      end
    end
    $finish;
  end

endmodule
