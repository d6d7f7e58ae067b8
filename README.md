# Riom-TPU

Riom-TPU is the timer coprocessor of an automotive engine-control
microcontroller. Two micro-sequenced timer engines each run a program of up to
256 instructions of 128 bits once per loop-resolution period and drive 32 of
the 64 timer pins, with a high-resolution unit on every pin. A host port on
its own clock reaches the registers, the program memories and the capture
buffers, and an IEEE 1149.1 TAP runs the memory BIST of the ten 256x32
two-port SRAMs. The block is implemented flat in IHP SG13G2 at 140 MHz.

![Routed layout, run E36 (Metal1 cells, Metal4 wires, TopMetal1 grid)](runs/routed.png)

The layout of the head is **E36** (flow of commit fab9654, `make gds
views` from synthesis at eight threads): an `sg13g2_antennanp` diode
beside every macro input and every cell input that a macro output drives
(`flow/macro_diodes.tcl`), in a core sized for them, with the request and
interrupt registers clocked through group buffers near them, a second
pass of the clock-tree trims on routed parasitics, and a balance stage that
moves macro clocks and buffers slow or overloaded drivers on the last
routed parasitics (`runs/e36_balance.rst`).

`signoff run signoff/riom_tpu.toml --record` from the checkout on E36's
build reads SIGNOFF PASS (29 passed). `signoff/pending` holds no row under
a sign-off check; its `tool:` row on sign-off's antenna check stays (see
"Open items").
The strict antenna check of the GDS (`make antenna-strict`) finds no macro
net over the kit's limit of 200 and fails one cell net at 200.6, within
the 220 that may stand. The project's own checks miss the shared power C
(14.75% against 10%) and the `clk_timer` tree targets (6.333 ns and
2.667 ns against 6.0 ns and 2.5 ns); `make final-checks` ends in an error
for them.

## Targets and measured results

