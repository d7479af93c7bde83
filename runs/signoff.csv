name,figure,value
pwfr,bench_cycles,28231
pwfr,bench_first_beat_cycles,24
pwfr,bench_idle_from_ns,845.3
pwfr,bench_idle_to_ns,3667.5
pwfr,bench_psn_rx_gbps,272.05
pwfr,bench_psn_tx_gbps,272.05
pwfr,bench_steady_from_ns,21435.5
pwfr,bench_steady_to_ns,23693.1
pwfr,cell_area_um2,16888.1
pwfr,core_area_um2,59860.9
pwfr,die_area_um2,60929.1
pwfr,excepted_endpoints,228
pwfr,exceptions,10
pwfr,hold_slack_ns,0.01202
pwfr,max_delays_ns,0.941
pwfr,period_ns,0.941
pwfr,power_mw,169.916
pwfr,setup_slack_ns,0.03019
pwfr,synth_cells,87536
pwfr,timed_endpoints,97232
pwfr,wire_length_um,963964
pwfr_eco1,bench_cycles,118866
pwfr_eco1,bench_first_beat_cycles,24
pwfr_eco1,bench_idle_from_ns,845.3
pwfr_eco1,bench_idle_to_ns,3667.5
pwfr_eco1,bench_psn_rx_gbps,272.05
pwfr_eco1,bench_psn_rx_refused_across_moves,0
pwfr_eco1,bench_psn_rx_refused_after_gaps,26
pwfr_eco1,bench_psn_tx_gbps,272.05
pwfr_eco1,bench_steady_from_ns,106726
pwfr_eco1,bench_steady_to_ns,108983
pwfr_eco1,cell_area_um2,16889.4
pwfr_eco1,core_area_um2,59860.9
pwfr_eco1,die_area_um2,60929.1
pwfr_eco1,excepted_endpoints,228
pwfr_eco1,exceptions,10
pwfr_eco1,hold_slack_ns,0.01202
pwfr_eco1,max_delays_ns,0.941
pwfr_eco1,period_ns,0.941
pwfr_eco1,power_mw,170.056
pwfr_eco1,setup_slack_ns,0.03019
pwfr_eco1,synth_cells,89157
pwfr_eco1,timed_endpoints,97232
pwfr_eco1,wire_length_um,964146
pwfr_eco2,bench_cycles,160575
pwfr_eco2,bench_first_beat_cycles,24
pwfr_eco2,bench_idle_from_ns,845.3
pwfr_eco2,bench_idle_to_ns,3667.5
pwfr_eco2,bench_psn_rx_gbps,272.05
pwfr_eco2,bench_psn_rx_refused_across_moves,0
pwfr_eco2,bench_psn_rx_refused_after_gaps,0
pwfr_eco2,bench_psn_tx_gbps,272.05
pwfr_eco2,bench_steady_from_ns,145962
pwfr_eco2,bench_steady_to_ns,148219
pwfr_eco2,cell_area_um2,16889.6
pwfr_eco2,core_area_um2,59860.9
pwfr_eco2,die_area_um2,60929.1
pwfr_eco2,excepted_endpoints,228
pwfr_eco2,exceptions,10
pwfr_eco2,hold_slack_ns,0.01202
pwfr_eco2,max_delays_ns,0.941
pwfr_eco2,period_ns,0.941
pwfr_eco2,power_mw,170.135
pwfr_eco2,setup_slack_ns,0.03019
pwfr_eco2,synth_cells,87313
pwfr_eco2,timed_endpoints,97232
pwfr_eco2,wire_length_um,964148
pwfr_fast,bench_cycles,170880
pwfr_fast,bench_first_beat_cycles,24
pwfr_fast,bench_idle_from_ns,753.3
pwfr_fast,bench_idle_to_ns,3150.1
pwfr_fast,bench_psn_rx_gbps,320.4
pwfr_fast,bench_psn_rx_refused_across_moves,0
pwfr_fast,bench_psn_rx_refused_after_gaps,0
pwfr_fast,bench_psn_tx_gbps,320.4
pwfr_fast,bench_steady_from_ns,131942
pwfr_fast,bench_steady_to_ns,133858
pwfr_fast,cell_area_um2,17026.4
pwfr_fast,core_area_um2,59860.9
pwfr_fast,die_area_um2,60929.1
pwfr_fast,excepted_endpoints,393
pwfr_fast,exceptions,11
pwfr_fast,hold_slack_ns,0.010641
pwfr_fast,max_delays_ns,2.999
pwfr_fast,period_ns,0.799
pwfr_fast,power_mw,197.308
pwfr_fast,setup_slack_ns,0.027446
pwfr_fast,synth_cells,90071
pwfr_fast,timed_endpoints,97864
pwfr_fast,wire_length_um,984305
pwfr_std,bench_cycles,160575
pwfr_std,bench_first_beat_cycles,24
pwfr_std,bench_idle_from_ns,845.3
pwfr_std,bench_idle_to_ns,3667.5
pwfr_std,bench_psn_rx_gbps,272.05
pwfr_std,bench_psn_rx_refused_across_moves,0
pwfr_std,bench_psn_rx_refused_after_gaps,0
pwfr_std,bench_psn_tx_gbps,272.05
pwfr_std,bench_steady_from_ns,145962
pwfr_std,bench_steady_to_ns,148219
pwfr_std,cell_area_um2,17153.7
pwfr_std,core_area_um2,59860.9
pwfr_std,die_area_um2,60929.1
pwfr_std,excepted_endpoints,397
pwfr_std,exceptions,11
pwfr_std,hold_slack_ns,0.010312
pwfr_std,max_delays_ns,3.141
pwfr_std,period_ns,0.941
pwfr_std,power_mw,170.478
pwfr_std,setup_slack_ns,0.035635
pwfr_std,synth_cells,89105
pwfr_std,timed_endpoints,97840
pwfr_std,wire_length_um,984744
