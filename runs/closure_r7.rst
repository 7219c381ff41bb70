R3f: the tile's last slew and clock-slew misses, at global routing and in the ECO
================================================================================

Run R3f starts the tile again from global routing, on the tree and repair of R3b (their inputs did
not change), with the flow of commit af8aac4. It is the fifth attempt at the slew misses and the
second at the clock slew, both left open by R3e (runs/closure_r6.rst). The partition is that of R3:
its ECO ran again with the new script and wrote a byte-identical database (sha256 fbf99037...), so its
route check, views and sign-off stand.

What R3e left, and why
----------------------

- Slew: 3 pins at SS, on two nets that R3e's ECO had made. The ECO's repair_design judged every net
  on wire-load models once the extraction was loaded (EST-0027): it found 29 slew misses where the
  extraction had 2, and put BUFx2s in the middle of 100 um wires. On R3e's extraction before its ECO,
  only g_phy[2].u_phy/cfg_rx_enable (154.0 ps against 150 ps) and place7125/A (322.9 ps against 320 ps)
  were over.
- Clock slew: 71.5 ps at TT on the ten registers of clknet_leaf_52_core_clk, which stand in two groups
  11 to 16 um from their BUFx8, under the 20 um reach at which global routing moves a register.

Global routing's estimate against the extraction at the partitions' pins. A timing session of our own
read the slew at all 1,707 input pins of the eight partitions at SS, once on R3e's global route with
its estimate and once on its detailed route with the ECO's extraction. On the 1,339 pins over 20 ps the
extraction read 0.6% more on average and up to 54% more on single pins; only cfg_rx_enable of
partition 2 passed its limit (126.0 ps estimated, 154.0 ps extracted). A wider margin for the
partitions' pins in global routing's repair would have buffered dozens of transmit-data pins that
read 100 to 127 ps there, so the repair went into the ECO, which reads the extracted wires.

Changes
-------

- flow/fec_tile/routing.tcl: clock_sink_reach 20 to 14 um. The moves alone on R3e's repaired tree had
  taken all ten registers of the leaf to leaves 4.0 to 6.9 um away (runs/closure_r6.rst).
- flow/eco.tcl: the ECO's electrical repair reads the extracted wires in place of repair_design. For
  each net with a pin over its limit, the driver steps up through the larger sizes of its own family
  and threshold voltage and keeps the first that brings every pin of the net under 0.92 of its limit;
  a net that no size mends and that ends at a partition's input gets a BUFx4 at that pin; any other net
  is named and left. The two wire-clearing loops of the ECO became one procedure (destroy_wires), also
  used by the retry after DRT-1231.

On R3e's routed database and extraction, in a session of our own that stops before routing, the
repair buffered partition 2's cfg_rx_enable at its pin (worst pin was 1.03 of its limit) and took
place7126 from BUFx2 to BUFx3 (1.01 to 0.77 of its limit); the timer then reported no slew miss.
Two calls stopped this OpenROAD with a segmentation fault and are not used: sta::find_equiv_cells, and
insert_buffer -load_pins without -buffer_name.

Global route
------------

.. code-block:: text

   Clock sinks beyond 14.0 um of their leaf: 96 moved, 23 kept
   AFTER GLOBAL ROUTE     worst slack max -61.3   min -8.0   tns max -1177.2
   [INFO RSZ-0034] Found 81 slew violations.
   [INFO RSZ-0035] Found 49 fanout violations.
   [INFO RSZ-0038] Inserted 142 buffers in 120 nets.
   [INFO RSZ-0051] Resized 425 instances: 71 up, 0 up match, 0 down, 354 VT
   [INFO RSZ-0032] Inserted 133 hold buffers.
   [INFO RSZ-0038] Inserted 42 buffers in 21 nets.
   AFTER REPAIR           worst slack max 16.2    min 13.7   tns max 0.0

R3e read +6.0 and +12.2 ps after the same repair. Overflow was 0.

Detailed route
--------------

0 markers after 68 minutes 50 seconds on 8 threads (peak 23.6 GB).

ECO
---

On the extraction of the detailed route:

