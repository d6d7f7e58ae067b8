# Riom-TPU

Riom-TPU is the timer coprocessor of an automotive engine-control
microcontroller. Two micro-sequenced timer engines each run a program of up to
256 instructions of 128 bits once per loop-resolution period and drive 32 of
the 64 timer pins, with a high-resolution unit on every pin. A host port on
its own clock reaches the registers, the program memories and the capture
buffers, and an IEEE 1149.1 TAP runs the memory BIST of the ten 256x32
two-port SRAMs. The block is implemented flat in IHP SG13G2 at 140 MHz.

![Routed layout, run E9 (Metal1 cells, Metal4 wires, TopMetal1 grid)](runs/routed.png)

This is release 1.0, and the design is **not signed off**. The release
database E9 (commit ba3789b) ends its full sign-off in SIGNOFF FAIL: setup
misses by 0.82 ns at the slow corner, mostly into the BIST compare
registers, hold misses at the scan inputs in shift and on two BIST enable
pins, a few long nets break the slew and capacitance limits, 14 pin
registers sit over the port-skew bound and two clock pins are over the slew
limit at the typical corner. DRC, LVS and antennas are clean, the bench
passes on the RTL, the synthesized and the final netlist, and IR, power,
crossings and equivalence pass. Idle power is 17.2% of full load against
15%. Every miss is listed with its figure, cause and attempts in
`signoff/pending`, beside those of the project's own checks.

## Targets and measured results

