[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top single94 -G MEM_DEPTH=1 dpd_adapt_align.sv dpd_adapt_divider.sv dpd_adapt_error.sv dpd_adapt_booth.sv dpd_adapt_multiplier.sv dpd_adapt_operand.sv dpd_adapt_pivot.sv dpd_adapt_ring.sv dpd_clock_gate.sv clock_gate_open.sv survivor94.sv
prep -top single94
memory_map
opt_clean
setundef -undriven -zero
zinit -all
setundef -zero

[files]
../../rtl/dpd_adapt_align.sv
../../rtl/dpd_adapt_divider.sv
../../rtl/dpd_adapt_error.sv
../../rtl/dpd_adapt_booth.sv
../../rtl/dpd_adapt_multiplier.sv
../../rtl/dpd_adapt_operand.sv
../../rtl/dpd_adapt_pivot.sv
../../rtl/dpd_adapt_ring.sv
../../rtl/dpd_clock_gate.sv
clock_gate_open.sv
survivor94.sv
