Run R12: release 1.5, one make signoff from an empty build folder
=================================================================

Run R12 built release 1.5 with one ``make -j2 signoff`` in a new checkout whose build folder was empty.
It started at 21:06 at commit 8cfcd67. At 21:20, while the partition's stages ran, the checkout was
moved to commit 6c1f77f, which changes only flow/eco1_repair.tcl and signoff/fec_tile_eco1.toml. No
stage that had run or was running reads those files, and the make had parsed its makefiles at the start,
so every stage and every sign-off run had the inputs of 6c1f77f. The make ended at 02:21 (5 hours 15 minutes after its
start) with::

    views: 33 files in build/views
    signoff: fec_phy 0, fec_tile 0, fec_tile_eco1 0, own checks 0, views 0

Release 1.5 is release 1.4 with one change in the functional ECO's repair: the clock trunk drivers that
take the SLVT flavour are a fixed list instead of a rule applied to each build's own route.

Why: the frozen clock tree and a route that does not repeat
-----------------------------------------------------------

In run R11 the make's own sign-off run at the ECO level failed one item, the frozen clock tree, on the
11 clock buffers that the repair had swapped, and the configuration then named those 11. The repair
picked them by a rule, applied to the ECO route of the build at hand: each trunk whose extracted
capacitance rose by more than 10% over the start layout's. The ECO's detailed route does not repeat to
the byte. Run R11's 11_eco_route.odb (sha256 5fb55684...) differs from run R10's (8d195d81...), made
from the same start database (80c31593...) and the same plan (d53f59fa...), and the two routers' logs
first part at track assignment (DRT-0186: 37,562 and 37,560 vertical wires). On run R10's route the
rule picked 10 trunks, on run R11's 11; the eleventh, clknet_6_45__leaf_core_clk, rose by 11.6%. A
rebuild could therefore swap another set and fail the frozen item again.

Commit 6c1f77f makes the list fixed: the 11 buffers of run R11, which the frozen table already names.
Each build still measures every trunk, names a listed trunk that rose by 10% or less and an unlisted
one that rose by more, and stops if a listed name drives no trunk. Our own skew and flat hold scripts
judge the result. Before the run, the stage was run on R11's build with this list:

- it wrote the same 11_eco.odb as run R11 (sha256 224b9716...) and the same eco1_clock_swaps.txt;
- with one listed name replaced by one that drives no trunk (clkbuf_9_999_0_core_clk for
  clkbuf_6_47__f_core_clk), it named clknet_6_47__leaf_core_clk as over the rise and not listed (19.25%)
  and stopped with "ECO: the fixed list names clkbuf_9_999_0_core_clk, which drive no clock trunk".

Stages
------

- Partition: every stage, its sign-off run and its views. Its routed database equals runs R10's and
  R11's byte for byte (12_route_check.odb sha256 77ea8642...).
- Tile: every stage. Its detailed route, timing ECO and route check equal runs R10's and R11's byte for
  byte (10_detail_route.odb sha256 85f4d4ea..., 11_eco.odb fa42db42..., 12_route_check.odb
  80c31593...).
- Functional ECO: the patch as in runs R6 to R11 (314 cells added, 161 removed, 29 pins rewired, 21
  repair buffers, 743 nets touched, 519 wires cleared). Its route differs from run R11's again
  (11_eco_route.odb sha256 bc2aa1f2...): it went from 3,221 markers to 340, 263, 15 and 0 in five
  passes (R11: 3,150, 318, 240, 12, 0), and the route check found 0 in both of its checks (782 and 359
  markers). The repair::

    AFTER ECO ROUTE
    worst slack max -75.7
    worst slack min 6.3
    tns max -115.5
    ECO: trunk clknet_5_21_0_core_clk  clkbuf_5_21_0_core_clk  10.07% more capacitance (0.0055257 to 0.00608228), over the rise, but its driver is not in the fixed list and keeps its cell
    ECO: 11 listed clock trunk drivers swapped to SLVT, 0 of them on trunks that rose by 10% or less in this route; 1 unlisted trunks rose by more (build/fec_tile/reports/eco1_clock_swaps.txt)
    AFTER CLOCK SWAPS
    worst slack max -76.3
    worst slack min 8.4
    ECO: final repair swapped the threshold voltage of 12 cells and undid 0 swaps (build/fec_tile/reports/eco1_swaps.txt)
    AFTER FINAL REPAIR
    worst slack max 11.5
    worst slack min 8.4
    ECO: worst setup 11.5 ps, worst hold 8.4 ps, 0 slew and 0 capacitance misses

  The listed trunks rose by 11.4% to 61.4% in this route. The rule of run R11 would have picked a
  twelfth trunk, clknet_5_21_0_core_clk at 10.07%, and the frozen item would then have failed on it as
  in run R11. It keeps its cell; its sinks are judged by the skew and flat hold scripts below. The
  route cost more setup than run R11's (-75.7 ps against -56.0 ps after the route), and the repair's 12
  threshold-voltage swaps (11 in R11) brought it to +11.5 ps.

Sign-off
--------

The make ran the partition's ``signoff run --release`` beside the tile's layout, and the tile's and the
ECO level's side by side once the ECO's GDS was written::

    SIGNOFF PASS fec_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 323 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 161 changes
    SIGNOFF PASS fec_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The frozen item's "listed" check found 0 except names that match no change, so the 11 listed buffers
