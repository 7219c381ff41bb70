name,figure,value
fec_phy,bench_decode_interval_cycles,4
fec_phy,cell_area_um2,3068.92
fec_phy,core_area_um2,4909.38
fec_phy,die_area_um2,5047.71
fec_phy,excepted_endpoints,980
fec_phy,exceptions,7
fec_phy,hold_slack_ns,0.009758
fec_phy,max_delays_ns,10.9412
fec_phy,period_ns,0.94118
fec_phy,power_mw,9.97457
fec_phy,setup_slack_ns,0.034575
fec_phy,synth_cells,20296
fec_phy,timed_endpoints,14162
fec_phy,wire_length_um,94413.1
fec_tile,bench_decode_interval_cycles,4
fec_tile,cell_area_um2,8845.54
fec_tile,core_area_um2,66962.2
fec_tile,die_area_um2,67572.7
fec_tile,excepted_endpoints,360
fec_tile,exceptions,9
fec_tile,hold_slack_ns,0.008777
fec_tile,max_delays_ns,10.9412
fec_tile,period_ns,0.94118
fec_tile,power_mw,168.251
fec_tile,setup_slack_ns,0.017338
fec_tile,synth_cells,52051
fec_tile,timed_endpoints,46770
fec_tile,wire_length_um,571258
fec_tile_eco1,bench_decode_interval_cycles,4
fec_tile_eco1,cell_area_um2,8864.22
fec_tile_eco1,core_area_um2,66962.2
fec_tile_eco1,die_area_um2,67572.7
fec_tile_eco1,excepted_endpoints,360
fec_tile_eco1,exceptions,9
fec_tile_eco1,hold_slack_ns,0.007354
fec_tile_eco1,max_delays_ns,10.9412
fec_tile_eco1,period_ns,0.94118
fec_tile_eco1,power_mw,168.382
fec_tile_eco1,setup_slack_ns,0.012618
fec_tile_eco1,synth_cells,52154
fec_tile_eco1,timed_endpoints,46772
fec_tile_eco1,wire_length_um,579457
