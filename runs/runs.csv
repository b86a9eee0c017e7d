run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
part_place_1,2026-12-22,slp_part,3_place,10.3,0,-7.4,0,not routed,3884
top_place_0,2026-12-22,slp_top,3_place,-85.4,-3355.9,25.0,433,not routed,57643
top_place_1,2026-12-22,slp_top,3_place,-85.2,-3315.2,20.3,575,not routed,57711
part_route_0,2026-12-22,slp_part,5_1_grt,0,0,6.4,0,not routed,3884
part_route_1,2026-12-22,slp_part,final,0,0,3.5,0,0,4424
part_route_2,2026-12-22,slp_part,final,0,0,4.9,0,0,4376
part_eco_1,2026-12-22,slp_part,eco,0,0,6.0,0,0,not reported
top_route_0,2026-12-22,slp_top,5_1_grt,-51.1,-668.7,-4.4,12360,not routed,not reported
top_route_1,2026-12-22,slp_top,final,-3900.3,-152304.2,5.2,54,245,58464
top_signoff_1,2026-12-22,slp_top,signoff (partial),-151,not reported,-223,54,245,58464
part_route_3,2026-12-22,slp_part,final,0,0,3.7,0,0,not reported
top_route_2,2026-12-22,slp_top,final,-263.0,-13034.6,7.1,not reported,0,57730
part_signoff_2,2026-12-22,slp_part,signoff,35.8,0,5.0,0,0,3595
part_route_4,2026-12-22,slp_part,final (ir alone: 0.49%),0,0,2.8,0,0,4401
top_signoff_2,2026-12-22,slp_top,signoff (stopped in gatesim and drc),-255.7,not reported,-238.9,not reported,18830,not reported
part_route_5,2026-12-22,slp_part,final,0,0,2.8,0,0,4401
top_route_3,2026-12-22,slp_top,final,-114.6,-623.9,7.6,782,523,not reported
top_route_4,2026-12-22,slp_top,final,-67.1,-372.7,6.9,2889,0,58429
part_signoff_3,2026-12-22,slp_part,signoff,28.2,0,3.7,0,0,3550
top_signoff_3,2026-12-22,slp_top,signoff,19.5,not reported,6.6,not reported,not judged (check timed out),5142
top_route_5,2026-12-22,slp_top,final (edge and M6 abstract; routing check alone: 1698 markers),-144.9,not reported,7.4,not reported,0,not reported
top_route_6,2026-12-22,slp_top,final,-89.0,not reported,0.8,not reported,1,58441
part_signoff_4,2026-12-22,slp_part,signoff (open: mutants),28.2,0,3.7,0,0,3550
top_signoff_4,2026-12-22,slp_top,signoff (open),13.9,not reported,2.9,not reported,1702 (routing check),5154
top_route_7,2026-12-22,slp_top,final (meshes on M8 and M9; M7 every 5.4 um),-140.7,not reported,2.2,not reported,1,58700
part_signoff_5,2026-12-22,slp_part,signoff (open: mutants),28.2,0,3.7,0,0,3550
top_signoff_5,2026-12-22,slp_top,signoff (fail: ir and setup),-36.2,-1169,2.3,not reported,1732 (routing check),5413
top_eco_1,2026-12-22,slp_top,eco (slack and electrical alone),-26.6,-717.7,not reported,not reported,1,not reported
top_route_8,2026-12-22,slp_top,final (scaler stage; synchronized reset assertion),30.6,0,5.9,not reported,not reported,not reported
part_route_6,2026-12-23,slp_part,final (pin-layer keep-out along the spine edge; macro grid vias back from the macro pins),25.5,0,5.1,not reported,0,4542
top_route_9,2026-12-23,slp_top,final (partition pins carry their own wiring in the abstract; routing check alone: 0 markers),not reported,not reported,not reported,not reported,0 (routing check),not reported
top_grid_1,2026-12-23,slp_top,final (new grid; power ir slack and routing alone; register setup +36.1),-313.9,not reported,6.7,0 edges short (2093 tracks over adjusted capacity),1710 (routing check),not reported
top_signoff_6,2026-12-23,slp_top,signoff (fail: goals; ir without partition power),30.6,0,5.9,not reported,1732 (routing check),5253
part_signoff_6,2026-12-23,slp_part,signoff (pass),25.5,0,5.1,0,0,3691
top_signoff_7,2026-12-23,slp_top,signoff (fail: drc; open: ir),63.7,0,6.1,0,2 (V4.S.1-2-3 in the DRC sample),5286
release_1,2026-12-23,both,release (slp_part pass; slp_top fail: ir and drc),63.7,0,6.1,0,2 (V4.S.1-2-3 in the DRC sample),5286
top_grid_2,2026-12-23,slp_top,power ir slack drc routing (all pass),25.2,0,7.0,0,0 (DRC sample),not reported
top_grid_3,2026-12-23,slp_top,power ir slack drc (two draws) routing (all pass),39.8,0,6.6,0,0 (two DRC draws),not reported
part_signoff_7,2026-12-23,slp_part,signoff (pass),25.5,0,5.1,0,0,3691
top_signoff_8,2026-12-23,slp_top,signoff (pass),39.8,0,6.6,0,0 (DRC sample),5039
release_2,2026-12-23,both,release (slp_part pass; slp_top pass),39.8,0,6.6,0,0 (DRC sample),5039
spares_1,2026-12-23,both,signoff (all pass but record; levels at the top),44.1 / 10.5,0,4.8 / 6.2,0,0 (DRC sample),3667 / 5288
rebuild_5,2026-12-23,both,signoff (both pass; top pins differ from 1.0),44.1 / 10.5,0,4.8 / 6.2,0,0 (DRC sample),3667 / 5288
top_pins_1,2026-12-23,slp_top,slack only (route margins 5/4; run stopped after timing),1.6,0,0.5,0,not run,not reported
eco_trial_part_1,2026-12-23,slp_part,metal-only ECO sign-off items (fail: equiv undecided on 38 lane 0 product registers; frozen rtl slack routing drc lvs pass),44.1,0,4.7,not reported,0,not reported
eco_trial_top_1,2026-12-23,slp_top,metal-only ECO sign-off items (all seven pass),10.5,0,6.2,not reported,0 (DRC sample),not reported
part_signoff_8,2026-12-23,slp_part,signoff (pass),44.1,0,4.8,0,0,3667
top_signoff_9,2026-12-23,slp_top,signoff (pass),1.6,0,0.5,0,0 (DRC sample),5298
release_3,2026-12-23,both,release (slp_part pass; slp_top pass),1.6,0,0.5,0,0 (DRC sample),5298
eco_trial_top_2,2026-12-23,slp_top,metal-only ECO sign-off items on release 1.1 (all seven pass),1.6,0,0.5,not reported,0 (DRC sample),not reported
tree_1,2026-12-23,slp_top,route (trials A to Y; W kept: own timing after routing),43.7,not reported,6.5,0,not reported,4986
part_signoff_9,2026-12-23,slp_part,signoff (pass),44.1,0,4.8,0,0,3667
top_signoff_10,2026-12-23,slp_top,signoff (pass),51.4,0,7.0,0,0 (DRC sample),4986
eco_trial_top_3,2026-12-23,slp_top,metal-only ECO sign-off items on release 1.2 (all seven pass),51.4,0,7.0,not reported,0 (DRC sample),not reported
release_4,2026-12-24,both,release (slp_part pass; slp_top pass),51.4,0,7.0,0,0 (DRC sample),4986
eco_synthesis_1,2026-12-24,both,synthesis by units and first layouts (partition routes clean after the pin-edge fix; top fails crossings),33.2,0,3.6,0,0,3693
part_signoff_10,2026-12-24,slp_part,signoff (pass),33.2,0,3.6,0,0 (DRC sample),3693
top_signoff_11,2026-12-24,slp_top,signoff (fail: structure and crossings),17.7,0,2.3,0,0 (DRC sample),5280
top_signoff_12,2026-12-24,slp_top,signoff (pass),11.1,0,10.3,0,0 (DRC sample),5240
eco_part_1,2026-12-24,slp_part,metal-only ECO signoff (pass),33.3,0,4.5,0,0 (DRC sample),3693
eco_top_1,2026-12-24,slp_top,metal-only ECO signoff (pass),11.1,0,10.3,0,0 (DRC sample),5240
release_5,2026-12-24,both,release (slp_part pass; slp_top pass),11.1,0,10.3,0,0 (DRC sample),5240
hold_1,2026-12-24,both,trials of synthesis and scan order and repair margins on the files of 1.3 (slack check only),81.8,0,8.6,not reported,not run,4925
part_signoff_11,2026-12-24,slp_part,signoff (pass),35.3,0,7.0,0,0 (DRC sample),3644
top_signoff_13,2026-12-24,slp_top,signoff (pass),53.5,0,8.6,0,0 (DRC sample),4956
eco_part_2,2026-12-24,slp_part,metal-only ECO signoff (pass),35.3,0,7.0,0,0 (DRC sample),3644
eco_top_2,2026-12-24,slp_top,metal-only ECO signoff (fail: goals; TT setup 2.6 ps below the release),53.4,0,8.6,0,0 (DRC sample),4956
part_signoff_12,2026-12-24,slp_part,signoff (pass),35.3,0,7.0,0,0 (DRC sample),3644
top_signoff_14,2026-12-24,slp_top,signoff (pass),53.5,0,8.6,0,0 (DRC sample),4956
eco_part_3,2026-12-24,slp_part,metal-only ECO signoff (pass),35.3,0,7.0,0,0 (DRC sample),3644
eco_top_3,2026-12-24,slp_top,metal-only ECO signoff (pass),53.4,0,8.6,0,0 (DRC sample),4956
part_1125_signoff_1,2026-12-24,slp_part,signoff at 888.9 ps (fail: clocks slew 61.2 ps at TT; record),30.5,0,7.7,0,0 (DRC sample),3679
part_1125_signoff_2,2026-12-24,slp_part,signoff at 888.9 ps (pass),30.5,0,7.7,0,0 (DRC sample),3679
top_1125_signoff_1,2026-12-24,slp_top,signoff at 888.9 ps (pass),86.8,0,2.4,0,0 (DRC sample),5006
top_1125_signoff_2,2026-12-24,slp_top,signoff at 888.9 ps after the LVT swaps (pass),86.8,0,2.4,0,0 (DRC sample),5006
part_signoff_13,2026-12-25,slp_part,signoff (pass; 1.4's files rebuilt),35.3,0,7.0,0,0 (DRC sample),3644
top_signoff_15,2026-12-25,slp_top,signoff of the mended RTL (pass),83.3,0,9.1,0,0 (DRC sample),4961
part_1125_signoff_3,2026-12-25,slp_part,signoff at 888.9 ps (pass),30.5,0,7.7,0,0 (DRC sample),3679
top_1125_signoff_3,2026-12-25,slp_top,signoff at 888.9 ps of the mended RTL (fail: crossings on the grade's old entries; stopped),not read,not read,not read,0,not run,not read
part_signoff_14,2026-12-25,slp_part,signoff from a clean checkout of 6e16659 (pass),35.3,0,7.0,0,0 (DRC sample),3644
top_signoff_16,2026-12-25,slp_top,signoff from a clean checkout of 6e16659 (pass),83.3,0,9.1,0,0 (DRC sample),4961
eco_part_4,2026-12-25,slp_part,metal-only ECO signoff from a clean checkout of 6e16659 (pass),35.3,0,7.0,0,0 (DRC sample),3644
top_1125_signoff_4,2026-12-25,slp_top,signoff at 888.9 ps of the mended RTL (pass),64.8,0,8.9,0,0 (DRC sample),5054
top_signoff_17,2026-12-25,slp_top,signoff of the new top layout with the replay of held writes (fail: record only; run without --record),63.0,0,5.0,0,0 (DRC sample),4954
part_signoff_15,2026-12-25,slp_part,signoff from a clean checkout of bd02eb9 (pass),35.3,0,7.0,0,0 (DRC sample),3644
top_signoff_18,2026-12-25,slp_top,signoff from a clean checkout of bd02eb9 (pass),63.0,0,5.0,0,0 (DRC sample),4954
eco_part_5,2026-12-25,slp_part,metal-only ECO signoff from a clean checkout of bd02eb9 (pass),35.3,0,7.0,0,0 (DRC sample),3644
top_1125_signoff_5,2026-12-25,slp_top,signoff at 888.9 ps of release 1.6's RTL (pass),64.3,0,6.1,0,0 (DRC sample),5078
top_signoff_19,2026-12-25,slp_top,signoff of the new top layout with the due column copy (fail: record only; run without --record),66.0,0,7.1,0,0 (DRC sample),4947
top_1125_signoff_6,2026-12-25,slp_top,signoff at 888.9 ps of the new RTL (fail: electrical, scan_in[80] without a port buffer; record; run without --record),90.6,0,9.5,0,0 (DRC sample),4995
part_signoff_16,2026-12-25,slp_part,signoff from a clean checkout of d3c0bfd (pass),35.3,0,7.0,0,0 (DRC sample),3644
top_signoff_20,2026-12-25,slp_top,signoff from a clean checkout of d3c0bfd (pass),66.0,0,7.1,0,0 (DRC sample),4947
eco_part_6,2026-12-25,slp_part,metal-only ECO signoff from a clean checkout of d3c0bfd (pass),35.3,0,7.0,0,0 (DRC sample),3644
top_1125_signoff_7,2026-12-25,slp_top,signoff at 888.9 ps of release 1.7's RTL with the port buffers restored after route repair (pass),89.8,0,9.7,0,0 (DRC sample),4995
