# Riom-TPU

Riom-TPU is the timer coprocessor of an automotive engine-control
microcontroller. Two micro-sequenced timer engines each run a program of up to
256 instructions of 128 bits once per loop-resolution period and drive 32 of
the 64 timer pins, with a high-resolution unit on every pin. A host port on
its own clock reaches the registers, the program memories and the capture
buffers, and an IEEE 1149.1 TAP runs the memory BIST of the ten 256x32
two-port SRAMs. The block is implemented flat in IHP SG13G2 at 140 MHz.

![Routed layout, run E6 (Metal1 cells, Metal4 wires, TopMetal1 grid)](runs/routed.png)

The design is **not signed off**. The RTL is frozen at commit 5ec767a. The
full sign-off has run on the routed layout E6 (commit d8d565d) and ends in
SIGNOFF FAIL on setup and hold slack, slew and capacitance on long nets,
clock-pin slew at the typical corner and one antenna ratio; DRC and LVS
are clean and the bench passes on the RTL, the synthesized and the final
netlist. Every miss is listed with its figure and cause in
`signoff/pending`, beside those of the project's own checks.

## Targets and measured results

Timing and power are at the slow corner (1.08 V, 125 C) with 5% OCV and
the kit's extraction rules scaled to maximum RC, hold also at the fast
corner (1.32 V, -40 C). Sign-off figures are from `signoff run
signoff/riom_tpu.toml` on E6 unless a row says otherwise. Runs are named as
in `runs/runs.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| `func` and `bist` setup | >= 0 at 7.142 ns | -0.831 ns, 77 of 12,915 endpoints, TNS -12.3 ns (capture write pointer to `dma_req`) | d8d565d, E6 sign-off |
| `shift` setup | >= 0 | -0.164 ns, 12 endpoints | d8d565d, E6 sign-off |
| hold, every mode and corner | >= 0 | -0.034 ns fast (2 endpoints, port B data); `shift` -0.238 ns from `scan_in` ports | d8d565d, E6 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | 15 slew and 19 capacitance pins over at the slow corner; fanout and port buffers pass | d8d565d, E6 sign-off |
| clock-pin slew at typical | <= 150 ps | 258 ps, 56 of 5,638 clock pins (capture BIST compare registers) | d8d565d, E6 sign-off |
| port registers near the mean clock arrival | sign-off's bounds | pass | d8d565d, E6 sign-off |
| DRC, LVS | clean, no waiver | clean, clean (the kit's density rules not run by sign-off) | d8d565d, E6 sign-off |
| antenna | no violation | 1 net at ratio 201.7 against 200 (`host_wdata[13]`) | d8d565d, E6 sign-off |
| routing | no marker, Metal1 to Metal5 | pass | d8d565d, E6 sign-off |
| static IR drop | <= 1.6% per rail at full load | 0.68% (7.4 mV) | d8d565d, E6 sign-off |
| full-load power | reported | 40.2 mW, 19.7 mW of it in the clock trees (sign-off); 39.67 mW, 29.03 mW standard cells (`scripts/power.sh`) | d8d565d, E6 |
| idle standard-cell power | <= 15% of full load | 19.2% (5.57 mW) | d8d565d, E6 (`scripts/power.sh`) |
| partial-load standard-cell power | <= 55% of full load | 53.7% (15.57 mW) | d8d565d, E6 (`scripts/power.sh`) |
| shared power C (design review R6) | <= 10% of full load | 19.2% | d8d565d, E6 (`scripts/power.sh`) |
| flops behind clock gates | >= 90% | 96.1% (5,420 of 5,638; 218 ungated) | d8d565d, E6 (`scripts/check_gating.tcl`) |
| outline | 1.6:1 at 56% | 2,259.36 x 1,413.72 um, 3.194 mm2, 1.598:1; 54.9% without fill | d8d565d, E6 (`make check-layout`) |
| pin sides, layers, macro rows, no TopMetal2 | requirements | pass, GDS holds nothing on TopMetal2 | d8d565d, E6 (`make check-layout`) |
| size | about 29,000 logic cells | 24,815 synthesized logic cells by sign-off's count; 39,626 routed without fill against 26,092 synthesized (R13) | d8d565d, E6 |
| scan chains shift | every chain | 10 of 10 on the final netlist, 291 to 542 flops | d8d565d, E6 (`scripts/scan_shift.sh`) |
| no control output unknown after reset | four-state simulation | pass on RTL and synthesized netlist; final netlist fails on `scan_out` only (see `signoff/pending`) | d8d565d, CI and E6 (`scripts/xcheck.sh`) |
| crossings, equivalence, RTL match, structure | sign-off | pass | d8d565d, E6 sign-off |
| loop of 256 instructions | <= 520 clocks | 516 clocks (`FIGURE loop_cycles`) | d8d565d, sign-off bench |
| compare match to pin | <= 5 clocks | 4 clocks (`FIGURE match_latency_cycles`) | d8d565d, sign-off bench |
| bench, gate level | every run | 8 of 8 on RTL, synthesized and final netlists, MBIST of all ten macros included | d8d565d, E6 sign-off |
| coverage | 90% of lines and branches | pass | d8d565d, E6 sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 in control logic | d8d565d, E6 sign-off |

The run table and the record of each run are in `runs/runs.rst`. The
main figures of the E6 sign-off run are in `runs/signoff.csv`, written by
`signoff run signoff/riom_tpu.toml --record`.

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/riom_tpu.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through
placement with the floorplan and scan check, the scan shift simulation, the
four-state reset check on the RTL and the synthesized netlist, the clock-gating
share, and `signoff run --early` on the placed database, and ends with a line
of passed and failed steps. It takes about seven minutes. Stages of the flow:

| target | writes |
|---|---|
| `make synth` | `build/riom_tpu/synth/riom_tpu.v` and the cell count |
| `make floorplan` | outline, macro rows, empty column gaps, pins, scan flops |
| `make pdn` | Metal5 and TopMetal1 grid, ten TopMetal1 pins per rail |
| `make place` | placed database with scan chains, timing of the three modes, picture |
| `make cts`, `grt`, `route` | clock trees and repair, global routing with repair and antennas, detailed routing |
| `make eco` | repair on the extracted routed database (port buffers, slew, setup, hold), routed again |
| `make finish` (`gds`) | fill, final database, DEF, netlist, SPEF, GDS and the routed picture |
| `make views` | LEF abstract, SDC and one Liberty timing model per corner |
| `make signoff` | the full sign-off run and `make final-checks` |
| `make final-checks` | `check-layout`, scan shift and four-state check on the final netlist, gating share, `power` |

A stage reruns only when the content of its inputs or its settings changes.
`build/` may be a link to a cache folder. The whole flow from a clean
checkout to GDS takes about two hours at four threads, most of it in
detailed routing, which the ECO stage repeats. A run kept in another build
folder is judged with `signoff run signoff/riom_tpu.toml -D build=FOLDER`.

## Own checks

The sign-off command makes every check that it lists. The project's scripts
cover only what it does not measure, and each was seen to fail on a bad
input:

| script | measures |
|---|---|
| `scripts/check_floorplan.tcl` | outline, utilization, macro rows, keep-outs, pin sides, power pins, scan chains, on the placed (CI) or routed database |
| `scripts/check_layout.tcl` | outline and utilization of the routed block without fill, routed cell count beside the synthesized count (design review R13) |
| `scripts/check_gds.py` | no shape on TopMetal2 or TopVia2 in the GDS |
| `scripts/scan_shift.sh` | a pattern shifted through every scan chain |
| `scripts/xcheck.sh` | no output unknown after reset, in Icarus |
| `scripts/check_gating.tcl` | share of flops behind a clock gate |
| `scripts/power.sh` | power of the full, partial and idle workloads on the routed netlist, their ratios and the shared power |

The SDC sets no slew limit on clock paths, so no own clock-slew check is
needed. Memory BIST on the final netlist is the bench's `+test=bist` run in
sign-off's gate-level check, which reads each engine's done and fail bits;
no run plants a memory fault.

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

The misses of the last sign-off run and of the own checks stand in
`signoff/pending`. In short:

- Setup misses by 0.83 ns and hold by up to 0.24 ns (shift, at the scan
  inputs). Long nets between the sequencer channels, the capture bands and
  the pin strip still detour after routing, and the ECO round, which routes
  every net again, finds new detours. Slew, capacitance and clock-pin slew
  misses are on the same nets.
- Idle power is 19.2% of full load against 15%: the clock trees' delay
  chains of `buf_16` and the ungated root run in idle.
- The four-state check fails on the final netlist at `scan_out`, which the
  stitched chains drive from flops without reset; every functional output
  is known.
- Three mutants survive: the host reset synchronizer's first stage, an
  extra capture-buffer clear at BIST entry, and a capture buffer held
  stopped. None is visible at the ports under the specification as written.
- The locked planned size is 58,000 cells, twice the 29,000 of the
  requirements. It does not bind the design, which is measured against the
  requirements' figure above.
