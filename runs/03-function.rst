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

Answer to the survivors
-----------------------

Each of the three was worked through the RTL and found to change no output
under any input, so no test can catch it. A proof for each is in
tests/mutants/ (``make mutant-proofs``, SymbiYosys with abc pdr, from a start
of zeros like the sign-off check's own proofs). Sign-off's mutant check keeps
them as survivors because its own proof does not finish in its time limit.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why nothing changes
     - Proof
   * - 9, count bit 1 of the imaginary error former
     - The counter only times that former's own ready, which nothing reads.
       With bit 1 inverted it runs 2, 1, 0, 3, 6, 5, 4, 7 and still reaches 7
       on the eighth cycle.
     - survivor9.sby, the module against the mutated copy, PASS. The same
       miter with bit 0 inverted fails.
   * - 91, read-address registers loaded every cycle
     - The capture unit uses the addresses only while adapt_rd_en is high, and
       the adaptation unit only when its operand file loads. At both moments
       the read window has not moved since the read was issued.
     - survivor91.sby, the mutant's registers equal the real ones whenever
       they are read, PASS. A control that loads one position late fails at
       step 3.
   * - 94, the block-floating-point shift rewritten at every position 0
     - Every reader of the shift comes after the last diagonal has entered the
       OR that forms it, so the extra writes store the same value.
     - survivor94.sby, PASS in about three minutes. A control that counts the
       OR captures as readers fails at step 54.

The proofs treat the clock gate as open, which holds because every register
of the unit is behind that one gate. The list of readers of each register
comes from reading the RTL. A rerun of the bench on the sign-off tool's
mutated netlists gave no differing cycle at the pins for any of the three.
