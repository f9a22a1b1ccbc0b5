name,figure,value
sargasso_xch,bench_burst_bank_duty_pct,100
sargasso_xch,bench_burst_end_ns,683196
sargasso_xch,bench_burst_start_ns,653191
sargasso_xch,bench_events_per_kcycle,499.98
sargasso_xch,bench_idle_end_ns,86351
sargasso_xch,bench_idle_start_ns,76351
sargasso_xch,bench_lost_events,0
sargasso_xch,bench_sustained_end_ns,228781
sargasso_xch,bench_sustained_start_ns,108776
sargasso_xch,cell_area_um2,967190
sargasso_xch,core_area_um2,3.62948e+06
sargasso_xch,die_area_um2,7.24686e+06
sargasso_xch,excepted_endpoints,543
sargasso_xch,exceptions,25
sargasso_xch,hold_slack_ns,0.041645
sargasso_xch,max_delays_ns,84.5
sargasso_xch,period_ns,7.5
sargasso_xch,power_mw,120.324
sargasso_xch,setup_slack_ns,1.57498
sargasso_xch,synth_cells,34626
sargasso_xch,timed_endpoints,69606
sargasso_xch,wire_length_um,3.53477e+06
sargasso_xch_150,bench_burst_bank_duty_pct,100
sargasso_xch_150,bench_burst_end_ns,683196
sargasso_xch_150,bench_burst_start_ns,653191
sargasso_xch_150,bench_events_per_kcycle,499.98
sargasso_xch_150,bench_idle_end_ns,86351
sargasso_xch_150,bench_idle_start_ns,76351
sargasso_xch_150,bench_lost_events,0
sargasso_xch_150,bench_sustained_end_ns,228781
sargasso_xch_150,bench_sustained_start_ns,108776
sargasso_xch_150,cell_area_um2,967190
sargasso_xch_150,core_area_um2,3.62948e+06
sargasso_xch_150,die_area_um2,7.24686e+06
sargasso_xch_150,excepted_endpoints,1086
sargasso_xch_150,exceptions,25
sargasso_xch_150,hold_slack_ns,0.041645
sargasso_xch_150,max_delays_ns,151.223
sargasso_xch_150,period_ns,6.667
sargasso_xch_150,power_mw,120.324
sargasso_xch_150,setup_slack_ns,0.741976
sargasso_xch_150,synth_cells,34626
sargasso_xch_150,timed_endpoints,99074
sargasso_xch_150,wire_length_um,3.53477e+06
