Integration notes
=================

Riom-TPU is delivered as one flat hard block in IHP SG13G2, 2,240.64 um by
1,402.38 um, with signals on Metal1 to Metal5 and its power grid on Metal5
and TopMetal1. It has one supply pair (``VDD`` and ``VSS``, 1.2 V nominal),
three asynchronous clocks and one reset per clock. Figures below are from
run E36 (commit fab9654, ``make gds views`` from synthesis at eight
threads) unless a line says otherwise.

Sign-off of run E36's build reads SIGNOFF PASS. The block does not yet meet
all its requirements: the shared power budget and the ``clk_timer`` tree's
targets miss in the project's own checks (see "Open items").

Pins
----

The table is printed from the routed DEF of run E36 by
``scripts/pin_table.py``::

    python3 scripts/pin_table.py build/riom_tpu/final/riom_tpu.def

Positions are pin centers in um from the south-west corner of the die, along
the edge. The size is the length along the edge by the depth into the block.
The ports of each group are listed in their order along the edge.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - size (um)
     - span (um)
     - pitch (um)
     - order
   * - timer pins
     - 192
     - west
     - Metal3
     - 1 x 0.3
     - 1,387.26 to 15.12
     - 7.14 to 7.56
     - north to south: pin_in[k], pin_out[k], pin_oe[k] for k = 0 to 63
   * - interrupts, DMA
     - 8
     - north
     - Metal2
     - 0.3 x 1
     - 340.80 to 368.16
     - 3.84 to 4.32
     - west to east: irq[0:3], dma_req[0:3]
   * - clocks, resets
     - 4
     - north
     - Metal2
     - 0.3 x 1
     - 372.00 to 383.52
     - 3.84
     - west to east: clk_timer, rst_timer_n, clk_host, rst_host_n
   * - host port
     - 79
     - north
     - Metal2
     - 0.3 x 1
     - 387.36 to 691.20
     - 3.84 to 4.32
     - west to east: host_req, host_we, host_addr[0:11], host_wdata[0:31], host_ack, host_rdata[0:31]
   * - JTAG
     - 5
     - south
     - Metal2
     - 0.3 x 1
     - 345.60 to 397.92
     - 12.96 to 13.44
     - west to east: tck, trst_n, tms, tdi, tdo
   * - scan
     - 22
     - south
     - Metal2
     - 0.3 x 1
     - 410.88 to 686.40
     - 12.96 to 13.44
     - west to east: scan_en, test_mode, scan_in[0:9], scan_out[0:9]
   * - VDD
     - 5
     - north
     - TopMetal1
     - 4 x 4
     - 224.06 to 2,016.62
     - 448.14
     - west to east: VDD (5)
   * - VDD
     - 5
     - south
     - TopMetal1
     - 4 x 4
     - 224.06 to 2,016.62
     - 448.14
     - west to east: VDD (5)
   * - VSS
     - 5
     - north
     - TopMetal1
     - 4 x 4
     - 261.41 to 2,053.97
     - 448.14
     - west to east: VSS (5)
   * - VSS
     - 5
     - south
     - TopMetal1
     - 4 x 4
     - 261.41 to 2,053.97
     - 448.14
     - west to east: VSS (5)

Each timer pin keeps its input, output and enable side by side, so pin k lies between pins k-1 and k+1. The supply
pins are described under "Power".

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func and bist (ns)
     - period in shift (ns)
     - setup uncertainty (ns)
     - insertion delay, slow corner (ns)
     - drives
   * - ``clk_timer``
     - 7.142 (140 MHz)
     - 40.0
     - 0.2
     - 3.67 to 6.33
     - engines, write side of the capture buffers, timer side of the host
       bridge, BIST
   * - ``clk_host``
     - 10.0 (100 MHz)
     - 40.0
     - 0.3
     - 1.55 to 2.43
     - host interface, read side of the capture buffers
   * - ``tck``
     - 40.0 (25 MHz)
     - 40.0
     - 0.8
     - 0.62 to 0.97
     - TAP

In ``shift`` the setup uncertainty is 0.8 ns on all three clocks. The hold
uncertainty is 0.05 ns on each clock in all modes. The insertion delays are
the earliest and latest clock arrivals at the register and macro clock pins
at the slow corner, from the final clock-tree report.

The port budgets (see "Port budgets") count from each clock's mean arrival
at the block's registers. The views stage measures it from the clock pin at
each corner, with one corner loaded and without the assumed clock driver
(``views/mean_arrival.txt``). Sign-off, which counts the assumed
``sg13g2_buf_8`` driver in, reads 4.615, 2.008 and 0.819 ns at the slow
corner.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_timer``
     - 4.503
     - 2.842
     - 1.908
   * - ``clk_host``
     - 1.890
     - 1.204
     - 0.816
   * - ``tck``
     - 0.695
     - 0.449
     - 0.310

The three clocks are asynchronous to each other. Each crossing inside the block passes a
two-flop synchronizer, a Gray pointer or data held under a synchronized
request, and its paths are bounded by a maximum delay of 7.0 ns without a
hold check.

