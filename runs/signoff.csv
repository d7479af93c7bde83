name,figure,value
pwfr,bench_cycles,10786
pwfr,bench_first_beat_cycles,24
pwfr,bench_idle_from_ns,845.3
pwfr,bench_idle_to_ns,3667.5
pwfr,bench_psn_rx_gbps,272.05
pwfr,bench_psn_tx_gbps,272.05
pwfr,bench_steady_from_ns,1514.5
pwfr,bench_steady_to_ns,6030.5
pwfr,cell_area_um2,16797.5
pwfr,core_area_um2,59860.9
pwfr,die_area_um2,60929.1
pwfr,excepted_endpoints,232
pwfr,exceptions,10
pwfr,hold_slack_ns,0.010397
pwfr,max_delays_ns,0.941
pwfr,period_ns,0.941
pwfr,power_mw,174.944
pwfr,setup_slack_ns,0.044171
pwfr,synth_cells,86466
pwfr,timed_endpoints,96776
pwfr,wire_length_um,978631
