Riom-TPU specification
======================

Riom-TPU is the timer coprocessor of an engine-control microcontroller. It
holds two identical timer engines. Each engine is a micro-sequenced processor
that runs a program of up to 256 instructions once per loop-resolution period
and drives 32 of the 64 timer pins. A host port on its own clock reaches the
registers, the program memories and the capture buffers. The block is built
flat in IHP SG13G2 and is timed at 140 MHz at the slow corner (1.08 V, 125 C).

The ports, registers and the outcome of colliding requests are given in the
Riom-TPU interface. This document is the plan: units,
pipeline, instruction set, clocks, resets, test, floorplan and the derivation
of the main sizes.

Units
-----

The design has these modules. Names start with ``tpu_`` and each module has
its own file under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - module
     - per
     - contents
   * - ``riom_tpu``
     - block
     - top level, output pipeline registers of ``irq`` and ``dma_req``
   * - ``tpu_engine``
     - engine
     - engine clock gate and its enable register, unit gates, action pipeline
       stage, register bank, prescalers, pin I/O controller, pin and
       high-resolution units
   * - ``tpu_sequencer``
     - engine
     - four program macros, phase register, fetch register, execute,
       next-address select, write-back register, forwarding, port B access
   * - ``tpu_pin_unit``
     - 32 per engine
     - input register, edge detect and edge flags, output state, output and
       enable registers
   * - ``tpu_hr_unit``
     - ``HR_UNITS`` per engine
     - delay counter that places an edge, timestamp register that captures one
   * - ``tpu_prescaler``
     - engine
     - high-resolution prescaler, loop prescaler, time base
   * - ``tpu_engine_regs``
     - engine
     - control, status, flags, enables, threshold, time base access
   * - ``tpu_pin_io``
     - engine
     - pin I/O controller: direction, open drain, output writes, input
       read-back
   * - ``tpu_capture_buffer``
     - engine
     - one 256x32 two-port macro used as an asynchronous FIFO, with its port B
       clock mux
   * - ``tpu_host_if``
     - block
     - host port, address decode, block registers, host side of the bridge
   * - ``tpu_host_bridge``
     - block
     - timer side of the 4-phase request/acknowledge handshake
   * - ``tpu_tap``
     - block
     - IEEE 1149.1 controller, instruction register, BYPASS, IDCODE, BIST
       control and status
   * - ``tpu_mbist``
     - engine
     - March C- controller for the engine's five macros
   * - ``tpu_sram_2p``
     - macro
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, ties ``A_DLY`` and
       ``B_DLY`` to 1 and puts each BIST clock pin on its port's clock net
   * - ``tpu_clock_gate``
     - gate
     - wrapper of ``sg13g2_slgcp_1``
   * - ``tpu_clock_mux``
     - mux
     - wrapper of ``sg13g2_mux2_2`` for the capture buffer's port B clock
   * - ``tpu_sync``
     - bit
     - two-flop synchronizer
   * - ``tpu_reset_sync``
     - reset
     - asynchronous assertion, synchronous release, bypassed by ``test_mode``

