# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![routed top](doc/images/corr_top.png)

The picture shows the routed top (run top_rebuild7, drawn from its GDS by `make doc-picture`): the LSB tiles north and the mirrored USB tiles south, each SRAM row against its tile row, and the one engine strip between the SRAM rows, with the wires of the top on Metal2 to Metal5 and its grid on TopMetal1 and TopMetal2.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated. The top is that of run top_rebuild7 (commit b634b73), whose route is that of run top_rebuild3 (commit dc36961).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | setup +0.363 ns, hold +0.031 ns at every corner and mode, sign-off extraction | signoff corr_tile (tile_signoff7, tile_release2) | dc36961, 6116244 |
| compute clock, top | 7.5 ns | setup +0.091 ns slow, +2.822 ns typical, +3.181 ns fast; hold +0.144 ns slow, +0.092 ns typical, +0.046 ns fast; recovery +1.041 ns | signoff corr_top (top_rebuild7) | b634b73 |
| fabric clock, top | 20 ns | met at every corner | signoff corr_top (top_rebuild7) | b634b73 |
| scan shift | 40 ns | tile +28.5 ns; top +3.025 ns slow, hold +0.046 ns fast | signoff corr_tile (tile_signoff7), signoff corr_top (top_rebuild7) | dc36961, b634b73 |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner | signoff corr_top (top_rebuild7) | b634b73 |
| throughput | 768 MAC a cycle | 768 | signoff goals (top_rebuild7) | b634b73 |
| die area, top | 6,075,000 um2 | 6,028,479 um2 (2,310.24 x 2,609.46 um) | signoff goals (top_rebuild7) | b634b73 |
| die area, tile | 712,100 um2 | 712,003 um2 (730.08 x 975.24 um) | signoff goals (tile_signoff7) | dc36961 |
| tile utilization | 58% | 57.88% | check-utilization (top_rebuild7) | b634b73 |
| top utilization of free area | 52% (49 to 53%) | 49.64% (442,663 of 891,803 um2) | check-utilization (top_rebuild7) | b634b73 |
| channels between tiles | 40 um | 39.84 um | check-utilization (top_rebuild7) | b634b73 |
| nets across each SRAM row | as few as the floorplan allows | 72 and 73 after placement, of 672 tracks beside each row (704 and 626 on the old floorplan) | placement check (top_rebuild3) | dc36961 |
| compute skew across the hierarchy | 0.6 ns | 0.462 ns slow, 0.267 ns fast over 25,331 sinks | check-skew (top_rebuild7) | b634b73 |
| flat timing across the hierarchy | 0 ns | setup +0.091 ns slow func, shift met; hold +0.081 ns slow, +0.022 ns fast | check-flat (top_rebuild7) | b634b73 |
| static IR drop | 1.5% tile, 1.5% top | tile 0.065%; top 0.056% (0.677 mV) | signoff corr_tile (tile_signoff7), signoff corr_top (top_rebuild7) | dc36961, b634b73 |
| idle power | 15% of full load | 5.66% (21.7 of 382.7 mW) | check-power (top_rebuild7 netlists and SPEF) | b634b73 |
| partial-load power | 40% of full load | 31.19% (119.4 of 382.7 mW) | check-power (top_rebuild7 netlists and SPEF) | b634b73 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 line over 5 um wide | check-tm2 (top_rebuild7) | b634b73 |
| clock slew, compute tree | 150 ps at the typical corner | 143.8 ps, no pin over | signoff corr_top (top_rebuild7) | b634b73 |
| cclk port skew | 0.5 ns | 0.138 ns slow | signoff corr_top (top_rebuild7) | b634b73 |
| tile cells | 18,000 estimate | 19,902 cells in the flow's synthesis without buffers (21,200 with them, 3,573 flops; 17,141 area-mapped) | tile synthesis (corr_tile_lags, the same in tile_signoff7) | ae7c5e7, dc36961 |
| top's own cells | 9,000 estimate | 12,694 cells in the flow's synthesis without buffers (13,669 with them, 4,119 flops); sign-off counts 13,657 | top_rebuild3 synthesis | dc36961 |
| coverage | 90% lines and branches | top 99.05% / 99.21%, tile 100% / 100% | signoff coverage (top_rebuild7, tile_signoff7) | b634b73, dc36961 |
| mutants | 85% all, 70% control | top 29/30, 16/20; tile 28/30, 14/20 on the tile bench, which a release counts | signoff mutants (top_rebuild7, tile_signoff7) | b634b73, dc36961 |
| hand-off views | each true to its source | LEF 0 mismatches; Liberty, late and early models, within 0.001 ns (limit 0.05 ns) | check-handoff (handoff_early, views of the top_rebuild7 layout) | 382c353 |

## Status

