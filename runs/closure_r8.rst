R4: the ECO round after the route, and the build from a clean checkout
======================================================================

This record has two parts: the trials of the ECO round after the route on R3f's routed tile, which
decided to leave that round off, and run R4, ``make -j2 signoff`` from a clean clone of the
repository with an empty build folder.

The round after the route, on R3f's database
---------------------------------------------

The one slew miss of R3f (wire12456/A, 335.6 ps at SS against 320 ps; runs/closure_r7.rst) is on a
two-pin net between two BUFx6f repeaters of the scan_out[64] path. Its wire was read from the routed
databases with OpenROAD's Python interface (dbWirePathItr over the net's wire), and its capacitance
from the ECO's two SPEF files:

.. code-block:: text

   10_detail_route.odb  net12437 {'M2': 69.1, 'M3': 97.2}
   11_eco.odb           net12437 {'M2': 69.1, 'M3': 97.2}
   eco_before.spef      *D_NET *61415 0.0278157          (*61415 net12437 in the name map; pF)
   eco_after.spef       *D_NET *61415 0.0349393

The ECO's route of every wire put the net on the same 166 um of M2 and M3, and its capacitance rose
by 7.1 fF (26%) with the wires built again beside it. Of the 2,638 input pins over 200 ps at SS both
before and after the ECO, 50 rose by more than 10%; 49 of those are on nets of four pins or more, and
this pin (+28.7%) is the only one on a two-pin net. Of the 24 two-pin nets with a pin over 250 ps
before the ECO, 20 others moved by 2.3% or less; g_column[4].u_patch/link_rx_data[0]/SI fell by 22.9%
(the ECO resized its driver), and place8775/A and wire12773/A fell under 200 ps.

The round (commit 39dd06d, then f5d9135) sizes the driver on the new extraction and routes only the
nets that this changes into the wiring in place. Three trials ran in sessions of our own on a copy of
R3f's 11_eco.odb with its extraction (eco_after.spef), on 8 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - router, first pass
     - after
   * - A (previous record)
     - wire12457 BUFx6f to BUFx24 (0.96 of the limit), all fill removed first, 2 nets cleared
     - 579 markers, 13 min 31 s, peak 24.6 GB
     - 574 after the second pass; DRT-1231 at u_reg_block/counter[1][400]/SE in the third; stopped
   * - B
     - the same size, fill removed only within 10 um of the cell (405 fill cells) and placed again
       before the route, every other cell locked while legalizing (the cell did not move), 2 nets
       cleared
     - 579 markers
     - 574 after the second pass; DRT-1231 at the same pin in the third; stopped
   * - C
     - nothing: the database as written, fill in place, no wire cleared
     - 574 markers
     - stopped in the second pass to free memory for R4's detailed route

The router's progress through its first pass was nearly the same in trials B and C (markers at 30%,
50%, 80% and the end: 209, 356, 465, 579 in B; 208, 353, 462, 574 in C), so the markers were found
all through the pass. With nothing changed (C) they are 574 metal spacing markers, 205 on M1, 361 on
M2 and 8 on M5; with the resized driver (A) the same 205, 361 and 8, and five more (2 on M4, one V4
cut spacing, one M2 short, one recheck on M4). The router's run on this routed tile, read back from
disk, thus does not begin clean, while the same layout passed the sign-off deck. The first round's
route of every wire on the old guides began at 23,811 markers and ended at 0. So a round that routes
a few nets into the wiring in place cannot leave this tile clean in a few passes, and commit 814f1d8
turns it off at both levels (eco_post_route_passes 0). When a level turns it on, only the changed
cells move, with the fill around them placed again and every other cell locked, and the router runs
once.

Each trial's log is in the build's scratch folder and is not kept in the repository.

A probe at global routing: repeaters nearer together
-----------------------------------------------------

The other candidate named in runs/closure_r7.rst acts before the route: shorter spacing between the
repeaters of long wires, so that no wire is long enough for its neighbours to take it over the
limit. A session of our own ran the global-route stage on R3f's tree (8_cts_repair.odb, the same bytes
in the build and in R4's clean build) with repair_design -max_wire_length 100 added to both of the
stage's electrical repairs, on 4 threads, writing into a scratch folder:

.. code-block:: text

                                  R3f                      max_wire_length 100
   first electrical repair        142 buffers in 120 nets  783 buffers in 724 nets
   hold repair                    133 hold buffers         2 hold buffers
   second electrical repair       42 buffers in 21 nets    206 buffers in 185 nets
   AFTER REPAIR, setup / hold     +16.2 / +13.7 ps         -10.7 / +6.7 ps
   core_clk endpoints                                      scan_out[68] -10.7, scan_out[70] +0.6,
                                                           the next +14.5

The limit put repeaters on about 600 more nets, and after repair one path missed setup, to the
scan_out[68] port; its path was not read. The probe was not carried to detailed routing; a limit
between 100 and 130 um, or one kept to the scan_out nets, is what it leaves to try.

R4: make signoff from a clean checkout
---------------------------------------

