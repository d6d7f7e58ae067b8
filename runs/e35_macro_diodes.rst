E35: diodes at the macros' pins
===============================

E34's GDS breaks the kit's antenna rule at nets that cross a macro's edge,
where check_antennas, and with it sign-off's antenna check, passes. The
macros' abstract states each pin's own wire and gate area, but not how the
metal inside the macro joins its gates and drivers, and the kit's rule
counts a diode or driver only from the metal layer that joins it to the
gate. E35 puts an ``sg13g2_antennanp`` beside every macro input and every
cell input that a macro output drives (``flow/macro_diodes.tcl``), and the
final checks run the kit's KLayout antenna deck made strict in that way
(``scripts/antenna_strict.sh``).

The check on E34's layout
-------------------------

E34 was built again from a clean checkout of commit 5823e20 at eight
threads (``make gds``). The summary lines of its ECO record equal those
recorded for E33 (``runs/e31_e33_port_repairs.rst``: setup -0.974, -0.276,
+0.029 ns), and those of its trim record E34's figures (setup +0.033 ns,
hold +0.080 ns slow and +0.050 ns fast, latest ``clk_timer`` pin 6.237
ns), so E34 is now also built whole from a checkout.

``scripts/antenna_strict.sh`` on that build, each a separate run at four
threads (about seven minutes each):

.. list-table::
   :header-rows: 1

   * - GDS
     - verdict
     - gates over the limit of 200 (the deck reports the two gates of each
       input)
   * - E34 again, routed database before the ECO, streamed as the finish
       stage streams
     - FAIL, 36 rule items at 6 gates
     - 229.0 at (1852.45, 100.74) um (Metal2 228.1), inside engine 1's
       field 1 macro: its ``A_BIST_ADDR[5]``; 210.5 at (1835.11, 109.14)
       um (Metal2 209.6); 203.7 at (1049.96, 785.22) um (Metal1 3.9, Metal2
       199.8)
   * - E34 again, final GDS
     - FAIL, 46 rule items at 8 gates
     - the same three, and 200.6 at (775.92, 1140.34) um (Metal2 2.5,
       Metal3 197.1)

Each ratio breaks the rule from the lowest metal named and is reported
again at every metal above it, where the cumulative ratio stays over the
limit. The kit's deck without the three edits was not run on these
layouts.

The check itself is seen to fail and pass on two small layouts of its own
(``make antenna-cases``, in CI): an inverter whose input carries a Metal2
wire of 300 times its gate area fails at 300.6 on Metal2, and the same with
a diode joined on Metal1 and Metal2 beside the gate passes.

Diodes
------

Where the legalizer was left to place the diodes (first attempt, on E34's
tree database), it moved them up to 450 um, since the rows beside the
macros were full, and the tree builder then stopped on a diode on a clock
net (signal 11 in its latency balancing). The flow now finds free sites
itself and places the diodes FIRM:

- before global placement each of the 3,080 macro inputs reserves a diode,
  not yet connected, on the free site nearest it: the rows just outside
  the macro's halo on its pin side, all within 25 um;
- the 882 cells that the macros drive keep three free sites on their right
  until legalization is done;
- after legalization each pin but the clock pins takes its own reserved
  diode, or the nearest free one, or a new one on the nearest free site;
- global route, and the diode stage after the trims (``make diodes``),
  serve again the pins that the repairs moved to new nets, the diode stage
  also the macros' 40 clock pins, and remove the reserved diodes that no
  pin took.

The diodes on E35, from the stage records (``place/macro_diodes.rpt``,
``grt/macro_diodes.rpt``, ``diodes/diodes.rpt``):