Timing and power are at the slow corner (1.08 V, 125 C) with 5% OCV and
the kit's extraction rules scaled to maximum RC, hold also at the typical
and fast corners. Sign-off figures are from `signoff run
signoff/riom_tpu.toml` in `make signoff` on E9, own checks from its `make
final-checks`. Runs are named as in `runs/runs.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| `func` and `bist` setup | >= 0 at 7.142 ns | -0.817 ns, 282 of 12,919 endpoints, TNS -82.3 ns (program macro read data into the BIST compare registers) | ba3789b, E9 sign-off |
| `shift` setup | >= 0 | +0.092 ns | ba3789b, E9 sign-off |
| hold, every mode and corner | >= 0 | `func` -0.052 ns slow, -0.047 ns typical (BIST enable into 2 and 3 macro pins), +0.000 ns fast; `shift` -0.717 ns at the scan input ports (11 endpoints) | ba3789b, E9 sign-off |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 6 slew pins (macro BIST address, 0.660 ns against 0.595 ns) and 6 capacitance pins (656 fF against 600 fF, BIST compare registers 350 fF against 300 fF); fanout and port buffers pass | ba3789b, E9 sign-off |
| clock-pin slew at typical | <= 150 ps | 186 ps, 2 of 5,640 pins (BIST compare registers) | ba3789b, E9 sign-off |
| port registers near the mean clock arrival | <= 0.5 ns | `clk_timer` 0.536 ns, 14 of 200 pin registers over; `clk_host`, `tck` pass | ba3789b, E9 sign-off |
| clock trees | specification, "Clock trees" | `clk_timer` 3.46 to 5.65 ns, `clk_host` 1.36 to 2.08 ns, `tck` 0.58 to 1.01 ns, within target | ba3789b, E9 (`final/clock_tree.rpt`) |
| DRC, LVS | clean, no waiver | clean, clean (the kit's density rules not run by sign-off) | ba3789b, E9 sign-off |
| antenna | no violation | pass | ba3789b, E9 sign-off |
| routing | no marker, Metal1 to Metal5 | pass | ba3789b, E9 sign-off |
| static IR drop, sign-off | <= 1.6% per rail at full load | 0.49% (5.3 mV, VSS) | ba3789b, E9 sign-off |
| static IR drop, each workload | <= 2% per rail at 1.25 times full load | 0.93% VSS, 0.49% VDD at 1.25 times; full load 0.74%, partial 0.51%, idle 0.42% (VSS) | ba3789b, E9 (`scripts/ir.sh`) |
| full-load power | reported | 32.05 mW, 11.6 mW of it in the clock trees (sign-off); 32.02 mW, 21.37 mW standard cells (`scripts/power.sh`) | ba3789b, E9 |
| idle standard-cell power | <= 15% of full load | 17.2% (3.67 mW) | ba3789b, E9 (`scripts/power.sh`) |
| partial-load standard-cell power | <= 55% of full load | 52.6% (11.25 mW) | ba3789b, E9 (`scripts/power.sh`) |
| shared power C (design review R6) | <= 10% of full load | 17.2% | ba3789b, E9 (`scripts/power.sh`) |
| flops behind clock gates | >= 90% | 96.1% (5,420 of 5,640; 220 ungated) | ba3789b, E9 (`scripts/power.sh`) |
| outline | 1.6:1 at 56%, die at most 3.194 mm2 | 2,211.36 x 1,383.48 um, 3.059 mm2, 1.598:1; 55.92% without fill | ba3789b, E9 (`make check-layout`, sign-off) |
| pin sides, layers, macro rows, no TopMetal2 | requirements | pass, GDS holds nothing on TopMetal2 | ba3789b, E9 (`make check-layout`) |
| size | about 29,000 logic cells | 24,811 synthesized logic cells by sign-off's count; 39,352 routed without fill against 26,090 synthesized (R13) | ba3789b, E9 |
| scan chains shift | every chain | 10 of 10 on the final netlist (see "Open items" on the measured lengths) | ba3789b, E9 (`scripts/scan_shift.sh`) |
| no control output unknown after reset | four-state simulation | pass on the RTL, the synthesized and the final netlist | ba3789b, CI and E9 (`scripts/xcheck.sh`) |
| memory BIST with a planted fault | the faulty engine fails, the other passes | pass for a stuck data bit and an address alias, on the RTL and the final netlist | ba3789b, CI and E9 (`scripts/bist_fault.sh`) |
| hand-off views read back | no error | pass (LEF in OpenROAD; Liberty, SDC and SPEF in OpenSTA) | ba3789b, E9 (`scripts/views_check.sh`) |
| crossings, equivalence, RTL match, structure | sign-off | pass | ba3789b, E9 sign-off |
| loop of 256 instructions | <= 520 clocks | 516 clocks (`FIGURE loop_cycles`) | ba3789b, E9 sign-off bench |
| compare match to pin | <= 5 clocks | 4 clocks (`FIGURE match_latency_cycles`) | ba3789b, E9 sign-off bench |
| bench, gate level | every run | 8 of 8 on the synthesized and the final netlist, MBIST of all ten macros included | ba3789b, E9 sign-off |
| coverage | 90% of lines and branches | 98.5% of lines, 94.9% of branches | ba3789b, E9 sign-off |
| mutants | 85% of all, 70% in control logic | 29 of 30, 20 of 20 in control logic | ba3789b, E9 sign-off |

The run table and the record of each run are in `runs/runs.rst`. The
main figures of E9 are in `runs/signoff.csv`, written by `signoff run
signoff/riom_tpu.toml --record`.

## Release 1.0

Release 1.0 is the commit that holds this README. The RTL was frozen at
5ec767a and changed once since, at 28b175b, to register the capture-level
request (specification, "RTL freeze"). The figures come from two runs of
`make signoff`:

- E7 ran `make signoff` in one piece from a clean checkout of commit
  8c453f8: synthesis to GDS, the full sign-off and `make final-checks`, in
  87 minutes at four threads. It ended in SIGNOFF FAIL (setup -1.144 ns).
- E9, the release database, took E7's routed database into commit ba3789b
  (two ECO rounds, scan inputs buffered, shift hold padding kept off
  functional loads) and ran `make signoff` again, which redid the ECO
  stage onward in 66 minutes, because only those stages' inputs had
  changed. It ended in SIGNOFF FAIL with the misses above.

`signoff run signoff/riom_tpu.toml --release` on E9 ended in SIGNOFF FAIL:
26 checks pass (DRC, LVS, antenna, IR, power, crossings, equivalence,
gate-level bench and the record of `runs/signoff.csv` among them), and
slack, clocks and electrical fail with the figures above. E9 is not a
single run from a clean checkout, and release 1.0 goes out from it as the
best routed database, with every miss listed.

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
| `make eco` | two rounds of repair on the extracted routed database (port buffers, slew, setup in func and shift, hold), routing only the changed nets |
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
| `flow/clock_report.tcl` | per clock: tree cells, levels, insertion, spread against the specification's targets, tree power |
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

The misses of the release run and of the own checks stand in
`signoff/pending`, each with its figure, its cause and the attempts that
missed it. In short:

- Setup misses by 0.82 ns and shift hold by 0.72 ns at the scan inputs.
  The BIST compare registers leave their macros' regions at repair and
  carry most of the failing endpoints, long nets still detour after
  routing, and the ECO's hold repair leaves the scan input ports.
- The next-address loop (macro read, fetch register, compare, `A_ADDR`) is
  about 0.15 ns short whatever the macro clock (closure review C2). It needs
  an RTL change to the next-address select, which this release does not
  make.
- Idle power is 17.2% of full load against 15%, and the shared power 17.2%
  against 10%: the delay chains that balance the free-running `clk_timer`
  branch against the deepest gated branches run in idle.
- 14 pin registers sit 0.54 ns from the mean clock arrival against 0.5 ns,
  and two clock pins are over 150 ps at the typical corner.
- The scan shift simulation of the final netlist runs without delays, so
  data races through flops whose clocks come later in the tree: it proves
  that every chain shifts, but measures 477 to 578 cycles for chains of 582
  to 587 flops instead of their lengths.
- One mutant survives: an extra capture-buffer clear at BIST entry, which
  the specification's outcome (both buffers empty after BIST) cannot see.
- The LEF abstract's obstructions end 2.3 um short of the east die edge
  (E9), outside the core.
