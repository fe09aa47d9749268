run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,std_cells,std_area_um2,utilization_pct,note
p1,LINE_BUFFERS 6 first netlist,place,-333.8,-134700,,,,,7462,54.8,AHB read data straight from the core-clock log FIFO; see place_closure
p2,LINE_BUFFERS 6 AHB data registered,place,-101.2,-5472,,,,,,54.5,copy engine decision about 30 gates deep
p3,LINE_BUFFERS 6 engine pipelined,place,-145.3,-865,,,,55685,8283,55.5,old pin order and no repair after detailed placement
p4,LINE_BUFFERS 6 engine pipelined,place,39.2,0,,0,,55685,8283,55.5,fill control pins beside their registers; setup repair after detailed placement
p5,3454be2 and S2 age vector,place,30.8,0,,0,,55336,8273,55.5,six line buffers place 55336 cells against the planned 48000
r1,c09fff6 (LINE_BUFFERS 4),route,58.8,0,11.6,0,0,57257,8121,55.1,routed and extracted; ECO found nothing; skew 44.9 ps insertion 299.6 ps
s1,c09fff6,signoff,71.6,0,10.6,0,0,57257,8121,55.1,SIGNOFF FAIL: clock nets named as their buffers; see signoff_full1
s2,ced905c,signoff,65.6,0,10.6,0,0,57257,8121,55.1,SIGNOFF FAIL: structure (unlisted unused pins) and ir 10.2% VDD 9.4% VSS at 78.0 mW
r2,e4b277d (frozen outline),route,,,,0,0,57766,8180,55.9,outline 217.728 x 181.44 um core; skew 53.6 ps insertion 347.8 ps (own script)
s3,e4b277d,signoff,47.0,0,10.2,0,0,57766,8180,55.9,SIGNOFF FAIL on ir only: VDD 8.8% VSS 11.5% at 78.0 mW; 27 checks pass; see signoff_s3.txt
s4,46810cd (reworked grid),signoff,43.0,0,2.0,0,0,57946,8217,56.0,every check of the design passes; drop VDD 1.82% VSS 1.76% at 78.1 mW; ir failed only on its two pending rows found empty (removed in ee23c36); skew 45.4 ps insertion 339.4 ps (own script)
s5,38ff50d (layout of s4; outline in the locked limits),signoff,43.0,0,2.0,0,0,57946,8217,56.0,SIGNOFF PASS: 28 checks pass; the layout and every figure are those of s4
x1,765ea21 (probe-ready fix alone; flow of release 1.0),signoff --only slack electrical clocks,15.8,0,12.4,0,0,,,,setup aim 10 ps after the tree; worst setup on east-edge inputs through hold buffers; skew 56.4 ps insertion 341.6 ps; same DEF at 4 and 8 threads; see release_1_1
x2,cbe5e0a (trial of the slew aim),route,32.6,0,14.7,0,0,54348,,,leaves aim at 55 ps of clock slew: six levels below the trunk; 2389 hold cells; skew 31.9 ps insertion 309.8 ps (own script); flow figures; the layout of s7
s7,cbe5e0a,signoff,41.3,0,13.5,0,0,54348,7888,54.7,SIGNOFF PASS: 28 checks pass; hold +42.5 ps SS +13.5 ps FF in both modes; drop VDD 1.82% VSS 1.75% at 77.6 mW; skew 31.9 ps insertion 309.8 ps (own script); see hold_closure
s8,18f2c3b (first release candidate; clean checkout),signoff,41.3,0,13.5,0,0,54348,7888,54.7,SIGNOFF PASS from make signoff on a clean checkout: 28 checks pass and every own check passes; every figure equals s7; see release_1_0
s9,6025b63 (clean checkout; RTL 0ffe1cc),signoff,54.5,0,16.2,0,0,53931,7801,,SIGNOFF FAIL on record alone: synth_cells 44590 against 45985 recorded after the report check change; 27 checks pass; hold +38.9 ps SS +16.2 ps FF; drop VDD 1.82% VSS 1.76% at 77.7 mW; see report_check_squash
s9r,6025b63 (build of s9),signoff --record,54.5,0,16.2,0,0,53931,7801,,SIGNOFF PASS with record not applicable: 27 checks pass; figures written to signoff.csv
s10,b39bdfe (release 1.0; clean checkout),signoff,54.5,0,16.2,0,0,53931,7801,54.9,SIGNOFF PASS from make signoff on a clean checkout: 28 checks pass and every own check passes (SLVT 8.5%; skew 38.1 ps insertion 318.5 ps); every figure equals s9; make handoff: every view and check but the shift model at SS (+5.94 ps on l2_probe_valid); see release_1_0
s11,1ab66bc (release candidate; clean checkout),signoff,54.5,0,16.2,0,0,53931,7801,54.9,SIGNOFF PASS from make signoff on a clean checkout: 28 checks pass and every own check passes; every figure equals s10; make handoff: every view and check passes (models within 1.1 ps); abstract declared SYMMETRY X Y; see release_1_0
s12,a0dfd52 (release 1.0; clean checkout),signoff,54.5,0,16.2,0,0,53931,7801,54.9,SIGNOFF PASS from make signoff on a clean checkout: 28 checks pass and every own check passes (SLVT 8.5%; skew 38.1 ps insertion 318.5 ps); every figure equals s10 and s11; make handoff: every view and check passes (models within 1.1 ps; routing trial of the abstract clean); see release_1_0
p12,a0dfd52 (build of s12),power-modes,,,,,,53931,,,make power-modes at TT on the layout of s12: shift 8.19 mW (std cells 4.754; macros 3.44 estimated; bound 14.03) and reset 7.48 mW; every pin annotated; equal to the figures on the layout of s10; see power_modes
p13,a0dfd52 layout (build of s12; power scripts after the release),power-modes,,,,,,53931,,,make power-modes with the capture cycle at TT on the layout of s12: capture cycle 6.07 mW (std cells 4.008: clock 0.281 with 1 of 20 clock gates open; macros 2.06 estimated; bound 13.28); shift and reset equal p12; see power_modes
x1,765ea21 (probe-ready fix alone; flow of release 1.0),signoff --only slack electrical clocks,15.8,0,12.4,0,0,,,,setup aim 10 ps after the tree; worst setup on east-edge inputs through hold buffers; skew 56.4 ps insertion 341.6 ps; same DEF at 4 and 8 threads; see release_1_1
x2,765ea21 with SETUP_SLACK_MARGIN 60,flow,89.7,0,17.2,0,0,54259,,,flow's final report (SS setup; FF hold); skew 54.4 ps insertion 338.2 ps; SLVT 7.3%; see release_1_1
x3,765ea21 with SETUP_SLACK_MARGIN 60 and -max_skew 30,flow,80.8,0,17.0,0,0,,,,tree builder's skew bound 30 ps: insertion 352.2 ps fails the 350 ps limit; rejected; see release_1_1
x4,62d78c0 with the spares (RTL of release 1.0),signoff --only slack electrical,39.3,0,16.4,0,0,53867,,55.05,spares alone (54.5 ps setup without them): the repair after placement took another course (0 cells resized against 7888); skew 45.6 ps insertion 325.2 ps; SLVT 3.5%; see release_1_1
s13,57df30e (spares; probe-ready fix; setup aim 60),signoff --record,82.2,0,16.5,0,0,55522,8001,55.4,SIGNOFF PASS: 28 checks pass; drop VDD 1.82% VSS 1.75% at 77.8 mW; skew 46.6 ps insertion 316.7 ps; SLVT 5.7%; every own check passes; make handoff on the same layout: every view and check passes; see release_1_1
b1,76fe32e (bench with report-check counts),signoff --only lock design bench coverage mutants --record,,,,,,,,,9 runs pass; coverage 100% of 1574 lines and 530 branches; mutants 30 of 30 and 18 of 20 (97 and 98 survive); bench figures written to signoff.csv; see report_check_squash
s14,9721bfb (release 1.1; clean checkout),signoff,82.2,0,16.5,0,0,55522,8001,55.4,SIGNOFF PASS from make signoff on a clean checkout: 28 checks pass and every own check passes (SLVT 5.7%; skew 46.6 ps insertion 316.7 ps); the DEF and every figure equal s13; record 19 of 19; make handoff: every view and check passes (models within 1.27 ps; 784 spares listed); see release_1_1
p14,9721bfb (build of s14),power-modes,,,,,,55522,,,make power-modes at TT on the layout of s14: shift 8.60 mW (std cells 4.797; macros 3.80 estimated; bound 14.07); capture cycle 3.86 mW (no macro enabled); reset 7.52 mW; every pin annotated; see release_1_1
t16,1385e58 (the ECO's RTL and bench patches),bench,,,,,,,,,bench on the release 1.1 RTL with the ECO's bench patch: 8 of 9 runs pass and +test=ahb fails in sweep_hold_release (146 errors; IDs 15 to 19 released after SWEEP_EN fell); with both patches 9 of 9 pass; base bench unchanged; see release_1_2
e1,5d6662e (eco1 stage on the rebuilt layout of release 1.1),eco1 (route and GDS),82.0,0,17.0,0,0,55522,8001,55.4,two spares rewired (spare_version_ao222_1 and spare_fabric_buf4_1); 0 cells added removed moved or resized; 10 nets rerouted; release path through the new gate 103.9 ps setup at SS (178.8 before); OpenSTA one corner a session; see release_1_2
c16,4c276c4 (ECO candidate; frozen rerun at ff46698),signoff --record (ECO configuration),82.2,0,16.5,0,0,55522,8001,55.4,28 checks pass and frozen fails on layer M1 (9 new V1 vias onto the spares' pins); M1 left the kept layers and --only frozen goals then passed (10 nets rerouted against 12); ECO figures written to signoff.csv; own checks pass on the ECO layout; see release_1_2
s16,2bd580a (release 1.2; clean checkout),signoff (base and ECO),82.2,0,16.5,0,0,55522,8001,55.4,SIGNOFF PASS for the base (28 checks; release 1.1's figures; record 19 of 19) and for the ECO (29 checks with frozen: 0 cells added removed moved or resized; 10 nets rerouted of at most 12); ECO netlist proved equal to the patched RTL; own checks pass on both layouts; make handoff: every view and check passes on both (masks V1-V6 and M2-M7 changed; abstract equal to release 1.1's); 18 hand-off and 13 own bad inputs fail as they must; see release_1_2
t19,da7a3d1 (core clock period from the command line: 909 ps),place,-61.7,-12555,,,,52909,7663,,placement at 0.909 ns with CORE_FUNC_PERIOD_PS=909 against the 1.0 GHz configuration: synthesis and every stage's constraints carry 909 ps and the crossing bounds follow (45582 synthesized cells against 45456); before it the 1.0 GHz rebuild from an empty build folder gave a netlist and base and ECO DEFs equal to s16 and every hand-off check and bad input passed; see grade_trial
b19,766937e (bench at any core period; clean checkout),make bench-periods; signoff --only design bench coverage mutants --record on both configurations,,,,,,,,,144 of 144 runs pass at 0.8 0.909 1.0 and 1.25 ns on the RTL and on the ECO's copy at 4 6 and 8 line buffers (6.7 to 8.2 s a set of 9 runs); sign-off bench passes at 1.0 ns and (at ea0828c) at 0.909 ns with the clocks applied at their stated periods; coverage 100% and mutants 30 of 30 and 18 of 20 on both configurations as in s16; see bench_periods
b2,3abeb3b (bench with report kinds),signoff --only design bench coverage mutants,,,,,,,,,9 runs pass (random runs 0.55 to 0.95 s; all runs 8.0 s of simulation by the sign-off command); coverage 100% of 1574 lines and 530 branches; mutants 30 of 30 and 18 of 20 (97 and 98 survive; 14 and 15 set aside by rule); aimed random runs reach kinds 1 2 3 with 54 17 31 and 46 18 30 and 40 19 29 reports; see report_kinds
s19,766937e (bench and flow at a second core period; clean checkout),signoff (base and ECO),82.2,0,16.5,0,0,55522,8001,55.4,SIGNOFF PASS for the base (28 checks) and for the ECO (29 checks with frozen; 10 nets rerouted of at most 12); netlist and both final DEFs equal byte for byte to s16's; every figure as in s16 but bench_max_report_checks_near_squash 11 (9) from the changed random runs; ECO netlist proved equal to the patched RTL; own checks pass on both layouts; make handoff: every view and check passes on both with the clocks checked against the configuration; 20 hand-off bad inputs (the new sdc-grade case among them) and 13 own bad inputs fail as they must (bad-power-modes after 9080579); see signoff_s19
t1,7b4288e (base RTL at 909 ps; release 1.1's flow),place,-61.7,-12555,,,,52909,7663,54.8,placement at 909 ps with release 1.1's repair: 350 ends fail in four groups (lookup S3 from the metadata read -61.7 ps; line buffers' fill state from version_commit_id -55.1 ps; lookup S2 oldest speculative version -41.4 ps; copy engine -19.4 ps); see grade_closure
t2,7b4288e (trial repair hook),place,-55.6,-8681,,,,,,,as t1 with speed priced at 20 times the default and the ends within reach closed: 244 ends fail; see grade_closure
t3,7b4288e (trial repair hook),place,-55.2,-9331,,,,,,,as t2 at 30 times: 234 ends fail and all start at version_commit_id (19 SLVT cells behind the 400 ps port budget); see grade_closure
t4,7b4288e (trial repair hooks),route,18.6,0,16.2,0,0,,,,as t3 with the placed repair free to rebuild cones of logic (376 rebuilt): placement +22.9 ps; after the routed repair +18.6 ps setup at SS and +16.2 ps hold at FF (flow); skew 42.3 ps insertion 330.3 ps; see grade_closure
g1,6749995 (the grade: release 1.2's RTL at 909 ps),signoff --record (grade configuration),8.6,0,16.1,0,0,55111,8060,55.6,SIGNOFF PASS for maluku_l1d_1100 (29 checks): setup +8.6 ps SS func and +488.1 ps in shift; hold +16.1 ps FF and +31.8 ps SS in both modes; drop 2.00% at 85.9 mW; port skew 29.0 ps; every own check passes (SLVT 20.5%; skew 52.0 ps insertion 335.2 ps; nine chains shift); routed netlist proved equal to release 1.2's RTL; see grade_closure
h1,b6c6a76 (layout of g1),make handoff-grade and check-handoff-grade-bad,,,,,,,,,every view of the grade made and checked against the grade's configuration (core_clk 909 ps; three set_max_delay bounds at 909 ps); abstract equal to release 1.1's (2760 facts; 0 differences); LEF trial clean; IR map VDD 2.00% VSS 1.94% at 85.9 mW and 2.50% 2.42% at 1.25 x; mean core_clk insertion +14.2 +9.3 +6.5 ps at SS TT FF against release 1.1; 12 of 12 bad inputs fail as they must (the other grade's clock at 1000 ps among them)
p22,b6c6a76 (layout of g1),make grade-power-modes,,,,,,,,,the grade's power at TT: shift 8.805 mW (bound 14.315); capture cycle 2.955 mW (bound 12.235); reset 8.522 mW; every pin annotated; a first attempt ended on an empty shift report with exit 0 and failed and its cause was not found
r22,6b946eb (release 1.3; clean clone),signoff (base ECO and grade),8.6,0,16.1,0,0,55111,8060,55.6,SIGNOFF PASS for the base (28 checks) the ECO (29 checks with frozen; 10 nets rerouted of at most 12) and the grade (29 checks with frozen pins pin order and outline); make signoff stopped in the ECO's sign-off when the disk filled and make signoff-eco1 signoff-grade finished it in the same clone; base netlist and both 1.0 GHz DEFs equal byte for byte to s16's and the grade's netlist and DEF to g1's; every figure as in s16 and g1 but the bench's simulation time and most near-squash report checks (11); both routed netlists proved against release 1.2's RTL; own checks pass on all three layouts; see release_1_3
r22h,6b946eb (build of r22),make handoff-views check-handoff ir-map handoff-eco1; make handoff-grade grade-power-modes; bad inputs,,,,,,,,,every view and check passes on the base the ECO and the grade (abstract of the grade equal to release 1.1's; IR maps 1.82/1.75% and 2.00/1.94% at workload power); 20 hand-off bad inputs of the 1.0 GHz layouts and 12 of the grade and 14 own bad inputs fail as they must; grade power at TT: shift 8.805 mW capture 2.955 mW reset 8.522 mW; see release_1_3
v1,6bdd528 (floorplan scripts with the tall slot beside release 1.1's; clean clone),route (base ECO and grade),,,,,,,,,the 1.0 GHz netlist and both final DEFs and the grade's netlist and DEF rebuilt from a clean clone equal byte for byte to run r22's (and so to s16's and g1's): the wide slot's floorplan is unchanged by the move of its description
f1,6bdd528 (tall slot; split rows; metadata at the band's middle),route,99.2,0,11.5,0,0,57572,,55.1,tall-slot candidate with rows on the north and south edges: placed worst +64.7 ps (S3); routed setup +99.2 ps SS and hold +23.3 SS +11.5 FF (flow); 2 edges over the router's reserve; skew 41.6 ps insertion 336.6 ps; drop 2.05% VDD 2.30% VSS at 78.5 mW at the metadata macros; SLVT 8.9%; see tall_floorplan
f2,6bdd528 (tall slot; both rows north),route,39.0,0,6.4,0,12,,,,tall-slot candidate with both rows on the north edge: S1 address wire half as long again as f1's; 12748 gcell edges over the router's reserve and 12 detailed route violations; 5 slew or load misses; skew 39.9 ps insertion 337.1 ps; drop 1.75% VDD 1.87% VSS; rejected; see tall_floorplan
f2b,ec5088f (tall slot; both rows north; rerun to the tree),cts,,,,,,,,,f2's trial tree on placement estimates after its placed database was overwritten: skew 37.7 ps insertion 385.7 ps (f1 411.4 ps on the same estimates); see tall_floorplan
f3,ec5088f (tall slot; split rows; metadata against the band's northern edge),route,91.2,0,14.1,0,0,,,55.1,the chosen floorplan: routed setup +91.2 ps SS and hold +29.7 SS +14.1 FF (flow); 39 edges over the router's reserve; skew 40.6 ps insertion 341.3 ps; drop 1.44% VDD 1.91% VSS at 78.4 mW; see tall_floorplan
d1,ec5088f (the derivative: release 1.2's RTL in the tall slot; layout of f3),signoff --record (derivative configuration),99.7,0,16.4,0,0,56984,8066,55.1,SIGNOFF PASS for maluku_l1d_tall (28 checks; frozen not applicable): setup +99.7 ps SS func and +571.7 ps in shift; hold +16.4 ps FF and +39.7 ps SS in both modes; drop 1.44% VDD 1.91% VSS at 78.4 mW; port skew 17.4 ps; die 40352 um2; every own check passes (floorplan 8264 checks; SLVT 6.9%; skew 40.6 ps insertion 341.3 ps; nine chains shift; reset X-check of RTL and netlist); routed netlist proved equal to release 1.2's RTL; coverage and mutants recorded
h2,0e9d69d (layout of d1),make handoff-tall and check-handoff-tall-bad and tall-power-modes,,,,,,,,,every view of the derivative made and checked against its configuration (core_clk 1000 ps); GDS equal to the flow's in 304 cells; models within 1.4 ps of flat timing; LEF trial of two blocks of its own abstract clean; IR map VDD 1.80% VSS 2.38% at 1.25 x the workload; mean core_clk insertion +25.8 +22.9 +21.0 ps at SS TT FF against release 1.1; 10 of 10 hand-off bad inputs fail as they must (the other grade's clock at 909 ps among them); power at TT: shift 9.284 mW capture 3.482 mW reset 7.700 mW
r25,9606c49 (release 1.4; clean clone),signoff (base ECO grade and derivative) then handoff,99.7,0,16.4,0,0,56984,8066,55.1,SIGNOFF PASS for the base (28 checks) the ECO (29) the grade (29) and the derivative (28) in one make signoff of 1 h 58 min at THREADS=10; record check 19 of 19 on every level; the 1.0 GHz netlist and both DEFs and the grade's netlist and DEF equal byte for byte to r22's and the derivative's to d1's; own checks pass on all four layouts; build folder 17.7 GB; 16 own bad inputs fail as they must in the same clone; make handoff exit 0 after 2 h 30 min with the views of all four levels; 10 10 12 and 10 hand-off bad inputs of the base ECO grade and derivative fail as they must; see release_1_4
t1,c9e8dca..476ae93 (the five mends; release 1.4's flow),route,85.7,0,16.8,,0,,,,1.0 GHz block of the mended RTL in the working checkout at FLOW_CORES=8: placed repair +33.1 ps; flow figures after the routed repair setup +85.7 ps SS hold +37.5 ps SS +16.8 ps FF; skew 43.4 ps insertion 323.3 ps; see release_1_5
g_t1,c9e8dca..476ae93 (grade),route,33.9,0,16.9,,0,,,,grade of the mended RTL: flow figures after the routed repair setup +33.9 ps SS hold +34.4 ps SS +16.9 ps FF; skew 36.7 ps insertion 305.7 ps; see release_1_5
d_t1,c9e8dca..476ae93 (derivative),route,92.4,0,16.7,,0,,,,derivative of the mended RTL: setup +92.4 ps SS hold +37.8 ps SS +16.7 ps FF (flow); insertion 357.3 ps over the 350 ps limit at g_meta[2] whose clock buffer hung from a net one buffer deeper (clknet_5_1); skew 52.2 ps; see release_1_5
d_t2,d_t1 with each net's lateness weighed one um a ps,route,85.1,0,16.8,,0,,,,g_meta[2] moved to a shallower net but g_meta[3] took the deep one: insertion 352.2 ps skew 48.5 ps; see release_1_5
d_t3,9eae644 (macro clock buffers only on nets driven within 15 ps of the earliest),route,87.5,0,14.6,,0,,,,9 of 11 nets above the leaves taken: insertion 333.4 ps skew 30.9 ps; setup +87.5 ps SS hold +37.0 ps SS +14.6 ps FF (flow); see release_1_5
t2,9eae644 (1.0 GHz block),route,86.7,0,16.9,,0,,,,the same window on the 1.0 GHz block: skew 41.5 ps insertion 321.5 ps; setup +86.7 ps SS hold +37.3 ps SS +16.9 ps FF (flow); see release_1_5
g_t2,9eae644 (grade),route,24.3,0,16.5,,0,,,,the same window on the grade: skew 39.3 ps insertion 307.0 ps; setup +24.3 ps SS hold +38.8 ps SS +16.5 ps FF (flow); see release_1_5
c31,a7103ed (clean clone; empty HOME),ci,,,,,,,,,local .ci/run: ci 7 passed 0 failed in 912 s
r31,a7103ed (release 1.5; clean clone),signoff --record (1.0 GHz block grade and derivative),96.2,0,15.7,0,0,54278,7919,55.2,SIGNOFF PASS for the 1.0 GHz block (27 checks) the grade (28) and the derivative (27) in one make signoff of 1 h 40 min at THREADS=10 FLOW_CORES=8; figures recorded; grade setup +28.3 ps at 909 ps hold +16.2 ps FF; derivative setup +90.9 ps hold +14.0 ps FF; own checks pass on all three layouts (skew and insertion 41.5 and 321.5 / 39.3 and 307.0 / 30.9 and 333.4 ps; SLVT 11.2 / 21.0 / 6.3%); routed netlists proved against the RTL; AHB core-reset bench passes; see release_1_5
h31,a7103ed (clean clone of r31; after its sign-off),make handoff and check-handoff-bad of the three levels,,,,,,,,,views of the 1.0 GHz block beside the sign-off then make handoff exit 0 after 1 h 46 min; every view and check passes on the three levels; grade abstract 0 differences from the 1.0 GHz block's outline and pins; LEF trials pass; IR maps 2.27/2.20 2.51/2.42 1.79/2.05% at 1.25 x; core_clk mean insertion at SS 279.8 271.5 303.4 ps against release 1.1's 274.8; hand-off bad inputs 8 10 8 fail as they must (two ECO names without rules ran nothing; removed in 80e806a); see release_1_5
c33,a2c64d6 (clean clone; empty HOME),ci,,,,,,,,,local .ci/run after the release's documents and the hand-off list fix: ci 7 passed 0 failed in 839 s
t3,18ddf92 (four-entry allocation table; release 1.5's flow),route,65.1,0,16.9,,0,,,,1.0 GHz block of the mended RTL in the working checkout at FLOW_CORES=8: flow figures after the routed repair setup +65.1 ps SS hold +37.6 ps SS +16.9 ps FF; skew 39.0 ps insertion 317.0 ps; see release_1_6
g_t3,18ddf92 (grade),route,17.2,0,16.6,,0,,,,grade of the mended RTL: flow figures after the routed repair setup +17.2 ps SS hold +38.1 ps SS +16.6 ps FF; skew 33.8 ps insertion 318.0 ps; see release_1_6
d_t4,18ddf92 (derivative),route,85.4,0,16.7,,0,,,,derivative of the mended RTL: flow figures after the routed repair setup +85.4 ps SS hold +40.4 ps SS +16.7 ps FF; skew 32.1 ps insertion 338.7 ps; see release_1_6
m35,18ddf92 (working checkout),signoff --only design bench coverage mutants,,,,,,,,,design bench coverage and mutants pass on the mended RTL before the new case was merged: mutants 30 of 30 and 18 of 20 (97 and 98 survive as before); coverage passes with 1 of 702 points left out by the exclusion of the one guard
r32,2a601b7 (release 1.6; clean clone),signoff --record (1.0 GHz block grade and derivative),64.1,0,15.9,0,0,55555,8063,55.6,SIGNOFF PASS for the 1.0 GHz block (27 checks) the grade (28) and the derivative (27) in one make signoff of 1 h 21 min at THREADS=10 FLOW_CORES=8; figures recorded; grade setup +16.0 ps at 909 ps hold +16.2 ps FF; derivative setup +89.2 ps hold +15.7 ps FF; own checks pass on all three layouts (skew and insertion 39.0 and 317.0 / 33.8 and 318.0 / 32.1 and 338.7 ps; SLVT 13.7 / 25.0 / 6.9%); routed netlists proved against the RTL; AHB core-reset bench passes; mutants 30 of 30 and 18 of 20 at every level; 16 own bad inputs fail as they must; see release_1_6
c34,2a601b7 (clean clone; empty HOME),ci,,,,,,,,,local .ci/run on the release commit: ci 7 passed 0 failed in 610 s (run at lower priority beside the hand-off of r32)
h32,2a601b7 (clean clone of r32; after its sign-off),make handoff and check-handoff-bad of the three levels,,,,,,,,,views of the 1.0 GHz block beside the sign-off (14:35 to 15:01 UTC) then make handoff exit 0 after 1 h 14 min; every view and check passes on the three levels; grade abstract 0 differences from the 1.0 GHz block's outline and pins in 2760 facts; LEF trials pass; IR maps 2.28/2.20 2.51/2.43 2.45/2.11% at 1.25 x; core_clk mean insertion at SS 278.4 284.8 306.9 ps against release 1.1's 274.8; hand-off bad inputs 8 10 8 fail as they must; see release_1_6
c35,f905b25 (clean clone; empty HOME),ci,,,,,,,,,local .ci/run after the release's documents and run records: ci 7 passed 0 failed in 613 s
c36,1c64095 (clean clone; empty HOME),ci,,,,,,,,,local .ci/run on a new machine before any change: ci 7 passed 0 failed in 628 s
a1,59aace3 (bench case ahb_transfer_start; RTL and five one-line copies of the AHB transfer rule),bench,,,,,,,,,all nine runs pass on the RTL at 1.0 ns and test=ahb at 0.909 ns; test=ahb fails on each copy (hsel or hready and htrans 48 errors; no hsel 43; no hready 9; no htrans 36; SEQ refused 17); the bench of 1c64095 passes all nine runs on the first copy; see mutants
m36,59aace3 (working checkout),signoff --only lock design bench coverage mutants,,,,,,,,,lock design bench (13 of 13) coverage (100% of lines and branches) and mutants pass: 30 of 30 and 18 of 20 (97 and 98 survive as before)
r33,d5a4cf2 (bench case ahb_transfer_start; clean clone),signoff --record (1.0 GHz block grade and derivative),64.1,0,15.9,0,0,55555,8063,55.6,SIGNOFF PASS for the 1.0 GHz block (27 checks) the grade (28) and the derivative (27) in one make signoff of 1 h 18 min at THREADS=10 FLOW_CORES=8; bench and gate-level runs pass with the new case on every level; check lines slack drop goals and own checks equal to r32's and recorded figures equal to runs/signoff.csv; routed netlists proved against the RTL; 16 own bad inputs fail as they must; hand-off not run; see mutants
c37,091415f (clean clone; empty HOME),ci,,,,,,,,,local .ci/run with case ahb_transfer_start and its documents: ci 7 passed 0 failed in 654 s
