Closure after E24: gated pointer synchronizers and clock-tree attempts, not adopted
===================================================================================

This record covers the attempts after run E24 (commit e21de70) and the runs
that tested them. None of them was adopted: the design stays E24's, which
passes sign-off, and the attempts stay in the history of branch
``idle-sync``, merged without its changes (commit fb3e33b). They are the
RTL change that puts the capture buffers' pointer synchronizers behind
clock gates of their own (commits 4891821 to 45249e8) and run E25 of commit
aa23b25 (``make signoff`` from a clean checkout, eight
threads); two attempts at the clock-tree targets, XC (the ECO stage of
commit 1fe54a1 on E24's routed database, six threads, then the finish
stage by hand), XD (the tree stage of 1fe54a1 on E25's placed database, six
threads) and E26 (``make signoff`` of 1fe54a1 from E25's placed database,
stopped by a crash at global route), after which 1fe54a1 was reverted; and
E27 and E28, the ECO of commits 678ef24 and 864d7cf, which clock a macro
port later where its input paths miss, on E25's routed database (``make
signoff`` in E25's build folder at eight threads, every stage up to routing
unchanged). Two bench checks written for the RTL change, a status check
during a push burst and a host reset during a drain, hold for E24's design
too and were kept (commit 634511f). Figures are from the runs named.

Idle power: the pointer synchronizers
-------------------------------------
E24's idle run put 3.77 mW into the standard cells, 17.5% of full load
against 15%. By instance (``scripts/power.sh``'s idle activity on E24's
final database, slow corner), the clock trees that run while the engines
are halted took 2.17 mW (``clk_timer`` up to the engine gates and the
ungated registers 1.49 mW, ``clk_host`` 0.68 mW), and the largest group of
flops clocked in idle was the capture buffers' pointer synchronizers:

.. list-table::
   :header-rows: 1

   * - group (E24, idle)
     - flops
     - idle power (mW)
   * - ``u_read_pointer_sync`` (``clk_timer``)
     - 36
     - 0.174
   * - ``u_write_pointer_sync`` (``clk_host``)
     - 36
     - 0.124
   * - ``write_pointer_seen`` (``clk_host``)
     - 18
     - 0.062
   * - port B address (``b_addr``, loaded on every idle clock)
     - 16
     - 0.055

These 90 synchronizer flops were the bulk of the 220 ungated flops, against
the 150 of design review case R6. In the change, each side of a capture buffer keeps
an activity flag on its free clock, which crosses through a ``tpu_sync``,
and the other side's pointer synchronizer (with the host side's extra
stage) runs behind a clock gate that the flag opens and holds open for two
more edges after the synchronized flag falls, so that the last pointer
passes both stages and the extra stage. The write-pointer gate is also
open while the host side is in reset or its read side is cleared, and the
read-pointer gate while the host side is seen in reset. A pointer then
reaches the other side up to two clocks of that side later than through a
free synchronizer (a push is seen by the host within 5 ``clk_host`` cycles
instead of 3 ``clk_host`` and 1 ``clk_timer`` cycle). The port B address
loads only on a pop. The placed netlist of E25 has 148 ungated flops of
5,658.

The change was reviewed from the requirements and the changed sections of
the specification alone. The review found the reset table silent on the
write side at a host reset, which the RTL already emptied through its
host-ready synchronizer (now a test of its own, kept), and the stated
width of ``read_active`` wrong after a clear (10 ns, not 20 ns, still 2.9 ns
over a ``clk_timer`` period); both were worded on the branch. Sign-off's
mutation run left one new survivor, engine 0's ``write_active``
synchronizer inverted, which keeps the host side's copy of the level still
during a push burst. A status check during a 240-push burst kills it (level
1 read 368 ns into the burst, against 14 to 29). Two mutants written
by hand failed the bench as it was: the gate without its two hold edges and
the read-pointer gate without its host-reset term. A third, the
write-pointer gate without its clear term, survives the bench: after a timer
reset the write side's reset-hold activity reopens the gate within about
one ``clk_host`` cycle of the read side leaving its clear, and the host
interface's own timer-ready synchronizer holds capture reads for that
long. The RTL keeps the term, and the weakness of the bench stands listed.

E25 ran the change in one piece. Idle power fell by 0.42 mW, mostly in
the flops clocked in idle (sequential power 1.10 to 0.77 mW), while the
trees that run in idle barely moved (clock power 2.49 to 2.41 mW):

