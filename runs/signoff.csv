name,figure,value
xseq_tile,bench_lane_gbps,144.14
xseq_tile,cell_area_um2,4145.68
xseq_tile,core_area_um2,6677.06
xseq_tile,die_area_um2,6929
xseq_tile,excepted_endpoints,0
xseq_tile,exceptions,4
xseq_tile,hold_slack_ns,0.002176
xseq_tile,period_ns,0.888
xseq_tile,power_mw,11.7484
xseq_tile,setup_slack_ns,0.002538
xseq_tile,synth_cells,26275
xseq_tile,timed_endpoints,15136
xseq_tile,wire_length_um,152995
xseq_top,bench_lane_gbps,1153.2
xseq_top,cell_area_um2,2857.67
xseq_top,core_area_um2,87664.5
xseq_top,die_area_um2,88149.2
xseq_top,excepted_endpoints,1092
xseq_top,exceptions,12
xseq_top,hold_slack_ns,0.001505
xseq_top,max_delays_ns,10.888
xseq_top,period_ns,0.888
xseq_top,power_mw,106.024
xseq_top,setup_slack_ns,0.008228
xseq_top,synth_cells,10570
xseq_top,timed_endpoints,21025
xseq_top,wire_length_um,362957
