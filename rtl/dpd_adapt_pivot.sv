// Checks a pivot against the floor and normalises it to 15 bits for the divider.
module dpd_adapt_pivot (
    input  logic               clk,
    input  logic signed [39:0] value,
    input  logic signed [39:0] floor,
    output logic               below,
    output logic        [5:0]  exponent,
    output logic        [15:0] normalised
);

  function automatic logic [5:0] leading_one(input logic [39:0] bits);
    logic [5:0] position;
    position = '0;
    for (int k = 0; k < 40; k++) begin
      if (bits[k]) begin
        position = 6'(k);
      end
    end
    return position;
  endfunction

  // COMPARE AND FIND EXPONENT
  logic [39:0] magnitude;

  always_ff @(posedge clk) begin
    below     <= value < floor;
    exponent  <= leading_one(value);
    magnitude <= value;
  end

  // NORMALISE
  // The leading one is moved to bit 39, then bits 39:24 are rounded to 15 bits.
  logic [39:0] left;
  logic [15:0] rounded;

  assign left    = magnitude << (6'd39 - exponent);
  assign rounded = 16'((17'(left[39:24]) + 17'd1) >> 1);

  always_ff @(posedge clk) begin
    normalised <= rounded[15] ? 16'h7FFF : rounded;
  end

endmodule
