name,figure,value
cianjur_pf,cell_area_um2,6689.22
cianjur_pf,core_area_um2,19320.2
cianjur_pf,die_area_um2,20575.3
cianjur_pf,excepted_endpoints,17748
cianjur_pf,exceptions,19
cianjur_pf,hold_slack_ns,0.009223
cianjur_pf,max_delays_ns,11.111
cianjur_pf,period_ns,1.111
cianjur_pf,setup_slack_ns,0.11472
cianjur_pf,synth_cells,35692
cianjur_pf,timed_endpoints,55490
cianjur_pf,wire_length_um,301679
