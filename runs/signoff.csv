name,figure,value
backstay_mmu,bench_cycles,8739
backstay_mmu,bench_l2_hit_latency_cycles,7
backstay_mmu,bench_throughput_gbps,59.71
backstay_mmu,bench_utlb_hit_latency_cycles,3
backstay_mmu,cell_area_um2,14363.8
backstay_mmu,core_area_um2,45396.9
backstay_mmu,die_area_um2,47802
backstay_mmu,excepted_endpoints,324
backstay_mmu,exceptions,8
backstay_mmu,hold_slack_ns,-0.005107
backstay_mmu,max_delays_ns,1.0718
backstay_mmu,period_ns,1.0718
backstay_mmu,power_mw,110.794
backstay_mmu,setup_slack_ns,0.00475
backstay_mmu,synth_cells,69385
backstay_mmu,timed_endpoints,74900
backstay_mmu,wire_length_um,839170
