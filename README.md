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

The design is **not signed off**. RTL freeze is declared (doc/plan.rst, section RTL freeze): the RTL is
that of commit 16a4ef8, unchanged since.

- **fec_phy is signed off**: `signoff run signoff/fec_phy.toml --record` gave SIGNOFF PASS on the routed
  partition of run R3 (flow of commit 24d425f), recorded in runs/signoff.csv, and every own script
  passes on it (runs/closure_r3.rst).
- **fec_tile is not signed off.** Run R3e (flow of commit 8632558) routed the tile again from global
  routing, with nets of more than 64 loads split and the scan flops free for sizing before routing, an
  ECO whose setup repair only sizes, and a detailed route of the whole layout on the old global routes
  after it. `signoff run signoff/fec_tile.toml --record` gave SIGNOFF FAIL with 26 checks passed:
  setup +14.7 ps at SS, hold +7.8 ps at FF, static IR 1.38%, DRC and LVS clean, the gate-level bench 24
  of 24. Slew is over its limit on 3 pins at SS (1 at TT, none at FF), on two nets that the ECO's
  electrical repair made, and clock slew at TT is 71.5 ps on 10 pins of one leaf net against 60 ps.
  Both stay in signoff/pending with their cause; the run's other two failures were pending rows that
  nothing fails under any more, removed since (runs/closure_r6.rst). Every own script passes on R3e.

