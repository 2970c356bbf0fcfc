run,variant,stage_reached,wns_ps,tns_ps,hold_ps,density_overflow,gr_overflow_tracks,gr_reserve_edges,drc_count,cell_area_um2,utilisation_pct,note
001-outline,netlist at WINDOW 3,pdn,,,,,,,,9107.7,53.91,outline only; not placed or routed
002-power-grid,M6 to M8 vias,pdn,,,,,,,,,,grid builder stopped (PDN-0179); not placed
002-power-grid,M5 to M8 stacks,pdn,,,,,,,,,,check_power_grid clean on VDD and VSS; not placed
003-slices,free registers seed 1,placed,-93.7,-25414.7,6.8,0.0988,,,,10278.7,,before setup repair; not routed so no DRC count
003-slices,sliced registers seed 1,placed,-82.7,-5704.7,6.8,0.0991,,,,10219.4,,before setup repair; not routed so no DRC count
004-setup-repair,free registers seed 1,placed,42.9,0.0,11.4,0.0988,,,,10434.1,,after setup repair; not routed so no DRC count
004-setup-repair,sliced registers seed 1,placed,44.1,0.0,11.5,0.0991,,,,10296.7,57.7,after setup repair; not routed so no DRC count
006-select-update,select rebuilt seed 1,placed,50.1,0.0,11.5,0.0998,,,,10260.6,57.7,after setup repair; not routed so no DRC count
007-record-upright,record R90 seed 1,route,27.6,0.0,10.0,0.0998,0,25,,10505.0,,global routes after repair; detailed router found no access point for the record macro's 88 pins
007-record-upright,record R0 upright seed 1,placed,48.9,0.0,11.4,0.0989,,,,10231.7,48.91,after setup repair; outline 215.568 x 171.180 um; not routed in this run
008-signoff-fixes,first routed layout seed 1,final,43.9,0.0,-83.4,0.0989,0,14,169,10627.0,,whole sign-off failed ir drc slack electrical record; shift hold from scan_en; DRC count on a fifth of the windows; global-route figures from a rebuild of commit a7332ec
008-signoff-fixes,M7 straps and 10.8 um mesh; trees balanced seed 1,final,35.0,0.0,7.3,0.0989,0,22,0,10627.3,53.28,whole sign-off passed 28 checks; record open; 43.2 um bumps; global-route figures from a rebuild of commit b92f44d
009-signoff-pass,32.4 um bumps seed 1,final,35.0,0.0,7.3,0.0989,0,22,0,10627.3,53.28,whole sign-off passed and recorded; run on a tree copy with one list of open items
010-rtl-freeze,frozen outline 634 rows of 4004 sites seed 1,final,35.0,0.0,7.3,0.0989,0,22,0,10627.3,53.28,whole sign-off passed and recorded on the project tree; own checks 5 passed and 2 open (utilization; targets); global-route figures from a rebuild of commit 7b3c1d7
011-review-fixes,local-maximum peaks and floor code; routed repair aims for 12 ps of hold; seed 1,final,50.4,0.0,13.2,0.0998,0,21,0,12005.9,57.01,whole sign-off passed and recorded on commit 4dcf28a; own checks 5 passed and 2 open (utilization 51.79%; targets)
013-handoff,rebuild of commit 2b542d9 for the hand-off views seed 1,final,42.1,0.0,13.8,0.0998,0,21,0,12005.9,,finish-stage timing and router markers; no sign-off run; views read back 10 of 10 and 5 spoiled views caught
012-outline,54% outline; setup repair aims for 10 ps; seed 1,final,34.7,0.0,14.6,,0,24,0,11940.9,,flow figures after extraction and repair; no sign-off run
012-outline,54% outline; SLVT clock buffers; seed 1,final,32.7,0.0,14.5,,,,0,,,flow figures after extraction and repair; dropped; no sign-off run
012-outline,54% outline; setup aim 30 ps; tree skew target 10 ps; seed 1,final,34.1,0.0,14.5,0.0987,,,0,,,flow figures after extraction and repair on the N9 netlist; dropped; no sign-off run
012-outline,54% outline; setup repair aims for 30 ps; 1.6 um mesh; seed 1,final,57.6,0.0,14.6,,0,37,0,11954.4,,flow figures before the N9 fix; sign-off drop 1.45% VDD and 1.91% VSS; bumps centred on the die 1.93% and 2.41%
012-outline,54% outline; 2.0 um mesh; N9 fix; seed 1,final,53.2,0.0,14.4,0.0987,0,38,0,11973.1,59.38,whole sign-off passed and recorded on commit 13c0ab9; own checks 7 passed and 1 open (aspect 1.211)
014-release,clean clone of commit d037464 with make signoff and the release run; seed 1,final,53.2,0.0,14.4,0.0987,0,38,0,11973.1,59.38,make signoff and signoff run --release both SIGNOFF PASS with 28 checks; 17 recorded figures equal; own checks 7 passed and 1 open (aspect 1.211)
015-grade-trial,release RTL at 833 ps; density 0.62; seed 1,final,43.1,0.0,13.1,0.0989,0,51,0,13006.3,,flow figures after extraction and repair; SLVT 44.3% over the 35% limit; no sign-off run
015-grade-trial,registered filter operands at 833 ps; density 0.62; scan_en split before setup repair; seed 1,final,40.6,0.0,14.5,0.0993,0,67,0,12618.2,,flow figures; SLVT 32.7%; sign-off of this layout passed 28 checks and failed only the record before the grade was recorded (setup +49.9 ps; 100.91 mW)
015-grade-trial,registered filter operands at 1.0 GHz; density 0.62; scan_en split before setup repair; seed 1,final,48.8,0.0,14.5,0.0993,0,63,0,12241.8,,flow figures; SLVT 19.5%; sign-off of this layout passed 28 checks and failed only the record against run 012 (setup +61.3 ps; 84.31 mW)
016-grade-floorplan,833 ps; density 0.50; seed 1,final,45.8,0.0,14.5,0.0997,0,30,0,12669.8,,flow figures; SLVT 34.6% within 0.4 points of the limit; wire length +7%; not adopted
016-grade-floorplan,1.0 GHz; density 0.50; seed 1,final,47.8,0.0,13.2,0.0988,0,32,0,12214.2,,flow figures; SLVT 14.5%; wire length +4.6%; not adopted
017-grade-closure,1.2 GHz grade hau_1200; density 0.62; scan_en split after setup repair; seed 1,final,42.5,0.0,14.3,0.0993,0,28,0,12697.3,61.42,whole sign-off passed and recorded on commit a1ae8dd; flow WNS +36.6 ps; SLVT 32.63%; own checks 7 passed and 1 open (aspect 1.211)
017-grade-closure,1.0 GHz block hau on the same RTL; density 0.62; scan_en split after setup repair; seed 1,final,52.5,0.0,14.3,0.0993,0,63,0,12193.0,60.00,whole sign-off passed and recorded on commit a1ae8dd; flow WNS +39.8 ps; SLVT 18.96%; own checks 7 passed and 1 open (aspect 1.211)
019-release,1.2 GHz grade; clean checkout of commit 6d4b989 beside the locked files; make signoff and the release run; seed 1,final,42.5,0.0,14.3,0.0993,0,28,0,12697.3,61.42,make signoff and signoff run --release both SIGNOFF PASS with 29 checks; lock 3 of 3 and record 17 of 17 passed; routed DEF equal to run 017; own checks 7 passed and 1 open (aspect 1.211)
019-release,1.0 GHz block; clean checkout of commit 6d4b989 beside the locked files; make signoff and the release run; seed 1,final,52.5,0.0,14.3,0.0993,0,63,0,12193.0,60.00,make signoff and signoff run --release both SIGNOFF PASS with 29 checks; lock 3 of 3 and record 17 of 17 passed; routed DEF equal to run 017; own checks 7 passed and 1 open (aspect 1.211)
020-power-breakdown,release 1.1 layouts of run 017 at 1.0 GHz; own power breakdown with the sign-off's workload activity,final,52.5,0.0,14.3,0.0993,0,63,0,12193.0,60.00,no new layout; own figure 84.42 mW against the sign-off's 83.98 (+0.53%); registers 14.75 mW; path 1 4.46 mW at 0.78% of loads; 3189 of 4025 hold buffers on scan inputs only
020-power-breakdown,release 1.1 layouts of run 017 at 1.2 GHz; own power breakdown with the sign-off's workload activity,final,42.5,0.0,14.3,0.0993,0,28,0,12697.3,61.42,no new layout; own figure 101.69 mW against the sign-off's 101.12 (+0.56%); registers 17.58 mW; 3100 of 3968 hold buffers on scan inputs only
021-clock-gates,1.0 GHz; 62 clock gates on the load enables; density 0.62; seed 1,final,50.9,0.0,12.6,,,,0,11757.3,,flow figures; SLVT 21.4%; 7233 hold buffers; gate-level workload failed at result 8192 (record memory behind a clock gate); placement and routing overflow not kept
021-clock-gates,1.2 GHz; 62 clock gates on the load enables; density 0.62; seed 1,final,43.7,0.0,12.9,,,,0,12381.1,,flow figures; SLVT 36.9% over the 35% limit (29.95% placed); 7079 hold buffers; not adopted; placement and routing overflow not kept
021-clock-gates,1.0 GHz; gates; memories on ungated leaves; setup repair after placement without threshold swaps; seed 1,final,68.0,0.0,12.9,,,,0,12068.9,,flow figures; SLVT 13.6%; sign-off power check 76.86 mW (22.11 mW outside the memories); placement and routing overflow not kept
021-clock-gates,1.2 GHz; gates; memories on ungated leaves; setup repair after placement without threshold swaps; seed 1,final,43.1,0.0,12.9,,,,0,12734.0,,flow figures; SLVT 23.7%; sign-off power check 92.63 mW (27.08 mW outside the memories); placement and routing overflow not kept
022-scan-order,1.0 GHz; scan chains keep each gate's flops together in a strip; seed 1,final,59.1,0.0,14.6,,,,0,11555.9,,flow figures; hold buffers 7170 to 4274 (1644 on scan inputs only); SLVT 12.7%; whole sign-off passed on commit 41d1769 (75.41 mW); placement and routing overflow not kept
022-scan-order,1.2 GHz; scan chains keep each gate's flops together in a strip; seed 1,final,36.2,0.0,13.0,,,,0,12667.4,,flow figures; hold buffers 7048 to 4084 (1702 on scan inputs only); SLVT 15.8%; whole sign-off passed on commit 41d1769 (91.17 mW); placement and routing overflow not kept
023-power-closure,1.0 GHz block hau; gates; scan order by gate; result registers under the record macro; density 0.62; seed 1,final,59.5,0.0,11.1,0.0999,0,2,0,11556.5,58.20,whole sign-off passed and recorded on commit d929eb3; 75.13 mW (20.41 mW outside the memories); flow WNS +49.9 ps; SLVT 10.62%; own checks 6 passed and 2 open (aspect and utilization 52.08%)
023-power-closure,1.2 GHz grade hau_1200; gates; scan order by gate; result registers under the record macro; density 0.62; seed 1,final,37.7,0.0,14.0,0.0990,0,3,0,12267.5,60.21,whole sign-off passed and recorded on commit d929eb3; 91.77 mW (26.23 mW outside the memories); flow WNS +27.5 ps; SLVT 21.66%; own checks 7 passed and 1 open (aspect)
024-handoff,1.0 GHz; views of the run 023 layout,final,59.5,0.0,11.1,0.0999,0,2,0,11556.5,58.20,handoff-check 10 of 10; handoff-faults 5 of 5; clk insertion 242.2 to 293.2 ps at SS; result outputs +97.8 ps from the clock pin at SS
024-handoff,1.2 GHz; views of the run 023 layout,final,37.7,0.0,14.0,0.0990,0,3,0,12267.5,60.21,handoff-check 10 of 10; handoff-faults 5 of 5; clk insertion 246.8 to 293.5 ps at SS; result outputs -11.1 ps from the clock pin at SS
025-release,1.0 GHz block; clean checkout of commit 5d234c3 beside the locked files; make signoff and the release run; seed 1,final,59.5,0.0,11.1,0.0999,0,2,0,11556.5,58.20,make signoff and signoff run --release both SIGNOFF PASS with 29 checks; lock 3 of 3 and record 17 of 17 passed; routed DEF equal to run 023; own checks 6 passed and 2 open (aspect and utilization)
025-release,1.2 GHz grade; clean checkout of commit 5d234c3 beside the locked files; make signoff and the release run; seed 1,final,37.7,0.0,14.0,0.0990,0,3,0,12267.5,60.21,make signoff and signoff run --release both SIGNOFF PASS with 29 checks; lock 3 of 3 and record 17 of 17 passed; routed DEF equal to run 023; own checks 7 passed and 1 open (aspect)
026-spare-closure,1.0 GHz block; 39 spare clusters of 32 cells after the chains; density 0.62; seed 1,final,61.2,0.0,13.9,0.0999,0,3,0,11676.2,58.54,whole sign-off passed and recorded on commit 57b9c42; 75.94 mW (21.22 mW outside the memories; spares 0.10 mW); 1248 spares 1.24% of the other cells; farthest cell 26.0 um from a spare; SLVT 12.72%; 4283 hold buffers; own checks 7 passed and 2 open (aspect and utilization)
026-spare-closure,1.2 GHz grade hau_1200; 39 spare clusters of 32 cells after the chains; density 0.62; seed 1,final,49.3,0.0,11.9,0.0990,0,3,0,12582.1,61.09,whole sign-off passed and recorded on commit 57b9c42; 92.02 mW (26.47 mW outside the memories; spares 0.12 mW); 1248 spares 1.15% of the other cells; farthest cell 26.3 um from a spare; SLVT 23.89%; 4232 hold buffers; own checks 8 passed and 1 open (aspect)
027-eco-drill,1.0 GHz block of run 026 patched on its spares; record age limit in u_input (drill/change.diff); seed 1,final,24.2,0.0,13.8,0.0999,0,3,0,11676.2,58.54,whole sign-off of the patched layout passed and recorded (hau_drill); frozen base layers pins pin order outline: 0 cells added or moved and 45 nets rerouted; 20 gates and 3 flops on 23 spares (ao22 5 aoi21 2 dff 3 inv 5 nand2 2 nor2 2 oai21 4); patch stage 9.4 s; drill case fails on the released netlist and passes on the patched one at gate level; worst setup on the patch's path hist_sof to spare_28_dff_0
028-release,1.0 GHz block; clean checkout of commit f9d7c39 beside the locked files; make signoff and the release run; seed 1,final,61.2,0.0,13.9,0.0999,0,3,0,11676.2,58.54,make signoff and signoff run --release both SIGNOFF PASS with 30 checks; lock 3 of 3 rebuilt 3 of 3 and record 17 of 17 passed; routed DEF and views equal to run 026; own checks 7 passed and 2 open (aspect and utilization)
028-release,1.2 GHz grade; clean checkout of commit f9d7c39 beside the locked files; make signoff and the release run; seed 1,final,49.3,0.0,11.9,0.0990,0,3,0,12582.1,61.09,make signoff and signoff run --release both SIGNOFF PASS with 30 checks; lock 3 of 3 rebuilt 3 of 3 and record 17 of 17 passed; routed DEF and views equal to run 026; own checks 8 passed and 1 open (aspect)
029-tree-reading,1.0 GHz block of run 026 read again; no change,final,61.2,0.0,13.9,,,,,11676.2,58.54,clock tree 962 cells in 10 levels; arrivals 289.2 to 309.7 ps at SS; 4283 hold buffers of which 3360 serve paths that meet hold without them and 1410 were asked for by the margins alone
029-tree-reading,1.2 GHz grade of run 026 read again; no change,final,49.3,0.0,11.9,,,,,12582.1,61.09,clock tree 942 cells in 10 levels; arrivals 282.3 to 302.7 ps at SS; 4232 hold buffers of which 3325 serve paths that meet hold without them and 1499 were asked for by the margins alone
030-tree-closure,1.0 GHz block; SLVT tree of four sizes with ICGx4 gates; hold repaired at its causes,final,62.5,0.0,1.5,,0,,0,11184.1,,whole sign-off passed and recorded; 73.97 mW (19.25 mW outside the memories); clock tree 3.99 mW against 5.47; 372 hold cells against 4283; clk registers 198.5 to 222.8 ps at SS; model insertion 175.7 to 210.2 ps; result outputs +161.7 ps from the clock pin; SLVT 14.6%; own checks 7 passed and 2 open
030-tree-closure,1.2 GHz grade; SLVT tree of four sizes with ICGx4 gates; hold repaired at its causes,final,48.3,0.0,0.7,,0,,0,11966.4,,whole sign-off passed and recorded; 89.91 mW (24.37 mW outside the memories); clock tree 4.73 mW against 6.22; 360 hold cells against 4232; clk registers 195.0 to 216.9 ps at SS; model insertion 173.6 to 205.3 ps; result outputs +76.6 ps from the clock pin; SLVT 24.8%; own checks 8 passed and 1 open
031-eco-drill,1.0 GHz block of run 030 patched on its spares; record age limit in u_input (drill/change.diff); seed 1,final,28.8,0.0,1.6,,0,,0,11184.1,,whole sign-off of the patched layout passed and recorded (hau_drill); frozen: 0 cells added removed resized or moved and 46 nets rerouted; 20 gates and 3 flops on 23 spares (ao22 5 aoi21 2 dff 3 inv 5 nand2 2 nor2 2 oai21 4); patch stage 12.2 s; drill case fails on the released netlist and passes on the patched one at gate level; worst setup on the patch's path hist_sof to spare_28_dff_0
032-release,1.0 GHz block; clean checkout of commit 29869ce beside the locked files; make signoff and the release run; seed 1,final,62.5,0.0,1.5,,0,,0,11184.1,,make signoff and signoff run --release both SIGNOFF PASS with 30 checks; lock 3 of 3 rebuilt 3 of 3 and record 17 of 17 passed; routed DEF and views equal to run 030; own checks 7 passed and 2 open (aspect and utilization)
032-release,1.2 GHz grade; clean checkout of commit 29869ce beside the locked files; make signoff and the release run; seed 1,final,48.3,0.0,0.7,,0,,0,11966.4,,make signoff and signoff run --release both SIGNOFF PASS with 30 checks; lock 3 of 3 rebuilt 3 of 3 and record 17 of 17 passed; routed DEF and views equal to run 030; own checks 8 passed and 1 open (aspect)
033-5x5-function,5x5 derivative at WINDOW 5; testbench with a case folder and eleven cases at 5,rtl,,,,,,,,,,all 11 runs bit for bit on RTL in 10.5 s; latency 24 cycles and 4.000 cycles a pixel; coverage 100% of lines and branches; mutants 29 of 30 and 16 of 20; left-neighbour limit binds in 568 windows and last-scale limit in 2433 of scales
034-5x5-outline,5x5 derivative; core 6317 sites by 790 rows; lane band 125.28 um; density 0.62; seed 1,placed,32.4,0.0,11.4,0.0991,,,,31896.6,54.00,186207 cells synthesized and 204235 placed (2816 spares); 23952 sliced registers in 246 rows at 0.000 um; starting utilization 54.00% and aspect 1.599; not routed
035-5x5-first-pass,5x5 derivative; flow of release 1.4 unchanged; seed 1,final,40.0,0.0,-1.5,,609,,0,32959.4,61.53,sign-off stopped after 5481 s in drc (98 of 154 windows); hold at FF 1.5 ps short on 3 endpoints in both modes; ir error from a VSS source past the core edge; every other check that reported passed; global route left 609 tracks of overflow and the detailed router 0 violations
036-5x5-signoff,5x5 derivative; repair on extracted wires aims at 6 ps of hold; no VSS bump past the core edge; seed 1,final,50.0,0.0,3.9,,609,,0,32985.6,61.88,whole sign-off passed and recorded (hau_5x5; 28 checks); 116.94 mW at TT (78.46 mW in the memories); drop 1.51% VDD and 1.48% VSS; 213130 cells; 855 hold buffers; own checks 9 of 9; result outputs +18.7 ps from the clock pin; global route still left 609 tracks of overflow which the detailed router absorbed
037-5x5-closure,5x5 derivative; a block of lanes for each closing path (path 2 lowest); result branch 25 ps ahead with INVx3 and BUFx4f drivers in a 12 um band; route gate 5 tracks; seed 1,final,55.3,0.0,4.4,,5,,0,32825.3,61.66,whole sign-off passed and recorded (hau_5x5; 29 checks with rebuilt and the die-area goal); thirteen slice orders judged at global route from 609 to 5 tracks; result outputs +161.7 ps from the clock pin; clk registers 220.5 to 266.9 ps at SS; 115.08 mW at TT; drop 1.48% on each rail; 209051 cells; own checks 9 of 9; views committed
038-5x5-eco-drill,5x5 derivative patched with the release 1.3 drill at WINDOW 5; seed 1,patch,50.0,0.0,4.4,,,,0,,,27 gates and 3 flops on 30 spares; 0 cells added or moved; 62 nets rerouted; case fails on the routed netlist and passes on the patched one at gate level; frozen equiv and slack pass each on its own; whole sign-off not run (memory)
039-release,release 1.5 (commit 717f486) from clean checkouts; make signoff SIGNOFF_FLAGS=--release for hau hau_1200 and hau_5x5,final,,,,,,,0,,,SIGNOFF PASS with the release bars and 30 checks for each level (lock rebuilt and record included); own checks 7+2 open (hau) 8+1 open (hau_1200) 9 of 9 (hau_5x5); layouts those of runs 030 and 037
040-5x5-drill-signoff,5x5 derivative patched with the release 1.3 drill; rebuilt from synthesis with views equal to views/hau_5x5; seed 1,patch,50.0,0.0,4.4,,,,0,32825.3,61.66,whole sign-off run alone: SIGNOFF PASS hau_5x5_drill 29 checks recorded; frozen 0 cells added or moved and 67 nets rerouted; 115.09 mW at TT; 7983 s on 8 jobs; memory peak 42.5 GB
041-core-reset-relayout,1.0 GHz block hau; ring's own synchronizer of rst_n and assertions off in shift; laid out again from synthesis; seed 1,final,66.7,0.0,0.7,,1,,0,11202.6,54.77,whole sign-off passed and recorded (29 checks); 74.15 mW at TT (19.42 mW outside the memories); clock tree 3.97 mW; 445 hold cells; clk registers 189.5 to 217.4 ps at SS; result outputs +164.5 ps from the clock pin; starting utilization measured with the scan flops; own checks 8 passed and 1 open (aspect)
041-core-reset-relayout,1.2 GHz grade hau_1200; same RTL; laid out again from synthesis; default route gate of 2 tracks; seed 1,final,51.6,0.0,1.2,,2,,0,12014.3,55.82,whole sign-off passed and recorded (29 checks); 89.82 mW at TT (24.27 mW outside the memories); clock tree 4.69 mW; 392 hold cells; clk registers 187.3 to 212.4 ps at SS; result outputs +80.6 ps from the clock pin; own checks 8 passed and 1 open (aspect)
041-core-reset-relayout,5x5 derivative; same RTL at WINDOW 5; path blocks of run 037 with the delay lines lowest; seed 1,route,,,,,10,,,,57.84,global route left 10 tracks of overflow (5 after the repair) and setup +7.4 ps after the repair; the route stage stopped at the gate of 5 tracks
041-core-reset-relayout,5x5 derivative; path blocks with the drain copies lowest (kept); route gate 8 tracks; seed 1,final,74.5,0.0,4.9,,8,,0,32852.0,57.84,whole sign-off passed and recorded (29 checks); global route 8 tracks (6 after the repair); 115.76 mW at TT (78.45 mW in the memories); clk registers 276.7 to 312.8 ps at SS; result outputs +151.1 ps from the clock pin; own checks 8 passed and 1 open (starting utilization 57.84%)
042-scan-capture-assertions,1.0 GHz block hau; assertions judge only edges with scan_en low; same netlist byte for byte; rebuilt from synthesis; seed 1,final,66.7,0.0,0.7,,1,,0,11202.6,54.77,whole sign-off passed and recorded (29 checks) with run 041's figures; views equal to run 041's; own checks 8 passed and 1 open (aspect)
042-scan-capture-assertions,1.2 GHz grade hau_1200; same RTL; same netlist byte for byte; rebuilt from synthesis; seed 1,final,51.6,0.0,1.2,,2,,0,12014.3,55.82,whole sign-off passed and recorded (29 checks) with run 041's figures; views equal to run 041's; own checks 8 passed and 1 open (aspect)
042-scan-capture-assertions,5x5 derivative; same RTL at WINDOW 5; same netlist byte for byte; rebuilt from synthesis; route gate 8 tracks; seed 1,final,74.5,0.0,4.9,,8,,0,32852.0,57.84,whole sign-off passed and recorded (29 checks) with run 041's figures; views equal to run 041's; own checks 8 passed and 1 open (starting utilization 57.84%)
