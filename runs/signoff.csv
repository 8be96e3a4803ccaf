name,figure,value
naiad_qpe,bench_gbps,26.177
naiad_qpe,bench_latency_cycles,73
naiad_qpe,bench_workload_end_ns,20259.1
naiad_qpe,bench_workload_start_ns,7066
naiad_qpe,cell_area_um2,1509.79
naiad_qpe,core_area_um2,50904.2
naiad_qpe,die_area_um2,57318.2
naiad_qpe,excepted_endpoints,2601
naiad_qpe,exceptions,21
naiad_qpe,hold_slack_ns,0.021761
naiad_qpe,max_delays_ns,11.1428
naiad_qpe,period_ns,1.1428
naiad_qpe,power_mw,59.1143
naiad_qpe,setup_slack_ns,0.060506
naiad_qpe,synth_cells,4458
naiad_qpe,timed_endpoints,13551
naiad_qpe,wire_length_um,268449
naiad_sw,bench_gbps,26.177
naiad_sw,bench_latency_cycles,73
naiad_sw,bench_workload_end_ns,20259.1
naiad_sw,bench_workload_start_ns,7066
naiad_sw,cell_area_um2,15429.5
naiad_sw,core_area_um2,23601.9
naiad_sw,die_area_um2,24270.2
naiad_sw,excepted_endpoints,12
naiad_sw,exceptions,5
naiad_sw,hold_slack_ns,0.011506
naiad_sw,max_delays_ns,1.1428
naiad_sw,period_ns,1.1428
naiad_sw,power_mw,56.2331
naiad_sw,setup_slack_ns,0.023722
naiad_sw,synth_cells,90238
naiad_sw,timed_endpoints,85456
naiad_sw,wire_length_um,764913
