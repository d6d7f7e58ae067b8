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