![fec_tile routed in run R3e, after its ECO: eight partitions on the south edge, 24 SRAMs and the top's logic above them](doc/images/fec_tile_routed_small.png)

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| engine decode interval (bench) | at most 4.0 cycles | 4.00 | bench workload, 8937aee |
| burst: 3 codewords in error on 8 phys at once | all corrected | 150 of 150 | bench burst, 8937aee (runs/bench_bursts.rst) |
| sustained errors on 3 phys | all corrected | 720 of 720 | bench sustained, 8937aee |
| queue overflow: dropped codewords marked and counted | every drop | 18 of 18 | bench burst, 8937aee |
| burst runs on both levels' final netlists (sustained, burst, workload) | every run passes | 3 of 3, figures as on the RTL | own bursts, R3e, 8632558 (runs/bench_bursts_netlist.rst) |
| decode from syndrome to correction write, no wait | at most 16 cycles | 15 to 16 | bench model, 8937aee |
| mutants caught, fec_tile | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, 8937aee |
| mutants caught, fec_phy | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | signoff mutants, 8937aee |
| coverage, lines and branches (in CI) | 90% | tile 100% / 100%, partition 100% / 100% | signoff coverage, 8937aee |
| gate-level bench on the partition's netlists | every run passes | 24 of 24 | signoff gatesim, R3, 24d425f |
| routed setup slack at SS / hold at FF, fec_phy | at least 0 | +34.6 ps / +9.8 ps | signoff, R3, 24d425f |
| die area, fec_phy | at most 5,221 um2 | 5,047.7 um2 | signoff, R3, 24d425f |
| static IR drop, fec_phy | 1% | 0.31% (2.2 mV) | signoff, R3, 24d425f |
| power on the workload, fec_phy (TT) | none | 9.97 mW | signoff, R3, 24d425f |
| core_clk insertion / skew, fec_phy alone | 220 ps / 100 ps | 191.6 ps / 21.0 ps | own clock_insertion, R3, 24d425f |
| rx_clk, tx_clk insertion / skew, fec_phy | 350 ps / 80 ps | 127.1 / 11.8 ps, 124.5 / 40.7 ps | own clock_insertion, R3, 24d425f |
| hold-buffer area, fec_phy | at most 8% | 1.14% | own hold_buffers, R3, 24d425f |
| scan shift through every chain, fec_phy | all chains | 8 of 8 | own scan_shift, R3, 24d425f |
| starting utilization, fec_phy / fec_tile | 58% / 52%, 2 points | 60.0% (R3) / 50.9% (R3b) | own floor_metrics, R3 24d425f / R3b 4a55f6a |
| channels between partitions | at most 12 um | 2.16 um | own floor_metrics, R3b, 4a55f6a |
| SLVT share of cells, fec_phy | at most 32% | 0% | own vt_share, R3, 24d425f |
| routed setup slack at SS / hold at FF, fec_tile (its views of fec_phy) | at least 0 | +14.7 ps / +7.8 ps | signoff, R3e, 8632558 |
| slew at every pin, fec_tile | 320 ps (150 ps at a partition pin) | 3 pins over at SS, worst 356.1 ps and 186.9 ps at a partition pin (fails; 1 at TT, 0 at FF) | signoff, R3e, 8632558 |
| clock slew at TT, fec_tile | 60 ps | 71.5 ps on 10 of 8,986 pins (fails) | signoff, R3e, 8632558 |
| a buffer of the tile's own at every port | all ports | all ports (0 bare) | signoff, R3e, 8632558 |
| gate-level bench on the tile's netlists (partitions as RTL) | every run passes | 24 of 24 | signoff gatesim, R3e, 8632558 |
| flat setup at SS / hold at FF, whole tile (own flat_timing) | at least 0 | +19.1 ps / +1.5 ps | own flat_timing, R3e, 8632558 |
| core_clk insertion / skew at every sink, tile | 595 ps / 100 ps | 443.4 ps / 96.3 ps | own clock_insertion, R3e, 8632558 |
| rx_clk, tx_clk insertion / skew, tile | 350 ps / 80 ps | 129.7 / 11.5 ps, 127.2 / 40.7 ps | own clock_insertion, R3e, 8632558 |
| scheduled offsets | within 120 ps | none scheduled (36,215 sinks checked) | own offsets, R3e, 8632558 |
| hold-buffer area, fec_tile top | at most 10% | 4.26% (3,828 buffers) | own hold_buffers, R3e, 8632558 |
| SLVT share of cells, fec_tile top | at most 32% | 0.5% | own vt_share, R3e, 8632558 |
| static IR drop, fec_tile | 2% | 1.27% VDD, 1.38% VSS | signoff, R3e, 8632558 |
| power on the workload, whole tile (TT) | none | 168.4 mW (estimate: typical-only SRAM model) | signoff, R3e, 8632558 |
| die area, fec_tile | at most 68,111 um2 | 67,572.7 um2 | signoff, R3e, 8632558 |
| scan shift through every chain, tile with partitions | all chains | 84 of 84 chains, 36,234 flops, longest 470 | own scan_shift, R3e, 8632558 |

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
partition's flow through global placement with its constraint and floorplan checks, and
`signoff run --early` at both levels. It took 15 minutes from a clean clone with an empty HOME at
commit 5fdf905.

Other targets:

| target | what it does |
|---|---|
| `make model` | reference model tests, vectors in tests/cases/, the idle codeword in rtl/fec_pkg.sv |
| `make place-fec_phy`, `make place-fec_tile` | synthesis and our own stages through detailed placement |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make route-fec_phy`, `make gds-fec_tile`, ... | a level through a stage; stages rerun only when the content of an input changes |
| `make signoff` | every level to GDS, then `signoff run` on fec_phy and fec_tile, `make own-checks` and `make views` |
| `make views` | the hand-off views of both levels in build/views (below) |
| `make own-checks` | our own sign-off scripts on every routed level; summary in build/own/summary.txt |
| `make coverage` | `signoff run --only coverage` at both levels |

## Hand-off views

`make views` (also run by `make signoff`) writes the hand-off views of both levels to build/views/LEVEL/
from the checked routed databases: GDS, LEF, Liberty at SS, TT and FF (one corner a session, from the
SDC without set_driving_cell), the netlist, SPEF for each corner (the kit has one set of extraction
rules, so the three files hold one extraction), and the SDC of both modes as the timer resolved it.
Nothing generated is committed. A view that cannot be written fails the target. `make views` built
all 22 files from the partition of run R3 and the tile of run R3e (the tile is not signed off). The
notes for chip integration are in doc/integration.rst.

## Release

No release is named yet. Release 1.0 waits for one `make signoff` and `make views` from a clean
checkout that runs to its end with the tile routed, and is then named here with its commit. The
tile's misses are listed under Open items.

## Open items

signoff/pending lists every failing sign-off item with its figure, as of run R3e at the tile
(runs/closure_r6.rst), the best sign-off of the tile so far. In short:

- Slew at the tile: 3 pins over their limit at SS (g_phy[2].u_phy/cfg_rx_enable 186.9 ps against the
  partition pin's 150 ps, place7197/A 356.1 ps), 1 at TT, none at FF. The misses sit on two nets that
  the ECO's electrical repair made, a BUFx2 in the middle of a 100 um wire, judged on wire-load models
  (EST-0027) because the ECO reads the extraction with no estimate behind it. Four attempts (R3b, R3c,
  R3d, R3e; runs/closure_r5.rst, runs/closure_r6.rst) have not closed it; R3e took it from 49 pins to 3.
  Next, not run: a repeater on the 113 um wire to the partition's pin from global routing's repair (no
  driver size brings it under 150 ps), and an ECO whose electrical repair only sizes drivers, which
  closes the other net on the extracted wires.
- Clock slew at the tile: 71.5 ps at TT on 10 registers of one leaf net of the queue
  (clknet_leaf_52_core_clk), which read about 50 ps in R3b and 67.3 ps in R3c. Its BUFx8 stands between
  two groups of five registers 11 to 16 um away on either side. Next, not run: a leaf for each group.
- The ECO's incremental route stops on pins without an access point (DRT-1231) at cells that repair
  did not touch, and does not converge (R3b, R3c, R3e). The tile's ECO now routes the whole layout
  again on the old global routes (75 minutes, 0 markers in R3e).
- No clean-checkout `make signoff` has run to its end: one from commit 2aebb31 repeated the partition
  byte for byte and the tile through global route, and was stopped before the tile's detailed route
  for memory. The tile's detailed placement mirrored one cell differently from identical inputs, so
  a rebuild of the tile does not repeat R3b exactly. A full rebuild takes most of a session (the
  tile's tree repair about 1 hour 45 minutes, its detailed route about 75 minutes).
- Mutant survivors (tile 108, partition 13, 23, 92, 94, 103 and 108), each with its reason in
  runs/bench_mutants.rst. Tile 28 is caught since 8937aee.