The number of high-resolution units per engine is the top-level parameter
``HR_UNITS`` (16 to 32). They serve pins 0 to ``HR_UNITS``-1 of each engine.
The plan sized it at 24, and the first synthesis set it to 32 (see "Main
sizes"), so every pin has a unit.

Instruction set
---------------

A program word is 128 bits in four fields. Each field is one macro.

.. list-table::
   :header-rows: 1

   * - field
     - macro
     - bits
   * - P0
     - opcode and next address
     - [31:28] opcode, [27:24] zero, [23:16] NEXT, [15:8] BRANCH, [7:0] TARGET
   * - P1
     - control
     - [4:0] PIN, [6:5] ACTION, [7] IRQ, [8] DMA, [9] PUSH, [10] END,
       [12:11] EDGE, [15:13] zero, [31:16] INC
   * - P2
     - data
     - D, written back by the sequencer
   * - P3
     - extended data
     - E, written back by CAPTURE only

ACTION is 0 for none, 1 set, 2 clear and 3 toggle of the pin's output state.
EDGE bit 11 selects rising and bit 12 falling edges. The sequencer writes only
P2 and P3. P0 and P1 change only by host writes.

Each instruction computes a match bit. The next instruction is BRANCH on a
match and NEXT otherwise. On a match the instruction also performs its
ACTION on PIN, sets the engine's match interrupt flag if IRQ is set, sets the
match DMA flag if DMA is set, and pushes the new data value into the capture
buffer if PUSH is set. An instruction with END set is the last of its loop,
whether or not it matches.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - match
     - write-back
   * - 0
     - NOP
     - never
     - none
   * - 1
     - COUNT
     - D >= E, unsigned
     - P2 = 0 on a match, else D + INC (INC zero-extended)
   * - 2
     - ANGLE
     - edge and D >= E
     - P2 = 0 on a match, else D + 1 if edge, else none
   * - 3
     - COMPARE
     - TIME has reached D[31:8]
     - P2 = D + E on a match if INC[0] is set, else none
   * - 4
     - CAPTURE
     - edge
     - on a match P2 = stamp and P3 = D
   * - 5
     - ADDMOVE
     - always
     - P2 of word TARGET = D + E
   * - 6 to 15
     - reserved
     - never
     - none

"Edge" is the OR of the pin's edge flags that EDGE selects. ANGLE and
CAPTURE clear the selected flags of PIN when they execute, whether or not
they match. "TIME has reached T" means that bit 23 of (TIME - T) modulo 2^24
is zero. The stamp of a CAPTURE is the pin's timestamp register for a pin with
a high-resolution unit, and {TIME, 8'h00} at execution for the others.

The high-resolution delay of an action is D[7:0] for COMPARE and zero for the
other opcodes. Pins without a high-resolution unit ignore the delay.

The pushed value is the new P2 value for instructions that write P2 back, and
D otherwise. ADDMOVE pushes D + E, the value that it writes to word TARGET.

Sequencer pipeline
------------------

Port A of each program macro belongs to the sequencer. It reads on even edges
and writes back on odd edges, and a phase register selects its address
between the next-address logic and the write-back register. Port B belongs to
the host and is used on odd edges only. Both ports are clocked by the
sequencer's gated clock.

.. list-table::
   :header-rows: 1

   * - edge
     - port A
     - sequencer
     - port B
   * - e0 (even)
     - reads word n
     -
     - idle
   * - e1 (odd)
     - writes back instruction n-1
     - fetch register takes word n
     - host access
   * - e1 to e2
     -
     - execute n, next address reaches the port A address pins
     -
   * - e2 (even)
     - reads word n+1
     - write-back, action and push registers take the results of n
     - idle
   * - e3 (odd)
     - writes back instruction n
     - fetch register takes word n+1
     - host access

The phase register toggles on every edge of the sequencer clock and is
cleared by reset. An edge is even when the phase register is 0 before it.
The sequencer clock also runs for host accesses while the engine waits for a
loop tick, so the first edge that sees a pending loop while the sequencer is
idle clears the phase register instead of toggling it, and no port B access
starts on that edge.

The next address comes from the compare in execute on the registered fetch
word and reaches the port A address pins in the same clock. No other
register sits between the fetch register and port A.

Rules for words in flight, all by the destination word and field:

* Forwarding. When the fetch register takes word W at an odd edge and the
  write-back register writes field F of W at that edge, the fetch register
  takes field F from the write-back register. A COUNT that branches to
  itself advances on every execution.
* Host write. A host write to field F of word W at odd edge e replaces field
  F in the write-back of that edge, if it writes (W, F), and in the fetch
  register, if it takes word W at e. No later write-back is cancelled.
  Port A's write enable of that field's macro is held low at e, so the two
  ports never write one address on one edge.
* Host read. A host read of (W, F) at odd edge e that meets a write-back of
  (W, F) at e returns the write-back data.
* Port B read data is registered in the channel after the field multiplexer
  and sent to the host interface on a later clock.

These rules serialize every host write at its edge e: an instruction fetched
before e executes with the old value, and one fetched at or after e with the
host's. The host's value is never lost behind a write-back.

A macro's ``MEN`` is low on every edge without an access. Registers that drive
a macro's address, data, mask and enable pins have no asynchronous reset.
Their enables are cleared synchronously while the reset is asserted, so a
reset never changes a macro input between edges.

Loop control
------------

The high-resolution prescaler counts timer clocks from 0 to HR_PRESCALE and
gives an HR tick as it wraps. TIME, a 24-bit time base, counts HR ticks. The
loop prescaler counts HR ticks from 0 to LOOP_PRESCALE and gives a loop tick
as it wraps. The loop period is therefore (HR_PRESCALE+1)(LOOP_PRESCALE+1)
timer clocks. A counter whose limit is lowered below its count wraps on its
next count.

The prescalers and TIME count while RUN is set, one clock late, on the same
edges as the sequencer's registered copy of RUN. Only a write that changes
RUN from 0 to 1 clears the prescalers and marks a loop pending; a CTRL write
with RUN 1 while RUN is set changes only START. The prescalers hold on the
edge after that write and count from the second edge on. A loop tick marks a
loop pending too. When the sequencer is idle with a loop pending, it reads
word START exactly two clocks after the tick, or after the edge of the CTRL
write that set RUN, whatever host accesses come in the wait, and clears the
pending mark.

A loop tick that comes before the END instruction of the current loop has
executed, or on the edge at which END's results are registered, sets the
OVERRUN flag. A tick while a loop is pending and not yet started also sets
OVERRUN. A tick on the edge at which START is read marks the next loop
pending and does not set OVERRUN. An overrunning loop stays pending. For a
tick up to the edge at which END is read, the next loop's first read is the
even edge after END's fetch, on which END's results are registered, so an
overrunning program runs back to back. For a tick on END's fetch edge or on
its results edge, the first read comes two clocks after END's results
edge.

A loop of 256 instructions takes 512 clocks. Back to back, the next loop's
first read is the even edge right after the END instruction's fetch, so the
loop restart adds no clock. The bench's figure ``loop_cycles`` is measured
between successive loop starts of a 256-instruction program at the shortest
loop period that gives no overrun. The limit is 520.

Clearing RUN halts the whole engine at once: the edge after the CTRL write
is the last on which any part of it acts. On that edge the sequencer can still read (START of a loop that was pending
at the write, or the next word of the loop in progress), TIME and the
prescalers still count, and a high-resolution delay due on it still applies.
A loop tick on that edge marks no loop pending, and sets OVERRUN if a loop is
executing. From the second edge after the write nothing is read or counted. The
instruction in flight completes its write-back, action, push and flags, and
pending high-resolution delays are dropped. The delayed action of the
instruction in flight is dropped like a pending one; an action without delay
is made. The pending-loop mark is cleared on the edge of the write. Pin
outputs keep their state. While the engine is halted its pin units are clocked only for
host accesses to the pin registers, so PIN_IN shows the input as sampled by
the access, and edges seen while halted are not specified.

Pin path
--------

The action register in the sequencer takes the action at e2. A pipeline
register in the engine's middle column takes it at e3, and the pin unit's
output registers change at e4, so a pin driven by the instruction read at e0
changes after edge e0+4, plus the high-resolution delay d: after edge
e0+4+d. The bench's figure ``match_latency_cycles`` is 4 with d = 0, and the
limit is 5.

The LOOP flag is set at the e0 edge of each loop's first read, and its
interrupt output rises after edge e0+1, because every ``irq`` and ``dma_req``
output has a second register at the north edge. The bench finds e0 of the
first word from that interrupt.

Pin inputs arrive synchronous to ``clk_timer``. Each is registered once at the
edge into the pin unit's input register, which PIN_IN reads. An edge is a
change between two successive values of that register. It sets the pin's
rising or falling flag at the next edge. An edge on the edge at which an
instruction clears the flag sets it again. A pin with a high-resolution unit
loads its timestamp register with {TIME, phase} of the cycle in which the new
input level first shows in the input register, when that edge's own flag
(rising or falling) is clear before the edge or is cleared by an instruction
on that edge. The other direction's flag does not matter, so a CAPTURE of one
direction takes the first edge of that direction since it last cleared the
flag, and a CAPTURE of both directions the later of the first rising and the
first falling edge since then, unless a later edge of either direction finds
its own flag clear and loads the stamp again. The phase is the
high-resolution prescaler's count, so with HR_PRESCALE 0 the stamp has
single-clock resolution.

A pin's output state is set, cleared or toggled by actions and written by
PIN_OUT. An action and a PIN_OUT write on the same edge: the action wins for
its pin. The output registers give ``pin_out = state`` and ``pin_oe = DIR``
for push-pull pins, and ``pin_out = 0`` and ``pin_oe = DIR and not state``
for open-drain pins. A new action on a pin with a delay still pending
replaces the pending one, also on the edge at which the pending one is due.
Delays count timer clocks whatever HR_PRESCALE is.

Capture buffer
--------------

Each engine has one 256-entry capture buffer, written by the sequencer's
pushes on ``clk_timer`` and read by the host on ``clk_host``. The pointers are
9 bits and cross in Gray code. A push into a full buffer is dropped and sets
the OVERFLOW flag. A host read of the data address pops the oldest entry; a
read of an empty buffer returns 0 and pops nothing.

The write side keeps the fill level (write pointer less the synchronized read
pointer) for the threshold request ``dma_req[2e]``. The comparison with
THRESHOLD is registered beside the buffer on the free ``clk_timer``, and the
``dma_req[2e]`` register at the north edge takes only that register's
output, because the compare and the two macro rows of wire do not fit in one
clock. The rest of that status logic has its own clock gate outside the
engine gate, opened by a pointer change on either side, because the host
drains a buffer after its engine has halted. ``dma_req[2e]`` falls at
most 3 ``clk_host`` and 8 ``clk_timer`` cycles after the ``host_ack`` of the
pop that takes the level below the threshold.

Each synchronized pointer passes one extra register stage after its
two-flop synchronizer before the level, flags or accesses use it. The reset
indication of the other domain has only the two flops, so it clears and
blocks those uses before a pointer disturbed by that reset arrives.

The pointer synchronizers stop while the other side is still. Each side
keeps an activity flag on its free clock: ``write_active`` is high after
every edge that the write gate passes, and ``read_active`` after every edge
on which a pop or a clear moves the read pointer. A pointer moves only on an
edge after which its flag is high. ``write_active`` stays high for at least
two ``clk_timer`` cycles around a write (14.3 ns, 4.3 ns more than a
``clk_host`` period), and ``read_active`` for the rest of a pop (20 ns) or
one ``clk_host`` cycle after a clear (10 ns, 2.9 ns more than a
``clk_timer`` period), so the receiving clock samples the flag at least
once even when one sample resolves late. The flag
crosses through a ``tpu_sync`` on the free receiving clock, and the pointer
synchronizer (with the host side's extra stage) runs on a clock gate of its
own, opened by the synchronized flag and held open for two more edges after
it falls: the last pointer then passes both stages and the extra stage. The
write-pointer gate is also open while the host side is in reset or its read
side is cleared, and the read-pointer gate while the host side is in reset
or seen in reset on the timer side, when the read pointer is 0. A host
reset empties the write side too: while the timer side sees it, the write
gate is open, the write pointer is held at 0 and pushes are dropped, and
``write_active`` is still high when the host side leaves reset, so the host
side samples the cleared pointer again. The capture buffers' pointer
synchronizers were the largest group of flops clocked in idle (72 of them,
and the 18 flops of the host side's extra stage); with the gates, they stop
with the engines. A pointer now
reaches the other side up to two clocks of that side later than through a
free synchronizer; the ``dma_req[2e]`` bound above holds with it.

Port B of the macro is clocked through ``tpu_clock_mux``: ``clk_host`` in
functional operation and ``clk_timer`` in BIST, selected by the static CLKSEL
register of the TAP.

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - runs
   * - ``clk_timer``
     - 140 MHz
     - engines, capture buffer write sides, timer side of the bridge, BIST
   * - ``clk_host``
     - 100 MHz
     - host interface, capture buffer read sides
   * - ``tck``
     - 25 MHz
     - TAP

The clocks are asynchronous to each other. Every crossing uses ``tpu_sync``
or a Gray pointer, or holds data stable under a synchronized request, and is
bounded by a maximum delay of 7.0 ns.

The clocks need no phase relation, but their periods must keep the capture
buffers' activity flags visible. ``write_active`` lasts at least two
``clk_timer`` cycles around a single push and must be sampled by
``clk_host``, and ``read_active`` lasts one ``clk_host`` cycle after a clear
and must be sampled by ``clk_timer``. With 1 ns for the synchronizer's
sampling window, clock jitter and the difference of rise and fall delays on
the flag's way, the block works as specified when

* the ``clk_host`` period is at most twice the ``clk_timer`` period less
  1 ns, and at least the ``clk_timer`` period plus 1 ns,
* ``clk_timer`` runs at 140 MHz or less and ``clk_host`` at 100 MHz or less,
  as timed.

With ``clk_timer`` at 140 MHz this allows ``clk_host`` from 75.3 to
100 MHz, and with ``clk_host`` at 100 MHz, ``clk_timer`` from 111.1 to
140 MHz. Outside that range a single push into an idle buffer can stay
unseen by the host side until the next push.

Gating runs from engine to unit to register:

* The engine gate sits near the root of ``clk_timer``. Its enable comes
  straight from a register beside it, with no logic between. The register
  takes RUN, a pending host access to the engine, BIST, or reset hold.
* Unit gates serve the sequencer (and its macros), the pin units, the
  high-resolution units and the register bank. The sequencer gate also closes
  while a running engine waits for the next loop. The pin and
  high-resolution gates stay open while the engine runs, so inputs are
  watched and delays run during the wait.
* Each capture buffer's two pointer synchronizers have gates of their own,
  opened by the other side's activity flag (see "Capture buffer").
* Synthesis adds register-level gates on register enables.
* Every gate passes the clock while ``scan_en`` is high.

Gate-enable registers have no asynchronous reset. While a timer reset is
asserted, and for two clocks after its release, the engine and unit gates
are held open, so that the macro enable registers clear synchronously.

Clock trees
~~~~~~~~~~~

Every gated clock net gets a tree of its own below its gate, and the tree
builder balances the gated levels (engine, unit, register) and the macro
branches against each other with chains of delay buffers. The balancing is
needed: without it the register clocks of ``clk_timer`` spread from 0.87 to
5.3 ns and hold repair took about 2,000 delay cells instead of 1,150. The
builder makes its roots and delay buffers of the root cell, so the root cell
is ``sg13g2_buf_4``, and each leaf buffer is moved to the centre of the flops
that it drives. The chains ahead of the clock gates and of the ungated
registers run while both engines are halted, so the ECO rebuilds every
such chain of seven stages or more with ``sg13g2_dlygate4sd3_1`` cells,
each in place of the stages that match its delay at the slow corner (about
0.7 ns, at a fifth of the power per nanosecond). The targets at the slow
corner, over the register and macro clock pins, are:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay
     - spread
   * - ``clk_timer``
     - at most 6.0 ns
     - at most 2.5 ns
   * - ``clk_host``
     - at most 2.5 ns
     - at most 1.0 ns
   * - ``tck``
     - at most 1.5 ns
     - at most 0.5 ns

Every clock pin has a slew of at most 150 ps at the slow corner. The tree
clocks the macros with their registers. An earlier macro clock helps the
read paths and costs the next-address path into ``A_ADDR`` (E6: reads at
+0.21 ns or more, ``A_ADDR`` at -0.357 ns), so only the ECO clocks a macro
ahead, where its own slacks allow (below).

Each port register (the pin, request and interrupt registers) is clocked
within 0.5 ns of its clock's mean register arrival, as the interface
requires. After the tree is built, the delay buffers that the builder puts
ahead of each engine's pin gate, and that clock nothing but that gate, are
removed from the gate upwards until the median arrival of the gate's port
registers reaches the mean; the whole pin tree moves, so the pin units'
own paths keep their skew. Port registers still more than 0.25 ns after the
mean, the request and interrupt registers at the end of the ungated
registers' delay chain, move to an earlier net of their own clock path,
below their last gate. They lie beside their pins, far from that net, so
each group of them within 100 um has a clock buffer at its middle, fed by a
trunk buffer beside the tap. The trunk is tried on every net of the clock
path up to the gate and stays where its registers' mean arrival comes
nearest the clock's mean. Output ports then hold by their clock-to-output
(run E20: +0.094 ns or more at sign-off).

After routing, the ECO delays the clock of a register that misses setup by
delay cells at its clock pin, as far as the paths that the register
launches and the hold at its D pin allow, in ``func`` and ``bist``. This
serves mainly the BIST compare registers, which sample macro outputs that
are clocked up to 1.6 ns after them. Port registers are left out, because
their clocks are bound to the mean arrival. The offsets count against the
targets above (run E12: 345 delay cells, ``clk_timer`` to 6.40 ns and a
spread of 3.04 ns, an open item).

The next-address loop (program macro ``A_CLK`` to ``A_DOUT``, the fetch
register, the compare and the select back to ``A_ADDR``) spans two periods,
and where a macro's read paths miss setup while its input paths have room,
the ECO clocks that macro earlier: delay buffers of its tree chain that
clock nothing but macro clock pins are removed, as far as half the
difference between the input and output setup slack, and as far as the
input setup and the output hold of every macro behind them allow, in
``func`` and ``bist``. Before that, hold delay cells on such input paths,
and on any path short of the setup margin, are exchanged for faster cells
where every hold path through them keeps its margin at both corners in
every mode: hold repair before routing had left two
``sg13g2_dlygate4sd3_1`` at engine 0's field 2 ``A_ADDR`` pins (run E20,
+0.39 ns of hold at fast with them in place), which kept that macro from
moving. A macro port whose input paths miss while its outputs have room
is clocked later instead, by a buffer at its clock pin, as far as its
output setup and input hold allow, in each round and in the last round on
the routed parasitics (run E25: engine 1's field 0 at -0.040 ns on
``A_ADDR[7]``, +0.184 ns on ``A_DOUT``). A single buffer at the clock pin
costs 0.17 ns or more there, too much for that loop, so the last round
first resizes the cells of paths short of the setup margin (run E29: three
cells, +0.040 to +0.046 ns). Clock pins that stay
over the slew bound after routing get a clock buffer of their own among
them.

After the ECO, a trim stage works on the routed tree. While a clock's
latest pin is later than its target less 0.05 ns, the delay stage ahead of
that pin's clock gate is removed where it clocks nothing but the gate and
the gate's registers keep their setup, and the ``sg13g2_buf_4`` tree
buffers on the pin's path become ``sg13g2_buf_8`` where that moves the pin
earlier. The ungated registers' trees, which run while the engines are
halted, get ``sg13g2_buf_4`` in place of ``sg13g2_buf_8`` from the leaves
up, where clock-pin slew, the registers' setup and the target allow; the
port registers' trees keep theirs. The trims judge the nets that they
change on placement estimates, and the routed wires put the latest pin up
to 0.08 ns later, so the gate chains and tree buffers are trimmed a second
time on the extracted parasitics of the routed trims. Hold is then repaired
on the trims' routed wires.

The last stage before the fill balances the program macros' clocks on the
extracted parasitics of the finished routing, diodes included. Where the
worse of a macro's port A output and input setup is under 0.02 ns, each
buffer of its own clock chain is tried at every size, and taking out a
delay buffer is judged by its delay, and the move that most raises that
worse slack is made where the port's hold keeps its margin. A gate on a
failing path that drives its net at more than 0.5 ns of slew gets a buffer
beside it. Each round of such moves is routed and extracted before the
next.

Resets
------

Each reset is asynchronous and active low, and is synchronized into its own
domain (asynchronous assertion, release after two edges). ``test_mode`` high
bypasses the synchronizers. ``clk_timer`` and ``clk_host`` must run while
their resets are asserted; ``tck`` need not.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_timer_n``
     - 40 ns at the rated clocks
     - both engines, the timer side of the bridge, the BIST controllers and
       the write sides of both capture buffers
   * - ``rst_host_n``
     - 40 ns at the rated clocks
     - the host interface, the host side of the bridge and the read sides of
       both capture buffers, and their write sides through the timer side's
       host-ready synchronizer
   * - ``trst_n``
     - 80 ns
     - the TAP: IDCODE in the instruction register, REQUEST and CLKSEL low

A timer or host reset must span at least five ``clk_timer`` and four
``clk_host`` periods, enough to clear the synchronizers, the macro enable
registers and the bridge. That is 40 ns at the rated clocks and up to
53.2 ns at the slowest ``clk_host`` that the clock range allows.

A reset of one domain leaves the others running. Either reset empties both
capture buffers. The domain in reset clears its own pointers asynchronously.
The host side's view of the timer reset (``timer_ready`` in the host
interface and in each capture buffer's read side) is a reset synchronizer on
``clk_host``: it falls with the timer reset and rises on the second
``clk_host`` edge after the release. The timer side sees a host reset through
a two-flop synchronizer. Each side then clears its pointers, synchronized
pointers and flags synchronously, before any disturbed pointer reaches its
logic. No port accepts a transfer while the logic behind it is in reset.

The host interface answers an engine or capture-buffer access only while
``timer_ready`` is high, so no ``host_ack`` rises while ``rst_timer_n`` is
low. An access whose answer comes in the timer reset is made again after
the release and acknowledged then. A host reset in the middle of an engine
access lets the timer side finish that access without an acknowledge. The
bridge holds a busy flag while it makes an engine access. The host side
takes no access while its own reset is asserted, and no new access while the
synchronized flag is high, so its address and data registers, which have no
reset, stay stable under the abandoned access.

Test
----

Scan uses the kit's mux-scan flops. There are ten chains. Chains 0 to 8 hold
the ``clk_timer`` flops, about 590 each at ``HR_UNITS`` 32, and chain 9 the
about 290 ``clk_host`` flops. Chains are stitched after global placement.
Each chain takes a sector of the core around the scan ports on the south
edge and runs through it in six lanes, so that it starts near its
``scan_in`` port and ends near its ``scan_out`` port. The last flop of a
chain has a functional reset and no unreset flop or macro in its fan-in, so
``scan_out`` is known after reset. No chain ends on a synchronizer's first
stage. Outside ``shift`` the tester holds ``scan_in`` low. TAP flops stay off
the chains, because they hold the test control. In ``shift`` the tester
drives ``clk_timer`` and ``clk_host`` at 25 MHz.

The kit's scan flop times its D pin whatever SCE is, so the 7.0 ns
crossing bounds also hold into D pins in ``shift``, with the test clock's
0.8 ns uncertainty. D is never sampled there, but a crossing keeps its bound
in every mode, and no bound may exceed 7.0 ns.

The BIST controllers drive the macros' own BIST pins, so no test multiplexer
sits on a functional memory path. BIST is requested through the TAP. On a
rising REQUEST each engine's controller:

1. halts the engine (clears RUN) and makes port B answer host accesses
   without using the macros,
2. waits until the sequencer has no instruction in flight,
3. asks the host side of the capture buffer to stop, through a synchronized
   request, and waits for its acknowledge,
4. holds every ``MEN`` and ``BIST_MEN`` low for one edge and raises
   ``BIST_EN``,
5. after one more idle edge runs March C- (w0 up; r0 w1 up; r1 w0 up;
   r0 w1 down; r1 w0 down; r0 up, with all-zero and all-one words) on port A
   of its five macros in parallel, then on port B,
6. sets DONE, and FAIL if any read differed.

Read data is registered at the macro pins and compared one clock later. On a
falling REQUEST the controller holds the enables low for one edge, lowers
``BIST_EN``, waits one more edge, empties the capture buffer on both sides and
releases the engine and the host side. DONE and FAIL hold until the next
request. The macros' contents after BIST are undefined.

From the stop request of step 3 until the release at exit, the write side of
the capture buffer reads as empty. CAPTURE_LEVEL reads 0 and ``dma_req[2e]``
stays low, whatever THRESHOLD and DMA_ENABLE hold. Entries that were not
popped before the host side stopped are lost, because the exit empties both
sides. The write pointer itself keeps its value until the exit clears it, and
no register, request or read shows it while the stop request is high.

With the engine idle, entry takes a fixed number of edges. REQUEST, CLKSEL
and the instruction register update on the falling ``tck`` edge in
Update-DR (Update-IR), as IEEE 1149.1 requires. The stop request of step 3
rises on the fifth ``clk_timer`` edge after the falling ``tck`` edge that
sets REQUEST. Two of these edges are the synchronizer, and the others are the
halt, one wait edge and the idle check that raises the request. The host side takes the stop on the second
``clk_host`` edge after that, or after the acknowledge of a pop in progress.
In silicon each synchronizer can take one edge more.

Floorplan
---------

The die is a rectangle of width to height 1.6 at 56% utilization, counting
standard cells without fill, and macros, over the core. Engine 0 sits in the
north half and engine 1 in the south half, mirrored, because pins 0 to 31 are
in the north half of the west edge.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - pin strip, west
     - 64 pin units and high-resolution units in pin order, pin 0 at the
       north end
   * - middle column
     - per engine its prescalers, registers, pin I/O and action pipeline;
       host interface and ``irq``/``dma_req`` registers at the north end, TAP
       and BIST control at the south end
   * - macro field, east
     - two columns of macros in five rows, 60 um apart

.. list-table::
   :header-rows: 1

   * - row
     - macros
     - pins face
   * - R1, north core edge
     - P0 and P1 of engine 0
     - south
   * - R2
     - P2 and P3 of engine 0
     - north
   * - R3
     - capture buffers 0 (west) and 1 (east)
     - north, south
   * - R4
     - P2 and P3 of engine 1
     - south
   * - R5, south core edge
     - P0 and P1 of engine 1
     - north

Each sequencer sits in the channel between R1 and R2 (R4 and R5), which all
four of its macros face. Rows are placed from the measured core height.

The macros block Metal2 and Metal4, the vertical signal layers, so no net
crosses a macro row. The two columns therefore stand 60 um apart, which
leaves about 125 vertical tracks a layer across the macro field for the nets
between a channel and its band (the BIST bus, pushes into the capture
buffer, scan and the BIST clock). With abutted columns, global route
overflowed by 2,787 on those nets, and with 40 um by 4.
Timer pins are on the west edge in pin-number order, host, ``irq`` and
``dma_req`` on the north edge above the middle column, and JTAG and scan on
the south edge. Signals use Metal1 to Metal5. The block grid is Metal5
(horizontal) and TopMetal1 (vertical), with Metal5 stripes across the macros'
Metal4 supply pins and 1 um Metal4 straps under the TopMetal1 straps, which
carry the via stacks from Metal1 (pdngen stalled on direct Metal1 to
TopMetal1 stacks through the Metal5 straps). Each rail is fed from five TopMetal2 taps on the north
edge and five on the south edge, at x = (2k+1)W/10, landing on TopMetal1
pins.

Every signal input of a macro, and every cell input that a macro output
drives, has an ``sg13g2_antennanp`` diode on its net within 25 um of the pin,
where a free site is that near; otherwise the pin is served by the nearest
diode on its net.
The macros' abstract states each pin's own wire and gate area but not how
the metal inside the macro joins its gates and drivers, and the kit's rule
counts a diode or driver only from the metal layer that joins it, so a net
across a macro's edge can break the antenna ratio in the GDS while
``check_antennas`` passes it. The input diodes stand in the rows just
outside each macro's halo on its pin side, placed before the cells
(``flow/macro_diodes.tcl``). The final GDS is checked with the kit's KLayout
antenna deck made strict in that way, macros included
(``scripts/antenna_strict.sh``).

Main sizes
----------

The period is 7.142 ns. A macro read from ``A_CLK`` to ``A_DOUT`` takes 5.32 ns
at the slow corner, 5.59 ns with the 5% derate, so the fetch register sits
within 100 um of the ``DOUT`` pins with no logic between. The next-address
path has the rest of the period after the fetch register's clock-to-output,
about 4 ns for the 32-bit compare, the select, the phase multiplexer and the
fanout to four macros. Host reads of port B are registered in the channel
(5.66 ns derated from ``B_CLK``) and reach the host interface on a later
clock.

The first synthesis (Yosys, slow-corner library, delay-mapping ABC script)
gave 17,204 logic cells at ``HR_UNITS`` 24 and 19,312 at 32, without buffers
and ties, against the 29,000 that the requirements estimate. ``HR_UNITS`` is 32, the
value nearest the estimate. The remaining gap comes
from leaner units than the plan's estimate (pin units of 24 cells instead of
50, a 1,000-cell BIST controller per engine, a 2,800-cell sequencer), and no
logic is added to reach a size. Flops are 5,352 of the cells and about two
thirds of the area.

Timing closure at placement then changed synthesis and the RTL (see the run
records): the hierarchy is kept through mapping, so that the floorplan can
find whole units by name, and carries use a Kogge-Stone structure. With the
per-field read registers and the stamp multiplexer as its own unit, the
synthesized netlist has 24,794 logic cells by the sign-off count (26,067
cells in all) and 5,663 flops (run E34).

The ten macros are 702.8 um by 137.0 um, 0.963 mm2 in all. The scan
netlist has 0.534 mm2 of standard cells. Routing grows that about 1.4 times,
with ties on every flop without a reset, fanout and repair buffers, hold
delay cells, the clock tree and about 4,100 antenna diodes, 3,700 of them at
the macros' pins (run E36: 1.41 times). The core holds 1.40 times the scan
netlist's cell area and the macros at 56%.

RTL freeze
----------

The RTL was frozen at commit 5ec767a. From then on an RTL change needs a
reason from a report, a review finding or a failing test. It changed first
at commit 28b175b: the E6 sign-off missed setup by 0.831 ns from
capture buffer 1's write pointer to ``dma_req[2]``, where the fill-level
compare and two macro rows of wire did not fit in one clock, so the
capture-level request is now registered beside each capture buffer. It
changed again at commit 4891821, where the capture buffers' pointer
synchronizers were put behind clock gates of their own, because idle power
missed its limit (run E24: 17.5% against 15%). It changed a third time at
commits 1f52a9e to 3eca451, for six faults found at the ports (see the
design review, cases D1 to D6). At 56% utilization and 1.6:1
the design gives this outline. The frozen outline (2,259.36 um by
1,413.72 um, 3.194 mm2, for 1.46 times the scan netlist's cell area) is the
ceiling.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,240.64 um by 1,402.38 um, 3.142 mm2
   * - core
     - 2,216.64 um by 1,379.70 um, 3.058 mm2
   * - standard cells, scan netlist
     - 0.534 mm2, 1.41 times that after routing (run E36)
   * - macros
     - 0.963 mm2

The IR limit of 2% per rail at 1.25 times full-load power is 1.6% at the
measured full-load power.
