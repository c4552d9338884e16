# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![routed top](doc/images/corr_top.png)

The picture shows the routed top (run top_rebuild, drawn from its GDS by `make doc-picture`): the LSB tiles north and the mirrored USB tiles south, each SRAM row against its tile row, and the one engine strip between the SRAM rows, with the wires of the top on Metal2 to Metal5 and its grid on TopMetal1 and TopMetal2.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | setup +0.363 ns, hold +0.031 ns at every corner and mode, sign-off extraction | signoff corr_tile (tile_signoff6) | 2c7c51d |
| compute clock, top | 7.5 ns | setup -0.069 ns slow (5 endpoints, lane 1's write-data adder), +2.879 ns typical, +3.213 ns fast; hold +0.142 ns slow, +0.096 ns typical, +0.031 ns fast; recovery +1.077 ns | signoff corr_top (top_rebuild) | 90621ec |
| fabric clock, top | 20 ns | met at every corner | signoff corr_top (top_rebuild) | 90621ec |
| scan shift | 40 ns | tile +28.5 ns; top +3.078 ns slow, hold +0.031 ns fast | signoff corr_tile (tile_signoff6), signoff corr_top (top_rebuild) | 2c7c51d, 90621ec |
| throughput | 768 MAC a cycle | 768 | signoff goals (top_rebuild) | 90621ec |
| die area, top | 6,075,000 um2 | 6,028,482 um2 (2,310.24 x 2,609.46 um) | signoff goals (top_rebuild) | 90621ec |
| die area, tile | 712,100 um2 | 712,003 um2 (730.08 x 975.24 um) | signoff goals (tile_signoff6) | 2c7c51d |
| tile utilization | 58% | 57.88% | check-utilization (top_rebuild) | 90621ec |
| top utilization of free area | 52% | 50.71% (452,183 of 891,803 um2) | check-utilization (top_rebuild) | 90621ec |
| channels between tiles | 40 um | 39.84 um | check-utilization (top_rebuild) | 90621ec |
| nets across each SRAM row | as few as the floorplan allows | 72 and 73 placed, 94 and 94 routed, of 672 tracks beside each row | placement check (top_rebuild) | 90621ec |
| compute skew across the hierarchy | 0.6 ns | 1.178 ns slow, 0.354 ns fast over 25,331 sinks | check-skew (top_rebuild) | 90621ec |
| flat timing across the hierarchy | 0 ns | setup -0.069 ns slow func, shift met; hold +0.048 ns | check-flat (top_rebuild) | 90621ec |
| static IR drop | 1.5% tile, 1.5% top | tile 0.065%; top 0.056% (0.677 mV) | signoff corr_tile, signoff corr_top (top_rebuild) | 2c7c51d, 90621ec |
| idle power | 15% of full load | 5.85% (22.5 of 384.7 mW) | check-power (top_rebuild netlists and SPEF) | 90621ec |
| partial-load power | 40% of full load | 31.40% (120.8 of 384.7 mW) | check-power (top_rebuild netlists and SPEF) | 90621ec |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 line over 5 um wide | check-tm2 (top_rebuild) | 90621ec |
| clock slew, compute tree | 150 ps at the typical corner | 129.1 ps, no pin over | signoff corr_top (top_rebuild) | 90621ec |
| cclk port skew | 0.5 ns | 0.091 ns slow | signoff corr_top (top_rebuild) | 90621ec |
| tile cells | 18,000 estimate | 19,896 logic cells (17,141 area-mapped) | corr_tile_lags | ae7c5e7 |
| top's own cells | 9,000 estimate | 13,657 logic cells | top_rebuild synthesis | 90621ec |
| coverage | 90% lines and branches | top 99.05% / 99.21%, tile 100% / 100% | signoff coverage (top_rebuild, tile_signoff6) | 90621ec, 2c7c51d |
| mutants | 85% all, 70% control | top 29/30, 16/20; tile 28/30, 14/20 on the tile bench, which a release counts | signoff mutants (top_rebuild, tile_signoff6) | 90621ec, 2c7c51d |
| hand-off views | each true to its source | LEF 0 mismatches; Liberty within 1.2 ps but HREADYOUT's early arcs, 0.087 ns over | check-handoff (top_rebuild views) | 90621ec |

## Status

The RTL is frozen at 3b2310a. The floorplan was rebuilt so that the top meets its utilization target inside the specification's die area: each SRAM row now lies against its tile row, with its pins towards the single engine strip between the rows, which holds all of the top's logic (run record corr_top_floorplan). Only the tiles' spine pins cross an SRAM row, and global routing needs 50 s where the old floorplan needed 8 to 22 minutes. The floorplan was reviewed from the requirements and its own section, and the findings are rows 21 to 25 of the review table.

Closed: specification, interface and review table (doc/), bit-exact model, the twelve-run self-checking bench and the tile bench, RTL of both levels, constraints by mode, the tile to GDS with its views and a SIGNOFF PASS of `signoff run signoff/corr_tile.toml` on the tile's own bench (tile_signoff6), the top to GDS on the rebuilt floorplan with the eco stage, drc, lvs, antennas, routing, clocks, IR drop, goals and levels of the top, the utilization, TopMetal2 and power checks, the scan shift through all fourteen chains, the hand-off views and their LEF check, the low-flip analysis, which decides all 891 never-toggling flops (none constant), and CI.

Open, each in signoff/pending with its figure:

- Setup misses by 0.069 ns at the slow corner on 5 endpoints, the write-data adder of lane 1's engine.
- Slew is over on 10 pins and capacitance on 31 pins at the slow corner, on placement buffers whose nets the detailed route lengthened and on SRAM read-data pins.
- The compute skew across the hierarchy is 1.178 ns slow. The tile clock pins are driven by small buffers whose slow edge makes the tiles clock 0.36 ns later than their views say.
- The hand-off Liberty holds one table for early and late arrival, and HREADYOUT's early arrival lies 0.087 ns before it.
- The tiles' own views read their SDC's port loads, which the model writer counts twice, as the top's did (found by the hand-off Liberty check); their output arcs are therefore late by the delay of 15 to 40 fF, which favours hold at the top. The flat timing check times those paths on the tile netlists and holds them.
- DRC of the top passes with the tiles and SRAMs as black boxes; density was not checked.

The design is not signed off: only a SIGNOFF PASS of both levels from `make signoff` counts, and the top has not reached one.

## Use

Required tools: `signoff` (the machine's sign-off command, which judges every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: case and model checks, X-check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow of both levels through placement with its floorplan checks, and `signoff run --early` on both placed databases |
| `make bench` | the twelve bench runs in Verilator |
| `make tile-final`, `make top-final` | a level to its final database and GDS |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF and SDC of the top in build/handoff/ |
| `make check-handoff` | the hand-off views held to their sources (doc/checks.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks (doc/checks.rst) |

build/ is not committed; it can be a link to a scratch folder.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: review findings and their covering runs
- doc/verification.rst: the bench, the model and the twelve runs
- doc/checks.rst, doc/checks_power_lowflip.rst: the project's own checks
- doc/integration.rst: what chip integration needs to place, connect and time the block
