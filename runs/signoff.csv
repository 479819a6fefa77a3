name,figure,value
kersey_pbm,bench_dequeue_latency_cycles,246
kersey_pbm,bench_egress_cycles_per_cell,2
kersey_pbm,bench_ingress_cycles_per_cell,2
kersey_pbm,cell_area_um2,10241.3
kersey_pbm,core_area_um2,41885.7
kersey_pbm,die_area_um2,43672.6
kersey_pbm,die_aspect,1
kersey_pbm,excepted_endpoints,8
kersey_pbm,exceptions,11
kersey_pbm,hold_slack_ns,0.00873
kersey_pbm,max_delays_ns,11.0667
kersey_pbm,period_ns,1.06667
kersey_pbm,power_mw,121.021
kersey_pbm,setup_slack_ns,0.020288
kersey_pbm,synth_cells,69272
kersey_pbm,timed_endpoints,53394
kersey_pbm,wire_length_um,459505
kersey_pbm_eco1,bench_dequeue_latency_cycles,246
kersey_pbm_eco1,bench_egress_cycles_per_cell,2
kersey_pbm_eco1,bench_ingress_cycles_per_cell,2
kersey_pbm_eco1,cell_area_um2,10331.7
kersey_pbm_eco1,core_area_um2,41885.7
kersey_pbm_eco1,die_area_um2,43672.6
kersey_pbm_eco1,die_aspect,1
kersey_pbm_eco1,excepted_endpoints,8
kersey_pbm_eco1,exceptions,10
kersey_pbm_eco1,hold_slack_ns,0.006579
kersey_pbm_eco1,max_delays_ns,11.0667
kersey_pbm_eco1,period_ns,1.06667
kersey_pbm_eco1,power_mw,121.626
kersey_pbm_eco1,setup_slack_ns,0.013503
kersey_pbm_eco1,synth_cells,69320
kersey_pbm_eco1,timed_endpoints,53378
kersey_pbm_eco1,wire_length_um,447967
kersey_pbm_q64,bench_dequeue_latency_cycles,390
kersey_pbm_q64,bench_egress_cycles_per_cell,2
kersey_pbm_q64,bench_ingress_cycles_per_cell,2
kersey_pbm_q64,cell_area_um2,12673.1
kersey_pbm_q64,core_area_um2,46423
kersey_pbm_q64,die_area_um2,48303.2
kersey_pbm_q64,die_aspect,1
kersey_pbm_q64,excepted_endpoints,8
kersey_pbm_q64,exceptions,11
kersey_pbm_q64,hold_slack_ns,0.008172
kersey_pbm_q64,max_delays_ns,11.0667
kersey_pbm_q64,period_ns,1.06667
kersey_pbm_q64,power_mw,126.685
kersey_pbm_q64,setup_slack_ns,0.031867
kersey_pbm_q64,synth_cells,86759
kersey_pbm_q64,timed_endpoints,64666
kersey_pbm_q64,wire_length_um,561094
