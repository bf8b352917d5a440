// Sequential restoring divider for the reciprocal of the PA gain and of each pivot.
module divider_mutant (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start_gain,
    input  logic        start_pivot,
    input  logic [15:0] gain,
    input  logic [15:0] pivot,
    output logic [17:0] quotient,
    output logic        done
);

  // PA_GAIN 0x1000, the lowest that dpd_csr accepts, is the one gain whose
  // quotient 2^18 does not fit, and it takes the largest code.
  localparam logic [15:0] GAIN_FLOOR = 16'd4096;

  logic [16:0] remainder;
  logic [15:0] divisor;
  logic [17:0] bits;
  logic [4:0]  count;
  logic        busy;
  logic        saturate;
  logic        pivot_mode;

  // STEP
  logic [17:0] trial;

  assign trial = {remainder, 1'b0} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (start_gain || start_pivot) begin
      remainder <= start_gain ? 17'd4096 : 17'd8192;
      divisor   <= start_gain ? gain : pivot;
      bits      <= '0;
    end else if (busy) begin
      if (trial[17]) begin
        remainder <= {remainder[15:0], 1'b0};
        bits      <= {bits[16:0], 1'b0};
      end else begin
        remainder <= trial[16:0];
        bits      <= {bits[16:0], 1'b1};
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      count      <= '0;
      pivot_mode <= 1'b0;
    end else if (start_gain || start_pivot) begin
      busy       <= 1'b1;
      done       <= 1'b0;
      count      <= start_gain ? 5'd18 : 5'd16;
      pivot_mode <= start_pivot;
    end else if (busy) begin
      count <= count - 5'd1;
      if (count == 5'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // MUTANT SATURATE: the reset test inverted for this register alone
  always_ff @(posedge clk) begin
    if (rst_n) begin
      saturate <= 1'b0;
    end else if (start_gain || start_pivot) begin
      saturate <= start_gain && gain == GAIN_FLOOR;
    end
  end

  // RESULT
  always_comb begin
    if (saturate) begin
      quotient = '1;
    end else if (pivot_mode && bits[15]) begin
      quotient = 18'h07FFF;
    end else begin
      quotient = bits;
    end
  end

endmodule
