`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 200;
  localparam int MOST_REPORTS = 20;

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

  always #0.5 core_clk = ~core_clk;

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
    if (dut.link_up !== 1'b1) begin
      unknown_count++;
      $display("UNKNOWN link_up = %b at the end, the link did not come up", dut.link_up);
    end

    $display("FIGURE fb_start_ns %0d", fb_start_ns);
    $display("FIGURE samples %0d", sample_count);
    $display("FIGURE unknown_samples %0d", unknown_count);
    if (unknown_count == 0 && sample_count > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
