E34: clock-tree trims on the routed layout of the port repairs
==============================================================

E33, the layout of the port repairs, read idle standard-cell power 15.23%
of full load against the requirements' 15%, and its clock trees were
further from the specification's targets than E30's: ``clk_timer`` 6.67 ns
with a spread of 3.10 ns (E30: 6.37 ns and 2.76 ns) and ``clk_host``
2.501 ns against 2.5 ns. E34 (flow of commit 6d52e49) adds a stage after
the ECO, ``make trim`` (``flow/trim.tcl``), and runs it on E33's ECO
database at eight threads, then the finish, views, sign-off and the
project's own checks.

Where the idle power went
-------------------------

E30 (commit f9c9550) was built again from a clean checkout at eight threads
for this comparison: its clock-tree report (6.373 ns, spread 2.763 ns) and
its power report (idle 3.05 of 20.62 mW, 14.80%, 148 ungated flops) match
the record of E30. Each cell's idle power was read on E30, E33 and E34 with
``report_power -instances`` on the final database, the slow-corner SPEF and
the idle workload's activity of ``scripts/power.sh``, and the cells drawing
more than 1 uW were grouped by the names that the tree builder and the flow
give them:

.. list-table::
   :header-rows: 1

   * - cells active in idle
     - E30 (mW, cells)
     - E33 (mW, cells)
     - E34 (mW, cells)
   * - tree of the ungated ``clk_timer`` registers (``*_clk_timer_regs``)
     - 0.532, 32
     - 0.610, 37
     - 0.501, 37
   * - flops
     - 0.548, 178
     - 0.568, 187
     - 0.564, 187
   * - delay stages of ``clk_timer``
     - 0.272, 36
     - 0.286, 38
     - 0.268, 36
   * - tree of the ungated ``clk_host`` registers
     - 0.211, 17
     - 0.210, 17
     - 0.185, 17
   * - top of the ``clk_timer`` tree
     - 0.170, 7
     - 0.187, 9
     - 0.186, 9
   * - top of the ``clk_host`` tree
     - 0.110, 9
     - 0.120, 9
     - 0.119, 9
   * - every other group (gated subtrees, port and wire buffers, quiet
       chain cells, capture port B trees, port taps, clock gates, ``tck``)
     - 1.219
     - 1.222
     - 1.226
   * - all cells
     - 3.062
     - 3.203
     - 3.049

Of E33's 0.141 mW more than E30, 0.020 mW is in the flops themselves. Nine
flops run in idle that did not in E30: the bridge's busy flag and its
two-flop host-side synchronizer, and the host side's three timer-reset
synchronizers (host interface and both capture read sides) that took the
place of the six flops of the timer-ready synchronizers. The TAP registers
that update on the falling ``tck`` edge count among the ungated flops, but
``tck`` draws less in idle than in E30 (0.015 against 0.020 mW). The other
0.12 mW is in the trees: the tree builder built the ungated ``clk_timer``
registers' tree of 37 ``sg13g2_buf_8`` for the new netlist, against 32 in
E30 (+0.078 mW), and the top levels and delay stages of both clocks drew
0.04 mW more.

The trims
---------

``flow/trim.tcl`` reads the ECO's database and its extraction, and makes
three steps, each on the slow corner's latest clock pins as the clock-tree
report reads them (``report_clock_latency``):

- **Late gate chains.** While a clock's latest pin lies above its insertion
  target less 0.05 ns, the delay stage ahead of that pin's clock gate is
  removed, if it clocks nothing but the gate, and put back if the cells
  below the gate lose setup in func or bist. On E33 the latest
  ``clk_timer`` pins were the host bridge's 32 read data registers, behind
  a chain that ran 200 um away from their gate and back. Two stages went
  (0.158 and 0.291 ns), and the latest pin then was a BIST compare
  register (``g_engine[0].u_mbist.read_data[132]``) with no stage of its
  own ahead of its gate.
- **Quiet trees.** Tree buffers whose loads are all ungated registers,
  none of them a port register, are made ``sg13g2_buf_4`` from the leaves
  up, where the clock pins below stay within the slow-corner slew bound
  (0.19 ns), the registers below keep their setup in func, and none of
  them comes later than the clock's target less the margin. 29 of 45
  ``sg13g2_buf_8`` were made smaller, 3 were kept for slew and 13 for setup
  or the target (among them the tree of the timer reset synchronizer,
  whose output reaches every engine register). The 148 ungated registers
  came -0.015 to +0.227 ns later.
