===============================
Granulite-FEC integration notes
===============================

fec_tile is the Reed-Solomon (30,26) FEC tile of the 24G SAS expander, placed six times on the chip. It is
handed over as one hard macro in ASAP7 at 1.0625 GHz. The macro holds eight copies of the phy partition
fec_phy in a row along its south edge, and above them the top's logic and 24 fakeregfile_64x64 SRAMs, three
over each partition. Received data runs north through each phy's column, from the SerDes pins under the
partition to the link-layer pins above the column, and transmitted data runs south in the same column. The
register port is on the east edge.

These notes give what chip integration needs to place, connect and time the tile, for release 1.5
(commit 6c1f77f). A figure marked R12 comes from run R12, which built release 1.5 with one ``make
signoff`` from an empty build folder. The outline and the pin table are the same in every release. Figures marked
R2 come from the first full pass of both levels and were not measured again. The ports and what is seen at them are specified in
the Granulite-FEC interface.

Release 1.5
===========

Release 1.5 is release 1.4 with one change in the functional ECO's repair: the 11 clock trunk drivers
that take the SLVT flavour are a fixed list, the same in every build, instead of a rule applied to each
build's own route, which does not repeat to the byte. Its ports, pins, outline, registers, supply grid
and abstract are those of release 1.4, and its partition and tile (before the functional ECO) equal
release 1.4's byte for byte. Sign-off in run R12: setup +11.5 ps at SS and hold +8.4 ps at FF with the
functional ECO (+10.5 ps and +9.0 ps without it), and static IR 0.69% (VDD) and 0.92% (VSS) fed at the
M7 pins (runs/release15_r12.rst). The views of release 1.5 are the ECO'd tile's,
build/views/fec_tile_eco1/, with the cell name fec_tile.

Release 1.4
===========

Release 1.4 is release 1.2's RTL and functional ECO on a layout of the tile whose supply grid ends on M7.
The supply pins are M7 straps, and the abstract leaves M8 and M9 free over the tile (The tile, Power
pins). Its ports, pins, outline and registers are those of release 1.2. Release 1.3 (commit d79fcd9, run
R10) had the same partition and tile. Release 1.4 adds one step to the ECO's repair, which gives the SLVT
flavour to the 11 clock trunk buffers whose nets the patch's wires loaded, and this brings the ECO'd
tile's core_clk skew from 104.3 ps to 89.6 ps (runs/release14_r11.rst). Sign-off in run R11: setup
+12.2 ps at SS and hold +8.4 ps at FF with the functional ECO (+10.5 ps and +9.0 ps without it), and
static IR 0.69% (VDD) and 0.92% (VSS) fed at the M7 pins. The views of release 1.4 are the ECO'd tile's,
build/views/fec_tile_eco1/, with the cell name fec_tile.

Release 1.2
===========

Release 1.2 is release 1.1 with the first functional ECO: the CONTROL register at 0x003, whose bit 0
(CLEAR_ON_READ) makes a read of a counter clear it (Granulite-FEC interface, sections Register map and
Clear on read). No port, pin, outline, clock or partition changes, and the partition's layout is that of
release 1.1. The ECO'd tile's views keep the cell name fec_tile and are written by ``make views`` to
build/views/fec_tile_eco1/, beside release 1.1's in build/views/fec_tile/. Its figures are in the run
record runs/eco1_r8.rst (run R8, commit 2583843): setup +10.3 ps at SS and hold +7.8 ps at FF in
sign-off, against +17.5 ps and +8.8 ps for release 1.1, with the same outline, pins and clock tree.
The ECO's route does not repeat to the byte, so a rebuild gives slightly different figures (run R7 read
+12.6 ps and +7.4 ps). Everything else in these notes holds for both releases.

Firmware that relies on CLEAR_ON_READ reads CONTROL back before each poll and writes it again when it
reads 0, since core_rst_n alone clears the bit. It finds the feature by writing 1 to CONTROL and reading
it back, since a release 1.1 tile reads 0 there.

The tile
========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 444.528 x 152.010 um (67,572.7 um2), from the DIEAREA of the routed tile's DEF
   * - partitions
     - eight fec_phy of 53.568 x 94.23 um, 2.16 um apart along the south edge
   * - signal routing
     - M2 to M7 at the top, M2 to M6 inside the partitions. The top crosses the partitions on M7 only.
   * - clock routing
     - M4 to M7 at the top, M4 to M6 inside the partitions
   * - supply grid
     - M1 and M2 rails and M5 and M6 straps at both levels, and M7 straps over the whole tile
   * - signal pins
     - 3,362, on M5 (north and south), M4 (east) and M7 (scan_en on the south edge, the top's chains on
       the north edge)
   * - supply pins
     - VDD and VSS on M7 (releases 1.3 to 1.5); on M9 in releases 1.1 and 1.2

