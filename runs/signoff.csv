name,figure,value
gbdt_scorer,bench_cycles_per_doc,36.99
gbdt_scorer,bench_workload_end_ns,75729
gbdt_scorer,bench_workload_start_ns,70183.2
gbdt_scorer,cell_area_um2,2494.87
gbdt_scorer,core_area_um2,129344
gbdt_scorer,die_area_um2,137414
gbdt_scorer,excepted_endpoints,648
gbdt_scorer,exceptions,13
gbdt_scorer,hold_slack_ns,0.004134
gbdt_scorer,max_delays_ns,0.943
gbdt_scorer,period_ns,0.943
gbdt_scorer,power_mw,321.001
gbdt_scorer,setup_slack_ns,0.004393
gbdt_scorer,synth_cells,9785
gbdt_scorer,timed_endpoints,21497
gbdt_scorer,wire_length_um,354246
gbdt_tile,bench_cycles_per_doc,36.99
gbdt_tile,bench_workload_end_ns,75729
gbdt_tile,bench_workload_start_ns,70183.2
gbdt_tile,cell_area_um2,3920.42
gbdt_tile,core_area_um2,12030.8
gbdt_tile,die_area_um2,12535
gbdt_tile,excepted_endpoints,0
gbdt_tile,exceptions,1
gbdt_tile,hold_slack_ns,0.008049
gbdt_tile,period_ns,0.943
gbdt_tile,power_mw,39.4837
gbdt_tile,setup_slack_ns,0.045725
gbdt_tile,synth_cells,21538
gbdt_tile,timed_endpoints,25457
gbdt_tile,wire_length_um,172007
