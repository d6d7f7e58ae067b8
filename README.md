# Riom-TPU

Riom-TPU is the timer coprocessor of an automotive engine-control
microcontroller. Two micro-sequenced timer engines each run a program of up to
256 instructions of 128 bits once per loop-resolution period and drive 32 of
the 64 timer pins, with a high-resolution unit on every pin. A host port on
its own clock reaches the registers, the program memories and the capture
buffers, and an IEEE 1149.1 TAP runs the memory BIST of the ten 256x32
two-port SRAMs. The block is implemented flat in IHP SG13G2 at 140 MHz.

![Routed layout, run E20 (Metal1 cells, Metal4 wires, TopMetal1 grid)](runs/routed.png)

The design is **not signed off**. The latest completed `make signoff` in one
piece from a clean checkout, E20 (commit 96c8779, 107 minutes with the flow
at eight threads), ends in SIGNOFF FAIL: setup misses by 0.26 ns at the
slow corner on the next-address loop of one program macro (14 endpoints),
and hold misses by 3 ps at the fast corner on one macro data input. Port
skew, clock-pin slew, slew, capacitance, DRC, LVS and antennas are clean,
the bench passes on the RTL, the synthesized and the final netlist, and IR,
power, crossings and equivalence pass. The failed `clocks` and
`electrical` checks and `record` in that run are the pending rows that
E20 had cleared and the figures recorded from E12; both were renewed after
it, and sign-off of E20's build from the checkout then read SIGNOFF OPEN:
every check passes except `slack`, whose misses are on the pending list. Idle power is 17.5% of full load against 15%. Every miss is listed with
its figure, cause and attempts in `signoff/pending`, beside those of the
project's own checks. The flow, RTL and constraints at the head of main
are those of E20's commit; two flow changes made after E20 for output-port
hold were taken back once E20's sign-off showed that hold met (see "Open
items").

## Targets and measured results