The outline is within the specification's bound of 68,111 um2 (Granulite-FEC specification, section
Outline at RTL freeze). Release 1.5's abstract, like 1.4's, blocks the layers that the tile uses, M1 to M7, over the
whole core, and leaves M8 and M9 free over the tile for the chip's grid and for its wires across the tile
(build/views/fec_tile_eco1/fec_tile.lef in run R12). Releases 1.1 and 1.2 put their supply pins on M9 and block
M1 to M9, so they do not meet the specification's rule that the tile's supplies end on M7.

Power pins
----------

In release 1.4 the tile has one supply pair, VDD and VSS. Each is a set of 41 straps on M7, 0.544 um wide
and 10.8 um apart, which run north to south from y 0.531 um to y 151.479 um. The VDD straps start at
x 3.024 um and the VSS straps 0.864 um west of them, at x 2.16 um. Five shorter M7 pins of the same nets
(VDD at x 54.656, 221.632 and 388.8 um, VSS at x 222.528 and 389.696 um) run from y 0.909 um (1.293 um at
x 54.656) to y 103.797 um (98.781 um at x 54.656). The chip's grid reaches the straps from M8, and no
supply pin is on an edge. (Releases 1.1 and 1.2: 21 straps a net on M9, 1.6 um wide and 21.6 um apart.)

Pins by edge
============

Every signal pin is on the north, east or south edge, and none is on the west. Phy i owns bits
[40i+39:40i] of the SerDes words, [150i+149:150i] of the link-layer blocks and [2i+1:2i] of link_rx_status.
Its SerDes, clock, reset and scan pins stand under partition i, and its link-layer pins above column i.
core_clk and core_rst_n stand at the centre of the north edge, among column 3's pins. scan_en comes in
at the centre of the south edge on M7. The top's own chains (scan_in[83:64] and scan_out[83:64]) come in
on the north edge on M7, each pair above the stretch of the strip that its chain covers, from chain 64
at the west end to chain 82 near the east end, and chain 83 (mgmt_clk) at the east end.

The table below is generated by scripts/pin_table.py from the routed tile's DEF
(build/fec_tile_eco1/final.def, run R12). After a new run it is rewritten in place with::

   python3 scripts/pin_table.py --update doc/integration.rst

A place is the range of pin centres along the edge, in um from the die's south-west corner (x on the north
and south edges, y on the east edge). A bus is split where its bits stand apart along the edge, so that
each phy's share has a row of its own. Pin shapes are 0.024 um wide on M4 and M5 and 0.032 um on M7, and
each reaches the die edge.

.. pin table start

