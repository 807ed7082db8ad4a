name,figure,value
lavenham_mcc,bench_composite_cycles,6
lavenham_mcc,cell_area_um2,1.31151e+06
lavenham_mcc,core_area_um2,4.61235e+06
lavenham_mcc,die_area_um2,4.7226e+06
lavenham_mcc,die_aspect,3.5
lavenham_mcc,excepted_endpoints,2030
lavenham_mcc,exceptions,19
lavenham_mcc,hold_slack_ns,0.013624
lavenham_mcc,ir_drop_peak125_mv,8.315
lavenham_mcc,max_delays_ns,7
lavenham_mcc,period_ns,7.2727
lavenham_mcc,power_mw,95.0621
lavenham_mcc,setup_slack_ns,0.116128
lavenham_mcc,synth_cells,48553
lavenham_mcc,timed_endpoints,47679
lavenham_mcc,wire_length_um,5.27937e+06
lavenham_mcc_rev1,bench_composite_cycles,6
lavenham_mcc_rev1,cell_area_um2,1.3295e+06
lavenham_mcc_rev1,core_area_um2,4.61235e+06
lavenham_mcc_rev1,die_area_um2,4.7226e+06
lavenham_mcc_rev1,die_aspect,3.5
lavenham_mcc_rev1,excepted_endpoints,2030
lavenham_mcc_rev1,exceptions,19
lavenham_mcc_rev1,hold_slack_ns,0.004497
lavenham_mcc_rev1,ir_drop_peak125_mv,8.93625
lavenham_mcc_rev1,max_delays_ns,7
lavenham_mcc_rev1,period_ns,7.2727
lavenham_mcc_rev1,power_mw,94.3335
lavenham_mcc_rev1,setup_slack_ns,0.1035
lavenham_mcc_rev1,synth_cells,48218
lavenham_mcc_rev1,timed_endpoints,47309
lavenham_mcc_rev1,wire_length_um,5.23358e+06
