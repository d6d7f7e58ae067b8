Runs
====

Every figure is at the slow corner (1.08 V, 125 C) with 5% OCV derates and
ideal clocks unless a row says otherwise. WNS and TNS are setup slack of the
``func`` mode, hold is the worst hold slack before any hold repair. Area is
standard-cell area without fill. Overflow and DRC count are blank for runs
that stopped before global or detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - S1
     - 6745145
     - synthesis
     -
     -
     -
     -
     -
     - 19,312 logic cells, 401,173
     - first synthesis (specification, "Main sizes")
   * - P1
     - a0249df
     - placement, no timing repair
     - -2.615
     - -249.2
     - -0.540
     -
     -
     - 27,074, 535,310
     - P1: first placement
   * - P2
     - between a0249df and 1873b3c, not committed
     - global placement, stopped
     -
     -
     -
     -
     -
     -
     - P2 and P3: placement runs that stopped
   * - P3
     - between a0249df and 1873b3c, not committed
     - detailed placement, stopped
     -
     -
     -
     -
     -
     -
     - P2 and P3: placement runs that stopped
   * - P4 to P8
     - between a0249df and 1873b3c, not committed
     - placement with setup repair
     - -1.331 to -3.982
     - -17.4 to -431.0
     - -0.65
     -
     -
     -
     - P4 to P9: closing setup at placement
   * - P9
     - 1873b3c
     - placement with setup repair
     - +0.074
     - 0.0
     - -0.655
     -
     -
     - 32,037, 588,900
     - P4 to P9: closing setup at placement
   * - C1, G1
     - 2271856
     - global route, stopped on overflow
     - +0.011 at the tree
     - 0.0
     - +0.060 slow, +0.053 fast
     - 2,787
     -
     - 37,261 cells
     - C1 to G3: clock tree and global route
   * - G2
     - between d9aba68 and the next commit, not committed
     - global route, stopped on overflow
     - -0.186 at the tree
     - -1.4
     - +0.073 slow, +0.057 fast
     - 4
     -
     - 37,266 cells
     - C1 to G3: clock tree and global route
   * - G3
     - between d9aba68 and the next commit, not committed
     - global route
     - -1.168
     - -67.2
     - +0.115 slow, -0.006 fast
     - 0
     -
     - 38,458 cells
     - C1 to G3: clock tree and global route
   * - P10, C4, G4
     - 973a266
     - global route
     - -0.049 placed, -0.312 at the tree, -1.107 at global route
     - -37.8
     - +0.077 slow, +0.060 fast at the tree
     - 0
     -
     - 38,220 cells
     - C1 to G3: clock tree and global route
   * - G5
     - 92736ce
     - global route with setup repair
     - -0.178
     - -1.9
     - +0.016 slow, -0.123 fast
     - 0
     -
     - 38,244 cells
     - C1 to G3: clock tree and global route
   * - R1
     - 92736ce
     - detailed route, fill, extraction, GDS
     - -1.966
     - -151.5
     - -0.083 slow, -0.251 fast
     - 0
     - 0 router markers, 0 antennas
     - 38,287 cells, 81,369 fill
     - R1: first detailed route
   * - G6
     - 30e2929
     - global route on the rebuilt tree (P10 core)
     - -0.282
     - -0.5
     - -0.103 slow, -0.094 fast
     - 0
     -
     - 38,523 cells
     - R2: route on the rebuilt tree
   * - R2
     - 30e2929
     - detailed route
     - -1.499
     - -114.2
     - -0.092 slow, -0.152 fast
     - 0
     - 0 router markers, 0 antennas
     - 39,004 cells
     - R2: route on the rebuilt tree
   * - E2
     - 8e48644
     - ECO round on R2, fill, GDS
     - -1.456 (sign-off -1.797)
     - -51.6
     - +0.060 slow, -0.134 fast (sign-off -0.103)
     - 0
     - 0 router markers; kit DRC 96 off-grid TopMetal1 pin shapes
     - 39,278 cells, 80,740 fill
     - R2: route on the rebuilt tree
   * - P11, C5, G7
     - 8e48644
     - global route on the resized core
     - -0.216 placed, -0.184 at the tree, -0.459 at global route
     - -10.7
     - +0.100 slow, +0.027 fast
     - 0
     -
     - 38,231 cells
     - R3 to R5: the resized core
   * - R3
     - 8e48644
     - detailed route
     - -1.925
     - -223.9
     - -0.152 slow, -0.123 fast
     - 0
     - 0 router markers, 1 antenna net
     -
     - R3 to R5: the resized core
   * - C6, G8, R4
     - 5d1c1c3
     - detailed route, macro input branches
     - -0.156 at the tree, -0.298 at global route, -2.133 routed (maximum RC)
     - -373.5 routed
     - -0.520 slow, -0.130 fast routed
     - 0
     - 0 router markers, 0 antennas
     - 38,642 cells at global route
     - R3 to R5: the resized core
   * - E4
     - 8e2a28b (ECO stage only)
     - ECO round on R4
     - -2.893 (maximum RC)
     - -191.4
     - -0.294 slow, -0.079 fast
     - 0
     -
     -
     - R3 to R5: the resized core
   * - C7, G9, R5
     - 8e2a28b
     - detailed route, buf_4 and buf_8 trees
     - +0.046 at the tree, -0.341 at global route, -2.387 routed (maximum RC)
     - -338.3 routed
     - -0.629 slow, -0.156 fast routed
     - 0
     - 0 router markers, 0 antennas
     - 38,695 cells at global route
     - R3 to R5: the resized core
   * - E5
     - 23c7b5c
     - ECO round on R5, fill, GDS
     - -1.388 (sign-off)
     - -55.9
     - -0.059 slow, -0.025 fast (sign-off)
     - 0
     - 0 router markers; kit DRC clean
     - 39,772 cells, 105,687 fill
     - R3 to R5: the resized core
   * - P12, C8, G10
     - d8d565d
     - global route, 120 um empty column gaps
     - +0.004 placed, -0.073 at the tree, -0.182 at global route
     - -0.9
     - -0.001 slow, -0.007 fast
     - 0
     -
     - 38,757 cells
     - R6: empty, wider column gaps
   * - R6
     - d8d565d
     - detailed route
     - -1.840 (maximum RC)
     - -201.6
     - -0.001 slow, -0.065 fast
     - 0
     - 0 router markers, 0 antennas
     -
     - R6: empty, wider column gaps
   * - E6
     - d8d565d
     - ECO round on R6, fill, GDS, full sign-off
     - -0.831 (finish stage and sign-off)
     - -12.3
     - +0.110 slow, -0.034 fast; shift -0.238 at the scan inputs (sign-off)
     - 0
     - 0 router markers; kit DRC and LVS clean; 1 antenna net at 201.7
     - 39,616 cells, 100,380 fill
     - R6: empty, wider column gaps
   * - E6i
     - 8c453f8 (ECO stage), on R6
     - incremental ECO round on R6, fill
     - -0.588 (sign-off)
     - -8.3
     - -0.005 fast; shift -0.175 (sign-off)
     - 0
     - 0 router markers; 1 antenna net at 380.2
     - 39,235 cells
     - ECO stage made incremental
   * - E6j
     - 8c453f8 (ECO stage), on E6i
     - second incremental ECO round, not finished
     - -0.292 (ECO stage, maximum RC)
     - -3.8
     - +0.148 slow, +0.050 fast
     - 0
     - 0 router markers, 0 antenna nets (flow check)
     -
     - ECO stage made incremental
   * - T1 to T7
     - 8f09486, on E6's placement
     - clock tree and repair
     - +0.054 to -0.109 at the tree
     -
     - +0.050 to +0.070
     -
     -
     - 37,727 to 38,692 cells
     - T1 to T7: the clock tree rebuilt for power
   * - E7a
     - c0a5ff0
     - placement, stopped by the tool (RSZ-2008)
     -
     -
     -
     -
     -
     -
     - E7: closure run
   * - E7b
     - f458ea4
     - detailed route, stopped: the shift SDC broke the locked 7.0 ns bound
     - +0.096 placed, -0.196 at the tree, -0.229 at global route
     - -13.2
     - +0.063 slow, +0.037 fast
     - 0
     -
     - 38,685 cells
     - E7: closure run
   * - T8
     - on E7b's placement, not committed
     - clock tree with scan hold branches
     - -0.331 at the tree
     - -3.8
     - +0.065 slow, +0.044 fast
     -
     -
     - 38,287 cells
     - T1 to T7: the clock tree rebuilt for power
   * - E7
     - 8c453f8
     - ``make signoff`` from a clean checkout: flow, one ECO round, full sign-off
     - +0.096 placed, -0.196 at the tree, -0.229 at global route, -2.047 routed, -1.144 (sign-off)
     - -107.6
     - -0.019 slow, +0.007 fast; shift -0.763 at the scan inputs (sign-off)
     - 0
     - 0 router markers; kit DRC and LVS clean; antenna clean
     - 39,257 cells, 93,997 fill
     - E7: closure run
   * - E8
     - 1d1815f, on E7's routed database
     - two ECO rounds, scan inputs buffered, full sign-off
     - -1.409 (sign-off)
     - -150.6
     - +0.012 slow, +0.005 fast; shift -0.709 at the scan inputs (sign-off)
     - 0
     - 0 router markers; kit DRC and LVS clean; 1 antenna net at 631.6
     - 39,345 cells, 93,972 fill
     - E7: closure run
   * - E9
     - ba3789b, on E7's routed database
     - two ECO rounds with shift hold padding kept off functional loads, full sign-off (release 1.0)
     - -0.817 (sign-off)
     - -82.3
     - -0.052 slow, +0.000 fast; shift -0.717 at the scan inputs (sign-off)
     - 0
     - 0 router markers; kit DRC and LVS clean; antenna clean
     - 39,352 cells, 93,986 fill
     - E7: closure run
   * - E10
     - a3dee1d
     - ``make signoff`` from a clean checkout of release 1.0, stopped at detailed route by choice
     - +0.096 placed, -0.196 at the tree, -0.229 at global route (as E7)
     - -13.2
     - +0.063 slow, +0.037 fast
     - 0
     -
     - 38,685 cells
     - E10 to E15: closure on fitted wire RC
   * - E11
     - 24e03ad
     - ``make signoff`` from a clean checkout: wire RC fitted to the extraction
     - -0.190 at the tree, -0.944 at global route, -0.645 routed, -0.281 (sign-off)
     - -14.6
     - -0.006 fast; shift -0.218 at a scan input (sign-off)
     - 0
     - 0 router markers; kit DRC and LVS clean; antenna clean
     - 39,693 cells
     - E10 to E15: closure on fitted wire RC
   * - G9
     - 48cd3f6, on E11's placement
     - tree and global route with scan hold branches
     - -0.195 at the tree, -0.316 at global route
     - -15.3
     - +0.081 slow, +0.045 fast at the tree
     - 0
     -
     - 39,468 cells
     - E10 to E15: closure on fitted wire RC
   * - X2
     - 48cd3f6, on E7's routed database
     - ECO stage alone, by hand: useful skew and hold leftovers
     - -2.047 routed, -0.482 after two rounds
     - -1.3
     - +0.024 slow, +0.028 fast (func)
     - 0
     -
     -
     - E10 to E15: closure on fitted wire RC
   * - E12
     - 48cd3f6
     - ``make signoff`` from a clean checkout in one piece (119 minutes)
     - -0.316 at global route, -0.339 routed, -0.184 (sign-off)
     - -1.5
     - +0.036 fast; shift -0.238 at a scan input (sign-off)
     - 0
     - 0 router markers; kit DRC and LVS clean; antenna clean
     - 40,256 cells, 93,042 fill
     - E10 to E15: closure on fitted wire RC
   * - E12b
     - dc95192, on E12's routed database
     - ECO with port registers moved to earlier clock nets
     - -1.805 after two rounds
     - -3.6
     - +0.079 slow, +0.024 fast (func)
     - 0
     -
     -
     - E10 to E15: closure on fitted wire RC
   * - X3
     - d1df4e6, on E12's routed database
     - ECO stage by hand, port register buffers at the tap; stopped after one round
     - -1.440 after one round
     - -659.9
     - -0.217 slow, -0.135 fast (func)
     - 0
     -
     -
     - E10 to E15: closure on fitted wire RC
   * - E13
     - 0916307
     - ``make signoff`` from a clean checkout, stopped at global route (its ECO held the first port register step)
     -
     -
     -
     -
     -
     -
     - E10 to E15: closure on fitted wire RC
   * - E14
     - d1df4e6 and d6cd6dc
     - ``make signoff`` from a clean checkout, stopped at the tree (d1df4e6) and again at global route (d6cd6dc), because its ECO held the port register step
     -
     -
     -
     -
     -
     -
     - E10 to E15: closure on fitted wire RC
   * - E15
     - dfbd602
     - ``make signoff`` from a clean checkout, repairs without ``sg13g2_buf_1``; stopped at detailed route by choice
     - -0.342 at the tree, -0.464 at global route
     - -48.2
     - +0.125 slow, +0.025 fast at global route
     - 0
     -
     - 39,391 cells
     - E10 to E15: closure on fitted wire RC
   * - X4
     - 8283f1a, on E12's routed database
     - ECO stage by hand with electrical leftovers and the wider input-port hold margin, checked with one corner loaded (no slew or capacitance pin over at slow)
     - -0.339 routed, -0.185 after two rounds
     - -1.5
     - func +0.133 slow, +0.035 fast; shift -0.148 slow, -0.107 fast at ``scan_in[6]``
     - 0
     -
     -
     - E10 to E15: closure on fitted wire RC
   * - X5
     - 2846005, on E12's routed database
     - ECO stage by hand with macro clocks, clock-pin slew buffers and a 0.70 ns input-port hold margin
     - -0.339 routed, -0.087 after two rounds (two corners)
     - -0.10
     - func +0.062 slow, +0.027 fast; shift -0.241 slow, -0.193 fast at ``scan_in[6]`` (one corner)
     - 0
     -
     -
     - E16 to E20: macro clocks, port registers, scan input hold
   * - X6
     - 2846005 (first version), on E12's placed database
     - tree stage: late port registers to earlier taps, buffers below the high-resolution gates
     - -0.195
     - -8.4
     - +0.061
     -
     -
     - 39,089 cells
     - E16 to E20: macro clocks, port registers, scan input hold
   * - X6b
     - 2846005, on E12's placed database
     - tree stage and global route with the pin-gate chains shortened and the request and interrupt registers on an earlier tap
     - -0.195 at the tree, -0.317 at global route
     - -17.0
     - +0.061
     - 0
     -
     - 39,750 cells
     - E16 to E20: macro clocks, port registers, scan input hold
   * - E16
     - 2846005
     - ``make signoff`` from a clean checkout, stopped at global route when the scan input cause was found
     -
     -
     -
     -
     -
     -
     - E16 to E20: macro clocks, port registers, scan input hold
   * - E17
     - 7be05ea
     - ``make signoff`` from a clean checkout, stopped at the tree for the same reason
     -
     -
     -
     -
     -
     -
     - E16 to E20: macro clocks, port registers, scan input hold
   * - X7
     - a0527a4, on E12's routed database
     - ECO stage by hand with macro clocks after setup repair and each mode read with the scan inputs free
     - -0.339 routed, -0.150 after two rounds (two corners)
     - -0.20
     - func +0.059 slow, +0.036 fast; shift +0.059 slow, +0.036 fast (one corner)
     - 0
     -
     -
     - E16 to E20: macro clocks, port registers, scan input hold
   * - E18
     - a0527a4
     - ``make signoff`` from a clean checkout; the ECO stage ended on STA-1652 (a tap net named like its buffer), after its database was written
     - -0.195 at the tree, -0.316 at global route, -0.531 routed, -0.117 after the ECO (two corners)
     - -0.83
     - +0.133 slow, +0.034 fast after the ECO
     - 0
     -
     - 39,176 cells at global route
     - E16 to E20: macro clocks, port registers, scan input hold
   * - E19
     - 289f734 and 83c78e4
     - ``make signoff`` from a clean checkout with the write-back clear; stopped at the power grid (PDN-0118, 289f734), then at global route for E18's naming fault (83c78e4)
     - -0.717 at the tree (capture macro read into the BIST compare registers)
     - -42.4
     - +0.125
     -
     -
     - 38,479 cells at the tree
     - E16 to E20: macro clocks, port registers, scan input hold
   * - E20
     - 96c8779
     - ``make signoff`` from a clean checkout, 107 minutes at eight threads; SIGNOFF FAIL (setup, 3 ps of hold at fast)
     - -0.717 at the tree, -0.779 at global route, -0.886 routed, -0.260 at sign-off
     - -1.1
     - -0.003 fast, +0.101 slow at sign-off
     - 0
     - 0
     - 39,733 cells without fill, 709,262
     - E16 to E20: macro clocks, port registers, scan input hold
   * - E21
     - 57ced1c
     - ``make signoff`` from a clean checkout, an experiment of the port-register offset and the ECO's output-port hold padding, both taken back after E20 (b8c3d1f); stopped at sign-off by choice once the ECO's figures were in
     - -0.791 routed, -0.705 after the ECO (two corners; worst ``fetch_data`` into ``writeback_data`` of engine 1)
     - -22.5
     - +0.059 slow, +0.012 fast after the ECO; the output-port padding put no cell in
     - 0
     -
     -
     - E16 to E20: macro clocks, port registers, scan input hold
   * - XA
     - 21817bd
     - ECO stage on a copy of E20's stages up to routing (eight threads), then finish, views, sign-off and the own checks; sign-off missed setup in bist by 0.026 ns at one endpoint
     - -0.886 routed, +0.022 after the ECO (two corners), -0.026 at sign-off (bist only; func met)
     - 0.0 after the ECO
     - +0.048 at sign-off
     - 0
     - 0
     - 39,751 cells without fill
     - closure after E20: hold cells on late paths, hold round
   * - XA2
     - 819a51c
     - ECO stage only, four threads, on the same database as XA: a check that the bist repair runs
     - -0.886 routed, -0.005 after the ECO (two corners)
     - -0.005 after the ECO
     - +0.049 fast after the ECO
     - 0
     -
     -
     - closure after E20: hold cells on late paths, hold round
   * - E22
     - 21817bd
     - ``make signoff`` from a clean checkout; stopped by choice at global route once XA's sign-off showed the bist miss that the commit leaves
     - -0.779 at global route
     - -49.7
     - +0.092
     -
     -
     -
     - closure after E20: hold cells on late paths, hold round
   * - E23
     - 819a51c
     - ``make signoff`` from a clean checkout, 116 minutes at eight threads; its own sign-off read SIGNOFF FAIL on the stale pending row for ``slack`` and E20's recorded figures, and the own checks failed idle power, shared power and the clock-tree targets; sign-off of its build from the checkout with ``--record`` read SIGNOFF PASS
     - -0.717 at the tree, -0.779 at global route, -0.866 routed, +0.053 after the ECO (two corners), +0.053 at sign-off
     - 0.0
     - +0.051 fast, +0.070 typical, +0.084 slow at sign-off
     - 0
     - 0
     - 39,675 cells without fill, 708,418
     - closure after E20: hold cells on late paths, hold round
   * - XB
     - e21de70 with a cap on useful skew (not committed)
     - ECO stage on E23's routed database at six threads, each register's useful skew capped 0.1 ns below the tree's targets, then the finish stage by hand for the clock-tree report; no sign-off
     - -0.866 routed, +0.041 after the ECO (two corners)
     - 0.0 after the ECO
     - +0.050 fast after the ECO
     - 0
     -
     - 39,647 cells without fill
     - closure after E20: clock-tree targets; ``clk_timer`` 3.402 to 6.096 ns, spread 2.694 ns, 193 useful-skew cells
   * - E24
     - e21de70
     - ``make signoff`` from a clean checkout, 118 minutes at eight threads; its own sign-off read SIGNOFF FAIL on the stale pending row for ``slack`` and E20's recorded figures, and the own checks failed idle power, shared power and the clock-tree targets; sign-off of its build from the checkout with ``--record`` read SIGNOFF PASS
     - -0.717 at the tree, -0.779 at global route, -0.912 routed, +0.038 after the ECO (two corners), +0.038 at sign-off
     - 0.0
     - +0.050 fast, +0.074 typical, +0.088 slow at sign-off
     - 0
     - 0
     - 39,731 cells without fill, 709,236
     - closure after E20: hold cells on late paths, hold round, repeatability
   * - E25
     - aa23b25
     - ``make signoff`` from a clean checkout, eight threads (gated pointer synchronizers); its sign-off read SIGNOFF FAIL on ``slack``, ``crossings`` (an entry that matched nothing) and ``record``; own checks failed idle power, shared power and the clock-tree targets
     - -0.441 at the tree, -0.967 at global route, -1.033 routed, -0.040 after the ECO (two corners), -0.040 at sign-off
     - -0.040 at sign-off
     - +0.050 fast, +0.068 typical, +0.076 slow at sign-off
     - 0
     - 0
     - 39,948 cells without fill, 713,584
     - closure after E24: gated pointer synchronizers; idle 16.00%, 148 ungated flops
   * - XC
     - 1fe54a1 (ECO stage only)
     - ECO stage on E24's routed database at six threads, with useful skew capped below the clock-tree ceiling and macro clocks and gate chains moved below it, then the finish stage by hand; no sign-off
     - -0.912 routed, -0.056 after the ECO (two corners)
     - -0.099 after the ECO
     - +0.051 fast after the ECO
     - 0
     -
     - 39,733 cells without fill
     - closure after E24: clock-tree targets; ``clk_timer`` 3.419 to 6.082 ns, spread 2.663 ns, 248 useful-skew cells
   * - XD
     - 1fe54a1 (tree stage only)
     - tree stage on E25's placed database at six threads, three versions of the tree ceiling (the committed one last)
     - -0.441 at the tree (74 endpoints, E25: 86)
     - -227.9 at the tree
     -
     -
     -
     -
     - closure after E24: clock-tree targets; ``clk_timer`` 3.682 to 5.846 ns at the tree with placement parasitics (E25: 6.128 ns)
   * - E26
     - 1fe54a1
     - ``make signoff`` from E25's placed database (same inputs), eight threads; global route stopped by a crash (signal 11) in hold repair
     - -0.441 at the tree
     -
     - -0.658 before hold repair at global route
     -
     -
     -
     - closure after E24: clock-tree targets
   * - E27
     - 678ef24
     - ``make signoff`` in E25's build folder, eight threads, every stage up to routing up to date (ECO with the macro clock delay step in its rounds); sign-off stopped
     - -1.033 routed, -0.040 after the ECO (two corners)
     - -0.040 after the ECO
     - +0.050 fast after the ECO
     - 0
     -
     - 39,948 cells without fill
     - closure after E24: macro clocks delayed, not adopted
   * - E28
     - 864d7cf
     - ``make signoff`` in E25's build folder, eight threads, every stage up to routing up to date (the macro clock delay step in the hold round too); sign-off stopped
     - -1.033 routed, -0.039 after the ECO (two corners)
     - -0.039 after the ECO
     - +0.032 fast after the ECO
     - 0
     -
     - 39,952 cells without fill
     - closure after E24: macro clocks delayed, not adopted
   * - E29
     - f9c9550
     - ``make signoff`` in E25's build folder, eight threads, every stage up to routing up to date (gated pointer synchronizers, free-running balancing chains rebuilt of delay cells, setup sizing in the hold round); its sign-off read SIGNOFF FAIL on ``record`` alone; own checks failed the shared power and the clock-tree targets
     - -1.033 routed, +0.046 after the ECO (two corners), +0.046 at sign-off
     - 0.0
     - +0.050 fast, +0.068 typical, +0.072 slow at sign-off
     - 0
     - 0
     - 39,814 cells without fill, 711,753
     - closure after E24: idle 14.80%, 17 delay cells for 85 chain stages
   * - E30
     - f9c9550
     - ``make signoff`` from a clean checkout, eight threads; the same databases as E25 up to routing and as E29 after it; its sign-off read SIGNOFF FAIL on ``record`` alone; own checks failed the shared power and the clock-tree targets; sign-off of its build from the checkout with ``--record`` read SIGNOFF PASS
     - -0.441 at the tree, -0.967 at global route, -1.033 routed, +0.046 after the ECO (two corners), +0.046 at sign-off
     - 0.0
     - +0.050 fast, +0.068 typical, +0.072 slow at sign-off
     - 0
     - 0
     - 39,814 cells without fill, 711,753
     - closure after E24: idle 14.80%, 148 ungated flops
   * - E31
     - 3eca451
     - ``make gds views`` from a clean checkout, eight threads (the RTL after the port repairs); global route stopped by a crash (signal 11) in the bist hold repair
     - +0.098 placed, -0.241 at the tree, -1.022 at global route before hold repair
     -
     - -0.975 in bist at global route after the shift repair
     -
     -
     -
     - port repairs: global-route crash
   * - E32
     - f7f9201
     - global route again from E31's tree database, hold repair on one thread, each mode's database saved; stopped by the same crash at the same pass
     - -1.022 at global route before hold repair
     -
     -
     -
     -
     -
     - port repairs: global-route crash
   * - E33
     - e005ae7
     - ``make gds views`` from E31's databases up to the tree (same inputs), eight threads, no hold repair at global route; sign-off of its build from the checkout with ``--record`` read SIGNOFF PASS; own checks failed idle power, the shared power and the clock-tree targets
     - -0.241 at the tree, -1.014 at global route, -0.974 routed, +0.029 after the ECO (two corners), +0.029 at sign-off
     - 0.0
     - -0.590 slow routed; +0.051 fast, +0.075 typical, +0.080 slow at sign-off
     - 0
     - 0
     - 39,662 cells without fill, 708,391
     - port repairs: idle 15.23%, 155 ungated flops
   * - E30 again
     - f9c9550
     - ``make gds`` and ``make power`` from a clean checkout, eight threads, to measure E33's idle power against E30's
     - as E30
     -
     -
     -
     -
     -
     - E34's record: clock trees 6.373 ns and 2.763 ns, idle 14.80%, as E30
   * - E34
     - 6d52e49
     - ``make gds views`` on E33's databases up to routing; the ECO stage again (same database), then the trim stage, finish and views; sign-off of its build from the checkout with ``--record`` read SIGNOFF PASS; own checks failed the shared power and the ``clk_timer`` tree targets
     - +0.029 before the trims, +0.033 after them, +0.033 at sign-off
     - 0.0
     - -0.067 slow with the trims routed; +0.050 fast, +0.069 typical, +0.080 slow at sign-off
     - 0
     - 0
     - 39,692 cells without fill, 708,351
     - clock-tree trims: idle 14.60%, clk_timer 6.24 ns and 2.66 ns, clk_host 2.40 ns; the README's figures
   * - E34 again
     - 5823e20
     - ``make gds`` from a clean checkout at eight threads, and the strict antenna check on its routed database and its final GDS
     - as E34 (ECO +0.029, trims +0.033)
     - 0.0
     - as E34
     - 0
     - 0
     - 39,692 cells without fill, 708,351
     - E35: the check on E34's layout (229.0, 210.5, 203.7 and 200.6 against 200)
   * - E35
     - 4cfa245
     - ``make gds views`` from synthesis at eight threads with the macro pin diodes (the diode stage run again after its first run stopped on two pins over 25 um); sign-off of its build from the checkout with ``--record`` read SIGNOFF FAIL on setup; the strict antenna check found no macro net over the limit and one cell net at 200.4
     - -1.004 at global route, -0.149 after the ECO and the trims, -0.126 after the diode stage and at sign-off
     - -0.285
     - -0.709 slow at the ECO's start; +0.050 fast, +0.084 slow after the diode stage
     - 0
     - 0
     - 45,645 cells without fill, 750,525
     - E35: diodes at the macros' pins; utilization 57.52%
   * - E35 balance probe
     - 4459e5f and the parasitics read again after resizing
     - the balance stage on E35's diode database, three rounds, not kept
     - -0.126 before, -0.046, +0.002 and +0.023 after its rounds
     - -0.285 before, 0.0 after
     - +0.084 slow, +0.050 fast
     - 0
     - 0
     - 2 cells added
     - E36: macro clock chain sizing and slow-wire buffers close E35's two paths
   * - E36
     - fab9654
     - ``make gds views`` from synthesis at eight threads, the trim, diode and balance stages started again after changes to their scripts; sign-off of its build from the checkout with ``--record`` read SIGNOFF PASS; the strict antenna check found no macro net over the limit and one cell net at 200.6
     - +0.003 after the ECO, +0.026 after the diode and balance stages and at sign-off
     - 0.0
     - -0.733 slow at the ECO's start; +0.039 fast, +0.070 typical, +0.084 slow at sign-off
     - 0
     - 0
     - 45,749 cells without fill, 751,365
     - E36: the diode layout closed again; utilization 56.05%, clk_timer 6.333 ns and 2.667 ns, idle 14.75%
