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