The clocks need no phase relation, but their periods must keep the capture
buffers' activity flags visible to the other clock: the ``clk_host`` period
must be at least the ``clk_timer`` period plus 1 ns and at most twice the
``clk_timer`` period less 1 ns. With ``clk_timer`` at 140 MHz, ``clk_host``
may run from 75.3 to 100 MHz, and with ``clk_host`` at 100 MHz,
``clk_timer`` from 111.1 to 140 MHz. The derivation is in the Riom-TPU
specification, section "Clocks and gating". ``rst_timer_n`` and
``rst_host_n`` must each last at least five ``clk_timer`` and four
``clk_host`` periods, 40 ns at the rated clocks.

Port B of each capture buffer is clocked through a clock multiplexer that
the TAP's CLKSEL bit selects. It runs on ``clk_host`` in ``func`` and
``shift`` and on ``clk_timer`` in ``bist``. The mode files fix the select by
case analysis, so each mode times port B on one clock only.

The block has no scan clock multiplexer. In ``shift`` the tester must drive
``clk_timer`` and ``clk_host`` at 25 MHz through a clock selection in the
chip.

Resets
------

Each reset is asynchronous and active low. It is asserted at once and
released after two edges of its clock through a reset synchronizer.
``clk_timer`` and ``clk_host`` must run while their resets are asserted,
because the macro enables and the bridge are cleared synchronously; ``tck``
need not.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
   * - ``rst_timer_n``
     - ``clk_timer``
     - 40 ns at the rated clocks
     - both engines, the timer side of the bridge, the BIST controllers and
       the write sides of both capture buffers
   * - ``rst_host_n``
     - ``clk_host``
     - 40 ns at the rated clocks
     - the host interface, the host side of the bridge and the read sides of
       both capture buffers
   * - ``trst_n``
     - ``tck``
     - 80 ns
     - the TAP, with IDCODE in the instruction register and REQUEST and
       CLKSEL low

The chip can rely on these rules:

* A reset of one domain leaves the other domains running.
* Either ``rst_timer_n`` or ``rst_host_n`` empties both capture buffers.
* No port accepts a transfer while the logic behind it is in reset. A host
  access to an engine or a capture buffer gets no ``host_ack`` from the fall
  of ``rst_timer_n`` until the second ``clk_host`` edge after its release,
  and RESET_STATUS shows when the timer domain is ready.
* ``test_mode`` high bypasses the synchronizers, so in ``shift`` the resets
  act straight from the ports.

Modes
-----

The block is timed in three modes, with one SDC file for each.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - CLKSEL
     - use
   * - ``func``
     - 0
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - 0
     - scan shift through ten chains
   * - ``bist``
     - 0
     - 0
     - 1
     - memory BIST of the ten macros, run through the TAP

The chip must hold ``scan_en``, ``test_mode`` and ``scan_in`` low outside
``shift``, because ``func`` and ``bist`` are timed with these ports at 0.
Chains 0 to 8 hold the ``clk_timer`` flops and chain 9 the ``clk_host``
flops. The clock gates pass the clock while ``scan_en`` is high. TAP flops
are not on the chains.

BIST is run from the TAP with ``scan_en`` and ``test_mode`` low and all three
clocks running. ``clk_host`` is needed too, because the host side of each
capture buffer acknowledges the stop request on that clock. The tester:

#. writes BIST_CTRL with CLKSEL 1 and REQUEST 0,
#. writes BIST_CTRL with CLKSEL 1 and REQUEST 1,
#. reads BIST_STATUS until both DONE bits are set (about 5,150
   ``clk_timer`` cycles) and reads the FAIL bits,
#. writes CLKSEL 1 with REQUEST 0, then CLKSEL 0 with REQUEST 0.

The instruction codes and register fields are given in the Riom-TPU
interface, section "Test access port". The host can read the same results
in the BIST_STATUS block register. After BIST both capture buffers are empty
and the program memories hold undefined data, so the programs must be loaded
again. The host must not start a capture-buffer access while CLKSEL is 1
outside BIST.

Port budgets
------------

Input and output delays are the parts of the period that belong to the chip.
The budgets apply in all three modes, except that the scan ports are timed
only in ``shift``.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - timer pins
     - ``pin_in``, ``pin_out``, ``pin_oe``
     - ``clk_timer``
     - 3.2 and 0.0
     - 3.6 and 0.0
   * - interrupts, DMA
     - ``irq``, ``dma_req``
     - ``clk_timer``
     -
     - 2.5 and 0.0
   * - host port
     - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``, ``host_ack``,
       ``host_rdata``
     - ``clk_host``
     - 4.0 and 0.0
     - 4.5 and 0.0
   * - JTAG
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 16.0 and 0.0
     - 16.0 and 0.0
   * - scan chains 0 to 8
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk_timer``
     - 16.0 and 0.0
     - 16.0 and 0.0
   * - scan chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_host``
     - 16.0 and 0.0
     - 16.0 and 0.0

