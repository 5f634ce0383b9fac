name,figure,value
wmr,bench_latency_cycles,51
wmr,bench_pixel_rate_mpps,1485.9
wmr,bench_video_end_ns,43781
wmr,bench_video_start_ns,33445
wmr,cell_area_um2,8840.66
wmr,core_area_um2,103575
wmr,die_area_um2,108528
wmr,die_aspect_ratio,2.1149
wmr,excepted_endpoints,340
wmr,exceptions,17
wmr,hold_slack_ns,0.009464
wmr,latency_spread_cycles,0
wmr,max_delays_ns,0.673
wmr,period_ns,0.673
wmr,power_mw,139.676
wmr,setup_slack_ns,0.022546
wmr,synth_cells,40964
wmr,timed_endpoints,72073
wmr,wire_length_um,282770
wmr_1600,bench_latency_cycles,51
wmr_1600,bench_pixel_rate_mpps,1600
wmr_1600,bench_video_end_ns,43042
wmr_1600,bench_video_start_ns,33443
wmr_1600,cell_area_um2,8910.54
wmr_1600,core_area_um2,103575
wmr_1600,die_area_um2,108528
wmr_1600,die_aspect_ratio,2.1149
wmr_1600,excepted_endpoints,340
wmr_1600,exceptions,17
wmr_1600,hold_slack_ns,4.4e-05
wmr_1600,latency_spread_cycles,0
wmr_1600,max_delays_ns,1.298
wmr_1600,period_ns,0.625
wmr_1600,power_mw,149.773
wmr_1600,setup_slack_ns,0.010406
wmr_1600,synth_cells,41368
wmr_1600,timed_endpoints,72203
wmr_1600,wire_length_um,288042
wmr_eco1,bench_latency_cycles,51
wmr_eco1,bench_pixel_rate_mpps,1485.9
wmr_eco1,bench_video_end_ns,43781
wmr_eco1,bench_video_start_ns,33445
wmr_eco1,cell_area_um2,8867.1
wmr_eco1,core_area_um2,103575
wmr_eco1,die_area_um2,108528
wmr_eco1,die_aspect_ratio,2.1149
wmr_eco1,excepted_endpoints,340
wmr_eco1,exceptions,17
wmr_eco1,hold_slack_ns,0.009474
wmr_eco1,latency_spread_cycles,0
wmr_eco1,max_delays_ns,0.673
wmr_eco1,period_ns,0.673
wmr_eco1,power_mw,139.738
wmr_eco1,setup_slack_ns,0.022546
wmr_eco1,synth_cells,41464
wmr_eco1,timed_endpoints,72203
wmr_eco1,wire_length_um,289274
wmr_tile,bench_latency_cycles,51
wmr_tile,bench_pixel_rate_mpps,1485.9
wmr_tile,bench_video_end_ns,43781
wmr_tile,bench_video_start_ns,33445
wmr_tile,cell_area_um2,5508.12
wmr_tile,core_area_um2,8225.34
wmr_tile,die_area_um2,8767.36
wmr_tile,excepted_endpoints,0
wmr_tile,exceptions,1
wmr_tile,hold_slack_ns,0.010934
wmr_tile,period_ns,0.673
wmr_tile,power_mw,6.43573
wmr_tile,setup_slack_ns,0.056044
wmr_tile,synth_cells,28674
wmr_tile,timed_endpoints,39933
wmr_tile,wire_length_um,173284
wmr_tile_1600,bench_latency_cycles,51
wmr_tile_1600,bench_pixel_rate_mpps,1600
wmr_tile_1600,bench_video_end_ns,43042
wmr_tile_1600,bench_video_start_ns,33443
wmr_tile_1600,cell_area_um2,5529.1
wmr_tile_1600,core_area_um2,8225.34
wmr_tile_1600,die_area_um2,8767.36
wmr_tile_1600,excepted_endpoints,0
wmr_tile_1600,exceptions,1
wmr_tile_1600,hold_slack_ns,0.011913
wmr_tile_1600,period_ns,0.625
wmr_tile_1600,power_mw,6.88466
wmr_tile_1600,setup_slack_ns,0.043405
wmr_tile_1600,synth_cells,28674
wmr_tile_1600,timed_endpoints,39933
wmr_tile_1600,wire_length_um,173489