- **Late tree buffers.** While a clock's latest pin lies above the target
  less the margin, the ``sg13g2_buf_4`` tree buffers on its path are made
  ``sg13g2_buf_8``, the slowest first, where that moves the pin earlier
  and the cells below keep their clock-pin slew and setup in func and
  bist. Two were: the BIST compare register's (6.260 to 6.235 ns) and the
  one below engine 0's capture port B clock mux that drove 350 um of wire
  into an ``sg13g2_buf_16`` (2.501 to 2.388 ns).

The trims are routed and extracted before the repair, which then times
them on their own wires. The repair resizes cells on paths short of the
setup margin in func and bist, repairs hold in shift, bist and func, and
gives each endpoint still short a delay cell of its own; it is routed
too. The stage's record (``build/riom_tpu/trim/trim.rpt``):

.. code-block:: text

   before    slow setup 0.029 hold  0.080  fast hold  0.051
   routed    slow setup 0.029 hold -0.067  fast hold -0.026   (trims routed)
   repaired  slow setup 0.029 hold  0.080  fast hold  0.051
   after     slow setup 0.033 hold  0.080  fast hold  0.050   (repair routed)
   repair: 9 functional loads moved ahead of scan hold padding, 9 delay cells removed
   repair: shift hold leftovers: 12 delay cells, 0 endpoints without room
   after: latest clk_timer pin 6.237 ns at g_engine[0].u_mbist.read_data[132]$_DFFE_PP_/CLK
   after: latest clk_host pin 2.402 ns at g_engine[0].u_capture_buffer.b_enable$_SDFF_PN0_/CLK

The stage took 897 s. The ECO with its procedures moved into
``flow/eco_lib.tcl`` ran again on E33's routed database first, and wrote
E33's ECO database and record byte for byte.

Before and after
----------------

Power is from ``scripts/power.sh`` on the routed netlist with maximum-RC
parasitics, the trees from the finish stage's clock-tree report, and
timing from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - E30 (f9c9550)
     - E33 (e005ae7)
     - E34 (6d52e49)
   * - idle standard cells
     - 3.05 of 20.62 mW, 14.80%
     - 3.19 of 20.97 mW, 15.23%
     - 3.04 of 20.82 mW, 14.60%
   * - clock trees in idle
     - 2.11 mW
     - 2.24 mW
     - 2.09 mW
   * - partial load
     - 51.39%
     - 47.22%
     - 46.83%
   * - ``clk_timer`` insertion, spread
     - 3.61 to 6.37 ns, 2.76 ns
     - 3.58 to 6.67 ns, 3.10 ns
     - 3.58 to 6.24 ns, 2.66 ns
   * - ``clk_host`` insertion
     - 1.48 to 2.41 ns
     - 1.57 to 2.501 ns
     - 1.56 to 2.40 ns
   * - ungated flops
     - 148
     - 155
     - 155
   * - setup, hold at sign-off
     - +0.046 ns, +0.050 ns
     - +0.029 ns, +0.051 ns
     - +0.033 ns, +0.050 ns

The project's own checks in ``make final-checks``, E33 and then E34
(clock-tree lines cut after the verdict):

.. code-block:: text

   E33  clock_tree.rpt:clk_host      305  11  1.572  2.501  0.929  0.867  FAIL
   E33  clock_tree.rpt:clk_timer    5311  33  3.575  6.673  3.098 11.899  FAIL
   E33  FAIL  idle/full standard-cell power 15.23% (limit <= 15%)
   E33  FAIL  shared power C (idle standard cells of full load) 15.23% (limit <= 10%)
   E34  clock_tree.rpt:clk_host      305  11  1.557  2.402  0.845  0.845  PASS
   E34  clock_tree.rpt:clk_timer    5311  33  3.577  6.237  2.660 11.780  FAIL
   E34  PASS  idle/full standard-cell power 14.60% (limit <= 15%)
   E34  FAIL  shared power C (idle standard cells of full load) 14.60% (limit <= 10%)

What is still open
------------------

- The shared power C is 14.6% against the 10% budget of design review case
  R6, and ``clk_timer`` misses the specification's 6.0 ns and 2.5 ns. The
  latest ``clk_timer`` pins are now BIST compare registers behind
  useful-skew cells that their setup needs.
- The quiet trees of the timer reset synchronizer and of the port
  registers keep their ``sg13g2_buf_8``.
- E34 was not built from a clean checkout in one piece. Its stages up to
  the ECO are E33's (E31's up to the tree), and the ECO stage was repeated
  byte for byte. The trim stage ran a second time with the next commit's
  ``flow/trim.tcl``, whose comments state the steps without E33's figures
  and whose two late-pin loops share one procedure, and wrote the same
  database byte for byte (922 s).
