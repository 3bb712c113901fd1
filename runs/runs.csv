record,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
synthesis-settings,stock ABC speed script,synth,-6.42,-1616.94,,,,592097
synthesis-settings,ABC_AREA with adder map,synth,-6.27,-1022.14,,,,594554
synthesis-settings,ABC_AREA -noabc with adder map,synth,-2.91,-48.38,,,,633002
synthesis-settings,ABC_AREA -noabc no adder map (kept),synth,1.64,0,,,,621934
first-placement,RULES 16,place,-0.114,-0.114,0.131,0,,777868
placed-supplies,RULES 12,place,-0.032,-0.034,0.118,0,,711424
committed-rtl-placement,RULES 12 commit 801c2de,place,-0.550,-2.266,0.131,0,,716563
clock-tree,committed RTL e58ff56 placed,place,-0.721,-2.691,0.131,,,694171
clock-tree,committed RTL e58ff56 own tree and repair,cts,0.003,0,0.100,,,802282
routing,committed RTL e58ff56 global route and repair,grt,-0.24,,0.05,,,830142
routing,committed RTL e58ff56 detailed route and two antenna rounds,route,,,,,0,
idle-power-gating,branch gates (c6fdbfd) placed,place,-0.579,-1.179,0.544,,,543431
signoff-e58ff56,full sign-off run,signoff,-0.339,-2.026,0.031,,0,832180
ci-30d761d,present RTL placed in a clean CI clone,place,-0.585,-1.269,0.555,,,544448
signoff-8cfb739,second full sign-off run on the routed base,signoff,-0.958,,-0.020,,0,802492
signoff-fb616f0,third full sign-off run on the routed base of the frozen RTL,signoff,-0.507,,0.070,,0,845920
closure-fb616f0,fourth full sign-off run on the closure layout of the frozen RTL,signoff,-0.175,,-0.050,,2031,850981
closure-fb616f0-rerun,fifth full sign-off run on the rerun closure layout,signoff,-0.330,,,,2058,
closure,closure of fb616f0 with the kit's extraction and repair_design at a 50% slew margin (sign-off timing and layout groups),signoff,-0.446,,0.017,,0,
closure,closure of the 757dc97 base (sixth full sign-off run),signoff,-0.067,,0.029,,0,843261
closure,repair stage on the 757dc97 closure (sign-off run stopped after the timing group; two SRAM input nets open),signoff,-0.020,,,,,
eco,change order ECO on the 757dc97 closure; a21o behind classify_update's driver,signoff,-0.242,,0.029,,0,843610
eco,change order ECO on the 757dc97 closure; a21boi_4 in place of classify_update's driver,signoff,-0.067,,0.029,,0,843590
closure,closure of f2e25b2 on the 757dc97 base: free branch sized by load (stage's own extraction),closure,-0.034,,0.006,,,
closure,closure variant on the 757dc97 base: free branch sized within 20 ps of delay (stage's own extraction; not kept),closure,-0.211,,-0.002,,,
closure,repair stage on the f2e25b2 closure: sizing only (stage's own extraction),repair,0.070,,0.044,,,
closure,repair stage on the f2e25b2 closure: buffers with no load on their nets (stage's own extraction),repair,-0.170,,0.044,,,
closure,repair stage on the f2e25b2 closure: registers sized (whole sign-off run; clocks failed on clock pin slew),signoff,0.0387,,0.0435,,0,
closure,repair stage of dcd9a84 on its closure (seventh full sign-off run; SIGNOFF PASS),signoff,0.0146,,0.0437,,0,836743
eco,change order ECO on the dcd9a84 repair layout without the slew step (electrical failed on 8 pins),signoff,0.000859,,0.043651,,0,837064
eco,change order ECO on the dcd9a84 repair layout; slew step sizing new cells (development copy; parasitics electrical slack and antenna groups),signoff,-0.005286,,0.043651,,,
eco,change order ECO of 99dd0bc on the dcd9a84 repair layout; slew step with buffers (record run),signoff,-0.005262,,0.043651,,0,837089
clock-tree,second structure (unit gates at the pin) at global route of the flow of 8416f6d: core latest 3.732 ns skew 0.569 ns,grt,-0.01,,0.10,,,
clock-tree,second structure routed with closure and repair (flow of e74b1c7; SIGNOFF FAIL on clocks and electrical: 30 clock-tree pins over 1.0 ns; own check latest 4.039 ns skew 1.100 ns),signoff,0.2245,,0.0271,,0,892639
eco,change order ECO of b677165 on the dcd9a84 repair layout; beyond-window gate beside its tap (SIGNOFF PASS kimberlite_eco: 30 passed),signoff,0.014638,,0.043644,,0,837099
clock-tree,third structure (resistance-aware global route) at global route of the release run's build (commit 508535c): core latest 3.576 ns skew 0.450 ns; AXI latest 3.380 ns,grt,-0.07,,0.10,0,,
clock-tree,third structure: development closure (25ab755) and two repair passes on the release build's placement (sign-off without --record: all checks pass but record; own check core latest 3.660 ns skew 0.567 ns),signoff,0.073518,,0.042526,,0,890880
release,first release run (508535c; closure of abec265 continued on its routed base): closure's own report; repair stage stopped on DRT-0352,closure,-0.595,,-0.024,,,
repair-trials,first release run's closure repaired again in five passes (repair scripts of 7152873 then a5e75c0 then 46b4368; development): fifth pass's own report; no slew or capacitance pin,repair,0.100,,0.033,,,
density,placement target density 0.40 (flow of 1274d79; development build on the first release run's floorplan): global route after its repair; 5 extra rip-up iterations,grt,0.03,,0.10,0,,
density,target density 0.40: routed base with sign-off's extraction at the slow corner (closure's first report); 1 slew pin,route,-0.015,,0.021,,,
density,target density 0.40: closure stage's own report; tracker loop +0.609 ns,closure,0.239,,0.061,,,
density,target density 0.40: repair stage (three passes of 46b4368) own report; tracker loop +0.701 ns,repair,0.238,,0.061,,,
release,second release run (clean checkout of 7152873): repair stage after its two passes (own report; the second pass timed 28 nets with the first pass's set_load),repair,-0.636,,0.032,,,
density,layout of record: development build of the flow of 1274d79 (target density 0.40; closure and three repair passes); make signoff --record: SIGNOFF PASS kimberlite: 29 passed; own clock check core latest 3.589 ns skew 0.478 ns,signoff,0.238159,,0.052035,,0,908443
eco,change order ECO (eco.tcl unchanged) on the layout of record of the flow of 1274d79: SIGNOFF PASS kimberlite_eco: 30 passed; 36 cells added; none moved,signoff,0.235519,,0.052085,,0,908799
release,third release run (clean checkout of dfe1783; release 1.0): make signoff --record: SIGNOFF PASS kimberlite: 29 passed; own clock check core latest 3.589 ns skew 0.478 ns (fails insertion); same layout as the development build of 1274d79,signoff,0.238159,,0.052035,,0,908443
release,third release run (clean checkout of dfe1783): change order ECO: SIGNOFF PASS kimberlite_eco: 30 passed; 36 cells added; none moved,signoff,0.235519,,0.052085,,0,908799
trim,fourth repair pass (clock trim) on the third pass of the release build of dfe1783 (flow of 6377b89): 113 delay stages removed and one gate clone; own check core latest 3.467 ns skew 0.512 ns on the pass's extraction,repair,0.302,,0.056,,0,
trim,layout of record: development build of 6377b89; make signoff --record: SIGNOFF PASS kimberlite: 29 passed; every own check passes (core latest 3.467 ns skew 0.512 ns; idle 7.6%),signoff,0.301909,,0.055582,,0,908081
trim,development build of 6377b89: change order ECO (eco.tcl unchanged): SIGNOFF PASS kimberlite_eco: 30 passed; 36 cells added; none moved; own clock check core latest 3.468 ns,signoff,0.24261,,0.055905,,0,908440
release,fourth release run (clean checkout of 6377b89; release 1.1): make signoff --record: SIGNOFF PASS kimberlite: 29 passed; every own check passes (core latest 3.467 ns skew 0.512 ns); same layout as the development build of 6377b89,signoff,0.301909,,0.055582,,0,908081
release,fourth release run (clean checkout of 6377b89): change order ECO: SIGNOFF PASS kimberlite_eco: 30 passed; 36 cells added; none moved; every own check passes,signoff,0.24261,,0.055905,,0,908440
clock-power,release 1.1's flow rebuilt on the release placement (0da9b8c): core latest 3.628 ns skew 0.485 ns; cells 52.297 mW under load 3.985 mW idle (GR parasitics),grt,0.03,,0.10,0,,
clock-power,first structure (leaf wire 32 fF; sizing by slack; step 0.2 ns): core latest 3.721 ns; 762 clock pins over 150 ps; cells 34.404 mW under load 4.167 mW idle,grt,-0.00,,0.10,0,,
clock-power,second structure (step 0.27 ns): core latest 3.545 ns; 773 clock pins over 150 ps; cells 32.960 mW under load 4.181 mW idle,grt,0.00,,0.10,0,,
clock-power,third structure (leaf wire 24 fF; free branch four top wires): core latest 3.582 ns; 72 clock pins over 150 ps; cells 34.458 mW under load 3.818 mW idle,grt,-0.04,,0.10,0,,
clock-power,fourth structure (leaf 42 fF with the pins): core latest 3.580 ns skew 0.494 ns; 28 clock pins over 150 ps; cells 32.414 mW under load 3.831 mW idle,grt,0.01,,0.10,0,,
clock-power,fifth structure (leaf 36 fF with the pins; leaf gate slew 0.18 ns; release 1.2's tree at 19380ed): core latest 3.524 ns skew 0.433 ns; no clock pin over 150 ps (worst 141 ps); cells 33.912 mW under load 3.842 mW idle,grt,-0.01,,0.10,0,,
clock-tree,tree stage on the 26baf63 placement with the latest paths' cells upsized: core latest 3.638 ns,cts,,,,,,
clock-tree,tree stage on the 26baf63 placement with one unit gate clone each for the tracker's top 8 and the rule unit's top 3 (sizing target p90 - 0.05 ns): core earliest 3.096 median 3.239 latest 3.539 ns; 1492 delay stages,cts,,,,,,
clock-tree,tree stage on the 26baf63 placement with the same clones and sizing target p90 - 0.15 ns: core latest 3.539 ns; 1926 delay stages,cts,,,,,,
release,seventh release run (a2ccad8 from the sixth run's placement): tree stage with four unit gate clones: core latest 3.484 ns,cts,0.01,,0.10,,,
release,seventh release run (a2ccad8): global route,grt,,,,0,,
release,seventh release run (a2ccad8): closure: loop +0.451 ns; no slew or capacitance miss,closure,0.301,,0.054,,0,
release,seventh release run (a2ccad8): trim pass routed rounds 0 and 1: core latest 3.543 and 3.542 ns,repair,,,,,,
release,seventh release run restarted at the trim pass (1882984; level-one buffers sized up): core latest 3.565 and 3.564 ns on the routed rounds; loop +0.541 ns,repair,0.275,,0.040,,,
release,eighth release run (d0d867e from the placement of 0f38050): tree stage with far wires' loads sized together: core latest 3.480 ns; loop +0.213 ns,cts,-0.07,,0.10,,,
release,eighth release run (d0d867e): global route,grt,,,,0,,
release,eighth release run (d0d867e): closure: loop +0.584 ns; no slew or capacitance miss,closure,0.047,,0.042,,0,
release,eighth release run (d0d867e): first repair pass: core latest 3.513 ns (free branch's hold-queue tick); loop +0.607 ns,repair,0.069,,0.042,,,
release,eighth release run (d0d867e): repair passes 2 and 3: core latest 3.513 ns; loop +0.588 and +0.607 ns,repair,0.241,,0.042,,,
release,eighth release run (d0d867e): trim pass routed round 0: core latest 3.513 ns (free branch's hold-queue tick),repair,,,,,,
clock-tree,ninth release run base route A (a312a2b): clock trunk rule; core latest 3.584 ns (register file) skew 0.792 ns; free branch 3.254 ns,route,,,,0,0,
clock-tree,ninth release run base route B (c13f873): top buffers spread; core latest 3.524 ns (free branch's hold-queue tick) skew 0.625 ns,route,,,,0,0,
release,ninth release run (a312a2b): closure: core latest 3.350 ns earliest 2.922 ns; loop +0.632 ns,closure,0.101,,0.025,,0,
release,ninth release run (a312a2b): first repair pass: 228 clock trunk nets open after its detailed route; core earliest 2.119 ns latest 3.319 ns; loop +0.419 ns,repair,0.099,,-0.138,,0,
release,ninth release run (c03e047 from a312a2b's closure): first repair pass: trunk nets routed again whole; core 2.918 to 3.365 ns; loop +0.721 ns,repair,0.078,,0.056,,0,
release,ninth release run (c03e047 from a312a2b's closure): second repair pass: core 2.918 to 3.369 ns; loop +0.721 ns,repair,0.207,,0.056,,0,
release,ninth release run (c03e047 from a312a2b's closure): third repair pass: core 2.918 to 3.399 ns; loop +0.721 ns,repair,0.213,,0.048,,0,
release,ninth release run (c03e047 from a312a2b's closure): trim pass (layout of record): no trim edit; routed round 0 core latest 3.399 ns; loop +0.721 ns,repair,0.213,,0.048,,0,
