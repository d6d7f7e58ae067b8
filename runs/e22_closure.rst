Closure after E20: hold cells on late paths, bist crossings, hold round
=======================================================================

This record covers the changes after run E20 (commit 96c8779) and the runs
that tested them: probes on E20's final database (OpenROAD sessions, not
runs), XA (the ECO stage of commit 21817bd on E20's routed database, eight
threads, then finish, views, sign-off and the own checks), XA2 (the ECO
stage of commit 819a51c on the same database, four threads) and the
one-piece runs E22 (commit 21817bd, stopped at global route once XA's
sign-off was in), E23 (commit 819a51c) and E24 (commit e21de70). Figures
are from the runs named; sign-off figures are marked as such.

Hold cells on the next-address loop
-----------------------------------
E20 missed setup by 0.260 ns on the read half of engine 0's field 2 loop
(``A_DOUT[2]`` into ``fetch_data[2]``), and its address half was at
+0.064 ns, so the ECO's macro clock step could not clock the macro
earlier. A session on E20's final database with sign-off's parasitics, one
corner at a time, read each ``A_ADDR`` pin of that macro in func, bist and
shift:

.. list-table::
   :header-rows: 1

   * - pin
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
     - cells at the pin
   * - ``A_ADDR[7]``
     - +0.064
     - +1.079
     - +0.387
     - ``hold18430`` (``sg13g2_dlygate4sd3_1``), ``load_slew11028``, ``rebuffer14949``
   * - ``A_ADDR[4]``
     - +0.132
     - +0.997
     - +0.335
     - ``hold18451`` (``sg13g2_dlygate4sd3_1``), ``load_slew11043``, ``rebuffer14948``
   * - ``A_ADDR[1]``
     - +0.966
     - +0.639
     - +0.131
     - ``load_slew11034``, ``hold18961`` (``sg13g2_buf_2``)

The same figures held in all three modes. The two pins on the loop's
critical paths carried a ``sg13g2_dlygate4sd3_1`` each (0.67 ns at slow,
0.28 ns at fast), put there by hold repair before routing, while their
hold had over 0.3 ns to spare at fast with the cell in place. Exchanged
for a ``sg13g2_buf_2`` in the same session, ``hold18430`` left hold at
+0.447 ns slow and +0.133 ns fast and took the pin's setup from +0.064 to
+0.770 ns.

