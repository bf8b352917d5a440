// 256 x 128 single-port SRAM, the kit's fakeram macro.
module dpd_sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wd,
    output logic [127:0] q
);

  // CLOCK GATE
  // ce is a register in the capture unit, so the macro sees exactly its access
  // edges. Between accesses rd_out holds its last word instead of going unknown,
  // and every reader takes it only in the cycle after the access.
  logic gated_clk;

  dpd_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (ce),
      .test_enable(scan_en),
      .gclk       (gated_clk)
  );

  fakeram_256x128 u_ram (
      .clk    (gated_clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wd),
      .rd_out (q)
  );

endmodule
