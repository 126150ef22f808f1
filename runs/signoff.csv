name,figure,value
cdr_lane,bench_lane_words_per_rx_cycle,1
cdr_lane,cell_area_um2,2922.52
cdr_lane,core_area_um2,5127.03
cdr_lane,die_area_um2,5361.71
cdr_lane,excepted_endpoints,1378
cdr_lane,exceptions,24
cdr_lane,hold_slack_ns,0.008109
cdr_lane,max_delays_ns,0.8889
cdr_lane,period_ns,0.8889
cdr_lane,power_mw,8.59547
cdr_lane,setup_slack_ns,0.037264
cdr_lane,synth_cells,14577
cdr_lane,timed_endpoints,19065
cdr_lane,wire_length_um,91562.9
kabru_cdr,bench_lane_words_per_rx_cycle,1
kabru_cdr,cell_area_um2,2735.05
kabru_cdr,core_area_um2,15296.6
kabru_cdr,die_area_um2,59294.2
kabru_cdr,excepted_endpoints,3872
kabru_cdr,exceptions,18
kabru_cdr,hold_slack_ns,0.012136
kabru_cdr,max_delays_ns,0.8889
kabru_cdr,period_ns,0.8889
kabru_cdr,power_mw,98.4062
kabru_cdr,setup_slack_ns,0.042868
kabru_cdr,synth_cells,13150
kabru_cdr,timed_endpoints,22387
kabru_cdr,wire_length_um,233425
