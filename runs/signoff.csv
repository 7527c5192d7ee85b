name,figure,value
discriminator,bench_decision_latency_cycles,80
discriminator,bench_mac_lanes,8
discriminator,bench_stride_cycles,32
discriminator,bench_workload_end_ns,311696
discriminator,bench_workload_start_ns,307550
discriminator,cell_area_um2,4417.54
discriminator,core_area_um2,29117.9
discriminator,die_area_um2,29487.7
discriminator,excepted_endpoints,716
discriminator,exceptions,13
discriminator,hold_slack_ns,0.008241
discriminator,latency_beyond_stride,48
discriminator,max_delays_ns,11
discriminator,period_ns,1
discriminator,power_mw,51.8336
discriminator,setup_slack_ns,0.035288
discriminator,stride_lane_cycles,256
discriminator,synth_cells,24058
discriminator,timed_endpoints,24130
discriminator,wire_length_um,297322
discriminator_1250mhz,bench_decision_latency_cycles,80
discriminator_1250mhz,bench_mac_lanes,8
discriminator_1250mhz,bench_stride_cycles,32
discriminator_1250mhz,bench_workload_end_ns,310866
discriminator_1250mhz,bench_workload_start_ns,307550
discriminator_1250mhz,cell_area_um2,4622.76
discriminator_1250mhz,core_area_um2,29117.9
discriminator_1250mhz,die_area_um2,29487.7
discriminator_1250mhz,excepted_endpoints,716
discriminator_1250mhz,exceptions,13
discriminator_1250mhz,hold_slack_ns,0.008119
discriminator_1250mhz,latency_beyond_stride,48
discriminator_1250mhz,max_delays_ns,10.8
discriminator_1250mhz,period_ns,0.8
discriminator_1250mhz,power_mw,65.5662
discriminator_1250mhz,setup_slack_ns,0.025834
discriminator_1250mhz,stride_lane_cycles,256
discriminator_1250mhz,synth_cells,25488
discriminator_1250mhz,timed_endpoints,24250
discriminator_1250mhz,wire_length_um,321873
discriminator_1250mhz_spares,bench_decision_latency_cycles,80
discriminator_1250mhz_spares,bench_mac_lanes,8
discriminator_1250mhz_spares,bench_stride_cycles,32
discriminator_1250mhz_spares,bench_workload_end_ns,310866
discriminator_1250mhz_spares,bench_workload_start_ns,307550
discriminator_1250mhz_spares,cell_area_um2,4725.45
discriminator_1250mhz_spares,core_area_um2,29117.9
discriminator_1250mhz_spares,die_area_um2,29487.7
discriminator_1250mhz_spares,excepted_endpoints,716
discriminator_1250mhz_spares,exceptions,13
discriminator_1250mhz_spares,hold_slack_ns,0.006682
discriminator_1250mhz_spares,latency_beyond_stride,48
discriminator_1250mhz_spares,max_delays_ns,10.8
discriminator_1250mhz_spares,period_ns,0.8
discriminator_1250mhz_spares,power_mw,65.9214
discriminator_1250mhz_spares,setup_slack_ns,0.02029
discriminator_1250mhz_spares,stride_lane_cycles,256
discriminator_1250mhz_spares,synth_cells,25488
discriminator_1250mhz_spares,timed_endpoints,24302
discriminator_1250mhz_spares,wire_length_um,327484
discriminator_1_1,bench_decision_latency_cycles,80
discriminator_1_1,bench_mac_lanes,8
discriminator_1_1,bench_stride_cycles,32
discriminator_1_1,bench_workload_end_ns,311696
discriminator_1_1,bench_workload_start_ns,307550
discriminator_1_1,cell_area_um2,4444.9
discriminator_1_1,core_area_um2,29117.9
discriminator_1_1,die_area_um2,29487.7
discriminator_1_1,excepted_endpoints,716
discriminator_1_1,exceptions,13
discriminator_1_1,hold_slack_ns,0.008074
discriminator_1_1,latency_beyond_stride,48
discriminator_1_1,max_delays_ns,11
discriminator_1_1,period_ns,1
discriminator_1_1,power_mw,51.8606
discriminator_1_1,setup_slack_ns,0.035288
discriminator_1_1,stride_lane_cycles,256
discriminator_1_1,synth_cells,24388
discriminator_1_1,timed_endpoints,24246
discriminator_1_1,wire_length_um,299249
discriminator_1_2,bench_decision_latency_cycles,80
discriminator_1_2,bench_mac_lanes,8
discriminator_1_2,bench_stride_cycles,32
discriminator_1_2,bench_workload_end_ns,311696
discriminator_1_2,bench_workload_start_ns,307550
discriminator_1_2,cell_area_um2,4312.84
discriminator_1_2,cell_power_mw,12.7798
discriminator_1_2,core_area_um2,29117.9
discriminator_1_2,die_area_um2,29487.7
discriminator_1_2,excepted_endpoints,716
discriminator_1_2,exceptions,13
discriminator_1_2,hold_slack_ns,0.004135
discriminator_1_2,latency_beyond_stride,48
discriminator_1_2,max_delays_ns,11
discriminator_1_2,period_ns,1
discriminator_1_2,power_mw,51.0874
discriminator_1_2,setup_slack_ns,0.040018
discriminator_1_2,stride_lane_cycles,256
discriminator_1_2,synth_cells,22977
discriminator_1_2,timed_endpoints,24274
discriminator_1_2,wire_length_um,285298
discriminator_2_1,bench_decision_latency_cycles,80
discriminator_2_1,bench_mac_lanes,8
discriminator_2_1,bench_stride_cycles,32
discriminator_2_1,bench_workload_end_ns,310866
discriminator_2_1,bench_workload_start_ns,307550
discriminator_2_1,cell_area_um2,4725.45
discriminator_2_1,core_area_um2,29117.9
discriminator_2_1,die_area_um2,29487.7
discriminator_2_1,excepted_endpoints,716
discriminator_2_1,exceptions,13
discriminator_2_1,hold_slack_ns,0.006691
discriminator_2_1,latency_beyond_stride,48
discriminator_2_1,max_delays_ns,10.8
discriminator_2_1,period_ns,0.8
discriminator_2_1,power_mw,65.9266
discriminator_2_1,setup_slack_ns,0.019557
discriminator_2_1,stride_lane_cycles,256
discriminator_2_1,synth_cells,25567
discriminator_2_1,timed_endpoints,24318
discriminator_2_1,wire_length_um,329373
feedline_row,bench_decision_latency_cycles,80
feedline_row,bench_mac_lanes,8
feedline_row,bench_stride_cycles,32
feedline_row,bench_workload_end_ns,160922
feedline_row,bench_workload_start_ns,159740
feedline_row,cell_area_um2,199.09
feedline_row,core_area_um2,17621.7
feedline_row,die_area_um2,421130
feedline_row,excepted_endpoints,48
feedline_row,exceptions,10
feedline_row,hold_slack_ns,0.004342
feedline_row,latency_beyond_stride,48
feedline_row,max_delays_ns,11
feedline_row,period_ns,1
feedline_row,power_mw,623.147
feedline_row,setup_slack_ns,0.140593
feedline_row,stride_lane_cycles,256
feedline_row,synth_cells,0
feedline_row,timed_endpoints,8696
feedline_row,wire_length_um,68508.2
feedline_row_1250mhz,bench_decision_latency_cycles,80
feedline_row_1250mhz,bench_mac_lanes,8
feedline_row_1250mhz,bench_stride_cycles,32
feedline_row_1250mhz,bench_workload_end_ns,160922
feedline_row_1250mhz,bench_workload_start_ns,159740
feedline_row_1250mhz,cell_area_um2,199.09
feedline_row_1250mhz,core_area_um2,17621.7
feedline_row_1250mhz,die_area_um2,421130
feedline_row_1250mhz,excepted_endpoints,48
feedline_row_1250mhz,exceptions,10
feedline_row_1250mhz,hold_slack_ns,0.006275
feedline_row_1250mhz,latency_beyond_stride,48
feedline_row_1250mhz,max_delays_ns,10.8
feedline_row_1250mhz,period_ns,0.8
feedline_row_1250mhz,power_mw,792.095
feedline_row_1250mhz,setup_slack_ns,0.013749
feedline_row_1250mhz,stride_lane_cycles,256
feedline_row_1250mhz,synth_cells,0
feedline_row_1250mhz,timed_endpoints,8696
feedline_row_1250mhz,wire_length_um,68508.2
