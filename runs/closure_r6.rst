R3e: the tile's slew and queue setup at their cause, before routing
===================================================================

Run R3e starts the tile again from global routing, on the tree and repair of R3b (their inputs did
not change), with the flow of commit 53da324. It is the fourth attempt at the slew misses and the
first at the queue's setup path at its cause. The partition is that of R3: its routing stages ran
again with the new scripts and wrote byte-identical databases (its route-check stamp and every view
stayed unchanged).

The causes, as read on R3c's routed database
--------------------------------------------

We read R3c's detailed route (before its ECO) with the extraction that its ECO had written, at SS, in
timing sessions of our own.

Slew. Only two nets were over the limit at SS before the ECO:

.. code-block:: text

   NET g_column[3].u_tx_path/net6863 driver place6863/Y BUFx10_ASAP7_75t_L loads 110 bbox 13.9x8.9 worst 341.1
   NET net7126 driver place7126/Y BUFx2_ASAP7_75t_L loads 2 bbox 99.2x1.4 worst 329.1

The first is a select net of the transmit path, 110 loads in a box of 14 by 9 um. Its wire capacitance
agrees with the estimate within 12%, but the router's wire through a hundred pins has far more
resistance than the estimate's Steiner tree, and its slew doubles. The routed tile had 48 nets of more
than 64 loads (up to 111), most of them such select nets. After R3c's ECO had routed some again, pins
of column 6's transmit path read up to 395 ps at FF in sign-off.

Queue setup. The worst path, pool_picked[0] to pool_head[5] (-15.5 ps), starts at an SDFHx1 whose QN
drives 12 loads with 245 ps of slew and 159.5 ps from clock to output. Repair never resized it: the
flow bars SDF* so that synthesis maps plain flops for the scan stage to swap, and that also barred
the larger scan flops from every repair. With the sixteen pool_picked registers at SDFHx4 on the same
wires, the path read -5.5 ps from another start (pool_position[56]), through the same 117 ps hold
buffer.

The ECO. R3c's ECO split pool_picked[13]'s net, judged the new net on wire-load models (EST-0027) and
claimed +20.5 ps, which the routed result read as -42.2 ps. On the same extracted route, a setup repair
with the scan flop sizes free and no buffering, cloning or buffer removal reached +20.5 ps with 79
resized cells (11 up, 68 threshold-voltage swaps) and no new net:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
       0* | ... |  -15.485 | ... |     42 | u_syndrome_queue/pool_head\[5\]$_SDFF_PN0_/D
    final | ... |   20.465 | ... |      0 | u_reg_block/response_data\[29\]$_SDFFCE_PP0P_/D
   [INFO RSZ-0051] Resized 79 instances: 11 up, 0 up match, 0 down, 68 VT

The changes (commit 53da324)
----------------------------

- Global routing at the tile: a fanout limit of 64 for electrical repair, and SDFH and SDFL x2 to x4
  free for repair (flow/repair_settings.tcl, set in flow/fec_tile/routing.tcl). The ECO applies both.
- The ECO's setup repair sizes only (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), so
  that it judges every path on the wires that the route keeps.
- The ECO mends hold to 8 ps instead of 15: on extracted wires only the 3 ps that flat timing saw
  beyond the partitions' views and the few picoseconds between this extraction and sign-off's remain.
- A swap between threshold-voltage flavours of one cell no longer clears its nets' wires in the ECO:
  the flavours' LEF views differ only in their implant layers (LVTN/SLVTN, LVTP/SLVTP).

Global routing
--------------

.. code-block:: text

   Clock sinks beyond 20.0 um of their leaf: 44 moved, 5 kept
   AFTER GLOBAL ROUTE        worst slack max -48.9   min -5.7
   [INFO RSZ-0034] Found 74 slew violations.
   [INFO RSZ-0035] Found 49 fanout violations.
   [INFO RSZ-0039] Resized 48 instances.
   [INFO RSZ-0038] Inserted 132 buffers in 115 nets.
   [INFO RSZ-0094] Found 1514 endpoints with setup violations.
   [INFO RSZ-0051] Resized 234 instances: 99 up, 0 up match, 0 down, 135 VT
   [INFO RSZ-0046] Found 420 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   AFTER REPAIR              worst slack max 6.0     min 12.2      (R3c: +13.8 / +14.9)
   Total overflow 0

