# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![placed top](doc/images/corr_top.png)

The picture shows the top as placed with the widened spine ends (run record corr_top_spine_ends): the LSB tiles north and the mirrored USB tiles south, the SRAM rows and the engine and centre strips between them, the gaps between SRAMs kept clear. It is drawn by `make doc-picture` from the flow's picture (flow/corr_top/picture.py).

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | setup +0.360 ns, hold +0.033 ns at every corner and mode, sign-off extraction | signoff corr_tile (tile_final) | ae7c5e7 |
| compute clock, top | 7.5 ns | placed WNS -0.011 ns on the first floorplan (within 5% of the period); +0.394 ns placed and +0.053 ns after the clock tree on the widened one, placement parasitics; not routed | top_place; corr_top_spine_ends, corr_top_clock_tree | 0e54483; TOPFLOW |
| fabric clock, top | 20 ns | placed WNS +0.871 ns | top_place | 0e54483 |
| scan shift | 40 ns | tile +28.5 ns; top placed +4.6 ns | signoff corr_tile; top_place | ae7c5e7; 0e54483 |
| throughput | 768 MAC a cycle | 768.0 | bench run sustained | 8795ffb |
| tile utilization | 58% | 57.89% | signoff corr_tile | ae7c5e7 |
| top utilization of free area | 52% | 45.74% placed on the first floorplan, 30.88% on the widened one | top_place; corr_top_spine_ends | 0e54483; TOPFLOW |
| channels between tiles | 40 um | 39.84 um | top_place, check-utilization | 0e54483 |
| compute skew across the hierarchy | 0.6 ns | 0.572 ns slow and 0.377 ns fast in the flow's own count after the trims; check-skew (flat) read 2.64 ns on the first tree and has not run on the trimmed one | corr_top_clock_tree | TOPFLOW |
| static IR drop | 1.5% tile, 1.5% top | tile 0.065% (sign-off); top 0.30% placed estimate | signoff corr_tile; top_place | ae7c5e7; 0e54483 |
| idle power | 15% of full load | 3.39% (12.5 of 369.5 mW) | check-power | 21cb27c |
| partial-load power | 40% of full load | 29.42% (108.7 of 369.5 mW) | check-power | 21cb27c |
| tile cells | 18,000 estimate | 19,896 logic cells (17,141 area-mapped) | signoff corr_tile; corr_tile_lags | ae7c5e7 |
| top's own cells | 9,000 estimate | 13,236 logic cells | top_place | 0e54483 |
| coverage | 90% lines and branches | top 99.0% / 99.1% (try_top2), tile 100% / 100% (signoff corr_tile) | signoff coverage | 6956090; ae7c5e7 |
| mutants | 85% all, 70% control | top 29/30, 17/20; tile 28/30, 14/20 | signoff mutants (mutants_v3; signoff corr_tile) | 8795ffb; ae7c5e7 |

## Status

Closed: specification, interface and review table (doc/), bit-exact model and twelve-run self-checking bench, RTL of both levels, constraints by mode, the flow of both levels through placement and the top's clock tree, the tile to GDS with its views and a SIGNOFF PASS of `signoff run signoff/corr_tile.toml` (both modes, every corner, recorded in runs/signoff.csv), the scan shift simulation through all fourteen chains (on placed netlists), the X-check, the power figures and the low-flip analysis, and CI.

Open:

- The top is not routed yet. Every net that joins the two sides of an SRAM row must pass through the 67 um gaps between SRAMs or the spine ends, because the SRAMs block Metal1 to Metal4 and TopMetal1 carries the grid. About 600 to 800 nets cross each row, more than those openings hold; widening the spine ends to 215 um (die 2,713 um wide), keeping most routing tracks in global routing and sizing the strips for 42% placement cleared the global-route overflow in the last trial, but detailed routing of the top has not completed in this session (run record corr_top_spine_ends). The fix belongs in the floorplan and the RTL's partitioning: per-SRAM BIST and readout registers in the engine strips, so that fewer buses cross the rows.
- So the top has no GDS, no hand-off views, no full sign-off run, and the flat timing, flat skew, TM2.bR, routed utilization and top power figures on the final layout are not measured. The power figures above use the top's synthesized netlist with wire-load estimates and are estimates.
- The low-flip analysis proved no never-toggling flop constant (862 never toggle, 754 proofs undecided); the lag-0 sign bits of the first tile of each sideband are constant by arithmetic but are kept, since all six tiles share one hardened block.
- RTL freeze is not declared, because the top's routing problem may call for RTL changes.

signoff/pending lists no row: every check that the CI runs passes, and the top's full sign-off run, which would show the remaining misses, has not been made.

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
