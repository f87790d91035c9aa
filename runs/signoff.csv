name,figure,value
psel,bench_page_cycles,14979
psel,cell_area_um2,4589.01
psel,core_area_um2,30589.5
psel,die_area_um2,32229.7
psel,excepted_endpoints,188
psel,exceptions,14
psel,hold_slack_ns,0.014623
psel,max_delays_ns,16.25
psel,period_ns,1.25
psel,power_mw,55.9557
psel,setup_slack_ns,0.198693
psel,synth_cells,26140
psel,timed_endpoints,28056
psel,wire_length_um,319453
