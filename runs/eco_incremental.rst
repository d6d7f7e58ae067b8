ECO stage: incremental routing on the routed database
=====================================================

In E6 the ECO stage repaired the extracted R6 database and then destroyed
every signal wire and routed all 39,656 nets again, globally and in detail.
The stage took about 46 minutes, and the new routes found new detours.
Setup repair ended at -0.373 ns on placement estimates behind the extracted
nets, and the stage measured -1.443 ns once the whole design had been routed
again. Incremental routing had been tried before and had stopped with
GRT-0703 and DRT-1010. Both messages were reproduced on a copy of the R6
routed database.

GRT-0703
--------

The smallest script that shows it reads the routed database, sets
``global_route -start_incremental``, extracts, buffers the ports and runs
the stage's ``repair_design`` and ``repair_timing -setup``. Setup repair
stops in its 91st pass, 50 s into the session:

.. code-block:: text

      91* |       5 |      56 |       11 |      0 |    10 |    +0.0% |   -0.593 |     -260.0 |      -78.7 |    502 | ...
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The same repair without ``-start_incremental`` runs to the end, as in E6.
A plain ``global_route`` ahead of ``-start_incremental`` does not help,
because the global router skips every net that already has wires and
routes nothing on this database:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 0

So in a session read from the routed database the global router holds no
route of its own for a net that still carries its detailed wires. Once
``-start_incremental`` is set, the repair's changes are estimated from
those routes, and the first changed net with a pin off every route segment
stops the run.

DRT-1010
--------

The second script destroys the wires of 23 nets, runs ``global_route`` and
``detailed_route``. Without extraction it routes the 23 nets with no
marker in 6.4 minutes. With ``extract_parasitics`` earlier in the same
session the router stops after pin access with 58 errors, 9 of them at the
west ports (x = 0.15 um) and 49 at macro pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.15, 819.42) end=(0.48, 819.84), layer Metal3 on net g_engine\[0\].u_engine.pin_oe\[26\]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(725.04, 148.18) end=(724.8, 148.68), layer Metal2 on net net18070

Extraction rewrites each wire in memory as one ordered path. The DEF of
that net before and after ``extract_parasitics`` shows the port stub:

.. code-block:: text

   before  + ROUTED Metal3 ( 150 820680 ) ( 21600 * )
           NEW Metal3 ( 150 819840 ) ( * 820680 )
           NEW Metal3 ( 150 819840 ) ( 480 * )
           NEW Metal3 ( 480 819420 ) ( * 819840 )
           NEW Metal3 ( 150 819420 0 ) ( 480 * )
   after   ... ( * 820680 ) ( 18720 * ) ( 150 * ) ( * 819840 ) ( 480 * ) ( * 819420 ) ( 150 * 0 )

The router reads the short jogs of such a path at an off-grid pin as one
diagonal segment.

Fix
---

- The stage writes the database of each round and extracts it in a second
  OpenROAD session, which writes the two corner SPEF files. The main session
  reads them behind the placement estimates as before and never runs
  ``extract_parasitics``, so its wires stay as the router wrote them. The
  first figures of the round are unchanged (``before1`` setup -1.840 ns,
  TNS -201.6 ns in both runs).
- ``-start_incremental`` is not used. Before the repair the stage records
  the master, location and orientation of every cell and the pins of every
  net. After legalization it destroys the wires of new nets, of nets whose
  pins changed (port buffers, removed buffers, clones) and of every net on a
  new, resized or moved cell.
- A plain ``global_route`` then routes exactly those nets, with the kept
  wires taken out of its resources (Metal3 240,093 against 343,982 in the
  global-route stage), and ``detailed_route`` keeps every other wire.
- ``repair_antennas`` takes the wires off only the nets that it changes, so
  each antenna pass routes those alone.
- The repair itself is unchanged and gives the same figures (408 cells
  added, 615 legalized). The separate ``pin_access`` call is gone, since the
  router runs its own.

Result
------

Both runs start from the R6 routed database with the same settings. Stage
figures come from the stage's own extraction at maximum RC, and the finish
stage was run by hand on the new result.

