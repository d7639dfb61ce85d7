name,figure,value
gunsan_ogd,bench_frame_cycles,8473
gunsan_ogd,cell_area_um2,11194.1
gunsan_ogd,core_area_um2,64390.9
gunsan_ogd,die_area_um2,66662.1
gunsan_ogd,excepted_endpoints,1734
gunsan_ogd,exceptions,16
gunsan_ogd,hold_slack_ns,0.008071
gunsan_ogd,max_delays_ns,1
gunsan_ogd,period_ns,1
gunsan_ogd,power_mw,83.6261
gunsan_ogd,setup_slack_ns,0.014498
gunsan_ogd,synth_cells,69635
gunsan_ogd,timed_endpoints,63634
gunsan_ogd,wire_length_um,556968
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
