name,figure,value
ebsd_hough,bench_pattern_cycles,39564
ebsd_hough,bench_voting_share_pct,51.21
ebsd_hough,cell_area_um2,494411
ebsd_hough,core_area_um2,1.62176e+07
ebsd_hough,die_area_um2,1.66266e+07
ebsd_hough,excepted_endpoints,2370
ebsd_hough,exceptions,16
ebsd_hough,hold_slack_ns,0.059219
ebsd_hough,max_delays_ns,8.5
ebsd_hough,period_ns,8.5
ebsd_hough,power_mw,195.818
ebsd_hough,setup_slack_ns,0.306677
ebsd_hough,synth_cells,21819
ebsd_hough,timed_endpoints,18426
ebsd_hough,wire_length_um,2.00401e+06
hough_part,bench_pattern_cycles,39564
hough_part,bench_voting_share_pct,51.21
hough_part,cell_area_um2,670305
hough_part,core_area_um2,2.4563e+06
hough_part,die_area_um2,2.49864e+06
hough_part,excepted_endpoints,500
hough_part,exceptions,8
hough_part,hold_slack_ns,0.067259
hough_part,max_delays_ns,8.5
hough_part,period_ns,8.5
hough_part,power_mw,43.4838
hough_part,setup_slack_ns,0.056374
hough_part,synth_cells,33957
hough_part,timed_endpoints,18886
hough_part,wire_length_um,1.54243e+06
