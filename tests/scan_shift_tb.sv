`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_CYCLES = 256;
  localparam int MOST_CYCLES = 1 << 16;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] cmb_in_data = '0;
  logic        cmb_in_valid = 1'b0;
  logic        cmb_in_flag = 1'b0;
  wire  [31:0] cmb_st_data;
  wire         cmb_st_valid;
  wire  [15:0] dac0_data;
  wire  [15:0] dac1_data;
  wire  [15:0] dac2_data;
  wire  [15:0] dac3_data;
  wire  [3:0]  dac_lclk;
  logic        fb_clk = 1'b0;
  logic [55:0] fb_data = '0;
  logic        fb_valid = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  kawarau_dpd dut (.*);

  // SHIFT
  // Both functional clocks stay low, so every register takes scan_clk through the
  // clock multiplexers. Random bits are shifted in, and each chain's length is the
  // delay at which scan_out repeats scan_in. The registers start unknown, so a
  // chain's output turns known when the first bit has passed through it, and the
  // shift stops once every chain has then been compared for CHECKED_CYCLES.
  int most_length;
  int cycles;
  int seed;
  int first_known[CHAINS];
  int lane_clock_highs;
  logic [CHAINS-1:0] sent[MOST_CYCLES];
  logic [CHAINS-1:0] seen[MOST_CYCLES];

  always #5 scan_clk = ~scan_clk;

  // The level on scan_in before the first shift reaches scan_out one cycle ahead of
  // the first random bit.
  function automatic bit all_compared(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0 || cycle < first_known[chain] + 1 + CHECKED_CYCLES) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("most_length=%d", most_length)) begin
      most_length = 2048;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (most_length + CHECKED_CYCLES > MOST_CYCLES) begin
      $display("SCAN FAIL: most_length %0d is beyond the bench", most_length);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
    end

    cycles = 0;
    while (cycles < most_length + CHECKED_CYCLES && !all_compared(cycles)) begin
      @(posedge scan_clk);
      #1;
      scan_in = CHAINS'($random(seed));
      sent[cycles] = scan_in;
      @(negedge scan_clk);
      seen[cycles] = scan_out;
      if (dac_lclk !== '0) begin
        lane_clock_highs++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycles;
        end
      end
      cycles++;
    end
    $display("FIGURE shift_cycles %0d", cycles);

    check_chains();
    $finish;
  end

  // CHAIN LENGTHS
  // Every stage is an SDFH with only QN, so a chain of odd length inverts.
  task automatic check_chains();
    int failures;
    int total;
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay + CHECKED_CYCLES <= cycles && length == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle-delay][chain] ^ delay[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          length = delay;
        end
      end
      if (length == 0) begin
        failures++;
        $display("CHAIN %0d: no length up to %0d repeats scan_in, scan_out was %b %b %b at the end", chain,
                 cycles - CHECKED_CYCLES, seen[cycles-3][chain], seen[cycles-2][chain], seen[cycles-1][chain]);
      end else begin
        $display("CHAIN %0d length %0d", chain, length);
        total += length;
      end
    end
    $display("FIGURE scan_flops_in_chains %0d", total);

    // Shift mode holds the lane clocks low
    if (lane_clock_highs > 0) begin
      failures++;
      $display("LANE CLOCKS not low in %0d shift cycles", lane_clock_highs);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
  endtask

endmodule
