// Static clock multiplexer: select = 1 passes clk1, select = 0 passes clk0.
module dpd_clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

  logic select_n;

  // ASAP7 has no clock multiplexer cell, so one AO22 passes the selected
  // clock, which is sound because the select only changes between modes,
  // never while either clock is in use.
  INVx2_ASAP7_75t_L u_select_inverter (
      .A(select),
      .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
      .A1(clk0),
      .A2(select_n),
      .B1(clk1),
      .B2(select),
      .Y (clk_out)
  );

endmodule
