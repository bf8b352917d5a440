// Basis generator of one sample: rounded sample, envelope powers and the third- and fifth-order terms.
module dpd_basis #(
    parameter int DIST_WIDTH = 12
) (
    input  logic                    clk,
    input  logic [31:0]             x,
    output logic [31:0]             x_out,
    output logic [2*DIST_WIDTH-1:0] b3,
    output logic [2*DIST_WIDTH-1:0] b5,
    output logic [31:0]             b3_jac,
    output logic [31:0]             b5_jac
);

  localparam int PRODUCT_WIDTH = 2 * DIST_WIDTH;
  localparam int JACOBIAN_SHIFT = PRODUCT_WIDTH - 16;
  localparam int DIGITS = (DIST_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = DIST_WIDTH + 2;
  localparam int MAX_ROWS = DIST_WIDTH + 1;
  localparam logic [DIST_WIDTH-1:0] LARGEST = {1'b0, {(DIST_WIDTH - 1) {1'b1}}};

  // ARITHMETIC
  // The square of an unsigned value needs only the diagonal bits and each
  // cross product once, shifted one place further.
  function automatic logic [PRODUCT_WIDTH-1:0] folded_square(input logic [DIST_WIDTH-1:0] value);
    logic [PRODUCT_WIDTH-1:0] total;
    logic [DIST_WIDTH-1:0] cross_terms;
    total = '0;
    for (int i = 0; i < DIST_WIDTH; i++) begin
      total += PRODUCT_WIDTH'(value[i]) << (2 * i);
    end
    for (int i = 0; i < DIST_WIDTH - 1; i++) begin
      cross_terms = (value >> (i + 1)) & {DIST_WIDTH{value[i]}};
      total += PRODUCT_WIDTH'(cross_terms) << (2 * i + 2);
    end
    return total;
  endfunction

  // Radix-4 Booth digits, three bits each: one, two, negative.
  function automatic logic [3*DIGITS-1:0] booth_encode(input logic [DIST_WIDTH-1:0] value);
    logic [2*DIGITS:0] extended;
    logic [2:0] group;
    logic [3*DIGITS-1:0] digits;
    extended = {{(2 * DIGITS - DIST_WIDTH) {value[DIST_WIDTH-1]}}, value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      group = extended[2*j+:3];
      digits[3*j] = group[1] ^ group[0];
      digits[3*j+1] = (group == 3'b100) | (group == 3'b011);
      digits[3*j+2] = group[2];
    end
    return digits;
  endfunction

  // Three rows at a time are added bitwise into a sum row and a carry row
  // until two rows are left, so a product leaves its stage without a carry
  // chain. The rows are taken modulo 2^PRODUCT_WIDTH, which holds every
  // result here.
  function automatic logic [2*PRODUCT_WIDTH-1:0] carry_save(input logic [MAX_ROWS-1:0][PRODUCT_WIDTH-1:0] rows, input int used);
    logic [MAX_ROWS-1:0][PRODUCT_WIDTH-1:0] level;
    logic [PRODUCT_WIDTH-1:0] first;
    logic [PRODUCT_WIDTH-1:0] second;
    logic [PRODUCT_WIDTH-1:0] third;
    int count;
    int next;
    level = rows;
    count = used;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        first = level[i];
        second = level[i+1];
        third = level[i+2];
        level[next] = first ^ second ^ third;
        level[next+1] = ((first & second) | (first & third) | (second & third)) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        level[next] = level[i];
        next++;
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  // The folded square as a sum and a carry row, with one extra row added
  // in the same tree.
  function automatic logic [2*PRODUCT_WIDTH-1:0] square_pair(input logic [DIST_WIDTH-1:0] value, input logic [PRODUCT_WIDTH-1:0] extra);
    logic [MAX_ROWS-1:0][PRODUCT_WIDTH-1:0] rows;
    logic [DIST_WIDTH-1:0] cross_terms;
    rows = '0;
    for (int i = 0; i < DIST_WIDTH; i++) begin
      rows[0][2*i] = value[i];
    end
    for (int i = 0; i < DIST_WIDTH - 1; i++) begin
      cross_terms = (value >> (i + 1)) & {DIST_WIDTH{value[i]}};
      rows[i+1] = PRODUCT_WIDTH'(cross_terms) << (2 * i + 2);
    end
    rows[DIST_WIDTH] = extra;
    return carry_save(rows, DIST_WIDTH + 1);
  endfunction

  // Product of a Booth-coded sample and an unsigned envelope power, as a
  // sum and a carry row. Each partial product has its sign bit inverted,
  // and one constant row restores the sign extension of all of them.
  function automatic logic [2*PRODUCT_WIDTH-1:0] booth_pair(input logic [3*DIGITS-1:0] digits, input logic [DIST_WIDTH-1:0] power);
    logic [ROW_WIDTH-1:0] single;
    logic [ROW_WIDTH-1:0] double;
    logic [ROW_WIDTH-1:0] partial;
    logic [MAX_ROWS-1:0][PRODUCT_WIDTH-1:0] rows;
    rows = '0;
    single = {2'b00, power};
    double = {1'b0, power, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      partial = (single & {ROW_WIDTH{digits[3*j]}}) | (double & {ROW_WIDTH{digits[3*j+1]}});
      partial = partial ^ {ROW_WIDTH{digits[3*j+2]}};
      partial[ROW_WIDTH-1] = ~partial[ROW_WIDTH-1];
      rows[j] = PRODUCT_WIDTH'(partial) << (2 * j);
      rows[DIGITS][2*j] = digits[3*j+2];
      rows[DIGITS+1] -= PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j);
    end
    return carry_save(rows, DIGITS + 2);
  endfunction

  function automatic logic [DIST_WIDTH-1:0] upper_bits(input logic [PRODUCT_WIDTH-1:0] value);
    return value[PRODUCT_WIDTH-1-:DIST_WIDTH];
  endfunction

  function automatic logic [15:0] jacobian_bits(input logic [PRODUCT_WIDTH-1:0] value);
    return value[PRODUCT_WIDTH-1-:16];
  endfunction

  function automatic logic sign_of(input logic [DIST_WIDTH-1:0] value);
    return value[DIST_WIDTH-1];
  endfunction

  function automatic logic [DIST_WIDTH-1:0] magnitude_of(input logic [DIST_WIDTH-1:0] value);
    return {1'b0, value[DIST_WIDTH-2:0] ^ {(DIST_WIDTH - 1) {value[DIST_WIDTH-1]}}};
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] round_half(input logic [PRODUCT_WIDTH-1:0] value, input int shift);
    return value + (PRODUCT_WIDTH'(1) << (shift - 1));
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] round_sum(input logic [2*PRODUCT_WIDTH-1:0] pair, input int shift);
    return pair[PRODUCT_WIDTH-1:0] + pair[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH] + (PRODUCT_WIDTH'(1) << (shift - 1));
  endfunction

  logic [5:0][31:0] x_delay;

  logic [1:0][DIST_WIDTH-1:0] upper;
  logic [1:0] increment;
  logic [1:0][DIST_WIDTH-1:0] xr;
  logic [1:0][DIST_WIDTH-1:0] magnitude;
  logic [1:0] square_correction;
  logic [1:0][PRODUCT_WIDTH-1:0] square;
  logic [1:0][3*DIGITS-1:0] xr_digits_1;
  logic [1:0][PRODUCT_WIDTH-2:0] square_1;

  logic [PRODUCT_WIDTH-1:0] e2_rounded;
  logic [1:0][3*DIGITS-1:0] xr_digits_2;
  logic [DIST_WIDTH-1:0] e2r_2;

  logic [1:0][3*DIGITS-1:0] xr_digits_3;
  logic [2*PRODUCT_WIDTH-1:0] e4_pair_3;
  logic [1:0][2*PRODUCT_WIDTH-1:0] p3_pair_3;

  logic [PRODUCT_WIDTH-1:0] e4_rounded;
  logic [1:0][PRODUCT_WIDTH-1:0] p3_rounded;
  logic [1:0][PRODUCT_WIDTH-1:0] p3_jacobian;
  logic [1:0][3*DIGITS-1:0] xr_digits_4;
  logic [DIST_WIDTH-1:0] e4r_4;
  logic [1:0][DIST_WIDTH-1:0] b3_4;
  logic [1:0][15:0] b3_jac_4;

  logic [1:0][2*PRODUCT_WIDTH-1:0] p5_pair_5;
  logic [1:0][DIST_WIDTH-1:0] b3_5;
  logic [1:0][15:0] b3_jac_5;

  logic [1:0][PRODUCT_WIDTH-1:0] p5_rounded;
  logic [1:0][PRODUCT_WIDTH-1:0] p5_jacobian;
  logic [1:0][DIST_WIDTH-1:0] b3_6;
  logic [1:0][DIST_WIDTH-1:0] b5_6;
  logic [1:0][15:0] b3_jac_6;
  logic [1:0][15:0] b5_jac_6;

  // LINEAR PATH
  always_ff @(posedge clk) begin
    x_delay[0] <= x;
    for (int stage = 1; stage < 6; stage++) begin
      x_delay[stage] <= x_delay[stage-1];
    end
  end

  assign x_out = x_delay[5];

  // STAGE 1: ROUNDED SAMPLE AND SQUARES
  // The squarer takes the unrounded upper bits u as a ones' complement
  // magnitude m, so no incrementer sits in front of it. Since
  // |xr| = m + t with t = sign(u) ^ increment, xr^2 = m^2 + t * (2m + 1).
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      upper[part] = x[16*part+16-DIST_WIDTH+:DIST_WIDTH];
      increment[part] = x[16*part+15-DIST_WIDTH] & (upper[part] != LARGEST);
      xr[part] = upper[part] + DIST_WIDTH'(increment[part]);
      magnitude[part] = magnitude_of(upper[part]);
      square_correction[part] = sign_of(upper[part]) ^ increment[part];
      square[part] = folded_square(magnitude[part]) + (PRODUCT_WIDTH'({magnitude[part], 1'b1}) & {PRODUCT_WIDTH{square_correction[part]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      xr_digits_1[part] <= booth_encode(xr[part]);
      square_1[part] <= (PRODUCT_WIDTH - 1)'(square[part]);
    end
  end

  // STAGE 2: ENVELOPE SQUARED
  assign e2_rounded = round_half(square_1[0] + square_1[1], DIST_WIDTH - 2);

  always_ff @(posedge clk) begin
    xr_digits_2 <= xr_digits_1;
    if (e2_rounded[PRODUCT_WIDTH-1-:2] != 2'b00) begin
      e2r_2 <= '1;
    end else begin
      e2r_2 <= e2_rounded[DIST_WIDTH-2+:DIST_WIDTH];
    end
  end

  // STAGE 3: ENVELOPE TO THE FOURTH AND THIRD-ORDER PRODUCT
  // Products leave this stage as sum and carry rows. The rounding constant
  // of e4r rides in the squarer's rows.
  always_ff @(posedge clk) begin
    xr_digits_3 <= xr_digits_2;
    e4_pair_3 <= square_pair(e2r_2, PRODUCT_WIDTH'(1) << (DIST_WIDTH - 1));
    for (int part = 0; part < 2; part++) begin
      p3_pair_3[part] <= booth_pair(xr_digits_2[part], e2r_2);
    end
  end

  // STAGE 4: ROUND E4 AND B3
  // The clamps of e4r, b3, b5 and the Jacobian copies can never act for
  // DIST_WIDTH 10 to 12, so the rounded values are taken as they are.
  assign e4_rounded = e4_pair_3[PRODUCT_WIDTH-1:0] + e4_pair_3[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      p3_rounded[part] = round_sum(p3_pair_3[part], DIST_WIDTH);
      p3_jacobian[part] = round_sum(p3_pair_3[part], JACOBIAN_SHIFT);
    end
  end

  always_ff @(posedge clk) begin
    xr_digits_4 <= xr_digits_3;
    e4r_4 <= upper_bits(e4_rounded);
    for (int part = 0; part < 2; part++) begin
      b3_4[part] <= upper_bits(p3_rounded[part]);
      b3_jac_4[part] <= jacobian_bits(p3_jacobian[part]);
    end
  end

  // STAGE 5: FIFTH-ORDER PRODUCT
  always_ff @(posedge clk) begin
    b3_5 <= b3_4;
    b3_jac_5 <= b3_jac_4;
    for (int part = 0; part < 2; part++) begin
      p5_pair_5[part] <= booth_pair(xr_digits_4[part], e4r_4);
    end
  end

  // STAGE 6: ROUND B5
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      p5_rounded[part] = round_sum(p5_pair_5[part], DIST_WIDTH);
      p5_jacobian[part] = round_sum(p5_pair_5[part], JACOBIAN_SHIFT);
    end
  end

  always_ff @(posedge clk) begin
    b3_6 <= b3_5;
    b3_jac_6 <= b3_jac_5;
    for (int part = 0; part < 2; part++) begin
      b5_6[part] <= upper_bits(p5_rounded[part]);
      b5_jac_6[part] <= jacobian_bits(p5_jacobian[part]);
    end
  end

  // OUTPUTS
  assign b3 = b3_6;
  assign b5 = b5_6;
  assign b3_jac = b3_jac_6;
  assign b5_jac = b5_jac_6;

endmodule
