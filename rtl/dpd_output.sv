// Output stage: the DAC lane registers and the four forwarded lane clocks.
module dpd_output (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic [63:0] z,
    output logic [15:0] dac0_data,
    output logic [15:0] dac1_data,
    output logic [15:0] dac2_data,
    output logic [15:0] dac3_data,
    output logic [3:0]  dac_lclk
);

  logic [63:0] lane_q;

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    lane_q <= z;
  end

  assign dac0_data = lane_q[15:0];
  assign dac1_data = lane_q[31:16];
  assign dac2_data = lane_q[47:32];
  assign dac3_data = lane_q[63:48];

  // LANE CLOCKS
  dpd_lane_clock u_lane_clock0 (
      .clk     (clk),
      .hold_low(scan_mode),
      .lclk    (dac_lclk[0])
  );

  dpd_lane_clock u_lane_clock1 (
      .clk     (clk),
      .hold_low(scan_mode),
      .lclk    (dac_lclk[1])
  );

  dpd_lane_clock u_lane_clock2 (
      .clk     (clk),
      .hold_low(scan_mode),
      .lclk    (dac_lclk[2])
  );

  dpd_lane_clock u_lane_clock3 (
      .clk     (clk),
      .hold_low(scan_mode),
      .lclk    (dac_lclk[3])
  );

endmodule
