Runs
====

One line per run that decided something. WNS and TNS are setup at SS unless
noted; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01-first-synthesis`
     - 3c58a9e
     - synthesis, both depths
     - -
     - -
     - -
     - -
     - -
     - 8,986 cells at depth 1
   * - :doc:`02-placement`
     - 98a62f0
     - detailed placement
     - +31.7 internal, -108.7 lanes (ideal clocks)
     - -5,969 (lanes only)
     - -
     - -
     - -
     - 34,517 core, 48.0% used
   * - :doc:`03-function`
     - d2193d8
     - lock, design, bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`04-clock-tree`
     - 4304d26
     - clock trees, global routing
     - +2.7 (all endpoints)
     - 0
     - +7.3 at FF
     - 0
     - -
     - 34,517 core, 50.3% used
   * - :doc:`05-logic-checks`
     - c9f927b
     - size, structure, equiv, rtl, crossings, gatesim on the routed-globally database
     - -
     - -
     - -
     - -
     - -
     - rtl fails on 80 ring registers
   * - :doc:`06-route`
     - 6609b1a
     - detailed routing, GDS
     - +18.5 (flow's extraction)
     - 0
     - -2.0 at FF
     - -
     - 2
     - 34,517 core, 50.4% used
   * - :doc:`07-power-grid`
     - e1ef13a
     - grid trials on the tree's database
     - -
     - -
     - -
     - -
     - -
     - 13.5 mV of VDD drop, default activity
   * - :doc:`08-signoff`
     - 1932992
     - GDS, whole sign-off in func and shift at SS, TT, FF
     - -0.5 (sign-off), lanes -3.2
     - -0.5
     - -62.2 shift at FF, func met
     - 0
     - 0
     - 34,529 core, 50.28% used
   * - :doc:`09-outline-and-scan-clock`
     - 0ae1dd3
     - GDS at the 53% outline, sign-off before the ECO
     - +14.7 (flow's extraction); lanes -0.4 (sign-off)
     - 0
     - -4.9 at FF on eight scan links (sign-off, func and shift)
     - 0
     - 0
     - 32,722 core, 51.80% used
   * - :doc:`10-closing`
     - 9d161b8, 9e5ddfe
     - fresh clone to GDS, ECO, whole sign-off
     - +5.0 (sign-off, lanes at SS)
     - 0
     - +5.0, func and shift
     - 0
     - 0
     - 32,722 core, 52.00% used
   * - :doc:`11-clean-signoff`
     - 846a997
     - fresh clone to GDS, ECO, whole sign-off, own checks and hand-off in one make run: SIGNOFF PASS
     - +5.6 (sign-off, lanes at SS)
     - 0
     - +2.3, shift at FF
     - 0
     - 0
     - 32,269 core, 52.68% used
   * - :doc:`12-power-analysis`
     - 846a997 (run 11's database)
     - power by class, unit and clock sink from run 11's sign-off; power and IR
       drop over an adaptation
     - -
     - -
     - -
     - -
     - -
     - 79.34 mW in the workload, 91.89 mW in an adaptation (estimates)
   * - :doc:`13-lane-bit`
     - 9623ef6
     - fresh clone through routing and the ECO stage's repair; stopped for a
       lane bit 10 ps late at the tree stage (fixed in 8105a5e)
     - +10.7 (flow's extraction)
     - 0
     - -2.2 at FF before the ECO
     - 0
     - 0
     - 32,269 core
   * - :doc:`14-release-1-1`
     - 8105a5e
     - fresh clone to GDS, ECO, whole sign-off, own checks and hand-off in
       one make run: SIGNOFF FAIL on clock-pin slew at TT (63.8 ps, limit
       60), every other check passing; power 58.88 mW
     - +7.1 (sign-off, lanes at SS)
     - 0
     - +5.7, lanes at SS
     - 0
     - 0
     - 32,269 core
   * - :doc:`15-release-1-1-signoff`
     - 65c8f50
     - fresh clone to GDS, ECO, whole sign-off, own checks and hand-off in
       one make run, register gates on ICGx8DC: SIGNOFF PASS, power
       58.87 mW, clock-pin slew at TT 51.2 ps
     - +5.2 (sign-off, lanes at SS)
     - 0
     - +5.8, lanes at SS
     - 0
     - 0
     - 32,269 core, 52.82% used
   * - :doc:`16-lane-window-uncertainty`
     - ba921b7, 99f0b0c
     - tree stage only, lane paths timed one corner a session with 30 ps of
       setup uncertainty on the lane clocks; three lane-cell attempts
     - -17.8 lanes (release 1.1 cells), -2.3 lanes (SDFHx4 registers)
     - -
     - -3.6, lanes at SS (SDFHx4 registers)
     - -
     - -
     - -
   * - :doc:`17-release-1-2`
     - 0b3061f
     - fresh clone to GDS, ECO, whole sign-off, own checks and hand-off:
       SIGNOFF FAIL on the lane window and on clock-pin slew at TT (69.4 ps)
     - -3.3 (lanes, FF); +32.6 away from the lanes
     - -
     - -4.2, lanes at SS
     - 0
     - 0
     - 32,269 core, 52.77% used
   * - :doc:`17-release-1-2` (run 18)
     - 7af998a
     - ECO stage onwards on run 17's flow stages, three register gates split:
       slew met, hold -0.9 ps at FF on a scan link beside a split gate
     - -3.3 (lanes, FF)
     - -
     - -4.2, lanes at SS; -0.9 at FF away from the lanes
     - 0
     - 0
     - 32,269 core
   * - :doc:`17-release-1-2` (run 19)
     - d4bf18c
     - ECO stage onwards on run 17's flow stages, wider hold uncertainty below
       the split gates: SIGNOFF FAIL on the lane window only, --release the
       same (record 22 of 22)
     - -3.3 (lanes, FF); +32.6 away from the lanes
     - -
     - -4.2, lanes at SS; +6.7 at FF away from the lanes
     - 0
     - 0
     - 32,269 core, 52.84% used
