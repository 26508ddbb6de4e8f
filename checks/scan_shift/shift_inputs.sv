// Random functional inputs while the chains shift
module shift_inputs #(
  parameter int WIDTH = 1,
  parameter realtime PERIOD = 40.0,
  parameter int SEED = 1
) (
  input  logic             clock,
  input  logic             done,
  output logic [WIDTH-1:0] value
);

  logic [31:0]      state;
  int               rising;
  int               falling;
  logic [WIDTH-1:0] seen_low;
  logic [WIDTH-1:0] seen_high;

  // xorshift32, since the low bits of $random alternate
  task automatic draw;
    for (int i = 0; i < WIDTH; i++) begin
      if (i % 32 == 0) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
      end
      value[i] = state[i % 32];
    end
    seen_low |= ~value;
    seen_high |= value;
  endtask

  // A new value goes out a quarter period after every edge of either polarity, so each edge
  // samples a value that no edge before it has seen, and no change lands on an edge. done is read
  // only after an event, since it may power up high in the random initial state.
  initial begin
    state = SEED;
    rising = 0;
    falling = 0;
    seen_low = '0;
    seen_high = '0;
    draw();
    forever begin
      @(clock or posedge done);
      if (done === 1'b1) begin
        break;
      end
      if (clock) begin
        rising++;
      end else begin
        falling++;
      end
      #(PERIOD / 4);
      draw();
    end
  end

  // The chains coming out whole under these inputs is the evidence that scan_en deselects every
  // register they reach.
  task automatic verdict(input string names, input int cycles, input int chain_failures);
    int idle;
    string inputs;
    string chains;
    string result;
    idle = never_toggled();
    chains = "every chain came out whole";
    if (chain_failures != 0) begin
      chains = "a chain did not come out whole";
    end
    result = "FAIL";
    if (rising >= cycles && falling >= cycles && idle == 0 && chain_failures == 0) begin
      result = "pass";
    end
    inputs = $sformatf("%0d bits (%s) random after %0d rising and %0d falling edges of %0d shift cycles",
                       WIDTH, names, rising, falling, cycles);
    $display("functional inputs: %s, %0d bits never toggled, %s: %s", inputs, idle, chains, result);
  endtask

  function automatic int never_toggled();
    int count;
    count = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (!(seen_low[i] && seen_high[i])) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
