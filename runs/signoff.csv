name,figure,value
inkberry_arb,bench_port_gbps,217.687
inkberry_arb,bench_slot_cycles,10
inkberry_arb,cell_area_um2,14270.9
inkberry_arb,core_area_um2,34578.5
inkberry_arb,die_area_um2,36237.1
inkberry_arb,excepted_endpoints,3628
inkberry_arb,exceptions,14
inkberry_arb,hold_slack_ns,0.000628
inkberry_arb,max_delays_ns,1.176
inkberry_arb,period_ns,1.176
inkberry_arb,power_mw,113.292
inkberry_arb,setup_slack_ns,0.008774
inkberry_arb,synth_cells,94712
inkberry_arb,timed_endpoints,57045
inkberry_arb,wire_length_um,971073
inkberry_arb_eco1,bench_port_gbps,217.687
inkberry_arb_eco1,bench_slot_cycles,10
inkberry_arb_eco1,cell_area_um2,14868.8
inkberry_arb_eco1,core_area_um2,34578.5
inkberry_arb_eco1,die_area_um2,36237.1
inkberry_arb_eco1,excepted_endpoints,3624
inkberry_arb_eco1,exceptions,14
inkberry_arb_eco1,hold_slack_ns,0.009621
inkberry_arb_eco1,max_delays_ns,1.176
inkberry_arb_eco1,period_ns,1.176
inkberry_arb_eco1,power_mw,114.136
inkberry_arb_eco1,setup_slack_ns,0.005899
inkberry_arb_eco1,synth_cells,94806
inkberry_arb_eco1,timed_endpoints,57041
inkberry_arb_eco1,wire_length_um,1.07048e+06
