name,figure,value
fcu,bench_quads_per_kcycle,486
fcu,cell_area_um2,2101.47
fcu,core_area_um2,82889
fcu,die_area_um2,85466.3
fcu,excepted_endpoints,828
fcu,exceptions,14
fcu,hold_slack_ns,0.008131
fcu,max_delays_ns,1.04167
fcu,period_ns,1.04167
fcu,power_mw,151.13
fcu,setup_slack_ns,0.046334
fcu,synth_cells,10696
fcu,timed_endpoints,12528
fcu,wire_length_um,178296
fcu_bank,bench_quads_per_kcycle,486
fcu_bank,cell_area_um2,3546.82
fcu_bank,core_area_um2,12177.2
fcu_bank,die_area_um2,13157
fcu_bank,excepted_endpoints,0
fcu_bank,exceptions,2
fcu_bank,hold_slack_ns,0.007352
fcu_bank,period_ns,1.04167
fcu_bank,power_mw,30.5311
fcu_bank,setup_slack_ns,0.106173
fcu_bank,synth_cells,21167
fcu_bank,timed_endpoints,15766
fcu_bank,wire_length_um,151678
fcu_bank_eco,bench_quads_per_kcycle,486
fcu_bank_eco,cell_area_um2,3546.82
fcu_bank_eco,core_area_um2,12177.2
fcu_bank_eco,die_area_um2,13157
fcu_bank_eco,excepted_endpoints,0
fcu_bank_eco,exceptions,2
fcu_bank_eco,hold_slack_ns,0.007352
fcu_bank_eco,period_ns,1
fcu_bank_eco,power_mw,31.253
fcu_bank_eco,setup_slack_ns,0.064507
fcu_bank_eco,synth_cells,21167
fcu_bank_eco,timed_endpoints,15766
fcu_bank_eco,wire_length_um,151678
fcu_eco,bench_quads_per_kcycle,486
fcu_eco,cell_area_um2,2101.47
fcu_eco,core_area_um2,82889
fcu_eco,die_area_um2,85466.3
fcu_eco,excepted_endpoints,828
fcu_eco,exceptions,14
fcu_eco,hold_slack_ns,0.008131
fcu_eco,max_delays_ns,1
fcu_eco,period_ns,1
fcu_eco,power_mw,154.609
fcu_eco,setup_slack_ns,0.025501
fcu_eco,synth_cells,10696
fcu_eco,timed_endpoints,12528
fcu_eco,wire_length_um,178296
