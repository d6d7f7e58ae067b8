E31 to E33: the layout of the port repairs
===========================================

Six faults were found by simulating ``riom_tpu`` at its ports after E30
(design review D1 to D6). Commits 1f52a9e to 3eca451 mend them in the RTL,
and the bench tests each one. E31 to E33 are the layout of that RTL at
eight threads. E31 is ``make gds views`` from a clean checkout of 3eca451.
E32 and E33 take E31's databases up to the clock tree, whose inputs are
unchanged, and run from global route on.

The faults in the bench
-----------------------

Each test was run on the RTL before the mends (commit 411ea5e, with the new
bench) and after them. The bench's first failure line before the mends:

.. list-table::
   :header-rows: 1

   * - fault
     - test (``+test`` run)
     - before the mend
     - after
   * - D1
     - ``abandoned_writes`` (resets), 64 cases
     - 13 of 64 fail: ``907, which no access addressed, reads 00005a19
       after a host reset 31.25 ns into a write to 7c9``
     - pass, seeds 1 to 7
   * - D2
     - ``accesses_against_timer_reset`` (resets), 90 writes and 30 pops
     - ``host_ack for 80b rose 20.0 ns after rst_timer_n fell``, and
       ``PIN_OUT write 5a5a0032 ... reads 00000000 after the release``
     - pass
   * - D3
     - ``stamp_directions`` (pins)
     - ``falling-edge CAPTURE on pin 6: stamp 1 is 00006b00, 0 clocks after
       stamp 0, but the edges were 141 clocks apart``
     - pass
   * - D4
     - ``halt_sweep`` (program), 144 halts
     - 7 of 144 halts ``stopped the engine on more than one edge``
     - pass, 139 halts over all 40 phases
   * - D5
     - ``stop_request_edge`` (bist)
     - ``dma_req[0] is 1 after clk_timer edge 7 from the falling tck edge
       in Update-DR that set REQUEST``
     - pass
   * - D6
     - ``start_sweep`` (program), HR_PRESCALE 9 to 12
     - ``HR_PRESCALE 10 with host program reads: pin 6 high for 38 clocks
       in 3 of 5 pulses, expected 39``
     - pass

The first mend of D1 (commit 1f52a9e) gave the bridge its busy flag but
still let the host side load its access registers while its own reset was
asserted. The synchronized flag reaches the host side two ``clk_host`` edges
after the bridge starts an access, so a write raised in the reset could
still load under an access that the bridge started late, and 9 of the 64
cases failed at seeds 1 to 7. Commit 3eca451 takes no access in reset.

Sign-off's mutant 94, the falling flag's clear ignored in the stamp load of
pin 31 of engine 1, survived the first version of ``stamp_directions``.
The test now ends with two captured edges of one direction, the second on
the clearing edge while the flag is still set from the first, and runs on
the last two pins with a high-resolution unit. Mutants then leave only
mutant 25 in the BIST entry, as before.

Global route: the crash in hold repair
--------------------------------------

E31 stopped in global route during the bist hold repair, as E26 did:

.. code-block:: text

       20 |       0 |      19 |            0 |    +0.0% |  -0.553 | -25.066 | u_host_bridge.rdata[0]$_DFFE_PP_/D
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
   ...
    8# drt::FlexPA::genInstRowPattern(...)

The worst hold endpoints are the host bridge's read registers. Their clock
gate sits at the end of a balancing chain of about 25 ``sg13g2_buf_4``
stages, and with global-route parasitics their clock at the slow corner came
0.9 ns later than with placement parasitics (5.78 to 6.67 ns), while the
engines' port B read registers that launch into them stayed at 4.38 ns:

.. code-block:: text

   Startpoint: g_engine[1].u_engine.u_sequencer.pm_rdata[24]$_DFF_P_
   Endpoint: u_host_bridge.rdata[24]$_DFFE_PP_
      4.38    4.38   clock network delay (propagated)
      6.67    6.67   clock network delay (propagated)
             -0.41   slack (VIOLATED)

Before that, the shift hold repair took 210 passes, about 70 minutes, for a
single scan input (``g_engine[0].u_capture_buffer.a_din[0]`` SCD, driven by
a BIST compare register 260 um away that also has functional loads).

E32 (commit f7f9201) ran the stage again with the hold repair on one thread
and each mode's database saved. It stopped at the same pass with the same
stack, so the crash does not depend on the thread count. The setting stays
in the script and has no effect with no hold modes.

E33 (commit e005ae7) leaves hold to the ECO (``GRT_HOLD_MODES`` empty). The
ECO repairs hold in every round on the extracted routed parasitics, and
routes its cells with the incremental router, which did not crash.

Results
-------

E33's ECO took setup from -0.974 ns routed to +0.029 ns and hold from
-0.590 ns to +0.051 ns at the fast corner:

.. code-block:: text

   before1  slow setup  -0.974 tns   -35.170 hold  -0.590  fast setup   2.913 tns     0.000 hold  -0.321
   round 1: quiet chains: 17 delay cells in place of 82 stages, 2 stages added, ends within 0.068 ns at slow
   round 1: useful skew: 146 delay cells at the clock pins of 87 registers
   round 1: shift hold leftovers: 385 delay cells, 0 endpoints without room
   round 1: 1514 nets routed again, 38462 kept
   before2  slow setup  -0.276 tns    -1.116 hold  -0.125  fast setup   2.749 tns     0.000 hold  -0.068
   before3  slow setup   0.029 tns     0.000 hold  -0.020  fast setup   2.749 tns     0.000 hold  -0.000
   after    slow setup   0.029 tns     0.000 hold   0.080  fast setup   2.824 tns     0.000 hold   0.051

Sign-off of E33's build from the checkout with ``--record`` read SIGNOFF
PASS (29 passed, the lock compared), and a second run comparing the
recorded figures read SIGNOFF PASS (30 passed). The own checks of ``make
final-checks`` in E33's build folder passed except power and the
clock-tree targets:

.. list-table::
   :header-rows: 1

   * - figure
     - E30 (RTL before the repairs)
     - E33
   * - setup, func and bist, sign-off
     - +0.046 ns
     - +0.029 ns
   * - hold, fast corner, sign-off
     - +0.050 ns
     - +0.051 ns
   * - ``clk_timer`` insertion and spread
     - 3.61 to 6.37 ns, 2.76 ns
     - 3.58 to 6.67 ns, 3.10 ns
   * - ``clk_host`` insertion
     - 1.48 to 2.41 ns
     - 1.57 to 2.501 ns
   * - idle standard-cell power
     - 14.80% (3.05 of 20.62 mW)
     - 15.23% (3.19 of 20.97 mW)
   * - idle power in the clock trees
     - 2.11 mW
     - 2.24 mW
   * - ungated flops
     - 148
     - 155
   * - IR at 1.25 times full load, ``VSS``
     - 0.88%
     - 1.03%
   * - cells without fill
     - 39,814
     - 39,662

Idle power now misses its limit by 0.23 points, and ``clk_host`` its
insertion target by 1 ps. Neither was worked on here. Among E33's 155
ungated flops (``GATING_LIST=1`` with ``scripts/check_gating.tcl``) are
flops that the repairs added or changed: the bridge's busy flag and its
host-side synchronizer, and the TAP's instruction and BIST_CTRL registers,
which now update on the falling ``tck`` edge, where the synthesis script's
``clockgate -pos`` does not apply. E30's list was not kept, so the two
were not compared flop by flop, and how the 0.13 mW more of idle clock
power divides between these flops and the new tree was not measured.
