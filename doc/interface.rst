Riom-TPU interface
==================

This is what is seen at the ports and registers of ``riom_tpu``. The bench
is written from it. Timing inside the engines is in the Riom-TPU
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_timer``
     - in
     -
     - timer clock, at most 140 MHz
   * - ``rst_timer_n``
     - in
     - async
     - timer reset, active low
   * - ``clk_host``
     - in
     -
     - host clock, at most 100 MHz, with a period from the ``clk_timer``
       period plus 1 ns to twice the ``clk_timer`` period less 1 ns (75.3 to
       100 MHz with ``clk_timer`` at 140 MHz)
   * - ``rst_host_n``
     - in
     - async
     - host reset, active low
   * - ``pin_in[63:0]``
     - in
     - ``clk_timer``
     - pin inputs, synchronous to ``clk_timer``; pins 0 to 31 are engine 0
   * - ``pin_out[63:0]``
     - out
     - ``clk_timer``
     - pin output data
   * - ``pin_oe[63:0]``
     - out
     - ``clk_timer``
     - pin output enable
   * - ``irq[3:0]``
     - out
     - ``clk_timer``
     - ``irq[2e]`` match interrupt, ``irq[2e+1]`` status interrupt of engine e
   * - ``dma_req[3:0]``
     - out
     - ``clk_timer``
     - ``dma_req[2e]`` capture level request, ``dma_req[2e+1]`` match request
   * - ``host_req``
     - in
     - ``clk_host``
     - access request, held until ``host_ack``
   * - ``host_we``
     - in
     - ``clk_host``
     - 1 for a write
   * - ``host_addr[11:0]``
     - in
     - ``clk_host``
     - word address
   * - ``host_wdata[31:0]``
     - in
     - ``clk_host``
     - write data
   * - ``host_ack``
     - out
     - ``clk_host``
     - one-cycle acknowledge
   * - ``host_rdata[31:0]``
     - out
     - ``clk_host``
     - read data, valid while ``host_ack`` is high, else 0
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - ``tck``
     - test data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - static
     - scan shift enable; gates pass the clock while it is high
   * - ``test_mode``
     - in
     - static
     - bypasses the reset synchronizers
   * - ``scan_in[9:0]``
     - in
     - shift clock
     - scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - shift clock
     - scan chain outputs, 0 until scan insertion

``scan_en`` and ``test_mode`` are 0 in functional operation. All registers of
the block are reset to the values below.

Host port
---------

The host port carries one access at a time. The host raises ``host_req`` with
``host_we``, ``host_addr`` and ``host_wdata`` and holds them until it samples
``host_ack`` high. ``host_ack`` is high for exactly one ``clk_host`` cycle,
with ``host_rdata`` valid in that cycle (0 for a write). The block ignores
``host_req`` on the edge after ``host_ack``, because the host can only drop or
change its request then. A new access may therefore start in the second
cycle after ``host_ack``. Every access is acknowledged exactly once.

Accesses to the block registers and the capture buffers are acknowledged
within 6 ``clk_host`` cycles. Accesses to an engine cross into ``clk_timer``
and are acknowledged within 8 ``clk_host`` cycles plus 16 ``clk_timer``
cycles, unless the timer domain is in reset, a capture buffer is in reset or
held by BIST, as described below.

A request that is held high while ``rst_host_n`` is released is taken on the
third rising ``clk_host`` edge after the release. A read of a block register
taken there is acknowledged on the fourth edge. If the host reset abandoned an
engine access that the timer side is still making, the request is taken on
the third ``clk_host`` edge after that access ends instead. The counts assume that the
release is not close to a ``clk_host`` edge, since one edge more is possible
there in silicon.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0x000 to 0x3FF
     - engine 0 program memory: bits [9:8] field P0 to P3, bits [7:0] word
   * - 0x400 to 0x7FF
     - engine 1 program memory
   * - 0x800 to 0x8FF
     - engine 0 registers
   * - 0x900 to 0x9FF
     - engine 1 registers
   * - 0xA00, 0xA01
     - capture buffer 0 data (a read pops one entry) and status
   * - 0xA80, 0xA81
     - capture buffer 1 data and status
   * - 0xC00 to 0xC03
     - block registers

