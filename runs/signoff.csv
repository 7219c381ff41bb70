name,figure,value
fec_phy,bench_decode_interval_cycles,4
fec_phy,cell_area_um2,3066.22
fec_phy,core_area_um2,4909.38
fec_phy,die_area_um2,5047.71
fec_phy,excepted_endpoints,980
fec_phy,exceptions,7
fec_phy,hold_slack_ns,0.008681
fec_phy,max_delays_ns,10.9412
fec_phy,period_ns,0.94118
fec_phy,power_mw,10.0323
fec_phy,setup_slack_ns,0.053652
fec_phy,synth_cells,20296
fec_phy,timed_endpoints,14162
fec_phy,wire_length_um,94036.6
