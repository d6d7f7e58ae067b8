R3 to R5: the resized core, macro input branches and smaller clock buffers
==========================================================================

The final-layout check on R1 measured 61.2% utilization without fill, on a
core sized for 17% growth of the scan netlist's cell area. The routed cells
had grown by 45% (ties on every flop without a reset, fanout and repair
buffers, hold delay cells and the tree). Commit 8e48644 sets ``AREA_GROWTH``
to 1.46, so the die becomes 2,259.36 um by 1,413.72 um (3.194 mm2) at 56%.

Three runs then shared that placement (P11) and changed only the tree stage:

- R3 (8e48644): the new core, the stage as before.
- R4 (5d1c1c3): the macro input nets also reach logic in 437 places, such
  as port B's address register, which the host-write conflict compare reads.
  Hold repair padded those nets at their driver and so delayed the compare
  by 1.2 ns. Each such net now gives the macro pins a buffer of their own
  before hold repair.
- R5 (8e2a28b): the tree builder had made every tree and delay buffer a
  ``buf_16`` (2,548 cells in R2). The tree now takes ``buf_4`` and ``buf_8``
  under a ``buf_16`` root.

.. code-block:: text

   R3 grt  g_engine[0].u_engine.u_sequencer.b_addr[7]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
           hold25536/X (sg13g2_dlygate4sd3_1)        1.19   6.05
           ... fetch_data[3]$_DFF_P_/D                         -0.46 slack

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
     - R5
   * - func setup after the tree (ns)
     - -0.184
     - -0.156
     - +0.046
   * - hold after the tree, slow and fast (ns)
     - +0.067, +0.059
     - +0.067, +0.057
     - +0.092, +0.059
   * - func setup at global route, TNS (ns)
     - -0.459, -10.7
     - -0.298, -2.1
     - -0.341, -3.6
   * - hold at global route, slow and fast (ns)
     - +0.100, +0.027
     - -0.048, -0.137
     - +0.084, -0.001
   * - global route overflow
     - 0
     - 0
     - 0
   * - cells after global route
     - 38,231
     - 38,642
     - 38,695

In R5 the builder put a ``buf_16`` at the root of each of its trees (691)
and ``buf_8`` below them (1,228), never chose ``buf_4``, and still used
``buf_16`` for its 551 delay buffers, so the delay chains keep their power. Setup at global route is now bound by sequencer
paths of about the same length in all three runs, and R5 goes on to
detailed routing as the candidate layout.

R3 routed in 35 minutes and R4 in 28, both with no router marker. R3's
routed timing before any repair, at the maximum-RC corner scaling that the
ECO stage uses since 8e2a28b, was not measured; at nominal RC it was
-1.925 ns (TNS -224) with 27 slew violations.
