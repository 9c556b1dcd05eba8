name,figure,value
carrier_demod,bench_carrier_msps,20.25
carrier_demod,cell_area_um2,398448
carrier_demod,core_area_um2,1.41519e+06
carrier_demod,die_area_um2,1.428e+06
carrier_demod,excepted_endpoints,10
carrier_demod,exceptions,7
carrier_demod,hold_slack_ns,0.05273
carrier_demod,max_delays_ns,2
carrier_demod,period_ns,7.518
carrier_demod,power_mw,15.2975
carrier_demod,setup_slack_ns,0.683186
carrier_demod,synth_cells,23450
carrier_demod,timed_endpoints,13518
carrier_demod,wire_length_um,1.30419e+06
carrier_demod_eco,bench_carrier_msps,20.25
carrier_demod_eco,cell_area_um2,472005
carrier_demod_eco,core_area_um2,1.41519e+06
carrier_demod_eco,die_area_um2,1.428e+06
carrier_demod_eco,excepted_endpoints,10
carrier_demod_eco,exceptions,7
carrier_demod_eco,hold_slack_ns,0.054897
carrier_demod_eco,max_delays_ns,2
carrier_demod_eco,period_ns,7.518
carrier_demod_eco,power_mw,17.1251
carrier_demod_eco,setup_slack_ns,0.159053
carrier_demod_eco,synth_cells,23450
carrier_demod_eco,timed_endpoints,13518
carrier_demod_eco,wire_length_um,1.43285e+06
carrier_demod_fix,bench_carrier_msps,20.25
carrier_demod_fix,cell_area_um2,472005
carrier_demod_fix,core_area_um2,1.41519e+06
carrier_demod_fix,die_area_um2,1.428e+06
carrier_demod_fix,excepted_endpoints,10
carrier_demod_fix,exceptions,7
carrier_demod_fix,hold_slack_ns,0.054916
carrier_demod_fix,max_delays_ns,2
carrier_demod_fix,period_ns,7.518
carrier_demod_fix,power_mw,17.1265
carrier_demod_fix,setup_slack_ns,0.159053
carrier_demod_fix,synth_cells,23543
carrier_demod_fix,timed_endpoints,13518
carrier_demod_fix,wire_length_um,1.43364e+06
numfor_demod,bench_carrier_msps,20.25
numfor_demod,cell_area_um2,224717
numfor_demod,core_area_um2,7.90471e+06
numfor_demod,die_area_um2,7.9524e+06
numfor_demod,excepted_endpoints,42
numfor_demod,exceptions,15
numfor_demod,hold_slack_ns,0.07292
numfor_demod,max_delays_ns,32
numfor_demod,period_ns,7.518
numfor_demod,power_mw,66.9172
numfor_demod,setup_slack_ns,1.10231
numfor_demod,synth_cells,4607
numfor_demod,timed_endpoints,12181
numfor_demod,wire_length_um,1.42846e+06
numfor_demod_eco,bench_carrier_msps,20.25
numfor_demod_eco,cell_area_um2,239423
numfor_demod_eco,core_area_um2,7.90471e+06
numfor_demod_eco,die_area_um2,7.9524e+06
numfor_demod_eco,excepted_endpoints,42
numfor_demod_eco,exceptions,15
numfor_demod_eco,hold_slack_ns,0.071538
numfor_demod_eco,max_delays_ns,32
numfor_demod_eco,period_ns,7.518
numfor_demod_eco,power_mw,74.4504
numfor_demod_eco,setup_slack_ns,0.703944
numfor_demod_eco,synth_cells,4607
numfor_demod_eco,timed_endpoints,12181
numfor_demod_eco,wire_length_um,1.44874e+06
numfor_demod_fix,bench_carrier_msps,20.25
numfor_demod_fix,cell_area_um2,239423
numfor_demod_fix,core_area_um2,7.90471e+06
numfor_demod_fix,die_area_um2,7.9524e+06
numfor_demod_fix,excepted_endpoints,42
numfor_demod_fix,exceptions,15
numfor_demod_fix,hold_slack_ns,0.071538
numfor_demod_fix,max_delays_ns,32
numfor_demod_fix,period_ns,7.518
numfor_demod_fix,power_mw,74.4571
numfor_demod_fix,setup_slack_ns,0.703944
numfor_demod_fix,synth_cells,4607
numfor_demod_fix,timed_endpoints,12181
numfor_demod_fix,wire_length_um,1.44874e+06
