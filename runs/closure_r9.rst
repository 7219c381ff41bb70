R5: chain ends in the strip, and an incremental ECO route that starts clean
===========================================================================

Run R5 rebuilds both levels from an empty build folder with ``make -j2 signoff``, started at commit
5f7f91a, restarted at 16d2098 and c57a420 and finished at 5109263 (section Release build below). It answers the
three causes behind the tile's open slew pin of R3f and R4 (wire12456/A, 335.6 ps at SS against
320 ps): where the top's scan chains end, why the router could not route an ECO into the routed tile,
and how far the routing stages move slack and slew from one stage to the next.

Why an incremental route did not start clean
--------------------------------------------

On R3f's routed tile, read back from disk with nothing changed, the router's incremental run counted
574 metal-spacing markers after its first pass (205 on M1, 361 on M2, 8 on M5), and a later pass
stopped on DRT-1231 at a pin that nothing had touched (runs/closure_r8.rst). Its marker report had not
been read. The same run on the partition is about a third of the size, so it was made there first, on the
partition routed from commit e5c8b88 (the flow of R4) for this purpose (10_detail_route.odb,
-droute_end_iter 1, 2 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22.
   Viol/Layer          M1     M2
   Metal Spacing        8     14

Every one of the 22 markers lies between a clock net and a supply rail, at the via where the net
meets a cell pin beside the rail:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_0_tx_clk net:VSS
           bbox = (33.4980, 13.4730) - (33.5340, 13.4910) on Layer M1
   violation type: Metal Spacing
           srcs: net:clknet_0_core_clk net:VDD
           bbox = (27.0580, 48.2940) - (27.0950, 48.3210) on Layer M2

The six nets named are exactly the nets with a non-default rule (core_clk, rx_clk, tx_clk and their
clknet_0 roots, CTS_NDR_0 to CTS_NDR_2, which the tree builder gives double spacing). The routing stage
ended at 0 markers on the same wires, so the router's check of a net that is already routed applies
the rule's spacing to the rails, and its first route does not. With the six rules taken off the nets
in the OpenROAD session before the run, and nothing else changed, the first pass counted 0 markers and the
router stopped there. The layout itself is unchanged by this: the sign-off deck passes it, and the
rule stays on the nets in the database.

The tile gives the trunk nets of its own tree the same kind of rule (double width and spacing), which
accounts for the much larger count there. The ECO now takes every net's rule off for its detailed route
and puts it back before it writes the database, at both levels, and routes only the touched nets into
the old wiring. A full route on the kept guides, the tile's earlier plan, runs only if the incremental
route stops or leaves a marker after eight passes.

The partition's ECO of R5 with this plan (19 hold buffers, 147 nets touched, 109 wires cleared):

.. code-block:: text

   pass                     0      1      2      3
   markers, rules kept      354    48     38     0     (the same ECO with the earlier script)
   markers, rules off       332    26     16     0

The markers of the first pass now come from the new wires alone.

Scan chain ends
---------------

In R3f and R4 the top's 20 chains took their scan_in and scan_out pins at the centre of the south
edge, below the partitions, while their flops stand in the strip above them. Each chain end therefore
reached the pins through a channel between two partitions: the open pin's net ran 97 um of M3 down
the channel between partitions 4 and 5, from (313.6, 99.4) to (281.8, 2.4), and a scan output was the
worst setup endpoint of the wire-length probe (runs/closure_r8.rst). The pins of these chains have no
reason to stand on the south edge. Only scan_en, which also feeds the partitions' own scan_en pins on
their south edges, stays at the south centre.

From R5 the top's core_clk flops are ordered along a snake through columns of the strip and cut into
19 equal chains from west to east, and each chain's pins stand on the north edge on M7, over the k-th
nineteenth of the core's width. Chain 83 (mgmt_clk, in the register block) has its pins at the east
end of the north edge. The floorplan check now expects these 40 pins on the north edge, and the pin
table in doc/integration.rst is written again from R5's DEF.

On R5's routed tile (12_route_check.odb, a script of our own over each pin's nets through its port
buffer):

.. code-block:: text

   40 scan pins of chains 64 to 83: 2 nets each (pin to port buffer, port buffer to flop)
   wire per pin                       mean 44.0 um, longest 85.4 um (scan_out[69])
   longest single net                 81.7 um (scan_out[69]), then 66.3 um (scan_out[66])

The 19 core_clk chains hold 469 or 470 flops and the mgmt_clk chain 67, as before.

