name,figure,value
carrier_demod,bench_carrier_msps,20.25
carrier_demod,cell_area_um2,425618
carrier_demod,core_area_um2,1.41519e+06
carrier_demod,die_area_um2,1.428e+06
carrier_demod,excepted_endpoints,10
carrier_demod,exceptions,7
carrier_demod,hold_slack_ns,0.064433
carrier_demod,max_delays_ns,2
carrier_demod,period_ns,7.518
carrier_demod,power_mw,13.2625
carrier_demod,setup_slack_ns,0.474174
carrier_demod,synth_cells,25191
carrier_demod,timed_endpoints,13918
carrier_demod,wire_length_um,1.32469e+06
carrier_demod_eco,bench_carrier_msps,20.25
carrier_demod_eco,cell_area_um2,476416
carrier_demod_eco,core_area_um2,1.41519e+06
carrier_demod_eco,die_area_um2,1.428e+06
carrier_demod_eco,excepted_endpoints,10
carrier_demod_eco,exceptions,7
carrier_demod_eco,hold_slack_ns,0.06831
carrier_demod_eco,max_delays_ns,2
carrier_demod_eco,period_ns,7.518
carrier_demod_eco,power_mw,14.5267
carrier_demod_eco,setup_slack_ns,0.059678
carrier_demod_eco,synth_cells,25191
carrier_demod_eco,timed_endpoints,13918
carrier_demod_eco,wire_length_um,1.44996e+06
carrier_demod_fix,bench_carrier_msps,20.25
carrier_demod_fix,cell_area_um2,478399
carrier_demod_fix,core_area_um2,1.41519e+06
carrier_demod_fix,die_area_um2,1.428e+06
carrier_demod_fix,excepted_endpoints,10
carrier_demod_fix,exceptions,7
carrier_demod_fix,hold_slack_ns,0.067486
carrier_demod_fix,max_delays_ns,2
carrier_demod_fix,period_ns,7.518
carrier_demod_fix,power_mw,14.7869
carrier_demod_fix,setup_slack_ns,0.058445
carrier_demod_fix,synth_cells,24011
carrier_demod_fix,timed_endpoints,13651
carrier_demod_fix,wire_length_um,1.48902e+06
carrier_demod_fix2,bench_carrier_msps,20.25
carrier_demod_fix2,cell_area_um2,478399
carrier_demod_fix2,core_area_um2,1.41519e+06
carrier_demod_fix2,die_area_um2,1.428e+06
carrier_demod_fix2,excepted_endpoints,10
carrier_demod_fix2,exceptions,7
carrier_demod_fix2,hold_slack_ns,0.067349
carrier_demod_fix2,max_delays_ns,2
carrier_demod_fix2,period_ns,7.518
carrier_demod_fix2,power_mw,14.7882
carrier_demod_fix2,setup_slack_ns,0.058443
carrier_demod_fix2,synth_cells,24045
carrier_demod_fix2,timed_endpoints,13653
carrier_demod_fix2,wire_length_um,1.49096e+06
carrier_demod_fix3,bench_carrier_msps,20.25
carrier_demod_fix3,cell_area_um2,478399
carrier_demod_fix3,core_area_um2,1.41519e+06
carrier_demod_fix3,die_area_um2,1.428e+06
carrier_demod_fix3,excepted_endpoints,10
carrier_demod_fix3,exceptions,7
carrier_demod_fix3,hold_slack_ns,0.067349
carrier_demod_fix3,max_delays_ns,2
carrier_demod_fix3,period_ns,7.518
carrier_demod_fix3,power_mw,14.7882
carrier_demod_fix3,setup_slack_ns,0.058443
carrier_demod_fix3,synth_cells,24045
carrier_demod_fix3,timed_endpoints,13653
carrier_demod_fix3,wire_length_um,1.49096e+06
numfor_demod,bench_carrier_msps,20.25
numfor_demod,cell_area_um2,235714
numfor_demod,core_area_um2,7.90471e+06
numfor_demod,die_area_um2,7.9524e+06
numfor_demod,excepted_endpoints,42
numfor_demod,exceptions,15
numfor_demod,hold_slack_ns,0.066629
numfor_demod,max_delays_ns,32
numfor_demod,period_ns,7.518
numfor_demod,power_mw,58.1048
numfor_demod,setup_slack_ns,0.161768
numfor_demod,synth_cells,4753
numfor_demod,timed_endpoints,12447
numfor_demod,wire_length_um,1.45894e+06
numfor_demod_eco,bench_carrier_msps,20.25
numfor_demod_eco,cell_area_um2,251100
numfor_demod_eco,core_area_um2,7.90471e+06
numfor_demod_eco,die_area_um2,7.9524e+06
numfor_demod_eco,excepted_endpoints,42
numfor_demod_eco,exceptions,15
numfor_demod_eco,hold_slack_ns,0.069646
numfor_demod_eco,max_delays_ns,32
numfor_demod_eco,period_ns,7.518
numfor_demod_eco,power_mw,63.387
numfor_demod_eco,setup_slack_ns,0.141708
numfor_demod_eco,synth_cells,4753
numfor_demod_eco,timed_endpoints,12447
numfor_demod_eco,wire_length_um,1.47836e+06
numfor_demod_fix,bench_carrier_msps,20.25
numfor_demod_fix,cell_area_um2,242974
numfor_demod_fix,core_area_um2,7.90471e+06
numfor_demod_fix,die_area_um2,7.9524e+06
numfor_demod_fix,excepted_endpoints,42
numfor_demod_fix,exceptions,15
numfor_demod_fix,hold_slack_ns,0.028868
numfor_demod_fix,max_delays_ns,32
numfor_demod_fix,period_ns,7.518
numfor_demod_fix,power_mw,64.0915
numfor_demod_fix,setup_slack_ns,0.658919
numfor_demod_fix,synth_cells,4633
numfor_demod_fix,timed_endpoints,12202
numfor_demod_fix,wire_length_um,1.46688e+06
numfor_demod_fix2,bench_carrier_msps,20.25
numfor_demod_fix2,cell_area_um2,242974
numfor_demod_fix2,core_area_um2,7.90471e+06
numfor_demod_fix2,die_area_um2,7.9524e+06
numfor_demod_fix2,excepted_endpoints,42
numfor_demod_fix2,exceptions,15
numfor_demod_fix2,hold_slack_ns,0.028202
numfor_demod_fix2,max_delays_ns,32
numfor_demod_fix2,period_ns,7.518
numfor_demod_fix2,power_mw,64.1049
numfor_demod_fix2,setup_slack_ns,0.475808
numfor_demod_fix2,synth_cells,4661
numfor_demod_fix2,timed_endpoints,12204
numfor_demod_fix2,wire_length_um,1.48734e+06
numfor_demod_fix3,bench_carrier_msps,20.25
numfor_demod_fix3,cell_area_um2,242974
numfor_demod_fix3,core_area_um2,7.90471e+06
numfor_demod_fix3,die_area_um2,7.9524e+06
numfor_demod_fix3,excepted_endpoints,42
numfor_demod_fix3,exceptions,15
numfor_demod_fix3,hold_slack_ns,0.033671
numfor_demod_fix3,max_delays_ns,32
numfor_demod_fix3,period_ns,7.518
numfor_demod_fix3,power_mw,64.107
numfor_demod_fix3,setup_slack_ns,0.453944
numfor_demod_fix3,synth_cells,4679
numfor_demod_fix3,timed_endpoints,12208
numfor_demod_fix3,wire_length_um,1.49469e+06
