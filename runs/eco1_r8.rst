Run R8: release 1.2 from an empty build folder
==============================================

Run R8 built every level of release 1.2 with one ``make signoff`` from an empty build folder: both
levels of release 1.1 to GDS, the ECO on the routed tile, ``signoff run --release`` at fec_phy, fec_tile
and fec_tile_eco1, our own scripts and the views. Every level gave SIGNOFF PASS with ``--release``.

The build started at commit 338fc6e in an empty folder. Once the tile's detailed route had finished, the
make was stopped during the tile's ECO stage and started again at commit 2583843, whose only change to
the flow is the ``signoff`` recipe (below). Every finished stage was found up to date by the content of
its inputs, and the stopped stage ran again from its start. Every stage and every sign-off run therefore
had the inputs of commit 2583843.

Bench for mutant 28
-------------------

Run R7 left mutant 28 alive: bit 3 of ``pool_late_next`` inverted in rtl/syndrome_queue.sv (line 218),
phy 3's flag that one of its records in the pool turns late in the next cycle. The patched bench's rx_cut
run now follows its four late-fill trials with a sweep of 27 more (commit 338fc6e). Three sets of late
phys around phy 3 (0x1C, 0x38 and 0x0E) meet three clock stop lengths (49 to 51 cycles) and three fill
lengths (8, 10 and 12 codewords), so that late records also reach the last free entries of the pool.
Each late record must be corrected or dropped, and no other phy's counts may change. On the ECO's
netlists of run R7 (``signoff run signoff/fec_tile_eco1.toml --only design,bench,gatesim,mutants``):

::

    rx_cut: late fill, late arrivals in a filling pool, 4 corrected and 8 dropped late, 8 queue drops in all
    rx_cut: late sweep, late arrivals in a filling pool, 24 corrected and 57 dropped late, 64 queue drops in all
    PASS  bench        32 of 32 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 453 s

Mutant 28 is now caught in rx_cut, and the mutants check reads 30 of 30 and 19 of 20. The one survivor is
the tile's survivor 108 of release 1.1, which the partition bench catches (runs/bench_mutants.rst).

Register block proofs
---------------------

``make eco1-checks`` now covers all 40 counters instead of two (commit caaf7ee). For each counter, from
any register state, a clearing read returns the value and leaves exactly that cycle's increment, at any
value and at and one below saturation. A plain read leaves the saturating sum, and a clearing read of
another address leaves the counter counting. Each case is reached with every increment that the
counter's kind can take (+1 for corrected codewords and lock losses, +2 for uncorrectable codewords,
+3 for corrected symbols and queue drops, which come from two-bit ports), and larger increments are
shown to be unreachable. The run gives 1,008 of 1,008 in about two minutes. A copy of the patched
register block whose clearing read drops the uncorrectable counter's increment failed 24 of them (the
clear, saturated clear and nearly saturated clear proofs of each phy's uncorrectable counter).

Sign-off recipe
---------------

``make signoff`` now runs every level with ``--release`` against its figures in runs/signoff.csv, so
that the ECO's release run is part of the build and not a run of its own afterwards (42 minutes in run
R7). The partition's run starts in the background as soon as its GDS is written, beside the tile's
layout and the ECO, which read none of its output. The tile's and the ECO's runs stay one after the
other, since three tile-size runs at once ran out of memory in run R7.

Layout
------

The partition and the tile of release 1.1 came out as in runs R5 and R6: their DEF files and netlists
equal run R6's byte for byte. The ECO's plan is the same to the byte as run R7's, and so is every input
file of its route stage, whose settings differ only in the checkout's path. The incremental detailed
route, however, did not repeat exactly:

