name,figure,value
naiad_qpe,bench_gbps,26.264
naiad_qpe,bench_latency_cycles,71
naiad_qpe,bench_workload_end_ns,20261.4
naiad_qpe,bench_workload_start_ns,7066
naiad_qpe,cell_area_um2,1571.93
naiad_qpe,core_area_um2,43923.3
naiad_qpe,die_area_um2,49896.4
naiad_qpe,die_aspect,2
naiad_qpe,excepted_endpoints,2919
naiad_qpe,exceptions,21
naiad_qpe,hold_slack_ns,0.01809
naiad_qpe,max_delays_ns,11.1428
naiad_qpe,period_ns,1.1428
naiad_qpe,power_mw,44.3788
naiad_qpe,setup_slack_ns,0.0982
naiad_qpe,synth_cells,4458
naiad_qpe,timed_endpoints,13549
naiad_qpe,wire_length_um,269525
naiad_sw,bench_gbps,26.264
naiad_sw,bench_latency_cycles,71
naiad_sw,bench_workload_end_ns,20261.4
naiad_sw,bench_workload_start_ns,7066
naiad_sw,cell_area_um2,11754.1
naiad_sw,core_area_um2,18203.9
naiad_sw,die_area_um2,18791.8
naiad_sw,excepted_endpoints,12
naiad_sw,exceptions,5
naiad_sw,hold_slack_ns,0.009808
naiad_sw,max_delays_ns,1.1428
naiad_sw,period_ns,1.1428
naiad_sw,power_mw,41.4768
naiad_sw,setup_slack_ns,0.029893
naiad_sw,synth_cells,63382
naiad_sw,timed_endpoints,64391
naiad_sw,wire_length_um,623735
