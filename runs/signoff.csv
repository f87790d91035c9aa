name,figure,value
psel,bench_page_cycles,14979
psel,cell_area_um2,4573.09
psel,core_area_um2,28911
psel,die_area_um2,30488.2
psel,excepted_endpoints,188
psel,exceptions,14
psel,hold_slack_ns,0.013393
psel,max_delays_ns,16.25
psel,period_ns,1.25
psel,power_mw,55.9877
psel,setup_slack_ns,0.226077
psel,synth_cells,26121
psel,timed_endpoints,28056
psel,wire_length_um,295545
psel_937,bench_page_cycles,14979
psel_937,bench_page_cycles_fixed,14979
psel_937,cell_area_um2,4571.53
psel_937,core_area_um2,28911
psel_937,die_area_um2,30488.2
psel_937,excepted_endpoints,188
psel_937,exceptions,14
psel_937,hold_slack_ns,0.013567
psel_937,max_delays_ns,16.0666
psel_937,period_ns,1.0666
psel_937,power_mw,65.4271
psel_937,setup_slack_ns,0.124145
psel_937,synth_cells,26190
psel_937,timed_endpoints,28060
psel_937,wire_length_um,297681
psel_a0,bench_page_cycles,14979
psel_a0,bench_page_cycles_fixed,14979
psel_a0,cell_area_um2,4418.56
psel_a0,core_area_um2,28911
psel_a0,die_area_um2,30488.2
psel_a0,excepted_endpoints,188
psel_a0,exceptions,14
psel_a0,hold_slack_ns,0.012441
psel_a0,max_delays_ns,16.25
psel_a0,period_ns,1.25
psel_a0,power_mw,37.2529
psel_a0,setup_slack_ns,0.156388
psel_a0,synth_cells,23399
psel_a0,timed_endpoints,28180
psel_a0,wire_length_um,269127
psel_a1,bench_page_cycles,14979
psel_a1,bench_page_cycles_fixed,14979
psel_a1,cell_area_um2,4418.56
psel_a1,core_area_um2,28911
psel_a1,die_area_um2,30488.2
psel_a1,excepted_endpoints,188
psel_a1,exceptions,14
psel_a1,hold_slack_ns,0.012441
psel_a1,max_delays_ns,16.25
psel_a1,period_ns,1.25
psel_a1,power_mw,37.253
psel_a1,setup_slack_ns,0.156385
psel_a1,synth_cells,23475
psel_a1,timed_endpoints,28180
psel_a1,wire_length_um,269522
psel_b0,bench_page_cycles,14979
psel_b0,bench_page_cycles_fixed,14979
psel_b0,cell_area_um2,4434.11
psel_b0,core_area_um2,25310.1
psel_b0,die_area_um2,26757.8
psel_b0,excepted_endpoints,188
psel_b0,exceptions,14
psel_b0,hold_slack_ns,0.014169
psel_b0,max_delays_ns,16.25
psel_b0,period_ns,1.25
psel_b0,power_mw,37.407
psel_b0,setup_slack_ns,0.139715
psel_b0,synth_cells,23475
psel_b0,timed_endpoints,28178
psel_b0,wire_length_um,300580
psel_eco,bench_page_cycles,14979
psel_eco,bench_page_cycles_fixed,14979
psel_eco,cell_area_um2,4575.31
psel_eco,core_area_um2,28911
psel_eco,die_area_um2,30488.2
psel_eco,excepted_endpoints,188
psel_eco,exceptions,14
psel_eco,hold_slack_ns,0.013397
psel_eco,max_delays_ns,16.25
psel_eco,period_ns,1.25
psel_eco,power_mw,55.9896
psel_eco,setup_slack_ns,0.225901
psel_eco,synth_cells,26156
psel_eco,timed_endpoints,28060
psel_eco,wire_length_um,296565
psel_lp,bench_page_cycles,14979
psel_lp,bench_page_cycles_fixed,14979
psel_lp,cell_area_um2,4402.9
psel_lp,core_area_um2,28911
psel_lp,die_area_um2,30488.2
psel_lp,excepted_endpoints,188
psel_lp,exceptions,14
psel_lp,hold_slack_ns,0.015584
psel_lp,max_delays_ns,16.25
psel_lp,period_ns,1.25
psel_lp,power_mw,37.2397
psel_lp,setup_slack_ns,0.239556
psel_lp,synth_cells,23397
psel_lp,timed_endpoints,28086
psel_lp,wire_length_um,281150
