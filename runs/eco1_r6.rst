Run R6: functional ECO 1, clear on read (release 1.2)
====================================================

Run R6 rebuilt release 1.1 from an empty build folder and applied the first functional ECO to its routed
tile: the CONTROL register at 0x003, whose bit 0 (CLEAR_ON_READ) makes a read of a counter clear it in
the cycle in which its value is sampled (interface specification, section Clear on read). The method is
in the plan, section Functional ECO 1.

Change and review
-----------------

The change was reviewed before the RTL was patched, against the requirements and the interface
specification only. The review found ten cases (doc/design_review.rst, rows E1 to E10). Two were faults
of the change as asked: a clearing read cut short by mgmt_rst_n loses its count (E1), and a core reset
alone turns the bit off, after which firmware that sums the returned values counts every event again
(E5). Both are specified as outcomes, with what firmware must do. The rest were gaps in the wording.

The RTL change is 18 lines of rtl/reg_block.sv (eco/eco1_rtl.patch): the CONTROL flop, its write and
read, and a clear strobe that is the write strobe or a read while the bit is set. The bench change
(eco/eco1_tb.patch) was written from the specification, not from the RTL.

Tests
-----

The bench may hold twelve runs, and the released bench has twelve, so the new tests are in the runs
registers, traffic and traffic +seed=7.

========================================== ===============================================================
test                                       what it shows
========================================== ===============================================================
CONTROL                                    reads 0 after reset, 1 after a write of 0xFFFFFFFF, 0 after a
                                           write of 2; a read of it has no side effect
reads of other addresses                   with the bit at 1, reads of ID, ENABLE, LOCK, CONTROL, unused
                                           words and aliases leave all 40 counters at the link_rx totals
collision sweeps, phys 0 to 4              a clearing read in the cycle of a corrected codeword, of
                                           corrected symbols (+2), of an uncorrectable codeword, of a
                                           late drop and of a lock loss: every read returns 0 or the
                                           increment, and the returned value and the rest equal it
mid-traffic, all eight phys                clearing reads of every counter, then plain reads; the sums
                                           equal the link_rx totals
mgmt_rst_n and core_rst_n during a read    outcomes of rows E1 and E5
saturated counter (make eco1-checks)       proved from any register state for two counters, since no
                                           bench run reaches 2^32 events
========================================== ===============================================================

The collision sweeps step the offset between an event codeword's block B on link_rx and the mgmt_clk edge
that takes the read, and pass only when the reads that returned the event and those that did not lie
exactly one step apart, so that a read fell in the event's counting cycle. Six broken copies of the
register block were each caught: a clear one cycle late, a clearing read that drops or double-counts its
own cycle's event (all three by the sweeps only, not by the traffic runs), reads that clear with the bit
at 0, a read of 0x015 that clears, and a clear that decodes only nine address bits.

The bench change also mends one released check. A block A that leaves in the first cycles of a core reset
made the bench report its missing block B as an error. The released runs never placed a reset there; the
new timing of the registers run did. The patched bench waits for the reset to end, and the released bench
stays as it was.

Not covered by the bench: a clearing read that meets a +2 increment of the uncorrectable or drop counter
(an engine verdict with a header fault, an overflow with a late drop), overflow drops and engine-verdict
lock losses in the sweeps, a mgmt_rst_n during a write of CONTROL, and a core reset sweep beyond four
offsets. The sweeps rest on fixed internal delays with one phy at work, which the specification does not
promise; if those change, the sweeps fail rather than pass.

Derivation
----------

``scripts/eco_derive.py`` compared the register block of release 1.1's netlist with that of the patched
RTL, synthesized with the tile's own settings. The old block had 8,733 cells, of which the flow had
taken out 677 buffers, so 8,056 remained in the routed tile; the new block has 8,942. Of the 1,540
registers, 1,278 had a next state that differed on the patterns, nearly all of them counter bits, with
response_data[0] among them, and CONTROL was new.

