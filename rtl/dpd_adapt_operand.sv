// Turns one part of a ring value into a 16-bit MAC operand: shift, round and saturate.
module dpd_adapt_operand (
    input  logic               clk,
    input  logic signed [39:0] value,
    input  logic        [4:0]  shift,
    input  logic               truncate,
    output logic signed [15:0] operand
);

  // SHIFT
  logic signed [40:0] shifted;
  logic               round_up;

  always_ff @(posedge clk) begin
    shifted  <= signed'({value, 1'b0}) >>> shift;
    round_up <= !truncate;
  end

  // ROUND AND SATURATE
  logic signed [40:0] rounded;

  assign rounded = (shifted + signed'({40'd0, round_up})) >>> 1;

  always_comb begin
    if (rounded > 41'sd32767) begin
      operand = 16'sd32767;
    end else if (rounded < -41'sd32767) begin
      operand = -16'sd32767;
    end else begin
      operand = rounded[15:0];
    end
  end

endmodule
