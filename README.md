# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![routed top](doc/images/corr_top.png)

The picture shows the routed top (run top_rebuild10, drawn from its GDS by `make doc-picture`): the LSB tiles north and the mirrored USB tiles south, each SRAM row against its tile row, and the one engine strip between the SRAM rows, with the wires of the top on Metal2 to Metal5 and its grid on TopMetal1 and TopMetal2.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated. The top is that of run top_rebuild10, which `make` builds from commit e0a1d84 on (run record corr_top_take_back); the tile is that of run tile_signoff7 (commit dc36961), which the same make repeats byte for byte.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | setup +0.363 ns, hold +0.031 ns at every corner and mode, sign-off extraction | signoff corr_tile (tile_signoff7, tile_release3) | dc36961, 95f18a9 |
| compute clock, top | 7.5 ns | setup +0.045 ns slow, +2.934 ns typical, +3.247 ns fast; hold +0.153 ns slow, +0.098 ns typical, +0.047 ns fast; recovery +1.058 ns | signoff corr_top (top_signoff10) | e0a1d84 |
| fabric clock, top | 20 ns | met at every corner | signoff corr_top (top_signoff10) | e0a1d84 |
| scan shift | 40 ns | tile +28.5 ns; top +2.921 ns slow, hold +0.047 ns fast | signoff corr_tile (tile_signoff7), signoff corr_top (top_signoff10) | dc36961, e0a1d84 |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner | signoff corr_top (top_signoff10) | e0a1d84 |
| throughput | 768 MAC a cycle | 768 | signoff goals (top_signoff10) | e0a1d84 |
| die area, top | 6,075,000 um2 | 6,028,479 um2 (2,310.24 x 2,609.46 um) | signoff goals (top_signoff10) | e0a1d84 |
| die area, tile | 712,100 um2 | 712,003 um2 (730.08 x 975.24 um) | signoff goals (tile_signoff7) | dc36961 |
| tile utilization | 58% | 57.88% | check-utilization (top_rebuild10) | e0a1d84 |
| top utilization of free area | 52% (49 to 53%) | 50.45% (449,926 of 891,803 um2) | check-utilization (top_rebuild10) | e0a1d84 |
| channels between tiles | 40 um | 39.84 um | check-utilization (top_rebuild10) | e0a1d84 |
| nets across each SRAM row | as few as the floorplan allows | 72 and 73 after placement, of 672 tracks beside each row (704 and 626 on the old floorplan) | placement check (top_rebuild3, repeated by top_rebuild8) | dc36961, f81b087 |
| compute skew across the hierarchy | 0.6 ns | 0.457 ns slow, 0.266 ns fast over 25,331 sinks (0.622 ns on run top_rebuild8, before the tile take-back) | check-skew (top_rebuild10) | e0a1d84 |
| flat timing across the hierarchy | 0 ns | setup +0.045 ns slow func, shift met; hold +0.081 ns slow, +0.022 ns fast | check-flat (top_rebuild10) | e0a1d84 |
| static IR drop | 1.5% tile, 1.5% top | tile 0.065%; top 0.058% (0.69 mV) | signoff corr_tile (tile_signoff7), signoff corr_top (top_signoff10) | dc36961, e0a1d84 |
| idle power | 15% of full load | 5.88% (22.6 of 384.3 mW) | check-power (top_rebuild10 netlists and SPEF) | e0a1d84 |
| partial-load power | 40% of full load | 31.39% (120.7 of 384.3 mW) | check-power (top_rebuild10 netlists and SPEF) | e0a1d84 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 line over 5 um wide | check-tm2 (top_rebuild10) | e0a1d84 |
| clock slew, compute tree | 150 ps at the typical corner | 121.1 ps, no pin over | signoff corr_top (top_signoff10) | e0a1d84 |
| cclk port skew | 0.5 ns | 0.132 ns slow | signoff corr_top (top_signoff10) | e0a1d84 |
| tile cells | 18,000 estimate | 19,902 cells in the flow's synthesis without buffers (21,200 with them, 3,573 flops; 17,141 area-mapped) | tile synthesis (corr_tile_lags, the same in tile_signoff7) | ae7c5e7, dc36961 |
| top's own cells | 9,000 estimate | 12,694 cells in the flow's synthesis without buffers (13,669 with them, 4,119 flops); sign-off counts 13,657 | top_rebuild3 synthesis, repeated by top_rebuild8 and top_rebuild10 | dc36961 |
| coverage | 90% lines and branches | top 99.05% / 99.21%, tile 100% / 100% | signoff coverage (top_release3, tile_release3) | 0157e80, 95f18a9 |
| mutants | 85% all, 70% control | top 29/30, 17/20; tile 29/30, 14/20 | signoff mutants (top_release3, tile_release3) | 0157e80, 95f18a9 |
| hand-off views | each true to its source | LEF 0 mismatches; Liberty, late and early models, within 0.001 ns (limit 0.05 ns) | check-handoff (top_rebuild10 views) | e0a1d84 |

## Status

The RTL is frozen at 3b2310a. The floorplan was rebuilt so that the top meets its utilization target inside the specification's die area: each SRAM row lies against its tile row, with its pins towards the single engine strip between the rows, which holds all of the top's logic (run record corr_top_floorplan). Only the tiles' spine pins cross an SRAM row. The floorplan was reviewed from the requirements and its own section, and the findings are rows 21 to 25 of the review table. The routed top then went through several routes and eco runs (run records corr_top_rebuild to corr_top_rebuild3, corr_top_release and corr_top_take_back), and each miss was traced to its cause and fixed in the flow:

- slew and capacitance, by buffering SRAM outputs and resizing drivers in the eco's edit rounds on extracted parasitics (24 pins over on run top_rebuild2, none now);
- setup, by a repair margin at the route stage and in the eco's repair round, and by rerouting only the nets that the repair round touched (-0.141 ns on run top_rebuild2, +0.045 ns now);
- the compute skew, by balancing each tile on a table of its insertion over the edge at its clock pin, with the late derate, as flat timing counts it, and by trimming the SRAMs' BIST clock pins too (0.799 ns on run top_rebuild2);
- repeatability: the tree stage's trim placed its buffers in an order that followed memory addresses, so a clean checkout gave another tree than run top_rebuild7 (0.462 ns of skew). With the order fixed, the top built from the scripts is run top_rebuild8, and two runs of it agree byte for byte up to the eco's repair round;
- the compute skew again on run top_rebuild8 (0.622 ns): the eco's trim is reckoned on pin loads, and once routed the tiles' pins came out 0.22 ns apart, the latest behind seven trim buffers. A take-back round between the eco's edit rounds and its repair round now gives back trim buffers in front of the late tiles on extracted parasitics and reroutes only the joined nets (0.457 ns on run top_rebuild10).

Closed: specification, interface and review table (doc/), bit-exact model, the twelve-run self-checking bench and the tile bench, RTL of both levels, constraints by mode, both levels to GDS from a clean checkout, `signoff run --release` of both levels (SIGNOFF PASS), the compute skew across the hierarchy, setup, hold, slew, capacitance and fanout at every corner, drc, lvs, antennas, routing, clocks, IR drop, goals and levels of the top, flat timing across the hierarchy, the utilization, TopMetal2 and power checks, the scan shift through all fourteen chains, the hand-off views (with early Liberty models) and both of their checks, the integration notes, the low-flip analysis, which decides all 891 never-toggling flops (none constant), and CI.

Open:

- DRC of the top ran with the tiles and SRAMs as black boxes, and the sign-off did not run density or the kit's extra rules for a release of over 10,000 cells. The GDS holds no metal fill.
- The eco's repair-round detailed route came out differently in run clean_make2 than in run top_rebuild8 (13 fs of setup slack apart), and the same in run clean_make3 as in run top_rebuild10. The router's thread scheduling is the likely cause, and it was not pursued.
- Mutants that no port-level bench run can show remain as survivors (top 1 of 30 and 3 of 20, tile 1 of 30 and 6 of 20), each listed with its reason in the Glenwood-CORR verification, section Mutants out of reach.

## Release 1.1

Release 1.1 is the design of commit e0a1d84, with the tile of run tile_signoff7 and the top of run top_rebuild10. It differs from release 1.0 only in the top's eco stage, which now has a tile take-back round (run record corr_top_take_back); the RTL, the tile and the top up to its route are the same. The commits after it pin the thread counts against the command line (540aedd) and change run records and documents.

| sign-off | verdict | run | commit |
|---|---|---|---|
| `signoff run signoff/corr_tile.toml --release` | SIGNOFF PASS, 29 checks | tile_release3 | 95f18a9 (the tile, its scripts and its bench are unchanged since) |
| `signoff run signoff/corr_top.toml --record` | SIGNOFF PASS, 30 checks | top_signoff10 | e0a1d84 (record written at 2a98ef5) |
| `signoff run signoff/corr_top.toml --release` | SIGNOFF PASS, 31 checks, the record compared (16 of 16 figures) | top_release4 | 2a98ef5 (the layout and scripts of e0a1d84) |
| `make own-checks` | every check passes: flat timing, skew 0.457 ns, utilization, TopMetal2, power, scan shift, hand-off views | top_rebuild10 | e0a1d84 |

Every limit of the table above is met. The cell counts of both levels exceed the estimates of 18,000 and 9,000, which are not limits. The other open items are listed under Open.

`make THREADS=6 signoff` from a clean checkout of commit 540aedd (run clean_make3) took 2 h 22 min of wall time on this machine (15 cores, 48 GB), with at most 6.5 GB resident, beside the sign-off and release runs of run top_rebuild10 and a CI trial for part of the time. It built both levels to GDS and the hand-off views, ended in SIGNOFF PASS for corr_tile (28 checks) and corr_top (30 checks; lock is not applicable in a clone outside the project's working tree), passed every own check (skew 0.457 ns), and exited with status 0. Its final databases, netlists and DEFs of both levels equal those of runs tile_signoff7 and top_rebuild10 byte for byte, and its GDS and SPEF files differ from them only in their date records.

Release 1.0 was the design of commit c1c12fd, with the top of run top_rebuild8, whose compute skew was 0.622 ns against 0.6 ns. `make signoff` from a clean checkout of its scripts (run clean_make2, commit f81b087) took 2 h 48 min, ended in SIGNOFF PASS for both levels and passed every own check but check-skew. Its databases equalled those of run top_rebuild8 byte for byte up to the eco's repair round, whose detailed route differed from its second iteration on; the sign-off figures of the two layouts differed by 13 fs of setup slack and 3 um of wire.

## Use

Required tools: `signoff` (the machine's sign-off command, which judges every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: case and model checks, X-check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow of both levels through placement with its floorplan checks, and `signoff run --early` on both placed databases |
| `make bench` | the twelve bench runs in Verilator |
| `make tile-final`, `make top-final` | a level to its final database and GDS |
| `make handoff` | GDS, LEF, late and early Liberty models at both corners, netlist, SPEF at both corners and SDC of both modes of the top in build/handoff/ |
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
