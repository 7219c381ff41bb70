Run R10: release 1.3, the tile's grid within M7
===============================================

Run R10 finished the build that run R9 had started: release 1.2's RTL, ECO patch and scripts on a tile
whose supplies end on M7, with the partition signed off against its own SDC's port budgets. It ran
``make -j2 signoff`` in run R9's build folder, which R9 had begun empty at commit 912b1ab, first at
commit f46f126 and then at d79fcd9. Every stage is rerun by the content of its inputs, so a stage whose
inputs were unchanged since R9 was left as R9 built it, and the inputs of every stage and every
sign-off run are those of d79fcd9.

Stages and what they found
--------------------------

- Partition: every stage up to its detailed route was up to date. Its ECO and route check ran again,
  since their scripts had changed, and wrote the same bytes as in R9 (12_route_check.odb sha256
  77ea8642...), so its GDS, LEF and Liberty, and with them every tile stage that reads them, stayed
  up to date.
- Tile: every stage up to the detailed route was up to date (R9's layout, 0 markers in 26 passes).
  The timing ECO stage ran with the route of commit f46f126, in which the router's own count on a
  layout read back no longer decides, and the route check that follows judges the written layout.
- Functional ECO: its stages ran on the new tile and stopped in the final repair at f46f126 (below).
  Commit d79fcd9 mended that, and the make was started again. The timing ECO stage and the route
  check ran again, since they read the changed procedures, and wrote the same bytes (11_eco.odb
  sha256 fa42db42..., 12_route_check.odb sha256 80c31593...).

The tile's timing ECO
---------------------

On the extraction of the routed tile it read::

    BEFORE ECO
    worst slack max -4.5
    worst slack min 6.2
    tns max -13.4
    ECO: worst setup -4.5 ps, worst hold 6.2 ps, 7 slew and 0 capacitance misses
    ECO electrical repair: 70 drivers resized, 1 partition pins buffered, 24 nets left
    ECO: 3 cells added, 0 removed, 308 nets touched, 305 wires cleared

Its repair, the router's stop on a pin without an access point (DRT-1231, the SE pin of
g_column[0].u_tx_path/txb_data[14]) and the router's count of 1,918 after eight passes were as in run R9
to the line. R9 then routed every net again, which lost 36 ps. R10 kept the incremental route::

    ECO: the router counted 1918 markers of its own after 8 passes; the route check judges the written layout
    AFTER ECO
    worst slack max 10.2
    worst slack min 9.0
    tns max 0.0

No pin was over its slew limit, so the final threshold-voltage repair had nothing to do. The route
check found no marker that both of its checks found::

    Route check 1: 774 and 360 markers, 0 in both

The router's count is not the layout's. In run R9, 12 of its shorts were on net12593, on which neither
of the route check's two checks found a marker, and in run R3b it stood at 2,274 through 64 passes on a
layout that sign-off's DRC deck passed. Sign-off's DRC deck decides here too (below).

The functional ECO
------------------

The patch was derived and proved as in runs R6 to R8 (314 cells added, 161 removed, 29 pins rewired, 21
repair buffers, 743 nets touched, 519 wires cleared). Its incremental route went from 3,109 markers to
313, 253, 48 and 0 in five passes. The route cost more setup than on release 1.2's tile::

    AFTER ECO ROUTE
    worst slack max -56.8
    worst slack min 6.0
    tns max -146.5

The worst path ran from the register block's command address to a counter flop through two of the
patch's AND3x1 cells at 257 and 264 ps of slew. At f46f126 the final repair stopped when the worst path
came to a cell in a column, which the timer names without the database's escapes::

    Error: eco1_repair.tcl, 18 ECO: the timer names a cell g_column[0].u_tx_path/_1484_ that the database does not hold

With d79fcd9 it made 14 swaps (12 in the register block, one flow buffer and one cell of column 0's
tx_path) and undid none::

    ECO: final repair swapped the threshold voltage of 14 cells and undid 0 swaps (build/fec_tile/reports/eco1_swaps.txt)
    AFTER FINAL REPAIR
    worst slack max 11.8
    worst slack min 6.0
    tns max 0.0
    ECO: worst setup 11.8 ps, worst hold 6.0 ps, 0 slew and 0 capacitance misses
    Route check 1: 777 and 364 markers, 0 in both

The second route, at d79fcd9, was not the first to the byte (-56.8 ps against -56.0 ps after the route),
as runs R7 and R8 had already shown for this route.

The routed tile after its timing ECO (build/fec_tile/12_route_check.odb), with the M7 supply straps, drawn
by flow/layout_image.tcl (``make build/fec_tile/fec_tile_routed.png``) and scaled to 1400 pixels with
ImageMagick's convert (doc/images/fec_tile_routed_small.png is the same picture at 700):

.. image:: images/fec_tile_routed_r10.png

Sign-off
--------

