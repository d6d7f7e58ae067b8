E10 to E15: closure on fitted wire RC
=====================================

The release database E9 missed setup by 0.817 ns. Its routed database had
lost 1.8 ns from global route, which the ECO could not win back. The runs
below take the flow's estimates from a fit to the extracted layout, and add
ECO steps for the classes that were left.

Wire RC
-------
The global-route estimate of E7 read -0.229 ns with the platform's RC and
-2.316 ns with RC fitted to E9's extraction, against -2.047 ns routed and
extracted (``runs/rc_calibration.rst``). E11 is the flow with only the fit
changed:

.. list-table::
   :header-rows: 1

   * - stage
     - E7 (platform RC)
     - E11 (fitted RC)
   * - tree, placement estimate
     - -0.196
     - -0.190
   * - global route, estimate
     - -0.229
     - -0.944
   * - routed, extracted
     - -2.047 (TNS -239.4)
     - -0.645 (TNS -26.9)
   * - after two ECO rounds
     - -0.817 (E9)
     - -0.281 (TNS -14.6)

With the fit, global route is now 0.3 ns pessimistic instead of 1.8 ns
optimistic, and repair at global route works on the nets that fail later.

Global route on E11 also showed a shift hold cell on the BIST enable's
fanout to the pin registers, which put 1.06 ns onto a func path (setup
-0.944 ns). The scan hold branches that the ECO already used now also run
after the shift hold repair of the tree and of global route. On E11's
placement (run G9) they moved 1,151 functional loads ahead of 936 shift
hold cells at the tree, which were then removed, and global route came to
-0.316 ns (TNS -15.3 ns).

ECO steps
---------
- Useful skew. The tree balances each macro branch with delay chains, so a
  macro's clock came up to 1.6 ns after the BIST compare registers that
  sample its outputs, and those registers held 202 of E9's 282 failing
  endpoints. A register whose D pin misses setup now gets delay cells at its
  clock pin, as far as the paths from its Q pin and the hold at its D pin
  allow in func and bist. Port registers are left alone.
- Hold leftovers. repair_timing leaves some hold endpoints (RSZ-0064). Each
  gets a delay cell at its own pin where setup leaves room.
- Electrical leftovers. A driver still over its slew or capacitance limit
  gets a buffer ahead of its loads, and a macro input a buffer of its own
  (commit 0916307; on E11's final database 1 slew and 5 capacitance pins
  went to none).
- Input-port hold. Sign-off sets the port delays from a reference register
  chosen with one corner loaded, which sat 0.33 ns earlier than the ECO's
  two-corner choice (E12: ``scan_in[6]`` hold +0.090 ns in the ECO,
  -0.238 ns at sign-off). Paths from input ports are padded to a 0.45 ns
  margin (commit d6cd6dc). This diagnosis was wrong: the stages' shift
  sessions kept func's case analysis on the scan inputs and saw no scan
  input path at all (record of runs E16 to E20, "Scan input hold").

The ECO of commit 48cd3f6, run by hand on E7's routed database (run X2),
took setup from -2.047 to -0.482 ns (TNS -239.4 to -1.3 ns), with 526
useful-skew delay cells and hold at +0.024 ns.

Results
-------
.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - port skew clk_timer (ns)
     - slew, capacitance pins
     - clock-pin slew at typical (ps)
   * - E9
     - -0.817, 282 endpoints
     - shift -0.717, func -0.052
     - 0.536, 14 over
     - 6, 6
     - 186, 2 pins
   * - E11
     - -0.281, 125 endpoints
     - shift -0.218, fast -0.006
     - 1.243, 104 over
     - 1, 5
     - 152, 1 pin
   * - E12
     - -0.184, 23 endpoints
     - shift -0.238
     - 1.125, 100 over
     - 0, 1
     - 172, 1 pin

All are sign-off figures at the slow corner unless noted. DRC, LVS,
antennas, IR, power, crossings, equivalence and the gate-level bench pass
on E11 and E12.

