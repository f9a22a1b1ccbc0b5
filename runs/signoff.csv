name,figure,value
sargasso_xch,bench_burst_bank_duty_pct,100
sargasso_xch,bench_burst_end_ns,595266
sargasso_xch,bench_burst_start_ns,565261
sargasso_xch,bench_events_per_kcycle,499.98
sargasso_xch,bench_idle_end_ns,68801
sargasso_xch,bench_idle_start_ns,58801
sargasso_xch,bench_lost_events,0
sargasso_xch,bench_sustained_end_ns,211231
sargasso_xch,bench_sustained_start_ns,91226.1
sargasso_xch,cell_area_um2,850750
sargasso_xch,core_area_um2,2.97107e+06
sargasso_xch,die_area_um2,6.3001e+06
sargasso_xch,excepted_endpoints,527
sargasso_xch,exceptions,23
sargasso_xch,hold_slack_ns,0.044333
sargasso_xch,max_delays_ns,72.5
sargasso_xch,period_ns,7.5
sargasso_xch,power_mw,112.016
sargasso_xch,setup_slack_ns,0.702306
sargasso_xch,synth_cells,38822
sargasso_xch,timed_endpoints,56070
sargasso_xch,wire_length_um,3.0675e+06
