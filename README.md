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

The design is **not signed off**: fec_tile has one slew pin over its limit. RTL freeze is declared
(doc/plan.rst, section RTL freeze): the RTL is that of commit 16a4ef8, unchanged since.

Run R4 built both levels from a clean checkout of commit 814f1d8 (release 1.0, below) with
`make signoff`, and reproduced every figure of runs R3 (partition) and R3f (tile) (runs/closure_r8.rst):

- **fec_phy is signed off**: `signoff run signoff/fec_phy.toml` gave SIGNOFF PASS (27 passed), and so
  did `--release` and `--record` (its figures are those already in runs/signoff.csv). Every own script
  passes on it.
- **fec_tile is not signed off**: `signoff run signoff/fec_tile.toml` gave SIGNOFF OPEN with 28 checks
  passed: setup +15.1 ps at SS, hold +7.8 ps at FF, clock slew 32.7 ps at TT (60 ps), static IR 1.34%,
  DRC and LVS clean, the gate-level bench 24 of 24. Its one open check is electrical: one pin,
  wire12456/A, reads 335.6 ps at SS and 322.0 ps at TT against 320 ps, on a 130 um wire between two
  repeaters whose capacitance the ECO's route of every wire raised by 26%. It is listed in
  signoff/pending after six attempts (runs/closure_r5.rst to runs/closure_r8.rst). Every own script
  passes on it.