::

    round 1: 1279 targets differ
      new register clear_on_read
    round 2: 1278 targets differ
    round 3: 81 targets differ
    round 4: 73 targets differ
    round 5: 0 targets differ
    proof 1: FAILED reg:counter[1][545] reg:counter[1][417] ... (12 targets)
    round 1: 12 targets differ
    round 2: 6 targets differ
    round 3: 0 targets differ
    proof 2: every register and output equal
    {"cells_added": 314, "cells_removed": 160, "pins_rewired": 29, "verified": true}

Forty replacements, one per counter, each mended 30 to 32 bits with two or three new cells. The rest
were bit 0 or 1 of a counter, where the old netlist folds the clear into the sum differently, at one to
four cells each. The first proof found twelve targets that the simulated patterns had passed wrongly,
each a low counter bit; their counterexamples, with 63 neighbours each, joined the patterns, and the
second proof held. The plan adds 314 cells (one of them the CONTROL flop), removes 160 gates of the old
clear logic and rewires 29 pins; where the new logic ends in a new cell, that cell drives the old net, so
only one pin changes at each of those nets.

An earlier version of the script reused old nets and constants on their simulated values alone and took
the first proof failure as its last word. It reached 409 cells with three targets rebuilt from scratch;
the neighbours of each counterexample took that to 314. The derivation is deterministic: the plans of
the development build and of run R6 are the same file.

Layout
------

The first layouts of run R6 failed in the ECO stage, each for a cause that the next one answers:

============ ===================================================== ==========================================
attempt      result                                                cause and fix
============ ===================================================== ==========================================
1            route clean after 6 passes, setup -280.8 ps, 253      new loads on old nets that were buffered
             slew and 4 capacitance misses                         for their old loads only (a flop's QN at
                                                                   720.9 ps, 55.3 fF); repair of the
                                                                   touched nets added
2            RSZ-3006 in repair_design                             dont_touch start cells cannot take a
                                                                   buffer before their pins; a resized start
                                                                   cell gets its master back instead
3            repair: 20 buffers, setup -27.7 to +25.7 ps on the    a new cell beside a flop; new cells keep
             estimate; DRT-1231 at a counter flop's SE pin, and    a site free on each side
             the retry stuck at 338 markers
4            route clean after 7 passes, setup -17.1 ps, 13 pins   no move that keeps the wires was left on
             up to 2.5 ps over 320 ps                              the extracted layout; a final repair of
                                                                   threshold-voltage swaps added
5            setup +6.2 ps, hold +7.3 ps, no slew or capacitance   none needed
             miss (the stage's own extraction and timer)
============ ===================================================== ==========================================

Attempts 4 and 5 are one run of the stage, since the final repair follows the route in the same script
(commit ee09616). The stage's figures::

    ECO: 314 cells added (0 of them ties), 160 removed, 29 pins rewired
    ECO: 6647 fill cells taken out around the new cells
    ECO: clear_on_read$_SDFFE_PN0P_ clocked by clknet_leaf_545_core_clk
    ECO: repair added 21 buffers; 0 start cells that it resized got their masters back
    ECO: 793 nets touched, 569 wires cleared
    [INFO DRT-0199]   Number of violations = 0.
    ECO: worst setup -17.1 ps, worst hold 7.3 ps, 13 slew and 0 capacitance misses   (after the route)
    ECO: final repair swapped the threshold voltage of 20 cells
    ECO: worst setup 6.2 ps, worst hold 7.3 ps, 0 slew and 0 capacitance misses

Before the ECO, release 1.1's tile read +17.5 ps of setup and +8.8 ps of hold in sign-off (run R5), and
the flow's own timer read +19.5 ps and +8.8 ps on the same layout. The ECO's paths are the register
block's: the worst after the route ran from block_lock[0] through the new read multiplexer of
response_data[0]. The partition was not touched: build/fec_phy/final.gds has the same content before and
after the ECO, and the ECO'd tile's GDS takes it in as it is.

The ECO'd tile after its route check, drawn by flow/layout_image.tcl in the ECO's folder without the
supply straps and scaled to 1000 pixels:

.. image:: images/fec_tile_eco1_routed_r6.png

Sign-off
--------

The ECO'd tile's layout (build/fec_tile_eco1/12_route_check.odb) went through part of its sign-off, with
``signoff run signoff/fec_tile_eco1.toml --only design,frozen,equiv,placement,size,structure,slack,
electrical,corners,parasitics,goals``. The whole run, its ``--record`` and ``--release`` runs, the own
scripts on the ECO'd tile, its GDS checks and its views did not run in this session.

=========== ====== ==============================================================================
check       result figure or failure
=========== ====== ==============================================================================
equiv       PASS   6 of 6: the routed ECO'd tile equals the synthesized patched RTL (8,987 registers'
                   next states, clocks and resets, 5,152 macro inputs), compared with scan_en = 0
