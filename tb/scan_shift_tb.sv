// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, traced lengths and polarities of the netlist
  `include "scan_chains.svh"

  localparam int WALK = LONGEST + 1;
  localparam int PATTERN = 2 * WALK + 2 * LONGEST + 1;
  localparam int CYCLES = PATTERN + LONGEST + 1;
  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  bit pattern [CHAINS][PATTERN];
  bit seen [CHAINS][CYCLES];

  // Build each chain's pattern: a walking one, a walking zero, then a
  // pseudo-random run seeded by the chain's index
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'(chain) * 32'h9E37_79B9);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (bit_index < WALK) begin
          pattern[chain][bit_index] = (bit_index == 0);
        end else if (bit_index < 2 * WALK) begin
          pattern[chain][bit_index] = (bit_index != WALK);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][bit_index] = state[0];
        end
      end
    end
  end

  // Count the bits where a chain's output differs from its input at a delay
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (seen[chain][bit_index + delay] != (pattern[chain][bit_index] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string polarity(bit invert);
    return invert ? "inverting" : "non-inverting";
  endfunction

  int failures = 0;

  initial begin
    $display("scan shift: %0d chains, longest %0d, %0d pattern bits, %0d cycles",
             CHAINS, LONGEST, PATTERN, CYCLES);

    // Reset for 8 edges in functional mode, well past the minimum of 4
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // Pulse scan_en for one cycle to see the hold check fail
    if ($test$plusargs("scan_en_pulse")) begin
      scan_en = 1'b1;
      @(negedge clk);
      scan_en = 1'b0;
    end
    repeat (2) @(negedge clk);
    $display("scan shift: reset done at %0t", $time);

    // Shift, sampling each output just before the next input bit
    scan_en = 1'b1;
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      end
      @(negedge clk);
    end

    // Judge each chain at its traced length, and find what it does if not that
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      string found;
      errors = LENGTH[chain] < 0 ? PATTERN : mismatches(chain, LENGTH[chain], INVERT[chain]);
      if (errors == 0) begin
        $display("chain %2d: length %0d, %s, %0d bits in order: PASS", chain, LENGTH[chain],
                 polarity(INVERT[chain]), PATTERN);
      end else begin
        found = "no delay up to the longest chain returns the pattern";
        failures++;
        for (int delay = 0; delay <= LONGEST; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (mismatches(chain, delay, 1'(invert)) == 0) begin
              found = $sformatf("the pattern returns after %0d cycles, %s", delay,
                                polarity(1'(invert)));
            end
          end
        end
        if (LENGTH[chain] < 0) begin
          $display("chain %2d: broken in the netlist, %s: FAIL", chain, found);
        end else begin
          $display("chain %2d: length %0d, %0d of %0d bits wrong, %s: FAIL", chain,
                   LENGTH[chain], errors, PATTERN, found);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // Hold scan_en two cycles around each change, since the flow's constraints
  // give its paths two cycles
  int scan_en_stable = 2;
  logic scan_en_last = 1'b0;
  always @(posedge clk) begin
    if (scan_en !== scan_en_last) begin
      if (scan_en_stable < 2) begin
        $display("SCAN FAIL: scan_en changed after %0d stable cycles", scan_en_stable);
        failures++;
      end
      scan_en_stable = 1;
      scan_en_last = scan_en;
    end else begin
      scan_en_stable++;
    end
  end

  // Stop a hung simulation
  initial begin
    #(PERIOD_NS * (CYCLES + 100));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
