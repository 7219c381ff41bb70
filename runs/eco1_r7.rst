Run R7: functional ECO 1, layout and sign-off (release 1.2)
===========================================================

Run R7 built the ECO's layout again with the two fixes that run R6 asked for, and ran the ECO level's
sign-off. It used run R6's build folder, in which release 1.1 had been rebuilt from an empty folder to
R5's layout. Every stage of release 1.1 was found up to date by the content of its inputs, and only the
ECO's stages ran.

Fixes
-----

- The stage now removes, with each gate that the plan removes, any buffer of the flow that the removal
  leaves without a driver. Run R6 had left place6508 with an undriven input, which sign-off's structure
  check failed. The ECO removed 161 cells instead of 160.
- The repair on the extracted layout is a stage of its own (``flow/eco1_repair.tcl``). It makes only
  threshold-voltage swaps, one at a time on the worst setup path, on the database itself. In run R6
  OpenROAD's repair_timing made the same kind of swaps but took the wires off 101 nets, and routing those
  nets again in a sixth run started at 589 markers. A swap through the database keeps every wire, and
  the stage fails if any net has lost its wires.

The repair stage was first tried on run R6's sixth routed patch (-27.5 ps). It made 10 swaps and read
+11.8 ps of setup, +7.5 ps of hold, no slew miss and no net without wires. The same database with one
net's wire cut by hand stopped the stage on its check::

    Error: eco1_repair.tcl, 43 ECO: 1 nets have no wires before the repair (u_reg_block/_03552_)

Layout
------

The plan is the file of run R6 (plan.tcl is the same to the byte), and its summary now also counts the
717 nets that its edits touch.

::

    ECO: 314 cells added (0 of them ties), 161 removed, 29 pins rewired
    ECO: 6647 fill cells taken out around the new cells
    ECO: clear_on_read$_SDFFE_PN0P_ clocked by clknet_leaf_545_core_clk
    ECO: repair added 21 buffers; 0 start cells that it resized got their masters back
    ECO: 743 nets touched, 519 wires cleared

The incremental route went from 2,632 markers to 345, 256, 3 and 0 in five passes. The route check found
no marker in both of its runs.

=============================== ============= =============== ====================
stage                           setup (ps)    hold (ps)       slew misses
=============================== ============= =============== ====================
release 1.1 after its ECO       +19.5         +8.8            0
after the ECO's route           -29.0         +7.4            11 pins, up to 3 ps
after the swaps (14 cells)      +12.6         +7.4            0
=============================== ============= =============== ====================

These are the flow's own timer on its own extraction. Thirteen swaps were made on the worst setup
paths, each one flavour faster (RVT to LVT, or LVT to SLVT), and one on the driver of the slew pins
(eco1_33, an OA21x2 from RVT to SLVT). No swap was undone. Flops, macros and clock cells keep their
masters.

The new cells, highlighted in the ECO'd tile's register strip (``make eco1-image``, drawn from the
routed database). Most of them stand in one cluster near the register block's counters, and a few follow
old nets whose loads lie further west:

.. image:: images/fec_tile_eco1_added_r7.png

The whole ECO'd tile after its route check, drawn by flow/layout_image.tcl in the ECO's folder without
the supply straps and scaled to 1000 pixels:

.. image:: images/fec_tile_eco1_routed_r7.png

Sign-off
--------

The first run, ``signoff run signoff/fec_tile_eco1.toml``, failed frozen placement on one removal,
place6508, which is now listed under frozen.except with its reason. The second, with ``--record``:

=========== ====== ==============================================================================
check       result figure or failure
=========== ====== ==============================================================================
frozen      PASS   7 of 7: ports, pins, pin order, outline, clock tree and placement unchanged
                   outside the listed exceptions, and no exception unused
equiv       PASS   6 of 6: the routed ECO'd tile equals the synthesized patched RTL
slack       PASS   36 of 36: setup +12.6 ps at SS, hold +7.4 ps at FF (func)
electrical  PASS   13 of 13
structure   PASS   7 of 7
parasitics  PASS   3 of 3
drc, lvs    PASS   3 of 3 and 7 of 7
goals       PASS   cells_added 335 (at most 345), nets_rerouted 949 (at most 1,075)
bench       PASS   32 of 32: the patched bench on the patched RTL
gatesim     FAIL   19 of 24: the patched bench fails workload, lock and reset_min on the netlists
mutants     ERROR  the patched bench fails workload on the RTL as Yosys reads it
power, ir   ERROR  no workload activity, since the workload fails on the final netlist
levels      FAIL   no run of fec_phy's own had judged this build's partition GDS yet
=========== ====== ==============================================================================

