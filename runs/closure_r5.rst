R3c: the tile's slew and clock slew at their cause, and the hold-buffer count
===========================================================================

Run R3c starts the tile of R3b again from global routing, with the flow of commit 6ce3ef4, to close
the two classes that R3b left in signoff/pending: slew at every pin (49 pins over 320 ps at SS) and
clock slew at TT (80.9 ps on 4 pins against 60 ps). The partition is that of R3. Placement, the tree
and its repair are R3b's databases, reused by content (their inputs did not change).

The causes, as read on R3b
--------------------------

Clock slew. The four registers over 60 ps at TT hang on leaf nets whose other sinks lie 26 to 35 um
away. Sign-off's extraction of R3b, read in OpenSTA at TT (a session of our own on the routed database):

.. code-block:: text

   net clknet_leaf_740_core_clk
   driver clkbuf_leaf_740_core_clk/Y BUFx8_ASAP7_75t_L   at (214, 112)
   10 sinks at (214..220, 111..112), slew 33.5 to 33.7 ps
   u_syndrome_queue/pool_syndrome[608]$_DFFE_PP_/CLK     at (183, 108), slew 80.9 ps

The register sat at the same place from detailed placement on, so the tree builder's clustering put it
on a leaf 34.5 um away; the other three (column_slot0_value[6] and column_slot1_index[0] of column 3,
78.8 and 78.6 ps, and the queue's pool_age[21], 71.3 ps) stand 26 to 28 um from their leaf buffers.
Registers 14 to 17 um away read about 50 ps.

Slew. R3b's ECO met 76 pins over the limit on the extracted wires before any edit, and left 49 after
it (up to 426.7 ps), all on nets that global routing's estimate had passed. The ECO also routed again
the nets of every cell beside a new or moved one (4,715 wires for 219 cells), which did not prevent
the router's DRT-1231 stops (runs/closure_r4.rst), and the worst pins after it (g_column[3].u_patch)
lay on nets that had passed before it.

The changes (commit 6ce3ef4)
----------------------------

- flow/LEVEL/routing.tcl: settings read by global routing and the ECO only, so that a change there
  restarts the level at global routing. The partition sets none, and its routing stages, run again
  with the new scripts, wrote byte-identical databases from global routing to the route check (the
  stage stamps of its abstracts stayed unchanged).
- Global routing at the tile: each register farther than 20 um from its leaf buffer moves, before the
  clock nets are routed, to the nearest leaf buffer of the same tree within 20 um whose output arrives
  within 10 ps of its own leaf's at SS (two such registers a leaf at most). Electrical repair keeps
  15% of slew in hand (``repair_design -slew_margin 15``), there and in the ECO.
- The ECO no longer routes again the nets of neighbouring cells; the retry that clears the nets of each
  pin that DRT-1231 names stays.
- The own hold_buffers script (below).

Global routing
--------------

.. code-block:: text

   Clock sinks beyond 20.0 um of their leaf: 44 moved, 5 kept
   Clock sink u_syndrome_queue/pool_syndrome\[608\]$_DFFE_PP_: 34.5 um from clkbuf_leaf_740_core_clk, moved to clkbuf_leaf_743_core_clk at 5.1 um
   Clock sink u_reg_block/command_wdata\[14\]$_DFFE_PP_: 44.2 um from clkbuf_leaf_652_core_clk, no leaf within reach; kept
   AFTER GLOBAL ROUTE        worst slack max -48.9   min -5.7     (R3b: -54.6 / -1.6)
   [INFO RSZ-0034] Found 75 slew violations.
   [INFO RSZ-0038] Inserted 81 buffers in 71 nets.
   [INFO RSZ-0032] Inserted 409 hold buffers.
   AFTER REPAIR              worst slack max 13.8    min 14.9     (R3b: +13.9 / +12.6)
   Total overflow 0

All four registers of R3b's clock-slew misses moved. Detailed routing (8 threads, 74 minutes) ended at 0
markers.

R3c's ECO (incremental, as before)
----------------------------------

On the extracted wires of that route, before any edit:

.. code-block:: text

   ECO: worst setup -15.5 ps, worst hold 8.1 ps, 60 slew and 0 capacitance misses
   g_column[3].u_tx_path/_2235_/B        320.00  349.54  -29.54 (VIOLATED)   (worst of the 60)

The 15% margin at global routing had not kept the transmit path's select nets under the limit. Read
in a session of our own on the routed database (SS), with the placement estimate and then with the
extraction:

.. code-block:: text

   g_column[3].u_tx_path/net6863  driver place6863 BUFx10, 110 loads
     placement estimate: slew 150.9 ps, wire capacitance 15.3 fF
     extracted:          slew 341.1 ps, wire capacitance 17.1 fF
   g_column[2].u_tx_path/net6878  BUFx10, 94 loads: 161.4 ps estimated, 318.1 ps extracted
   g_column[1].u_tx_path/net6893  BUFx10, 86 loads: 151.0 ps estimated

The wire capacitance agrees within 12%, and the slew doubles: the resistance of one wire that reaches
about a hundred pins sets it, which neither estimate models. No slew margin covers a factor of two.

The worst setup path (-15.5 ps, pool_picked[0] to pool_head[5] in the queue) starts at an SDFHx1 whose
QN drives 12 loads with 245 ps of slew (159.5 ps clock to output), is launched 46 ps later than it is
captured (421.3 against 375.5 ps of clock network delay), and carries a hold buffer (hold15419,
HB4xp67, 117 ps) that the tree's repair put on the segment that it shares with a short path.

The ECO added 229 cells (196 hold buffers, 28 slew buffers) and, without the neighbours' nets, cleared
1,729 wires (R3b: 4,715). Its router stopped once on DRT-1231, this time at
g_column[4].u_delay_buffer/column_slot1_value[4]/SI, went through on the second try, and ended at 972
markers after 60 passes. After it:

.. code-block:: text

   AFTER ECO
   worst slack max -42.2
   worst slack min 13.9
   tns max -384.8
   g_column[6].u_tx_path/_2313_/A2       320.00  395.12  -75.12 (VIOLATED)

Repair's own figure for setup had been +20.5 ps. Setup now misses on the queue's pool_picked paths,
where the ECO had split pool_picked[13]'s net (split19542, whose new net repair judged on wire-load
models, EST-0027), and column 6's transmit nets, under the limit before the ECO, now read up to 395 ps.

