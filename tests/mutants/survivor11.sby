[options]
mode prove

[engines]
abc pdr

[script]
read -formal dpd_adapt_error.sv survivor11_mutant.sv survivor11_miter.sv
prep -top miter
async2sync
dffunmap
setundef -undriven -zero
setattr -unset init
zinit -all

[files]
../../rtl/dpd_adapt_error.sv
survivor11_mutant.sv
survivor11_miter.sv