Frozen figures: cells_added 335 (the plan's 314 and the repair's 21 buffers), cells_removed 161,
cells_resized 26 (threshold-voltage swaps of start cells), cells_moved 0, nets_rerouted 949.

The bench's failures on the netlists are the patched bench's, not the layout's. The released bench on the
ECO's netlists passes those three tests (and fails registers only, where 0x003 is now CONTROL), and the
patched bench fails them on release 1.1's own netlists too.

Bench on the netlists
---------------------

The patched bench gave different traffic on the RTL and on the netlists (workload: 1,261 corrected
codewords and a fit of 3.9997 cycles on the RTL, 1,263 and 4.0000 on the netlists), while the released
bench gives the same runs on both. Verilator runs a nonblocking assignment in a task of an initial block
as a blocking one (its INITIALDLY warning, at 58 places), so a flop on the same clock takes a reset or a
reg_* value either at the edge where the bench sets it or at the next one, by the order in which the
build evaluates its flops. The patch's new code changed that order for the register block's management
flops, and one register access took 96 cycles on the released RTL, 106 on the patched RTL and 117 on the
patched netlists. Every later poll, read and reset then moved, and three marginal checks failed:

- workload: the check added 0.5 before a cast that already rounds, so a fit of 4.0000, printed as 4.00,
  was judged as 4.01 against the limit of at most 4.0 cycles.
- reset_min (one start state): a block accepted from the random start state at cycle 4 was still owed to
  the serializer once the start had run past about 556 cycles.
- lock: phy 5's search for lock at false offsets ran 797 to 809 blocks, past the receive scoreboard's
  window of 800.

In the patched copy, the four resets and reg_req, reg_write, reg_addr and reg_wdata now reach the tile
1 ps after the bench sets them, and the bench's own monitors read the delayed signals. The three checks
are corrected there too: the cast alone rounds, blocks from the random start state are owed nothing once
the reset is asserted, and the window is 2,000 blocks (a match still needs the same data and the latency
band). With the fix, 11 of the 12 runs give the same log on the RTL and on both netlists, and workload
reads 4.0001 by the fit everywhere (1,265 codewords). The released bench is unchanged and keeps the same
race, hidden only because its builds happen to order those flops alike.

Sign-off after the fix
----------------------

A ``make signoff`` was then started on the same build (commit 86d4aee). Its partition run gave SIGNOFF
PASS, but with the tile's run, the ECO's and a second ECO run for the record side by side, the machine
ran out of memory and the kernel killed one OpenROAD step of 25.2 GB. The target now runs the tile's and
the ECO's sign-off one after the other (commit f4b1b78). The ECO's record run was made again alone:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS fec_tile_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

With the record committed (commit 099aaf7), ``signoff run signoff/fec_tile_eco1.toml --release`` on the
same build gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fec_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults

================================= ============================= =============================
figure                            release 1.1 (run R5)          release 1.2 (run R7)
================================= ============================= =============================
setup at SS / hold at FF (func)   +17.5 ps / +8.8 ps            +12.6 ps / +7.4 ps
cells placed                      62,830                        63,004
cell area                         8,845.8 um2                   8,864.2 um2
wire length                       571,255 um                    579,457 um
power on the workload (TT)        168.3 mW                      168.4 mW
static IR drop, VDD / VSS         1.27% / 1.39%                 1.27% / 1.39%
mutants caught, all / control     30 of 30, 19 of 20            29 of 30, 19 of 20
================================= ============================= =============================

The power figures rest on the SRAMs' typical-only model and are estimates. Our own scripts on the ECO'd
tile (``make own-fec_tile_eco1``, the flow's netlist and extraction) passed flat timing (+12.6 ps setup,
+1.8 ps hold), clock insertion (core_clk 442.0 ps, skew 94.8 ps), offsets, hold buffers (2.28%), the
SLVT share (0.5%), the scan shift through 84 of 84 chains, and the burst runs (sustained, burst and
workload) on the ECO'd tile's final netlist with the fixed bench, 3 of 3.

Two mutants survive the patched bench. Mutant 108 (control) is release 1.1's tile survivor 108, which
the partition bench catches (runs/bench_mutants.rst). Mutant 28 (all) inverts bit 3 of
``pool_late_next`` in rtl/syndrome_queue.sv (line 218), phy 3's flag that one of its records in the
pool turns late in the next cycle. Release 1.1's bench caught the same mutant in its rx_cut run (run
R5), so the patched bench's input delays moved rx_cut off the case. A test aimed at it, with late drops
of phy 3's pooled records, has been written since (a sweep of late records in the rx_cut run, which
fails on a hand-made copy of the mutant), but it has not been run through sign-off and is not in the
repository yet.

Not run here: a ``make signoff`` through every level in one go.
