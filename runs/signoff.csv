name,figure,value
naiad_qpe,bench_gbps,26.264
naiad_qpe,bench_latency_cycles,71
naiad_qpe,bench_workload_end_ns,20261.4
naiad_qpe,bench_workload_start_ns,7066
naiad_qpe,cell_area_um2,1541.62
naiad_qpe,core_area_um2,44083.5
naiad_qpe,die_area_um2,50067.1
naiad_qpe,die_aspect,2
naiad_qpe,excepted_endpoints,2605
naiad_qpe,exceptions,21
naiad_qpe,hold_slack_ns,0.019991
naiad_qpe,max_delays_ns,11.1428
naiad_qpe,period_ns,1.1428
naiad_qpe,power_mw,44.19
naiad_qpe,setup_slack_ns,0.053293
naiad_qpe,synth_cells,4458
naiad_qpe,timed_endpoints,13551
naiad_qpe,wire_length_um,263224
naiad_qpe_eco,bench_gbps,26.264
naiad_qpe_eco,bench_latency_cycles,71
naiad_qpe_eco,bench_workload_end_ns,20261.4
naiad_qpe_eco,bench_workload_start_ns,7066
naiad_qpe_eco,cell_area_um2,1541.82
naiad_qpe_eco,core_area_um2,44083.5
naiad_qpe_eco,die_area_um2,50067.1
naiad_qpe_eco,die_aspect,2
naiad_qpe_eco,excepted_endpoints,2605
naiad_qpe_eco,exceptions,21
naiad_qpe_eco,hold_slack_ns,0.019543
naiad_qpe_eco,max_delays_ns,11.1428
naiad_qpe_eco,period_ns,1.1428
naiad_qpe_eco,power_mw,44.1968
naiad_qpe_eco,setup_slack_ns,0.052976
naiad_qpe_eco,synth_cells,4422
naiad_qpe_eco,timed_endpoints,13553
naiad_qpe_eco,wire_length_um,263441
naiad_sw,bench_gbps,26.264
naiad_sw,bench_latency_cycles,71
naiad_sw,bench_workload_end_ns,20261.4
naiad_sw,bench_workload_start_ns,7066
naiad_sw,cell_area_um2,11804.6
naiad_sw,core_area_um2,18314.7
naiad_sw,die_area_um2,18904.3
naiad_sw,excepted_endpoints,12
naiad_sw,exceptions,5
naiad_sw,hold_slack_ns,0.00968
naiad_sw,max_delays_ns,1.1428
naiad_sw,period_ns,1.1428
naiad_sw,power_mw,41.4097
naiad_sw,setup_slack_ns,0.037167
naiad_sw,synth_cells,63951
naiad_sw,timed_endpoints,64412
naiad_sw,wire_length_um,609730
naiad_sw_eco,bench_gbps,26.264
naiad_sw_eco,bench_latency_cycles,71
naiad_sw_eco,bench_workload_end_ns,20261.4
naiad_sw_eco,bench_workload_start_ns,7066
naiad_sw_eco,cell_area_um2,11807.9
naiad_sw_eco,core_area_um2,18314.7
naiad_sw_eco,die_area_um2,18904.3
naiad_sw_eco,excepted_endpoints,12
naiad_sw_eco,exceptions,5
naiad_sw_eco,hold_slack_ns,0.005165
naiad_sw_eco,max_delays_ns,1.1428
naiad_sw_eco,period_ns,1.1428
naiad_sw_eco,power_mw,41.4164
naiad_sw_eco,setup_slack_ns,0.037045
naiad_sw_eco,synth_cells,63573
naiad_sw_eco,timed_endpoints,64445
naiad_sw_eco,wire_length_um,611145
