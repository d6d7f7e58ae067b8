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

Results
-------

E7 ran ``make signoff`` in one piece from a clean checkout of 8c453f8 in
87 minutes (5,229 s), with one ECO round. E8 took E7's routed database into
commit 1d1815f (two ECO rounds, the scan inputs buffered) and ran
``make signoff`` again, which redid the ECO stage onward (3,926 s). E9 did
the same at ba3789b, where the ECO also keeps shift hold padding off
functional loads (3,959 s). E9 is the release database.

.. list-table::
   :header-rows: 1

   * - figure
     - E6
     - E7
     - E8
     - E9
   * - func setup, slow (ns)
     - -0.831, 77 endpoints
     - -1.144, 383 endpoints
     - -1.409, 369 endpoints
     - -0.817, 282 endpoints
   * - func TNS (ns)
     - -12.3
     - -107.6
     - -150.6
     - -82.3
   * - shift setup (ns)
     - -0.164
     - -0.071
     - +0.107
     - +0.092
   * - hold: func slow, fast; shift at the scan inputs (ns)
     - +0.110, -0.034; -0.238
     - -0.019, +0.007; -0.763
     - +0.012, +0.005; -0.709
     - -0.052, +0.000; -0.717
   * - slew, capacitance pins over (slow)
     - 15, 19
     - 9, 6
     - 7, 5
     - 6, 6
   * - port buffers
     - 10 scan inputs without a buffer
     - the same
     - pass
     - pass
   * - clock-pin slew at typical
     - 258 ps, 56 pins
     - 187 ps, 2 pins
     - 187 ps, 2 pins
     - 186 ps, 2 pins
   * - port registers near the mean arrival (clk_timer)
     - 0.385 ns
     - 0.542 ns, 14 over
     - 0.542 ns, 14 over
     - 0.536 ns, 14 over
   * - antenna
     - 1 net, 201.7
     - pass
     - 1 net, 631.6
     - pass
   * - power, sign-off (mW); clock trees
     - 40.2; 19.7
     - 32.0; 11.6
     - 32.1; 11.6
     - 32.1; 11.6
   * - idle and partial, standard cells
     - 19.2%, 53.7%
     - 17.2%, 52.7%
     - 17.2%, 52.7%
     - 17.2%, 52.6%
   * - IR, sign-off
     - 0.68%
     - 0.49%
     - 0.49%
     - 0.49%
   * - utilization without fill
     - 54.94%
     - 55.88%
     - 55.92%
     - 55.92%
   * - four-state check, final netlist
     - fails at scan_out
     - pass
     - pass
     - pass

The second ECO round made setup worse. Its shift hold repair put a delay
cell of 1.48 ns on ``g_engine[1].u_engine.u_sequencer.b_addr[1]``, whose
net also feeds a chained flop's scan input, ahead of the host-write compare
into the fetch registers:

.. code-block:: text

   2  0.15  0.93  0.98   6.22 ^ g_engine[1].u_engine.u_sequencer.b_addr[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   2  0.13  0.80  1.48   7.70 ^ hold18711/X (sg13g2_dlygate4sd3_1)
                        -1.41   slack (VIOLATED)

E8's setup misses by class (func, slow corner):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
   * - port B address and write enable to the fetch registers and port A
     - 132
     - -1.409
   * - program macro read data into the BIST compare registers
     - 157
     - -0.758
   * - capture macro read data into the BIST compare registers
     - 39
     - -0.195
   * - fetch control and time base to write-back data and ``A_ADDR``
     - 27
     - -0.851
   * - others (fetch read data, BIST fail, match DMA flag)
     - 14
     - -0.230

In E7, which had no second round, the worst path ran from the fetch control
through the stamp multiplexer, where a ``nand3_1`` drives a detoured net of
210 fF (2.83 ns of slew), and 206 endpoints were BIST compare registers
reading the macros (up to -0.75 ns). The compare registers were placed
with their macros in the channel regions, but the regions end before the
repair, and their read paths and output nets (365 fF) now carry most of the
misses.

Global routing of E7 ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          190515         80274           42.14%             0 /  0 /  0
   Metal3          324179        156393           48.24%             0 /  0 /  0
   Metal4          466670         90582           19.41%             0 /  0 /  0
   Metal5          526165        144129           27.39%             0 /  0 /  0

Static IR of E8 by workload (``scripts/ir.sh``, ten TopMetal1 pins a rail):

.. code-block:: text

   run            rail  power_mw   drop_mv drop_pct  worst pin
   workload       VSS      32.00      8.03    0.744  clkbuf_leaf_6_g_engine\[1\].u_engine.clk_pins/VSS
   partial        VSS      12.20      5.48    0.507  FILLER_276_1347/VSS
   idle           VSS       3.68      4.55    0.421  FILLER_160_2884/VSS
   workload x1.25 VSS      40.00     10.04    0.930  clkbuf_leaf_6_g_engine\[1\].u_engine.clk_pins/VSS
   workload x1.25 VDD      40.00      5.26    0.487  FILLER_323_24/VDD

E9 moved 27 functional loads ahead of the first round's shift hold padding
and 8 in the second, and removed 30 delay cells left without loads. The
port B address compare left the worst paths, and the second round gained
0.36 ns instead of losing 0.31 ns. E9's worst path is a program macro's
read data into a BIST compare register, and its hold misses are the scan
input ports, which the ECO's hold repair leaves (-0.717 ns), and the BIST
enable into two macros' ``B_BIST_MEN`` (-0.052 ns).

Not run or not checked: the kit's density rules, and the DRC of the second
round's rerouted nets beyond sign-off's deck. ``record`` failed in both runs
because ``runs/signoff.csv`` still held E6; it was recorded again from E9.
The scan shift simulation runs without delays, so on the final netlist data
races through flops whose clocks come later in the tree (477 to 578 cycles
measured for chains of 582 to 587 flops): it shows that every chain
shifts, not its length.
