R2: first full pass of both levels
==================================

Both levels were taken from their placed databases through the clock trees, timing repair, global and
detailed routing, the ECO and route-check stages, extraction and GDS with the flow of commit a433f85
(thread count 4 for fec_phy, 8 for fec_tile), and judged by a whole ``signoff run`` in both modes at
the slow, typical and fast corners, and by our own scripts (``make own-checks``). The RTL is the one of
commit 16a4ef8, unchanged since.

fec_phy
-------

The partition was rebuilt from its clock-tree stage after the change to flow/cts.tcl (below). Every
stage up to detailed routing wrote a database identical byte for byte to the one before, and its
timing views (LEF and the three Liberty files) came out identical too, so the tile kept its own
stages through detailed routing. The ECO stage found nothing to repair and kept the routed database.

``signoff run signoff/fec_phy.toml --record``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 18 pin shapes on M6; VSS over its 18 pin shapes on M6
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS fec_phy: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==================================== ============================================
figure (sign-off)                    value
==================================== ============================================
setup slack, func, SS / TT / FF      +53.7 / +142.2 / +135.9 ps
hold slack, func, SS / TT / FF       +29.7 / +16.1 / +8.7 ps
setup slack, shift, SS               +4,266 ps
core_clk / rx_clk / tx_clk arrival   167.9 / 108.9 / 108.3 ps (SS, mean at the registers)
clock skew, clock slew               19.0 ps, 16.8 ps
port skew core_clk                   11.2 ps (limit 47.1 ps)
die, core                            53.568 x 94.23 um, 52.704 x 93.15 um
placed cells, cell area              20,723, 3,066 um2
wire length                          94,037 um (none above M6)
router violations, DRC               0, 0
power on the workload (TT)           10.03 mW (clock 4.10 mW)
IR drop (static)                     0.31% (2.2 mV, VSS)
lines / branches covered             100% / 100%
==================================== ============================================

Own scripts (``make own-fec_phy``):