===== ======================= ===== ====================
edge  ports                   layer place (um)
===== ======================= ===== ====================
north scan_in[64]             M7    x 6.288
north scan_out[64]            M7    x 17.936
north link_tx_data[149:0]     M5    x 26.892 to 41.388
north link_tx_ready[0]        M5    x 28.908
north scan_in[65]             M7    x 29.648
north link_tx_valid[0]        M5    x 34.956
north scan_out[65]            M7    x 41.296
north link_rx_valid[0]        M5    x 41.484
north link_rx_status[1:0]     M5    x 41.580 to 41.676
north link_rx_data[149:0]     M5    x 41.772 to 56.076
north scan_in[66]             M7    x 52.944
north scan_out[66]            M7    x 64.656
north scan_in[67]             M7    x 76.304
north link_tx_data[299:150]   M5    x 82.668 to 97.164
north link_tx_ready[1]        M5    x 84.684
north scan_out[67]            M7    x 88.016
north link_tx_valid[1]        M5    x 90.732
north link_rx_valid[1]        M5    x 97.260
north link_rx_status[3:2]     M5    x 97.356 to 97.452
north link_rx_data[299:150]   M5    x 97.548 to 111.852
north scan_in[68]             M7    x 99.664
north scan_out[68]            M7    x 111.376
north scan_in[69]             M7    x 123.024
north scan_out[69]            M7    x 134.672
north link_tx_data[449:300]   M5    x 138.348 to 152.844
north link_tx_ready[2]        M5    x 140.364
north scan_in[70]             M7    x 146.384
north link_tx_valid[2]        M5    x 146.412
north link_rx_valid[2]        M5    x 152.940
north link_rx_status[5:4]     M5    x 153.036 to 153.132
north link_rx_data[449:300]   M5    x 153.228 to 167.532
north scan_out[70]            M7    x 158.032
north scan_in[71]             M7    x 169.744
north scan_out[71]            M7    x 181.392
north scan_in[72]             M7    x 193.104
north link_tx_data[599:450]   M5    x 193.932 to 208.428
north link_tx_ready[3]        M5    x 199.116
north link_tx_valid[3]        M5    x 201.900
north scan_out[72]            M7    x 204.752
north link_rx_valid[3]        M5    x 208.524
north link_rx_status[7:6]     M5    x 208.620 to 208.716
north link_rx_data[599:450]   M5    x 208.812 to 223.308
north scan_in[73]             M7    x 216.400
north core_clk                M5    x 222.252
north core_rst_n              M5    x 223.212
north link_tx_data[626:600]   M5    x 223.404 to 225.900
north link_rx_valid[4]        M5    x 225.996
north link_rx_status[9:8]     M5    x 226.092 to 226.188
north link_rx_data[749:600]   M5    x 226.284 to 240.588
north scan_out[73]            M7    x 228.112
north scan_in[74]             M7    x 239.760
north link_tx_data[749:627]   M5    x 240.684 to 252.588
north scan_out[74]            M7    x 251.472
north link_tx_ready[4]        M5    x 252.396
north link_tx_valid[4]        M5    x 252.492
north scan_in[75]             M7    x 263.120
north scan_out[75]            M7    x 274.832
north link_tx_data[777:750]   M5    x 279.084 to 281.676
north link_rx_valid[5]        M5    x 281.772
north link_rx_status[11:10]   M5    x 281.868 to 281.964
north link_rx_data[899:750]   M5    x 282.060 to 296.364
north scan_in[76]             M7    x 286.480
north link_tx_data[899:778]   M5    x 296.460 to 308.268
north scan_out[76]            M7    x 298.128
north link_tx_ready[5]        M5    x 308.076
north link_tx_valid[5]        M5    x 308.172
north scan_in[77]             M7    x 309.840
north scan_out[77]            M7    x 321.488
north scan_in[78]             M7    x 333.200
north link_tx_data[1049:900]  M5    x 334.860 to 364.044
north link_rx_valid[6]        M5    x 337.452
north link_rx_status[13:12]   M5    x 337.548 to 337.644
north link_rx_data[1049:900]  M5    x 337.740 to 352.044
north scan_out[78]            M7    x 344.848
north scan_in[79]             M7    x 356.560
north link_tx_ready[6]        M5    x 363.852
north link_tx_valid[6]        M5    x 363.948
north scan_out[79]            M7    x 368.208
north scan_in[80]             M7    x 379.856
north link_tx_data[1051:1050] M5    x 390.540 to 390.636
north link_rx_valid[7]        M5    x 390.732
north link_rx_status[15:14]   M5    x 390.828 to 390.924
north link_rx_data[1199:1050] M5    x 391.020 to 405.324
north scan_out[80]            M7    x 391.568
north scan_in[81]             M7    x 403.216
north link_tx_data[1199:1052] M5    x 405.420 to 419.724
north scan_out[81]            M7    x 414.928
north link_tx_ready[7]        M5    x 419.532
north link_tx_valid[7]        M5    x 419.628
north scan_in[82]             M7    x 426.576
north scan_out[82]            M7    x 438.288
north scan_in[83]             M7    x 442.064
north scan_out[83]            M7    x 443.088
east  reg_rdata[31:0]         M4    y 98.028 to 103.692
east  reg_addr[9:0]           M4    y 98.124 to 103.404
east  reg_wdata[31:0]         M4    y 98.220 to 105.324
east  reg_write               M4    y 98.508
east  reg_req                 M4    y 100.332
east  reg_ack                 M4    y 103.788
east  mgmt_clk                M4    y 125.004
east  mgmt_rst_n              M4    y 125.964
south serdes_rx_data[39:0]    M5    x 10.332 to 22.908
south rx_clk[0]               M5    x 12.204
south rx_rst_n[0]             M5    x 21.948
south scan_out[7:0]           M5    x 23.004 to 23.676
south scan_in[7:0]            M5    x 23.868 to 24.540
south serdes_tx_data[39:0]    M5    x 31.548 to 35.388
south tx_rst_n[0]             M5    x 31.836
south tx_clk[0]               M5    x 42.204
south serdes_rx_data[79:40]   M5    x 66.060 to 78.636
south rx_clk[1]               M5    x 67.932
south rx_rst_n[1]             M5    x 77.676
south scan_out[15:8]          M5    x 78.732 to 79.404
south scan_in[15:8]           M5    x 79.596 to 80.268
south serdes_tx_data[79:40]   M5    x 87.276 to 91.116
south tx_rst_n[1]             M5    x 87.564
south tx_clk[1]               M5    x 97.932
south serdes_rx_data[119:80]  M5    x 121.788 to 134.364
south rx_clk[2]               M5    x 123.660
south rx_rst_n[2]             M5    x 133.404
south scan_out[23:16]         M5    x 134.460 to 135.132
south scan_in[23:16]          M5    x 135.324 to 135.996
south serdes_tx_data[119:80]  M5    x 143.004 to 146.844
south tx_rst_n[2]             M5    x 143.292
south tx_clk[2]               M5    x 153.660
south serdes_rx_data[159:120] M5    x 177.516 to 190.092
south rx_clk[3]               M5    x 179.388
south rx_rst_n[3]             M5    x 189.132
south scan_out[31:24]         M5    x 190.188 to 190.860
south scan_in[31:24]          M5    x 191.052 to 191.724
south serdes_tx_data[159:120] M5    x 198.732 to 202.572
south tx_rst_n[3]             M5    x 199.020
south tx_clk[3]               M5    x 209.388
south scan_en                 M7    x 222.288
south serdes_rx_data[199:160] M5    x 233.244 to 245.820
south rx_clk[4]               M5    x 235.116
south rx_rst_n[4]             M5    x 244.860
south scan_out[39:32]         M5    x 245.916 to 246.588
south scan_in[39:32]          M5    x 246.780 to 247.452
south serdes_tx_data[199:160] M5    x 254.460 to 258.300
south tx_rst_n[4]             M5    x 254.748
south tx_clk[4]               M5    x 265.116
south serdes_rx_data[239:200] M5    x 288.972 to 301.548
south rx_clk[5]               M5    x 290.844
south rx_rst_n[5]             M5    x 300.588
south scan_out[47:40]         M5    x 301.644 to 302.316
south scan_in[47:40]          M5    x 302.508 to 303.180
south serdes_tx_data[239:200] M5    x 310.188 to 314.028
south tx_rst_n[5]             M5    x 310.476
south tx_clk[5]               M5    x 320.844
south serdes_rx_data[279:240] M5    x 344.700 to 357.276
south rx_clk[6]               M5    x 346.572
south rx_rst_n[6]             M5    x 356.316
south scan_out[55:48]         M5    x 357.372 to 358.044
south scan_in[55:48]          M5    x 358.236 to 358.908
south serdes_tx_data[279:240] M5    x 365.916 to 369.756
south tx_rst_n[6]             M5    x 366.204
south tx_clk[6]               M5    x 376.572
south serdes_rx_data[319:280] M5    x 400.428 to 413.004
south rx_clk[7]               M5    x 402.300
south rx_rst_n[7]             M5    x 412.044
south scan_out[63:56]         M5    x 413.100 to 413.772
south scan_in[63:56]          M5    x 413.964 to 414.636
south serdes_tx_data[319:280] M5    x 421.644 to 425.484
south tx_rst_n[7]             M5    x 421.932
south tx_clk[7]               M5    x 432.300
===== ======================= ===== ====================