``signoff run signoff/fec_tile.toml --only electrical,slack,clocks -j 6`` on R3c (flow 6ce3ef4, to its
own folder; not recorded):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 51 pins over; worst g_column[6].u_tx_path/_2313_/A2 0.3574 ns (at most 0.32)
         fail slew/func/TT: 56 pins over; worst g_column[6].u_tx_path/_2313_/A2 0.3697 ns
         fail slew/func/FF: 58 pins over; worst g_column[6].u_tx_path/_2313_/A2 0.3951 ns
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.042246 ns (at least 0), u_syndrome_queue/pool_picked[13]$_SDFF_PN0_/QN
              to u_syndrome_queue/pool_position[38]$_DFF_P_/D; 30 of 21716 endpoints miss

   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 67.34 ps (at most 60), u_syndrome_queue/pool_phy[98]$_DFFE_PP_/CLK; 10 of 8986 pins over

The flow's own figure (-42.2 ps) and sign-off's (-42.2 ps) agree. The four clock pins of R3b's miss
are under the limit now; the ten new ones all hang on one leaf net of the queue,
clknet_leaf_52_core_clk, whose registers stand 14 to 20 um from its buffer and read 60.2 to 67.3 ps at
TT (read on sign-off's TT extraction in a session of our own). In R3b the same registers read about
50 ps. No register of that leaf was moved, so the leaf's own wire, routed again by the ECO where its
cells moved, is the likely cause; it was not read further. The SRAM clock gates of column 0 read 68 to
74 ps at their CLK pins on clknet_5_8_0_core_clk (R3b the same); sign-off does not count them among
the 8,986 clock pins. R3c is worse than R3b at the
tile's sign-off, and its layout after the ECO is runs/images/fec_tile_eco_r3c.png.

The hold-buffer script
----------------------

The script bounded the cells named hold* by the hold buffers that the repair stages' logs report, and
so refused to run on R3b. The logs undercount: the tree's repair of R3b reported 3,376 hold buffers
inserted (``[INFO RSZ-0032]`` and the last row of its table), and its database held 3,539 cells named
hold*, where the tree's database before it held none (counted in a session of our own; one of the
3,539 is driven by another). The script now checks instead that every cell named hold* is a buffer or
delay cell (a BUF or HB master with one signal input and one output), and that a level whose logs
report hold buffers holds some and the reverse. Both runs at commit 6ce3ef4:

