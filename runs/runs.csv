run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
back_01,2026-12-25,global route,-77.6,-35647.7,1.0,417,,30899,"four lanes; detailed route stopped: no access point for 1782 SRAM pins off the M4 tracks (back_01_sram_pins_off_track.rst)"
back_02,2026-12-25,global route,-80.2,-37415.0,1.4,55,,27823,"two lanes; detailed route stopped at the same 1782 SRAM pins"
back_03,2026-12-25,detailed route,-79.5,-35552.9,3.2,33,0,27709,"scratch floorplan with macros on M4 tracks; trunk rule 2x width and spacing written as taper (back_02_trunk_rule.rst)"
back_04,2026-12-25,detailed route,-78.8,-32748.4,5.3,32,3,27775,"scratch floorplan; trunk rule at 0.12/0.16 um width left 3 rectangle-only violations"
back_05,2026-12-25,final,-75.8,-33432.9,4.1,31,0,27821,"scratch floorplan; trunk rule 2x spacing only; clk insertion 266.5 ps skew 30.8 ps at SS"
back_06,2026-12-25,final,-76.1,-33514.2,10.0,41,0,27820,"scratch floorplan; scan-in pins padded to the 10 ps hold margin (back_03_hold_margin.rst)"
back_07,2026-12-25,global route,9.6,0.0,10.0,21,,29253,"current RTL on the main checkpoint; detailed route stopped at 1515 SRAM pins off the M4 tracks"
back_08,2026-12-25,final,13.5,0.0,2.6,36,4,29016,"scratch floorplan with macro y on the M4 pitch; inner bank columns 0.020 um apart leave 4 M4 spacing violations"
back_09,2026-12-25,final,-2.2,-2.2,4.3,22,0,29282,"scratch floorplan with the inner columns apart; clk insertion 275.1 ps skew 25.6 ps at SS"
back_10,2026-12-25,final,-0.5,-0.5,5.7,27,0,29158,"second hold repair on the updated global routes, 10 ps setup margin; clk insertion 275.7 ps skew 26.9 ps at SS; GDS written"
back_11,2026-12-25,final,14.9,0.0,6.2,33,0,30053,"main checkpoint with SRAM origins on the M4 pitch; first clean route; clk insertion 299.8 ps skew 41.9 ps at SS (back_04_first_clean_route.rst)"
back_12,2026-12-25,final,14.9,0.0,13.8,33,0,30119,"hold repaired again on the extracted routes; clk insertion 299.9 ps skew 41.9 ps at SS; GDS written"
main_01,2026-12-25,placement,-207.7,-56200,,,,,"four lanes, first whole synthesis: 93,921 cells synthesized, 102,145 placed (main_01_lanes.rst)"
main_02,2026-12-25,placement,-85.0,-31330.7,,,,27096,"two lanes: 74,881 cells synthesized; LANES set to 2 (main_01_lanes.rst)"
main_03,2026-12-25,final,12.9,0.0,15.5,27,0,29467,"RTL frozen at 4cdb41f; port buffers and shift hold repair in the flow; clk insertion 284.9 ps skew 35.7 ps at SS (signoff_01_first_whole_runs.rst)"
signoff-1,2026-12-25,sign-off,15.1,0.0,-64.3,,0,,"FAIL: port buffers, shift hold on scan_in, unlisted crossings; function checks could not read the design (signoff_01_first_whole_runs.rst)"
signoff-2,2026-12-25,sign-off,14.9,0.0,15.0,,0,,"FAIL: bench overflow run on a testbench being edited, coverage with it; every layout check passed"
signoff-3,2026-12-25,sign-off,14.9,0.0,15.0,,0,,"SIGNOFF PASS on the committed state; IR 0.995% VDD 1.102% VSS; 98,356 placed cells (runs/signoff_03_excerpt.txt)"
main_04,2026-12-26,final,12.9,0.0,15.5,27,0,29467,"frozen outline and pin order file in the floorplan stage; final DEF byte-identical to main_03"
ci-2,2026-12-26,CI,,,,,,,"clean clone of 1f28e15 with the side-by-side CI steps of 474b759: 6 passed in 1407 s (function 1071 s beside flow 252 s, layout 1154 s)"
closure_01,2026-12-26,reading,14.9,0.0,15.0,,,,"timing classes, hold buffers and power split read from signoff-3 (closure_01_margins.rst)"
signoff-4,2026-12-26,sign-off,14.9,0.0,15.0,,0,,"SIGNOFF PASS; make signoff --record from a clean checkout of 69178bb, own checks, hand-off and model check pass; runs/signoff.csv rewritten unchanged; mutants 28/30"
signoff-5,2026-12-26,sign-off,14.9,0.0,15.0,,0,,"release 1.0: SIGNOFF PASS with --release, nothing open; make signoff from a clean checkout of 8b1717d; own checks, pin and model checks pass (signoff_05_release.rst)"
ci-3,2026-12-26,CI,,,,,,,"clean clone of 2548416 (release 1.0 documents), empty HOME: 6 passed in 1451 s (function 1162 s beside flow 286 s, early 388 s, equivalence 38 s, layout 1165 s)"
closure_03-A,2026-12-26,final,7.3,0.0,15.8,,,,"one tap buffer per SRAM up to three tree levels, scan restitch: 2174 hold buffers, a trunk net at 16 loads and 92 ps slew, 1480 buffers at register data pins (closure_03_hold_scan.rst)"
closure_03-B,2026-12-26,final,10.9,0.0,11.0,,,,"A with 3 ps (B1) of added tree delay: 4048 hold buffers; with 6 ps (B2) 3579, setup 21.7, hold 14.2"
closure_03-C,2026-12-26,final,11.1,0.0,15.8,,,,"two-buffer taps (C1): 2585 hold buffers, clock skew 99.9 ps over the 60 ps limit; C2 1805 buffers, skew 120.4 ps"
closure_03-D,2026-12-26,final,15.0,0.0,15.7,,,,"C with the SRAMs at most 45 ps ahead of the latest register: 3262 hold buffers (266.2 um2), skew 50.8 ps"
quick1,2026-12-26,sign-off,14.2,0.0,15.4,,,,"signoff --only slack,clocks,electrical on trial D: all pass, setup short of release 1.0's 14.9 ps at pk_ready"
closure_03-E,2026-12-26,final,8.1,0.0,14.1,,,,"D without hold repair in the tree stage: 3235 hold buffers, no gain"
closure_03-F,2026-12-26,final,0.7,0.0,13.7,,,,"D with 20 ps (F1) or 15 ps (F2, setup 2.0) of setup margin in every repair: hold repair took the setup at pk_ready"
closure_03-G,2026-12-26,final,2.3,0.0,16.1,,,,"D with SLVT logic cells allowed in repair: setup lost to a hold buffer at pk_ready"
closure_03-H,2026-12-26,final,8.9,0.0,15.8,,,,"D with hold repair kept 10 ps off setup: setup lost"
closure_03-I,2026-12-26,final,20.2,0.0,15.7,29,0,29113,"D with setup sizing on the extracted routes at a 20 ps margin (a961c20)"
signoff-6,2026-12-26,sign-off,14.3,0.0,15.4,,0,,"SIGNOFF PASS with --record from a clean checkout of f1c930f (trial I), own checks pass; setup target of 14.9 ps missed at pk_ready, which the flow read at 20.7 ps; record replaced by signoff-7's"
quick2,2026-12-26,sign-off,18.8,0.0,15.4,,,,"signoff --only slack on trial J (d27fdfe, setup ECO on the routed block): pass"
signoff-7,2026-12-26,sign-off,18.8,0.0,15.4,,0,,"SIGNOFF PASS with --record from a clean checkout of d27fdfe; own checks, hand-off, pin and model checks and check_faults pass; 3262 hold buffers (266.1 um2), skew 50.8 ps, 94026 placed cells; runs/signoff.csv written (closure_03_hold_scan.rst)"
signoff-8,2026-12-26,sign-off,18.8,0.0,15.4,,0,,"release 1.1: SIGNOFF PASS with --release, nothing open; make signoff from a clean checkout of c7062eb; own checks, pin, scan order and model checks pass; final DEF byte for byte as in signoff-7 (signoff_08_release.rst)"
ci-4,2026-12-26,CI,,,,,,,"clean clone of 7e02b24 (release 1.1 documents), empty HOME: 6 passed in 1418 s (function 1042 s beside flow 360 s with the ECO stage, early 342 s, equivalence 35 s, layout 1057 s)"
meas-1,2026-12-26,power,,,,,,,"release 1.1 layout (signoff-8), power check over the streaming window only (signoff/arosa_ppe_stream.toml): clock 7.64 mW, registers 17.08 mW, total 136.8 mW (closure_04_clock_gating.rst)"
g1,2026-12-26,routed,-14.3,-72.5,15.9,,,28632,"trial A: clock gates inferred, power weight 1; 4602 hold buffers; power check: clock+registers 8.90 mW whole (53%), 16.74 mW streaming (68%) (closure_04_clock_gating.rst)"
g2,2026-12-26,routed,-24.0,-65.5,16.1,,,28528,"trial B: power weight 0.1; 4902 hold buffers"
g5,2026-12-26,routed,2.7,0.0,8.9,,,28591,"trial C: peak port pin registers keep their multiplexers, SRAM taps' latest register read without SRAM pins on the leaves; 4224 hold buffers"
g6,2026-12-26,sign-off,18.6,0.0,14.6,,,28506,"trial D: gate net weights in placement, SRAM input clusters clocked later; signoff --only slack,clocks,electrical pass; 3690 hold buffers; clk 311.2/48.7 ps"
g7,2026-12-26,sign-off,24.7,0.0,11.3,,,28466,"trial E: late clocks for every short-hold cluster; signoff --only slack; 3636 hold buffers"
g9,2026-12-26,sign-off,2.5,0.0,16.1,,,28424,"trial F: too-early tap steps landed with delay buffers; signoff --only slack; 3187 hold buffers"
g11,2026-12-26,routed,9.7,0.0,13.9,,,28571,"trial G: pk_ready select NAND; 3603 hold buffers; dropped"
g12,2026-12-26,sign-off,20.9,0.0,16.1,,,28424,"trial H: trial F with the ECO of bab1b4c; signoff --only slack pass; 3187 hold buffers"
signoff-9,2026-12-26,sign-off,20.9,0.0,16.1,,0,,"SIGNOFF PASS with --record from a clean checkout of a5faf1a; own checks pass but check_util (56.42% against 58% at freeze) and check_models (scan_en setup arcs 53-88 ps over); clock+registers 9.19 mW whole (55%), 17.41 mW streaming (70.5%); 3187 hold buffers; 84678 placed cells, 13482.9 um2 (closure_04_clock_gating.rst)"
signoff-10,2026-12-26,sign-off,20.9,0.0,16.1,,0,,"release 1.2: SIGNOFF PASS with --release (29 passed, nothing open), make signoff from a clean checkout of 1a455ed; own checks pass but the model check (scan_en setup arcs 52.7-88.4 ps over the block); final DEF byte for byte as in signoff-9 (signoff_10_release.rst)"
ci-5,2026-12-26,CI,,,,,,,"clean clone of 1a66e9d (release 1.2 documents), empty HOME: 6 passed in 1515 s (function beside flow 480 s with the port activity and the ECO stage, early 323 s, equivalence 42 s, layout 1034 s)"
handoff_01,2026-12-26,hand-off,20.9,0.0,16.1,,,,"models of release 1.2 on its routed block: scan_en setup to clk judged at a clk synchronizer with zero latency in the bounded second model (+88.44 ps at SS); per-port bounded models (924dc17) bring the model check to 5400 arcs within 0.66 ps; the plain timer's stop was the model check script reading freed path ends; 451 of 451 ports timed in the plain timer (handoff_01_models.rst)"
handoff_02,2026-12-26,hand-off,,,,,,,"row of eight instances from the models in the plain timer: 28 links, worst setup +262.1 ps at SS, worst hold +80.8 ps at FF; neighbours tolerate 80.8 ps clk and 108.0 ps cfg_clk skew; bad input (clock-to-out +400 ps) fails on the 7 forward stream links and the east end (handoff_02_row.rst)"
signoff-11,2026-12-26,sign-off,20.9,0.0,16.1,,0,,"release attempt on e23f5f7: SIGNOFF PASS with --release (29 passed, nothing open); own checks pass, model check 5400 arcs within 0.66 ps; check_models_fault stopped before its clock tree case (missing prerequisite, 11355ef); DEF and netlist equal to signoff-10, GDS equal but for header dates (signoff_12_release.rst)"
signoff-12,2026-12-26,sign-off,20.9,0.0,16.1,,0,,"release 1.3: SIGNOFF PASS with --release (29 passed, nothing open), make signoff from a clean checkout of 869d36a in 67 min; every own check passes, the model check included; models timed in the plain timer (451 of 451 ports); row of eight: worst link hold +80.8 ps at FF, skew tolerance 80.8 ps clk; DEF and netlist equal to signoff-10, GDS equal but for header dates (signoff_12_release.rst)"
ci-6,2026-12-26,CI,,,,,,,"clean clone of d632996 (release 1.3 documents), empty HOME: 6 passed in 1664 s (function 1167 s beside flow 504 s, early 330 s, equivalence 40 s, layout 1159 s)"
compact_t0,2026-12-27,placement,-133.5,-844.9,,19,,,"compact derivative (142.02 x 284.04 um die), the block's settings: band/west/east density 59.7/60.5/60.1%; global route of the placement 28.4% of M2-M7, tightest gcell 104%; worst paths across the middle in the east lane (compact_01_outline.rst)"
compact_t1,2026-12-27,placement,-138.0,-861.3,,,,,"as t0 with the lane gate's clock net at weight 1: the east lane stays split (compact_01_outline.rst)"
compact_t2,2026-12-27,placement,,,,,,,"each FFT half fenced in its channel: the placer stopped (GPL-0301, regions closed to all other cells) (compact_01_outline.rst)"
compact_t3,2026-12-27,placement,-5.0,-9.7,,36,,,"placement guides move each half's registers into its channel, lane gate at weight 1: density 60.2/59.9/60.3%; global route 28.4%, tightest 102%; chosen (compact_01_outline.rst)"
compact_t4,2026-12-27,placement,-170.9,-12462.7,,277,,,"as t3 with the moved registers held FIRM: global route 30.6%, M6 congested; rejected (compact_01_outline.rst)"
compact_t6,2026-12-27,placement,-67.0,-819.1,,32,,,"as t3 with the lane gate's weight kept: worst path the spectral mode register's fanout (compact_01_outline.rst)"
compact_r1,2026-12-27,detailed route,0.6,,15.1,77,0,,"first routed run of the derivative (94a84a7), sign-off --only timing: setup +0.6 ps at SS on a pk_ready hold pad, hold +43.4 SS; clk skew 59.2 ps; model check clock tree arcs +0.30 ps (compact_02_closure.rst)"
compact_r2,2026-12-27,detailed route,21.2,,15.1,,0,,"pad whose delay leaves its pin under the ECO margin taken back (26e8235), sign-off --only slack (compact_02_closure.rst)"
compact_r3,2026-12-27,detailed route,20.3,,15.0,71,0,,"clk root buffer moved to its port (8247ae0), sign-off --only slack: hold +44.4 SS; clk insertion 311.6 ps, skew 56.6 ps; model check 5400 arcs pass, tree arcs within 0.17 ps; all own checks and faults pass (compact_02_closure.rst)"
ci-7,2026-12-27,CI,,,,,,,"clean clone of 7f77797, empty HOME, both levels: 11 passed in 2142 s (function 1523 s; flow 702/678 s, early 534/537 s, equivalence 47/45 s, floorplan 1/1 s, layout 1399/1463 s for arosa_ppe/arosa_ppe_compact); 342 s over 30 min; a power run of the derivative (2 jobs) ran beside it from 16 to 36 min"
signoff-13,2026-12-27,sign-off,20.3,0.0,15.0,,0,,"make signoff --release from a clean clone of 69d7745, derivative first: arosa_ppe_compact SIGNOFF FAIL on record alone (no row for the new level; 28 passed), every own check, hand-off, model check, row timing and check_faults pass; arosa_ppe rebuilt to signoff-12's DEF and netlist byte for byte, its sign-off stopped by hand, its own checks then all pass in the clone (signoff_13_release.rst)"
signoff-14,2026-12-27,sign-off,20.3,0.0,15.0,,,,"arosa_ppe_compact --record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals: 17 figures written to runs/signoff.csv, committed as 1fbc2cc (signoff_13_release.rst)"
signoff-15,2026-12-27,sign-off,20.3,0.0,15.0,,0,,"release 1.4, arosa_ppe_compact: SIGNOFF PASS with --release (29 passed, nothing open, record 19 of 19), power 110.42 mW whole and 127.87 mW streaming, IR 0.98/1.05%, hold buffers 3486 (signoff_13_release.rst)"
signoff-16,2026-12-27,sign-off,20.9,0.0,16.1,,0,,"release 1.4, arosa_ppe: SIGNOFF PASS with --release (29 passed, nothing open, record 19 of 19) in the clean clone of signoff-13 at 1fbc2cc, on the block rebuilt there byte for byte to signoff-12 (signoff_13_release.rst)"
spares_t1,2026-12-27,detailed route,17.0,0.0,16.2,,0,,"both levels with spares (95 and 77 clusters) and decap, flow's own figures for arosa_ppe (arosa_ppe_compact: 22.9 / 16.7 ps); repair gave each of 1,571 tied spare pins a tie cell of its own; hold buffers 3,387 and 3,722 (spares_01_plan.rst)"
spares_t2,2026-12-27,detailed route,16.4,0.0,12.3,,0,,"tie nets and spare gates do-not-touch; arosa_ppe_compact 17.3 / 15.2 ps; placement slack -39.3 and -24.9 ps (release 1.4: -23.9, -5.0); hold buffers 3,387 and 3,722, 243 of the derivative's at the spectral unit gate's data inputs (100 in 1.4); signoff --only slack: setup +20.5/+21.3, hold FF +14.1/+14.8 (shift +11.6 on arosa_ppe)"
spares_t3,2026-12-27,detailed route,13.0,0.0,14.3,,0,,"arosa_ppe_compact only, in a clone: spare flops off the tree and hung on the nearest register leaf: hold buffers 3,600, but the nearest free-running leaf lay up to 80 um from a spare (median 17 um); not kept (spares_01_plan.rst)"
spares_t4,2026-12-27,detailed route,16.4,0.0,12.3,,0,,"ECO takes back hold buffers that keep 17 ps without them: 986 on arosa_ppe, 1,062 on arosa_ppe_compact, leaving 2,401 and 2,660; flow's worst figures unchanged (derivative 17.3 / 15.2 ps); signoff --only slack: setup +20.5/+20.8 ps, hold FF +13.0/+14.8 func, +10.4/+14.8 shift"
signoff-17,2026-12-27,sign-off,20.8,0.0,14.8,,0,13597.5,"make signoff --release from a clean clone of fb1ab5a, derivative first: arosa_ppe_compact SIGNOFF FAIL on record alone (wire length 658,051 um against 675,248 recorded, -2.5%; 28 passed), power 110.64/127.96 mW, own checks all pass but equiv (spare flops without partner, mended in 679bfa3); stopped by hand in arosa_ppe's flow (signoff_20_release.rst)"
signoff-18,2026-12-27,sign-off,20.8,0.0,14.8,,,13597.5,"arosa_ppe_compact --record --only placement,routing,power,slack,constrained,exceptions,goals in the working checkout, on the layout that signoff-17 rebuilt byte for byte: 12 figures written; goals errs only for want of the bench's figure"
signoff-19,2026-12-27,sign-off,20.5,0.0,10.4,,,13623.6,"arosa_ppe --record --only placement,routing,power,slack,constrained,exceptions,goals in the working checkout, layout equal to the clean clone's: 12 figures written, power 110.84 mW, wire length 671,751 um; committed with signoff-18 as 35a201f"
signoff-21,2026-12-27,sign-off,20.5,0.0,11.6,,0,,"rehearsal of a metal-only change on the release base of arosa_ppe (make rehearsal 13 s, GDS 83 s; make signoff_rehearsal --only frozen,equiv,rtl,routing,antenna,drc,lvs,timing -j 4): 14 passed, SIGNOFF PARTIAL; frozen base_layers/pins/pin_order/outline 0 changes, cells added/removed/resized 0, nets rerouted 13; 2,366 s beside signoff-20 (spares_02_rehearsal.rst)"
signoff-20,2026-12-27,sign-off,20.8,0.0,14.8,,0,13597.5,"release 1.5, make signoff --release from a clean clone of 35a201f: arosa_ppe_compact SIGNOFF PASS (29 passed, nothing open, record 19 of 19), power 110.64/127.96 mW, IR 0.98/1.05%, every own check, hand-off, model check (at most 7.80 ps), row timing and check_faults pass; arosa_ppe's sign-off in the same run ended in an error of the routing check (its router killed, -9, for memory) while ci-8 ran beside it, and was stopped (signoff_20_release.rst)"
ci-8,2026-12-27,CI,,,,,,,"clean clone of c7b3d67, empty HOME, both levels, beside signoff-20: stopped after 24 min to free memory for the release run; 8 of 11 steps had passed (flow 577/507 s, floorplan with spare reach and decap 15/11 s, equivalence 169/105 s, early 813/770 s for arosa_ppe/arosa_ppe_compact); function and both layout steps unfinished, so no CI time was measured"
signoff-22,2026-12-27,sign-off,20.5,0.0,10.4,,0,13623.6,"release 1.5, arosa_ppe: make signoff LEVEL=arosa_ppe SIGNOFF_FLAGS=--release in the clean clone of signoff-20 (35a201f), 3,566 s: SIGNOFF PASS (29 passed, nothing open, record 19 of 19), power 110.84/128.74 mW, IR 1.05/1.09%; own checks, hand-off, plain-timer models, row timing (worst hold +95.9 ps) and check_faults pass, but the model check fails on one arc: scan_in[7] shift setup at SS 10.79 ps from the block (limit 10), listed in signoff/pending (signoff_20_release.rst)"
ci-9,2026-12-27,CI,,,,,,,"clean clone of a49274d, empty HOME, both levels, nothing beside it: 11 passed in 1298 s (function 991 s; flow 377/341 s, early 331/333 s, equivalence 83/60 s, floorplan with spare reach and decap 8/6 s, layout 911/811 s for arosa_ppe/arosa_ppe_compact); within 30 min. The commits after a49274d change only flow/handoff_liberty.tcl, which no CI step runs, and empty signoff/pending of its one row, the own model check, which no CI step runs either"
signoff-23,2026-12-27,sign-off,20.5,0.0,10.4,,0,13623.6,"release 1.5, make signoff --release from a clean clone of 4f3f2f0 (scan inputs' model arcs at scan_en = 1), derivative first, 6,102 s, make status 0: arosa_ppe_compact and arosa_ppe SIGNOFF PASS (29 passed each, nothing open, record 19 of 19); every own check, hand-off, model check (5,400 of 5,400 arcs each, largest 0.66 / 1.40 ps), plain-timer models, row timing and check_faults pass; final DEF, netlist, database and GDS of both levels byte for byte those of signoff-20 (signoff_23_release.rst)"
ci-10,2026-12-27,CI,,,,,,,"clean clone of 48076d6 (release 1.5 and its documents), empty HOME, both levels; beside it only the rehearsal's scan checks of a few seconds each: 11 passed in 1276 s (function 971 s; flow 347/321 s, early 291/294 s, equivalence 73/57 s, floorplan with spare reach and decap 7/6 s, layout 921/897 s for arosa_ppe/arosa_ppe_compact); within 30 min"
signoff-24,2026-12-28,sign-off,15.9,0.0,10.9,,,13720,"release 1.6 record of arosa_ppe: signoff run --record --only size,placement,routing,power,slack,constrained,exceptions,goals on the working build of 96b56cc (new RTL and ECO pad floor), 2,069 s: 7 passed, goals failed only for want of a bench figure in a partial run; 13 figures written to runs/signoff.csv (power 110.76 mW, wire length 687,200 um, synth_cells 76,654) (ports_01_stream_crossing_clock.rst)"
signoff-25,2026-12-28,sign-off,16.8,0.0,16.2,,,13714,"release 1.6 record of arosa_ppe_compact: as signoff-24, 1,992 s: 7 passed, goals as there; 13 figures written (power 110.55 mW, wire length 684,867 um)"
signoff-26,2026-12-28,sign-off,16.8,0.0,16.2,,0,13714,"release 1.6: make signoff SIGNOFF_FLAGS=--release from a clean clone of cf7ed35, derivative first: arosa_ppe_compact SIGNOFF PASS (29 passed, nothing open, record 19 of 19), every own check, hand-off, model check (5,400 of 5,400, largest 1.13 ps), plain-timer models, row timing and check_faults pass; arosa_ppe's whole sign-off failed structure on one item (a net named scan_out[10] beside the port's) and the run was stopped by hand before its own checks (signoff_26_release.rst)"
signoff-27,2026-12-28,sign-off,15.9,0.0,10.9,,0,13720,"release 1.6, arosa_ppe: make signoff LEVEL=arosa_ppe SIGNOFF_FLAGS=--release in the clone of signoff-26 at 14c6d4b (finishing stage renames a net that bears a port's name), 4,354 s, make status 0: SIGNOFF PASS (29 passed, nothing open, record 19 of 19), power 110.76/128.49 mW, IR 0.95/1.08%; every own check, hand-off, model check (5,400 of 5,400, largest 1.10 ps), plain-timer models, row timing (worst hold +95.7 ps) and check_faults pass (signoff_26_release.rst)"
ci-11,2026-12-28,CI,,,,,,,"clean clone of 14c6d4b (release 1.6), empty HOME, both levels, nothing beside it: 11 passed in 2,283 s (function 1,495 s; flow 643/618 s, early 615/615 s, equivalence 156/122 s, floorplan 14/10 s, layout 1,626/1,601 s for arosa_ppe/arosa_ppe_compact); 483 s over the 30 minutes, with every step about twice as long as in ci-10 (not worked)"
signoff-28,2026-12-28,sign-off,,,,,,,"release 1.7 function check on the RTL of 1924cd1: signoff run --only lock,design,bench,mutants,coverage (working build): 5 passed; bench 15 of 15, coverage lines 98.2% and branches 97.3%, mutants 27 of 30 (survivors 4, 25, 29) and 20 of 20 (ports_02_two_resets.rst)"
signoff-29,2026-12-28,sign-off,15.6,0.0,15.6,,,,"arosa_ppe, first layout with the RTL of 1924cd1 (working build), --only slack,power: 2 passed; power 111.01 mW, over the 111.00 mW target; clock network 5.05 mW against 4.78 in release 1.6 (ports_02_two_resets.rst)"
signoff-30,2026-12-28,sign-off,18.7,0.0,14.7,,,,"arosa_ppe_compact, as signoff-29: 2 passed; power 110.95 mW (target 110.97), clock network 5.13 mW against 4.67"
signoff-31,2026-12-28,sign-off,19.7,0.0,16.2,,,,"arosa_ppe, layout with the DC clock gates on the don't-use list (working build of 7b44c4a's flow), --only slack,power: 2 passed; power 110.71 mW (ports_02_two_resets.rst)"
signoff-32,2026-12-28,sign-off,21.5,0.0,12.1,,,,"arosa_ppe_compact, as signoff-31: 2 passed; power 110.40 mW"
signoff-33,2026-12-28,sign-off,,,,,,,"arosa_ppe streaming window on the layout of signoff-31, --only power: 1 passed; 128.41 mW (target 129.17)"
signoff-34,2026-12-28,sign-off,,,,,,,"arosa_ppe_compact streaming window on the layout of signoff-32, --only power: 1 passed; 127.86 mW (target 128.51)"
signoff-35,2026-12-28,sign-off,,,,,,13704,"arosa_ppe record: --record --only size,placement,routing,constrained,exceptions on the layout of signoff-31, 5 passed, 9 figures written (wire length 666,479 um, -3.0% against release 1.6; excepted endpoints 456; synth_cells 77,836)"
signoff-36,2026-12-28,sign-off,,,,,,13702,"arosa_ppe_compact record: as signoff-35 on the layout of signoff-32 (wire length 672,664 um)"
signoff-37,2026-12-28,sign-off,19.7,0.0,12.1,,0,13704,"release 1.7: make signoff SIGNOFF_FLAGS=--release from a clean clone of b3ab777, derivative first, 9,701 s, make status 2: SIGNOFF PASS to both levels (29 passed, nothing open, record 19 of 19 each); arosa_ppe every own check, hand-off, model check (largest 1.22 ps), plain-timer models, row timing and check_faults pass; arosa_ppe_compact make check_clock fails (clk skew 61.5 ps at SS, limit 60: bank 1 of the first half left one tap level up at 323.2 ps), check_clock_cross not run, every other own check passes (signoff_40_release.rst)"
signoff-38,2026-12-28,sign-off,16.4,0.0,10.7,,,,"arosa_ppe_compact, layout with the SRAM tap rule counting late SRAMs (working build of b5d3855, tree stage onwards), --only slack,power: 2 passed; power 110.42 mW; make check_clock clk skew 54.8 ps (ports_02_two_resets.rst)"
signoff-39,2026-12-28,sign-off,,,,,,,"arosa_ppe_compact streaming window on the layout of signoff-38, --only power: 1 passed; 127.92 mW (target 128.51)"
signoff-40,2026-12-28,sign-off,16.4,0.0,10.7,,0,13701,"release 1.8: make signoff SIGNOFF_FLAGS=--release from a clean clone of b5d3855, derivative first, 9,831 s, make status 0: SIGNOFF PASS to both levels (29 passed, nothing open, record 19 of 19 each); every own check, hand-off, model check (largest 2.02 / 1.22 ps), plain-timer models, row timing and check_faults pass on both; derivative clk skew 54.8 ps, block 47.1 ps; block layout byte for byte signoff-37's (signoff_40_release.rst)"
ci-12,2026-12-28,CI,,,,,,,"clean clone of b5d3855 (release 1.8), empty HOME, both levels, nothing beside it: 11 passed in 2,089 s (function 1,312 s; flow 506/505 s, early 515/503 s, equivalence 152/133 s, floorplan 11/11 s, layout 1,481/1,573 s for arosa_ppe/arosa_ppe_compact); 289 s over the 30-minute aim. The flow's ECO inputs (routed extraction and the hand-off constraints at three corners, added in release 1.6) take about 225 s of each flow; the layout step, on the critical path after the flow, was not broken down"