Note that the delays count from the clock as it arrives at the block's
registers (a register clock pin at the mean arrival of the tree, given per
corner under "Clocks"), not from the clock pin. The registers in the chip on
these paths must be clocked at about the same time, or the difference comes
out of the chip's part.
``tdo`` is launched on the falling edge of ``tck``. In ``func`` and ``bist``
the scan inputs are held at 0 and the scan outputs are not timed.
``scan_en`` and ``test_mode`` are static in all modes.

The reset ports are not timed against a clock. Their paths to the flops are
bounded by 7.0 ns, and they have no hold check at the block edge. Inputs are
assumed to be driven by ``sg13g2_buf_2`` (clocks by ``sg13g2_buf_8``), and
outputs see 10 fF (``pin_out`` and ``pin_oe`` 20 fF). Each switching port is
buffered inside the block. Timing uses a 5% derate on cells and wires.

Power
-----

The block grid is Metal5 (horizontal) and TopMetal1 (vertical), with
TopMetal1 straps 4 um wide at a pitch of 74.69 um. The macros' array supply
is joined to ``VDD`` inside the block. Each rail has five TopMetal1 pins on
the north edge and five on the south edge, 4 um by 4 um at the ends of its
straps. ``VDD`` pins lie at x = (2k+1)W/10 for k = 0 to 4, where W is the die
width, and each ``VSS`` pin is half a strap pitch further east.

The chip feeds each rail from five TopMetal2 taps on the north edge and five
on the south edge, landing on these pins. The block draws nothing on
TopMetal2 or TopVia2, so the chip places the TopVia2 on the pins. All
TopMetal2 over the block belongs to the chip.

The requirement allows a static drop of 2% of the supply per rail at 1.25
times full-load power, for the chip's grid and the block's together. The
block's limit is 1.6% at full-load power, measured by sign-off with the ten
pins of each rail as the sources. Run E36 measured 0.42% (4.5 mV) on
``VSS`` and 0.36% on ``VDD`` in sign-off. The project's own solve per
workload (``scripts/ir.sh``, the same ten pins a rail) reads 1.11% on
``VSS`` and 0.60% on ``VDD`` at full load, and 1.39% on ``VSS`` and 0.75%
on ``VDD`` at 1.25 times full load, which leaves the chip at least 0.61%
from its supply to the taps. Partial load reads 0.95% on ``VSS`` and 0.38%
on ``VDD``, idle 0.51% on ``VSS`` and 0.29% on ``VDD``.

Hand-off views
--------------

The views are made from the final database. ``make gds`` writes the layout
and ``make views`` the rest. Paths are relative to ``build/riom_tpu``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``final/riom_tpu.gds``
     - the kit's cell and SRAM layouts, fill included
   * - abstract
     - ``views/riom_tpu.lef``
     - outline, pins, obstructions on Metal1 to TopMetal1
   * - netlist
     - ``views/riom_tpu.v``, ``views/riom_tpu_fill.v``
     - without and with fill cells
   * - parasitics
     - ``views/riom_tpu_slow.spef``, ``views/riom_tpu_fast.spef``
     - maximum and minimum RC, the nominal extraction with its capacitance
       scaled by 1.12 and 0.88 (resistance nominal)
   * - constraints
     - ``views/func.sdc``, ``views/shift.sdc``, ``views/bist.sdc``
     - one file per mode, written out flat
   * - timing models
     - ``views/riom_tpu_slow.lib``, ``views/riom_tpu_typ.lib``,
       ``views/riom_tpu_fast.lib``
     - port timing in ``func`` at the slow, typical and fast corners, with
       maximum, nominal and minimum RC

The SDC views have the mean clock arrival resolved as reference pins on
registers of the block. The mode files in ``constraints/`` source the
sign-off command's SDC helper (``/opt/signoff/sdc.tcl``) instead, so they
read only where that command is installed.

The views of run E36 were read back by ``scripts/views_check.sh`` (OpenROAD
for the abstract, OpenSTA for the models, the SDC files and the SPEF) with
no error.

The timing models describe the ports of the routed block and leave out:

* ``shift`` and ``bist``, because the models are made in ``func`` with the
  capture buffers' port B on ``clk_host``,
* internal paths, crossings and the behaviour of the clock gates,
* arcs on ``scan_en``, ``test_mode`` and ``scan_in``, which are held by case
  analysis (``scan_out`` has arcs, although ``func`` does not time it),
* removal and hold on the resets, which carry only a setup arc of their
  rising edge,
* power,
* the block's assumed input drivers: the views are written from the mode
  SDCs without their ``set_driving_cell`` commands, since the timing model
  would otherwise count the assumed clock driver into every arc and show
  hold at the chip better than it is. The SDC files in the views carry no
  driving cells either; the chip's own drivers time the ports.

The area in the models is not the die area. The outline comes from the LEF.
For ``shift`` and ``bist``, the netlist, the SPEF and the mode's SDC must be
used.

The fast model is at 1.32 V and -40 C, the corner of the cells' fast view.
The kit has one fast view of the SRAM macro, at 1.32 V and -55 C, and the
fast model and the fast sign-off corner both use it.

Open items
----------

The README's table of targets and measured results gives the latest figures,
and ``signoff/pending`` lists each miss with its cause. They are not
repeated here, since they change with each run. The views above are made
from run E36 without the assumed input drivers.
