// Product fabric: taps across both phases, coefficient products, tap sum and saturating add to the linear path.
module dpd_fabric #(
    parameter int MEM_DEPTH  = 2,
    parameter int DIST_WIDTH = 12
) (
    input  logic                          clk,
    input  logic                          scan_en,
    input  logic                          coef_active_enable,
    input  logic [31:0]                   x0,
    input  logic [31:0]                   x1,
    input  logic [2*DIST_WIDTH-1:0]       b3_0,
    input  logic [2*DIST_WIDTH-1:0]       b5_0,
    input  logic [2*DIST_WIDTH-1:0]       b3_1,
    input  logic [2*DIST_WIDTH-1:0]       b5_1,
    input  logic [2*(MEM_DEPTH+1)*32-1:0] coef,
    output logic [63:0]                   z
);

  localparam int TAPS = MEM_DEPTH + 1;
  localparam int COEFFICIENTS = 2 * TAPS;
  localparam int DIGITS = (DIST_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = DIST_WIDTH + 1;
  localparam int SUM_WIDTH = 2 * DIST_WIDTH + $clog2(2 * TAPS) + 1;
  localparam int MAX_ROWS = (2 * DIGITS + 3 > 2 * COEFFICIENTS + 1) ? 2 * DIGITS + 3 : 2 * COEFFICIENTS + 1;
  localparam int SCALED_WIDTH = SUM_WIDTH - (DIST_WIDTH - 2);

  // ARITHMETIC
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
  // until two rows are left. All rows are taken modulo 2^SUM_WIDTH, which
  // holds the distortion sum, so the rows of every stage can be added
  // without sign extension.
  function automatic logic [2*SUM_WIDTH-1:0] carry_save(input logic [MAX_ROWS-1:0][SUM_WIDTH-1:0] rows, input int used);
    logic [MAX_ROWS-1:0][SUM_WIDTH-1:0] level;
    logic [SUM_WIDTH-1:0] first;
    logic [SUM_WIDTH-1:0] second;
    logic [SUM_WIDTH-1:0] third;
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

  // Sum and carry rows of the sum of two Booth products. Each partial
  // product has its sign bit inverted, and one constant row restores the
  // sign extension of all of them.
  function automatic logic [2*SUM_WIDTH-1:0] booth_pair(input logic [3*DIGITS-1:0] first_digits, input logic [DIST_WIDTH-1:0] first_value,
                                                        input logic [3*DIGITS-1:0] second_digits, input logic [DIST_WIDTH-1:0] second_value);
    logic [ROW_WIDTH-1:0] partial;
    logic [MAX_ROWS-1:0][SUM_WIDTH-1:0] rows;
    logic [SUM_WIDTH-1:0] negatives;
    logic [SUM_WIDTH-1:0] offset;
    logic [3*DIGITS-1:0] digits;
    logic [DIST_WIDTH-1:0] value;
    rows = '0;
    offset = '0;
    for (int product = 0; product < 2; product++) begin
      digits = (product == 0) ? first_digits : second_digits;
      value = (product == 0) ? first_value : second_value;
      negatives = '0;
      for (int j = 0; j < DIGITS; j++) begin
        partial = ({value[DIST_WIDTH-1], value} & {ROW_WIDTH{digits[3*j]}}) | ({value, 1'b0} & {ROW_WIDTH{digits[3*j+1]}});
        partial = partial ^ {ROW_WIDTH{digits[3*j+2]}};
        partial[ROW_WIDTH-1] = ~partial[ROW_WIDTH-1];
        rows[product*DIGITS+j] = SUM_WIDTH'(partial) << (2 * j);
        negatives[2*j] = digits[3*j+2];
        offset -= SUM_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j);
      end
      rows[2*DIGITS+product] = negatives;
    end
    rows[2*DIGITS+2] = offset;
    return carry_save(rows, 2 * DIGITS + 3);
  endfunction

  // A Booth digit is negated by inverting its sign bit alone.
  function automatic logic [3*DIGITS-1:0] negate_digits(input logic [3*DIGITS-1:0] digits);
    logic [3*DIGITS-1:0] negated;
    negated = digits;
    for (int j = 0; j < DIGITS; j++) begin
      negated[3*j+2] = ~digits[3*j+2];
    end
    return negated;
  endfunction

  // dr = sat_W of the rounded sum shifted right by W - 2
  function automatic logic [DIST_WIDTH-1:0] saturate_distortion(input logic [SUM_WIDTH-1:0] total);
    logic [SCALED_WIDTH-1:0] value;
    logic upper_equal;
    value = total[SUM_WIDTH-1:DIST_WIDTH-2];
    upper_equal = value[SCALED_WIDTH-1:DIST_WIDTH-1] == {(SCALED_WIDTH - DIST_WIDTH + 1) {value[SCALED_WIDTH-1]}};
    if (upper_equal) begin
      return value[DIST_WIDTH-1:0];
    end
    return {value[SCALED_WIDTH-1], {(DIST_WIDTH - 1) {~value[SCALED_WIDTH-1]}}};
  endfunction

  function automatic logic [DIST_WIDTH-1:0] real_part(input logic [2*DIST_WIDTH-1:0] value);
    return value[DIST_WIDTH-1:0];
  endfunction

  function automatic logic [DIST_WIDTH-1:0] imaginary_part(input logic [2*DIST_WIDTH-1:0] value);
    return value[2*DIST_WIDTH-1:DIST_WIDTH];
  endfunction

  function automatic logic [SUM_WIDTH-1:0] sum_row(input logic [2*SUM_WIDTH-1:0] pair);
    return pair[SUM_WIDTH-1:0];
  endfunction

  function automatic logic [SUM_WIDTH-1:0] carry_row(input logic [2*SUM_WIDTH-1:0] pair);
    return pair[2*SUM_WIDTH-1:SUM_WIDTH];
  endfunction

  // Sum and carry rows of every tap of one output part, and the rounding
  // constant of dr
  function automatic logic [MAX_ROWS-1:0][SUM_WIDTH-1:0] tap_rows(input logic [4*COEFFICIENTS-1:0][2*SUM_WIDTH-1:0] products, input int output_index);
    logic [MAX_ROWS-1:0][SUM_WIDTH-1:0] rows;
    int phase;
    int part;
    phase = output_index / 2;
    part = output_index % 2;
    rows = '0;
    for (int k = 0; k < COEFFICIENTS; k++) begin
      rows[2*k] = sum_row(products[2*(phase*COEFFICIENTS+k)+part]);
      rows[2*k+1] = carry_row(products[2*(phase*COEFFICIENTS+k)+part]);
    end
    rows[2*COEFFICIENTS] = SUM_WIDTH'(1) << (DIST_WIDTH - 3);
    return rows;
  endfunction

  function automatic logic [15:0] saturate_output(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return {value[16], {15{~value[16]}}};
  endfunction

  // Terms are indexed 4 * cycles back + 2 * phase + order (0 is b3, 1 is
  // b5), products 2 * (phase * N + k) + part, and outputs 2 * phase + part.
  logic [3:0][2*DIST_WIDTH-1:0] term_in;
  logic [7:0][DIST_WIDTH-1:0] term_real_q;
  logic [7:0][DIST_WIDTH-1:0] term_imaginary_q;
  logic [COEFFICIENTS-1:0][3*DIGITS-1:0] weight_real_q;
  logic [COEFFICIENTS-1:0][3*DIGITS-1:0] weight_imaginary_q;
  logic [3:0][63:0] x_delay;

  logic [4*COEFFICIENTS-1:0][2*SUM_WIDTH-1:0] product_q;
  logic [3:0][2*SUM_WIDTH-1:0] tap_sum_q;
  logic [3:0][SUM_WIDTH-1:0] sum;
  logic [3:0][DIST_WIDTH-1:0] dr_q;
  logic [3:0][16:0] output_sum;
  logic [3:0][15:0] z_q;
  logic [63:0] linear;

  // STAGE 1: TAPS AND COEFFICIENT BANK
  assign term_in[0] = b3_0;
  assign term_in[1] = b5_0;
  assign term_in[2] = b3_1;
  assign term_in[3] = b5_1;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      term_real_q[index] <= real_part(term_in[index]);
      term_imaginary_q[index] <= imaginary_part(term_in[index]);
      term_real_q[4+index] <= term_real_q[index];
      term_imaginary_q[4+index] <= term_imaginary_q[index];
    end
  end

  // The whole bank is taken in one register, so every tap of both phases
  // changes to a new bank on the same sample pair. The coefficients are
  // kept as Booth digits. Its gates open in the cycle after each cycle in
  // which the active bank's gates were open, so the register never keeps an
  // old bank. The enable is registered here, beside the gates.
  logic coef_loaded;

  always_ff @(posedge clk) begin
    coef_loaded <= coef_active_enable;
  end

  for (genvar k = 0; k < COEFFICIENTS; k++) begin : g_weight
    logic real_clk;
    logic imaginary_clk;

    dpd_clock_gate u_real_gate (
        .clk        (clk),
        .enable     (coef_loaded),
        .test_enable(scan_en),
        .gclk       (real_clk)
    );

    dpd_clock_gate u_imaginary_gate (
        .clk        (clk),
        .enable     (coef_loaded),
        .test_enable(scan_en),
        .gclk       (imaginary_clk)
    );

    always_ff @(posedge real_clk) begin
      weight_real_q[k] <= booth_encode(coef[32*k+15-:DIST_WIDTH]);
    end

    always_ff @(posedge imaginary_clk) begin
      weight_imaginary_q[k] <= booth_encode(coef[32*k+31-:DIST_WIDTH]);
    end
  end

  // LINEAR PATH
  always_ff @(posedge clk) begin
    x_delay[0] <= {x1, x0};
    for (int stage = 1; stage < 4; stage++) begin
      x_delay[stage] <= x_delay[stage-1];
    end
  end

  // STAGE 2: COEFFICIENT PRODUCTS
  // Sample 2t + phase - delay is phase (phase - delay) mod 2 of this cycle
  // or the previous one. The real part cI bI - cQ bQ and the imaginary part
  // cI bQ + cQ bI of each product leave this stage as sum and carry rows.
  always_ff @(posedge clk) begin
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < COEFFICIENTS; k++) begin
        int delay;
        int back;
        int term;
        delay = k % TAPS;
        back = (phase < delay) ? 1 : 0;
        term = 4 * back + 2 * (phase - delay + 2 * back) + k / TAPS;
        product_q[2*(phase*COEFFICIENTS+k)] <= booth_pair(weight_real_q[k], term_real_q[term],
                                                          negate_digits(weight_imaginary_q[k]), term_imaginary_q[term]);
        product_q[2*(phase*COEFFICIENTS+k)+1] <= booth_pair(weight_real_q[k], term_imaginary_q[term],
                                                            weight_imaginary_q[k], term_real_q[term]);
      end
    end
  end

  // STAGE 3: TAP SUM
  // The rounding constant of dr enters with the rows of all taps.
  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      tap_sum_q[output_index] <= carry_save(tap_rows(product_q, output_index), 2 * COEFFICIENTS + 1);
    end
  end

  // STAGE 4: ROUNDED DISTORTION
  always_comb begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      sum[output_index] = sum_row(tap_sum_q[output_index]) + carry_row(tap_sum_q[output_index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      dr_q[output_index] <= saturate_distortion(sum[output_index]);
    end
  end

  // STAGE 5: SATURATING ADD TO THE LINEAR PATH
  assign linear = x_delay[3];

  always_comb begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      output_sum[output_index] = 17'($signed(linear[16*output_index+:16])) + (17'($signed(dr_q[output_index])) <<< (16 - DIST_WIDTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      z_q[output_index] <= saturate_output(output_sum[output_index]);
    end
  end

  assign z = z_q;

endmodule
