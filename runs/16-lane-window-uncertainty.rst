Run 16: the lane window with 30 ps of setup uncertainty
========================================================

The specification's Targets give every clock 30 ps of setup uncertainty and
8 ps of hold uncertainty, and no clock is excepted. Release 1.1 gave the lane
clocks 8 ps on both sides, and its worst setup slack, +5.2 ps at SS on
dac1_data[5], becomes about -16.8 ps with 30 ps. This run timed the lane paths
with the corrected SDC (commit ba921b7) on tree databases, one corner a
session with placement parasitics, as the lane check of the flow is done, to
find what the lane cells can reach before the release run.

The timed window
----------------

Setup at a lane pin compares the late data path with the early clock path,
and hold the early data path with the late clock path. Up to the lane's leaf
net the two paths share the tree, and the common path pessimism comes back
(45.8 ps at SS), so the slack depends only on the two paths past the leaf:

- setup slack = early clock path - late data path + 30 ps - 30 ps
- hold slack = early data path - late clock path + 30 ps - 8 ps

Their sum is 22 ps less the early-to-late spread of both paths, whatever the
delay cell. The report of dac0_data[9] at SS (release 1.1's cells):

.. code-block:: text

   2.3   33.7   55.3  360.8 v u_output/lane_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   0.9   14.6    9.8  370.7 ^ u_output/_118_/Y (INVx2_ASAP7_75t_SL)
   5.4   23.2   23.6  394.4 ^ output227/Y (BUFx3_ASAP7_75t_SL)
   0.8   22.0   35.8  295.2 ^ u_output/u_lane_clock0/u_delay/Y (HB3xp67_ASAP7_75t_SL)
   0.4    8.5   10.1  305.3 v u_output/u_lane_clock0/u_forward/Y (NOR2x1_ASAP7_75t_SL)
   5.3   28.7   29.2  334.5 v lane_clock_buffer0/Y (BUFx2_ASAP7_75t_L)
                45.8  350.9   clock reconvergence pessimism
                      -14.1   slack (VIOLATED)

The late data path takes 90 ps past the leaf and the early clock path 76 ps.
In the hold check of the same lane the clock path takes 90.5 ps late and the
data path 75 ps early. Each stage loses 15 to 17% of its delay between early
and late timing: the 5% derates on cell and net delay, the derated slews that
the next stage sees, and the spread of loads between bits. About 30 ps is lost
against the 22 ps that the window leaves.

Attempts
--------

Each was timed on the same tree database, with the cells swapped in the
session, and judged by the worst of the four lanes:

.. list-table::
   :header-rows: 1

   * - Lane cells past the leaf
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - Sum at SS (ps)
   * - release 1.1: SDFHx1, INVx2, BUFx3; HB3xp67, NOR2x1, BUFx2 (LVT)
     - -17.8 / +5.5
     - -9.4 / +12.5
     - -12.3
   * - 1: SDFHx4 register, the rest as release 1.1
     - -2.3 / -3.6
     - -2.2 / +7.8
     - -5.9
   * - 2: SDFHx4, no data inverter (the register holds the inverted word),
       BUFx3; HB2xp67, NOR2x1, BUFx2 (LVT)
     - -5.0 / +2.7
     - -4.6 / +11.5
     - -1.3
   * - 3: SDFHx4 driving its pin with no port buffer and no inverter;
       HB1xp67, NOR2x1, BUFx2 (SLVT)
     - -2.0 / +2.8
     - -1.9 / +10.8
     - +1.8

Attempts 2 and 3 were timed by reconnecting the register's QN in the session,
which leaves the data inverted, so they give timing only. Attempt 3 also
leaves a data pin without a port buffer, which sign-off's electrical check
asks for at every switching port. Other clock-path cells (HB1xp67 to HB4xp67,
NOR2xp67 to NOR2x2, BUFx2 to BUFx6f, LVT and SLVT) move the window between
setup and hold, and the sum falls as the clock path grows. For lane 0 with the
SDFHx4 register and the inverter it was -2.2 ps with HB3xp67 and an SLVT BUFx3
at the clock pin, -3.4 ps with the LVT BUFx2 and -3.8 ps with HB4xp67.

The shortest data path that the kit allows, a scan register's clock-to-output
and a port buffer, takes about 70 ps late at SS, and the clock path must be at
least as long, since the data has to lead. About 22 ps is then lost between
early and late timing, which is all the window leaves. Attempts 1 and 2 miss
it before routing. Attempt 3 leaves 1.8 ps of the sum at SS, so a clock path
centred on it would meet the window by about 0.9 ps on each side before
routing; in run 15 routing took 3.5 ps from the sum at SS, and the attempt
drops the port buffer that sign-off asks for.

Decision
--------

Attempt 1 went into the release run (commit 99f0b0c): LANE_REGISTER =
SDFHx4_ASAP7_75t_SL in flow/backend.mk. It is a flow setting only and leaves
the lane structure, the own lane checks and their fault cases as they are.
The flow reproduced the session's figures on its own tree database (SS -1.6 /
-3.0 ps, FF -2.2 / +8.5 ps at worst). The lane window at the required
uncertainty stays open, listed in signoff/pending with the figure of the
routed database.
