name,figure,value
defect_detector,bench_pixel_msps,90.001
defect_detector,cell_area_um2,421164
defect_detector,core_area_um2,8.50222e+06
defect_detector,die_area_um2,8.62856e+06
defect_detector,excepted_endpoints,2712
defect_detector,exceptions,14
defect_detector,hold_slack_ns,0.112921
defect_detector,max_delays_ns,71.111
defect_detector,period_ns,11.111
defect_detector,power_mw,157.747
defect_detector,setup_slack_ns,0.316083
defect_detector,synth_cells,23680
defect_detector,timed_endpoints,37034
defect_detector,wire_length_um,2.43154e+06
