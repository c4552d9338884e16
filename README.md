# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![routed top](doc/images/corr_top.png)

The picture shows the routed top (run top_rebuild2, drawn from its GDS by `make doc-picture`): the LSB tiles north and the mirrored USB tiles south, each SRAM row against its tile row, and the one engine strip between the SRAM rows, with the wires of the top on Metal2 to Metal5 and its grid on TopMetal1 and TopMetal2.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated. The top is that of run top_rebuild2 (commit c317470).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | setup +0.363 ns, hold +0.031 ns at every corner and mode, sign-off extraction | signoff corr_tile (tile_signoff6, tile_release) | 2c7c51d, 885e13b |
| compute clock, top | 7.5 ns | setup -0.141 ns slow (3 endpoints, lane 1's write-data adder), +2.867 ns typical, +3.213 ns fast; hold +0.149 ns slow, +0.095 ns typical, +0.043 ns fast; recovery +1.100 ns | signoff corr_top (top_rebuild2) | c317470 |
| fabric clock, top | 20 ns | met at every corner | signoff corr_top (top_rebuild2) | c317470 |
| scan shift | 40 ns | tile +28.5 ns; top +3.242 ns slow, hold +0.043 ns fast | signoff corr_tile (tile_signoff6), signoff corr_top (top_rebuild2) | 2c7c51d, c317470 |
| throughput | 768 MAC a cycle | 768 | signoff goals (top_rebuild2) | c317470 |
| die area, top | 6,075,000 um2 | 6,028,482 um2 (2,310.24 x 2,609.46 um) | signoff goals (top_rebuild2) | c317470 |
| die area, tile | 712,100 um2 | 712,003 um2 (730.08 x 975.24 um) | signoff goals (tile_release) | 885e13b |
| tile utilization | 58% | 57.88% | check-utilization (top_rebuild2) | c317470 |
| top utilization of free area | 52% (49 to 53%) | 49.34% (440,030 of 891,803 um2) | check-utilization (top_rebuild2) | c317470 |
| channels between tiles | 40 um | 39.84 um | check-utilization (top_rebuild2) | c317470 |
| nets across each SRAM row | as few as the floorplan allows | 72 and 73 after placement, of 672 tracks beside each row (704 and 626 on the old floorplan) | placement check (top_rebuild) | 90621ec |
| compute skew across the hierarchy | 0.6 ns | 0.799 ns slow, 0.307 ns fast over 25,331 sinks | check-skew (top_rebuild2) | c317470 |
| flat timing across the hierarchy | 0 ns | setup -0.141 ns slow func, shift met; hold +0.081 ns slow, +0.021 ns fast | check-flat (top_rebuild2) | c317470 |
| static IR drop | 1.5% tile, 1.5% top | tile 0.065%; top 0.056% (0.677 mV) | signoff corr_tile, signoff corr_top (top_rebuild2) | 2c7c51d, c317470 |
| idle power | 15% of full load | 5.68% (21.7 of 382.6 mW) | check-power (top_rebuild2 netlists and SPEF) | c317470 |
| partial-load power | 40% of full load | 31.21% (119.4 of 382.6 mW) | check-power (top_rebuild2 netlists and SPEF) | c317470 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 line over 5 um wide | check-tm2 (top_rebuild2) | c317470 |
| clock slew, compute tree | 150 ps at the typical corner | 145.4 ps, no pin over | signoff corr_top (top_rebuild2) | c317470 |
| cclk port skew | 0.5 ns | 0.156 ns slow | signoff corr_top (top_rebuild2) | c317470 |
| tile cells | 18,000 estimate | 19,896 logic cells (17,141 area-mapped) | corr_tile_lags | ae7c5e7 |
| top's own cells | 9,000 estimate | 13,657 logic cells | top_rebuild2 synthesis | c317470 |
| coverage | 90% lines and branches | top 99.05% / 99.21%, tile 100% / 100% | signoff coverage (top_rebuild2, tile_release) | c317470, 885e13b |
| mutants | 85% all, 70% control | top 29/30, 16/20; tile 28/30, 14/20 on the tile bench, which a release counts | signoff mutants (top_rebuild2, tile_release) | c317470, 885e13b |
| hand-off views | each true to its source | LEF 0 mismatches; Liberty within 1.2 ps but HREADYOUT's early arcs, 0.097 ns over | check-handoff (top_rebuild2 views) | c317470 |

## Status

The RTL is frozen at 3b2310a. The floorplan was rebuilt so that the top meets its utilization target inside the specification's die area: each SRAM row now lies against its tile row, with its pins towards the single engine strip between the rows, which holds all of the top's logic (run record corr_top_floorplan). Only the tiles' spine pins cross an SRAM row, and global routing needs 50 s where the old floorplan needed 8 to 22 minutes. The floorplan was reviewed from the requirements and its own section, and the findings are rows 21 to 25 of the review table. The routed top then went through two full routes (run records corr_top_rebuild and corr_top_rebuild2), and each miss of the first was traced to its cause and fixed in the flow.

Closed: specification, interface and review table (doc/), bit-exact model, the twelve-run self-checking bench and the tile bench, RTL of both levels, constraints by mode, the tile to GDS with its views and a SIGNOFF PASS of `signoff run signoff/corr_tile.toml --release` on the tile's own bench, the top to GDS on the rebuilt floorplan with its eco stage, hold at every corner, drc, lvs, antennas, routing, clocks, IR drop, goals and levels of the top, the utilization, TopMetal2 and power checks, the scan shift through all fourteen chains, the hand-off views and their LEF check, the integration notes, the low-flip analysis, which decides all 891 never-toggling flops (none constant), and CI.

Open, each in signoff/pending with its figure:

- Setup misses by 0.141 ns at the slow corner on 3 endpoints, the write-data adder of lane 1's engine, which the eco repairs by sizing alone.
- Slew is over on 2 pins and capacitance on 22 pins at the slow corner, most of them SRAM read-data pins (limit 64 fF), which no repair buffers.
- The compute skew across the hierarchy is 0.799 ns slow (1.178 ns on run top_rebuild). The eco balances the tiles on their views, and flat timing with the slow corner's parasitics and the 5% late derate clocks the tiles' registers 0.23 ns later than the views give.
- The hand-off Liberty holds one table for early and late arrival, and HREADYOUT's early arrival lies 0.097 ns before it.
- The tiles' own views read their SDC's port loads, which the model writer counts twice, as the top's did (found by the hand-off Liberty check); their output arcs are therefore late by the delay of 15 to 40 fF, which favours hold at the top. The flat timing check times those paths on the tile netlists and holds them.
- The flow's settings still carry `eco_rounds 1`, which the eco stage overrides with its own 3.
- DRC of the top passes with the tiles and SRAMs as black boxes; density was not checked.

The design is not signed off: only a SIGNOFF PASS of both levels from `make signoff` counts, and the top has not reached one.

## Release 1.0

Release 1.0 is not made. The tile passes `signoff run signoff/corr_tile.toml --release` (SIGNOFF PASS, 29 checks, run tile_release at 885e13b, about 11 minutes at two jobs). The top's sign-off of run top_rebuild2 leaves slack and electrical open, so its release run would fail on them and was not started. The time of `make signoff` from a clean checkout was not measured. From the logs of the last runs, the tile's flow took about 80 minutes at 4 threads, the top's about 90 minutes at 8 threads (of which 32 for the route stage and 50 for the three eco rounds of run top_rebuild2), the tile's sign-off 11 minutes, the two parts of the top's 16 and 20 minutes, and the own checks about 25 minutes, so a clean run should take about four hours on this machine; that is an estimate, not a measurement.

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