``signoff run --release`` passed at all three levels. The partition's run was started by the make beside
the tile's layout; the tile's and the ECO level's runs were started by hand with the make's commands
(Not as planned, below)::

    SIGNOFF PASS fec_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fec_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The items of the grid change, from each run's report.json::

    fec_tile       routing top_supply_layer   0 nets above M7
    fec_tile       ir drop/VDD                0.69057 % (at most 2), 4.83 mV at clkbuf_6_15__f_core_clk (152.928, 125.55)
    fec_tile       ir drop/VSS                0.92643 % (at most 2), 6.49 mV at g_phy7_u_phy_clock_3 (368.766, 100.44)
                   note: static, with ideal supplies: VDD over its 44 pin shapes on M7; VSS over its 43 pin shapes on M7
    fec_tile_eco1  routing top_supply_layer   0 nets above M7
    fec_tile_eco1  ir drop/VDD                0.69029 % (at most 2), 4.83 mV at clkbuf_6_15__f_core_clk (152.928, 125.55)
    fec_tile_eco1  ir drop/VSS                0.92329 % (at most 2), 6.46 mV at g_phy7_u_phy_clock_3 (368.766, 100.44)
    fec_phy        routing top_supply_layer   0 nets above M6
    fec_phy        ir drop/VDD                0.31214 % (at most 1), 2.18 mV at output2042 (52.839, 90.99)

Before, in release 1.2 (run R8, supply pins on M9), the worst rail read 1.39% at the tile and at the ECO
level (runs/eco1_r8.rst; 1.27% VDD and 1.39% VSS at the tile in run R5), and top_supply_layer was not an
item then. Sign-off now feeds the tile at all 87 M7 pin shapes over their whole length, so its figure leaves out the chip's grid up to those straps. The flow's own grid
analysis of run R9 (2.12% at SS with the tool's default activity) is not sign-off's figure and is not
used.

Main figures, against runs/signoff.csv (release 1.2), all within the record's 2%:

=========================== ================== ================== ==================
figure                      fec_phy            fec_tile           fec_tile_eco1
=========================== ================== ================== ==================
setup at SS (ps)            +34.7 (+34.6)      +10.5 (+17.3)      +11.8 (+12.6)
hold at FF (ps)             +9.9 (+9.8)        +9.0 (+8.8)        +6.0 (+7.4)
cell area (um2)             3,068.9 (3,068.9)  8,847.7 (8,845.5)  8,866.2 (8,864.2)
wire length (um)            94,411 (94,413)    572,205 (571,258)  580,713 (579,457)
power on the workload (mW)  9.97 (9.97)        168.26 (168.25)    168.39 (168.38)
=========================== ================== ================== ==================

At the tile no pin is over its slew limit at any corner (worst g_column[4].u_delay_buffer/_0957_/B,
310.4 ps at SS against 320 ps), clock slew is 22.6 ps, DRC has 0 violations in the 144 windows of the die
that the deck ran, and LVS passed. At the ECO level, frozen passed 7 of 7
(ports, pins, pin order, outline, clock tree and placement).

The partition across machines
-----------------------------

Run R9's partition was not run R8's to the byte (wire length 94,410.6 um against 94,413.1 um). Release
1.2's flow (commit 2583843, which still gives M8 and M9 a resistance in flow/libraries.tcl) was run on
this machine in a build folder of its own with ``make route-fec_phy``. Every stage's DEF, written from
its database by OpenROAD's write_def, equals run R9's: at 3_pdn, 5_global_place, 10_detail_route and
12_route_check the two DEF files differ in no line but their dates. The databases differ only in the
resistance that the technology holds for M8 and M9 (0.336 and 0.356 against 0). The partition's layout
thus moved with the machine, not with flow/libraries.tcl.

Own scripts and views
---------------------

``make own-checks`` (build/own/summary.txt) passed 18 of 20 and failed 2, both at the ECO level::

    FAIL  fec_tile_eco1  clock_insertion  core_clk insertion 446.5 skew 104.3 ps (limits 595/100 ps)
    FAIL  fec_tile_eco1  flat_timing      worst setup 11.8 ps (func SS, TNS 0.0), worst hold -0.4 ps (func FF, TNS -0.5)
    PASS  fec_tile       clock_insertion  core_clk insertion 439.0 skew 97.1 ps
    PASS  fec_tile       flat_timing      worst setup 17.2 ps (func SS, TNS 0.0), worst hold 1.8 ps (func FF, TNS 0.0)

Their causes were not read. ``make views`` wrote all 33 files; the tile's LEF has M7 supply pins (44
shapes of VDD, 43 of VSS) and obstructions on M1 to M7 only.

Not as planned
--------------

- Two own scripts fail at the ECO level (above), so ``make signoff`` would end in failure at its
  own-checks step, and release 1.3 is not a clean pass of the project's own checks.

- The make was not one run from an empty build folder: it continued run R9's build, as described above.
- A watcher meant to stop the make when it reached the tile's sign-off run matched the make's own
  command line and stopped it at once, during the functional ECO's route, which then ran again from its
  start. The watcher was mended and stopped the make when its tile sign-off run began. The tile's and
  the ECO level's ``signoff run --release`` were then started by hand with the make's commands, the ECO
  level's views while the tile's run was going, and ``make own-checks`` and ``make views`` after them.
- No "before" run of the top_supply_layer item was made on release 1.2's tile, whose build is not on
  this machine.
