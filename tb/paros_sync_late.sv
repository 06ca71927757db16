// Synchronizer model with a late first stage

module paros_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  timeunit 1ns;
  timeprecision 100fs;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] previous;
  real changed [WIDTH];
  real window = 0.040;
  int unsigned state;
  int unsigned late_count = 0;

  // Read the window (+late_window_ps, 40 by default) and the seed (+late_seed, else
  // +seed), and seed each instance apart from the others, from its name
  initial begin
    int unsigned seed;
    int window_ps;
    string name;
    seed = 1;
    name = $sformatf("%m");
    if (!$value$plusargs("late_seed=%d", seed)) void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("late_window_ps=%d", window_ps)) window = real'(window_ps) / 1000.0;
    state = 32'h811C_9DC5 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < name.len(); i++) state = (state ^ 32'(name[i])) * 32'h0100_0193;
    if (state == 0) state = 1;
    seen = d;
    previous = d;
    for (int i = 0; i < WIDTH; i++) changed[i] = -1.0e9;
  end

  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // Note the time and the old value of each bit that changes
  function automatic void follow();
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== seen[i]) begin
        previous[i] = seen[i];
        seen[i] = d[i];
        changed[i] = $realtime;
      end
    end
  endfunction

  always @(d) follow();

  // Take a bit that changed inside the window one edge late, in half the cases
  always @(posedge clk) begin
    logic [WIDTH-1:0] taken;
    follow();
    taken = d;
    for (int i = 0; i < WIDTH; i++) begin
      if ($realtime - changed[i] < window && coin()) begin
        taken[i] = previous[i];
        late_count++;
      end
    end
    stage1 <= taken;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
