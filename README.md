# Riom-TPU

Riom-TPU is the timer coprocessor of an automotive engine-control
microcontroller. Two micro-sequenced timer engines each run a program of up to
256 instructions of 128 bits once per loop-resolution period and drive 32 of
the 64 timer pins, with a high-resolution unit on every pin. A host port on
its own clock reaches the registers, the program memories and the capture
buffers, and an IEEE 1149.1 TAP runs the memory BIST of the ten 256x32
two-port SRAMs. The block is implemented flat in IHP SG13G2 at 140 MHz.

![Routed layout, run E34 (Metal1 cells, Metal4 wires, TopMetal1 grid)](runs/routed.png)

Sign-off passes: `signoff run signoff/riom_tpu.toml` from the checkout on
the build of E34 (commit 6d52e49) reads **SIGNOFF PASS** (29 passed), with
the locked limits compared. Setup is met by 0.033 ns and hold by 0.050 ns
over every mode and corner; DRC, LVS, antennas, electrical limits, port
skew, clock-pin slew, IR, crossings and equivalence pass, and the bench
passes on the RTL, the synthesized and the final netlist. That run wrote
`runs/signoff.csv` with `--record`, and the same sign-off from the
checkout, comparing the recorded figures, read SIGNOFF PASS with 30
passed.

E34 is the layout of the RTL after the six port repairs of design review
D1 to D6: E33's routed and repaired database with the clock-tree trims of
`make trim` (`runs/e34_clock_trims.rst`).

The design is **not signed off** against the requirements as a whole: two
of the project's own checks miss, and `make final-checks` ends in an error
for them. The shared power C is 14.6% of full load against the 10% of
design review case R6, and the `clk_timer` tree is over the specification's
targets (3.58 to 6.24 ns, a spread of 2.66 ns, against 6.0 ns and 2.5 ns).
Idle power (14.6% against 15%) and the `clk_host` tree (2.40 ns against
2.5 ns) pass. Each miss stands in `signoff/pending` with its figure, its
cause and the attempts that missed it (see "Open items").

## Targets and measured results