slack       PASS   setup +13.2 ps at SS, hold +7.5 ps at FF (func); release 1.1 read +17.5 and +8.8
electrical  PASS   13 of 13
placement   PASS   4 of 4
size        PASS   2 of 2
design      PASS   14 of 14
corners     PASS   11 of 11
structure   FAIL   one undriven pin, u_reg_block.place6508.A
frozen      FAIL   the exception FILLER_* matches no change
parasitics  FAIL   101 of 67,661 loaded nets without parasitics, such as u_reg_block/net6788
goals       FAIL   the bench figure that a limit's goal needs was not run
=========== ====== ==============================================================================

Frozen figures: cells_added 335 (the plan's 314 and the repair's 21 buffers), cells_removed 160,
cells_resized 30, cells_moved 0, nets_rerouted 1,001. Ports, pins, pin order, outline, clock tree and
placement passed their frozen items apart from the unused exception.

Causes, read from the database and the reports:

- structure: place6508 is a buffer that the flow added to release 1.1 after synthesis, on the output of
  a gate that the plan removes. The plan removes gates of the synthesized netlist only, so the buffer
  stayed with its input undriven and its output without loads. The ECO stage must also remove the
  flow's buffers that a removed gate leaves without a driver (a change written after the run and not
  yet run, so not in the repository).
- frozen: fill keeps its names and places where it goes back, so the exception is not needed and is
  taken out of signoff/fec_tile_eco1.toml.
- parasitics: the 101 nets (u_reg_block/net6788, net7219, net8874 and others) have no wires in the
  ECO'd database, and none of them is among the 793 nets that the stage touched. They are nets of the 20
  cells whose threshold voltage the final repair swapped after the route: repair_timing's swaps take the
  wires off the swapped cells' nets. The final repair must either swap masters without that, or route
  those nets again in an incremental route of its own.
- goals: not a fault of the layout; the goals check needs the bench's figure, which this partial run
  left out. The ECO's own goals on cells_added and nets_rerouted are still to be added from these
  figures.

Next attempt
------------

A sixth run of the stage, with both fixes written into it (the flow's buffers left undriven go with the
removed gates, and the nets that the final repair's swaps leave without wires are routed again), was
started at the end of the session and is not in the repository. It removed 161 cells (the 160 and
place6508) and touched 743 nets; its route went from 3,378 markers to 0 in six passes, and its timer then
read -27.5 ps of setup and +7.5 ps of hold. The final repair swapped 12 cells and left 72 nets without
wires, whose route started at 589 markers when the run was stopped. The route of a patch thus varies by
10 ps or more of setup between runs whose inputs differ by one removed buffer, which the repair must
allow for.

Metal-only alternative
----------------------

Release 1.1 holds no spare cells, so this ECO is an all-layer change. A metal-only version of the same
patch would have needed, within reach of the register block, spares of 29 kinds: 58 OA21x2, 36 OR3x1,
31 AND3x1, 27 OA211x2, 23 AO21x1, 19 INVx1, 17 AND2x2, 16 each of AOI21x1, NOR2x1 and OR4x1, 15 NAND2x1,
39 more of 17 other kinds, one flop for CONTROL, and buffers for the repair (21 here). A patch built
for spares would be mapped onto fewer kinds, such as NAND, NOR, AOI and a flop. These would have to be
placed among the register block's counters before release 1.1 was routed, with their inputs tied, and
the repair of the overloaded old nets would then have to be done by sizing alone.
