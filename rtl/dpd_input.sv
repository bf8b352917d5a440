// Input register at the combiner pins, splitting sample pairs from configuration words.
module dpd_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] cmb_in_data,
    input  logic        cmb_in_valid,
    input  logic        cmb_in_flag,
    output logic [63:0] x_pair,
    output logic        cfg_valid,
    output logic [63:0] cfg_word
);

  logic [63:0] data_q;
  logic        valid_q;
  logic        flag_q;
  logic        sample;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    data_q <= cmb_in_data;
  end

  // The raw pin reset acts here, so the first cycle after reset already accepts a word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      flag_q  <= 1'b0;
    end else begin
      valid_q <= cmb_in_valid;
      flag_q  <= cmb_in_flag;
    end
  end

  // SPLIT
  assign sample = valid_q & ~flag_q;
  assign x_pair = data_q & {64{sample}};
  assign cfg_valid = valid_q & flag_q;
  assign cfg_word = data_q;

endmodule
