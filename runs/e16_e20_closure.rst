Closure after E12: macro clocks, port registers, scan input hold
=================================================================

This record covers the changes after run E12 (commit 48cd3f6) and the runs
that tested them: X5 to X7 (single stages on E12's databases, 6 threads)
and the one-piece runs E16 to E20 (8 threads). Figures are from the runs
named; sign-off figures are marked as such.

Next-address loop
-----------------
E12 ended with 23 setup misses, all on fetch registers fed by a program
macro's ``A_DOUT`` (worst -0.184 ns), and the record of E12 put them down
to a loop too short for the period. The sign-off report of E12
(``timing/func/slow_1p08V_125C/sta.tsv``) does not bear that out. For each
program macro, the worst setup slack of the paths from its ``A_DOUT`` pins
(read half) and into its ``A_ADDR`` pins (address half) are:

.. list-table::
   :header-rows: 1

   * - engine, field
     - read half (ns)
     - address half (ns)
     - sum (ns)
   * - 0, 0
     - +0.152
     - +0.339
     - +0.491
   * - 0, 1
     - +0.272
     - +0.121
     - +0.393
   * - 0, 2
     - -0.184
     - +0.642
     - +0.458
   * - 0, 3
     - +0.173
     - +0.230
     - +0.404
   * - 1, 0
     - +0.062
     - +0.500
     - +0.562
   * - 1, 1
     - +0.219
     - +0.332
     - +0.551
   * - 1, 2
     - -0.031
     - +0.497
     - +0.466
   * - 1, 3
     - +0.461
     - +0.158
     - +0.618

A later macro clock moves slack from the read half to the address half
and back, so every macro's loop had 0.39 to 0.62 ns to spare; field 2 of
each engine was clocked too late for it. Its clock came through a chain of
seven delay buffers that the tree builder had put there to balance the
macro against the registers. The ECO now removes delay buffers of such a
chain, from the macro upwards and only where they clock nothing but macro
clock pins, as far as half the difference between input and output slack
and as far as every macro's input setup and output hold allow, in func and
bist (``flow/eco.tcl``, macro clocks).

- X5 (commit 2846005, ECO stage on E12's routed database): in round 1,
  before setup repair, fields 1 and 2 of engine 0 had no input slack
  (-0.339 and -0.060 ns), so only field 2 of engine 1 and the two capture
  macros moved; in round 2 field 2 of engine 0 moved by 0.312 ns. Setup
  after the ECO (two corners, the ECO's own extraction): -0.087 ns and TNS
  -0.10 ns, against E12's -0.184 ns and -1.5 ns; the worst path is now
  ``time_base`` through the compare into ``writeback_data``, not a macro.
- The step now runs after each round's setup repair (commit 7be05ea).

Write-back clear
----------------
X7 (commit a0527a4, ECO stage on E12's routed database) moved field 2 of
engine 0 in round 1 and ended at -0.150 ns (TNS -0.20 ns, two corners);
the worst paths ran from ``time_base`` through the compare of COMPARE, the
match and the write-back value into ``writeback_data``, launched by the
engine register tree 0.67 ns after the result registers' clock. Only a
matching COUNT or ANGLE changes the write-back value (it writes 0), and
their match does not use the time compare, so the clear is now written
from ``data_reached`` and ``edge_seen`` (commit 289f734). The change keeps
the behaviour: yosys ``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct`` proved the old and new sequencer equal (5,172
equivalence cells), and the same script left 32 cells unproven when the
clear was written without ``edge_seen``. This check was run by hand and is
not part of the repository.

Port registers
--------------
Sign-off holds every port register within 0.5 ns of its clock's mean
register arrival. On E12 100 of 200 were over at slow (worst 1.125 ns): the
request and interrupt registers at the end of the ungated registers'
29-buffer delay chain, and the pin registers behind the pin gates. The tree
builder had put 5 and 8 delay buffers ahead of the two pin gates, to
balance the shallow pin trees against its deepest branches.

The tree stage now removes delay buffers ahead of each pin gate, from the
gate upwards and only those that clock nothing but that gate, until the
median of the gate's port registers reaches the mean, and moves port
registers still more than 0.25 ns late (the request and interrupt
registers) to an earlier net of their own clock path through a buffer of
their own (``flow/cts.tcl``, port registers). Port register arrivals at
the end of the tree stage, with placement parasitics, from E12's placed
database:

.. list-table::
   :header-rows: 1

   * - run
     - step
     - mean at slow (ns)
     - worst distance (ns)
     - over 0.5 ns
     - setup after the stage (ns)
   * - E12
     - none
     - 5.048
     - 0.938
     - 169
     - -0.195 (TNS -8.46)
   * - X6
     - every late port register to an earlier tap, two buffers below each
       high-resolution gate
     - 5.148
     - 0.851
     - 96
     - -0.195 (TNS -8.42)
   * - X6b
     - delay buffers ahead of the pin gates removed, request and interrupt
       registers to an earlier tap
     - 4.994
     - 0.275
     - 0
     - -0.195 (TNS -8.24)

X6's taps hung eight registers each on a buffer at the tap's driver, which
left engine 0's pin registers 0.71 to 0.85 ns late, because their earliest
tap below the pin gate was the gate itself. X6b moved whole pin trees and
was kept. At global route X6b read func setup -0.317 ns (TNS -17.0 ns)
against E12's -0.316 ns (-15.3 ns), and shift setup -0.288 ns against
+0.056 ns: hold repair had put three delay cells (2.24 ns) on the shared
part of a host crossing path into ``u_host_bridge.state``, where E12's
repair had put one before the branch. That path is bounded at 7.0 ns in
shift, and the ECO repairs shift setup.

Scan input hold
---------------
E9 to E12 each missed shift hold at sign-off from ``scan_in[6]`` to its
first chain flop (E12: -0.238 ns), although the ECO pads input-port paths
to a wider margin. The cause was found on X5: ``read_sdc`` adds to the
constraints of the session, and func and bist hold ``scan_in[*]`` at 0 by
case analysis. Every stage reads func first, so its later shift session
kept that case, and no shift repair, at the tree, at global route or in
the ECO, saw a path from a scan input. On X5's result the path read "no
paths found" in the ECO's kind of session, and -0.24 ns once the case was
taken off, the same as a session with one corner loaded, as sign-off
loads them. The earlier explanation, two reference registers about 0.6 ns
apart, was wrong.

The stages now read each mode through ``read_mode`` (``flow/modes.tcl``),
which takes the scan inputs' case analysis off first (commit a0527a4), and
the input-port hold margin is back to 0.20 ns. Func's and bist's false
path to the scan outputs cannot be taken back in a session, so the stages'
shift timing still leaves the scan output paths to sign-off.

Clock-pin slew
--------------
E12's one clock pin over 150 ps at typical (172 ps) was a far sink of a
leaf net, ``g_engine[1].u_mbist.reset_hold[0]``, 420 um from its leaf
buffer and 249 ps at slow. The ECO gives clock pins over 0.19 ns at slow a
clock buffer among them (``flow/eco.tcl``, clock pin slew); X5 inserted two
in round 1 and none in round 2.

Runs
----
- E16 (commit 2846005) and E17 (commit 7be05ea) were stopped at global
  route and at the tree stage when the scan input cause was found.
- E18 (commit a0527a4) holds every flow change above except the
  write-back clear. Its tree stage equalled X6b (-0.195 ns, the same delay
  buffers removed and the same eight registers tapped), global route read -0.316 ns (TNS -17.3 ns) and
  shift -0.214 ns, and the ECO ended at -0.117 ns (TNS -0.83 ns, two
  corners) with hold +0.133 ns slow and +0.034 ns fast. Its worst paths
  were again the time compare into ``writeback_data``, from
  ``fetch_data[8]``, the compare's other operand. The stage then failed on
  its own check of the log: the tap net of the tree stage carried the
  buffer's name, ``port_tap_0``, and its SPEF nodes read as pins of that
  instance (STA-1652). The net is now named ``port_clock_N`` (commit
  96c8779).
- E19 (commit 289f734, the write-back clear) stopped at the power grid:
  the smaller netlist gave a die 2,210.88 um wide and a TopMetal1 pitch of
  73.695 um, whose rail spacing left the 0.005 um grid (PDN-0118). The
  pitch is now rounded to 0.01 um (commit 83c78e4). Run again, its tree
  stage read -0.717 ns (TNS -42.4 ns) on the capture macro's read data into
  the BIST compare registers, 1.8 ns apart in clock, a class that the
  ECO's useful skew and macro clocks serve; it was stopped at global route
  for E18's naming fault.
- E20 (commit 96c8779) ran in one piece; its figures are in the next
  section.
- E20's ECO read output-port hold at -0.143 ns at slow (two corners) on
  engine 1's ``pin_out`` and ``pin_oe``. Two changes followed (commits
  c62611c and 57ced1c): the tree stage aimed the pin registers' median
  0.15 ns after the mean, and the hold leftovers padded an output port at
  its driving buffer's input. On E20's ECO database, with two corners
  loaded, the second put 200 delay cells in and took that hold from -0.143
  to +0.056 ns. E20's sign-off then read output-port hold at +0.094 ns or
  more, so both were taken back (commit b8c3d1f); E21 (commit 57ced1c)
  runs them as an experiment.

E20 at sign-off
---------------
``make signoff`` from a clean checkout of commit 96c8779 took 107 minutes
at eight threads (global route 20, detailed route 13, ECO 35). Sign-off
ended in SIGNOFF FAIL. Its ``clocks`` and ``electrical`` checks failed only
on the pending rows, which E20 had cleared, and ``record`` on the figures
recorded from E12; both were renewed from E20 afterwards.

.. list-table::
   :header-rows: 1

   * - class
     - E12
     - E20
   * - setup, func and bist, slow
     - -0.184 ns, 23 endpoints
     - -0.260 ns, 14 endpoints, TNS -1.1 ns
   * - shift setup
     - +0.011 ns
     - +0.152 ns
   * - hold
     - shift -0.238 ns at ``scan_in[6]``
     - -0.003 ns at fast, one macro ``B_DIN`` (every mode); slow +0.101 ns
   * - output-port hold
     - met
     - +0.178 ns slow, +0.094 ns fast
   * - slew, capacitance
     - 1 capacitance pin
     - none
   * - port skew, ``clk_timer``
     - 1.125 ns, 100 of 200 over
     - 0.405 ns slow, 0.243 ns typical, 0.200 ns fast, none over
   * - clock-pin slew, typical
     - 172 ps, 1 pin
     - 125 ps
   * - idle power share
     - 17.3%
     - 17.5%
   * - ``clk_timer`` tree
     - 3.37 to 6.40 ns
     - 3.40 to 6.13 ns

The setup misses are the next-address loop of engine 0's field 2. Per
program macro, from E20's sign-off report (worst read half, worst address
half, sum): engine 0 fields 0 to 3 at +0.824, +0.398, -0.196 and +0.539 ns,
engine 1 at +0.288, +0.411, +0.200 and +0.513 ns. The ECO had read field 2
at -0.263 ns out and +0.153 ns in after its first setup repair and moved no
buffer, since the input slack above the 0.05 ns margin, 0.10 ns, was less
than one delay buffer; the loop of that macro is short with E20's
placement, by 0.196 ns. From
the sign-off report (clock lines left out)::

     5.3187 ^ ...g_field[2].u_sram.u_macro/A_CLK
    10.9569 ^ ...g_field[2].u_sram.u_macro/A_DOUT[2]   (5.638 ns access)
    11.2557 ^ ...u_sequencer.fetch_data[2]$_DFF_P_/D
    11.3129 ^ ...u_sequencer.fetch_data[2]$_DFF_P_/CLK (4.171 ns insertion)
    10.9955   data required time
    -0.2601   slack (VIOLATED)

The address half of that loop, read afterwards from E20's final database
with the slow corner alone (``A_ADDR[7]`` of field 2, +0.064 ns), carries
1.45 ns of hold delay cells: a ``sg13g2_dlygate4sd3_1`` in the select
logic (0.69 ns) and one at the macro pin (0.76 ns). The short paths into
the same pins need them, since the macro's input hold at slow is large,
and they delay the compare path as well. The path also starts at a
``fetch_data`` flop of the smallest drive (1.01 ns clock-to-output at
0.96 ns slew) into a ``sg13g2_buf_1`` fanout (0.76 ns). In the same
session, that flop sized to ``sg13g2_sdfrbpq_2`` and the buffer to
``sg13g2_buf_4`` took the pin from +0.064 to +0.126 ns only (a probe with
the routed wires unchanged, not a run), so the hold cells are the lever:
padding only the short branches into ``A_ADDR`` would give the loop its
0.2 ns. The ECO does not do that yet::

     5.88 ^ ...u_sequencer.fetch_data[14]$_DFF_P_/Q        (1.01)
     6.64 ^ fanout12572/X (sg13g2_buf_1)                    (0.76)
    11.24 ^ hold18428/X (sg13g2_dlygate4sd3_1)              (0.69)
    12.46 v hold18430/X (sg13g2_dlygate4sd3_1)              (0.76)
    12.46 v ...g_field[2].u_sram.u_macro/A_ADDR[7]
    12.53   data required time
     0.06   slack (MET)

The output-port hold that E20's ECO read at -0.143 ns, two corners
loaded, is +0.094 ns or more at sign-off, one corner at a time, so the
changes made for it after E20 (c62611c, 57ced1c) were not needed for that
figure. They would add about 200 delay cells, and they were taken back, so
that the flow at the head of main is E20's. E21 ran those two commits as
an experiment and was stopped at sign-off: its ECO ended at -0.705 ns
(TNS -22.5 ns, two corners), worse than E20's -0.260 ns at the same point,
with the worst path from ``fetch_data`` into ``writeback_data`` of engine
1, and its output-port padding put no delay cell in, since the offset had
already moved the pin registers later.

