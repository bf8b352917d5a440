// Accumulator ring of the adaptation MAC: the adder reads only the head and writes the tail.
module dpd_adapt_ring #(
    parameter int SLOTS = 27
) (
    input  logic               clk,
    input  logic               replace_next,
    input  logic signed [39:0] term_real,
    input  logic signed [39:0] term_imaginary,
    output logic signed [39:0] tail_real,
    output logic signed [39:0] tail_imaginary
);

  // Packed, so that synthesis keeps one register vector for each half and its bits keep
  // the names that the RTL gives them; as unpacked arrays, synthesis split them into
  // chunks whose names no longer matched the RTL's entries.
  logic [SLOTS-1:0][39:0] entry_real;
  logic [SLOTS-1:0][39:0] entry_imaginary;

  function automatic logic signed [39:0] saturating_add(input logic signed [39:0] head,
                                                        input logic signed [39:0] addend);
    logic signed [40:0] sum;
    sum = 41'(head) + 41'(addend);
    if (sum[40] != sum[39]) begin
      return sum[40] ? -40'sh80_0000_0000 : 40'sh7F_FFFF_FFFF;
    end
    return sum[39:0];
  endfunction

  // ROTATION
  // A slot that is replaced next cycle is cleared as it moves to the head,
  // so that the adder reads the head register alone.
  always_ff @(posedge clk) begin
    for (int k = 1; k < SLOTS - 1; k++) begin
      entry_real[k]      <= entry_real[k+1];
      entry_imaginary[k] <= entry_imaginary[k+1];
    end
    entry_real[0]            <= replace_next ? '0 : entry_real[1];
    entry_imaginary[0]       <= replace_next ? '0 : entry_imaginary[1];
    entry_real[SLOTS-1]      <= saturating_add(entry_real[0], term_real);
    entry_imaginary[SLOTS-1] <= saturating_add(entry_imaginary[0], term_imaginary);
  end

  assign tail_real      = entry_real[SLOTS-1];
  assign tail_imaginary = entry_imaginary[SLOTS-1];

endmodule