Timing and power are at the slow corner (1.08 V, 125 C) with 5% OCV and
the kit's extraction rules scaled to maximum RC, hold also at the typical
and fast corners. Sign-off figures are from `signoff run
signoff/riom_tpu.toml --record` from the checkout on E34's build, own
checks from `make final-checks` in E34's build folder. Runs are named as in
`runs/runs.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| `func` and `bist` setup | >= 0 at 7.142 ns | +0.033 ns | 6d52e49, E34 sign-off |
| `shift` setup | >= 0 | +0.222 ns | 6d52e49, E34 sign-off |
| hold, every mode and corner | >= 0 | +0.080 ns slow, +0.069 ns typical, +0.050 ns fast | 6d52e49, E34 sign-off |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass (worst capacitance 288 fF against 300 fF) | 6d52e49, E34 sign-off |
| clock-pin slew at typical | <= 150 ps | 107 ps | 6d52e49, E34 sign-off |
| port registers near the mean clock arrival | <= 0.5 ns | `clk_timer` 0.419 ns at slow, 0.252 ns typical, 0.188 ns fast, 0 of 200 over; `clk_host` 0.144 ns and `tck` 0.135 ns at slow | 6d52e49, E34 sign-off |
| clock trees | specification, "Clock trees" | `clk_timer` 3.58 to 6.24 ns (spread 2.66 ns), over the 6.0 ns and 2.5 ns targets, with 147 useful-skew delay cells; `clk_host` 1.56 to 2.40 ns within the 2.5 ns target; `tck` 0.56 to 0.97 ns within target | 6d52e49, E34 (`final/clock_tree.rpt`) |
| DRC, LVS | clean, no waiver | clean, clean (the kit's density rules not run by sign-off) | 6d52e49, E34 sign-off |
| antenna | no violation | pass | 6d52e49, E34 sign-off |
| routing | no marker, Metal1 to Metal5 | pass | 6d52e49, E34 sign-off |
| static IR drop, sign-off | <= 1.6% per rail at full load | 0.37% (4.0 mV, `VSS`), 0.36% `VDD` | 6d52e49, E34 sign-off |
| static IR drop, each workload | <= 2% per rail at 1.25 times full load | 1.03% `VSS`, 0.78% `VDD` at 1.25 times; full load 0.82% `VSS`, 0.62% `VDD`; partial 0.52% `VSS`, 0.47% `VDD`; idle 0.41% `VSS`, 0.43% `VDD` | 6d52e49, E34 (`scripts/ir.sh`) |
| full-load power | reported | 31.54 mW (sign-off); 31.50 mW, 20.82 mW of it in standard cells and 11.19 mW in the clock trees (`scripts/power.sh`) | 6d52e49, E34 |
| idle standard-cell power | <= 15% of full load | 14.6% (3.04 mW) | 6d52e49, E34 (`scripts/power.sh`) |
| partial-load standard-cell power | <= 55% of full load | 46.8% (9.75 mW) | 6d52e49, E34 (`scripts/power.sh`) |
| shared power C (design review R6) | <= 10% of full load | 14.6%, over the budget | 6d52e49, E34 (`scripts/power.sh`) |
| flops behind clock gates | >= 90% | 97.3% (5,508 of 5,663; 155 ungated) | 6d52e49, E34 (`scripts/check_gating.tcl`) |
| outline | 1.6:1 at 56%, die at most 3.194 mm2 | 2,212.80 x 1,383.48 um, 3.061 mm2, 1.599:1; 56.10% without fill | 6d52e49, E34 (`make check-layout`, sign-off) |
| pin sides, layers, macro rows, no TopMetal2 | requirements | pass, GDS holds nothing on TopMetal2 | 6d52e49, E34 (`make check-layout`, `scripts/check_floorplan.tcl`) |
| size | about 29,000 logic cells | 24,794 synthesized logic cells by sign-off's count; 39,692 routed without fill against 26,077 synthesized (R13) | 6d52e49, E34 |
| scan chains shift | every chain | 10 of 10 on the final netlist (see "Open items" on the measured lengths) | 6d52e49, E34 (`scripts/scan_shift.sh`) |
| no control output unknown after reset | four-state simulation | pass on the RTL, the synthesized and the final netlist | CI and 6d52e49, E34 (`scripts/xcheck.sh`) |
| memory BIST with a planted fault | the faulty engine fails, the other passes | pass for a stuck data bit and an address alias, on the RTL and the final netlist | CI and 6d52e49, E34 (`scripts/bist_fault.sh`) |
| hand-off views read back | no error | pass (LEF in OpenROAD; Liberty, SDC and SPEF in OpenSTA) | 6d52e49, E34 (`scripts/views_check.sh`) |
| crossings, equivalence, RTL match, structure | sign-off | pass | 6d52e49, E34 sign-off |
| loop of 256 instructions | <= 520 clocks | 515 clocks (`FIGURE loop_cycles`) | 6d52e49, E34 sign-off bench |
| compare match to pin | <= 5 clocks | 4 clocks (`FIGURE match_latency_cycles`) | 6d52e49, E34 sign-off bench |
| bench, gate level | every run | 16 of 16 items on the synthesized and the final netlist, MBIST of all ten macros included | 6d52e49, E34 sign-off |
| coverage | 90% of lines and branches | 98.3% of lines, 94.9% of branches | 6d52e49, E34 sign-off |
| mutants | 85% of all, 70% in control logic | 96.7% (29 of 30), 100% in control logic | 6d52e49, E34 sign-off |

The run table and the record of each run are in `runs/runs.rst`. The main
figures of E34 are in `runs/signoff.csv`, written by `signoff run
signoff/riom_tpu.toml --record -D build=...` on E34's build folder from the
checkout; that run ended in SIGNOFF PASS (`record` not compared, since it
was writing).

## Run records

Each record under `runs/` tells what was run, what it measured and why the
flow is as it is; the README gives only the present state.

| record | runs |
|---|---|
| `runs/p1_first_placement.rst`, `runs/p2_placement_failures.rst`, `runs/p4_placement_closure.rst`, `runs/checks_p9.rst` | placement (P1 to P9) and the own checks on P9 |
| `runs/g1_global_route.rst`, `runs/r1_detailed_route.rst`, `runs/r2_route_eco.rst`, `runs/r3_r5_core_and_tree.rst`, `runs/r6_column_gaps.rst` | clock tree, global and detailed routing, the core and the macro column gaps (C1 to R6) |
| `runs/t1_t7_clock_tree.rst`, `runs/eco_incremental.rst`, `runs/e7_closure.rst` | the clock tree rebuilt for power, the ECO stage's incremental routing, E7 |
| `runs/rc_calibration.rst` | the flow's wire RC fitted to the extracted layout |
| `runs/e10_e15_closure.rst`, `runs/e16_e20_closure.rst`, `runs/e22_closure.rst`, `runs/e25_closure.rst`, `runs/e29_closure.rst` | closure after release 1.0 (commit a3dee1d): useful skew, macro clocks, hold cells, gated synchronizers, quiet balancing chains (E10 to E30) |
| `runs/e31_e33_port_repairs.rst` | the layout of the port repairs (E31 to E33) |
| `runs/e34_clock_trims.rst` | where E33's idle power went, measured against E30, and the clock-tree trims (E34) |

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
| `make eco` | two rounds of repair on the extracted routed database (port buffers, free-running balancing chains rebuilt of delay cells, slew and capacitance, clock buffers for far clock pins, useful skew, setup in func, bist and shift, faster hold cells on late paths, macro clocks, hold) and a hold round (cell sizing on setup paths, hold), routing only the changed nets |
| `make trim` | clock-tree trims on the ECO's database (delay stages ahead of the gate of a clock's latest pins, smaller buffers in the ungated registers' trees, larger tree buffers on the latest paths), then cell sizing on setup paths and hold repair, routing only the changed nets |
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

The misses of E34's own checks stand in `signoff/pending`, each with its
figure, its cause and the attempts that missed it. In short:

- The shared power C is 14.6% of full load against the 10% of design review
  case R6. Of the 3.04 mW in idle, 2.09 mW is in the clock trees that keep
  running: the roots' trunks, the delay stages ahead of the gates and the
  trees of the ungated registers.
- The clock-tree report fails the `clk_timer` insertion and spread targets
  of the specification (6.24 ns and 2.66 ns on E34, with 147 useful-skew
  delay cells). The latest pins are BIST compare registers behind
  useful-skew cells that their setup needs, with no delay stage of their
  own ahead of their gate.
- The trim stage keeps `sg13g2_buf_8` in the ungated trees of the port
  registers and wherever a smaller buffer would cost setup, among them the
  tree of the timer reset synchronizer.
- Global route does not repair hold: its repair crashed in the router's pin
  access in E26, E31 and E32 (also on one thread), so hold is left to the
  ECO and the trim stage on the routed parasitics. The one-thread setting
  and the saved databases of each mode stay in `flow/grt.tcl` and have no
  effect with no hold modes.
- The ECO's macro clock delay step writes no line for a port where no
  delay cell fits, so its record reads "0 buffers" whether or not it found
  a port (`runs/e29_closure.rst`).
- The rebuilt chains are matched at the slow corner. The delay cells are
  about 4% slower at the fast corner than the stages they replace, and the
  hold repair after them covers it (fast-corner hold +0.050 ns at
  sign-off); their change at each corner was not tabulated.
- Repeatability rests on stage-level checks: two tree stages at four
  threads, the tree stage of 1fe54a1 at six and eight threads, the ECO
  stage of E25 and E27 at eight threads, the whole of E30 (built again
  from a clean checkout for E34's record, with the same clock-tree and
  power figures), and E33's ECO stage,
  which wrote the same database twice from E31's routed database. E34 was
  not built from a clean checkout in one piece. Its trim stage ran twice at
  eight threads, with the flow of 6d52e49 and with the head's
  `flow/trim.tcl` (comments and one shared procedure), and wrote the same
  database byte for byte.
- The ECO's view of output-port hold, with two corners loaded, read
  -0.150 ns on E24 before its last round, where sign-off, one corner at a
  time, read hold met; the ECO's two-corner view of port paths is not
  sign-off's.
- The scan shift simulation of the final netlist runs without delays, so
  data can race through flops whose clocks come later in the tree: it
  proves that every chain shifts, but the lengths that it measures (549
  to 583 and 301 cycles on E34, 5,421 in all) fall short of the 5,592
  flops on the chains. The chains' flop counts one by one were not
  compared.
- A mutant written by hand for the gated synchronizers, the write-pointer
  gate without its clear term, survives the bench. After a timer reset the
  write side's reset-hold activity reopens the gate within about one
  `clk_host` cycle of the read side leaving its clear, and the host side's
  timer-reset synchronizer holds capture reads for that long, so no port
  may show it; that was reasoned, not proven (`runs/e25_closure.rst`).
- One mutant of sign-off's set survives: an early clear of the capture
  buffer's write pointer at BIST entry. No port shows the pointer while
  BIST holds the buffer, and sign-off's bounded proof did not settle it, so
  it may be equivalent.
- The write side's view of a host reset still comes through a two-flop
  synchronizer, so pushes are accepted for up to two `clk_timer` edges
  into a host reset and then dropped with the buffer's contents, and
  `dma_req[2e]` can stay high that long. No port acknowledges a transfer
  there, and this was reasoned, not tested.
- `net_driver` is defined in both `flow/cts.tcl` and `flow/eco_lib.tcl`.
- The LEF abstract's obstructions end 2.3 um short of the east die edge
  (E9), outside the core.