The fanout buffers put a stage on many paths of the transmit columns (1,514 endpoints under the margin,
against 215 in R3c), and repair took them back to +6.0 ps, with the worst at
g_column[0].u_tx_path/link_tx_ready. Hold repair found 420 endpoints under its 15 ps margin (worst
-7.8 ps, an SRAM's write data) and its own table ended at +15.0 ps with 2 buffers. After the last
electrical repair and its incremental route the worst hold is +12.2 ps.

Detailed routing and the ECO
----------------------------

Detailed routing (8 threads, 69 minutes) ended at 0 markers. On its extracted wires, before any edit:

.. code-block:: text

   BEFORE ECO
   worst slack max -9.4
   worst slack min 6.5
   tns max -20.2
   g_phy[2].u_phy/cfg_rx_enable          150.00  153.96   -3.96 (VIOLATED)
   place7125/A                           320.00  322.92   -2.92 (VIOLATED)
   ECO: worst setup -9.4 ps, worst hold 6.5 ps, 2 slew and 0 capacitance misses

R3c had 60 slew misses here (worst 349.5 ps) and setup at -15.5 ps. The select nets are no longer
among the misses.

.. code-block:: text

   [INFO RSZ-0034] Found 29 slew violations.             (against the 15% margin)
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 19 buffers in 19 nets.
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
   [INFO RSZ-0094] Found 51 endpoints with setup violations.
   [INFO RSZ-0051] Resized 65 instances: 10 up, 0 up match, 0 down, 55 VT
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 24 cells added, 0 removed, 305 nets touched, 281 wires cleared

Setup repair's own figure was +20.1 ps. The ECO cleared 281 wires (R3c: 1,729). Its router stopped
once on DRT-1231, at g_column[2].u_delay_buffer/written[90]/SE, a pin of no touched net, after two
passes (3,802 and 868 markers); the retry cleared that cell's nets and went on.

We stopped that ECO during its third attempt: each retry had left more markers than the pass before
it (3,802 and 868, then 4,688 and 1,742, then DRT-1231 again at u_reg_block/counter[1][400]/SE), as
R3c's had ended at 972 markers after 60 passes. The ECO gained a third way to route (commit 8632558,
``eco_route guides``): the touched nets are routed globally into the old global routes as before, then
every wire goes and the detailed router builds the whole layout again on those routes, with the fill
in place first. The repair is unchanged and gave the same cells:

