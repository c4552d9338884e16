run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,crossings,commit,note,skew_ns,fill_density_pct,spares,spare_share_pct
tile_first,corr_tile,place,-0.080,-0.84,0.39,0.0000,0,388381,,,0e54483,238 rows; rst_n recovery through nine buf_1 levels; no setup repair,,,,
tile_repair,corr_tile,place,0.424,0.000,0.394,0.0000,0,388383,,,0e54483,repair_timing -setup added; SCE slew 17.87 ns with scan_en under case analysis,,,,
tile_scanfree,corr_tile,place,0.375,0.000,0.356,0.0000,0,393141,,,0e54483,scan_en and scan_mode free while optimising; 60.7% over the 58% limit,,,,
tile_rows253,corr_tile,place,0.056,0.000,0.402,,0,392972,,,0e54483,core 253 rows; 57.0%,,,,
tile_copies8,corr_tile,place,-0.011,-0.086,0.458,0.0517,0,394812,,,0e54483,rtl with eight broadcast copies; rst_n recovery,,,,
tile_margin,corr_tile,place,0.332,0.000,0.458,0.0517,0,394813,,,0e54483,setup margin 0.3 ns; kept,,,,
tile_gain,corr_tile,place,1.915,0.000,0.383,0.7159,0,428510,,,0e54483,repair_design -buffer_gain 4; 62.2%; rejected,,,,
tile_rows256,corr_tile,place,0.464,0.000,0.471,0.0362,0,394051,,,0e54483,core 256 rows; 56.5%; driving cell buf_4,,,,
top_channel,corr_top,floorplan,,,,,,,,,0e54483,check failed: tile channel 40.32 um over the 40 um limit; set to 39.84,,,,
top_placeholder,corr_top,place,-1.041,-21.38,-0.647,,,354955,,,0e54483,placeholder tile views; 48 BIST read-data endpoints; 48.07% of the free area over the 48% allowed,,,,
top_tileviews,corr_top,place,-1.245,-30.74,-0.676,,,357148,,,0e54483,tile flow views; centre strip 132.30 um; 47.27%; all failing endpoints BIST read data,,,,
top_growth,corr_top,place,-0.883,-13.23,-0.669,,,364997,,,0e54483,rtl with 196 more flops; 48.31% over the 48% allowed; strips derived from cell area next,,,,
top_bist_reg,corr_top,place,-0.047,-0.047,-0.683,,,374639,,,0e54483,BIST read data registered beside each SRAM; derived strips 124.74 139.86 124.74 um; 45.46%,,,,
top_place,corr_top,place,-0.011,-0.011,-0.666,,,376972,,,0e54483,FIFO storage exception narrowed to the read register; 45.74%; worst paths the feeder level counters,,,,
tile_gates_free,corr_tile,place,0.599,0.000,0.349,0.1453,0,394884,,,0e54483,rtl opening the gates during reset; root gates left to the placer,,,,
tile_root_gates,corr_tile,place,0.300,0.000,0.376,0.0070,0,395262,,,0e54483,same netlist; root clock gates fixed beside clk; IR estimate 0.35%,,,,
tile_cts_default,corr_tile,cts,0.300,0.000,0.020,,,422086,,,ae7c5e7,tool's tree of 1025 buf_8 and 380 dummy loads; 60.5%; rejected,,,,
tile_cts,corr_tile,cts,0.325,0.000,0.023,,,403054,,,ae7c5e7,buf_4 trunks and buf_2 leaves; power recovery; hold repaired with buffers; 57.81%,,,,
tile_route_grhold,corr_tile,route,0.435,0.000,-0.047,0.0000,0,407683,,,ae7c5e7,hold repaired on global-route parasitics with 249 delay cells; 58.47%; rejected,,,,
tile_route,corr_tile,route,0.367,0.000,-0.046,0.0000,0,403111,,,ae7c5e7,setup only at global route; extracted; 57.82%,,,,
tile_signoff1,corr_tile,final,0.360,0.000,0.033,,0,403582,,,ae7c5e7,one eco round; signoff FAIL on mutants pending row and missing record only,,,,
tile_final,corr_tile,final,0.363,0.000,0.031,,0,403568,,,ae7c5e7,rebuilt by make; one eco round: 62 hold buffers and 1 fanout buffer; 121 nets rerouted; 57.88%,,,,
tile_signoff2,corr_tile,final,0.363,0.000,0.031,,0,403568,,,ae7c5e7,signoff --record on the make build: PASS; port skew 0.197 ns; clock slew 144.5 ps,,,,
top_spine_ends,corr_top,route,,,,0,,,,,,global route on the core widened to 215 um spine ends with strips for 42% and most tracks kept: overflow 3 after 25 iterations and 0 after 30; detailed route not finished,,,,
top_cts,corr_top,cts,0.053,0.000,0.050,,,,,,,trimmed compute tree; flow skew count 0.572 ns slow and 0.377 ns fast; placement parasitics,,,,
top_grt_placed,corr_top,route,,,,25173,,,,,,placed floorplan with 13.6 um spine ends; first-pass overflow on the sram rows; no clear after 98 iterations; stopped,,,,
top_fences,corr_top,place,-2.03,,-0.66,,,,,,,lanes and feeders moved into their strips after global placement; 1606 and 1840 nets across the sram rows against 726 and 662; rejected,,,,
top_ends_lowadj,corr_top,route,,,,108,,,,,,spine ends 215 um; Metal2 0.2 and Metal4 0.05; overflow 108 after 40 iterations; not cleared; stopped,,,,
top_strips42,corr_top,route,,,,0,,,,,,strips for 42% placement; Metal3 0.15 and Metal5 0.05; overflow 0 after 30 iterations,,,,
top_cts_held,corr_top,cts,0.029,0.000,0.050,,,436891,,,,trims with overshoots taken back and the tree held; flow skew 0.461 ns slow and 0.384 ns fast; 25.6% of the free area,,,,
top_route_64,corr_top,route,,,,0,263,,,,,detailed route stalled at 263 markers from its 8th iteration (23845 at the first); stopped at the 10th,,,,
top_route_keepouts,corr_top,route,,,,0,435,,,,,route stage with routing keep-outs in the tile channels and repair at global route: 435 markers at the 7th detailed-route iteration; 404 of the 634 markers of the 4th in one 100 um square at the east end of the south strip; stopped by the session end,,,,
top_padded,corr_top,route,-0.07,,0.03,72,,,,,,one site of padding round every cell and two round buffers; flow skew 0.676 ns slow after the tree; global-route overflow 78 gcells after 25 rounds and 72 after 50 at the strips' east ends and the first sram gap; stopped,,,,
tile_signoff3,corr_tile,final,0.363,0.000,0.031,,0,403568,,,5e71575,full sign-off with the tile bench as extra bench: PASS; control mutants 70% (14 of 20); mutants 93.3%,,,,
top_route,corr_top,route,-6.913,-292.547,-1.125,0,46,5288945,,,d4c98cd,registered read chains and buffer padding; global route clear after 137 rounds; detailed route 38 markers then 46 after the antenna diodes; 8 antenna nets; extracted slow corner,,,,
top_eco_attempts,corr_top,final,-3.905,,0.050,,,,,,,eco round of 47 repair buffers and 730 hold buffers (setup -3.905 and hold +0.050 on the round's own estimate); reroute stopped on pins without access points (DRT-1231) six times and once passed its first pass with 938284 markers; stopped and switched off,,,,
top_final,corr_top,final,-6.913,-291.5,-1.125,0,46,5288945,,,6e0bcc8,final database = routed one with no eco round; signoff corr_top run in two parts (layout checks apart); misses in signoff/pending,,,,
top_strips_first,corr_top,route,-1.592,,,,3,,,,ce59ad9,strip trees on the 70242e6 RTL; global route after repair -1.592 ns on the BIST read chain and -0.315 ns on the level-count increment; detailed route at 3 markers in its 12th iteration then stopped for the RTL change; extracted flat skew 2.315 ns slow as the tree builder had moved the roots to the strips' centres,,,,
top_final2,corr_top,final,-3.815,-270.483,-0.068,0,0,5303337,,,4084bdb,strip trees with roots at the spine ends and hold repair at global route; no eco round; routing and lvs pass; 10 antenna nets; flat skew 0.851 ns slow; signoff corr_top in two parts,,,,
tile_signoff4,corr_tile,final,0.363,0.000,0.031,,0,403568,,,213875b,sign-off of the unchanged tile layout on the frozen RTL: PASS; control mutants 70% (14 of 20) with the tile bench counted,,,,
top_eco_trial2,corr_top,final,-3.815,,,,,,,,4084bdb,eco round rerouting every signal net with the clock wires kept: 44 buffers and 33 resized in repair; global route ended in congestion (GRT-0116); eco stays off,,,,
top_strip_split,corr_top,route,-8.468,,,16,,,,,f2630c2,trial of fanout and spread splits in the tree stage (uncommitted); global route ended with 16 gcells of overflow (GRT-0116); with the overflow allowed -7.50 ns after the global route and -8.468 ns after repair_design on the router's estimate; stopped and the fixes moved to the eco round,,,,
top_eco_a,corr_top,final,-6.126,,-0.031,,0,,,,f2630c2,first eco round on the top_final2 route (uncommitted script): repair_design split fanouts with sg13g2_buf_1 that then drove up to 0.65 pF; hold +0.014 slow and -0.031 fast; eco skew 0.598 ns; no antenna net left; replaced by run top_eco,,,,
top_eco_b,corr_top,final,-6.503,,-0.059,,0,,,,f2630c2,second eco round on the top_final2 route (uncommitted script) with sg13g2_buf_1 and buf_2 kept from the repairs: repair_design split fanouts behind delay cells that then drove up to 0.71 pF; hold +0.016 slow and -0.059 fast; eco skew 0.630 ns; replaced by run top_eco,,,,
tile_signoff5,corr_tile,final,0.363,0.000,0.031,,0,403568,,,19a9d36,sign-off of the unchanged tile layout with its die-area goal: PASS; control mutants 70% (14 of 20) with the tile bench counted,,,,
top_eco,corr_top,final,-2.460,-69.58,-0.076,,0,5309994,22.99,704/626,87cfe31,one eco round on the top_final2 route: clock repair and skew trim (221 buffers) then sizing-only setup repair and 61 hold buffers; full detailed route to 0 markers and antennas to 0 nets; flat skew 0.666 ns; signoff corr_top in two parts,,,,
fp_back_to_back,corr_top,place,-3.56,-186.26,,8266,,,41.70,525/637,197434a,"trial with uncommitted scripts in a scratch folder: SRAM rows back to back between two engine strips, west opening 20.16 um, gaps 7.56 um, east opening 126 um; global route of the placement ended with 8,266 gcells of overflow, mostly nets routed over the SRAMs at capacity 0; rejected",,,,
fp_regions,corr_top,place,,,,17911,,,,528 at the middle,197434a,"trial with uncommitted scripts: the same rows with every cell given to a north, south or east region before global placement; 17,911 gcells of overflow over SRAMs 2 and 5; rejected",,,,
fp_tile_rows,corr_top,place,-0.16,-0.37,,20,,,42.41,74/72,197434a,"trial with uncommitted scripts: SRAM rows against the tile rows 7.56 um away, one engine strip; 20 gcells of overflow at the gaps mouths between tile and SRAM rows",,,,
fp_tile_rows_space,corr_top,place,0.02,,,0,,,,,197434a,"trial with uncommitted scripts: the same with 15.12 um between tile and SRAM rows; no overflow, global route 6 s; the flow takes 11.34 um so that the utilization stays inside its band",,,,
tile_signoff6,corr_tile,final,0.363,0.000,0.031,,0,403568,57.88,,2c7c51d,sign-off of the unchanged tile layout with the tile bench as its bench: PASS; mutants 28 of 30 and control 14 of 20 on the bench that a release counts; coverage 100% lines and branches,,,,
top_rebuild,corr_top,final,-0.069,-0.227,0.031,0,0,452183,50.71,"72/73 placed, 94/94 final",90621ec,"rebuilt floorplan (SRAM rows against the tile rows); route stage and two eco rounds (clock edits, then repairs on their extraction); signoff corr_top in two parts: open slack (setup -0.069 ns slow) and electrical (10 slew, 31 capacitance pins); drc and lvs pass; check-skew 1.178 ns slow from buf_2 drivers at the tile clock pins",,,,
tile_release,corr_tile,final,0.363,0.000,0.031,,0,403568,57.88,,885e13b,"signoff run --release of the tile: SIGNOFF PASS, 29 checks passed, release bars met on the tile bench; about 11 minutes at 2 jobs",,,,
top_rebuild2,corr_top,final,-0.141,-0.216,0.043,0,0,440030,49.34,72/73 placed,c317470,"route and eco stages again from the clock trees of top_rebuild: slew and capacitance repaired after the setup and hold buffers; tile clock pins driven by buf_8; three eco rounds; signoff corr_top open on slack (setup -0.141 ns, 3 endpoints) and electrical (2 slew, 22 capacitance pins, mostly SRAM read data); check-skew 0.799 ns slow; taken as the final top",,,,
tile_signoff7,corr_tile,final,0.363,0.000,0.031,,0,403568,57.88,,dc36961,"the tile made again by make from the committed scripts at 8 threads (its stamps had aged) and its views written without the SDC port loads and with the insertion tables; same figures as tile_signoff6; signoff run: SIGNOFF PASS, 29 checks",,,,
top_rebuild3,corr_top,final,-0.024,-0.024,0.034,0,0,,,72/73 placed,dc36961,"full top from synthesis: tile insertion by the table at the pin's edge, SRAM BIST clocks in the trim, eco electrical edits, route-stage setup margin 0.3 ns; eco end: setup -0.024 ns, 1 capacitance pin, skew 0.458 ns; sign-off not recorded: cell and net of the same name broke the netlist checks",,,,
top_rebuild4,corr_top,final,-0.045,-0.045,0.024,0,0,442750,49.65,72/73 placed,b6cf296,"eco of top_rebuild3 again: SRAM outputs within 20% of the limit buffered, setup sized with 0.1 ns margin; signoff corr_top: every check passes but slack (setup -0.045 ns, 1 endpoint); electrical clean; drc and lvs pass; check-skew 0.478 ns PASS; flat timing -0.045 ns",,,,
top_rebuild5,corr_top,final,-0.134,,0.038,0,,,,,bf45be3,"scratch eco of the top_rebuild3 route with setup sized to 0.2 ns margin and hold buffers kept off that margin: sizing reached +0.201 ns, the reroute of every net left -0.134 ns; not taken, the flow keeps the eco of top_rebuild4; not signed off",,,,
top_rebuild6,corr_top,final,0.091,,0.046,0,0,,,,bf45be3,"scratch trial: the repair round of top_rebuild4 with only its 104 touched nets rerouted (144 s, no marker): setup +0.091 ns, fast hold +0.046 ns, skew 0.462 ns, no slew or capacitance miss, 3 antenna nets not repaired; eco figures, not signed off",,,,
tile_release2,corr_tile,final,0.363,0.000,0.031,,0,403568,57.88,,6116244,"signoff run --release of the tile of tile_signoff7: SIGNOFF PASS, 29 checks passed; 3 jobs",,,,
top_rebuild7,corr_top,final,0.091,0.000,0.046,0,0,442663,49.64,72/73 placed,b634b73,"eco of the top_rebuild3 route with the repair round rerouting only its touched nets: signoff corr_top in two parts, every check passes (drc and lvs in the second); check-skew 0.462 ns, check-flat +0.091 ns; release run not repeated",,,,
top_signoff8,corr_top,signoff,0.091,0.000,0.046,0,0,442663,49.64,72/73 placed,1760c0b,"one signoff run of every check on the layout of top_rebuild7, with --record: SIGNOFF PASS, 30 passed (drc and lvs among them), 1,238 s at 7 jobs",,,,
handoff_early,corr_top,handoff,,,,,,,,,382c353,"hand-off views of the top_rebuild7 layout written again with an early Liberty model beside each late one: check-handoff-lef PASS (0 mismatches), check-handoff-lib PASS (0.001 ns against 0.05 ns; 0.097 ns before the early models)",,,,
top_release1,corr_top,release,0.091,0.000,0.046,0,0,442663,49.64,72/73 placed,1634044,"signoff run --release on the layout of top_rebuild7: SIGNOFF PASS, 31 passed, the record compared (16 of 16 figures); 906 s at 7 jobs; drc with tiles and SRAMs as black boxes, density and the kit's extra rules not run (sign-off's notes)",,,,
tile_release3,corr_tile,release,0.363,0.000,0.031,,0,403568,57.88,,95f18a9,"signoff run --release of the tile of tile_signoff7 with the tile bench that carries data on invalid delay-line samples: SIGNOFF PASS, 29 checks; mutants 29/30 all, 14/20 control; 469 s at 3 jobs",,,,
top_release2,corr_top,release,0.091,0.000,0.046,0,0,442663,49.64,72/73 placed,95f18a9,"signoff run --release on the layout of top_rebuild7 with the settings run reading the stream index: SIGNOFF PASS, 31 checks, the record compared; mutants 29/30 all, 17/20 control (survivor 113 caught); 1,398 s at 4 jobs beside the tile's release run",,,,
clean_make1,corr_top,final,-0.752,,-0.062,0,,,,72/73 placed,1634044,"make signoff from a clean checkout, stopped in the eco stage: the tree stage's trim placed its buffers at the first pin of each site in the order of object handles, which follows memory addresses, so the tree differed from top_rebuild7 (733 trim buffers against 730) and the eco began at -0.902 ns slow (top_rebuild7: +0.037 ns); figures at the start of eco round 1; the trim sites now take their pins in name order (f81b087)",,,,
top_rebuild8,corr_top,final,0.059,0.000,0.047,0,0,450044,50.46,72/73 placed,f81b087,"the top made again from its tree stage by make at 8 threads with the trim sites in name order (725 trim buffers); eco with two edit rounds: setup -0.658 ns at its start, +0.059 ns at its end, slew and capacitance clean; check-skew 0.622 ns against 0.6 ns (missed), check-flat +0.059 ns; the released layout",,,,
top_rebuild9,corr_top,final,-0.679,,-0.027,0,,,,72/73 placed,302864d,"eco of the top_rebuild8 route with a third edit round: its trim of 738 buffers reckoned 0.45 ns, and the routed tree read 0.744 ns with setup -0.679 ns; stopped before its repair round; eco_rounds back to 3 (c1c12fd)",,,,
top_signoff9,corr_top,signoff,0.059,0.000,0.047,0,0,450044,50.46,72/73 placed,c1c12fd,"signoff run --record on the layout of top_rebuild8: SIGNOFF PASS, 30 checks, 1,348 s at 6 jobs; own checks pass but check-skew (0.622 ns)",,,,
clean_make2,corr_top,final,0.059,0.000,0.047,0,0,450044,50.46,72/73 placed,f81b087,"make signoff from a clean checkout: 2:47:51 wall beside other runs, 6.5 GB; SIGNOFF PASS for corr_tile and corr_top; own checks pass but check-skew (0.622 ns), so make exits 2; identical to top_rebuild8 up to the eco repair round, whose detailed route differed slightly (setup 13 fs apart)",,,,
top_release3,corr_top,release,0.059,0.000,0.047,0,0,450044,50.46,72/73 placed,0157e80,"signoff run --release on the layout of top_rebuild8: SIGNOFF PASS, 31 checks, the record compared (16 of 16); mutants 29/30 all, 17/20 control; 607 s at 12 jobs; the pending own:skew row does not enter the verdict",,,,
top_takeback_trial,corr_top,final,0.031,,0.047,,0,,,72/73 placed,e0a1d84,"scratch trial, not a make run: the eco with the tile take-back (eco_rounds 2) on the database at the start of top_rebuild8's repair round, 6 threads; 5 trim buffers given back on four tiles, 4 nets rerouted; skew 0.621 -> 0.455 ns after extraction, 0.456 ns after the repair round",,,,
top_rebuild10,corr_top,final,0.045,0.000,0.047,0,0,449926,50.45,72/73 placed,e0a1d84,"make top-final handoff top-routed-picture at 8 threads from the route of top_rebuild8: eco with two edit rounds, the tile take-back (5 buffers, 4 nets rerouted) and the repair round; check-skew 0.457 ns slow, 0.266 ns fast (0.622 ns before); all own checks pass; the released layout",,,,
top_signoff10,corr_top,signoff,0.045,0.000,0.047,0,0,449926,50.45,72/73 placed,e0a1d84,"signoff run --record on the layout of top_rebuild10: SIGNOFF PASS, 30 checks, 1,099 s at 7 jobs; record written at 2a98ef5",,,,
top_release4,corr_top,release,0.045,0.000,0.047,0,0,449926,50.45,72/73 placed,2a98ef5,"signoff run --release on the layout of top_rebuild10: SIGNOFF PASS, 31 checks, the record compared (16 of 16); mutants 29/30 all, 17/20 control; coverage 99.05% lines, 99.21% branches; 1,278 s at 4 jobs beside the own checks and a clean-checkout make",,,,
clean_make3,corr_top,final,0.045,0.000,0.047,0,0,449926,50.45,72/73 placed,540aedd,"make THREADS=6 signoff from a clean checkout: 2:21:45 wall beside other runs, 6.5 GB; SIGNOFF PASS for corr_tile (28) and corr_top (30); every own check passes (skew 0.457 ns); exit 0; final databases of both levels equal tile_signoff7 and top_rebuild10 byte for byte",,,,
tile_fill1,corr_tile,final,0.047,0.000,0.031,0,,403423,57.86,,0fdcd53,"make tile-final tile-views at 8 threads from the route of tile_signoff7: eco rounds extracted with the fill as grounded metal; round 0 setup +0.062 ns slow against +0.366 ns without fill on the same route, hold fast -0.013 against -0.051; clean after one repair round; figures on the flow parasitics with fill",,Activ 35.08 GatPoly 22.50 M1 45.54 M2 37.16 M3 41.26 M4 39.18 M5 42.75 TM1 31.56 TM2 38.39,,
tile_drc1,corr_tile,drc,,,,,706,,,,(working tree),"signoff run --only drc with density and the extra rules on the tile of an earlier fill: fill faults only (M2Fil.a1 274, M2Fil.b 135, M3Fil.a1 204, M3Fil.b 81, M4Fil.a1 4, M4Fil.b 2), every density rule met; fixed in flow/fill.py by dropping pieces with width or space faults",,,,
tile_signoff_fill1,corr_tile,signoff,0.363,0.000,0.0005,0,0,403423,57.86,,(working tree),"signoff run on the layout of tile_fill1: SIGNOFF PASS, 29 checks; drc with density and extra rules 572 s; sign-off extraction without fill",,Activ 35.08 GatPoly 22.50 M1 45.54 M2 37.16 M3 41.26 M4 39.18 M5 42.75 TM1 31.56 TM2 38.39,,
tile_signoff8,corr_tile,signoff,0.363,0.000,0.0005,0,0,403423,57.86,,b7c6f9a,"signoff run --record on the layout of tile_fill1: SIGNOFF PASS, 28 checks; drc with density and extra rules 596 s",,Activ 35.08 GatPoly 22.50 M1 45.54 M2 37.16 M3 41.26 M4 39.18 M5 42.75 TM1 31.56 TM2 38.39,,
tile_release4,corr_tile,release,0.363,0.000,0.0005,0,0,403423,57.86,,b7c6f9a,"signoff run --release: SIGNOFF PASS, 29 checks, record 14 of 14; mutants 29/30, 14/20; coverage 100%; the extra rules are left out at a release",,Activ 35.08 GatPoly 22.50 M1 45.54 M2 37.16 M3 41.26 M4 39.18 M5 42.75 TM1 31.56 TM2 38.39,,
top_fill1,corr_top,7_eco,0.026,0.000,0.049,0,,,,72/73 placed,0fdcd53,"make top-final handoff at 8 threads: rebuilt from synthesis with the new tile views, TopMetal1 columns at 24.06 um and shared scan chains; eco rounds extracted with fill: round 0 setup -0.424 ns, skew 1.096; round 1 -0.623, skew 0.606; round 2 -0.455, skew 0.458 (take-back 0 buffers, repair); round 3 +0.026 ns slow, hold +0.049 fast, clean; figures on the flow parasitics with fill",0.458,,,
top_signoff_fill1,corr_top,signoff,0.201,0.000,0.033,0,0,451060,,72/73 placed,0fdcd53,"signoff run on the eco layout of top_fill1: SIGNOFF FAIL, 27 passed; drc with density and extra rules passed in 1,242 s, lvs passed; failed structure (scan_out nets), antenna (lsb_y[0] 388 against 200), clocks (157.47 ps typical on 6 pins), record; led to the finish stage",,Activ 38.59 GatPoly 20.36 M1 46.07 M2 38.98 M3 42.57 M4 39.12 M5 42.18 TM1 46.56 TM2 40.16,,
top_finish1,corr_top,final,,,,0,,,,72/73 placed,e4d11cc,"finish stage on the eco layout: scan nets renamed, one clock driver buf_4 to buf_8, 3 nets rerouted (0 markers), antennas 0; the own scan check then found chains 0 and 6 ending on u_cfg_xfer.cfg_c, a first stage of qualified data",,,,
top_finish2,corr_top,final,,,,0,,,,72/73 placed,8493aa1,"finish stage with the chain-end move: chains 0 and 6 end on u_timer.int_steps[1] and g_lane[5].u_sram.bist_a_data[31]; 10 nets rerouted, one DRT-1231 retry, 0 markers; scan-top passed on it",,,,
top_signoff_fill2,corr_top,signoff,,,-0.001,0,,,,72/73 placed,8493aa1,"signoff run --record on the layout of top_finish2, stopped after its timing checks: hold -0.001 ns fast on bist_a_data[29] to cfg_c[33], a chain link that the move joined without a hold buffer (+0.005 ns in flat timing with fill); led to the finish stage's hold repair",,,,
top_finish3,corr_top,final,0.026,0.000,0.021,0,,451000,50.59,72/73 placed,871e4fb,"finish stage with the hold repair on its extracted layout: 3 hold buffers, 6 nets rerouted, 0 markers; the final database of top_fill1; flat timing with fill: setup +0.026 ns slow, hold +0.021 ns fast; check-skew 0.459 ns slow",0.459,,,
top_signoff11,corr_top,signoff,0.200,0.000,0.042,0,0,451129,50.59,72/73 placed,871e4fb,"signoff run --record on the layout of top_finish3: SIGNOFF PASS, 30 checks; drc with density and extra rules 1,328 s; IR 0.43% (5.12 mV, VSS); clock slew 130 ps typical; record written at 3edaede; sign-off extraction without fill",,Activ 38.59 GatPoly 20.36 M1 46.07 M2 38.98 M3 42.56 M4 39.11 M5 42.17 TM1 46.56 TM2 40.16,,
top_release5,corr_top,release,0.200,0.000,0.042,0,0,451129,50.59,72/73 placed,3edaede,"signoff run --release on the layout of top_finish3: SIGNOFF PASS, 31 checks, record 16 of 16; mutants 29/30, 17/20; coverage 99.05% lines, 99.21% branches; drc with density 960 s, the extra rules left out by the release",,Activ 38.59 GatPoly 20.36 M1 46.07 M2 38.98 M3 42.56 M4 39.11 M5 42.17 TM1 46.56 TM2 40.16,,
tile_check16,corr_tile,signoff,0.363,0.000,0.0005,0,,403423,57.86,,693482a,"signoff 1.6d run --only lock,logic,layout,timing,levels,goals on the layout of tile_fill1, after the sign-off command's help gained the trap on timing views written with several corners loaded: SIGNOFF PARTIAL, 21 passed, none failed; the tile's views are written one corner a session (first clock-to-output arc 1.256 ns fast, 1.975 typical, 3.269 slow); the extracted SPEF equals that of tile_release4 byte for byte but its date, fill in the database included",,,,
top_check16,corr_top,signoff,0.200,0.000,0.042,0,,451129,50.59,72/73 placed,693482a,"signoff 1.6d run --only lock,logic,layout,timing,levels,goals on the layout of top_fill1: 22 passed; goals failed only because the bench that gives bench_macs_per_cycle was left out by --only; figures equal those of top_signoff11; the extracted SPEF of each corner equals that of top_release5 but its date",,,,
top_fill2,corr_top,eco,0.092,0.000,0.046,0,,,,72/73 placed,f6c791d,"make top-final handoff with the repair in a session of its own: stages to the route unchanged from top_fill1; eco rounds 0 to 2 as in top_fill1; round 2's repair handed to a new session (14 cells sized up, 3 pin swaps, 40 hold buffers, 130 nets rerouted, 246 s); round 3 clean: setup +0.092 ns slow, hold +0.046 ns fast, skew 0.506 ns",0.506,,,
top_finish4,corr_top,final,0.091,0.000,0.021,0,,451194,50.59,72/73 placed,f6c791d,"finish stage of top_fill2 in two sessions: renames, chain-end moves and clock driver as in top_finish3, 9 nets rerouted, 0 antenna nets; hold repair in its own session: 3 hold buffers, 6 nets rerouted; make own-checks: flat timing with fill setup +0.091 ns slow, hold +0.021 ns fast; check-skew 0.505 ns slow, 0.287 ns fast; power idle 5.66%, partial 31.27%; scan shift of all fourteen chains; hand-off LEF 0, Liberty 0.001 ns",0.505,,,
top_signoff12,corr_top,signoff,0.212,0.000,0.038,0,0,451194,50.59,72/73 placed,f6c791d,"signoff run --record on the layout of top_finish4: SIGNOFF PASS, 30 checks; drc with density and extra rules 1,138 s; IR 0.43% (5.12 mV, VSS); clock slew 129 ps typical; cclk port skew 0.081 ns; record written at 7e4c3f4; sign-off extraction without fill",,Activ 38.59 GatPoly 20.36 M1 46.07 M2 38.98 M3 42.57 M4 39.11 M5 42.17 TM1 46.56 TM2 40.16,,
top_release6,corr_top,release,0.212,0.000,0.038,0,0,451194,50.59,72/73 placed,7e4c3f4,"signoff run --release on the layout of top_finish4: SIGNOFF PASS, 31 checks, record 16 of 16; mutants 29/30, 17/20; coverage 99.05% lines, 99.21% branches; drc with density 754 s, the extra rules left out by the release; 871 s in all",,Activ 38.59 GatPoly 20.36 M1 46.07 M2 38.98 M3 42.57 M4 39.11 M5 42.17 TM1 46.56 TM2 40.16,,
clean_make5,corr_top,final,0.212,0.000,0.038,0,0,451194,50.59,72/73 placed,f6c791d,"make signoff from a clean checkout of f6c791d (moved on to 7e4c3f4, which changes only runs/signoff.csv, during the top's eco): 2:40:53 wall beside other runs, at most 5.4 GB in one process, exit 0; SIGNOFF PASS for corr_tile (29) and corr_top (31, record 16 of 16); every own check passes; drc with density and extra rules 627 s tile, 1,161 s top; tile final database equal to tile_fill1's, top 7_eco and final databases, DEF and netlists equal to top_fill2's byte for byte, SPEF and GDS but for their dates",0.505,Activ 38.59 GatPoly 20.36 M1 46.07 M2 38.98 M3 42.57 M4 39.11 M5 42.17 TM1 46.56 TM2 40.16,,
tile_spares1,corr_tile,final,0.308,0.000,0.055,0,0,410435,58.87,,2a6179c,"make tile-final tile-views with spares, decaps and the repair at 0.06 ns: 19 clusters; 7,526 decap_8 in 5,004 runs of filler before the detailed route (0 violations, 421 s); eco round 0 +0.296 ns slow, hold +0.018 ns fast, 165 hold buffers, 334 nets rerouted; round 1 clean +0.308 ns, hold +0.055 ns; first views gave -inf as the earliest register arrival (spare flops), views.tcl fixed, views rewritten; 17 min",,,361,1.52
tile_signoff9,corr_tile,signoff,0.474,0.000,0.037,0,0,410440,58.87,,2a6179c,"signoff run --record on the layout of tile_spares1: SIGNOFF PASS, 28 checks; IR 0.067%; drc with density and extra rules 578 s, no marker; mutants 30/30, 20/20 with the extra bench, 29/30 and 15/20 by the design's bench; sign-off extraction without fill",,Activ 36.71 GatPoly 22.31 M1 43.39 M2 36.89 M3 41.10 M4 39.10 M5 42.80 TM1 31.56 TM2 38.39,361,1.52
tile_release5,corr_tile,release,0.474,0.000,0.037,0,0,410440,58.87,,3511786,"signoff run --release on the layout of tile_spares1: SIGNOFF PASS, 29 checks, record 14 of 14; mutants 29/30, 15/20 by the design's bench; coverage 100%; the extra rules left out by the release",,Activ 36.71 GatPoly 22.31 M1 43.39 M2 36.89 M3 41.10 M4 39.10 M5 42.80 TM1 31.56 TM2 38.39,361,1.52
tile_resume1,corr_tile,eco,0.308,0.000,0.055,0,0,410435,,,7e3ea3e,"the tile's eco resumed with ECO_RESUME=0 in a fresh session from the saved round_0 database and extraction of tile_spares1, in a scratch build: the same repair (165 hold buffers), final database and DEF equal to tile_spares1's byte for byte",,,361,1.52
tile_spares2,corr_tile,final,0.308,0.000,0.055,0,0,410435,58.87,,1a55785,the tile rebuilt from placement after the spares' query order was fixed (cells by name): final database and netlist equal to tile_spares1's byte for byte; the clean clone clean_make7 routed it equal too,,,361,1.52
tile_signoff10,corr_tile,signoff,0.474,0.000,0.037,0,0,410440,58.87,,1a55785,"plain signoff run on the rebuilt tile (tile_spares2), for the top's levels check on its GDS: SIGNOFF PASS, 29 checks, record 14 of 14, figures equal to tile_signoff9",,Activ 36.71 GatPoly 22.31 M1 43.39 M2 36.89 M3 41.10 M4 39.10 M5 42.80 TM1 31.56 TM2 38.39,361,1.52
top_spares1,corr_top,final,0.080,0.000,0.048,0,,,,,2a6179c,"make top-final handoff with 15 spare clusters on the views of tile_spares1: eco rounds 0 to 4 (setup -0.874, +0.121, -0.305, -0.297, +0.080 ns; skew 0.926 to 0.520 ns), one SRAM BIST address pin 2 ps over its slew limit left; finish with the slew buffer (commits 77f2fed, 405873e); not signed off: its placement held the spare revision ties in a different database order from clean_make6's, and the query order was fixed; spares 1.30% of 22,330 cells with holding ties, 0.96% without",0.520,,293,1.30
clean_make6,corr_top,eco,,,,,,,,,3511786,"make signoff from a clean clone, stopped in the top's eco: tile equal to tile_spares1 byte for byte; top placement equal in every place, master and orientation but in the database order of the spare revision ties, eco round 1 +0.033 ns against +0.121 ns",,,,
top_spares2,corr_top,final,0.031,0.000,0.047,0,,450330,50.50,72/73 placed,fc11872,"make tile-final tile-views, make top-final handoff with 16 clusters: eco rounds 0 to 4 (setup -0.984, -0.133, -0.372, -0.372, +0.033 ns; hold fast +0.049 ns; skew 0.950, 0.580, 0.663, 0.667, 0.667 ns), take-back 4 buffers, repair round: 6 sized up, 19 hold buffers; finish: tile trims (1 each on lsb2, usb0, usb1, 2 on usb2), two antenna nets split by a buffer each, 0 hold buffers; flat skew 0.595 ns; own checks: flat setup +0.031 ns slow, hold +0.047 ns fast, skew 0.595 ns slow 0.281 ns fast, power idle 5.88% partial 31.37%, scan shift of all fourteen chains, hand-off LEF 0 and Liberty 0.000 ns, spares pass",0.595,,312,1.41
top_signoff13,corr_top,signoff,0.087,0.000,0.039,0,0,450330,50.50,72/73 placed,fc11872,"signoff run --record on the layout of top_spares2: SIGNOFF PASS, 30 checks; setup +0.087 slow, +2.776 typ, +3.163 fast; hold +0.154 slow, +0.102 typ, +0.039 fast; recovery +1.865 ns; drc with density and extra rules 1,044 s; IR 0.43% (5.13 mV, VSS); clock slew 115 ps typical; cclk port skew 0.159 ns; record written at 6008f0d; sign-off extraction without fill",,Activ 39.74 GatPoly 20.24 M1 44.55 M2 38.88 M3 42.50 M4 39.12 M5 42.38 TM1 46.56 TM2 40.16,312,1.41
top_eco_trial1,corr_top,eco,,,,,0,,,,fc11872,"make top-metal-eco with runs/eco_trial/revision_02.edits (revision 0x01 to 0x02) on the final database of top_spares2, scratch build, 4 threads: 6 edits, 2 nets rerouted, 1 neighbour net rewired, 2 nets removed, 0 cells added, removed, moved or resized, fill changed on Metal2 to Metal4 only (7 pieces removed, 14 added), stage 275 s (detailed route 195 s), 5 min 18 s with stream and hand-off views; signoff --only frozen,structure of corr_top_eco.toml: PASS, frozen 10 of 10",,,312,
top_release7,corr_top,release,0.087,0.000,0.039,0,0,450330,50.50,72/73 placed,6008f0d,"signoff run --release on the layout of top_spares2: SIGNOFF PASS, 31 checks, record 16 of 16; mutants 29/30, 17/20 (survivors 7, 100, 103, 112); coverage 99.05% lines, 99.21% branches; drc with density 969 s, the extra rules left out by the release",,Activ 39.74 GatPoly 20.24 M1 44.55 M2 38.88 M3 42.50 M4 39.12 M5 42.38 TM1 46.56 TM2 40.16,312,1.41
clean_make7,corr_top,final,0.087,0.000,0.039,0,0,450330,50.50,72/73 placed,1a55785,"make signoff from a clean clone of 1a55785, moved on to fc11872 before the top's finish stage and to 6008f0d before the top's sign-off, which was held paused for 27 min until the record was committed: 3:16:15 wall, at most 5.3 GB in one process, exit 0; SIGNOFF PASS for corr_tile (29) and corr_top (31, record 16 of 16); every own check passes; tile final database equal to tile_spares1's, top placed, routed, 7_eco and final databases, DEF and netlists equal to top_spares2's byte for byte",0.595,Activ 39.74 GatPoly 20.24 M1 44.55 M2 38.88 M3 42.50 M4 39.12 M5 42.38 TM1 46.56 TM2 40.16,312,1.41
top_eco1,corr_top,eco,,,,,,,,,600d6f5,"make top-metal-eco with the first edit list (49 edits) on release 1.3's final database: routed and filled, then stopped in the new timing step, whose session pipes were opened for reading; fixed before top_eco2 (uncommitted working tree on 600d6f5)",,,,
top_eco2,corr_top,eco,0.031,0.000,0.050,,0,,,,600d6f5,"first edit list again: 49 edits, 22 nets rerouted, 0 DRC markers, 0 antennas, 0 cells added, removed, moved or resized; the stage's own timing setup +0.031 ns slow, hold +0.050 ns fast; 186 s (uncommitted working tree on 600d6f5)",,,,
eco_pre1,corr_top,signoff,,,,,0,,,,600d6f5,"signoff run signoff/corr_top_eco.toml --only (every check but the function ones) on top_eco2: equiv failed u_ahb.HRDATA[5] (1 of 4,121 registers: ready_q's flop holds ready_q inverted), electrical failed place6009/X and place7762/X at 9 loads against 8; 23 other checks passed, frozen 10 of 10",,,,
top_eco3,corr_top,eco,,,,,,,,,600d6f5,fanout fix with the first read path in a scratch build; stopped in its synthesis step when the polarity fault was found,,,,
top_eco4,corr_top,eco,0.031,0.000,0.050,,0,,,,0b71c2a,"released edit list, 34 edits: 16 nets rerouted, 1 neighbour rewired, 3 nets removed, 0 jumpers, 0 DRC markers, 0 cells added, removed, moved or resized; setup +0.031 ns slow, hold +0.050 ns fast; 225 s; ran again inside make doc-picture because file copy kept the start's time on final_activ.gds",,,6 used,1.02 left
eco_signoff1,corr_top,signoff,0.087,0.000,0.039,0,0,450332,,,0b71c2a,"signoff run --record on top_eco4: SIGNOFF FAIL, 31 passed, faults failed because its item was written bench:test=bist where the sign-off names it bench:run/test=bist (the fault's bist run did fail); equiv and rtl passed; the build was rewritten with equal content during the run (top_eco4's rerun)",,,,
own_eco1,corr_top,checks,0.031,0.000,0.047,,,,50.50,,0b71c2a,"make own-checks on top_eco4: all pass; flat +0.031 ns setup slow, +0.047 ns hold fast; skew 0.595 slow, 0.281 fast; power idle 5.88%, partial 31.37% of 388.06 mW; scan shift of 14 chains; hand-off LEF 0 mismatches, Liberty 0.000 ns",0.595,,6 used,1.02 left
top_eco_bad,corr_top,eco,-16.972,,,,0,,,,0b71c2a,"released edit list with set_max_delay 0.1 to the D pin of u_ahb.HRDATA[5] added to the constraints, scratch build, 4 threads: the stage stopped on its own timing (setup slack -16.972 ns at the slow corner in func mode)",,,,
top_eco5,corr_top,eco,0.031,0.000,0.050,,0,,,,d35dae8,"released edit list after the stage gives its copies the time of writing: DEF and netlist equal to top_eco4 byte for byte, SPEF but its date; 16 nets rerouted, 3 removed, fill 198 pieces removed and 150 added on Metal2 to Metal5; 225 s (140 s detailed route); masks Metal1 to Metal5 and Via1 to Via4 (make mask-layers)",,,6 used,1.02 left
eco_signoff2,corr_top,signoff,0.087,0.000,0.039,0,0,450332,,593,d35dae8,"signoff run --record on top_eco5, record written at 5a5e017: SIGNOFF PASS, 32 checks; setup +0.087 slow, +2.776 typ, +3.163 fast; hold +0.154, +0.102, +0.039 ns; shift +2.818 ns; equiv and rtl against release 1.4's RTL; frozen 10 of 10 (figures: added 2, removed 3, resized 0, moved 0, nets rerouted 21); drc with density and extra rules 964 s; IR 0.43%; clock slew 115 ps; port skew 0.159 ns; planted fault caught",,,,
eco_release1,corr_top,release,0.087,0.000,0.039,0,0,450332,,593,5a5e017,"signoff run --release on top_eco5: SIGNOFF PASS, 33 checks, record 16 of 16; mutants 29/30 and 17/20 (survivors 7, 100, 103, 112, as release 1.3); coverage 99.05% lines, 99.21% branches; drc with density 814 s, the extra rules left out by the release; planted fault caught",,,,
own_eco2,corr_top,checks,0.031,0.000,0.047,,,,50.50,,5a5e017,"make own-checks on top_eco5: all pass; flat +0.031 ns setup slow, +0.047 ns hold fast; skew 0.595 slow, 0.281 fast; utilization 58.87% and 50.50%; power idle 5.88%, partial 31.37% of 388.06 mW; spares 6 used (named), 226 of 232 left; scan shift of 14 chains, 32 plain flops in the top; hand-off LEF 0 mismatches, Liberty 0.000 ns",0.595,,6 used,1.02 left
clean_make8,corr_top,final,0.087,0.000,0.039,0,0,450332,50.50,593,5a5e017,"make signoff from a clean clone of 5a5e017, one commit, not paused: 2:24:38 wall, at most 5.9 GB; corr_tile SIGNOFF PASS (29), corr_top_eco SIGNOFF PASS (33, record compared), every own check passing; base top equal to release 1.3 and the change and hand-off views equal to the release build byte for byte (GDS but dates), tile equal to tile_spares1 (GDS but dates, SPEF but its date line)",0.595,,6 used,1.02 left
tile_rebuild2a,corr_tile,eco,0.186,0.000,0.053,,,,,,0055cf0,"first build of the mended RTL's commit: eco round 1's antenna pass placed fill and the round placed it again, DPL-0033 overlapping fill cells, eco stopped",,,,
tile_rebuild2,corr_tile,final,0.190,0.000,0.060,,0,,,,1142a85,"fill placed before the antenna passes: eco clean after 2 rounds, 1 antenna violation after round 1's route, 0 after its pass; figures with fill, setup slow and hold fast",,,,
tile_signoff12,corr_tile,signoff,0.437,0.000,0.033,0,0,401430,,,1142a85,"signoff run --record on tile_rebuild2: SIGNOFF PASS, 28 checks; antenna pass; drc with density and extra rules; sign-off SPEF 123.49 pF against the flow's 137.84 pF with fill over 23,182 nets",,,,
tile_release6,corr_tile,release,0.437,0.000,0.033,0,0,401430,,,19efca7,"signoff run --release on tile_rebuild2: SIGNOFF PASS, 29 checks, record 14 of 14; mutants 29/30 and 14/20; coverage 100% and 100%; the extra rules left out by the release",,,,
fn_top15,corr_top,function,,,,,,,,,1142a85,"signoff run --only lock,design,bench,coverage,mutants with the regression bench: PASS; bench 16 of 16 (runs 44 s); coverage 99.34% lines, 99.61% branches; mutants 29/30 and 18/20 (design bench alone 96.7% and 80%)",,,,
top_rebuild12,corr_top,eco,0.143,0.000,0.051,,,,,,30897f7,"the mended RTL's top on tile_rebuild2: eco rounds 0 to 4 setup -0.460/-0.418/-0.534/-0.535/+0.143 ns slow, hold fast -0.049 to +0.051 ns, eco skew 0.568 to 0.379 ns; round 1's session inherited ECO_ANTENNA and looped until stopped, fixed in 30897f7 and resumed by hand from the saved round 1; one SRAM BIST address pin 6.6 ps over its slew limit behind a hold delay cell; the finish stage's slew buffer failed DRT-0206 twice (at the driver, and halfway in a trial), no final database",0.379,,,
clean_make9,corr_top,route,,,,,,,,,30897f7,"make signoff from a clean clone of e28c446: tile flow, views and sign-off in 44 min 11 s, the sign-off failing on the record alone (e28c446 held release 1.4's tile record); moved to 2730405 and 30897f7, which change no tile stage input: tile sign-off SIGNOFF PASS (29, record compared), tile final odb, DEF and netlist equal to tile_rebuild2; stopped in the top's route stage to give the cores to the release build",,,,
top_finish15,corr_top,final,0.144,0.000,0.051,,0,469006,54.15,,22be4e5,"finish stage of top_rebuild12 at 22be4e5 after the DRT-0206 trials: route before any antenna repair, hold9343 moved to its loads, a diode at the pin of u_tile_usb0/cross_en; 1 hold buffer; flow timing with fill setup +0.144 ns slow, hold +0.160 ns slow and +0.051 ns fast, shift setup +2.227 ns",,,,
top_signoff14,corr_top,signoff,0.235,0.000,0.049,0,0,469006,,,22be4e5,"signoff run --record on top_finish15: SIGNOFF PASS, 31 checks, 33 min 54 s; record written at 26e5330 and replaced by top_signoff15's",,,,
own15,corr_top,checks,0.048,0.000,-0.018,,,469006,54.15,,22be4e5,"make own-checks on top_finish15: flat timing fails (hold -0.018 ns fast func and shift, TNS -0.079 ns, on bist_bm[*] to u_bist.mem_bm[*]; the flat reference register is a tile register), utilization fails at the top (54.15%); skew 0.339 ns slow, 0.275 ns fast; the others pass",0.339,,,
clean_make10,corr_top,signoff,,,,,,,,,4b0330c,"make signoff from a clean clone of 4b0330c, moved to 22be4e5 before the top's finish stage: tile SIGNOFF PASS (29, record compared); stopped by the end of its session in the top's sign-off, which compared a record that 22be4e5 did not yet hold",,,,
top_finish16,corr_top,final,,,,,,,,,26e5330,"a trial of the edits that f091fd4 commits, on 26e5330: finish stage of top_rebuild12 with 0.1 ns more hold on the BIST, sample and strobe inputs: 24 hold buffers, moved by up to 108 um in legalization; four BIST input nets over their antenna ratio on Metal3 (up to 1,026 against 200), stage stopped on its antenna check",,,,
top_finish17,corr_top,final,,,,,0,,,,26e5330,"a trial on 26e5330, the same with up to three diode passes after the hold buffers' route: 4 diodes, then 2; no antenna net; flat timing hold -0.005 ns fast on scan_in[8] to u_bist.mem_pick[5], an input without the margin",,,,
top_finish18,corr_top,final,0.145,0.000,0.051,,0,469420,54.20,,f091fd4,"finish stage of top_rebuild12 at f091fd4, the margin on scan_in[8:0] too: 25 hold buffers, 4 diodes in one pass; flow timing with fill setup +0.145 ns slow, hold +0.160 ns slow and +0.051 ns fast, shift setup +2.226 ns; make check-flat: setup +0.048 ns slow, hold +0.031 ns fast",,,,
own18,corr_top,checks,0.048,0.000,0.031,,,469420,54.20,,f091fd4,"make own-checks on top_finish18: flat timing, skew, TopMetal2, spares, pin order, power ratios, scan of both levels and hand-off views pass; utilization fails at the top (54.20% against 51 to 53%; tile 57.58%); power 378.38 mW sustained, idle 6.08%, partial 31.40%; scan 4 tile chains of 877 to 878, 10 top chains of 2,769 to 2,773 and 252; spares tile 361 in 19 clusters, top 312 in 16",0.339,,,
top_signoff15,corr_top,signoff,0.237,0.000,0.049,0,0,469420,,,f091fd4,"signoff run --record on top_finish18: SIGNOFF PASS, 31 checks, 42 min 0 s; setup +0.237/+2.734/+3.142 ns slow/typ/fast, hold +0.153/+0.099/+0.049 ns, shift setup +2.303 ns; IR 0.40%; clock slew 135.7 ps; cclk port skew 0.148 ns; mutants 29/30 and 18/20 (survivors 7, 102, 112); coverage 99.34% and 99.61%",,,,
top_release8,corr_top,release,0.237,0.000,0.049,0,0,469420,,,93be652,"signoff run --release on top_finish18: SIGNOFF PASS, 32 checks, record 16 of 16, 29 min 23 s; mutants 29/30 and 17/20 (survivors 7, 99, 102, 112); coverage 99.34% and 99.61%; drc with density 1,297 s, the extra rules left out by the release",,,,
clean_make11,corr_top,final,0.145,0.000,0.051,,0,469420,54.20,,93be652,"make signoff from a clean clone of 26e5330, moved on to 1b401de and 93be652 before the stages they change: 5 h 36 min, exit 2 on check-utilization alone; corr_tile SIGNOFF PASS (29), corr_top SIGNOFF PASS (32, record compared); the top built twice, its first stamps naming the tile placeholder (mended in f8c12bb); final odb, DEF, netlists and hand-off LEF equal to the release build byte for byte",0.339,,,
top_rebuild13,corr_top,eco,0.122,0.000,0.050,0.0000,0,388512,43.79,,4ee85e4,"the top again with an engine strip four rows taller (321.30 um, die 2,310.24 x 2,613.24 um): placement check 43.79% of 887,162 um2, nets across the SRAM rows 73 and 72; tile-pin flat skew 0.325 ns after the tree; no global-route overflow; eco rounds 0 to 4 setup -0.579/-0.275/-0.256/-0.254/+0.122 ns slow, hold fast -0.000 to +0.050 ns, eco skew 0.589 to 0.364 ns",,,,
top_finish19,corr_top,final,0.095,0.000,0.050,,0,476240,52.89,,4ee85e4,"finish stage of top_rebuild13 at 4ee85e4: 11 hold buffers, 1 diode; flow timing with fill setup +0.095 ns slow, hold +0.050 ns fast, shift +2.061 ns; place7856/X (buf_2, three tile inputs and 28 diodes) at 0.64 pF against 0.6 pF, five diodes more than after the eco",,,,
own19,corr_top,checks,0.095,0.000,0.034,,,476240,52.89,,4ee85e4,"make own-checks on top_finish19: every check passes; utilization top 52.89% (476,240 um2 on 900,383 um2), tile 57.58%; flat timing hold +0.034 ns fast; skew 0.333 ns slow, 0.282 ns fast; power 378.95 mW sustained, idle 6.34%, partial 31.72%",0.333,,,
top_signoff16,corr_top,signoff,0.269,0.000,0.046,0,0,476240,,,4ee85e4,"signoff run --record on top_finish19: SIGNOFF FAIL, 30 passed, failed electrical: capacitance place7856/X 613.5 fF against 600 fF at the slow corner, func and shift; mended by the finish stage's capacitance step (541ee79 to 453c26e)",,,,
top_finish20,corr_top,final,0.120,0.000,0.050,,0,476324,52.90,,453c26e,"finish stage of top_rebuild13 with the capacitance step: three sg13g2_buf_2 to buf_4 and one scan flop to sdfrbpq_2 (drivers over 90% of their limit at the slow corner), 13 hold buffers, 1 diode; flow timing with fill setup +0.120 ns slow, hold +0.050 ns fast, shift +2.061 ns; no pin over its capacitance limit",,,,
top_signoff17,corr_top,signoff,0.269,0.000,0.046,0,0,476324,,,453c26e,"signoff run --record on top_finish20: SIGNOFF PASS, 31 checks, 43 min 30 s; setup +0.269/+2.756/+3.144 ns slow/typ/fast, hold +0.163/+0.099/+0.046 ns, shift setup +2.177 ns; recovery +1.078 ns; IR 0.40%; clock slew 133.4 ps; cclk port skew 0.107 ns; 224.23 mW; mutants 29/30 and 18/20 (survivors 7, 102, 112); coverage 99.34% and 99.61%; record written at 53ac99a",,,,
own20,corr_top,checks,0.120,0.000,0.039,,,476324,52.90,,453c26e,"make own-checks on top_finish20: every check passes; utilization top 52.90% (476,324 um2 on 900,383 um2), tile 57.58%; flat timing setup +0.120 ns slow, hold +0.039 ns fast; skew 0.333 ns slow, 0.271 ns fast; power 378.97 mW sustained, idle 6.34%, partial 31.72%; spares top 1.27% (0.94% without ties)",0.333,,,
clean_make12,corr_top,final,0.120,0.000,0.050,,0,476324,52.90,,453c26e,"make signoff from a clean clone of 4ee85e4, moved on to 541ee79, b10e48f and 453c26e during its top's eco: exit 0 after 4 h 30 min; corr_tile SIGNOFF PASS (29, record compared), corr_top SIGNOFF PASS (32, record compared with top_signoff15's figures); every own check passes, utilization 52.90%; final odb, DEF, netlists and hand-off LEF equal to the release build byte for byte",0.333,,,
top_release9,corr_top,release,0.269,0.000,0.046,0,0,476324,,,53ac99a,"signoff run --release on top_finish20: SIGNOFF PASS, 32 checks, record 16 of 16, 29 min 43 s; mutants 29/30 and 17/20 (survivors 7, 99, 102, 112); coverage 99.34% and 99.61%; drc with density 979 s, the extra rules left out by the release",,,,
top_diodes1,corr_top,place,,,,,,389519,42.27,,ada5a43,"placement trial on the tile's placeholder with the engine strip of 336.42 um, and the route stage's macro diodes placed on its database by a script outside the flow: 2,594 diodes, 1,962 fixed beside macro inputs in 33 s, median 10.8 um and 95% within 15.0 um of their pins; detailed placement and its check passed",,,,
top_rebuild14,corr_top,eco,0.134,0.000,0.050,0.0000,0,,,,be71efd,"the top with a diode beside every macro input and gate behind a macro output, the top metals' fill 3 um outside the tiles and an engine strip of 336.42 um (die 2,310.24 x 2,628.36 um), on a tile rebuilt from the same scripts: floorplan check 38.99% of 921,483 um2; route stage 2,630 diodes (1,962 fixed), no global-route overflow, 0 detailed-route markers; eco round 0 setup -0.288 ns slow, hold +0.001 ns fast, skew 0.637 ns; round 1 setup -0.219 ns, hold -0.053 ns, skew 0.343 ns; round 4 setup +0.134 ns, hold +0.050 ns, skew 0.514 ns; no TopMetal1 or TopMetal2 fill within 3 um of another in round 1",,,,
top_finish21,corr_top,final,0.136,0.000,0.050,,0,496335,53.10,,be71efd,"finish stage of top_rebuild14: 21 hold buffers, no antenna net left, no driver over 90% of its capacitance limit; 2,850 antenna diodes in the final layout; flow timing with fill setup +0.136 ns slow, hold +0.050 ns fast, shift setup +1.952 ns; check-utilization 53.10% (496,335 um2 on 934,704 um2), over the band of 51 to 53%",,,,
own21,corr_top,checks,0.136,0.000,0.050,,0,496335,53.10,,3cb31ea,"own checks on top_finish21, not make own-checks: check-antenna-strict pass (no marker, 1,201 s), check-drc-windows pass (no marker counted, 1,855 s at seven runs), check-flat pass (+0.136 ns setup slow, +0.050 ns hold fast), check-skew pass (0.486 ns), check-tm2 pass, check-spares pass (top 1.14%, 0.85% without ties), check-utilization fail (53.10%); check-power, scan and hand-off checks not run",0.486,,,
tile_release7,corr_tile,release,0.437,0.000,0.033,0,0,401430,,,5528671,"signoff run --release on the tile that the flow rebuilt for top_rebuild14 (its eco figures equal tile_rebuild2's): SIGNOFF PASS, 29 checks, record 14 of 14 compared with tile_signoff12's; mutants 29/30 and 14/20; coverage 3 of 3; the extra rules left out by the release; 11 min 40 s at 4 jobs",,,,
top_finish22,corr_top,final,0.136,0.000,0.051,,0,492971,52.74,,5528671,"finish stage of top_rebuild14 with shared register ties: 579 of 593 ties that each held one register pin now shared by 111 ties (468 removed, 3,397 um2), 130 nets rerouted, 23 hold buffers, no antenna net, no router marker; 2,850 antenna diodes; flow timing with fill setup +0.136 ns slow, hold +0.051 ns fast, shift setup +1.952 ns; check-utilization 52.74% (492,971 um2 on 934,704 um2) within 51 to 53%",0.492,,,
