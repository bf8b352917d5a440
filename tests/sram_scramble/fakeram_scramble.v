// The kit's fakeram macros with rd_out scrambled once its read cycle is over.
module sram_scramble_core #(
    parameter BITS = 64
) (
    output reg [BITS-1:0] rd_out,
    input      [7:0]      addr_in,
    input                 we_in,
    input      [BITS-1:0] wd_in,
    input                 clk,
    input                 ce_in
);

  reg [BITS-1:0] mem [0:255];
  integer        j;
  integer        edges = 0;
  realtime       edge_time = 0.0;
  reg            scrambled = 1'b0;

  // ACCESS
  // As the kit's model, except that a write replaces the word instead of ORing into it.
  always @(posedge clk) begin
    edges = edges + 1;
    edge_time = $realtime;
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (j = 0; j < 256; j = j + 1) begin
          mem[j] <= 'x;
        end
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in %m", we_in, addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // SCRAMBLE
  // Readers take rd_out at the edge one cycle after the access, so it is inverted at the
  // falling edge after that one unless another edge has come. A gated clock has no edges
  // between accesses, so that time is counted from the access edge as three high phases.
  task automatic scramble(input integer access, input realtime wait_time);
    #(wait_time);
    if (edges == access) begin
      rd_out <= ~rd_out;
      scrambled = 1'b1;
    end
  endtask

  // The first scramble of each instance is reported, so that a run can show it has any.
  always @(posedge scrambled) begin
    $display("SCRAMBLE %m from %0t", $time);
  end

  always @(negedge clk) begin
    if (edges > 0) begin
      fork
        scramble(edges, 2.0 * ($realtime - edge_time));
      join_none
    end
  end

endmodule

module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);

  sram_scramble_core #(
      .BITS(64)
  ) u_core (
      .rd_out (rd_out),
      .addr_in(addr_in),
      .we_in  (we_in),
      .wd_in  (wd_in),
      .clk    (clk),
      .ce_in  (ce_in)
  );

endmodule

module fakeram_256x128 (
    output [127:0] rd_out,
    input  [7:0]   addr_in,
    input          we_in,
    input  [127:0] wd_in,
    input          clk,
    input          ce_in
);

  sram_scramble_core #(
      .BITS(128)
  ) u_core (
      .rd_out (rd_out),
      .addr_in(addr_in),
      .we_in  (we_in),
      .wd_in  (wd_in),
      .clk    (clk),
      .ce_in  (ce_in)
  );

endmodule
