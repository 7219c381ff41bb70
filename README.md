# Granulite-FEC

Granulite-FEC is the Reed-Solomon (30,26) FEC tile of a 24G SAS expander. It corrects up to two ten-bit
symbols in every codeword of two 150-bit blocks on the receive streams of eight phys, and adds the same
code on their transmit streams. The tile is built in ASAP7 at 1.0625 GHz as two hardened levels: the phy
partition `fec_phy`, placed eight times along the south edge, and the top `fec_tile`, which holds a
delay buffer of three 64x64 SRAMs per phy, the shared syndrome queue and decoder, the patch logic and the
register port.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review
findings with the tests that cover them are in doc/design_review.rst. Runs are recorded in runs/.

## Status

**Release 1.5 is commit 6c1f77f. Run R12 built it with one `make -j2 signoff` from an empty build
folder, and the make passed from end to end: `signoff run --release` gave SIGNOFF PASS at fec_phy (28
passed), fec_tile (30 passed) and fec_tile_eco1 (31 passed), our own scripts passed 20 of 20 and `make
views` wrote all 33 views** (runs/release15_r12.rst, which names the commit at which the make started).

- The tile's supply grid ends on its M7 straps, which are its supply pins (41 a net, 0.544 um wide, 10.8
  um apart). Its abstract blocks M1 to M7 only, so M8 and M9 stay free over the tile for the chip.
  Sign-off's top_supply_layer item reads "0 nets above M7" at fec_tile and fec_tile_eco1 and "0 nets
  above M6" at fec_phy. Static IR with the supplies fed at the M7 pins is 0.69% (VDD) and 0.92% (VSS) at
  the ECO level, against the tile's 2% share.
- The partition's sign-off port budgets equal its SDC and the specification's Partition budgets table,
  class by class (signoff/fec_phy.toml), and it passes under them.
- Setup +11.5 ps at SS and hold +8.4 ps at FF at the ECO level, +10.5 ps and +9.0 ps at fec_tile, +34.7
  ps and +9.9 ps at fec_phy. No pin is over its slew limit at any corner, and DRC and LVS pass at every
  level. Flat across the hierarchy, the ECO level reads +11.5 ps of setup, +1.6 ps of hold and 89.5 ps
  of core_clk skew (limit 100 ps).
- The functional ECO's repair gives the SLVT flavour to the drivers of 11 clock trunks that the patch's
  wires load. They are a fixed list, the same in every build, since the ECO's route does not repeat to
  the byte, and the ECO level's frozen table names them.
- RTL freeze is declared (doc/plan.rst, section RTL freeze): the RTL is that of commit 16a4ef8, unchanged
  since.

