P4 to P9: closing setup at placement
====================================

After P3 the flow placed legally, and the remaining work was setup at the
slow corner. Each run read the worst paths with the cells' locations, and the
next run carried every fix that those paths justified.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func WNS (ns)
     - func TNS (ns)
   * - P4
     - regions removed before repair, hierarchy kept (``read_slang --keep-hierarchy``)
     - -1.331
     - -22.7
   * - P5
     - timing-driven placement without keeping its virtual repairs, setup
       repair without the buffer move
     - -3.982
     - -431.0
   * - P6
     - every cell named by its unit before flattening, stamp multiplexer as a
       unit of its own outside the sequencer region
     - -1.494
     - -35.3
   * - P7
     - Kogge-Stone carries, three sums chosen by opcode last
     - -1.413
     - -17.4
   * - P8
     - push from the result registers one clock later
     - -0.534
     - -1.4
   * - P9
     - setup repair with the buffer move, without downsizing
     - +0.074
     - 0.0

What the paths showed:

* P4: chains of forty ``buf_1`` cells named ``rebuffer*`` on the sequencer's
  data paths, about 5 ns each. P5 showed that without buffering those paths
  were -4 ns, so the chains were a symptom and not the cause.
* P5: the sequencer's execute logic lay at x = 150 to 650 um, in the pin
  strip, while its fetch and result registers sat in the channel at
  x = 1,100 to 1,400 um. Only registers kept their names through flat
  synthesis, so the region held 636 registers and none of their logic. The
  32 x 32-bit stamp bus from the high-resolution units drew the logic west.
* P6: with whole units in the regions, the worst path ran from the opcode
  through the decode into the adder's operand select and two 16-bit ripple
  chains (``nand3`` stages of 0.2 ns each) into ``push_data``, 7.7 ns.
* P7 and P8: the remaining worst paths were the adder into ``push_data`` and
  ``writeback_data``. The push now leaves one clock later from the result
  registers.

The same run repeated from a clean build at four threads gave the same
figures. The P9 worst path is 6.53 ns from ``fetch_control`` through the
match and write-value select into ``writeback_data``:

.. code-block:: text

   bist   setup wns   -0.117 ns  tns     -0.263 ns  hold wns   -0.655 ns
   func   setup wns    0.074 ns  tns      0.000 ns  hold wns   -0.655 ns
   shift  setup wns    0.113 ns  tns      0.000 ns  hold wns   -0.655 ns
   cells            32037, 588900 um2
   utilization      54.8%

Not checked at this stage: the fast corner, hold repair, and any effect of
the clock tree. Hold (-0.655 ns) is repaired after the tree. The bist mode
misses by 0.117 ns in the same channel paths and is inside the placement
bound. The RTL changes of P6 to P8 passed the sequencer's own unit benches
(random program and host traffic, eight seeds); the block's bench did not
pass yet on this RTL (see the README).

Port B read paths (design review R10 and R11)
---------------------------------------------

In ``func``, every path from a program macro's ``B_CLK`` ends in the
per-field read register beside that macro, with 0.82 ns or more to spare
(``report_checks -from`` every program ``B_CLK``, P9):

.. code-block:: text

   g_engine[0].u_engine.u_sequencer.field_rdata[84]$_DFFE_PP_/D    6.59    5.77    0.82 (MET)
   ...
   0.00    0.00 ^ g_engine[0].u_engine.u_sequencer.g_field[3].u_sram.u_macro/B_CLK
   5.55    5.55 ^ g_engine[0].u_engine.u_sequencer.g_field[3].u_sram.u_macro/B_DOUT[1]
   0.07    5.61 v g_engine[0].u_engine.u_sequencer.cell_1270/Y (sg13g2_nor2_1)
   0.13    5.75 ^ g_engine[0].u_engine.u_sequencer.cell_1271/Y (sg13g2_a21oi_1)
           0.84   slack (MET)

In ``bist``, the capture buffer's ``B_DOUT`` launches on ``clk_timer``
through the port B clock mux and reaches the BIST compare register with
0.85 ns to spare:

.. code-block:: text

   Startpoint: g_engine[1].u_capture_buffer.u_sram.u_macro
               (rising edge-triggered flip-flop clocked by clk_timer)
   Endpoint: g_engine[1].u_mbist.read_data[128]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_timer)
   5.56    5.56 ^ g_engine[1].u_capture_buffer.u_sram.u_macro/B_DOUT[0]
   0.19    5.75 ^ g_engine[1].u_mbist.cell_36/X (sg13g2_mux2_1)
           6.60   data required time

The same ``B_DOUT`` also reaches the host-side read register in ``bist``, a
static crossing bounded at 7.0 ns, which misses by 0.12 ns. That path is the
bist mode's worst, and the flow repairs only with the ``func`` constraints so
far.

Clock gating
------------

``scripts/check_gating.tcl`` on the P9 database traces each flop's clock pin
back through buffers, inverters and clock multiplexers:

.. code-block:: text

   flops 5638, behind a clock gate 5420 (96.1%), ungated 218
   PASS  at least 90% of flops behind a clock gate

The 218 ungated flops are the synchronizers, the gate-enable and reset-hold
registers and the TAP, against about 150 in the plan. On a copy of the
database with every clock gate bypassed the check printed
``flops 5638, behind a clock gate 0 (0.0%)`` and failed.
