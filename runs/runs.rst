Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 5% derate, setup
uncertainty) in the func mode. Hold before the clock tree is with ideal clocks and is not a sign-off
figure. Each run has its own record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - e53fc11
     - fec_phy
     - detailed placement
     - +74.7
     - 0
     - -7.7 (ideal clocks)
     - not routed
     - not routed
     - 2,872 (58.7%)
     - placement_first.rst
   * - P1
     - e53fc11
     - fec_tile
     - detailed placement
     - +76.5
     - 0
     - -6.7 (ideal clocks)
     - not routed
     - not routed
     - 7,842 (52.5%)
     - placement_first.rst
   * - R1
     - 5f9b721
     - fec_phy
     - GDS, sign-off run
     - +92.9
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 3,071 (63.4%)
     - route_phy_first.rst
   * - R2
     - a433f85
     - fec_phy
     - GDS, sign-off run (SIGNOFF PASS)
     - +53.7
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,066 (60.0% placed)
     - full_pass.rst
   * - R2
     - 40cd066
     - fec_tile
     - GDS, sign-off run (SIGNOFF OPEN)
     - -3.1
     - -3.1
     - +3.4 (FF)
     - 0
     - 0
     - 8,576 (53.7% placed)
     - full_pass.rst
   * - R3 trial
     - working tree before a933bf1
     - fec_tile
     - global route (stopped)
     - -417.8
     - -14,502.9
     - -242.5 (SS, estimate)
     - 0 after 18 extra iterations, 80 nets detoured
     - not routed
     - not measured
     - closure_r3.rst
   * - R3
     - 24d425f
     - fec_phy
     - GDS, sign-off run (SIGNOFF PASS)
     - +34.6
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 3,069 (60.0% placed)
     - closure_r3.rst
   * - R3
     - 8dca54f
     - fec_tile
     - detailed route, stopped at 1,009 markers (wide clock trunks)
     - +17.7 (after repair at global route)
     - 0
     - +14.4 (SS and FF, estimate)
     - 0, no net detoured
     - 1,009 router markers
     - not measured
     - closure_r3.rst
   * - R3b
     - b76beee
     - fec_tile
     - detailed route (0 markers), ECO started
     - -15.6 (routed, extracted, before the ECO)
     - -17.2
     - -4.3 (FF, before the ECO)
     - 0, no net detoured
     - 0 router markers
     - not measured
     - closure_r3.rst
   * - R3b (first ECO)
     - b76beee
     - fec_tile
     - ECO stopped by hand after its router failed twice on DRT-1231 (one named pin cleared a try)
     - -15.6 (before the ECO)
     - -17.2
     - -4.3 (FF, before the ECO)
     - 0
     - not finished
     - not measured
     - closure_r4.rst
   * - clean rebuild
     - 2aebb31
     - both
     - global route of the tile, stopped for memory; partition byte-identical to R3
     - -54.6 before / +13.9 after repair (global route, as R3b)
     - 0 after repair (as R3b)
     - +12.6 after repair (global route, as R3b)
     - as R3b
     - not routed
     - not measured
     - closure_r4.rst
   * - R3b (ECO, sign-off)
     - 4a55f6a
     - fec_tile
     - ECO, route check, GDS, ``signoff run`` (SIGNOFF FAIL: slew only)
     - +10.0 (sign-off)
     - 0
     - +13.8 (FF, sign-off)
     - 0
     - DRC deck 0 (the ECO's router: 2,274 markers of its own)
     - 9,034.1
     - closure_r4.rst
   * - R3c (global route)
     - 6ce3ef4
     - fec_tile
     - global route from R3b's tree: 44 far clock sinks moved, slew margin 15%
     - -48.9 before / +13.8 after repair
     - 0 after repair
     - +14.9 after repair
     - 0
     - detailed route: 0 markers (74 minutes)
     - not measured
     - closure_r5.rst
   * - R3c (ECO, partial sign-off)
     - 6ce3ef4
     - fec_tile
     - incremental ECO, route check, GDS; ``signoff run --only electrical,slack,clocks``
     - -15.5 before the ECO / -42.2 after (sign-off -42.2)
     - -384.8 after
     - +13.9 after
     - 0
     - the ECO's router: 972 markers of its own
     - not measured
     - closure_r5.rst
   * - R3d (ECO with full route)
     - 45f677d
     - fec_tile
     - ECO on R3c's route: fanout limit 40 in repair, then every net routed again; no sign-off
     - -68.8 after the ECO (flow)
     - -5070.6
     - +9.5
     - 0
     - the ECO's full route: 0 markers
     - not measured
     - closure_r5.rst
   * - R3e (global and detailed route)
     - 53da324
     - fec_tile
     - global route from R3b's tree with a fanout limit of 64 and scan flop sizes; detailed route
     - -48.9 before / +6.0 after repair; -9.4 extracted before the ECO
     - -20.2 extracted before the ECO
     - +12.2 after repair; +6.5 extracted
     - 0 after repair
     - detailed route: 0 markers (69 minutes)
     - not measured
     - closure_r6.rst
   * - R3e (ECO, sign-off)
     - 8632558
     - fec_tile
     - ECO with sizing-only setup repair and a detailed route of the whole layout on the old guides;
       route check, GDS, ``signoff run --record``: SIGNOFF FAIL (26 passed; slew and clock slew
       open, stale pending rows failed)
     - +14.4 after the ECO (sign-off +14.7)
     - 0
     - +7.8 after the ECO (sign-off +7.8)
     - 0
     - the ECO's route: 0 markers (75 minutes); sign-off drc passed
     - 9,043.1 (sign-off)
     - closure_r6.rst
   * - R3f (global and detailed route)
     - af8aac4
     - fec_tile
     - global route from R3b's tree with registers moved within 14 um of their leaf; detailed route
     - -61.3 before / +16.2 after repair; -27.6 extracted before the ECO
     - -62.0 extracted before the ECO
     - +13.7 after repair; +6.5 extracted
     - 0 after repair
     - detailed route: 0 markers (69 minutes)
     - not measured
     - closure_r7.rst
   * - R3f (ECO, sign-off)
     - af8aac4
     - fec_tile
     - ECO whose electrical repair sizes drivers on the extracted wires; route check, GDS,
       ``signoff run --record``: SIGNOFF FAIL (28 passed; 1 slew pin at SS and TT, OPEN with its TT rows back)
     - +15.4 after the ECO (sign-off +15.1)
     - 0
     - +7.8 after the ECO (sign-off +7.8)
     - 0
     - the ECO's route: 0 markers; sign-off drc passed
     - 9,043.9 (sign-off)
     - closure_r7.rst
   * - R3f rebuild (clean clone, stopped)
     - 5b75308, then af8aac4
     - both
     - ``make -j2 signoff`` in a clean clone with an empty build folder: partition to its views and
       tile through its tree repair byte for byte as the build (54 minutes); tile global route with
       R3f's log but other bytes; stopped in detailed route for memory
     - as R3f at global route
     - as R3f
     - as R3f
     - 0
     - not reached
     - not measured
     - closure_r7.rst
   * - R3f post-route round trials B and C
     - f5d9135, 814f1d8
     - fec_tile
     - sessions of our own on a copy of R3f's ECO database and extraction: the round after the route
       with fill kept and cells locked (B), and the router's incremental run with nothing changed (C);
       579 and 574 markers after the first pass over the whole tile, B stopped on DRT-1231 in its third;
       the round is turned off (814f1d8)
     - as R3f
     - as R3f
     - as R3f
     - 0
     - 574 to 579 markers (router's own check)
     - as R3f
     - closure_r8.rst
   * - R3f global-route probe
     - 814f1d8 (probe setting in a scratch copy)
     - fec_tile
     - global-route stage on R3f's tree with repair_design -max_wire_length 100: 783 + 206 repeaters,
       2 hold buffers; not carried further
     - -10.7 after repair (scan_out[68])
     - -10.7 after repair
     - +6.7 after repair
     - 0
     - not reached
     - not measured
     - closure_r8.rst
   * - R4 (clean checkout, release 1.0)
     - 814f1d8
     - both
     - ``make -j2 signoff`` in a clean clone with an empty build folder (started at 7abf7c4, pulled to
       814f1d8 before the tile's ECO; the partition's ECO ran again there with the same bytes): every
       stage, fec_phy SIGNOFF PASS (also
       ``--release``), fec_tile SIGNOFF OPEN (1 slew pin, listed), every own script passes, 22 views;
       every figure as R3 and R3f
     - +15.4 after the ECO (sign-off +15.1)
     - 0
     - +7.8 after the ECO (sign-off +7.8)
     - 0
     - detailed route and ECO route: 0 markers; sign-off drc passed
     - 9,043.9 (sign-off)
     - closure_r8.rst
   * - R5, first build (empty build folder)
     - c57a420
     - both
     - ``make -j2 signoff`` with the top's chain pins on the north edge, the ECO's incremental route
       with the non-default rules off, the tile on 12 threads: fec_phy SIGNOFF PASS, fec_tile SIGNOFF
       FAIL only on its four stale pending rows and the record (slew met at every pin; SIGNOFF PASS
       under ``--record`` once the rows went); own flat_timing -1.8 ps hold at a partition's scan
       input, every other own script passes
     - -1.5 after detailed route, +19.2 after the ECO (sign-off +17.3)
     - 0
     - +7.7 after detailed route, +8.8 after the ECO (sign-off +8.8)
     - 0
     - detailed route 0 markers; ECO incremental route 3,228 to 0 in six passes; sign-off drc passed
     - 8,845.5 (sign-off)
     - closure_r9.rst
   * - R5, release 1.1
     - 5109263
     - both
     - ``make -j2 signoff`` on the same build: both ECOs again (the partition's with the same bytes), the
       tile's with hold repair into the partitions' scan inputs; fec_phy and fec_tile SIGNOFF PASS, also
       ``--release``; own scripts 13 of 13 on the flow's netlists (11 of 13 on sign-off's when recorded, the
       other two still running); 22 views
     - +19.5 after the ECO (sign-off +17.5)
     - 0
     - +8.8 after the ECO (sign-off +8.8)
     - 0
     - ECO incremental route 3,152 to 0 in six passes; sign-off drc passed
     - 8,845.8 (sign-off)
     - closure_r9.rst
   * - R6
     - ee09616
     - fec_tile_eco1
     - ``make -j2`` of both levels from an empty build folder (the same layout as R5), then the ECO: patch
       derived and proved (314 cells added, 160 removed, 29 pins rewired), placed, repaired (21 buffers),
       routed only on its 793 touched nets, final threshold-voltage repair (20 cells)
     - +6.2 after the ECO (flow's timer; -17.1 before its final repair)
     - 0
     - +7.3 after the ECO
     - 0
     - ECO incremental route 3,252 to 0 in seven passes
     - see eco1_r6.rst
     - eco1_r6.rst
   * - R7
     - 86d4aee
     - fec_tile_eco1
     - the ECO's stages again on R6's build (release 1.1's stages up to date): the same plan, 161 cells
       removed with the flow buffer that a removed gate left undriven, routed on its 743 touched nets,
       then a stage of threshold-voltage swaps on the database (14 cells) that keeps every wire; sign-off
       of the ECO level, the patched bench fixed for the netlists, and ``make signoff``
     - +12.6 after the swaps (flow's timer and sign-off; -29.0 before them)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - ECO incremental route 2,632 to 0 in five passes; sign-off drc passed
     - 8,864.2 (sign-off)
     - eco1_r7.rst
   * - R8, release 1.2
     - 2583843
     - all three levels
     - one ``make signoff`` from an empty build folder (started at 338fc6e, restarted at 2583843 after the
       tile's detailed route with every stage up to date): release 1.1's levels equal R6's DEF and
       netlists, the ECO's plan equals R7's, and ``signoff run --release`` passes at fec_phy, fec_tile and
       fec_tile_eco1. The ECO's route differed from R7's from the same inputs, and the swap stage made 7
       swaps and undid one
     - +10.3 at the ECO level (sign-off; -28.3 before the swaps), +17.5 at fec_tile, +34.7 at fec_phy
     - 0
     - +7.8 at the ECO level (sign-off, FF)
     - 0
     - ECO incremental route 2,706 to 0 in five passes; sign-off drc passed at every level
     - 8,864.2 (sign-off, ECO level)
     - eco1_r8.rst
   * - R9 (empty build folder, tile's grid within M7)
     - 912b1ab
     - all three levels
     - one ``make signoff`` from an empty build folder on a new machine: fec_phy passes ``signoff run
       --release`` with its SDC's port budgets; the tile's grid ends on M7 and its detailed route reaches
       0 markers, but the route of its timing ECO stage does not converge, so the functional ECO, the
       tile's sign-off runs, our own scripts and the views are not reached
     - -4.5 at fec_tile before its ECO (flow extraction), +34.7 at fec_phy
     - -13.4 at fec_tile before its ECO
     - +6.2 at fec_tile before its ECO, +9.9 at fec_phy (sign-off, FF)
     - 0
     - tile detailed route 23,435 to 0 in 26 passes; its ECO route stopped at 1,918 markers
     - not measured at the tile
     - grid_r9.rst
   * - R10, release 1.3
     - d79fcd9
     - all three levels
     - ``make -j2 signoff`` in run R9's build folder at f46f126 and d79fcd9 (every stage by the content of
       its inputs): the tile's timing ECO keeps its incremental route and the route check judges it, the
       functional ECO's swaps find hierarchical names; ``signoff run --release`` passes at fec_phy,
       fec_tile and fec_tile_eco1 with the tile's supplies on M7 (the last two runs started by hand); own
       scripts 18 of 20 (ECO level: core_clk skew 104.3 ps, flat hold -0.4 ps); 33 views
     - +10.5 at fec_tile, +11.8 at the ECO level, +34.7 at fec_phy (sign-off)
     - 0
     - +9.0 at fec_tile, +6.0 at the ECO level, +9.9 at fec_phy (sign-off, FF)
     - 0
     - tile ECO route: the router's 1,918 markers, route check 0 in both; ECO level route 3,109 to 0 in
       five passes; sign-off drc passed at every level
     - 8,847.7 (fec_tile), 8,866.2 (ECO level, sign-off)
     - grid_r10.rst
   * - R11, release 1.4
     - a6c176a, 749f5e0 and 3f6859b
     - all three levels
     - one ``make -j2 signoff`` from an empty build folder (checkout moved to 749f5e0 during the tile's
       route): the ECO's repair swaps the drivers of 11 clock trunks that the patch's wires loaded to
       SLVT; ``signoff run --release`` passes at fec_phy and fec_tile, fails at the ECO level on its frozen
       clock tree (those 11 swaps) and passes there at 3f6859b on the same build; own scripts 20 of 20; 33
       views
     - +10.5 at fec_tile, +12.2 at the ECO level, +34.7 at fec_phy (sign-off)
     - 0
     - +9.0 at fec_tile, +8.4 at the ECO level, +9.9 at fec_phy (sign-off, FF)
     - 0
     - tile as in R10; ECO level route 3,150 to 0 in five passes, route check 0 in both; sign-off drc
       passed at every level
     - 8,847.7 (fec_tile), 8,866.2 (ECO level, sign-off)
     - release14_r11.rst
   * - R12, release 1.5
     - 8cfcd67 and 6c1f77f
     - all three levels
     - one ``make -j2 signoff`` from an empty build folder (checkout moved to 6c1f77f during the
       partition's stages): the ECO's repair swaps a fixed list of 11 clock trunk drivers to SLVT;
       ``signoff run --release`` passes at all three levels in the make, frozen included; own scripts
       20 of 20; 33 views
     - +10.5 at fec_tile, +11.5 at the ECO level, +34.7 at fec_phy (sign-off)
     - 0
     - +9.0 at fec_tile, +8.4 at the ECO level, +9.9 at fec_phy (sign-off, FF)
     - 0
     - partition and tile as in R10 and R11; ECO level route 3,221 to 0 in five passes, route check 0
       in both; sign-off drc passed at every level
     - 8,847.7 (fec_tile), 8,866.2 (ECO level, sign-off)
     - release15_r12.rst
