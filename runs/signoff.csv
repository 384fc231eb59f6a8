name,figure,value
cianjur_pf,cell_area_um2,6725.08
cianjur_pf,core_area_um2,19403.5
cianjur_pf,die_area_um2,20661.1
cianjur_pf,excepted_endpoints,20026
cianjur_pf,exceptions,19
cianjur_pf,hold_slack_ns,0.009107
cianjur_pf,max_delays_ns,11.111
cianjur_pf,period_ns,1.111
cianjur_pf,setup_slack_ns,0.038318
cianjur_pf,synth_cells,36692
cianjur_pf,timed_endpoints,55490
cianjur_pf,wire_length_um,304998
