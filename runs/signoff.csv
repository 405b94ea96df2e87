name,figure,value
fcu,bench_quads_per_kcycle,486
fcu,cell_area_um2,2125.84
fcu,core_area_um2,82889
fcu,die_area_um2,85466.3
fcu,excepted_endpoints,824
fcu,exceptions,14
fcu,hold_slack_ns,0.008015
fcu,max_delays_ns,1.04167
fcu,period_ns,1.04167
fcu,power_mw,211.688
fcu,setup_slack_ns,0.043548
fcu,synth_cells,10695
fcu,timed_endpoints,12496
fcu,wire_length_um,179534
fcu_bank,bench_quads_per_kcycle,486
fcu_bank,cell_area_um2,3563.99
fcu_bank,core_area_um2,12177.2
fcu_bank,die_area_um2,13157
fcu_bank,excepted_endpoints,0
fcu_bank,exceptions,2
fcu_bank,hold_slack_ns,0.00486
fcu_bank,period_ns,1.04167
fcu_bank,power_mw,42.138
fcu_bank,setup_slack_ns,0.135076
fcu_bank,synth_cells,21199
fcu_bank,timed_endpoints,15748
fcu_bank,wire_length_um,152212
fcu_bank_eco,bench_quads_per_kcycle,486
fcu_bank_eco,cell_area_um2,3563.99
fcu_bank_eco,core_area_um2,12177.2
fcu_bank_eco,die_area_um2,13157
fcu_bank_eco,excepted_endpoints,0
fcu_bank_eco,exceptions,2
fcu_bank_eco,hold_slack_ns,0.00486
fcu_bank_eco,period_ns,1
fcu_bank_eco,power_mw,43.3513
fcu_bank_eco,setup_slack_ns,0.09341
fcu_bank_eco,synth_cells,21199
fcu_bank_eco,timed_endpoints,15748
fcu_bank_eco,wire_length_um,152212
fcu_eco,bench_quads_per_kcycle,486
fcu_eco,cell_area_um2,2125.84
fcu_eco,core_area_um2,82889
fcu_eco,die_area_um2,85466.3
fcu_eco,excepted_endpoints,824
fcu_eco,exceptions,14
fcu_eco,hold_slack_ns,0.008015
fcu_eco,max_delays_ns,1
fcu_eco,period_ns,1
fcu_eco,power_mw,217.73
fcu_eco,setup_slack_ns,0.022715
fcu_eco,synth_cells,10695
fcu_eco,timed_endpoints,12496
fcu_eco,wire_length_um,179534
fcu_mfix,bench_quads_per_kcycle,486
fcu_mfix,cell_area_um2,2125.84
fcu_mfix,core_area_um2,82889
fcu_mfix,die_area_um2,85466.3
fcu_mfix,excepted_endpoints,828
fcu_mfix,exceptions,14
fcu_mfix,hold_slack_ns,0.008015
fcu_mfix,max_delays_ns,1
fcu_mfix,period_ns,1
fcu_mfix,power_mw,217.734
fcu_mfix,setup_slack_ns,0.02305
fcu_mfix,synth_cells,10686
fcu_mfix,timed_endpoints,12502
fcu_mfix,wire_length_um,179794
