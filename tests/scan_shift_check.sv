// ============================================================================
// scan_shift_check.sv  Shift and check every scan chain of one level
// ============================================================================

module scan_shift_check #(
  parameter string LEVEL  = "plane_slice",
  parameter int    CHAINS = 8
) (
  output logic              clk,
  output logic              rst_n,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHECK_BITS = 256;
  localparam realtime PERIOD     = 5.0;

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  // Rising edge n at n * PERIOD + PERIOD / 2
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int unsigned lengths  [CHAINS];
  bit          inverted [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int length;
    int odd;
    bit listed [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open chain table '%s'", path);
    end
    while ($fscanf(file, "%d %d %d", chain, length, odd) == 3) begin
      if (chain < 0 || chain >= CHAINS || listed[chain] || length < 1 || odd < 0 || odd > 1) begin
        $fatal(1, "scan shift: bad row for chain %0d in '%s'", chain, path);
      end
      listed[chain]   = 1'b1;
      lengths[chain]  = length;
      inverted[chain] = (odd == 1);
    end
    $fclose(file);
    foreach (listed[k]) begin
      if (!listed[k]) begin
        $fatal(1, "scan shift: '%s' has no row for chain %0d", path, k);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // One xorshift generator a chain, seeded by the simulator's seed
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[0];
  endfunction

  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  // Bit n goes in before rising edge n, and scan_out is sampled just before
  // that edge. A chain of length L then gives bit n back as sample n + L.
  task automatic shift(input int cycles);
    logic [CHAINS-1:0] bits;

    #(PERIOD / 10);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen.push_back(scan_out);
      for (int k = 0; k < CHAINS; k++) begin
        bits[k] = next_bit(k);
      end
      scan_in = bits;
      sent.push_back(bits);
      #(PERIOD);
    end
  endtask

  // ==========================================================================
  // Check
  // ==========================================================================

  function automatic bit follows(int chain, int lag, bit flip);
    for (int cycle = lag; cycle < seen.size(); cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - lag][chain] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity_name(bit flip);
    return flip ? "inverted" : "true";
  endfunction

  // A failing chain is searched for the length and polarity that it does
  // have, leaving at least CHECK_BITS samples to compare.
  function automatic string diagnose(int chain);
    for (int lag = 0; lag <= seen.size() - CHECK_BITS; lag++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (follows(chain, lag, flip[0])) begin
          return $sformatf("behaves as length %0d, %s", lag, polarity_name(flip[0]));
        end
      end
    end
    return "no length and polarity match";
  endfunction

  function automatic bit check_chain(int chain);
    int length;
    int known_from;
    int unknown;
    int wrong;
    int first_wrong;
    bit pass;

    length = lengths[chain];

    known_from = seen.size();
    while (known_from > 0 && !$isunknown(seen[known_from - 1][chain])) begin
      known_from--;
    end

    unknown     = 0;
    wrong       = 0;
    first_wrong = -1;
    for (int cycle = length; cycle < seen.size(); cycle++) begin
      if ($isunknown(seen[cycle][chain])) begin
        unknown++;
      end else if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inverted[chain])) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = cycle;
        end
      end
    end
    pass = (unknown == 0 && wrong == 0);

    $display("chain %2d  length %5d  polarity %8s  known from %5d  compared %5d  %s",
             chain, length, polarity_name(inverted[chain]), known_from,
             seen.size() - length, pass ? "PASS" : "FAIL");
    if (!pass) begin
      if (wrong > 0) begin
        $display("chain %2d  %0d unknown and %0d wrong after the flush, first wrong at sample %0d",
                 chain, unknown, wrong, first_wrong);
      end else begin
        $display("chain %2d  %0d unknown and %0d wrong after the flush", chain, unknown, wrong);
      end
      $display("chain %2d  %s", chain, diagnose(chain));
    end
    return pass;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string table_path;
    int    longest;
    int    passed;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    read_chains(table_path);

    // Shift mode with both resets released
    rst_n     = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = $urandom() | 32'd1;
      if (lengths[k] > longest) begin
        longest = lengths[k];
      end
    end

    $display("scan shift: %s, %0d chains, %0d cycles at %.1f ns", LEVEL, CHAINS,
             longest + CHECK_BITS, PERIOD);
    shift(longest + CHECK_BITS);

    passed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      passed += check_chain(k);
    end

    if (passed != CHAINS) begin
      $fatal(1, "scan shift: %s, %0d of %0d chains fail", LEVEL, CHAINS - passed, CHAINS);
    end
    $display("scan shift: %s, every chain passes", LEVEL);
    $finish;
  end

endmodule
