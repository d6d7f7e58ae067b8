C1 to G3: clock tree and global route
=====================================

The clock-tree stage took the P9 database through clock tree synthesis at
the fanout limit of 8, hold repair with the slow and fast corners loaded,
and setup repair. The tree met ``func`` and ``shift`` and held hold in every
mode, but global route did not converge.

.. code-block:: text

   func   slow  setup wns    0.011 ns  tns      0.000 ns  hold wns    0.060 ns
   func   fast  setup wns    2.833 ns  tns      0.000 ns  hold wns    0.053 ns
   bist   slow  setup wns   -1.807 ns  tns    -99.483 ns  hold wns    0.060 ns

   Metal2          177546         85650           48.24%             1 /  1 / 706
   Metal4          432724        125161           28.92%             1 /  1 / 1614
   Total          1398824        546702           39.08%             8 /  3 / 2787
   [ERROR GRT-0116] Global routing finished with congestion.

2,438 of the 2,787 overflow lay in gcells of zero capacity over macro rows R2
to R4. The macros block Metal2 and Metal4, the only vertical signal layers,
and the two abutted columns spanned the whole macro field, so 113 nets
between a channel and its band (BIST compare bits, pushes, the BIST address,
the BIST clock) were drawn straight over a macro. A gap was opened between the
columns and compared two widths from the same RTL:

.. list-table::
   :header-rows: 1

   * - run
     - column gap
     - placed func WNS (ns)
     - tree func WNS (ns)
     - global-route overflow
   * - G1
     - 0 (abutted)
     - +0.074
     - +0.011
     - 2,787
   * - G2
     - 40 um
     - +0.092
     - -0.186
     - 4 (Metal5)
   * - G3
     - 60 um
     - -0.049
     - -0.355
     - 0

G3 is the first run with no overflow, and its antenna repair ended with no
violation. Its global-route timing, with the flow's estimated parasitics, is
not near closure:

.. code-block:: text

   func   slow  setup wns   -1.168 ns  tns    -67.228 ns  hold wns    0.115 ns
   func   fast  setup wns    2.552 ns  tns      0.000 ns  hold wns   -0.006 ns
   bist   slow  setup wns   -1.748 ns  tns   -156.241 ns  hold wns    0.115 ns
   shift  slow  setup wns   -0.777 ns  tns    -15.361 ns  hold wns    0.115 ns

Two causes were read from the paths:

* ``bist``: the tree builder put a chain of about 35 delay buffers (3.5 ns)
  ahead of the ``clk_timer`` input of each capture buffer's port B clock
  mux, which only ``bist`` uses, so ``B_CLK`` came 2.8 ns after the BIST
  compare registers. Cutting the chain to eight buffers in a scratch session
  took ``bist`` from -1.86 to -0.38 ns at the tree. The cut is now part of the
  clock-tree stage.
* ``func``: the time base is clocked through the engine and register gates
  at 4.44 ns of insertion, and one ``buf_1`` drives its 0.26 pF fanout to the
  sequencer's compare with a 1.65 ns slew, ahead of the compare and the
  write-value select into ``writeback_data`` (-1.17 ns).

Detailed routing was not started, because setup is not near closure at
global route. Not run: detailed route, fill, GDS, extraction and the full
sign-off.

C4: the clock tree with the mux chain cut
-----------------------------------------

The same 60 um floorplan rebuilt with the cut in the clock-tree stage (27 of
the delay buffers removed):

.. code-block:: text

   func   slow  setup wns   -0.312 ns  tns     -1.904 ns  hold wns    0.077 ns
   func   fast  setup wns    2.673 ns  tns      0.000 ns  hold wns    0.060 ns
   bist   slow  setup wns   -0.312 ns  tns     -1.904 ns  hold wns    0.077 ns
   shift  slow  setup wns   -0.312 ns  tns     -1.577 ns  hold wns    0.077 ns

The ``bist`` miss fell from -1.808 to -0.312 ns, and all three modes now share
the same worst paths.

G4 and G5: global route with the 60 um gap
------------------------------------------

G4 rebuilt P10 to C4 to global route from commit 973a266: no overflow, no
antenna violation, and ``func`` at -1.107 ns (TNS -37.8) with global-route
parasitics. The worst endpoint was the clock-gate enable of a
high-resolution unit in the pin strip, reached from the sequencer's fetch
register through the combinational edge-flag clear, and the time base into
the sequencer's compare. G5 added incremental setup repair at global route
(commit 92736ce):

.. code-block:: text

   func   slow  setup wns   -0.178 ns  tns     -1.915 ns  hold wns    0.016 ns
   func   fast  setup wns    2.577 ns  tns      0.000 ns  hold wns   -0.123 ns
   bist   slow  setup wns   -0.178 ns  tns     -1.915 ns  hold wns    0.016 ns
   shift  slow  setup wns   -0.017 ns  tns     -0.024 ns  hold wns    0.016 ns

   Total          1401532        514267           36.69%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

With no overflow and setup within 0.2 ns, detailed routing was started on
the committed flow. The fast-corner hold miss (-0.123 ns, TNS -0.17) is left
for the routed database, where the parasitics are extracted.