![fec_tile routed in run R4, after its ECO: eight partitions on the south edge, 24 SRAMs and the top's logic above them](doc/images/fec_tile_routed_small.png)

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| engine decode interval (bench) | at most 4.0 cycles | 4.00 | bench workload, 8937aee |
| burst: 3 codewords in error on 8 phys at once | all corrected | 150 of 150 | bench burst, 8937aee (runs/bench_bursts.rst) |
| sustained errors on 3 phys | all corrected | 720 of 720 | bench sustained, 8937aee |
| queue overflow: dropped codewords marked and counted | every drop | 18 of 18 | bench burst, 8937aee |
| burst runs on both levels' final netlists (sustained, burst, workload) | every run passes | 3 of 3, figures as on the RTL | own bursts, R4, 814f1d8 (runs/bench_bursts_netlist.rst, runs/closure_r8.rst) |
| decode from syndrome to correction write, no wait | at most 16 cycles | 15 to 16 | bench model, 8937aee |
| mutants caught, fec_tile | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, B4, 19757bb |
| mutants caught, fec_phy | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | signoff mutants, B4, 19757bb |
| coverage, lines and branches (in CI) | 90% | tile 100% / 100%, partition 100% / 100% | signoff coverage, B4, 19757bb |
| gate-level bench on the partition's netlists | every run passes | 24 of 24 | signoff gatesim, R4, 814f1d8 |
| routed setup slack at SS / hold at FF, fec_phy | at least 0 | +34.6 ps / +9.8 ps | signoff, R4, 814f1d8 |
| die area, fec_phy | at most 5,221 um2 | 5,047.7 um2 | signoff, R4, 814f1d8 |
| static IR drop, fec_phy | 1% | 0.31% (2.2 mV) | signoff, R4, 814f1d8 |
| power on the workload, fec_phy (TT) | none | 9.97 mW | signoff, R4, 814f1d8 |
| core_clk insertion / skew, fec_phy alone | 220 ps / 100 ps | 191.6 ps / 21.0 ps | own clock_insertion, R4, 814f1d8 |
| rx_clk, tx_clk insertion / skew, fec_phy | 350 ps / 80 ps | 127.1 / 11.8 ps, 124.5 / 40.7 ps | own clock_insertion, R4, 814f1d8 |
| hold-buffer area, fec_phy | at most 8% | 1.14% | own hold_buffers, R4, 814f1d8 |
| scan shift through every chain, fec_phy | all chains | 8 of 8 | own scan_shift, R4, 814f1d8 |
| starting utilization, fec_phy / fec_tile | 58% / 52%, 2 points | 60.0% / 50.9% | own floor_metrics, R4, 814f1d8 |
| channels between partitions | at most 12 um | 2.16 um | own floor_metrics, R4, 814f1d8 |
| SLVT share of cells, fec_phy | at most 32% | 0% | own vt_share, R4, 814f1d8 |
| routed setup slack at SS / hold at FF, fec_tile (its views of fec_phy) | at least 0 | +15.1 ps / +7.8 ps | signoff, R4, 814f1d8 |
| slew at every pin, fec_tile | 320 ps (150 ps at a partition pin) | 1 pin over, 335.6 ps at SS and 322.0 ps at TT (fails; 0 at FF) | signoff, R4, 814f1d8 |
| clock slew at TT, fec_tile | 60 ps | 32.7 ps (0 of 8,986 pins over) | signoff, R4, 814f1d8 |
| a buffer of the tile's own at every port | all ports | all ports (0 bare) | signoff, R4, 814f1d8 |
| gate-level bench on the tile's netlists (partitions as RTL) | every run passes | 24 of 24 | signoff gatesim, R4, 814f1d8 |
| flat setup at SS / hold at FF, whole tile (own flat_timing) | at least 0 | +18.1 ps / +4.2 ps | own flat_timing, R4, 814f1d8 |
| core_clk insertion / skew at every sink, tile | 595 ps / 100 ps | 426.5 ps / 82.2 ps | own clock_insertion, R4, 814f1d8 |
| rx_clk, tx_clk insertion / skew, tile | 350 ps / 80 ps | 129.7 / 11.5 ps, 127.2 / 40.7 ps | own clock_insertion, R4, 814f1d8 |
| scheduled offsets | within 120 ps | none scheduled (36,215 sinks checked) | own offsets, R4, 814f1d8 |
| hold-buffer area, fec_tile top | at most 10% | 4.29% (3,854 buffers) | own hold_buffers, R4, 814f1d8 |
| SLVT share of cells, fec_tile top | at most 32% | 0.7% | own vt_share, R4, 814f1d8 |
| static IR drop, fec_tile | 2% | 1.27% VDD, 1.34% VSS | signoff, R4, 814f1d8 |
| power on the workload, whole tile (TT) | none | 168.4 mW (estimate: typical-only SRAM model) | signoff, R4, 814f1d8 |
| die area, fec_tile | at most 68,111 um2 | 67,572.7 um2 | signoff, R4, 814f1d8 |
| scan shift through every chain, tile with partitions | all chains | 84 of 84 chains, 36,234 flops, longest 470 | own scan_shift, R4, 814f1d8 |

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
mutant checks, the partition's flow through global placement with its constraint and floorplan checks,
and `signoff run --early` at both levels. It took 16.5 minutes from a clean clone with an empty HOME at
commit 814f1d8.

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
| `make mutant-checks` | proofs of the mutants check's survivors against the design, and the partition bench on the tile's survivor (about 80 s) |

## Hand-off views

`make views` (also run by `make signoff`) writes the hand-off views of both levels to build/views/LEVEL/
from the checked routed databases: GDS, LEF, Liberty at SS, TT and FF (one corner a session, from the
SDC without set_driving_cell), the netlist, SPEF for each corner (the kit has one set of extraction
rules, so the three files hold one extraction), and the SDC of both modes as the timer resolved it.
Nothing generated is committed. A view that cannot be written fails the target. In run R4, from a
clean checkout of 814f1d8, `make views` built all 22 files (the tile is not signed off). The notes for
chip integration are in doc/integration.rst.

## Release

**Release 1.0 is commit 814f1d8.** Run R4 built it from a clean checkout, with build/ empty, by
`make signoff` (which ends with `make own-checks` and `make views`): every stage, both sign-off
runs, every own script and all 22 views, in 5 hours 4 minutes. The clone was made at 7abf7c4 and
pulled to 814f1d8, which changes only the ECO's two scripts, before the tile's ECO began; the
partition's ECO, which had already run, ran again at 814f1d8 and wrote the same bytes
(runs/closure_r8.rst). Release 1.0 is **not signed off**: fec_phy gives SIGNOFF PASS, also under
`signoff run --release`, and fec_tile gives SIGNOFF OPEN with the one slew pin listed under Open
items. `signoff run --release` fails on any open item, so it was not run at fec_tile. Chip
integration takes the open item with the release (doc/integration.rst, section Open items).

## Open items

signoff/pending lists every failing sign-off item with its figure, as of runs R3f and R4 at the
tile (runs/closure_r7.rst, runs/closure_r8.rst). In short:

- Slew at the tile: 1 pin over its limit at SS and TT (wire12456/A, 335.6 ps and 322.0 ps against
  320 ps), none at FF. The pin is the input of a BUFx6f repeater on the scan_out[64] path, at the end of
  a 130 um wire from another BUFx6f. It read 260.8 ps on the detailed route's extraction, and 335.6 ps
  after the ECO had routed every wire again on the old global routes: the wire kept its 166 um of M2
  and M3, and its capacitance rose from 27.8 to 34.9 fF. No swap that keeps the cell's width closes it
  (BUFx6f SLVT 329.1 ps); BUFx10 and larger would. Six attempts (R3b to R3f and the ECO round after the
  route; runs/closure_r5.rst to runs/closure_r8.rst) have not closed it; R3f took it from 3 pins to 1.
- The ECO cannot route a few nets into the routed tile. Its incremental route stopped on pins
  without an access point (DRT-1231) at cells that repair did not touch, and did not converge (R3b,
  R3c, R3e). On R3f's routed database, the router's run with nothing changed began at 574 markers
  (metal spacing, mostly on M1 and M2), while the layout passed the sign-off deck. The tile's ECO
  therefore routes the whole layout again on the old global routes (0 markers in R3e, R3f and R4),
  which moves the slew of single nets by up to 29%, and the round after the route that was to size
  the last pin's driver is off (commit 814f1d8). Next: repeaters nearer than 130 um on long wires at
  global routing. A probe with a 100 um limit put repeaters on about 600 more nets and left
  scan_out[68] at -10.7 ps after repair (runs/closure_r8.rst); a limit between 100 and 130 um, or
  one kept to the scan_out nets, is untried.
- Mutant survivors (tile 108, partition 13, 23, 92, 94, 103 and 108) stay in the sign-off's count, above
  its bars. Run B4 answers each (runs/bench_mutants.rst): the partition bench catches tile 108 at the
  partition's ports, partition 13 is proved equivalent, 94 equivalent under fec_phy's reset order, and
  23, 92, 103 and 108 equal in every syn_valid cycle. `make mutant-checks` repeats these in CI.
