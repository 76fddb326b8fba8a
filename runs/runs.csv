run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth-slice-1,65b2d9d,mdf_slice,synthesis,-37.3,-1058.5,,,,2550.9,15772,"PREFETCH_DEPTH 4; ideal clocks and fan-out wire loads; hold not timed; area without macros; depth 8 chosen at 18515 cells (runs/synthesis.rst)"
synth-top-1,65b2d9d,mdf_top,synthesis,-4.5,-4.5,,,,1108.0,6755,"slices as black boxes without timing; ideal clocks and fan-out wire loads; hold not timed"
slice-place-1,a68a8ff,mdf_slice,detailed placement,41.5,0,-10.4,0,,4113,24453,"RTL 404fe90 at prefetch depth 8; ideal clocks; SS with the SDC uncertainty and 5% derates; hold not repaired; area is standard cells with taps, cells count taps and macros; global-route WNS +40.2 ps (runs/slice_place_1.rst)"
top-place-1,f7d0871,mdf_top,detailed placement,61.8,0,-8.9,0,,,,"fences over each row's full height; slice abstract before its tree; ideal clocks; SS with the SDC uncertainty and 5% derates; hold not repaired (runs/top_place_1.rst)"
top-place-2,b0e5250,mdf_top,detailed placement,91.4,0,-9.7,0,,2218,10312,"fences on the slices' spine pin span; slice abstract before its tree; ideal clocks; SS with the SDC uncertainty and 5% derates; hold not repaired; area is standard cells with taps, cells count no taps or slices; 150 slew misses on slice-to-slice capture links (runs/top_place_1.rst)"
slice-place-2,42e551f,mdf_slice,detailed placement,47.4,0,-10.9,0,,4167,25016,"RTL 404fe90 at depth 8; WNS and TNS at the sign-off reading on placement estimates (global routes +49.7 ps, plain +64.0 ps); ideal clocks; hold not repaired; north macros MX, capture band, two repair rounds (runs/slice_place_2.rst)"
top-route-1,cb103e3,mdf_top,routed and filled,-125.3,-3114,-165.6,0,0,2026,11203,"slice views before its tree (1125 fF clock pin, no insertion), so every slice-pin figure is an estimate; extracted, SS and FF; WNS and hold are the worse corner (FF setup +162.3, FF hold -92.2); tap skew 5.4 ps SS and 3.9 ps FF; TNS over both corners; area is standard cells with taps, cells count no taps or fill; GDS with slice abstracts (runs/top_route_1.rst)"
top-route-2,f77977c,mdf_top,routed and filled,-5.2,-36.7,-29.2,0,0,2256,14153,"routed slice views and GDS; extracted, SS and FF; WNS is SS (FF +185.4), hold is FF (SS -24.7 on 2002 client outputs kept free of top cells); tap skew 2.9 ps SS and 2.2 ps FF; TNS over both corners; 4139 hold buffers; area is standard cells with taps, cells count no taps or fill (runs/top_route_2.rst)"
slice-route-1,209860a,mdf_slice,routed and filled,-2.0,-2.0,5.0,0,0,5380,38331,"RTL 404fe90 at depth 8, 19165 cells with 21 fF on cap_out; extracted, SS and FF together, WNS/TNS at SS and hold at FF by the placer's sign-off aim (plain reading +34.1 setup, +11.7 hold); register skew 19.2 ps SS, 13.7 ps FF; 12025 hold buffers; area is standard cells with taps, cells count taps and macros; sign-off not run (runs/slice_route_1.rst)"
top-route-3,966bd86,mdf_top,routed and filled,5.5,0,-24.3,0,0,2221,13902,"routed slice views and GDS; tree bound and leaf slew aim from the placer hooks; extracted, SS and FF; WNS is SS (FF +193.8); hold is SS on 2065 client outputs kept free of top cells (FF -22.3 on 32 client ready inputs); tap skew 2.6 ps SS and 2.1 ps FF; hold TNS -31280 ps; 3881 hold buffers; area is standard cells with taps, cells count no taps or fill (runs/top_route_2.rst)"
slice-route-2,cb7d2d9,mdf_slice,routed and filled,-0.4,-0.4,5.7,0,0,5391,38457,"same netlist as slice-route-1; SRAM clock buffers named apart from their nets, scan enable tree repaired with its case analysis lifted; extracted, SS and FF together, WNS/TNS at SS and hold at FF by the placer's sign-off aim (plain +36.0 setup, +11.8 hold); sign-off rtl, structure, crossings, equiv, parasitics, electrical, slack and clocks pass (setup +39.4, hold +11.5); 12138 hold buffers; area is standard cells with taps, cells count taps and macros (runs/slice_route_2.rst)"
top-route-4,85b0f09,mdf_top,routed and filled,-40.2,-735,-2.8,0,0,3103,20913,"re-closed slice views (cb7d2d9); trunk named apart from its nets; all ports buffered, client buffers locked in widened outer gap rows; north tap behind a run back from the spine middle; extracted, SS and FF; WNS is SS on 32 cl_tready (FF +166.9), hold is FF on one cl_tready (SS +29.5); tap skew 7.1 ps SS and 6.3 ps FF; top registers 1.5 ps and 3.4 ps early of the slice registers; 8019 hold buffers, 6888 of them padding ends that met the margin; superseded by top-route-5 (runs/top_route_3.rst)"
top-route-5,f7f4366,mdf_top,routed and filled,-42.3,-822,0.3,0,0,2544,14275,"as top-route-4 with hold repair on missed ends only; extracted, SS and FF; WNS is SS on 32 cl_tready and 2 scan_in by under 1 ps (FF +166.1); hold is FF (SS +24.0), none failing; tap skew 7.3 ps SS and 6.3 ps FF; top registers 1.2 ps and 3.2 ps early of the slice registers; 1464 hold buffers and 2869 port buffers; area is standard cells with taps, cells count no taps or fill (runs/top_route_3.rst)"
slice-signoff-1,8cf6757,mdf_slice,signoff,37.5,0,11.6,0,0,,35120,"SIGNOFF FAIL, 16 checks passed: the final netlist did not read (an SRAM clock buffer named as its net), 6 nets without parasitics, 46 scan enable pins over their slew limit, coverage 83.8% lines and 77.7% branches, 21 of 30 mutants; setup is SS and hold FF; runs/slice_signoff_1.rst"
slice-signoff-2,cb7d2d9,mdf_slice,signoff,39.4,0,11.5,0,0,5297.6,35246,"SIGNOFF PASS; sign-off's own extraction at SS and FF; runs/slice_signoff_2.rst"
top-signoff-1,85b0f09,mdf_top,signoff,-23.4,-299.9,-6.4,0,,,,"slack fails on cl_tready setup and in_data hold; drc not finished when recorded; runs/top_signoff_1.rst"
flat-1,85b0f09,mdf_top+8x mdf_slice,flat timing,6.6,0,17.0,,,,,"worst slice port slack flat at SS and FF; 9766 of 49536 port checks over 20 ps from the slice sign-off; runs/flat_1.rst"
slice-budgets-A1,,mdf_slice,"clock tree, stopped",-287,,,,,,,"trial A1: first table of runs/flat_1.rst (client 580/-35, cap_in 530, cap_out 500/-60, scan 600 and 660, rsp_cleared -35), flow of runs/slice_route_2.rst; WNS is cap_out at SS after the tree; placement hold buffers legalized beyond the macros; hold repair at its cap of 40% at 10388 buffers; runs/slice_budgets_2.rst"
slice-budgets-A2,,mdf_slice,"clock tree, stopped",-70,,-28.5,,,,,"trial A2: budgets of A1, repair cells on capture paths join the capture band; WNS is cl_tready after the tree, hold is cap_out; hold repair at its cap at 10380 buffers; runs/slice_budgets_2.rst"
slice-budgets-A3,,mdf_slice,"global route, stopped",-13.4,,-35.9,,,,,"trial A3: budgets of A1, flow of A2 with delay cells HB1 to HB4 free for repair after the tree; WNS is cap_out at SS, hold is cl_tready (cap_out -17.0 at FF on the same layout); delay cells not kept; runs/slice_budgets_2.rst"
slice-budgets-B,,mdf_slice,"global route, stopped",,,-40.4,,,,,"trial B: only the client setup budgets moved, to 580 ps; flow of A2; hold is cl_tready to registers 48 ps after the mean; repair gave its pads back for setup; runs/slice_budgets_2.rst"
slice-budgets-B2,0acffd5,mdf_slice,routed,23.6,,10.6,,,,,"trial B2: budgets of B, committed as the draft of version 2 (0acffd5); flow of A2 plus a pad on the branch of each hold end with the most setup slack; setup and hold from sign-off's slack check; runs/slice_budgets_2.rst"
slice-budgets-C,,mdf_slice,"detailed placement, failed",,,,,,,,"trial C: version 2 but client ports at 580 ps; flow of B2; detailed placement failed in the capture band, 147 sites short; runs/slice_budgets_2.rst"
slice-budgets-C2,,mdf_slice,"global route, stopped",-7.4,,-12.7,,,,,"trial C2: budgets of C; flow of B2 with the capture band 4.32 um high; setup and hold both on cl_tready registers; version 2 with 555 in and 565 out then routed as slice-route-3 (trial D); runs/slice_budgets_2.rst"
slice-route-3,9676477,mdf_slice,routed and filled,7.1,0,4.0,0,0,5237.2,34429,"version 2 budgets (client 555 in / 565 out, capture 510 / 490 with -40 hold, scan 580 / 640); repair cells on capture paths kept in a 4.32 um band; 14 hold pads on branches with setup slack; extracted, SS and FF together, at the placer's sign-off aim; register skew 20.0 ps SS, 16.9 ps FF; area is sign-off's cell area, cells are sign-off's placed cells (runs/slice_route_3.rst)"
slice-signoff-3,eafeced,mdf_slice,signoff,33.5,0,9.2,0,0,5237.2,34429,"SIGNOFF PASS on functional version 2 and shift version 3 budgets; layout of slice-route-3 (9676477), run on the tree committed as eafeced; sign-off's own extraction at SS and FF; runs/slice_signoff_3.rst"
top-route-6,87732e6,mdf_top,routed and filled,5.5,0,4.1,0,0,1933.9,14020,"version 2 slice views (runs/slice_route_3.rst); ECO stage on the routed top: 34 late-path buffers swapped (before: -13.1 setup at the aim, -7.7 at sign-off on 16 cl_tready ends) and 466 on the column-end cap_in and scan_in paths; extracted, SS and FF, at the placer's sign-off aim; taps within 2.1 ps SS and 2.5 ps FF; area is sign-off's cell area, cells are sign-off's placed cells (runs/top_route_4.rst)"
top-signoff-2,87732e6,mdf_top,signoff,11.1,0,1.3,0,0,1933.9,14020,"SIGNOFF PASS; DRC on the 516 windows the command drew; static drop 1.68%; runs/top_signoff_2.rst"
flat-2,87732e6,mdf_top+8x mdf_slice,flat timing,16.3,0,3.4,,,,,"worst slack of the flat design at SS and FF; worst slice port slack +33.5 setup SS, +18.2 hold FF; 0 of 49536 port checks over 20 ps from the slice sign-off; runs/flat_2.rst"
flat-3,2768973,mdf_top+8x mdf_slice,flat timing,18.4,0,1.3,,,,,"stricter flat check on the outputs of slice-signoff-3 and top-signoff-2: whole design and ports pass (0 of 49536 port checks over 20 ps); the new scan enable pass fails on 44 SE pins of top registers at the north edge, -74.0 ps hold at SS and -54.2 ps at FF; runs/flat_3.rst"
slice-signoff-4,d112c28,mdf_slice,signoff,33.5,0,9.2,0,0,5237.2,34429,"make signoff from a fresh clone; SIGNOFF PASS, 28 checks; layout identical to slice-route-3; mutants 100% and 80%; runs/make_signoff_1.rst"
top-route-7,d112c28,mdf_top,routed and filled,5.5,0,4.1,0,0,1938.7,14078,"make signoff from a fresh clone; ECO stage also pads the scan enable branches (58 hold buffers, scan enable hold +12.3 ps at the aim); extracted, SS and FF, at the placer's sign-off aim; runs/make_signoff_1.rst"
top-signoff-3,d112c28,mdf_top,signoff,11.1,0,1.6,0,0,1938.7,14078,"make signoff from a fresh clone; SIGNOFF PASS, 29 checks; DRC on the 516 windows the command drew; static drop 1.68%; mutants 100% and 95%; runs/make_signoff_1.rst"
flat-4,d112c28,mdf_top+8x mdf_slice,flat timing,18.2,0,1.6,,,,,"make signoff from a fresh clone; whole design at SS and FF in both modes; worst slice port +35.6 setup SS, +16.1 hold FF; 0 of 49536 port checks over 20 ps; scan enable hold +56.1 SS, +8.9 FF; runs/make_signoff_1.rst"
slice-release-1,dae3a13,mdf_slice,signoff,33.5,0,9.2,0,0,5237.2,34429,"make release on the layouts of slice-signoff-4; SIGNOFF PASS under the release bars, 29 checks, record check within bounds; mutants 96.7% and 80% without the extra bench; runs/release_1.rst"
top-release-1,dae3a13,mdf_top,signoff,11.1,0,1.6,0,0,1938.7,14078,"make release on the layouts of top-signoff-3; SIGNOFF PASS under the release bars, 30 checks, record check within bounds; DRC on the 516 windows the command drew; runs/release_1.rst"
slice-signoff-5,b7c829e,mdf_slice,signoff,33.5,0,9.2,,,5237.2,34429,"make signoff from a fresh clone, alone on 15 cores; SIGNOFF PASS, 28 checks; sign-off 633 s; figures as printed by the run, logs not committed; runs/make_signoff_2.rst"
top-signoff-4,b7c829e,mdf_top,signoff,11.1,0,1.6,,,,,"make signoff from a fresh clone, alone on 15 cores; SIGNOFF PASS, 29 checks; sign-off 2107 s; figures as printed by the run, logs not committed; runs/make_signoff_2.rst"
flat-5,b7c829e,mdf_top+8x mdf_slice,flat timing,18.2,0,1.6,,,,,"make signoff from a fresh clone, alone on 15 cores; whole design at SS and FF; 0 of 49536 port checks over 20 ps; scan enable hold +56.1 SS, +8.9 FF; make signoff 3324 s in all; runs/make_signoff_2.rst"
slice-route-4,0dda36c,mdf_slice,routed and filled,11.7,0,4.1,0,0,4493.8,25497,"chains re-ordered by leaf, SRAM clocks up to two tree levels earlier, delay cells free for hold repair after the tree, only ends that miss the 4 ps margin padded; 2430 hold buffers; extracted, SS and FF together, at the placer's sign-off aim (plain +37.2 setup, +8.8 hold); sign-off --only slack,electrical +40.8 setup SS, +8.8 hold FF, power 58.3 mW; area is sign-off's cell area, cells are sign-off's placed cells; top and flat failed on its views (top-route-8, flat-6), SRAM clocks taken back (runs/slice_hold_1.rst)"
top-route-8,0dda36c,mdf_top,routed and filled,0.8,0,3.2,0,0,,,"make top on the views of slice-route-4; after the ECO stage, at the placer's sign-off aim; sign-off --only slack,electrical -3.7 setup SS on cl_tready into u_slice_5, +2.5 hold FF (runs/slice_hold_1.rst)"
flat-6,0dda36c,mdf_top+8x mdf_slice,flat timing,16.1,0,2.5,,,,,"flat timing on the partial sign-offs of slice-route-4 and top-route-8: no negative slack, but 4336 of 49536 port checks over 20 ps (4096 on cl_tdata) and the slices' registers 42 to 56 ps after the top's at SS, since the views' earliest clock sinks, the SRAMs, moved the top's alignment (runs/slice_hold_1.rst)"
slice-route-5,36c64fa,mdf_slice,routed and filled,8.2,0,2.6,0,0,4471.0,25431,"as slice-route-4 with the SRAMs clocked as at release; 2549 hold buffers (scan 356, SRAM 670, port 1301, other 222), 2069 of them delay cells; extracted, SS and FF together, at the placer's sign-off aim (plain +33.2 setup, +9.0 hold); sign-off --only slack,electrical +33.8 setup SS, +8.9 hold FF, electrical pass; --only placement,power 58.2 mW; area is sign-off's cell area, cells are sign-off's placed cells (runs/slice_hold_1.rst)"
top-route-9,36c64fa,mdf_top,routed and filled,-1.2,-1.2,2.4,0,0,,,"make top on the views of slice-route-5; after the ECO stage, at the placer's sign-off aim; 1526 hold buffers; sign-off --only slack,electrical +4.6 setup SS, -1.0 hold FF on the block's cl_tready[2] into u_slice_0: SIGNOFF FAIL on slack (runs/slice_hold_1.rst)"
flat-7,36c64fa,mdf_top+8x mdf_slice,flat timing,25.5,0,1.5,,,,,"flat timing on the partial sign-offs of slice-route-5 and top-route-9: no negative slack in either mode; 10 of 49536 port checks over 20 ps (u_slice_0 cap_in[0] and cap_in[6] hold, up to 20.6 ps); row taps 13.0 ps apart at SS and 11.2 at FF, slices up to 22.7 ps after the top's registers at SS: check-clocks fails (runs/slice_hold_1.rst)"
top-route-10,75d4ff3,mdf_top,routed and filled,5.9,0,4.9,0,0,,,"make top on the views of slice-route-5 with the taps balanced and the top aligned to the slice flops' late latency; after the ECO stage, at the placer's sign-off aim; 2041 hold buffers, 14301 cells; sign-off --only slack,electrical -1.7 setup SS on cl_tready[22] into u_slice_5, +3.5 hold FF: SIGNOFF FAIL on slack (runs/top_route_5.rst)"
flat-8,75d4ff3,mdf_top+8x mdf_slice,flat timing,21.6,0,3.5,,,,,"flat timing on the partial sign-offs of slice-route-5 and top-route-10: no negative slack; 12 of 49536 port checks over 20 ps (cl_tdata setup SS, up to 20.8 ps, from hold buffers put on global routes); row taps 6.5 ps apart at SS and 5.7 at FF, slices -2.5 to +4.0 ps from the top's registers at SS: check-clocks passes; scan enable pass not run (runs/top_route_5.rst)"
top-route-11,e3ba05d,mdf_top,routed and filled,15.8,0,5.0,0,0,,,"as top-route-10 with hold repaired on extracted wires in the ECO stage before its setup swaps (12 ps setup, 5 ps hold); 1673 hold buffers, 13925 placed cells (13933 instances with the slices); sign-off --only slack,electrical +8.8 setup SS on cl_tready[22] into u_slice_5, +3.5 hold FF on cl_tready[24] into u_slice_6, electrical pass (runs/top_route_5.rst)"
flat-9,e3ba05d,mdf_top+8x mdf_slice,flat timing,23.9,0,3.5,,,,,"flat timing on the partial sign-offs of slice-route-5 and top-route-11: no negative slack in either mode, 0 of 49536 port checks over 20 ps (closest cl_tdata setup SS 17.2 ps), scan enable pass clean (+39.4 SS, +8.6 FF); row taps 6.3 ps apart at SS and 5.6 at FF, slices -3.0 to +3.3 ps from the top's registers at SS and +1.4 to +6.9 at FF: check-clocks passes (runs/top_route_5.rst)"
slice-signoff-6,48e20a5,mdf_slice,signoff,33.5,0,9.2,0,0,5237.2,34429,"make signoff from a fresh clone for release 1.0.1; layouts equal to release 1.0 byte for byte, GDS equal on content; SIGNOFF PASS, 28 checks; sign-off 970 s; runs/release_2.rst"
top-signoff-5,48e20a5,mdf_top,signoff,11.1,0,1.6,0,0,1938.7,14078,"make signoff from a fresh clone for release 1.0.1; SIGNOFF PASS, 29 checks; sign-off 3412 s; runs/release_2.rst"
flat-10,48e20a5,mdf_top+8x mdf_slice,flat timing,18.2,0,1.6,,,,,"make signoff for release 1.0.1; 0 of 49536 port checks over 20 ps; scan enable hold +56.1 SS, +8.9 FF; runs/release_2.rst"
slice-release-2,48e20a5,mdf_slice,signoff,33.5,0,9.2,0,0,5237.2,34429,"make release for release 1.0.1; SIGNOFF PASS under the release bars, 29 checks, record check 17 of 17; mutants 96.7% and 80% without the extra bench; runs/release_2.rst"
top-release-2,48e20a5,mdf_top,signoff,11.1,0,1.6,0,0,1938.7,14078,"make release for release 1.0.1; SIGNOFF PASS under the release bars, 30 checks, record check 17 of 17; runs/release_2.rst"
slice-signoff-7,78d2b61,mdf_slice,signoff,33.8,0,8.9,0,0,4471.0,25431,"make signoff from a fresh clone for release 1.1; hold buffers 2549; power 58.2 mW; SIGNOFF PASS, 28 checks; sign-off 1016 s; runs/release_3.rst"
top-signoff-6,78d2b61,mdf_top,signoff,8.8,0,3.5,0,0,2016.2,13925,"make signoff from a fresh clone for release 1.1; hold buffers 1673; block power 474.2 mW; SIGNOFF PASS, 29 checks; sign-off 3678 s; runs/release_3.rst"
flat-11,78d2b61,mdf_top+8x mdf_slice,flat timing,23.9,0,3.5,,,,,"make signoff for release 1.1; 0 of 49536 port checks over 20 ps; taps 6.3 SS, 5.6 FF; slices within 6.9 ps of the top's registers; scan enable hold +39.4 SS, +8.6 FF; runs/release_3.rst"
slice-signoff-8,684ce97,mdf_slice,signoff,33.8,0,8.9,1,0,4471.0,25431,"make signoff from a fresh clone for release 1.1, alone on the machine; layouts equal to make signoff at 78d2b61 byte for byte, GDS included; hold buffers 2549; power 58.2 mW; SIGNOFF PASS, 28 checks; sign-off 1068 s; global route ends 1 track over the adjusted capacity on one M3 gcell edge with free tracks (the same in slice-signoff-7, recorded there as 0); routed scan check added; runs/release_3.rst"
top-signoff-7,684ce97,mdf_top,signoff,8.8,0,3.5,0,0,2016.2,13925,"make signoff from a fresh clone for release 1.1; hold buffers 1673; block power 474.2 mW; SIGNOFF PASS, 29 checks; sign-off 3355 s; runs/release_3.rst"
flat-12,684ce97,mdf_top+8x mdf_slice,flat timing,23.9,0,3.5,,,,,"make signoff for release 1.1; 0 of 49536 port checks over 20 ps; taps 6.3 SS, 5.6 FF; slices within 6.9 ps of the top's registers; scan enable hold +39.4 SS, +8.6 FF; runs/release_3.rst"
slice-release-3,684ce97,mdf_slice,signoff,33.8,0,8.9,1,0,4471.0,25431,"first make release for release 1.1, after make signoff; SIGNOFF PASS under the release bars, 29 checks, record check 17 of 17; mutants 96.7% and 80% without the extra bench; sign-off 1082 s; runs/release_3.rst"
top-release-3,684ce97,mdf_top,signoff,8.8,0,3.5,0,0,2016.2,13925,"first make release for release 1.1; SIGNOFF PASS under the release bars, 30 checks, record check 17 of 17; sign-off 3287 s; runs/release_3.rst"
slice-release-4,ff24a37,mdf_slice,signoff,33.8,0,8.9,1,0,4471.0,25431,"make release at the release commit of 1.1, after make handoff; SIGNOFF PASS under the release bars, 29 checks, record check 17 of 17; mutants 96.7% and 80% without the extra bench; sign-off 1122 s; runs/release_3.rst"
top-release-4,ff24a37,mdf_top,signoff,8.8,0,3.5,0,0,2016.2,13925,"make release at the release commit of 1.1; SIGNOFF PASS under the release bars, 30 checks, record check 17 of 17; sign-off 3507 s; runs/release_3.rst"
slice-signoff-9,bc18ae9,mdf_slice,signoff,33.8,0,8.9,1,0,4471.0,25431,"make signoff from a fresh clone at the release commit of 1.1, alone on the machine; --record wrote runs/signoff.csv back unchanged; hold buffers 2549; power 58.2 mW; SIGNOFF PASS, 28 checks; sign-off 882 s; global route 1 track over on one M3 gcell edge as in slice-signoff-8; runs/release_4.rst"
top-signoff-8,bc18ae9,mdf_top,signoff,8.8,0,3.5,0,0,2016.2,13925,"make signoff from a fresh clone at the release commit of 1.1; hold buffers 1673; block power 474.2 mW; SIGNOFF PASS, 29 checks; sign-off 2725 s; runs/release_4.rst"
flat-13,bc18ae9,mdf_top+8x mdf_slice,flat timing,23.9,0,3.5,,,,,"make signoff at the release commit of 1.1; 0 of 49536 port checks over 20 ps; taps 6.3 SS, 5.6 FF; slices within 6.9 ps of the top's registers; scan enable hold +39.4 SS, +8.6 FF; runs/release_4.rst"
slice-release-5,bc18ae9,mdf_slice,signoff,33.8,0,8.9,1,0,4471.0,25431,"make release at the release commit of 1.1, after make handoff; SIGNOFF PASS under the release bars, 29 checks, record check 17 of 17; mutants 96.7% and 80% without the extra bench; sign-off 787 s; runs/release_4.rst"
top-release-5,bc18ae9,mdf_top,signoff,8.8,0,3.5,0,0,2016.2,13925,"make release at the release commit of 1.1; SIGNOFF PASS under the release bars, 30 checks, record check 17 of 17; sign-off 2629 s; runs/release_4.rst"
top-signoff-9,0302922,mdf_top,signoff,,,-13.1,,,,,"make signoff from a fresh clone with the trunk on wide M7 (0.16 um) with BUFx16f SLVT repeaters 215 um apart; slice SIGNOFF PASS as slice-signoff-10; top sign-off missed hold at FF (-13.1 ps, scan_in[9] to u_status.st_data[20] SI, 246 ends) and TT (-5.6 ps), because sign-off's extraction reads wide wires at minimum-width resistance; run stopped in the top sign-off; runs/clock_1.rst"
slice-signoff-10,0bc2575,mdf_slice,signoff,32.7,0,8.9,2,0,4440.1,24843,"make signoff from a fresh clone for release 1.2, beside make test; SLVT tree, clock gates as ICGx2 SLVT; hold buffers 2038; power 58.4 mW; slice tree 150.8 ps at SS behind the pin; SIGNOFF PASS, 28 checks; sign-off 909 s; global route 2 tracks over on 2 gcell edges; runs/release_5.rst"
top-signoff-10,0bc2575,mdf_top,signoff,11.3,0,3.5,0,0,1858.0,13201,"make signoff from a fresh clone for release 1.2; trunk of SLVT BUFx12f every 110 um on minimum-width M6/M7 spaced 0.096 um; north cluster aligned in the ECO stage; hold buffers 770; block power 475.3 mW; SIGNOFF PASS, 29 checks; sign-off 2630 s; runs/release_5.rst"
flat-14,0bc2575,mdf_top+8x mdf_slice,flat timing,28.2,0,3.5,,,,,"make signoff of release 1.2; 0 of 49536 port checks over 20 ps; taps 2.5 SS, 2.5 FF; slices within 5.5 ps of the top's registers; top registers 466.0 ps SS, 375.0 TT, 326.7 FF (make clock-report, runs/clock_tree_1.2.rst); scan enable hold +49.9 SS, +11.4 FF; runs/release_5.rst"
slice-release-6,6f8846d,mdf_slice,signoff,32.7,0,8.9,2,0,4440.1,24843,"make release of release 1.2 after make handoff, on the clone of slice-signoff-10; SIGNOFF PASS under the release bars, 29 checks, record check 17 of 17; mutants 96.7% and 80% without the extra bench; sign-off 978 s; runs/release_5.rst"
top-release-6,6f8846d,mdf_top,signoff,11.3,0,3.5,0,0,1858.0,13201,"make release of release 1.2; SIGNOFF PASS under the release bars, 30 checks, record check 17 of 17; sign-off 2549 s; runs/release_5.rst"
top-signoff-11,0302922,mdf_top,signoff,0.1,,-13.1,,,,,"sign-off --only parasitics,slack on trial E's kept top (wide M6/M7 trunk), own output folder; hold fails as in top-signoff-9 (-13.1 ps FF, 246 ends; -5.6 ps TT); trunk nets 433 to 2858 ohm against 171 to 728 ohm in the layout tool's SPEF (scripts/compare_net_parasitics.py of 22c0cf4); runs/clock_2.rst"
clock-trials-1,0bc2575,mdf_top+8x mdf_slice,clock tree (flat SS),,,,,,,,"scripts/clock_tree.tcl at SS on sign-off parasitics: top registers E 487.6 ps, G 471.3 ps (J 466.0 ps, flat-14); on the layout tool's own SPEF of J 445.3 ps, taps 278.1 to 279.3 ps, so the layout tool's 20 ps lead is its extraction; runs/clock_2.rst"
slice-layout-rebuild-1,bc18ae9,mdf_slice,layout,,,,,,,25431,"make slice top on a fresh clone of release 1.1 to count SLVT by stage; SLVT 2892 (11.4%) as release 1.1; 1473 after the clock tree stage, +1419 in the route stage's repair (scripts/count_vt_by_stage.py of 22c0cf4); runs/slvt_1.rst"
top-layout-rebuild-1,bc18ae9,mdf_top,layout,,,,,,,13925,"make slice top on a fresh clone of release 1.1; SLVT 1659 as release 1.1; runs/slvt_1.rst"
slvt-1,0bc2575,mdf_top+8x mdf_slice,flat timing (SS),,,,,,,211945,"SLVT 35391 of 211945 (16.7%); 27503 SLVT cells outside the clock trees have more than 100 ps setup slack at SS, 438.0 uW leakage at TT as SLVT against 43.2 uW as LVT (scripts/slvt_slack.tcl, scripts/slvt_leakage.py of 22c0cf4); runs/slvt_1.rst"
ci-1,75b7b36,mdf_slice+mdf_top,landing checks,,,,,,,,".ci/run on a clean clone, 1922 s on 5 of 15 cores beside other work, steps one after another; random-start build 687 s; every step passed; runs/ci_1.rst"
ci-2,66b204a,mdf_slice+mdf_top,landing checks,,,,,,,,".ci/run on a clean clone of a branch from 75b7b36 with the changes of 66b204a (branch commit 05d1e53), 980 s on 5 of 15 cores beside other work, four steps at a time, models compiled at -O0; 4435 s of processor time; every step passed; runs/ci_1.rst"
spares-1,e0b0175,mdf_slice+mdf_top,spare check,,,,,,,,"make check-spares and make spares-bad-inputs (scripts of 0b9a30b) on the first release 1.3 layouts; slice 36 clusters 1.49% reach 18.4 um, top 16 clusters 1.54% reach 35.5 um; eight bad inputs of each level rejected; runs/spares_1.rst"
slice-signoff-11,e46b2f8,mdf_slice,signoff,38.5,0,8.6,1,0,4520.6,25576,"first make signoff of release 1.3 from a fresh clone, with 36 spare clusters (576 cells); SIGNOFF PASS, 28 checks; layout identical to slice-signoff-12; runs/release_6.rst"
top-signoff-12,e46b2f8,mdf_top,signoff,7.0,0,-0.9,,,,,"first make signoff of release 1.3; hold at FF -0.9 ps on scan_in[9] and in_data into the north cluster, 4 ends, because sign-off's port reference register moved to a row register; run stopped; runs/release_6.rst"
top-slack-1,5dd9957,mdf_top,signoff (parasitics and slack only),7.0,0,3.2,,,,,"signoff run --only parasitics,slack in its own folder on the top with the ECO holding inputs 8 ps (top registers) and 1.5 ps (slices) early; earlier trials 5 ps every input +2.3 ps, 8 ps alone +3.0 ps; hold buffers 807; runs/release_6.rst"
slice-layout-tied-1,5dd9957,mdf_slice,layout (clock tree),,,,,,,,"layout trial in a scratch work tree with the spare flops' clock pins tied to the cluster's TIELO; the tree builder made 295 buffers and 56 ahead of the clock gates (release 1.2: 297 and 52; release 1.3: 354 and 88); not signed off; runs/release_6.rst"
slice-signoff-12,5dd9957,mdf_slice,signoff,38.5,0,8.6,1,0,4520.6,25576,"make signoff from a fresh clone for release 1.3, beside make test; 576 spare cells, 25000 other cells; hold buffers 2059; power 58.856 mW (spares 0.101 mW); slice tree 155.1 ps at SS; SIGNOFF PASS, 28 checks; sign-off 919 s; runs/release_6.rst"
top-signoff-13,5dd9957,mdf_top,signoff,7.0,0,3.2,6,0,1941.9,13796,"make signoff from a fresh clone for release 1.3; 256 spare cells, 13540 other cells; ECO holds inputs early against sign-off's reference register; hold buffers 807; block power 479.13 mW; SIGNOFF PASS, 29 checks; sign-off 2049 s; runs/release_6.rst"
flat-15,5dd9957,mdf_top+8x mdf_slice,flat timing,24.1,0,3.8,,,,,"make signoff of release 1.3; 0 of 49536 port checks over 20 ps; taps 7.2 SS, 6.5 FF; slices within 13.7 ps of the top's registers; top registers 487.6 ps SS, 393.3 TT, 343.2 FF (make clock-report, runs/clock_tree_1.3.rst); scan enable hold +33.4 SS, +0.03 FF; runs/release_6.rst"
make-test-1,e46b2f8,mdf_slice+mdf_top,make test,,,,,,,,"make test on a clean clone beside the first make signoff of release 1.3, 4460 s; every step PASS; runs/release_6.rst"
make-test-2,5dd9957,mdf_slice+mdf_top,make test,,,,,,,,"make test on a clean clone beside make signoff, 1041 s with the simulator models built without optimization; bench, wrap bench, random start, survivor proofs and runs all PASS; runs/release_6.rst"
handoff-6,08f112e,mdf_slice+mdf_top,handoff,,,,,,,,"make handoff of release 1.3 on the clone of slice-signoff-12, 196 s; PASS, manifest of 61 files with the two spare tables; SDC registers -0.83/-1.21 ps (slice) and -1.13/-1.22 ps (top) from sign-off's at TT/FF, bound 2 ps; bad inputs and planted optimism rejected after make release; runs/handoff_6.rst"
slice-release-7,08f112e,mdf_slice,signoff,38.5,0,8.6,1,0,4520.6,25576,"make release of release 1.3 after make handoff, on the clone of slice-signoff-12; SIGNOFF PASS under the release bars, 29 checks, record check 17 of 17; sign-off 681 s; runs/release_6.rst"
top-release-7,08f112e,mdf_top,signoff,7.0,0,3.2,6,0,1941.9,13796,"make release of release 1.3; SIGNOFF PASS under the release bars, 30 checks, record check 17 of 17; sign-off 1731 s; whole release 2710 s; runs/release_6.rst"
ci-3,4540d78,mdf_slice+mdf_top,landing checks,,,,,,,,".ci/run on a clean clone with an empty HOME, 529 s beside make release, every step passed; runs/release_6.rst"
ci-4,5715cff,mdf_slice+mdf_top,landing checks,,,,,,,,".ci/run on a clean clone with an empty HOME, 427 s with the machine to itself, every step passed (function-top 425 s the longest); runs/release_6.rst"
spares-2,d88a2bc,mdf_slice+mdf_top,spare check,,,,,,,,"make check-spares, spares-bad-inputs and spare-tables on the release 1.3 layouts of 5dd9957 under the tree setting; slice 1.49% reach 18.4 um, top 1.54% reach 35.5 um; 24 copies of each level judged as expected; spare flop clock arrival at SS 178.7 to 186.8 ps (slice) and 473.7 to 494.3 ps (top); runs/spares_2.rst"
spares-clock-tree,39c755d,mdf_slice+mdf_top,layout trial,,,,,,,,"spare flops on the tree before it is built; make slice top THREADS=4; slice 289 clock buffers, +28.4/+9.1 ps, clock power 1.862 mW; top +5.9/+4.7 ps with the ECO of then; runs/spares_3.rst"
spares-clock-tied,39c755d,mdf_slice+mdf_top,layout trial,,,,,,,,"spare flop clocks on the cluster tie; slice 292 clock buffers, +47.5/+8.8 ps, 1.846 mW; top +14.7/+5.2 ps; runs/spares_3.rst"
spares-clock-leaf,39c755d,mdf_slice+mdf_top,layout trial,,,,,,,,"spare flop clocks joined to the nearest ungated leaf after the tree; slice 296 clock buffers, +47.1/+9.0 ps, 1.943 mW; top +8.9/+8.3 ps, spare flops 435.0 to 462.3 ps at SS; runs/spares_3.rst"
slice-signoff-13,c1ad8ae,mdf_slice,signoff,28.4,0,9.1,1,0,4504.4,25628,"make signoff on a fresh clone; every step passed in 2,900 s; top had 1,015 hold buffers; runs/release_7.rst"
slice-signoff-14,6a71d05,mdf_slice,signoff,28.4,0,9.1,1,0,4504.4,25628,"make signoff of release 1.4 on a fresh clone; SIGNOFF PASS, 28 checks; 2,252 hold buffers; whole make signoff 2,911 s; runs/release_7.rst"
top-signoff-14,6a71d05,mdf_top,signoff,11.9,0,5.1,1,0,2009.0,13322,"make signoff of release 1.4; SIGNOFF PASS, 29 checks; 766 hold buffers; top registers 459.4/320.2 ps late at SS/FF; runs/release_7.rst, runs/trunk_2.rst"
handoff-7,b9a89fe,mdf_slice+mdf_top,handoff,,,,,,,,"make handoff of release 1.4 on the clone of slice-signoff-14, 207 s; PASS, manifest of 69 files with a standalone SDC of each mode at each corner; runs/release_7.rst"
slice-release-8,b9a89fe,mdf_slice,signoff,28.4,0,9.1,1,0,4504.4,25628,"make release of release 1.4 after make handoff, with four project-key rows in signoff/pending; SIGNOFF PASS under the release bars, 29 checks, record check 17 of 17; runs/release_7.rst"
top-release-8,b9a89fe,mdf_top,signoff,11.9,0,5.1,1,0,2009.0,13322,"make release of release 1.4; SIGNOFF PASS under the release bars, 30 checks, record check 17 of 17; whole release 3,168 s; runs/release_7.rst"
ci-5,723dd50,mdf_slice+mdf_top,landing checks,,,,,,,,".ci/run on a clean clone with an empty HOME, 434 s beside the hand-off bad-input runs, every step passed; runs/release_7.rst"
