`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 200;
  localparam int MOST_REPORTS = 20;
  localparam int LATENCY = 13;   // from the first reset edge to zero on the DAC lanes

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] cmb_in_data = '0;
  logic        cmb_in_valid = 1'b0;
  logic        cmb_in_flag = 1'b0;
  logic [31:0] cmb_st_data;
  logic        cmb_st_valid;
  logic [15:0] dac0_data;
  logic [15:0] dac1_data;
  logic [15:0] dac2_data;
  logic [15:0] dac3_data;
  logic [3:0]  dac_lclk;
  logic        fb_clk = 1'b0;
  logic [55:0] fb_data = '0;
  logic        fb_valid = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kawarau_dpd dut (.*);

  // CLOCKS
  int fb_start_ns;
  bit checking;
  int unknown_count;
  int sample_count;
  int core_edges;
  int first_reset_edge;
  int lane_samples;
  int storage_samples;
  bit feedback_reset_seen;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n === 1'b0 && first_reset_edge == 0) begin
      first_reset_edge = core_edges;
    end
  end

  always #5 scan_clk = ~scan_clk;

  // The feedback clock runs 300 ps behind core_clk, from fb_start_ns on.
  initial begin
    if (!$value$plusargs("fb_start_ns=%d", fb_start_ns)) begin
      fb_start_ns = 0;
    end
    #(fb_start_ns + 0.3);
    forever #0.5 fb_clk = ~fb_clk;
  end

  // CHECKS
  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= MOST_REPORTS) begin
        $display("UNKNOWN %s = %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // For registers wider than 64 bits, reported by their count of unknown bits
  task automatic expect_known_wide(input string name, input logic [1023:0] value);
    int unknown_bits;
    if ($isunknown(value)) begin
      unknown_bits = 0;
      for (int i = 0; i < 1024; i++) begin
        if ($isunknown(value[i])) begin
          unknown_bits++;
        end
      end
      unknown_count++;
      if (unknown_count <= MOST_REPORTS) begin
        $display("UNKNOWN %s, %0d bits, at %0.3f ns", name, unknown_bits, $realtime);
      end
    end
  endtask

  task automatic check_sample();
    sample_count++;
    expect_known("cmb_st_valid", 64'(cmb_st_valid));
    expect_known("dac_lclk", 64'(dac_lclk));
    expect_known("scan_out", 64'(scan_out));
    if (cmb_st_valid === 1'b0 && cmb_st_data !== '0) begin
      unknown_count++;
      if (unknown_count <= MOST_REPORTS) begin
        $display("UNKNOWN cmb_st_data = %h while cmb_st_valid is low at %0.3f ns", cmb_st_data, $realtime);
      end
    end

    // Specified control state, read through the hierarchy
    expect_known("status word", 64'(dut.u_csr.status_word));
    expect_known("busy", 64'(dut.busy));
    expect_known("ready", 64'(dut.u_csr.ready));
    expect_known("link state", 64'(dut.u_fb_rx.state));
    expect_known("feedback reset request", 64'(dut.u_fb_rx.request));

    // SRAM enables
    expect_known("SRAM enables", 64'({dut.cap_in0_ce, dut.cap_in1_ce, dut.cap_fb0_ce, dut.cap_fb1_ce,
                                       dut.jac0_ce, dut.jac1_ce, dut.jac2_ce}));
    expect_known("SRAM write enables", 64'({dut.cap_in0_we, dut.cap_in1_we, dut.cap_fb0_we, dut.cap_fb1_we,
                                             dut.jac0_we, dut.jac1_we, dut.jac2_we}));

    // Gated configuration registers and coefficient banks
    expect_known("fb_reset", 64'(dut.u_csr.fb_reset));
    expect_known("loop_delay", 64'(dut.u_csr.loop_delay));
    expect_known("active_bank_index", 64'(dut.u_csr.active_bank_index));
    expect_known("pa_gain", 64'(dut.u_csr.pa_gain));
    expect_known("damping", 64'(dut.u_csr.damping));
    expect_known_wide("shadow_bank", 1024'(dut.u_csr.shadow_bank));
    expect_known_wide("active_bank", 1024'(dut.u_csr.active_bank));

    // Gated weight registers of the fabric
    expect_known_wide("weight_real_q", 1024'(dut.u_fabric.weight_real_q));
    expect_known_wide("weight_imaginary_q", 1024'(dut.u_fabric.weight_imaginary_q));

    // The datapath has no reset. The lanes carry zero pairs from 13 cycles after the first reset edge.
    if (core_edges >= first_reset_edge + LATENCY - 1) begin
      lane_samples++;
      expect_known("DAC lanes", {dac3_data, dac2_data, dac1_data, dac0_data});
    end

    // The FIFO words have no reset and may be unknown until written. Every word takes the
    // pins during the feedback reset, so all of them are known from the end of that reset.
    if (dut.u_fb_rx.feedback_in_reset === 1'b1) begin
      feedback_reset_seen = 1'b1;
    end
    if (feedback_reset_seen && dut.u_fb_rx.feedback_in_reset === 1'b0) begin
      storage_samples++;
      expect_known_wide("feedback FIFO storage", 1024'(dut.u_fb_rx.storage));
    end
  endtask

  // Samples fall a quarter period after each clock edge, away from every edge.
  always @(core_clk) begin
    if (checking) begin
      #0.25;
      check_sample();
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    checking = 1'b1;

    repeat (fb_start_ns + SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // Once fb_clk runs, the feedback domain must be reset and the link come up.
    expect_known("feedback write pointer", 64'(dut.u_fb_rx.write_gray));
    expect_known_wide("feedback FIFO storage", 1024'(dut.u_fb_rx.storage));
    if (dut.link_up !== 1'b1) begin
      unknown_count++;
      $display("UNKNOWN link_up = %b at the end, the link did not come up", dut.link_up);
    end

    $display("FIGURE fb_start_ns %0d", fb_start_ns);
    $display("FIGURE samples %0d", sample_count);
    $display("FIGURE lane_samples %0d", lane_samples);
    $display("FIGURE storage_samples %0d", storage_samples);
    $display("FIGURE unknown_samples %0d", unknown_count);
    if (unknown_count == 0 && sample_count > 0 && lane_samples > 0 && storage_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
