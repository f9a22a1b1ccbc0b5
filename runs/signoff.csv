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
sargasso_xch,cell_area_um2,953601
sargasso_xch,core_area_um2,3.62948e+06
sargasso_xch,die_area_um2,7.24686e+06
sargasso_xch,excepted_endpoints,527
sargasso_xch,exceptions,23
sargasso_xch,hold_slack_ns,0.047581
sargasso_xch,max_delays_ns,72.5
sargasso_xch,period_ns,7.5
sargasso_xch,power_mw,126.725
sargasso_xch,setup_slack_ns,0.913495
sargasso_xch,synth_cells,34457
sargasso_xch,timed_endpoints,69232
sargasso_xch,wire_length_um,3.42637e+06