.. code-block:: text

   BEFORE ECO             worst slack max -27.6   min 6.5    tns max -62.0
   g_column[0].u_delay_buffer/_0992_/A2  320.00  333.88  -13.88 (VIOLATED)
   g_phy[3].u_phy/txb_data[97]           150.00  163.03  -13.03 (VIOLATED)
   g_phy[3].u_phy/txb_data[50]           150.00  160.81  -10.81 (VIOLATED)
   g_column[1].u_delay_buffer/_0992_/A2  320.00  329.28   -9.28 (VIOLATED)
   g_column[4].u_patch/link_rx_data[0]$_DFF_P_/SI  320.00  322.29   -2.29 (VIOLATED)
   ECO electrical repair: 4 nets over their slew limit
     net7093: driver place7093 from BUFx5_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, worst pin 0.92 of its limit (was 1.04)
     net7794: driver place7794 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, worst pin 0.80 of its limit (was 1.09)
     net7841: driver place7841 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, worst pin 0.81 of its limit (was 1.07)
     net10438: driver input10438 from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, worst pin 0.77 of its limit (was 1.01)
   ECO electrical repair: 4 drivers resized, 0 partition pins buffered, 0 nets left
   [INFO RSZ-0051] Resized 33 instances: 13 up, 0 up match, 0 down, 20 VT      (setup, to +20.3 ps)
   [INFO RSZ-0046] Found 2 endpoints with hold violations.                    (to +11.5 ps)
   ECO: 1 cells added, 0 removed, 81 nets touched, 69223 wires cleared (guides route)

The guides route took the ECO to 0 markers. On the extraction of the new wires:

.. code-block:: text

   AFTER ECO              worst slack max 15.4    min 7.8    tns max 0.0
   wire12456/A                           320.00  335.64  -15.64 (VIOLATED)

The one pin over its limit is new. It is the input of a BUFx6f repeater on the scan_out[64] path,
fed by another BUFx6f (wire12457) over a two-pin net of 130 um (34.9 fF of wire), from (313.6, 99.4)
to (281.8, 2.4). On the detailed route's extraction the same pin read 260.8 ps, well under the repair's
target, so the ECO did not touch the net; its wire was built again by the ECO's route of every net,
and read 29% slower. On R3f's routed database and the ECO's extraction, in a session of our own at
SS, the driver's sizes read:

.. code-block:: text

   BUFx6f  L 335.6   R 346.6   SL 329.1      (width 540 nm)
   BUFx8   L 326.1             SL 320.9      (648 nm)
   BUFx10  L 319.9                           (756 nm)
   BUFx12f L 315.6             SL 312.3      (972 nm)
   BUFx16f L 311.1             SL 308.5      (1188 nm)
   BUFx24                      SL 305.4      (1620 nm)

No swap that keeps the cell's width closes it, so the fix moves a cell and routes its nets again.

Sign-off
--------

Route check, final views and GDS followed, and ``signoff run signoff/fec_tile.toml --record -j 7``
(flow of commit af8aac4, partition of R3), with the pending rows of R3e for TT slew and clock slew
taken out:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/TT: 1 pins over; worst wire12456/A 0.322 ns (at most 0.32)
         fail slew/func/SS: 1 pins over; worst wire12456/A 0.3356 ns (at most 0.32) [open: ...]
         (the same in shift mode; FF passes)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
         slew/func/TT: 32.66 ps (at most 60), u_rs_engine/result_slot0_value[7]$_SDFF_PN0_/CLK; 0 of 8986 pins over
   PASS  ir           drop/VDD 1.2714 %, drop/VSS 1.3373 % (at most 2)
   PASS  drc, lvs, routing, power (168.4 mW), gatesim (24 of 24), equiv, crossings, sdc, mutants, ...
   figures: setup_slack_ns=0.01505 hold_slack_ns=0.007764 cell_area_um2=9043.9 power_mw=168.41
   SIGNOFF FAIL fec_tile (not signed off): 28 passed; failed: electrical

The failure is the one slew pin at TT, which the pending file no longer listed. With the TT rows put
back (the same pin, 322.0 ps), ``signoff run signoff/fec_tile.toml --only electrical`` gave
``OPEN electrical 9 of 13 items passed`` and ``SIGNOFF PARTIAL``: nothing else fails.

.. list-table::
   :header-rows: 1

   * - item
     - R3b
     - R3e
     - R3f
   * - setup at SS
     - +10.0 ps
     - +14.7 ps
     - +15.1 ps
   * - hold at FF
     - +13.8 ps
     - +7.8 ps
     - +7.8 ps
   * - slew over the limit, SS / TT / FF
     - 49 / 24 / 35 pins
     - 3 / 1 / 0 pins
     - 1 / 1 / 0 pins
   * - worst slew at SS
     - 426.7 ps
     - 356.1 ps (186.9 ps at a 150 ps partition pin)
     - 335.6 ps
   * - clock slew at TT
     - 80.9 ps, 4 pins
     - 71.5 ps, 10 pins
     - 32.7 ps, 0 pins over
   * - static IR drop
     - 1.37%
     - 1.38%
     - 1.34%

