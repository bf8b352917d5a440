`timescale 1ns/1ps

module kawarau_dpd_gating_tb;

  // CONSTANTS
  localparam int LATENCY = 13;
  localparam int READ_LATENCY = 8;
  localparam int FIRST_NEW_PAIR = -5;   // from the SWAP word to the first pair on the new bank
  localparam int MOST_COEFFICIENTS = 6;
  localparam int RING = 64;
  localparam int MOST_LINES = 2048;
  localparam int MOST_READS = 256;
  localparam int MOST_SWAPS = 16;
  localparam int RESPONSES = 32768;
  localparam int MOST_ERRORS = 20;
  localparam int SEGMENT_CYCLES = 512;
  localparam int ROWS = 256;
  localparam int FEEDBACK_WORDS = 1024;
  localparam int ITERATION_LIMIT = 16000;
  localparam int GAP_INSIDE_FIRST = 40;   // stream words with fb_valid low in the calibration capture
  localparam int GAP_INSIDE_LENGTH = 160;
  localparam int GAP_BEFORE_LENGTH = 300;   // fb_valid low up to the word before the first captured one
  localparam int IDLE_STRETCH = 3000;
  localparam int ALIGNMENT_ROW = 8;   // the first of the four rows that tell the FIFO latencies apart

  // OPCODES AND REGISTERS
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] LOOP_DELAY = 16'h0003;
  localparam logic [15:0] SRAM = 16'h8000;

  // STATUS BITS
  localparam int BUSY = 0;
  localparam int READY = 1;
  localparam int FAILED = 2;
  localparam int LINK_UP = 4;
  localparam int REFUSED = 11;
  localparam logic [31:0] EVENTS = 32'h0000_0700;   // SLIP, OVERFLOW, UNDERFLOW
  localparam logic [31:0] STICKY = 32'h0000_1F00;
  localparam logic [31:0] CAUSE_MASK = 32'h0007_0000;

  // DAC CHECK MODES
  localparam logic [3:0] UNCHECKED = 4'd0;
  localparam logic [3:0] EXACT = 4'd1;
  localparam logic [3:0] EITHER = 4'd2;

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
  string case_note = "";
  string VECTORS = "tests/gating/vectors/depth1/";
  real period_ns = 1.0;
  real fb_phase_ns = 0.3;
  bit clocks_ready = 1'b0;
  int cycle = 0;
  int errors = 0;
  string first_error = "";
  int watchdog_cycles = 100000;
  int mem_depth = 1;
  int coefficient_count = 4;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MOST_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // CLOCKS
  initial begin : CORE_CLOCK
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : FEEDBACK_CLOCK
    wait (clocks_ready);
    #(period_ns / 2.0 + fb_phase_ns);
    forever begin
      fb_clk = 1'b1;
      #(period_ns / 2.0);
      fb_clk = 1'b0;
      #(period_ns / 2.0);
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
  // Data changes on the falling edge of fb_clk, centred on the rising edge as at the pins.
  // Stream word j goes out on fb_clk edge feedback_base + j, and edges from gap_low to
  // gap_high carry fb_valid low.
  logic [56:0] feedback_words [FEEDBACK_WORDS];
  bit feedback_on = 1'b0;
  longint fb_edges = 0;
  longint feedback_base = 0;
  longint feedback_offset = 0;
  longint gap_low = -1;
  longint gap_high = -2;
  int fb_pre = 0;
  int fb_length = 0;

  function automatic logic [56:0] feedback_word(input longint edge_index);
    longint j;
    logic [56:0] word;
    logic [63:0] random;
    j = edge_index - feedback_base;
    random = mix(64'(edge_index) ^ 64'h6A7E_0000_0000_0000);
    if (feedback_on && j >= -longint'(fb_pre) && j < longint'(fb_length - fb_pre))
      word = feedback_words[int'(j) + fb_pre];
    else
      word = {1'b1, random[55:0]};
    if (edge_index >= gap_low && edge_index <= gap_high)
      word[56] = 1'b0;
    return word;
  endfunction

  always @(posedge fb_clk)
    fb_edges = fb_edges + 1;

  always @(negedge fb_clk)
    {fb_valid, fb_data} = feedback_word(fb_edges);

  // CYCLES AND RESET EDGES
  // pending_* hold the READs still to be answered, in order.
  int pending_due [$];
  int pending_tag [$];
  bit pending_optional [$];
  logic [31:0] response_data [RESPONSES];
  bit response_seen [RESPONSES];
  bit response_dropped [RESPONSES];
  int response_cycle [RESPONSES];
  int read_count = 0;
  bit monitor_on = 1'b0;

  always @(posedge core_clk) begin : CYCLES
    if (core_rst_n === 1'b0)
      reset_edge(cycle);
    else if (core_rst_n === 1'b1)
      monitor_on = 1'b1;
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("FAIL %s: watchdog, still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // A response due in the first cycle after a reset edge may still appear, later ones must not.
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
      response_dropped[pending_tag[pending_due.size() - 1] % RESPONSES] = 1'b1;
      void'(pending_due.pop_back());
      void'(pending_tag.pop_back());
      void'(pending_optional.pop_back());
    end
  endfunction

  // STATUS STREAM
  function automatic void pop_response(input bit dropped, input logic [31:0] data);
    response_data[pending_tag[0] % RESPONSES] = data;
    response_seen[pending_tag[0] % RESPONSES] = 1'b1;
    response_dropped[pending_tag[0] % RESPONSES] = dropped;
    response_cycle[pending_tag[0] % RESPONSES] = cycle;
    void'(pending_due.pop_front());
    void'(pending_tag.pop_front());
    void'(pending_optional.pop_front());
  endfunction

  always @(negedge core_clk) begin : STATUS_STREAM
    if (monitor_on) begin
      while (pending_due.size() > 0 && pending_due[0] < cycle)
        pop_response(1'b1, 32'd0);
      if (cmb_st_valid === 1'b1) begin
        if (pending_due.size() > 0 && pending_due[0] == cycle)
          pop_response(1'b0, cmb_st_data);
        else
          fail($sformatf("cmb_st_valid with data 0x%08x and no READ %0d cycles before", cmb_st_data, READ_LATENCY));
      end else if (cmb_st_valid !== 1'b0) begin
        fail("cmb_st_valid is unknown");
      end else begin
        if (cmb_st_data !== 32'd0)
          fail($sformatf("cmb_st_data is 0x%08x while cmb_st_valid is low", cmb_st_data));
        if (pending_due.size() > 0 && pending_due[0] == cycle) begin
          if (!pending_optional[0])
            fail($sformatf("no response to the READ of cycle %0d", cycle - READ_LATENCY));
          pop_response(1'b1, 32'd0);
        end
      end
    end
  end

  // DAC LANES
  // Each cycle's expectation is kept by the cycle in which its pair entered.
  logic [3:0] dac_mode [RING];
  logic [63:0] dac_expected [RING];
  logic [63:0] dac_other [RING];
  int dac_cycle [RING];
  int dac_line [RING];
  int dac_checked = 0;
  logic [1:0] line_result [MOST_LINES];   // 1 on the expected bank, 2 on the other one, 3 neither
  int swap_line [MOST_SWAPS];
  int swap_first [MOST_SWAPS];
  int swap_count = 0;
  int segment_start = 0;
  string segment_name = "";

  initial begin
    for (int i = 0; i < RING; i++) begin
      dac_mode[i] = UNCHECKED;
      dac_cycle[i] = -1;
      dac_line[i] = -1;
    end
  end

  function automatic int distance(input int first, input int second);
    return first > second ? first - second : second - first;
  endfunction

  // Where a pair lies against the nearest checked SWAP, for the messages.
  function automatic string swap_note(input int line);
    int best;
    best = -1;
    for (int i = 0; i < swap_count; i++)
      if (best < 0 || distance(line, swap_line[i]) < distance(line, swap_line[best]))
        best = i;
    if (best < 0 || distance(line, swap_line[best]) > 12)
      return "";
    return $sformatf("; the SWAP was in cycle %0d, this pair is at offset %0d from it, the first on the new bank at offset %0d",
                     segment_start + swap_line[best], line - swap_line[best], FIRST_NEW_PAIR);
  endfunction

  always @(negedge core_clk) begin : DAC_LANES
    int input_cycle;
    int entry;
    logic [63:0] lanes;
    input_cycle = cycle - LATENCY;
    if (input_cycle >= 0) begin
      entry = input_cycle % RING;
      lanes = {dac3_data, dac2_data, dac1_data, dac0_data};
      if (dac_cycle[entry] == input_cycle && dac_mode[entry] != UNCHECKED) begin
        dac_checked++;
        if (lanes === dac_expected[entry]) begin
          line_result[dac_line[entry]] = 2'd1;
        end else if (dac_mode[entry] == EITHER && lanes === dac_other[entry]) begin
          line_result[dac_line[entry]] = 2'd1;
        end else if (lanes === dac_other[entry]) begin
          line_result[dac_line[entry]] = 2'd2;
          fail($sformatf("%s line %0d: DAC lanes 0x%016x in cycle %0d carry the pair of cycle %0d on the wrong bank, expected 0x%016x%s",
                         segment_name, dac_line[entry], lanes, cycle, input_cycle, dac_expected[entry], swap_note(dac_line[entry])));
        end else begin
          line_result[dac_line[entry]] = 2'd3;
          fail($sformatf("%s line %0d: DAC lanes 0x%016x in cycle %0d for the pair of cycle %0d, expected 0x%016x%s%s",
                         segment_name, dac_line[entry], lanes, cycle, input_cycle, dac_expected[entry],
                         dac_mode[entry] == EITHER ? $sformatf(" or 0x%016x", dac_other[entry]) : "", swap_note(dac_line[entry])));
        end
      end
    end
  end

  // WORDS ON THE COMBINER PINS
  task automatic tick(input bit reset_low, input logic [65:0] word, input logic [3:0] mode, input logic [63:0] expected,
                      input logic [63:0] other, input int line, output int tag);
    int entry;
    @(negedge core_clk);
    core_rst_n = !reset_low;
    cmb_in_valid = word[65];
    cmb_in_flag = word[64];
    cmb_in_data = word[63:0];
    entry = cycle % RING;
    dac_cycle[entry] = cycle;
    dac_mode[entry] = mode;
    dac_expected[entry] = expected;
    dac_other[entry] = other;
    dac_line[entry] = line;
    tag = -1;
    if (!reset_low && word[65] && word[64] && word[63:60] == OP_READ) begin
      tag = read_count;
      read_count++;
      response_seen[tag % RESPONSES] = 1'b0;
      response_dropped[tag % RESPONSES] = 1'b0;
      pending_due.push_back(cycle + READ_LATENCY);
      pending_tag.push_back(tag);
      pending_optional.push_back(1'b0);
    end
  endtask

  task automatic issue(input bit reset_low, input logic [65:0] word, output int tag);
    tick(reset_low, word, UNCHECKED, 64'd0, 64'd0, -1, tag);
  endtask

  task automatic idle(input int count);
    int tag;
    for (int i = 0; i < count; i++)
      issue(1'b0, 66'd0, tag);
  endtask

  function automatic logic [65:0] command(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] data);
    return {2'b11, opcode, 12'd0, address, data};
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int tag;
    issue(1'b0, command(OP_WRITE, address, data), tag);
  endtask

  task automatic issue_read(input logic [15:0] address, output int tag);
    issue(1'b0, command(OP_READ, address, 32'd0), tag);
  endtask

  task automatic wait_response(input int tag, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!response_seen[tag % RESPONSES] && waited < READ_LATENCY + 4) begin
      idle(1);
      waited++;
    end
    data = response_data[tag % RESPONSES];
    if (!response_seen[tag % RESPONSES] || response_dropped[tag % RESPONSES])
      fail($sformatf("no response to READ %0d", tag));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int tag;
    issue_read(address, tag);
    wait_response(tag, data);
  endtask

  task automatic reset_core(input int length);
    int tag;
    for (int i = 0; i < length; i++)
      issue(1'b1, 66'd0, tag);
  endtask

  task automatic power_up();
    logic [31:0] identity;
    logic [31:0] parameters [2];
    reset_core(16);
    idle(4);
    read_register(ID, identity);
    if (identity[31:16] !== 16'h4B44 || identity[15:8] < 1 || identity[15:8] > 2 || identity[7:0] != 12) begin
      $display("FAIL %s: ID reads 0x%08x", test_name, identity);
      $display("BENCH FAIL");
      $fatal(1, "no design identity");
    end
    mem_depth = identity[15:8];
    coefficient_count = 2 * (mem_depth + 1);
    VECTORS = $sformatf("tests/gating/vectors/depth%0d/", mem_depth);
    $readmemh({VECTORS, "parameters.hex"}, parameters);
    if (parameters[0] != 32'(mem_depth) || parameters[1] != 32'd12) begin
      $display("FAIL %s: the vectors in %s do not match MEM_DEPTH %0d", test_name, VECTORS, mem_depth);
      $display("BENCH FAIL");
      $fatal(1, "no vectors");
    end
  endtask

  task automatic wait_link(input int limit, input string what);
    logic [31:0] value;
    int start;
    start = cycle;
    value = 32'd0;
    while (cycle - start < limit) begin
      read_register(STATUS, value);
      if (value[LINK_UP])
        break;
      idle(4);
    end
    if (!value[LINK_UP])
      fail($sformatf("%s: LINK_UP still 0 after %0d cycles", what, limit));
    feedback_offset = fb_edges - longint'(cycle);
  endtask

  // Polls STATUS until BUSY falls.
  task automatic await_idle(input int limit, input string what, output logic [31:0] status);
    int start;
    start = cycle;
    read_register(STATUS, status);
    while (status[BUSY] && cycle - start < limit) begin
      idle(8);
      read_register(STATUS, status);
    end
    if (status[BUSY])
      fail($sformatf("%s: BUSY still set after %0d cycles", what, limit));
    if (!status[READY] && !status[FAILED])
      fail($sformatf("%s: STATUS 0x%08x, BUSY fell with neither READY nor FAILED", what, status));
  endtask

  // STREAMS
  // A stream of the generator: words, the DAC words of their pairs and the answers of its READs.
  logic [66:0] stream_lines [MOST_LINES];
  logic [131:0] stream_dac [MOST_LINES];
  logic [87:0] stream_reads [MOST_READS];
  logic [31:0] stream_swaps [MOST_SWAPS];
  logic [31:0] stream_config [16];
  int line_tag [MOST_LINES];

  task automatic load_stream(input string name);
    $readmemh({VECTORS, name, ".config.hex"}, stream_config);
    $readmemh({VECTORS, name, ".lines.hex"}, stream_lines);
    $readmemh({VECTORS, name, ".dac.hex"}, stream_dac);
    $readmemh({VECTORS, name, ".reads.hex"}, stream_reads);
    $readmemh({VECTORS, name, ".swaps.hex"}, stream_swaps);
    if (stream_config[0] > MOST_LINES || stream_config[1] > MOST_READS || stream_config[2] > MOST_SWAPS) begin
      $display("FAIL %s: stream %s is larger than the bench", test_name, name);
      $display("BENCH FAIL");
      $fatal(1, "stream too long");
    end
  endtask

  // Plays a loaded stream from cycle start (or at once), then checks its READs and swaps.
  task automatic play(input string name, input int start);
    int tag;
    int line;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    segment_name = name;
    while (start >= 0 && cycle < start - 1)
      idle(1);
    swap_count = stream_config[2];
    for (int i = 0; i < swap_count; i++) begin
      swap_line[i] = stream_swaps[i][31:16];
      swap_first[i] = stream_swaps[i][15:0];
    end
    for (int i = 0; i < stream_config[0]; i++) begin
      line_result[i] = 2'd0;
      tick(stream_lines[i][66], stream_lines[i][65:0], stream_dac[i][131:128], stream_dac[i][127:64], stream_dac[i][63:0], i, tag);
      if (i == 0)
        segment_start = cycle;
      line_tag[i] = tag;
    end
    if (start >= 0 && segment_start != start)
      fail($sformatf("bench started %s in cycle %0d, not %0d", name, segment_start, start));
    idle(LATENCY + READ_LATENCY + 2);

    for (int i = 0; i < stream_config[1]; i++) begin
      line = stream_reads[i][87:72];
      expected = stream_reads[i][63:32];
      mask = stream_reads[i][31:0];
      tag = line_tag[line];
      if (tag < 0) begin
        fail($sformatf("%s line %0d holds no READ the bench could issue", name, line));
        continue;
      end
      wait_response(tag, value);
      if (stream_reads[i][71:64] == 8'd0 && (value & mask) !== expected)
        fail($sformatf("%s line %0d: READ of 0x%04x in cycle %0d answered 0x%08x, expected 0x%08x under mask 0x%08x", name, line,
                       stream_lines[line][47:32], segment_start + line, value, expected, mask));
      if (stream_reads[i][71:64] == 8'd1 && (value & mask) === expected)
        fail($sformatf("%s line %0d: READ of 0x%04x in cycle %0d answered 0x%08x, which should differ from 0x%08x under mask 0x%08x",
                       name, line, stream_lines[line][47:32], segment_start + line, value, expected, mask));
    end

    for (int i = 0; i < swap_count; i++) begin
      if (line_result[swap_first[i] - 1] == 2'd1 && line_result[swap_first[i]] == 2'd1)
        $display("%s: SWAP in cycle %0d, the pair of cycle %0d left on the old bank in cycle %0d, the pair of cycle %0d on the new bank in cycle %0d",
                 name, segment_start + swap_line[i], segment_start + swap_first[i] - 1, segment_start + swap_first[i] - 1 + LATENCY,
                 segment_start + swap_first[i], segment_start + swap_first[i] + LATENCY);
      else
        fail($sformatf("%s: SWAP in cycle %0d, the boundary pairs of cycles %0d and %0d are not on the old and the new bank", name,
                       segment_start + swap_line[i], segment_start + swap_first[i] - 1, segment_start + swap_first[i]));
    end
    swap_count = 0;
  endtask

  // CAPTURE
  logic [63:0] input_rows [SEGMENT_CYCLES];
  logic [383:0] jacobian_rows [ROWS];
  int trigger_line = 0;
  int loop_delay = 0;
  int shift_low = 0;
  int shift_count = 0;
  int alignment = -1000;

  task automatic load_capture();
    load_stream("capture");
    $readmemh({VECTORS, "capture.feedback.hex"}, feedback_words);
    $readmemh({VECTORS, "capture.input_rows.hex"}, input_rows);
    $readmemh({VECTORS, "capture.jacobian.hex"}, jacobian_rows);
    trigger_line = stream_config[3];
    loop_delay = stream_config[4];
    fb_pre = stream_config[5];
    fb_length = stream_config[6];
    shift_low = int'(signed'(stream_config[7]));
    shift_count = stream_config[8];
  endtask

  function automatic logic [27:0] feedback_sample(input int index);
    logic [56:0] word;
    word = feedback_words[(index >>> 1) + fb_pre];
    return index[0] ? word[55:28] : word[27:0];
  endfunction

  // Row t of the feedback memories holds samples 2t + D and 2t + 1 + D, counted from stream word shift.
  function automatic logic [63:0] aligned_feedback(input int row, input int shift);
    int first;
    first = 2 * (row + shift) + loop_delay;
    return {8'd0, feedback_sample(first + 1), feedback_sample(first)};
  endfunction

  function automatic logic [15:0] sram_address(input int memory, input int row, input int slice);
    return SRAM | 16'(memory << 12) | 16'(row << 2) | 16'(slice);
  endfunction

  function automatic logic [31:0] sram_expected(input int memory, input int row, input int slice);
    logic [63:0] word;
    if (memory < 2) begin
      word = input_rows[256 * memory + row];
      return word[32 * slice +: 32];
    end
    if (memory < 4) begin
      word = aligned_feedback(256 * (memory - 2) + row, alignment);
      return word[32 * slice +: 32];
    end
    return jacobian_rows[row][128 * (memory - 4) + 32 * slice +: 32];
  endfunction

  function automatic int slices_of(input int memory);
    return memory < 4 ? 2 : 4;
  endfunction

  // The stream word that row 0 starts from, found from four rows a little into the segment.
  task automatic identify_alignment(output int found);
    int tags [8];
    logic [63:0] captured [4];
    logic [31:0] value;
    int match_count;
    bit all_match;
    for (int r = 0; r < 4; r++)
      for (int slice = 0; slice < 2; slice++)
        issue_read(sram_address(2, ALIGNMENT_ROW + r, slice), tags[2 * r + slice]);
    for (int r = 0; r < 4; r++)
      for (int slice = 0; slice < 2; slice++) begin
        wait_response(tags[2 * r + slice], value);
        captured[r][32 * slice +: 32] = value;
      end
    match_count = 0;
    found = -1000;
    for (int shift = shift_low; shift < shift_low + shift_count; shift++) begin
      all_match = 1'b1;
      for (int r = 0; r < 4; r++)
        if (captured[r] !== aligned_feedback(ALIGNMENT_ROW + r, shift))
          all_match = 1'b0;
      if (all_match) begin
        match_count++;
        found = shift;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("feedback row %0d reads 0x%016x and matches %0d FIFO latencies from %0d to %0d", ALIGNMENT_ROW, captured[0], match_count, shift_low,
                     shift_low + shift_count - 1));
      found = -1000;
    end
  endtask

  // Reads rows first to last of a memory back to back and compares every slice.
  task automatic check_rows(input int memory, input int first, input int last, input string what);
    int tags [$];
    logic [31:0] value;
    logic [31:0] expected;
    int mismatches;
    for (int row = first; row <= last; row++)
      for (int slice = 0; slice < slices_of(memory); slice++) begin
        int tag;
        issue_read(sram_address(memory, row, slice), tag);
        tags.push_back(tag);
      end
    mismatches = 0;
    for (int i = 0; i < tags.size(); i++) begin
      wait_response(tags[i], value);
      expected = sram_expected(memory, first + i / slices_of(memory), i % slices_of(memory));
      if (value !== expected) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("%s: memory %0d row %0d slice %0d reads 0x%08x, expected 0x%08x", what, memory, first + i / slices_of(memory),
                         i % slices_of(memory), value, expected));
      end
    end
    if (mismatches > 3)
      fail($sformatf("%s: memory %0d, %0d slices differ in rows %0d to %0d", what, memory, mismatches, first, last));
  endtask

  // Plans a TRIGGER in cycle trigger, with stream word j on fb_clk edge trigger + offset + j.
  task automatic plan_capture(input int trigger);
    feedback_base = longint'(trigger) + feedback_offset;
    feedback_on = 1'b1;
  endtask

  // TESTS
  task automatic test_swap_pair();
    power_up();
    load_stream("swap_pair");
    play("swap_pair", -1);
    case_note = $sformatf("%0d SWAPs, the first pair on the new bank at offset %0d from the SWAP each time", stream_config[2],
                          FIRST_NEW_PAIR);
  endtask

  task automatic test_reset_no_swap();
    logic [31:0] value;
    power_up();
    wait_link(400, "after power-up");
    load_stream("reset_no_swap_1");
    play("reset_no_swap_1", -1);
    wait_link(400, "after the one-cycle reset");
    read_register(STATUS, value);
    if (value !== 32'd1 << LINK_UP)
      fail($sformatf("STATUS reads 0x%08x once the link is up after a reset, expected 0x%08x", value, 32'd1 << LINK_UP));
    load_stream("reset_no_swap_6");
    play("reset_no_swap_6", -1);
    wait_link(400, "after the six-cycle reset");
    read_register(STATUS, value);
    if (value !== 32'd1 << LINK_UP)
      fail($sformatf("STATUS reads 0x%08x once the link is up after a reset, expected 0x%08x", value, 32'd1 << LINK_UP));
    case_note = "resets of 1 and 6 cycles, every register and the DAC lanes on the reset bank after them";
  endtask

  task automatic test_release_write();
    power_up();
    load_stream("release_write");
    play("release_write", -1);
    case_note = "a WRITE in the first cycle after each reset, to every writable register";
  endtask

  task automatic test_readback_all();
    power_up();
    load_stream("readback_all");
    play("readback_all", -1);
    case_note = "every register read back after writes, SWAPs and 1000 idle cycles";
  endtask

  task automatic test_fifo_gap();
    logic [31:0] status;
    int trigger;
    int first_word;
    power_up();
    wait_link(400, "after power-up");
    load_capture();
    write_register(LOOP_DELAY, 32'(loop_delay));

    // a long stretch of invalid words among the captured ones fails the capture
    trigger = cycle + fb_pre + 16;
    plan_capture(trigger);
    gap_low = feedback_base + GAP_INSIDE_FIRST;
    gap_high = gap_low + GAP_INSIDE_LENGTH - 1;
    play("capture", trigger - trigger_line);
    await_idle(ITERATION_LIMIT, "capture with invalid feedback words", status);
    if (!status[FAILED] || (status & CAUSE_MASK) !== 32'h0001_0000)
      fail($sformatf("STATUS 0x%08x after invalid feedback words among the captured ones, expected FAILED with cause 1", status));
    if (!status[LINK_UP] || (status & EVENTS) !== 32'd0)
      fail($sformatf("STATUS 0x%08x after a stretch of invalid words, expected the link up and no FIFO event", status));
    identify_alignment(alignment);
    if (alignment == -1000)
      return;
    $display("fifo_gap: stream word %0d is the feedback of segment cycle 0 (loop delay %0d)", alignment, loop_delay);
    check_rows(2, 0, 15, "rows written before the invalid words");

    // fb_valid low for a long stretch that ends on the word before the first captured one
    first_word = alignment + loop_delay / 2;
    trigger = cycle + GAP_BEFORE_LENGTH + 100;
    plan_capture(trigger);
    gap_low = feedback_base + first_word - GAP_BEFORE_LENGTH;
    gap_high = feedback_base + first_word - 1;
    if (gap_low <= fb_edges + 4)
      fail("bench planned the stretch of invalid words too late");
    while (longint'(fb_edges) < gap_low + GAP_BEFORE_LENGTH / 2)
      idle(1);
    read_register(STATUS, status);
    if (!status[LINK_UP] || (status & STICKY) !== 32'd0)
      fail($sformatf("STATUS 0x%08x during a stretch of fb_valid low, expected the link up and no sticky bit", status));
    play("capture", trigger - trigger_line);
    await_idle(ITERATION_LIMIT + 2000, "capture after a stretch of invalid words", status);
    if ((status & CAUSE_MASK) === 32'h0001_0000)
      fail($sformatf("STATUS 0x%08x: the capture after the stretch of invalid words failed with cause 1", status));
    if (!status[LINK_UP] || (status & STICKY) !== 32'd0)
      fail($sformatf("STATUS 0x%08x after the capture, expected the link up and no sticky bit", status));
    if (status[27:24] < 2 || status[27:24] > 6)
      fail($sformatf("FILL_AT_TRIGGER %0d with the link up", status[27:24]));
    check_rows(2, 0, ROWS - 1, "feedback rows after the stretch");
    check_rows(3, 0, ROWS - 1, "feedback rows after the stretch");
    case_note = $sformatf("fb_valid low for %0d fb_clk cycles up to the first captured word, %0d feedback rows read back",
                          GAP_BEFORE_LENGTH, SEGMENT_CYCLES);
  endtask

  task automatic test_sram_readback();
    logic [31:0] status;
    logic [31:0] value;
    int trigger;
    int tags [$];
    int memories [$];
    int rows [$];
    int slices [$];
    int served;
    int first_served;
    int refused;
    int tag;
    power_up();
    wait_link(400, "after power-up");
    load_capture();
    write_register(LOOP_DELAY, 32'(loop_delay));
    trigger = cycle + fb_pre + 16;
    plan_capture(trigger);
    play("capture", trigger - trigger_line);

    // an SRAM READ in every cycle, round the seven memories, until BUSY has fallen
    served = 0;
    first_served = -1;
    refused = 0;
    for (int i = 0; served < 3 * 7 && cycle - trigger < ITERATION_LIMIT + 2000; i++) begin
      memories.push_back(i % 7);
      rows.push_back((37 * i) % ROWS);
      slices.push_back(i % slices_of(i % 7));
      issue_read(sram_address(i % 7, (37 * i) % ROWS, i % slices_of(i % 7)), tag);
      tags.push_back(tag);
      while (refused + served < tags.size() && response_seen[tags[refused + served] % RESPONSES]) begin
        if (response_data[tags[refused + served] % RESPONSES] === 32'd0 && served == 0) begin
          refused++;
        end else begin
          if (served == 0)
            first_served = response_cycle[tags[refused + served] % RESPONSES] - READ_LATENCY;
          served++;
        end
      end
    end
    idle(READ_LATENCY + 2);
    read_register(STATUS, status);
    if (status[BUSY] || !(status[READY] || status[FAILED]) || (status & CAUSE_MASK) === 32'h0001_0000)
      fail($sformatf("STATUS 0x%08x after the iteration, expected READY or FAILED without cause 1", status));
    if (!status[REFUSED])
      fail($sformatf("STATUS 0x%08x: no REFUSED after SRAM READs while BUSY", status));

    // Without a FIFO latency the feedback rows can't match, and the other memories are still checked.
    identify_alignment(alignment);
    for (int i = refused; i < tags.size(); i++) begin
      if (!response_seen[tags[i] % RESPONSES] || response_dropped[tags[i] % RESPONSES])
        fail($sformatf("no response to the SRAM READ of cycle %0d", first_served + i - refused));
      else if (response_data[tags[i] % RESPONSES] !== sram_expected(memories[i], rows[i], slices[i]))
        fail($sformatf("SRAM READ %0d after BUSY fell (memory %0d row %0d slice %0d) answered 0x%08x, expected 0x%08x", i - refused,
                       memories[i], rows[i], slices[i], response_data[tags[i] % RESPONSES], sram_expected(memories[i], rows[i], slices[i])));
    end
    $display("sram_readback: %0d SRAM READs refused while BUSY, the first served was issued in cycle %0d, %0d cycles after the TRIGGER",
             refused, first_served, first_served - trigger);

    // every slice right after the iteration
    for (int memory = 0; memory < 7; memory++)
      check_rows(memory, 0, ROWS - 1, "right after the iteration");

    // single READs after a long idle stretch, each memory alone
    idle(IDLE_STRETCH);
    for (int memory = 0; memory < 7; memory++) begin
      read_register(sram_address(memory, 200 + memory, memory % 2), value);
      if (value !== sram_expected(memory, 200 + memory, memory % 2))
        fail($sformatf("after %0d idle cycles: memory %0d row %0d reads 0x%08x, expected 0x%08x", IDLE_STRETCH, memory, 200 + memory, value,
                       sram_expected(memory, 200 + memory, memory % 2)));
      idle(40);
    end
    for (int memory = 0; memory < 7; memory++)
      check_rows(memory, 128, 128, "a burst after idle");

    // a core reset while READs are at the SRAM pins leaves the contents as they were
    tags.delete();
    for (int i = 0; i < 3; i++) begin
      issue_read(sram_address(4 + i, 17, 3), tag);
      tags.push_back(tag);
    end
    reset_core(2);
    for (int i = 0; i < 3; i++) begin
      issue_read(sram_address(i, 18, 1), tag);
      tags.push_back(tag);
    end
    for (int i = 3; i < 6; i++) begin
      wait_response(tags[i], value);
      if (value !== sram_expected(i - 3, 18, 1))
        fail($sformatf("READ right after a reset: memory %0d row 18 reads 0x%08x, expected 0x%08x", i - 3, value, sram_expected(i - 3, 18, 1)));
    end
    idle(20);
    for (int memory = 0; memory < 7; memory++)
      check_rows(memory, 16, 19, "after a reset during READs");
    case_note = "seven memories read back right after the iteration, after idle and after a reset during READs";
  endtask

  // MAIN
  initial begin : MAIN
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    fb_phase_ns = 0.3 * period_ns;
    case (test_name)
      "fifo_gap", "sram_readback": watchdog_cycles = 60000;
      default: watchdog_cycles = 20000;
    endcase
    clocks_ready = 1'b1;
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);

    case (test_name)
      "swap_pair": test_swap_pair();
      "reset_no_swap": test_reset_no_swap();
      "release_write": test_release_write();
      "readback_all": test_readback_all();
      "fifo_gap": test_fifo_gap();
      "sram_readback": test_sram_readback();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    idle(LATENCY + READ_LATENCY + 4);
    if (pending_due.size() != 0)
      fail("READs still unanswered at the end");
    $display("test %s: %0d DAC words and %0d READs checked", test_name, dac_checked, read_count);
    if (errors == 0) begin
      $display("PASS %s: %s", test_name, case_note);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL %s: %0d errors, the first: %s", test_name, errors, first_error);
      $display("BENCH FAIL");
      $fatal(1, "test failed");
    end
  end

endmodule
