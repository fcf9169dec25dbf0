name,figure,value
dwc_part,bench_column_pattern_cycles_per_pixel,1.0042
dwc_part,bench_cycles,37426
dwc_part,bench_dense_cycles_per_pixel,2.6685
dwc_part,bench_dense_ideal_cycles_per_pixel,2.6654
dwc_part,bench_sparse_ideal_pixels_per_cycle,1
dwc_part,bench_sparse_pixels_per_cycle,0.9965
dwc_part,bench_three_group_dense_cycles_per_pixel,2.3356
dwc_part,cell_area_um2,5519.11
dwc_part,core_area_um2,21812.3
dwc_part,die_area_um2,22455
dwc_part,excepted_endpoints,8
dwc_part,exceptions,4
dwc_part,hold_slack_ns,0.010255
dwc_part,period_ns,0.84175
dwc_part,power_mw,33.6384
dwc_part,setup_slack_ns,0.015496
dwc_part,synth_cells,39017
dwc_part,timed_endpoints,18518
dwc_part,wire_length_um,234354
nylon_dwc,bench_column_pattern_cycles_per_pixel,1.0042
nylon_dwc,bench_cycles,37426
nylon_dwc,bench_dense_cycles_per_pixel,2.6685
nylon_dwc,bench_dense_ideal_cycles_per_pixel,2.6654
nylon_dwc,bench_sparse_ideal_pixels_per_cycle,1
nylon_dwc,bench_sparse_pixels_per_cycle,0.9965
nylon_dwc,bench_three_group_dense_cycles_per_pixel,2.3356
nylon_dwc,cell_area_um2,2958.38
nylon_dwc,core_area_um2,116503
nylon_dwc,die_area_um2,117983
nylon_dwc,excepted_endpoints,1260
nylon_dwc,exceptions,17
nylon_dwc,hold_slack_ns,0.008253
nylon_dwc,max_delays_ns,0.84175
nylon_dwc,period_ns,0.84175
nylon_dwc,power_mw,167.79
nylon_dwc,setup_slack_ns,0.012653
nylon_dwc,synth_cells,16625
nylon_dwc,timed_endpoints,15287
nylon_dwc,wire_length_um,367023
