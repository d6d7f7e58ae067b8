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
