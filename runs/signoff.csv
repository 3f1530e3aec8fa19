name,figure,value
mallet_pie,bench_lanes,12
mallet_pie,bench_line_latency_cycles,9
mallet_pie,bench_photons_lost,0
mallet_pie,bench_pixel_cycles,6
mallet_pie,cell_area_um2,576417
mallet_pie,core_area_um2,6.27276e+06
mallet_pie,die_area_um2,6.32556e+06
mallet_pie,excepted_endpoints,8784
mallet_pie,exceptions,13
mallet_pie,hold_slack_ns,0.005271
mallet_pie,max_delays_ns,48.75
mallet_pie,period_ns,12.5
mallet_pie,pixel_interval_excess,60
mallet_pie,power_mw,96.7294
mallet_pie,setup_slack_ns,1.61578
mallet_pie,synth_cells,39226
mallet_pie,timed_endpoints,50462
mallet_pie,wire_length_um,3.25807e+06
mallet_pie_90,bench_lanes,12
mallet_pie_90,bench_line_latency_cycles,9
mallet_pie_90,bench_photons_lost,0
mallet_pie_90,bench_pixel_cycles,6
mallet_pie_90,cell_area_um2,576417
mallet_pie_90,core_area_um2,6.27276e+06
mallet_pie_90,die_area_um2,6.32556e+06
mallet_pie_90,excepted_endpoints,8784
mallet_pie_90,exceptions,13
mallet_pie_90,hold_slack_ns,0.005271
mallet_pie_90,max_delays_ns,46.6665
mallet_pie_90,period_ns,11.111
mallet_pie_90,pixel_interval_excess,60
mallet_pie_90,power_mw,102.52
mallet_pie_90,setup_slack_ns,0.268448
mallet_pie_90,synth_cells,39226
mallet_pie_90,timed_endpoints,50462
mallet_pie_90,wire_length_um,3.25807e+06
mallet_pie_eco,bench_lanes,12
mallet_pie_eco,bench_line_latency_cycles,9
mallet_pie_eco,bench_photons_lost,0
mallet_pie_eco,bench_pixel_cycles,6
mallet_pie_eco,cell_area_um2,581740
mallet_pie_eco,core_area_um2,6.28958e+06
mallet_pie_eco,die_area_um2,6.34246e+06
mallet_pie_eco,excepted_endpoints,8750
mallet_pie_eco,exceptions,13
mallet_pie_eco,hold_slack_ns,0.076221
mallet_pie_eco,max_delays_ns,48.75
mallet_pie_eco,period_ns,12.5
mallet_pie_eco,pixel_interval_excess,60
mallet_pie_eco,power_mw,128.905
mallet_pie_eco,setup_slack_ns,0.365564
mallet_pie_eco,synth_cells,38786
mallet_pie_eco,timed_endpoints,48156
mallet_pie_eco,wire_length_um,3.16357e+06