were each swapped, and no other clock cell changed. The grid's items, from each run's report.json::

    fec_tile       routing top_supply_layer   0 nets above M7
    fec_tile       ir drop/VDD                0.69057 % (at most 2), 4.83 mV at clkbuf_6_15__f_core_clk (152.928, 125.55)
    fec_tile       ir drop/VSS                0.92643 % (at most 2), 6.49 mV at g_phy7_u_phy_clock_3 (368.766, 100.44)
    fec_tile_eco1  routing top_supply_layer   0 nets above M7
    fec_tile_eco1  ir drop/VDD                0.69029 % (at most 2), 4.83 mV at clkbuf_6_15__f_core_clk (152.928, 125.55)
    fec_tile_eco1  ir drop/VSS                0.92329 % (at most 2), 6.46 mV at g_phy7_u_phy_clock_3 (368.766, 100.44)
    fec_phy        routing top_supply_layer   0 nets above M6
    fec_phy        ir drop/VDD                0.31214 % (at most 1), 2.18 mV at output2042 (52.839, 90.99)

Main figures against runs/signoff.csv (in parentheses), all within the record's bars, and run R11's:

=========================== ================== ================== ================== ==================
figure                      fec_phy            fec_tile           ECO level R12      ECO level R11
=========================== ================== ================== ================== ==================
setup at SS (ps)            +34.7 (+34.6)      +10.5 (+17.3)      +11.5 (+12.6)      +12.2
hold at FF (ps)             +9.9 (+9.8)        +9.0 (+8.8)        +8.4 (+7.4)        +8.4
cell area (um2)             3,068.9 (3,068.9)  8,847.7 (8,845.5)  8,866.2 (8,864.2)  8,866.2
wire length (um)            94,411 (94,413)    572,205 (571,258)  580,723 (579,457)  580,697
power on the workload (mW)  9.97 (9.97)        168.26 (168.25)    168.41 (168.38)    168.41
=========================== ================== ================== ================== ==================

The partition's and the tile's sign-off figures equal run R11's. At both tile levels no pin is over its
slew limit at any corner (worst g_column[4].u_delay_buffer/_0957_/B, 310.4 ps at SS against 320 ps),
clock slew is 22.6 ps at TT, the deck's DRC has 0 violations in the windows that it ran, and LVS
passed.

Own scripts and views
---------------------

``make own-checks`` (build/own/summary.txt)::

    PASS  fec_tile_eco1  flat_timing      worst setup 11.5 ps (func SS, TNS 0.0), worst hold 1.6 ps (func FF, TNS 0.0)
    PASS  fec_tile_eco1  clock_insertion  core_clk insertion 431.7 skew 89.5 ps, rx_clk* insertion 129.5 skew 11.7 ps, tx_clk* insertion 126.6 skew 40.7 ps

All 20 lines of the summary pass (5 at fec_phy, 8 at fec_tile, 7 at the ECO level); the partition's and the tile's lines equal run R11's. The ECO level's scripts read the netlist and parasitics of the make's sign-off run.

At the ECO level against run R11:

================================ ==================== ====================
own script, ECO level            run R11              run R12
================================ ==================== ====================
core_clk skew (limit 100 ps)     89.6 ps              89.5 ps
core_clk insertion (595 ps)      431.8 ps             431.7 ps
flat setup at SS                 +12.2 ps             +11.5 ps
flat hold at FF                  +1.6 ps              +1.6 ps
SLVT share                       0.5%                 0.5%
================================ ==================== ====================

The latest core_clk sinks are the syndrome queue's (u_syndrome_queue/landing_age[48], 431.7 ps), and the
earliest partition 6's tx_fifo flops (342.2 ps), as in run R11. Sink by sink (sinks_SS.tsv of both
runs, 36,283 clock pins), the arrivals at SS differ from run R11's by -1.5 ps (column 5's SRAM 2) to
+0.6 ps (register block counters), so the unlisted trunk clknet_5_21_0_core_clk, 10.07% over its start
capacitance, moved no sink by more than 1.5 ps against run R11's layout. The scan
shift's log and the mgmt_clk, rx_clk and tx_clk insertion lines equal run R11's, and the pin table that
scripts/pin_table.py writes from this run's DEF equals the one in the integration notes.
``make views`` wrote all 33 files. The test command's CI run (.ci/run on a clean clone of 6c1f77f with an
empty HOME) passed in 26 minutes beside this run's partition stages.

The ECO's added cells, highlighted, and the whole ECO'd tile, drawn by flow/eco1_image.tcl on the ECO
level's routed database (the script alone, with the settings of ``make eco1-image``):

.. image:: images/fec_tile_eco1_added_r12.png

.. image:: images/fec_tile_eco1_routed_r12.png

Not as planned
--------------

- The checkout was moved from 8cfcd67 to 6c1f77f during the run, as described above.
- The fixed list was chosen on run R11's route. In this route a twelfth trunk rose by just over 10% and
  kept its cell; only our own skew and flat hold scripts judge its sinks, and sign-off sees the
  partitions through their views.
- Flat hold is +1.6 ps at the ECO level, a small margin on a path that the ECO does not touch
  (link_tx_data[24] to g_column[0].u_tx_path/skid_data[24]).
- The ECO's route cost 19.7 ps more setup than run R11's before the repair's swaps.
