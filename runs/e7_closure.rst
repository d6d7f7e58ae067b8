E7: closure run
===============

E7 is ``make signoff`` from a clean checkout, the first full run on the
registered capture-level request, the buf_4 clock tree, the scan chains
ordered by their ports, the smaller core and the incremental ECO stage. Two
attempts stopped early and are kept in the run table.

- E7a (c0a5ff0) stopped in global placement. The timing-driven placer's
  virtual rebuffering at its second reweight point stopped the tool on a
  sequencer pin on the smaller core
  (``[CRITICAL RSZ-2008] buffering pin g_engine\[0\].u_engine.u_sequencer.cell_1555/Y: wire step options empty``).
  A Tcl ``catch`` does not survive it, and moving the point to overflow 0.29
  stopped on another pin. Nets are now weighted once, at overflow 0.64.
- E7b (f458ea4) was stopped in detailed routing. Its shift SDC relaxed the
  crossing bound into scan flop D pins to 40 ns, and the locked limits
  allow no ``set_max_delay`` over 7.0 ns (the ECO test on R6 failed the
  ``sdc`` check on it). The bound is back at 7.0 ns and the ECO repairs
  setup in shift.

Setup from the capture buffer to dma_req
----------------------------------------

E6's worst path ran 14 gates of fill-level compare in the capture band and
then two macro rows of wire to the ``dma_req[2]`` register, driven by an
``inv_1`` into 225 fF and a ``nor2_2`` into 285 fF:

.. code-block:: text

   2  225.3256  1.4128  1.1477   9.0638 ^ g_engine[1].u_capture_buffer.cell_303/Y (sg13g2_inv_1)
   1  284.6051  1.8301  1.3635  10.9757 ^ g_engine[1].u_capture_buffer.cell_359/Y (sg13g2_nor2_2)
                                -0.8307   slack (VIOLATED)

The compare is now registered beside the buffer on the free ``clk_timer``
(commit 28b175b), so only a flop output travels north, and ``dma_req[2e]``
follows the level one cycle later. A first version put the register behind
the buffer's write gate and opened the gate while the compare and the
register differed, which put the 14-gate compare onto the gate's enable,
whose clock arrives early; it was not kept.

E6's other setup misses by class, from its sign-off timing at the slow
corner (func):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
   * - capture write pointer to ``dma_req``
     - 1
     - -0.831
   * - sequencer fetch control to write-back data
     - 10
     - -0.665
   * - BIST compare registers to BIST fail
     - 2
     - -0.411
   * - fetch data to ``A_ADDR`` (next address)
     - 10
     - -0.357
   * - prescaler time base to write-back data
     - 8
     - -0.299
   * - port B address and write enable to the fetch registers
     - 30
     - -0.274
   * - host bridge to pin and register flops
     - 12
     - -0.165
   * - others (gate enables, one write-back bit)
     - 4
     - -0.133

Shift and the scan chains
-------------------------

Chains were stitched by location and ended wherever their last flop lay,
with scan nets up to 2.9 mm and five chains ending on flops with a tied
reset. Each chain now takes a sector around the south-edge scan ports and
runs through it in six lanes, and ends on a flop with a functional reset
and no unreset flop or macro in its fan-in. On E6's placement the scan
wiring estimate fell from 272.8 mm (longest net 2,785 um) to 161.4 mm
(1,310 um, chain 9). Shift setup on E6 failed on crossings from the host
bridge into pin flop D pins, bounded at 7.0 ns with the test clock's 0.8 ns
uncertainty. The kit's scan flop times D whatever SCE is, but a crossing
keeps its bound in every mode and no bound may exceed 7.0 ns, so the ECO
stage now repairs setup in shift instead.

Utilization
-----------

E6 routed 0.746 mm2 of standard cells from a 0.533 mm2 scan netlist
(1.40 times) and measured 54.94% in a core sized for 1.46 times, which the
stricter check (one point either way) fails. The buf_4 tree took
0.0405 mm2 off at the tree stage (T1 against T7), so the core is sized for
1.32 times: 2,187.36 um by 1,360.80 um, and a die of 2,211.36 um by
1,383.48 um (3.059 mm2, under the locked 3.194 mm2).
