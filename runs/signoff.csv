name,figure,value
cdr_lane,bench_lane_words_per_rx_cycle,1
cdr_lane,cell_area_um2,2945.45
cdr_lane,core_area_um2,5096.23
cdr_lane,die_area_um2,5329.98
cdr_lane,excepted_endpoints,1382
cdr_lane,exceptions,24
cdr_lane,hold_slack_ns,0.008242
cdr_lane,max_delays_ns,0.8889
cdr_lane,period_ns,0.8889
cdr_lane,power_mw,7.64356
cdr_lane,setup_slack_ns,0.023899
cdr_lane,synth_cells,14316
cdr_lane,timed_endpoints,19115
cdr_lane,wire_length_um,86800.3
cdr_lane_eco1,bench_lane_words_per_rx_cycle,1
cdr_lane_eco1,cell_area_um2,2953.24
cdr_lane_eco1,core_area_um2,5096.23
cdr_lane_eco1,die_area_um2,5329.98
cdr_lane_eco1,excepted_endpoints,1382
cdr_lane_eco1,exceptions,24
cdr_lane_eco1,hold_slack_ns,0.008242
cdr_lane_eco1,max_delays_ns,0.8889
cdr_lane_eco1,period_ns,0.8889
cdr_lane_eco1,power_mw,7.64825
cdr_lane_eco1,setup_slack_ns,0.023447
cdr_lane_eco1,synth_cells,14396
cdr_lane_eco1,timed_endpoints,19123
cdr_lane_eco1,wire_length_um,87307.4
cdr_lane_eco2,bench_lane_words_per_rx_cycle,1
cdr_lane_eco2,cell_area_um2,2953.59
cdr_lane_eco2,core_area_um2,5096.23
cdr_lane_eco2,die_area_um2,5329.98
cdr_lane_eco2,excepted_endpoints,1382
cdr_lane_eco2,exceptions,24
cdr_lane_eco2,hold_slack_ns,0.008242
cdr_lane_eco2,max_delays_ns,0.8889
cdr_lane_eco2,period_ns,0.8889
cdr_lane_eco2,power_mw,7.64834
cdr_lane_eco2,setup_slack_ns,0.023447
cdr_lane_eco2,synth_cells,14365
cdr_lane_eco2,timed_endpoints,19123
cdr_lane_eco2,wire_length_um,87340.2
cdr_lane_eco3,bench_lane_words_per_rx_cycle,1
cdr_lane_eco3,cell_area_um2,2955.67
cdr_lane_eco3,core_area_um2,5096.23
cdr_lane_eco3,die_area_um2,5329.98
cdr_lane_eco3,excepted_endpoints,1386
cdr_lane_eco3,exceptions,24
cdr_lane_eco3,hold_slack_ns,0.008243
cdr_lane_eco3,max_delays_ns,0.8889
cdr_lane_eco3,period_ns,0.8889
cdr_lane_eco3,power_mw,7.65701
cdr_lane_eco3,setup_slack_ns,0.023433
cdr_lane_eco3,synth_cells,14395
cdr_lane_eco3,timed_endpoints,19139
cdr_lane_eco3,wire_length_um,87565
kabru_cdr,bench_lane_words_per_rx_cycle,1
kabru_cdr,cell_area_um2,2806.58
kabru_cdr,core_area_um2,15206.1
kabru_cdr,die_area_um2,58943.3
kabru_cdr,excepted_endpoints,3872
kabru_cdr,exceptions,18
kabru_cdr,hold_slack_ns,0.010442
kabru_cdr,max_delays_ns,0.8889
kabru_cdr,period_ns,0.8889
kabru_cdr,power_mw,90.7536
kabru_cdr,setup_slack_ns,0.008086
kabru_cdr,synth_cells,13150
kabru_cdr,timed_endpoints,22387
kabru_cdr,wire_length_um,236791
kabru_cdr_eco1,bench_lane_words_per_rx_cycle,1
kabru_cdr_eco1,cell_area_um2,2807.16
kabru_cdr_eco1,core_area_um2,15206.1
kabru_cdr_eco1,die_area_um2,58943.3
kabru_cdr_eco1,excepted_endpoints,3872
kabru_cdr_eco1,exceptions,18
kabru_cdr_eco1,hold_slack_ns,0.010442
kabru_cdr_eco1,max_delays_ns,0.8889
kabru_cdr_eco1,period_ns,0.8889
kabru_cdr_eco1,power_mw,90.8647
kabru_cdr_eco1,setup_slack_ns,0.009111
kabru_cdr_eco1,synth_cells,13150
kabru_cdr_eco1,timed_endpoints,22387
kabru_cdr_eco1,wire_length_um,236830
kabru_cdr_eco2,bench_lane_words_per_rx_cycle,1
kabru_cdr_eco2,cell_area_um2,2807.16
kabru_cdr_eco2,core_area_um2,15206.1
kabru_cdr_eco2,die_area_um2,58943.3
kabru_cdr_eco2,excepted_endpoints,3872
kabru_cdr_eco2,exceptions,18
kabru_cdr_eco2,hold_slack_ns,0.010442
kabru_cdr_eco2,max_delays_ns,0.8889
kabru_cdr_eco2,period_ns,0.8889
kabru_cdr_eco2,power_mw,90.8654
kabru_cdr_eco2,setup_slack_ns,0.009111
kabru_cdr_eco2,synth_cells,13150
kabru_cdr_eco2,timed_endpoints,22387
kabru_cdr_eco2,wire_length_um,236830
kabru_cdr_eco3,bench_lane_words_per_rx_cycle,1
kabru_cdr_eco3,cell_area_um2,2807.16
kabru_cdr_eco3,core_area_um2,15206.1
kabru_cdr_eco3,die_area_um2,58943.3
kabru_cdr_eco3,excepted_endpoints,3872
kabru_cdr_eco3,exceptions,18
kabru_cdr_eco3,hold_slack_ns,0.010442
kabru_cdr_eco3,max_delays_ns,0.8889
kabru_cdr_eco3,period_ns,0.8889
kabru_cdr_eco3,power_mw,90.9347
kabru_cdr_eco3,setup_slack_ns,0.009111
kabru_cdr_eco3,synth_cells,13150
kabru_cdr_eco3,timed_endpoints,22387
kabru_cdr_eco3,wire_length_um,236830