.. list-table::
   :header-rows: 1

   * - figure
     - E6 ECO stage
     - incremental ECO stage
   * - run time at four threads
     - about 46 min
     - 35 min (2,100 s)
   * - nets routed again
     - 39,656
     - 1,439 (38,217 kept)
   * - antenna passes: nets in violation, diodes
     - 201, 423; 13, 36; 1, 1
     - 49, 75; 2, 3; 1, 1
   * - nets routed again in the antenna passes
     - not recorded
     - 432, 21, 1
   * - router markers after routing
     - 0
     - 0
   * - antenna nets left by the stage's own check
     - 1 (``host_wdata[13]``)
     - 1 (``net22781``)
   * - func setup WNS, TNS at the end of the stage (ns)
     - -1.443, -112.2
     - -0.588, -6.85
   * - slew, capacitance violations at the end of the stage
     - 59, 49
     - 0, 9
   * - func setup WNS, TNS, finish stage (ns)
     - -0.831, -12.26
     - -0.588, -6.85
   * - shift setup, finish stage (ns)
     - -0.164
     - +0.824
   * - hold, finish stage, slow and fast (ns)
     - +0.110, -0.034
     - +0.143, -0.005
   * - cells without fill, fill
     - 39,616, 100,380
     - 39,235, 100,402
   * - func setup, hold in a fresh session with ``flow/timing.tcl`` (placement estimates, ns)
     - +0.079, +0.228
     - +0.081, +0.228

The stage's closing figure now equals the finish stage's, since both come
from a session that only extracts. In E6 they differed (-1.443 against
-0.831 ns).

The E6 time is taken from the file times of its route and ECO folders. Pin
access runs again in each of the four ``detailed_route`` calls, about 3.4
minutes each, which is 14 of the 35 minutes. The antenna passes for 21 nets
and for 1 net still cost about 6 minutes each. Global routing warns 383
times with GRT-0114 (underflow where the kept wires use up an edge), and its
overflow stays 0.

Sign-off
--------

``signoff run signoff/riom_tpu.toml --only timing,routing,antenna`` ran
on the finish stage's result of the new stage:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 26 s
   PASS  routing      6 of 6 items passed, 149 s
   OPEN  electrical   21 of 28 items passed, 179 s
   OPEN  slack        53 of 60 items passed, 180 s
   OPEN  clocks       30 of 33 items passed, 274 s
   FAIL  sdc          33 of 34 items passed, 274 s

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - E6
     - incremental ECO stage
   * - func setup, slow corner
     - -0.831 ns, 77 endpoints, TNS -12.26 ns
     - -0.588 ns, 93 endpoints, TNS -8.30 ns
   * - hold, fast corner
     - -0.034 ns
     - -0.005 ns, 2 endpoints
   * - shift hold, slow corner, from ``scan_in[4]``
     - -0.238 ns
     - -0.175 ns
   * - slew, capacitance pins over at the slow corner
     - 15, 19
     - 0, 9
   * - antenna
     - 1 net, ratio 201.7 against 200 (``host_wdata[13]``)
     - 1 net, ratio 380.2 against 200 (``net22781`` on Metal3)
   * - routing
     - pass
     - pass
   * - clock-pin slew at the typical corner
     - 258.2 ps, 56 of 5,638 pins
     - 325.6 ps, 62 of 5,638 pins

Setup, hold, slew and capacitance improve, since only the changed nets are
routed again and every other net keeps its R6 route. The clock-pin slew on the BIST compare registers got worse
and was not traced. The remaining antenna net sits on the ``b_addr[0]``
register of a sequencer, and the three passes did not clear it. The port
buffer item fails on ten ``scan_in`` ports in both runs. The ``sdc`` item
(``set_max_delay`` count in shift) comes from the shift constraints
committed after E6, not from this stage.

Not checked
-----------

Only one ECO round was run (``ECO_ROUNDS`` is 1), so a second round, which
extracts a written copy of the first round's result, has not run. The stage
and the finish stage were run by hand with the Makefile's settings, not
through ``make``. The kit's DRC, LVS and the rest of sign-off were not run
on this result.
