name,figure,value
xsm_part,bench_lost_samples,0
xsm_part,bench_steady_from_ns,4584
xsm_part,bench_steady_to_ns,21456
xsm_part,bench_update_cycles,2048
xsm_part,cell_area_um2,14754.8
xsm_part,core_area_um2,45777.9
xsm_part,die_area_um2,47692.7
xsm_part,excepted_endpoints,0
xsm_part,exceptions,2
xsm_part,hold_slack_ns,-0.000708
xsm_part,period_ns,0.678
xsm_part,power_mw,132.297
xsm_part,setup_slack_ns,0.012055
xsm_part,synth_cells,85650
xsm_part,timed_endpoints,78586
xsm_part,wire_length_um,619439
