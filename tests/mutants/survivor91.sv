// Adaptation unit: one damped Gauss-Newton iteration on the captured segment, written into the shadow bank.
module single91 #(
    parameter int MEM_DEPTH = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        trigger,
    input  logic                        capture_done,
    input  logic                        capture_failed,
    input  logic [15:0]                 pa_gain,
    input  logic [15:0]                 damping,
    input  logic [64*(MEM_DEPTH+1)-1:0] coef_active,
    input  logic [63:0]                 cap_in0_q,
    input  logic [63:0]                 cap_in1_q,
    input  logic [63:0]                 cap_fb0_q,
    input  logic [63:0]                 cap_fb1_q,
    input  logic [127:0]                jac0_q,
    input  logic [127:0]                jac1_q,
    input  logic [127:0]                jac2_q,
    output logic                        adapt_rd_en,
    output logic [8:0]                  adapt_rd_cycle,
    output logic [7:0]                  adapt_rd_jac_row,
    output logic                        coef_we,
    output logic [2:0]                  coef_index,
    output logic [31:0]                 coef_data,
    output logic                        adapt_busy,
    output logic                        iter_done,
    output logic                        iter_failed,
    output logic [2:0]                  fail_cause,
    input  logic [31:0] cut_product_real,
    input  logic [31:0] cut_product_imaginary,
    input  logic [39:0] cut_tail_real,
    input  logic [39:0] cut_tail_imaginary,
    input  logic        cut_pivot_below,
    input  logic [5:0]  cut_exponent,
    input  logic [15:0] cut_normalised,
    input  logic [17:0] cut_quotient,
    input  logic        cut_divider_done,
    output logic [4:0]  probe_issue_shift,
    output logic        probe_capture_write,
    output logic [31:0] probe_capture,
    output logic        probe_larger,
    output logic [13:0] probe_larger_value,
    output logic [79:0] probe_term,
    output logic [39:0] probe_floor
);

  localparam int N = 2 * (MEM_DEPTH + 1);
  localparam int JW = 384 / (4 * N);
  localparam int SLOTS = N * (N + 1) / 2 + N;
  localparam int LAST_WINDOW = 257;
  localparam int DRAIN_CYCLES = 9;

  localparam logic [3:0] SELECT_RECIPROCAL = 4'(2 * N);
  localparam logic [3:0] SELECT_DAMPING = 4'(2 * N + 1);
  localparam logic [3:0] SELECT_ERROR = 4'(2 * N);
  localparam logic [3:0] SELECT_DIAGONAL = 4'(2 * N + 2);

  localparam logic [2:0] CAPTURE_NONE = 3'd0;
  localparam logic [2:0] CAPTURE_OR = 3'd1;
  localparam logic [2:0] CAPTURE_MAX = 3'd2;
  localparam logic [2:0] CAPTURE_PIVOT = 3'd3;
  localparam logic [2:0] CAPTURE_GRAM = 3'd4;
  localparam logic [2:0] CAPTURE_FACTOR = 3'd5;
  localparam logic [2:0] CAPTURE_SOLUTION = 3'd6;
  localparam logic [2:0] CAPTURE_DELTA = 3'd7;

  localparam logic [4:0] FACTOR_SHIFT = 5'd14;
  localparam logic [4:0] SOLUTION_SHIFT = 5'd11;
  localparam logic [4:0] DELTA_SHIFT = 5'd10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_GAIN,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE,
    STATE_FAILED
  } state_t;

  typedef enum logic [2:0] {
    ROTATION_WINDOW,
    ROTATION_PREP_MAX,
    ROTATION_PREP_WAIT,
    ROTATION_DAMP,
    ROTATION_SCALE,
    ROTATION_UPDATE,
    ROTATION_BACK
  } rotation_t;

  // CLOCK GATE
  logic   gclk;
  state_t state;

  dpd_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (state != STATE_IDLE || trigger || !rst_n),
      .test_enable(scan_en),
      .gclk       (gclk)
  );

  // SEQUENCER STATE
  rotation_t   rotation;
  logic [4:0]  position;
  logic [2:0]  row;
  logic [2:0]  column;
  logic [8:0]  window;
  logic        phase;
  logic [2:0]  step;
  logic        scale_wait;
  logic [3:0]  drain_count;
  logic [5:0]  shift;
  logic [39:0] diagonal_or;
  logic        no_signal;
  logic        pivot_failed;
  logic        divider_done;
  logic [5:0]  pivot_exponent;
  logic [5:0]  step_exponent;
  logic              issue_valid;
  logic [3:0]        issue_a_select;
  logic [3:0]        issue_b_select;
  logic              issue_conjugate;
  logic              issue_negate;
  logic signed [4:0] issue_shift;
  logic              issue_real_only;
  logic              issue_replace;
  logic              issue_floor;
  logic [2:0]        issue_capture;
  logic [3:0]        issue_index;

  logic        last_slot;
  logic        scale_check;
  logic        scale_abort;
  logic [5:0]  diagonal_position;

  function automatic logic [5:0] leading_one(input logic [39:0] bits);
    logic [5:0] found;
    found = '0;
    for (int k = 0; k < 40; k++) begin
      if (bits[k]) begin
        found = 6'(k);
      end
    end
    return found;
  endfunction

  assign last_slot   = position == 5'(SLOTS - 1);
  assign scale_check = rotation == ROTATION_SCALE && row == step && column == step + 3'd1;
  assign scale_abort = scale_wait || (scale_check && !divider_done);

  assign diagonal_position = leading_one(diagonal_or);
  assign no_signal         = diagonal_or == '0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      rotation    <= ROTATION_WINDOW;
      position    <= '0;
      row         <= '0;
      column      <= '0;
      window      <= '0;
      phase       <= 1'b0;
      step        <= '0;
      scale_wait  <= 1'b0;
      drain_count <= '0;
      fail_cause  <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (trigger) begin
            state      <= STATE_GAIN;
            fail_cause <= '0;
          end
        end

        STATE_GAIN: begin
          if (capture_done && capture_failed) begin
            state      <= STATE_FAILED;
            fail_cause <= 3'd1;
          end else if (capture_done) begin
            state    <= STATE_RUN;
            rotation <= ROTATION_WINDOW;
            window   <= '0;
            phase    <= 1'b1;
            step     <= '0;
            position <= 5'(SLOTS - 3);
            row      <= 3'd2;
            column   <= 3'(N);
          end
        end

        STATE_RUN: begin
          // SLOT
          if (last_slot) begin
            position <= '0;
            row      <= '0;
            column   <= '0;
          end else begin
            position <= position + 5'd1;
            if (row != '0) begin
              row <= row - 3'd1;
            end else if (column == 3'(N - 1)) begin
              row    <= 3'(N - 1);
              column <= 3'(N);
            end else begin
              row    <= column + 3'd1;
              column <= column + 3'd1;
            end
          end

          // ROTATION
          if (scale_check && !divider_done) begin
            scale_wait <= 1'b1;
          end
          if (last_slot) begin
            scale_wait <= 1'b0;
            case (rotation)
              ROTATION_WINDOW: begin
                phase <= !phase;
                if (phase) begin
                  if (window == 9'(LAST_WINDOW)) begin
                    rotation <= ROTATION_PREP_MAX;
                  end else begin
                    window <= window + 9'd1;
                  end
                end
              end
              ROTATION_PREP_MAX: rotation <= ROTATION_PREP_WAIT;
              ROTATION_PREP_WAIT: rotation <= ROTATION_DAMP;
              ROTATION_DAMP: rotation <= ROTATION_SCALE;
              ROTATION_SCALE: begin
                if (scale_abort) begin
                  rotation <= ROTATION_SCALE;
                end else if (step == 3'(N - 1)) begin
                  rotation <= ROTATION_BACK;
                end else begin
                  rotation <= ROTATION_UPDATE;
                end
              end
              ROTATION_UPDATE: begin
                rotation <= ROTATION_SCALE;
                step     <= step + 3'd1;
              end
              ROTATION_BACK: begin
                if (step == 3'd1) begin
                  state       <= STATE_DRAIN;
                  drain_count <= 4'(DRAIN_CYCLES);
                end else begin
                  step <= step - 3'd1;
                end
              end
              default: rotation <= ROTATION_WINDOW;
            endcase
          end

          // FAILURES
          if (rotation == ROTATION_PREP_MAX && position == '0 && no_signal) begin
            state      <= STATE_FAILED;
            fail_cause <= 3'd2;
          end
          if (pivot_failed) begin
            state      <= STATE_FAILED;
            fail_cause <= 3'd3;
          end
        end

        STATE_DRAIN: begin
          if (drain_count == '0) begin
            state <= STATE_DONE;
          end else begin
            drain_count <= drain_count - 4'd1;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign adapt_busy  = state != STATE_IDLE;
  assign iter_done   = state == STATE_DONE;
  assign iter_failed = state == STATE_FAILED;

  // BLOCK FLOATING POINT SHIFT
  always_ff @(posedge gclk) begin
    if (state == STATE_RUN && rotation == ROTATION_PREP_MAX && position == '0) begin
      shift <= diagonal_position > 6'd13 ? diagonal_position - 6'd13 : 6'd0;
    end
  end

  // PIVOT ROW SCALE
  // A pivot row is taken at its pivot's scale where that is finer than the
  // common shift, so that a small pivot keeps its precision.
  function automatic logic [5:0] row_scale(input logic [5:0] common, input logic [5:0] pivot,
                                           input logic [5:0] headroom);
    if (pivot < headroom) begin
      return '0;
    end
    if (pivot - headroom < common) begin
      return pivot - headroom;
    end
    return common;
  endfunction

  logic [5:0] issue_headroom;
  logic [5:0] capture_row_shift;
  logic [5:0] capture_gradient_shift;
  logic [5:0] scale_row_shift;
  logic [5:0] update_row_shift;

  assign issue_headroom         = column == 3'(N) ? 6'd12 : 6'd9;
  assign capture_row_shift      = row_scale(shift, pivot_exponent, 6'd9);
  assign capture_gradient_shift = row_scale(shift, pivot_exponent, 6'd12);
  assign scale_row_shift        = row_scale(shift, pivot_exponent, issue_headroom);
  assign update_row_shift       = row_scale(shift, step_exponent, issue_headroom);

  // The update rotation keeps the exponent of its own pivot, because the
  // next pivot is taken during that rotation.
  always_ff @(posedge gclk) begin
    if (rotation == ROTATION_UPDATE && position == '0) begin
      step_exponent <= pivot_exponent;
    end
  end

  // ISSUE
  logic signed [4:0] damping_shift;
  logic signed [4:0] update_shift;
  logic signed [7:0] scale_sum;
  logic signed [4:0] scale_shift;
  logic              back_bank;

  assign damping_shift = 5'(signed'({1'b0, shift}) - 7'sd16);
  assign update_shift  = 5'(signed'({1'b0, update_row_shift}) - 7'sd10);
  assign scale_sum     = signed'({2'b00, scale_row_shift}) + 8'sd9 - signed'({2'b00, pivot_exponent});
  assign scale_shift   = scale_sum > 8'sd15 ? 5'sd15 : scale_sum < -8'sd16 ? -5'sd16 : 5'(scale_sum);
  assign back_bank     = 1'((3'(N - 1) - step) & 3'd1);

  always_comb begin
    issue_valid     = 1'b0;
    issue_a_select  = '0;
    issue_b_select  = '0;
    issue_conjugate = 1'b0;
    issue_negate    = 1'b0;
    issue_shift     = '0;
    issue_real_only = 1'b0;
    issue_replace   = 1'b0;
    issue_floor     = 1'b0;
    issue_capture   = CAPTURE_NONE;
    issue_index     = '0;
    if (state == STATE_RUN) begin
      case (rotation)
        ROTATION_WINDOW: begin
          if (window >= 9'd2) begin
            issue_valid     = 1'b1;
            issue_a_select  = 4'(phase ? N : 0) + 4'(row);
            issue_b_select  = column == 3'(N) ? SELECT_ERROR + 4'(phase) : 4'(phase ? N : 0) + 4'(column);
            issue_conjugate = 1'b1;
            issue_shift     = -5'sd2;
            issue_replace   = window == 9'd2 && !phase;
            if (row == column) begin
              issue_capture = CAPTURE_OR;
            end
          end
        end

        ROTATION_PREP_MAX: begin
          if (row == column) begin
            issue_capture = CAPTURE_MAX;
          end
        end

        ROTATION_DAMP: begin
          if (row == column) begin
            issue_valid     = 1'b1;
            issue_a_select  = SELECT_DAMPING;
            issue_b_select  = SELECT_DIAGONAL;
            issue_conjugate = 1'b1;
            issue_real_only = 1'b1;
            issue_shift     = damping_shift;
            issue_floor     = row == '0;
          end
          if (row == '0) begin
            issue_capture = column == '0 ? CAPTURE_PIVOT : CAPTURE_GRAM;
            issue_index   = 4'(N - 1) + 4'(column);
          end
        end

        ROTATION_SCALE: begin
          if (!scale_abort && row == step && column > step) begin
            issue_valid    = 1'b1;
            issue_a_select = SELECT_RECIPROCAL;
            issue_b_select = 4'(N - 1) + 4'(column);
            issue_shift    = scale_shift;
            issue_replace  = 1'b1;
            if (column != 3'(N)) begin
              issue_capture = CAPTURE_FACTOR;
              issue_index   = 4'(column);
            end
          end
          if (step == 3'(N - 1)) begin
            if (column == 3'(N - 1) && row != 3'(N - 1)) begin
              issue_capture = CAPTURE_FACTOR;
              issue_index   = 4'(row);
            end
            if (!scale_abort && row == 3'(N - 1) && column == 3'(N)) begin
              issue_capture = CAPTURE_SOLUTION;
              issue_index   = 4'(N - 1);
            end
          end
        end

        ROTATION_UPDATE: begin
          if (row > step) begin
            issue_valid     = 1'b1;
            issue_a_select  = 4'(row);
            issue_b_select  = 4'(N - 1) + 4'(column);
            issue_conjugate = 1'b1;
            issue_negate    = 1'b1;
            issue_shift     = update_shift;
          end
          if (row == step + 3'd1) begin
            issue_capture = row == column ? CAPTURE_PIVOT : CAPTURE_GRAM;
            issue_index   = 4'(N - 1) + 4'(column);
          end
        end

        ROTATION_BACK: begin
          if (column == 3'(N) && row < step) begin
            issue_valid    = 1'b1;
            issue_a_select = 4'(back_bank ? N : 0) + 4'(row);
            issue_b_select = 4'(back_bank ? N : 0) + 4'(step);
            issue_negate   = 1'b1;
            issue_shift    = 5'sd1;
          end
          if (step == 3'd1) begin
            if (column == 3'(N)) begin
              issue_capture = CAPTURE_DELTA;
              issue_index   = 4'(row);
            end
          end else begin
            if (column == step - 3'd1 && row < step - 3'd1) begin
              issue_capture = CAPTURE_FACTOR;
              issue_index   = 4'(back_bank ? 0 : N) + 4'(row);
            end
            if (column == 3'(N) && row == step - 3'd1) begin
              issue_capture = CAPTURE_SOLUTION;
              issue_index   = 4'(back_bank ? 0 : N) + 4'(row);
            end
          end
        end

        default: issue_valid = 1'b0;
      endcase
    end
  end

  // OPERATION PIPELINE
  // Entries are cleared outside a run, so that nothing left in the pipeline
  // acts when the gated clock starts again.
  logic              pipeline_enable;
  logic [3:0]        a_select;
  logic [3:0]        b_select;
  logic              conjugate;
  logic              negate;
  logic signed [4:0] shift_stage [1:4];
  logic [5:1]        valid_stage;
  logic [5:1]        real_only_stage;
  logic [5:1]        replace_stage;
  logic [6:1]        floor_stage;
  logic [2:0]        capture_stage [1:9];
  logic [3:0]        index_stage [1:8];

  assign pipeline_enable = state == STATE_RUN || state == STATE_DRAIN;

  always_ff @(posedge gclk) begin
    a_select  <= issue_a_select;
    b_select  <= issue_b_select;
    conjugate <= issue_conjugate;
    negate    <= issue_negate;
    shift_stage[1] <= issue_shift;
    for (int k = 2; k <= 4; k++) begin
      shift_stage[k] <= shift_stage[k-1];
    end
    index_stage[1] <= issue_index;
    for (int k = 2; k <= 8; k++) begin
      index_stage[k] <= index_stage[k-1];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || !pipeline_enable) begin
      valid_stage     <= '0;
      real_only_stage <= '0;
      replace_stage   <= '0;
      floor_stage     <= '0;
      for (int k = 1; k <= 9; k++) begin
        capture_stage[k] <= CAPTURE_NONE;
      end
    end else begin
      valid_stage     <= {valid_stage[4:1], issue_valid};
      real_only_stage <= {real_only_stage[4:1], issue_real_only};
      replace_stage   <= {replace_stage[4:1], issue_replace};
      floor_stage     <= {floor_stage[5:1], issue_floor};
      capture_stage[1] <= issue_capture;
      for (int k = 2; k <= 9; k++) begin
        capture_stage[k] <= capture_stage[k-1];
      end
    end
  end

  // SEGMENT READS
  logic       window_load;
  logic [1:0] read_upper;

  // The load enable reaches every operand file entry, so it comes straight from a register.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      window_load <= 1'b0;
    end else begin
      window_load <= state == STATE_RUN && rotation == ROTATION_WINDOW && phase && last_slot
          && window != 9'(LAST_WINDOW);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      adapt_rd_en      <= 1'b0;
      adapt_rd_cycle   <= '0;
      adapt_rd_jac_row <= '0;
    end else begin
      adapt_rd_en <= state == STATE_RUN && rotation == ROTATION_WINDOW && phase && position == 5'(SLOTS - 3)
          && window != 9'(LAST_WINDOW);
      if (state == STATE_RUN && rotation == ROTATION_WINDOW && phase && position == 5'(SLOTS - 3)) begin
        adapt_rd_cycle   <= {window[7:0], 1'b0};
        adapt_rd_jac_row <= 8'(window - 9'd1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    read_upper <= {read_upper[0], adapt_rd_cycle[8]};
  end

  // OPERAND FILE
  // Holds the Jacobian row during the accumulation, and the pivot row,
  // factors and solution of the solve in its two halves.
  logic [31:0] entry [2*N];
  logic [63:0] sample_pair;
  logic [55:0] feedback_pair;
  logic [15:0] capture_real;
  logic [15:0] capture_imaginary;
  logic [383:0] jac_row_bits;

  assign jac_row_bits = {jac2_q, jac1_q, jac0_q};

  logic capture_write;

  assign capture_write = capture_stage[8] == CAPTURE_GRAM || capture_stage[8] == CAPTURE_FACTOR
      || capture_stage[8] == CAPTURE_SOLUTION;

  always_ff @(posedge gclk) begin
    for (int f = 0; f < 2 * N; f++) begin
      if (window_load) begin
        entry[f] <= {jac_row_bits[2*JW*f+JW+:16], jac_row_bits[2*JW*f+:16]};
      end else if (capture_write && index_stage[8] == 4'(f)) begin
        entry[f] <= {capture_imaginary, capture_real};
      end
    end
    if (window_load) begin
      sample_pair   <= read_upper[1] ? cap_in1_q : cap_in0_q;
      feedback_pair <= read_upper[1] ? cap_fb1_q[55:0] : cap_fb0_q[55:0];
    end
  end

  // ERROR FORMER
  logic        error_start;
  logic        error_phase;
  logic        error_ready;
  logic [15:0] error_real;
  logic [15:0] error_imaginary;
  logic [31:0] error_next [2];
  logic [31:0] error_current [2];
  logic [17:0] quotient;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      error_start <= 1'b0;
      error_phase <= 1'b0;
    end else begin
      error_start <= window_load || (error_ready && !error_phase);
      if (window_load) begin
        error_phase <= 1'b0;
      end else if (error_ready && !error_phase) begin
        error_phase <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      if (error_ready && error_phase == 1'(p)) begin
        error_next[p] <= {error_imaginary, error_real};
      end
    end
    if (window_load) begin
      error_current[0] <= error_next[0];
      error_current[1] <= error_next[1];
    end
  end

  dpd_adapt_error u_error_real (
      .clk       (gclk),
      .rst_n     (rst_n),
      .start     (error_start),
      .feedback  (error_phase ? feedback_pair[41:28] : feedback_pair[13:0]),
      .sample    (error_phase ? sample_pair[47:32] : sample_pair[15:0]),
      .reciprocal(quotient),
      .error     (error_real),
      .ready     (error_ready)
  );

  dpd_adapt_error u_error_imaginary (
      .clk       (gclk),
      .rst_n     (rst_n),
      .start     (error_start),
      .feedback  (error_phase ? feedback_pair[55:42] : feedback_pair[27:14]),
      .sample    (error_phase ? sample_pair[63:48] : sample_pair[31:16]),
      .reciprocal(quotient),
      .error     (error_imaginary),
      .ready     ()
  );

  // OPERANDS
  logic [31:0]        a_word;
  logic [31:0]        b_word;
  logic [13:0]        diagonal_operand;
  logic signed [15:0] a_real;
  logic signed [15:0] a_imaginary;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imaginary;

  always_comb begin
    if (a_select == SELECT_RECIPROCAL) begin
      a_word = {16'h0000, quotient[15:0]};
    end else if (a_select == SELECT_DAMPING) begin
      a_word = {damping[15] ? 16'h4000 : 16'h0000, 1'b0, damping[14:0]};
    end else begin
      a_word = entry[a_select];
    end

    if (b_select == SELECT_DIAGONAL) begin
      b_word = {1'b0, diagonal_operand, 1'b0, 2'b00, diagonal_operand};
    end else if (b_select >= SELECT_ERROR) begin
      b_word = error_current[b_select[0]];
    end else begin
      b_word = entry[b_select];
    end
  end

  // The conjugate enters the cross sum here, while the product itself is
  // negated or conjugated when the multiplier adds its rows.
  logic signed [16:0] a_sum;
  logic signed [16:0] b_sum;
  logic               product_conjugate;
  logic               product_negate;

  always_ff @(posedge gclk) begin
    a_real            <= a_word[15:0];
    a_imaginary       <= a_word[31:16];
    b_real            <= b_word[15:0];
    b_imaginary       <= b_word[31:16];
    a_sum             <= 17'(signed'(a_word[15:0])) + 17'(signed'(a_word[31:16] ^ {16{conjugate}})) + 17'(conjugate);
    b_sum             <= 17'(signed'(b_word[15:0])) + 17'(signed'(b_word[31:16]));
    product_conjugate <= conjugate;
    product_negate    <= negate;
  end

  // PRODUCT
  logic signed [31:0] product_real;
  logic signed [31:0] product_imaginary;

  dpd_adapt_multiplier u_multiplier (
      .clk              (gclk),
      .a_real           (a_real),
      .a_imaginary      (a_imaginary),
      .b_real           (b_real),
      .b_imaginary      (b_imaginary),
      .a_sum            (a_sum),
      .b_sum            (b_sum),
      .conjugate        (product_conjugate),
      .negate           (product_negate),
      .product_real     (),
      .product_imaginary()
  );

  logic signed [39:0] term_real;
  logic signed [39:0] term_imaginary;

  dpd_adapt_align u_align_real (
      .clk    (gclk),
      .product(product_real),
      .shift  (shift_stage[4]),
      .clear  (!valid_stage[5]),
      .term   (term_real)
  );

  dpd_adapt_align u_align_imaginary (
      .clk    (gclk),
      .product(product_imaginary),
      .shift  (shift_stage[4]),
      .clear  (!valid_stage[5] || real_only_stage[5]),
      .term   (term_imaginary)
  );

  // ACCUMULATOR RING
  logic signed [39:0] tail_real;
  logic signed [39:0] tail_imaginary;

  dpd_adapt_ring #(
      .SLOTS(SLOTS)
  ) u_ring (
      .clk           (gclk),
      .replace_next  (replace_stage[5]),
      .term_real     (term_real),
      .term_imaginary(term_imaginary),
      .tail_real     (),
      .tail_imaginary()
  );

  // DAMPING FLOOR
  logic signed [39:0] floor;

  always_ff @(posedge gclk) begin
    if (floor_stage[6]) begin
      floor <= term_real > 40'sd1 ? term_real >>> 1 : 40'sd1;
    end
  end

  // LARGEST DIAGONAL
  logic        parity;
  logic [13:0] candidate;
  logic        candidate_valid;
  logic        candidate_parity;
  logic        larger;
  logic [13:0] larger_value;
  logic        larger_parity;
  logic [13:0] maximum [2];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      parity          <= 1'b0;
      candidate_valid <= 1'b0;
      larger          <= 1'b0;
    end else begin
      parity          <= !parity;
      candidate_valid <= capture_stage[8] == CAPTURE_MAX;
      larger          <= candidate_valid && candidate > maximum[candidate_parity];
    end
  end

  // The maximum is kept in two halves by cycle parity, so that each
  // compare has two cycles although diagonal slots can be adjacent.
  always_ff @(posedge gclk) begin
    candidate        <= capture_real[13:0];
    candidate_parity <= parity;
    larger_value     <= candidate;
    larger_parity    <= candidate_parity;
    for (int p = 0; p < 2; p++) begin
      if (state == STATE_GAIN) begin
        maximum[p] <= '0;
      end else if (larger && larger_parity == 1'(p)) begin
        maximum[p] <= larger_value;
      end
    end
    if (state == STATE_GAIN) begin
      diagonal_or <= '0;
    end else if (capture_stage[7] == CAPTURE_OR) begin
      diagonal_or <= diagonal_or | tail_real;
    end
    if (rotation == ROTATION_PREP_WAIT && last_slot) begin
      diagonal_operand <= maximum[0] > maximum[1] ? maximum[0] : maximum[1];
    end
  end

  // CAPTURE OPERANDS
  logic [4:0] capture_shift;

  always_comb begin
    case (capture_stage[7])
      CAPTURE_FACTOR:   capture_shift = FACTOR_SHIFT;
      CAPTURE_SOLUTION: capture_shift = SOLUTION_SHIFT;
      CAPTURE_DELTA:    capture_shift = DELTA_SHIFT;
      CAPTURE_GRAM: begin
        if (index_stage[7] == 4'(2 * N - 1)) begin
          capture_shift = capture_gradient_shift[4:0];
        end else begin
          capture_shift = capture_row_shift[4:0];
        end
      end
      default:          capture_shift = shift[4:0];
    endcase
  end

  dpd_adapt_operand u_operand_real (
      .clk     (gclk),
      .value   (tail_real),
      .shift   (capture_shift),
      .truncate(capture_stage[7] == CAPTURE_MAX),
      .operand (capture_real)
  );

  dpd_adapt_operand u_operand_imaginary (
      .clk     (gclk),
      .value   (tail_imaginary),
      .shift   (capture_shift),
      .truncate(1'b0),
      .operand (capture_imaginary)
  );

  // PIVOTS
  logic        pivot_below;
  logic [5:0]  exponent;
  logic [15:0] normalised;

  dpd_adapt_pivot u_pivot (
      .clk       (gclk),
      .value     (tail_real),
      .floor     (floor),
      .below     (),
      .exponent  (),
      .normalised()
  );

  assign pivot_failed = capture_stage[8] == CAPTURE_PIVOT && pivot_below;

  always_ff @(posedge gclk) begin
    if (capture_stage[8] == CAPTURE_PIVOT) begin
      pivot_exponent <= exponent;
    end
  end

  // DIVIDER
  dpd_adapt_divider u_divider (
      .clk        (gclk),
      .rst_n      (rst_n),
      .start_gain (state == STATE_IDLE && trigger),
      .start_pivot(capture_stage[9] == CAPTURE_PIVOT),
      .gain       (pa_gain),
      .pivot      (normalised),
      .quotient   (),
      .done       ()
  );

  // BANK WRITE
  logic [15:0] delta_real;
  logic [15:0] delta_imaginary;
  logic [2:0]  delta_index;
  logic [31:0] current;
  logic [16:0] updated_real;
  logic [16:0] updated_imaginary;

  function automatic logic [15:0] saturate_part(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge gclk) begin
    delta_real      <= capture_real;
    delta_imaginary <= capture_imaginary;
    delta_index     <= index_stage[8][2:0];
    current         <= coef_active[32*index_stage[8][2:0]+:32];
  end

  assign updated_real      = 17'(signed'(current[15:0])) - 17'(signed'(delta_real));
  assign updated_imaginary = 17'(signed'(current[31:16])) - 17'(signed'(delta_imaginary));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      coef_we    <= 1'b0;
      coef_index <= '0;
      coef_data  <= '0;
    end else begin
      coef_we <= capture_stage[9] == CAPTURE_DELTA;
      if (capture_stage[9] == CAPTURE_DELTA) begin
        coef_index <= delta_index;
        coef_data  <= {saturate_part(updated_imaginary), saturate_part(updated_real)};
      end
    end
  end

  assign product_real        = cut_product_real;
  assign product_imaginary   = cut_product_imaginary;
  assign tail_real           = cut_tail_real;
  assign tail_imaginary      = cut_tail_imaginary;
  assign pivot_below         = cut_pivot_below;
  assign exponent            = cut_exponent;
  assign normalised          = cut_normalised;
  assign quotient            = cut_quotient;
  assign divider_done        = cut_divider_done;
  assign probe_issue_shift   = issue_shift;
  assign probe_capture_write = capture_write;
  assign probe_capture       = {capture_imaginary, capture_real};
  assign probe_larger        = larger;
  assign probe_larger_value  = larger_value;
  assign probe_term          = {term_imaginary, term_real};
  assign probe_floor         = floor;

  // MUTANT READ REGISTERS: the mutant's rule for the same registers
  logic [8:0] cycle_mutant;
  logic [7:0] row_mutant;
  logic [1:0] upper_mutant;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cycle_mutant <= '0;
      row_mutant   <= '0;
    end else if (1'b1) begin
      cycle_mutant <= {window[7:0], 1'b0};
      row_mutant   <= 8'(window - 9'd1);
    end
  end

  always_ff @(posedge gclk) begin
    upper_mutant <= {upper_mutant[0], cycle_mutant[8]};
  end

  always_comb begin
    if (adapt_rd_en) begin
      assert (cycle_mutant == adapt_rd_cycle && row_mutant == adapt_rd_jac_row);
    end
    if (window_load) begin
      assert (upper_mutant[1] == read_upper[1]);
    end
  end

endmodule