.. code-block:: text

   reserved: 3080 diodes
   padded: 882 cells
   served: 3019 reserved diodes connected, 576 new
   placed: 4242 pins without clock pins (3040 macro inputs, 1202 cell inputs driven by a macro), 4242 with a diode within 25.0 um (farthest 24.9 um), 0 without
   after the tree: 4242 pins without clock pins (...), 4234 with a diode within 25.0 um (farthest 24.9 um), 8 without
   after repair: 4242 pins without clock pins (...), 4237 with a diode within 25.0 um (farthest 24.9 um), 5 without
   served: 124 diodes connected again, 7 new, 35 free diodes removed
   after: 4282 pins (3080 macro inputs, 1202 cell inputs driven by a macro), 4280 with a diode within 25.0 um (farthest 24.9 um), 2 without
     g_engine\[0\].u_mbist.cell_20/A0 (net g_engine\[0\].cap_dout_a\[14\]): nearest diode 27.7 um
     g_engine\[0\].u_engine.u_sequencer.cell_1227/B (net g_engine\[0\].prog_dout_b\[83\]): nearest diode 26.5 um

The two pins left over 25 um have no free site nearer. The first run of the
diode stage stopped on them; the stage now lists them (commit 4cfa245).

Timing
------

E35 (flow of commit 4cfa245, ``make gds`` at eight threads from synthesis,
the ECO's two rounds as before) misses setup after the ECO, where E33's
ECO met it:

.. code-block:: text

   E35 global route, before repair   -1.293 ns (E33: -1.014 after repair; E35 after repair -1.004)
   before1  slow setup  -1.034 tns   -47.019 hold  -0.709  fast setup   2.929 tns     0.000 hold  -0.377
   before2  slow setup  -0.351 tns    -5.095 hold  -0.240  fast setup   2.822 tns     0.000 hold  -0.080
   before3  slow setup  -0.148 tns    -0.396 hold   0.083  fast setup   2.821 tns     0.000 hold   0.025
   after    slow setup  -0.149 tns    -0.400 hold   0.085  fast setup   2.821 tns     0.000 hold   0.049
   trim     slow setup  -0.149 tns    -0.401 hold   0.085  fast setup   2.821 tns     0.000 hold   0.050
   diodes   slow setup  -0.126 tns    -0.285 hold   0.084  fast setup   2.821 tns     0.000 hold   0.050

Two groups of paths miss, both from a macro's outputs:

- ``func``: engine 0's field 2 macro through ``A_DOUT[0]``, ``[1]``,
  ``[2]`` and ``[14]`` to the fetch register, an ``sg13g2_inv_2`` and an
  ``sg13g2_a221oi_1`` or ``sg13g2_o21ai_1`` whose output slew reaches 0.37
  ns at the flop, 34 um away. The macro is clocked at 4.91 ns and the
  fetch register at 4.01 ns. The ECO's macro clock step advanced the
  macro by 0.437 and 0.319 ns in its two rounds; after the second round's
  routing its output setup read -0.149 ns against +0.216 ns at its inputs,
  0.067 ns over the next-address loop, and its clock chain has no single
  delay buffer under 0.14 ns to give.
- ``bist``: engine 0's capture macro ``B_DOUT[16]`` to the host read
  register ``rd_data[16]`` under the 7.0 ns bound, -0.061 ns: an
  ``sg13g2_nand2_2`` into 40 fF and an ``sg13g2_o21ai_1`` into 60 fF (slew
  0.88 ns), across 420 um.

The trim stage's and the diode stage's repair rounds (cell sizing on setup
paths, then hold) changed neither. Probes on the trimmed database, not
kept: ``repair_timing`` with the ECO's full sequence made no move on the
routed database; a buffer after the ``a221oi_1`` or the ``o21ai_1``, timed
on placement estimates, read worse at every size. Two ECO runs with a
third round (``ECO_ROUNDS = 3``, and with ``ECO_SETUP_MARGIN = 0.10`` as
well) from E35's routed database both stopped in their third round, after
its setup repair had left -0.148 ns, with the global router's
``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position`` in that round's routing (``route_changed``, called at
line 877 of ``flow/eco.tcl``). The second run's
second round read -0.406 ns against the first's -0.351 ns.

E35 holds 4,084 antenna cells, 3,712 of them macro pin diodes, where E34
held 387; its standard-cell area without fill is 750,525 um2 against
E34's 708,351 um2 (about 20,100 um2 of it the added diodes, the rest
repair cells) in the same core, and utilization without fill is 57.52%
against the floorplan's 56% within one point (``scripts/check_layout.tcl``;
E34 56.10%).
