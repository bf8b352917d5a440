// Radix-4 Booth partial products of a signed multiply, reduced to two rows by carry-save adders.
module dpd_adapt_booth #(
    parameter int WIDTH = 16
) (
    input  logic signed [WIDTH-1:0] multiplicand,
    input  logic signed [WIDTH-1:0] multiplier,
    output logic        [31:0]      sum,
    output logic        [31:0]      carry
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int PART = WIDTH + 1;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each row keeps its sign bit inverted and the sign extensions of all rows
  // are folded into one constant, so that no row carries copies of its sign.
  function automatic logic [31:0] extension();
    logic [63:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (64'd1 << (PART - 1 + 2 * k));
    end
    return total[31:0];
  endfunction

  function automatic logic [31:0] spread(input logic [DIGITS-1:0] signs);
    logic [31:0] bits;
    bits = '0;
    for (int k = 0; k < DIGITS; k++) begin
      bits[2*k] = signs[k];
    end
    return bits;
  endfunction

  // PARTIAL PRODUCTS
  logic [2*DIGITS:0] recoded;
  logic [PART-1:0]   single;
  logic [PART-1:0]   double;
  logic [31:0]       tree [LEVELS+1][ROWS];
  logic [DIGITS-1:0] signs;

  assign recoded      = {{(2 * DIGITS - WIDTH) {multiplier[WIDTH-1]}}, multiplier, 1'b0};
  assign single       = PART'(multiplicand);
  assign double       = PART'(multiplicand) << 1;

  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic [2:0]      bits;
    logic            one;
    logic            two;
    logic [PART-1:0] magnitude;
    logic [PART-1:0] partial;

    assign bits      = recoded[2*k+2:2*k];
    assign one       = bits[1] ^ bits[0];
    assign two       = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    assign magnitude = one ? single : two ? double : '0;
    assign partial   = magnitude ^ {PART{bits[2]}};

    assign tree[0][k] = 32'({!partial[PART-1], partial[PART-2:0]}) << (2 * k);
    assign signs[k]   = bits[2];
  end

  assign tree[0][DIGITS] = extension() | spread(signs);

  // CARRY-SAVE TREE
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int INPUTS = rows_after(l);
    localparam int GROUPS = INPUTS / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : group
      assign tree[l+1][2*g] = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
      assign tree[l+1][2*g+1] = ((tree[l][3*g] & tree[l][3*g+1]) | (tree[l][3*g] & tree[l][3*g+2])
          | (tree[l][3*g+1] & tree[l][3*g+2])) << 1;
    end
    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end
  end

  assign sum   = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
