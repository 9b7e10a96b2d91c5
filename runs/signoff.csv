name,figure,value
hough_tile,bench_event_cycles,200
hough_tile,bench_latency_cycles,76
hough_tile,cell_area_um2,301735
hough_tile,core_area_um2,465067
hough_tile,die_area_um2,481692
hough_tile,excepted_endpoints,258
hough_tile,exceptions,6
hough_tile,hold_slack_ns,0.092464
hough_tile,max_delays_ns,15
hough_tile,period_ns,7.5
hough_tile,power_mw,13.4763
hough_tile,setup_slack_ns,0.35895
hough_tile,synth_cells,18835
hough_tile,timed_endpoints,11966
hough_tile,wire_length_um,908992
