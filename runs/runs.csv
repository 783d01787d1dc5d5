run,commit,stage,taps,logic_cells,placed_cells,utilization_pct,adc_wns_ns,adc_tns_ns,dec_wns_ns,ring_wns_ns,scan_wns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,record
trial_taps9,b35153d,detailed placement,9,21549,25727,54.51,0.26,0.00,2.50,5.19,5.19,not run,not run,not run,,trial_taps9.rst
trial_taps13,bcd82a5,detailed placement,13,23654,28053,54.63,-0.383,-6.659,2.464,5.808,5.017,not run,not run,not run,433369,trial_taps13.rst
placement_fix,49596a3,detailed placement,13,23544,27912,54.58,0.479,0.000,2.496,5.169,4.835,not run,not run,not run,432499,placement_fix.rst
routed_first,750ec29,signoff (slack failed),13,23531,28860,55.37,-3.023,,2.452,5.951,3.921,-0.091,0,0,447578,routed_first.rst
signoff_first_pass,250c974,signoff PASS,13,23531,28860,55.37,1.037,0.000,2.452,5.951,15.13,0.033,0,0,447578,signoff_first_pass.rst
signoff_outline_goal,53a09d4,signoff PASS,13,23531,28860,55.37,1.037,0.000,2.452,5.951,15.13,0.033,0,0,447578,signoff_outline_goal.rst
closure_hold_eco,a7e5b5d,signoff PASS,13,23531,29072,55.45,1.029,0.000,2.459,5.962,15.16,0.132,0,0,449235,closure_hold_eco.rst
release_1_0,f0d1dd6,signoff PASS (release),13,23531,29072,55.45,1.029,0.000,2.459,5.962,15.16,0.132,0,0,449235,release_1_0.rst
grade140_gap,f0d1dd6,release layout timed at 7.142 ns,13,23531,27872,55.45,-0.524,-51.248,not run,not run,not run,0.132,0,0,449235,grade140_gap.rst
grade140_trial1,uncommitted (RTL of f0d1dd6),detailed placement at 7.142 ns,13,23826,27981,54.62,-0.811,-46.868,2.462,3.726,3.697,not run,not run,not run,433230,grade140_closure.rst
grade140_trial2,uncommitted (RTL of c304f89),signoff slack and clocks at both periods,13,23832,29297,55.30,0.488,0.000,2.452,4.023,2.761,0.136,0,not run,446319,grade140_closure.rst
grade140_make_signoff_a,a69be53,make signoff stopped at the clock report's fault case,13,23832,29297,55.30,not run,not run,not run,not run,not run,not run,0,not run,446319,grade140_closure.rst
grade140_signoff,9b0e266,signoff PASS (115 and 140 MHz),13,23832,29297,55.30,0.488,0.000,2.447,7.389,15.53,0.136,0,0,446319,grade140_closure.rst
release_1_1,84da1b0,signoff PASS (release; 115 and 140 MHz),13,23832,29297,55.30,0.488,0.000,2.447,7.389,15.53,0.136,0,0,446319,release_1_1.rst
eco_attempt_1,0f34f6a,ECO layout stopped: wr_ptr[9] had no net with fanout room,13,23943,not run,not run,not run,not run,not run,not run,not run,not run,not run,not run,,eco_peak_fill.rst
eco_attempt_2,0f34f6a,ECO layout crashed in the sweep of dead gates,13,23943,not run,not run,not run,not run,not run,not run,not run,not run,not run,not run,,eco_peak_fill.rst
eco_signoff_a,f5ea92f,ECO signoff at 115 MHz (parasitics failed on 41 nets),13,23943,29449,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,,eco_peak_fill.rst
eco_views_clean,cc4bdcb,make signoff stopped at the ECO picture; views step rebuilt the ECO folder,13,23943,29449,not run,not run,not run,not run,not run,not run,not run,not run,not run,,eco_peak_fill.rst
eco_null,5ef8fdd,ECO stage with no logic change (0 cells added or removed; 0 nets touched),13,23832,29297,not run,not run,not run,not run,not run,not run,not run,not recorded,not run,446319,eco_peak_fill.rst
release_1_2,5ef8fdd,signoff PASS (release; release 1.1 and ECO at 115 and 140 MHz),13,23943,29449,not placed again (ECO),0.391,0.000,2.447,7.351,15.53,0.136,0,0,448258,release_1_2.rst
spare_first,58b102d,signoff at 115 and 140 MHz without record: every check passed but record (release 1.1's figures); spare report then failed on a spare flop's scan hop,13,23943,29372,54.09,0.474,0.000,not recorded,not recorded,not recorded,0.105,0,0,462396,spare_cells.rst
release_1_3,ac90f0d,signoff PASS (release; spare-cell layout at 115 and 140 MHz),13,23943,29385,54.09,0.398,0.000,2.448,7.477,15.02,0.110,0,0,461836,release_1_3.rst
metal_eco_first,8d43241,metal ECO stage to GDS; sign-off frozen and equiv and rtl only: 0 cells added or removed or moved or resized and 27 nets rerouted (goal 124),13,23967,30284,not placed again (ECO),0.429,0.000,2.452,not recorded,not recorded,0.147,0,0,461836,metal_eco.rst
metal_try_a,8d43241,signoff of butterwort_tr_metal: every layout check passed; bench and gatesim and coverage and mutants and power and ir failed on release 1.3's end-of-run check of 0x0A against servo_lock,13,23967,30284,not placed again (ECO),1.951 (115 MHz),0.000,not recorded,not recorded,not recorded,0.111,0,0,461836,metal_eco.rst
metal_try_b,9e8c894,signoff of butterwort_tr_metal with the patched bench: 28 checks passed; power and ir found no workload run once each run carried +casedir; no record row yet,13,23967,30284,not placed again (ECO),1.951 (115 MHz),0.000,not recorded,not recorded,not recorded,0.111,0,0,461836,metal_eco.rst
eco_views_guard,f666074,make eco-handoff stopped by the checksum guard: the inner make laid the base flow out into the ECO folder after the ECO netlist was resynthesized,13,23967,not run,not run,not run,not run,not run,not run,not run,not run,not run,not run,,metal_eco.rst
release_1_4,275a65a,signoff PASS (release; release 1.3 and the metal ECO at 115 and 140 MHz),13,23967,30284,not placed again (ECO),0.398,0.000,2.448,not recorded,15.02,0.111,0,0,461836,release_1_4.rst
trial_compact_rows,d316c4b,global route of the placed rows arrangement (1.87:1): 386 tracks overflow,13,23967,29009,67.70,-2.014,-48.368,2.460,3.007,1.147,not run,386,not run,,compact_trials.rst
trial_compact_column,d316c4b,global route of the placed column arrangement (1.5:1): 18 tracks overflow,13,23967,28986,68.28,-2.257,-49.699,2.475,3.246,1.519,not run,18,not run,,compact_trials.rst
trial_compact,d316c4b,global route of the chosen column arrangement (strip 144 um; blockage; two clusters moved): 2 tracks overflow,13,23967,29050,68.26,-2.037,-62.692,0.230,1.129,0.230,not run,2,not run,,compact_trials.rst
release_2_0,3b29996,signoff PASS (release; standard and compact outlines at 115 and 140 MHz),13,23967,29488 standard / 29050 compact,54.12 standard / 68.26 compact,0.465 standard / 0.116 compact (140 MHz),0.000,not recorded,not recorded,not recorded,0.115 standard / 0.106 compact,1 (compact after the tree),0,463463 standard / 459998 compact,release_2_0.rst
trial_twomacro_north,4927efd,global route of the placed north arrangement (1.5:1) at 8.695 ns: 0 tracks overflow; placed adc_clk slack +1.021 ns; wire 1694439 um,13,23474,not recorded,53.15,1.082,0.000,1.618 (placed),not recorded,not recorded,not run,0,not run,,twomacro_trials.rst
trial_twomacro_middle,4927efd,global route of the placed middle arrangement (1.5:1) at 8.695 ns: 45 tracks overflow (ring gap); placed adc_clk slack +0.976 ns; wire 1755331 um,13,23474,not recorded,53.15,1.029,0.000,1.617 (placed),not recorded,not recorded,not run,45,not run,,twomacro_trials.rst
trial_twomacro,3f02e35,global route of the chosen north arrangement with the compact's spare grid at 8.695 ns: 0 tracks overflow; placed adc_clk slack +1.020 ns; wire 1719085 um,13,23474,28180,53.12,1.074,0.000,1.618 (placed),not recorded,not recorded,not run,0,not run,,twomacro_trials.rst
release_2_1,401ea37,signoff PASS (release; standard and compact outlines at 115 and 140 MHz; two-macro layout at 115 MHz),13,23967 six-macro / 23474 two-macro,29488 standard / 29050 compact / 28180 two-macro,54.12 standard / 68.26 compact / 53.12 two-macro,0.465 standard / 0.116 compact (140 MHz); 1.344 two-macro (115 MHz),0.000,not recorded,not recorded,not recorded,0.115 standard / 0.106 compact / 0.108 two-macro,1 (compact after the tree) / 0 two-macro,0,463463 standard / 459998 compact / 450559 two-macro,release_2_1.rst
power_gap,401ea37,power by class of run release_2_1's standard layout: 26.636 mW at 115 MHz and 31.591 mW at 140 MHz,13,23967,29488,54.12,0.465 (140 MHz),0.000,not recorded,not recorded,not recorded,0.115,not recorded,0,463463,power_gap.rst
power_trial_tree,1dbf131,routed trial of the sized clock tree (final tree settings without gates): 23.373 mW at 115 MHz and 27.717 mW at 140 MHz (power check alone),13,23967,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,,power_trials.rst
power_trial_gates,f38a4f1,routed trial of 95 inferred clock gates on the released tree: 24.082 mW at 115 MHz and 28.453 mW at 140 MHz; full sign-off passed but the power goal,13,22971,not recorded,not recorded,0.762 (140 MHz; flow report),0.000,not recorded,not recorded,not recorded,0.098,not recorded,0,457488,power_trials.rst
power_trial_both,43faf9b,routed trial of the sized tree and 95 gates: 22.016 mW at 115 MHz and 26.022 mW at 140 MHz; 219 flops behind 63 gates fail the reset check,13,22971,not recorded,not recorded,0.518 (140 MHz; flow report),0.000,not recorded,not recorded,not recorded,0.111,not recorded,not recorded,,power_trials.rst
power_trial_t3c,1886320,routed trial of the sized tree with buf_8 roots and the 32 gates that pass the reset check: 22.986 mW at 115 MHz and 27.235 mW at 140 MHz (power check alone),13,23340,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,,power_trials.rst
release_2_2,63c93b6,signoff OPEN on the standard layout's power goal at 115 and 140 MHz (every other check passed; --release fails on that goal alone); compact and two-macro layouts signed off as in release 2.1,13,23346 standard / 23967 compact / 23474 two-macro,28682 standard / 29050 compact / 28180 two-macro,53.79 standard / 68.26 compact / 53.12 two-macro,0.086 standard / 0.116 compact (140 MHz); 1.344 two-macro (115 MHz),0.000,not recorded,not recorded,not recorded,0.097 standard / 0.106 compact / 0.108 two-macro,not recorded,0,448659 standard / 459998 compact / 450559 two-macro,release_2_2.rst
power_trial_all_gates,c154381,routed trial of the sized tree with buf_8 roots and all 95 gates under the corrected reset rule: 21.950 mW at 115 MHz and 25.949 mW at 140 MHz; full sign-off passed every check but the record,13,22977,28943,55.36 (final),0.777 (140 MHz; sign-off),0.000,not recorded,not recorded,not recorded,0.101,not recorded,not recorded,,power_trials.rst
main_flat_names,4b5dc16,routed standard layout with the register arrays' flip-flops renamed: sign-off's RTL check passed with no register unpaired; own checks and fault cases and the three-step proof passed; release run not completed,13,22971,28207,55.54 (final),0.620 (flow report at 7.142 ns),0.000,2.484 (flow report),5.019 (flow report),3.052 (flow report),0.105 (flow report),not recorded,not recorded,450998,power_trials.rst
release_2_3,01f125a,signoff PASS on all five configurations with --record and --release; the standard layout meets its power goals (22.125 mW at 115 MHz and 26.161 mW at 140 MHz); compact and two-macro layouts as in release 2.1,13,22977 standard / 23967 compact / 23474 two-macro,28167 standard / 29050 compact / 28180 two-macro,53.64 standard / 68.26 compact / 53.12 two-macro,0.575 standard / 0.116 compact (140 MHz); 1.344 two-macro (115 MHz),0.000,not recorded,not recorded,not recorded,0.092 standard / 0.106 compact / 0.108 two-macro,not recorded,0,450998 standard / 459998 compact / 450559 two-macro,release_2_3.rst
frame_check_multiplier,5f936a3,placement and route of the first frame check (frame term W_init * dN with a sign-extended 26 by 26 multiply): standard placed scan netlist 54.69% against 53% within 1.5 points (floorplan check failed); the compact layout stopped at global route on spare cluster r3c2,13,24607,29965,54.69 (scan netlist before repair),0.495 (flow report at 7.142 ns),0.000,2.212 (flow report),3.725 (flow report),2.212 (flow report),0.364 (flow report),not recorded,not recorded,,frame_check.rst
release_2_4,7d3066e,signoff PASS on all five configurations with --record; the timing loop's frame check and the pass length kept per pass; all three layouts laid out anew; the standard layout within its power goals (22.256 mW at 115 MHz and 26.322 mW at 140 MHz),13,23933 standard / 24901 compact / 24448 two-macro,29202 standard / 30163 compact / 29164 two-macro,54.35 standard / 69.18 compact / 53.87 two-macro,0.638 standard / 0.576 compact (140 MHz); 1.218 two-macro (115 MHz),0.000,not recorded,not recorded,not recorded,0.108 standard / 0.122 compact / 0.110 two-macro,not recorded,0,461340 standard / 472047 compact / 462295 two-macro,release_2_4.rst
frame_rules_trial,39e84e3,routed trials of all three layouts from the frame rules (nearest mark in the window and agreeing frames); standard scan netlist 54.58% against 53% within 1.5 points (open under signoff/pending utilization_standard); not signed off,13,24806 standard (sign-off figure of an earlier trial),29508 standard / 30524 compact / 29682 two-macro,54.58 standard / 69.51 compact / 54.16 two-macro (scan netlist before repair),0.704 standard / 0.559 compact (flow report at 7.142 ns); 1.457 two-macro (flow report at 8.695 ns),not recorded,not recorded,not recorded,not recorded,0.144 standard / 0.147 compact / 0.145 two-macro (flow report fast corner),not recorded,not recorded,,frame_rules.rst
release_2_5,bf9096f,signoff PASS on all five configurations with --record; the frame rules of the timing loop with the frame detector in less area; all three layouts laid out anew; the standard layout within its power goals (22.406 mW at 115 MHz and 26.501 mW at 140 MHz),13,24008 standard / 25013 compact / 24832 two-macro,29285 standard / 30223 compact / 29590 two-macro,54.47 standard / 69.33 compact / 54.13 two-macro,0.652 standard / 0.498 compact (140 MHz); 1.384 two-macro (115 MHz),0.000,not recorded,not recorded,not recorded,0.116 standard / 0.108 compact / 0.103 two-macro,not recorded,0,464693 standard / 477670 compact / 469389 two-macro,release_2_5.rst
mark_lengths,8d3bcff,routed layouts of all three from the frame marks with lengths; a trial sign-off of butterwort_tr_140 on the standard layout (all checks but record passed) and a power run of butterwort_tr (22.59992 mW); standard scan netlist 54.58% against 53% within 1.5 points (open under signoff/pending utilization_standard),13,24184 standard,29567 standard / 30500 compact / 29716 two-macro,54.58 standard / 69.57 compact / 54.19 two-macro,0.585 standard (140 MHz),0.000,not recorded,not recorded,not recorded,0.121 standard,not recorded,not recorded,470185 standard,mark_lengths.rst
release_2_6,3e5e91b,signoff PASS on all five configurations with --record; frame marks weighed by their length; all three layouts laid out anew; the standard layout within its power goals (22.59992 mW at 115 MHz and 26.735 mW at 140 MHz); standard utilization 54.58% open under signoff/pending utilization_standard,13,24184 standard / 25142 compact / 24877 two-macro,29567 standard / 30500 compact / 29716 two-macro,54.58 standard / 69.57 compact / 54.19 two-macro,0.585 standard / 0.432 compact (140 MHz); 1.280 two-macro (115 MHz),0.000,not recorded,not recorded,not recorded,0.121 standard / 0.107 compact / 0.106 two-macro,not recorded,0,470185 standard / 478947 compact / 469012 two-macro,release_2_6.rst
