Function checks on the first complete RTL
=========================================

``signoff run signoff/kawarau_dpd.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit d2193d8 took 7 minutes 51
seconds.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - pass, eight runs, 172 s with the Verilator build
   * - coverage
     - pass, 99.45% of lines and 97.2% of branches (the bench's own count)
   * - mutants
     - pass, 29 of 30 over all modules and 18 of 20 in control logic

Figures printed by the bench: ``bench_samples_per_cycle=2``,
``bench_latency_cycles=13``, ``bench_iteration_cycles=8020`` (trigger to the
last shadow-bank write, loop delay 101).

Three mutants survived, all in the adaptation unit::

    survivor 9 (all): rtl/dpd_adapt_error.sv:53: u_adapt.u_error_imaginary.count[1] inverted
    survivor 91 (control): rtl/dpd_adapt.sv:518: ... stuck at 1 ... in the logic of u_adapt.adapt_rd_cycle
    survivor 94 (control): rtl/dpd_adapt.sv:271: 'state == STATE_RUN && rotation == ROTATION_PREP_MAX' stuck at 1

The bars pass with them, but each survivor is to be answered by a better test.
