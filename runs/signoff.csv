name,figure,value
hough_tile,bench_event_cycles,200
hough_tile,bench_latency_cycles,76
hough_tile,cell_area_um2,289266
hough_tile,core_area_um2,501135
hough_tile,die_area_um2,517767
hough_tile,excepted_endpoints,246
hough_tile,exceptions,6
hough_tile,hold_slack_ns,0.105087
hough_tile,max_delays_ns,15
hough_tile,period_ns,7.5
hough_tile,power_mw,9.00281
hough_tile,setup_slack_ns,0.416565
hough_tile,synth_cells,18835
hough_tile,timed_endpoints,11960
hough_tile,wire_length_um,929880
pasni_cvt,bench_event_cycles,200
pasni_cvt,bench_latency_cycles,76
pasni_cvt,cell_area_um2,322843
pasni_cvt,core_area_um2,5.31217e+06
pasni_cvt,die_area_um2,5.41584e+06
pasni_cvt,excepted_endpoints,372
pasni_cvt,exceptions,18
pasni_cvt,hold_slack_ns,0.052056
pasni_cvt,max_delays_ns,43.5
pasni_cvt,period_ns,7.5
pasni_cvt,power_mw,47.7809
pasni_cvt,setup_slack_ns,0.750827
pasni_cvt,synth_cells,13832
pasni_cvt,timed_endpoints,11997
pasni_cvt,wire_length_um,1.51069e+06
