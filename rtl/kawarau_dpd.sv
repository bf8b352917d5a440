// Kawarau-DPD: two-phase memory-polynomial predistorter with capture and one-step adaptation.
module kawarau_dpd #(
    parameter int MEM_DEPTH  = 1,
    parameter int DIST_WIDTH = 12
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [63:0] cmb_in_data,
    input  logic        cmb_in_valid,
    input  logic        cmb_in_flag,
    output logic [31:0] cmb_st_data,
    output logic        cmb_st_valid,
    output logic [15:0] dac0_data,
    output logic [15:0] dac1_data,
    output logic [15:0] dac2_data,
    output logic [15:0] dac3_data,
    output logic [3:0]  dac_lclk,
    input  logic        fb_clk,
    input  logic [55:0] fb_data,
    input  logic        fb_valid,
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  localparam int COEFFICIENT_BITS = 64 * (MEM_DEPTH + 1);

  // CLOCKS
  logic clk;
  logic feedback_clk;

  dpd_clock_mux u_core_clock_mux (
      .clk0   (core_clk),
      .clk1   (scan_clk),
      .select (scan_mode),
      .clk_out(clk)
  );

  dpd_clock_mux u_fb_clock_mux (
      .clk0   (fb_clk),
      .clk1   (scan_clk),
      .select (scan_mode),
      .clk_out(feedback_clk)
  );

  // RESET REGISTERS
  // The input register takes the pin reset itself. Every other unit gets
  // its own copy one cycle later, which keeps the reset fanout local.
  logic csr_rst_n;
  logic fb_rx_rst_n;
  logic capture_rst_n;
  logic adapt_rst_n;

  always_ff @(posedge clk) begin
    csr_rst_n     <= core_rst_n;
    fb_rx_rst_n   <= core_rst_n;
    capture_rst_n <= core_rst_n;
    adapt_rst_n   <= core_rst_n;
  end

  // SCAN
  // The chains are stitched after synthesis, which rewires scan_out.
  assign scan_out = '0;

  // INPUT STAGE
  logic [63:0] x_pair;
  logic        cfg_valid;
  logic [63:0] cfg_word;

  dpd_input u_input (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .cmb_in_data (cmb_in_data),
      .cmb_in_valid(cmb_in_valid),
      .cmb_in_flag (cmb_in_flag),
      .x_pair      (x_pair),
      .cfg_valid   (cfg_valid),
      .cfg_word    (cfg_word)
  );

  // BASIS GENERATORS
  logic [31:0]             x0_aligned;
  logic [31:0]             x1_aligned;
  logic [2*DIST_WIDTH-1:0] b3_0;
  logic [2*DIST_WIDTH-1:0] b5_0;
  logic [2*DIST_WIDTH-1:0] b3_1;
  logic [2*DIST_WIDTH-1:0] b5_1;
  logic [31:0]             b3_jac0;
  logic [31:0]             b5_jac0;
  logic [31:0]             b3_jac1;
  logic [31:0]             b5_jac1;

  dpd_basis #(
      .DIST_WIDTH(DIST_WIDTH)
  ) u_basis0 (
      .clk   (clk),
      .x     (x_pair[31:0]),
      .x_out (x0_aligned),
      .b3    (b3_0),
      .b5    (b5_0),
      .b3_jac(b3_jac0),
      .b5_jac(b5_jac0)
  );

  dpd_basis #(
      .DIST_WIDTH(DIST_WIDTH)
  ) u_basis1 (
      .clk   (clk),
      .x     (x_pair[63:32]),
      .x_out (x1_aligned),
      .b3    (b3_1),
      .b5    (b5_1),
      .b3_jac(b3_jac1),
      .b5_jac(b5_jac1)
  );

  // PRODUCT FABRIC AND OUTPUT
  logic [COEFFICIENT_BITS-1:0] coef_active;
  logic                        coef_active_enable;
  logic [63:0]                 z;

  dpd_fabric #(
      .MEM_DEPTH (MEM_DEPTH),
      .DIST_WIDTH(DIST_WIDTH)
  ) u_fabric (
      .clk               (clk),
      .scan_en           (scan_en),
      .coef_active_enable(coef_active_enable),
      .x0                (x0_aligned),
      .x1                (x1_aligned),
      .b3_0              (b3_0),
      .b5_0              (b5_0),
      .b3_1              (b3_1),
      .b5_1              (b5_1),
      .coef              (coef_active),
      .z                 (z)
  );

  dpd_output u_output (
      .clk      (clk),
      .scan_mode(scan_mode),
      .z        (z),
      .dac0_data(dac0_data),
      .dac1_data(dac1_data),
      .dac2_data(dac2_data),
      .dac3_data(dac3_data),
      .dac_lclk (dac_lclk)
  );

  // CONFIGURATION AND STATUS
  logic        busy;
  logic        capture_busy;
  logic        adapt_busy;
  logic        link_up;
  logic [3:0]  fb_fill;
  logic        fb_slip;
  logic        fb_overflow;
  logic        fb_underflow;
  logic        iter_done;
  logic        iter_failed;
  logic [2:0]  fail_cause;
  logic        coef_we;
  logic [2:0]  coef_index;
  logic [31:0] coef_data;
  logic        trigger;
  logic [8:0]  loop_delay;
  logic [15:0] pa_gain;
  logic [15:0] damping;
  logic        fb_reset;
  logic        csr_rd_en;
  logic [2:0]  csr_rd_mem;
  logic [7:0]  csr_rd_row;

  logic [63:0]  cap_in0_q;
  logic [63:0]  cap_in1_q;
  logic [63:0]  cap_fb0_q;
  logic [63:0]  cap_fb1_q;
  logic [127:0] jac0_q;
  logic [127:0] jac1_q;
  logic [127:0] jac2_q;

  assign busy = capture_busy | adapt_busy;

  dpd_csr #(
      .MEM_DEPTH (MEM_DEPTH),
      .DIST_WIDTH(DIST_WIDTH)
  ) u_csr (
      .clk               (clk),
      .rst_n             (csr_rst_n),
      .scan_en           (scan_en),
      .cfg_valid         (cfg_valid),
      .cfg_word          (cfg_word),
      .busy              (busy),
      .link_up           (link_up),
      .fb_fill           (fb_fill),
      .fb_slip           (fb_slip),
      .fb_overflow       (fb_overflow),
      .fb_underflow      (fb_underflow),
      .iter_done         (iter_done),
      .iter_failed       (iter_failed),
      .fail_cause        (fail_cause),
      .coef_we           (coef_we),
      .coef_index        (coef_index),
      .coef_data         (coef_data),
      .cap_in0_q         (cap_in0_q),
      .cap_in1_q         (cap_in1_q),
      .cap_fb0_q         (cap_fb0_q),
      .cap_fb1_q         (cap_fb1_q),
      .jac0_q            (jac0_q),
      .jac1_q            (jac1_q),
      .jac2_q            (jac2_q),
      .cmb_st_data       (cmb_st_data),
      .cmb_st_valid      (cmb_st_valid),
      .coef_active       (coef_active),
      .coef_active_enable(coef_active_enable),
      .trigger           (trigger),
      .loop_delay        (loop_delay),
      .pa_gain           (pa_gain),
      .damping           (damping),
      .fb_reset          (fb_reset),
      .csr_rd_en         (csr_rd_en),
      .csr_rd_mem        (csr_rd_mem),
      .csr_rd_row        (csr_rd_row)
  );

  // FEEDBACK RECEIVE
  logic [55:0] fb_word;
  logic        fb_word_valid;
  logic        fb_word_read;

  dpd_fb_rx u_fb_rx (
      .fb_clk       (feedback_clk),
      .fb_data      (fb_data),
      .fb_valid     (fb_valid),
      .clk          (clk),
      .rst_n        (fb_rx_rst_n),
      .scan_en      (scan_en),
      .fb_reset     (fb_reset),
      .fb_word      (fb_word),
      .fb_word_valid(fb_word_valid),
      .fb_word_read (fb_word_read),
      .link_up      (link_up),
      .fill         (fb_fill),
      .slip         (fb_slip),
      .overflow     (fb_overflow),
      .underflow    (fb_underflow)
  );

  // CAPTURE
  logic        adapt_rd_en;
  logic [8:0]  adapt_rd_cycle;
  logic [7:0]  adapt_rd_jac_row;
  logic        capture_done;
  logic        capture_failed;

  logic         cap_in0_ce;
  logic         cap_in0_we;
  logic [7:0]   cap_in0_addr;
  logic [63:0]  cap_in0_wd;
  logic         cap_in1_ce;
  logic         cap_in1_we;
  logic [7:0]   cap_in1_addr;
  logic [63:0]  cap_in1_wd;
  logic         cap_fb0_ce;
  logic         cap_fb0_we;
  logic [7:0]   cap_fb0_addr;
  logic [63:0]  cap_fb0_wd;
  logic         cap_fb1_ce;
  logic         cap_fb1_we;
  logic [7:0]   cap_fb1_addr;
  logic [63:0]  cap_fb1_wd;
  logic         jac0_ce;
  logic         jac0_we;
  logic [7:0]   jac0_addr;
  logic [127:0] jac0_wd;
  logic         jac1_ce;
  logic         jac1_we;
  logic [7:0]   jac1_addr;
  logic [127:0] jac1_wd;
  logic         jac2_ce;
  logic         jac2_we;
  logic [7:0]   jac2_addr;
  logic [127:0] jac2_wd;

  dpd_capture #(
      .MEM_DEPTH(MEM_DEPTH)
  ) u_capture (
      .clk             (clk),
      .rst_n           (capture_rst_n),
      .scan_en         (scan_en),
      .trigger         (trigger),
      .loop_delay      (loop_delay),
      .x0              (x0_aligned),
      .x1              (x1_aligned),
      .b3_jac0         (b3_jac0),
      .b5_jac0         (b5_jac0),
      .b3_jac1         (b3_jac1),
      .b5_jac1         (b5_jac1),
      .fb_word         (fb_word),
      .fb_word_valid   (fb_word_valid),
      .fb_word_read    (fb_word_read),
      .link_up         (link_up),
      .fb_error        (fb_slip | fb_overflow | fb_underflow),
      .fb_reset        (fb_reset),
      .adapt_rd_en     (adapt_rd_en),
      .adapt_rd_cycle  (adapt_rd_cycle),
      .adapt_rd_jac_row(adapt_rd_jac_row),
      .csr_rd_en       (csr_rd_en),
      .csr_rd_mem      (csr_rd_mem),
      .csr_rd_row      (csr_rd_row),
      .cap_in0_ce      (cap_in0_ce),
      .cap_in0_we      (cap_in0_we),
      .cap_in0_addr    (cap_in0_addr),
      .cap_in0_wd      (cap_in0_wd),
      .cap_in1_ce      (cap_in1_ce),
      .cap_in1_we      (cap_in1_we),
      .cap_in1_addr    (cap_in1_addr),
      .cap_in1_wd      (cap_in1_wd),
      .cap_fb0_ce      (cap_fb0_ce),
      .cap_fb0_we      (cap_fb0_we),
      .cap_fb0_addr    (cap_fb0_addr),
      .cap_fb0_wd      (cap_fb0_wd),
      .cap_fb1_ce      (cap_fb1_ce),
      .cap_fb1_we      (cap_fb1_we),
      .cap_fb1_addr    (cap_fb1_addr),
      .cap_fb1_wd      (cap_fb1_wd),
      .jac0_ce         (jac0_ce),
      .jac0_we         (jac0_we),
      .jac0_addr       (jac0_addr),
      .jac0_wd         (jac0_wd),
      .jac1_ce         (jac1_ce),
      .jac1_we         (jac1_we),
      .jac1_addr       (jac1_addr),
      .jac1_wd         (jac1_wd),
      .jac2_ce         (jac2_ce),
      .jac2_we         (jac2_we),
      .jac2_addr       (jac2_addr),
      .jac2_wd         (jac2_wd),
      .capture_busy    (capture_busy),
      .capture_done    (capture_done),
      .capture_failed  (capture_failed)
  );

  // ADAPTATION
  dpd_adapt #(
      .MEM_DEPTH(MEM_DEPTH)
  ) u_adapt (
      .clk             (clk),
      .rst_n           (adapt_rst_n),
      .scan_en         (scan_en),
      .trigger         (trigger),
      .capture_done    (capture_done),
      .capture_failed  (capture_failed),
      .pa_gain         (pa_gain),
      .damping         (damping),
      .coef_active     (coef_active),
      .cap_in0_q       (cap_in0_q),
      .cap_in1_q       (cap_in1_q),
      .cap_fb0_q       (cap_fb0_q),
      .cap_fb1_q       (cap_fb1_q),
      .jac0_q          (jac0_q),
      .jac1_q          (jac1_q),
      .jac2_q          (jac2_q),
      .adapt_rd_en     (adapt_rd_en),
      .adapt_rd_cycle  (adapt_rd_cycle),
      .adapt_rd_jac_row(adapt_rd_jac_row),
      .coef_we         (coef_we),
      .coef_index      (coef_index),
      .coef_data       (coef_data),
      .adapt_busy      (adapt_busy),
      .iter_done       (iter_done),
      .iter_failed     (iter_failed),
      .fail_cause      (fail_cause)
  );

  // MEMORIES
  dpd_sram_256x64 u_cap_in0 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (cap_in0_ce),
      .we     (cap_in0_we),
      .addr   (cap_in0_addr),
      .wd     (cap_in0_wd),
      .q      (cap_in0_q)
  );

  dpd_sram_256x64 u_cap_in1 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (cap_in1_ce),
      .we     (cap_in1_we),
      .addr   (cap_in1_addr),
      .wd     (cap_in1_wd),
      .q      (cap_in1_q)
  );

  dpd_sram_256x64 u_cap_fb0 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (cap_fb0_ce),
      .we     (cap_fb0_we),
      .addr   (cap_fb0_addr),
      .wd     (cap_fb0_wd),
      .q      (cap_fb0_q)
  );

  dpd_sram_256x64 u_cap_fb1 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (cap_fb1_ce),
      .we     (cap_fb1_we),
      .addr   (cap_fb1_addr),
      .wd     (cap_fb1_wd),
      .q      (cap_fb1_q)
  );

  dpd_sram_256x128 u_jac0 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (jac0_ce),
      .we     (jac0_we),
      .addr   (jac0_addr),
      .wd     (jac0_wd),
      .q      (jac0_q)
  );

  dpd_sram_256x128 u_jac1 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (jac1_ce),
      .we     (jac1_we),
      .addr   (jac1_addr),
      .wd     (jac1_wd),
      .q      (jac1_q)
  );

  dpd_sram_256x128 u_jac2 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (jac2_ce),
      .we     (jac2_we),
      .addr   (jac2_addr),
      .wd     (jac2_wd),
      .q      (jac2_q)
  );

endmodule
