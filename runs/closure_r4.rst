R3b to sign-off: the tile's ECO, and a rebuild from a clean checkout
====================================================================

This record continues run R3b (runs/closure_r3.rst): the tile routed to 0 markers, then its ECO, route
check, GDS and sign-off. The flow's thread counts are now pinned by level (commit 2aebb31: 4 for
fec_phy, 8 for fec_tile, the counts of R3 and R3b), so that a plain ``make signoff`` repeats them.

The ECO and the router's pin access
-----------------------------------

R3b's ECO (flow of commit b76beee) added 219 cells (207 hold buffers, 11 slew buffers, one split) and
cleared 1,541 wires. Its router then stopped at the start of the third pass over the die, twice, each
time on pins that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_syndrome_queue/pool_header\[33\]$_DFFE_PP_/SI does not have access point
   ECO: u_syndrome_queue/pool_header\[33\]$_DFFE_PP_/SI has no access point; its nets are routed again (attempt 1)
   [ERROR DRT-1231] Pin u_syndrome_queue/pool_syndrome\[184\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_reg_block/counter\[1\]\[558\]$_DFFE_PP_/SI does not have access point
   ECO: u_syndrome_queue/pool_syndrome\[184\]$_DFFE_PP_/SE has no access point; its nets are routed again (attempt 2)

The router raises DRT-1231 when a pin lies in a routing window but none of its access points does
(``FlexDRWorker::initNet_term_helper`` in OpenROAD's detailed router); the third pass shifts the windows,
and the same three pins failed in the same pass in both runs of the stage below. Every try started the whole die again:
about 35 minutes to that pass with the cleared wires of the run below. The stage's retry took only the
first pin that the router named, so the second of the two pins would have cost one more try.

Commit 4a55f6a changes two things in flow/eco.tcl: a retry clears the nets of every pin that the
router names, and, at the tile, the nets of cells beside a new or moved cell (two sites or less, in its
row and the rows above and below, clock nets aside) are routed again from the start. The second part
did not prevent the failures, since the three pins stand away from the ECO's cells: the run at
4a55f6a failed on the same pins in the same pass (first pool_header[33], then the other two together).
The partition's ECO stage ran again with the new script and wrote a byte-identical database, so its
signed-off layout stands.

.. code-block:: text

   ECO: worst setup -15.6 ps, worst hold -4.3 ps, 76 slew and 0 capacitance misses
   ECO: 2463 cells stand beside a new or moved cell
   ECO: 219 cells added, 0 removed, 4934 nets touched, 4715 wires cleared
   [INFO DRT-0199]   Number of violations = 13369.     (first pass, 20 minutes)
   [INFO DRT-0199]   Number of violations = 1480.      (second pass, 10 minutes)

A clean checkout rebuilt
------------------------

``make signoff`` was started from a clean clone of commit 2aebb31 with an empty HOME, beside the runs
in build/. Its partition came out byte for byte equal to R3's: the netlist, every database from
detailed placement to the ECO, the DEF, the Verilog, the LEF and the three Liberty views (the GDS
differs, as it carries its date). Its tile matched R3b through global placement; its detailed
placement, from identical inputs at the same 8 threads, mirrored one cell fewer (23,552 against
23,553 cells), so the tile's layout does not repeat exactly. Global route then gave the same figures as
R3b's (-54.6 ps / -1.6 ps before repair, +13.9 ps / +12.6 ps after). The run was stopped before its
detailed route, because two routers of the tile at about 24 GB each do not fit the machine's 47 GB.

The ECO's result
----------------

The run at 4a55f6a cleared the three pins' nets in its second try and then went through. Its router did
not reach 0 markers: it stood at 2,274 from the fifth pass to the 64th (Metal Spacing on M2 764 and M1
418, end-of-line keep-out on M2 270, shorts on M2 146), most of them between the clock tree's leaf wires,
which the ECO keeps, and the rails or the queue's nets. The route check's own two checks of the written
layout, on grids half a tile apart, found 784 and 324 markers with none in both, and sign-off's DRC deck
passed the GDS (0 violations, below). The ECO stage took 2 hours 20 minutes in all, of which the two
failed tries took about 70.

.. code-block:: text

   AFTER ECO
   worst slack max 9.7
   worst slack min 13.8
   tns max 0.0

Sign-off of the tile (R3b)
--------------------------

``signoff run signoff/fec_tile.toml -j 12 --record`` on the routed tile (flow of commit 4a55f6a, the
partition of R3) gave SIGNOFF FAIL in 26 minutes: 25 checks passed, and the only misses are slew. The
figures went to runs/signoff.csv.

==================================== ===================== =====================
figure (sign-off)                    R2                    R3b
==================================== ===================== =====================
setup slack, func, SS                -3.1 ps               +10.0 ps
hold slack, func, FF                 +3.4 ps               +13.8 ps
static IR drop, VDD / VSS            2.18% / passed        1.37% / 1.29% (limit 2%)
port buffers                         772 ports bare        0 ports bare (passes)
slew misses at SS / TT / FF          19 / 1 / 0            49 / 24 / 35 (limit 320 ps)
clock slew at TT                     94.8 ps, 5 pins       80.9 ps, 4 pins (limit 60 ps)
core_clk port skew (SS)              not recorded          32.5 ps (limit 47.1 ps)
DRC, LVS                             pass, pass            pass (0), pass
gate-level bench (synth and final)   24 of 24              24 of 24
die                                  65,892 um2            67,572.7 um2 (goal 68,111)
cell area                            8,575.7 um2           9,034.1 um2
power on the workload (TT)           168.7 mW              168.5 mW (estimate: typical-only SRAM model)
==================================== ===================== =====================

The slack, IR drop and port-buffer rows of signoff/pending are removed, as sign-off asked. The six
slew rows and the two clock-slew rows describe R3b. The worst slew pins:

.. code-block:: text

   g_column[3].u_patch/_0816_/A          320.00  426.71 -106.71 (VIOLATED)
   g_column[3].u_tx_path/skid_data[128]$_DFFE_PP_/SI  320.00  398.60  -78.60 (VIOLATED)
   g_column[3].u_patch/link_rx_data[102]$_DFF_P_/QN  320.00  398.44  -78.44 (VIOLATED)

Cause, as far as read: before its edits the ECO counted 76 slew misses on the extracted wires, but its
``repair_design`` found only 15 nets to mend, with the warning ``[WARNING EST-0027] no estimated
parasitics. Using wire load models.``: it judged the nets by wire-load models, not by the routed wires or
the global routes, so the long nets of the transmit path (100 to 112 pins) and the patch logic's
link_rx_data registers kept their slew. The FF corner misses as well, which shows that the wires' RC,
not the cells, sets these slews. The next ECO round is to give ``repair_design`` the global routes'
parasitics (``estimate_parasitics -global_routing`` after ``global_route -start_incremental``) and to read
the worst nets' drivers and port nets; it has not been run.

Burst runs on the netlists
--------------------------

Sign-off's gate-level runs of the tile's bench (gatesim: the tile's synthesized netlist and its routed
netlist of R3b, each with the partitions as RTL, four runs each with different initial values) printed
the same BURST lines in all four runs and on both netlists, and these equal the RTL's figures in
runs/bench_bursts.rst line for line:

.. code-block:: text

   BURST sustained: codewords in error 720, corrected 720, uncorrectable 0
   BURST sustained: decode without waiting 15 to 16 cycles, longest wait 7 cycles, longest syndrome to correction write 23 cycles, least slack to the read 96 cycles
   BURST burst: codewords in error 150, corrected 150, uncorrectable 0
   BURST burst: deepest queue occupancy 16 of 24 entries, overflow drops 0, late drops 0, model agrees with link_rx on 150 of 150 codewords
   BURST burst overflow: codewords in error 147, corrected 129, uncorrectable 18
   BURST burst overflow: deepest queue occupancy 24 of 24 entries, overflow drops 18, late drops 0, model agrees with link_rx on 147 of 147 codewords
   BURST workload: codewords in error 3200, corrected 1438, uncorrectable 1762
   workload: 1261 corrected codewords delivered in 5054 saturated cycles, 3.9997 cycles each by the fit, 4.0079 by the window

A run with the partitions' routed netlists in place of their RTL was not made.

The layout of the tile after its ECO is runs/images/fec_tile_final_r3b.png (and, smaller, in the
README).

Our own scripts on R3b
----------------------

``make own-fec_tile`` on the routed tile of R3b with the partition of R3 (sign-off's netlists and SPEF of
both levels):

.. code-block:: text

   PASS flat_timing: worst setup 6.7 ps (func SS, TNS 0.0), worst hold 5.5 ps (func FF, TNS 0.0)
   PASS clock_insertion: core_clk insertion 444.4 skew 99.0 ps, rx_clk* insertion 129.4 skew 11.5 ps, tx_clk* insertion 127.2 skew 40.7 ps
   PASS offsets: no offset scheduled (36215 sinks checked)
   FAIL hold_buffers: cannot run: 3996 cells named hold*, but the flow's logs report 3931 hold buffers inserted
   PASS vt_share: SLVT 0.4% (230 of 64770 cells)
   PASS floor_metrics: starting utilization 50.9%, widest channel 2.160 um
   PASS scan_shift: 84 of 84 chains shift through (36234 flops, longest 470)
   PASS port_buffers: 3346 of 3346 connected ports buffered: 3330 by their own buffer, 16 by the partition's buffer behind the pin they are wired to

Flat timing, which R2 missed by 55.3 ps of setup and 9.0 ps of hold, passes, and so does core_clk's skew
at every sink (R2: 107.9 ps). The hold-buffer script refuses to run, because the cells named hold* in
the database outnumber the hold buffers that the repair stages' logs report. Counted in the stage
databases: 3,539 after the tree's repair (its log: 3,376), 3,799 after global route (log: 348 more),
3,996 after the ECO (log: 207 more). The cause of the first gap is not read, and the script stays
failing (listed in signoff/pending).

Since sign-off's port_buffers item now passes at the tile, our own port_buffers script, which stood in
for it, is retired with this record; the run above is its last.

``make views`` then built all 22 view files of both levels.

What was not run
----------------

- A second ECO round for the slew misses, and any reading of the clock-slew pins.
- A ``make signoff`` from a clean checkout to its end (stopped at the tile's global route, above).
- A gate-level burst run with the partitions' routed netlists in place of their RTL.

With signoff/pending rewritten, ``signoff run signoff/fec_tile.toml --only electrical,slack,ir,clocks``
on R3b gave slack and IR PASS and electrical and clocks OPEN (every miss under its row): SIGNOFF PARTIAL,
as ``--only`` gives. ``.ci/run`` passed from a clean clone of commit 61602ab with an empty HOME in 16
minutes.
