# Riom-TPU

Riom-TPU is the timer coprocessor of an automotive engine-control
microcontroller. Two micro-sequenced timer engines each run a program of up to
256 instructions of 128 bits once per loop-resolution period and drive 32 of
the 64 timer pins, with a high-resolution unit on every pin. A host port on
its own clock reaches the registers, the program memories and the capture
buffers, and an IEEE 1149.1 TAP runs the memory BIST of the ten 256x32
two-port SRAMs. The block is implemented flat in IHP SG13G2 at 140 MHz.

![Routed layout, run E33 (Metal1 cells, Metal4 wires, TopMetal1 grid)](runs/routed.png)

Sign-off passes: `signoff run signoff/riom_tpu.toml` from the checkout on
the build of E33 (commit e005ae7) reads **SIGNOFF PASS** (29 passed), with
the locked limits compared. Setup is met by 0.029 ns and hold by 0.051 ns
over every mode and corner; DRC, LVS, antennas, electrical limits, port
skew, clock-pin slew, IR, crossings and equivalence pass, and the bench
passes on the RTL, the synthesized and the final netlist. That run wrote
`runs/signoff.csv` with `--record`, and the same sign-off from the
checkout, comparing the recorded figures, read SIGNOFF PASS with 30
passed.

E33 is the layout of the RTL after six faults found at the ports were
mended (design review D1 to D6): the host side's handling of host and
timer resets, the stamp rule of one-direction captures, the halt edge, the
START read after a tick and the TAP's update edge. The bench tests each of
them. E31 (commit 3eca451, `make gds views` from a clean checkout) built
the databases up to the clock tree and stopped at global route with
signal 11 in the hold repair's pin access; E32 stopped at the same point
with the repair on one thread; E33 (commit e005ae7) takes E31's databases
up to the tree, whose inputs are the same, and leaves hold to the ECO on
the routed parasitics (`runs/e31_e33_port_repairs.rst`).

The design is **not signed off** against the requirements as a whole: three
of the project's own checks miss, and `make final-checks` ends in an error
for them. Idle power is 15.2% of full load against 15% (E30, the layout of
the RTL before the port repairs, read 14.8%), the shared power C is 15.2%
against the 10% of design review case R6, and the clock trees are over the
specification's targets (`clk_timer` 6.67 ns and a spread of 3.10 ns
against 6.0 ns and 2.5 ns, `clk_host` 2.501 ns against 2.5 ns). Each stands
in `signoff/pending` with its figure, its cause and the attempts that
missed it (see "Open items").

## Targets and measured results

