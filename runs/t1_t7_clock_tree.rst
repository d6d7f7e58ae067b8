T1 to T7: the clock tree rebuilt for power
==========================================

E6's clock trees took 19.7 of the 40.2 mW of full load in sign-off, and the
idle workload read 19.2% of full load against 15%. Every run below builds
the tree with ``flow/cts.tcl`` on E6's placed database (commit d8d565d), at
four threads or three, and reads it with ``flow/clock_report.tcl`` at the
slow corner with placement parasitics. Tree power is that of the tree cells
at full clock activity.

Cause
-----

The tree builder puts the root cell at the root of every gated clock net
and makes its latency-balancing delay buffers of the same cell. With a
``sg13g2_buf_16`` root, E6 had 809 roots and 564 delay buffers of
``sg13g2_buf_16``:

.. code-block:: text

   TREE CELLS {clkbuf sg13g2_buf_16} 809 {clkbuf sg13g2_buf_8} 1766 {delaybuf sg13g2_buf_16} 564
   2  0.03  0.05  0.25  2.72 ^ clkbuf_0_g_engine[1].u_engine.clk_sequencer/X (sg13g2_buf_16)
   1  0.02  0.03  0.11  2.83 ^ delaybuf_380_clk_timer/X (sg13g2_buf_16)

The chains balance the gated levels (engine, unit, register gate, each with
a tree below it) and the macro branches against the deepest branch. A timed
path needs them: without balancing (``-no_insertion_delay``) the register
clocks of ``clk_timer`` spread from 0.87 to 5.3 ns, and hold repair took
2,015 to 2,199 delay cells. The option ``-delay_buffer_derate 0`` changed
nothing, because the tool's own script tests it with ``info exists info
exists``.

A quarter of the leaf buffers (320 of 1,345) sat at branch points over
100 um from the flops that they drive, up to 780 um, which gave the capture
BIST compare registers their clock-pin slew on E6.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - roots and delay cells
     - clk_timer tree (mW)
     - hold cells
     - area (um2)
     - func setup after the tree (ns)
   * - T1
     - E6 settings
     - 809 and 564 ``buf_16``
     - 18.9
     - 1,489
     - 731,499
     - +0.046
   * - T2
     - ``-no_insertion_delay``
     - 739 ``buf_16``, none
     -
     -
     -
     - shift hold repair stuck at -1.58
   * - T3
     - ``-no_insertion_delay``, ``buf_4`` root
     - 739 ``buf_4``, none
     - 8.4
     - 2,199
     - 694,868
     - +0.024
   * - T4
     - as T3, every tree buffer ``buf_4``
     - 2,597 ``buf_4`` in all
     -
     -
     -
     - -0.048
   * - T5
     - ``buf_4`` root
     - 809 and 425 ``buf_4``
     - 9.6
     - 1,149
     - 681,037
     - +0.054
   * - T6
     - as T5, leaf buffers moved to their sinks
     - 809 and 425 ``buf_4``
     - 9.8
     - 1,388
     - 685,032
     - -0.021
   * - T7
     - as T6, clock-pin slew sizing (committed)
     - 809 and 425 ``buf_4``
     - 9.8
     - 1,698
     - 690,996
     - -0.109

Clock pins over 150 ps at the slow corner: 155 in T5, 66 in T6 and 12 in
T7 (worst 186 ps). Leaf buffers over 100 um from their sinks' centre: 320
in T5, 1 in T6.

Fix
---

- ``CTS_ROOT_BUFFER`` is ``sg13g2_buf_4``, so roots and delay chains are
  ``buf_4`` and the balancing stays. The clk_timer tree falls from 18.9 to
  9.8 mW.
- Each leaf buffer moves to the centre of its sinks before legalization.
- A tree buffer driving a clock pin over 150 ps at the slow corner is sized
  up, at most twice (25 buffers in T7).
- The specification ("Clock trees") sets insertion and spread targets per
  clock, and the finish stage's clock-tree report judges them.

T7 loses 0.16 ns of setup against T5 after the tree. Moving the leaf
buffers changed the branch delays that the balancing had matched, and the
hold repair added about 550 delay cells.

Hold and the macro clocks
-------------------------

T5 and T7 have 122 and 184 hold delay cells driving a macro pin, against
127 in T1, and the routed E8 has 193 of its 2,014. The macros stay clocked with their registers. E6's read paths
from the program macros had at least 0.21 ns of slack, and the next-address
path into ``A_ADDR`` missed by 0.357 ns, so an earlier macro clock would
move slack the wrong way.

A try that failed
-----------------

Shift repairs hold first, when every functional path has 40 ns to spare,
so it pads a scan input at its shared driver and delays the functional
loads (a port B address compare lost 1.15 ns behind ``hold17992``; 63 delay
cells had both kinds of load). Moving the functional loads ahead of each
new delay chain and removing the chains left without loads (480 loads
moved, 391 cells removed) gave -0.331 ns after the tree instead of
-0.196 ns on the placement of commit f458ea4, because func and bist hold repair then padded the functional
paths again. It was not kept.
