// Forwarded lane clock: inverted clk, held low by hold_low, delayed like the lane registers.
module dpd_lane_clock (
    input  logic clk,
    input  logic hold_low,
    output logic lclk
);

  logic delayed_clock;

  // The delay cell stands for the lane register's clock-to-output, so the
  // falling edge of lclk leaves the block with the data edges. At SS it
  // adds about 40 ps in front of the NOR2.
  HB2xp67_ASAP7_75t_L u_delay (
      .A(clk),
      .Y(delayed_clock)
  );

  NOR2x1_ASAP7_75t_L u_forward (
      .A(delayed_clock),
      .B(hold_low),
      .Y(lclk)
  );

endmodule
