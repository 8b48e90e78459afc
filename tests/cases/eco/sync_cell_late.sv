// Test model of sync_cell whose first stage can resolve a change one edge late
module sync_cell (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic        stage1_q;
  logic        stage2_q;
  logic        held_q;
  logic        late_q;
  logic [31:0] random_q;
  logic [31:0] random_key;
  int unsigned late_percent = 50;

  function automatic logic [31:0] next_random(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Own random stream per instance, keyed by the seed and the instance path
  initial begin
    string       path;
    int unsigned seed = 1;
    logic [31:0] hash = 32'h811c9dc5;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late_percent=%d", late_percent));
    path = $sformatf("%m");
    for (int index = 0; index < path.len(); index++)
      hash = (hash ^ 32'(path[index])) * 32'h01000193;
    random_key = next_random(hash ^ seed) | 32'd1;
  end

  // A change that resolves late reaches stage 1 on the next edge. A change that comes in
  // behind it waits its turn, so that no change is lost and none is more than one edge late.
  always_ff @(posedge clk) begin
    random_q <= next_random(random_q ^ random_key);
    if (reset) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      if (late_q) begin
        stage1_q <= held_q;
        held_q <= d;
        late_q <= d != held_q;
      end else if (d != stage1_q && random_q[31:8] % 100 < late_percent) begin
        held_q <= d;
        late_q <= 1'b1;
      end else begin
        stage1_q <= d;
      end
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
