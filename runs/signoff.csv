name,figure,value
chp,bench_snapshot_cycles,28512
chp,bench_solve_cycles,190
chp,bench_virus_from_ns,209351
chp,bench_virus_to_ns,212679
chp,cell_area_um2,14099
chp,core_area_um2,81323.3
chp,die_area_um2,83876.3
chp,excepted_endpoints,546
chp,exceptions,12
chp,hold_slack_ns,0.006415
chp,max_delays_ns,6.6914
chp,period_ns,0.8138
chp,power_mw,163.421
chp,setup_slack_ns,0.015494
chp,synth_cells,80701
chp,timed_endpoints,67552
chp,wire_length_um,927702
chp-eco1,bench_snapshot_cycles,28512
chp-eco1,bench_solve_cycles,190
chp-eco1,bench_virus_from_ns,209351
chp-eco1,bench_virus_to_ns,212679
chp-eco1,cell_area_um2,14140.2
chp-eco1,core_area_um2,81323.3
chp-eco1,die_area_um2,83876.3
chp-eco1,excepted_endpoints,610
chp-eco1,exceptions,12
chp-eco1,hold_slack_ns,0.006414
chp-eco1,max_delays_ns,6.6914
chp-eco1,period_ns,0.8138
chp-eco1,power_mw,163.507
chp-eco1,setup_slack_ns,0.015031
chp-eco1,synth_cells,81674
chp-eco1,timed_endpoints,67752
chp-eco1,wire_length_um,934758
chp-r12,bench_snapshot_cycles,28512
chp-r12,bench_solve_cycles,190
chp-r12,bench_virus_from_ns,209351
chp-r12,bench_virus_to_ns,212679
chp-r12,cell_area_um2,13819
chp-r12,core_area_um2,81323.3
chp-r12,die_area_um2,83876.3
chp-r12,excepted_endpoints,610
chp-r12,exceptions,12
chp-r12,hold_slack_ns,0.005814
chp-r12,max_delays_ns,6.6914
chp-r12,period_ns,0.8138
chp-r12,power_mw,158.739
chp-r12,setup_slack_ns,0.009455
chp-r12,synth_cells,79581
chp-r12,timed_endpoints,68294
chp-r12,wire_length_um,951801
