E36: the diode layout closed again
==================================

E35 put a diode beside every macro input and every cell input that a macro
drives, and missed figures that E34 had met: setup in ``func`` and ``bist``,
the port registers' distance from the mean clock arrival, utilization, and
the ``clk_timer`` tree and shared power figures listed as missed. E36 is a
new run from synthesis with a mend for each cause found on E35's databases.

Setup
-----

Engine 0's field 2 macro reached the fetch register at -0.126 ns on E35
against +0.033 ns on E34 (``A_DOUT[2]``, slow corner, extracted):

.. list-table::
   :header-rows: 1

   * - step of the path
     - E34
     - E35
   * - ``A_DOUT[2]`` load, fanout
     - 0.027 pF, 2
     - 0.034 pF, 4 (two diodes)
   * - macro clock to output
     - 5.623 ns
     - 5.655 ns
   * - ``sg13g2_inv_2``, ``sg13g2_a221oi_1``
     - 0.061, 0.276 ns
     - 0.075, 0.295 ns
   * - macro ``A_CLK``, fetch register ``CLK``
     - 4.993, 4.196 ns
     - 4.870, 4.003 ns

The diodes and their wires cost the data path 0.065 ns, and the tree put
the fetch register 0.07 ns further ahead of the macro. The next-address
loop then had 0.067 ns over both halves, less than the ECO's step of one
whole delay buffer (0.14 ns), which the ECO also judges on the parasitics
of its round rather than on the last routing. The second path,
engine 0's capture macro ``B_DOUT[16]`` to the host read register under
``bist``'s 7.0 ns bound (-0.061 ns), ran through an ``sg13g2_o21ai_1`` that
drove 420 um at 0.88 ns of slew, which alone cost about 0.2 ns of setup
time at the register; no larger ``o21ai`` exists, so the sizing repair
left it.

The new balance stage (``flow/balance.tcl``) works on the extracted
parasitics of the finished routing. It sizes or removes buffers of a macro's
own clock chain until the worse of its port A output and input setup
reaches 0.02 ns, buffers gates on failing paths that drive more than
0.5 ns of slew or exceed their capacitance limit, and routes and extracts
each round. Run on E35's diode database (a probe, not kept, with the stage
as of commit 4459e5f plus the parasitics read again after resizing), it
closed both paths in three rounds:

.. code-block:: text

   before   slow setup  -0.126 tns    -0.285 hold   0.084
   g_engine[0].u_engine.u_sequencer.g_field[2].u_sram.u_macro: out -0.126 in 0.163
     delaybuf_293_clk_timer made sg13g2_buf_8: out 0.028 in 0.021
   round 1: g_engine[0].u_capture_buffer.cell_281 drove _00016_ at 0.884 ns of slew, buffer slow_wire_1_0
   round 1: g_engine[0].u_capture_buffer.cell_280 drove _00329_ at 0.596 ns of slew, buffer slow_wire_1_1
   round 1  slow setup  -0.046 tns    -0.060
     delaybuf_293_clk_timer made sg13g2_buf_16: out 0.000 in 0.047
     delaybuf_290_clk_timer made sg13g2_buf_16: out 0.027 in 0.023
   round 2  slow setup   0.002 tns     0.000
     delaybuf_292_clk_timer made sg13g2_buf_2: out 0.027 in 0.020
   round 3  slow setup   0.023 tns     0.000 hold   0.084
   bist     slow setup   0.023    shift 0.109

Each move read about 0.07 ns better on the swapped cell than after its
routing, so a single round is not enough; the stage runs up to three.

On E36 the ECO itself met setup (+0.003 ns), the diode stage left
+0.026 ns, and no program macro's port A was under the balance margin, so
the balance stage moved no macro clock. It buffered two drivers that stood
at 0.3037 and 0.3032 pF against 0.3 pF (a hold delay cell and a BIST
compare register), which repair_design had left; its record prints both
loads at the report's default precision (0.3000 pF). A first try with
repair_design in the balance stage changed 68 cells for those two, left
both, and took setup from +0.026 to +0.007 ns, so the stage buffers the
drivers instead (commit fab9654).

