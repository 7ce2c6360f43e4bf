name,figure,value
altaya_wfd,bench_channel_mbps,1050.06
altaya_wfd,cell_area_um2,542595
altaya_wfd,core_area_um2,7.25734e+06
altaya_wfd,die_area_um2,1.17789e+07
altaya_wfd,excepted_endpoints,1152
altaya_wfd,exceptions,23
altaya_wfd,hold_slack_ns,0.092233
altaya_wfd,max_delays_ns,26.579
altaya_wfd,period_ns,11.428
altaya_wfd,power_mw,42.1682
altaya_wfd,setup_slack_ns,0.745015
altaya_wfd,synth_cells,22694
altaya_wfd,timed_endpoints,55558
altaya_wfd,wire_length_um,2.78811e+06