.. code-block:: text

   ECO: 24 cells added, 0 removed, 305 nets touched, 69147 wires cleared (guides route)
   [INFO DRT-0199]   Number of violations = 23543.     (first pass; the routing stage's: 23353)
   [INFO DRT-0199]   Number of violations = 0.         (75 minutes)
   AFTER ECO
   worst slack max 14.4
   worst slack min 7.8
   tns max 0.0
   g_phy[2].u_phy/cfg_rx_enable          150.00  186.88  -36.88 (VIOLATED)
   place7197/A                           320.00  356.12  -36.12 (VIOLATED)
   g_column[3].u_delay_buffer/_0994_/A2  320.00  331.43  -11.43 (VIOLATED)

Setup is +14.4 ps and hold +7.8 ps on the flow's extraction of the new route, and three pins remain
over their slew limit at SS (R3c after its ECO: -42.2 ps and 60 pins).

The three misses lie on two nets that the ECO's electrical repair made, each a BUFx2 that repair put
in the middle of a long wire (timing session of our own on the ECO's database and extraction, SS):

.. code-block:: text

   NET net19554 driver wire19574/Y BUFx2_ASAP7_75t_L loads 1 bbox 100.5x2.3 worst 186.9   (g_phy[2].u_phy/cfg_rx_enable)
   NET net19559 driver wire19579/Y BUFx2_ASAP7_75t_L loads 3 bbox 107.6x1.1 worst 356.1   (place7197/A, g_column[3].u_delay_buffer/_0994_/A2)
   Wire capacitance 19.8 fF on net19554, 100 um from (260, 100) to the partition's pin at (159, 98)

The ECO reads the extraction without an estimate behind it, so repair judged each net that it made on
wire-load models, with no wire (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``), and a BUFx2 looked strong enough for 100 um. Before the ECO the partition's pin read
154.0 ps, on the whole wire from its first driver.

Sign-off
--------

Route check, final views and GDS followed, and ``signoff run signoff/fec_tile.toml --record -j 12``
(flow of commit 8632558, partition of R3):

.. code-block:: text

   FAIL  electrical   9 of 15 items passed
         fail slew/func/SS: 3 pins over; worst g_phy[2].u_phy/cfg_rx_enable 0.1869 ns (at most 0.15), place7197/A 0.3561 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst g_phy[2].u_phy/cfg_rx_enable 0.1514 ns (at most 0.15)
         (the same in shift mode; FF passes)
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row fec_tile:slack:setup/func/SS: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 71.502 ps (at most 60), u_syndrome_queue/pool_phy[98]$_DFFE_PP_/CLK; 10 of 8986 pins over
   PASS  drc, lvs, routing, ir, power, gatesim (24 of 24), equiv, crossings, sdc, mutants, ...
   figures: setup_slack_ns=0.014733 hold_slack_ns=0.007798 cell_area_um2=9043.1 power_mw=168.43
   SIGNOFF FAIL fec_tile (not signed off): 26 passed; failed: slack, electrical; open: clocks

Setup passes at SS (+14.7 ps) and hold at FF (+7.8 ps). The two failures besides slew are pending
rows that nothing fails under any more (setup, and slew at FF), which this record removes. What stays
open:

.. list-table::
   :header-rows: 1

   * - item
     - R3b (best before)
     - R3c
     - R3e
   * - setup at SS
     - +10.0 ps
     - -42.2 ps
     - +14.7 ps
   * - hold at FF
     - +13.8 ps
     - +13.9 ps (flow)
     - +7.8 ps
   * - slew over the limit, SS / TT / FF
     - 49 / 24 / 35 pins
     - 51 / 56 / 58 pins
     - 3 / 1 / 0 pins
   * - worst slew at SS
     - 426.7 ps
     - 357.4 ps
     - 356.1 ps (186.9 ps at a 150 ps partition pin)
   * - clock slew at TT
     - 80.9 ps, 4 pins
     - 67.3 ps, 10 pins
     - 71.5 ps, 10 pins

runs/signoff.csv holds R3e's figures now. The routed layout after the ECO is
runs/images/fec_tile_eco_r3e.png.

What the misses point to, not run
---------------------------------

- Slew: the three pins sit on nets that the ECO made, so the ECO's repair must see a wire on every net
  it makes, or make none. A placement estimate taken before the extraction is read does not serve:
  on R3e's detailed route, with ``estimate_parasitics -placement`` ahead of ``read_spef``, repair_design
  stopped at once with ``[ERROR EST-0104] inconsistent parasitics state`` (a session of our own). What
  remains is an electrical repair that only sizes the driver of each net over the limit, on the
  extracted wires, as the setup repair does now. Before R3e's ECO only two pins were over the limit
  (154.0 ps at the partition pin, 322.9 ps at place7125/A). Sizing each driver on the extracted wires
  of R3e's detailed route (a session of our own, SS):

  .. code-block:: text

     PIN g_phy[2].u_phy/cfg_rx_enable slew 154.0 net net7241 driver place7241 BUFx24 loads 1 span 113.0
       BUFx4 215.9   BUFx6f 185.1   BUFx8 175.4   BUFx12f 161.6   BUFx16f 157.1
     PIN place7125/A slew 322.9 net net7126 driver place7126 BUFx2 loads 2 span 100.5
       BUFx4 213.1   BUFx6f 180.4   BUFx8 169.0   BUFx12f 154.8   BUFx16f 149.6

  Sizing closes the second. The first is a single wire of 113 um from a BUFx24 to the partition's
  pin, whose limit is 150 ps: only a repeater on that wire closes it, and global routing's repair,
  which saw it under its margin, must place one there (a wire-length limit in that repair, or a larger
  margin at the partitions' pins).
- Clock slew: the ten registers hang on one leaf net of the queue, and read about 50 ps in R3b. No
  register was moved onto that leaf. On sign-off's TT extraction (a session of our own):

  .. code-block:: text

     NET clknet_leaf_52_core_clk   driver clkbuf_leaf_52_core_clk BUFx8 at (198.4, 130.7), slew 35.6 ps
     wire capacitance 20.4 fF, pin capacitance 4.8 to 6.2 fF, 11 loads
     5 registers at x 182.0 to 187.3, y 126.6 to 127.4     63.3 to 63.8 ps
     5 registers at x 208.9 to 211.2, y 126.1 to 126.9     71.2 to 71.5 ps

  The buffer stands between two groups 11 to 16 um away on either side, under the 20 um reach at which
  global routing moves a register. A leaf for each group, or a shorter reach, is what this points to.
  Global routing's sink moves alone, run on the tree's repaired database with a reach of 14 um (a
  session of our own that stops before routing), moved 96 registers and kept 23, among them all ten of
  this leaf, each to a leaf 4.0 to 6.9 um away (12 um: 126 moved, 38 kept). Routing and sign-off with
  that reach were not run.

Not run: our own scripts, make views and the netlist burst run on R3e, and a make signoff from a
clean checkout.

A global route for the next run
-------------------------------

One run of the global-routing stage alone (a copy of flow/global_route.tcl with its outputs in a
scratch folder, so the flow and the build are unchanged) tried both next steps at once on the same
repaired tree: a reach of 14 um for the clock sinks, and a wire-length limit of 80 um in the first
electrical repair, for the 113 um wire to partition 2's pin.

.. code-block:: text

   Clock sinks beyond 14.0 um of their leaf: 96 moved, 23 kept
   AFTER GLOBAL ROUTE        worst slack max -61.3   min -8.0      (R3e: -48.9 / -5.7)
   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0037] Found 861 long wires.
   [INFO RSZ-0038] Inserted 1146 buffers in 953 nets.
   [INFO RSZ-0032] Inserted 88 hold buffers.
   AFTER REPAIR              worst slack max 16.3    min 9.6       (R3e: +6.0 / +12.2)
   Total overflow 0 in the first global route

Timing at global routing is better than R3e's, but the limit buffered 953 nets to reach the one that
needs it, and the tool warns that a limit under 151 um adds wire delay. A limit for the partitions'
input pins alone (their 150 ps slew limit, against 320 ps elsewhere) would be the narrower fix.
Detailed routing and sign-off were not run on it.
