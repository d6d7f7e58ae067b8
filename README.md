# Riom-TPU

Riom-TPU is the timer coprocessor of an automotive engine-control
microcontroller. Two micro-sequenced timer engines each run a program of up to
256 instructions of 128 bits once per loop-resolution period and drive 32 of
the 64 timer pins, with a high-resolution unit on every pin. A host port on
its own clock reaches the registers, the program memories and the capture
buffers, and an IEEE 1149.1 TAP runs the memory BIST of the ten 256x32
two-port SRAMs. The block is implemented flat in IHP SG13G2 at 140 MHz.

![Routed layout, run E12 (Metal1 cells, Metal4 wires, TopMetal1 grid)](runs/routed.png)

The design is **not signed off**. The latest completed `make signoff` in one
piece from a clean checkout, E12 (commit 48cd3f6, 119 minutes with the
flow at four threads), ends in SIGNOFF FAIL: setup misses by 0.18 ns at
the slow corner on the next-address loop, one scan input misses hold in shift by 0.24 ns,
one BIST compare register output is 9% over its capacitance limit, half of
the `clk_timer` port registers sit over the port-skew bound and one clock
pin is over the slew limit at the typical corner. DRC, LVS and antennas are
clean, the bench passes on the RTL, the synthesized and the final netlist,
and IR, power, crossings and equivalence pass. Idle power is 17.3% of full
load against 15%. Every miss is listed with its figure, cause and attempts
in `signoff/pending`, beside those of the project's own checks.

## Targets and measured results

