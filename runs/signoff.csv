name,figure,value
kersey_pbm,bench_dequeue_latency_cycles,246
kersey_pbm,bench_egress_cycles_per_cell,2
kersey_pbm,bench_ingress_cycles_per_cell,2
kersey_pbm,cell_area_um2,10332.5
kersey_pbm,core_area_um2,41885.7
kersey_pbm,die_area_um2,43672.6
kersey_pbm,die_aspect,1
kersey_pbm,excepted_endpoints,8
kersey_pbm,exceptions,10
kersey_pbm,hold_slack_ns,0.000783
kersey_pbm,max_delays_ns,11.0667
kersey_pbm,period_ns,1.06667
kersey_pbm,power_mw,121.62
kersey_pbm,setup_slack_ns,0.012501
kersey_pbm,synth_cells,69047
kersey_pbm,timed_endpoints,53374
kersey_pbm,wire_length_um,444287