Port registers
--------------

The tree stage moves the request and interrupt registers, which sit beside
their pins, to an earlier net of the ungated chain. On E35 all eight hung
on one ``sg13g2_buf_8`` placed at that net, 600 to 1,000 um from them
(0.305 pF). The ECO's clock-pin slew step then put a buffer ahead of
four of them, and ``dma_req[1]`` came 0.597 ns after the mean. The tree
stage now gives each group of them within 100 um a buffer at the group's
middle, fed by a trunk buffer at the tap, and tries the trunk on every net
of the chain, keeping the one that brings the group's mean arrival nearest
the clock's mean. On E36's placed database the trunk's first tap read
+0.478 ns, and the kept one -0.042 ns; the registers lay -0.135 to
+0.010 ns from the mean.

Utilization
-----------

E35 grew the scan netlist's cell area 1.41 times, with 3,712 diodes, in a
core sized for 1.32 times. The core is now sized for 1.40 times: the die
grows from 2,212.80 by 1,383.48 um to 2,240.64 by 1,402.38 um (3.142 mm2,
under the 3.194 mm2 ceiling), and E36 lands at 56.05% without fill.

Clock tree and shared power
---------------------------

The trim stage judges its moves on placement estimates of the nets that it
changes. On E35 and E36 the host bridge's read registers came 0.08 ns
later once the trims were routed (E36: 6.338 ns estimated, 6.420 ns
routed). The trims now run a second pass on the extracted parasitics of
the routed first pass, which took one more delay stage off ahead of the
host bridge's gate and left the latest ``clk_timer`` pin at 6.333 ns.

Idle clock power, compared per instance between E34 and E35 with the idle
workload's activity, rose 0.152 mW, 0.112 mW of it in the ``clk_timer``
ungated registers' tree: E35's quiet-tree trim made seven buffers smaller,
all in the ``clk_host`` tree, and kept 36, among them that tree's, whose
registers arrived near the insertion target (E34: 29 made smaller). On
E36 it made 17 smaller, 14 of them in that tree, and kept 21.

Figures
-------

Sign-off of E36's build from the checkout with ``--record`` read SIGNOFF
PASS (29 passed), and a second run comparing the record read SIGNOFF PASS
(30 passed). The own checks, against E35:

.. list-table::
   :header-rows: 1

   * - figure
     - E35
     - E36
   * - ``func`` and ``bist`` setup
     - -0.126 ns
     - +0.026 ns
   * - ``clk_timer`` port registers from the mean
     - 0.597 ns
     - 0.337 ns
   * - utilization without fill
     - 57.52%
     - 56.05%
   * - ``clk_timer`` insertion, spread
     - 3.468 to 6.376 ns, 2.908 ns
     - 3.666 to 6.333 ns, 2.667 ns
   * - useful-skew delay cells
     - 177
     - 222
   * - idle standard-cell power, shared power C
     - 14.99% (3.20 of 21.34 mW)
     - 14.75% (3.14 of 21.31 mW)
   * - clock trees in idle
     - 2.24 mW
     - 2.18 mW
   * - macro pins with a diode within 25 um
     - 4,280 of 4,282
     - 4,282 of 4,282
   * - strict antenna check, worst ratio
     - 200.4 (cell net)
     - 200.6 (cell net, Metal2 196.7)

The ``clk_timer`` targets of 6.0 ns and 2.5 ns and the 10% budget of the
shared power stay missed, and their rows stay in ``signoff/pending``.

The strict antenna check's stage log and the KLayout log of
``scripts/antenna_strict.sh`` were the same file, so the stage kept
KLayout's lines and lost the script's verdict lines; the KLayout log is
now ``klayout.log``, and the check was run again on E36's GDS with the
same result.