Other addresses read 0, ignore writes and are acknowledged within 6
``clk_host`` cycles. Program memory is not reset, and a write-back in flight
when ``rst_timer_n`` falls may still be written.

Engine registers
----------------

Offsets from 0x800 (engine 0) or 0x900 (engine 1). Unlisted offsets and bits
read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] RUN, [15:8] START
   * - 0x01
     - STATUS
     - RO
     - 0
     - [0] RUN and not held by BIST, [1] BUSY (a loop is executing),
       [2] BIST (held by BIST)
   * - 0x02
     - FLAGS
     - RW1C
     - 0
     - [0] MATCH, [1] OVERRUN, [2] OVERFLOW, [3] LOOP, [4] MATCH_DMA
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enables of FLAGS[3:0]
   * - 0x04
     - DMA_ENABLE
     - RW
     - 0
     - [0] capture level request, [1] match request
   * - 0x05
     - THRESHOLD
     - RW
     - 0
     - [8:0] capture level threshold, 0 disables
   * - 0x06
     - HR_PRESCALE
     - RW
     - 0
     - [7:0]
   * - 0x07
     - LOOP_PRESCALE
     - RW
     - 0
     - [15:0]
   * - 0x08
     - TIME
     - RW
     - 0
     - [23:0] time base
   * - 0x09
     - PIN_DIR
     - RW
     - 0
     - [31:0] 1 drives the pin
   * - 0x0A
     - PIN_OPEN_DRAIN
     - RW
     - 0
     - [31:0] 1 for open drain
   * - 0x0B
     - PIN_OUT
     - RW
     - 0
     - [31:0] pin output states
   * - 0x0C
     - PIN_IN
     - RO
     - 0
     - [31:0] registered pin inputs
   * - 0x0D
     - LOOP_COUNT
     - RO
     - 0
     - [15:0] loops started, wrapping
   * - 0x0E
     - CAPTURE_LEVEL
     - RO
     - 0
     - [8:0] fill level seen by the write side, 0 while BIST holds the buffer

The outputs follow the flags through one more register:

* ``irq[2e]`` = FLAGS[0] and IRQ_ENABLE[0]
* ``irq[2e+1]`` = OR of FLAGS[3:1] and IRQ_ENABLE[3:1]
* ``dma_req[2e]`` = DMA_ENABLE[0] and THRESHOLD not 0 and CAPTURE_LEVEL at
  least THRESHOLD
* ``dma_req[2e+1]`` = DMA_ENABLE[1] and FLAGS[4]

The comparison of CAPTURE_LEVEL with THRESHOLD passes one more register
beside the capture buffer, so ``dma_req[2e]`` follows a change of the level
or of THRESHOLD one ``clk_timer`` cycle later than a change of DMA_ENABLE[0].

A flag set by the engine on the edge at which the host clears it stays set.
Writes take effect at once. TIME written while the engine runs takes the
written value on that edge.

Capture buffer registers
------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
   * - 0xA00, 0xA80
     - DATA
     - a read returns the oldest entry and pops it; 0 when empty
   * - 0xA01, 0xA81
     - STATUS
     - [8:0] fill level seen by the host side, [16] EMPTY, [17] FULL

Writes are ignored. An entry pushed at timer edge t is seen by the host side
within 5 ``clk_host`` cycles after t. Every pushed
entry is popped exactly once, in push order.

Block registers
---------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0xC00
     - ID
     - RO
     - 0x7A01_0100
   * - 0xC01
     - RESET_STATUS
     - RO, RW1C
     - [0] TIMER_READY (timer domain out of reset), [1] TIMER_RESET
       (sticky, set by each timer reset, cleared by writing 1)
   * - 0xC02
     - BIST_STATUS
     - RO
     - [0] engine 0 DONE, [1] engine 0 FAIL, [2] engine 1 DONE,
       [3] engine 1 FAIL, [4] BIST active, from the rising REQUEST until
       the exit releases the engines
   * - 0xC03
     - HR_UNITS
     - RO
     - number of high-resolution units per engine

