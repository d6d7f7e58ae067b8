R6: empty, wider gaps between the macro columns
===============================================

The macros block Metal2 and Metal4, so a net between a sequencer channel
and its capture band crosses a macro row only in the gap between the two
macro columns or west of the macro field. In R1 and R2 the 60 um gap held
rows of cells, which took its Metal2 and left little room for the crossing
nets. A trace of R2's DEF found the routed length of every net against its
pin box:

.. code-block:: text

   nets 39207 routed um 3755277.335 excess over hpwl um 620436.145
   nets with >300um excess 405 excess sum 318512.55
   g_engine\[1\].push_data\[13\] 4 routed 2782 hpwl 281
   g_engine\[0\].push_data\[18\] 3 routed 2741 hpwl 323

Such nets (push data into the capture buffers, BIST compare data, stamps)
went round the west end of the macro field and back, up to 2.7 mm for 0.3 mm
of pin box. They carry most of the routed slew and capacitance misses.

Fix
---

- ``MACRO_COLUMN_GAP`` is 120 um, with the macros still at the east core
  edge, so the pin strip gives up 60 um.
- The floorplan removes every row inside the gaps, so no cell sits there. A
  placement blockage did not serve, because global placement counts a
  blockage's whole area into every region (GPL-0301, 158% in capture band 0).
- Global routing derates Metal2 in the gaps by 0.15 instead of 0.65, since
  no cell pins sit there (``flow/gaps.tcl`` finds the gaps for the floorplan,
  global-route and ECO stages).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (60 um gap)
     - R6 (120 um, empty)
   * - func setup placed (ns)
     - -0.216
     - +0.004
   * - after the tree (ns)
     - +0.046
     - -0.073
   * - at global route, TNS (ns)
     - -0.341, -3.6
     - -0.182, -0.9
   * - routed, maximum RC, before repair (ns)
     - -2.387, TNS -338.3
     - -1.840, TNS -201.6
   * - routed hold, slow and fast (ns)
     - -0.629, -0.156
     - -0.001, -0.065
   * - routed slew, capacitance violations
     - 59, 44
     - 43, 30

R6 routed in 32 minutes with no router marker and no antenna violation.
The trace of its DEF still finds detours, fewer and shorter:

.. code-block:: text

   nets 39197 routed um 3683582.515 excess over hpwl um 525562.675
   nets with >300um excess 364 excess sum 240045.815
   g_engine\[0\].u_mbist.read_data\[127\] 4 routed 1768 hpwl 352

The scan inputs and outputs are the longest nets (up to 2.9 mm), since the
chains start and end where their first and last flops were placed.

ECO round and sign-off
----------------------

The ECO round (E6) removed 51 buffers left without a load by the capture
clock mux taps and 19 chained rebuffers, added 205 port buffers (25 inputs, 180 outputs) and 408
cells in all, and routed every net again. The finish stage then reported
-0.831 ns (TNS -12.3 ns) at the slow corner with maximum RC, and the full
sign-off run on E6 gave the same setup figure:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   15 of 28 items passed
   FAIL  slack        52 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.83073 ns (at least 0), g_engine[1].u_capture_buffer.write_pointer[0]$_DFFE_PN0P_/Q to dma_req[2]$_DFF_PN0_/D; 77 of 12915 endpoints miss, by 12.26 ns in all
           fail hold/shift/slow_1p08V_125C: -0.23791 ns (at least 0), scan_in[4] to g_engine[0].u_engine.pin_slice[26].u_pin.pin_oe$_DFF_PN0_/SCD; 4 of 12603 endpoints miss
   FAIL  clocks       30 of 33 items passed
   PASS  drc          3 of 3 items passed, 1708 s
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL riom_tpu (not signed off): 25 passed; failed: antenna, slack, clocks, electrical

Against E5 (the 60 um gaps, same ECO stage) setup went from -1.388 ns over
209 endpoints to -0.831 ns over 77, and the port-register skew check, which
E5 failed by 0.09 ns, passes. The own checks on E6 (``make final-checks``):
outline 1.598:1 and 54.9% without fill, no TopMetal2, all ten chains shift
on the final netlist, 96.1% of flops gated, idle power 19.2% and partial
53.7% of full load; the four-state check fails on ``scan_out`` only. Each
miss is in ``signoff/pending``.

Not run on E6: the kit's density rules (sign-off leaves them out), and
``make signoff`` from a clean checkout in one piece; the stages were run
one by one with the same commands, and every stamp of E6 matches commit
d8d565d.
