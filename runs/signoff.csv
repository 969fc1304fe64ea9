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
