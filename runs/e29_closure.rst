E29 and E30: quiet balancing chains
===================================

E29 and E30 run commit f9c9550. It takes the capture buffers' gated
pointer synchronizers from branch ``idle-sync`` (E25) and adds two ECO
steps: the balancing chains that run while the engines are halted are
rebuilt of delay cells, and the hold round resizes the cells of paths short
of the setup margin. E29 is ``make signoff`` in E25's build folder, where
every stage up to routing was up to date. E30 is ``make signoff`` from a
clean checkout in one piece, at eight threads as well.

Idle power: the chains ahead of the gates
-----------------------------------------

After the synchronizers were gated, the clock trees that keep running in
idle took 2.41 of E25's 3.35 mW. Those trees were walked on E28's final
database (the same routed design as E25) from ``clk_timer`` and
``clk_host`` down to the first clock gate, with each cell's idle power read
with the bench's idle activity. The tree builder balances each gated branch
with a chain of its root cell, ``sg13g2_buf_4``, at about 0.13 ns a stage,
and the chains ahead of the gates and of the ungated registers' tree are
part of that free-running tree:

.. code-block:: text

   delaybuf_403_clk_timer   sg13g2_buf_4  fo 1   5uW  (731,1130)
    delaybuf_404_clk_timer  sg13g2_buf_4  fo 1   5uW  (742,1122)
     ...                                      28 stages to clkbuf_regs_0_clk_timer

There were 105 such stages, drawing 0.52 mW in idle. Each stage drives
only the next one, so its size buys nothing. The same delay from
``sg13g2_dlygate4sd3_1`` (about 0.7 ns a cell) costs a fifth of the power
per nanosecond. Smaller buffers were weighed and not taken:

.. list-table::
   :header-rows: 1

   * - cell of E24's 71 free-running chain stages, one for one
     - chain power in idle (mW)
     - arrival at the seven chain ends, slow corner
     - arrival ratio slow to fast, longest chain
   * - ``sg13g2_buf_4`` (as built)
     - 0.352
     - 2.35 to 5.08 ns
     - 2.70
   * - ``sg13g2_buf_1``
     - 0.146
     - 0.24 to 0.78 ns earlier
     - 2.72
   * - ``sg13g2_dlygate4sd1_1``
     - 0.242
     - 0.51 to 2.42 ns later
     - 2.74
   * - ``sg13g2_dlygate4sd3_1``
     - 0.370
     - 3.25 to 13.02 ns later
     - 2.59

With ``sg13g2_buf_1`` the saving matched in delay is about 0.26 mW on E28,
which would have left idle at 15.0%. The delay cell saves more, but it is
about 4% slower at the fast corner than the stages that it replaces, so the
ungated registers' clocks come up to about 50 ps later there. The ECO
therefore rebuilds the chains in its first round, before its repairs, so
that the hold repair sees the new tree.

The step takes every run of at least seven chain stages outside the gates
whose stages lie within 60 um of each other. From the head of the run,
groups of stages are replaced by one delay cell each, every group covering
the cell's 0.7 ns and whatever the run's end is already late by. The last
stage is kept, removed or doubled, so that the end arrives as before within
about half a stage at the slow corner. In E29:

.. code-block:: text

   round 1: quiet chains: 17 delay cells in place of 85 stages, 2 stages added, ends within 0.067 ns at slow

Setup: the next-address loop of E25 to E28
------------------------------------------

E28's hold round had a macro clock delay step, which found no port to
delay, and the cause was not traced then. It was read again on E28's ECO
database with the parasitics of its last extraction. The step did find
engine 1's field 0, with port A at -0.039 ns on its inputs, +0.183 ns on
its outputs and +0.137 ns of input hold. Every cell that it tried cost too
much at the macro's clock pin, however. ``sg13g2_buf_1`` added 0.17 ns
there and left ``A_DOUT`` at +0.010 ns, below the 0.05 ns margin, and the
step writes no line for a port where no cell fits. The failing path itself
ends in two ``sg13g2_buf_1`` (0.278 and 0.390 ns), a ``sg13g2_buf_8`` into
a ``sg13g2_buf_1`` (0.170 ns) and a hold cell that the fast corner's input
hold keeps:

.. code-block:: text

   10.534 v fanout11061/X (sg13g2_buf_1)            0.278
   10.924 v fanout11059/X (sg13g2_buf_1)            0.390
   11.638 v rebuffer15030/X (sg13g2_buf_1)          0.170
   12.365 v hold18460/X (sg13g2_dlygate4sd3_1)      0.728
   12.636 v load_slew11033/X (sg13g2_buf_1)         0.271
   12.641 v ...g_field[0].u_sram.u_macro/A_ADDR[7]