TIMER_RESET is set by every timer reset and by every release of
``rst_host_n``, because the host side cannot tell whether a timer reset
came and went while it was itself in reset. TIMER_RESET is set while the
host side sees the timer domain in reset, and writing 1 does not clear it
then.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001. ``trst_n`` and the Test-Logic-Reset state load IDCODE. The
instruction register and BIST_CTRL update on the falling edge of ``tck`` in
Update-IR and Update-DR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0b0001
     - IDCODE
     - 32 bits, 0x17A0_1001
   * - 0b1000
     - BIST_CTRL
     - 2 bits, [0] REQUEST, [1] CLKSEL; captures its value, updates at
       Update-DR
   * - 0b1001
     - BIST_STATUS
     - 5 bits as BIST_STATUS above, captured at Capture-DR
   * - 0b1111 and all others
     - BYPASS
     - 1 bit, captures 0

``tdo`` is driven from a register on the falling edge of ``tck`` and is 0
outside Shift-IR and Shift-DR.

To run BIST, the tester first writes BIST_CTRL with CLKSEL 1 and REQUEST 0,
then with CLKSEL 1 and REQUEST 1, polls BIST_STATUS until both DONE bits are
set, and writes CLKSEL 1 and REQUEST 0, then 0 and 0. A BIST run takes about
5,150 ``clk_timer`` cycles from the rising REQUEST to DONE, within 10%. A BIST with CLKSEL 0 gives an undefined result
for the capture buffers, and the host must not start a capture-buffer access
while CLKSEL is 1 outside BIST. An access held by BIST completes after exit
on the empty buffer without using the macro. Test-Logic-Reset clears REQUEST and CLKSEL.

A capture buffer stops for BIST only between pops. With both engines idle, a
pop taken by the host port on or before the first rising ``clk_host`` edge
after the BIST stop request (see the Riom-TPU specification, section Test)
completes with its entry. A pop taken on a later edge is held until exit.
After exit both capture buffers are empty. STATUS reads level 0 with EMPTY
set, and the first entry pushed after exit is the first one popped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host write to a program field that an instruction in flight writes back
     - the host write takes effect at its odd edge. An instruction fetched
       before it runs with the old value and its write-back of that field on
       the host's edge is dropped, so the host's value stays. An instruction
       fetched at or after that edge runs with the host's value.
   * - host read of a program field on the edge of its write-back
     - returns the written-back value
   * - instruction fetched on the edge of the previous instruction's
       write-back to the same word
     - runs with the written-back fields (forwarding)
   * - ADDMOVE into the word fetched next
     - the next instruction runs with the moved value
   * - host write to PIN_OUT and an action on the same pin and edge
     - the action wins
   * - engine flag set and host clear on the same edge
     - the flag stays set
   * - host access after ``host_ack``
     - ``host_req`` on the edge after ``host_ack`` is ignored; an access held
       from then on is taken as a new access
   * - push into a full capture buffer
     - dropped, OVERFLOW set
   * - push while the host side is in reset or held by BIST
     - dropped without OVERFLOW
   * - pop of an empty capture buffer
     - returns 0, nothing popped
   * - push and pop on the same cycle
     - both take effect; the order is free
   * - ``rst_timer_n`` during a host access to an engine
     - no ``host_ack`` from the fall of ``rst_timer_n`` until the second
       ``clk_host`` edge after its release, then the access is made and
       acknowledged. A write that had reached the engine before the reset
       may be made twice.
   * - ``rst_host_n`` during a host access
     - the access may or may not complete in the timer domain, and is not
       acknowledged. The next access is taken only after the timer side has
       finished it, and is made only where it is addressed.
   * - either reset during capture-buffer traffic
     - both sides empty; no ``host_ack`` for a capture-buffer access while
       either side is in reset; pops after the release return 0 until a new
       push
   * - BIST request during engine traffic
     - the engine halts (RUN cleared) and program accesses are acknowledged
       with writes dropped and reads returning 0 until BIST exit. While BIST
       holds an engine, RUN stays 0 and a CTRL write changes only START.
   * - capture-buffer access during BIST
     - held without ``host_ack`` until BIST exit, then made on the empty
       buffer
   * - ``trst_n`` during BIST
     - BIST ends through its exit sequence; results are lost
   * - ``rst_timer_n`` during BIST
     - BIST ends; with REQUEST still high, BIST starts again after the
       release