.. list-table::
   :header-rows: 1

   * - figure (``scripts/power.sh``, slow corner)
     - E24
     - E25
   * - idle standard cells
     - 3.77 mW, 17.52%
     - 3.35 mW, 16.00%
   * - full-load standard cells
     - 21.51 mW
     - 20.95 mW
   * - partial load
     - 52.91%
     - 52.03%
   * - ungated flops
     - 220 of 5,640
     - 148 of 5,658
   * - ``clk_timer`` tree power at full clock activity (clock-tree report)
     - 12.29 mW
     - 9.53 mW

Idle stays 1.0 point over its limit, and the shared power C 6.0 points over
the 10% of R6. What is left in idle is the trees themselves: the
``clk_timer`` root, the chains of delay buffers that balance the gated
branches ahead of their gates, the ungated registers' tree and the
``clk_host`` tree (2.41 mW of the 3.35 mW). A delay chain cannot move below
its gate, because the gates' enables have too little setup to give (engine
0's write gate +0.437 ns, the BIST gate +0.241 ns on E24, against chains of
2.5 to 3.5 ns).

E25's sign-off read SIGNOFF FAIL on three items:

* ``slack``: setup -0.040 ns at one endpoint, ``A_ADDR[7]`` of engine 1's
  field 0, the address half of the next-address loop, with +0.184 ns on
  that macro's ``A_DOUT`` and +0.152 ns of hold at ``A_ADDR``. The ECO's
  macro clock step only moved macros earlier.
* ``crossings``: the entry that named ``read_pointer`` matched nothing.
  E24's netlist had merged ``read_pointer[8]`` with ``read_gray[8]``, so the
  crossing started there; with the read pointer in registers of its own,
  only ``read_gray`` crosses. On E25's build with the entry removed the
  check passes (13 of 13).
* ``record``: E24's figures in ``runs/signoff.csv``.

Everything else passed, hold by +0.050 ns at fast, shift setup by
+0.123 ns, and the clock-tree report read ``clk_timer`` 3.551 to 6.495 ns
with 445 useful-skew cells (E24: 253), ``clk_host`` 1.498 to 2.433 ns.

Clock-tree targets: two more attempts
-------------------------------------
E24 read ``clk_timer`` 3.411 to 6.239 ns (spread 2.828 ns) against 6.0 ns
and 2.5 ns. Traced on its final database one corner at a time, the latest
pins had three causes:

* engine 0's capture macro ``A_CLK`` (6.239 ns), behind six delay buffers
  below its write gate;
* the host bridge's read data registers (5.995 to 6.053 ns), behind its gate
  at the end of a 28-buffer chain, and the ungated registers (reset holds,
  request synchronizers, 6.01 to 6.10 ns) at the end of another;
* BIST compare and prescaler registers behind the ECO's useful-skew cells
  (up to 6.122 ns).

XC (second attempt) ran the ECO with three steps against a ceiling of
min(6.0 ns, earliest + 2.5 ns) less 0.1 ns: useful skew capped below it, as
in XB; macro clock pins over it advanced by their own chains; and clock
gates whose registers are over it advanced by the delay buffers that clock
nothing but the gate. The macro step advanced engine 0's capture macro by
0.951 ns. The gate step removed nothing: the bridge gate was 0.23 ns over
with 0.088 ns of room, the write gate of engine 0 0.22 ns over with
0.065 ns, because the gated registers' own D setup bounds the advance.

.. list-table::
   :header-rows: 1

   * - figure
     - E24
     - XC
   * - ``clk_timer`` insertion, spread (ns)
     - 6.239, 2.828
     - 6.082, 2.663
   * - useful-skew cells
     - 253
     - 248
   * - setup, ECO view (ns)
     - +0.038
     - -0.056 (engine 0 ``fetch_data[2]``, the next-address loop)

