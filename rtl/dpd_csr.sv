// Configuration words, register map, coefficient banks and read responses on the status stream.
module dpd_csr #(
    parameter int MEM_DEPTH  = 2,
    parameter int DIST_WIDTH = 12
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         cfg_valid,
    input  logic [63:0]                  cfg_word,
    input  logic                         busy,
    input  logic                         link_up,
    input  logic [3:0]                   fb_fill,
    input  logic                         fb_slip,
    input  logic                         fb_overflow,
    input  logic                         fb_underflow,
    input  logic                         iter_done,
    input  logic                         iter_failed,
    input  logic [2:0]                   fail_cause,
    input  logic                         coef_we,
    input  logic [2:0]                   coef_index,
    input  logic [31:0]                  coef_data,
    input  logic [63:0]                  cap_in0_q,
    input  logic [63:0]                  cap_in1_q,
    input  logic [63:0]                  cap_fb0_q,
    input  logic [63:0]                  cap_fb1_q,
    input  logic [127:0]                 jac0_q,
    input  logic [127:0]                 jac1_q,
    input  logic [127:0]                 jac2_q,
    output logic [31:0]                  cmb_st_data,
    output logic                         cmb_st_valid,
    output logic [64*(MEM_DEPTH+1)-1:0] coef_active,
    output logic                         coef_active_enable,
    output logic                         trigger,
    output logic [8:0]                   loop_delay,
    output logic [15:0]                  pa_gain,
    output logic [15:0]                  damping,
    output logic                         fb_reset,
    output logic                         csr_rd_en,
    output logic [2:0]                   csr_rd_mem,
    output logic [7:0]                   csr_rd_row
);

  localparam int COEFFICIENTS = 2 * (MEM_DEPTH + 1);
  localparam logic [31:0] IDENTITY = 32'h4B44_0000 | (32'(MEM_DEPTH) << 8) | 32'(DIST_WIDTH);
  localparam int MEMORIES = 7;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_TRIGGER = 4'd3;
  localparam logic [3:0] OPCODE_SWAP = 4'd4;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_LOOP_DELAY = 16'h0003;
  localparam logic [15:0] ADDRESS_PA_GAIN = 16'h0004;
  localparam logic [15:0] ADDRESS_DAMPING = 16'h0005;
  localparam logic [15:0] ADDRESS_ITERATION = 16'h0006;

  // COMMAND FIELDS
  logic [3:0]  opcode;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [2:0]  sram_memory;
  logic [7:0]  sram_row;
  logic [1:0]  sram_slice;
  logic [3:0]  coefficient_slot;

  assign opcode = cfg_word[63:60];
  assign address = cfg_word[47:32];
  assign write_data = cfg_word[31:0];
  assign sram_memory = address[14:12];
  assign sram_row = address[9:2];
  assign sram_slice = address[1:0];
  assign coefficient_slot = address[3:0];

  // ADDRESS DECODE
  logic hit_id;
  logic hit_control;
  logic hit_status;
  logic hit_loop_delay;
  logic hit_pa_gain;
  logic hit_damping;
  logic hit_iteration;
  logic hit_shadow;
  logic hit_active;
  logic hit_sram;
  logic mapped;
  logic writable;
  logic guarded;

  assign hit_id = address == ADDRESS_ID;
  assign hit_control = address == ADDRESS_CONTROL;
  assign hit_status = address == ADDRESS_STATUS;
  assign hit_loop_delay = address == ADDRESS_LOOP_DELAY;
  assign hit_pa_gain = address == ADDRESS_PA_GAIN;
  assign hit_damping = address == ADDRESS_DAMPING;
  assign hit_iteration = address == ADDRESS_ITERATION;
  assign hit_shadow = (address[15:4] == 12'h001) & (coefficient_slot < 4'(COEFFICIENTS));
  assign hit_active = (address[15:4] == 12'h002) & (coefficient_slot < 4'(COEFFICIENTS));
  assign hit_sram = address[15] & (sram_memory != 3'd7) & (address[11:10] == 2'b00)
      & (sram_memory[2] | ~sram_slice[1]);

  assign mapped = hit_id | hit_control | hit_status | hit_loop_delay | hit_pa_gain | hit_damping
      | hit_iteration | hit_shadow | hit_active | hit_sram;
  assign writable = hit_control | hit_status | hit_loop_delay | hit_pa_gain | hit_damping | hit_shadow;
  assign guarded = hit_loop_delay | hit_pa_gain | hit_damping | hit_shadow;

  // A PA_GAIN below 0x1000 (0.25) has a reciprocal beyond the 18 bits of R, so
  // its WRITE is malformed.
  logic gain_below_range;

  assign gain_below_range = hit_pa_gain & (write_data[15:12] == 4'd0);

  // COMMAND OUTCOME
  logic running;
  logic busy_now;
  logic is_write;
  logic is_read;
  logic is_trigger;
  logic is_swap;
  logic write_accepted;
  logic trigger_accepted;
  logic swap_accepted;
  logic sram_read_accepted;
  logic refused_now;
  logic bad_now;

  assign busy_now = busy | running;
  assign is_write = cfg_valid & (opcode == OPCODE_WRITE);
  assign is_read = cfg_valid & (opcode == OPCODE_READ);
  assign is_trigger = cfg_valid & (opcode == OPCODE_TRIGGER);
  assign is_swap = cfg_valid & (opcode == OPCODE_SWAP);

  assign write_accepted = is_write & writable & ~gain_below_range & ~(guarded & busy_now);
  assign trigger_accepted = is_trigger & ~busy_now;
  assign swap_accepted = is_swap & ~busy_now;
  assign sram_read_accepted = is_read & hit_sram & ~busy_now;

  assign refused_now = busy_now & ((is_write & guarded & ~gain_below_range) | is_trigger | is_swap | (is_read & hit_sram));
  assign bad_now = (cfg_valid & ~is_write & ~is_read & ~is_trigger & ~is_swap)
      | ((is_write | is_read) & ~mapped) | (is_write & mapped & ~writable) | (is_write & gain_below_range);

  // GATE ENABLES
  // The gated registers below load only in reset, on a configuration word or
  // on a coefficient write of the adaptation, and keep their own load
  // conditions. The gates open on every configuration word, with no decode of
  // the word, because a gate's clock arrives ahead of the clock of the input
  // register that launches its enable.
  logic command_enable;
  logic shadow_enable;

  assign command_enable = ~rst_n | cfg_valid;
  assign shadow_enable = command_enable | coef_we;

  // CONFIGURATION REGISTERS
  logic control_clk;
  logic setting_clk;

  dpd_clock_gate u_control_gate (
      .clk        (clk),
      .enable     (command_enable),
      .test_enable(scan_en),
      .gclk       (control_clk)
  );

  dpd_clock_gate u_setting_gate (
      .clk        (clk),
      .enable     (command_enable),
      .test_enable(scan_en),
      .gclk       (setting_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      fb_reset   <= 1'b0;
      loop_delay <= '0;
    end else if (write_accepted) begin
      if (hit_control) begin
        fb_reset <= write_data[0];
      end
      if (hit_loop_delay) begin
        loop_delay <= write_data[8:0];
      end
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      pa_gain <= 16'h4000;
      damping <= 16'h0100;
    end else if (write_accepted) begin
      if (hit_pa_gain) begin
        pa_gain <= write_data[15:0];
      end
      if (hit_damping) begin
        damping <= write_data[15:0];
      end
    end
  end

  // COEFFICIENT BANKS
  // The two banks are kept as an active and a shadow register, and a swap
  // exchanges their contents, so coef_active needs no multiplexer.
  logic [COEFFICIENTS-1:0][31:0] shadow_bank;
  logic [COEFFICIENTS-1:0][31:0] active_bank;
  logic                          active_bank_index;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      active_bank_index <= 1'b0;
    end else if (swap_accepted) begin
      active_bank_index <= ~active_bank_index;
    end
  end

  for (genvar k = 0; k < COEFFICIENTS; k++) begin : g_bank
    logic shadow_clk;
    logic active_clk;

    dpd_clock_gate u_shadow_gate (
        .clk        (clk),
        .enable     (shadow_enable),
        .test_enable(scan_en),
        .gclk       (shadow_clk)
    );

    dpd_clock_gate u_active_gate (
        .clk        (clk),
        .enable     (command_enable),
        .test_enable(scan_en),
        .gclk       (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        shadow_bank[k] <= '0;
      end else if (swap_accepted) begin
        shadow_bank[k] <= active_bank[k];
      end else if (coef_we && (coef_index == 3'(k))) begin
        shadow_bank[k] <= coef_data;
      end else if (write_accepted && hit_shadow && (coefficient_slot == 4'(k))) begin
        shadow_bank[k] <= write_data;
      end
    end

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_bank[k] <= '0;
      end else if (swap_accepted) begin
        active_bank[k] <= shadow_bank[k];
      end
    end
  end

  assign coef_active_enable = command_enable;

  always_comb begin
    for (int k = 0; k < COEFFICIENTS; k++) begin
      coef_active[32*k+:32] = active_bank[k];
    end
  end

  // ITERATION CONTROL
  logic        ready;
  logic        failed;
  logic [2:0]  failure_cause;
  logic [3:0]  fill_at_trigger;
  logic [15:0] iteration_count;
  logic [15:0] last_write_count;
  logic [15:0] iteration_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger <= 1'b0;
    end else begin
      trigger <= trigger_accepted;
    end
  end

  // The count starts at 2 because the trigger word was on the pins two
  // cycles before the first counted cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running          <= 1'b0;
      ready            <= 1'b0;
      failed           <= 1'b0;
      failure_cause    <= '0;
      fill_at_trigger  <= '0;
      iteration_count  <= '0;
      last_write_count <= '0;
      iteration_cycles <= '0;
    end else if (trigger_accepted) begin
      running          <= 1'b1;
      ready            <= 1'b0;
      failed           <= 1'b0;
      failure_cause    <= '0;
      fill_at_trigger  <= fb_fill;
      iteration_count  <= 16'd2;
      last_write_count <= '0;
    end else begin
      if (running) begin
        iteration_count <= iteration_count + 16'd1;
      end
      if (running && coef_we) begin
        last_write_count <= iteration_count;
      end
      if (running && iter_done) begin
        running          <= 1'b0;
        ready            <= 1'b1;
        iteration_cycles <= coef_we ? iteration_count : last_write_count;
      end else if (running && iter_failed) begin
        running          <= 1'b0;
        failed           <= 1'b1;
        failure_cause    <= fail_cause;
        iteration_cycles <= iteration_count;
      end
      if (swap_accepted) begin
        ready <= 1'b0;
      end
    end
  end

  // STATUS
  logic [4:0]  sticky;
  logic [4:0]  sticky_set;
  logic [4:0]  sticky_clear;
  logic [31:0] status_word;

  assign sticky_set = {bad_now, refused_now, fb_underflow, fb_overflow, fb_slip};
  assign sticky_clear = (write_accepted & hit_status) ? write_data[12:8] : 5'b0;

  // An event in the same cycle as its clear wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  assign status_word = {
    4'b0,
    fill_at_trigger,
    5'b0,
    failure_cause,
    3'b0,
    sticky,
    3'b0,
    link_up,
    active_bank_index,
    failed,
    ready,
    busy_now
  };

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (hit_id) begin
      register_value = IDENTITY;
    end
    if (hit_control) begin
      register_value = {31'b0, fb_reset};
    end
    if (hit_status) begin
      register_value = status_word;
    end
    if (hit_loop_delay) begin
      register_value = {23'b0, loop_delay};
    end
    if (hit_pa_gain) begin
      register_value = {16'b0, pa_gain};
    end
    if (hit_damping) begin
      register_value = {16'b0, damping};
    end
    if (hit_iteration) begin
      register_value = {16'b0, iteration_cycles};
    end
    for (int k = 0; k < COEFFICIENTS; k++) begin
      if (hit_shadow && (coefficient_slot == 4'(k))) begin
        register_value = shadow_bank[k];
      end
      if (hit_active && (coefficient_slot == 4'(k))) begin
        register_value = active_bank[k];
      end
    end
  end

  // SRAM READBACK REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_rd_en <= 1'b0;
    end else begin
      csr_rd_en <= sram_read_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read_accepted) begin
      csr_rd_mem <= sram_memory;
      csr_rd_row <= sram_row;
    end
  end

  // RESPONSE PIPELINE
  // Stage 1 holds the register value as it stood when the READ was taken.
  // SRAM data arrive in the cycle after stage 3 and are kept per memory,
  // so that the wide selection happens only in stage 5.
  logic        response_valid[6];
  logic        response_sram[4];
  logic [2:0]  response_memory[4];
  logic [1:0]  response_slice[3];
  logic [31:0] response_data[6];
  logic [31:0] slice_word[MEMORIES];
  logic [31:0] memory_slice[MEMORIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 6; stage++) begin
        response_valid[stage] <= 1'b0;
      end
    end else begin
      response_valid[0] <= is_read;
      for (int stage = 1; stage < 6; stage++) begin
        response_valid[stage] <= response_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    response_sram[0]   <= sram_read_accepted;
    response_memory[0] <= sram_memory;
    response_slice[0]  <= sram_slice;
    response_data[0]   <= register_value;
    for (int stage = 1; stage < 4; stage++) begin
      response_sram[stage]   <= response_sram[stage-1];
      response_memory[stage] <= response_memory[stage-1];
      response_data[stage]   <= response_data[stage-1];
    end
    for (int stage = 1; stage < 3; stage++) begin
      response_slice[stage] <= response_slice[stage-1];
    end
  end

  assign memory_slice[0] = response_slice[2][0] ? cap_in0_q[63:32] : cap_in0_q[31:0];
  assign memory_slice[1] = response_slice[2][0] ? cap_in1_q[63:32] : cap_in1_q[31:0];
  assign memory_slice[2] = response_slice[2][0] ? cap_fb0_q[63:32] : cap_fb0_q[31:0];
  assign memory_slice[3] = response_slice[2][0] ? cap_fb1_q[63:32] : cap_fb1_q[31:0];
  assign memory_slice[4] = jac0_q[32*response_slice[2]+:32];
  assign memory_slice[5] = jac1_q[32*response_slice[2]+:32];
  assign memory_slice[6] = jac2_q[32*response_slice[2]+:32];

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (response_valid[2] && response_sram[2] && (response_memory[2] == 3'(memory))) begin
        slice_word[memory] <= memory_slice[memory];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_sram[3]) begin
      response_data[4] <= slice_word[response_memory[3]];
    end else begin
      response_data[4] <= response_data[3];
    end
    response_data[5] <= response_data[4];
  end

  // STATUS STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmb_st_valid <= 1'b0;
      cmb_st_data  <= '0;
    end else begin
      cmb_st_valid <= response_valid[5];
      cmb_st_data  <= response_valid[5] ? response_data[5] : 32'b0;
    end
  end

endmodule
