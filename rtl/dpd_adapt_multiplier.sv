// Complex 16x16 multiplier of the adaptation MAC: three Booth products in two register stages.
module dpd_adapt_multiplier (
    input  logic               clk,
    input  logic signed [15:0] a_real,
    input  logic signed [15:0] a_imaginary,
    input  logic signed [15:0] b_real,
    input  logic signed [15:0] b_imaginary,
    input  logic signed [16:0] a_sum,
    input  logic signed [16:0] b_sum,
    input  logic               conjugate,
    input  logic               negate,
    output logic signed [31:0] product_real,
    output logic signed [31:0] product_imaginary
);

  // PRODUCTS
  // The real part is ar br -+ ai bi and the imaginary part (ar +- ai)(br + bi)
  // - ar br -+ ai bi, the lower signs for the conjugate of a. The operand sums
  // are formed one stage earlier. Both parts fit 32 bits, so every sum is
  // taken modulo 2^32.
  logic        [31:0] real_sum;
  logic        [31:0] real_carry;
  logic        [31:0] imaginary_sum;
  logic        [31:0] imaginary_carry;
  logic        [31:0] cross_sum;
  logic        [31:0] cross_carry;

  dpd_adapt_booth #(
      .WIDTH(16)
  ) u_real (
      .multiplicand(a_real),
      .multiplier  (b_real),
      .sum         (real_sum),
      .carry       (real_carry)
  );

  dpd_adapt_booth #(
      .WIDTH(16)
  ) u_imaginary (
      .multiplicand(a_imaginary),
      .multiplier  (b_imaginary),
      .sum         (imaginary_sum),
      .carry       (imaginary_carry)
  );

  dpd_adapt_booth #(
      .WIDTH(17)
  ) u_cross (
      .multiplicand(a_sum),
      .multiplier  (b_sum),
      .sum         (cross_sum),
      .carry       (cross_carry)
  );

  logic [31:0] real_rows [2];
  logic [31:0] imaginary_rows [2];
  logic [31:0] cross_rows [2];
  logic        conjugate_rows;
  logic        negate_rows;

  always_ff @(posedge clk) begin
    real_rows[0]      <= real_sum;
    real_rows[1]      <= real_carry;
    imaginary_rows[0] <= imaginary_sum;
    imaginary_rows[1] <= imaginary_carry;
    cross_rows[0]     <= cross_sum;
    cross_rows[1]     <= cross_carry;
    conjugate_rows    <= conjugate;
    negate_rows       <= negate;
  end

  // SUMS
  // A row is subtracted as its inverse plus one. Negating a whole sum inverts
  // every row and turns the constant c into the row count minus c.
  logic [31:0] real_term [2];
  logic [31:0] imaginary_term [2];
  logic [31:0] real_constant;
  logic [31:0] imaginary_constant;
  logic [31:0] flip;
  logic [31:0] add_imaginary;

  assign add_imaginary = {32{!conjugate_rows}};
  assign flip          = {32{negate_rows}};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      real_term[r]      = real_rows[r] ^ flip;
      imaginary_term[r] = imaginary_rows[r] ^ add_imaginary ^ flip;
    end
  end

  assign real_constant      = negate_rows ? 32'd4 - 32'(2 * !conjugate_rows) : 32'(2 * !conjugate_rows);
  assign imaginary_constant = negate_rows ? 32'd6 - 32'(2 + 2 * !conjugate_rows) : 32'(2 + 2 * !conjugate_rows);

  always_ff @(posedge clk) begin
    product_real <= real_term[0] + real_term[1] + imaginary_term[0] + imaginary_term[1] + real_constant;
    product_imaginary <= (cross_rows[0] ^ flip) + (cross_rows[1] ^ flip) + (~real_rows[0] ^ flip)
        + (~real_rows[1] ^ flip) + imaginary_term[0] + imaginary_term[1] + imaginary_constant;
  end

endmodule
