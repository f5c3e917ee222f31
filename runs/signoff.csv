name,figure,value
dci,bench_append_permille,1000
dci,bench_burst_beats,9
dci,bench_four_queue_permille,1000
dci,bench_four_queue_refill_permille,1000
dci,bench_pair_slot_permille,1000
dci,bench_parity_slot_permille,1000
dci,bench_recovery_permille,1000
dci,bench_refill_permille,1000
dci,bench_release_latency_cycles,8
dci,bench_release_permille,1000
dci,cell_area_um2,21848.7
dci,core_area_um2,49114.8
dci,die_area_um2,50089.9
dci,excepted_endpoints,260
dci,exceptions,10
dci,hold_slack_ns,0.005202
dci,max_delays_ns,1.25
dci,period_ns,1.25
dci,power_mw,99.1351
dci,setup_slack_ns,0.00173
dci,synth_cells,128340
dci,timed_endpoints,95808
dci,wire_length_um,1.26608e+06