The RTL is frozen at 3b2310a. The floorplan was rebuilt so that the top meets its utilization target inside the specification's die area: each SRAM row lies against its tile row, with its pins towards the single engine strip between the rows, which holds all of the top's logic (run record corr_top_floorplan). Only the tiles' spine pins cross an SRAM row. The floorplan was reviewed from the requirements and its own section, and the findings are rows 21 to 25 of the review table. The routed top then went through three routes and five runs of the eco stage (run records corr_top_rebuild, corr_top_rebuild2 and corr_top_rebuild3), and each miss was traced to its cause and fixed in the flow:

- the compute skew, by balancing each tile on a table of its insertion over the edge at its clock pin, with the late derate, as flat timing counts it, and by trimming the SRAMs' BIST clock pins too (0.799 ns on run top_rebuild2, 0.462 ns now);
- slew and capacitance, by buffering SRAM outputs and resizing drivers in the eco's edit rounds on extracted parasitics (24 pins over on run top_rebuild2, none now);
- setup, by a repair margin at the route stage and in the eco's repair round, and by rerouting only the nets that the repair round touched, since a reroute of every net after the last repair moved the slack by -0.065 to -0.335 ns (-0.141 ns on run top_rebuild2, +0.091 ns now; runs top_rebuild3 to top_rebuild7).

Closed: specification, interface and review table (doc/), bit-exact model, the twelve-run self-checking bench and the tile bench, RTL of both levels, constraints by mode, the tile to GDS with its views and a SIGNOFF PASS of `signoff run signoff/corr_tile.toml --release` on the tile's own bench, the top to GDS on the rebuilt floorplan with its eco stage, setup, hold, slew, capacitance and fanout at every corner, drc, lvs, antennas, routing, clocks, IR drop, goals and levels of the top, the skew and flat timing across the hierarchy, the utilization, TopMetal2 and power checks, the scan shift through all fourteen chains, the hand-off views and their LEF check, the integration notes, the low-flip analysis, which decides all 891 never-toggling flops (none constant), and CI.

Open:

- The top's sign-off was run in two parts on run top_rebuild7, every check but drc and lvs (SIGNOFF PARTIAL: 28 passed, none failed or open) and then drc and lvs (both pass); every check of `signoff run signoff/corr_top.toml` passed, but not in one run, so no single run has given the top its SIGNOFF PASS verdict yet.
- Of the own checks on run top_rebuild7, flat timing, skew, utilization, TopMetal2, power, the scan shift through all fourteen chains and both hand-off checks pass. The hand-off now writes an early Liberty model beside each late one, since the late model had put HREADYOUT's earliest arrival 0.097 ns late.
- DRC of the top passes with the tiles and SRAMs as black boxes; density was not checked.
- The release run of the top was not repeated on run top_rebuild7.

## Release 1.0

Release 1.0 is not made. The tile passes `signoff run signoff/corr_tile.toml --release` (SIGNOFF PASS, 29 checks, run tile_release2 at 6116244, on the tile of tile_signoff7). `signoff run signoff/corr_top.toml --release` on the top of run top_rebuild4 ended in SIGNOFF FAIL on its setup miss alone (30 checks passed, drc and lvs among them); it was not run again on run top_rebuild7, whose sign-off is described above. The time of `make signoff` from a clean checkout was not measured. In this work's runs the tile's flow from its floorplan took 22 minutes at 8 threads, the top's from synthesis to its routed database about 40 minutes and its eco stage about 50 minutes at 8 threads, the tile's sign-off 11 minutes, the two parts of the top's 17 and 23 minutes side by side, and the own checks about 20 minutes, so a clean run should take about three hours on this machine; that is a sum of stage times, not a measurement of one run.

## Use

Required tools: `signoff` (the machine's sign-off command, which judges every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: case and model checks, X-check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow of both levels through placement with its floorplan checks, and `signoff run --early` on both placed databases |
| `make bench` | the twelve bench runs in Verilator |
| `make tile-final`, `make top-final` | a level to its final database and GDS |
| `make handoff` | GDS, LEF, late and early Liberty models at both corners, netlist, SPEF and SDC of the top in build/handoff/ |
| `make check-handoff` | the hand-off views held to their sources (Glenwood-CORR project checks, Hand-off views) |
| `make signoff` | both levels from a clean checkout to GDS and the hand-off views, the sign-off command on each, then the project's own checks: layout, power, scan shift and hand-off views (Glenwood-CORR project checks) |

build/ is not committed; it can be a link to a scratch folder.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: review findings and their covering runs
- doc/verification.rst: the bench, the model and the twelve runs
- doc/checks.rst, doc/checks_power_lowflip.rst: the project's own checks
- doc/integration.rst: what chip integration needs to place, connect and time the block
