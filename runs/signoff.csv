name,figure,value
tx_sched,bench_backlog_first_descriptor_cycles,46
tx_sched,bench_cycles,122589
tx_sched,bench_descriptors_per_cycle,1
tx_sched,bench_drain_descriptors_per_cycle,0.993
tx_sched,bench_flood_backlog_drain_cycles,285
tx_sched,bench_grant_to_desc_cycles,11
tx_sched,bench_grants_per_cycle,2
tx_sched,cell_area_um2,22534.9
tx_sched,core_area_um2,58418.1
tx_sched,die_area_um2,60656.4
tx_sched,die_aspect,2
tx_sched,excepted_endpoints,0
tx_sched,exceptions,1
tx_sched,hold_slack_ns,0.012332
tx_sched,period_ns,0.8
tx_sched,power_mw,155.646
tx_sched,setup_slack_ns,0.018764
tx_sched,synth_cells,106494
tx_sched,timed_endpoints,172028
tx_sched,wire_length_um,1.2875e+06
tx_sched_eco,bench_backlog_first_descriptor_cycles,94
tx_sched_eco,bench_cycles,122045
tx_sched_eco,bench_descriptors_per_cycle,1
tx_sched_eco,bench_drain_descriptors_per_cycle,0.986
tx_sched_eco,bench_flood_backlog_drain_cycles,283
tx_sched_eco,bench_grant_to_desc_cycles,11
tx_sched_eco,bench_grants_per_cycle,2
tx_sched_eco,cell_area_um2,25851.5
tx_sched_eco,core_area_um2,64474.1
tx_sched_eco,die_area_um2,66824.4
tx_sched_eco,die_aspect,2
tx_sched_eco,excepted_endpoints,0
tx_sched_eco,exceptions,2
tx_sched_eco,hold_slack_ns,0.006737
tx_sched_eco,period_ns,0.851
tx_sched_eco,power_mw,236.422
tx_sched_eco,setup_slack_ns,0.010728
tx_sched_eco,synth_cells,130663
tx_sched_eco,timed_endpoints,151306
tx_sched_eco,wire_length_um,1.43182e+06
