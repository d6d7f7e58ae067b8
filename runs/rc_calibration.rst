Wire RC of the flow's estimates
===============================

What the runs showed
--------------------
Every routed run lost between 1.3 and 1.8 ns of setup from global route to
the routed and extracted database (the runs table: G5 -0.178 to R1 -1.966,
G8 -0.298 to R4 -2.133, E7 -0.229 to -2.047 before the ECO). The ECO then
had to repair paths that placement, the tree and global route had timed as
met.

Diagnosis
---------
On E7 (commit 8c453f8) the wire capacitance of every net was read twice:
from the global-route estimate on the global-route database, and from the
slow-corner SPEF of the finished database (``estimate_parasitics`` against
``read_spef``, 39,214 nets). Short nets came out lower at extraction, long
nets higher:

.. list-table::
   :header-rows: 1

   * - nets by estimated capacitance
     - nets
     - extracted / estimated, median
     - 90th percentile
   * - under 5 fF
     - 17,681
     - 0.57
     - 1.00
   * - 5 to 20 fF
     - 11,832
     - 0.83
     - 1.12
   * - 20 to 50 fF
     - 4,448
     - 0.96
     - 1.74
   * - 50 to 100 fF
     - 1,704
     - 1.25
     - 2.35
   * - 100 fF and over
     - 598
     - 1.28
     - 1.85

The long nets run on Metal5. ``_06732_``, 1,290 um of which 1,269 um on
Metal5 and no detour, was estimated at 113 fF and extracted at 316 fF. The
platform's RC file, a correlation over other designs, gives Metal5
0.086 fF/um and every via 2 ohm; the technology LEF gives 20 ohm a via.

``scripts/calibrate_rc.py`` fits each routing layer's capacitance and
resistance per micron, and a via's resistance, by non-negative least
squares over the 14,293 signal nets of 20 um or more in the routed DEF of
E9 and its nominal SPEF (median capacitance error 11.1%, 90th percentile
25.4%). The fit gives Metal2 0.142, Metal3 0.172, Metal4 0.153 and Metal5
0.197 fF/um, about 0.44 ohm/um on each, and 20.1 ohm a via, as the LEF
does. ``flow/layer_rc_fit.tcl`` holds the fit (generated, with its
generator named in its header) and ``flow/layer_rc.tcl`` scales its
capacitance to each corner as the extraction does (1.12 at slow, 0.88 at
fast).

Before and after, on the same database
--------------------------------------
The global-route database of E7, estimated again with each RC set:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ns)
     - TNS (ns)
   * - global-route estimate, platform RC
     - -0.229
     - -13.2
   * - global-route estimate, fitted RC
     - -2.316
     - -260.9
   * - routed and extracted (E7 before the ECO)
     - -2.047
     - -239.4

With the fit, global route reads within 0.27 ns of the extraction, on the
safe side, so the repairs at the tree and at global route see the long nets
as sign-off does. Placement estimates (``set_wire_rc``) were already within
7% of the extracted total and change little.

The fit is made on one layout. It holds while the layer use stays alike;
``calibrate_rc.py`` renews it from any finished run.
