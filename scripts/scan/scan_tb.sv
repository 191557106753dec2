`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int MAX_CHAINS = 6;
  localparam int RANDOM_BITS = 64;
  localparam int REPORT_LIMIT = 10;

  // SHIFT MODE
  logic clk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  scan_dut dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN TABLE
  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int longest = 0;

  initial begin
    if (!$value$plusargs("chains=%d", chains)) begin
      $fatal(1, "scan-shift: no chain table given");
    end
    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "scan-shift: chain %0d missing from the chain table", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan-shift: chain %0d missing from the chain table", chain);
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // PATTERN
  // Each chain gets its own random head, then enough ones to fill the longest chain and as many zeros after them.
  // While the zeros pass the reset synchronizer stages, every later flop still holds a one, so a clear in mid-shift
  // shows as a missing one at scan_out.
  logic [RANDOM_BITS-1:0] random_bits [MAX_CHAINS];

  initial begin
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (int index = 0; index < RANDOM_BITS; index++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        random_bits[chain][index] = lfsr[0];
      end
    end
  end

  function automatic logic pattern(input int chain, input int position);
    if (position <= RANDOM_BITS) begin
      return random_bits[chain][position - 1];
    end
    return position <= RANDOM_BITS + longest;
  endfunction

  // SHIFT AND COMPARE
  // Bit j enters at the j-th rising edge, so after edge j the chain's last flop holds bit j - length + 1. Before
  // edge length it must still hold its unknown start value.
  int errors = 0;
  int compared [MAX_CHAINS];
  int first_known [MAX_CHAINS];

  task automatic report(input int chain, input int edge_count, input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL  chain %0d after %0d cycles: %s", chain, edge_count, text);
    end
  endtask

  initial begin
    int cycles;

    #1;
    cycles = RANDOM_BITS + 2 * longest;
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      compared[chain] = 0;
      first_known[chain] = 0;
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern(chain, edge_count);
      end
      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < chains; chain++) begin
        if (first_known[chain] == 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edge_count;
        end
        if (edge_count < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            report(chain, edge_count, $sformatf("scan_out is %b before the chain is full", scan_out[chain]));
          end
        end else begin
          logic expected;
          expected = pattern(chain, edge_count - length[chain] + 1) ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            report(chain, edge_count, $sformatf("scan_out is %b, expected %b", scan_out[chain], expected));
          end
        end
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      $display("chain %0d: %0d flops, first bit out after %0d cycles, %0d bits compared", chain, length[chain],
               first_known[chain], compared[chain]);
    end
    if (errors > 0) begin
      $fatal(1, "scan-shift: %0d mismatches", errors);
    end
    $display("scan-shift: PASS, %0d chains, %0d cycles", chains, cycles);
    $finish;
  end

endmodule
