name,figure,value
gbdt_tile,bench_cycles_per_doc,36.99
gbdt_tile,bench_workload_end_ns,104376
gbdt_tile,bench_workload_start_ns,98830.6
gbdt_tile,cell_area_um2,3920.96
gbdt_tile,core_area_um2,12030.8
gbdt_tile,die_area_um2,12535
gbdt_tile,excepted_endpoints,0
gbdt_tile,exceptions,2
gbdt_tile,hold_slack_ns,0.011835
gbdt_tile,period_ns,0.943
gbdt_tile,power_mw,50.8245
gbdt_tile,setup_slack_ns,0.051752
gbdt_tile,synth_cells,21669
gbdt_tile,timed_endpoints,20916
gbdt_tile,wire_length_um,165656
