name,figure,value
carrier_demod,bench_carrier_msps,20.25
carrier_demod,cell_area_um2,469730
carrier_demod,core_area_um2,1.41519e+06
carrier_demod,die_area_um2,1.428e+06
carrier_demod,excepted_endpoints,10
carrier_demod,exceptions,7
carrier_demod,hold_slack_ns,0.069676
carrier_demod,max_delays_ns,2
carrier_demod,period_ns,7.518
carrier_demod,power_mw,18.04
carrier_demod,setup_slack_ns,0.757598
carrier_demod,synth_cells,27573
carrier_demod,timed_endpoints,16641
carrier_demod,wire_length_um,1.54924e+06
carrier_demod_eco,bench_carrier_msps,20.25
carrier_demod_eco,cell_area_um2,551166
carrier_demod_eco,core_area_um2,1.41519e+06
carrier_demod_eco,die_area_um2,1.428e+06
carrier_demod_eco,excepted_endpoints,10
carrier_demod_eco,exceptions,7
carrier_demod_eco,hold_slack_ns,0.073428
carrier_demod_eco,max_delays_ns,2
carrier_demod_eco,period_ns,7.518
carrier_demod_eco,power_mw,20.045
carrier_demod_eco,setup_slack_ns,0.19838
carrier_demod_eco,synth_cells,27573
carrier_demod_eco,timed_endpoints,16641
carrier_demod_eco,wire_length_um,1.6916e+06
numfor_demod,bench_carrier_msps,20.25
numfor_demod,cell_area_um2,219791
numfor_demod,core_area_um2,7.90471e+06
numfor_demod,die_area_um2,7.9524e+06
numfor_demod,excepted_endpoints,42
numfor_demod,exceptions,15
numfor_demod,hold_slack_ns,0.058272
numfor_demod,max_delays_ns,32
numfor_demod,period_ns,7.518
numfor_demod,power_mw,77.7405
numfor_demod,setup_slack_ns,1.27361
numfor_demod,synth_cells,4644
numfor_demod,timed_endpoints,12133
numfor_demod,wire_length_um,1.38602e+06
numfor_demod_eco,bench_carrier_msps,20.25
numfor_demod_eco,cell_area_um2,233778
numfor_demod_eco,core_area_um2,7.90471e+06
numfor_demod_eco,die_area_um2,7.9524e+06
numfor_demod_eco,excepted_endpoints,42
numfor_demod_eco,exceptions,15
numfor_demod_eco,hold_slack_ns,0.064941
numfor_demod_eco,max_delays_ns,32
numfor_demod_eco,period_ns,7.518
numfor_demod_eco,power_mw,85.9695
numfor_demod_eco,setup_slack_ns,1.11003
numfor_demod_eco,synth_cells,4644
numfor_demod_eco,timed_endpoints,12133
numfor_demod_eco,wire_length_um,1.40546e+06
