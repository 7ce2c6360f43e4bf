name,figure,value
altaya_wfd,bench_channel_mbps,1050.05
altaya_wfd,cell_area_um2,451530
altaya_wfd,core_area_um2,7.05291e+06
altaya_wfd,die_area_um2,1.1531e+07
altaya_wfd,excepted_endpoints,1972
altaya_wfd,exceptions,23
altaya_wfd,hold_slack_ns,0.042213
altaya_wfd,max_delays_ns,26.579
altaya_wfd,period_ns,11.428
altaya_wfd,power_mw,38.9105
altaya_wfd,setup_slack_ns,0.773222
altaya_wfd,synth_cells,16457
altaya_wfd,timed_endpoints,49105
altaya_wfd,wire_length_um,2.42027e+06
