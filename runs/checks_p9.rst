Own checks on the P9 database
=============================

These are the project's checks of targets that the sign-off command does not
measure, run on the placed database of P9 (commit 1873b3c).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seen to fail on
   * - ``scripts/scan_shift.sh`` (Icarus, kit models, random pattern through
       every chain with ``scan_en`` and ``test_mode`` high)
     - 10 chains shift: 587, 587, 587, 587, 582, 587, 587, 587, 578 flops on
       ``clk_timer`` and 291 on ``clk_host``
     - a copy with chain 3 cut after its first flop: ``SCAN FAIL 1 of 10
       chains``
   * - ``scripts/xcheck.sh`` (Icarus four-state, 2 us after the resets)
     - no control output unknown in 238 timer cycles, on the RTL and on the
       synthesized netlist
     - a copy whose PIN_DIR register has no reset: ``XCHECK FAIL 238 of 238
       cycles``
   * - ``scripts/check_gating.tcl``
     - 96.1% of 5,638 flops behind a clock gate
     - a copy with every gate bypassed: 0.0%
   * - ``scripts/check_floorplan.tcl``
     - outline, macro rows and orientation, keep-outs, pin sides and order,
       power pins, layers, scan chains: all pass
     - a copy with a turned macro, two swapped pins and a cut chain: 4
       failures

Not run yet: memory BIST in simulation of the final netlist, the power of the
three workloads, the final layout's utilization and TopMetal2 check, and the
routed instance count. They need the routed database.
