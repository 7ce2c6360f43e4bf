name,figure,value
altaya_wfd,bench_channel_mbps,1050.05
altaya_wfd,cell_area_um2,542727
altaya_wfd,core_area_um2,7.25734e+06
altaya_wfd,die_area_um2,1.17789e+07
altaya_wfd,excepted_endpoints,1148
altaya_wfd,exceptions,23
altaya_wfd,hold_slack_ns,0.087625
altaya_wfd,max_delays_ns,26.579
altaya_wfd,period_ns,11.428
altaya_wfd,power_mw,42.5585
altaya_wfd,setup_slack_ns,0.779289
altaya_wfd,synth_cells,22832
altaya_wfd,timed_endpoints,55600
altaya_wfd,wire_length_um,2.77595e+06
