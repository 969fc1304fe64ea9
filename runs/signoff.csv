name,figure,value
ipp,bench_throughput_mpix_s,80
ipp,cell_area_um2,405536
ipp,core_area_um2,5.59823e+06
ipp,die_area_um2,5.70548e+06
ipp,excepted_endpoints,16
ipp,exceptions,6
ipp,hold_slack_ns,0.136723
ipp,max_delays_ns,12.5
ipp,period_ns,12.5
ipp,power_mw,127.794
ipp,setup_slack_ns,0.498616
ipp,synth_cells,29417
ipp,timed_endpoints,23892
ipp,wire_length_um,2.12791e+06
ipp_compact,bench_throughput_mpix_s,80
ipp_compact,cell_area_um2,402754
ipp_compact,core_area_um2,4.43306e+06
ipp_compact,die_area_um2,4.52857e+06
ipp_compact,excepted_endpoints,16
ipp_compact,exceptions,6
ipp_compact,hold_slack_ns,0.127429
ipp_compact,max_delays_ns,12.5
ipp_compact,period_ns,12.5
ipp_compact,power_mw,128.037
ipp_compact,setup_slack_ns,0.511023
ipp_compact,synth_cells,29568
ipp_compact,timed_endpoints,23896
ipp_compact,wire_length_um,2.08276e+06
ipp_eco1,bench_throughput_mpix_s,80
ipp_eco1,cell_area_um2,406128
ipp_eco1,core_area_um2,5.59823e+06
ipp_eco1,die_area_um2,5.70548e+06
ipp_eco1,excepted_endpoints,16
ipp_eco1,exceptions,6
ipp_eco1,hold_slack_ns,0.136723
ipp_eco1,max_delays_ns,12.5
ipp_eco1,period_ns,12.5
ipp_eco1,power_mw,127.899
ipp_eco1,setup_slack_ns,0.48072
ipp_eco1,synth_cells,29568
ipp_eco1,timed_endpoints,23896
ipp_eco1,wire_length_um,2.13574e+06
ipp_eco2,bench_clipped_clear_offset,0
ipp_eco2,bench_throughput_mpix_s,80
ipp_eco2,cell_area_um2,407197
ipp_eco2,core_area_um2,4.43306e+06
ipp_eco2,die_area_um2,4.52857e+06
ipp_eco2,excepted_endpoints,16
ipp_eco2,exceptions,6
ipp_eco2,hold_slack_ns,0.079477
ipp_eco2,max_delays_ns,12.5
ipp_eco2,period_ns,12.5
ipp_eco2,power_mw,99.3707
ipp_eco2,setup_slack_ns,0.497486
ipp_eco2,synth_cells,28250
ipp_eco2,timed_endpoints,24429
ipp_eco2,wire_length_um,2.09696e+06
ipp_fast,bench_clipped_clear_offset,0
ipp_fast,bench_throughput_mpix_s,80
ipp_fast,cell_area_um2,420251
ipp_fast,core_area_um2,4.43306e+06
ipp_fast,die_area_um2,4.52857e+06
ipp_fast,excepted_endpoints,2100
ipp_fast,exceptions,8
ipp_fast,hold_slack_ns,0.100877
ipp_fast,max_delays_ns,10
ipp_fast,multicycles,3
ipp_fast,period_ns,10
ipp_fast,power_mw,113.06
ipp_fast,setup_slack_ns,0.284796
ipp_fast,synth_cells,32128
ipp_fast,throughput_mpix_s_at_100mhz,100
ipp_fast,timed_endpoints,24629
ipp_fast,wire_length_um,2.08806e+06
ipp_low_power,bench_throughput_mpix_s,80
ipp_low_power,cell_area_um2,404338
ipp_low_power,core_area_um2,4.43306e+06
ipp_low_power,die_area_um2,4.52857e+06
ipp_low_power,excepted_endpoints,16
ipp_low_power,exceptions,6
ipp_low_power,hold_slack_ns,0.128923
ipp_low_power,max_delays_ns,12.5
ipp_low_power,period_ns,12.5
ipp_low_power,power_mw,99.609
ipp_low_power,setup_slack_ns,0.474062
ipp_low_power,synth_cells,28370
ipp_low_power,timed_endpoints,24422
ipp_low_power,wire_length_um,2.07744e+06
ipp_tapeout,bench_throughput_mpix_s,80
ipp_tapeout,cell_area_um2,407197
ipp_tapeout,core_area_um2,4.43306e+06
ipp_tapeout,die_area_um2,4.52857e+06
ipp_tapeout,excepted_endpoints,16
ipp_tapeout,exceptions,6
ipp_tapeout,hold_slack_ns,0.120529
ipp_tapeout,max_delays_ns,12.5
ipp_tapeout,period_ns,12.5
ipp_tapeout,power_mw,99.363
ipp_tapeout,setup_slack_ns,0.497336
ipp_tapeout,synth_cells,28235
ipp_tapeout,timed_endpoints,24414
ipp_tapeout,wire_length_um,2.09186e+06