XD (third attempt, first at the tree stage) removes, while a clock's latest
register or macro clock pin is over min(insertion target, earliest +
spread target) less 0.2 ns, the delay buffer nearest to that pin on its
clock path, through its clock gates, that drives nothing but the next cell
of the path. A first version that stopped at clock gates found nothing to
remove for 22 pins (the new read-pointer synchronizer gates, the bridge),
and one that counted every delay buffer took 53 from ``clk_host``'s paths
without lowering it. The version in commit 1fe54a1, on E25's placed
database with placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure (tree stage)
     - E25
     - XD
   * - ``clk_timer`` (ns)
     - 3.682 to 6.128, spread 2.446
     - 3.682 to 5.846, spread 2.164
   * - delay buffers removed
     - 0
     - 4 (two ahead of engine 1's read-pointer synchronizer gate, one of
       engine 1's capture macro branch, one ahead of the bridge gate)
   * - setup after the tree's repair (ns)
     - -0.441, 86 endpoints
     - -0.441, 74 endpoints
   * - hold delay cells at the tree
     - 1,709
     - 1,675

E26 ran commit 1fe54a1 (XD's tree stage and XC's ECO) from E25's placed
database. Its tree stage wrote the same database as XD's last version, at
eight threads against six (equal MD5 sums). Global route
stopped: OpenROAD crashed (signal 11) in its hold repair, with
``u_host_bridge.rdata[25]`` at -0.658 ns of hold, after the bridge gate had
come 0.13 ns earlier. Since the tree-stage change had not been carried to a
routed result and XC's ECO steps had cost setup, commit 1fe54a1 was
reverted (678ef24). The three attempts at the clock-tree targets (XB, XC,
XD with E26) stand in ``signoff/pending``.

Macro clocks delayed: E27
-------------------------
The ECO's macro clock step moved a macro earlier where its read paths
missed. E25's one miss was the other half of the same loop, so a port
whose input paths miss while its outputs have room was clocked later,
by a buffer at its clock pin, as far as the port's output setup and input
hold allow in func and bist (``ECO_MACRO_DELAY_CELLS``, the largest delay
first). The delay is checked after insertion and the buffer taken out
again where it does not fit. A probe on E25's final database that ran the
first version of the step stripped every buffer of the design, because
``insert_buffer`` had numbered the name that ``remove_buffers`` was then
given; the step was changed to read the inserted buffer's name from the clock pin's
driver and to stop with an error if it is not one of its own.

E27 ran the ECO of commit 678ef24 on E25's routed database (``make
signoff`` in E25's build folder, every stage up to routing up to date) and
ended where E25 had, at -0.040 ns on the same pin: the step ran in both
rounds and found nothing to do, because the miss showed only on the
parasitics of the last round's routing (``before3`` in the ECO record),
after the step. E27's ECO wrote a database identical to E25's, so its
finish stage was up to date, which is the first check of a whole ECO stage
repeating at eight threads. E27's sign-off was stopped. The step was then run in the hold
round too, on those parasitics (commit 864d7cf). A probe of it on E27's
final database, without routing, put an ``sg13g2_buf_1`` at ``A_CLK``:
``A_ADDR`` -0.040 to +0.010 ns, ``A_DOUT`` +0.184 to +0.098 ns, input hold
+0.073 to +0.077 ns. E28 is the ECO of 864d7cf on the same routed database.

E28 ended at -0.039 ns on the same pin. In its hold round the step reported
no port to delay (``hold round: macro clock delays: 0 buffers at clock
pins``), on the parasitics that read -0.040 ns at that pin, where the probe
on E27's final database had found it. The cause of the difference was not
found: the probe read the finish stage's scaled SPEF files, the ECO its own
extraction of each round, and the step's input check was not traced in the
ECO session. E28 also ended with hold at +0.032 ns at fast (E25: +0.050 ns)
after 14 shift hold cells of its hold round. Its sign-off was stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - E24
     - E25
     - E28
   * - setup, func and bist, slow (ns)
     - +0.038
     - -0.040 (1 endpoint)
     - -0.039 (1 endpoint)
   * - hold, fast (ns)
     - +0.050
     - +0.050
     - +0.032
   * - idle standard-cell power
     - 17.52%
     - 16.00%
     - not run
   * - ``clk_timer`` insertion, spread (ns)
     - 6.239, 2.828
     - 6.495, 2.944
     - 6.495, 2.944
   * - cells without fill
     - 39,731
     - 39,948
     - 39,952

Decision
--------
The gated synchronizers take idle power from 17.5% to 16.0%, still over
the 15% limit, and bring the ungated flops to the 150 of R6, but no run of
them passed sign-off: each missed setup by 0.04 ns on one next-address
loop, whose two halves E24 met by +0.038 ns. The design stays E24's, which
passes sign-off, and the change stands as the fourth attempt at idle power
in ``signoff/pending``, with its best figure. The next step for it is to
find why the hold round's macro clock delay did not see E28's miss, and to
run the change again in one piece. The clock-tree ceiling is the third
attempt at the tree targets; it reached them at the tree stage (3.68 to
5.85 ns with placement parasitics) but has no routed result.
