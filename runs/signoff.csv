name,figure,value
dst_chip,bench_frame_cycles,758881
dst_chip,bench_mbist_cycles,20521
dst_chip,bench_process_end_ns,2.08161e+07
dst_chip,bench_process_start_ns,1.3347e+07
dst_chip,cell_area_um2,1.57427e+06
dst_chip,core_area_um2,6.4089e+06
dst_chip,die_area_um2,1.06169e+07
dst_chip,die_side_difference_um,0
dst_chip,excepted_endpoints,2279
dst_chip,exceptions,26
dst_chip,hold_slack_ns,0.029117
dst_chip,max_delays_ns,5
dst_chip,multicycles,6
dst_chip,period_ns,9.8419
dst_chip,power_mw,38.9594
dst_chip,setup_slack_ns,0.454798
dst_chip,synth_cells,57538
dst_chip,timed_endpoints,118716
dst_chip,wire_length_um,4.26738e+06
