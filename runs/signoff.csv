name,figure,value
isu,bench_cycles,3950
isu,bench_dispatch_latency_cycles,3
isu,bench_issue_per_kcycle,1000
isu,bench_scalar_issue_per_kcycle,1000
isu,bench_shift_window_end_ns,9820
isu,bench_shift_window_start_ns,7820
isu,bench_writeback_per_kcycle,1000
isu,cell_area_um2,9103.18
isu,core_area_um2,18464.6
isu,die_area_um2,19658.5
isu,excepted_endpoints,11550
isu,exceptions,14
isu,hold_slack_ns,0.006483
isu,max_delays_ns,3.611
isu,period_ns,1.111
isu,power_mw,51.6193
isu,setup_slack_ns,0.02658
isu,synth_cells,49048
isu,timed_endpoints,79264
isu,wire_length_um,471387
isu_1ghz,bench_cycles,3972
isu_1ghz,bench_dispatch_latency_cycles,3
isu_1ghz,bench_issue_per_kcycle,1000
isu_1ghz,bench_scalar_issue_per_kcycle,1000
isu_1ghz,bench_shift_window_end_ns,9787
isu_1ghz,bench_shift_window_start_ns,7787
isu_1ghz,bench_writeback_per_kcycle,1000
isu_1ghz,cell_area_um2,9391.4
isu_1ghz,core_area_um2,18464.6
isu_1ghz,die_area_um2,19658.5
isu_1ghz,excepted_endpoints,11528
isu_1ghz,exceptions,14
isu_1ghz,hold_slack_ns,0.004892
isu_1ghz,max_delays_ns,3.5
isu_1ghz,period_ns,1
isu_1ghz,power_mw,57.2228
isu_1ghz,setup_slack_ns,0.0271
isu_1ghz,synth_cells,52029
isu_1ghz,timed_endpoints,79353
isu_1ghz,wire_length_um,519645
isu_freeze,bench_cycles,3950
isu_freeze,bench_dispatch_latency_cycles,3
isu_freeze,bench_issue_per_kcycle,1000
isu_freeze,bench_scalar_issue_per_kcycle,1000
isu_freeze,bench_shift_window_end_ns,9820
isu_freeze,bench_shift_window_start_ns,7820
isu_freeze,bench_writeback_per_kcycle,1000
isu_freeze,cell_area_um2,9198.55
isu_freeze,core_area_um2,18464.6
isu_freeze,die_area_um2,19658.5
isu_freeze,excepted_endpoints,11540
isu_freeze,exceptions,14
isu_freeze,hold_slack_ns,0.005395
isu_freeze,max_delays_ns,3.611
isu_freeze,period_ns,1.111
isu_freeze,power_mw,53.2094
isu_freeze,setup_slack_ns,0.025095
isu_freeze,synth_cells,49651
isu_freeze,timed_endpoints,79243
isu_freeze,wire_length_um,494267
