# Riom-TPU

Riom-TPU is the timer coprocessor of an automotive engine-control
microcontroller. Two micro-sequenced timer engines each run a program of up to
256 instructions of 128 bits once per loop-resolution period and drive 32 of
the 64 timer pins, with a high-resolution unit on every pin. A host port on
its own clock reaches the registers, the program memories and the capture
buffers, and an IEEE 1149.1 TAP runs the memory BIST of the ten 256x32
two-port SRAMs. The block is implemented flat in IHP SG13G2 at 140 MHz.

![Placed layout, run P10](runs/placed.png)

The design is **not signed off**. It is placed within the placement bound
and routed with no router marker or antenna violation, but the routed
timing misses by 1.97 ns at the slow corner and the full sign-off has not
run on it. The bench passes every run.

## Targets and measured results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, the fast corner
(1.32 V, -40 C) for hold, from the flow's own reports with estimated
parasitics. Runs are named as in `runs/runs.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| timer clock, `func` setup at placement | 7.142 ns, WNS >= -0.36 ns at placement | WNS -0.049 ns, TNS -0.12 ns | 973a266, P10 |
| `bist` and `shift` setup at placement | as above | -0.124 ns and +0.101 ns | 973a266, P10 |
| setup after the clock tree, every mode | >= 0 | -0.312 ns in each mode, TNS -1.9 ns | 973a266, C4 |
| hold after the clock tree, slow and fast | >= 0 | +0.077 ns slow, +0.060 ns fast | 973a266, C4 |
| global route | no overflow | overflow 0, no antenna violation | 92736ce, G5 |
| setup and hold at global route | >= 0 | func -0.178 ns (TNS -1.9), bist -0.178 ns, shift -0.017 ns; hold +0.016 ns slow, -0.123 ns fast | 92736ce, G5 |
| detailed route | no router marker, no antenna | 0 markers, 0 antenna violations, Metal2 to Metal5 only; sign-off placement, macros, grid, antenna and routing pass, structure fails on 2 undriven pins | 92736ce, R1 |
| routed timing, the flow's extraction | >= 0 | func and bist -1.966 ns (TNS -151.5), shift -0.381 ns; hold -0.083 ns slow, -0.251 ns fast; slew up to 4.27 ns against 2.51 ns | 92736ce, R1 |
| outline | 1.6:1 | 2158.56 x 1349.46 um die, 1.600:1 | 973a266, P10 |
| utilization | 56% | 54.8% placed (56.0% planned with growth) | 973a266, P10 |
| size | about 29,000 logic cells | 24,815 synthesized logic cells by sign-off's count (26,082 in all), `HR_UNITS` 32 | d9aba68, `signoff --only size` |
| pin sides and order, layers, macro rows | requirements | pass (`scripts/check_floorplan.tcl`) | 973a266, P10 |
| flops behind clock gates | >= 90% | 96.1% (5,420 of 5,638; 218 ungated: synchronizers, gate-enable registers, TAP) | 973a266, P10 (`scripts/check_gating.tcl`) |
| scan chains shift | every chain | 10 of 10 on the placed netlist, 579 to 587 flops on `clk_timer`, 291 on `clk_host` (`scripts/scan_shift.sh`) | abfa34a, P10 in CI |
| no control output unknown after reset | four-state simulation | pass on RTL and synthesized netlist (`scripts/xcheck.sh`) | abfa34a, in CI |
| loop of 256 instructions | <= 520 clocks | 516 clocks, shortest loop period without overrun (`FIGURE loop_cycles`) | d9aba68, `+test=workload` |
| compare match to pin | <= 5 clocks | 4 clocks (`FIGURE match_latency_cycles`) | d9aba68, `+test=workload` |
| bench | every run passes | 8 of 8 runs pass, 4.5 s | 4884af9, `signoff --only lock,design,bench` |
| coverage | 90% of lines and branches | pass | 4884af9 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | 4884af9 |
| gate-level bench | every run on the synthesized and final netlists | 8 of 8 runs on the synthesized netlist from random and all-ones starts, MBIST included; final netlist not built | d9aba68, `signoff --only gatesim` |
| static IR drop | <= 1.6% per rail | not run | |
| idle and partial power | <= 15% and <= 55% of full load | not run | |
| DRC, LVS | clean | not run | |

The run table and the record of each run are in `runs/runs.rst`. The bench,
coverage and mutant figures are from `signoff run signoff/riom_tpu.toml
--only lock,design,bench,coverage,mutants`.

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
| `make floorplan` | outline, macro rows, pins, scan flops |
| `make pdn` | Metal5 and TopMetal1 grid, ten TopMetal1 pins per rail |
| `make place` | placed database, timing reports of the three modes, picture |
| `make cts`, `grt`, `route`, `finish` | clock tree, global and detailed routing, final database and GDS |
| `make signoff` | the full sign-off run on the final database |

A stage reruns only when the content of its inputs or its settings changes.
`build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, the project's sign-off,
and Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Only the verdict
SIGNOFF PASS of `signoff run signoff/riom_tpu.toml` is signed off.

## Documents

- `doc/specification.rst`: the plan, with instruction set, pipeline, clocks,
  resets, test, floorplan and sizes
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration

## Open items

- Four mutants survive: the host reset synchronizer's first stage, an extra
  capture-buffer clear at BIST entry, the START register's reset value, and
  a pop completed or held at a BIST stop. None is visible at the ports under
  the specification as written.
- The routed database R1 has two undriven clock pins in capture buffer 1,
  left by the clock-tree stage's cut of a delay chain (sign-off's structure
  check). The stage is fixed, and the route must be rebuilt on it.
- Routed setup misses by 1.97 ns and fast-corner hold by 0.25 ns, on long
  nets that also break the slew limit; a repair round on the routed
  database comes next. Power, IR, DRC, LVS and the full sign-off have not
  run on the routed layout.
- The RTL is not frozen.
- The locked planned size is 58,000 cells, twice the 29,000 of the
  requirements. It does not bind the design, which is measured against the
  requirements' figure above.