Global route to detailed route
------------------------------

The global-route stage and the ECO now write the setup and hold slack of every endpoint within 150 ps
of failing, and scripts/stage_shift.py compares two such reports by class of endpoint. On R5's tile
(global routing's estimate after repair against the extraction of the detailed route, endpoints within
60 ps):

.. code-block:: text

   SETUP  class                       count  worst before  worst after  median loss  95% loss  max loss
          core_clk flop D              1562           5.6         -1.5         -1.6      19.3      52.0
          core_clk partition input        3          46.0         57.1        -11.1      -6.5      -6.5
   HOLD   core_clk flop D              6545          15.1          7.7          1.1       2.9      19.5
          core_clk flop SI             8617          14.9          9.7          0.6       2.5      15.5
          core_clk partition input       24          16.0         12.9          5.3       9.9      10.1
          core_clk port link_*          663          37.3         35.0          3.0       6.0      19.4
          core_clk register file       1281          15.1         11.3         -8.4       3.8      10.0

The margins that follow from it are derived in doc/plan.rst (section Repair margins). They are those
that R5 ran with: setup 20 ps, hold 15 ps, slew 15%. Global routing's repair ended at +5.6 ps, short of
its setup margin, at g_column[6].u_tx_path/txb_data[48]. Against R4 (+16.2 to -27.6 ps), setup now
moves 7 ps from global to detailed routing.

Detailed route and ECO
----------------------

The tile's detailed route (12 threads) reached 0 markers in 45 minutes, at a peak of 24.7 GB. On its
extraction:

.. code-block:: text

   BEFORE ECO             worst slack max -1.5   min 7.7   tns max -1.5
   place7160/A                                      320.00  329.31   -9.31 (VIOLATED)
   g_column[6].u_delay_buffer/u_sram2/hold17369/Y   320.00  328.38   -8.38 (VIOLATED)
   ECO electrical repair: 77 nets over their slew limit          (245 ps, eco_slew_limit)
   ECO electrical repair: 58 drivers resized, 1 partition pins buffered, 18 nets left
   [INFO RSZ-0051] Resized 69 instances: 7 up, 0 up match, 0 down, 62 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 3 cells added, 0 removed, 297 nets touched, 294 wires cleared

The 18 nets left are over 245 ps but under 320 ps (at most 1.19 of 245 ps), and the incremental route
keeps their wires. The one pin buffered is an SRAM's write-data pin, which the repair takes for a
partition pin because both are blocks. The incremental route, with the non-default rules off:

.. code-block:: text

   pass       0      1      2      3      4      5
   markers    3228   162    75     1      1      0

It took about a quarter of an hour, where R4's route of every wire took 70 minutes, and the full route
did not run. On the extraction of the new wires:

.. code-block:: text

   AFTER ECO              worst slack max 19.2   min 8.8   tns max 0.0

with no slew or capacitance miss. From the detailed route to the ECO, on the same extraction rules, 95%
of the setup endpoints lost at most 0.8 ps and 95% of the hold endpoints at most 2.3 ps. The route
check found 749 and 333 markers on its two grids, none on both, so no net was routed again.

Sign-off of the first build
---------------------------