The clock slew closes with the shorter reach, and the slew misses of R3e's ECO are gone. runs/signoff.csv
holds R3f's figures now. The routed layout after the ECO is runs/images/fec_tile_eco_r3f.png.

A rebuild of the same flow
--------------------------

A clean clone of commit 5b75308, with build/ linked to an empty folder, ran ``make -j2 signoff``: the
partition, through its views, in 38 minutes, and the tile's synthesis (overlapped with the partition)
through its tree repair by 16:19, 54 minutes from the start. What was compared matched the build used
here byte for byte: the sha256 of the tile's 8_cts_repair.odb and of the partition's 11_eco.odb and
12_route_check.odb, and the stamp of the tile's floorplan, which hashes the partition's Liberty and
LEF. (The partition's SPEF carries a date, so its view stamps differ while the views do not.) The clone still held the reach of 20 um, so it
was stopped in its global route, pulled to af8aac4, and started again. Its global route wrote the same
log as R3f's line for line (the router's run time aside), but a database that differs in its bytes.
Its detailed route was stopped after 15 minutes to free memory for the next step, so no clean-checkout
``make signoff`` has run to its end yet. The tile's tree repair took 6 minutes here, not the 1 hour 45
minutes noted before; a full rebuild is about 5 hours 30 minutes by these stage times.

The next step: an ECO round after the route
------------------------------------------

The ECO's electrical repair judged the nets on the wires of the detailed route, and the ECO's route
then built every wire again. A pin that was well under its limit before can so come out over it. The
step that follows from this is a second round inside the ECO stage, after its route and extraction:
where a slew miss remains, size its driver on the new wires and route only the nets that this
changes, into the wiring in place. A net that no size brings under the target takes the size with the
lowest slew, if that is under the limit (for wire12456's net, BUFx24 at 0.96 of it).

A trial of that round on a scratch copy of R3f's routed database, with the ECO's extraction and the
ECO's own procedures (a session of our own that writes nothing into the build):

.. code-block:: text

   ECO electrical repair: 1 nets over their slew limit
     net12437: driver wire12457 from BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, worst pin 0.96 of its limit (was 1.05), short of 0.92
   ECO post-route round: 2 nets touched, 2 wires cleared

The incremental detailed route that follows still works through the whole tile. Its first attempt was
stopped by the kernel's out-of-memory killer at 21.8 GB, while a detailed route of the clean clone ran
beside it. The second, alone on 8 threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 579.
   [INFO DRT-0267] cpu time = 01:42:57, elapsed time = 00:13:31, memory = 22114.26 (MB), peak = 24639.23 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 574.
   [INFO DRT-0267] cpu time = 01:42:04, elapsed time = 00:14:06, memory = 22488.70 (MB), peak = 24719.62 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_reg_block/counter\[1\]\[400\]$_DFFE_PP_/SE does not have access point
   ECO: u_reg_block/counter\[1\]\[400\]$_DFFE_PP_/SE has no access point; its nets are routed again (attempt 1)

The router stopped in its third pass on the same pin without an access point as R3e's incremental
ECO, a scan enable pin of a cell that the round did not touch, and its retry began again from the
first pass. The trial was stopped there, after 45 minutes.
The route of two nets thus meets markers all over the tile, as the incremental routes of R3b, R3c and
R3e did. In the trial the database was read back from disk; in the ECO stage the round follows the
first route in the same session, which this trial does not show. The round in the flow is therefore
bounded (commit f5d9135): at most three passes, and the first round's database stands unless the route
ends with no marker.

Should the round not route clean in the stage either, the next causes to take on are the ones above:
the ECO's electrical repair judges nets on the wires that its own route then replaces, and the route
of a few nets into the old wiring meets markers and pins without access across the whole tile. A
margin for long two-pin wires in the first round (sizing a driver whose wire is long while its slew is
well under the limit), or repeaters nearer than 130 um on such wires at global routing, would act
before the route; neither was run.

How much the ECO's route of every wire moves slew, read at SS in sessions of our own on R3f's detailed
route with the ECO's first extraction and on its ECO with the second: of the 2,638 input pins over
200 ps in both, the mean ratio after to before is 1.001; 50 pins rose by more than 10%, 5 by more than
20%, and 21 fell by more than 10%. The largest rise is wire12456/A's (1.287). A margin in the first
round would have to reach 0.78 of the limit to take in that pin, so the wire itself, 130 um between two
repeaters, is the cause to take on at global routing.