Timing and power are at the slow corner (1.08 V, 125 C) with 5% OCV and
the kit's extraction rules scaled to maximum RC, hold also at the typical
and fast corners. Sign-off figures are from `signoff run
signoff/riom_tpu.toml` in `make signoff` on E20, own checks from its `make
final-checks`. Runs are named as in `runs/runs.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| `func` and `bist` setup | >= 0 at 7.142 ns | -0.260 ns, 14 of 12,919 endpoints, TNS -1.1 ns (engine 0's field 2 program macro read data into the fetch register, the next-address loop) | 96c8779, E20 sign-off |
| `shift` setup | >= 0 | +0.152 ns | 96c8779, E20 sign-off |
| hold, every mode and corner | >= 0 | +0.101 ns slow, +0.066 ns typical; -0.003 ns fast at one macro port B data input (`b_din[2]` to field 1 `B_DIN[2]`, engine 1), in every mode; output ports +0.094 ns or more | 96c8779, E20 sign-off |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass (worst capacitance 299.7 fF against 300 fF) | 96c8779, E20 sign-off |
| clock-pin slew at typical | <= 150 ps | 125 ps | 96c8779, E20 sign-off |
| port registers near the mean clock arrival | <= 0.5 ns | `clk_timer` 0.405 ns at slow, 0.243 ns typical, 0.200 ns fast, 0 of 200 over; `clk_host`, `tck` pass | 96c8779, E20 sign-off |
| clock trees | specification, "Clock trees" | `clk_timer` 3.40 to 6.13 ns, over the 6.0 ns and 2.5 ns targets with 251 useful-skew delay cells; `clk_host` 1.31 to 1.97 ns and `tck` 0.56 to 0.98 ns within target | 96c8779, E20 (`final/clock_tree.rpt`) |
| DRC, LVS | clean, no waiver | clean, clean (the kit's density rules not run by sign-off) | 96c8779, E20 sign-off |
| antenna | no violation | pass | 96c8779, E20 sign-off |
| routing | no marker, Metal1 to Metal5 | pass | 96c8779, E20 sign-off |
| static IR drop, sign-off | <= 1.6% per rail at full load | 0.50% (5.4 mV) | 96c8779, E20 sign-off |
| static IR drop, each workload | <= 2% per rail at 1.25 times full load | 1.05% VSS, 0.99% VDD at 1.25 times; full load 0.84%, partial 0.71%, idle 0.68% (VSS) | 96c8779, E20 (`scripts/ir.sh`) |
| full-load power | reported | 32.11 mW, 11.6 mW of it in the clock trees (sign-off); 32.08 mW, 21.43 mW standard cells (`scripts/power.sh`) | 96c8779, E20 |
| idle standard-cell power | <= 15% of full load | 17.5% (3.75 mW) | 96c8779, E20 (`scripts/power.sh`) |
| partial-load standard-cell power | <= 55% of full load | 52.3% (11.21 mW) | 96c8779, E20 (`scripts/power.sh`) |
| shared power C (design review R6) | <= 10% of full load | 17.5% | 96c8779, E20 (`scripts/power.sh`) |
| flops behind clock gates | >= 90% | 96.1% (5,420 of 5,640; 220 ungated) | 96c8779, E20 (`scripts/check_gating.tcl`) |
| outline | 1.6:1 at 56%, die at most 3.194 mm2 | 2,210.88 x 1,383.48 um, 3.059 mm2, 1.598:1; 56.18% without fill | 96c8779, E20 (`make check-layout`, sign-off) |
| pin sides, layers, macro rows, no TopMetal2 | requirements | pass, GDS holds nothing on TopMetal2 | 96c8779, E20 (`make check-layout`, `scripts/check_floorplan.tcl`) |
| size | about 29,000 logic cells | 24,769 synthesized logic cells by sign-off's count; 39,733 routed without fill against 26,061 synthesized (R13) | 96c8779, E20 |
| scan chains shift | every chain | 10 of 10 on the final netlist (see "Open items" on the measured lengths) | 96c8779, E20 (`scripts/scan_shift.sh`) |
| no control output unknown after reset | four-state simulation | pass on the RTL, the synthesized and the final netlist | CI and 96c8779, E20 (`scripts/xcheck.sh`) |
| memory BIST with a planted fault | the faulty engine fails, the other passes | pass for a stuck data bit and an address alias, on the RTL and the final netlist | CI and 96c8779, E20 (`scripts/bist_fault.sh`) |
| hand-off views read back | no error | pass (LEF in OpenROAD; Liberty, SDC and SPEF in OpenSTA) | 96c8779, E20 (`scripts/views_check.sh`) |
| crossings, equivalence, RTL match, structure | sign-off | pass | 96c8779, E20 sign-off |
| loop of 256 instructions | <= 520 clocks | 516 clocks (`FIGURE loop_cycles`) | 96c8779, E20 sign-off bench |
| compare match to pin | <= 5 clocks | 4 clocks (`FIGURE match_latency_cycles`) | 96c8779, E20 sign-off bench |
| bench, gate level | every run | 16 of 16 items on the synthesized and the final netlist, MBIST of all ten macros included | 96c8779, E20 sign-off |
| coverage | 90% of lines and branches | 98.5% of lines, 94.9% of branches | 96c8779, E20 sign-off |
| mutants | 85% of all, 70% in control logic | 96.7% (29 of 30), 100% in control logic | 96c8779, E20 sign-off |

The run table and the record of each run are in `runs/runs.rst`, and the
closure runs after release 1.0 in `runs/e10_e15_closure.rst` and
`runs/e16_e20_closure.rst`. The main figures of E20 are in
`runs/signoff.csv`, written by `signoff run signoff/riom_tpu.toml --record
-D build=...` on E20's build folder from the checkout, with the pending
list renewed from E20; that run ended in SIGNOFF OPEN (28 checks passed,
the lock among them; `slack` open, the rest not applicable).

## Runs since release 1.0

Release 1.0 (commit a3dee1d) went out from E9, which missed setup by
0.82 ns. Since then:

- The flow's wire RC is fitted to the extracted layout
  (`scripts/calibrate_rc.py`, `runs/rc_calibration.rst`). Global route now
  reads 0.3 ns pessimistic instead of 1.8 ns optimistic, and the routed
  database of E11 came to -0.645 ns where E7's was at -2.047 ns.
- Shift hold padding is kept off functional loads at the tree and at
  global route as well as in the ECO.
- The ECO gives registers that miss setup delay cells at their clock pins
  where their own paths leave room (useful skew), and gives the hold
  endpoints that repair leaves a delay cell of their own.

E12 was the first run of these in one piece. Right after it, two versions
of an ECO step that moved the port registers made routed setup worse and
were taken out, and leaving `sg13g2_buf_1` out of repair made global route
worse (E15) and was undone (`runs/e10_e15_closure.rst`). Since then
(`runs/e16_e20_closure.rst`):

- The ECO clocks a program or capture macro earlier where its read paths
  miss setup and its input paths have room, by removing delay buffers of
  its own tree chain. On E12 every program macro's next-address loop had
  0.39 to 0.62 ns to spare over both halves; field 2 of each engine was
  clocked late for it.
- The tree stage removes the delay buffers ahead of each pin gate until
  the median of its port registers reaches the mean register arrival, and
  moves the request and interrupt registers to an earlier tap.
- The stages read each mode with the scan inputs' case analysis taken off
  (`flow/modes.tcl`). `read_sdc` adds to a session, so func's case
  analysis had hidden every scan input path from the shift repairs: the
  cause of the `scan_in[6]` hold miss of E9 to E12, which the earlier
  record put down to the port delays' reference register.
- The ECO gives clock pins left over the slew bound a clock buffer of
  their own, and buffers drivers left over their slew or capacitance
  limit; the views are written without the assumed input drivers.
- The sequencer's write-back clear of a matching COUNT or ANGLE no longer
  passes through the time compare (the same behaviour, proven equivalent
  by hand with yosys), which took `time_base` out of `writeback_data`'s
  cone.

E20 is the run of these in one piece. E16 to E19 were stopped on the way
(`runs/runs.rst`).

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/riom_tpu.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through
placement with the floorplan and scan check, the four-state reset check on
the RTL and the synthesized netlist, memory BIST with planted faults on the
RTL, the scan shift simulation, the clock-gating share, and `signoff run
--early` on the placed database, and ends with a line of passed and failed
steps. It takes about six minutes. Stages of the flow:

| target | writes |
|---|---|
| `make synth` | `build/riom_tpu/synth/riom_tpu.v` and the cell count |
| `make floorplan` | outline, macro rows, empty column gaps, pins, scan flops |
| `make pdn` | Metal5 and TopMetal1 grid, ten TopMetal1 pins per rail |
| `make place` | placed database with scan chains ordered from their ports, timing of the three modes, picture |
| `make cts` | clock trees, port registers brought to the mean arrival, repair, and the clock-tree report (`cts/clock_tree.rpt`) |
| `make grt`, `route` | global routing with repair and antennas, detailed routing |
| `make eco` | two rounds of repair on the extracted routed database (port buffers, slew and capacitance, clock buffers for far clock pins, useful skew, setup in func and shift, macro clocks, hold), routing only the changed nets |
| `make finish` (`gds`) | fill, final database, DEF, netlist, SPEF at nominal, maximum and minimum RC, GDS, clock-tree report and the routed picture |
| `make views` | LEF abstract, netlists with and without fill, SPEF, SDC of each mode and a Liberty model per corner |
| `make signoff` | the full sign-off run, the views and `make final-checks` |
| `make final-checks` | `check-layout`, scan shift, four-state check and planted-fault BIST on the final netlist, gating share, clock-tree targets, `power`, IR and the views read back |
| `make power`, `make ir` | power of the three workloads and static IR of each rail, each workload and 1.25 times full load |
| `make bist-fault` | memory BIST with a planted stuck bit and address alias, on the RTL and the final netlist |

A stage reruns only when the content of its inputs or its settings changes.
`build/` may be a link to a cache folder. A run kept in another build folder
is judged with `signoff run signoff/riom_tpu.toml -D build=FOLDER`.

## Own checks

The sign-off command makes every check that it lists. The project's scripts
cover only what it does not measure, and each was seen to fail on a bad
input:

| script | measures |
|---|---|
| `scripts/check_floorplan.tcl` | outline, utilization, macro rows, keep-outs, pin sides, power pins, scan chains and their last flop, on the placed (CI) or routed database |
| `scripts/check_layout.tcl` | outline, utilization of the routed block without fill within one point of 56%, routed cell count beside the synthesized count (design review R13) |
| `scripts/check_gds.py` | no shape on TopMetal2 or TopVia2 in the GDS |
| `scripts/scan_shift.sh` | a pattern shifted through every scan chain |
| `scripts/xcheck.sh` | no output unknown after reset, in Icarus |
| `scripts/bist_fault.sh` | BIST fails the engine of a macro with a planted fault and passes the other |
| `scripts/check_gating.tcl` | share of flops behind a clock gate |
| `flow/clock_report.tcl` | per clock: tree cells, levels, insertion, spread against the specification's targets, the ECO's clock-pin delay cells, tree power |
| `scripts/power.sh` | power of the full, partial and idle workloads on the routed netlist with maximum-RC parasitics, their ratios and the shared power |
| `scripts/ir.sh` | static IR of each rail for each workload and at 1.25 times full load, fed at the ten TopMetal1 pins per rail |
| `scripts/views_check.sh` | each hand-off view read back by OpenROAD or OpenSTA |

The SDC sets no slew limit on clock paths, so no own clock-slew check is
needed.

## Tools

The project needs the installed `signoff` command, the project's sign-off,
and Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Only the verdict
SIGNOFF PASS of `signoff run signoff/riom_tpu.toml` is signed off.

## Documents

- `doc/specification.rst`: the plan, with instruction set, pipeline, clocks,
  resets, test, floorplan, sizes and the RTL freeze
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration

## Open items

The misses of E20 and of the own checks stand in `signoff/pending`, each
with its figure, its cause and the attempts that missed it. In short:

- Setup misses by 0.26 ns on the next-address loop of engine 0's field 2
  program macro (macro read, fetch register, compare, `A_ADDR`; closure
  review C2). On E12 every macro's loop had 0.39 to 0.62 ns to spare and
  the ECO now balances the macro clock; on E20 this macro's loop was
  0.196 ns short over both halves after the ECO, so no clock moves it. Its
  address half carries 1.45 ns of hold delay cells that the short paths
  into `A_ADDR` need (one at the macro pin); padding only the short
  branches is the next step (sizing the path's start up gave 0.06 ns in a
  probe), and the next-address select was not restructured.
- Hold misses by 3 ps at the fast corner on one program macro's port B
  data input, which the ECO, with two corners loaded, read as met.
- Idle power is 17.5% of full load against 15%, and the shared power 17.5%
  against 10%. In idle, 2.5 of the 3.8 mW are clock trees: the ungated
  registers' trees (47 buffers for about 100 flops across the die on
  `clk_timer`), delay buffers that toggle in idle, and the flops that stay
  clocked. Two attempts were made, not three.
- The clock-tree report fails the `clk_timer` insertion and spread targets
  of the specification once the ECO's useful-skew delay cells are counted.
- The ECO's view of output-port hold, with two corners loaded, read
  -0.143 ns on E20 where sign-off, one corner at a time, read +0.094 ns or
  more. Two changes made for it (port registers aimed 0.15 ns after the
  mean, output ports padded in the ECO; c62611c, 57ced1c) were taken back
  after E20's sign-off showed that hold met without them: on E20's ECO
  database the padding alone put 200 delay cells in, and E21, which ran
  both, ended its ECO at -0.705 ns of setup, worse than E20, and was
  stopped. The ECO's two-corner view of port paths is not sign-off's.
- The scan shift simulation of the final netlist runs without delays, so
  data can race through flops whose clocks come later in the tree: it
  proves that every chain shifts, and the cycle counts that it prints (291
  to 576 on E20) were not compared with the chain lengths.
- One mutant survives: an early clear of the capture buffer's write pointer
  at BIST entry. No port shows the pointer while BIST holds the buffer, and
  sign-off's bounded proof did not settle it, so it may be equivalent.
- The LEF abstract's obstructions end 2.3 um short of the east die edge
  (E9), outside the core.
