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