=========================== ============================ ============================
figure                      run R7                       run R8
=========================== ============================ ============================
markers in the first pass   2,632                        2,706
markers after each pass     3,246, 345, 256, 3, 0        3,210, 373, 280, 9, 0
setup after the route       -29.0 ps                     -28.3 ps
swaps                       14, none undone              7, one undone
setup / hold after swaps    +12.6 ps / +7.4 ps           +10.3 ps / +7.8 ps
nets rerouted (frozen)      949                          970
cells resized (frozen)      26                           20
=========================== ============================ ============================

The route was not run twice within one build, so we cannot yet say whether the router itself varies with
its 12 threads or something in the folder does. The record's figures hold within their bars either way.

The added cells, highlighted (``make eco1-image``):

.. image:: images/fec_tile_eco1_added_r8.png

The whole ECO'd tile, with the signal and clock wires and without the supply straps (``make eco1-image``):

.. image:: images/fec_tile_eco1_routed_r8.png

Sign-off
--------

::

    SIGNOFF PASS fec_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fec_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults

=================================== ===================== ===================== =====================
figure                              fec_phy               fec_tile (1.1)        fec_tile_eco1 (1.2)
=================================== ===================== ===================== =====================
setup at SS / hold at FF (func)     +34.7 ps / +9.9 ps    +17.5 ps / +8.8 ps    +10.3 ps / +7.8 ps
record (runs/signoff.csv)           16 of 16              16 of 16              16 of 16
power on the workload (TT)          9.97 mW               168.25 mW             168.38 mW
static IR drop (worst rail)         0.31%                 1.39%                 1.39%
mutants, all / control              28 of 30, 16 of 20    30 of 30, 19 of 20    30 of 30, 19 of 20
gate-level bench                    24 of 24              24 of 24              24 of 24
=================================== ===================== ===================== =====================

At the ECO level, frozen passed 7 of 7 (ports, pins, pin order, outline, clock tree and placement, and
no exception unused). Its figures are cells_added 335 (at most 345), cells_removed 161, cells_resized
20, cells_moved 0 and nets_rerouted 970 (at most 1,075). equiv passed 6 of 6, DRC and LVS passed. The
worst setup path runs from the register block's command address to a counter flop, and the worst hold
path from the decoder's result to the register block's event register. The tile's and the ECO's power
figures rest on the SRAMs' typical-only model and are estimates.

Our own scripts (``make own-checks``, run by the target on the flow's netlists and extraction) passed
20 of 20 on the three levels. On the ECO'd tile: flat timing +10.3 ps setup at SS and +3.1 ps hold at
FF, core_clk insertion 441.2 ps with 94.0 ps skew, no offset scheduled, hold buffers 2.28%, SLVT 0.5%,
the scan shift through 84 of 84 chains, and the burst runs (sustained, burst and workload) on the final
netlists, 3 of 3. Release 1.1's tile read as in run R5 (flat timing +24.2 ps and +3.6 ps, core_clk
434.6 ps and 87.4 ps). ``make views`` wrote 33 files, 11 for each level. The make ended with::

    views: 33 files in build/views
    signoff: fec_phy 0, fec_tile 0, fec_tile_eco1 0, own checks 0, views 0

The whole build took 5 hours 26 minutes from the empty folder (3 hours 27 minutes after the restart).

Not as planned
--------------

- While the ECO level's sign-off ran, ``make eco1-image`` was run in the same checkout. Its chain of
  prerequisites copied and patched the ECO's sources again (build/fec_tile_eco1/src, 07:55), while the
  run had read them between 07:43 and 07:51 and its rtl check read them again at about 07:57. The copy is
  the same to the byte, and no check failed. The picture was then made by running the script alone.
  ``make eco1-sources`` now makes its copy beside the old one and replaces it only when the content
  differs. Run again on R8's build, ``make eco1-image`` left the sources untouched and drew both
  pictures again, equal to the committed ones byte for byte.
- ``flow/layout_image.tcl`` failed to write the whole ECO'd tile at its finer grain (GUI-0078, three
  tries), though it wrote run R7's. ``flow/eco1_image.tcl`` now also draws the whole tile, at 1,000 pixels.
