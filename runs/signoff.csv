name,figure,value
xseq_tile,bench_lane_gbps,144.14
xseq_tile,cell_area_um2,4121.1
xseq_tile,core_area_um2,6677.06
xseq_tile,die_area_um2,6929
xseq_tile,excepted_endpoints,0
xseq_tile,exceptions,4
xseq_tile,hold_slack_ns,0.003969
xseq_tile,period_ns,0.888
xseq_tile,power_mw,10.8467
xseq_tile,setup_slack_ns,0.003692
xseq_tile,synth_cells,26275
xseq_tile,timed_endpoints,15136
xseq_tile,wire_length_um,151806