.. code-block:: text

   PASS clock_insertion: core_clk insertion 192.7 skew 20.5 ps, rx_clk insertion 126.2 skew 11.7 ps, tx_clk insertion 119.0 skew 4.9 ps
   PASS floor_metrics: starting utilization 60.0% (limit starting utilization 58% within 2 points)
   PASS hold_buffers: 0.97% (295 buffers, 30.1 of 3096.5 um2; 295 inserted by the flow's logs)
   PASS scan_shift: 8 of 8 chains shift through (3406 flops, longest 470)
   PASS vt_share: SLVT 0.0% (0 of 20723 cells)

fec_tile
--------

The tile was rebuilt from its clock-tree stage (the partitions' views were unchanged, so synthesis and
placement stood). Four problems came up on the way, each with the tool's own lines:

1. Sign-off's yosys could not read the routed tile's netlist:

   .. code-block:: text

      ERROR: Cannot add cell `\core_clk_delay_0' because a signal with the same name was already created

   flow/cts.tcl named each delay buffer at the core_clk root and each partition feed buffer after the
   net it drives. The flow's own SPEF reader lost the same nets (``STA-1652 pin
   g_phy2_u_phy_clock_0:54 not found``), so the flow's first routed report (-41.8 ps) could not be
   trusted either. The nets now take a ``_net`` suffix.

2. The routed tile missed setup and slew on extracted wires that global routing's estimate had met
   (+20 ps setup and +5 ps hold after repair at global route):

   .. code-block:: text

      BEFORE ECO
      worst slack max -41.8
      worst slack min -0.6
      tns max -145.5
      u_syndrome_queue/place7216/A          320.00  400.05  -80.05 (VIOLATED)
      ECO: worst setup -41.8 ps, worst hold -0.6 ps, 86 slew and 0 capacitance misses

   The worst path runs from u_syndrome_queue/pool_space (fanout 15, 213 ps slew) through an AND3x1
   that drives 18.9 fF with a 300 ps slew: wires in the queue at the centre of the strip came out
   longer than estimated. A new stage, 11_eco, repairs on the extracted parasitics and routes again.

3. The ECO's first form extracted in its own session, which drops the router's patches: the partition's
   route check then found 66,068 markers. Extraction now runs in a session of its own; a level with
   nothing to repair keeps its database byte for byte. Loaded directly into a two-corner session, the
   extraction also reached the slow corner only, and the fast corner showed hold misses (-11.2 ps on
   the partition) that sign-off did not; each corner now reads the SPEF.

4. Routing only the touched nets stopped on a pin without an access point, and after one retry did not
   converge:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_reg_block/counter\[1\]\[507\]$_DFFE_PP_/SE does not have access point
      [INFO DRT-0199]   Number of violations = 1009.      (64th optimization iteration)

   The ECO now clears every signal wire after its repair and routes the tile again along the updated
   guides: 0 markers after 48 minutes at 8 threads.

After the ECO (103 cells added: 24 slew buffers, 3 setup buffers, 76 hold buffers; 40 resized):

.. code-block:: text

   AFTER ECO
   worst slack max -3.1
   worst slack min 3.4
   tns max -3.1
   hold14898/Y                           320.00  543.83 -223.83 (VIOLATED)

The remaining slew misses are on new cells that legalization, with every unchanged cell locked, put up
to 96.6 um from where repair placed them (``max displacement 96.6 u``). A second round of the ECO, with
room kept for its cells, is the next step and was not run in this pass.

``signoff run signoff/fec_tile.toml --record`` on the routed tile (the pending rows for its misses were
written while it ran, and the clock-slew rows after it, so its verdict was FAIL):

.. code-block:: text

   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 19 pins over; worst hold14898/Y 0.5438 ns (at most 0.32), hold14910/Y 0.4007 ns (at most 0.32)
           fail port_buffers: 772 ports meet logic with no buffer or pad between: rx_rst_n[0], ... and 767 more
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.003069 ns (at least 0), u_syndrome_queue/pool_picked[12]$_SDFF_PN0_/QN to u_syndrome_queue/pool_head[8]$_SDFF_PN0_/D; 1 of 21716 endpoints miss
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.1789 % (at most 2), 15.3 mV at core_clk_delay_0 (233.874, 123.39)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 94.768 ps (at most 60), u_syndrome_queue/pool_syndrome[143]$_DFFE_PP_/CLK; 5 of 8986 pins over
   FAIL  sdc          35 of 37 items passed
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 81 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   PASS  bench 32 of 32, coverage 5 of 5, gatesim 24 of 24, mutants 2 of 2, equiv 6 of 6, rtl 6 of 6,
         crossings 9 of 9, structure 7 of 7, drc 3 of 3, lvs 7 of 7, routing 5 of 5, power 20 of 20,
         placement, grid, macros, parasitics, corners, exceptions, constrained, levels, goals, design, size
   SIGNOFF FAIL fec_tile (not signed off): 24 passed; failed: ir, slack, clocks, electrical, sdc

The same run again with every row in place (``--record``, the same figures):

.. code-block:: text

   SIGNOFF OPEN fec_tile (not signed off): 24 passed; open: ir, slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record

==================================== ============================================
figure (sign-off)                    value
==================================== ============================================
setup / hold slack (func)            -3.1 ps (SS) / +3.4 ps (FF)
die, core                            444.528 x 148.23 um (65,892 um2), 64,566 um2
cell area (top), synthesized cells   8,576 um2, 52,051
wire length                          585,144 um
power on the workload (TT)           168.7 mW, each partition at 10.03 mW
IR drop (static)                     2.18% VDD (fails 2%), VSS passes
DRC                                  0 judged markers on 135 of 675 windows (the deck's draw)
==================================== ============================================

The layouts: runs/images/fec_tile_routed.png and runs/images/fec_phy_routed.png.

Own scripts on the routed tile (``make own-checks``, build/own/summary.txt; the tile's netlist and
parasitics are sign-off's of run R2, the partition's those of its own run):

.. code-block:: text

   FAIL  fec_tile  flat_timing      worst setup -55.3 ps (func SS, TNS -77.4), worst hold -9.0 ps (func FF, TNS -28.5)
   FAIL  fec_tile  clock_insertion  core_clk insertion 455.7 skew 107.9 ps, rx_clk* insertion 127.8 skew 11.3 ps, tx_clk* insertion 119.9 skew 4.8 ps
   PASS  fec_tile  offsets          no offset scheduled (36215 sinks checked)
   PASS  fec_tile  hold_buffers     2.14% (1827 buffers, 186.2 of 8703.9 um2; 3470 inserted by the flow's logs)
   PASS  fec_tile  vt_share         SLVT 0.3% (206 of 59792 cells)
   PASS  fec_tile  floor_metrics    starting utilization 53.7%, widest channel 2.160 um
   PASS  fec_tile  scan_shift       84 of 84 chains shift through (36234 flops, longest 470)
   PASS  fec_tile  port_buffers     3346 of 3346 connected ports buffered: 2558 by their own buffer, 788 by the partition's buffer behind the pin they are wired to

Diagnosis of the misses, for the next pass:

- Flat setup: the worst paths end on ``g_phy[0].u_phy/cfg_rx_enable_q`` (-55.3 ps) and
  ``g_phy[1].u_phy/cfg_rx_enable_q`` (-19.0 ps), the register port's enables from the centre to the
  west partitions. The partition's Liberty view passes them, since its 376.5 ps outside budget is a
  constant; flat, the wire across 200 um of the top and the partition's early clock leave less. The
  third (-3.1 ps) is the queue path that sign-off also reports.
- Flat hold: -9.0, -8.4 and -6.6 ps on SI pins inside partitions 7 and 0 at FF, which pass at +8.7 ps
  in the partition alone; the partition needs a hold margin that covers the tile's clock at its pin.
- core_clk skew: column 0's SRAM clock pins arrive at 455.7 ps and the partitions' flops from 347.8 ps.
  The SRAM gates hang on the register tree one level above its leaves; column 0 lies farthest from the
  root.
- IR: the 2.18% drop is at core_clk_delay_0, one of the two BUFx12 delay buffers at the clock root, with the
  partitions now drawing their 10.03 mW each.