Timing and power are at the slow corner (1.08 V, 125 C) with 5% OCV and
the kit's extraction rules scaled to maximum RC, hold also at the typical
and fast corners. Sign-off figures are from `signoff run
signoff/riom_tpu.toml` in `make signoff` on E12, own checks from its `make
final-checks`. Runs are named as in `runs/runs.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| `func` and `bist` setup | >= 0 at 7.142 ns | -0.184 ns, 23 of 12,919 endpoints, TNS -1.5 ns (program macro read data into the fetch register, the next-address loop) | 48cd3f6, E12 sign-off |
| `shift` setup | >= 0 | +0.011 ns | 48cd3f6, E12 sign-off |
| hold, every mode and corner | >= 0 | `func` and `bist` +0.145 ns slow, +0.084 ns typical, +0.036 ns fast; `shift` -0.238 ns from `scan_in[6]` (1 endpoint) | 48cd3f6, E12 sign-off |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 1 capacitance pin (BIST compare register, 327 fF against 300 fF); slew, fanout and port buffers pass | 48cd3f6, E12 sign-off |
| clock-pin slew at typical | <= 150 ps | 172 ps, 1 of 5,640 pins (a far sink of a leaf buffer) | 48cd3f6, E12 sign-off |
| port registers near the mean clock arrival | <= 0.5 ns | `clk_timer` 1.125 ns, 100 of 200 over at slow, 0.680 ns and 8 over at typical; `clk_host`, `tck` pass | 48cd3f6, E12 sign-off |
| clock trees | specification, "Clock trees" | `clk_timer` 3.37 to 6.40 ns, over the 6.0 ns and 2.5 ns targets with 345 useful-skew delay cells; `clk_host` 1.36 to 1.97 ns and `tck` 0.58 to 0.97 ns within target | 48cd3f6, E12 (`final/clock_tree.rpt`) |
| DRC, LVS | clean, no waiver | clean, clean (the kit's density rules not run by sign-off) | 48cd3f6, E12 sign-off |
| antenna | no violation | pass | 48cd3f6, E12 sign-off |
| routing | no marker, Metal1 to Metal5 | pass | 48cd3f6, E12 sign-off |
| static IR drop, sign-off | <= 1.6% per rail at full load | 0.50% (5.4 mV) | 48cd3f6, E12 sign-off |
| static IR drop, each workload | <= 2% per rail at 1.25 times full load | 1.23% VSS, 0.84% VDD at 1.25 times; full load 0.98%, partial 0.87%, idle 0.83% (VSS) | 48cd3f6, E12 (`scripts/ir.sh`) |
| full-load power | reported | 32.62 mW, 12.1 mW of it in the clock trees (sign-off); 32.58 mW, 21.94 mW standard cells (`scripts/power.sh`) | 48cd3f6, E12 |
| idle standard-cell power | <= 15% of full load | 17.3% (3.80 mW) | 48cd3f6, E12 (`scripts/power.sh`) |
| partial-load standard-cell power | <= 55% of full load | 53.5% (11.73 mW) | 48cd3f6, E12 (`scripts/power.sh`) |
| shared power C (design review R6) | <= 10% of full load | 17.3% | 48cd3f6, E12 (`scripts/power.sh`) |
| flops behind clock gates | >= 90% | 96.1% (5,420 of 5,640; 220 ungated) | 48cd3f6, E12 final database, `scripts/check_gating.tcl` of d6cd6dc |
| outline | 1.6:1 at 56%, die at most 3.194 mm2 | 2,211.36 x 1,383.48 um, 3.059 mm2, 1.598:1; 56.50% without fill | 48cd3f6, E12 (`make check-layout`, sign-off) |
| pin sides, layers, macro rows, no TopMetal2 | requirements | pass, GDS holds nothing on TopMetal2 | 48cd3f6, E12 (`make check-layout`; the scan chain item with `scripts/check_floorplan.tcl` of d6cd6dc) |
| size | about 29,000 logic cells | 24,811 synthesized logic cells by sign-off's count; 40,256 routed without fill against 26,090 synthesized (R13) | 48cd3f6, E12 |
| scan chains shift | every chain | 10 of 10 on the final netlist (see "Open items" on the measured lengths) | 48cd3f6, E12 (`scripts/scan_shift.sh`) |
| no control output unknown after reset | four-state simulation | pass on the RTL, the synthesized and the final netlist | CI and 48cd3f6, E12 (`scripts/xcheck.sh`) |
| memory BIST with a planted fault | the faulty engine fails, the other passes | pass for a stuck data bit and an address alias, on the RTL and the final netlist | CI and 48cd3f6, E12 (`scripts/bist_fault.sh`) |
| hand-off views read back | no error | pass (LEF in OpenROAD; Liberty, SDC and SPEF in OpenSTA) | 48cd3f6, E12 (`scripts/views_check.sh`) |
| crossings, equivalence, RTL match, structure | sign-off | pass | 48cd3f6, E12 sign-off |
| loop of 256 instructions | <= 520 clocks | 516 clocks (`FIGURE loop_cycles`) | 48cd3f6, E12 sign-off bench |
| compare match to pin | <= 5 clocks | 4 clocks (`FIGURE match_latency_cycles`) | 48cd3f6, E12 sign-off bench |
| bench, gate level | every run | 8 of 8 on the synthesized and the final netlist, MBIST of all ten macros included | 48cd3f6, E12 sign-off |
| coverage | 90% of lines and branches | 98.5% of lines, 94.9% of branches | 48cd3f6, E12 sign-off |
| mutants | 85% of all, 70% in control logic | 29 of 30, 20 of 20 in control logic | e47f69b, `signoff run --only bench,coverage,mutants` (the bench with the BIST capture check) |

The run table and the record of each run are in `runs/runs.rst`, and the
closure runs after release 1.0 in `runs/e10_e15_closure.rst`. The main
figures of E12 are in `runs/signoff.csv`, written by `signoff run
signoff/riom_tpu.toml --record` on E12's build folder at commit c6b8c2d.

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
| `make cts` | clock trees, repair, and the clock-tree report (`cts/clock_tree.rpt`) |
| `make grt`, `route` | global routing with repair and antennas, detailed routing |
| `make eco` | two rounds of repair on the extracted routed database (port buffers, slew and capacitance, useful skew, setup in func and shift, hold), routing only the changed nets |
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

The misses of E12 and of the own checks stand in `signoff/pending`, each
with its figure, its cause and the attempts that missed it. In short:

- Setup misses by 0.18 ns on the next-address loop (macro read, fetch
  register, compare, `A_ADDR`; closure review C2). Both halves of the loop
  are short, so no clock moves it. It needs an RTL change to the
  next-address select, which is not made.
- Half of the `clk_timer` port registers sit up to 1.1 ns from the mean
  clock arrival against 0.5 ns. With the fitted wire RC the tree balances
  the ungated registers through a chain of 29 delay buffers, and the
  request and interrupt registers come last. Two ECO steps that moved the
  late registers to earlier clock nets made routed setup worse and were
  taken out.
- `scan_in[6]` misses hold in shift by 0.24 ns: sign-off's reference for the
  port delays, taken with one corner loaded, sits earlier than the ECO's.
  The ECO now pads input-port paths to a 0.45 ns margin, and its stage run
  alone on E12's routed database (X4) still reads -0.148 ns there with one
  corner loaded.
- One BIST compare register output is 9% over its capacitance limit (none
  over in X4, with the ECO's buffering of leftover drivers), and one clock
  pin 22 ps over 150 ps at the typical corner (a sink 420 um from its leaf
  buffer).
- Idle power is 17.3% of full load against 15%, and the shared power 17.3%
  against 10%. In idle, 2.5 of the 3.8 mW are clock trees: the ungated
  registers' tree, the delay chains ahead of the clock gates, and the
  flops that stay clocked.
- The clock-tree report fails the `clk_timer` spread target of the
  specification once the ECO's useful-skew delay cells are counted.
- The scan shift simulation of the final netlist runs without delays, so
  data races through flops whose clocks come later in the tree: it proves
  that every chain shifts, but measures 291 to 567 cycles instead of the
  chain lengths.
- One mutant survives: an early clear of the capture buffer's write pointer
  at BIST entry. No port shows the pointer while BIST holds the buffer, and
  sign-off's bounded proof did not settle it, so it may be equivalent.
- The LEF abstract's obstructions end 2.3 um short of the east die edge
  (E9), outside the core.
