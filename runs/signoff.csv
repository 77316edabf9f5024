name,figure,value
palisade_vrf,bench_dense_compress_cycles,39
palisade_vrf,bench_dense_stream_cycles_per_done,32
palisade_vrf,bench_read_latency_cycles,5
palisade_vrf,bench_workload_cycles,703
palisade_vrf,bench_workload_end_ns,1573
palisade_vrf,bench_workload_start_ns,694
palisade_vrf,bench_write_latency_cycles,9
palisade_vrf,cell_area_um2,3046.97
palisade_vrf,core_area_um2,59441.1
palisade_vrf,die_area_um2,64165.5
palisade_vrf,excepted_endpoints,8
palisade_vrf,exceptions,6
palisade_vrf,hold_slack_ns,0.002848
palisade_vrf,max_delays_ns,1.25
palisade_vrf,period_ns,1.25
palisade_vrf,power_mw,139.652
palisade_vrf,setup_slack_ns,0.019332
palisade_vrf,synth_cells,13384
palisade_vrf,timed_endpoints,18462
palisade_vrf,wire_length_um,237757
palisade_vrf_b,bench_dense_compress_cycles,39
palisade_vrf_b,bench_dense_stream_cycles_per_done,32
palisade_vrf_b,bench_read_latency_cycles,5
palisade_vrf_b,bench_workload_cycles,703
palisade_vrf_b,bench_workload_end_ns,1573
palisade_vrf_b,bench_workload_start_ns,694
palisade_vrf_b,bench_write_latency_cycles,9
palisade_vrf_b,cell_area_um2,3039.11
palisade_vrf_b,core_area_um2,59441.1
palisade_vrf_b,die_area_um2,60291
palisade_vrf_b,excepted_endpoints,8
palisade_vrf_b,exceptions,6
palisade_vrf_b,hold_slack_ns,0.004071
palisade_vrf_b,max_delays_ns,1.25
palisade_vrf_b,period_ns,1.25
palisade_vrf_b,power_mw,139.582
palisade_vrf_b,setup_slack_ns,0.021625
palisade_vrf_b,synth_cells,13384
palisade_vrf_b,timed_endpoints,18462
palisade_vrf_b,wire_length_um,234567
vrf_bank_group,bench_dense_compress_cycles,39
vrf_bank_group,bench_dense_stream_cycles_per_done,32
vrf_bank_group,bench_read_latency_cycles,5
vrf_bank_group,bench_workload_cycles,703
vrf_bank_group,bench_workload_end_ns,1573
vrf_bank_group,bench_workload_start_ns,694
vrf_bank_group,bench_write_latency_cycles,9
vrf_bank_group,cell_area_um2,2949.17
vrf_bank_group,core_area_um2,10501.6
vrf_bank_group,die_area_um2,10735.2
vrf_bank_group,excepted_endpoints,0
vrf_bank_group,exceptions,2
vrf_bank_group,hold_slack_ns,0.003595
vrf_bank_group,period_ns,1.25
vrf_bank_group,power_mw,32.1789
vrf_bank_group,setup_slack_ns,0.032323
vrf_bank_group,synth_cells,14555
vrf_bank_group,timed_endpoints,19538
vrf_bank_group,wire_length_um,135953
vrf_compress,bench_dense_compress_cycles,39
vrf_compress,bench_dense_stream_cycles_per_done,32
vrf_compress,bench_read_latency_cycles,5
vrf_compress,bench_workload_cycles,703
vrf_compress,bench_workload_end_ns,1573
vrf_compress,bench_workload_start_ns,694
vrf_compress,bench_write_latency_cycles,9
vrf_compress,cell_area_um2,3044.9
vrf_compress,core_area_um2,5861.25
vrf_compress,die_area_um2,6237
vrf_compress,excepted_endpoints,0
vrf_compress,exceptions,2
vrf_compress,hold_slack_ns,0.00272
vrf_compress,period_ns,1.25
vrf_compress,power_mw,5.77751
vrf_compress,setup_slack_ns,0.005369
vrf_compress,synth_cells,17496
vrf_compress,timed_endpoints,14900
vrf_compress,wire_length_um,227849