A clone of the repository at commit 7abf7c4, with build/ linked to an empty folder, ran
``make -j2 signoff`` from 20:29 UTC. At 21:33, while the tile was in its global route, the clone was
pulled to commit 814f1d8, which changes only flow/eco.tcl and flow/eco_procs.tcl (the round after the
route turned off). The partition's ECO, which had already run, ran again there with
``make gds-fec_phy abstract-fec_phy`` and wrote the same bytes (sha256 fbf99037...), and every later
stage of the partition found its inputs unchanged; the tile's ECO, the first of its stages to read the
two files, began at 22:48. Every stage of R4 thus ran on the inputs of 814f1d8. ``make views`` was
started by hand at 00:22, once both GDS files stood, so that the views were built while sign-off ran;
the ``make views`` inside ``make signoff`` then found them built.

Stage times (UTC) and what was compared with the build of R3 (partition) and R3f (tile):

.. code-block:: text

   fec_phy   synthesis 20:30, detailed route 20:52, ECO 21:02, GDS 21:05, Liberty and LEF 21:06
   fec_tile  synthesis 21:07 (after the partition's Liberty and LEF), tree repair 21:21,
             global route 21:35, detailed route 22:48 (70 minutes, peak 23.5 GB, 0 markers),
             ECO 00:11, route check 00:16, GDS 00:22

   partition 11_eco.odb                 sha256 fbf99037...   the same bytes as R3
   tile 8_cts_repair.odb                sha256 5b2ecd61...   the same bytes as R3f
   tile global route                    96 sinks moved, 23 kept; after repair +16.2 / +13.7 ps, as R3f
   tile detailed route                  23,328 markers after the first pass, 0 at the end, as R3f
   tile ECO, every slack, slew and ECO line of its log
                                        the same as R3f's (BEFORE ECO -27.6 / +6.5 ps, 4 drivers
                                        resized, 69,223 wires cleared, AFTER ECO +15.4 / +7.8 ps,
                                        wire12456/A 335.64 ps)
   tile 9_global_route.odb to 12_route_check.odb   other bytes than R3f's

Sign-off in R4, ``signoff run`` inside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS fec_phy: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 1 pins over; worst wire12456/A 0.3356 ns (at most 0.32) [open: ...]
         fail slew/func/TT: 1 pins over; worst wire12456/A 0.322 ns (at most 0.32) [open: ...]
         (the same in shift mode)
   PASS  slack 36 of 36, clocks 16 of 16 (slew/func/TT 32.66 ps), ir (drop/VDD 1.2714 %, drop/VSS
         1.3373 %), drc, lvs, routing, power, gatesim 24 of 24, mutants, sdc, record 16 of 16, ...
   figures: ... cell_area_um2=9043.9 ... power_mw=168.41 period_ns=0.94118 setup_slack_ns=0.01505
            hold_slack_ns=0.007764 ...
   SIGNOFF OPEN fec_tile (not signed off): 28 passed; open: electrical; not applicable: lock, frozen,
            antenna, rebuilt, faults

Every figure equals R3f's, and the record check passed against runs/signoff.csv, which so keeps R3f's
rows. Beside the make, from the same clone and build: ``signoff run signoff/fec_phy.toml --record``
gave SIGNOFF PASS (26 passed) and left runs/signoff.csv unchanged, and ``signoff run
signoff/fec_phy.toml --release`` gave SIGNOFF PASS (27 passed). ``--release`` was not run at fec_tile:
its bars fail any open item.

Own scripts in R4 (build/own/summary.txt):

.. code-block:: text

   fec_phy   clock_insertion  core_clk 191.6 / 21.0 ps, rx_clk 127.1 / 11.8 ps, tx_clk 124.5 / 40.7 ps
             hold_buffers     1.14% (345 buffers)        vt_share  SLVT 0.0%
             floor_metrics    starting utilization 60.0%  scan_shift  8 of 8 chains
   fec_tile  flat_timing      setup +18.1 ps (func SS), hold +4.2 ps (func FF)
             clock_insertion  core_clk 426.5 / 82.2 ps, rx_clk* 129.7 / 11.5 ps, tx_clk* 127.2 / 40.7 ps
             offsets          none scheduled (36,215 sinks checked)
             hold_buffers     4.29% (3,854 buffers)      vt_share  SLVT 0.7%
             floor_metrics    starting utilization 50.9%, widest channel 2.160 um
             scan_shift       84 of 84 chains (36,234 flops, longest 470)
             bursts           3 of 3 runs pass on the netlists (sustained, burst, workload)

The burst runs printed the same BURST and FIGURE lines as on R3f's netlists (4, 8 and 5 lines; the
tile's netlist has R3f's md5, b04471e2...). ``make signoff`` ended with exit status 0 at 01:33:54,
5 hours 4 minutes after it started, with "views: 22 files in build/views".

What R4 settles and what it does not: the repository rebuilds both levels from an empty build folder
to the figures recorded for R3 and R3f; the tile's databases from global routing on differ from
R3f's in their bytes, but in no figure that was read. It does not close the slew pin, which
stays listed in signoff/pending with six attempts recorded.

The routed tile of R4 is runs/images/fec_tile_routed_r4.png (the flow's picture of 12_route_check.odb,
reduced).
