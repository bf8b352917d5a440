// Capture of one segment into the seven SRAMs, and the port registers of those SRAMs.
module dpd_capture #(
    parameter int MEM_DEPTH = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         trigger,
    input  logic [8:0]   loop_delay,
    input  logic [31:0]  x0,
    input  logic [31:0]  x1,
    input  logic [31:0]  b3_jac0,
    input  logic [31:0]  b5_jac0,
    input  logic [31:0]  b3_jac1,
    input  logic [31:0]  b5_jac1,
    input  logic [55:0]  fb_word,
    input  logic         fb_word_valid,
    input  logic         fb_word_read,
    input  logic         link_up,
    input  logic         fb_error,
    input  logic         fb_reset,
    input  logic         adapt_rd_en,
    input  logic [8:0]   adapt_rd_cycle,
    input  logic [7:0]   adapt_rd_jac_row,
    input  logic         csr_rd_en,
    input  logic [2:0]   csr_rd_mem,
    input  logic [7:0]   csr_rd_row,
    output logic         cap_in0_ce,
    output logic         cap_in0_we,
    output logic [7:0]   cap_in0_addr,
    output logic [63:0]  cap_in0_wd,
    output logic         cap_in1_ce,
    output logic         cap_in1_we,
    output logic [7:0]   cap_in1_addr,
    output logic [63:0]  cap_in1_wd,
    output logic         cap_fb0_ce,
    output logic         cap_fb0_we,
    output logic [7:0]   cap_fb0_addr,
    output logic [63:0]  cap_fb0_wd,
    output logic         cap_fb1_ce,
    output logic         cap_fb1_we,
    output logic [7:0]   cap_fb1_addr,
    output logic [63:0]  cap_fb1_wd,
    output logic         jac0_ce,
    output logic         jac0_we,
    output logic [7:0]   jac0_addr,
    output logic [127:0] jac0_wd,
    output logic         jac1_ce,
    output logic         jac1_we,
    output logic [7:0]   jac1_addr,
    output logic [127:0] jac1_wd,
    output logic         jac2_ce,
    output logic         jac2_we,
    output logic [7:0]   jac2_addr,
    output logic [127:0] jac2_wd,
    output logic         capture_busy,
    output logic         capture_done,
    output logic         capture_failed
);

  localparam int COEFFICIENTS = 2 * (MEM_DEPTH + 1);
  localparam int FIELD_WIDTH = 384 / (4 * COEFFICIENTS);
  localparam int MEMORIES = 7;

  // The first pair of the segment reaches this unit 6 cycles after the
  // trigger pulse: the trigger leaves the CSR one cycle after the input
  // register, and the basis generator adds six.
  localparam int TRIGGER_LEAD = 6;

  // CLOCK GATE
  logic gated_clk;
  logic clock_enable;
  logic ports_active;

  dpd_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gclk       (gated_clk)
  );

  // SEGMENT SEQUENCE
  logic [TRIGGER_LEAD-2:0] lead;
  logic                    segment_start;
  logic                    running;
  logic                    input_active;
  logic [8:0]              input_cycle;
  logic                    feedback_waiting;
  logic [8:0]              feedback_delay;
  logic                    feedback_active;
  logic [8:0]              feedback_cycle;
  logic                    finishing;
  logic                    failure;
  logic                    odd_delay;
  logic [8:0]              word_delay;

  assign segment_start = lead[TRIGGER_LEAD-2];
  assign odd_delay = loop_delay[0];
  assign word_delay = 9'(loop_delay[8:1]) + 9'(loop_delay[0]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || failure) begin
      lead <= '0;
    end else begin
      lead <= {lead[TRIGGER_LEAD-3:0], trigger & link_up};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || failure) begin
      input_active <= 1'b0;
      input_cycle  <= '0;
    end else if (segment_start) begin
      input_active <= 1'b1;
      input_cycle  <= '0;
    end else if (input_active) begin
      input_active <= input_cycle != 9'd511;
      input_cycle  <= input_cycle + 9'd1;
    end
  end

  // Feedback words lag by word_delay
  always_ff @(posedge gated_clk) begin
    if (!rst_n || failure) begin
      feedback_waiting <= 1'b0;
      feedback_delay   <= '0;
      feedback_active  <= 1'b0;
      feedback_cycle   <= '0;
    end else if (segment_start) begin
      feedback_waiting <= word_delay != 9'd0;
      feedback_delay   <= word_delay - 9'd1;
      feedback_active  <= word_delay == 9'd0;
      feedback_cycle   <= '0;
    end else if (feedback_waiting) begin
      feedback_delay <= feedback_delay - 9'd1;
      if (feedback_delay == 9'd0) begin
        feedback_waiting <= 1'b0;
        feedback_active  <= 1'b1;
      end
    end else if (feedback_active) begin
      feedback_active <= feedback_cycle != 9'd511;
      feedback_cycle  <= feedback_cycle + 9'd1;
    end
  end

  // FEEDBACK ALIGNMENT
  logic [27:0] previous_phase1;
  logic        previous_good;
  logic [55:0] aligned_word;
  logic        word_good;

  always_ff @(posedge gated_clk) begin
    previous_phase1 <= fb_word[55:28];
    previous_good   <= fb_word_read & fb_word_valid;
  end

  // An odd delay pairs phase 1 of the previous word with phase 0 of this one.
  assign aligned_word = odd_delay ? {fb_word[27:0], previous_phase1} : fb_word;
  assign word_good = fb_word_read & fb_word_valid & (previous_good | ~odd_delay);

  // FAILURE
  assign failure = (trigger & ~link_up)
      | (running & (~link_up | fb_error | fb_reset | (feedback_active & ~word_good)));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running        <= 1'b0;
      finishing      <= 1'b0;
      capture_busy   <= 1'b0;
      capture_done   <= 1'b0;
      capture_failed <= 1'b0;
    end else begin
      finishing      <= 1'b0;
      capture_done   <= finishing | failure;
      capture_failed <= failure;
      if (failure) begin
        running <= 1'b0;
      end else if (trigger) begin
        running <= 1'b1;
      end else if (feedback_active && (feedback_cycle == 9'd511)) begin
        running   <= 1'b0;
        finishing <= 1'b1;
      end
      if (trigger) begin
        capture_busy <= 1'b1;
      end else if (capture_done) begin
        capture_busy <= 1'b0;
      end
    end
  end

  // WRITE DATA
  logic [63:0]  input_data;
  logic [63:0]  feedback_data;
  logic [383:0] jacobian_row;
  logic         load_current;
  logic         load_previous;

  always_ff @(posedge gated_clk) begin
    if (input_active) begin
      input_data <= {x1, x0};
    end
    if (feedback_active) begin
      feedback_data <= {8'b0, aligned_word};
    end
  end

  // JACOBIAN ROW
  // Each field is loaded straight from one basis output, so the row needs no
  // multiplexer. Taps of the previous cycle are loaded one cycle earlier,
  // in the odd cycle before each even one.
  assign load_current = input_active & ~input_cycle[0];
  assign load_previous = segment_start | (input_active & input_cycle[0]);

  for (genvar phase = 0; phase < 2; phase++) begin : g_phase
    for (genvar order = 0; order < 2; order++) begin : g_order
      for (genvar delay = 0; delay <= MEM_DEPTH; delay++) begin : g_delay
        localparam int FIELD = phase * COEFFICIENTS + order * (MEM_DEPTH + 1) + delay;
        localparam int SOURCE_PHASE = (phase - delay + 2) % 2;
        localparam bit FROM_PREVIOUS = phase < delay;

        logic [31:0] source;
        logic signed [FIELD_WIDTH-1:0] real_part;
        logic signed [FIELD_WIDTH-1:0] imaginary_part;

        if (order == 0) begin : g_third
          assign source = (SOURCE_PHASE == 0) ? b3_jac0 : b3_jac1;
        end else begin : g_fifth
          assign source = (SOURCE_PHASE == 0) ? b5_jac0 : b5_jac1;
        end

        assign real_part = FIELD_WIDTH'($signed(source[15:0]));
        assign imaginary_part = FIELD_WIDTH'($signed(source[31:16]));

        always_ff @(posedge gated_clk) begin
          if (FROM_PREVIOUS ? load_previous : load_current) begin
            jacobian_row[2*FIELD_WIDTH*FIELD+:2*FIELD_WIDTH] <= {imaginary_part, real_part};
          end
        end
      end
    end
  end

  assign cap_in0_wd = input_data;
  assign cap_in1_wd = input_data;
  assign cap_fb0_wd = feedback_data;
  assign cap_fb1_wd = feedback_data;
  assign jac0_wd = jacobian_row[127:0];
  assign jac1_wd = jacobian_row[255:128];
  assign jac2_wd = jacobian_row[383:256];

  // PORT MULTIPLEXER
  // Capture writes, adaptation reads and readback never overlap, because the
  // CSR refuses readback while BUSY and the adaptation reads only after
  // capture_done, so the order below only fixes the structure.
  logic [MEMORIES-1:0] write_request;
  logic [MEMORIES-1:0] adapt_request;
  logic [MEMORIES-1:0] readback_request;
  logic [7:0]          write_address[MEMORIES];
  logic [7:0]          adapt_address[MEMORIES];
  logic [MEMORIES-1:0] enable_q;
  logic [MEMORIES-1:0] write_q;
  logic [7:0]          address_q[MEMORIES];

  assign write_request[0] = input_active & ~input_cycle[8];
  assign write_request[1] = input_active & input_cycle[8];
  assign write_request[2] = feedback_active & ~feedback_cycle[8];
  assign write_request[3] = feedback_active & feedback_cycle[8];
  assign write_request[4] = load_current;
  assign write_request[5] = load_current;
  assign write_request[6] = load_current;

  assign write_address[0] = input_cycle[7:0];
  assign write_address[1] = input_cycle[7:0];
  assign write_address[2] = feedback_cycle[7:0];
  assign write_address[3] = feedback_cycle[7:0];
  assign write_address[4] = input_cycle[8:1];
  assign write_address[5] = write_address[4];
  assign write_address[6] = write_address[4];

  assign adapt_request[0] = adapt_rd_en & ~adapt_rd_cycle[8];
  assign adapt_request[1] = adapt_rd_en & adapt_rd_cycle[8];
  assign adapt_request[2] = adapt_rd_en & ~adapt_rd_cycle[8];
  assign adapt_request[3] = adapt_rd_en & adapt_rd_cycle[8];
  assign adapt_request[4] = adapt_rd_en;
  assign adapt_request[5] = adapt_rd_en;
  assign adapt_request[6] = adapt_rd_en;

  assign adapt_address[0] = adapt_rd_cycle[7:0];
  assign adapt_address[1] = adapt_rd_cycle[7:0];
  assign adapt_address[2] = adapt_rd_cycle[7:0];
  assign adapt_address[3] = adapt_rd_cycle[7:0];
  assign adapt_address[4] = adapt_rd_jac_row;
  assign adapt_address[5] = adapt_rd_jac_row;
  assign adapt_address[6] = adapt_rd_jac_row;

  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      readback_request[memory] = csr_rd_en & (csr_rd_mem == 3'(memory));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q  <= '0;
    end else begin
      enable_q <= write_request | adapt_request | readback_request;
      write_q  <= write_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (write_request[memory]) begin
        address_q[memory] <= write_address[memory];
      end else if (adapt_request[memory]) begin
        address_q[memory] <= adapt_address[memory];
      end else if (readback_request[memory]) begin
        address_q[memory] <= csr_rd_row;
      end
    end
  end

  assign cap_in0_ce = enable_q[0];
  assign cap_in1_ce = enable_q[1];
  assign cap_fb0_ce = enable_q[2];
  assign cap_fb1_ce = enable_q[3];
  assign jac0_ce = enable_q[4];
  assign jac1_ce = enable_q[5];
  assign jac2_ce = enable_q[6];
  assign cap_in0_we = write_q[0];
  assign cap_in1_we = write_q[1];
  assign cap_fb0_we = write_q[2];
  assign cap_fb1_we = write_q[3];
  assign jac0_we = write_q[4];
  assign jac1_we = write_q[5];
  assign jac2_we = write_q[6];
  assign cap_in0_addr = address_q[0];
  assign cap_in1_addr = address_q[1];
  assign cap_fb0_addr = address_q[2];
  assign cap_fb1_addr = address_q[3];
  assign jac0_addr = address_q[4];
  assign jac1_addr = address_q[5];
  assign jac2_addr = address_q[6];

  // GATE ENABLE
  // Reset keeps the clock running, so that every register here sees it.
  assign ports_active = |enable_q;
  assign clock_enable = ~rst_n | trigger | capture_busy | adapt_rd_en | csr_rd_en | ports_active;

endmodule
