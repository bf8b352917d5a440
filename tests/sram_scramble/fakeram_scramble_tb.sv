`timescale 1ns/1ps

module fakeram_scramble_tb;

  logic        clk = 1'b0;
  logic        open_gate = 1'b0;
  logic        enable_latch = 1'b0;
  logic        gated_clk;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wd = '0;
  wire  [63:0] rd_out;
  int          errors = 0;

  always #0.5 clk = ~clk;

  // ICG behaviour: the enable is latched while clk is low.
  always @(clk or ce or open_gate) begin
    if (!clk) begin
      enable_latch = ce | open_gate;
    end
  end

  assign gated_clk = clk & enable_latch;

  fakeram_256x64 dut (
      .rd_out (rd_out),
      .addr_in(addr),
      .we_in  (we),
      .wd_in  (wd),
      .clk    (gated_clk),
      .ce_in  (ce)
  );

  task automatic expect_word(input string what, input logic [63:0] expected);
    if (rd_out !== expected) begin
      errors++;
      $display("ERROR at %0t: %s, rd_out 0x%016x, expected 0x%016x", $time, what, rd_out, expected);
    end
  endtask

  // One access in the cycle after the next falling edge, then idle.
  task automatic access(input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wd = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  localparam logic [63:0] FIRST = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] SECOND = 64'hFEDC_BA98_7654_3210;
  localparam logic [63:0] THIRD = 64'h0F0F_1234_F0F0_5678;

  initial begin
    access(1'b1, 8'd1, FIRST);
    access(1'b1, 8'd2, 64'hFFFF_0000_FFFF_0000);
    access(1'b1, 8'd2, SECOND);
    repeat (3) @(negedge clk);

    // a single read: valid up to the next rising edge, inverted at the falling edge after it
    access(1'b0, 8'd1, '0);
    #0.4;
    expect_word("single read, just before the edge that takes it", FIRST);
    #0.2;
    expect_word("single read, just after the edge that takes it", FIRST);
    #0.5;
    expect_word("single read, after the next falling edge", ~FIRST);
    repeat (4) @(negedge clk);
    expect_word("single read, four cycles on", ~FIRST);

    // back-to-back reads: the second access cancels the first scramble
    @(negedge clk);
    ce = 1'b1;
    addr = 8'd1;
    @(negedge clk);
    addr = 8'd2;
    #0.1;
    expect_word("first of two reads", FIRST);
    @(negedge clk);
    ce = 1'b0;
    #0.6;
    expect_word("second of two reads, a write replaces the word", SECOND);
    #0.5;
    expect_word("second of two reads, after the next falling edge", ~SECOND);

    // a write access: read data are the old word, scrambled the same way
    access(1'b1, 8'd1, THIRD);
    #0.1;
    expect_word("write, the old word", FIRST);
    #1.0;
    expect_word("write, after the next falling edge", ~FIRST);
    access(1'b0, 8'd1, '0);
    #0.1;
    expect_word("read after the write", THIRD);

    // An edge with ce low leaves rd_out unknown, as in the kit's model. Verilator makes
    // that a random word, which is then neither the word nor its inverse.
    @(negedge clk);
    open_gate = 1'b1;
    @(negedge clk);
    open_gate = 1'b0;
    if (rd_out === THIRD || rd_out === ~THIRD) begin
      errors++;
      $display("ERROR at %0t: rd_out 0x%016x after an edge with ce low, expected unknown", $time, rd_out);
    end

    if (errors == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
