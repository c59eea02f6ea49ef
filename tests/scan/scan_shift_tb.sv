// Scan shift bench: every chain must return its pattern after exactly its traced length.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam int CLOCKS = 2;        // 0 core_clk, 1 apb_pclk
  localparam int MAX_CYCLES = 1 << 14;
  localparam int EXTRA = 64;        // pattern bits beyond the longest chain
  localparam real HALF_PERIOD = 5.0;

  // DESIGN
  logic                core_clk;
  logic                apb_pclk;
  logic                scan_en;
  logic                test_mode;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

`ifdef SCAN_TOP
  srpe dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  srpe_slice dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // CHAIN TABLE
  // Three words a chain, as the trace writes them: length (0 if broken),
  // polarity (1 if inverting) and clock.
  logic [31:0] table_words [0:3*CHAINS-1];
  int          length   [CHAINS];
  logic        polarity [CHAINS];
  int          clock_of [CHAINS];

  // PATTERNS
  logic        pattern  [CHAINS][MAX_CYCLES];
  logic        observed [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr     [CHAINS];

  int cycles [CLOCKS];
  int pattern_length [CLOCKS];
  int failures;
  int checked_bits;

  // Each chain starts on 0011 runs and then follows its own LFSR.
  function automatic logic next_bit(int chain, int index);
    logic [31:0] state;
    if (index < 32) begin
      return index[1];
    end
    state = lfsr[chain];
    lfsr[chain] = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[31];
  endfunction

  // Number of output bits that differ from the pattern delayed by a chain of
  // the given length and polarity, counting from the first bit out.
  function automatic int mismatches(int chain, int flops, logic invert, int bits, bit stop_early);
    int count;
    count = 0;
    for (int index = 0; index < bits; index++) begin
      if (observed[chain][index + flops - 1] !== (pattern[chain][index] ^ invert)) begin
        count++;
        if (stop_early) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  // Pattern bits that have left a chain of the given length by the end of the shift
  function automatic int window(int chain, int flops);
    int clock;
    clock = clock_of[chain];
    return (cycles[clock] - flops + 1 < pattern_length[clock]) ? cycles[clock] - flops + 1 : pattern_length[clock];
  endfunction

  function automatic string sense(logic invert);
    if (invert) begin
      return "inverting";
    end
    return "true";
  endfunction

  // SHIFT
  task automatic shift(int clock);
    for (int cycle = 0; cycle < cycles[clock]; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock && cycle < pattern_length[clock]) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #(HALF_PERIOD);
      if (clock == 0) begin
        core_clk = 1'b1;
      end else begin
        apb_pclk = 1'b1;
      end
      #(HALF_PERIOD);
      if (clock == 0) begin
        core_clk = 1'b0;
      end else begin
        apb_pclk = 1'b0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock) begin
          observed[chain][cycle] = scan_out[chain];
        end
      end
    end
  endtask

  initial begin
    int longest [CLOCKS];
    int chains_on [CLOCKS];
    string chain_file;
    int found;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    $readmemh(chain_file, table_words);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      longest[clock] = 0;
      chains_on[clock] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[3*chain];
      polarity[chain] = table_words[3*chain + 1][0];
      clock_of[chain] = table_words[3*chain + 2];
      lfsr[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      chains_on[clock_of[chain]]++;
      if (length[chain] > longest[clock_of[chain]]) begin
        longest[clock_of[chain]] = length[chain];
      end
    end

    // A broken chain has no traced length, so its clock gets the longest
    // pattern that the arrays can take.
    for (int clock = 0; clock < CLOCKS; clock++) begin
      pattern_length[clock] = longest[clock] + EXTRA;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock && length[chain] == 0) begin
          pattern_length[clock] = (MAX_CYCLES - EXTRA) / 2;
        end
      end
      cycles[clock] = 2 * pattern_length[clock] - EXTRA;
      if (cycles[clock] > MAX_CYCLES) begin
        $fatal(1, "a chain of %0d flops needs more than %0d cycles", longest[clock], MAX_CYCLES);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < pattern_length[clock_of[chain]]; index++) begin
        pattern[chain][index] = next_bit(chain, index);
      end
    end

    // Shift mode, resets released, each clock's chains in turn with the
    // other clock stopped, so a flop on the wrong clock breaks its chain.
    core_clk = 1'b0;
    apb_pclk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    failures = 0;
    checked_bits = 0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      if (chains_on[clock] > 0) begin
        shift(clock);
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bits;
      int wrong;
      bits = pattern_length[clock_of[chain]];
      if (length[chain] > 0) begin
        wrong = mismatches(chain, length[chain], polarity[chain], bits, 1'b0);
        checked_bits += bits;
      end else begin
        wrong = -1;
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits shifted in %0d %s cycles, all correct",
                 chain, length[chain], sense(polarity[chain]), bits,
                 cycles[clock_of[chain]], clock_of[chain] ? "apb_pclk" : "core_clk");
      end else begin
        failures++;
        if (wrong > 0) begin
          $display("chain %0d: FAIL, %0d of %0d bits differ from the input delayed by %0d flops (%s)",
                   chain, wrong, bits, length[chain], sense(polarity[chain]));
        end else begin
          $display("chain %0d: FAIL, the trace found no complete chain", chain);
        end

        // Which delay, if any, the output does follow
        found = 0;
        for (int flops = 1; flops <= cycles[clock_of[chain]] - EXTRA + 1; flops++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (found == 0 && mismatches(chain, flops, invert[0], window(chain, flops), 1'b1) == 0) begin
              $display("chain %0d: output follows the input after %0d flops (%s)",
                       chain, flops, sense(invert[0]));
              found = flops;
            end
          end
        end
        if (found == 0) begin
          $display("chain %0d: output follows the input at no delay up to %0d flops",
                   chain, cycles[clock_of[chain]] - EXTRA + 1);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked", CHAINS, checked_bits);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
