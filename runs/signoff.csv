name,figure,value
trenchet_beq,bench_idle_end_ns,16993.2
trenchet_beq,bench_idle_start_ns,15217.2
trenchet_beq,bench_load_end_ns,13703.2
trenchet_beq,bench_load_start_ns,2842.93
trenchet_beq,bench_mismatches,0
trenchet_beq,bench_payload_symbols_per_valid_cycle,1
trenchet_beq,bench_rls_overruns,0
trenchet_beq,cell_area_um2,14334.9
trenchet_beq,core_area_um2,40566.3
trenchet_beq,die_area_um2,42834.4
trenchet_beq,excepted_endpoints,9080
trenchet_beq,exceptions,13
trenchet_beq,hold_slack_ns,0.004664
trenchet_beq,max_delays_ns,2.876
trenchet_beq,period_ns,0.888
trenchet_beq,power_mw,93.7844
trenchet_beq,setup_slack_ns,0.005372
trenchet_beq,synth_cells,87667
trenchet_beq,timed_endpoints,55988
trenchet_beq,wire_length_um,719949
