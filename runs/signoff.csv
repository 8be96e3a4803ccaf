name,figure,value
naiad_qpe,bench_gbps,25.535
naiad_qpe,bench_latency_cycles,71
naiad_qpe,bench_sustained_gbps,25.535
naiad_qpe,bench_workload_end_ns,19836.5
naiad_qpe,bench_workload_gbps,27.137
naiad_qpe,bench_workload_start_ns,7066
naiad_qpe,cell_area_um2,1565.8
naiad_qpe,core_area_um2,44083.5
naiad_qpe,die_area_um2,50067.1
naiad_qpe,die_aspect,2
naiad_qpe,excepted_endpoints,2973
naiad_qpe,exceptions,21
naiad_qpe,hold_slack_ns,0.019781
naiad_qpe,max_delays_ns,11.1428
naiad_qpe,period_ns,1.1428
naiad_qpe,power_mw,46.5819
naiad_qpe,setup_slack_ns,0.069062
naiad_qpe,synth_cells,4486
naiad_qpe,timed_endpoints,13565
naiad_qpe,wire_length_um,263697
naiad_sw,bench_gbps,25.535
naiad_sw,bench_latency_cycles,71
naiad_sw,bench_sustained_gbps,25.535
naiad_sw,bench_workload_end_ns,19836.5
naiad_sw,bench_workload_gbps,27.137
naiad_sw,bench_workload_start_ns,7066
naiad_sw,cell_area_um2,11914.4
naiad_sw,core_area_um2,18314.7
naiad_sw,die_area_um2,18904.3
naiad_sw,excepted_endpoints,12
naiad_sw,exceptions,5
naiad_sw,hold_slack_ns,0.009958
naiad_sw,max_delays_ns,1.1428
naiad_sw,period_ns,1.1428
naiad_sw,power_mw,43.6277
naiad_sw,setup_slack_ns,0.035328
naiad_sw,synth_cells,63706
naiad_sw,timed_endpoints,64445
naiad_sw,wire_length_um,634137