E12's remaining setup misses are the next-address loop (design review C2):
program macro read data into the fetch register, 23 endpoints, worst
-0.184 ns. The fetch register cannot be clocked later, because its own
paths to the macro address are the other half of the same loop. From the
sign-off report (clock tree lines left out)::

    5.6181 ^ ...g_field[2].u_sram.u_macro/A_CLK
   11.2427 ^ ...g_field[2].u_sram.u_macro/A_DOUT[30]   (5.6247 ns access)
   11.5172 ^ ...u_sequencer.fetch_data[30]$_DFF_P_/D
   11.6225 ^ ...u_sequencer.fetch_data[30]$_DFF_P_/CLK (4.480 ns insertion)
   11.3329   data required time
   -0.1843   slack (VIOLATED)

The fitted RC made the tree deeper, and the ungated tree now reaches the
request and interrupt registers through a chain of 29 delay buffers
(about 4 ns). With the mean register arrival at 4.62 ns, those registers
sit 1.1 to 1.2 ns late, and half of the 200 port registers are over the
0.5 ns bound (E11, E12).

Port registers
--------------
An ECO step moved each late port register to an earlier net of its own
clock path, below its last clock gate, through a new clock buffer, as far
as its setup from its own clock allowed. On E11's final database with
placement estimates for the new nets, it took the port skew from 1.30 to
0.65 ns (72 to 7 registers over 0.5 ns) without changing setup. Routed, it
did not hold:

.. list-table::
   :header-rows: 1

   * - run
     - step
     - setup after the ECO (ns)
   * - E12
     - none
     - -0.184 (TNS -1.5)
   * - E12b
     - new buffers among the moved registers
     - -1.805 (TNS -3.6)
   * - X3
     - new buffers at the tap's driver, neighbours together
     - -1.440 (TNS -660) after the first round, stopped

The cause of the routed loss was not found. A likely one, not confirmed,
is that the moves change clock nets after the round has read its
extraction, so the nets that lost or gained pins keep their old
parasitics and the round's own repairs work on a wrong clock. The step was taken out (commit dfbd602), and
the port skew stays open.

Smallest buffer left out
------------------------
Fanout trees of ``sg13g2_buf_1`` had put 2.7 ns in five stages on the BIST
enable's paths to the pin registers at global route on E11. E15 (commit
dfbd602) left that cell out of every repair:

.. list-table::
   :header-rows: 1

   * - stage
     - E12
     - E15
   * - tree
     - -0.195 (TNS -8.5)
     - -0.342 (TNS -33.9)
   * - global route
     - -0.316 (TNS -15.3), 19 minutes
     - -0.464 (TNS -48.2), 57 minutes

Repair then strings larger buffers, and the tree's repair and global route
both came out worse, so the cell is allowed again (commit 8283f1a) and E15
was stopped at detailed route.

What failed or was not run
--------------------------
- E10, a clean checkout of release 1.0 (a3dee1d), was stopped at detailed
  route. It repeated E7 to global route exactly (-0.229 ns), and its cores
  went to E11.
- E13 (0916307) was stopped at global route, because its ECO held the
  first version of the port register step, and E14 was stopped twice
  (d1df4e6 at the tree, d6cd6dc at global route) for the same reason.
- The ECO steps for electrical leftovers and for input-port hold have not
  been through a completed ``make signoff``. Run X4 ran the ECO stage of
  commit 8283f1a by hand on E12's routed database, and a timing session
  with one corner loaded, as sign-off loads them, read setup -0.185 ns,
  no slew or capacitance pin over at slow, func hold +0.133 ns slow and
  +0.035 ns fast, and shift hold -0.148 ns slow and -0.107 ns fast at the
  same ``scan_in[6]`` endpoint (E12 at sign-off: -0.238 ns). The 0.45 ns
  margin is not enough there. The reason given then, two references about
  0.6 ns apart, was wrong; the ECO's shift session did not time that path
  (record of runs E16 to E20, "Scan input hold"). This check is not
  sign-off's.
- The ``record`` check fails on E11 and E12, because their figures differ
  from those recorded from E9 in ``runs/signoff.csv``.
- In these clones the lock check reads N/A, because the locked limits are
  not at the path that sign-off looks for from a run folder.
