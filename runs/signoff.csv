name,figure,value
vpu_lane,bench_alu_use_cycles,1
vpu_lane,bench_dma_wait_cycles,17
vpu_lane,bench_load_bits_per_cycle,256
vpu_lane,bench_load_use_cycles,4
vpu_lane,bench_macs_per_cycle,16
vpu_lane,cell_area_um2,5204.72
vpu_lane,core_area_um2,15458.1
vpu_lane,die_area_um2,16004.9
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,3
vpu_lane,hold_slack_ns,0.002561
vpu_lane,lane_aspect,1.30859
vpu_lane,period_ns,1.25
vpu_lane,power_mw,44.4904
vpu_lane,setup_slack_ns,0.008503
vpu_lane,synth_cells,37707
vpu_lane,timed_endpoints,21298
vpu_lane,wire_length_um,296262
vpu_top,bench_alu_use_cycles,1
vpu_top,bench_dma_wait_cycles,17
vpu_top,bench_load_bits_per_cycle,256
vpu_top,bench_load_use_cycles,4
vpu_top,bench_macs_per_cycle,16
vpu_top,cell_area_um2,8702.09
vpu_top,core_area_um2,87944.7
vpu_top,die_area_um2,89230.5
vpu_top,excepted_endpoints,18340
vpu_top,exceptions,15
vpu_top,hold_slack_ns,0.004286
vpu_top,max_delays_ns,11.25
vpu_top,period_ns,1.25
vpu_top,power_mw,192.002
vpu_top,setup_slack_ns,0.00559
vpu_top,synth_cells,56985
vpu_top,timed_endpoints,49770
vpu_top,wire_length_um,668691
