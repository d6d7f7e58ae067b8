P1: first placement
===================

The first full-size run took the synthesized netlist (19,312 logic cells at
``HR_UNITS`` 32) through floorplan, power grid, scan replacement and
timing-driven global placement, with ``repair_design`` but no setup repair.

.. code-block:: text

   die           2105.76 x 1319.22 um
   core          2081.76 x 1296.54 um, 2699085 um2
   utilization   52.9% now, 55.9% with the expected growth
   func   setup wns   -2.615 ns  tns   -249.181 ns  hold wns   -0.540 ns

The worst paths were of two kinds:

* Program macro ``B_DOUT`` to the BIST compare registers (``u_mbist.read_data``),
  which the placer put beside the BIST controller in the middle column. The
  macro's clock-to-output is 5.65 ns, so the 1.2 mm route and an ``a21oi_1``
  driving 0.24 pF left -2.62 ns.
* ``A_DOUT`` to the fetch register through the forwarding multiplexer, with
  unsized gates driving 0.15 pF (1.9 ns slew), -2.49 ns.

The conclusion was that the registers that sample ``DOUT`` must be held beside the
macros, and that timing repair was needed at placement. The scan check also
failed here: nine chains of 555 flops against the 500 planned. With ten scan
ports fixed, the limit was raised to the measured length and the
specification updated.
