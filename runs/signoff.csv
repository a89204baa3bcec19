name,figure,value
nemunas_wb,bench_cycles,3000
nemunas_wb,bench_fragments_per_cycle,2.636
nemunas_wb,cell_area_um2,7380.37
nemunas_wb,core_area_um2,108431
nemunas_wb,die_area_um2,109010
nemunas_wb,excepted_endpoints,1603
nemunas_wb,exceptions,22
nemunas_wb,hold_slack_ns,0.001631
nemunas_wb,max_delays_ns,11
nemunas_wb,period_ns,1
nemunas_wb,power_mw,219.845
nemunas_wb,setup_slack_ns,0
nemunas_wb,synth_cells,13540
nemunas_wb,timed_endpoints,123135
nemunas_wb,wire_length_um,1.70049e+06
wb_slice,bench_cycles,3000
wb_slice,bench_fragments_per_cycle,2.636
wb_slice,cell_area_um2,2476.6
wb_slice,core_area_um2,6957.61
wb_slice,die_area_um2,7344.73
wb_slice,excepted_endpoints,0
wb_slice,exceptions,10
wb_slice,hold_slack_ns,0.003671
wb_slice,period_ns,1
wb_slice,power_mw,19.4755
wb_slice,setup_slack_ns,0.042602
wb_slice,synth_cells,11977
wb_slice,timed_endpoints,38310
wb_slice,wire_length_um,110611
