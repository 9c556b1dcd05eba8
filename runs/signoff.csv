name,figure,value
carrier_demod,bench_carrier_msps,20.25
carrier_demod,cell_area_um2,473415
carrier_demod,core_area_um2,1.41519e+06
carrier_demod,die_area_um2,1.428e+06
carrier_demod,excepted_endpoints,10
carrier_demod,exceptions,7
carrier_demod,hold_slack_ns,0.095434
carrier_demod,max_delays_ns,2
carrier_demod,period_ns,7.518
carrier_demod,power_mw,18.4208
carrier_demod,setup_slack_ns,0.966129
carrier_demod,synth_cells,27726
carrier_demod,timed_endpoints,16641
carrier_demod,wire_length_um,1.50895e+06
carrier_demod_eco,bench_carrier_msps,20.25
carrier_demod_eco,cell_area_um2,559414
carrier_demod_eco,core_area_um2,1.41519e+06
carrier_demod_eco,die_area_um2,1.428e+06
carrier_demod_eco,excepted_endpoints,10
carrier_demod_eco,exceptions,7
carrier_demod_eco,hold_slack_ns,0.098767
carrier_demod_eco,max_delays_ns,2
carrier_demod_eco,period_ns,7.518
carrier_demod_eco,power_mw,20.4551
carrier_demod_eco,setup_slack_ns,0.376227
carrier_demod_eco,synth_cells,27726
carrier_demod_eco,timed_endpoints,16641
carrier_demod_eco,wire_length_um,1.66213e+06
numfor_demod,bench_carrier_msps,20.25
numfor_demod,cell_area_um2,225889
numfor_demod,core_area_um2,7.90471e+06
numfor_demod,die_area_um2,7.9524e+06
numfor_demod,excepted_endpoints,42
numfor_demod,exceptions,15
numfor_demod,hold_slack_ns,0.070359
numfor_demod,max_delays_ns,32
numfor_demod,period_ns,7.518
numfor_demod,power_mw,80.141
numfor_demod,setup_slack_ns,0.970049
numfor_demod,synth_cells,4647
numfor_demod,timed_endpoints,12133
numfor_demod,wire_length_um,1.43471e+06
numfor_demod_eco,bench_carrier_msps,20.25
numfor_demod_eco,cell_area_um2,242788
numfor_demod_eco,core_area_um2,7.90471e+06
numfor_demod_eco,die_area_um2,7.9524e+06
numfor_demod_eco,excepted_endpoints,42
numfor_demod_eco,exceptions,15
numfor_demod_eco,hold_slack_ns,0.071422
numfor_demod_eco,max_delays_ns,32
numfor_demod_eco,period_ns,7.518
numfor_demod_eco,power_mw,88.5371
numfor_demod_eco,setup_slack_ns,0.39241
numfor_demod_eco,synth_cells,4647
numfor_demod_eco,timed_endpoints,12133
numfor_demod_eco,wire_length_um,1.45656e+06
