module miter (
    input logic        clk,
    input logic        rst_n,
    input logic        start_gain,
    input logic        start_pivot,
    input logic [15:0] gain,
    input logic [15:0] pivot
);
  logic [17:0] quotient_a, quotient_b;
  logic done_a, done_b;
  dpd_adapt_divider original (.clk, .rst_n, .start_gain, .start_pivot, .gain, .pivot, .quotient(quotient_a), .done(done_a));
  divider_mutant mutant (.clk, .rst_n, .start_gain, .start_pivot, .gain, .pivot, .quotient(quotient_b), .done(done_b));

  // The adaptation unit never starts both divisions at once (task reads). The
  // gain is left free, so the proof does not lean on the CSR's range rule. The
  // clock runs freely, since a gate in front of both dividers only drops edges
  // and every property below holds of the state alone.
  always_comb begin
    assume (!(start_gain && start_pivot));
  end

  // RESULTS
  // A quotient counts once its division is done, and during a pivot's division,
  // which the solve may read before done.
  logic result_valid;

  assign result_valid = done_a || original.busy && original.pivot_mode;

  always_comb begin
    assert (done_a == done_b);
    if (result_valid) begin
      assert (quotient_a == quotient_b);
    end
  end

  // INDUCTION INVARIANTS
  always_comb begin
    assert (mutant.remainder == original.remainder && mutant.divisor == original.divisor
        && mutant.bits == original.bits && mutant.count == original.count && mutant.busy == original.busy
        && mutant.pivot_mode == original.pivot_mode);
    assert (original.busy ? original.count >= 5'd1 && original.count <= 5'd18 : original.count == 5'd0);
    assert (!(done_a && original.busy));
    if (mutant.saturate) begin
      assert (!original.busy && !done_a);
    end
    if (original.saturate) begin
      assert (original.divisor == 16'h1000 && original.remainder == 17'h1000 && !original.pivot_mode);
      assert (original.bits == 18'h3FFFF >> original.count);
    end
  end

endmodule
