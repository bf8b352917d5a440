// Aligns one part of a MAC product to the accumulator ring, in two register stages.
module dpd_adapt_align (
    input  logic               clk,
    input  logic signed [31:0] product,
    input  logic signed [4:0]  shift,
    input  logic               clear,
    output logic signed [39:0] term
);

  // SHIFT
  // One right shift covers both directions: the product is placed 17 bits up
  // and shifted right by 16 - shift, which leaves it shifted left by
  // shift + 1. The extra low bit is the rounding bit of a right shift.
  logic signed [48:0] placed;
  logic        [5:0]  distance;
  logic signed [48:0] shifted;
  logic               round_up;

  assign placed   = {product, 17'd0};
  assign distance = 6'd16 - 6'(shift);

  always_ff @(posedge clk) begin
    shifted  <= placed >>> distance;
    round_up <= shift[4];
  end

  // ROUND AND SATURATE
  // A right shift halves the product at least, so only a left shift can
  // overflow, and only a right shift rounds.
  logic signed [33:0] rounded;
  logic               overflow;
  logic signed [39:0] saturated;

  assign rounded  = (signed'(shifted[33:0]) + 34'sd1) >>> 1;
  assign overflow = shifted[48:40] != {9{shifted[40]}};

  always_comb begin
    if (round_up) begin
      saturated = 40'(rounded);
    end else if (overflow) begin
      saturated = shifted[48] ? -40'sh80_0000_0000 : 40'sh7F_FFFF_FFFF;
    end else begin
      saturated = shifted[40:1];
    end
  end

  always_ff @(posedge clk) begin
    term <= clear ? '0 : saturated;
  end

endmodule
