name,figure,value
cianjur_pf,bench_fill_to_request_cycles,8
cianjur_pf,bench_issue_rate_pct,100
cianjur_pf,cell_area_um2,6660.13
cianjur_pf,core_area_um2,19320.2
cianjur_pf,die_area_um2,20575.3
cianjur_pf,excepted_endpoints,17748
cianjur_pf,exceptions,19
cianjur_pf,hold_slack_ns,0.004757
cianjur_pf,max_delays_ns,11.111
cianjur_pf,period_ns,1.111
cianjur_pf,power_mw,44.8885
cianjur_pf,setup_slack_ns,0.045403
cianjur_pf,synth_cells,35692
cianjur_pf,timed_endpoints,55490
cianjur_pf,wire_length_um,300564
