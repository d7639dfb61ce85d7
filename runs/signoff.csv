name,figure,value
gunsan_ogd,bench_frame_cycles,8473
gunsan_ogd,cell_area_um2,11398
gunsan_ogd,core_area_um2,64390.9
gunsan_ogd,die_area_um2,66662.1
gunsan_ogd,excepted_endpoints,1800
gunsan_ogd,exceptions,16
gunsan_ogd,hold_slack_ns,0.004413
gunsan_ogd,max_delays_ns,1
gunsan_ogd,period_ns,1
gunsan_ogd,power_mw,83.9175
gunsan_ogd,setup_slack_ns,0.03034
gunsan_ogd,synth_cells,70609
gunsan_ogd,timed_endpoints,64016
gunsan_ogd,wire_length_um,565802
gunsan_ogd_footprint,bench_frame_cycles,8473
gunsan_ogd_footprint,cell_area_um2,11299.1
gunsan_ogd_footprint,core_area_um2,64390.9
gunsan_ogd_footprint,die_area_um2,66662.1
gunsan_ogd_footprint,excepted_endpoints,1798
gunsan_ogd_footprint,exceptions,16
gunsan_ogd_footprint,hold_slack_ns,0.00627
gunsan_ogd_footprint,max_delays_ns,1
gunsan_ogd_footprint,period_ns,1
gunsan_ogd_footprint,power_mw,83.7439
gunsan_ogd_footprint,setup_slack_ns,0.013541
gunsan_ogd_footprint,synth_cells,70475
gunsan_ogd_footprint,timed_endpoints,63978
gunsan_ogd_footprint,wire_length_um,566115
