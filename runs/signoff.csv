name,figure,value
cianjur_pf,bench_fill_to_request_cycles,8
cianjur_pf,bench_issue_rate_pct,100
cianjur_pf,cell_area_um2,6826.98
cianjur_pf,core_area_um2,19701.9
cianjur_pf,die_area_um2,20969.1
cianjur_pf,excepted_endpoints,18308
cianjur_pf,exceptions,19
cianjur_pf,hold_slack_ns,0.008086
cianjur_pf,max_delays_ns,11.111
cianjur_pf,period_ns,1.111
cianjur_pf,power_mw,44.4527
cianjur_pf,setup_slack_ns,0.078768
cianjur_pf,synth_cells,37155
cianjur_pf,timed_endpoints,56442
cianjur_pf,wire_length_um,304417
cianjur_pf_b0,bench_fill_to_request_cycles,8
cianjur_pf_b0,bench_issue_rate_pct,100
cianjur_pf_b0,cell_area_um2,6826.98
cianjur_pf_b0,core_area_um2,19701.9
cianjur_pf_b0,die_area_um2,20969.1
cianjur_pf_b0,excepted_endpoints,18314
cianjur_pf_b0,exceptions,19
cianjur_pf_b0,hold_slack_ns,0.008246
cianjur_pf_b0,max_delays_ns,11.111
cianjur_pf_b0,period_ns,1.111
cianjur_pf_b0,power_mw,44.4535
cianjur_pf_b0,setup_slack_ns,0.078724
cianjur_pf_b0,synth_cells,36942
cianjur_pf_b0,timed_endpoints,56445
cianjur_pf_b0,wire_length_um,305164
cianjur_pf_b1,bench_fill_to_request_cycles,8
cianjur_pf_b1,bench_issue_rate_pct,100
cianjur_pf_b1,cell_area_um2,6826.98
cianjur_pf_b1,core_area_um2,19701.9
cianjur_pf_b1,die_area_um2,20969.1
cianjur_pf_b1,excepted_endpoints,18314
cianjur_pf_b1,exceptions,19
cianjur_pf_b1,hold_slack_ns,0.008265
cianjur_pf_b1,max_delays_ns,11.111
cianjur_pf_b1,period_ns,1.111
cianjur_pf_b1,power_mw,44.4536
cianjur_pf_b1,setup_slack_ns,0.078769
cianjur_pf_b1,synth_cells,36809
cianjur_pf_b1,timed_endpoints,56445
cianjur_pf_b1,wire_length_um,305313
cianjur_pf_c0,bench_fill_to_request_cycles,8
cianjur_pf_c0,bench_issue_rate_pct,100
cianjur_pf_c0,cell_area_um2,6898.19
cianjur_pf_c0,core_area_um2,19701.9
cianjur_pf_c0,die_area_um2,20969.1
cianjur_pf_c0,excepted_endpoints,19246
cianjur_pf_c0,exceptions,27
cianjur_pf_c0,hold_slack_ns,0.007569
cianjur_pf_c0,max_delays_ns,11
cianjur_pf_c0,period_ns,1
cianjur_pf_c0,power_mw,48.6607
cianjur_pf_c0,setup_slack_ns,0.063158
cianjur_pf_c0,synth_cells,36955
cianjur_pf_c0,timed_endpoints,72683
cianjur_pf_c0,wire_length_um,348978
cianjur_pf_c1,bench_fill_to_request_cycles,8
cianjur_pf_c1,bench_issue_rate_pct,100
cianjur_pf_c1,cell_area_um2,6837.23
cianjur_pf_c1,core_area_um2,19701.9
cianjur_pf_c1,die_area_um2,20969.1
cianjur_pf_c1,excepted_endpoints,19508
cianjur_pf_c1,exceptions,27
cianjur_pf_c1,hold_slack_ns,0.006266
cianjur_pf_c1,max_delays_ns,11
cianjur_pf_c1,period_ns,1
cianjur_pf_c1,power_mw,45.0222
cianjur_pf_c1,setup_slack_ns,0.037921
cianjur_pf_c1,synth_cells,36211
cianjur_pf_c1,timed_endpoints,73098
cianjur_pf_c1,wire_length_um,315515