.. code-block:: text

   R3b's routed tile (build/fec_tile/12_route_check.odb before R3c replaced it):
     BUFx2_ASAP7_75t_R            1
     HB4xp67_ASAP7_75t_R       3995
   PASS hold_buffers: 4.45% (3996 buffers, 407.8 of 9167.7 um2; 3931 reported by the flow's logs)
        (limit at most 10% of the cell area)

   The partition of R3 with one scan flop renamed hold99999999 (a database written for the test):
   ERROR: hold99999999 is a SDFHx1_ASAP7_75t_L, not a buffer or delay cell
   FAIL hold_buffers: cannot run: hold99999999 is a SDFHx1_ASAP7_75t_L, not a buffer or delay cell

The hold_buffers row of signoff/pending is removed with this record.

The script also refused a log newer than the database by a minute, as a sign of a flow still running.
With stages that keep their outputs when their inputs did not change, that misfired: after the
partition's routing stages ran again at commit 45f677d with byte-identical results, its
9_global_route log was newer than its route-checked database of the day before. The script now asks
each log for its stage's stamp, which a stage removes when it starts and writes when it ends:

.. code-block:: text

   PASS hold_buffers: 1.14% (345 buffers, 35.2 of 3099.2 um2; 345 reported by the flow's logs)   (fec_phy, R3)
   FAIL hold_buffers: cannot run: build/fec_tile/logs/11_eco.log has no finished stage behind it
        (build/fec_tile/stamps/11_eco is missing or older); the flow is being run again           (fec_tile, during R3d's ECO)

R3d: repair on the extracted wires, then a full route
-----------------------------------------------------

R3d runs only the ECO stage again, on R3c's routed database (flow of commit 45f677d; its global route
and detailed route are R3c's, from 6ce3ef4, whose inputs did not change). Two changes, in
flow/fec_tile/eco_settings.tcl, which only the ECO stage reads:

- Repair splits every net of more than 40 loads (``set_max_fanout 40`` ahead of ``repair_design``), on
  the extracted wires of the unchanged nets: the select nets' slew comes from one wire reaching a
  hundred pins, not from any margin.
- After repair and legalization the ECO clears every wire and routes the whole netlist again from
  global routing on, with the fill in place first, as the routing stages do, instead of routing only
  the touched nets into the old wiring.

The partition sets neither, and its ECO, run again with the new script, wrote a byte-identical
database (its route-check stamp stayed unchanged).

.. code-block:: text

   ECO: worst setup -15.5 ps, worst hold 8.1 ps, 60 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0035] Found 141 fanout violations.
   [INFO RSZ-0038] Inserted 238 buffers in 167 nets.
   (setup repair, from -131.9 ps after the fanout buffers, judged on wire-load models, to +20.5 ps)
   [INFO RSZ-0032] Inserted 55 hold buffers.
   ECO: 450 cells added, 0 removed, 2822 nets touched; every wire cleared (69286) for a full route
   [INFO DRT-0199]   Number of violations = 23680.    (first pass; the routing stage's: 23498)
   [INFO DRT-0199]   Number of violations = 3447.     (second pass)
   ...
   [INFO DRT-0199]   Number of violations = 0.        (the full route, 72 minutes)
   AFTER ECO
   worst slack max -68.8
   worst slack min 9.5
   tns max -5070.6
   g_column[2].u_delay_buffer/u_sram2/hold19182/Y  320.00  457.02 -137.02 (VIOLATED)
   g_column[3].u_patch/_1565_/A          320.00  451.68 -131.68 (VIOLATED)
   (435 rows of slew misses at SS in the flow's report)

The full route reached 0 markers, as the routing stage does, but the design is far worse: the repair
before it judged every net that it made (238 fanout buffers, 55 hold buffers, the resized cells' nets)
on wire-load models (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``), so it
sized for no wire at all, and the routed wires then broke setup and slew on the nets it had made.
Sign-off was not run on R3d. Its layout after the full route, route check and GDS is
runs/images/fec_tile_eco_r3d.png. The tile's ECO settings go back to R3c's incremental route (commit after
this record); the full route and the fanout limit stay in flow/eco.tcl behind their settings.

Where the tile's slew and clock slew stand
------------------------------------------

Three attempts at the slew misses, each from a cause read on the run before it, have not closed them:

============ ============================================================ ======================================
attempt      change                                                       slew at SS after the ECO (sign-off)
============ ============================================================ ======================================
R3b          the ECO's repair on the extracted wires; neighbours rerouted 49 pins, worst 426.7 ps
R3c          15% slew margin at global routing; neighbours' nets left     51 pins, worst 357.4 ps
R3d          fanout limit 40 in the ECO's repair, then a full route       over 400 pins, worst 457 ps (flow)
============ ============================================================ ======================================

Before any ECO, the routed tile had 76 (R3b) and 60 (R3c) pins over the limit, on the transmit path's
select nets of about a hundred loads, whose extracted slew is twice the estimate that repair sees at
global routing. Every ECO so far has moved the misses rather than removed them, because its repair
judges the nets it makes on wire-load models. What the cause points to next, not run: split those
nets before routing (a fanout limit in the global-routing stage's repair, where the nets it makes get
global-route estimates; an isolated run of that stage with a limit of 40 inserted 295 buffers in 209
nets and ended at -1.9 ps of setup at global routing, on the queue path below), and give the ECO's
repair routed estimates for the nets it makes.

The best sign-off of the tile remains R3b's (runs/closure_r4.rst, runs/signoff.csv): setup +10.0 ps,
49 slew pins at SS, clock slew 80.9 ps on 4 pins. The clock-slew change (registers moved to a nearer
leaf) removed R3b's four misses in R3c, where ten others on one leaf net came over the limit after the
ECO.

The queue path u_syndrome_queue/pool_picked to pool_head and pool_position stays the worst setup path
on the extracted wires in every run (-15.5 ps in R3c before the ECO): an SDFHx1 start with 12 loads,
46 ps of adverse clock skew and a 117 ps hold buffer on a shared segment. It has not been worked on
at its cause.

What was not run
----------------

- Sign-off on R3d, our own scripts on R3c and R3d, and make views on either (R3b's views stand).
- A make signoff from a clean checkout: with the tree's repair at about 1 hour 45 minutes and the
  tile's detailed route at about 75 minutes, a full rebuild and sign-off needs most of a day's session
  with nothing else running, and none was started.
- A gate-level burst run with the partitions' routed netlists (sign-off simulates a hardened block as
  its RTL; a run of our own was not written).
