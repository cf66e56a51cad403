name,figure,value
lane_pair,bench_cycles,20090
lane_pair,bench_rx_beats_per_kcycle,980
lane_pair,bench_tx_beats_per_kcycle,972
lane_pair,cell_area_um2,4517.88
lane_pair,core_area_um2,7226.08
lane_pair,die_area_um2,7600.26
lane_pair,excepted_endpoints,1164
lane_pair,exceptions,11
lane_pair,hold_slack_ns,0.005759
lane_pair,max_delays_ns,0.8
lane_pair,multicycles,-1
lane_pair,period_ns,1
lane_pair,power_mw,15.5571
lane_pair,setup_slack_ns,0.007423
lane_pair,synth_cells,31995
lane_pair,timed_endpoints,21952
lane_pair,wire_length_um,168134
murmanite_dll,bench_cycles,20090
murmanite_dll,bench_rx_beats_per_kcycle,980
murmanite_dll,bench_tx_beats_per_kcycle,972
murmanite_dll,cell_area_um2,25346.4
murmanite_dll,core_area_um2,97258.3
murmanite_dll,die_area_um2,98291.7
murmanite_dll,excepted_endpoints,858
murmanite_dll,exceptions,14
murmanite_dll,hold_slack_ns,0.005003
murmanite_dll,max_delays_ns,4.6
murmanite_dll,multicycles,-1
murmanite_dll,period_ns,1
murmanite_dll,power_mw,200.585
murmanite_dll,setup_slack_ns,0.00627
murmanite_dll,synth_cells,160658
murmanite_dll,timed_endpoints,112826
murmanite_dll,wire_length_um,1.45065e+06
