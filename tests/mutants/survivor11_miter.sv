module miter (
    input logic clk,
    input logic rst_n,
    input logic start,
    input logic signed [13:0] feedback,
    input logic signed [15:0] sample,
    input logic [17:0] reciprocal
);
  logic signed [15:0] error_a, error_b;
  logic ready_a, ready_b;
  dpd_adapt_error original (.clk, .rst_n, .start, .feedback, .sample, .reciprocal, .error(error_a), .ready(ready_a));
  error_mutant mutant (.clk, .rst_n, .start, .feedback, .sample, .reciprocal, .error(error_b), .ready(ready_b));
  always @(posedge clk) begin
    assert (error_a == error_b);
    assert (ready_a == ready_b);
  end
endmodule
