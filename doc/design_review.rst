Design review
=============

The plan was reviewed against the requirements before design work, a
second time after the specification was written, and a third time for the
changes made during timing closure (the registered capture-level request,
the clock-tree plan, the scan chain order and the core size), and a fourth
time for the port-register and macro-clock steps added to the clock-tree
plan after run E12, from the requirements and the changed section alone.
Each row gives the failing case that was shown, its severity, the fix now
in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A host write to the data field of a COUNT in flight is overwritten by
       the COUNT's write-back two edges later.
     - serious
     - A host write replaces that field in the same edge's write-back and in
       the fetch register if it loads that word (specification, "Sequencer
       pipeline").
     - ``program``: host write slid across edges e-1 to e5 of a COUNT
   * - R2
     - A COUNT that branches to itself is read again before its write-back,
       so two executions advance it by one. An ADDMOVE into the next word has
       the same fault.
     - serious
     - Forwarding from the write-back register into the fetch register by
       destination word and field.
     - ``program``: self-branching COUNT, ADDMOVE into the next word
   * - R3
     - With write-back and host both on port B, an all-writing program leaves
       the host no edge for a whole loop.
     - serious
     - Write-back moved to port A on odd edges. Port B serves the host on
       every odd edge.
     - ``workload``: all-writing program with host traffic, worst host
       latency bounded, ``loop_cycles`` at most 520
   * - R4
     - The host drops ``host_req`` only on the edge after ``host_ack``, so a
       stale request pops a second capture entry.
     - serious
     - ``host_req`` is ignored on the edge after ``host_ack`` (interface
       specification, "Host port").
     - ``capture``: back-to-back pops of a known sequence with ``host_req`` held
   * - R5
     - The capture buffer's write-side status sat behind the engine gate, so
       after a halt ``dma_req`` never falls while the host drains.
     - serious
     - That status logic has its own gate opened by a pointer change on
       either side.
     - ``capture``: fill, halt, drain, ``dma_req`` falls in the stated time,
       no pop past empty
   * - R6
     - Shared power was not budgeted, and idle power could exceed 15% of
       full load.
     - minor
     - All workloads at one loop period, unit gates closed while waiting,
       shared power budgeted at 10%, about 150 ungated flops.
     - power of ``workload``, ``idle`` and ``partial`` on the routed netlist
       with the shared power and the ungated flop count
       (``scripts/power.sh``, ``make power``)
   * - R7
     - A reset of one domain clears one capture pointer while the other
       domain still counts, so the host sees old entries or a pop is
       acknowledged during reset.
     - serious
     - Either reset empties both sides, no acknowledge for a capture-buffer
       read while either side is in reset.
     - ``resets``: each reset alone at its minimum length at every cycle
       offset of a read
   * - R8
     - An asynchronous reset clears a macro enable between edges, against
       the macro's hold time.
     - serious
     - Registers that drive macro pins have no asynchronous reset and clear
       synchronously.
     - ``resets``: timer resets at random phases during write-back traffic,
       program words compared afterwards
   * - R9
     - BIST_EN rises between a write-back and a fetch, and the host keeps
       popping on its own clock.
     - serious
     - Entry sequence: halt, block port B, stop the host side through a
       handshake, idle edge, then BIST_EN. Exit in reverse, buffers empty.
     - ``bist``: BIST started at random phases during full load and during a
       host drain
   * - R10
     - With BIST clock pins on other nets, BIST reads are never timed, and
       the capture buffer's port B launches on ``clk_host`` in BIST.
     - serious
     - BIST clock pins on the functional clock nets, port B clock mux,
       static crossing from ``B_DOUT`` into the BIST compare in ``func``.
     - ``bist``-mode timing through ``B_DOUT`` at the slow corner
   * - R11
     - Host reads of program memory cannot reach the host interface in one
       clock (about -0.55 ns from engine 0).
     - serious
     - Port B read data registered in the channel, sent on a later clock.
     - ``func``-mode timing from every ``B_CLK`` in the placed run
   * - R12
     - The macro field did not fit the sketched core height.
     - minor
     - Rows placed from the measured core height, halos inside the channel
       allowances, columns abutted.
     - floorplan check in CI, global-route overflow at the channel mouths
   * - R13
     - The cell estimate left out flow-added cells.
     - minor
     - The planned size is the synthesized logic count. The routed count is
       recorded beside it.
     - routed instance count without fill beside the synthesized count
       (``scripts/check_layout.tcl``, ``make check-layout``) and in the run
       table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A 128-instruction program closes the pin and high-resolution gates
       while it waits, so an input pulse in the wait is missed and a pending
       delay freezes.
     - serious
     - Only the sequencer gate closes while waiting. Pin and
       high-resolution gates stay open while the engine runs.
     - ``partial``: an input pulse inside the wait is timestamped to the
       clock and captured in the next loop, and a COMPARE at word 120 with a
       delay of 200 clocks toggles its pin inside the wait, in every loop
   * - S2
     - A timer reset stops the engine clock while a macro enable register,
       which has only a synchronous clear, still holds 1, so the first edge
       after reset makes a stale write.
     - serious
     - Gate-enable registers have no asynchronous reset, and the gates are
       held open during reset and two clocks after, so the enables clear.
     - ``resets``: timer reset during write-back traffic, program words
       compared afterwards
   * - S3
     - Forwarding and cancelling a write-back give a lost host write or a
       double match when a word branches to itself.
     - serious
     - A host write replaces the field in the same edge's write-back and in
       the fetch register. No later write-back is cancelled.
     - ``program``: host write at every edge of a self-branching COUNT
   * - S4
     - The host-write rule named the word an ADDMOVE was fetched from, not
       the word it writes.
     - serious
     - Every conflict is judged by the write-back's destination word and
       field.
     - ``program``: ADDMOVE into a word the host writes on the same edge
   * - S5
     - A host reset clears both capture pointers asynchronously while the
       timer domain samples them, so the fill level passes through a false
       value and raises a request.
     - serious
     - Each domain clears its own pointers asynchronously. The other domain
       clears synchronously through a two-flop synchronizer, and its
       synchronized pointers pass one extra stage before use.
     - ``resets``: each reset alone during capture traffic, ``dma_req`` and
       ``irq`` checked against the model. A zero-delay simulation clears the
       pointers together, so the hazard itself is covered only by the
       structure (two-flop clear ahead of a three-stage pointer path).

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A clk_timer insertion of up to 6.0 ns leaves a pin output register
       that counts from the clock port 3.34 ns less its insertion for the
       3.6 ns output delay, so ``pin_out`` misses by up to 3.7 ns.
     - serious as stated
     - None. Port budgets count from the mean register clock arrival, not
       from the clock port (the interface and the integration notes say
       so), so the insertion moves the budget with it. The timing models
       carry the latency for the chip.
     - sign-off slack of ``pin_out``, ``pin_oe``, ``irq`` and ``dma_req`` and
       its check of port registers near the mean arrival, run E7
   * - C2
     - The next-address loop (A_CLK, A_DOUT, fetch register, compare, select,
       A_ADDR) spans two periods, so the macro clock only moves slack
       between its halves. E6 had 0.21 ns on the read half and -0.357 ns on
       the address half, about 0.15 ns short whatever the clock.
     - serious
     - On E12's sign-off report the loop had room at every program macro:
       the worst read-half and address-half slacks of one macro summed to
       +0.39 to +0.62 ns. Field 2 of each engine was clocked late for it
       (engine 0: -0.184 ns read, +0.642 ns address). The ECO now clocks
       such a macro earlier by removing delay buffers of its own tree
       chain (specification, "Clock trees"). On E20 the loop of engine 0's
       field 2 was 0.196 ns short over both halves after that ECO (read
       -0.260 ns, address +0.064 ns); its address half carried hold delay
       cells that its hold no longer needed. The ECO now makes such cells
       faster where every hold path through them keeps its margin, before
       it moves the macro clocks (specification, "Clock trees"), and on
       E23, E24 and E30 every loop met setup. The logic fix (selecting BRANCH or NEXT
       before the match) was not made.
     - sign-off setup of the ``A_ADDR`` endpoints and the fetch registers,
       runs E7, E12, E20, E23, E24 and E30 (E23, E24 and E30: setup met
       by 0.053, 0.038 and 0.046 ns; E25 to E28 missed one loop by 0.04 ns)
   * - C3
     - The core sized for 1.32 times the scan netlist's cell area gives a
       die of about 2,205 by 1,386 um, while the RTL freeze table keeps the
       2,259.36 by 1,413.72 um outline, and 1.32 leaves no margin.
     - serious
     - The freeze table gives the re-derived outline. The locked die area
       is a ceiling, which the smaller die meets. The routed block must
       land within one point of 56% either way.
     - ``make check-layout`` and sign-off's outline goal, run E7
   * - C4
     - The 150 ps limit covers clock pins only, not the outputs of the
       clock gates, the delay chains or the port B clock mux.
     - minor
     - None. The SDC sets no slew limit on clock paths. Sign-off bounds the
       clock-pin slew at the typical corner, and the flow builds clock pins
       to 150 ps at the slow corner.
     - sign-off clocks check, run E7
   * - C5
     - No ``clk_host`` flop sits near the south edge, so chain 9 starts and
       ends far from its ports (931 um to ``scan_out[9]``).
     - minor
     - None. The place stage prints each chain's end distance, and the last
       flop has a functional reset.
     - place log, ``scripts/scan_shift.sh`` on the final netlist

Review of the clock-tree change
-------------------------------

The review read the requirements and the section "Clock trees" of the
specification with the two steps added after E12 (port registers brought
to the mean at the tree stage; macro clocks advanced and far clock pins
buffered in the ECO). The runs named below were made before the review;
each row says what they show and what was not run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Removing the delay buffers ahead of a pin gate clocks the gate
       earlier by the same amount, and the clock-gating setup of its
       enable, decoded in registers near the mean, loses it. The removal
       is bounded only by the port registers' median.
     - serious as stated
     - None in the step. Sign-off times every clock gate's enable in
       setup.
     - sign-off setup in func and bist at every corner, runs E20 (the
       only setup misses were the next-address loop of one macro), E23,
       E24 and E30 (no miss)
   * - G2
     - Paths between the advanced pin tree, or the request and interrupt
       registers on their earlier tap, and the rest of ``clk_timer`` see
       the advance as skew: setup into the pin units and hold out of them,
       and scan segments between them.
     - serious as stated
     - None in the step. Repair at the tree, at global route and in the
       ECO works on the advanced tree.
     - sign-off setup and hold in func, bist and shift at every corner,
       runs E20 (hold -0.003 ns at fast on one program macro's port B
       input, outside the pin tree; no other miss) and E23, E24 and E30 (no
       miss, hold +0.051, +0.050 and +0.050 ns at fast). The scan shift
       simulation of the final netlist runs without delays, so it does not
       show shift hold: an open item.
   * - G3
     - The port window is set once before routing and on the late side:
       about half of the pin registers end before the mean, nothing bounds
       how early, and later steps (routing, useful skew, clock-pin buffers)
       move the offsets and the mean without a check.
     - serious as stated
     - None in the flow beyond the tree stage. Output ports hold by
       clock-to-output.
     - sign-off port skew at every corner and mode and output-port hold,
       runs E20 (0.405 ns slow, 0.243 ns typical, 0.200 ns fast, none of
       200 over; output hold +0.094 ns or more), E24 (0.413 ns slow,
       0.247 ns typical, 0.202 ns fast, none over; hold met) and E30
       (0.360 ns slow, 0.216 ns typical, 0.124 ns fast, none over; hold met)
   * - G4
     - Removing chain buffers leaves the buffer upstream driving the
       removed buffer's wire too, and the slew buffer added at a clock pin
       afterwards puts delay back after the advance was sized. Slew at
       gate, buffer and mux pins of the tree has no bound of its own
       (closure review C4).
     - serious as stated
     - None beyond the ECO's second round, which times and repairs the
       advanced tree again.
     - sign-off slew at every pin against the Liberty limits and at
       clock pins against 150 ps, setup and hold after the last buffer,
       runs E20, E23, E24 and E30 (125 ps and 121 ps at clock pins; no slew
       pin over)
   * - G5
     - The section said that the macros are clocked with their registers
       and not ahead of them, while the ECO now clocks some ahead, which
       widens the ``clk_timer`` spread against its target.
     - minor
     - The section now says where the ECO clocks a macro ahead.
     - ``flow/clock_report.tcl`` on the final database, runs E20
       (``clk_timer`` 3.40 to 6.13 ns), E23 (3.40 to 6.25 ns), E24
       (3.41 to 6.24 ns), E30 (3.61 to 6.37 ns), E33 (3.58 to 6.67 ns) and
       E34 (3.58 to 6.24 ns), over the 6.0 ns and 2.5 ns targets, in
       ``signoff/pending``
   * - G6
     - A two-port macro's advance does not name the port or the corner
       from which it is sized; a buffer's delay sized at slow differs at
       fast, where output hold is checked, and the two ports' clocks of a
       macro may be bound to each other.
     - minor
     - The step moves every clock pin that the removed buffers drive, and
       takes the worst input and output setup over both ports and the
       worst output hold over both corners, in func and bist.
     - sign-off setup and hold of every macro pin at every corner, and
       any clock-to-clock check in the SRAM's Liberty, runs E20, E23, E24
       and E30; the
       bench's host accesses to program memory during a running loop
       (``random_program_access``, ``slide_tests``) ran on E24's RTL and
       final netlist, without delays, so they do not show the clocks'
       separation

Review of the gated pointer synchronizers
-----------------------------------------

The capture buffers' pointer synchronizers were given clock gates of their
own, opened by the other side's activity flag, to bring idle power down
(specification, "Capture buffer"). The review read the requirements and
the changed sections of the specification (capture buffer, clock gating and
resets), not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A host reset alone, while the host drains a halted engine's buffer,
       leaves the write pointer at 300 if it clears only the read side, as
       the reset table said. The timer side then counts 300 entries, and
       the host side's copy, cleared by the reset, waits behind a closed
       gate for a push that never comes.
     - serious as stated
     - None in the RTL, which already empties the write side on a host
       reset through its host-ready synchronizer and keeps the write gate,
       and so ``write_active``, open while that synchronizer reads the host
       side in reset. The reset table and the capture buffer section now
       say so, and that the write-pointer gate is open during the host
       side's own reset.
     - ``resets``: a host reset alone at eight phases of a drain of a
       halted engine's buffer, on both engines, then the first status read
       (empty), ``dma_req[2e]`` low within the bound, a pop of an empty
       buffer, and 16 new pushes read back in order
   * - P2
     - ``read_active`` was stated to stay high for two ``clk_host`` cycles
       after any move of the read pointer, but after a clear it stays high
       for one (10 ns), and a check written from the figure fails.
     - minor
     - The section now gives 20 ns for a pop and 10 ns after a clear, 2.9 ns
       more than a ``clk_timer`` period.
     - ``capture`` and ``resets`` on the RTL and the netlists (gatesim)

Found in implementation
-----------------------

These faults in the plan were found by runs, not by a review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The macros block both vertical signal layers, and two abutted columns
       span the whole macro field, so nets between a channel and its band
       (BIST bus, pushes, scan, BIST clock) cannot cross a macro row. Global
       route of the first clock-tree database overflowed by 2,787, 2,438 of
       it over rows R2 to R4.
     - serious
     - The columns stand 60 um apart (40 um left an overflow of 4).
     - global-route overflow in the run table, floorplan check in CI
   * - F2
     - The per-engine 128-bit word from four macros spread over 1.4 mm made
       the execute adder's path 7.7 ns at placement with ripple carries and
       the opcode decode ahead of the adder.
     - serious
     - Three sums formed side by side and chosen by opcode last, Kogge-Stone
       carries, pushes one clock after the results.
     - placed setup at the slow corner, run P9
   * - F3
     - The flow timed its repairs with the platform's wire RC, which gives
       Metal5 0.086 fF/um and a via 2 ohm. The extraction of this layout
       gives Metal5 about 0.2 fF/um and a via 20 ohm, so global route saw
       the long nets at half their delay and every routed run lost 1.3 to
       1.8 ns of setup after global route.
     - serious
     - Wire RC for the flow's estimates fitted to an extracted layout
       (``scripts/calibrate_rc.py``), scaled to each corner.
     - global-route and routed setup in the run table, runs E7 and E11
   * - F4
     - With the deeper tree of the fitted RC, the ungated tree reaches the
       request and interrupt registers through a chain of 29 delay buffers,
       and half of the 200 port registers sit over the 0.5 ns bound from
       the mean register arrival.
     - serious
     - Two ECO steps that moved late port registers to earlier nets made
       routed setup worse and were taken out (E12b, X3). The tree stage
       now removes the delay buffers ahead of each pin gate until its port
       registers' median reaches the mean, and moves the request and
       interrupt registers to an earlier tap (specification, "Clock
       trees").
     - sign-off clocks check, runs E11, E12, E20, E23, E24 and E30 (E30:
       0.360 ns at slow, none of 200 over)

Found at the ports
------------------

These faults were found by simulating ``riom_tpu`` at its ports at the rated
clocks and at ``HR_UNITS`` 32 and 16, after the layout of E30. Each fix
changed the RTL and the specification, and each test fails on the RTL
before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A host reset 10 to 35 ns into an engine write, with the next write
       held through the release, wrote the next write's data also into the
       engine or offset that the first write addressed (13 of 64 cases of
       the bench's sweep). The host side loaded its access registers, which have no
       reset, while the bridge still made the abandoned access from them.
     - serious
     - The bridge raises a busy flag for each engine access. The host side
       takes no access while its host reset is asserted or while the
       synchronized flag is high.
     - ``resets``: 64 abandoned writes (register and program writes, next
       write raised in the reset or after it, reset 10 to 64 ns into the
       first)
   * - D2
     - An engine write or a pop that ended shortly before a timer reset was
       acknowledged up to 30 ns into that reset in the bench's sweep, and
       the write was lost to the reset. The host side saw
       the timer reset through a two-flop synchronizer.
     - serious
     - The host side's view of the timer reset is a reset synchronizer that
       falls with the reset, and it gates the engine and capture answers.
       An access answered in the reset is made again after the release.
     - ``resets``: 90 PIN_OUT writes and 30 pops against a 60 ns timer
       reset; the host driver fails any ``host_ack`` that rises in a timer
       reset
   * - D3
     - A CAPTURE of falling edges only pushed the stamp of the first rising
       edge every time, because the rising flag, never cleared, kept the
       stamp from loading.
     - serious
     - An edge loads the stamp when its own direction's flag is clear or
       cleared on that edge.
     - ``pins``: falling-only and rising-only CAPTUREs over six edges and a
       same-direction pair on the clearing edge
   * - D4
     - A CTRL write that cleared RUN on the edge after a loop tick stopped
       TIME on that edge, while the sequencer still read START on the next
       one (7 of 144 halts in the bench's sweep), and a delay due on the
       sequencer's last read edge was dropped.
     - minor
     - TIME, the prescalers and the high-resolution delays follow RUN one
       clock late, as the sequencer's registered copy does.
     - ``program``: RUN cleared at each of the 40 phases of a loop, loops,
       reads and pins checked against the final TIME
   * - D5
     - REQUEST and the instruction register updated on the rising ``tck``
       edge after Update-DR and Update-IR, half a period later than IEEE
       1149.1 requires, which moved the BIST entry.
     - minor
     - Both update on the falling ``tck`` edge in their update states.
     - ``bist``: ``dma_req[2e]`` checked on each of the seven ``clk_timer``
       edges after the falling edge that sets REQUEST
   * - D6
     - Back-to-back host program reads opened the sequencer gate in the wait
       for a tick and moved the read of START by one clock, so edges placed
       by the high-resolution units moved with host traffic.
     - minor
     - The first edge that sees a pending loop while the sequencer is idle
       clears the phase register, so START is read two clocks after the
       tick or the CTRL write.
     - ``program``: pin high time, period and loop marker at HR_PRESCALE 9
       to 12 with host program reads back to back
