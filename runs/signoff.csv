name,figure,value
defect_detector,bench_pixel_msps,90.001
defect_detector,cell_area_um2,431784
defect_detector,core_area_um2,8.50222e+06
defect_detector,die_area_um2,8.62856e+06
defect_detector,excepted_endpoints,2704
defect_detector,exceptions,14
defect_detector,hold_slack_ns,0.121782
defect_detector,max_delays_ns,71.111
defect_detector,period_ns,11.111
defect_detector,power_mw,158.589
defect_detector,setup_slack_ns,0.78043
defect_detector,synth_cells,23680
defect_detector,timed_endpoints,37034
defect_detector,wire_length_um,2.43604e+06
defect_detector_100mhz,bench_pixel_msps,100
defect_detector_100mhz,cell_area_um2,430303
defect_detector_100mhz,core_area_um2,8.50222e+06
defect_detector_100mhz,die_area_um2,8.62856e+06
defect_detector_100mhz,excepted_endpoints,2704
defect_detector_100mhz,exceptions,14
defect_detector_100mhz,hold_slack_ns,0.08985
defect_detector_100mhz,max_delays_ns,70
defect_detector_100mhz,period_ns,10
defect_detector_100mhz,power_mw,175.408
defect_detector_100mhz,setup_slack_ns,0.171442
defect_detector_100mhz,synth_cells,24626
defect_detector_100mhz,timed_endpoints,37034
defect_detector_100mhz,wire_length_um,2.396e+06
defect_detector_a1,bench_pixel_msps,90.001
defect_detector_a1,cell_area_um2,431784
defect_detector_a1,core_area_um2,8.50222e+06
defect_detector_a1,die_area_um2,8.62856e+06
defect_detector_a1,excepted_endpoints,2706
defect_detector_a1,exceptions,14
defect_detector_a1,hold_slack_ns,0.121785
defect_detector_a1,max_delays_ns,71.111
defect_detector_a1,period_ns,11.111
defect_detector_a1,power_mw,158.594
defect_detector_a1,rerouted_nets,43
defect_detector_a1,setup_slack_ns,0.606381
defect_detector_a1,synth_cells,23708
defect_detector_a1,timed_endpoints,37040
defect_detector_a1,wire_length_um,2.44186e+06
defect_detector_b1,bench_pixel_msps,90.001
defect_detector_b1,cell_area_um2,431003
defect_detector_b1,core_area_um2,8.50222e+06
defect_detector_b1,die_area_um2,8.62856e+06
defect_detector_b1,excepted_endpoints,2706
defect_detector_b1,exceptions,14
defect_detector_b1,hold_slack_ns,0.120494
defect_detector_b1,max_delays_ns,71.111
defect_detector_b1,period_ns,11.111
defect_detector_b1,power_mw,158.589
defect_detector_b1,rerouted_nets,44
defect_detector_b1,setup_slack_ns,0.608165
defect_detector_b1,synth_cells,23708
defect_detector_b1,timed_endpoints,37040
defect_detector_b1,wire_length_um,2.41182e+06
defect_detector_revb,bench_pixel_msps,90.001
defect_detector_revb,cell_area_um2,431003
defect_detector_revb,cells_touched,72
defect_detector_revb,core_area_um2,8.50222e+06
defect_detector_revb,die_area_um2,8.62856e+06
defect_detector_revb,excepted_endpoints,2704
defect_detector_revb,exceptions,14
defect_detector_revb,hold_slack_ns,0.120494
defect_detector_revb,max_delays_ns,71.111
defect_detector_revb,period_ns,11.111
defect_detector_revb,power_mw,158.584
defect_detector_revb,setup_slack_ns,0.752832
defect_detector_revb,synth_cells,23680
defect_detector_revb,timed_endpoints,37034
defect_detector_revb,wire_length_um,2.40601e+06
defect_detector_revb_100mhz,bench_pixel_msps,100
defect_detector_revb_100mhz,cell_area_um2,429783
defect_detector_revb_100mhz,cells_touched,66
defect_detector_revb_100mhz,core_area_um2,8.50222e+06
defect_detector_revb_100mhz,die_area_um2,8.62856e+06
defect_detector_revb_100mhz,excepted_endpoints,2704
defect_detector_revb_100mhz,exceptions,14
defect_detector_revb_100mhz,hold_slack_ns,0.089819
defect_detector_revb_100mhz,max_delays_ns,70
defect_detector_revb_100mhz,period_ns,10
defect_detector_revb_100mhz,power_mw,175.416
defect_detector_revb_100mhz,setup_slack_ns,0.164519
defect_detector_revb_100mhz,synth_cells,24626
defect_detector_revb_100mhz,timed_endpoints,37034
defect_detector_revb_100mhz,wire_length_um,2.36807e+06
defect_detector_revc,bench_pixel_msps,90.001
defect_detector_revc,cell_area_um2,432589
defect_detector_revc,core_area_um2,5.84684e+06
defect_detector_revc,die_area_um2,5.97551e+06
defect_detector_revc,excepted_endpoints,2706
defect_detector_revc,exceptions,14
defect_detector_revc,hold_slack_ns,0.124551
defect_detector_revc,max_delays_ns,71.111
defect_detector_revc,period_ns,11.111
defect_detector_revc,power_mw,158.986
defect_detector_revc,setup_slack_ns,0.432499
defect_detector_revc,synth_cells,23701
defect_detector_revc,timed_endpoints,37060
defect_detector_revc,wire_length_um,2.35469e+06
defect_detector_revd,bench_pixel_msps,90.001
defect_detector_revd,cell_area_um2,427275
defect_detector_revd,core_area_um2,5.84684e+06
defect_detector_revd,die_area_um2,5.97551e+06
defect_detector_revd,excepted_endpoints,2710
defect_detector_revd,exceptions,14
defect_detector_revd,hold_slack_ns,0.106347
defect_detector_revd,max_delays_ns,71.111
defect_detector_revd,period_ns,11.111
defect_detector_revd,power_mw,127.652
defect_detector_revd,setup_slack_ns,0.341077
defect_detector_revd,synth_cells,23691
defect_detector_revd,timed_endpoints,37056
defect_detector_revd,wire_length_um,2.35602e+06
