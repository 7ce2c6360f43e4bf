name,figure,value
altaya_wfd,bench_channel_mbps,1050.05
altaya_wfd,cell_area_um2,541050
altaya_wfd,core_area_um2,7.25734e+06
altaya_wfd,die_area_um2,1.17789e+07
altaya_wfd,excepted_endpoints,2256
altaya_wfd,exceptions,23
altaya_wfd,hold_slack_ns,0.069388
altaya_wfd,max_delays_ns,26.579
altaya_wfd,period_ns,11.428
altaya_wfd,power_mw,42.0149
altaya_wfd,setup_slack_ns,0.406399
altaya_wfd,synth_cells,22327
altaya_wfd,timed_endpoints,55076
altaya_wfd,wire_length_um,2.75649e+06