The ECO now does this in each round, after setup repair and before the
macro clocks (``flow/eco.tcl``, hold cells on late paths). Each delay cell
on a path short of the setup margin in func or bist, or on a path into a
macro whose outputs miss the margin by d that is short of the margin
plus d, is exchanged for the fastest of ``sg13g2_buf_2``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` whose loss of delay,
at each corner, leaves every hold path through it at the hold margin in
func, bist and shift; a cell's loss is taken off the room of the other
candidates in its fan-in and fan-out. On E20's final database the step
made 4 of 5 such cells faster (1.75 ns at slow in all) and took
``A_ADDR[7]`` to +0.920 ns of setup.

Hold round
----------
The hold miss of E20 (-0.003 ns at fast, ``b_din[2]`` to field 1
``B_DIN[2]`` of engine 1) was at -0.007 ns before each of E20's two ECO
rounds, and each round's repair left it at the margin as the placement
estimates of its changed nets read it; the routed wires did not. The ECO
now ends with one more round on the routed parasitics, which gives each
hold endpoint still short of the margin a delay cell of its own and is
routed only if it changed anything.

XA: the ECO on E20's routed database
------------------------------------
The ECO stage of commit 21817bd on a copy of E20's stages up to routing
(eight threads, as E20), then ``make views``, sign-off and
``make final-checks``. The ECO's record (two corners, its own
extraction, func)::

    before1  slow setup  -0.886 tns   -62.029 hold   0.104  fast setup   2.959 tns     0.000 hold  -0.007
    round 1: late hold cells: 4 of 4 delay cells on late paths made faster, 1.40 ns at slow in all
    round 1: macro clocks: 14 delay buffers removed
      g_engine[0].u_engine.u_sequencer.g_field[2].u_sram.u_macro out -0.263 in 0.657 hold 1.845: advanced 0.432 ns
    before2  slow setup  -0.075 tns    -0.185 hold  -0.150  fast setup   2.867 tns     0.000 hold  -0.007
    round 2: macro clocks: 2 delay buffers removed
      g_engine[0].u_engine.u_sequencer.g_field[2].u_sram.u_macro out -0.015 in 0.371 hold 1.759: advanced 0.145 ns
    before3  slow setup   0.024 tns     0.000 hold  -0.143  fast setup   2.867 tns     0.000 hold  -0.004
    hold round: shift hold leftovers: 10 delay cells, 0 endpoints without room
    after    slow setup   0.022 tns     0.000 hold   0.097  fast setup   2.867 tns     0.000 hold   0.048

E20 had the same macro at ``in 0.153`` and ``advanced 0.000 ns`` in round
1. At sign-off XA met setup in func and hold in every mode and corner
(worst +0.048 ns), and missed setup in bist at one endpoint:

.. code-block:: text

    fail setup/bist/slow_1p08V_125C: -0.026139 ns (at least 0),
      g_engine[0].u_capture_buffer.u_sram.u_macro/B_DOUT[17] to
      g_engine[0].u_capture_buffer.rd_data[17]$_DFFE_PP_/D

      5.5956 ^ ...u_capture_buffer.u_sram.u_macro/B_DOUT[17]
      5.8836 v ...u_capture_buffer.cell_208/Y (sg13g2_inv_1)     61.8 fF
      6.5270 ^ ...u_capture_buffer.cell_211/Y (sg13g2_o21ai_1)
      7.0000   max_delay
     -0.4930   library setup time
     -0.0261   slack (VIOLATED)

Bist clocks each capture macro's port B from ``clk_timer``, so this is a
crossing into ``clk_host`` bounded at 7.0 ns, while func times the same
path within ``clk_host``. The ECO repaired setup in func and shift only;
it now repairs bist as well, and its record ends with a bist line (commit
819a51c). XA's sign-off, with E20's figures still in ``runs/signoff.csv``,
read SIGNOFF FAIL: 27 passed, ``record`` failed on the setup figure
(-0.026 ns against E20's -0.260 ns) and ``slack`` open.

The own checks of XA: layout, scan shift (10 chains), four-state check,
BIST fault and clock gating passed; the clock-tree report still fails on
``clk_timer`` (3.399 to 6.124 ns, spread 2.725 ns, 251 useful-skew cells).

Idle power: a third attempt
---------------------------
The instance power of E20's idle run (``scripts/power.sh``'s activity on
the final database, slow corner) puts the 3.75 mW of standard cells in:
flops 1.11 mW (270 of them clocked in idle, 0.89 mW, of which the capture
buffers' pointer synchronizers are 72 flops and 0.30 mW), the ungated
registers' tree of ``clk_timer`` 0.70 mW (39 buffers), delay buffers
0.60 mW (89 of them toggling), the tree of ``clk_host`` 0.51 mW, other
clock buffers 0.34 mW, the tree's root 0.11 mW and the port-register tap
0.06 mW.

The third attempt took every clock buffer that runs while the engines are
halted (the buffers between the ``clk_timer`` and ``clk_host`` ports and
the first clock gate, 177 in all) to a smaller cell in a session on E20's
final database, with its wires, parasitics and activity unchanged: 88
``sg13g2_buf_8`` to ``sg13g2_buf_4`` and 77 delay buffers with one load
from ``sg13g2_buf_4`` to ``sg13g2_buf_1``. This is an estimate from one
session, not a run:

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - E20
     - cells made smaller
   * - idle standard cells
     - 3.747 mW
     - 3.146 mW
   * - full-load standard cells
     - 21.430 mW
     - 20.830 mW
   * - idle share
     - 17.5%
     - 15.1%
   * - worst register clock-pin slew
     - 183 ps
     - 300 ps
   * - worst setup, func, one corner
     - -0.260 ns
     - -0.419 ns

The cells of the always-running trees give 0.6 mW, which leaves idle just
over the 15% limit even with no care for slew and timing: the power left
is the 270 flops clocked in idle and the always-running wires. Closing it
takes fewer ungated flops in the RTL (the synchronizers and host-side
state of the capture buffers first), which is an architecture change and
was not made. The session's script::

    read_db build/riom_tpu/final/riom_tpu.odb    ;# E20
    # slow Liberty, constraints/func.sdc, final/riom_tpu_slow.spef,
    # read_vcd of power/idle/activity.vcd or power/workload/activity.vcd
    # (scope power_dump/bench/dut); sta::design_power before and after;
    # clock buffers found by walking from the clk_timer and clk_host nets
    # through sg13g2_buf_* cells; replace_cell buf_8 -> buf_4, and
    # delaybuf* with one load buf_4 -> buf_1

Clock-tree targets: useful skew capped (XB)
-------------------------------------------
The clock-tree report of E23 puts ``clk_timer`` at 3.399 to 6.245 ns
against 6.0 ns and a spread of 2.5 ns. Read one corner at a time on E23's
final database, the latest clock pins are engine 0's capture macro
``A_CLK`` (6.245 ns), BIST compare registers behind useful-skew cells
(``g_engine[0].u_mbist.read_data[139]``, 6.108 ns) and registers of the
ungated tree and the bridge (``u_capture_buffer.reset_hold``,
``u_host_bridge.rdata``, 6.03 to 6.07 ns).

XB ran the ECO of commit e21de70 on E23's routed database at six threads,
with each register's useful skew capped 0.1 ns below min(6.0 ns, the
clock's earliest latency plus 2.5 ns) at its clock pin (ceiling 5.81 ns
for ``clk_timer``), then the finish stage by hand for the clock-tree
report. It put 193 delay cells in (E23: 213), ended at +0.041 ns of setup
and +0.050 ns of hold in the ECO's view, and read ``clk_timer`` 3.402 to
6.096 ns, spread 2.694 ns, still over both targets. Its latest pins were
registers of the ungated tree (engine 0's capture buffer ``reset_hold``,
6.096 ns; engine 1's MBIST ``reset_hold`` and request synchronizer,
6.045 ns) and capture-buffer ``a_din`` registers (6.03 ns). The cap was
not adopted: it misses the targets, XB had no sign-off, and the rest of
the gap is the tree's own. The change was not committed.

Repeatability
-------------
E23 ran E20's flow up to routing at the same inputs and thread count, and
its synthesized netlist and placed database were equal to E20's byte for
byte, but its tree-stage database was not, and its routed setup read
-0.866 ns where E20's read -0.886 ns. The tree stage's log differed only
in the order of its two port-register lines. ``port_registers`` in
``flow/cts.tcl`` returned ``lsort -unique`` of odb handles, whose text is
an address that changes from run to run, so the order of the port
registers, and with it which eight registers share a tap buffer, did
too. The list is now sorted by instance name, as is the list of clock
nets left without loads (commit e21de70). Two tree stages from E20's
placed database at four threads then wrote the same database; that is
two runs, not a proof that no other order in the flow depends on
addresses.

E23
---
``make signoff`` of commit 819a51c from a clean checkout, 116 minutes at
eight threads. The ECO's record (two corners, its own extraction)::

    before1  slow setup  -0.866 tns   -61.080 hold   0.103  fast setup   2.963 tns     0.000 hold   0.010
    round 1: late hold cells: 2 of 4 delay cells on late paths made faster, 0.83 ns at slow in all
    round 1: macro clocks: 9 delay buffers removed
    before2  slow setup  -0.041 tns    -0.093 hold  -0.146  fast setup   2.869 tns     0.000 hold   0.008
    round 2: macro clocks: 1 delay buffers removed
    before3  slow setup   0.053 tns     0.000 hold  -0.146  fast setup   2.869 tns     0.000 hold   0.008
    hold round: shift hold leftovers: 6 delay cells, 0 endpoints without room
    after    slow setup   0.053 tns     0.000 hold   0.084  fast setup   2.882 tns     0.000 hold   0.051
    bist     slow setup   0.053 tns     0.000 hold   0.084  fast setup   2.882 tns     0.000 hold   0.051

Sign-off of the run (``make signoff``'s own ``signoff run``) passed every
timing item and read SIGNOFF FAIL on two others: ``slack`` failed with
``nothing fails under the pending row riom_tpu:slack: remove the row``, and
``record`` compared the setup figure with E20's in ``runs/signoff.csv``.
With that row removed from ``signoff/pending``, ``signoff run
signoff/riom_tpu.toml --record -D build=...`` on E23's build from the
checkout read::

    SIGNOFF PASS riom_tpu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.053 ns in func and bist at slow, +0.087 ns in shift;
hold +0.084 ns slow, +0.070 ns typical, +0.051 ns fast; port skew of
``clk_timer`` 0.429 ns slow, 0.261 ns typical, 0.213 ns fast; clock-pin
slew 125 ps at typical; worst capacitance 295.1 fF against 300 fF; IR drop
0.50%; power 32.03 mW (11.55 mW in clock trees); standard-cell area
708,418 um2, 56.15% of the core without fill.

The worst setup paths of ``clk_timer`` in func at slow
(``timing/func/slow_1p08V_125C/setup.rpt`` of the run's sign-off)::

    +0.0527  ...u_prescaler.time_base[5] -> engine 1 field 3 program macro (A_ADDR)
    +0.0593  ...u_sequencer.fetch_opcode[1] -> engine 1 pin 2 high-resolution clock gate
    +0.0674  ...u_sequencer.fetch_data[14] -> engine 0 field 1 program macro (A_ADDR)
    +0.0741  engine 1 field 2 program macro (A_DOUT) -> ...u_sequencer.fetch_data[28]
    +0.0744  ...u_sequencer.fetch_data[14] -> engine 0 field 1 program macro (A_ADDR)

The own checks of E23 (``make final-checks``) passed layout, scan shift
(10 chains), the four-state check, planted-fault BIST, gating share (96.1%),
IR per workload (1.04% ``VSS`` at 1.25 times full load) and the views read
back, and failed:

- ``scripts/power.sh``: idle 17.61% of full-load standard-cell power
  against 15% and shared power C 17.61% against 10% (full load 21.35 mW of
  standard cells, idle 3.76 mW, partial 52.56%);
- ``flow/clock_report.tcl``: ``clk_timer`` 3.399 to 6.245 ns, spread
  2.846 ns, with 213 useful-skew delay cells (up to 0.675 ns at one pin).

E23 is not a repeat of XA: its tree stage grouped the port registers on
their tap buffers in another order (see "Repeatability"), and global
routing, routing and the ECO followed from there.

E24
---
``make signoff`` of commit e21de70 from a clean checkout, 118 minutes at
eight threads, the head's flow. Its tree stage and global route read as
E23's (-0.717 ns and -0.779 ns), and its routed setup -0.912 ns. The
ECO's record::

    before1  slow setup  -0.912 tns   -61.231 hold   0.093  fast setup   2.964 tns     0.000 hold   0.010
    round 1: useful skew: 253 delay cells at the clock pins of 139 registers
    round 1: late hold cells: 2 of 4 delay cells on late paths made faster, 0.83 ns at slow in all
    round 1: macro clocks: 8 delay buffers removed
    before2  slow setup  -0.043 tns    -0.107 hold  -0.151  fast setup   2.873 tns     0.000 hold   0.005
    round 2: macro clocks: 2 delay buffers removed
    before3  slow setup   0.038 tns     0.000 hold  -0.150  fast setup   2.873 tns     0.000 hold   0.005
    hold round: shift hold leftovers: 9 delay cells, 0 endpoints without room
    after    slow setup   0.038 tns     0.000 hold   0.088  fast setup   2.885 tns     0.000 hold   0.050

Its own sign-off passed every timing item and read SIGNOFF FAIL on the
stale pending row for ``slack`` and on ``record``, as E23's did. Sign-off
of its build from the checkout, the row removed, with ``--record``
(which wrote ``runs/signoff.csv``) read::

    SIGNOFF PASS riom_tpu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.038 ns in func and bist at slow,
+0.047 ns in shift; hold +0.088 ns slow, +0.074 ns typical, +0.050 ns
fast; port skew of ``clk_timer`` 0.413 ns slow, 0.247 ns typical,
0.202 ns fast; clock-pin slew 125 ps; worst capacitance 296.9 fF; IR drop
0.50%; power 32.19 mW (11.71 mW in clock trees); standard-cell area
709,236 um2, 56.18% of the core without fill.

Own checks of E24: layout, scan shift, four-state check, planted-fault
BIST, gating share, IR per workload and the views passed; idle power
17.52% and shared power C 17.52% (full load 21.51 mW of standard cells,
partial 52.91%) and the clock-tree targets (``clk_timer`` 3.411 to
6.239 ns, spread 2.828 ns, 253 useful-skew cells) failed.