![fec_tile routed in runs R10, R11 and R12 (the same layout), after its timing ECO: eight partitions on the south edge, 24 SRAMs and the top's logic above them, and the M7 supply straps](doc/images/fec_tile_routed_small.png)

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| engine decode interval (bench) | at most 4.0 cycles | 4.00 | bench workload, 8937aee |
| burst: 3 codewords in error on 8 phys at once | all corrected | 150 of 150 | bench burst, 8937aee (runs/bench_bursts.rst) |
| sustained errors on 3 phys | all corrected | 720 of 720 | bench sustained, 8937aee |
| queue overflow: dropped codewords marked and counted | every drop | 18 of 18 | bench burst, 8937aee |
| burst runs on the final netlists (sustained, burst, workload), fec_tile / ECO level | every run passes | 3 of 3 / 3 of 3 | own bursts, R12, 6c1f77f |
| decode from syndrome to correction write, no wait | at most 16 cycles | 15 to 16 | bench model, 8937aee |
| mutants caught, fec_tile | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, B4, 19757bb |
| mutants caught, fec_phy | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | signoff mutants, B4, 19757bb |
| coverage, lines and branches (in CI) | 90% | tile 100% / 100%, partition 100% / 100% | signoff coverage, B4, 19757bb |
| gate-level bench on the partition's netlists | every run passes | 24 of 24 | signoff gatesim, R12, 6c1f77f |
| routed setup slack at SS / hold at FF, fec_phy | at least 0 | +34.7 ps / +9.9 ps | signoff, R12, 6c1f77f |
| die area, fec_phy | at most 5,221 um2 | 5,047.7 um2 | signoff, R12, 6c1f77f |
| supply routing, fec_phy / fec_tile | up to M6 / up to M7 | 0 nets above M6 / 0 nets above M7 (and at the ECO level) | signoff top_supply_layer, R12, 6c1f77f |
| static IR drop, fec_phy | 1% | 0.31% (2.2 mV) | signoff, R12, 6c1f77f |
| power on the workload, fec_phy (TT) | none | 9.97 mW | signoff, R12, 6c1f77f |
| core_clk insertion / skew, fec_phy alone | 220 ps / 100 ps | 191.6 ps / 21.1 ps | own clock_insertion, R12, 6c1f77f |
| rx_clk, tx_clk insertion / skew, fec_phy | 350 ps / 80 ps | 126.8 / 12.0 ps, 123.9 / 40.7 ps | own clock_insertion, R12, 6c1f77f |
| hold-buffer area, fec_phy | at most 8% | 1.14% | own hold_buffers, R12, 6c1f77f |
| scan shift through every chain, fec_phy | all chains | 8 of 8 | own scan_shift, R12, 6c1f77f |
| starting utilization, fec_phy / fec_tile | 58% / 52%, 2 points | 60.0% / 50.8% | own floor_metrics, R12, 6c1f77f |
| channels between partitions | at most 12 um | 2.16 um | own floor_metrics, R12, 6c1f77f |
| SLVT share of cells, fec_phy | at most 32% | 0% | own vt_share, R12, 6c1f77f |
| routed setup slack at SS / hold at FF, fec_tile / ECO level (views of fec_phy) | at least 0 | +10.5 / +9.0 ps, +11.5 / +8.4 ps (estimate: typical-only SRAM model) | signoff, R12, 6c1f77f |
| slew at every pin, fec_tile and ECO level | 320 ps (150 ps at a partition pin) | 0 pins over at SS, TT and FF, worst 310.4 ps at SS (g_column[4].u_delay_buffer/_0957_/B) | signoff, R12, 6c1f77f |
| clock slew at TT, fec_tile and ECO level | 60 ps | 22.6 ps (0 of 8,986 and 8,987 pins over) | signoff, R12, 6c1f77f |
| a buffer of the tile's own at every port | all ports | all ports (0 bare) | signoff, R12, 6c1f77f |
| gate-level bench on the tile's netlists (partitions as RTL) | every run passes | 24 of 24 at both levels | signoff gatesim, R12, 6c1f77f |
| flat setup at SS / hold at FF, whole tile / ECO level (own flat_timing) | at least 0 | +17.2 / +1.8 ps, +11.5 / +1.6 ps (estimate: typical-only SRAM model) | own flat_timing, R12, 6c1f77f |
| core_clk insertion / skew at every sink, tile / ECO level | 595 ps / 100 ps | 439.0 / 97.1 ps, 431.7 / 89.5 ps (estimate: typical-only SRAM model) | own clock_insertion, R12, 6c1f77f |
| rx_clk, tx_clk insertion / skew, tile | 350 ps / 80 ps | 129.5 / 11.7 ps, 126.6 / 40.7 ps | own clock_insertion, R12, 6c1f77f |
| scheduled offsets | within 120 ps | none scheduled (36,215 and 36,216 sinks checked) | own offsets, R12, 6c1f77f |
| hold-buffer area, fec_tile top / ECO level | at most 10% | 2.29% / 2.28% (2,011 buffers) | own hold_buffers, R12, 6c1f77f |
| SLVT share of cells, fec_tile top / ECO level | at most 32% | 0.4% / 0.5% | own vt_share, R12, 6c1f77f |
| static IR drop at the M7 pins, fec_tile / ECO level | 2% | 0.69% VDD, 0.93% VSS / 0.69% VDD, 0.92% VSS (estimate) | signoff, R12, 6c1f77f |
| power on the workload, whole tile (TT), fec_tile / ECO level | none | 168.3 / 168.4 mW (estimate: typical-only SRAM model) | signoff, R12, 6c1f77f |
| die area, fec_tile | at most 68,111 um2 | 67,572.7 um2 | signoff, R12, 6c1f77f |
| scan shift through every chain, tile with partitions / ECO level | all chains | 84 of 84 chains, 36,234 flops, longest 470, at both levels | own scan_shift, R12, 6c1f77f |

Cell counts at synthesis: fec_phy 20,296 (20,000 planned), the tile's top 52,496 (18,000 planned; the
plan is corrected in doc/plan.rst, section Cell counts).

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. Make `build/` a link to a scratch
folder if the checkout should stay small.