Timing and power are at the slow corner (1.08 V, 125 C) with 5% OCV and
the kit's extraction rules scaled to maximum RC, hold also at the typical
and fast corners. Sign-off figures are from `signoff run
signoff/riom_tpu.toml --record` from the checkout on E33's build, own
checks from `make final-checks` in E33's build folder. Runs are named as in
`runs/runs.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| `func` and `bist` setup | >= 0 at 7.142 ns | +0.029 ns | e005ae7, E33 sign-off |
| `shift` setup | >= 0 | +0.233 ns | e005ae7, E33 sign-off |
| hold, every mode and corner | >= 0 | +0.080 ns slow, +0.075 ns typical, +0.051 ns fast | e005ae7, E33 sign-off |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass (worst capacitance 288 fF against 300 fF) | e005ae7, E33 sign-off |
| clock-pin slew at typical | <= 150 ps | 106 ps | e005ae7, E33 sign-off |
| port registers near the mean clock arrival | <= 0.5 ns | `clk_timer` 0.386 ns at slow, 0.231 ns typical, 0.176 ns fast, 0 of 200 over; `clk_host`, `tck` pass | e005ae7, E33 sign-off |
| clock trees | specification, "Clock trees" | `clk_timer` 3.58 to 6.67 ns (spread 3.10 ns), over the 6.0 ns and 2.5 ns targets, with 147 useful-skew delay cells; `clk_host` 1.57 to 2.501 ns, over the 2.5 ns target by 1 ps; `tck` 0.56 to 0.97 ns within target | e005ae7, E33 (`final/clock_tree.rpt`) |
| DRC, LVS | clean, no waiver | clean, clean (the kit's density rules not run by sign-off) | e005ae7, E33 sign-off |
| antenna | no violation | pass | e005ae7, E33 sign-off |
| routing | no marker, Metal1 to Metal5 | pass | e005ae7, E33 sign-off |
| static IR drop, sign-off | <= 1.6% per rail at full load | 0.37% (4.0 mV) | e005ae7, E33 sign-off |
| static IR drop, each workload | <= 2% per rail at 1.25 times full load | 1.03% VSS, 0.80% VDD at 1.25 times; full load 0.83%, partial 0.52%, idle 0.41% (VSS) | e005ae7, E33 (`scripts/ir.sh`) |
| full-load power | reported | 31.69 mW, 11.3 mW of it in the clock trees (sign-off); 31.65 mW, 20.97 mW standard cells (`scripts/power.sh`) | e005ae7, E33 |
| idle standard-cell power | <= 15% of full load | 15.2% (3.19 mW), over the limit | e005ae7, E33 (`scripts/power.sh`) |
| partial-load standard-cell power | <= 55% of full load | 47.2% (9.90 mW) | e005ae7, E33 (`scripts/power.sh`) |
| shared power C (design review R6) | <= 10% of full load | 15.2% | e005ae7, E33 (`scripts/power.sh`) |
| flops behind clock gates | >= 90% | 97.3% (5,508 of 5,663; 155 ungated) | e005ae7, E33 (`scripts/check_gating.tcl`) |
| outline | 1.6:1 at 56%, die at most 3.194 mm2 | 2,212.80 x 1,383.48 um, 3.061 mm2, 1.599:1; 56.10% without fill | e005ae7, E33 (`make check-layout`, sign-off) |
| pin sides, layers, macro rows, no TopMetal2 | requirements | pass, GDS holds nothing on TopMetal2 | e005ae7, E33 (`make check-layout`, `scripts/check_floorplan.tcl`) |
| size | about 29,000 logic cells | 24,794 synthesized logic cells by sign-off's count; 39,672 routed without fill against 26,077 synthesized (R13) | e005ae7, E33 |
| scan chains shift | every chain | 10 of 10 on the final netlist (see "Open items" on the measured lengths) | e005ae7, E33 (`scripts/scan_shift.sh`) |
| no control output unknown after reset | four-state simulation | pass on the RTL, the synthesized and the final netlist | CI and e005ae7, E33 (`scripts/xcheck.sh`) |
| memory BIST with a planted fault | the faulty engine fails, the other passes | pass for a stuck data bit and an address alias, on the RTL and the final netlist | CI and e005ae7, E33 (`scripts/bist_fault.sh`) |
| hand-off views read back | no error | pass (LEF in OpenROAD; Liberty, SDC and SPEF in OpenSTA) | e005ae7, E33 (`scripts/views_check.sh`) |
| crossings, equivalence, RTL match, structure | sign-off | pass | e005ae7, E33 sign-off |
| loop of 256 instructions | <= 520 clocks | 515 clocks (`FIGURE loop_cycles`) | e005ae7, E33 sign-off bench |
| compare match to pin | <= 5 clocks | 4 clocks (`FIGURE match_latency_cycles`) | e005ae7, E33 sign-off bench |
| bench, gate level | every run | 16 of 16 items on the synthesized and the final netlist, MBIST of all ten macros included | e005ae7, E33 sign-off |
| coverage | 90% of lines and branches | 98.3% of lines, 94.9% of branches | e005ae7, E33 sign-off |
| mutants | 85% of all, 70% in control logic | 96.7% (29 of 30), 100% in control logic | e005ae7, E33 sign-off |

The run table and the record of each run are in `runs/runs.rst`, and the
closure runs after release 1.0 in `runs/e10_e15_closure.rst`,
`runs/e16_e20_closure.rst`, `runs/e22_closure.rst`,
`runs/e25_closure.rst`, `runs/e29_closure.rst` and
`runs/e31_e33_port_repairs.rst`. The main figures of E33 are in
`runs/signoff.csv`, written by `signoff run signoff/riom_tpu.toml --record
-D build=...` on E33's build folder from the checkout; that run ended in
SIGNOFF PASS (`record` not compared, since it was writing).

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
(`runs/runs.rst`). After E20 (`runs/e22_closure.rst`):

- The ECO makes hold delay cells faster where they sit on a path short of
  the setup margin, or on the input paths of a macro whose read paths
  miss, and every hold path through them keeps its margin at both corners
  in every mode. On E20 two `sg13g2_dlygate4sd3_1` at engine 0's field 2
  `A_ADDR` pins had +0.39 ns of hold at fast with them in place, and they
  kept that macro's clock from moving for its read half (-0.260 ns).
- The ECO repairs setup in bist as well: bist clocks each capture macro's
  port B from `clk_timer`, and one such crossing into the host read
  registers was left at -0.026 ns (XA).
- The ECO ends with a hold round on the routed parasitics, for endpoints
  that the rounds' placement estimates left short (E20's 3 ps miss).
- The tree stage orders the port registers by name. It sorted odb
  handles, whose text is an address, so which registers share a tap
  buffer changed from run to run, and E23's tree and routed databases
  differed from E20's at the same inputs (e21de70, after E23).

E23 (commit 819a51c) ran the first three in one piece and E24 (commit
e21de70) all four; E22 was stopped at global route.

After E24, three attempts were run and not adopted at the time; they stay
in the history of branch `idle-sync`, merged without its changes
(`runs/e25_closure.rst`). The first was adopted in E29:

- The capture buffers' pointer synchronizers behind clock gates of their
  own, opened by the other side's activity flag. They were 90 of the 220
  ungated flops. E25 (commit aa23b25, `make signoff` from a clean
  checkout) read idle power 16.0% with 148 ungated flops, but missed setup
  by 0.040 ns at one endpoint of a next-address loop. An ECO step that
  clocks a macro port later where its inputs miss (E27, E28) did not reach
  that endpoint, so the design stayed E24's until E29.
- For the clock-tree targets, the ECO with useful skew, macro clocks and
  gate chains held below a ceiling (XC, 6.08 ns and 2.66 ns, setup
  -0.056 ns), and the tree built to that ceiling (XD, 3.68 to 5.85 ns at
  the tree stage; in E26 global route's hold repair then crashed).
- Two bench checks written for the synchronizer change were kept: a status
  check during a 240-push burst and a host reset alone during a drain.

E29 and E30 (commit f9c9550, `runs/e29_closure.rst`) adopt the gated
synchronizers with two ECO steps:

- In its first round the ECO rebuilds the balancing chains that run while
  the engines are halted, those ahead of the clock gates and of the ungated
  registers, with `sg13g2_dlygate4sd3_1` cells in place of the tree
  builder's `sg13g2_buf_4` stages, each run's end kept within about half a
  stage at the slow corner (17 delay cells for 85 stages). Idle power fell
  from 16.0% to 14.8%.
- The hold round resizes the cells of paths short of the setup margin
  before its hold repair, and routes resized cells. The next-address loop
  that E25 to E28 missed by 0.04 ns showed only after the last repair
  round was routed, and no single buffer at its macro's clock pin was small
  enough to give the difference.
- E29 ran in E25's build folder and E30 from a clean checkout. E30 wrote
  the same databases as E25 up to the tree and after routing, and the same
  ECO database and DEF as E29, byte for byte. Its global route database
  differed in its bytes, with the same reports.

E31 to E33 (`runs/e31_e33_port_repairs.rst`) are the layout of the RTL
after the six faults found at the ports (design review D1 to D6) were
mended:

- E31 (commit 3eca451, `make gds views` from a clean checkout) reached the
  tree at -0.241 ns and stopped in global route: the bist hold repair
  crashed with signal 11 in the router's pin access, as E26 had. With
  global-route parasitics the host bridge's read registers, at the end of
  a long balancing chain, were clocked 0.9 ns later than with placement
  parasitics.
- E32 (commit f7f9201) ran global route again with the repair on one
  thread, and stopped at the same pass.
- E33 (commit e005ae7) leaves hold to the ECO's rounds on the routed
  parasitics: global route at -1.014 ns, routed at -0.974 ns with hold at
  -0.590 ns, and +0.029 ns of setup with +0.051 ns of hold after the ECO,
  which routed its 894 new cells without a crash.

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

The misses of E33's own checks stand in `signoff/pending`, each with its
figure, its cause and the attempts that missed it. In short:

- Idle power is 15.2% of full load against 15% (3.19 mW, 2.24 mW of it in
  the clock trees that keep running), and the shared power C 15.2% against
  the 10% of design review case R6. E30, the layout of the RTL before the
  port repairs, read 14.8% for both. The repaired RTL gave a different
  tree and 155 ungated flops against 148, among them the bridge's busy
  flag and its synchronizer and the TAP registers that now update on the
  falling `tck` edge; how the 0.13 mW more of idle clock power divides
  between these and the tree was not measured.
- The clock-tree report fails the `clk_timer` insertion and spread targets
  of the specification (6.67 ns and 3.10 ns on E33, with 147 useful-skew
  delay cells), after three attempts (XB, XC, XD with E26), and `clk_host`
  reaches 2.501 ns against 2.5 ns. The latest pins are registers behind
  useful-skew cells that setup needs and registers at the ends of delay
  chains that their own setup keeps late. Setup is met by 0.029 ns.
- Global route no longer repairs hold: its repair crashed in the router's
  pin access in E26, E31 and E32 (also on one thread), so hold is left to
  the ECO. In E31 and E32 the shift hold repair at global route also took
  210 passes, about 70 minutes, for one scan input. The one-thread setting
  and the saved databases of each mode stay in `flow/grt.tcl` and have no
  effect with no hold modes.
- The ECO's macro clock delay step writes no line for a port where no
  delay cell fits, so its record reads "0 buffers" whether or not it found
  a port (E28, `runs/e29_closure.rst`).
- The rebuilt chains are matched at the slow corner. The delay cells are
  about 4% slower at the fast corner than the stages they replace, and the
  hold repair after them covers it (fast-corner hold +0.051 ns at
  sign-off); their change at each corner was not tabulated.
- Repeatability rests on stage-level checks: two tree stages at four
  threads, the tree stage of 1fe54a1 at six and eight threads, the ECO
  stage of E25 and E27 at eight threads, and the whole of E30, which wrote
  E25's routed database and E29's ECO database and final DEF. E33 was not
  repeated; its databases up to the tree were built twice at eight threads
  (the placed database byte for byte the same).
- The ECO's view of output-port hold, with two corners loaded, read
  -0.150 ns on E24 before its last round, where sign-off, one corner at a
  time, read hold met; the ECO's two-corner view of port paths is not
  sign-off's.
- The scan shift simulation of the final netlist runs without delays, so
  data can race through flops whose clocks come later in the tree: it
  proves that every chain shifts, but the lengths that it measures (550
  to 583 and 301 cycles on E33, 5,422 in all) fall short of the 5,592
  flops on the chains. The chains' flop counts one by one were not
  compared.
- A mutant written by hand for the gated synchronizers, the write-pointer
  gate without its clear term, survives the bench. After a timer reset the
  write side's reset-hold activity reopens the gate within about one
  `clk_host` cycle of the read side leaving its clear, and the host side's
  timer-reset synchronizer holds capture reads for that long, so no port
  may show it; that was reasoned, not proven (`runs/e25_closure.rst`).
- One mutant of sign-off's set survives: an early clear of the capture
  buffer's write pointer at BIST entry. No port shows the pointer while BIST holds the buffer, and
  sign-off's bounded proof did not settle it, so it may be equivalent.
- The write side's view of a host reset still comes through a two-flop
  synchronizer, so pushes are accepted for up to two `clk_timer` edges
  into a host reset and then dropped with the buffer's contents, and
  `dma_req[2e]` can stay high that long. No port acknowledges a transfer
  there, and this was reasoned, not tested.
- The LEF abstract's obstructions end 2.3 um short of the east die edge
  (E9), outside the core.
