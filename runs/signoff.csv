name,figure,value
erft_hdr,bench_busy_end_ns,393364
erft_hdr,bench_busy_start_ns,345110
erft_hdr,bench_cycles,49256
erft_hdr,bench_flush_end_ns,442280
erft_hdr,bench_flush_start_ns,393526
erft_hdr,bench_idle_end_ns,462695
erft_hdr,bench_idle_start_ns,443828
erft_hdr,bench_latency_clocks,52
erft_hdr,bench_pixels_per_clock,0.98918
erft_hdr,cell_area_um2,703084
erft_hdr,core_area_um2,5.26989e+06
erft_hdr,die_area_um2,5.41439e+06
erft_hdr,excepted_endpoints,2600
erft_hdr,exceptions,16
erft_hdr,hold_slack_ns,0.125026
erft_hdr,max_delays_ns,34
erft_hdr,period_ns,9.433
erft_hdr,power_mw,69.8911
erft_hdr,setup_slack_ns,1.02301
erft_hdr,synth_cells,30804
erft_hdr,timed_endpoints,28049
erft_hdr,wire_length_um,2.18159e+06
erft_hdr_b0,bench_busy_end_ns,393364
erft_hdr_b0,bench_busy_start_ns,345110
erft_hdr_b0,bench_cycles,49256
erft_hdr_b0,bench_flush_end_ns,442280
erft_hdr_b0,bench_flush_start_ns,393526
erft_hdr_b0,bench_idle_end_ns,462695
erft_hdr_b0,bench_idle_start_ns,443828
erft_hdr_b0,bench_latency_clocks,52
erft_hdr_b0,bench_pixels_per_clock,0.98918
erft_hdr_b0,cell_area_um2,703084
erft_hdr_b0,core_area_um2,5.26989e+06
erft_hdr_b0,die_area_um2,5.41439e+06
erft_hdr_b0,excepted_endpoints,2604
erft_hdr_b0,exceptions,16
erft_hdr_b0,hold_slack_ns,0.125026
erft_hdr_b0,max_delays_ns,34
erft_hdr_b0,period_ns,9.433
erft_hdr_b0,power_mw,69.8947
erft_hdr_b0,setup_slack_ns,1.02301
erft_hdr_b0,synth_cells,32093
erft_hdr_b0,timed_endpoints,28057
erft_hdr_b0,wire_length_um,2.18889e+06
erft_hdr_c0,bench_busy_end_ns,393364
erft_hdr_c0,bench_busy_start_ns,345110
erft_hdr_c0,bench_cycles,49256
erft_hdr_c0,bench_flush_end_ns,442280
erft_hdr_c0,bench_flush_start_ns,393526
erft_hdr_c0,bench_idle_end_ns,462695
erft_hdr_c0,bench_idle_start_ns,443828
erft_hdr_c0,bench_latency_clocks,52
erft_hdr_c0,bench_pixels_per_clock,0.98918
erft_hdr_c0,cell_area_um2,700039
erft_hdr_c0,core_area_um2,4.26856e+06
erft_hdr_c0,die_area_um2,4.39825e+06
erft_hdr_c0,excepted_endpoints,3044
erft_hdr_c0,exceptions,22
erft_hdr_c0,hold_slack_ns,0.059548
erft_hdr_c0,max_delays_ns,34
erft_hdr_c0,period_ns,9.433
erft_hdr_c0,power_mw,69.9324
erft_hdr_c0,setup_slack_ns,0.955869
erft_hdr_c0,synth_cells,32093
erft_hdr_c0,timed_endpoints,42151
erft_hdr_c0,wire_length_um,2.1914e+06
erft_hdr_d0,bench_busy_end_ns,333580
erft_hdr_d0,bench_busy_start_ns,292660
erft_hdr_d0,bench_cycles,49259
erft_hdr_d0,bench_flush_end_ns,375060
erft_hdr_d0,bench_flush_start_ns,333716
erft_hdr_d0,bench_idle_end_ns,392372
erft_hdr_d0,bench_idle_start_ns,376372
erft_hdr_d0,bench_latency_clocks,52
erft_hdr_d0,bench_pixels_per_clock,0.98918
erft_hdr_d0,cell_area_um2,737891
erft_hdr_d0,core_area_um2,4.26856e+06
erft_hdr_d0,die_area_um2,4.39825e+06
erft_hdr_d0,excepted_endpoints,4088
erft_hdr_d0,exceptions,24
erft_hdr_d0,hold_slack_ns,0.062461
erft_hdr_d0,max_delays_ns,41.5
erft_hdr_d0,multicycles,3
erft_hdr_d0,period_ns,8
erft_hdr_d0,power_mw,86.6823
erft_hdr_d0,setup_slack_ns,1.17684
erft_hdr_d0,synth_cells,33316
erft_hdr_d0,timed_endpoints,44107
erft_hdr_d0,wire_length_um,2.53238e+06
erft_hdr_e0,bench_busy_end_ns,393364
erft_hdr_e0,bench_busy_start_ns,345110
erft_hdr_e0,bench_cycles,49256
erft_hdr_e0,bench_flush_end_ns,442280
erft_hdr_e0,bench_flush_start_ns,393526
erft_hdr_e0,bench_idle_end_ns,462695
erft_hdr_e0,bench_idle_start_ns,443828
erft_hdr_e0,bench_latency_clocks,52
erft_hdr_e0,bench_pixels_per_clock,0.98918
erft_hdr_e0,cell_area_um2,699486
erft_hdr_e0,core_area_um2,4.26755e+06
erft_hdr_e0,die_area_um2,4.39821e+06
erft_hdr_e0,die_aspect,1.59641
erft_hdr_e0,excepted_endpoints,3046
erft_hdr_e0,exceptions,22
erft_hdr_e0,hold_slack_ns,0.062468
erft_hdr_e0,max_delays_ns,34
erft_hdr_e0,period_ns,9.433
erft_hdr_e0,power_mw,70.8157
erft_hdr_e0,setup_slack_ns,1.06984
erft_hdr_e0,synth_cells,32093
erft_hdr_e0,timed_endpoints,42151
erft_hdr_e0,wire_length_um,2.50512e+06
