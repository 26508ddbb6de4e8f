// Shifts a pseudo-random pattern into every chain at once and finds each chain's length as the delay
// at which the pattern comes out whole. The expected flop count of chain N comes from the plusarg
// +chainN_flops.
module scan_chain_check #(
  parameter int CHAINS = 1,
  parameter realtime PERIOD = 40.0
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam int MAX_BITS = 65536;
  localparam int MARGIN = 256;
  localparam int LEAST_EXTRA = 64;

  int    expected [CHAINS];
  int    measured [CHAINS];
  logic  pattern [CHAINS][MAX_BITS];
  logic  observed [CHAINS][MAX_BITS];
  int    bits;
  int    longest;
  int    failures;

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // From one fixed delay on, every bit must come back, and at least the chain's own length of them
  // and 64 more, so that no other delay can match by chance.
  function automatic int find_delay(input int chain);
    int last;
    bit matching;
    last = bits - expected[chain] - LEAST_EXTRA;
    for (int delay = 1; delay <= last; delay++) begin
      matching = 1'b1;
      for (int k = delay; k < bits && matching; k++) begin
        if (observed[chain][k] !== pattern[chain][k - delay]) begin
          matching = 1'b0;
        end
      end
      if (matching) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic explain(input int chain);
    int wrong;
    int first_wrong;
    wrong = 0;
    first_wrong = -1;
    for (int k = expected[chain]; k < bits; k++) begin
      if (observed[chain][k] !== pattern[chain][k - expected[chain]]) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = k;
        end
      end
    end
    $display("  chain %0d at its expected length: %0d of %0d bits wrong, first wrong at shift cycle %0d",
             chain, wrong, bits - expected[chain], first_wrong);
  endtask

  initial begin
    logic [31:0] state;
    string name;
    int value;
    done = 1'b0;
    scan_in = '0;
    failures = 0;

    // expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d_flops=%%d", chain);
      value = 0;
      if (!$value$plusargs(name, value)) begin
        $display("scan_chain_check: no +chain%0d_flops given", chain);
        failures++;
      end
      expected[chain] = value;
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    bits = 2 * longest + MARGIN;
    if (bits > MAX_BITS) begin
      $display("scan_chain_check: %0d bits exceed the record of %0d", bits, MAX_BITS);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h5eed_0001 ^ (32'h9e37_79b9 * (chain + 1));
      for (int k = 0; k < bits; k++) begin
        pattern[chain][k] = state[0];
        state = lfsr_step(state);
      end
    end

    // A shift cycle starts a quarter period after the falling edge, as on a tester whose clock pulse
    // rises and falls inside the cycle. A chain that starts with falling-edge flops and ends with
    // rising-edge ones then takes exactly one cycle per flop. Each cycle reads the output of the
    // last one before it drives the next bit.
    for (int k = 0; k < bits; k++) begin
      @(negedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
        scan_in[chain] = pattern[chain][k];
      end
      if (k % 2000 == 1999) begin
        $display("shifted %0d of %0d bits at %0t", k + 1, bits, $time);
      end
    end

    // lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = find_delay(chain);
      if (measured[chain] < 0) begin
        $display("chain %0d: expected %0d, the pattern never came out whole in %0d shifts: FAIL",
                 chain, expected[chain], bits);
        explain(chain);
        failures++;
      end else if (measured[chain] != expected[chain]) begin
        $display("chain %0d: expected %0d, measured %0d, %0d bits intact: FAIL",
                 chain, expected[chain], measured[chain], bits - measured[chain]);
        failures++;
      end else begin
        $display("chain %0d: expected %0d, measured %0d, %0d bits intact: pass",
                 chain, expected[chain], measured[chain], bits - measured[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    done = 1'b1;
  end

endmodule
