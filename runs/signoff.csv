name,figure,value
cdr_lane,bench_lane_words_per_rx_cycle,1
cdr_lane,cell_area_um2,3027.36
cdr_lane,core_area_um2,5345.84
cdr_lane,die_area_um2,5584.72
cdr_lane,excepted_endpoints,612
cdr_lane,exceptions,20
cdr_lane,hold_slack_ns,0.007905
cdr_lane,max_delays_ns,0.8889
cdr_lane,period_ns,0.8889
cdr_lane,power_mw,9.08099
cdr_lane,setup_slack_ns,0.009349
cdr_lane,synth_cells,14577
cdr_lane,timed_endpoints,19065
cdr_lane,wire_length_um,94109.5
kabru_cdr,bench_lane_words_per_rx_cycle,1
kabru_cdr,cell_area_um2,2790.73
kabru_cdr,core_area_um2,15318.1
kabru_cdr,die_area_um2,61112.8
kabru_cdr,excepted_endpoints,86
kabru_cdr,exceptions,14
kabru_cdr,hold_slack_ns,0.010227
kabru_cdr,max_delays_ns,0.8889
kabru_cdr,period_ns,0.8889
kabru_cdr,power_mw,102.337
kabru_cdr,setup_slack_ns,0.033107
kabru_cdr,synth_cells,13150
kabru_cdr,timed_endpoints,22387
kabru_cdr,wire_length_um,252443