``make -j2 signoff`` ran from an empty build folder from 09:37 UTC. It was restarted at 10:27 and 10:29,
at commits 16d2098 (the ECO's plan) and c57a420 (the tile on 12 threads), once the partition had been
routed; its ECO and every stage of the tile then ran at c57a420's flow. It ended at 13:13.
fec_phy gave SIGNOFF PASS (27 passed). fec_tile gave SIGNOFF FAIL with 27 passed, on two items that
the design does not fail:

.. code-block:: text

   FAIL  electrical   13 of 17 items passed
           fail pending/slew/func/SS: nothing fails under the pending row fec_tile:electrical:slew/func/SS: remove the row
           (and the same for func/TT, shift/SS and shift/TT)
   FAIL  record       14 of 16 items passed
           fail cell_area_um2: 8845.5, recorded as 9043.9 (within 181)
           fail wire_length_um: 5.7126e+05, recorded as 5.8803e+05 (within 1.18e+04)

Every slew and capacitance item passed at every corner and mode (worst g_phy[6].u_phy/txb_data[24],
145.8 ps against the partition pin's 150 ps), so the four rows of signoff/pending went, and a run with
``--record`` wrote the new figures. Setup was +17.3 ps at SS, hold +8.8 ps at FF, clock slew 23.2 ps
at TT, static IR drop 1.27% (VDD) and 1.39% (VSS), power 168.3 mW.

The own scripts then passed but one:

.. code-block:: text

   FAIL flat_timing: worst setup 22.8 ps (func SS, TNS 0.0), worst hold -1.8 ps (func FF, TNS -1.8)

   Startpoint: scan_in[22] (input port clocked by core_clk)
   Endpoint: g_phy[2].u_phy/u_rx_align/coarse[73]$_DFFE_PP_
    202.7  202.7   clock network delay (propagated)
     11.9  215.3 v input10366/Y (BUFx2_ASAP7_75t_R)
     18.9  234.3 v g_phy[2].u_phy/input1601/Y (BUFx2_ASAP7_75t_R)
     19.4  253.7 v g_phy[2].u_phy/u_rx_align/coarse[73]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    246.9  246.9   clock network delay (propagated)
             -1.8   slack (VIOLATED)

The ECO, which times the partitions through their fast view, read +13.4 ps at the same pin
(g_phy[2].u_phy/scan_in[6]), 15.2 ps more than flat timing; g_phy[0] and g_phy[7] read +13.8 and
+14.4 ps there. In R4 flat hold was +4.2 ps. The view's hold arc is the partition's own, and the
difference lies in the partition's clock arrival at its first flop against the tile's mean arrival,
which the view does not carry exactly. Commit 5109263 lowers the minimum input delay of the
partitions' 64 scan_in ports by 15 ps during the tile ECO's hold repair (and restores it after), so
that these paths are repaired to 23 ps in the views. The tile was then built again from its ECO.

Release build
-------------

At commit 5109263, ``make -j2 signoff`` in the same build folder found every stage up to date except
the two ECOs, whose scripts had changed. The partition's ECO wrote the same database again, so its
route check and views stayed as they were. The tile's ECO repaired hold at five endpoints (two before),
with the three paths into the partitions' scan inputs among them:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 6 cells added, 0 removed, 303 nets touched, 297 wires cleared
   markers after each pass    3152  129  55  1  1  0
   AFTER ECO              worst slack max 19.5   min 8.8   tns max 0.0

Sign-off:

.. code-block:: text

   SIGNOFF PASS fec_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` gave the same at both levels (fec_phy on the same partition, from commit
8976e65's configuration, which 5109263 does not change; fec_tile at 5109263).

======================================== ================== ================== =================
figure (fec_tile)                        R4                 R5, first build    R5, release
======================================== ================== ================== =================
setup at SS, sign-off                    +15.1 ps           +17.3 ps           +17.5 ps
hold at FF, sign-off                     +7.8 ps            +8.8 ps            +8.8 ps
pins over the slew limit                 1 (335.6 ps)       0                  0
worst slew (partition pin, 150 ps)       not read           145.8 ps           145.8 ps
clock slew at TT                         32.7 ps            23.2 ps            23.2 ps
static IR, VDD / VSS                     1.27% / 1.34%      1.27% / 1.39%      1.27% / 1.39%
power on the workload (TT)               168.4 mW           168.3 mW           168.3 mW
cell area                                9,043.9 um2        8,845.5 um2        8,845.8 um2
flat setup / hold (own)                  +18.1 / +4.2 ps    +22.8 / -1.8 ps    +24.2 / +3.6 ps
core_clk insertion / skew (own)          426.5 / 82.2 ps    433.8 / 86.9 ps    434.6 / 87.4 ps
hold-buffer area (own)                   4.29%              2.28%              2.29%
ECO: nets routed again                   69,223 (all)       297                297
======================================== ================== ================== =================

The own scripts ran twice on the release build. Started separately once the GDS was written, they read
the flow's netlists and parasitics (sign-off's were older than the routed database), and all 13
passed. In ``make signoff`` they read sign-off's netlists and parasitics: 11 passed, with the same
figures (flat +24.2 ps setup and +3.6 ps hold), and the tile's scan_shift and bursts were still running
when these records were written. ``make views``, also started separately, built all 22 files.

The layout picture of the release build is runs/images/fec_tile_routed_r5.png.

Not done
--------

- The routed tile still misses setup by 1.5 ps at one endpoint before the ECO, because global
  routing's repair stopped at +5.6 ps, short of its margin. Why repair_timing stopped short was not read.
- The view optimism at the partitions' scan inputs is covered by a margin in the tile's ECO, not
  mended in the views.
- The ECO's electrical repair treats an SRAM's pins as a partition's and buffers one of them.
