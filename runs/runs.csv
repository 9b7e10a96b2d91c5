run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
tile-a8-first,2026-12-22,hough_tile,placed,-2.380,-277.834,0.049,,,615785
tile-a6-index-bound,2026-12-22,hough_tile,placed,-0.158,-0.309,0.049,,,481692
tile-a6-static-index,2026-12-22,hough_tile,placed,0.909,0.000,0.049,,,481692
tile-a6-stitched,2026-12-22,hough_tile,placed,0.868,0.000,0.049,,,481692
top-first,2026-12-22,pasni_cvt,placed,-0.531,-4.602,-1.338,,,4969173
top-registered-reservation,2026-12-22,pasni_cvt,placed,0.002,0.000,-0.265,,,4969173
tile-a6-routed-first,2026-12-22,hough_tile,signoff,0.406,0.000,0.094,0,0,481692
tile-a6-routed,2026-12-22,hough_tile,signoff,0.359,0.000,0.092,0,0,481692
tile-a6-growth,2026-12-22,hough_tile,routed,0.636,0.000,0.099,0,0,538638
top-routed-first,2026-12-22,pasni_cvt,groute,-4.587,-691.794,-0.424,0,,4995239
top-routed,2026-12-22,pasni_cvt,signoff,-1.031,-32.440,-0.419,0,0,4995239
tile-a6-growth,2026-12-23,hough_tile,signoff,0.350,0.000,0.099,0,0,538638
top-trunk-trial,2026-12-23,pasni_cvt,groute,-0.151,-0.151,0.101,0,,
tile-buf8,2026-12-23,hough_tile,signoff,0.374,0.000,0.101,0,0,538639
top-trunk,2026-12-23,pasni_cvt,routed,0.040,0.000,0.064,0,,5578318
top-eco-scaled,2026-12-23,pasni_cvt,eco,-0.072,-0.072,0.051,0,,5578318
top-views,2026-12-23,pasni_cvt,signoff,0.013,0.000,0.060,0,,5578318
top-leaves,2026-12-23,pasni_cvt,signoff,0.161,0.000,0.051,0,,5578318
tile-buf8-bench,2026-12-23,hough_tile,signoff,0.374,0.000,0.101,0,0,538639
top-skew,2026-12-23,pasni_cvt,signoff,0.349,0.000,0.042,0,0,5578318
clean-signoff,2026-12-23,hough_tile,signoff,0.374,0.000,0.101,0,0,538639
clean-signoff,2026-12-23,pasni_cvt,signoff,0.349,0.000,0.042,0,0,5578318
clean-signoff-drc-extra,2026-12-23,pasni_cvt,drc-extra,,,,,0,5578318
closure-a,2026-12-24,pasni_cvt,signoff,0.157,0.000,0.039,0,0,5578318
closure,2026-12-23,hough_tile,signoff,0.374,0.000,0.101,0,0,538639
closure,2026-12-24,pasni_cvt,signoff,0.156,0.000,0.021,0,0,5578318
closure-drc-extra,2026-12-24,pasni_cvt,drc-extra,,,,,0,5578318
release-1.0,2026-12-24,hough_tile,signoff,0.374,0.000,0.101,0,0,538639
release-1.0,2026-12-24,pasni_cvt,signoff,0.156,0.000,0.021,0,0,5578318
clock-trees-1,2026-12-24,hough_tile,signoff,0.264,0.000,0.128,0,0,538639
clock-trees-1,2026-12-24,pasni_cvt,routed,0.067,0.000,0.052,0,0,5578318
clock-trees-2,2026-12-24,pasni_cvt,signoff,0.073,0.000,0.050,0,0,5578318
clock-trees-3,2026-12-24,hough_tile,routed,0.469,0.000,0.103,0,0,517767
clock-trees-3,2026-12-24,pasni_cvt,routed,-0.097,-0.097,0.053,0,0,5416303
release-1.1,2026-12-24,hough_tile,signoff,0.264,0.000,0.128,0,0,538639
release-1.1,2026-12-24,pasni_cvt,signoff,0.073,0.000,0.050,0,0,5578318
outline-1,2026-12-24,hough_tile,routed,0.469,0.000,0.103,0,0,517767
outline-1,2026-12-24,pasni_cvt,routed,0.442,0.000,0.051,0,0,5416303
outline-2,2026-12-24,hough_tile,signoff,0.417,0.000,0.105,0,0,517767
outline-2,2026-12-24,pasni_cvt,signoff,0.481,0.000,0.052,0,0,5416303
outline-3,2026-12-24,hough_tile,signoff,0.417,0.000,0.105,0,0,517767
outline-3,2026-12-24,pasni_cvt,signoff,0.481,0.000,0.052,0,0,5416303
release-1.2,2026-12-25,hough_tile,signoff,0.417,0.000,0.105,0,0,517767
release-1.2,2026-12-25,pasni_cvt,signoff,0.751,0.000,0.052,0,0,5415842
