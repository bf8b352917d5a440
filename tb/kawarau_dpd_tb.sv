`timescale 1ns/1ps

module kawarau_dpd_tb;

  // CONSTANTS
  localparam int LATENCY = 13;
  localparam int READ_LATENCY = 8;
  localparam int MOST_COEFFICIENTS = 6;
  localparam int SEGMENT_CYCLES = 512;
  localparam int ITERATION_LIMIT = 16000;
  localparam int RING = 64;
  localparam int RESPONSES = 16384;
  localparam int MOST_ERRORS = 30;
  localparam int INPUT_LINES = 1024;
  localparam int FEEDBACK_LINES = 1024;
  localparam int WORKLOAD_LINES = 10240;
  localparam int CONFIG_WORDS = 32;
  localparam int RESULT_WORDS = 512;
  localparam int RESULT_STRIDE = 8;
  localparam int SWAP_BEFORE = 12;   // a SWAP may reach pairs that entered before its word
  localparam int SWAP_AFTER = 16;
  localparam int SWAP_OFFSET = -5;   // first pair on the new bank, from the SWAP word
  localparam int WORD_EFFECT = 2;   // a word on the pins in cycle c acts from cycle c + 2
  localparam int SEGMENT_START = 8;   // segment cycle 0 reaches the capture unit, from the TRIGGER word
  localparam int CAPTURE_DONE = SEGMENT_START + 513;   // less ceil(D / 2)
  localparam int FAIL_AFTER_EVENT = 2;   // iter_failed after the cycle that sees a capture fault
  localparam int LINK_DOWN_FAIL = WORD_EFFECT + FAIL_AFTER_EVENT;
  localparam int HOOKS = 4;

  // OPCODES
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_TRIGGER = 4'd3;
  localparam logic [3:0] OP_SWAP = 4'd4;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] LOOP_DELAY = 16'h0003;
  localparam logic [15:0] PA_GAIN = 16'h0004;
  localparam logic [15:0] DAMPING = 16'h0005;
  localparam logic [15:0] ITERATION_CYCLES = 16'h0006;
  localparam logic [15:0] SHADOW_COEF = 16'h0010;
  localparam logic [15:0] ACTIVE_COEF = 16'h0020;
  localparam logic [15:0] SRAM = 16'h8000;

  // STATUS BITS
  localparam int BUSY = 0;
  localparam int READY = 1;
  localparam int FAILED = 2;
  localparam int ACTIVE_BANK = 3;
  localparam int LINK_UP = 4;
  localparam int SLIP = 8;
  localparam int OVERFLOW = 9;
  localparam int UNDERFLOW = 10;
  localparam int REFUSED = 11;
  localparam int BAD_COMMAND = 12;
  localparam logic [31:0] STICKY = 32'h0000_1F00;
  localparam logic [31:0] CAUSE_MASK = 32'h0007_0000;

  // HOOK KINDS
  localparam int HOOK_NONE = 0;
  localparam int HOOK_STOP_FEEDBACK = 1;
  localparam int HOOK_DRIFT = 2;
  localparam int HOOK_COMMAND = 3;
  localparam int HOOK_GAP = 4;

  // PINS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [63:0] cmb_in_data = 64'd0;
  logic cmb_in_valid = 1'b0;
  logic cmb_in_flag = 1'b0;
  wire [31:0] cmb_st_data;
  wire cmb_st_valid;
  wire [15:0] dac0_data;
  wire [15:0] dac1_data;
  wire [15:0] dac2_data;
  wire [15:0] dac3_data;
  wire [3:0] dac_lclk;
  logic fb_clk = 1'b0;
  logic [55:0] fb_data = 56'd0;
  logic fb_valid = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  kawarau_dpd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmb_in_data(cmb_in_data),
    .cmb_in_valid(cmb_in_valid),
    .cmb_in_flag(cmb_in_flag),
    .cmb_st_data(cmb_st_data),
    .cmb_st_valid(cmb_st_valid),
    .dac0_data(dac0_data),
    .dac1_data(dac1_data),
    .dac2_data(dac2_data),
    .dac3_data(dac3_data),
    .dac_lclk(dac_lclk),
    .fb_clk(fb_clk),
    .fb_data(fb_data),
    .fb_valid(fb_valid),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  string VECTORS = "tb/vectors/depth2/";
  real period_ns = 1.0;
  real fb_period_ns = 1.0;
  real fb_phase_ns = 0.3;
  bit clocks_ready = 1'b0;
  bit fb_running = 1'b1;
  int fb_drift_cycles = 0;
  real fb_drift_step_ns = 0.0;
  int fb_missing_edges = 0;
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 200000;
  int mem_depth = 2;
  int dist_width = 12;
  int coefficient_count = 6;
  bit traffic_on = 1'b0;
  longint traffic_count = 0;
  int reset_cycles_left = 0;
  bit released_once = 1'b0;
  bit reset_low = 1'b1;
  bit lane_clock_checking = 1'b0;
  bit dac_checking = 1'b1;

  // ERRORS
  function automatic void fail(input string message);
    errors++;
    if (errors <= MOST_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MOST_ERRORS) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // FIXED POINT
  function automatic longint round_shift(input longint value, input int shift);
    if (shift <= 0)
      return value <<< -shift;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint part(input logic [15:0] bits);
    return longint'(signed'(bits));
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // DATAPATH PREDICTION
  typedef struct {
    longint b3_i;
    longint b3_q;
    longint b5_i;
    longint b5_q;
  } basis_t;

  function automatic basis_t basis_of(input logic [31:0] sample);
    basis_t basis;
    longint xi;
    longint xq;
    longint e2r;
    longint e4r;
    longint ceiling;
    ceiling = (longint'(1) <<< dist_width) - 1;
    xi = saturate(round_shift(part(sample[15:0]), 16 - dist_width), dist_width);
    xq = saturate(round_shift(part(sample[31:16]), 16 - dist_width), dist_width);
    e2r = round_shift(xi * xi + xq * xq, dist_width - 2);
    if (e2r > ceiling)
      e2r = ceiling;
    e4r = round_shift(e2r * e2r, dist_width);
    if (e4r > ceiling)
      e4r = ceiling;
    basis.b3_i = saturate(round_shift(xi * e2r, dist_width), dist_width);
    basis.b3_q = saturate(round_shift(xq * e2r, dist_width), dist_width);
    basis.b5_i = saturate(round_shift(xi * e4r, dist_width), dist_width);
    basis.b5_q = saturate(round_shift(xq * e4r, dist_width), dist_width);
    return basis;
  endfunction

  // Taps of phase p at delay m: sample 2t + p - m.
  function automatic basis_t tap_of(input int phase, input int delay, input basis_t current [2], input basis_t previous [2]);
    int index;
    index = phase - delay;
    if (index >= 0)
      return current[index];
    return previous[index + 2];
  endfunction

  function automatic logic [31:0] output_sample(input logic [31:0] sample, input int phase, input basis_t current [2],
                                                input basis_t previous [2], input logic [31:0] bank [MOST_COEFFICIENTS]);
    longint sum_i;
    longint sum_q;
    longint weight_i;
    longint weight_q;
    longint term_i;
    longint term_q;
    longint distortion_i;
    longint distortion_q;
    basis_t tap;
    int k;
    sum_i = 0;
    sum_q = 0;
    for (int order = 0; order < 2; order++) begin
      for (int delay = 0; delay <= mem_depth; delay++) begin
        k = order * (mem_depth + 1) + delay;
        tap = tap_of(phase, delay, current, previous);
        term_i = (order == 0) ? tap.b3_i : tap.b5_i;
        term_q = (order == 0) ? tap.b3_q : tap.b5_q;
        weight_i = part(bank[k][15:0]) >>> (16 - dist_width);
        weight_q = part(bank[k][31:16]) >>> (16 - dist_width);
        sum_i += weight_i * term_i - weight_q * term_q;
        sum_q += weight_i * term_q + weight_q * term_i;
      end
    end
    distortion_i = saturate(round_shift(sum_i, dist_width - 2), dist_width);
    distortion_q = saturate(round_shift(sum_q, dist_width - 2), dist_width);
    return {16'(saturate(part(sample[31:16]) + (distortion_q <<< (16 - dist_width)), 16)),
            16'(saturate(part(sample[15:0]) + (distortion_i <<< (16 - dist_width)), 16))};
  endfunction

  function automatic logic [63:0] output_pair(input logic [63:0] pair, input basis_t current [2], input basis_t previous [2],
                                              input logic [31:0] bank [MOST_COEFFICIENTS]);
    return {output_sample(pair[63:32], 1, current, previous, bank), output_sample(pair[31:0], 0, current, previous, bank)};
  endfunction

  // BANK MODEL
  // The register view follows the word stream, and the air view is what the DAC lanes carry.
  logic [31:0] register_active [MOST_COEFFICIENTS];
  logic [31:0] register_shadow [MOST_COEFFICIENTS];
  logic [31:0] air_bank [MOST_COEFFICIENTS];
  logic [31:0] air_next [MOST_COEFFICIENTS];
  logic [31:0] zero_bank [MOST_COEFFICIENTS];
  bit active_bank_expected = 1'b0;
  int last_shadow_write = -1000;
  bit swap_pending = 1'b0;
  int swap_word_cycle = -1000;
  int swap_low = -1000;
  int swap_high = -1000;
  bit swap_seen_new = 1'b0;
  bit swap_last_old = 1'b0;
  int swaps_seen = 0;
  int swaps_sent = 0;
  int reset_window_low = -1000;
  int reset_window_high = -1000;
  int dac_check_from = 32'h3FFF_FFFF;

  basis_t basis_previous [2];
  basis_t basis_current [2];
  logic [63:0] ring_linear [RING];
  logic [63:0] ring_old [RING];
  logic [63:0] ring_new [RING];
  int ring_cycle [RING];
  int dac_checked = 0;

  // WORKLOAD COMPARISON
  logic [64:0] workload_expected [WORKLOAD_LINES];
  logic [65:0] workload_input [WORKLOAD_LINES];
  logic [31:0] workload_config [CONFIG_WORDS];
  bit workload_on = 1'b0;
  int workload_first_cycle = 0;
  int workload_length = 0;
  int sustained_first = 0;
  int sustained_last = 0;
  int workload_matched = 0;
  int sustained_samples = 0;
  int sustained_first_output = -1;
  int sustained_last_output = -1;
  int latency_probe_cycle = -1;
  int latency_measured = -1;

  // STATUS STREAM
  int read_count = 0;
  int pending_due [$];
  int pending_tag [$];
  bit pending_optional [$];
  logic [31:0] response_data [RESPONSES];
  bit response_seen [RESPONSES];
  int response_issue [RESPONSES];
  bit status_monitor_on = 1'b0;

  // FEEDBACK STREAM
  longint fb_edges = 0;
  bit feedback_stream_on = 1'b0;
  longint feedback_base = 0;
  longint feedback_offset = 0;
  longint feedback_gap [2] = '{-1, -1};

  // SCENARIO
  logic [65:0] scenario_input [INPUT_LINES];
  logic [56:0] scenario_feedback [FEEDBACK_LINES];
  logic [31:0] scenario_config [CONFIG_WORDS];
  logic [31:0] scenario_result [RESULT_WORDS];
  logic [383:0] scenario_jacobian [256];
  logic [79:0] scenario_reads [64];
  int scenario_read_count = 0;
  logic [65:0] played [INPUT_LINES];
  int line_tag [INPUT_LINES];
  string scenario_name = "";
  int scenario_input_length = 0;
  int scenario_pre = 0;
  int scenario_fb_length = 0;
  int scenario_fb_pre = 0;
  int scenario_loop_delay = 0;
  logic [31:0] scenario_pa_gain = 32'h4000;
  logic [31:0] scenario_damping = 32'h0100;
  int scenario_s_low = 0;
  int scenario_s_count = 0;
  logic [31:0] scenario_active [MOST_COEFFICIENTS];
  logic [31:0] scenario_shadow [MOST_COEFFICIENTS];
  int trigger_cycle = 0;
  int alignment = -1000;
  int hook_line [HOOKS];
  int hook_kind [HOOKS];
  logic [63:0] hook_word [HOOKS];
  real hook_step [HOOKS];
  int hook_count [HOOKS];
  int first_ready_read = -1;
  int last_busy_read = -1;
  int iteration_register = 0;
  int poll_interval = 1;
  int first_poll_read = -1;

  initial begin
    for (int k = 0; k < MOST_COEFFICIENTS; k++) begin
      register_active[k] = 32'd0;
      register_shadow[k] = 32'd0;
      air_bank[k] = 32'd0;
      air_next[k] = 32'd0;
      zero_bank[k] = 32'd0;
      scenario_active[k] = 32'd0;
      scenario_shadow[k] = 32'd0;
    end
    for (int i = 0; i < 2; i++) begin
      basis_previous[i] = '{0, 0, 0, 0};
      basis_current[i] = '{0, 0, 0, 0};
    end
    for (int i = 0; i < RING; i++) begin
      ring_linear[i] = 64'd0;
      ring_old[i] = 64'd0;
      ring_new[i] = 64'd0;
      ring_cycle[i] = -1;
    end
    for (int i = 0; i < RESPONSES; i++) begin
      response_data[i] = 32'd0;
      response_seen[i] = 1'b0;
      response_issue[i] = 0;
    end
    for (int i = 0; i < INPUT_LINES; i++) begin
      played[i] = 66'd0;
      line_tag[i] = -1;
    end
    clear_hooks();
  end

  // CLOCKS
  initial begin : CORE_CLOCK
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A drift lengthens or shortens a given number of fb_clk cycles, which moves the phase exactly.
  // A missing edge holds fb_clk low for one period and keeps the phase.
  initial begin : FEEDBACK_CLOCK
    real this_period;
    wait (clocks_ready);
    #(period_ns / 2.0 + fb_phase_ns);
    forever begin
      if (!fb_running) begin
        fb_clk = 1'b0;
        wait (fb_running);
        @(posedge core_clk);
        #(fb_phase_ns);
      end
      this_period = fb_period_ns;
      if (fb_drift_cycles > 0) begin
        this_period = fb_period_ns + fb_drift_step_ns;
        fb_drift_cycles--;
      end
      if (fb_missing_edges > 0) begin
        fb_missing_edges--;
        #(this_period);
      end else begin
        fb_clk = 1'b1;
        #(this_period / 2.0);
        fb_clk = 1'b0;
        #(this_period / 2.0);
      end
    end
  end

  initial begin : SCAN_CLOCK
    wait (clocks_ready);
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // FEEDBACK DRIVER
  // Data changes on the falling edge, so it is centred on the rising edge as at the pins.
  function automatic logic [56:0] feedback_word(input longint edge_index);
    longint j;
    logic [56:0] word;
    j = edge_index - feedback_base;
    if (feedback_stream_on && j >= -longint'(scenario_fb_pre) && j < longint'(scenario_fb_length - scenario_fb_pre))
      word = scenario_feedback[int'(j) + scenario_fb_pre];
    else
      word = {1'b1, mix(64'(edge_index) ^ 64'hFEED_0000_0000_0000)[55:0]};
    if (edge_index == feedback_gap[0] || edge_index == feedback_gap[1])
      word[56] = 1'b0;
    return word;
  endfunction

  always @(posedge fb_clk)
    fb_edges = fb_edges + 1;

  always @(negedge fb_clk)
    {fb_valid, fb_data} = feedback_word(fb_edges);

  initial begin
    wait (clocks_ready);
    {fb_valid, fb_data} = feedback_word(0);
  end

  // PREDICTOR
  // Runs at the sampling edge, for the word of the cycle that this edge ends.
  always @(posedge core_clk) begin : PREDICT
    logic [63:0] pair;
    int entry;
    pair = (core_rst_n && cmb_in_valid && !cmb_in_flag) ? cmb_in_data : 64'd0;
    basis_current[0] = basis_of(pair[31:0]);
    basis_current[1] = basis_of(pair[63:32]);
    // From the first pair at whose edge core_rst_n is low, the lanes carry the linear path alone.
    if (!core_rst_n) begin
      if (!reset_low)
        reset_edge(cycle);
      reset_low = 1'b1;
      for (int k = 0; k < MOST_COEFFICIENTS; k++) begin
        air_bank[k] = 32'd0;
        air_next[k] = 32'd0;
      end
      swap_pending = 1'b0;
    end else begin
      if (reset_low && !released_once) begin
        released_once = 1'b1;
        dac_check_from = cycle;
        status_monitor_on = 1'b1;
      end
      reset_low = 1'b0;
    end

    entry = cycle % RING;
    ring_cycle[entry] = cycle;
    ring_linear[entry] = pair;
    ring_old[entry] = output_pair(pair, basis_current, basis_previous, air_bank);
    ring_new[entry] = output_pair(pair, basis_current, basis_previous, swap_pending ? air_next : register_shadow);
    basis_previous = basis_current;

    if (swap_pending && cycle >= swap_word_cycle + SWAP_AFTER) begin
      air_bank = air_next;
      swap_pending = 1'b0;
    end

    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog, test %s still running at cycle %0d", test_name, cycle);
      $finish;
    end
    cycle = cycle + 1;
  end

  // At a reset edge the READ due next may still be answered, and later ones must not be.
  function automatic void reset_edge(input int edge_cycle);
    int keep;
    keep = 0;
    while (keep < pending_due.size() && pending_due[keep] <= edge_cycle + 1) begin
      if (pending_due[keep] == edge_cycle + 1)
        pending_optional[keep] = 1'b1;
      keep++;
    end
    while (pending_due.size() > keep) begin
      response_seen[pending_tag[pending_due.size() - 1] % RESPONSES] = 1'b1;
      response_data[pending_tag[pending_due.size() - 1] % RESPONSES] = 32'hDEAD_0000;
      void'(pending_due.pop_back());
      void'(pending_tag.pop_back());
      void'(pending_optional.pop_back());
    end
  endfunction

  // DAC LANES
  always @(negedge core_clk) begin : DAC_LANES
    int entry;
    int input_cycle;
    logic [63:0] lanes;
    bit is_old;
    bit is_new;
    input_cycle = cycle - LATENCY;
    lanes = {dac3_data, dac2_data, dac1_data, dac0_data};
    if (released_once && dac_checking && input_cycle >= dac_check_from) begin
      entry = input_cycle % RING;
      if (ring_cycle[entry] != input_cycle) begin
        fail($sformatf("bench ring holds cycle %0d, not %0d", ring_cycle[entry], input_cycle));
      end else if (input_cycle >= reset_window_low && input_cycle <= reset_window_high) begin
        if (lanes !== ring_old[entry] && lanes !== ring_linear[entry])
          fail($sformatf("DAC lanes 0x%016x for pair of cycle %0d around a reset: expected 0x%016x or the linear path 0x%016x",
                         lanes, input_cycle, ring_old[entry], ring_linear[entry]));
      end else if (input_cycle >= swap_low && input_cycle <= swap_high) begin
        is_old = (lanes === ring_old[entry]);
        is_new = (lanes === ring_new[entry]);
        if (!is_old && !is_new) begin
          fail($sformatf("DAC lanes 0x%016x for pair of cycle %0d during a swap match neither bank (old 0x%016x, new 0x%016x)",
                         lanes, input_cycle, ring_old[entry], ring_new[entry]));
        end else if (is_new && !is_old) begin
          if (!swap_seen_new) begin
            swap_seen_new = 1'b1;
            if (swap_last_old)
              swap_changed(input_cycle - swap_word_cycle);
          end
        end else if (is_old && !is_new) begin
          if (swap_seen_new)
            fail($sformatf("DAC lanes for pair of cycle %0d went back to the old bank after the swap", input_cycle));
          swap_last_old = 1'b1;
        end else begin
          swap_last_old = 1'b0;
        end
        if (input_cycle == swap_high && !swap_seen_new && ring_old[entry] !== ring_new[entry])
          fail($sformatf("the SWAP of cycle %0d did not reach the DAC lanes within %0d cycles", swap_word_cycle, SWAP_AFTER));
      end else if (lanes !== ring_old[entry]) begin
        fail($sformatf("DAC lanes 0x%016x for pair of cycle %0d, expected 0x%016x (input 0x%016x)",
                       lanes, input_cycle, ring_old[entry], ring_linear[entry]));
      end
      dac_checked++;
    end

    if (workload_on) begin
      int line;
      line = input_cycle - workload_first_cycle;
      if (latency_probe_cycle >= 0 && latency_measured < 0 && cycle > latency_probe_cycle && lanes != 64'd0)
        latency_measured = cycle - latency_probe_cycle;
      if (line >= 0 && line < workload_length && workload_expected[line][64]) begin
        if (lanes !== workload_expected[line][63:0]) begin
          fail($sformatf("workload line %0d: DAC lanes 0x%016x, model 0x%016x", line, lanes, workload_expected[line][63:0]));
        end else begin
          workload_matched++;
          if (line >= sustained_first && line <= sustained_last) begin
            sustained_samples += 2;
            if (sustained_first_output < 0)
              sustained_first_output = cycle;
            sustained_last_output = cycle;
          end
        end
      end
    end
  end

  function automatic void swap_changed(input int offset);
    if (offset != SWAP_OFFSET)
      fail($sformatf("the SWAP of cycle %0d first changed the pair of cycle %0d, expected %0d", swap_word_cycle,
                     swap_word_cycle + offset, swap_word_cycle + SWAP_OFFSET));
    swaps_seen++;
  endfunction

  // LANE CLOCKS
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    if (lane_clock_checking && !scan_mode && dac_lclk !== 4'b0000)
      fail($sformatf("dac_lclk is %b while core_clk is high", dac_lclk));
  end

  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    if (lane_clock_checking && !scan_mode && dac_lclk !== 4'b1111)
      fail($sformatf("dac_lclk is %b while core_clk is low", dac_lclk));
  end

  // STATUS STREAM MONITOR
  always @(negedge core_clk) begin : STATUS_STREAM
    if (status_monitor_on) begin
      while (pending_due.size() > 0 && pending_due[0] < cycle) begin
        if (!pending_optional[0])
          fail($sformatf("READ due in cycle %0d got no response", pending_due[0]));
        response_seen[pending_tag[0] % RESPONSES] = 1'b1;
        void'(pending_due.pop_front());
        void'(pending_tag.pop_front());
        void'(pending_optional.pop_front());
      end
      if (cmb_st_valid === 1'b1) begin
        if (pending_due.size() > 0 && pending_due[0] == cycle) begin
          response_data[pending_tag[0] % RESPONSES] = cmb_st_data;
          response_seen[pending_tag[0] % RESPONSES] = 1'b1;
          void'(pending_due.pop_front());
          void'(pending_tag.pop_front());
          void'(pending_optional.pop_front());
        end else begin
          fail($sformatf("cmb_st_valid with data 0x%08x and no READ 8 cycles before", cmb_st_data));
        end
      end else if (cmb_st_valid !== 1'b0) begin
        fail("cmb_st_valid is unknown");
      end else if (pending_due.size() > 0 && pending_due[0] == cycle) begin
        if (!pending_optional[0])
          fail($sformatf("no response 8 cycles after the READ of cycle %0d", cycle - READ_LATENCY));
        response_data[pending_tag[0] % RESPONSES] = 32'hDEAD_0000;
        response_seen[pending_tag[0] % RESPONSES] = 1'b1;
        void'(pending_due.pop_front());
        void'(pending_tag.pop_front());
        void'(pending_optional.pop_front());
      end
    end
  end

  // WORDS ON THE COMBINER PINS
  function automatic logic [63:0] traffic_word(input longint index);
    logic [63:0] random;
    logic [63:0] word;
    logic signed [15:0] value;
    random = mix(64'(index) ^ 64'h5151_0000_0000_0000);
    for (int lane = 0; lane < 4; lane++) begin
      value = random[16 * lane +: 16];
      if (random[63:60] != 4'hF)
        value = value >>> 1;
      word[16 * lane +: 16] = value;
    end
    return word;
  endfunction

  task automatic tick(input bit valid, input bit flag, input logic [63:0] data);
    @(negedge core_clk);
    core_rst_n = (reset_cycles_left == 0);
    if (reset_cycles_left > 0)
      reset_cycles_left--;
    cmb_in_valid = valid;
    cmb_in_flag = flag;
    cmb_in_data = data;
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      if (traffic_on) begin
        tick(1'b1, 1'b0, traffic_word(traffic_count));
        traffic_count++;
      end else begin
        tick(1'b0, 1'b0, 64'd0);
      end
    end
  endtask

  function automatic logic [63:0] command_word(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] data);
    return {opcode, 12'd0, address, data};
  endfunction

  task automatic send_command(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] data);
    tick(1'b1, 1'b1, command_word(opcode, address, data));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    send_command(OP_WRITE, address, data);
  endtask

  task automatic issue_word(input logic [65:0] word, output int tag);
    bit dropped;
    dropped = (reset_cycles_left > 0);
    tick(word[65], word[64], word[63:0]);
    tag = -1;
    if (word[65] && word[64] && word[63:60] == OP_READ) begin
      tag = read_count;
      read_count++;
      response_seen[tag % RESPONSES] = 1'b0;
      response_issue[tag % RESPONSES] = cycle;
      if (dropped) begin
        response_seen[tag % RESPONSES] = 1'b1;
        response_data[tag % RESPONSES] = 32'hDEAD_0000;
      end else begin
        pending_due.push_back(cycle + READ_LATENCY);
        pending_tag.push_back(tag);
        pending_optional.push_back(1'b0);
      end
    end
  endtask

  task automatic issue_read(input logic [15:0] address, output int tag);
    issue_word({2'b11, command_word(OP_READ, address, 32'd0)}, tag);
  endtask

  task automatic wait_response(input int tag, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!response_seen[tag % RESPONSES] && waited < READ_LATENCY + 4) begin
      idle(1);
      waited++;
    end
    data = response_data[tag % RESPONSES];
    if (!response_seen[tag % RESPONSES])
      fail($sformatf("no response to the READ of cycle %0d", response_issue[tag % RESPONSES]));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int tag;
    issue_read(address, tag);
    wait_response(tag, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS reads 0x%08x, expected 0x%08x under mask 0x%08x", what, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(STATUS, value);
  endtask

  task automatic clear_sticky();
    write_register(STATUS, STICKY);
  endtask

  // RESETS
  // The next length ticks drive core_rst_n low, and pairs already in flight may see either bank.
  task automatic begin_reset(input int length);
    reset_window_low = cycle + 1 - LATENCY;
    reset_window_high = cycle;
    reset_cycles_left = length;
  endtask

  task automatic core_reset(input int length);
    begin_reset(length);
    idle(length);
    end_reset();
  endtask

  task automatic end_reset();
    for (int k = 0; k < MOST_COEFFICIENTS; k++) begin
      register_active[k] = 32'd0;
      register_shadow[k] = 32'd0;
    end
    active_bank_expected = 1'b0;
    swap_low = -1000;
    swap_high = -1000;
  endtask

  task automatic power_up(input int length);
    logic [31:0] identity;
    logic [31:0] parameters [2];
    core_reset(length);
    idle(4);
    read_register(ID, identity);
    if (identity[31:16] !== 16'h4B44 || identity[15:8] < 1 || identity[15:8] > 2 || identity[7:0] < 10 || identity[7:0] > 12) begin
      $display("BENCH FAIL: ID reads 0x%08x", identity);
      $finish;
    end
    mem_depth = identity[15:8];
    dist_width = identity[7:0];
    coefficient_count = 2 * (mem_depth + 1);
    VECTORS = $sformatf("tb/vectors/depth%0d/", mem_depth);
    $readmemh({VECTORS, "parameters.hex"}, parameters);
    if (parameters[0] != 32'(mem_depth) || parameters[1] != 32'(dist_width)) begin
      $display("BENCH FAIL: the vectors are for MEM_DEPTH %0d, DIST_WIDTH %0d; the design reports %0d, %0d",
               parameters[0], parameters[1], mem_depth, dist_width);
      $finish;
    end
    lane_clock_checking = 1'b1;
  endtask

  task automatic wait_link(input bit up, input int limit, input string what);
    logic [31:0] value;
    int start;
    start = cycle;
    value = 32'd0;
    while (cycle - start < limit) begin
      read_status(value);
      if (value[LINK_UP] == up)
        break;
      idle(4);
    end
    if (value[LINK_UP] != up)
      fail($sformatf("%s: LINK_UP still %0d after %0d cycles", what, value[LINK_UP], limit));
    if (up)
      feedback_offset = fb_edges - longint'(cycle);
  endtask

  // BANKS
  task automatic write_shadow_bank(input logic [31:0] words [MOST_COEFFICIENTS]);
    for (int k = 0; k < coefficient_count; k++) begin
      write_register(SHADOW_COEF + 16'(k), words[k]);
      register_shadow[k] = words[k];
    end
    last_shadow_write = cycle;
  endtask

  task automatic expect_banks(input string what);
    logic [31:0] value;
    for (int k = 0; k < coefficient_count; k++) begin
      read_register(SHADOW_COEF + 16'(k), value);
      if (value !== register_shadow[k])
        fail($sformatf("%s: SHADOW_COEF %0d reads 0x%08x, expected 0x%08x", what, k, value, register_shadow[k]));
      read_register(ACTIVE_COEF + 16'(k), value);
      if (value !== register_active[k])
        fail($sformatf("%s: ACTIVE_COEF %0d reads 0x%08x, expected 0x%08x", what, k, value, register_active[k]));
    end
    read_register(STATUS, value);
    if (value[ACTIVE_BANK] !== active_bank_expected)
      fail($sformatf("%s: ACTIVE_BANK is %0d, expected %0d", what, value[ACTIVE_BANK], active_bank_expected));
  endtask

  // An accepted SWAP, which must move the lanes from one bank to the other on one pair.
  task automatic swap_banks();
    logic [31:0] held;
    while (cycle - last_shadow_write <= SWAP_BEFORE)
      idle(1);
    send_command(OP_SWAP, 16'd0, 32'd0);
    swap_word_cycle = cycle;
    swap_low = cycle - SWAP_BEFORE;
    swap_high = cycle + SWAP_AFTER;
    swap_seen_new = 1'b0;
    swap_last_old = 1'b0;
    for (int k = 0; k < MOST_COEFFICIENTS; k++) begin
      air_next[k] = register_shadow[k];
      held = register_active[k];
      register_active[k] = register_shadow[k];
      register_shadow[k] = held;
    end
    swap_pending = 1'b1;
    swaps_sent++;
    active_bank_expected = !active_bank_expected;
    last_shadow_write = cycle;
    idle(SWAP_AFTER + LATENCY + 2);
  endtask

  // SCENARIOS
  task automatic clear_hooks();
    for (int i = 0; i < HOOKS; i++) begin
      hook_line[i] = -1;
      hook_kind[i] = HOOK_NONE;
      hook_word[i] = 64'd0;
      hook_step[i] = 1.0;
      hook_count[i] = 0;
    end
  endtask

  task automatic set_hook(input int slot, input int kind, input int line, input logic [63:0] word, input real step, input int count);
    hook_kind[slot] = kind;
    hook_line[slot] = line;
    hook_word[slot] = word;
    hook_step[slot] = step;
    hook_count[slot] = count;
  endtask

  function automatic int signed_word(input logic [31:0] word);
    return int'(signed'(word));
  endfunction

  task automatic load_scenario(input string name);
    feedback_stream_on = 1'b0;
    feedback_gap[0] = -1;
    feedback_gap[1] = -1;
    scenario_name = name;
    $readmemh({VECTORS, name, ".config.hex"}, scenario_config);
    $readmemh({VECTORS, name, ".input.hex"}, scenario_input);
    $readmemh({VECTORS, name, ".feedback.hex"}, scenario_feedback);
    $readmemh({VECTORS, name, ".result.hex"}, scenario_result);
    $readmemh({VECTORS, name, ".jacobian.hex"}, scenario_jacobian);
    $readmemh({VECTORS, name, ".reads.hex"}, scenario_reads);
    scenario_read_count = scenario_config[22];
    scenario_input_length = scenario_config[0];
    scenario_pre = scenario_config[1];
    scenario_fb_length = scenario_config[2];
    scenario_fb_pre = scenario_config[3];
    scenario_loop_delay = scenario_config[4];
    scenario_pa_gain = scenario_config[5];
    scenario_damping = scenario_config[6];
    scenario_s_low = signed_word(scenario_config[7]);
    scenario_s_count = scenario_config[8];
    if (scenario_config[9] != 32'(coefficient_count))
      fail($sformatf("scenario %s holds %0d coefficients, the design %0d", name, scenario_config[9], coefficient_count));
    for (int k = 0; k < MOST_COEFFICIENTS; k++) begin
      scenario_active[k] = scenario_config[10 + k];
      scenario_shadow[k] = scenario_config[16 + k];
    end
    clear_hooks();
  endtask

  function automatic bit banks_equal(input logic [31:0] first [MOST_COEFFICIENTS], input logic [31:0] second [MOST_COEFFICIENTS]);
    for (int k = 0; k < coefficient_count; k++)
      if (first[k] !== second[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // Registers and banks as the scenario needs them at its trigger.
  task automatic prepare_scenario();
    write_register(LOOP_DELAY, 32'(scenario_loop_delay));
    write_register(PA_GAIN, scenario_pa_gain);
    write_register(DAMPING, scenario_damping);
    if (!banks_equal(register_active, scenario_active)) begin
      write_shadow_bank(scenario_active);
      swap_banks();
    end
    write_shadow_bank(scenario_shadow);
    expect_register(LOOP_DELAY, 32'(scenario_loop_delay), "LOOP_DELAY before the trigger");
    expect_register(PA_GAIN, scenario_pa_gain, "PA_GAIN before the trigger");
    expect_register(DAMPING, scenario_damping, "DAMPING before the trigger");
  endtask

  task automatic run_hooks(input int line, inout logic [65:0] word);
    for (int i = 0; i < HOOKS; i++) begin
      if (hook_kind[i] != HOOK_NONE && hook_line[i] == line) begin
        case (hook_kind[i])
          HOOK_STOP_FEEDBACK: fb_running = 1'b0;
          HOOK_DRIFT: start_drift(hook_step[i], hook_count[i]);
          HOOK_COMMAND: word = {2'b11, hook_word[i]};
          HOOK_GAP: feedback_gap[hook_word[i][0]] = feedback_base + longint'(hook_count[i]);
          default: ;
        endcase
      end
    end
  endtask

  // Plays the scenario's words, with its TRIGGER in cycle trigger_cycle.
  task automatic play_scenario();
    logic [65:0] word;
    int tag;
    trigger_cycle = cycle + scenario_fb_pre + 8;
    feedback_base = longint'(trigger_cycle) + feedback_offset;
    feedback_stream_on = 1'b1;
    idle(trigger_cycle - scenario_pre - cycle - 1);
    for (int line = 0; line < scenario_input_length; line++) begin
      word = scenario_input[line];
      run_hooks(line, word);
      issue_word(word, tag);
      played[line] = word;
      line_tag[line] = tag;
      if (line == scenario_pre && cycle != trigger_cycle)
        fail($sformatf("bench put the TRIGGER in cycle %0d, not %0d", cycle, trigger_cycle));
    end
  endtask

  task automatic start_drift(input real step, input int count);
    fb_drift_step_ns = step;
    fb_drift_cycles = count;
  endtask

  // Polls STATUS every few cycles until BUSY falls.
  task automatic await_iteration(input int every, input int limit, output logic [31:0] status);
    int tags [$];
    int tag;
    logic [31:0] value;
    bit done;
    done = 1'b0;
    poll_interval = every;
    first_poll_read = -1;
    first_ready_read = -1;
    last_busy_read = -1;
    status = 32'd0;
    while (!done && cycle - trigger_cycle < limit) begin
      issue_read(STATUS, tag);
      if (first_poll_read < 0)
        first_poll_read = cycle;
      tags.push_back(tag);
      if (every > 1)
        idle(every - 1);
      while (tags.size() > 0 && response_seen[tags[0] % RESPONSES]) begin
        value = response_data[tags[0] % RESPONSES];
        if (!done) begin
          if (first_ready_read < 0 && (value[READY] || value[FAILED]))
            first_ready_read = response_issue[tags[0] % RESPONSES];
          if (value[BUSY]) begin
            last_busy_read = response_issue[tags[0] % RESPONSES];
          end else begin
            done = 1'b1;
            status = value;
            if (!value[READY] && !value[FAILED])
              fail($sformatf("STATUS 0x%08x: BUSY fell with neither READY nor FAILED", value));
          end
        end
        void'(tags.pop_front());
      end
    end
    while (tags.size() > 0) begin
      wait_response(tags[0], value);
      void'(tags.pop_front());
    end
    if (!done)
      fail($sformatf("scenario %s: BUSY still set %0d cycles after the TRIGGER", scenario_name, limit));
  endtask

  // FEEDBACK ALIGNMENT
  function automatic logic [27:0] feedback_sample(input int sample_index);
    logic [56:0] word;
    word = feedback_word(feedback_base + longint'(sample_index >>> 1));
    return sample_index[0] ? word[55:28] : word[27:0];
  endfunction

  function automatic logic [63:0] aligned_feedback(input int t, input int shift, input int delay);
    int first;
    first = 2 * (t + shift) + delay;
    return {8'd0, feedback_sample(first + 1), feedback_sample(first)};
  endfunction

  function automatic logic [15:0] sram_address(input int memory, input int row, input int slice);
    return SRAM | 16'(memory << 12) | 16'(row << 2) | 16'(slice);
  endfunction

  // Finds the FIFO latency from a few captured feedback rows.
  task automatic identify_alignment(output int found);
    int rows [4] = '{0, 1, 2, 511};
    int tags [8];
    logic [63:0] captured [4];
    logic [31:0] value;
    int match_count;
    bit all_match;
    for (int r = 0; r < 4; r++) begin
      for (int slice = 0; slice < 2; slice++)
        issue_read(sram_address(rows[r] < 256 ? 2 : 3, rows[r] % 256, slice), tags[2 * r + slice]);
    end
    for (int r = 0; r < 4; r++) begin
      for (int slice = 0; slice < 2; slice++) begin
        wait_response(tags[2 * r + slice], value);
        captured[r][32 * slice +: 32] = value;
      end
    end
    match_count = 0;
    found = -1000;
    for (int candidate = scenario_s_low; candidate < scenario_s_low + scenario_s_count; candidate++) begin
      all_match = 1'b1;
      for (int r = 0; r < 4; r++)
        if (captured[r] !== aligned_feedback(rows[r], candidate, scenario_loop_delay))
          all_match = 1'b0;
      if (all_match) begin
        match_count++;
        found = candidate;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("scenario %s: captured feedback row 0 is 0x%016x and matches %0d alignments in %0d to %0d",
                     scenario_name, captured[0], match_count, scenario_s_low, scenario_s_low + scenario_s_count - 1));
      found = -1000;
    end else begin
      $display("scenario %s: feedback word %0d of the stream is in row 0 (loop delay %0d)", scenario_name, found, scenario_loop_delay);
    end
  endtask

  // The shadow bank and STATUS after an iteration that ran on a good capture.
  task automatic check_model_outcome(input bit same_alignment, input logic [31:0] status);
    int found;
    int outcome;
    int base;
    logic [31:0] expected [MOST_COEFFICIENTS];
    logic [31:0] value;
    identify_alignment(found);
    if (found == -1000)
      return;
    if (same_alignment && alignment != -1000 && found != alignment)
      fail($sformatf("scenario %s: FIFO latency moved from %0d to %0d words with the link up", scenario_name, alignment, found));
    alignment = found;
    if (status[27:24] < 2 || status[27:24] > 6)
      fail($sformatf("scenario %s: FILL_AT_TRIGGER %0d with the link up", scenario_name, status[27:24]));
    base = (found - scenario_s_low) * RESULT_STRIDE;
    outcome = scenario_result[base];
    if (outcome == 0) begin
      if (!status[READY] || status[FAILED] || (status & CAUSE_MASK) != 0)
        fail($sformatf("scenario %s: STATUS 0x%08x, the model completes the iteration", scenario_name, status));
      for (int k = 0; k < MOST_COEFFICIENTS; k++)
        expected[k] = scenario_result[base + 1 + k];
    end else begin
      if (status[READY] || !status[FAILED] || (status & CAUSE_MASK) != (32'(outcome) << 16))
        fail($sformatf("scenario %s: STATUS 0x%08x, the model fails with cause %0d", scenario_name, status, outcome));
      for (int k = 0; k < MOST_COEFFICIENTS; k++)
        expected[k] = scenario_shadow[k];
    end
    for (int k = 0; k < coefficient_count; k++) begin
      read_register(SHADOW_COEF + 16'(k), value);
      if (value !== expected[k])
        fail($sformatf("scenario %s: SHADOW_COEF %0d reads 0x%08x, the model 0x%08x", scenario_name, k, value, expected[k]));
      register_shadow[k] = expected[k];
    end
    last_shadow_write = cycle;
    check_iteration_cycles(outcome == 0);
    check_schedule(scenario_result[base + 7]);
  endtask

  // ITERATION_CYCLES runs to capture_done, then the model's fixed schedule to the last write or the failure.
  task automatic check_schedule(input int model_cycles);
    int expected;
    expected = CAPTURE_DONE + (scenario_loop_delay + 1) / 2 + model_cycles;
    if (iteration_register != expected)
      fail($sformatf("scenario %s: ITERATION_CYCLES %0d, expected %0d (capture_done, then the model's %0d cycles)",
                     scenario_name, iteration_register, expected, model_cycles));
  endtask

  // A READ samples STATUS in the cycle after it, and READY is set one cycle after the last write.
  task automatic check_iteration_cycles(input bit success);
    logic [31:0] value;
    int measured;
    int expected;
    read_register(ITERATION_CYCLES, value);
    iteration_register = value;
    measured = first_ready_read - trigger_cycle;
    expected = int'(value) + (success ? 1 : 0);
    if (value > ITERATION_LIMIT)
      fail($sformatf("scenario %s: ITERATION_CYCLES reads %0d, over the specification's %0d", scenario_name, value, ITERATION_LIMIT));
    if (first_poll_read - trigger_cycle > expected)
      expected = first_poll_read - trigger_cycle;
    if (first_ready_read < 0 || measured < expected || measured >= expected + poll_interval)
      fail($sformatf("scenario %s: ITERATION_CYCLES reads %0d, the first READ to see the end was %0d cycles after the TRIGGER",
                     scenario_name, value, measured));
    if (success)
      $display("scenario %s: ITERATION_CYCLES %0d, READY seen by the READ of cycle %0d after the TRIGGER", scenario_name, value, measured);
  endtask

  // A capture that the bench made fail, with cause 1, the shadow bank unchanged and, for a timed fault, its cycle.
  task automatic check_capture_failed(input logic [31:0] status, input string what, input int expected_cycles);
    if (status[READY] || !status[FAILED] || (status & CAUSE_MASK) != 32'h0001_0000)
      fail($sformatf("%s: STATUS 0x%08x, expected FAILED with cause 1", what, status));
    for (int k = 0; k < coefficient_count; k++)
      register_shadow[k] = scenario_shadow[k];
    expect_banks(what);
    check_iteration_cycles(1'b0);
    if (expected_cycles >= 0 && iteration_register != expected_cycles)
      fail($sformatf("%s: ITERATION_CYCLES %0d, expected %0d", what, iteration_register, expected_cycles));
  endtask

  // Every row and slice of the seven memories.
  task automatic check_memories();
    int tags [1024];
    logic [31:0] expected [1024];
    logic [31:0] value;
    logic [65:0] word;
    logic [63:0] row_value;
    int count;
    int slices;
    int mismatches;
    for (int memory = 0; memory < 7; memory++) begin
      slices = (memory < 4) ? 2 : 4;
      count = 0;
      for (int row = 0; row < 256; row++) begin
        for (int slice = 0; slice < slices; slice++) begin
          if (memory < 2) begin
            word = played[scenario_pre + 1 + 256 * memory + row];
            row_value = (word[65] && !word[64]) ? word[63:0] : 64'd0;
            expected[count] = row_value[32 * slice +: 32];
          end else if (memory < 4) begin
            row_value = aligned_feedback(256 * (memory - 2) + row, alignment, scenario_loop_delay);
            expected[count] = row_value[32 * slice +: 32];
          end else begin
            expected[count] = scenario_jacobian[row][128 * (memory - 4) + 32 * slice +: 32];
          end
          issue_read(sram_address(memory, row, slice), tags[count]);
          count++;
        end
      end
      mismatches = 0;
      for (int i = 0; i < count; i++) begin
        wait_response(tags[i], value);
        if (value !== expected[i]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("memory %0d row %0d slice %0d reads 0x%08x, expected 0x%08x", memory, i / slices, i % slices, value, expected[i]));
        end
      end
      if (mismatches > 3)
        fail($sformatf("memory %0d: %0d slices differ in all", memory, mismatches));
    end
  endtask

  // READs inside the scenario's words, against the values that the generator states.
  task automatic check_stream_reads();
    int line;
    logic [31:0] value;
    for (int i = 0; i < scenario_read_count; i++) begin
      line = scenario_reads[i][79:64];
      if (line_tag[line] < 0) begin
        fail($sformatf("scenario %s: line %0d holds no READ", scenario_name, line));
      end else begin
        wait_response(line_tag[line], value);
        if ((value & scenario_reads[i][31:0]) !== (scenario_reads[i][63:32] & scenario_reads[i][31:0]))
          fail($sformatf("scenario %s: READ %0d cycles after the TRIGGER answered 0x%08x, expected 0x%08x under mask 0x%08x",
                         scenario_name, line - scenario_pre, value, scenario_reads[i][63:32], scenario_reads[i][31:0]));
      end
    end
  endtask

  // One scenario from its trigger to the checked outcome.
  task automatic run_scenario(input string name, input int poll_every, input bit same_alignment);
    logic [31:0] status;
    load_scenario(name);
    prepare_scenario();
    play_scenario();
    await_iteration(poll_every, ITERATION_LIMIT + 2000, status);
    check_stream_reads();
    check_model_outcome(same_alignment, status);
  endtask

  task automatic finish_scenario(input int poll_every, input bit same_alignment);
    logic [31:0] status;
    await_iteration(poll_every, ITERATION_LIMIT + 2000, status);
    check_stream_reads();
    check_model_outcome(same_alignment, status);
  endtask

  // TESTS
  task automatic test_workload();
    int tag;
    int tags [$];
    int probe_line;
    logic [31:0] bank [MOST_COEFFICIENTS];
    logic [31:0] value;
    real start_ns;
    real end_ns;
    power_up(16);
    wait_link(1'b1, 400, "after reset");
    $readmemh({VECTORS, "workload.config.hex"}, workload_config);
    $readmemh({VECTORS, "workload.input.hex"}, workload_input);
    $readmemh({VECTORS, "workload.output.hex"}, workload_expected);
    workload_length = workload_config[0];
    sustained_first = workload_config[1];
    sustained_last = workload_config[2];
    probe_line = workload_config[3];
    for (int k = 0; k < MOST_COEFFICIENTS; k++)
      bank[k] = workload_config[8 + k];

    traffic_on = 1'b1;
    write_shadow_bank(bank);
    swap_banks();
    expect_banks("workload bank");
    traffic_on = 1'b0;
    idle(LATENCY + 4);

    workload_first_cycle = cycle + 1;
    workload_on = 1'b1;
    start_ns = 0.0;
    end_ns = 0.0;
    for (int line = 0; line < workload_length; line++) begin
      issue_word(workload_input[line], tag);
      if (line == 0 && cycle != workload_first_cycle)
        fail("bench lost a cycle at the start of the workload");
      if (line == probe_line)
        latency_probe_cycle = cycle;
      if (line == sustained_first)
        start_ns = $realtime;
      if (line == sustained_last)
        end_ns = $realtime;
      if (tag >= 0)
        tags.push_back(tag);
    end
    idle(LATENCY + 4);
    workload_on = 1'b0;
    while (tags.size() > 0) begin
      wait_response(tags[0], value);
      void'(tags.pop_front());
    end

    if (latency_measured != LATENCY)
      fail($sformatf("latency from the combiner pins to the DAC pins is %0d cycles, the specification says %0d", latency_measured, LATENCY));
    if (sustained_samples != 2 * (sustained_last - sustained_first + 1))
      fail($sformatf("only %0d of %0d sustained samples matched the model", sustained_samples, 2 * (sustained_last - sustained_first + 1)));
    $display("workload: %0d lines matched the model", workload_matched);
    $display("FIGURE latency_cycles %0d", latency_measured);
    if (sustained_first_output >= 0)
      $display("FIGURE samples_per_cycle %0.3f", real'(sustained_samples) / real'(sustained_last_output - sustained_first_output + 1));
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    expect_register(DAMPING, workload_config[4], "DAMPING after the words inside the traffic");
  endtask

  task automatic test_registers();
    logic [31:0] identity;
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'h1234_5678, 32'hFEDC_BA98};
    logic [15:0] writable [4] = '{LOOP_DELAY, PA_GAIN, DAMPING, CONTROL};
    logic [31:0] masks [4] = '{32'h0000_01FF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_0001};
    logic [31:0] lowest [4] = '{32'h0000_0000, 32'h0000_1000, 32'h0000_0000, 32'h0000_0000};
    logic [31:0] held;
    logic [31:0] walking;
    logic [31:0] bank_a [MOST_COEFFICIENTS];
    logic [31:0] bank_b [MOST_COEFFICIENTS];
    logic [31:0] value;
    logic [15:0] unmapped [$];
    int tags [$];
    int tag;
    power_up(16);
    wait_link(1'b1, 400, "after reset");

    // reset values, back to back
    identity = 32'h4B44_0000 | 32'(mem_depth << 8) | 32'(dist_width);
    expect_register(ID, identity, "ID");
    issue_read(CONTROL, tag);
    tags.push_back(tag);
    issue_read(STATUS, tag);
    tags.push_back(tag);
    issue_read(LOOP_DELAY, tag);
    tags.push_back(tag);
    issue_read(PA_GAIN, tag);
    tags.push_back(tag);
    issue_read(DAMPING, tag);
    tags.push_back(tag);
    issue_read(ITERATION_CYCLES, tag);
    tags.push_back(tag);
    for (int k = 0; k < coefficient_count; k++) begin
      issue_read(SHADOW_COEF + 16'(k), tag);
      tags.push_back(tag);
      issue_read(ACTIVE_COEF + 16'(k), tag);
      tags.push_back(tag);
    end
    begin
      logic [31:0] expected [$];
      expected = '{32'd0, 32'h0000_0010, 32'd0, 32'h0000_4000, 32'h0000_0100, 32'd0};
      for (int k = 0; k < 2 * coefficient_count; k++)
        expected.push_back(32'd0);
      for (int i = 0; i < tags.size(); i++) begin
        wait_response(tags[i], value);
        if (value !== expected[i])
          fail($sformatf("reset value %0d of the back-to-back reads is 0x%08x, expected 0x%08x", i, value, expected[i]));
      end
    end
    tags.delete();

    // read and write fields
    // A pattern below PA_GAIN's range must leave it unchanged, and its walking one
    // keeps bit 12 set under it.
    for (int r = 0; r < 4; r++) begin
      held = 32'd0;
      for (int p = 0; p < 6; p++) begin
        write_register(writable[r], patterns[p]);
        if ((patterns[p] & masks[r]) < lowest[r]) begin
          expect_register(writable[r], held, "field pattern below the range");
          expect_status(32'd1 << BAD_COMMAND, STICKY, "field pattern below the range");
          clear_sticky();
        end else begin
          held = patterns[p] & masks[r];
          expect_register(writable[r], held, "field pattern");
        end
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (masks[r][bit_index]) begin
          walking = 32'd1 << bit_index;
          if (walking < lowest[r])
            walking = walking | lowest[r];
          write_register(writable[r], walking);
          expect_register(writable[r], walking, "walking one");
        end
      end
    end
    write_register(CONTROL, 32'd0);
    write_register(LOOP_DELAY, 32'd511);
    write_register(PA_GAIN, 32'h0000_3A00);
    write_register(DAMPING, 32'h0000_0200);
    for (int k = 0; k < coefficient_count; k++) begin
      for (int p = 0; p < 6; p++) begin
        write_register(SHADOW_COEF + 16'(k), patterns[p] ^ 32'(k));
        expect_register(SHADOW_COEF + 16'(k), patterns[p] ^ 32'(k), "SHADOW_COEF pattern");
      end
      write_register(SHADOW_COEF + 16'(k), 32'h0101_0101 * 32'(k + 1));
      register_shadow[k] = 32'h0101_0101 * 32'(k + 1);
    end
    last_shadow_write = cycle;
    expect_register(LOOP_DELAY, 32'd511, "LOOP_DELAY after the other writes");
    expect_register(PA_GAIN, 32'h0000_3A00, "PA_GAIN after the other writes");
    expect_register(DAMPING, 32'h0000_0200, "DAMPING after the other writes");
    expect_banks("after the bank writes");
    wait_link(1'b1, 400, "after FB_RESET patterns");

    // read-only registers
    expect_status(32'd0, STICKY, "no sticky bit yet");
    write_register(ID, 32'hFFFF_FFFF);
    expect_register(ID, identity, "ID after a write");
    expect_status(32'd1 << BAD_COMMAND, STICKY, "write to ID");
    write_register(STATUS, 32'hFFFF_EFFF);
    expect_status(32'd1 << BAD_COMMAND, STICKY | 32'h0000_000F, "W1C of the other bits");
    write_register(STATUS, 32'd1 << BAD_COMMAND);
    expect_status(32'd0, STICKY, "W1C of BAD_COMMAND");
    write_register(ITERATION_CYCLES, 32'h0000_1234);
    expect_register(ITERATION_CYCLES, 32'd0, "ITERATION_CYCLES after a write");
    expect_status(32'd1 << BAD_COMMAND, STICKY, "write to ITERATION_CYCLES");
    clear_sticky();
    for (int k = 0; k < coefficient_count; k++) begin
      write_register(ACTIVE_COEF + 16'(k), 32'h7FFF_7FFF);
      expect_status(32'd1 << BAD_COMMAND, STICKY, "write to ACTIVE_COEF");
      clear_sticky();
    end
    expect_banks("after writes to read-only addresses");

    // unknown opcodes
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 4)
        continue;
      send_command(4'(opcode), LOOP_DELAY, 32'd7);
      idle(1);
      expect_status(32'd1 << BAD_COMMAND, STICKY, $sformatf("opcode %0d", opcode));
      clear_sticky();
    end
    expect_register(LOOP_DELAY, 32'd511, "LOOP_DELAY after unknown opcodes");
    expect_status(32'd0, 32'h0000_000F, "no TRIGGER or SWAP from unknown opcodes");

    // reserved bits are ignored
    tick(1'b1, 1'b1, {OP_WRITE, 12'hFFF, LOOP_DELAY, 32'h0000_01A5});
    expect_register(LOOP_DELAY, 32'h0000_01A5, "WRITE with the reserved bits set");
    expect_status(32'd0, STICKY, "WRITE with the reserved bits set");

    // unmapped addresses
    unmapped = '{16'h0007, 16'h000F, 16'h001F, 16'h002F, 16'h0030, 16'h0100, 16'h4000, 16'h7FFF,
                 16'hF000, 16'hFFFF, 16'h8002, 16'h9003, 16'hA403, 16'hB802, 16'h8C00};
    unmapped.push_back(SHADOW_COEF + 16'(coefficient_count));
    unmapped.push_back(ACTIVE_COEF + 16'(coefficient_count));
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'd0, "READ of an unmapped address");
      expect_status(32'd1 << BAD_COMMAND, STICKY, $sformatf("READ of 0x%04x", unmapped[i]));
      clear_sticky();
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_status(32'd1 << BAD_COMMAND, STICKY, $sformatf("WRITE to 0x%04x", unmapped[i]));
      clear_sticky();
    end
    write_register(sram_address(0, 3, 1), 32'h1234_5678);
    expect_status(32'd1 << BAD_COMMAND, STICKY, "WRITE to an SRAM word");
    clear_sticky();
    expect_banks("after unmapped words");

    // swaps
    traffic_on = 1'b1;
    for (int k = 0; k < MOST_COEFFICIENTS; k++) begin
      bank_a[k] = 32'(mix(64'(k + 100)));
      bank_b[k] = 32'(mix(64'(k + 200)));
    end
    write_shadow_bank(bank_a);
    swap_banks();
    expect_banks("after the first SWAP");
    expect_status(32'd1 << ACTIVE_BANK, 32'h0000_000F, "after the first SWAP");
    write_shadow_bank(bank_b);
    swap_banks();
    expect_banks("after the second SWAP");

    // SWAP then a write in the next cycle goes to the new shadow bank
    swap_banks_then_write(32'h0BAD_0F0F);
    expect_banks("SWAP followed by a SHADOW_COEF write");
    expect_register(LOOP_DELAY, 32'h0000_01A5, "SWAP ignores its address and data");
    expect_status(32'd0, STICKY, "SWAP with an address and data");

    // a capture to read back
    run_scenario("registers", 16, 1'b0);
    check_memories();
    expect_status(32'd0, STICKY, "after the readback");

    // scan mode with both trees on scan_clk
    // The core runs on scan_clk from here, so the lanes are no longer predicted.
    idle(4);
    dac_checking = 1'b0;
    scan_mode = 1'b1;
    fork
      idle(80);
      begin
        logic [63:0] lanes;
        @(posedge scan_clk);
        for (int period = 0; period < 4; period++) begin
          @(posedge scan_clk);
          #(0.5 * period_ns);
          lanes = {dac3_data, dac2_data, dac1_data, dac0_data};
          for (int i = 0; i < 8; i++) begin
            #(period_ns);
            if ({dac3_data, dac2_data, dac1_data, dac0_data} !== lanes)
              fail("the DAC lanes moved between two scan_clk edges with scan_mode at 1");
            if (dac_lclk !== 4'b0000)
              fail($sformatf("dac_lclk is %b with scan_mode at 1", dac_lclk));
          end
        end
      end
    join
    scan_mode = 1'b0;
  endtask

  // SWAP and a SHADOW_COEF write right after it, which lands in the bank just made shadow.
  task automatic swap_banks_then_write(input logic [31:0] data);
    logic [31:0] held;
    while (cycle - last_shadow_write <= SWAP_BEFORE)
      idle(1);
    send_command(OP_SWAP, LOOP_DELAY, 32'hFFFF_FFFF);
    swap_word_cycle = cycle;
    swap_low = cycle - SWAP_BEFORE;
    swap_high = cycle + SWAP_AFTER;
    swap_seen_new = 1'b0;
    swap_last_old = 1'b0;
    for (int k = 0; k < MOST_COEFFICIENTS; k++) begin
      air_next[k] = register_shadow[k];
      held = register_active[k];
      register_active[k] = register_shadow[k];
      register_shadow[k] = held;
    end
    swap_pending = 1'b1;
    swaps_sent++;
    active_bank_expected = !active_bank_expected;
    write_register(SHADOW_COEF + 16'(coefficient_count - 1), data);
    register_shadow[coefficient_count - 1] = data;
    last_shadow_write = cycle;
    idle(SWAP_AFTER + LATENCY + 2);
  endtask

  task automatic test_iteration();
    int reference;
    power_up(16);
    wait_link(1'b1, 400, "after reset");
    traffic_on = 1'b1;

    // odd loop delay, every STATUS read back to back for the figure
    run_scenario("delay101", 1, 1'b0);
    reference = alignment;
    if (first_ready_read >= 0)
      $display("FIGURE iteration_cycles %0d", first_ready_read - trigger_cycle);
    else
      fail("no READY seen for the figure");

    // neighbouring even delays with the same streams
    run_scenario("delay100", 8, 1'b1);
    run_scenario("delay102", 8, 1'b1);
    if (alignment != reference)
      fail("the FIFO latency moved between the loop delays");

    // full-scale input, then saturated errors
    run_scenario("full_scale", 8, 1'b1);
    run_scenario("low_gain", 8, 1'b1);
  endtask

  task automatic test_pa_gain_range();
    logic [31:0] below [4] = '{32'h0000_0C00, 32'h0000_0001, 32'h0000_0FFF, 32'hFFFF_0000};
    logic [31:0] in_range [4] = '{32'h0000_1000, 32'h0000_1001, 32'h0000_8000, 32'hFFFF_FFFF};
    logic [31:0] held;
    power_up(16);
    wait_link(1'b1, 400, "after reset");
    expect_status(32'd0, STICKY, "no sticky bit yet");
    held = 32'h0000_4000;

    // below 0x1000 refused as a bad command, from 0x1000 up taken
    for (int i = 0; i < 4; i++) begin
      write_register(PA_GAIN, below[i]);
      expect_register(PA_GAIN, held, $sformatf("PA_GAIN after a WRITE of 0x%08x", below[i]));
      expect_status(32'd1 << BAD_COMMAND, STICKY, $sformatf("WRITE of 0x%08x to PA_GAIN", below[i]));
      clear_sticky();
      write_register(PA_GAIN, in_range[i]);
      held = in_range[i] & 32'h0000_FFFF;
      expect_register(PA_GAIN, held, $sformatf("PA_GAIN after a WRITE of 0x%08x", in_range[i]));
      expect_status(32'd0, STICKY, $sformatf("WRITE of 0x%08x to PA_GAIN", in_range[i]));
    end

    // while BUSY, a low gain is malformed and sets BAD_COMMAND only
    write_register(CONTROL, 32'd1);
    idle(4);
    send_command(OP_TRIGGER, 16'd0, 32'd0);
    write_register(PA_GAIN, 32'h0000_0C00);
    expect_register(PA_GAIN, held, "PA_GAIN after a low WRITE right after a TRIGGER");
    expect_status(32'd1 << BAD_COMMAND, STICKY, "low WRITE to PA_GAIN right after a TRIGGER");
    clear_sticky();
    send_command(OP_TRIGGER, 16'd0, 32'd0);
    write_register(PA_GAIN, 32'h0000_2000);
    expect_register(PA_GAIN, held, "PA_GAIN after a WRITE right after a TRIGGER");
    expect_status(32'd1 << REFUSED, STICKY, "WRITE to PA_GAIN right after a TRIGGER");
    clear_sticky();
    write_register(CONTROL, 32'd0);
  endtask

  task automatic test_tones();
    power_up(16);
    wait_link(1'b1, 400, "after reset");
    traffic_on = 1'b1;
    run_scenario("tone_6db", 8, 1'b0);
    run_scenario("tone_20db", 8, 1'b1);
    run_scenario("tone_small_damping", 8, 1'b1);
    run_scenario("all_zero", 8, 1'b1);
  endtask


  // Back-to-back STATUS reads, seen when one of them shows the link down.
  task automatic link_went_down(input int count, output bit seen, output logic [31:0] first);
    int tags [$];
    int tag;
    logic [31:0] value;
    seen = 1'b0;
    first = 32'd0;
    for (int i = 0; i < count; i++) begin
      issue_read(STATUS, tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      wait_response(tags[i], value);
      if (i == 0)
        first = value;
      if (!value[LINK_UP])
        seen = 1'b1;
    end
  endtask

  task automatic expect_reset_registers(input string what);
    expect_register(CONTROL, 32'd0, what);
    expect_register(LOOP_DELAY, 32'd0, what);
    expect_register(PA_GAIN, 32'h0000_4000, what);
    expect_register(DAMPING, 32'h0000_0100, what);
    expect_register(ITERATION_CYCLES, 32'd0, what);
    expect_banks(what);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] bank [MOST_COEFFICIENTS];
    int tags [$];
    int tag;
    int found;
    bit seen;

    // fb_clk starts late
    power_up(16);
    traffic_on = 1'b1;
    for (int i = 0; i < 4; i++) begin
      expect_status(32'd0, 32'h0000_001F, "fb_clk not started");
      idle(40);
    end
    load_scenario("resets");
    prepare_scenario();
    clear_sticky();
    send_command(OP_TRIGGER, 16'd0, 32'd0);
    trigger_cycle = cycle;
    await_iteration(1, 60, status);
    check_capture_failed(status, "TRIGGER while the link is down", LINK_DOWN_FAIL);
    fb_running = 1'b1;
    wait_link(1'b1, 400, "fb_clk started late");

    // core reset during an iteration, READs in flight and a READ in the first cycle after
    play_scenario();
    idle(3000);
    for (int i = 0; i < 10; i++) begin
      issue_read(ID, tag);
      tags.push_back(tag);
    end
    begin_reset(4);
    idle(4);
    end_reset();
    link_went_down(8, seen, value);
    if ((value & ~(32'd1 << LINK_UP)) !== 32'd0)
      fail($sformatf("STATUS reads 0x%08x in the first cycle after a core reset", value));
    if (!seen)
      fail("LINK_UP did not fall after a core reset");

    // READs due before the reset edge are answered, the one due right after it may be, later ones are dropped
    for (int i = 0; i < 4; i++) begin
      wait_response(tags[i], value);
      if (value !== (32'h4B44_0000 | 32'(mem_depth << 8) | 32'(dist_width)) && !(i == 3 && value === 32'hDEAD_0000))
        fail($sformatf("READ %0d before the reset answered 0x%08x", i, value));
    end
    tags.delete();
    expect_reset_registers("after a core reset during an iteration");
    wait_link(1'b1, 400, "after the core reset");
    idle(2000);
    expect_status(32'd0, 32'h0000_0007, "the abandoned iteration stays abandoned");
    expect_banks("the abandoned iteration writes nothing");

    // memories keep the capture of the abandoned iteration
    identify_alignment(found);
    alignment = found;
    if (found != -1000)
      check_memories();

    // a core reset with words inside it, then a sample in the first cycle after
    for (int k = 0; k < MOST_COEFFICIENTS; k++)
      bank[k] = 32'(mix(64'(k + 300)) & 64'h3FFF_3FFF) ^ 32'hC000_0000;
    write_shadow_bank(bank);
    swap_banks();
    idle(20);
    begin_reset(6);
    write_register(LOOP_DELAY, 32'd77);
    issue_read(ID, tag);
    send_command(OP_SWAP, 16'd0, 32'd0);
    send_command(OP_TRIGGER, 16'd0, 32'd0);
    idle(2);
    end_reset();
    idle(LATENCY + 4);
    expect_reset_registers("after words sent during a core reset");
    expect_status(32'd0, 32'h0000_1F0F, "after words sent during a core reset");
    wait_link(1'b1, 400, "after the second core reset");

    // feedback reset written 1 then 0, with a READ in the first cycle after
    send_command(4'd0, 16'd0, 32'd0);
    load_scenario("resets");
    prepare_scenario();
    write_register(CONTROL, 32'd1);
    write_register(CONTROL, 32'd0);
    expect_register(CONTROL, 32'd0, "first cycle after FB_RESET");
    link_went_down(12, seen, value);
    if (!seen)
      fail("LINK_UP did not fall after FB_RESET was written 1 and 0");
    wait_link(1'b1, 400, "after a FB_RESET pulse");
    expect_status(32'd1 << BAD_COMMAND, STICKY, "sticky bits across a feedback reset");
    expect_register(LOOP_DELAY, 32'(scenario_loop_delay), "LOOP_DELAY across a feedback reset");
    expect_register(PA_GAIN, scenario_pa_gain, "PA_GAIN across a feedback reset");
    expect_register(DAMPING, scenario_damping, "DAMPING across a feedback reset");
    expect_banks("banks across a feedback reset");
    clear_sticky();

    // feedback reset held with the link down
    write_register(CONTROL, 32'd1);
    idle(40);
    for (int i = 0; i < 5; i++) begin
      expect_status(32'd0, 32'd1 << LINK_UP, "FB_RESET held at 1");
      idle(20);
    end
    expect_register(CONTROL, 32'd1, "FB_RESET held at 1");
    write_register(CONTROL, 32'd0);
    wait_link(1'b1, 400, "after FB_RESET held");

    // feedback reset during a capture fails it
    set_hook(0, HOOK_COMMAND, scenario_pre + 301, command_word(OP_WRITE, CONTROL, 32'd1), 0.0, 0);
    set_hook(1, HOOK_COMMAND, scenario_pre + 302, command_word(OP_WRITE, CONTROL, 32'd0), 0.0, 0);
    play_scenario();
    await_iteration(16, 3000, status);
    check_capture_failed(status, "FB_RESET during a capture", 301 + WORD_EFFECT + FAIL_AFTER_EVENT);
    wait_link(1'b1, 400, "after FB_RESET during a capture");

    // one-cycle core reset, a WRITE in the first cycle after
    begin_reset(1);
    idle(1);
    end_reset();
    write_register(LOOP_DELAY, 32'h55);
    link_went_down(10, seen, value);
    if (!seen)
      fail("LINK_UP did not fall after a one-cycle core reset");
    expect_register(LOOP_DELAY, 32'h55, "WRITE in the first cycle after a one-cycle reset");
    expect_register(PA_GAIN, 32'h0000_4000, "PA_GAIN after a one-cycle reset");
    wait_link(1'b1, 400, "after a one-cycle core reset");

    // a capture after it, with a feedback reset once the capture is over
    load_scenario("resets");
    prepare_scenario();
    play_scenario();
    idle(1500);
    write_register(CONTROL, 32'd1);
    write_register(CONTROL, 32'd0);
    finish_scenario(16, 1'b0);
  endtask

  task automatic test_feedback();
    int reference;
    int first;
    int last;
    logic [31:0] status;
    power_up(16);
    wait_link(1'b1, 400, "after reset");
    traffic_on = 1'b1;

    // fb_clk half a cycle from core_clk, invalid words just outside the captured ones
    run_scenario("feedback", 16, 1'b0);
    reference = alignment;
    first = reference + scenario_loop_delay / 2;
    last = reference + (2 * (SEGMENT_CYCLES - 1) + 1 + scenario_loop_delay) / 2;
    load_scenario("feedback");
    prepare_scenario();
    set_hook(0, HOOK_GAP, 0, 64'd0, 0.0, first - 1);
    set_hook(1, HOOK_GAP, 0, 64'd1, 0.0, last + 1);

    // the phase drifts through the core_clk edge during a capture, fb_clk getting earlier
    set_hook(2, HOOK_DRIFT, scenario_pre + 1, 64'd0, -0.002, 450);
    play_scenario();
    finish_scenario(16, 1'b1);
    expect_status(32'd0, STICKY, "phase swept earlier through the core_clk edge");

    // and back through it, fb_clk getting later
    load_scenario("feedback");
    prepare_scenario();
    set_hook(0, HOOK_DRIFT, scenario_pre + 1, 64'd0, 0.002, 450);
    play_scenario();
    finish_scenario(16, 1'b1);
    expect_status(32'd0, STICKY, "phase swept later through the core_clk edge");

    // fb_clk edges exactly on the core_clk edges
    start_drift(-0.002, 250);
    idle(600);
    expect_status(32'd1 << LINK_UP, (32'd1 << LINK_UP) | STICKY, "fb_clk edges on the core_clk edges");
    run_scenario("feedback", 16, 1'b1);
    expect_status(32'd0, STICKY, "fb_clk edges on the core_clk edges");

    // forced slip during a capture
    load_scenario("feedback");
    prepare_scenario();
    set_hook(0, HOOK_DRIFT, scenario_pre + 101, 64'd0, 0.02, 300);
    play_scenario();
    await_iteration(16, 4000, status);
    check_capture_failed(status, "slip during a capture", -1);
    expect_status(32'd1 << SLIP, 32'd1 << SLIP, "slip during a capture");
    wait_link(1'b1, 600, "after the slip");
    clear_sticky();
    idle(200);
    expect_status(32'd1 << LINK_UP, (32'd1 << LINK_UP) | STICKY, "after the slip was cleared");
  endtask

  task automatic test_capture_faults();
    logic [31:0] status;
    int reference;
    power_up(16);
    wait_link(1'b1, 400, "after reset");
    traffic_on = 1'b1;

    // fb_clk stops in the middle of a capture
    load_scenario("faults");
    prepare_scenario();
    clear_sticky();
    set_hook(0, HOOK_STOP_FEEDBACK, scenario_pre + 201, 64'd0, 0.0, 0);
    play_scenario();
    await_iteration(16, 3000, status);
    check_capture_failed(status, "fb_clk stopped during a capture", -1);
    expect_status(32'd1 << UNDERFLOW, (32'd1 << UNDERFLOW) | (32'd1 << LINK_UP), "fb_clk stopped");
    idle(200);
    expect_status(32'd0, 32'd1 << LINK_UP, "fb_clk still stopped");

    // TRIGGER while the link is down
    send_command(OP_TRIGGER, 16'd0, 32'd0);
    trigger_cycle = cycle;
    await_iteration(1, 60, status);
    check_capture_failed(status, "TRIGGER while the link is down", LINK_DOWN_FAIL);

    // fb_clk runs again and the link comes up by itself
    fb_running = 1'b1;
    wait_link(1'b1, 400, "fb_clk running again");
    clear_sticky();
    expect_status(32'd0, STICKY, "sticky bits cleared");

    // overflow from a burst of fast fb_clk cycles
    start_drift(-0.5, 12);
    idle(60);
    expect_status(32'd1 << OVERFLOW, 32'd1 << OVERFLOW, "fast fb_clk cycles");
    wait_link(1'b1, 400, "after the overflow");
    clear_sticky();
    expect_status(32'd0, STICKY, "overflow cleared");

    // an invalid word among the captured ones fails the capture, and the alignment survives
    run_scenario("faults", 16, 1'b0);
    reference = alignment;
    load_scenario("faults");
    prepare_scenario();
    set_hook(0, HOOK_GAP, 0, 64'd0, 0.0, reference + 256);
    play_scenario();
    await_iteration(16, 3000, status);
    check_capture_failed(status, "invalid feedback word in the capture", SEGMENT_START + 256 + FAIL_AFTER_EVENT);
    expect_status(32'd1 << LINK_UP, (32'd1 << LINK_UP) | STICKY, "invalid feedback word in the capture");
    run_scenario("faults", 16, 1'b1);
  endtask

  // A TRIGGER with the link up, which must capture and end with READY.
  task automatic trigger_captures(input int fill, input string what);
    logic [31:0] status;
    send_command(OP_TRIGGER, 16'd0, 32'd0);
    trigger_cycle = cycle;
    await_iteration(16, ITERATION_LIMIT, status);
    if (!status[READY] || status[FAILED] || (status & CAUSE_MASK) != 32'd0)
      fail($sformatf("%s: TRIGGER ends with STATUS 0x%08x, expected READY", what, status));
    if (status[27:24] != 4'(fill))
      fail($sformatf("%s: FILL_AT_TRIGGER %0d, expected %0d", what, status[27:24], fill));
    if (!status[LINK_UP])
      fail($sformatf("%s: STATUS 0x%08x after the iteration, expected LINK_UP", what, status));
  endtask

  // After a step or a slow stretch of fb_clk the flags of the event are set, and once
  // they are cleared the link is up with nothing set again.
  task automatic link_recovered(input logic [31:0] flags, input string what);
    idle(1000);
    expect_status(flags, STICKY, what);
    write_register(STATUS, 32'h0000_0700);
    idle(20);
    expect_status(32'd1 << READY | 32'd1 << LINK_UP, 32'h0000_FFFF, what);
  endtask

  task automatic test_link_slip();
    logic [31:0] status;
    power_up(16);
    wait_link(1'b1, 400, "after reset");
    traffic_on = 1'b1;
    clear_sticky();
    trigger_captures(4, "link up after reset");

    // three missing fb_clk edges
    fb_missing_edges = 3;
    link_recovered(32'd1 << SLIP, "three missing fb_clk edges");
    trigger_captures(4, "after three missing fb_clk edges");

    // fb_clk 1% slow until SLIP shows, then at its rate again
    start_drift(0.01 * period_ns, 1000);
    status = 32'd0;
    while (!status[SLIP] && fb_drift_cycles > 0)
      read_status(status);
    fb_drift_cycles = 0;
    if (!status[SLIP])
      fail("fb_clk 1% slow for 1,000 cycles sets no SLIP");
    link_recovered(32'd1 << SLIP, "fb_clk 1% slow until SLIP");
    trigger_captures(4, "after fb_clk 1% slow");

    // two missing fb_clk edges are absorbed
    fb_missing_edges = 2;
    idle(1000);
    expect_status(32'd1 << READY | 32'd1 << LINK_UP, 32'h0000_FFFF, "two missing fb_clk edges");
    trigger_captures(2, "after two missing fb_clk edges");
    expect_status(32'd1 << READY | 32'd1 << LINK_UP, 32'h0000_FFFF, "two missing fb_clk edges");
  endtask

  // Sends one kind of refused word in every cycle of a window before the end of the iteration.
  task automatic refuse_near_end(input int end_offset, input bit swaps);
    logic [31:0] status;
    while (cycle < trigger_cycle + end_offset - 80) begin
      read_register(STATUS, status);
      if (!status[BUSY])
        break;
      idle(8);
    end
    if (cycle >= trigger_cycle + end_offset - 42)
      fail("the bench came too late for the bank write");
    while (cycle < trigger_cycle + end_offset - 41)
      idle(1);
    for (int i = 0; i < 40; i++) begin
      if (swaps)
        send_command(OP_SWAP, 16'd0, 32'd0);
      else
        write_register(SHADOW_COEF + 16'(i % coefficient_count), 32'h7001_0000 + 32'(i));
    end
  endtask

  task automatic test_collisions();
    int tag;
    int end_offset;
    int busy_offset;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] result [MOST_COEFFICIENTS];
    power_up(16);
    wait_link(1'b1, 400, "after reset");
    traffic_on = 1'b1;

    // words inside the segment (the generator lists their answers), then words during the iteration
    load_scenario("collisions");
    prepare_scenario();
    clear_sticky();
    play_scenario();
    idle(1200);
    clear_sticky();
    send_command(OP_TRIGGER, 16'd0, 32'd0);
    send_command(OP_SWAP, 16'd0, 32'd0);
    write_register(SHADOW_COEF + 16'd1, 32'h0101_0101);
    write_register(LOOP_DELAY, 32'd3);
    write_register(PA_GAIN, 32'h0000_1000);
    write_register(DAMPING, 32'h0000_4000);
    issue_read(sram_address(4, 3, 2), tag);
    wait_response(tag, value);
    if (value !== 32'd0)
      fail($sformatf("SRAM READ while BUSY answered 0x%08x", value));
    expect_status(32'd1 | (32'd1 << REFUSED), 32'd1 | STICKY, "refused words during the iteration");
    expect_register(SHADOW_COEF + 16'd1, scenario_shadow[1], "SHADOW_COEF during the iteration");
    expect_register(LOOP_DELAY, 32'(scenario_loop_delay), "LOOP_DELAY during the iteration");
    expect_register(PA_GAIN, scenario_pa_gain, "PA_GAIN during the iteration");
    expect_register(DAMPING, scenario_damping, "DAMPING during the iteration");
    write_register(CONTROL, 32'd0);
    write_register(STATUS, 32'd1 << REFUSED);
    expect_status(32'd1, 32'd1 | STICKY, "W1C during the iteration");
    while (cycle < trigger_cycle + 2000)
      idle(1);
    finish_scenario(1, 1'b0);
    wait_response(line_tag[scenario_pre + 1], value);
    read_status(status);
    if (status[27:24] !== value[27:24])
      fail($sformatf("FILL_AT_TRIGGER went from %0d to %0d with refused TRIGGERs", value[27:24], status[27:24]));
    end_offset = iteration_register;
    busy_offset = last_busy_read - trigger_cycle;
    if (busy_offset < end_offset - 1)
      fail($sformatf("BUSY was last seen %0d cycles after the TRIGGER, before the last bank write at %0d", busy_offset, end_offset));
    for (int k = 0; k < MOST_COEFFICIENTS; k++)
      result[k] = register_shadow[k];
    expect_banks("after the first iteration");

    // a SWAP in every cycle before and during the bank write, after a TRIGGER taken while READY
    load_scenario("collisions");
    prepare_scenario();
    clear_sticky();
    play_scenario();
    refuse_near_end(end_offset, 1'b1);
    finish_scenario(8, 1'b1);
    if (iteration_register != end_offset)
      fail($sformatf("the same iteration took %0d cycles, before %0d", iteration_register, end_offset));
    expect_status(32'd1 << REFUSED, 32'd1 << REFUSED, "SWAPs during the bank write");
    expect_banks("SWAPs during the bank write");

    // a SHADOW_COEF write in every cycle before and during the bank write
    load_scenario("collisions");
    prepare_scenario();
    clear_sticky();
    play_scenario();
    refuse_near_end(end_offset, 1'b0);
    finish_scenario(8, 1'b1);
    expect_status(32'd1 << REFUSED, 32'd1 << REFUSED, "SHADOW_COEF writes during the bank write");
    expect_banks("SHADOW_COEF writes during the bank write");

    // the update goes on air on one pair, and a SWAP while READY is 0 is accepted too
    swap_banks();
    expect_banks("SWAP of the update");
    expect_status(32'd0, 32'd1 << READY, "after the SWAP of the update");
    swap_banks();
    expect_banks("SWAP while READY is 0");
  endtask

  // MAIN
  initial begin : MAIN
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    fb_period_ns = period_ns;
    fb_phase_ns = 0.3 * period_ns;
    case (test_name)
      "workload": watchdog_cycles = 30000;
      "registers": watchdog_cycles = 60000;
      "resets": begin
        fb_running = 1'b0;
        watchdog_cycles = 70000;
      end
      "feedback": begin
        fb_phase_ns = 0.5 * period_ns;
        watchdog_cycles = 80000;
      end
      default: watchdog_cycles = 80000;
    endcase
    clocks_ready = 1'b1;
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "iteration": test_iteration();
      "tones": test_tones();
      "resets": test_resets();
      "feedback": test_feedback();
      "capture_faults": test_capture_faults();
      "collisions": test_collisions();
      "pa_gain_range": test_pa_gain_range();
      "link_slip": test_link_slip();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    idle(LATENCY + READ_LATENCY + 4);
    if (pending_due.size() != 0)
      fail("READs still unanswered at the end");
    if (swaps_sent > 0 && swaps_seen == 0)
      fail("no SWAP changed the lanes between two pairs that tell the banks apart");
    $display("test %s: %0d DAC words checked, %0d READs, %0d of %0d SWAPs seen on the lanes",
             test_name, dac_checked, read_count, swaps_seen, swaps_sent);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
