# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![routed top](doc/images/corr_top.png)

The picture shows the routed and filled top (run top_fill2, drawn from its GDS by `make doc-picture`): the LSB tiles north and the mirrored USB tiles south, each SRAM row against its tile row, and the one engine strip between the SRAM rows, with the wires and fill of the top on Metal1 to TopMetal2 and its Activ fill. The tiles hold their own fill and are drawn as outlines.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated. Release 1.2 is the tile of run tile_fill1 and the top of run top_fill2, both with metal fill (run record corr_top_fill). The sign-off command extracts without fill, so its timing figures are those of the layout without fill; the project's flat timing, skew and power checks read the flow's parasitics, which hold the fill as grounded metal (see Open).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | sign-off: setup +0.363 ns, hold +0.0005 ns fast; with fill: setup +0.047 ns, hold +0.031 ns fast | signoff corr_tile (tile_signoff8, tile_release4); eco of tile_fill1 | b7c6f9a |
| compute clock, top | 7.5 ns | sign-off: setup +0.212 ns slow, +2.830 ns typical, +3.222 ns fast; hold +0.191 ns slow, +0.105 ns typical, +0.038 ns fast; recovery +1.650 ns | signoff corr_top (top_signoff12) | f6c791d |
| fabric clock, top | 20 ns | met at every corner | signoff corr_top (top_signoff12) | f6c791d |
| scan shift | 40 ns | tile +28.5 ns; top +2.821 ns slow, hold +0.038 ns fast | signoff corr_tile (tile_signoff8), signoff corr_top (top_signoff12) | b7c6f9a, f6c791d |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner | signoff corr_top (top_signoff12) | f6c791d |
| throughput | 768 MAC a cycle | 768 | signoff goals (top_signoff12) | f6c791d |
| die area, top | 6,075,000 um2 | 6,028,479 um2 (2,310.24 x 2,609.46 um) | signoff goals (top_signoff12) | f6c791d |
| die area, tile | 712,100 um2 | 712,003 um2 (730.08 x 975.24 um) | signoff goals (tile_signoff8) | b7c6f9a |
| tile utilization | 58% | 57.86% | check-utilization (top_fill2) | f6c791d |
| top utilization of free area | 52% (49 to 53%) | 50.59% (451,194 of 891,803 um2) | check-utilization (top_fill2) | f6c791d |
| channels between tiles | 40 um | 39.84 um | check-utilization (top_fill2) | f6c791d |
| nets across each SRAM row | as few as the floorplan allows | 72 and 73 after placement, of 672 tracks beside each row | placement check (top_fill1, the placement of top_fill2) | 0fdcd53 |
| compute skew across the hierarchy | 0.6 ns | 0.505 ns slow, 0.287 ns fast over 25,331 sinks, with fill | check-skew (top_fill2) | f6c791d |
| flat timing across the hierarchy | 0 ns | with fill: setup +0.091 ns slow func, shift met; hold +0.076 ns slow, +0.021 ns fast | check-flat (top_fill2) | f6c791d |
| static IR drop | 1.5% tile, 1.5% top | tile 0.065%; top 0.43% (5.12 mV, VSS; the TopMetal2 straps stop at the tiles) | signoff corr_tile (tile_signoff8), signoff corr_top (top_signoff12) | b7c6f9a, f6c791d |
| idle power | 15% of full load | 5.66% (21.97 of 387.9 mW), with fill | check-power (top_fill2) | f6c791d |
| partial-load power | 40% of full load | 31.27% (121.3 of 387.9 mW), with fill | check-power (top_fill2) | f6c791d |
| density (the kit's rules) | Metal1 to Metal5 35 to 60%, TopMetal 25 to 70%, Activ 35 to 55%, GatPoly 15% | tile: lowest Activ 35.08%, Metal2 37.16%, TopMetal1 31.56%; top: lowest GatPoly 20.36%, Activ 38.59%, Metal2 38.98%; no window marker | signoff drc (tile_signoff8, top_signoff12) | b7c6f9a, f6c791d |
| DRC, main deck and the kit's extra rules | no marker | none in either level | signoff drc (tile_signoff8, top_signoff12) | b7c6f9a, f6c791d |
| antennas | the kit's ratios | no violation; the top's check judges all 120 tile inputs by the tile's gate areas | signoff antenna (top_signoff12) | f6c791d |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 line over 5 um wide | check-tm2 (top_fill2) | f6c791d |
| clock slew, compute tree | 150 ps at the typical corner | 129 ps, no pin over | signoff corr_top (top_signoff12) | f6c791d |
| cclk port skew | 0.5 ns | 0.081 ns slow | signoff corr_top (top_signoff12) | f6c791d |
| scan chain length | as even as the chains allow | 2,811 to 2,814 flops on the nine compute chains (3,869 on chain 8 in release 1.1) | scan-top (top_fill2) | f6c791d |
| tile cells | 18,000 estimate | 19,902 cells in the flow's synthesis without buffers (21,200 with them, 3,573 flops) | tile synthesis (corr_tile_lags, the same in tile_fill1) | ae7c5e7 |
| top's own cells | 9,000 estimate | 12,694 cells in the flow's synthesis without buffers (13,669 with them, 4,119 flops); sign-off counts 13,657 | top_fill1 synthesis | 0fdcd53 |
| coverage | 90% lines and branches | top 99.05% / 99.21%, tile 100% / 100% | signoff coverage (top_release5, tile_release4) | 3edaede, b7c6f9a |
| mutants | 85% all, 70% control | top 29/30, 17/20; tile 29/30, 14/20 (the designs' benches, which a release counts; with the clock-gate checks as extra benches tile 30/30, 19/20 and top 29/30, 18/20) | signoff mutants (top_release5, tile_release4; extra benches at 4115ad0) | 3edaede, b7c6f9a |
| hand-off views | each true to its source | LEF 0 mismatches, antenna values included; Liberty, late and early models, within 0.001 ns (limit 0.05 ns) | check-handoff (top_fill2 views) | f6c791d |

## Status

The RTL is frozen at 3b2310a. Release 1.2 adds metal fill to both levels and runs the kit's density rules and extra DRC rules in sign-off (run record corr_top_fill):

- fill: `flow/fill.py` fills Metal1 to TopMetal2 of each level, and Activ at the top, by the kit's fill rules, with keep-outs for clock wires, pins, macros and the channels of the top's supply columns across the tiles. Every eco round is judged on parasitics that hold the fill as grounded metal, and the last round's fill is in the final database and GDS. Fill cost the tile 0.304 ns of setup slack at the slow corner on the same route, which its eco recovered;
- the tile's TopMetal fill leaves channels for the top's TopMetal1 columns, whose pitch (24.06 um) divides the tile pitch, and bands over its Metal5 supply pins, and the top's TopMetal2 straps stop at the tiles;
- the tile's abstract and the top's hand-off LEF carry antenna values, so the top's antenna check judges the tile inputs (integration notes, Antenna values);
- the top's compute flops are shared over the nine compute chains;
- each repair of the top's eco and finish stage runs in an openroad session of its own, since a repair after a detailed route in the same session did not repeat; two make runs of the top (top_fill2 and clean_make5) gave the same databases byte for byte;
- a finish stage after the top's eco renames the tile chains' nets that kept a scan output's name, moves a flop to the end of the two chains that ended on the configuration registers that the compute side takes over from the fabric, sizes up one clock driver, reroutes the one tile input net that the eco left over the antenna ratio, and repairs hold on its extracted layout (3 hold buffers) before the final fill.

Closed: specification, interface and review table (doc/), bit-exact model, the twelve-run self-checking bench and the tile bench with their clock-gate checks, RTL of both levels, constraints by mode, both levels to GDS with fill, `signoff run --release` of both levels (SIGNOFF PASS), density and the kit's extra rules with no marker, the compute skew across the hierarchy, setup, hold, slew, capacitance and fanout at every corner, drc, lvs, antennas with the tile inputs judged, routing, clocks, IR drop, goals and levels of the top, flat timing across the hierarchy with fill, the utilization, TopMetal2 and power checks, the scan shift through all fourteen chains, the hand-off views (with early Liberty models and antenna values) and both of their checks, the integration notes, the low-flip analysis, the repeatability of the top's eco and finish stage, `make signoff` from a clean checkout of release 1.2 (SIGNOFF PASS for both levels, every own check passing, exit 0), and CI.

Open:

- The sign-off's own extraction reads no fill, so its timing is that of the layout without fill (signoff/pending, a 'tool:' row). The project's flat timing, skew and power checks, which read the flow's parasitics with the fill, stand in. `signoff run --release` leaves the kit's extra rules out for a design of over 10,000 cells whatever the configuration says, so they run in the recorded sign-off runs only (a second 'tool:' row).
- The top's placement stage keeps only synchronizer first stages off the chain ends, and the finish stage moves the rest; the rule belongs in the placement stage at the next rebuild.
- Mutants that no port-level bench run can show remain as survivors at a release (top 1 of 30 and 3 of 20, tile 1 of 30 and 6 of 20), each listed with its reason in the Glenwood-CORR verification, section Mutants out of reach. The clock-gate checks catch six of the tile's and one of the top's, but only as extra benches, which a release does not count.
- The tile's eco repairs in the first round of its session and was clean after it in every run so far; a second repair round would share its session with a detailed route, which the top's eco avoids and the tile's does not yet.
- The tile's Activ density is 35.08%, 0.08 points over the kit's minimum, since its rows leave no room for Activ fill.

## Release 1.2

Release 1.2 is the design of commit f6c791d, with the tile of run tile_fill1 (scripts of commit 0fdcd53) and the top of run top_fill2, whose eco and finish stage run each repair in an openroad session of its own. Against release 1.1 it adds the metal fill of both levels and its extraction, the TopMetal channels of the tile and the top's new supply columns, the antenna values of the views, balanced scan chains, the finish stage, the repair steps in sessions of their own, density and the extra rules in both sign-off configurations, the clock-gate extra benches, and the flat timing and skew checks on the flow's parasitics. check-clock-slew is removed, since no SDC limits clock-path slew and the specification gives no such limit. The RTL is unchanged. `make signoff`, as the Use table gives it (four threads for the sign-off, the flow's stages at their pinned eight), took 2 h 40 min 53 s of wall time from a clean checkout of commit f6c791d (run clean_make5), at most 5.4 GB resident in one process, and exited 0: corr_tile SIGNOFF PASS (29 checks), corr_top SIGNOFF PASS (31 checks, the record compared), every own check passing, with the top's databases, DEF files and netlists equal byte for byte to those of run top_fill2 and the tile's to those of tile_fill1. It ran beside other runs of this project for most of its time (the eco of top_fill2 and the sign-off runs top_signoff12 and top_release6), and the checkout was moved on to commit 7e4c3f4, which changes only the sign-off record runs/signoff.csv, during the top's eco, before any sign-off of the top read it. The stages took 26 minutes for the tile's flow and views, 11 for its sign-off (drc with density and the extra rules 627 s), 25 for the top to its route, 48 for the eco, 11 for the finish stage, stream and hand-off views, 30 for the top's sign-off (drc 1,161 s) and 11 for the own checks. Release 1.1's `make signoff` had taken 3 h 02 min on an idle machine. The first layout of release 1.2, run top_fill1 (commit 871e4fb, sign-off runs top_signoff11 and top_release5), had its eco's repair in the session of the earlier rounds; run top_fill2 replaced it.

| sign-off | verdict | run | commit |
|---|---|---|---|
| `signoff run signoff/corr_tile.toml --record` | SIGNOFF PASS, 28 checks, density and extra rules run | tile_signoff8 | b7c6f9a |
| `signoff run signoff/corr_tile.toml --release` | SIGNOFF PASS, 29 checks, the record compared (14 of 14) | tile_release4 | b7c6f9a |
| `signoff run signoff/corr_top.toml --record` | SIGNOFF PASS, 30 checks, density and extra rules run | top_signoff12 | f6c791d (record written at 7e4c3f4) |
| `signoff run signoff/corr_top.toml --release` | SIGNOFF PASS, 31 checks, the record compared (16 of 16); density run, the extra rules left out by the release | top_release6 | 7e4c3f4 (the layout and scripts of f6c791d) |
| `make own-checks` | every check passes: flat timing with fill (+0.091 ns setup, +0.021 ns hold fast), skew 0.505 ns, utilization, TopMetal2, power, scan shift of all fourteen chains, hand-off views | top_fill2 | f6c791d |
| `make signoff` from a clean checkout | exit 0 after 2 h 40 min 53 s: corr_tile SIGNOFF PASS (29), corr_top SIGNOFF PASS (31), every own check passing; databases equal to the released ones | clean_make5 | f6c791d (moved on to 7e4c3f4 during the top's eco) |

## Release 1.1

Release 1.1 is the design of commit e0a1d84, with the tile of run tile_signoff7 and the top of run top_rebuild10, whose compute skew was 0.457 ns and setup +0.045 ns, without metal fill. Its sign-off ran SIGNOFF PASS for both levels (tile_release3, top_signoff10, top_release4). `make THREADS=6 signoff` from a clean checkout of commit 540aedd (run clean_make3) took 2 h 22 min of wall time beside other runs and exited 0. `make signoff` as the Use table gives it, at its default of four threads, took 3 h 02 min from a clean checkout of commit 4115ad0 on an otherwise idle machine of 15 cores, ended in SIGNOFF PASS for corr_tile (29 checks) and corr_top (31 checks) and exited 0, with figures equal to those of release 1.1; that run is not among the run records. Release 1.1 stays buildable from its commit.

Release 1.0 was the design of commit c1c12fd, with the top of run top_rebuild8, whose compute skew was 0.622 ns against 0.6 ns.

## Use

Required tools: `signoff` (the machine's sign-off command, which judges every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: case and model checks, X-check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow of both levels through placement with its floorplan checks, and `signoff run --early` on both placed databases |
| `make bench` | the twelve bench runs in Verilator |
| `make tile-final`, `make top-final` | a level to its final database and GDS |
| `make handoff` | GDS, LEF, late and early Liberty models at both corners, netlist, SPEF at both corners and SDC of both modes of the top in build/handoff/ |
| `make check-handoff` | the hand-off views held to their sources (Glenwood-CORR project checks, Hand-off views) |
| `make signoff` | both levels from a clean checkout to GDS with fill and the hand-off views, the sign-off command on each, then the project's own checks: layout, power, scan shift and hand-off views (Glenwood-CORR project checks) |

build/ is not committed; it can be a link to a scratch folder.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: review findings and their covering runs
- doc/verification.rst: the bench, the model and the twelve runs
- doc/checks.rst, doc/checks_power_lowflip.rst: the project's own checks
- doc/integration.rst: what chip integration needs to place, connect and time the block