Timing and power are at the slow corner (1.08 V, 125 C) with 5% OCV and
the kit's extraction rules scaled to maximum RC, hold also at the typical
and fast corners. Sign-off figures are from `signoff run
signoff/riom_tpu.toml --record` from the checkout on E36's build, own
checks from `make final-checks` in E36's build folder. Runs are named as in
`runs/runs.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| `func` and `bist` setup | >= 0 at 7.142 ns | +0.026 ns (E35: -0.126 ns) | fab9654, E36 sign-off |
| `shift` setup | >= 0 | +0.113 ns | fab9654, E36 sign-off |
| hold, every mode and corner | >= 0 | +0.084 ns slow, +0.070 ns typical, +0.039 ns fast | fab9654, E36 sign-off |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | fab9654, E36 sign-off |
| clock-pin slew at typical | <= 150 ps | 128 ps | fab9654, E36 sign-off |
| port registers near the mean clock arrival | <= 0.5 ns | `clk_timer` 0.337 ns at slow, 0.148 ns at fast; `clk_host` 0.263 ns (E35: `clk_timer` 0.597 ns) | fab9654, E36 sign-off |
| clock trees | specification, "Clock trees" | `clk_timer` 3.666 to 6.333 ns (spread 2.667 ns), over the 6.0 ns and 2.5 ns targets, with 222 useful-skew delay cells (E35: 6.376 ns, 2.908 ns); `clk_host` 1.554 to 2.433 ns within the 2.5 ns target; `tck` 0.621 to 0.974 ns within target | fab9654, E36 (`final/clock_tree.rpt`) |
| DRC, LVS | clean, no waiver | clean, clean (the kit's density rules not run by sign-off) | fab9654, E36 sign-off |
| antenna, sign-off | no violation | pass (`check_antennas`, macros as their abstracts state them) | fab9654, E36 sign-off |
| antenna, GDS with the macros' metal and gates | no ratio at or over the kit's 200 | no macro net over; one cell net at 200.6 (Metal2 196.7), over the limit and within the 220 that may stand (E35: 200.4) | fab9654, E36 (`make antenna-strict`) |
| diode beside each macro pin | every macro input and every cell input that a macro drives, within 25 um | 4,282 of 4,282, the farthest at 24.9 um | fab9654, E36 (`balance/balance.rpt`) |
| routing | no marker, Metal1 to Metal5 | pass | fab9654, E36 sign-off |
| static IR drop, sign-off | <= 1.6% per rail at full load | 0.42% (4.5 mV) | fab9654, E36 sign-off |
| static IR drop, each workload | <= 2% per rail at 1.25 times full load | 1.393% `VSS`, 0.745% `VDD` at 1.25 times; full load 1.114% `VSS`, 0.596% `VDD` | fab9654, E36 (`scripts/ir.sh`) |
| full-load power | reported | 32.03 mW (sign-off); 31.99 mW, 21.31 mW of it in standard cells and 11.62 mW in the clock trees (`scripts/power.sh`) | fab9654, E36 |
| idle standard-cell power | <= 15% of full load | 14.75% (3.14 mW) | fab9654, E36 (`scripts/power.sh`) |
| partial-load standard-cell power | <= 55% of full load | 46.92% | fab9654, E36 (`scripts/power.sh`) |
| shared power C (design review R6) | <= 10% of full load | 14.75%, over the budget (E35: 14.99%) | fab9654, E36 (`scripts/power.sh`) |
| flops behind clock gates | >= 90% | 97.3% (5,508 of 5,663; 155 ungated) | fab9654, E36 (`scripts/check_gating.tcl`) |
| outline | 1.6:1 at 56%, die at most 3.194 mm2 | 2,240.64 x 1,402.38 um, 3.142 mm2, 1.598:1; 56.05% without fill (E35: 57.52%) | fab9654, E36 (`make check-layout`, sign-off) |
| pin sides, layers, macro rows, no TopMetal2 | requirements | pass, GDS holds nothing on TopMetal2 | fab9654, E36 (`make check-layout`, `scripts/check_floorplan.tcl`) |
| size | about 29,000 logic cells | 24,794 synthesized logic cells by sign-off's count; 45,749 routed without fill against 26,077 synthesized (R13), 4,102 of them antenna diodes | fab9654, E36 |
| scan chains shift | every chain | 10 of 10 on the final netlist (see "Open items" on the measured lengths) | fab9654, E36 (`scripts/scan_shift.sh`) |
| no control output unknown after reset | four-state simulation | pass on the RTL, the synthesized and the final netlist | CI and fab9654, E36 (`scripts/xcheck.sh`) |
| memory BIST with a planted fault | the faulty engine fails, the other passes | pass for a stuck data bit and an address alias, on the RTL and the final netlist | CI and fab9654, E36 (`scripts/bist_fault.sh`) |
| hand-off views read back | no error | pass (LEF in OpenROAD; Liberty, SDC and SPEF in OpenSTA) | fab9654, E36 (`scripts/views_check.sh`) |
| crossings, equivalence, RTL match, structure | sign-off | pass | fab9654, E36 sign-off |
| loop of 256 instructions | <= 520 clocks | 515 clocks (`FIGURE loop_cycles`) | fab9654, E36 sign-off bench |
| compare match to pin | <= 5 clocks | 4 clocks (`FIGURE match_latency_cycles`) | fab9654, E36 sign-off bench |
| bench, gate level | every run | 16 of 16 items on the synthesized and the final netlist, MBIST of all ten macros included | fab9654, E36 sign-off |
| coverage | 90% of lines and branches | 98.3% of lines, 94.9% of branches | fab9654, E36 sign-off |
| mutants | 85% of all, 70% in control logic | 96.7% (29 of 30), 100% in control logic | fab9654, E36 sign-off |

The run table and the record of each run are in `runs/runs.rst`. The main
figures of E36 are in `runs/signoff.csv`, written by `signoff run
signoff/riom_tpu.toml --record -D build=...` on E36's build folder from the
checkout; that run read SIGNOFF PASS (`record` not compared, since it was
writing). A second run on the same build, comparing the record, read
SIGNOFF PASS (30 passed).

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
| `runs/e35_macro_diodes.rst` | the strict antenna check on E34 built again from a clean checkout, and the diodes at the macros' pins (E35) |
| `runs/e36_balance.rst` | the causes of E35's misses, the port register groups, the core sized for the diodes, the second trim pass and the balance stage (E36) |

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/riom_tpu.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through
placement with the floorplan and scan check, the four-state reset check on
the RTL and the synthesized netlist, memory BIST with planted faults on the
RTL, the scan shift simulation, the clock-gating share, the strict
antenna check on its two small layouts, and `signoff run --early` on the
placed database, and ends with a line of passed and failed
steps. It takes about six minutes. Stages of the flow:

| target | writes |
|---|---|
| `make synth` | `build/riom_tpu/synth/riom_tpu.v` and the cell count |
| `make floorplan` | outline, macro rows, empty column gaps, pins, scan flops |
| `make pdn` | Metal5 and TopMetal1 grid, ten TopMetal1 pins per rail |
| `make place` | a diode reserved beside each macro input before global placement, placed database with scan chains ordered from their ports, the diodes of the macros' pins (`place/macro_diodes.rpt`), timing of the three modes, picture |
| `make cts` | clock trees, port registers brought to the mean arrival (the request and interrupt registers through group buffers near them), repair, and the clock-tree report (`cts/clock_tree.rpt`) |
| `make grt`, `route` | global routing with repair, diodes for the macro pins that the tree stage and the repairs moved to new nets (`grt/macro_diodes.rpt`) and antennas, detailed routing |
| `make eco` | two rounds of repair on the extracted routed database (port buffers, free-running balancing chains rebuilt of delay cells, slew and capacitance, clock buffers for far clock pins, useful skew, setup in func, bist and shift, faster hold cells on late paths, macro clocks, hold) and a hold round (cell sizing on setup paths, hold), routing only the changed nets |
| `make trim` | clock-tree trims on the ECO's database (delay stages ahead of the gate of a clock's latest pins, smaller buffers in the ungated registers' trees, larger tree buffers on the latest paths), a second pass of the gate-chain and tree-buffer trims on the routed parasitics of the first, then cell sizing on setup paths and hold repair, routing only the changed nets |
| `make diodes` | diodes for the macro pins that the ECO and the trims moved to new nets and for the macros' clock pins, the unused reserved diodes removed, only the changed nets routed again, and a repair round if setup or hold then misses (`diodes/diodes.rpt`, which lists any pin without a diode within 25 um) |
| `make balance` | on the extracted parasitics of the routed database with its diodes: program macro clock chains sized or shortened where port A's setup is under 0.02 ns, buffers for gates on failing paths with over 0.5 ns of slew and for gates over their capacitance limit, up to three rounds each routed and extracted, then a repair round if setup or hold misses (`balance/balance.rpt`) |
| `make finish` (`gds`) | fill, final database, DEF, netlist, SPEF at nominal, maximum and minimum RC, GDS, clock-tree report and the routed picture |
| `make views` | LEF abstract, netlists with and without fill, SPEF, SDC of each mode and a Liberty model per corner |
| `make signoff` | the full sign-off run, the views and `make final-checks` |
| `make final-checks` | `check-layout`, scan shift, four-state check and planted-fault BIST on the final netlist, gating share, clock-tree targets, `power`, IR, the views read back and the strict antenna check of the GDS (`make antenna-strict`) |
| `make antenna-cases` | the strict antenna check on its two small layouts: a long wire on a gate must fail, the same wire with a diode must pass |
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
| `scripts/antenna_strict.sh` | antenna ratios of the final GDS, the macros' own metal and gates included, by the kit's KLayout antenna deck with a diode or driver counted only from the metal that joins it to the gate |

The SDC sets no slew limit on clock paths, so no own clock-slew check is
needed. Sign-off's antenna check runs `check_antennas`, which sees a macro
only as its LEF abstract states it; `scripts/antenna_strict.sh` stands in
for the macros' own metal and gates, and the item stays open in
`signoff/pending` with a reason that starts with `tool:`.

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

E36's misses stand in `signoff/pending`, each with its figure, its cause
and the attempts that missed it. In short:

- The strict antenna check fails one cell net at 200.6 (Metal2 196.7, the
  input of a hold delay cell on `g_engine[1].u_engine.hr_stamp[110]`),
  over the kit's 200 and within the 220 that may stand, which
  `check_antennas` passes by its driver's diffusion; no flow step repairs
  from the strict deck's ratios.
- Sign-off's antenna check reads the macros' abstracts only; it stays open
  as a `tool:` row, and `scripts/antenna_strict.sh` stands in.
- The shared power C is 14.75% of full load against the 10% of design
  review case R6, and idle power is 14.75% against 15%. Of the 3.14 mW in
  idle, 2.18 mW is in the clock trees that keep running.
- The clock-tree report fails the `clk_timer` insertion and spread targets
  (6.333 ns and 2.667 ns on E36, against 6.0 ns and 2.5 ns).
- The balance stage judges a macro clock move on the swapped cell before
  routing, which read about 0.07 ns better than the routed result on E35's
  probe; it therefore runs up to three rounds, and a miss left after the
  third goes to the repair round only. Its record prints a capacitance
  violator's load and limit at the report's two digits.
- The static drop on `VSS` at full load in the project's own solve rose
  from 0.737% (E35) to 1.114% (E36), at a filler 24 um from the west edge
  between the north and south pins; sign-off reads 0.42%. The cause was not
  examined.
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
  which wrote the same database twice from E31's routed database, and
  E34, built again from a clean checkout of 5823e20 at eight threads with
  the same ECO and trim summary figures (`runs/e35_macro_diodes.rst`).
  E35 was built once, its diode stage twice. E36 was built once from
  synthesis; its trim, diode and balance stages were started again after
  changes to their scripts, and the build matches commit fab9654 stage by
  stage (`make` reads every stage up to date).
- The ECO's view of output-port hold, with two corners loaded, read
  -0.150 ns on E24 before its last round, where sign-off, one corner at a
  time, read hold met; the ECO's two-corner view of port paths is not
  sign-off's.
- The scan shift simulation of the final netlist runs without delays, so
  data can race through flops whose clocks come later in the tree: it
  proves that every chain shifts, but the lengths that it measures (566
  to 586 and 300 cycles on E36, 5,499 in all) fall short of the 5,592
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
