run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,util_pct,slvt_pct,note
tile-place-0,pau_tile,place,-48.1,-1375.7,8.2,,,26998,4205.6,54.5,10.4,early RTL with lane S1 straight from the home store's read data
tile-vt-base,pau_tile,place,62.0,0.0,8.2,,,22021,3909.7,54.3,13.1,flat synthesis with LVT RVT SLVT
tile-vt-lvt-rvt,pau_tile,place,-42.3,-798.3,15.2,,,22365,3937.7,54.6,0.0,flat synthesis with LVT RVT
tile-vt-hier,pau_tile,place,85.9,0.0,9.8,,,22402,3967.8,54.2,23.1,hierarchical synthesis with LVT RVT SLVT
tile-place-1,pau_tile,place,72.0,0.0,8.4,,,22121,3924.2,54.2,13.2,complete tile RTL with two pins placed on one spot
tile-place-2,pau_tile,place,63.4,0.0,8.6,0,,21983,3887.3,53.8,13.3,scan outputs hold a net through pin placement
top-synth-0,pau_top,synth,,,,,,45601,6219.4,,10.0,top with the tiles as black boxes: 42914 logic cells and 11419 flops in 37 s
top-place-0,pau_top,place,-252.5,-67063.8,11.9,,,43688,7351.9,55.2,,first top placement with the ABC speed script and a placement density of 0.55
top-place-1,pau_top,place,-75.4,-3084.1,11.8,,,50375,7748.0,55.6,,ABC area script which maps for delay: the accumulator adders and the drain-clear gather met
top-place-2,pau_top,place,-88.7,-13240.1,11.8,,,49031,7581.5,55.4,,later RTL at a placement density of 0.55: the force queues spread out
top-place-3,pau_top,place,15.9,0.0,11.9,,,48337,7520.9,55.4,,same netlist as top-place-2 at a placement density of 0.70
top-place-4,pau_top,place,2.1,0.0,11.9,,,47981,7481.1,55.3,7.0,later RTL at 0.70 with test_mode and its logic left unrepaired (slew up to 1207 ps)
top-synth-1,pau_top,synth,,,,,,45233,6326.8,,10.1,complete top RTL: 42456 logic cells and 11824 flops in 28 s
top-place-5,pau_top,place,-126.7,-385.9,11.9,,,46996,7530.4,55.4,7.1,complete RTL with test_mode repaired: scan_out[3:0] miss their functional budget by up to 127 ps and pair0_ready by 7 ps
tile-route-0,pau_tile,route,-6.2,-17.7,8.0,0,0,27208,4510.3,60.6,11.1,SRAM clock pins straight on the nearest register leaf; slack at global route
tile-final-0,pau_tile,final,16.5,0.0,7.4,0,0,26765,4466.1,60.1,11.0,SRAM clock buffers at the macro edge; IR drop 1.20 % at the channel's row ends
tile-final-1,pau_tile,final,22.5,0.0,6.8,0,0,26797,4469.4,60.2,11.0,SRAM clock buffers a third of the way to their tree net; first sign-off PASS
topfix-1,pau_top,place,-252.5,-67063.8,11.9,,,43688,7351.9,55.2,,pipelined force intake head and bank pick; drain skid; ABC speed script at density 0.55
topfix2-base,pau_top,place,-25.1,-442.9,11.9,,,47478,,,,RTL of topfix at density 0.70 and the area script: 52 force queue sums left
topfix2-4,pau_top,place,-6.0,-6.0,11.9,,,46907,,,,queue entry preselected as the intake head loads: one pos_valid input path left
lanes-3,pau_tile,synth,,,,,,17852,3722.3,,,LANES = 3: trial synthesis for the lane count
lanes-4,pau_tile,synth,,,,,,22515,4437.3,,,LANES = 4: trial synthesis for the lane count (chosen)
lanes-5,pau_tile,synth,,,,,,26889,5129.9,,,LANES = 5: trial synthesis for the lane count
top-synth-2,pau_top,synth,,,,,,45423,,,10.8,RTL of commit 8709c0a: 42641 logic cells and 11824 flops
top-place-6,pau_top,place,-1.0,-1.0,11.9,,,46914,7515.6,55.4,7.8,RTL of commit 8709c0a with the flow's defaults: one pos_valid input path at -1 ps
top-place-7,pau_top,place,-0.3,-0.3,11.9,,,46876,7522.5,55.4,5.5,later lane RTL: the netlist that top-cts-0 starts from
top-cts-0,pau_top,cts,-23.8,-240.6,-169.6,,,56979,8729.2,56.7,4.8,block clock pins hung on the tree by arrival and no insertion delay in the tree builder: hold repair stopped at 514 buffers
top-route-0,pau_top,route,,,,5334,,,,,,global route stopped in its overflow passes: the strip between the tiles and the import banks overflows on M4 and M6
tile-final-2,pau_tile,final,25.1,0.0,7.3,0,0,25870,4375.8,60.0,11.7,lane stage registers copied per axis (RTL of commit after the four-state check); second sign-off PASS
top-place-8,pau_top,place,-73.5,-1684.3,12.0,,,46835,7514.1,54.9,5.5,rebuilt tile (79.92 um high): force-port target select with an undersized INVx1 on a long wire
top-place-9,pau_top,place,-6.8,-6.8,12.0,,,46835,7514.1,54.9,5.5,setup repair on the placer's estimate after repair_design: 8 cells swapped to a faster flavour
top-place-10,pau_top,place,2.6,0.0,11.8,,,46674,7527.4,48.8,5.5,bank strip 66.6 um (die 258.12 um high): global route overflow after three passes 350 (M6 only) against 4033 at top-place-9
top-cts-1,pau_top,cts,-23.3,-79.4,-22.2,,,57129,8773.7,,4.6,tree builder with its insertion delay on top-place-10: 1330 hold buffers; 10 position inputs miss FF hold by up to 22 ps
top-route-1,pau_top,final,-72.2,-687.6,-0.8,0,1,58012,8865.5,50.1,4.6,routed with the bank strip of top-place-10 and the tree of top-cts-1; ECO on extracted parasitics (73 delay cells and repair_design) then a full reroute; first whole sign-off of the top
tile-final-2b,pau_tile,final,25.1,0.0,7.3,0,0,25870,4375.8,60.0,11.7,"tile-final-2's layout signed off again against the revised port budgets (600/540/520 ps in, 500 ps out): SIGNOFF PASS"
top-place-11,pau_top,place,43.1,0.0,11.8,,,46613,7525.2,48.8,5.5,halo macros 1.08 um apart and the chains' top share after the last tile (flow of commit fbe4b74)
top-cts-2,pau_top,cts,-24.4,-772.6,-42.1,,,57385,,,,tile clock hangs corrected once from their error: tile pins 330 to 350 ps against a target of 343 ps at SS
top-route-2,pau_top,route,-32.2,-351.9,-65.7,0,0,,,,,no router violation with the halo macros apart; timing on global-route parasitics; its ECO was still running when this landing was made
top-eco-2,pau_top,eco,-156.4,-1593.3,-1.8,,0,58544,8925.5,50.2,4.9,ECO of commit fbe4b74 on top-route-2 (120 delay cells at 30 ps each and setup room of three times the miss): the position inputs took two cells (about 230 ps at SS) for misses near 35 ps
top-cts-3,pau_top,cts,-1.8,-3.0,-47.3,,,57315,8803.5,,4.9,clock wires over 60 um buffered after the tree: the position inputs' capture leaf came 320 ps after the mean (hold -85.9 ps SS) so the change was withdrawn; the reset into its synchronizer now repaired (+60.9 ps SS and +14.5 ps FF)
top-eco-3,pau_top,eco,-60.4,-1288.0,-2.5,,0,,,,,ECO of commit 9362390 on the routed database of top-route-2: 124 delay cells sized at 35 ps FF and 120 ps SS each within the setup room; setup -60.4 ps SS against -156.4 ps from the earlier ECO on the same database; 23 min on 8 threads
top-cts-4,pau_top,cts,-12.3,-58.8,-48.4,,,57187,8755.5,,4.6,tree builder with sink clusters of at most 30 um on the placement of top-cts-3: worst register clock slew 146.0 ps at SS against 142.3 ps with the flow's tree (52 and 55 pins over 85 ps); no gain and not kept
signoff-1-tile,pau_tile,final,16.8,0.0,5.0,0,0,25957,4384.4,,11.6,make signoff from a clean checkout of commit 9362390: tile rebuilt by the shared back-end scripts; SIGNOFF PASS (28 checks); IR 0.64%; 13.27 mW
signoff-1-top,pau_top,final,-187.8,,0.9,0,0,59109,8981.6,38.1,4.6,make signoff from a clean checkout of commit 9362390: equivalence; RTL; routing; DRC and LVS now pass; open on setup; port skew and clock slew; IR 3.21%; one slew pin; 44 ECO delay cells
top-ir-1,pau_top,place,,,,0,,,,,,the top's IR drop traced from signoff-1's own current files (VDD in the rows between bank 1's macros; VSS in the tiles' M5); M5 and M8 at 5.4 um; own estimate on the placed design 1.64% VDD and 1.67% VSS (calibrated; 2.52% and 2.06% raw); routing capacity -1.4%
top-clock-1,pau_top,cts,-0.9,-1.6,-10.3,,,56825,8841.8,,4.8,first placed trunk and taps with port registers at their pins; port spread 27.2 ps SS (0 outside 45.5); 56 clock pins over 60 ps at TT (worst 99 ps); tile pins -6 to +17 ps
top-clock-2,pau_top,cts,-4.4,,-5.3,,,,,,,leaf buffers every 50 um and long leaves split; port spread 34.7 ps SS; 36 clock pins over 60 ps at TT; tile pins +1 to +5 ps
top-clock-3,pau_top,cts,0.3,0.0,-25.8,,,56959,8842.5,,4.8,with the new grid and leaf buffers moved to their registers; port spread 34.9 ps SS / 26.4 TT / 22.3 FF (0 outside 45.5); 0 clock pins over 60 ps (worst 43.9 ps at TT); tile pins +1 to +6 ps
signoff-2-tile,pau_tile,final,16.8,0.0,5.0,0,0,25957,4384.4,,11.6,make signoff from a clean checkout of commit cef0613: same layout as signoff-1; its sign-off failed ir on two drop points beyond the tile straps' ends; run again at bb93012: SIGNOFF PASS (29 checks); IR 0.34% VDD and 0.49% VSS
signoff-2-top,pau_top,route,1.8,0.0,1.1,0,,56959,8842.5,,4.8,make signoff from a clean checkout of commit cef0613: the clock tree as top-clock-3; global route without overflow and repaired to +1.8 ps SS and +1.1 ps FF hold; detailed routing at about 150 violations after 13 passes when the session's landing time came; ECO and sign-off not run
top-route-2,pau_top,route,2.4,0.0,7.6,0,0,,,,,the tree of top-clock-3 with the trunk rule at the layer width and twice the spacing: detailed routing reached 0 violations after 5 passes (signoff-2: 120 rect-only markers after 38); timing at global route after repair (estimate)
release-1.0-tile,pau_tile,final,16.8,0.0,5.0,0,0,25957,4384.4,60.1,11.6,"make signoff from a clean checkout of e2b0aa5: SIGNOFF PASS (28 checks, 6 not applicable), IR 0.34% VDD and 0.49% VSS, figures recorded in signoff.csv"
release-1.0-top,pau_top,final,-16.8,-33.3,-10.6,0,0,57716,8921.6,50.2,4.9,"make signoff from a clean checkout of e2b0aa5 (ec61a06 for the sign-off): routed clean and ECO routed clean; flow figures after the ECO in this row; sign-off stopped at the landing time with setup met, hold -15.4 ps SS and -10.6 ps FF, 8 slew pins; flat setup -47.7 ps into tile 3"
top-clock-4a,pau_top,cts,-3.9,-8.2,-3.7,,,56562,8794.6,,4.8,"release-1.0's placed design with every clock gate as ICGx3 at the centre of its registers and the broadcast's per-tile stage by its tile's pins: port registers spread 40.7 ps at SS after trims of 25 ps steps"
top-clock-4b,pau_top,cts,-0.7,-0.9,-0.7,,,56613,8799.9,,4.8,"as top-clock-4a with each tap buffer sized to bring its group to the target: port registers spread 31.0 / 26.2 / 22.8 ps at SS / TT / FF, clock slew 47.5 ps at TT; committed as 89590ec"
top-clock-4c,pau_top,cts,3.8,0.0,-1.3,,,58163,8978.9,,4.7,"as top-clock-4b with a tap for each clock gate: port registers spread 27.7 / 29.0 / 30.7 ps at SS / TT / FF with 2,496 clock buffers (about 1,800 in 4b); not taken"
signoff-3-tile,pau_tile,final,16.8,0.0,5.0,0,0,25957,4384.4,60.1,11.6,"make signoff from a clean checkout of 89590ec: SIGNOFF PASS (28 checks, 6 not applicable), the layout of release-1.0"
signoff-3-top,pau_top,final,-18.6,-96.2,3.1,0,0,58001,8942.4,50.2,4.8,"make signoff from a clean checkout of 89590ec: SIGNOFF FAIL, 27 passed; hold, slew and flat timing into the tiles closed; setup -21.3 ps at SS on 18 endpoints (ECO delay cells, unit error in the ECO's setup guard) and clock slew 63.6 ps at TT on 9 pins"
signoff-3-eco-vt,pau_top,final,10.2,0.0,3.1,0,0,58001,8942.4,,,"signoff-3's routed top through the setup ECO by threshold voltage in a build folder of its own: 64 cells faster, the flow's setup at SS from -18.6 to +10.2 ps, hold unchanged; not through sign-off"
signoff-3-eco-vt-25,pau_top,final,27.0,0.0,3.1,0,0,58001,8942.4,,,"as signoff-3-eco-vt with the setup ECO on endpoints within 25 ps: 171 cells faster; sign-off's slack check alone +19.4 ps setup at SS, +3.1 ps hold at FF"
top-clock-5a,pau_top,cts,-52.9,-3228.3,9.1,,,56649,8803.5,,4.8,"signoff-3's placed top with end-standing leaf buffers moved to their registers' centre: the stage's repair gave the trunk SLVT buffers (port inputs count from a register's clock pin), every register 46 ps earlier, 68 port registers outside 45.5 ps at SS, 490 hold buffers; not taken"
top-clock-5b,pau_top,cts,-5.8,-50.2,-0.7,,,56621,8800.7,,4.8,"as top-clock-5a with every clock buffer do-not-touch from the clock tree stage on: port registers 31.8 / 25.0 / 21.6 ps at SS / TT / FF, worst clock-pin slew 36.3 ps at TT (signoff-3 47.5); committed as 0359e06"
signoff-4-tile,pau_tile,final,16.8,0.0,5.0,0,0,25957,4384.4,60.1,11.6,"make signoff from a clean checkout of 0359e06: SIGNOFF PASS (28 checks, 6 not applicable), the layout of signoff-3; signoff --release on the same build: SIGNOFF PASS (29 checks)"
signoff-4-top,pau_top,final,26.4,0.0,-12.2,0,0,58683,9012.0,50.3,4.8,"make signoff from a clean checkout of 0359e06: SIGNOFF FAIL, 26 passed; setup met at every corner (+10.1 ps at SS) and clock slew 43.8 ps at TT; hold -12.2 ps at FF on one scan input after the ECO's reroute; grid and ir failed on the clock buffers' unconnected supply pins (do-not-touch skipped by global_connect)"
signoff-4-eco-hold,pau_top,final,24.6,0.0,5.8,0,0,,,,,"signoff-4's routed top through the hold ECO in a build folder of its own: 9 delay cells on 8 endpoints, their nets and 807 neighbouring nets routed again to 0 violations (36 minutes); sign-off's slack check alone setup +11.3 ps at SS, hold +5.8 ps at FF"
release-1.1-tile,pau_tile,final,16.8,0.0,5.0,0,0,25957,4384.4,60.1,11.6,"make signoff from a clean checkout of 54bd7cb: SIGNOFF PASS (28 checks, 6 not applicable), the layout of signoff-4; signoff --release on the same build: SIGNOFF PASS (29 checks)"
release-1.1-top,pau_top,final,25.7,0.0,2.8,0,0,58691,9012.6,50.3,4.8,"make signoff from a clean checkout of 54bd7cb: SIGNOFF PASS (29 checks); sign-off setup +10.7 ps at SS, hold +2.8 ps at FF after the hold ECO, 0 unconnected supply pins, IR 1.61% VDD and 1.69% VSS; flat timing met in both modes; signoff --release on the same build: SIGNOFF PASS (30 checks)"
top-route-repeat,pau_top,route,-41.1,-170.1,-7.1,0,0,,,,,"the routing stage of 606ecdc run again on release-1.1's cts.odb at 12 threads: the same violations after every pass (20,216 to 0) and a route.odb byte for byte equal to release-1.1's"
top-correlate-1,pau_top,route,-39.3,-414.2,-25.0,0,0,,,,,"release-1.1's routed top, estimates against extraction: with the fitted layer and wire values and the trunk's share the mean register clock arrival at SS comes within 2 ps of extraction (101 ps before); figures are the extracted ones of that database"
top-flow-1,pau_top,final,-12.6,-12.6,5.3,0,0,57491,8886.0,50.2,4.9,"the top from placement with the fitted estimates on release-1.1's tile: 113 hold buffers at global route, extracted hold TNS -132.5 ps after routing (release-1.1: -6,215 ps), the hold ECO 258 cells with its 513 changed nets alone routed again, no second full route, 36 minutes less; setup -12.6 ps at SS on u_step.phase[0] after the setup ECO (flow figure)"
release-1.2-first,pau_top,route,-32.0,-220.5,-15.1,0,0,56896,,,,"make signoff from a clean checkout of 6ef8eae: the tile repeated release-1.1 (SIGNOFF PASS, 28 checks; --release 29); the top stopped in the ECO's detailed routing on DRT-1231 (g_port[1].u_force.g_queue[0].sum[35]/SE); figures are the extracted ones of the routed top before the ECO, with 4 slew pins over at SS (415.5 ps worst); cells are the clock tree's"
release-1.2-first-eco,pau_top,final,25.9,0.0,8.8,0,0,57495,8887.2,50.2,4.9,"the ECO stage and after run again at 7c47cbd on release-1.2-first's build (not a clean run): 13 slew buffers, 12 delay cells taken out, 253 hold buffers, 551 nets routed again after one rerun for DRT-1231, 206 cells faster; sign-off at cf20df6: every check passed but record (figures missing from that checkout's runs/signoff.csv), setup +25.9 ps at SS, hold +8.8 ps at FF, no slew over; flat timing met both modes (setup +16.8, hold +5.0, both inside a tile)"
release-1.2-tile,pau_tile,final,16.8,0.0,5.0,0,0,25957,4384.4,60.1,11.6,"make signoff from a clean checkout of 3b9f833: SIGNOFF PASS (28 checks, 6 not applicable), the layout and figures of release-1.1; signoff --release on the same build: SIGNOFF PASS (29 checks)"
release-1.2-top,pau_top,final,25.9,0.0,8.8,0,0,57495,8887.2,50.2,4.9,"make signoff from a clean checkout of 3b9f833: SIGNOFF PASS (29 checks); sign-off figures in this row: setup +25.9 ps at SS, hold +8.8 ps at FF, no slew over, IR 1.61% VDD and 1.69% VSS, 96.55 mW; one ECO of 270 cells with 551 nets routed again (one rerun for DRT-1231), no full reroute, placement to GDS in 102 minutes (release-1.1: 139); flat timing met in both modes (setup +16.8, hold +5.0, both inside a tile); final DEF equal to release-1.2-first-eco; signoff --release on the same build: SIGNOFF PASS (30 checks)"
top-eco-access,pau_top,eco,-32.0,-136.4,9.2,,0,,,,,"ECO stage of 8436602 on release-1.2's routed top, 4 threads: net12598 and _01344_, whose kept wires had a vertex on a first-pass router box edge inside a pin, routed again with the 547 changed nets; detailed routing ran once, without DRT-1231 (1,013, 325, 311, 5 and 0 violations, 64 minutes; stage 73 minutes, 27.5 GB); hold +9.2 ps at FF and +12.4 ps at SS after it"
change-1,pau_top,final,25.1,0.0,9.8,,0,58367,8972.3,50.3,5.0,"release 1.3's pair counters as a change of function on release 1.2's own build (not a clean run), commits dce0d25 to 41b466b: 1,042 cells added by the change stage and 21 by the ECO, 191 removed, 0 start cells moved, 1,456 and 42 nets routed again, 63 minutes from the new netlist to GDS; flow figures in this row; sign-off (stopped after ir): frozen, equiv, rtl, gatesim, LVS and DRC passed, slew failed on 46 count register SE pins (0.43 ns) and hold at FF on a count register's SI (-14.3 ps), 35 of them on one clock leaf, which the flow missed as its SPEF lacked the new registers' pins"
change-2,pau_top,final,25.3,0.0,9.8,,0,58366,8972.4,50.3,5.0,"change-1's stage with the new registers named as the start's and spread (one per start register, at most four per clock leaf), flow of 67934d8, on release 1.2's own build (not a clean run): 1,042 cells added by the change stage and 20 by the ECO, 191 removed, 0 start cells moved, 1,508 and 41 nets routed again, each routing run once with 0 violations, 70 minutes from the new netlist to GDS; flow figures in this row; sign-off's electrical, slack and clocks passed, each run alone; no whole sign-off"
release-1.3-first,pau_top,route,,,,,0,,,,,"make signoff from a clean clone of 3f51c77, stopped after the start's top routing: the start built both levels in one make, so its top read estimated views of the placed tile (clock-to-output 134.1 ps against 346.5 ps at SS) and its placement, tree and routing (7 passes, 3,604 s) differed from release 1.2's; the tile was equal; fixed in 252f147 (two makes, make start-check against release 1.2's checksums)"
release-1.3-second,pau_tile,final,16.8,0.0,5.0,,0,,,,,"make signoff from a clean clone of 252f147: the start rebuilt as release 1.2 byte for byte (make start-check PASS); tile sign-off with frozen judged SIGNOFF PASS (29 checks), with --release SIGNOFF PASS (30 checks); the top build stopped as the patch ran before the top's copy of the tile LEF (fixed 4625413) and check-floorplan-top on an empty path (fixed cf17e76); the top then built by hand at 4625413 repeated change-2 byte for byte (final DEF and netlist); no whole top sign-off"
release-1.3,pau_top,final,25.8,0.0,9.8,,0,58366,8972.4,50.3,5.0,"make signoff from a clean clone of 0be6323 with the start built first (release-1.3-second's, start-check PASS in the run): the change and its ECO repeated change-2 byte for byte (1,062 cells added, 191 removed, 0 moved or resized; 1,508 and 41 nets routed again, each routing once); SIGNOFF PASS at pau_tile (29 checks) and pau_top (30 checks) with frozen, equiv and rtl judged, and with --release; flat timing met both modes at SS and FF (+16.8 / +5.0 ps inside a tile; the top's own paths +25.8 / +7.7 ps); 101 minutes from the new netlist to GDS; sign-off figures in this row"
reg-port-bench,pau_top,bench,,,,,,,,,,"the bench's register port sweeps (commits 9e3c740 and bd7e9f9) on release 1.3's RTL: registers and both reset_min runs fail (an abandoned read of ID answered into the next read of N_STREAM at clk_core 1.1 ns, 132 of 588 abandon trials wrong from 1.1 to 5.3 ns, an ARM write performed again after a core reset); on the repaired RTL all twelve runs pass, mutants 28 of 30 and 20 of 20"
release-1.4,pau_top,final,25.0,0.0,9.8,,0,58550,8983.9,50.3,5.0,"make signoff from a clean clone of 4cf6cc4 with the start built first (start-check PASS in the run): the pair counters and the register port's repair as one change on release 1.2's top (1,428 cells added by the change, 53 hold buffers by the ECO, 426 removed, 0 moved, 14 given a faster threshold voltage; 2,073 and 106 nets routed again, each routing once); SIGNOFF PASS at pau_tile (29 checks) and pau_top (30 checks) with frozen, equiv and rtl judged, and with --release (30 and 31 checks); flat timing met both modes at SS and FF (+16.8 / +5.0 ps inside a tile; the top's own paths +25.0 / +7.7 ps); 69 minutes from the new netlist to GDS; sign-off figures in this row"
