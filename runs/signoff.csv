name,figure,value
qm_slice,bench_cells_per_kcycle,1000
qm_slice,bench_latency_cycles,11
qm_slice,bench_sustained_cells_per_kcycle,833
qm_slice,bench_sustained_end_ns,21652
qm_slice,bench_sustained_stood_ns,1398
qm_slice,cell_area_um2,3981.71
qm_slice,core_area_um2,17847.7
qm_slice,die_area_um2,18441.4
qm_slice,excepted_endpoints,0
qm_slice,exceptions,3
qm_slice,hold_slack_ns,0.013141
qm_slice,period_ns,1.0667
qm_slice,power_mw,43.6471
qm_slice,setup_slack_ns,0.054104
qm_slice,synth_cells,14181
qm_slice,timed_endpoints,46575
qm_slice,wire_length_um,189743
qm_slice-rev02,bench_cells_per_kcycle,1000
qm_slice-rev02,bench_latency_cycles,11
qm_slice-rev02,bench_sustained_cells_per_kcycle,833
qm_slice-rev02,bench_sustained_end_ns,21652
qm_slice-rev02,bench_sustained_stood_ns,1398
qm_slice-rev02,cell_area_um2,3988.21
qm_slice-rev02,core_area_um2,17847.7
qm_slice-rev02,die_area_um2,18441.4
qm_slice-rev02,excepted_endpoints,0
qm_slice-rev02,exceptions,3
qm_slice-rev02,hold_slack_ns,0.01342
qm_slice-rev02,period_ns,1.0667
qm_slice-rev02,power_mw,43.556
qm_slice-rev02,setup_slack_ns,0.088444
qm_slice-rev02,synth_cells,14181
qm_slice-rev02,timed_endpoints,46575
qm_slice-rev02,wire_length_um,190666
qm_top,bench_cells_per_kcycle,1000
qm_top,bench_latency_cycles,11
qm_top,bench_sustained_cells_per_kcycle,833
qm_top,bench_sustained_end_ns,21652
qm_top,bench_sustained_stood_ns,1398
qm_top,cell_area_um2,6120.29
qm_top,core_area_um2,102887
qm_top,die_area_um2,104380
qm_top,excepted_endpoints,345
qm_top,exceptions,13
qm_top,hold_slack_ns,0.01213
qm_top,max_delays_ns,1.2667
qm_top,period_ns,1.0667
qm_top,power_mw,216.923
qm_top,setup_slack_ns,0.04038
qm_top,synth_cells,32871
qm_top,timed_endpoints,43575
qm_top,wire_length_um,482358
qm_top-rev02,bench_cells_per_kcycle,1000
qm_top-rev02,bench_latency_cycles,11
qm_top-rev02,bench_sustained_cells_per_kcycle,833
qm_top-rev02,bench_sustained_end_ns,21652
qm_top-rev02,bench_sustained_stood_ns,1398
qm_top-rev02,cell_area_um2,6047.45
qm_top-rev02,core_area_um2,102887
qm_top-rev02,die_area_um2,104380
qm_top-rev02,excepted_endpoints,345
qm_top-rev02,exceptions,13
qm_top-rev02,hold_slack_ns,0.012214
qm_top-rev02,max_delays_ns,1.2667
qm_top-rev02,period_ns,1.0667
qm_top-rev02,power_mw,216.623
qm_top-rev02,setup_slack_ns,0.018932
qm_top-rev02,synth_cells,32616
qm_top-rev02,timed_endpoints,43317
qm_top-rev02,wire_length_um,499717
