name,figure,value
gbdt_scorer,bench_cycles_per_doc,36.99
gbdt_scorer,bench_workload_end_ns,75729
gbdt_scorer,bench_workload_start_ns,70183.2
gbdt_scorer,cell_area_um2,2721.31
gbdt_scorer,core_area_um2,129344
gbdt_scorer,die_area_um2,137414
gbdt_scorer,excepted_endpoints,648
gbdt_scorer,exceptions,13
gbdt_scorer,hold_slack_ns,0.006232
gbdt_scorer,max_delays_ns,0.943
gbdt_scorer,period_ns,0.943
gbdt_scorer,power_mw,322.275
gbdt_scorer,setup_slack_ns,0.061319
gbdt_scorer,synth_cells,9802
gbdt_scorer,timed_endpoints,21507
gbdt_scorer,wire_length_um,389269
gbdt_scorer_1200,bench_cycles_per_doc,36.99
gbdt_scorer_1200,bench_workload_end_ns,75729
gbdt_scorer_1200,bench_workload_start_ns,70183.2
gbdt_scorer_1200,cell_area_um2,2721.31
gbdt_scorer_1200,core_area_um2,129344
gbdt_scorer_1200,die_area_um2,137414
gbdt_scorer_1200,excepted_endpoints,648
gbdt_scorer_1200,exceptions,13
gbdt_scorer_1200,hold_slack_ns,0.006232
gbdt_scorer_1200,max_delays_ns,0.833
gbdt_scorer_1200,period_ns,0.833
gbdt_scorer_1200,power_mw,341.665
gbdt_scorer_1200,setup_slack_ns,0.022319
gbdt_scorer_1200,synth_cells,9802
gbdt_scorer_1200,timed_endpoints,21507
gbdt_scorer_1200,wire_length_um,389269
gbdt_scorer_tall,bench_cycles_per_doc,36.99
gbdt_scorer_tall,bench_workload_end_ns,75729
gbdt_scorer_tall,bench_workload_start_ns,70183.2
gbdt_scorer_tall,cell_area_um2,2603.92
gbdt_scorer_tall,core_area_um2,95996.6
gbdt_scorer_tall,die_area_um2,128838
gbdt_scorer_tall,excepted_endpoints,648
gbdt_scorer_tall,exceptions,13
gbdt_scorer_tall,hold_slack_ns,0.000536
gbdt_scorer_tall,max_delays_ns,0.943
gbdt_scorer_tall,period_ns,0.943
gbdt_scorer_tall,power_mw,321.905
gbdt_scorer_tall,setup_slack_ns,0.058676
gbdt_scorer_tall,synth_cells,9802
gbdt_scorer_tall,timed_endpoints,21507
gbdt_scorer_tall,wire_length_um,344280
gbdt_scorer_tall_1200,bench_cycles_per_doc,36.99
gbdt_scorer_tall_1200,bench_workload_end_ns,75729
gbdt_scorer_tall_1200,bench_workload_start_ns,70183.2
gbdt_scorer_tall_1200,cell_area_um2,2603.92
gbdt_scorer_tall_1200,core_area_um2,95996.6
gbdt_scorer_tall_1200,die_area_um2,128838
gbdt_scorer_tall_1200,excepted_endpoints,648
gbdt_scorer_tall_1200,exceptions,13
gbdt_scorer_tall_1200,hold_slack_ns,0.000536
gbdt_scorer_tall_1200,max_delays_ns,0.833
gbdt_scorer_tall_1200,period_ns,0.833
gbdt_scorer_tall_1200,power_mw,341.245
gbdt_scorer_tall_1200,setup_slack_ns,0.003031
gbdt_scorer_tall_1200,synth_cells,9802
gbdt_scorer_tall_1200,timed_endpoints,21507
gbdt_scorer_tall_1200,wire_length_um,344280
gbdt_tile,bench_cycles_per_doc,36.99
gbdt_tile,bench_workload_end_ns,75729
gbdt_tile,bench_workload_start_ns,70183.2
gbdt_tile,cell_area_um2,3924.56
gbdt_tile,core_area_um2,12030.8
gbdt_tile,die_area_um2,12535
gbdt_tile,excepted_endpoints,0
gbdt_tile,exceptions,1
gbdt_tile,hold_slack_ns,0.002419
gbdt_tile,period_ns,0.943
gbdt_tile,power_mw,39.5576
gbdt_tile,setup_slack_ns,0.061049
gbdt_tile,synth_cells,21274
gbdt_tile,timed_endpoints,25457
gbdt_tile,wire_length_um,169805
gbdt_tile_1200,bench_cycles_per_doc,36.99
gbdt_tile_1200,bench_workload_end_ns,75729
gbdt_tile_1200,bench_workload_start_ns,70183.2
gbdt_tile_1200,cell_area_um2,3924.56
gbdt_tile_1200,core_area_um2,12030.8
gbdt_tile_1200,die_area_um2,12535
gbdt_tile_1200,excepted_endpoints,0
gbdt_tile_1200,exceptions,1
gbdt_tile_1200,hold_slack_ns,0.002419
gbdt_tile_1200,period_ns,0.833
gbdt_tile_1200,power_mw,41.8859
gbdt_tile_1200,setup_slack_ns,0.038252
gbdt_tile_1200,synth_cells,21274
gbdt_tile_1200,timed_endpoints,25457
gbdt_tile_1200,wire_length_um,169805
