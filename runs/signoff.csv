name,figure,value
carrier_demod,bench_carrier_msps,20.25
carrier_demod,cell_area_um2,399351
carrier_demod,core_area_um2,1.41519e+06
carrier_demod,die_area_um2,1.428e+06
carrier_demod,excepted_endpoints,10
carrier_demod,exceptions,7
carrier_demod,hold_slack_ns,0.065145
carrier_demod,max_delays_ns,2
carrier_demod,period_ns,7.518
carrier_demod,power_mw,15.3762
carrier_demod,setup_slack_ns,0.353394
carrier_demod,synth_cells,23450
carrier_demod,timed_endpoints,13476
carrier_demod,wire_length_um,1.29857e+06
carrier_demod_eco,bench_carrier_msps,20.25
carrier_demod_eco,cell_area_um2,471485
carrier_demod_eco,core_area_um2,1.41519e+06
carrier_demod_eco,die_area_um2,1.428e+06
carrier_demod_eco,excepted_endpoints,10
carrier_demod_eco,exceptions,7
carrier_demod_eco,hold_slack_ns,0.066024
carrier_demod_eco,max_delays_ns,2
carrier_demod_eco,period_ns,7.518
carrier_demod_eco,power_mw,17.0995
carrier_demod_eco,setup_slack_ns,0.170704
carrier_demod_eco,synth_cells,23450
carrier_demod_eco,timed_endpoints,13476
carrier_demod_eco,wire_length_um,1.43303e+06
carrier_demod_fix,bench_carrier_msps,20.25
carrier_demod_fix,cell_area_um2,471485
carrier_demod_fix,core_area_um2,1.41519e+06
carrier_demod_fix,die_area_um2,1.428e+06
carrier_demod_fix,excepted_endpoints,10
carrier_demod_fix,exceptions,7
carrier_demod_fix,hold_slack_ns,0.066039
carrier_demod_fix,max_delays_ns,2
carrier_demod_fix,period_ns,7.518
carrier_demod_fix,power_mw,17.101
carrier_demod_fix,setup_slack_ns,0.170705
carrier_demod_fix,synth_cells,23543
carrier_demod_fix,timed_endpoints,13476
carrier_demod_fix,wire_length_um,1.43381e+06
numfor_demod,bench_carrier_msps,20.25
numfor_demod,cell_area_um2,223641
numfor_demod,core_area_um2,7.90471e+06
numfor_demod,die_area_um2,7.9524e+06
numfor_demod,excepted_endpoints,42
numfor_demod,exceptions,15
numfor_demod,hold_slack_ns,0.069117
numfor_demod,max_delays_ns,32
numfor_demod,period_ns,7.518
numfor_demod,power_mw,67.2464
numfor_demod,setup_slack_ns,1.08058
numfor_demod,synth_cells,4607
numfor_demod,timed_endpoints,12133
numfor_demod,wire_length_um,1.43422e+06
numfor_demod_eco,bench_carrier_msps,20.25
numfor_demod_eco,cell_area_um2,237597
numfor_demod_eco,core_area_um2,7.90471e+06
numfor_demod_eco,die_area_um2,7.9524e+06
numfor_demod_eco,excepted_endpoints,42
numfor_demod_eco,exceptions,15
numfor_demod_eco,hold_slack_ns,0.068115
numfor_demod_eco,max_delays_ns,32
numfor_demod_eco,period_ns,7.518
numfor_demod_eco,power_mw,74.3588
numfor_demod_eco,setup_slack_ns,0.782891
numfor_demod_eco,synth_cells,4607
numfor_demod_eco,timed_endpoints,12133
numfor_demod_eco,wire_length_um,1.45407e+06
numfor_demod_fix,bench_carrier_msps,20.25
numfor_demod_fix,cell_area_um2,237597
numfor_demod_fix,core_area_um2,7.90471e+06
numfor_demod_fix,die_area_um2,7.9524e+06
numfor_demod_fix,excepted_endpoints,42
numfor_demod_fix,exceptions,15
numfor_demod_fix,hold_slack_ns,0.068115
numfor_demod_fix,max_delays_ns,32
numfor_demod_fix,period_ns,7.518
numfor_demod_fix,power_mw,74.3662
numfor_demod_fix,setup_slack_ns,0.782891
numfor_demod_fix,synth_cells,4607
numfor_demod_fix,timed_endpoints,12133
numfor_demod_fix,wire_length_um,1.45407e+06
