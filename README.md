# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![routed top](doc/images/corr_top.png)

The picture shows the routed top (run top_final, drawn from its GDS by `make doc-picture`): the LSB tiles north and the mirrored USB tiles south, the two SRAM rows, and the engine and centre strips between them, with the wires of the top on Metal2 to Metal5 and its grid on TopMetal1 and TopMetal2.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | setup +0.363 ns, hold +0.031 ns at every corner and mode, sign-off extraction | signoff corr_tile (tile_signoff3) | 5e71575 |
| compute clock, top | 7.5 ns | routed, sign-off extraction: setup -6.913 ns slow (328 endpoints), -0.612 ns typical, +2.426 ns fast; hold -1.125 ns slow, -0.821 ns typical, -0.627 ns fast; recovery -0.161 ns | signoff corr_top (top_final) | 6e0bcc8 |
| fabric clock, top | 20 ns | met at every corner apart from the output hold of bist_b_dout, -0.053 ns fast | signoff corr_top (top_final) | 6e0bcc8 |
| scan shift | 40 ns | tile +28.5 ns; top hold as in func, -1.125 ns slow | signoff corr_tile; signoff corr_top | 5e71575; 6e0bcc8 |
| throughput | 768 MAC a cycle | 768.0 | bench run sustained | 5e71575 |
| tile utilization | 58% | 57.88% | check-utilization (top_final) | 6e0bcc8 |
| top utilization of free area | 52% | 22.16% | check-utilization (top_final) | 6e0bcc8 |
| channels between tiles | 40 um | 39.84 um | check-utilization (top_final) | 6e0bcc8 |
| compute skew across the hierarchy | 0.6 ns | 1.831 ns slow, 1.136 ns fast over 25,247 sinks; the latest are feeder copy registers at 6.072 ns, behind routed clock nets with slews up to 1.4 ns | check-skew (top_final) | 6e0bcc8 |
| flat timing across the hierarchy | 0 ns | setup -6.913 ns slow func (+1.759 ns shift), +2.426 ns fast; hold -1.125 ns slow, -0.627 ns fast; no tile register off cclk | check-flat (top_final) | 6e0bcc8 |
| static IR drop | 1.5% tile, 1.5% top | tile 0.065%; top 0.096% (1.15 mV) | signoff corr_tile; signoff corr_top | 5e71575; 6e0bcc8 |
| idle power | 15% of full load | 5.22% (19.9 of 380.7 mW) | check-power (top_final netlists and SPEF) | 6e0bcc8 |
| partial-load power | 40% of full load | 30.86% (117.5 of 380.7 mW) | check-power (top_final netlists and SPEF) | 6e0bcc8 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 line over 5 um wide (107 shapes) | check-tm2 (top_final) | 6e0bcc8 |
| tile cells | 18,000 estimate | 19,896 logic cells (17,141 area-mapped) | corr_tile_lags | ae7c5e7 |
| top's own cells | 9,000 estimate | 13,587 logic cells | top_final synthesis | e249664 |
| coverage | 90% lines and branches | top 99.0% / 99.2%, tile 100% / 100% | signoff coverage | e249664; 5e71575 |
| mutants | 85% all, 70% control | top 29/30, 18/20; tile 28/30, 14/20 (13/20 by the top's bench alone) | signoff mutants | e249664; 5e71575 |

## Status

Closed: specification, interface and review table (doc/), bit-exact model, the twelve-run self-checking bench and the tile bench, RTL of both levels, constraints by mode, the tile to GDS with its views and a SIGNOFF PASS of `signoff run signoff/corr_tile.toml` in both modes at every corner (run tile_signoff3), the top through placement, clock tree, routing and GDS (its ECO round is off, see below), the hand-off views, the scan shift simulation through all fourteen chains on the final netlists of both levels, the X-check, the power figures and the low-flip analysis, and CI.

Open:

- The top's timing is not met after routing. The worst setup path (-6.913 ns) reads the level-count copies at the west end with a select from the readout at the east end and brings the word back east in one cycle, about 4.6 mm of wire, and a nand3_1 drives 0.69 pF of it; the router took such nets far longer than their placed estimate, and repair could not buffer them where their routes cross the SRAM rows. At global route, after repair, the worst paths were the tile reset stage to two tiles' rst_n (-0.414 ns) and the BIST read chain (-0.318 ns); in an earlier route of the same RTL that was lost before fill, the feeder's 28-bit level-count increment was worst (-0.396 ns). The level-count read and the increment call for RTL changes, which this revision does not have: a register stage on each side of the level-count read, with the readout's word pipeline lengthened to match, and the increment written with prefix carry terms, as the engine's adder is. Hold (-1.125 ns slow) and the recovery of the BIST read registers (-0.161 ns) are not repaired, because the ECO stage's reroute stopped on pins without access points (DRT-1231) and is switched off; the final database is the routed one (run records corr_top_route).
- The routed top has 46 router markers left, 34 of them at the north-east corner of lane 2's SRAM, 5 shorts that the sign-off routing check reports, and 8 nets over the antenna ratio. Slew and capacitance are over on 461 and 126 pins at the slow corner, the clock slew on 90 register clock pins at the typical corner is over its 150 ps, and the port skew of cclk is 0.518 ns against 0.5 ns.
- The compute skew across the hierarchy is 1.831 ns slow and 1.136 ns fast on the routed top (check-skew), against 0.6 ns. After the tree the flow's own count was 0.704 ns, set by one SRAM clock pin (run record corr_top_clock_tree); on the routed nets the clock slew at 90 register pins is over 150 ps at the typical corner (up to 1.4 ns). The gated subtrees had their double-spacing rule taken off for routing; whether that or the routes round the SRAM rows slowed them was not examined.
- DRC of the top passes (the tiles and SRAMs as black boxes, density not checked). LVS matches apart from the two signal-to-supply shorts that the routing check also reports.
- RTL freeze is not declared, since the two timing paths above call for RTL changes.
- The tile's control-mutant score reaches its bar of 70% only with the tile bench, an extra bench that a release does not count; the top's bench alone catches 13 of 20.
- The low-flip analysis proved no never-toggling flop constant (862 never toggle, 754 proofs undecided); the lag-0 sign bits of the first tile of each sideband are constant by arithmetic but are kept, since all six tiles share one hardened block.
- The locked cell limits are 36,000 for the tile and 18,000 for the top, twice the specification's estimates of 18,000 and 9,000; both levels pass either bar.

The top's sign-off (run top_final) was made on the final database in three parts, each with its own output folder: every check but drc and lvs, then drc and lvs, then structure and crossings again once the unread bus inputs and the eight crossings between cclk and fclk were listed in signoff/corr_top.toml (both pass since). The first part also failed record, since runs/signoff.csv had no row for the top; a later run with `--record` wrote it. Every miss of the top's sign-off stands in signoff/pending with its figure, and so do the misses of the project's own flat timing and skew checks.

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
