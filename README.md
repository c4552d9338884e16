# Glenwood-CORR

Glenwood-CORR is the four-stream XF lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes 2-bit samples of the X and Y polarizations of two sidebands at 133.3 MHz, forms XX, YY, XY and YX at 96 lags of each sideband in six hardened 32-lag tiles (768 multiply-accumulates a cycle), integrates them into 32-bit sums in six two-port 256x32 SRAMs, and delivers one frame per integration through a 32-bit AHB-Lite slave on a 50 MHz fabric clock.

![routed top](doc/images/corr_top.png)

The picture shows the routed top of the current layout (run top_rebuild14 with its finish stage top_finish23 at commit ae570f8, drawn from its GDS by `make doc-picture`) with its metal and Activ fill left out: the six tiles (blue outlines) in two rows of three, each tile row with its row of three SRAMs (green outlines) on the side towards the middle of the die, and the engine strip between the two SRAM rows, which holds the top's own cells, its spares and most of its wiring. The tiles hold their own cells and fill and are drawn as outlines. The second picture is release 1.4's: the wiring that its metal-only change moved (blue) over the strip's other wiring (grey), made at its commit.

![wiring moved by release 1.4](doc/images/corr_top_eco_change.png)

## Targets and results

The table gives the current design: release 1.5's RTL (revision 0x03), the tile of release 1.5's scripts (rebuilt with tile_rebuild2's figures and passed again by tile_release7) and the top of run top_rebuild14 with its finish stage top_finish23 at commit ae570f8 (run record corr_top_release15), which mends two faults of release 1.5's top layout (see Status). Figures come from the runs named, recorded in [runs/](runs/) (table runs/runs.csv, one record each), at the commit given. Timing is at the slow corner (1.08 V, 125 C) unless stated. The sign-off command extracts without fill, so its timing figures are those of the layout without fill; the project's flat timing, skew and power checks read the flow's parasitics, which hold the fill as grounded metal (see Open). Targets that are missed are marked **missed** and stay in signoff/pending with their figure and cause.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| compute clock, tile | 7.5 ns | sign-off: setup +0.437 ns slow, +1.962 ns typical, +2.764 ns fast; hold +0.164 ns slow, +0.106 ns typical, +0.033 ns fast; with fill: setup +0.190 ns, hold +0.060 ns fast | signoff corr_tile (tile_signoff12, tile_release6); eco of tile_rebuild2 | 1142a85, 19efca7 |
| compute clock, top | 7.5 ns | sign-off: setup +0.227 ns slow, +2.436 ns typical, +2.938 ns fast; hold +0.193 ns slow, +0.111 ns typical, +0.044 ns fast; recovery +1.414 ns; with fill (flow): setup +0.136 ns, hold +0.051 ns fast | signoff corr_top (top_signoff19, top_release10); top_finish23 | ae570f8 |
| fabric clock, top | 20 ns | met at every corner, within the slacks above | signoff corr_top (top_release10) | ae570f8 |
| scan shift | 40 ns | tile +28.3 ns; top +2.117 ns slow, hold +0.044 ns fast | signoff corr_tile (tile_signoff12), signoff corr_top (top_release10) | 1142a85, ae570f8 |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner (antenna diodes count as capacitance and not as fanout) | signoff electrical (top_release10) | ae570f8 |
| throughput | 768 MAC a cycle | 768 | signoff goals (top_release10) | ae570f8 |
| die area, top | 6,075,000 um2 | 6,072,137 um2 (2,310.24 x 2,628.36 um) | signoff goals (top_signoff19) | ae570f8 |
| die area, tile | 712,100 um2 | 712,003 um2 (730.08 x 975.24 um) | signoff goals (tile_signoff12) | 1142a85 |
| tile utilization | 58% (57.5 to 58.5%) | 57.58% | check-utilization (own22) | ae570f8 |
| top utilization of free area | 52% (51 to 53%) | 52.78% (493,314 um2 of cells on 934,704 um2 outside the macros and halos) | check-utilization (own22) | ae570f8 |
| channels between tiles | 40 um | 39.84 um | check-utilization (own22) | ae570f8 |
| nets across each SRAM row | as few as the floorplan allows | 73 and 72 after placement, of 672 tracks beside each row | placement check of top_rebuild13 | 4ee85e4 |
| compute skew across the hierarchy | 0.6 ns | 0.492 ns slow, 0.255 ns fast over 24,959 sinks, with fill | check-skew (own22) | ae570f8 |
| flat timing across the hierarchy | 0 ns | with fill: setup +0.136 ns slow func, shift +1.830 ns; hold +0.160 ns slow, +0.051 ns fast | check-flat (own22) | ae570f8 |
| static IR drop | 1.5% tile, 1.5% top | tile 0.063%; top 0.41% (4.89 mV, VSS) | signoff corr_tile (tile_signoff12), signoff corr_top (top_release10) | 1142a85, ae570f8 |
| idle power | 15% of full load | 6.58% (25.03 of 380.41 mW), with fill | check-power (own22) | ae570f8 |
| partial-load power | 40% of full load | 31.84% (121.13 of 380.41 mW), with fill | check-power (own22) | ae570f8 |
| full-load power (release 1.5's change request) | 349.3 mW, 10% below release 1.4 | **missed**: 380.41 mW at the typical corner, with fill (release 1.4: 388.06 mW; release 1.5's first layout: 378.97 mW); cause in signoff/pending | check-power (own22) | ae570f8 |
| density (the kit's rules) | Metal1 to Metal5 35 to 60%, TopMetal 25 to 70%, Activ 35 to 55%, GatPoly 15% | no density marker in either level | signoff drc with density (tile_signoff12, top_signoff19) | 1142a85, ae570f8 |
| DRC, main deck and the kit's extra rules | no marker | no marker in the sign-off's drc with the extra rules (tile_signoff12, top_signoff19), nor in check-drc-windows, which runs both decks on windows cut around every macro outline and the die edge and would show the TM2Fil.b fault of release 1.5's first layout | signoff drc; check-drc-windows (own22) | 1142a85, ae570f8 |
| antennas | the kit's ratios | the sign-off: no net over its ratio (tile_signoff12, top_signoff19); with the macros' metal and gates counted and a diode counted only from the metal that joins it, no marker (check-antenna-strict) | signoff antenna; check-antenna-strict (own22) | 1142a85, ae570f8 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 line over 5 um wide | check-tm2 (own22) | ae570f8 |
| clock slew, compute tree | 150 ps at the typical corner | top 127.4 ps, tile 115.9 ps, no pin over | signoff corr_top (top_release10), signoff corr_tile (tile_signoff12) | ae570f8, 1142a85 |
| cclk port skew | 0.5 ns | 0.121 ns slow | signoff corr_top (top_release10) | ae570f8 |
| scan chain length | as even as the chains allow | 2,769 to 2,773 flops on the nine compute chains, 252 on the fabric chain; tile chains of 877 to 878; 32 spare flops of the top and 38 of each tile out of the chains | scan-tile, scan-top (own22) | ae570f8 |
| tile cells | 18,000 estimate | 19,797 cells in the sign-off's count (buffers and ties aside), 3,509 flops | signoff size (tile_signoff12) | 1142a85 |
| top's own cells | 9,000 estimate | 14,409 cells in the sign-off's count (buffers and ties aside), 4,133 flops | signoff size (top_release10) | ae570f8 |
| coverage | 90% lines and branches | top 99.3% / 99.6%, tile 100% / 100% | signoff coverage (top_release10, tile_release7) | ae570f8, 5528671 |
| mutants | 85% all, 70% control | top 29/30 and 17/20 at the release (survivors 7, 99, 102 and 112, each a kind listed in the Glenwood-CORR verification, Mutants out of reach); tile 29/30 and 14/20 | signoff mutants (top_release10, tile_release7) | ae570f8, 5528671 |
| hand-off views | each true to its source | LEF 0 mismatches, antenna values included; Liberty, late and early models, within 0.001 ns (limit 0.05 ns) | check-handoff (own22) | ae570f8 |
| spare cells | at least 1% of each level's cells | tile 361 cells in 19 clusters, 1.54% (1.13% without the holding ties); top 312 in 16 clusters, 1.16% (0.86% without the holding ties, under 1%), none used | check-spares (own22) | ae570f8 |

## Status

The RTL was frozen at 3b2310a and has changed six times since: at 5a81507 for review finding 33 (the ID register's revision field from one tie cell per bit, value unchanged); at 600d6f5 for release 1.4's change request (review row 41), which adds STATUS bit 5 ``bist_active`` and revision 0x02; at a458a96 for release 1.5's change request (revision 0x03, the BIST status synchronizer as ordinary logic, review row 53) and for release 1.4's worst setup paths (the engines' add and their copies of the dump flags, row 50); at 382f6fe, which keeps the engines' copies apart; at 7762f94 inside the tile, for power (one bit-0 flop for each pair of lag sums, row 54); and at 0055cf0 for three functional faults (a frame abandoned after an integration stopped by a restart with run 0, a STREAM read answered ERROR in the cycle after done is seen, and the configuration's holding register cleared by a fabric reset while the compute side could take it). Both levels are laid out from that RTL, the top with an engine strip four rows taller than in release 1.5's first layout, so that its utilization meets its band. `make signoff` from a clean checkout (run clean_make12, a clone of 4ee85e4 moved on to 453c26e during its top's eco, before the stages that those commits change) exited 0: corr_tile SIGNOFF PASS (29 checks), corr_top SIGNOFF PASS (32 checks, the record compared with top_signoff15's figures, which the clone held) and every own check passing, with the tile's and top's final databases, DEF files and netlists equal to the release build's byte for byte. That layout broke two of the kit's rules that its sign-off runs did not report: its TopMetal2 fill stood 1 um outside each tile outline and the tile's own fill 1 um inside, so pieces 2 um apart broke TM2Fil.b (3.00 um), at (20.160, 1827.920), (20.160, 1959.010) and (790.080, 627.618) um among others; and, counted on the GDS with the metal and gates inside the macros and a diode counted only from the metal that joins it, three nets into SRAM BIST address pins were over the ratio of 200 (236 on Metal3, 227 and 221 on Metal2). These figures come from the kit's decks on a clean-checkout build of c8c9fe2 and were not measured again here. The current top (run top_rebuild14, finish stage top_finish23) mends both: the top's TopMetal1 and TopMetal2 fill keeps 3 um outside the tile outlines, a diode is fixed beside every input of the tiles and SRAMs and one placed beside every gate that a macro output drives, and the engine strip is four rows taller (336.42 um, a die of 2,310.24 x 2,628.36 um). For the diodes' area the finish stage lets register ties within 20 um share one tie (468 ties fewer), which brings the utilization to 52.78%, and it repairs hold on the layout's extraction without fill as well as with it, since the sign-off extracts without fill (run top_signoff18 failed hold by 0.007 ns on an SRAM BIST pin before that). Two own checks judge the two rules on the GDS, check-drc-windows (the kit's main and extra-rules decks on windows cut around every macro outline and the die edge) and check-antenna-strict; both find no marker on top_finish23. `signoff run signoff/corr_top.toml` passes on it with `--record` (top_signoff19, 31 checks) and `--release` (top_release10, 32 checks, the record compared, 16 of 16), the tile passes `--release` again (tile_release7, 29 checks, the record compared), and every own check passes (run own22, run one by one). `make signoff` from a clean checkout was not run on this layout (see Open). Release 1.5's change request also asks for 349.3 mW at full load, which is missed (380.41 mW on the current layout, listed in signoff/pending), so release 1.5 is not signed off against its change request.

Closed: specification, interface and review table (doc/), bit-exact model, the twelve-run self-checking bench, the regression bench and the tile bench with their clock-gate checks, RTL of both levels, constraints by mode, both levels to GDS with fill and spare cells, the tile of release 1.5, release 1.4's metal-only change with its own timing report, density with no marker, setup, hold, slew, capacitance and fanout at every corner, drc, lvs, routing, clocks, IR drop, goals and levels of the top, the compute skew and flat timing across the hierarchy with fill, the TopMetal2, spare, idle and partial-load power checks, the scan shift through all fourteen chains, the hand-off views with the spare lists and both of their checks, the integration notes, the low-flip analysis, and CI.

Open:

- `make signoff` from a clean checkout has not run on the current top (top_rebuild14 with top_finish23); its figures come from the build in which it was made, stage by stage (run record corr_top_release15). The checks of `make own-checks` ran one by one on it (own22), not as that one command.
- On the route stage's GDS of top_rebuild14 (before the eco, without fill), check-antenna-strict found 58 markers over 220 on seven standard-cell gates in the strip (ratios 256 to 680 on Metal3 and above, the worst at ``place6155/A``) that the flow's ``check_antennas`` passes, for a cause not traced (runs/excerpts/corr_top_rebuild14_route_antenna_strict.txt). The final layout has none, but the flow does not hold that rule itself; only check-antenna-strict on the final GDS shows it (signoff/pending).
- Release 1.5's full-load power target is missed: 380.41 mW on the current layout (run own22; 378.97 mW on release 1.5's first layout, own20) against the 349.3 mW asked for (10% below release 1.4's 388.06 mW), after three measures: gates of their own for the upper sum bits (no gain, not kept), one bit-0 flop for each pair of sums (-9.2 mW) and the tile's tree of ``sg13g2_buf_2`` (-3.2 mW). The lag cells' power follows their data, and the locked benches fix each tile's clock gates at 69 (signoff/pending).
- The sign-off's own extraction reads no fill, so its timing is that of the layout without fill (signoff/pending, a 'tool:' row). The project's flat timing, skew and power checks, which read the flow's parasitics with the fill, stand in. `signoff run --release` leaves the kit's extra rules out for a design of over 10,000 cells whatever the configuration says, so they run in the recorded sign-off runs only (a second 'tool:' row); the first was tried again on release 1.5's top (top_signoff15: 359.85 pF of net capacitance against the flow's 377.96 pF with the fill, over the same 23,560 nets).
- The port budgets count from the register nearest the mean clock arrival of the block's own registers, with the tiles as blocks, as the sign-off's helper and the Liberty models see them. A flat view counts the tiles' registers too and takes an earlier reference at the fast corner; the finish stage therefore repairs hold on the inputs of ``cclk`` with 0.1 ns more margin (commit f091fd4), and flat timing gives +0.051 ns hold at the fast corner on the current layout (run own22).
- The top's spares are 1.16% of its cells with their holding ties and 0.86% without them on the current layout (own22), under the plan's 1%, since the hold and clock buffers and the diodes raised the count of logic cells; the spare check passes on the share with ties.
- Mutants that no port-level bench run can show remain as survivors at a release, each listed with its reason in the Glenwood-CORR verification, section Mutants out of reach (7, 99, 102 and 112 at the top in the release runs of release 1.5 and of the current layout).
- The BIST edge cases at A(m) + 131 and A(m) + 132 are part of the bist run and not a run of their own, because the sign-off takes at most twelve bench runs.
- The compute skew across the hierarchy is 0.492 ns against 0.6 ns on the current layout (own22); it was 0.333 ns on release 1.5's first layout (own20) and 0.595 ns in release 1.4.
- The repeated code that release 1.4 left is written once since 005b286; the round loop's start and the placement lock around legalization are still alike in the two ecos.
- The metal-only stage (``make top-metal-eco``) was last run on release 1.3's base layers (release 1.4); it was not run on release 1.5's database.

## Current top layout

The current top is release 1.5's RTL on a new layout (run top_rebuild14 at be71efd, finish stage top_finish23 at ae570f8; run record corr_top_release15): diodes beside every macro input and every gate behind a macro output, the top metals' fill 3 um clear of the tile outlines, an engine strip of 336.42 um (die 2,310.24 x 2,628.36 um, 6,072,137 um2), register ties shared within 20 um, and hold repaired on the extraction with and without fill. The tile is release 1.5's, rebuilt by the same scripts.

| sign-off | verdict | run | commit |
|---|---|---|---|
| `signoff run signoff/corr_tile.toml --release` | SIGNOFF PASS, 29 checks, the record compared (14 of 14) with tile_signoff12's; mutants 29/30 and 14/20; the extra rules left out by the release; 11 min 40 s | tile_release7 | 5528671 |
| `signoff run signoff/corr_top.toml --record` | SIGNOFF PASS, 31 checks; density and extra rules run; setup +0.227 ns slow, hold +0.044 ns fast; 47 min | top_signoff19 | ae570f8 (record written at 57b37d1) |
| `signoff run signoff/corr_top.toml --release` | SIGNOFF PASS, 32 checks, the record compared (16 of 16); mutants 29/30 and 17/20 (survivors 7, 99, 102, 112); coverage 99.3% and 99.6%; density run, the extra rules left out by the release | top_release10 | 57b37d1 |
| the checks of `make own-checks`, one by one | every check passes: utilization 52.78% top and 57.58% tile, flat timing with fill (+0.136 ns setup slow, +0.051 ns hold fast), skew 0.492 ns, TopMetal2, spares, pin order, drc windows and strict antenna with no marker, power ratios (6.58% and 31.84% of 380.41 mW), scan shift of all fourteen chains, hand-off views | own22 | ae570f8 |
| `signoff run signoff/corr_top.toml --record` on finish stage top_finish22 | SIGNOFF FAIL, slack: hold -0.007 ns at the fast corner on ``g_lane[4].u_sram.u_macro/B_BIST_DIN[22]`` (+0.055 ns in the flow's extraction with fill); record not kept | top_signoff18 | 94832c2 |

`make signoff` from a clean checkout was not run on this layout.

## Release 1.5

Release 1.5 is the design of commit 453c26e (its top's sign-off record written at 53ac99a): the tile of run tile_rebuild2 (commit 1142a85) and the top of run top_rebuild13 (commit 4ee85e4), whose finish stage ran at 453c26e (run top_finish20; run record corr_top_release15). It rebuilds both levels from release 1.4's function, with revision 0x03 and every mask new, to recover power and area and to restore the skew and setup margins, and mends three functional faults. Against release 1.4:

- RTL: revision 0x03 and the BIST status synchronizer as ordinary, scanned logic, the release-1.3 define removed (releases 1.3 and 1.4 build from 6008f0d and 5a5e017); the engines' add as kept Kogge-Stone prefixes and their own copies of the dump flags, for release 1.4's worst setup paths; one bit-0 flop for each pair of lag sums, for power.
- RTL at 0055cf0, three faults mended at their causes, each with a test that fails before the mend: an integration stopped by a restart with run 0 leaves its half to the next integration (the partial run); the fabric copy of delivering rises after two stages and falls after seven (the regression bench's done_stream run); the configuration's holding register has no reset, and an assertion checks that it stands over the two ``cclk`` edges before each capture (the regression bench's xfer_reset run). The interface, plan, integration notes and model state the repaired rules.
- The interface closes nine open outcomes: STATUS after a fabric reset, the edges at which ``running`` changes, the reset copies' source, the decision at A(m) - 4, a restart's sums and level counts, a sync where an integration starts from idle, the last valid sample of an aborted integration, a BIST rise just before a start, BIST commands around a compute reset, and the windows in which a frame's words are read. The model follows, and every committed case's expected frames stay as they were.
- Tile: a tree of ``sg13g2_buf_2`` with its leaf edges held and a scripted branch balance, wide nets buffered by location, and antenna passes after each eco round. Run tile_rebuild2 at 1142a85 passes the sign-off command: tile_signoff12 (``--record``, 28 checks, setup +0.437 ns slow, hold +0.033 ns fast) and tile_release6 (``--release``, 29 checks, the record compared, mutants 29/30 and 14/20, coverage 100%).
- Top flow: an engine strip of 321.30 um (a die of 2,310.24 x 2,613.24 um, 6,037,212 um2), four rows more than release 1.5's first layout, so that the routed cells take 52.90% of the free area; the tile pins balanced to one window start (plan, Top clock trees); setup repaired to 0.18 ns in the eco; the antenna passes, and the round after them, in sessions of their own.
- Release 1.4's edit list and its two exception files are kept in runs/eco_release14, outside the build and CI; they run at 5a5e017.
- Finish stage: the nets routed before any antenna repair (the repair on the guides had left the router's connectivity check failing, DRT-0206); a data pin over its slew limit mended by moving its driver to the centre of its loads; a tile input left over its antenna ratio given a diode in the keep-out at its pin; the inputs of ``cclk`` repaired for hold with 0.1 ns more margin, so that flat timing meets too, and diode passes after the hold buffers' route; drivers over 90% of their capacitance limit at the slow corner sized up before the stage's route, since its diode passes come after the eco's electrical repair.
- Checks: the utilization bands 57.5 to 58.5% and 51 to 53%; check-pin-order, which holds the top's pins to release 1.4's edges and order; ``make power-breakdown``.

The die is 3.78 um higher than release 1.4's, and the pins keep release 1.4's edges and order at new positions (Glenwood-CORR integration, Release 1.5). Its top broke TM2Fil.b at the tile outlines and, with the macros' metal counted, the antenna ratio on three SRAM inputs; the current top mends both (see Status and Current top layout).

| sign-off | verdict | run | commit |
|---|---|---|---|
| `signoff run signoff/corr_tile.toml --record` | SIGNOFF PASS, 28 checks; density and extra rules run | tile_signoff12 | 1142a85 |
| `signoff run signoff/corr_tile.toml --release` | SIGNOFF PASS, 29 checks, the record compared (14 of 14); mutants 29/30 and 14/20, coverage 100% and 100%; the extra rules left out by the release | tile_release6 | 19efca7 |
| `signoff run signoff/corr_top.toml --record` | SIGNOFF PASS, 31 checks; density and extra rules run; mutants 29/30 and 18/20, coverage 99.34% and 99.61% | top_signoff17 | 453c26e (record written at 53ac99a) |
| `signoff run signoff/corr_top.toml --release` | SIGNOFF PASS, 32 checks, the record compared (16 of 16); mutants 29/30 and 17/20 (survivors 7, 99, 102, 112), coverage 99.34% and 99.61%; density run, the extra rules left out by the release; 29 min 43 s | top_release9 | 53ac99a |
| `make own-checks` | every check passes: utilization 52.90% at the top and 57.58% in the tile, flat timing with fill (+0.120 ns setup slow, +0.039 ns hold fast), skew 0.333 ns, TopMetal2, spares, pin order, power ratios (6.34% and 31.72% of 378.97 mW), scan shift of all fourteen chains, hand-off views | own20 | 453c26e |
| `make signoff` from a clean checkout | exit 0 after 4 h 30 min, at most 5.7 GB resident in one process: corr_tile SIGNOFF PASS (29), corr_top SIGNOFF PASS (32, the record compared with top_signoff15's figures, which the clone held), every own check passing, utilization 52.90%; final databases, DEF files, netlists and hand-off LEF equal to the release build's byte for byte | clean_make12 | 4ee85e4, moved on to 453c26e |

The layout before it, run top_rebuild12 with an engine strip of 306.18 um, passed the sign-off command (top_signoff15, top_release8) but missed the utilization band at 54.20%, and `make signoff` from a clean checkout of it (clean_make11) exited 2 on that check. Run top_rebuild13 replaced it.

Release 1.5's first top (run top_rebuild11, before the three faults were mended) stopped with a segmentation fault in the detailed router's pin access in the session that had run the antenna passes, for a cause not traced; the eco now starts the round after the passes in a session of its own. Release 1.4's edit list and its two exception files are kept in runs/eco_release14, outside the build and CI; they run at 5a5e017.

## Release 1.4

Release 1.4 is the design of commit 5a5e017: the tile of run tile_spares1 and, at the top, release 1.3's base layers (run top_spares2) with the metal-only change of run top_eco5 (run record corr_top_release14). Against release 1.3 it adds:

- STATUS bit 5 ``bist_active``, the macros' BIST_EN taken into the fabric domain by a two-stage synchronizer, 0 after a fabric reset, with its latency stated in the interface (F2, F3 and F4 after edge E + 2), and the revision 0x02 (ID 0x434F5202); an RTL change after the freeze, for this change request (review row 41);
- the define ``CORR_RELEASE_1_3`` (removed in release 1.5), which the top's synthesis set, so that the base layers were rebuilt from release 1.3's text byte for byte while rtl/ held release 1.4 (plan, Release 1.4);
- the edit list ``flow/corr_top/eco/release_1_4.edits`` (kept in runs/eco_release14 since release 1.5): the synchronizer from the two spare flops of the fabric synchronizers' cluster, the read path from a NAND2 and the MUX2 of the slave's cluster, and revision bits 0 and 1 moved to their spare ties; 6 spares used, 226 of 232 left;
- the synchronizer's exception in ``constraints/corr_top_eco_func.sdc`` and ``corr_top_eco_shift.sdc`` (both kept in runs/eco_release14), and its ``[[crossing]]`` entry, the planted fault of the new bit and the current synthesis in ``signoff/corr_top_eco.toml``;
- the metal-only stage's own timing report, setup at the slow corner and hold at the fast corner on its extraction with fill, which stops the stage on a negative slack (seen on a bad input, run top_eco_bad);
- ``make signoff`` that builds the tile, the base layers, the change and its views, and signs off the tile and the change; the release's views in build/handoff come from the change;
- the bist run with BIST rises at A(m) + 131 and A(m) + 132, bit 5 checked on every STATUS read and probed at each BIST edge, and ``overrun`` after a BIST cut modelled and compared (review rows 43 and 44); ``make worst-paths`` and ``make mask-layers`` (rows 45 and 47); the skew split and the next rebuild's balancing in the plan (row 46).

`make signoff`, as the Use table gives it, ran from a clean clone of the release commit 5a5e017 (run clean_make8), neither moved to another commit nor paused, in 2 h 24 min 38 s of wall time and exited 0; it ran beside other runs for its first 35 minutes and alone after. The stages took 16 minutes for the tile's flow and views, 10 for the tile's sign-off, 15 for the base top to its route, 51 for the eco, 9 for the finish stage and stream, 5 for the metal-only change with its views and synthesis, 30 for the change's sign-off (drc 1,104 s) and 11 for the own checks. Its base top equals release 1.3's in every stage's database, DEF and netlist, and its change and hand-off views equal the release build's, GDS files but for their dates. Release 1.3 stays buildable from its own commit (6008f0d), and at this commit `make top-final` rebuilds its top, the base layers, byte for byte. The chip takes new masks for Metal1 to Metal5 and Via1 to Via4 alone, a LEF whose size, pins and antenna values are unchanged and whose obstructions differ in 45 rectangles on Metal4 and Metal5, and Liberty models whose AHB-Lite input setup grows by up to 0.117 ns (Glenwood-CORR integration, Release 1.4).

| sign-off | verdict | run | commit |
|---|---|---|---|
| `signoff run signoff/corr_tile.toml --record`, `--release` | release 1.3's runs, SIGNOFF PASS (28 and 29 checks). They stand: the release's build holds tile_spares1's own files, and the clean checkout rebuilt a tile equal to them byte for byte in its database, DEF, netlist, LEF, Liberty and insertion tables, and in its GDS but for the dates of 53 records (``checks/gds_compare.py``), with its SPEF equal but its date line (clean_make8) | tile_signoff9, tile_release5 | 2a6179c, 3511786 |
| `signoff run signoff/corr_top_eco.toml --record` | SIGNOFF PASS, 32 checks; frozen 10 of 10 (figures: cells added 2, removed 3, resized 0, moved 0, nets rerouted 21, see Open); equiv and rtl against release 1.4's RTL; density and extra rules run | eco_signoff2 | d35dae8 (record written at 5a5e017) |
| `signoff run signoff/corr_top_eco.toml --release` | SIGNOFF PASS, 33 checks, the record compared (16 of 16); mutants 29/30 and 17/20, coverage 99.05% and 99.21%; density run, the extra rules left out by the release | eco_release1 | 5a5e017 |
| `make own-checks` | every check passes on the change: flat timing with fill (+0.031 ns setup, +0.047 ns hold fast), skew 0.595 ns, utilization, TopMetal2, spares (6 used, named), power, scan shift of all fourteen chains, hand-off views | own_eco2 | 5a5e017 |
| `make signoff` from a clean checkout | exit 0 after 2 h 24 min 38 s of wall time, at most 5.9 GB resident in one process, one commit throughout, not paused: corr_tile SIGNOFF PASS (29), corr_top_eco SIGNOFF PASS (33, the record compared), every own check passing; base layers, change and hand-off views equal to the release build | clean_make8 | 5a5e017 |

## Release 1.3

Release 1.3 is the design of commit 6008f0d, with the tile of run tile_spares1 (rebuilt byte for byte as tile_spares2) and the top of run top_spares2 (run record corr_top_spares). Against release 1.2 it adds:

- spare cells in both levels: 19 clusters of 19 cells in the tile (one per pair of lags, the dump port and both delay-line ports) and 16 at the top (both feeders, each lane's engine and SRAM port, and eight units of the east end), each with two flops of the design's kind (reset held high, clock low), two each of NAND2, NOR2 and inverters, a 2-to-1 mux, an AND-OR-invert and an OR-AND-invert cell, a buffer and a tie of each value, every input held by the cluster's tie cells and every output open; they are fixed and dont_touch from the placement stage on, in no scan chain and no clock tree, listed with their places in build/handoff (plan, Spare cells; integration notes, Spare cells);
- the ID register's revision field (bits 7:0, 0x01) from one tie cell per bit (``rtl/corr_revision.sv``), an RTL change after the freeze for review finding 33, with a spare tie of the other value beside each bit;
- the metal-only ECO stage (``make top-metal-eco``) and its sign-off configuration ``signoff/corr_top_eco.toml`` with ``[frozen]`` on the released database (plan, Metal-only changes);
- decap cells in the tile's longer runs of filler, for its Activ density (35.08% to 36.71%);
- the tile's hold repaired to 0.06 ns (+0.037 ns at sign-off, was +0.0005 ns), and its eco's repair rounds after the first in a session of their own;
- the chain-end rule in the top's placement stage, and three new steps of the finish stage: a buffer for a data pin over its slew limit at the slow corner, trim buffers in front of tile clock pins that come before every other compute sink, and a buffer that splits a net that diodes and jumpers leave over its antenna ratio;
- the BIST outcome at the end of an integration stated in the interface, modelled and run (review finding 32), and ``make skew-trace``, which traced release 1.2's skew growth (review finding 34).

The tile's rebuild after the spares' query order was fixed (run tile_spares2) and the clean clone of run clean_make7 gave the tile's final database of tile_spares1 byte for byte, and clean_make7's top equals top_spares2 in its placed, routed, eco and final databases, DEF files and netlists. `make signoff`, as the Use table gives it, ran from a clean clone of commit 1a55785 (run clean_make7) in 3 h 16 min 15 s of wall time, at most 5.3 GB resident in one process, and exited 0: corr_tile SIGNOFF PASS (29 checks), corr_top SIGNOFF PASS (31 checks, the record compared, 16 of 16), every own check passing. It was not one commit throughout: the clone was moved on to fc11872 before its top's finish stage, which those commits changed, and to 6008f0d, which adds the top's sign-off record and the flat-timing check's count of the spare flops, before its top's sign-off; the stages before each move are unchanged by the later commits, and its top sign-off was held paused for 27 minutes until the record was committed, so about 2 h 49 min of the time was work. It ran beside the project's own build and sign-off runs throughout. The stages took 20 minutes for the tile's flow and views, 15 for its sign-off, 19 for the top to its route, 62 for the eco, 12 for the finish stage, stream and hand-off views, 31 for the top's sign-off (drc 1,232 s) and 11 for the own checks. The metal-only stage was tried in a scratch build on the final database of top_spares2 with the revision raised to 0x02 (run top_eco_trial1, kept out of the release): 6 edits, 2 nets rerouted and 1 neighbour net rewired, no cell added, removed, moved or resized, the fill changed on Metal2 to Metal4 alone, 275 s in the stage and 5 min 18 s with the stream and hand-off views, and ``signoff --only frozen,structure`` of ``signoff/corr_top_eco.toml`` passed (frozen 10 of 10).

| sign-off | verdict | run | commit |
|---|---|---|---|
| `signoff run signoff/corr_tile.toml --record` | SIGNOFF PASS, 28 checks, density and extra rules run | tile_signoff9 | 2a6179c |
| `signoff run signoff/corr_tile.toml --release` | SIGNOFF PASS, 29 checks, the record compared (14 of 14) | tile_release5 | 3511786 |
| `signoff run signoff/corr_top.toml --record` | SIGNOFF PASS, 30 checks, density and extra rules run | top_signoff13 | fc11872 (record written at 6008f0d) |
| `signoff run signoff/corr_top.toml --release` | SIGNOFF PASS, 31 checks, the record compared (16 of 16); density run, the extra rules left out by the release; mutants 29/30 and 17/20, coverage 99.05% and 99.21% | top_release7 | 6008f0d |
| `make own-checks` | every check passes: flat timing with fill (+0.031 ns setup, +0.047 ns hold fast), skew 0.595 ns, utilization, TopMetal2, spares, power, scan shift of all fourteen chains, hand-off views | top_spares2 | 6008f0d |
| `make signoff` from a clean checkout | exit 0 after 3 h 16 min 15 s (27 min of it paused): corr_tile SIGNOFF PASS (29), corr_top SIGNOFF PASS (31), every own check passing; databases equal to the released ones | clean_make7 | 1a55785, moved on to 6008f0d |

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
| `make regress` | the regression bench's two runs in Verilator (done_stream and xfer_reset), which the top's sign-off also runs as an extra bench |
| `make tile-final`, `make top-final` | a level to its final database and GDS |
| `make handoff` | the top's GDS, LEF, late and early Liberty models at both corners, netlist, SPEF at both corners and SDC of both modes, and both levels' spare lists, in build/handoff/ |
| `make check-handoff` | the hand-off views held to their sources (Glenwood-CORR project checks, Hand-off views) |
| `make check-spares` | every spare cell of both final layouts fixed, held by its ties and open at its outputs, with the spares' share and reach (Glenwood-CORR project checks, Spare cells) |
| `make top-metal-eco` | a metal-only change of the top's final database in ``build/corr_top_eco``, with its route, fill, extraction, timing report, GDS, the synthesis of the current RTL and its views; without `TOP_ECO_EDITS=FILE` it makes the trial that raises the revision to 0x04 by the spare ties; `signoff run signoff/corr_top_eco.toml -D eco=DIR` judges it (plan, Metal-only changes) |
| `make mask-layers`, `make worst-paths` | the masks that a metal-only change differs in from the top's final layout; the three worst setup and hold paths of a top's build with their cells (Glenwood-CORR project checks) |
| `make power-breakdown` | standard-cell power of the sustained run at the typical corner by unit and by group, each split summing to the total of every cell |
| `make check-pin-order` | the top's signal pins on release 1.4's edges and in its order along each edge, from the hand-off LEF |
| `make check-drc-windows`, `make check-antenna-strict` | the kit's main and extra-rules decks on windows cut around every macro outline and the die edge of the top's GDS; the kit's antenna deck, made stricter at run time, on the top's GDS with the macros' metal and gates (Glenwood-CORR project checks) |
| `make skew-trace SKEW_BEFORE=ROOT SKEW_AFTER=ROOT` | the compute sinks' arrivals in two eco rounds and what changed on the clock nets between them |
| `make signoff` | from a clean checkout: both levels, the hand-off views, the sign-off command on the tile (``signoff/corr_tile.toml``) and the top (``signoff/corr_top.toml``), then the project's own checks: layout, power, scan shift and hand-off views (Glenwood-CORR project checks) |
| `make own-checks` | the project's own checks on both final layouts: flat timing and skew across the hierarchy, utilization, TopMetal2, spares, pin order, power, scan shift and hand-off views (Glenwood-CORR project checks); it runs every check and fails when any fails |
| `make doc-picture` | the routed picture of the top's GDS; the first picture above is the current layout's, the second release 1.4's, made by its commit |

build/ is not committed; it can be a link to a scratch folder.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: review findings and their covering runs
- doc/verification.rst: the bench, the model and the twelve runs
- doc/checks.rst, doc/checks_power_lowflip.rst: the project's own checks
- doc/integration.rst: what chip integration needs to place, connect and time the block
