R1: first detailed route
========================

The detailed router took the G5 database (commit 92736ce, 60 um column gap,
setup repair at global route) to a routed database in 28 minutes at four
threads. It converged in seven iterations and left no marker of its own
checker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12663.
   [INFO DRT-0199]   Number of violations = 1881.
   [INFO DRT-0199]   Number of violations = 1503.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 21 net violations.

Two rounds of antenna repair with ``sg13g2_antennanp`` diodes and re-routing
cleared the antennas (1,008 and then 78 markers during the re-routes, both
closed to zero):

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length = 3728287 um.
   Total number of vias = 296439.

Signals use Metal2 to Metal5 only (Metal2 665,661 um, Metal3 1,168,909 um,
Metal4 771,296 um, Metal5 1,122,420 um), with no wire on TopMetal1 or
TopMetal2.

The finish stage placed 81,369 fill cells, extracted the routed database
with the kit's rules at nominal and streamed a GDS of 240 cells. Routed
timing with those parasitics is well behind the global-route estimate:

.. code-block:: text

   func   slow  setup wns   -1.966 ns  tns   -151.463 ns  hold wns   -0.083 ns
   func   fast  setup wns    2.815 ns  tns      0.000 ns  hold wns   -0.251 ns
   bist   slow  setup wns   -1.966 ns  tns   -151.463 ns  hold wns   -0.083 ns
   shift  slow  setup wns   -0.381 ns  tns     -0.853 ns  hold wns   -0.083 ns
   shift  fast  setup wns    2.848 ns  tns      0.000 ns  hold wns   -0.251 ns

The routed database also breaks the slew limit (2.51 ns at the slow corner)
on long nets: the stamp multiplexer of engine 1 (4.27 ns), the edge-flag
clear into the clock-gate enable of a high-resolution unit (4.06 ns), and
the BIST bus. These are the same nets as the worst setup paths, so the next
run is a repair round on the routed database (electrical repair, then setup
and hold repair, incremental routing), as a scripted stage.

Not run on this database when it was recorded: the full sign-off (DRC and
LVS from the GDS, power, IR, gate-level bench on the final netlist, timing
with its own extraction) and the own checks of the final layout.

Sign-off on the routed database
-------------------------------

``signoff run --only placement,macros,grid,antenna,routing,structure`` on the
R1 database:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  structure    5 of 6 items passed
           fail undriven: g_engine[1].u_capture_buffer.u_b_clock_mux.u_mux.A1,
           g_engine[1].u_capture_buffer.u_write_gate.u_gate.CLK

The delay chain that the clock-tree stage cut back also fed the write-side
clock gate of capture buffer 1, so removing its buffers left that gate and
the mux input undriven. R1 is therefore not a valid layout. The clock-tree
stage now leaves the chain in place for the write side and moves only the
mux's ``clk_timer`` input to a tap eight buffers from the chain's source. A
clock tree rebuilt that way had no undriven net and the same timing as C4
(every mode -0.312 ns, hold +0.077 ns slow and +0.060 ns fast). Global and
detailed route have not been rerun on it.
