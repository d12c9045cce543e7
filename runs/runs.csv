run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth_first,synthesis,,,,,,1406000,synth_first.rst
place_routability,placement (grid check failed),,,,,,,place_routability.rst
place_first,placement,-14.401,-46650.098,-0.378,,,2338850,place_first.rst
cts_trial,trial clock tree,-14.137,,-2.768,,,,cts_trial.rst
place_servo_region_150,placement (detailed placement failed),,,,,,,place_servo_region.rst
place_servo_region_200,placement (detailed placement failed),,,,,,,place_servo_region.rst
place_positions4,placement,-8.313,-7083.837,-0.404,,,2156110,place_first.rst
cts_positions4,trial clock tree,-8.479,,-2.904,,,,cts_trial.rst
scan_first,scan chains stitched,,,,,,,scan_first.rst
place_timing_repair,placement,0.171,0.000,,,,2222194,place_timing_repair.rst
cts_trunk_metal5,trial clock tree,-8.563,,-2.876,,,,cts_trunk_metal5.rst
cts_fanout8,trial clock tree,-8.741,,-2.584,,,,cts_fanout8.rst
cts_fanout8_timing_repair,trial clock tree,-0.651,,-2.525,,,,cts_fanout8.rst
ci_clean_e57ec8e,placement and scan (clean checkout),0.406,0.000,,,,,place_timing_repair.rst
capture_hold_trial,trial clock tree (scan capture hold),,,-0.774,,,,capture_hold.rst
place_servo_region_250,placement (detailed placement failed),,,,,,,place_servo_region_east.rst
place_servo_region_east,placement,0.074,0.000,-0.268,,,2234216,place_servo_region_east.rst
cts_servo_region_east,trial clock tree,-0.348,,-2.900,,,,place_servo_region_east.rst
ci_clean_113dbbc,placement and scan (clean checkout; servo region),0.074,0.000,,,,,place_timing_repair.rst
cts_two_stage_trunk_6bab584,clock tree (previous placement),-0.167,,,,,,cts_two_stage_trunk.rst
place_freeze_04d1f43,placement and scan,0.101,0.000,-0.263,,,2230607,rtl_freeze.rst
cts_two_stage_trunk,clock tree,-0.188,,-2.669,,,,cts_two_stage_trunk.rst
repair_04d1f43,repair on the tree,0.094,,0.051,,,2282468,first_full_pass.rst
grt_adjust_065_05_015,global route (overflow),,,,230,,,first_full_pass.rst
grt_adjust_05_03_01,global route,-0.533,-1.893,-0.048,0,,,first_full_pass.rst
route_04d1f43,detailed route,,,,0,0,,first_full_pass.rst
signoff_full_04d1f43,sign-off (extracted),-0.851,,-0.052,0,,,first_full_pass.rst
place_bb91256,placement and scan,0.063,0.000,-0.272,,,2228537,second_pass.rst
cts_spine,clock tree (estimated wires),,,,,,,cts_spine.rst
repair_bb91256,repair on the tree,0.050,0.000,0.050,,,2280565,second_pass.rst
grt_bb91256,global route,-0.442,-0.869,0.050,0,,2287267,second_pass.rst
route_bb91256,detailed route,,,,0,0,,second_pass.rst
eco_bb91256,timing ECO (stopped in detailed route),0.060,,0.022,,886071,,second_pass.rst
signoff_full_bb91256,sign-off (extracted),-0.772,-6.477,-0.083,0,,,second_pass.rst
repair_5846751,repair on the tree,0.050,0.000,0.050,,,2280565,third_pass.rst
grt_5846751,global route (two repair rounds),-0.557,-0.734,0.049,0,,2296508,third_pass.rst
route_5846751,detailed route,,,,0,0,,third_pass.rst
eco_trial_1,timing ECO on the second layout (repair_design; extracted after routing),-1.903,-7.470,0.007,,0,,third_pass.rst
eco_trial_2,timing ECO on the second layout (no buffering; extracted after routing),0.032,0.000,0.014,,0,,third_pass.rst
eco_5846751,timing ECO (before routing; clock branch nets opened by its route),0.023,0.000,0.052,,0,,third_pass.rst
signoff_full_5846751,sign-off (extracted),-0.598,,0.028,0,,1527040,third_pass.rst
servo_cones_bf068d4,repair on the tree (servo logic moved into the region; global route stopped after 57 extra rounds with overflow),-0.056,,0.050,,,,fourth_pass.rst
servo_cones_wide_bf068d4,repair on the tree (servo logic moved into a region 50 um wider; stopped),-1.602,,0.050,,,,fourth_pass.rst
grt_abeea9c,global route,0.075,0.000,0.053,0,,2306699,fourth_pass.rst
route_abeea9c,detailed route,,,,0,0,,fourth_pass.rst
signoff_full_abeea9c,sign-off (extracted),-0.414,,0.029,0,,1537140,fourth_pass.rst
place_servo_logic_region_s6,placement (servo logic and registers held in a 200 um region; RTL before the read-ahead change),-0.446,-3.487,-0.275,,,2236157,servo_read_ahead.rst
place_servo_logic_region_read_ahead_s6,placement (servo logic and registers held in a 200 um region),-1.092,-96.838,-0.312,,,2225431,fifth_pass.rst
repair_servo_logic_region_read_ahead_s6,repair on the tree (servo logic and registers held in a 200 um region; stopped),-1.509,-323.014,0.051,,,,fifth_pass.rst
place_fifth,placement (servo registers held in a 150 um region),-0.294,-1.191,-0.253,,,2233857,fifth_pass.rst
place_join_region_s7,placement (new cells inside the region join it before legalization; taken out),-1.107,-7.086,-0.297,,,2233637,fifth_pass.rst
place_fifth_s7,placement (servo registers in a 150 um region; SRAM output buffers; spares),0.161,0.000,-0.297,,,2233637,fifth_pass.rst
repair_fifth_s7,repair on the tree,0.040,0.000,0.050,,,,fifth_pass.rst
grt_trial_region_kept_s7,global route (region kept; first round's legalization moved servo flops up to 537 um; stopped),-2.139,-23.193,-0.264,,,,fifth_pass.rst
grt_fifth_s7,global route (region released),0.178,0.000,0.051,0,,2315570,fifth_pass.rst
route_fifth_s7,detailed route (one antenna violation left),,,,0,0,,fifth_pass.rst
eco_fifth_s7,timing ECO on the routed database (extracted before the ECO: +0.180 / +0.026),0.180,0.000,0.050,0,0,,fifth_pass.rst
signoff_full_fifth_s7,sign-off (extracted),0.180,,0.046,0,0,1546530,fifth_pass.rst
cts_leafspan_trial_s8,trial clock tree on the fifth placement (leaves split at 200 um; estimate insertion 2.624 ns against 2.718),-0.279,,-1.777,,,,sixth_pass.rst
ci_quick_place_s8,CI placement without timing-driven mode or repair (4.5 min; make ci 579 s in a clean clone),-323.350,,,,,,sixth_pass.rst
place_sixth_s8,placement (clean clone of 392473d),0.571,0.000,-0.298,,,2232010,sixth_pass.rst
grt_sixth_s8,global route after repair,0.234,0.000,0.050,0,,2321088,sixth_pass.rst
route_sixth_s8,detailed route with three antenna rounds,,,,0,0,,sixth_pass.rst
eco_sixth_s8,timing ECO on the routed database (4 cells),0.150,0.000,0.050,0,0,,sixth_pass.rst
signoff_full_sixth_s8,sign-off (extracted; SIGNOFF FAIL on clocks slew and stale committed files),0.151,,0.038,0,0,1551800,sixth_pass.rst
cts_trunk4_trial_s9,trial clock tree on the sixth placement (trunk four times minimum width; estimate insertion 2.841 ns),,,,,,,seventh_pass.rst
cts_gate_centre_trial_s9,trial clock tree on the sixth placement (clock gates at their loads' centre; estimate insertion 2.662 ns against 2.684),0.186,,-1.762,,,,seventh_pass.rst
place_seventh_s9,placement (clean clone of be0eb04; the sixth pass's database),0.571,0.000,-0.298,,,2232010,seventh_pass.rst
grt_seventh_s9,global route after repair,0.239,0.000,0.051,0,,2321438,seventh_pass.rst
route_seventh_s9,detailed route with three antenna rounds,,,,0,0,,seventh_pass.rst
eco_seventh_s9,timing ECO on the routed database (3 cells),0.350,0.000,0.051,0,0,,seventh_pass.rst
signoff_full_seventh_s9,sign-off (extracted; SIGNOFF FAIL on record alone: setup 0.199 ns better than recorded),0.350,,0.043,0,0,1552200,seventh_pass.rst
signoff_full_release_1.0,sign-off of 308b977 in make signoff from a clean checkout (extracted; SIGNOFF PASS 30 passed; layout byte for byte the seventh pass's),0.350,,0.043,0,0,1552200,release_1.0.rst
signoff_release_1.0,signoff run --release on the same build (SIGNOFF PASS 30 passed),0.350,,0.043,0,0,1552200,release_1.0.rst
model_credit_s11,timing models with the reconvergence credit written on release 1.0's database by hand (make model-compare PASS; worst difference 0.030 ns),,,,,,,model_credit.rst
signoff_full_release_1.1,sign-off of 8b0531a in make signoff from a clean checkout (extracted; SIGNOFF PASS 30 passed; layout byte for byte release 1.0's; model-compare PASS),0.350,,0.043,0,0,1552200,release_1.1.rst
extra_drc_s11,signoff run --only drc with the kit's extra rules on release 1.0's GDS (PASS; 862 rules; 0 markers; 3 h 14 min),,,,,0,,release_1.1.rst
trunk_width_s12,trunk and branch nets routed again at twice three and four times the minimum width on release 1.1 (4x up to 0.14 ns later at the branches; 3x at most 0.03 ns earlier; width kept at 2),,,,,0,,trunk_width.rst
clock_mux_trial_s12,clock multiplexer candidates timed from the kit's tables (NAND2 and NAND3 into 0.020 pF 0.200 ns against 0.476 ns for AND OR MUX2 into 0.036 pF at the slow corner),,,,,,,clock_mux_nand.rst
mutant16_proof_s12,miter of the clock multiplexer against mutant 16 (abc pdr: property proved in 0.7 s; the bit 0 case fails at frame 21),,,,,,,mutant16.rst
mutant22_bench_s12,test-mode APB accesses on scan_clk at the end of clock_nobp (mutant 22 caught; mutants 29 of 30),,,,,,,mutant22.rst
cts_nand_s12,tree of the NAND multiplexer on its placement (estimate 2.444 ns; 2.34 ns with the measured extraction differences; fe_clk +0.310 ns on the estimate),,,,,,,eighth_pass.rst
signoff_full_eighth,make signoff of 7941e03 from a clean checkout (extracted; insertion 2.389 ns; SIGNOFF FAIL on the record alone; floorplan check and switch case failed on their own limits),0.501,,0.036,0,0,1573359,eighth_pass.rst
signoff_record_eighth,signoff run --record on the same build (SIGNOFF PASS 29 passed; runs/signoff.csv renewed),0.501,,0.036,0,0,1573359,eighth_pass.rst
signoff_release_bars_eighth,signoff run --release on the same build with the renewed record (SIGNOFF PASS 30 passed; not a release),0.501,,0.036,0,0,1573359,eighth_pass.rst
signoff_full_release_1.2,sign-off of 883b4ce in make signoff from a clean checkout (extracted; SIGNOFF PASS 30 passed; exit code 0; layout byte for byte the eighth pass's; insertion 2.389 ns),0.501,,0.036,0,0,1573359,release_1.2.rst
signoff_release_1.2,signoff run --release on the same build (SIGNOFF PASS 30 passed; 18 min),0.501,,0.036,0,0,1573359,release_1.2.rst
rc_compare_release_1.2,make rc-compare on release 1.2's build with the SDC read after the parasitics and the tree flag (worst extracted +0.501 ns as at sign-off; layer RC at global route +0.201 ns),0.501,,,,,,release_1.2.rst
capture_hold_fast_alone,hold repair in scan capture on release 1.2's 5_repair.odb with the fast corner alone and +0.10 ns on the crossings (126 hold buffers against 175; check +0.109 ns fast and +0.545 ns slow on estimated wires),,,0.109,,,,capture_hold_corners.rst
tie_sharing,placement and scan of release 1.2's floorplan with shared ties (2,008 ties against 12,831; 89,295 placed cells after scan against 100,118; floorplan check 62 of 62),0.110,0.000,,,,2180579,tie_sharing.rst
power_measure,power by group and unit of release 1.2's sign-off power folder and the SRAM edge count (groups add up to 61.600 mW; SRAMs 14.24 mW over the workload counted edge by edge against 0.93 mW in sign-off),,,,,,,power_measure.rst
leaf_drive_trial,routed trial of the first resized tree on the tie-sharing placement (tree stage skew 0.792 ns not accepted; route 0 violations; extracted setup +0.242 ns and hold +0.057 ns needed no ECO; eco_route stopped on an empty ECO),0.242,0.000,0.057,,0,,leaf_drive_trial.rst
leaf_drive_v8_grt,v8 resized tree on shared ties through global route (no overflow; 93,161 placed cells; capture-hold repair 406 buffers),0.205,0.000,0.050,0,,,leaf_drive_trial.rst
release_1.2.1_try1,global route of a clean clone of 18d4802 (GRT-0116: 8 gcells one track over on Metal4 and Metal5 after 60 rounds; the release run was started again at f741fe4),,,,8,,,release_1.2.1.rst
release_1.2.1_grt_trial,global route of the first try's 5_capture.odb with Metal4 and Metal5 at adjustment 0 (no overflow after 13 extra rounds),0.183,,0.050,0,,,release_1.2.1.rst
record_release_1.2.1,signoff run --record on a second build of f741fe4 whose final database is byte for byte the release's (SIGNOFF PASS 29 passed; runs/signoff.csv renewed in e0050fa),0.064,,0.040,0,0,1560580,release_1.2.1.rst
signoff_full_release_1.2.1,sign-off of e0050fa in make signoff from clean checkouts (stages built at f741fe4 in the same folder; extracted; SIGNOFF PASS 30 passed; exit code 0; insertion 2.501 ns; skew 0.504 ns),0.064,,0.040,0,0,1560580,release_1.2.1.rst
signoff_release_1.2.1,signoff run --release on the same build (SIGNOFF PASS 30 passed; 32 min; a first start was ended by the out-of-memory killer beside make signoff's signoff command),0.064,,0.040,0,0,1560580,release_1.2.1.rst
rc_compare_release_1.2.1,make rc-compare on release 1.2.1's build (worst extracted +0.064 ns; layer RC at global route +0.183 ns; 0.12 ns optimistic at the worst path),0.064,,,,,,release_1.2.1.rst
sram_diodes_first,layout of b47a056 with a diode at every SRAM input and output load (signoff FAIL 27 passed: setup -0.018 ns; one TM1.b spacing fault in routing and drc; strict antenna check 2 gates at 201.8 and 200.1; no SRAM net over),-0.018,,0.036,0,1,1565100,sram_diodes.rst
sram_diodes_eco,layout of 61850b7: the ECO on the first diode layout rebuilt from an empty folder (SIGNOFF PASS 30 passed; every own check passed but the strict antenna check: one flop input at 200.1),0.176,,0.036,0,0,1565138,sram_diodes.rst
sram_diodes_d,layout of 7d814b2: the ECO with a diode at D of u_servo.codes[8][6] (SIGNOFF PASS 30 passed; strict antenna check 0 markers; every own check of make signoff passed),0.168,,0.036,0,0,1565143,sram_diodes.rst
