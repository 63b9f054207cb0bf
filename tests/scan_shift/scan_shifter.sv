// Shifts a pseudo-random stream and a flush through every scan chain and checks each scan output.
module scan_shifter #(
  parameter string LEVEL = "",
  parameter int    WIDTH = 4                    // scan_in and scan_out bits of the level
) (
  output logic             scan_clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  // CHAIN TABLE
  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTED come from the netlist's trace.
  `include "chains.svh"

  localparam time PERIOD = 10ns;
  localparam int  SHOWN = 5;                    // mismatches printed for each chain

  // STIMULUS
  // One PRBS-31 generator for each chain, seeded apart, so that no two chains
  // carry the same stream.
  logic [30:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];

  function automatic bit next_bit(int chain);
    bit value = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], value};
    return value;
  endfunction

  // RESULTS
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];

  initial begin
    int longest;
    int random_cycles;
    int total_cycles;
    int total_compared;
    int failures;

    scan_clk = 1'b0;
    scan_in = '0;
    if (CHAINS != WIDTH) begin
      $error("SCAN SHIFT FAIL: %s, the trace found %0d chains for %0d scan ports", LEVEL, CHAINS, WIDTH);
      $finish;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = (31'h2F0A_1C35 ^ (31'(chain + 1) * 31'h0001_3C6F)) | 31'd1;
      compared[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end

    // The random part outlasts the longest chain. A run of ones as long as
    // that chain follows, then zeros until every chain has shown its ones
    // and then as many zeros.
    random_cycles = longest + 100;
    total_cycles = random_cycles + 3 * longest;
    $display("scan shift: %s, %0d chains, longest %0d flops, %0d cycles of %0d ns", LEVEL, CHAINS, longest,
             total_cycles, PERIOD / 1ns);

    // SHIFT
    // Inputs change with scan_clk low, and outputs are sampled in the high
    // phase, a quarter period after the edge.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        if (cycle < random_cycles) value = next_bit(chain);
        else value = (cycle < random_cycles + longest);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end

      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic observed;
        int   first;

        first = cycle - CHAIN_LENGTH[chain] + 1;
        if (first < 0) continue;
        expected = sent[chain][first] ^ CHAIN_INVERTED[chain];
        observed = scan_out[chain];
        compared[chain]++;
        if ($isunknown(observed)) begin
          unknown[chain]++;
          if (unknown[chain] + mismatched[chain] <= SHOWN)
            $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, observed, expected);
        end else if (observed !== expected) begin
          mismatched[chain]++;
          if (unknown[chain] + mismatched[chain] <= SHOWN)
            $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, observed, expected);
        end
      end

      #(PERIOD / 4) scan_clk = 1'b0;
    end

    // VERDICT
    total_compared = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %6d bits compared, %0d wrong, %0d unknown, output %s", chain,
               CHAIN_LENGTH[chain], compared[chain], mismatched[chain], unknown[chain],
               CHAIN_INVERTED[chain] ? "inverted" : "true");
      total_compared += compared[chain];
      if (mismatched[chain] != 0 || unknown[chain] != 0 ||
          compared[chain] != total_cycles - CHAIN_LENGTH[chain] + 1) failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains, %0d bits compared", LEVEL, CHAINS, total_compared);
    end else begin
      $error("SCAN SHIFT FAIL: %s, %0d of %0d chains wrong", LEVEL, failures, CHAINS);
    end
    $finish;
  end

endmodule
