name,figure,value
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
