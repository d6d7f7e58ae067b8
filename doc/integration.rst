Integration notes
=================

Riom-TPU is delivered as one flat hard block. These notes are for the chip
that places it.

Views
-----

``make views`` builds the hand-off views under ``build/riom_tpu/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``riom_tpu.gds``
   * - abstract
     - ``riom_tpu.lef``
   * - timing
     - ``riom_tpu_<corner>.lib`` for the slow, typical and fast corners
   * - netlist
     - ``riom_tpu.v``
   * - parasitics
     - ``riom_tpu_<corner>.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``bist.sdc``

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
macros' array supply is joined to ``VDD`` inside the block. Each rail has
five TopMetal1 pins on the north edge and five on the south edge, at
x = (2k+1)W/10 for k = 0 to 4, with ``VSS`` offset half a strap pitch to the
east. The chip lands its TopMetal2 taps on these pins. The block draws no
TopMetal2, so chip-level TopMetal2 may run over it.

The IR limit of the requirements (2% per rail at 1.25 times full-load power)
is shared between the block and the chip. The block's own drop, fed at its
ten pins per rail, is reported in the power and IR reports. The chip must
keep its own drop to the pins within the rest.

Clocks and resets
-----------------

``clk_timer`` (140 MHz), ``clk_host`` (100 MHz) and ``tck`` (25 MHz) are
asynchronous to each other and enter on the north edge (``tck`` on the
south). Each reset is asynchronous, active low and synchronized inside the
block. Resets must be held for the minimum lengths in the specification,
with the clocks running. In scan shift the tester drives ``clk_timer`` and
``clk_host`` at 25 MHz, with ``scan_en`` and ``test_mode`` high.

Pins
----

Timer pins lie on the west edge in pin-number order, pin 0 at the north end,
with ``pin_in``, ``pin_out`` and ``pin_oe`` of one pin side by side. The pin
multiplexer must bring inputs synchronous to ``clk_timer`` and may take 3.2 ns
of the input period and 3.6 ns of the output period. Interrupt and DMA
requests leave from registers at the north edge with 2.5 ns left for the
interrupt controller. The host port has 4.0 ns of input delay and 4.5 ns of
output delay on ``clk_host``. JTAG and scan use the south edge with 16 ns.
