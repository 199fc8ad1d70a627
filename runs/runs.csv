run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,util_pct,record
constraints_early_1,prach_branch,synthesis,,,,,,,,constraints_early.rst
constraints_early_2,prach_branch,synthesis,,,,,,,,constraints_early.rst
prach_top_place_1,prach_top,detailed placement (failed),,,,0.088,,1348928,93.8,prach_top_place.rst
prach_top_place_2,prach_top,global placement (failed),,,,,,,,prach_top_place.rst
prach_top_place_3,prach_top,placement,0.000,0.00,-0.289,0.0975,,1100022,68.3,prach_top_place.rst
prach_branch_pdn_1,prach_branch,power grid (failed),,,,,,,,prach_branch_place.rst
prach_branch_place_1,prach_branch,placement,-0.077,-0.56,-0.292,0.099,,340557,55.4,prach_branch_place.rst
prach_branch_place_2,prach_branch,placement,0.000,0.00,-0.298,0.099,,365683,59.5,prach_branch_place.rst
prach_branch_place_3,prach_branch,placement,-0.287,-0.68,-0.291,0.099,,368321,59.9,prach_branch_place.rst
prach_branch_place_4,prach_branch,placement,0.000,0.00,-0.290,0.099,,367354,59.7,prach_branch_place.rst
prach_branch_cts_1,prach_branch,clock tree,0.000,0.00,0.100,,,382483,62.2,prach_branch_cts.rst
prach_branch_place_5,prach_branch,placement,0.000,0.00,-0.293,0.097,,365776,59.5,prach_branch_congestion.rst
prach_branch_cts_2,prach_branch,clock tree,0.000,0.00,0.100,,,380378,61.9,prach_branch_congestion.rst
prach_branch_place_6,prach_branch,placement,0.000,0.00,-0.287,0.097,,365502,59.2,prach_branch_congestion.rst
prach_branch_cts_3,prach_branch,clock tree,0.000,0.00,0.099,,,380416,61.6,prach_branch_congestion.rst
prach_branch_route_trial_1,prach_branch,detailed routing (trial),,,,,0,,,prach_branch_congestion.rst
prach_branch_place_7,prach_branch,placement,0.000,0.00,-0.291,0.097,,365821,59.2,prach_branch_congestion.rst
prach_branch_cts_4,prach_branch,clock tree,0.000,0.00,0.100,,,381423,61.7,prach_branch_congestion.rst
prach_top_pdn_1,prach_top,power grid (failed),,,,,,,,prach_top_pdn.rst
prach_top_pdn_2,prach_top,power grid,,,,,,,,prach_top_pdn.rst
prach_top_cts_1,prach_top,clock tree,0.000,0.00,0.100,,,1210869,75.1,prach_top_cts.rst
prach_top_cts_2,prach_top,clock tree,-0.662,-7.68,-0.078,,,1224733,,prach_top_cts.rst
prach_top_cts_3,prach_top,clock tree,-1.111,-70.03,-1.436,,,,,prach_top_cts.rst
prach_top_groute_1,prach_top,global route (overflow),-1.498,-125.44,-0.297,23%,,1227592,76.2,prach_top_groute.rst
prach_top_groute_2,prach_top,global route (overflow),,,,26%,,,,prach_top_groute.rst
prach_top_groute_3,prach_top,global route (overflow),-1.937,-277.66,-0.070,23%,,1258618,78.1,prach_top_groute.rst
prach_top_groute_4,prach_top,global route (overflow),-14.914,-651.89,-0.351,27%,,1211208,75.2,prach_top_groute.rst
prach_top_groute_5,prach_top,global route (overflow),-1.414,-24.01,-0.254,11%,,1215946,75.5,prach_top_groute.rst
prach_top_groute_6,prach_top,global route (overflow),,,,18%,,,,prach_top_groute.rst
prach_top_groute_7,prach_top,global route (overflow),-2.870,-91.86,-0.305,12%,,1221490,75.8,prach_top_groute.rst
prach_top_groute_outline,prach_top,global route (outline trial),-2.990,-25.97,0.100,4%,,1176051,44.4,prach_top_groute.rst
prach_top_groute_8,prach_top,global route (overflow),-1.434,-44.97,-0.612,9%,,1204805,74.8,prach_top_groute.rst
prach_top_groute_9,prach_top,global route (overflow),-2.841,-203.41,-0.203,11%,,1268418,78.7,prach_top_groute.rst
prach_top_cts_4,prach_top,clock tree,0.000,0.00,0.100,,,1189795,73.8,prach_top_cts.rst
prach_branch_cts_5,prach_branch,clock tree (Metal4-Metal5 tree; SRAM branch from the pin),0.000,0.00,-0.920,,,377141,61.0,prach_branch_route.rst
prach_branch_groute_1,prach_branch,global route (no adjustment),-0.673,-1.40,-0.181,,,381846,61.8,prach_branch_route.rst
prach_branch_route_1,prach_branch,detailed routing,0.000,0.00,0.102,,0,391880,63.4,prach_branch_route.rst
prach_branch_signoff_1,prach_branch,sign-off (FAIL),0.000,0.00,0.079,,0,391880,63.4,prach_branch_route.rst
prach_branch_route_2,prach_branch,detailed routing,0.000,0.00,0.102,,0,392627,63.5,prach_branch_route.rst
prach_branch_groute_3,prach_branch,global route (no adjustment),-0.365,-0.73,-0.207,,,377979,61.2,prach_branch_route.rst
prach_branch_route_3,prach_branch,detailed routing,0.000,0.00,0.101,,0,386048,62.5,prach_branch_route.rst
prach_branch_signoff_2,prach_branch,sign-off (FAIL),0.000,0.00,0.089,,0,386048,62.5,prach_branch_route.rst
prach_branch_groute_4,prach_branch,global route (no adjustment),-1.721,-6.52,-0.246,,,377334,61.1,prach_branch_route.rst
prach_branch_route_4,prach_branch,detailed routing,0.000,0.00,0.101,,0,388055,62.8,prach_branch_route.rst
prach_branch_signoff_3,prach_branch,sign-off (FAIL),-0.319,-0.32,0.096,,0,388055,62.8,prach_branch_route.rst
constraints_early_3,prach_top,placement,,,,,,,,constraints_early.rst
prach_top_synth_2,prach_top,synthesis (record FIFO and zone search in the banks),,,,,,494569,,lanes.rst
prach_top_groute_A,prach_top,global route (overflow),0.000,0.00,0.075,8%,,,71.5,prach_top_route.rst
prach_top_groute_B,prach_top,global route (overflow),0.000,0.00,0.094,,,,71.4,prach_top_route.rst
prach_top_groute_C,prach_top,global route,0.000,0.00,0.101,0%,,,70.6,prach_top_route.rst
prach_top_route_1,prach_top,detailed routing,0.000,0.00,0.101,,0,655383,70.6,prach_top_route.rst
prach_top_signoff_slack_1,prach_top,sign-off timing (first routed),-1.324,,-4.837,,0,655383,70.6,prach_top_route.rst
prach_top_route_9,prach_top,detailed routing,0.000,0.00,0.069,0%,0,672141,72.4,prach_top_route.rst
prach_top_signoff_slack_5,prach_top,sign-off timing (func and bist met),-0.991,,-3.865,,0,672141,72.4,prach_top_route.rst
prach_branch_groute_5,prach_branch,global route (scan pins under the bank; clock pin by place_pins),0.000,0.00,-0.197,580 edges,,377930,61.2,prach_branch_closure.rst
prach_branch_route_5,prach_branch,detailed routing (same pins; run 4's tree),0.000,0.00,0.101,,0,,,prach_branch_closure.rst
prach_branch_signoff_4,prach_branch,sign-off slack and electrical (FAIL electrical),0.000,0.00,0.094,,0,,,prach_branch_closure.rst
prach_branch_groute_6,prach_branch,global route (trial: scan pins reversed; clock pin by place_pins),-1.920,,,1148 edges,,,,prach_branch_closure.rst
prach_branch_groute_7,prach_branch,global route (trial: run 4's pins one track east),0.000,,,32 edges,,,,prach_branch_closure.rst
prach_branch_groute_8,prach_branch,global route (clock pin at 813 um; run 4's tree),-0.885,,,0 edges,,,,prach_branch_closure.rst
prach_branch_route_6,prach_branch,detailed routing (run D: inverter tree; banks behind a root buffer),0.000,0.00,0.108,,0,391433,63.4,prach_branch_closure.rst
prach_branch_signoff_5,prach_branch,sign-off slack and electrical (run D),0.000,0.00,0.126,,0,391433,63.4,prach_branch_closure.rst
prach_branch_cts_6,prach_branch,clock tree (run 5: inverters; north band branch; bank buffers on the port),0.000,0.00,-0.969,,,376071,60.9,prach_branch_closure.rst
prach_branch_groute_9,prach_branch,global route (run 5),-0.311,-1.02,-0.192,0 edges,,376931,61.0,prach_branch_closure.rst
prach_branch_route_7,prach_branch,detailed routing (run 5),0.000,0.00,0.100,,0,386640,62.6,prach_branch_closure.rst
prach_branch_signoff_6,prach_branch,sign-off (OPEN: mutants),0.000,0.00,0.104,,0,386640,62.6,prach_branch_closure.rst
prach_branch_route_8,prach_branch,detailed routing (trial: bank buffers buf_8 and buf_4),0.000,0.00,0.101,,0,388545,62.9,prach_branch_closure.rst
prach_branch_route_9,prach_branch,detailed routing (trial: bank buffers buf_8),0.000,0.00,0.139,,0,388713,62.9,prach_branch_closure.rst
prach_top_signoff_10,prach_top,sign-off slack (baseline at the frozen RTL; layout rebuilt),-1.214,,-3.058,,,,,prach_top_closure.rst
prach_top_groute_11,prach_top,global route (run A: port registers under the banks; strip 3.78 um above the partitions),-1.008,-58.60,0.082,,,710256,78.9,prach_top_closure.rst
prach_top_groute_12,prach_top,global route (run B: SRAM row 2 um under the partitions; port registers beside the correlation outputs),-0.408,-22.39,0.081,,,,,prach_top_closure.rst
prach_top_signoff_13,prach_top,sign-off slack and electrical (run B; FAIL electrical),-0.716,,-1.007,,0,,,prach_top_closure.rst
prach_top_signoff_14,prach_top,sign-off slack and electrical (run C: ECO stages; TAP bounded as a crossing in test),-0.585,,0.062,,0,,,prach_top_closure.rst
prach_top_groute_15,prach_top,global route (run D: APB and TAP region; margin 0.25; repair effort),0.306,0.00,0.094,,,,,prach_top_closure.rst
prach_top_signoff_16,prach_top,sign-off slack and electrical (run D),-0.126,,0.050,,0,,,prach_top_closure.rst
prach_top_signoff_17,prach_top,sign-off slack and electrical (run E: ECO setup margin 0.5),0.146,,-0.0005,,0,,,prach_top_closure.rst
prach_top_signoff_18,prach_top,sign-off slack and electrical (run F: APB mux at the clock pin),0.150,,-0.099,,0,,,prach_top_closure.rst
prach_top_signoff_19,prach_top,sign-off slack and electrical (run G: every clock mux fixed at the clock pin; PASS),0.022,0.00,0.092,,0,707485,75.0,prach_top_closure.rst
prach_top_signoff_20,prach_top,sign-off slack (run H: group-clock test constraints),-0.218,,0.050,,0,,,prach_top_closure.rst
prach_top_signoff_21,prach_top,sign-off slack (run I: function stage carries the links' test hold),-0.628,,,,0,,,prach_top_closure.rst
prach_top_signoff_22,prach_top,sign-off slack (run J: function repair margin 0.9 ns),-0.448,,,,0,,,prach_top_closure.rst
prach_top_signoff_23,prach_top,sign-off slack (run K: capture repair first),-0.384,,,,0,,,prach_top_closure.rst
prach_top_eco_24,prach_top,routed repair (run L: 0.5 ns edge limit; stopped),,,,,,,,prach_top_closure.rst
prach_top_signoff_25,prach_top,sign-off slack (run M: idle flag beside the shadow),-0.284,,,,0,,,prach_top_closure.rst
prach_top_signoff_26,prach_top,sign-off slack (run N: links' test hold in the function stage),-2.689,,,,0,,,prach_top_closure.rst
prach_top_signoff_27,prach_top,sign-off slack (run P: tester protocol constraints and clock root),0.509,,0.056,,0,697415,,prach_top_protocol.rst
prach_top_eco_28,prach_top,routed repair trial on sign-off's extraction (release 1.0's route),0.028,,0.040,,0,721356,,prach_top_correlation.rst
prach_top_eco_29,prach_top,one ECO stage of four modes at two corners (run P's route),0.175,,0.105,,0,,,repair_scenes.rst
prach_top_signoff_30,prach_top,sign-off slack (run Q: power combiner split and one ECO stage),0.460,,0.103,,0,712798,,prach_top_release11.rst
prach_branch_signoff_31,prach_branch,sign-off slack (sign-off's estimates and tie trees removed; insertion 1.251 ns),0.202,,0.101,,0,390575,,prach_branch_eco.rst
prach_branch_signoff_32,prach_branch,sign-off slack (tie trees removed; insertion 1.255 ns),0.468,,0.118,,0,,,prach_branch_eco.rst
prach_branch_signoff_33,prach_branch,sign-off slack (release 1.0's estimates and placement with the ECO stage; insertion 1.175 ns),0.551,,0.125,,0,,,prach_branch_eco.rst
prach_top_signoff_34,prach_top,sign-off slack (run R: rounds read each extraction; margin 0),-0.077,,0.110,,0,722748,,prach_top_release11.rst
prach_top_signoff_35,prach_top,sign-off slack (run S: ECO aims 0.1 ns past zero),0.147,,0.110,,0,723106,,prach_top_release11.rst
prach_branch_release_36,prach_branch,release sign-off (commit bb3213d): SIGNOFF PASS,0.543,,0.069,,0,388131,,release.rst
prach_top_release_37,prach_top,release sign-off (commit bb3213d): SIGNOFF PASS; flat timing -0.081,0.174,,0.095,,0,725198,,release.rst
prach_top_release_38,prach_top,release sign-off (commit 06088eb): SIGNOFF PASS; own checks pass,0.193,,0.093,,0,725379,,release.rst
prach_branch_spares_39,prach_branch,final with spares (commit 97064fa); 12 sign-off checks pass,0.345,,0.075,,0,396942,78.3,spares.rst
prach_top_spares_40,prach_top,final with spares (commit 97064fa); ECO misses setup,-0.371,-7.14,0.104,,0,734106,87.4,spares.rst
prach_top_spares_41,prach_top,eco without the top's spares (partition views of run 39),-0.243,-0.85,0.110,,0,719622,87.2,spares.rst
prach_branch_signoff_42,prach_branch,make signoff (commit 338f107): every check passes but record,0.694,,0.077,,0,396523,,transition_limits.rst
prach_branch_release_43,prach_branch,release sign-off (commit 338f107): SIGNOFF PASS; own checks pass; insertion 1.297 ns,0.694,,0.077,,0,396523,,release.rst
prach_top_eco_44,prach_top,ECO end (run 9): 25 transitions over the limit,-0.428,,0.097,,0,,,transition_limits.rst
prach_top_eco_45,prach_top,ECO end (run 10): 5 transitions over the limit; setup with the 0.5 ns output margin,0.095,,0.108,,0,,,transition_limits.rst
prach_top_eco_46,prach_top,ECO end (run 12; commit 80ee6d2): 35 transitions over the limit; setup with the 0.5 ns output margin,0.079,,0.032,,0,,,transition_limits.rst
prach_top_eco_47,prach_top,ECO end (branch links on virtual clocks; partition outputs at 10 fF): 42 transitions over the limit; a buffer-only trial took them to 50 and was taken back; setup with the 0.5 ns output margin,-0.010,,0.085,,0,,,transition_limits.rst
prach_branch_signoff_48,prach_branch,make signoff (commit af16118; outputs loaded with 0.1 pF; sizing-first ECO): every check passes but record; insertion 1.257 ns,0.434,,0.062,,0,401523,,transition_limits.rst
prach_top_signoff_49,prach_top,make signoff (commit af16118): 1 transition net over the limit on test_mode's tree (1.119 ns); sdc fails u_branch0's links in capture; crossings fails an entry that matches nothing,,,,,0,,,transition_limits.rst
prach_top_signoff_50,prach_top,make signoff (commit 8247a56): electrical passes; lock refuses a budget counted from the clock pin; stopped before DRC and LVS,0.100,,0.100,,0,,,scan_enable.rst
prach_top_signoff_51,prach_top,make signoff (commit de2f60e; development build without the partition's run): every check passes but drc/lvs/levels (the partition not judged in that build) and record,0.100,,0.100,,0,751559,,transition_limits.rst
prach_branch_release_52,prach_branch,release sign-off (commit 48e28f1): SIGNOFF PASS; own checks pass; insertion 1.257 ns,0.434,,0.062,,0,401523,,release.rst
prach_top_release_53,prach_top,release sign-off (commit 48e28f1): SIGNOFF PASS; own checks and netlist simulations pass,0.100,,0.100,,0,751559,,release.rst
prach_top_status_1,prach_top,synthesis (STATUS[5] profile stream synchronised; release 1.2 gave 515416),,,,,,515546,,status_synchronised.rst
prach_top_status_2,prach_top,ECO trial on an earlier build of the top with spares (12 spares wired; start -0.012 setup),-0.013,-0.01,0.108,,0,736429,87.4,status_synchronised.rst
prach_top_status_3,prach_top,ECO stage on release 1.2's top (commit 09851b6): stopped; no load select shared by status_data[4] and [3],,,,,,,,status_synchronised.rst
prach_top_status_4,prach_top,ECO stage (commit b8c56a8): 12 spares wired; 33 nets routed again,0.101,0.00,0.098,,0,751559,87.6,status_synchronised.rst
prach_branch_status_5,prach_branch,make signoff for the ECO (commit 7223c04): SIGNOFF FAIL on record alone (setup 0.434 against 0.694 recorded),0.434,,0.062,,0,401523,78.6,status_synchronised.rst
prach_top_status_6,prach_top,make eco-signoff (commit 4bd0473): SIGNOFF FAIL on levels alone; netlist X check fails on scan_out[15],0.093,,0.100,,0,751559,87.6,status_synchronised.rst
prach_top_status_7,prach_top,ECO stage (commit 05869e2): 21 spares wired; 51 nets routed again,0.106,0.00,0.098,,0,751559,87.6,status_synchronised.rst
prach_branch_status_8,prach_branch,make signoff for the ECO (commit 05869e2): SIGNOFF PASS under the release bars; own checks pass,0.434,,0.062,,0,401523,78.6,status_synchronised.rst
prach_top_status_9,prach_top,sign-off of the ECO (commit 05869e2) by hand: 20 checks pass; LVS ran ahead of the partition's run; stopped before DRC ended; own checks and netlist simulations pass,0.098,,0.100,,0,751559,87.6,status_synchronised.rst
prach_branch_release_54,prach_branch,release 1.3 sign-off by make eco-signoff (commit 8a7eab7): SIGNOFF PASS under the release bars; own checks pass; release 1.2's layout,0.434,,0.062,,0,401523,,release.rst
prach_top_release_55,prach_top,release 1.3 sign-off by make eco-signoff (commit 8a7eab7): SIGNOFF PASS (32 checks; frozen passes); own checks and netlist simulations pass,0.098,,0.100,,0,751559,87.6,release.rst
prach_top_handoff_56,prach_top,make eco-handoff and eco-handoff-timing (commit c97cc6c): 29 files; every slack positive; 4 setup differences over 20 ps at fast,0.106,,0.101,,,,,handoff.rst
prach_top_power_57,prach_top,release 1.3's layouts measured over the steady workload window (signoff --only power; clone of 6ace261): 294.57 mW,,,,,,,,power_recovery.rst
prach_branch_baseline_58,prach_branch,release 1.4 baseline: release 1.3's RTL by the normal flow (make signoff at commit aa76d87): SIGNOFF PASS under the release bars; release 1.3's layout; 55.26 mW,0.434,,0.062,,0,401523,,power_recovery.rst
prach_top_baseline_59,prach_top,release 1.4 baseline (make signoff at commit aa76d87): SIGNOFF FAIL on crossings (chain ends on APB registers) and electrical (1.11 ns on the test_mode tree) and record; 294.91 mW; own checks and netlist simulations pass,0.064,,0.098,,0,741040,,power_recovery.rst
prach_branch_leaves_60,prach_branch,clock leaves sized and power recovery on release 1.3's RTL from its spares stage (commit 671e5bb): 51.93 mW,0.185,,0.101,,0,389247,,power_recovery.rst
prach_branch_gated_61,prach_branch,clock gates (commit 2066aa7) with leaves and recovery: 46.70 mW by signoff --only power; routed ECO's transition round taken back (92 transitions left),0.053,,0.098,,0,373046,,power_recovery.rst
prach_top_gated_62,prach_top,gated top (commit cef5427): power recovery round taken back (setup 0.031 ns against 0.05 and 3 transitions),0.119,,0.104,,0,681779,,power_recovery.rst
prach_branch_record_63,prach_branch,make signoff with --record (commit 550c715): SIGNOFF PASS; hold cells 0.732%; 46.74 mW,0.144,,0.049,,0,373275,,power_recovery.rst
prach_top_record_64,prach_top,make signoff with --record (commit 550c715): SIGNOFF PASS; hold cells 2.223% over the 2% limit (1308 hold buffers of the ECO's setup round); netlist simulations pass; 229.66 mW,0.077,,0.101,,0,673982,,power_recovery.rst
prach_top_hold_65,prach_top,routed ECO's hold aim 0.02 ns past its target where met (commit 29379c4) from run 64's route stage: 461 hold buffers; hold cells 1.696%; recovery taken back at 0.10 ns margin,0.128,,0.099,,0,681298,,power_recovery.rst
prach_branch_release_66,prach_branch,release 1.4 sign-off by make signoff in a fresh clone (commit fde42f4): SIGNOFF PASS under the release bars (30 checks); own checks pass; 46.74 mW,0.144,,0.049,,0,373275,,release.rst
prach_top_release_67,prach_top,release 1.4 sign-off by make signoff in a fresh clone (commit fde42f4): SIGNOFF PASS under the release bars (31 checks); own checks and netlist simulations pass; 230.05 mW,0.128,,0.094,,0,681298,,release.rst
prach_top_handoff_68,prach_top,make handoff at both levels and make handoff-timing (commit fde42f4): 28 and 29 files; every slack positive; 2 setup differences over 20 ps at fast,0.129,,0.095,,,,,handoff.rst
prach_top_rtl_69,prach_top,layout of the mended RTL (commit 76f9010 without the placement change): sign-off setup -0.010 ns on u_core_reset to u_branch3/rst_n,-0.010,,0.101,,0,,,rtl_faults.rst
prach_top_rtl_70,prach_top,core reset synchronizer's two flops beside the reset pin; its bypass mux left behind: flow's setup +0.007 ns on the same path,0.007,,,,0,,,rtl_faults.rst
prach_top_rtl_71,prach_top,synchronizer and bypass mux beside the reset pin (commit 693647e): sign-off setup +0.110 ns and hold +0.056 ns,0.110,,0.056,,0,688561,,rtl_faults.rst
prach_top_record_72,prach_top,make signoff with --record on run 71's layout (commit 27c0da2): every check but the bench's run count; 230.79 mW; X check fails on scan_out[13],0.110,,0.056,,0,688561,,rtl_faults.rst
prach_top_scan_73,prach_top,tail check through the repair's inverters (commit 5ff4e67): chain 13's strip holds no reset flop so its tail is unchanged; X check fails,0.110,,0.056,,0,688561,,rtl_faults.rst
prach_top_scan_74,prach_top,chain 13 takes its tail from chain 14: X check passes; ECO's setup -0.040 ns on u_core_reset to u_branch1/rst_n,-0.040,,0.086,,0,,,rtl_faults.rst
prach_top_reset_75,prach_top,partitions' resets on a buffer of their own beside the synchronizer (commit 696abc6): sign-off setup +0.009 ns and hold +0.103 ns; X check passes,0.009,,0.103,,0,,,rtl_faults.rst
prach_top_scan_76,prach_top,chain 13 trades its last flop for chain 14's tail (commit 06b75e4): chains 397 to 398; sign-off setup +0.058 ns and hold +0.100 ns; one transition 1.008 ns at _21705_/B_N,0.058,,0.100,,0,,,rtl_faults.rst
prach_top_slew_77,prach_top,ECO's transition trials count loads within 3% of the limit and split a straight 1.7 mm net halfway (commit 4c390b1): sign-off slack and transitions pass; X check passes,0.058,,0.100,,0,,,rtl_faults.rst
prach_branch_release_78,prach_branch,release 1.5 candidate sign-off in a fresh clone (commit 4c390b1): SIGNOFF PASS under the release bars (30 checks); layout release 1.4's; own checks pass,0.144,,0.049,,0,373275,,release.rst
prach_top_release_79,prach_top,release 1.5 candidate sign-off in a fresh clone (commit 4c390b1): SIGNOFF PASS under the release bars (31 checks); netlist simulations pass; hold cells 2.978% over 2%; 231.33 mW; not declared,0.058,,0.100,,0,700560,,release.rst
prach_top_hold_80,prach_top,routed ECO repairs hold only where under 0.02 ns (commit 4d56972) from the candidate's route stage: 487 hold buffers; hold cells 1.745%; sign-off slack and electrical pass,0.067,,0.078,,0,685742,,hold_cells.rst
prach_branch_release_81,prach_branch,release 1.5 sign-off by make signoff in a fresh clone (commit 36befad): SIGNOFF PASS under the release bars (30 checks); layout release 1.4's; own checks pass,0.144,,0.049,,0,373275,,release.rst
prach_top_release_82,prach_top,release 1.5 sign-off by make signoff in a fresh clone (commit 36befad): SIGNOFF PASS under the release bars (31 checks); own checks and netlist simulations pass; hold cells 1.745%; 230.94 mW,0.067,,0.078,,0,685742,,release.rst
prach_top_handoff_83,prach_top,make handoff at both levels and make handoff-timing (commit 36befad): 28 and 29 files; every slack positive; 2 setup differences over 20 ps at slow (jtag_tdo),0.072,,0.078,,,,,handoff.rst
