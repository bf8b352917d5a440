// Sequential error former of one part: e = satsym16(round(y * (1/G), 14) - x), radix-4 Booth.
module error_mutant (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [13:0] feedback,
    input  logic signed [15:0] sample,
    input  logic        [17:0] reciprocal,
    output logic signed [15:0] error,
    output logic               ready
);

  logic        [13:0] multiplier;
  logic               prior;
  logic signed [20:0] high;
  logic        [13:0] low;
  logic        [2:0]  count_stored;
  logic        [2:0]  count;
  assign count = count_stored ^ 3'b010;
  logic               busy;

  // BOOTH DIGIT
  logic signed [20:0] multiple;
  logic signed [20:0] partial;
  logic signed [20:0] sum;

  assign multiple = 21'(signed'({1'b0, reciprocal}));

  always_comb begin
    case ({multiplier[1:0], prior})
      3'b001, 3'b010: partial = multiple;
      3'b011:         partial = multiple <<< 1;
      3'b100:         partial = -(multiple <<< 1);
      3'b101, 3'b110: partial = -multiple;
      default:        partial = '0;
    endcase
  end

  assign sum = high + partial;

  always_ff @(posedge clk) begin
    if (start) begin
      multiplier <= feedback;
      prior      <= 1'b0;
      high       <= '0;
    end else if (busy && !ready) begin
      multiplier <= {2'b00, multiplier[13:2]};
      prior      <= multiplier[1];
      high       <= sum >>> 2;
      low        <= {sum[1:0], low[13:2]};
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count_stored <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      count_stored <= '0;
    end else if (busy) begin
      count_stored <= count + 3'd1;
      if (ready) begin
        busy <= 1'b0;
      end
    end else begin
      count_stored <= count;
    end
  end

  assign ready = busy && count == 3'd7;

  // ROUND, SUBTRACT AND SATURATE
  logic signed [21:0] difference;

  assign difference = 22'(high) + 22'(low[13]) - 22'(sample);

  always_comb begin
    if (difference > 22'sd32767) begin
      error = 16'sd32767;
    end else if (difference < -22'sd32767) begin
      error = -16'sd32767;
    end else begin
      error = difference[15:0];
    end
  end

endmodule
