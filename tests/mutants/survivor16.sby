[tasks]
divider
reads

[options]
mode prove
reads: multiclock on

[engines]
divider: smtbmc yices
reads: abc pdr

[script]
divider:
read_slang --top miter dpd_adapt_divider.sv survivor16_mutant.sv survivor16_miter.sv
prep -top miter
async2sync
setundef -undriven -zero
zinit -all

reads:
read_slang --top single16 dpd_adapt.sv dpd_adapt_align.sv dpd_adapt_divider.sv dpd_adapt_error.sv dpd_adapt_booth.sv dpd_adapt_multiplier.sv dpd_adapt_operand.sv dpd_adapt_pivot.sv dpd_adapt_ring.sv dpd_clock_gate.sv clock_gate_latch.sv survivor16.sv
prep -top single16
flatten
cutpoint w:u_adapt.product_real w:u_adapt.product_imaginary w:u_adapt.tail_real w:u_adapt.tail_imaginary w:u_adapt.pivot_below w:u_adapt.exponent w:u_adapt.normalised
opt_clean
memory_map
opt_clean
setundef -undriven -zero
zinit -all
setundef -zero

--

[files]
../../rtl/dpd_adapt_divider.sv
survivor16_mutant.sv
survivor16_miter.sv
reads:
../../rtl/dpd_adapt.sv
../../rtl/dpd_adapt_align.sv
../../rtl/dpd_adapt_error.sv
../../rtl/dpd_adapt_booth.sv
../../rtl/dpd_adapt_multiplier.sv
../../rtl/dpd_adapt_operand.sv
../../rtl/dpd_adapt_pivot.sv
../../rtl/dpd_adapt_ring.sv
../../rtl/dpd_clock_gate.sv
clock_gate_latch.sv
survivor16.sv
--
