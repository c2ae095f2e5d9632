name,figure,value
bucket_engine,batch_latencies,208.045
bucket_engine,bench_batch_cycles,41609
bucket_engine,bench_digit_bits,2
bucket_engine,cell_area_um2,11931.2
bucket_engine,core_area_um2,43830.7
bucket_engine,die_area_um2,46111.5
bucket_engine,excepted_endpoints,27634
bucket_engine,exceptions,9
bucket_engine,hold_slack_ns,0.00689
bucket_engine,max_delays_ns,11
bucket_engine,period_ns,1
bucket_engine,power_mw,49.5394
bucket_engine,setup_slack_ns,0.025832
bucket_engine,synth_cells,71269
bucket_engine,timed_endpoints,69471
bucket_engine,wire_length_um,717902
bucket_engine_1200,batch_latencies,208.425
bucket_engine_1200,bench_batch_cycles,41685
bucket_engine_1200,bench_digit_bits,2
bucket_engine_1200,cell_area_um2,12344.4
bucket_engine_1200,core_area_um2,43830.7
bucket_engine_1200,die_area_um2,46111.5
bucket_engine_1200,excepted_endpoints,27718
bucket_engine_1200,exceptions,9
bucket_engine_1200,hold_slack_ns,0.005062
bucket_engine_1200,max_delays_ns,10.833
bucket_engine_1200,period_ns,0.833
bucket_engine_1200,power_mw,60.5497
bucket_engine_1200,setup_slack_ns,0.015834
bucket_engine_1200,synth_cells,75083
bucket_engine_1200,timed_endpoints,69597
bucket_engine_1200,wire_length_um,762524
bucket_engine_eco1,batch_latencies,208.045
bucket_engine_eco1,bench_batch_cycles,41609
bucket_engine_eco1,bench_digit_bits,2
bucket_engine_eco1,cell_area_um2,12033.1
bucket_engine_eco1,core_area_um2,43830.7
bucket_engine_eco1,die_area_um2,46111.5
bucket_engine_eco1,excepted_endpoints,2928
bucket_engine_eco1,exceptions,10
bucket_engine_eco1,hold_slack_ns,0.00585
bucket_engine_eco1,max_delays_ns,11
bucket_engine_eco1,period_ns,1
bucket_engine_eco1,power_mw,74.6315
bucket_engine_eco1,setup_slack_ns,0.03783
bucket_engine_eco1,synth_cells,73514
bucket_engine_eco1,timed_endpoints,54350
bucket_engine_eco1,wire_length_um,721454