.. pin table end

Clocks
======

All four kinds of clock are asynchronous to one another. Every crossing between them is inside the tile (a
Gray-pointer FIFO, a synchronized reset or the register port's handshake), so the chip needs no phase
relation between them.

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - period, func / shift
     - enters
     - insertion at the registers, run R12 (ECO level)
     - uncertainty, setup / hold
   * - core_clk
     - 941.18 ps / 10 ns
     - north, centre
     - 342.2 to 431.7 ps, balanced 375.8 ps, skew 89.5 ps (estimate)
     - 30 / 8 ps
   * - rx_clk[i] (rx_clk0 to rx_clk7)
     - 1777.78 ps / 10 ns
     - south, under partition i
     - 117.1 to 129.5 ps, skew 11.5 to 11.7 ps
     - 50 / 8 ps
   * - tx_clk[i] (tx_clk0 to tx_clk7)
     - 1777.78 ps / 10 ns
     - south, under partition i
     - 85.2 to 126.6 ps, skew 40.7 ps
     - 50 / 8 ps
   * - mgmt_clk
     - 10 ns / 10 ns
     - east
     - 81.6 to 83.0 ps
     - 300 / 8 ps

Insertion is measured by our own clock_insertion script on the routed tile, flat with the partitions'
netlists, at SS with the 5% late derate, from the tile's pin to every register and SRAM clock pin. The
specification's limits are 595 ps of insertion and 100 ps of skew for core_clk, and 350 ps and 80 ps for
rx_clk and tx_clk. The core_clk figures are estimates, because its latest sinks are the SRAM clock pins,
whose load comes from the typical-only view of fakeregfile_64x64. Inside a partition alone, core_clk takes
172.2 to 192.7 ps from the partition's pin to its flops (run R2).

Sign-off of the ECO level gave the mean arrival at the top's port registers as 368.1 ps at SS, 276.8 ps at
TT and 225.5 ps at FF for core_clk, and 76.1, 54.9 and 42.8 ps for mgmt_clk (run R12). They are
estimates, since sign-off sees
the partitions through their views. The link-layer and register-port budgets count from the mean arrival,
and the SDC that ``make views`` writes gives it as a number.

The integrator provides:

- core_clk from the core PLL at the north-centre pin. The link layer's registers must be clocked from the
  same balanced distribution as the tile's registers, because the link-layer budgets count from the mean
  arrival of core_clk at the top's registers. Any difference between the two comes out of the 450 ps.
- rx_clk[i] from the CDR and tx_clk[i] from the serializer of phy i, at the pins under partition i. Their
  trees lie inside the partition, and the SerDes budgets count from the clock at the tile's pin, so the
  SerDes must time its data against the clock as it arrives at that pin.
- mgmt_clk at the east pin.
- A driver at each clock pin at least as strong as BUFx2_ASAP7_75t_R, which the tile was timed with. The
  tile's paths were closed with the uncertainties above, so the jitter at each pin must stay within them.

Resets
======

All resets are active low and asynchronous at the ports. Each is synchronized into every domain that it
clears, so the chip may assert and release it at any time. The core reset reaches every core register of
the top and the partitions 5 core cycles after the port (two synchronizer and three pipeline stages), and
all of them leave reset in the same cycle. The minimum lengths below assume
that the other clocks keep running. What each reset clears and what its ports show while it is asserted is
given in the Granulite-FEC specification, section Resets.

=============== ========================== ==============================================================
reset           enters                     minimum length
=============== ========================== ==============================================================
core_rst_n      north, centre              48 core_clk cycles (45.2 ns)
rx_rst_n[i]     south, under partition i   8 rx_clk cycles (14.2 ns)
tx_rst_n[i]     south, under partition i   8 tx_clk cycles (14.2 ns)
mgmt_rst_n      east                       4 mgmt_clk cycles (40 ns)
=============== ========================== ==============================================================

Constraints by mode
===================

The tile has two modes. Each has its own SDC, constraints/fec_tile_func.sdc and
constraints/fec_tile_shift.sdc, which set the clock periods and scan_en and then read
constraints/fec_tile_common.tcl for the clocks, port budgets and exceptions.

====== ==============================================================
mode   conditions
====== ==============================================================
func   scan_en 0, clocks at their functional periods
shift  scan_en 1, every clock at 10 ns
====== ==============================================================

Port budgets
------------

A budget is the outside delay given to the chip, counted from the reference in the second column. A
budget from the mean arrival counts from the mean arrival of that clock at the top's own registers, which
the SDC finds on the routed layout (at_mean_arrival). The minimum delay is 0 ps throughout. The budgets
are the same in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input
     - output
   * - link_tx_valid, link_tx_data
     - core_clk, mean arrival
     - 450 ps
     -
   * - link_rx_valid, link_rx_data, link_rx_status, link_tx_ready
     - core_clk, mean arrival
     -
     - 450 ps
   * - reg_req, reg_write, reg_addr, reg_wdata
     - mgmt_clk, mean arrival
     - 5 ns
     -
   * - reg_ack, reg_rdata
     - mgmt_clk, mean arrival
     -
     - 5 ns
   * - serdes_rx_data[40i+39:40i]
     - rx_clk[i] at the tile's pin
     - 710 ps
     -
   * - serdes_tx_data[40i+39:40i]
     - tx_clk[i] at the tile's pin
     -
     - 710 ps
   * - scan_in[c], scan_out[c]
     - the clock of chain c, mean arrival
     - 450 ps
     - 450 ps

serdes_rx_data is captured on the falling edge of rx_clk, which gives the SerDes half a period of hold
margin, and serdes_tx_data is launched on the rising edge of tx_clk. scan_en is held at its mode's value by
case analysis, so no path from it is timed in either mode.

Run R2 was built and judged with 0 ps outside on the scan ports in func mode, which sign-off does not
accept (see Open items). The constraints now give the scan ports 450 ps in both modes.

In both modes the SDC drives every input with a BUFx2_ASAP7_75t_R and loads every output with 5 fF, clock
and reset ports included. A weaker driver or a larger load on the chip's side must be paid for out of the
chip's budget.

Exceptions
----------

Each exception has its reason in fec_tile_common.tcl. A bound of one period is 941.18 ps in func mode and
10 ns in shift mode.

.. list-table::
   :header-rows: 1

   * - exception
     - paths
     - reason
   * - set_case_analysis on scan_en (0 func, 1 shift)
     - the scan enable of every scan flop
     - Each mode times only its own paths.
   * - 5% derate (0.95 early, 1.05 late)
     - every cell and wire
     - The specification's on-chip variation.
   * - 10% derate (0.90 early, 1.10 late)
     - fakeregfile_64x64 cell delays
     - The SRAM has a typical view only (0.7 V, 25 C).
   * - set_max_delay of one core period, ignoring clock latency, and no hold check
     - from core_rst_n, mgmt_rst_n, rx_rst_n and tx_rst_n
     - Each reset port reaches only the first stages of its synchronizers, which resolve any arrival. Each
       port takes its own domain's clock at 0 ps so that the timer sees the path.
   * - set_max_delay of one core period, ignoring clock latency, and no hold check
     - between mgmt_clk and core_clk, both ways
     - The register port's request and acknowledge each pass a two-flop synchronizer, and the address and
       data are held still until the acknowledge returns.
   * - set_max_delay of one core period, ignoring clock latency, and no hold check
     - from core_clk to rx_clk[i] and tx_clk[i]
     - The core reset reaches each partition's rx_clk and tx_clk reset synchronizers.

Views and corners
-----------------

``make views`` builds the hand-off views of both levels from their checked routed databases into
build/views/fec_tile/, build/views/fec_tile_eco1/ and build/views/fec_phy/. The partition's LEF and
Liberty are the views that the tile was built with. In run R12 ``make views`` built all 33 files.

.. list-table::
   :header-rows: 1

   * - view
     - files (LEVEL is fec_tile or fec_phy)
     - use
   * - layout
     - LEVEL.gds
     - the tile's GDS holds the eight partitions' layouts
   * - abstract
     - LEVEL.lef
     - placement and routing
   * - timing
     - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - SS (0.63 V, 100 C) for setup, FF for hold, TT for typical timing and power
   * - netlist
     - LEVEL.v
     - the routed netlist
   * - parasitics
     - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - one extraction under three names, since the kit has one set of extraction rules
   * - constraints
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - each mode's SDC as the timer resolved it on the routed block, with the budgets from the mean arrival
       written as numbers

The Liberty views are timing models of the routed block with the clock trees inside their arcs and a
clock source latency of 0. They carry no driver and no uncertainty, which are the chip's to apply. They
are written with the func SDC's derates in place, so a chip that derates the tile's delay arcs again is
pessimistic by 5% of them. Timing taken from these views is an estimate, since it rests on the SRAM's
typical-only view.

Power and IR drop
=================

Power comes from the testbench's sustained workload run at TT. Its activity comes from a simulation without
cell delays, so glitch power is left out. Each partition counts at the power of its own sign-off run, and
each SRAM at what its typical-only Liberty gives plus the 1.5 mW that the specification counts, so the
tile's power and IR figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run, source
   * - power on the workload, whole tile (TT)
     - 168.4 mW (estimate)
     - none stated
     - R12, sign-off of the ECO level
   * - of which the eight partitions
     - 80.2 mW (8 x 10.03 mW)
     - none stated
     - R2, the partition's sign-off
   * - of which the 24 SRAMs
     - 61.4 mW (25.4 mW from Liberty and 24 x 1.5 mW)
     - none stated
     - R2, sign-off's power of each instance
   * - of which the top's own cells
     - 27.1 mW, 10.7 mW of it in the clock tree
     - none stated
     - R2, sign-off
   * - static IR drop at the top, VDD
     - 0.69% (4.83 mV) at clkbuf_6_15__f_core_clk, x 152.9 um, y 125.6 um (estimate)
     - 2%
     - R12, sign-off of the ECO level
   * - static IR drop at the top, VSS
     - 0.92% (6.46 mV) at g_phy7_u_phy_clock_3, x 368.8 um, y 100.4 um (estimate)
     - 2%
     - R12, sign-off of the ECO level
   * - static IR drop inside a partition
     - 0.31% (2.2 mV, VSS)
     - 1%
     - R2, the partition's sign-off

The specification's limit of 3% a rail is shared as 1% inside a partition and 2% at the top, since the
drops of the two levels add. Sign-off analyses the tile with ideal supplies at its M7 pin shapes over their whole length, at 0.7 V.
The drop in the chip's own grid up to those straps is not part of the 3% and must be budgeted by the chip.

Scan chains
===========

The tile has 84 scan chains. Chains 8i to 8i+7 run through partition i, chains 64 to 82 are the top's
core_clk chains and chain 83 is the top's mgmt_clk chain. Every flop is a scan flop, every chain stays in
one clock domain without lockup latches, and each chain c runs from scan_in[c] to scan_out[c]. scan_en is 1
in shift mode. The partitions' chains have their pins under their partition on M5, and the top's on the
north edge on M7, each pair above the stretch of the strip that its chain covers.

ASAP7's scan flop (SDFHx1 and its larger sizes) has only a QN output, so every flop inverts the data that
it passes on. A chain of an odd
number of flops delivers scan_in inverted at scan_out, and the tester must expect that.

The lengths below are those of run R12 at the ECO level, from the shift simulation of our own scan_shift
script, which shifted a pattern through all 84 chains (36,234 flops, longest 470). The stitching is redone on every
build, so the lengths can change.

=============================================== =========== ======= ==========================
chains                                          clock       flops   scan_out against scan_in
=============================================== =========== ======= ==========================
8i                                              rx_clk[i]   380     upright
8i+1                                            tx_clk[i]   207     inverted
8i+2                                            core_clk    469     inverted
8i+3 to 8i+7                                    core_clk    470     upright
64, 65, 67, 69, 70, 72, 74, 76, 77, 79, 81      core_clk    469     inverted
66, 68, 71, 73, 75, 78, 80, 82                  core_clk    470     upright
83                                              mgmt_clk    67      inverted
=============================================== =========== ======= ==========================

Offset list
===========

The specification asks for every scheduled clock offset with its sink, the path it serves and the slack
with and without it. None is scheduled in run R12, so the list handed over is empty. Our own offsets
script checked 36,216 sinks of core_clk, rx_clk and tx_clk at the ECO level and found none beyond its
clock's skew limit from the balanced arrival, and flat timing passes without one (+11.5 ps setup at SS,
+1.6 ps hold at FF, own flat_timing, R12).

core_clk spans 342.2 to 431.7 ps over its 31,520 sinks (balanced arrival 375.8 ps), a skew of 89.5 ps
against 100 ps, flat at the ECO level in run R12 (own clock_insertion; estimate, since the SRAMs' model is
typical only). The latest sinks are registers of the syndrome queue (u_syndrome_queue/landing_age[48]),
the earliest the flops of partition 6's tx_fifo. rx_clk and tx_clk stay at 11.7 ps and 40.7 ps.

Open items
==========

fec_phy, fec_tile and the ECO level gave SIGNOFF PASS under ``--release`` in run R12's one ``make signoff``, and every
own script passes on them. Nothing is listed in signoff/pending. What remains is the project's own:

- The partitions' fast views read up to 15.2 ps more hold slack at their scan inputs than flat timing
  does (run R5, before the fix in the tile's ECO). The tile's ECO repairs those paths with 15 ps more margin, and flat
  timing then passes, but the views themselves are unchanged. A top that uses them elsewhere should
  leave that margin on the partitions' scan inputs.
- The tile's figures that rest on fakeregfile_64x64 (power, IR drop, SRAM paths, core_clk insertion)
  are estimates, because its timing and power views are typical only.