The test command, which CI runs:

    make ci

It checks the reference model and its generated vectors, runs the unit benches, the four-state check,
`signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` at both levels, the
patched bench of the ECO on its patched copy (`make eco1-bench`) and the ECO's proofs on the patched
register block (`make eco1-checks`), the mutant checks, the partition's flow through global placement
with its constraint and floorplan checks, and `signoff run --early` at both levels. It took 26 minutes
from a clean clone with an empty HOME at commit 6c1f77f, beside run R12's partition stages.

Other targets:

| target | what it does |
|---|---|
| `make model` | reference model tests, vectors in tests/cases/, the idle codeword in rtl/fec_pkg.sv |
| `make place-fec_phy`, `make place-fec_tile` | synthesis and our own stages through detailed placement |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make route-fec_phy`, `make gds-fec_tile`, ... | a level through a stage; stages rerun only when the content of an input changes |
| `make signoff` | every level to GDS and the ECO, `signoff run --release` on fec_phy beside the tile's layout, then on fec_tile and fec_tile_eco1 side by side, then `make own-checks` with `make views` beside it |
| `make eco1` | the ECO on the routed tile: the patched copy's synthesis, the derived plan, its layout and GDS in build/fec_tile_eco1 |
| `make eco1-bench`, `make eco1-checks` | the patched bench on the patched copy, and the proofs of plain and clearing reads on all 40 counters of the patched register block |
| `make views` | the hand-off views of both levels and of the ECO'd tile in build/views (below) |
| `make own-checks` | our own sign-off scripts on every routed level; summary in build/own/summary.txt |
| `make coverage` | `signoff run --only coverage` at both levels |
| `make mutant-checks` | proofs of the mutants check's survivors against the design, and the partition bench on the tile's survivor (about 80 s) |

## Hand-off views

`make views` (also run by `make signoff`) writes the hand-off views of both levels to build/views/LEVEL/
from the checked routed databases: GDS, LEF, Liberty at SS, TT and FF (one corner a session, from the
SDC without set_driving_cell), the netlist, SPEF for each corner (the kit has one set of extraction
rules, so the three files hold one extraction), and the SDC of both modes as the timer resolved it.
The ECO'd tile's views go to build/views/fec_tile_eco1/ with the cell name fec_tile. Nothing generated
is committed. A view that cannot be written fails the target. The notes for chip integration are in
doc/integration.rst.

## Release

Chip integration takes release 1.5 (see Status) with the notes in doc/integration.rst. Its views are the
ECO'd tile's, build/views/fec_tile_eco1/, with the cell name fec_tile. The commits after it change only
documents and run records.

Earlier releases (1.1 to 1.4 each signed off against the limits of its time):

- 1.4 (3f6859b, run R11, runs/release14_r11.rst): the ECO level passed only in a second sign-off run on
  the same build.
- 1.3 (d79fcd9, run R10, runs/grid_r10.rst): two own scripts failed at the ECO level.
- 1.2 (2583843, run R8, runs/eco1_r8.rst) and 1.1 (5109263, run R5, runs/closure_r9.rst): the supply
  pins are on M9, so they miss the current top_supply_layer limit.
- 1.0 (814f1d8, run R4) was not signed off.

## Open items

Release 1.5: no sign-off item is pending, so there is no signoff/pending file. These weaknesses stand:

- The ECO's repair swaps a fixed list of 11 clock trunk drivers, chosen on run R11's route. A build whose
  route loads another trunk by more than 10% names it and leaves it (run R12: clknet_5_21_0_core_clk,
  10.07%), so only our own skew and flat hold scripts judge that trunk's sinks (89.5 ps and +1.6 ps in
  run R12). The list and the frozen table are changed together by hand.
- Flat hold at FF is +1.6 ps at the ECO level and +1.8 ps at the tile, on an input port to a tx_path
  flop in column 0 (link_tx_data[24]), which the flow's timer read at +12.8 ps in run R11.
- The router's own marker count on a layout read back is not the layout's, and the flow no longer acts on
  it. After the tile's timing ECO it stands at 1,918 in runs R10, R11 and R12, where both of the route
  check's checks found none, and sign-off's DRC deck passed the GDS. Why the router counts them was not
  traced. The route check catches a marker only if both of its checks, on grids half a tile apart, find
  it, and sign-off's deck runs on 144 of the die's 720 windows.
- The tile's timing ECO still stops once on a pin without an access point (DRT-1231, the SE pin of a
  tx_path flop in column 0) and goes on after clearing that cell's nets.
- The functional ECO's route costs 56 to 76 ps of setup on this layout (-56.0 ps after its route in run
  R11, -75.7 ps in run R12; in R11 through two of the patch's AND3x1 cells at over 250 ps of slew).
  Threshold-voltage swaps of 11 and 12 cells brought it to +12.2 ps and +11.5 ps.
- The tile's IR figure feeds each supply at all its M7 pin shapes over their whole length (integration
  notes, Power and IR drop).
- The clock ranges of the interface (section Tile ports) rest on SAS-4's link rate accuracy and SSC
  figures, whose section numbers were not read from the standard.

Release 1.2's functional ECO, which release 1.5 carries, leaves these:

- The ECO's incremental detailed route did not repeat exactly. From inputs that were the same to the
  byte, runs R7 and R8 gave different routes (3,246 and 3,210 markers after the first pass), and the
  swap stage then ended at +12.6 and +10.3 ps. The records hold within their bars, but a rebuild is not
  the same layout to the byte (runs/eco1_r8.rst).
- The CONTROL flop is not a scan flop and stands on no chain, so the ECO leaves the chains' lengths as
  the tile's layout made them. A stitched flop would change one chain's length and the tester's
  expected data.
- The derived patch adds 314 cells for a change that a hand edit would make in a few dozen, because the
  synthesized register block differs from the old one in many small ways. The proof holds it to the
  patched RTL, and a metal-only version would need spares of those kinds.
- The patched bench leaves a clearing read against a +2 increment of the uncorrectable or drop
  counter, overflow drops and engine-verdict lock losses unswept (runs/eco1_r6.rst, Tests). The
  register block's proofs cover every increment of every counter (`make eco1-checks`), but not the
  tile's logic that produces those events.
- The released bench drives the tile's resets and register port from tasks of an initial block, which
  Verilator 5.046 runs as blocking assignments, so the edge at which the tile takes them depends on the
  build. The patched bench delays them by 1 ps, and the released bench is unchanged (runs/eco1_r7.rst).

Release 1.1's flow, which later releases keep, also leaves these (figures of run R5):

- Global routing's repair ended at +5.6 ps, short of its 20 ps setup margin, and the detailed route
  read -1.5 ps at one endpoint, which the ECO's sizing mended. The routed tile therefore does not yet
  meet setup before the ECO. The class figures behind the margins are in doc/plan.rst, section Repair
  margins.
- The partitions' fast views read up to 15.2 ps more hold slack at their scan inputs than flat timing
  does. The tile's ECO now repairs those paths with 15 ps more margin, and the cause in the views is not
  mended.
- The ECO's electrical repair takes an SRAM's pin for a partition's, since both are blocks, and puts a
  buffer at it instead of sizing the driver. In R5 this happened at one write-data pin.
- Mutant survivors (tile 108, partition 13, 23, 92, 94, 103 and 108) stay in the sign-off's count, above
  its bars. Run B4 answers each (runs/bench_mutants.rst): the partition bench catches tile 108 at the
  partition's ports, partition 13 is proved equivalent, 94 equivalent under fec_phy's reset order, and
  23, 92, 103 and 108 equal in every syn_valid cycle. `make mutant-checks` repeats these in CI.
