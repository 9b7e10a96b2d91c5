name,figure,value
hough_tile,bench_event_cycles,200
hough_tile,bench_latency_cycles,76
hough_tile,cell_area_um2,302063
hough_tile,core_area_um2,519517
hough_tile,die_area_um2,538639
hough_tile,excepted_endpoints,266
hough_tile,exceptions,6
hough_tile,hold_slack_ns,0.100917
hough_tile,max_delays_ns,15
hough_tile,period_ns,7.5
hough_tile,power_mw,13.4344
hough_tile,setup_slack_ns,0.373535
hough_tile,synth_cells,18835
hough_tile,timed_endpoints,11970
hough_tile,wire_length_um,936408
pasni_cvt,bench_event_cycles,200
pasni_cvt,bench_latency_cycles,76
pasni_cvt,cell_area_um2,338672
pasni_cvt,core_area_um2,5.46779e+06
pasni_cvt,die_area_um2,5.57832e+06
pasni_cvt,excepted_endpoints,372
pasni_cvt,exceptions,18
pasni_cvt,hold_slack_ns,0.020755
pasni_cvt,max_delays_ns,43.5
pasni_cvt,period_ns,7.5
pasni_cvt,power_mw,69.5866
pasni_cvt,setup_slack_ns,0.156461
pasni_cvt,synth_cells,13838
pasni_cvt,timed_endpoints,12029
pasni_cvt,wire_length_um,1.50219e+06