The miss showed only after the second round was routed, and the hold round
then repaired hold only. The hold round now resizes cells on paths short of
the setup margin, in func and bist, before its hold repair. It routes
resized cells too, where it used to route only when cells had been added.
In E29 the second round's routing left +0.040 ns, and the hold round
resized three cells and ended at +0.046 ns.

Before and after
----------------

Power is from ``scripts/power.sh`` on the routed netlist with maximum-RC
parasitics, timing from sign-off, and the trees from the finish stage's
clock-tree report (tree power at full clock activity).

.. list-table::
   :header-rows: 1

   * - figure
     - E24 (e21de70)
     - E25 (aa23b25)
     - E29 (f9c9550)
   * - idle standard cells
     - 3.77 mW, 17.52%
     - 3.35 mW, 16.00%
     - 3.05 mW, 14.80%
   * - clock trees in idle
     - 2.49 mW
     - 2.41 mW
     - 2.11 mW
   * - full-load standard cells
     - 21.51 mW
     - 20.95 mW
     - 20.62 mW
   * - partial load
     - 52.91%
     - 52.03%
     - 51.39%
   * - ungated flops
     - 220
     - 148
     - 148
   * - setup, func and bist
     - +0.038 ns
     - -0.040 ns
     - +0.046 ns
   * - setup, shift
     - +0.047 ns
     - +0.123 ns
     - +0.140 ns
   * - hold, slow, typical and fast
     - +0.088, +0.074, +0.050 ns
     - +0.076, +0.068, +0.050 ns
     - +0.072, +0.068, +0.050 ns
   * - ``clk_timer`` insertion, spread
     - 3.41 to 6.24 ns, 2.83 ns
     - 3.55 to 6.50 ns, 2.94 ns
     - 3.61 to 6.37 ns, 2.76 ns
   * - ``clk_timer`` tree power
     - 12.29 mW
     - 9.53 mW
     - 9.26 mW
   * - sign-off
     - SIGNOFF PASS (``--record`` run)
     - SIGNOFF FAIL (slack, crossings, record)
     - SIGNOFF FAIL on ``record`` only

E29's own sign-off failed only ``record``, which compared the new figures
with E24's in ``runs/signoff.csv``: 14,214 excepted endpoints against
14,120 (the gated synchronizers' crossings) and 31.30 mW of power against
32.19 mW. The figures were recorded from E30's build with ``--record``,
which read SIGNOFF PASS (29 passed), and sign-off of that build from the
checkout, comparing them, read SIGNOFF PASS with 30 passed.

Excerpts of E30
---------------

E30's global route ended without overflow, and its ECO report, ECO
database and DEF are the same as E29's, byte for byte:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          190424         80588           42.32%             0 /  0 /  0
   Metal3          324179        152389           47.01%             0 /  0 /  0
   Metal4          466861         89956           19.27%             0 /  0 /  0
   Metal5          523362        138590           26.48%             0 /  0 /  0

Sign-off's worst paths and drop:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.046037 ns, g_engine[0].u_engine.u_sequencer.g_field[1].u_sram.u_macro/B_DOUT[9]
                               to g_engine[0].u_mbist.read_data[41]$_DFFE_PP_/D
   hold/func/slow_1p08V_125C   0.072191 ns, g_engine[0].u_engine.pin_slice[17].high_resolution.u_hr.stamp[24]$_DFFE_PN0P_/Q
                               to g_engine[0].u_engine.u_pin_io.open_drain_register[16]$_DFF_PN0_/SCD
   drop/VSS                    0.38898 % (at most 1.6), 4.2 mV at hold18982 (14.118, 911.187)

What is still open
------------------

- The shared power C is 14.8% against the 10% of design review case R6.
  What idle still runs is mostly the trees themselves. On E28's database
  with the chains rebuilt, the 64 ``sg13g2_buf_8`` of the free-running
  trees of both clocks (the roots' trunks and the ungated registers' and
  ``clk_host`` leaves) drew about 1.0 mW in idle, and about 40 chain stages
  were left in runs shorter than seven or across long wires.
- The ``clk_timer`` tree still misses the specification's targets, at
  6.37 ns and a spread of 2.76 ns.
- The delay cells were matched at the slow corner only. Fast-corner hold is
  repaired after them and reads +0.050 ns at sign-off, and typical hold
  +0.068 ns, but the chains' own change at each corner was not tabulated.
- The macro clock delay step still writes no line for a port where no cell
  fits (E29's rounds printed none). It is left as it is, so that the
  ECO stage of E29 and E30 stays the committed one.
