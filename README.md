# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![routed top](doc/images/corr_top.png)

The picture shows the routed top (run top_eco, drawn from its GDS by `make doc-picture`): the LSB tiles north and the mirrored USB tiles south, the two SRAM rows, and the engine and centre strips between them, with the wires of the top on Metal2 to Metal5 and its grid on TopMetal1 and TopMetal2.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | setup +0.363 ns, hold +0.031 ns at every corner and mode, sign-off extraction | signoff corr_tile (tile_signoff4) | 213875b |
| compute clock, top | 7.5 ns | routed, one eco round, sign-off extraction: setup -2.460 ns slow (122 endpoints, read pick to the readout's write data), +1.618 ns typical, +3.072 ns fast; hold +0.033 ns slow, -0.029 ns typical, -0.076 ns fast (3 endpoints); recovery +1.435 ns | signoff corr_top (top_eco) | 87cfe31 |
| fabric clock, top | 20 ns | met at every corner | signoff corr_top (top_eco) | 87cfe31 |
| scan shift | 40 ns | tile +28.5 ns; top +2.511 ns slow, hold as in func (-0.076 ns fast) | signoff corr_tile (tile_signoff4); check-flat (top_eco) | 213875b; 87cfe31 |
| throughput | 768 MAC a cycle | 768.0 | bench run sustained | 87cfe31 |
| tile utilization | 58% | 57.88% | check-utilization (top_eco) | 87cfe31 |
| top utilization of free area | 52% | 22.99% | check-utilization (top_eco) | 87cfe31 |
| channels between tiles | 40 um | 39.84 um | check-utilization (top_eco) | 87cfe31 |
| compute skew across the hierarchy | 0.6 ns | 0.666 ns slow, 0.309 ns fast over 25,331 sinks | check-skew (top_eco) | 87cfe31 |
| flat timing across the hierarchy | 0 ns | setup -2.460 ns slow func (+2.511 ns shift), +3.068 ns fast; hold +0.033 ns slow, -0.076 ns fast | check-flat (top_eco) | 87cfe31 |
| static IR drop | 1.5% tile, 1.5% top | tile 0.065%; top 0.061% (0.73 mV) | signoff corr_tile (tile_signoff4); signoff corr_top (top_eco) | 213875b; 87cfe31 |
| idle power | 15% of full load | 6.21% (23.9 of 385.2 mW) | check-power (top_eco netlists and SPEF) | 87cfe31 |
| partial-load power | 40% of full load | 31.52% (121.4 of 385.2 mW) | check-power (top_eco netlists and SPEF) | 87cfe31 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 line over 5 um wide | check-tm2 (top_eco) | 87cfe31 |
| clock slew, compute tree | 150 ps at the typical corner | 132.5 ps, no pin over | signoff corr_top (top_eco) | 87cfe31 |
| die area | outline at RTL freeze | 7,172,924 um2 (2,713.44 x 2,643.48 um) | signoff goals (top_eco) | 19a9d36 |
| tile cells | 18,000 estimate | 19,896 logic cells (17,141 area-mapped) | corr_tile_lags | ae7c5e7 |
| top's own cells | 9,000 estimate | 13,657 logic cells | top_final2 synthesis | 4084bdb |
| coverage | 90% lines and branches | top 99.05% / 99.21%, tile 100% / 100% | signoff coverage (top_eco, tile_signoff4) | 87cfe31; 213875b |
| mutants | 85% all, 70% control | top 29/30, 16/20; tile 28/30, 14/20 with the tile bench counted | signoff mutants (top_eco, tile_signoff4) | 87cfe31; 213875b |

## Status

The RTL is frozen at 3b2310a. The routed runs of this revision called for three RTL changes, all in it: the level-count read registered at the feeders, the read and BIST picks registered beside each lane, and level counters split into halves with a registered carry (run record corr_top_strip_trees). At global route of the final run the worst path, the readout's bank compare, was a matter of buffering and skew. Later RTL changes need a reason from a report, a review or a failing test.

Closed: specification, interface and review table (doc/), bit-exact model, the twelve-run self-checking bench and the tile bench, RTL of both levels, constraints by mode, the tile to GDS with its views and a SIGNOFF PASS of `signoff run signoff/corr_tile.toml` in both modes at every corner (runs tile_signoff4 and tile_signoff5), the top through placement, clock trees for each strip, routing, the eco round and GDS, LVS and antennas of the top, clock slew (worst 132.5 ps against 150 ps) and fanout, the hand-off views, the scan shift simulation through all fourteen chains on the final netlists of both levels, the X-check, the power figures and the low-flip analysis, the die outlines as die-area goals with the strip heights fixed, and CI.

The eco stage runs one round on the routed top (run record corr_top_eco): it splits clock nets over the fanout limit or spread across the die, trims the compute skew on the routed parasitics, repairs setup by sizing and hold, routes every net again along its guides, and repairs antennas once every net is routed.

Open, each in signoff/pending with its figure:

- The top's setup is missed by 2.460 ns at the slow corner (122 endpoints, down from 291 and -3.815 ns before the round). The worst paths run from the read pick registers to the readout's write data and through the BIST read chain. The round repairs setup by sizing only, because a buffer that it adds has no parasitics until it is routed, and its buffered repairs made paths worse by up to 2.7 ns after the route (runs top_eco_a and top_eco_b).
- Hold misses by 0.076 ns at the fast corner (3 endpoints) and by 0.029 ns at the typical corner, from a read pick register to the scan input of lane 0's BIST data register.
- Slew and capacitance are over on 280 and 111 pins at the slow corner (worst 5.55 ns and 565 fF), since the round buffers nothing.
- The compute skew across the hierarchy is 0.666 ns slow and 0.309 ns fast (check-skew) against 0.6 ns, down from 0.851 ns. The round's trim reached 0.592 ns on the tile's views, and the tile's own registers spread further than the views say.
- DRC of the top passes with the tiles and SRAMs as black boxes; density was not checked.
- The tile's control-mutant score is 14 of 20 with the tile bench counted and was 14 of 20 by the top's bench alone in one draw, which a release counts; the survivors are clock-gate enables and flops that no port of the top can show, so the figure depends on the draw.
- The low-flip analysis proved no never-toggling flop constant (862 never toggle, 754 proofs undecided); the lag-0 sign bits of the first tile of each sideband are constant by arithmetic but are kept, since all six tiles share one hardened block.
- The locked cell limits are 36,000 for the tile and 18,000 for the top, twice the specification's estimates of 18,000 and 9,000; both levels pass either bar.

The top's sign-off (run top_eco) was made on the final database in two parts, each with its own output folder: every check but drc and lvs, and then drc and lvs. In the first part antenna and clocks failed only because their pending rows had nothing left to fail under; the rows were removed, and the two checks were run again on their own and passed.

The design is not signed off: only a SIGNOFF PASS of both levels from `make signoff` counts, and the top has not reached one.

## Use

Required tools: `signoff` (the machine's sign-off command, which judges every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: case and model checks, X-check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow of both levels through placement with its floorplan checks, and `signoff run --early` on both placed databases |
| `make bench` | the twelve bench runs in Verilator |
| `make tile-final`, `make top-final` | a level to its final database and GDS |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF and SDC of the top in build/handoff/ |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks (doc/checks.rst) |

build/ is not committed; it can be a link to a scratch folder.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: review findings and their covering runs
- doc/verification.rst: the bench, the model and the twelve runs
- doc/checks.rst, doc/checks_power_lowflip.rst: the project's own checks
