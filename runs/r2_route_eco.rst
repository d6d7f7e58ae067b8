R2: route on the rebuilt tree, and the first repair on the routed database
==========================================================================

G6 routed globally the database of the fixed clock-tree stage (commit
30e2929, the core of P10) with overflow 0. R2 routed it in detail in 22
minutes at four threads with no router marker, and two antenna rounds
cleared its 17 antenna nets. Its routed timing, extracted with the flow's
nominal rules, was already better than R1 without any repair:

.. code-block:: text

   before1  slow setup  -1.499 tns  -114.208 hold  -0.092  fast setup   2.699 tns     0.000 hold  -0.152  slew violations 64 cap 31

Cause
-----

The worst routed nets of R1 and R2 are ordinary two-pin nets that the
router took far round. In R1 the stamp multiplexer output of engine 1
(``u_stamp_select.cell_159`` to ``cell_160``) spans 282 um between the pins
and was routed over 1,645 um, 1,243 um of it on Metal5 (from the R1 DEF):

.. code-block:: text

   _15574_ 1644.9 {'Metal4': 374.88, 'Metal3': 27.36, 'Metal5': 1242.66}

Both pins lie in channels on either side of macro row R4. The macros block
the vertical layers, so such a net crosses the row only in the 60 um gap
between the columns or west of the macro field, and the router went west.
The extracted capacitance of 0.31 pF on a ``nand3_1`` gave a 4.25 ns slew.
The same happens to high-resolution gate enables (``u_hr.cell_47`` to the
gate ``cell_63``, 360 um apart in R1; 0.19 pF and a 3.6 ns slew on pin 23's
in R2) and to the BIST bus.

ECO round
---------

The new ECO stage (``flow/eco.tcl``, commit 8e48644) extracts the routed
database, repairs slew, setup with a 0.15 ns margin and hold in every mode,
legalizes the new and resized cells with the rest locked, and routes every
signal net again. Two faster forms failed on this OpenROAD: incremental
global routing in a fresh session stopped with GRT-0703 during repair, and
the router could not read back the wires of a database that had been
extracted in the session (DRT-1010, non-orthogonal wires at macro pins).

The repair itself predicted -0.26 ns, but the new routes found other
detours, so the routed result barely moved in WNS:

.. list-table::
   :header-rows: 1

   * - figure
     - R2 routed
     - after the ECO round
   * - func setup WNS, TNS (ns)
     - -1.499, -114.2
     - -1.456, -51.6
   * - hold WNS slow, fast (ns)
     - -0.092, -0.152
     - +0.060, -0.134
   * - slew, capacitance violations
     - 64, 31
     - 52, 23
   * - cells without fill
     - 39,004
     - 39,278

The worst path after the round goes through a string of 25 ``buf_1``
rebuffers in series that setup repair left on a side path of the sequencer
(about 2.5 ns). The ECO stage now takes such chains out and repairs again
without buffering, as the clock-tree stage already does.

The R2 layout has the P10 core, sized for 17% growth. The final-layout
check measures 39,288 cells and a utilization of about 62% without fill,
so R3 resizes the core for the measured growth.
