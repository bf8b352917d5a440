module single16 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         trigger,
    input  logic         capture_done,
    input  logic         capture_failed,
    input  logic [15:0]  pa_gain,
    input  logic [15:0]  damping,
    input  logic [127:0] coef_active,
    input  logic [63:0]  cap_in0_q,
    input  logic [63:0]  cap_in1_q,
    input  logic [63:0]  cap_fb0_q,
    input  logic [63:0]  cap_fb1_q,
    input  logic [127:0] jac0_q,
    input  logic [127:0] jac1_q,
    input  logic [127:0] jac2_q
);

  // ADAPTATION UNIT
  dpd_adapt #(
      .MEM_DEPTH(1)
  ) u_adapt (
      .clk             (clk),
      .rst_n           (rst_n),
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
      .adapt_rd_en     (),
      .adapt_rd_cycle  (),
      .adapt_rd_jac_row(),
      .coef_we         (),
      .coef_index      (),
      .coef_data       (),
      .adapt_busy      (),
      .iter_done       (),
      .iter_failed     (),
      .fail_cause      ()
  );

  // CAPTURE LENGTH
  // A capture that ends without failure is taken to end 32 cycles or more after
  // its trigger, as dpd_capture takes a whole segment of 512 cycles and dpd_csr
  // refuses a trigger while busy. Sooner, the error formers would read the gain's
  // reciprocal while the divider still works on it.
  logic [5:0] since_trigger;

  always_ff @(posedge clk) begin
    if (trigger) begin
      since_trigger <= '0;
    end else if (since_trigger != 6'd32) begin
      since_trigger <= since_trigger + 6'd1;
    end
  end

  always_comb begin
    if (capture_done && !capture_failed) begin
      assume (since_trigger == 6'd32);
    end
  end

  // READS OF THE QUOTIENT
  // These are the unit's only reads of the quotient. Task divider shows that the
  // mutant's quotient is the same wherever result_valid holds.
  logic error_reads;
  logic operand_reads;
  logic result_valid;

  assign error_reads = u_adapt.u_error_real.busy && !u_adapt.u_error_real.ready
      || u_adapt.u_error_imaginary.busy && !u_adapt.u_error_imaginary.ready;
  assign operand_reads = u_adapt.a_select == u_adapt.SELECT_RECIPROCAL && u_adapt.valid_stage[1];
  assign result_valid = u_adapt.divider_done || u_adapt.u_divider.busy && u_adapt.u_divider.pivot_mode;

  always_comb begin
    assert (!(u_adapt.u_divider.start_gain && u_adapt.u_divider.start_pivot));
    if (error_reads || operand_reads) begin
      assert (result_valid);
    end
  end

endmodule
